# Shared flow settings

# Tools and threads
# Runs are pinned to eight threads so that they repeat exactly and leave the
# rest of the machine to other jobs.
THREADS     ?= 8
export THREADS
YOSYS       ?= yosys
OPENROAD    ?= openroad
SIGNOFF     ?= signoff
PYTHON      ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
export TMPDIR := /tmp

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

# Platform, used in place
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# Run-time copies of the kit go under build/asap7 (uncompressed Liberty for
# Yosys and ABC, which read no gzip).
KIT_BUILD := $(BUILD)/asap7

# Threshold-voltage flavours and their file tags
VT_FLAVOURS := LVT RVT SLVT
vt_tag = $(patsubst %VT,%,$(1))

# Liberty by corner, every flavour
LIBS_SS := $(foreach vt,$(VT_FLAVOURS),\
  $(KIT_BUILD)/lib/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib \
  $(KIT_BUILD)/lib/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib \
  $(KIT_BUILD)/lib/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib \
  $(KIT_BUILD)/lib/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib \
  $(KIT_BUILD)/lib/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
LIBS_TT := $(subst _SS_,_TT_,$(LIBS_SS))
LIBS_FF := $(subst _SS_,_FF_,$(LIBS_SS))
export LIBS_SS LIBS_TT LIBS_FF

# Physical views
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
CELL_GDS  := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
export TECH_LEF CELL_LEFS CELL_GDS

# Cells that no stage may use
# The platform bars the x1p and xp cells, scan flops and clock gates in
# synthesis; DFFHQx4 and DFFLQx4 join them because they have no scan twin.
DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*
export DONT_USE

$(KIT_BUILD)/lib/%.lib: | $(KIT_BUILD)/lib
	@if [ -f $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz ]; then \
	  gunzip -c $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz > $@.tmp; \
	else \
	  cp $(PLATFORM_DIR)/lib/NLDM/$*.lib $@.tmp; \
	fi
	@mv $@.tmp $@

$(KIT_BUILD)/lib:
	@mkdir -p $@

# Content stamps
# A stage runs again when the content of its inputs or its settings change,
# never for a date alone: the stamp file is rewritten only when the hash of
# the named files and variables differs from the one it holds.
#   $(call stamp_rule,STAMP,FILES,VARIABLES)
define stamp_rule
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ $$(foreach v,$(3),echo '$$(v)=$$($$(v))';) sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; \
	 else mv $$@.new $$@; echo "stamp: inputs of $$(notdir $$(basename $$@)) changed"; fi
endef

# Timed runs
# Each stage's wall time goes to its log folder, for the run table.
#   $(call timed,STAGE,LOGDIR,COMMAND)
timed = @mkdir -p $(2); start=$$(date +%s); \
  ( $(3) ) > $(2)/$(1).log 2>&1; status=$$?; \
  end=$$(date +%s); echo "$(1) $$((end - start))" > $(2)/$(1).time; \
  echo "$(1): $$((end - start)) s, status $$status, log $(2)/$(1).log"; \
  if [ $$status -ne 0 ]; then tail -n 30 $(2)/$(1).log; exit $$status; fi

.PHONY: FORCE
FORCE:

.DELETE_ON_ERROR:
