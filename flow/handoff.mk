# Hand-off views of cpr_top

HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_WORK    := $(HANDOFF_DIR)/work
HANDOFF_LOGS    := $(HANDOFF_WORK)/logs
HANDOFF_REPORTS := $(HANDOFF_WORK)/reports
HANDOFF_STAMPS  := $(HANDOFF_WORK)/stamps
HANDOFF_SCRIPTS := $(FLOW_DIR)/scripts/handoff
HANDOFF_CHECK   := $(ROOT)/scripts/handoff
HANDOFF_CASES   := $(ROOT)/tests/cases/handoff

# No target here builds these inputs. Each is hashed into the stamps, and a
# missing one stops the stage.
HANDOFF_TOP_ODB      ?= $(BUILD)/top/9_final.odb
HANDOFF_TOP_GDS      ?= $(BUILD)/top/9_final.gds
HANDOFF_TOP_NETLIST  ?= $(BUILD)/top/9_final.v
HANDOFF_TOP_SPEF     ?= $(BUILD)/top/9_final.spef
HANDOFF_SUBC_ODB     ?= $(BUILD)/subc/9_final.odb
HANDOFF_SUBC_NETLIST ?= $(BUILD)/subc/9_final.v
HANDOFF_SUBC_SPEF    ?= $(BUILD)/subc/9_final.spef
HANDOFF_SUBC_VIEWS   ?= $(BUILD)/subc/views_final
HANDOFF_SRAM_LIB     ?= $(BUILD)/top/views/fakeregfile_64x64.lib
HANDOFF_TOP_SDC      ?= $(ROOT)/constraints/cpr_top.sdc
HANDOFF_SUBC_SDC     ?= $(ROOT)/constraints/cpr_subc.sdc
HANDOFF_ORIGIN       ?= make -C flow handoff (flow/handoff.mk)

# Four threads, pinned, beside the flows
HANDOFF_THREADS ?= 4
HANDOFF_OPENROAD = $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift
HANDOFF_SUBC_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SUBC_VIEWS)/cpr_subc_$(corner).lib)

HANDOFF_ENV = FLOW_DIR=$(FLOW_DIR) THREADS=$(HANDOFF_THREADS) DESIGN_TOP=cpr_top \
  OUT_DIR=$(HANDOFF_DIR) REPORT_DIR=$(HANDOFF_REPORTS) SDC_FILE=$(HANDOFF_TOP_SDC) \
  TOP_ODB=$(HANDOFF_TOP_ODB) TOP_SPEF=$(HANDOFF_TOP_SPEF) SUBC_ODB=$(HANDOFF_SUBC_ODB) \
  SUBC_SPEF=$(HANDOFF_SUBC_SPEF) SUBC_SDC=$(HANDOFF_SUBC_SDC) \
  SUBC_LIBS="$(HANDOFF_SUBC_LIBS)" SRAM_LIB=$(HANDOFF_SRAM_LIB)

# Files of the hand-off
HANDOFF_GDS      := $(HANDOFF_DIR)/cpr_top.gds
HANDOFF_LEF      := $(HANDOFF_DIR)/cpr_top.lef
HANDOFF_LIBS     := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/cpr_top_$(corner).lib)
HANDOFF_SDCS     := $(foreach level,cpr_top cpr_subc,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(level)_$(mode).sdc))
HANDOFF_NETLISTS := $(HANDOFF_DIR)/cpr_top.v $(HANDOFF_DIR)/cpr_subc.v
HANDOFF_SPEFS    := $(HANDOFF_DIR)/cpr_top.spef $(HANDOFF_DIR)/cpr_subc.spef
HANDOFF_MANIFEST := $(HANDOFF_DIR)/MANIFEST.txt

