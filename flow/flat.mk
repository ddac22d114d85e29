# Flat timing of cpr_top

FLAT_SCRIPTS := $(ROOT)/scripts/flat_timing
FLAT_CASES   := $(ROOT)/tests/cases/flat_timing
FLAT_DIR     := $(BUILD)/flat_timing
FLAT_EST_DIR := $(FLAT_DIR)/estimate

# Two threads, pinned, so that runs repeat exactly beside the flows.
FLAT_THREADS ?= 2

# Choose the data: the flow's build, a signoff run or flat-timing-estimate
FLAT_SOURCE       ?= flow
FLAT_SIGNOFF_TOP  ?= $(BUILD)/signoff/cpr_top
FLAT_SIGNOFF_SUBC ?= $(BUILD)/signoff/cpr_subc

ifeq ($(FLAT_SOURCE),signoff)
FLAT_TOP_NETLIST  ?= $(FLAT_SIGNOFF_TOP)/layout/final.v
FLAT_TOP_SPEF     ?= $(FLAT_SIGNOFF_TOP)/parasitics/{corner}.spef
FLAT_SUBC_NETLIST ?= $(FLAT_SIGNOFF_SUBC)/layout/final.v
FLAT_SUBC_SPEF    ?= $(FLAT_SIGNOFF_SUBC)/parasitics/{corner}.spef
else ifeq ($(FLAT_SOURCE),estimate)
FLAT_TOP_NETLIST  ?= $(FLAT_EST_DIR)/cpr_top.v
FLAT_TOP_SPEF     ?= $(FLAT_EST_DIR)/cpr_top.spef
FLAT_SUBC_NETLIST ?= $(FLAT_EST_DIR)/cpr_subc.v
FLAT_SUBC_SPEF    ?= $(FLAT_EST_DIR)/cpr_subc.spef
else
FLAT_TOP_NETLIST  ?= $(BUILD)/top/9_final.v
FLAT_TOP_SPEF     ?= $(BUILD)/top/9_final.spef
FLAT_SUBC_NETLIST ?= $(BUILD)/subc/9_final.v
FLAT_SUBC_SPEF    ?= $(BUILD)/subc/9_final.spef
endif

# The partition's Liberty views for the hierarchical figures: the routed
# block's once written, else the placed block's
FLAT_VIEWS ?= $(if $(wildcard $(BUILD)/subc/views_final/cpr_subc_SS.lib),$(BUILD)/subc/views_final,$(BUILD)/subc/views)
FLAT_SRAM_LIB ?= $(BUILD)/top/views/fakeregfile_64x64.lib
FLAT_CORNERS  ?= SS,TT,FF
FLAT_MODES    ?= func,shift
FLAT_OUT      ?= $(FLAT_DIR)/run

FLAT_RUN = $(PYTHON) $(FLAT_SCRIPTS)/flat_timing.py --threads $(FLAT_THREADS) \
  --top-netlist $(FLAT_TOP_NETLIST) --top-spef '$(FLAT_TOP_SPEF)' \
  --block-netlist $(FLAT_SUBC_NETLIST) --block-spef '$(FLAT_SUBC_SPEF)' \
  --sram-lib $(FLAT_SRAM_LIB) --views-dir $(FLAT_VIEWS)

.PHONY: flat-timing flat-timing-bad flat-timing-estimate

flat-timing:
	$(FLAT_RUN) --corners $(FLAT_CORNERS) --modes $(FLAT_MODES) --out $(FLAT_OUT)

# Estimates before routing
# The databases with a clock tree where they exist, else the placed ones.
FLAT_EST_SUBC_ODB ?= $(firstword $(wildcard $(BUILD)/subc/7_cts.odb) $(BUILD)/subc/5_2_place.odb)
FLAT_EST_TOP_ODB  ?= $(firstword $(wildcard $(BUILD)/top/7_cts.odb) $(BUILD)/top/5_place.odb)
FLAT_EST_RUN = $(OPENROAD) -no_init -no_splash -threads $(FLAT_THREADS) -exit $(FLAT_SCRIPTS)/estimate_views.tcl

