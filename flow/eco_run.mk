# Release 1.1 ECO run

ECO_DIR            ?= $(BUILD)/eco
ECO_SOURCE         ?= $(ECO_DIR)/source
ECO_TOP            ?= $(ECO_DIR)/top
ECO_RUN_DIR        := $(ECO_DIR)/run
ECO_STEPS          := $(ECO_RUN_DIR)/steps.txt
ECO_SIGNOFF_DIR    := $(ECO_DIR)/so_full
ECO_CHECKS_DIR     := $(ECO_DIR)/checks
ECO_SIGNOFF_RECORD ?= --record

# Release 1.0 guard
# ECO_START_BUILD=0 compares the files as they are, without the released
# flow's targets, for a build that must not be written.
ECO_START_SUMS  ?= $(ROOT)/runs/release_1_0.sha256
ECO_START_BUILD ?= 1
ECO_START_OK    := $(ECO_DIR)/start.ok

.PHONY: eco eco-start eco-start-bad eco-checks eco-summary handoff-eco gatesim-eco

# Compare a folder with a sums file whose paths begin with build/
#   $(call eco_compare,FOLDER,SUMS,LOG)
eco_compare = echo "eco-start: $(1) against $(2)"; \
  if ! grep -Eq '^[0-9a-f]{64}  build/' $(2) || grep -Evq '^(\#.*|[0-9a-f]{64}  build/[^ ]+)$$' $(2); then \
    echo "eco-start: $(2) is missing, holds no sum or has a line that is no sum"; false; \
  else \
    sed -e '/^\#/d' -e 's|  build/|  |' $(2) | (cd $(1) && sha256sum --strict -c -) > $(3) 2>&1; status=$$?; \
    cat $(3); \
    sed -n -e 's|^\(.*\): FAILED open or read$$|eco-start: $(1)/\1 cannot be read|p' \
      -e 's|^\(.*\): FAILED$$|eco-start: $(1)/\1 differs from release 1.0|p' $(3); \
    [ $$status -eq 0 ]; \
  fi

eco-start: $(ECO_START_OK)

# Build the released layout where absent, as make signoff does. The content
# stamps reuse an existing build.
$(ECO_START_OK): FORCE
ifneq ($(ECO_START_BUILD),0)
	$(MAKE) -f $(FLOW_DIR)/Makefile subc-back
	$(MAKE) -f $(FLOW_DIR)/Makefile top top-back TOP_SUBC_DIR=$(BUILD)/subc/views_final