# Stamps over own scripts and over the inputs, which are read, never built
#   $(call handoff_stamp_rule,STAMP,OWN_FILES,INPUTS,VARIABLES)
define handoff_stamp_rule
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@for input in $(3); do \
	  [ -s $$$$input ] || { echo "handoff: input $$$$input is missing or empty"; exit 1; }; done
	@{ $$(foreach v,$(4),echo '$$(v)=$$($$(v))';) sha256sum $(2) $(3); } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; \
	 else mv $$@.new $$@; echo "stamp: inputs of $$(notdir $$(basename $$@)) changed"; fi
endef

.PHONY: handoff handoff-gds handoff-abstract handoff-libs handoff-sdc handoff-check \
  handoff-check-bad handoff-check-lef handoff-check-lef-bad handoff-clean

handoff: $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF_NETLISTS) \
  $(HANDOFF_SPEFS) $(HANDOFF_MANIFEST)
handoff-gds: $(HANDOFF_GDS)
handoff-abstract: $(HANDOFF_LEF)
handoff-libs: $(HANDOFF_LIBS)
handoff-sdc: $(HANDOFF_SDCS)

# 1 GDS
# A copy of the top's merged GDS; the check reads it back and needs layout in
# every partition.
$(eval $(call handoff_stamp_rule,$(HANDOFF_STAMPS)/1_gds.sha,\
  $(HANDOFF_SCRIPTS)/1_gds.py,$(HANDOFF_TOP_GDS),))

$(HANDOFF_GDS): $(HANDOFF_STAMPS)/1_gds.sha
	@mkdir -p $(HANDOFF_REPORTS)
	$(call timed,1_gds,$(HANDOFF_LOGS),cp $(HANDOFF_TOP_GDS) $@ && \
	  $(PYTHON) $(HANDOFF_SCRIPTS)/1_gds.py --gds $@ --top cpr_top --block cpr_subc \
	    --report $(HANDOFF_REPORTS)/1_gds.txt)

# 2 abstract
$(eval $(call handoff_stamp_rule,$(HANDOFF_STAMPS)/2_abstract.sha,\
  $(HANDOFF_SCRIPTS)/2_abstract.tcl $(FLOW_DIR)/scripts/common/load.tcl,$(HANDOFF_TOP_ODB),))

$(HANDOFF_LEF): $(HANDOFF_STAMPS)/2_abstract.sha
	$(call timed,2_abstract,$(HANDOFF_LOGS),env $(HANDOFF_ENV) $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/2_abstract.tcl)

# 3 timing models, one sta session a corner, on the netlists of both levels
# With several corners loaded, every model would take the slow corner's
# clock-to-output.
$(eval $(call handoff_stamp_rule,$(HANDOFF_STAMPS)/3_timing_model.sha,\
  $(HANDOFF_SCRIPTS)/3_timing_model.tcl $(HANDOFF_TOP_SDC),\
  $(HANDOFF_TOP_NETLIST) $(HANDOFF_SUBC_NETLIST) $(HANDOFF_TOP_SPEF) $(HANDOFF_SUBC_SPEF) \
  $(HANDOFF_SRAM_LIB),))

$(HANDOFF_DIR)/cpr_top_%.lib: $(HANDOFF_STAMPS)/3_timing_model.sha $(LIBS_SS) $(LIBS_TT) $(LIBS_FF)
	$(call timed,3_timing_model_$*,$(HANDOFF_LOGS),env $(HANDOFF_ENV) CORNER=$* \
	  TOP_NETLIST=$(HANDOFF_TOP_NETLIST) SUBC_NETLIST=$(HANDOFF_SUBC_NETLIST) \
	  sta -no_splash -threads $(HANDOFF_THREADS) -exit $(HANDOFF_SCRIPTS)/3_timing_model.tcl)

# 4 constraints, one session a level and mode
$(eval $(call handoff_stamp_rule,$(HANDOFF_STAMPS)/4_sdc.sha,\
  $(HANDOFF_SCRIPTS)/4_sdc.tcl $(FLOW_DIR)/scripts/common/load.tcl $(HANDOFF_TOP_SDC) $(HANDOFF_SUBC_SDC),\
  $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_SPEF) $(HANDOFF_SUBC_ODB) $(HANDOFF_SUBC_SPEF) \
  $(HANDOFF_SUBC_LIBS) $(HANDOFF_SRAM_LIB),))

