# Measurement scripts of both levels

# Inputs default to the routed databases and the full sign-off runs; for
# placed data set, for example, CHECKS_SUBC_DB=build/subc/5_2_place.odb
# CHECKS_SUBC_SPEF= (empty). No target here builds them: a missing input
# fails the check (exit 2).
CHECKS_DIR          ?= $(BUILD)/checks
MEASURE             := $(ROOT)/scripts/measure
CHECKS_CASES        := $(ROOT)/tests/cases
CHECKS_SUBC_DB      ?= $(BUILD)/subc/9_final.odb
CHECKS_TOP_DB       ?= $(BUILD)/top/9_final.odb
CHECKS_SUBC_CHAINS  ?= $(BUILD)/subc/4_scan_chains.tcl
CHECKS_TOP_CHAINS   ?= $(BUILD)/top/4_scan_chains.tcl
CHECKS_SUBC_SPEF    ?= $(BUILD)/subc/9_final.spef
CHECKS_SUBC_SIGNOFF ?= $(BUILD)/subc/so_full
CHECKS_TOP_SIGNOFF  ?= $(BUILD)/top/so_full
CHECKS_SRAM_LIB     ?= $(BUILD)/top/views/fakeregfile_64x64.lib
# Root of a copy of rtl/ for the reset check, when not the project's own
CHECKS_RTL_ROOT     ?=

.PHONY: checks checks-slvt checks-util checks-gray checks-channels checks-scan checks-scan-top \
  checks-reset checks-ir checks-help checks-bad checks-slvt-bad checks-util-bad checks-gray-bad \
  checks-channels-bad checks-scan-bad checks-reset-bad checks-ir-bad

checks: checks-slvt checks-util checks-gray checks-channels checks-scan checks-scan-top checks-reset checks-ir

checks-help:
	@echo "make -C flow checks            every measurement below, reports in build/checks/<name>"
	@echo "make -C flow checks-slvt       SLVT share of the cells of each level, at most 28%"
	@echo "make -C flow checks-util       partition utilization, 58% within 3 points"
	@echo "make -C flow checks-gray       Gray pointer crossing: delay at most 800 ps, spread at most 250 ps"
	@echo "make -C flow checks-channels   plain top channels at most 12 um (the floorplan check, read only)"
	@echo "make -C flow checks-scan       scan flush of the partition's chains in Verilator, non-scan flops"
	@echo "make -C flow checks-scan-top   scan flush of all 23 chains from the top's ports, partitions inside"
	@echo "make -C flow checks-reset      four-state reset simulation of the RTL of each level in Icarus"
	@echo "make -C flow checks-ir         static IR drop of both sign-off runs summed flat, at most 3% a rail"
	@echo "make -C flow checks-bad        every check on its committed bad case, which it must fail (CI)"
	@echo "make -C flow checks-help       this list"

checks-slvt:
	$(PYTHON) $(MEASURE)/slvt_share.py $(CHECKS_SUBC_DB) $(CHECKS_TOP_DB) \
	  --out $(CHECKS_DIR)/slvt_share/report.txt --log-dir $(CHECKS_DIR)/slvt_share

checks-util:
	$(PYTHON) $(MEASURE)/utilization.py $(CHECKS_SUBC_DB) \
	  --out $(CHECKS_DIR)/utilization/report.txt --log-dir $(CHECKS_DIR)/utilization

checks-gray:
	$(PYTHON) $(MEASURE)/gray_crossing.py $(CHECKS_SUBC_DB) $(if $(CHECKS_SUBC_SPEF),--spef $(CHECKS_SUBC_SPEF)) \
	  --out $(CHECKS_DIR)/gray_crossing/report.txt --log-dir $(CHECKS_DIR)/gray_crossing

# The floorplan check measures the plain channels; run here on the given
# databases without the flow's prerequisites, so that nothing is rebuilt.
checks-channels:
	@mkdir -p $(CHECKS_DIR)/channels
	$(PYTHON) $(ROOT)/scripts/floorplan_report.py --odb $(CHECKS_TOP_DB) --subc-odb $(CHECKS_SUBC_DB) \
	  --out $(CHECKS_DIR)/channels/report.txt

checks-scan:
	$(PYTHON) $(MEASURE)/scan_flush.py --level subc --subc-db $(CHECKS_SUBC_DB) \
	  --subc-chains $(CHECKS_SUBC_CHAINS) --out $(CHECKS_DIR)/scan_flush

checks-scan-top:
	$(PYTHON) $(MEASURE)/scan_flush.py --level top --subc-db $(CHECKS_SUBC_DB) \
	  --subc-chains $(CHECKS_SUBC_CHAINS) --top-db $(CHECKS_TOP_DB) --top-chains $(CHECKS_TOP_CHAINS) \
	  --out $(CHECKS_DIR)/scan_flush_top