flat-timing-estimate: $(LIBS_SS)
	@mkdir -p $(FLAT_EST_DIR)
	$(call timed,estimate_cpr_subc,$(FLAT_EST_DIR),env PLATFORM_DIR=$(PLATFORM_DIR) FT_ODB=$(FLAT_EST_SUBC_ODB) \
	  FT_LIBS="$(LIBS_SS)" FT_OUT_V=$(FLAT_EST_DIR)/cpr_subc.v FT_OUT_SPEF=$(FLAT_EST_DIR)/cpr_subc.spef $(FLAT_EST_RUN))
	$(call timed,estimate_cpr_top,$(FLAT_EST_DIR),env PLATFORM_DIR=$(PLATFORM_DIR) FT_ODB=$(FLAT_EST_TOP_ODB) \
	  FT_LIBS="$(LIBS_SS) $(FLAT_SRAM_LIB) $(FLAT_VIEWS)/cpr_subc_SS.lib" \
	  FT_OUT_V=$(FLAT_EST_DIR)/cpr_top.v FT_OUT_SPEF=$(FLAT_EST_DIR)/cpr_top.spef $(FLAT_EST_RUN))
	@echo "estimates from $(FLAT_EST_SUBC_ODB) and $(FLAT_EST_TOP_ODB) in $(FLAT_EST_DIR)"

# Bad cases
# A partition netlist whose first cell has no Liberty, and a fifth copy that
# the top does not hold, must each end in ERROR (exit 2); limits that no tree
# meets must end in FAIL (exit 1). One corner and mode, flat view alone.
#  $(call flat_expect,NAME,STATUS,PATTERN,OPTIONS)
FLAT_BAD_DIR := $(FLAT_DIR)/bad
FLAT_COMMA   := ,
FLAT_BAD_RUN = $(FLAT_RUN) --corners SS --modes func --views flat
flat_expect = @mkdir -p $(FLAT_BAD_DIR); \
  $(FLAT_BAD_RUN) --out $(FLAT_BAD_DIR)/$(1) $(4) > $(FLAT_BAD_DIR)/$(1).txt 2>&1; status=$$?; \
  tail -n 4 $(FLAT_BAD_DIR)/$(1).txt; \
  if [ $$status -ne $(2) ] || ! grep -q '$(3)' $(FLAT_BAD_DIR)/$(1).txt; then \
    echo "flat-timing-bad $(1): expected exit $(2) and '$(3)', got exit $$status"; exit 1; \
  fi; \
  echo "flat-timing-bad $(1): exit $(2), as it must"

flat-timing-bad:
	@mkdir -p $(FLAT_BAD_DIR)
	sed -f $(FLAT_CASES)/broken_link.sed $(FLAT_SUBC_NETLIST) > $(FLAT_BAD_DIR)/cpr_subc_broken.v
	@if cmp -s $(FLAT_SUBC_NETLIST) $(FLAT_BAD_DIR)/cpr_subc_broken.v; then \
	  echo "flat-timing-bad: the sed script changed no cell"; exit 1; fi
	$(call flat_expect,broken_link,2,^FLAT TIMING ERROR.*_MISSING,--block-netlist $(FLAT_BAD_DIR)/cpr_subc_broken.v)
	$(call flat_expect,missing_copy,2,^FLAT TIMING ERROR.*u_sc4 missing,--instances u_sc0$(FLAT_COMMA)u_sc1$(FLAT_COMMA)u_sc2$(FLAT_COMMA)u_sc3$(FLAT_COMMA)u_sc4)
	$(call flat_expect,tight_limits,1,^FAIL  flat clock skew.*<= 1 ps,--limits $(FLAT_CASES)/tight_limits.json)