endif
	@mkdir -p $(@D)
	@$(call eco_compare,$(BUILD),$(ECO_START_SUMS),$(ECO_DIR)/start.txt) || \
	  { rm -f $@; echo "eco-start: FAIL, the layout under $(BUILD) is not release 1.0's"; exit 1; }
	@{ echo "# release 1.0 layout matched, $(patsubst $(ROOT)/%,%,$(ECO_START_SUMS))"; sed '/^#/d' $(ECO_START_SUMS); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
	@echo "eco-start: PASS, the layout under $(BUILD) is release 1.0's"

# Guard on a stand-in tree
# The tree holds the released file names with stand-in content. Its own
# sums must match; with one file changed they must not, and the guard must
# name that file. The release sums must not match the stand-in either.
ECO_BAD_DIR  := $(ECO_DIR)/start_bad
ECO_BAD_TREE := $(ECO_BAD_DIR)/build
ECO_BAD_FILE := top/9_final.def

eco-start-bad:
	@rm -rf $(ECO_BAD_DIR)
	@mkdir -p $(ECO_BAD_TREE)

# Write the stand-in tree
	@paths=$$(sed -n 's|^[0-9a-f]\{64\}  build/||p' $(ECO_START_SUMS)); \
	  [ -n "$$paths" ] || { echo "eco-start-bad: no path in $(ECO_START_SUMS)"; exit 1; }; \
	  for path in $$paths; do \
	    mkdir -p $(ECO_BAD_TREE)/$$(dirname $$path); \
	    echo "stand-in for $$path" > $(ECO_BAD_TREE)/$$path; \
	  done; \
	  cd $(ECO_BAD_DIR) && sha256sum $$(echo "$$paths" | sed 's|^|build/|') > control.sha256
	@echo "eco-start-bad: stand-in tree and its sums in $(ECO_BAD_DIR)"

# Pass the control
	@( $(call eco_compare,$(ECO_BAD_TREE),$(ECO_BAD_DIR)/control.sha256,$(ECO_BAD_DIR)/control.txt) ) || \
	  { echo "eco-start-bad: the stand-in tree did not match its own sums"; exit 1; }
	@echo "eco-start-bad: the stand-in tree matches its own sums, as it must"

# Change one file
	@echo "changed" >> $(ECO_BAD_TREE)/$(ECO_BAD_FILE)
	@( $(call eco_compare,$(ECO_BAD_TREE),$(ECO_BAD_DIR)/control.sha256,$(ECO_BAD_DIR)/changed.txt) ) > $(ECO_BAD_DIR)/changed.log 2>&1; \
	  status=$$?; cat $(ECO_BAD_DIR)/changed.log; \
	  if [ $$status -eq 0 ] || ! grep -q '^eco-start: .*/$(ECO_BAD_FILE) differs from release 1.0' $(ECO_BAD_DIR)/changed.log; then \
	    echo "eco-start-bad: the guard did not stop on the changed $(ECO_BAD_FILE)"; exit 1; \
	  fi
	@echo "eco-start-bad: the guard stopped on the changed $(ECO_BAD_FILE), as it must"

# Fail the release sums
	@( $(call eco_compare,$(ECO_BAD_TREE),$(ECO_START_SUMS),$(ECO_BAD_DIR)/release.txt) ) > $(ECO_BAD_DIR)/release.log 2>&1; \
	  status=$$?; cat $(ECO_BAD_DIR)/release.log; \
	  if [ $$status -eq 0 ]; then echo "eco-start-bad: the stand-in tree passed as release 1.0"; exit 1; fi
	@echo "eco-start-bad: the stand-in tree is not release 1.0, as it must not be"

# Run a step, log it, and note its exit status and wall time
#   $(call eco_step,NAME,COMMAND)
define eco_step
	@start=$$(date +%s); ( $(2) ) > $(ECO_RUN_DIR)/$(1).log 2>&1; status=$$?; \
	  echo "$(1) $$status $$(( $$(date +%s) - start ))" >> $(ECO_STEPS); \
	  echo "$(1): exit $$status, $$(( $$(date +%s) - start )) s, log $(ECO_RUN_DIR)/$(1).log"
endef

# Inputs of the changed top for flat timing, the checks, the hand-off and
# gate-level simulation
ECO_FLAT_VARS = FLAT_TOP_NETLIST=$(ECO_TOP)/9_final.v FLAT_TOP_SPEF=$(ECO_TOP)/9_final.spef \
  FLAT_OUT=$(ECO_DIR)/flat_timing
ECO_CHECK_VARS = CHECKS_DIR=$(ECO_CHECKS_DIR) CHECKS_TOP_DB=$(ECO_TOP)/9_final.odb \
  CHECKS_TOP_CHAINS=$(ECO_TOP)/4_scan_chains.tcl CHECKS_TOP_SIGNOFF=$(ECO_SIGNOFF_DIR) CHECKS_RTL_ROOT=$(ECO_SOURCE)
ECO_HANDOFF_VARS = HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_TOP_ODB=$(ECO_TOP)/9_final.odb \
  HANDOFF_TOP_GDS=$(ECO_TOP)/9_final.gds HANDOFF_TOP_NETLIST=$(ECO_TOP)/9_final.v \
  HANDOFF_TOP_SPEF=$(ECO_TOP)/9_final.spef 'HANDOFF_ORIGIN=make -C flow handoff-eco (flow/eco_run.mk)'
ECO_GATESIM_VARS = GATESIM_DIR=$(ECO_DIR)/gatesim GATESIM_TOP_NETLIST=$(ECO_TOP)/9_final.v \
  GATESIM_TOP_SPEF=$(ECO_TOP)/9_final.spef GATESIM_BENCH=$(ECO_SOURCE)/tb/gate/cpr_top_gate_tb.sv

# Own checks that read the top or the RTL. The partition is release 1.0's,
# and so are its own checks.
ECO_CHECKS      := checks-slvt checks-channels checks-scan-top checks-reset checks-ir
ECO_CHECK_NAMES := slvt_share,channels,scan_flush_top,reset_x,ir_flat

# Every step runs even when an earlier one missed, so that the table shows
# all that is open; the target fails on any miss.
eco:
	@mkdir -p $(ECO_RUN_DIR)
	@rm -f $(ECO_STEPS)
	$(call eco_step,start,$(MAKE) -f $(FLOW_DIR)/Makefile eco-start)
	$(call eco_step,source,$(MAKE) -f $(FLOW_DIR)/Makefile eco-source)
	$(call eco_step,synth,$(MAKE) -f $(FLOW_DIR)/Makefile eco-synth)
	$(call eco_step,layout,$(MAKE) -f $(FLOW_DIR)/Makefile eco-final eco-images)
	$(call eco_step,eco_signoff,cd $(ROOT) && $(SIGNOFF) run signoff/cpr_top_eco.toml -j $(TOP_THREADS) \
	  $(ECO_SIGNOFF_RECORD) -D subc_views=build/subc/views_final --out $(ECO_SIGNOFF_DIR))
	$(call eco_step,flat_timing,$(MAKE) -f $(FLOW_DIR)/Makefile flat-timing $(ECO_FLAT_VARS))
	$(call eco_step,checks,$(MAKE) -f $(FLOW_DIR)/Makefile eco-checks)
	$(MAKE) -f $(FLOW_DIR)/Makefile eco-summary

eco-checks:
	$(MAKE) -k -f $(FLOW_DIR)/Makefile $(ECO_CHECKS) $(ECO_CHECK_VARS)

# The partition's rows come from release 1.0's run, which the ECO's levels
# check reads. The top flow's 8.3 rounds belong to 1.0 and are left out.
eco-summary:
	$(PYTHON) $(ROOT)/scripts/signoff_summary.py --build $(BUILD) --steps $(ECO_STEPS) \
	  --top-label 'cpr_top 1.1' --top-report $(ECO_SIGNOFF_DIR)/report.json --flat $(ECO_DIR)/flat_timing \
	  --checks-dir $(ECO_CHECKS_DIR) --checks $(ECO_CHECK_NAMES) --no-top-eco --title 'MAKE ECO' \
	  --out $(ECO_RUN_DIR)/summary.txt

# Hand-off and gate-level simulation of the changed top
# Neither builds its inputs, which make eco writes.
handoff-eco:
	$(MAKE) -f $(FLOW_DIR)/Makefile handoff handoff-check handoff-check-bad handoff-check-lef \
	  handoff-check-lef-bad $(ECO_HANDOFF_VARS)

gatesim-eco: $(ECO_SOURCE)/eco_design.json
	$(MAKE) -f $(FLOW_DIR)/Makefile gatesim-deskew gatesim-deskew-bad $(ECO_GATESIM_VARS)