checks-reset:
	$(PYTHON) $(MEASURE)/reset_x.py $(if $(CHECKS_RTL_ROOT),--rtl-root $(CHECKS_RTL_ROOT)) --out $(CHECKS_DIR)/reset_x

checks-ir:
	$(PYTHON) $(MEASURE)/ir_flat.py --subc $(CHECKS_SUBC_SIGNOFF) --top $(CHECKS_TOP_SIGNOFF) \
	  --sram-lib $(CHECKS_SRAM_LIB) --out $(CHECKS_DIR)/ir_flat/report.txt

# Bad cases
# Each reads only committed files: no database or other build output.
# Each must end in a miss (exit 1) with the named rule failed; a check that
# cannot measure its bad case (exit 2) fails the target too.
#  $(call expect_miss,NAME,COMMAND,PATTERN)
expect_miss = @mkdir -p $(CHECKS_DIR)/bad; \
  $(2) > $(CHECKS_DIR)/bad/$(1).txt 2>&1; status=$$?; cat $(CHECKS_DIR)/bad/$(1).txt; \
  if [ $$status -ne 1 ] || ! grep -q '$(3)' $(CHECKS_DIR)/bad/$(1).txt; then \
    echo "$(1): the bad case did not end in the expected miss (exit $$status)"; exit 1; \
  fi; \
  echo "$(1): the check failed on its bad case, as it must"

# A control run that must pass, so that a bad case fails for its fault alone
#  $(call expect_pass,NAME,COMMAND)
expect_pass = @mkdir -p $(CHECKS_DIR)/bad; \
  $(2) > $(CHECKS_DIR)/bad/$(1).txt 2>&1; status=$$?; \
  if [ $$status -ne 0 ]; then cat $(CHECKS_DIR)/bad/$(1).txt; \
    echo "$(1): the control case did not pass (exit $$status)"; exit 1; \
  fi; \
  echo "$(1): the control case passed"

checks-bad: checks-slvt-bad checks-util-bad checks-gray-bad checks-channels-bad checks-scan-bad \
  checks-reset-bad checks-ir-bad

checks-slvt-bad:
	$(call expect_miss,slvt_share,$(PYTHON) $(MEASURE)/slvt_share.py \
	  $(CHECKS_CASES)/slvt_share/slvt_heavy.v --log-dir $(CHECKS_DIR)/bad,^FAIL  SLVT share)

checks-util-bad:
	$(call expect_miss,utilization,$(PYTHON) $(MEASURE)/utilization.py \
	  $(CHECKS_CASES)/utilization/packed.def --log-dir $(CHECKS_DIR)/bad,^FAIL  utilization)

# One case a rule: bit 2 late (spread), every bit late (delay), bit 2's
# capture clock late (spread against the capture clocks)
GRAY_CASE := $(CHECKS_CASES)/gray_crossing
GRAY_SDC  := --sdc $(GRAY_CASE)/skewed_pointer.sdc --log-dir $(CHECKS_DIR)/bad
checks-gray-bad:
	$(call expect_miss,gray_crossing,$(PYTHON) $(MEASURE)/gray_crossing.py \
	  $(GRAY_CASE)/skewed_pointer.v --top skewed_pointer $(GRAY_SDC),^FAIL  bit-to-bit arrival spread)
	$(call expect_miss,gray_crossing_delay,$(PYTHON) $(MEASURE)/gray_crossing.py \
	  $(GRAY_CASE)/slow_pointer.v --top slow_pointer $(GRAY_SDC),^FAIL  longest data-path delay)
	$(call expect_miss,gray_crossing_capture,$(PYTHON) $(MEASURE)/gray_crossing.py \
	  $(GRAY_CASE)/skewed_capture.v --top skewed_capture --clocks propagated $(GRAY_SDC),^FAIL  bit-to-bit spread against)

# The floorplan check's own bad case (top-fp-bad), with channel n 14 um wide
checks-channels-bad:
	$(call expect_miss,channels,$(PYTHON) $(ROOT)/scripts/floorplan_report.py \
	  --json $(CHECKS_CASES)/floorplan/bad_channel.json,^FAIL  channel n)

# The committed small netlists pass as written; sed makes each fault: a cut
# chain link, a plain flop outside the reset synchronizers, and two of a
# partition's chains that reach each other's top port.
SCAN_CASE := $(CHECKS_CASES)/scan_flush
SCAN_BAD  := $(CHECKS_DIR)/bad/scan_flush
SCAN_SUBC_CASE = --subc-chains $(SCAN_CASE)/small_subc_chains.tcl
SCAN_TOP_CASE  = $(SCAN_SUBC_CASE) --subc-netlist $(SCAN_CASE)/small_subc.v \
  --top-chains $(SCAN_CASE)/small_top_chains.tcl
