# Greenfinch-CPR

SIGNOFF ?= signoff
FLOW_HOME ?= /opt/orfs/flow
CI_OUT  := build/ci
export TMPDIR := /tmp

# Checks for each level in CI
# The function checks need only the sources; the early checks read the
# partition's placed database and the top's synthesized netlist.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: test test-model test-eb test-depths test-function test-flow test-checks test-early vectors \
  flow signoff release handoff

test: test-model test-eb test-depths test-function test-flow test-checks test-early

test-model:
	@mkdir -p $(CI_OUT)
	python3 model/gray_check.py
	! python3 model/gray_check.py --plain 10 > $(CI_OUT)/gray_plain.log 2>&1 || (echo "gray check missed the plain count" && false)

# Elastic buffer priming with the pointer's bits skewed, then the same bench
# on a copy of the buffer that primes at the one value alone (must fail)
EB_OUT     := $(CI_OUT)/eb_prime
# The word clock gates are the kit's ICG cells, simulated with the kit's model
EB_SOURCES := rtl/common/cpr_sync2.sv rtl/subc/cpr_gray_pkg.sv rtl/common/cpr_clock_gate.sv \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
EB_BENCH   := tb/eb/cpr_eb_prime_tb.sv

test-eb:
	@mkdir -p $(EB_OUT)
	iverilog -g2012 -o $(EB_OUT)/good.vvp -s cpr_eb_prime_tb $(EB_SOURCES) rtl/subc/cpr_eb.sv $(EB_BENCH)
	vvp -n $(EB_OUT)/good.vvp > $(EB_OUT)/good.log 2>&1
	@tail -n 2 $(EB_OUT)/good.log
	@grep -q '^EB PRIME PASS' $(EB_OUT)/good.log
	sed "s/(fill == PrimeFill || fill == PrimeFill + 1'b1)/fill == PrimeFill/" rtl/subc/cpr_eb.sv > $(EB_OUT)/cpr_eb_single.sv
	@! cmp -s rtl/subc/cpr_eb.sv $(EB_OUT)/cpr_eb_single.sv || (echo "test-eb: the bad copy is unchanged" && false)
	iverilog -g2012 -o $(EB_OUT)/bad.vvp -s cpr_eb_prime_tb $(EB_SOURCES) $(EB_OUT)/cpr_eb_single.sv $(EB_BENCH)
	vvp -n $(EB_OUT)/bad.vvp > $(EB_OUT)/bad.log 2>&1
	@grep -q '^EB PRIME FAIL' $(EB_OUT)/bad.log || (echo "test-eb: the bench passed the single priming value" && false)
	@echo "test-eb: the bench fails the single priming value, as it must"

# Partition bench at buffer depths 10 and 12, then at depth 12 on a copy of
# the deskew delay whose read offset takes the store size in three bits
# (must fail in deskew_range). At depth 8 the copy reads the same words.
DEPTH_OUT := $(CI_OUT)/depths
DESKEW    := rtl/subc/cpr_deskew_delay.sv

test-depths:
	@mkdir -p $(DEPTH_OUT)/bad
	python3 scripts/bench/depth_bench.py --depth 10 --out $(DEPTH_OUT)/depth10
	python3 scripts/bench/depth_bench.py --depth 12 --out $(DEPTH_OUT)/depth12
	sed "s/+ (AddressWidth + 1)'(Words) - (AddressWidth + 1)'(tap);/+ (AddressWidth - 1)'(Words) - (AddressWidth + 1)'(tap);/" $(DESKEW) > $(DEPTH_OUT)/bad/cpr_deskew_delay.sv
	@! cmp -s $(DESKEW) $(DEPTH_OUT)/bad/cpr_deskew_delay.sv || (echo "test-depths: the bad copy is unchanged" && false)
	! python3 scripts/bench/depth_bench.py --depth 12 --out $(DEPTH_OUT)/bad --replace $(DESKEW)=$(DEPTH_OUT)/bad/cpr_deskew_delay.sv > $(DEPTH_OUT)/bad.log 2>&1
	@tail -n 1 $(DEPTH_OUT)/bad.log
	@grep -q '^deskew_range: BENCH FAIL' $(DEPTH_OUT)/bad.log || (echo "test-depths: deskew_range passed the three-bit store size" && false)
	@echo "test-depths: deskew_range fails the three-bit store size, as it must"

test-function:
	@mkdir -p $(CI_OUT)
	$(SIGNOFF) run signoff/cpr_subc.toml --only $(FUNCTION_CHECKS) --out $(CI_OUT)/subc_function
	$(SIGNOFF) run signoff/cpr_top.toml --only $(FUNCTION_CHECKS) --out $(CI_OUT)/top_function

test-flow:
	$(MAKE) -C flow subc-ci
	$(MAKE) -C flow subc-ci-bad
	$(MAKE) -C flow subc-ci-targets
	$(MAKE) -C flow subc-ci-targets-bad
	$(MAKE) -C flow top-fp-bad

# Own measurement scripts on their failing cases, which need no build
test-checks:
	$(MAKE) -C flow checks-bad

test-early:
	$(MAKE) -C flow subc-ci-early
	$(MAKE) -C flow top-early

vectors:
	python3 model/gen_trig_pkg.py
	python3 model/gen_vectors.py

flow:
	$(MAKE) -C flow subc top

signoff:
	$(MAKE) -C flow signoff

release:
	$(MAKE) -C flow release

handoff:
	$(MAKE) -C flow handoff handoff-check handoff-check-bad handoff-check-lef handoff-check-lef-bad