$(HANDOFF_DIR)/cpr_top_%.sdc: $(HANDOFF_STAMPS)/4_sdc.sha $(LIBS_SS) $(LIBS_TT) $(LIBS_FF)
	$(call timed,4_sdc_cpr_top_$*,$(HANDOFF_LOGS),env $(HANDOFF_ENV) LEVEL=cpr_top MODE=$* \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/4_sdc.tcl)

$(HANDOFF_DIR)/cpr_subc_%.sdc: $(HANDOFF_STAMPS)/4_sdc.sha $(LIBS_SS) $(LIBS_TT) $(LIBS_FF)
	$(call timed,4_sdc_cpr_subc_$*,$(HANDOFF_LOGS),env $(HANDOFF_ENV) LEVEL=cpr_subc MODE=$* \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/4_sdc.tcl)

# Netlists and parasitics, as the flows wrote them
# The kit has one set of extraction rules: one SPEF a level serves every corner.
$(eval $(call handoff_stamp_rule,$(HANDOFF_STAMPS)/copies.sha,,\
  $(HANDOFF_TOP_NETLIST) $(HANDOFF_SUBC_NETLIST) $(HANDOFF_TOP_SPEF) $(HANDOFF_SUBC_SPEF),))

$(HANDOFF_NETLISTS) $(HANDOFF_SPEFS) &: $(HANDOFF_STAMPS)/copies.sha
	@mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_TOP_NETLIST) $(HANDOFF_DIR)/cpr_top.v
	cp $(HANDOFF_SUBC_NETLIST) $(HANDOFF_DIR)/cpr_subc.v
	cp $(HANDOFF_TOP_SPEF) $(HANDOFF_DIR)/cpr_top.spef
	cp $(HANDOFF_SUBC_SPEF) $(HANDOFF_DIR)/cpr_subc.spef

# Manifest: each file with its checksum and source
HANDOFF_FILES := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF_NETLISTS) $(HANDOFF_SPEFS)
$(HANDOFF_MANIFEST): $(HANDOFF_FILES)
	@{ echo "cpr_top hand-off, written by $(HANDOFF_ORIGIN)"; \
	  echo "top database   $(HANDOFF_TOP_ODB)"; \
	  echo "top SPEF       $(HANDOFF_TOP_SPEF)"; \
	  echo "partition      $(HANDOFF_SUBC_ODB), views $(HANDOFF_SUBC_VIEWS)"; \
	  echo "SRAM Liberty   $(HANDOFF_SRAM_LIB) (typical only)"; \
	  echo; cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_FILES)); } > $@.tmp
	@mv $@.tmp $@
	@cat $@

# Check of the models against flat timing
# One sta session a corner on the netlists and SPEF of both levels; the
# figures go to flat_arcs.json, which the bad case reads again.
HANDOFF_CHECK_DIR := $(HANDOFF_WORK)/check
HANDOFF_CHECK_RUN = $(PYTHON) $(HANDOFF_CHECK)/check_views.py --threads $(HANDOFF_THREADS) \
  --top-netlist $(HANDOFF_TOP_NETLIST) --top-spef $(HANDOFF_TOP_SPEF) \
  --block-netlist $(HANDOFF_SUBC_NETLIST) --block-spef $(HANDOFF_SUBC_SPEF) \
  --sram-lib $(HANDOFF_SRAM_LIB)

handoff-check:
	$(HANDOFF_CHECK_RUN) --views $(HANDOFF_DIR) --out $(HANDOFF_CHECK_DIR)

