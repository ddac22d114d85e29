# Greenfinch-CPR
#
#   make test        the CI suite (.ci/run calls it)
#   make vectors     regenerate the bench vectors and the table package from the model
#   make flow        both levels through placement (make -C flow for single stages)
#   make signoff     both levels to GDS, both sign-off runs, flat timing, own checks (hours; not in CI)
#   make release     both levels' sign-off at the release bars on that build
#   make handoff     hand-off views from that build, and their checks

SIGNOFF ?= signoff
CI_OUT  := build/ci
export TMPDIR := /tmp

# Checks for each level in CI
# The function checks need only the sources; the early checks read the
# partition's placed database and the top's synthesized netlist.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: test test-model test-function test-flow test-checks test-early vectors flow signoff release handoff

test: test-model test-function test-flow test-checks test-early

test-model:
	@mkdir -p $(CI_OUT)
	python3 model/gray_check.py
	! python3 model/gray_check.py --plain 10 > $(CI_OUT)/gray_plain.log 2>&1 || (echo "gray check missed the plain count" && false)

test-function:
	@mkdir -p $(CI_OUT)
	$(SIGNOFF) run signoff/cpr_subc.toml --only $(FUNCTION_CHECKS) --out $(CI_OUT)/subc_function
	$(SIGNOFF) run signoff/cpr_top.toml --only $(FUNCTION_CHECKS) --out $(CI_OUT)/top_function

test-flow:
	$(MAKE) -C flow subc-ci
	$(MAKE) -C flow subc-ci-bad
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