checks-scan-bad:
	@rm -rf $(SCAN_BAD) && mkdir -p $(SCAN_BAD)
	sed -f $(SCAN_CASE)/cut_link.sed $(SCAN_CASE)/small_subc.v > $(SCAN_BAD)/cut_link.v
	sed -f $(SCAN_CASE)/plain_flop.sed $(SCAN_CASE)/small_subc.v > $(SCAN_BAD)/plain_flop.v
	sed -f $(SCAN_CASE)/swap_outputs.sed $(SCAN_CASE)/small_top.v > $(SCAN_BAD)/swap_outputs.v
	@for case in cut_link plain_flop; do \
	  if cmp -s $(SCAN_CASE)/small_subc.v $(SCAN_BAD)/$$case.v; then echo "$$case.sed changed nothing"; exit 1; fi; \
	done; \
	if cmp -s $(SCAN_CASE)/small_top.v $(SCAN_BAD)/swap_outputs.v; then echo "swap_outputs.sed changed nothing"; exit 1; fi
	$(call expect_pass,scan_flush_control,$(PYTHON) $(MEASURE)/scan_flush.py --level subc $(SCAN_SUBC_CASE) \
	  --subc-netlist $(SCAN_CASE)/small_subc.v --out $(SCAN_BAD)/control)
	$(call expect_pass,scan_flush_top_control,$(PYTHON) $(MEASURE)/scan_flush.py --level top $(SCAN_TOP_CASE) \
	  --top-netlist $(SCAN_CASE)/small_top.v --out $(SCAN_BAD)/top_control)
	$(call expect_miss,scan_flush_cut_link,$(PYTHON) $(MEASURE)/scan_flush.py --level subc $(SCAN_SUBC_CASE) \
	  --subc-netlist $(SCAN_BAD)/cut_link.v --out $(SCAN_BAD)/cut_link,^FAIL  every chain of cpr_subc returns)
	$(call expect_miss,scan_flush_plain_flop,$(PYTHON) $(MEASURE)/scan_flush.py --level subc $(SCAN_SUBC_CASE) \
	  --subc-netlist $(SCAN_BAD)/plain_flop.v --out $(SCAN_BAD)/plain_flop,^FAIL  non-scan flops of cpr_subc)
	$(call expect_miss,scan_flush_swap_outputs,$(PYTHON) $(MEASURE)/scan_flush.py --level top $(SCAN_TOP_CASE) \
	  --top-netlist $(SCAN_BAD)/swap_outputs.v --out $(SCAN_BAD)/swap_outputs,^FAIL  every chain of cpr_top returns)

# A copy of the RTL with the patch applied
checks-reset-bad:
	rm -rf $(CHECKS_DIR)/reset_x_bad
	mkdir -p $(CHECKS_DIR)/reset_x_bad
	cp -r $(ROOT)/rtl $(CHECKS_DIR)/reset_x_bad/
	cd $(CHECKS_DIR)/reset_x_bad && patch -p1 < $(CHECKS_CASES)/reset_x/eb_state_no_reset.patch
	$(call expect_miss,reset_x,$(PYTHON) $(MEASURE)/reset_x.py --level subc \
	  --rtl-root $(CHECKS_DIR)/reset_x_bad --out $(CHECKS_DIR)/reset_x_bad,ERROR sts_eb_run unknown)

# Committed sign-off results of both levels: u_sc2's pins 2.4% down in the
# top, the partition 0.8%; and the SRAM copy with a power group put back
IR_CASE := $(CHECKS_CASES)/ir_flat
checks-ir-bad:
	@mkdir -p $(CHECKS_DIR)/bad/ir_flat
	$(call expect_miss,ir_flat,$(PYTHON) $(MEASURE)/ir_flat.py --subc $(IR_CASE)/subc --top $(IR_CASE)/top \
	  --sram-lib $(IR_CASE)/fakeregfile_64x64.lib,^FAIL  VDD flat drop)
	sed -f $(IR_CASE)/power_group.sed $(IR_CASE)/fakeregfile_64x64.lib > $(CHECKS_DIR)/bad/ir_flat/fakeregfile_64x64.lib
	$(call expect_miss,ir_flat_sram_lib,$(PYTHON) $(MEASURE)/ir_flat.py --subc $(IR_CASE)/subc --top $(IR_CASE)/top \
	  --sram-lib $(CHECKS_DIR)/bad/ir_flat/fakeregfile_64x64.lib,^FAIL  SRAM Liberty copy without power data)