# The bad case: the SS model with out0_data[0]'s clock-to-output 100 ps
# later, checked against the flat figures of handoff-check. The target passes
# only when the check ends in a miss (exit 1) on that arc, which passed in
# handoff-check's own report.
HANDOFF_BAD_DIR := $(HANDOFF_WORK)/check_bad
handoff-check-bad:
	@rm -rf $(HANDOFF_BAD_DIR) && mkdir -p $(HANDOFF_BAD_DIR)
	@grep -q '^PASS .*out0_data\[0\]' $(HANDOFF_CHECK_DIR)/report.txt && \
	  ! grep -q '^FAIL .*out0_data\[0\]' $(HANDOFF_CHECK_DIR)/report.txt || \
	  { echo "handoff-check-bad: run handoff-check first; out0_data[0] must pass there"; exit 1; }
	$(PYTHON) $(HANDOFF_CASES)/shift_arc.py --pin 'out0_data[0]' --related core_clk --shift 100 \
	  $(HANDOFF_DIR)/cpr_top_SS.lib $(HANDOFF_BAD_DIR)/cpr_top_SS.lib
	@$(HANDOFF_CHECK_RUN) --views $(HANDOFF_BAD_DIR) --corners SS \
	  --flat $(HANDOFF_CHECK_DIR)/flat_arcs.json --out $(HANDOFF_BAD_DIR) > $(HANDOFF_BAD_DIR)/check.txt 2>&1; \
	  status=$$?; cat $(HANDOFF_BAD_DIR)/check.txt; \
	  if [ $$status -ne 1 ] || ! grep -q '^FAIL .*out0_data\[0\]' $(HANDOFF_BAD_DIR)/check.txt; then \
	    echo "handoff-check-bad: expected a miss on out0_data[0] (exit 1), got exit $$status"; exit 1; \
	  fi; \
	  echo "handoff-check-bad: the check failed on the shifted arc, as it must"

# Route test of the abstract
# The macro in a die with a margin around it, pins on its edges and the
# first and last of each notch group wired to ports across from them,
# routed on M2 to M7. The bad case covers each layer whole, as OpenROAD's
# own abstract does: the router must find a pin without access.
HANDOFF_ROUTE_ITERATIONS ?= 20
HANDOFF_ROUTE_RUN = env TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) \
  RA_ITERATIONS=$(HANDOFF_ROUTE_ITERATIONS) $(HANDOFF_OPENROAD) $(HANDOFF_CHECK)/route_abstract.tcl

handoff-check-lef:
	@mkdir -p $(HANDOFF_WORK)/route
	@env RA_LEF=$(HANDOFF_LEF) RA_OUT=$(HANDOFF_WORK)/route \
	  $(HANDOFF_ROUTE_RUN) > $(HANDOFF_WORK)/route/route.log 2>&1; status=$$?; \
	  tail -n 16 $(HANDOFF_WORK)/route/route.log; exit $$status

handoff-check-lef-bad:
	@rm -rf $(HANDOFF_WORK)/route_bad && mkdir -p $(HANDOFF_WORK)/route_bad
	$(PYTHON) $(HANDOFF_CASES)/cover_pins.py $(HANDOFF_LEF) $(HANDOFF_WORK)/route_bad/cpr_top.lef
	@env RA_LEF=$(HANDOFF_WORK)/route_bad/cpr_top.lef RA_OUT=$(HANDOFF_WORK)/route_bad \
	  $(HANDOFF_ROUTE_RUN) > $(HANDOFF_WORK)/route_bad/route.log 2>&1; status=$$?; \
	  tail -n 3 $(HANDOFF_WORK)/route_bad/route.log; \
	  if [ $$status -ne 1 ] || ! grep -q '^ROUTE TEST FAIL' $(HANDOFF_WORK)/route_bad/route.log; then \
	    echo "handoff-check-lef-bad: expected ROUTE TEST FAIL (exit 1), got exit $$status"; exit 1; \
	  fi; \
	  echo "handoff-check-lef-bad: the route test failed on the covered abstract, as it must"

handoff-clean:
	rm -rf $(HANDOFF_DIR)
