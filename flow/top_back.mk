# Top level cpr_top, clock tree to GDS

# Threads: eight, pinned, as the top's other stages
TOP_BACK_RUN = env $(TOP_ENV) DONT_USE="$(DONT_USE)" $(TOP_BACK_SETTINGS) $(TOP_OPENROAD_RUN)

KLAYOUT    ?= klayout
DEF2STREAM := $(FLOW_HOME)/util/def2stream.py
export KLAYOUT DEF2STREAM

# Settings
# TOP_SUBC_LATENCY: the partitions' pin-to-flop latency of core_clk (ps) to
# balance the top's registers to, or "view" to read it from the slow view.
# SRAM_CLOCK_LEAD: how far (ps) each line's SRAM clocks run ahead of the
# line's registers, for the SRAM's 50 ps hold on its inputs; its read and
# write ports have setup to spare.
# TOP_HOLD_MARGIN: hold repair margin (ps) at the tree and global route, for
# the move to extracted parasitics and flat timing.
TOP_SUBC_LATENCY ?= view
SRAM_CLOCK_LEAD  ?= 40
TOP_HOLD_MARGIN  ?= 15
TOP_SETUP_MARGIN ?= 10
# ECO margins (ps): what separates the flow's extracted timing from
# sign-off's, which extracts afresh and times one corner a session
TOP_ECO_SETUP_MARGIN ?= 12
TOP_ECO_HOLD_MARGIN  ?= 8
TOP_BACK_SETTINGS = TOP_SUBC_LATENCY=$(TOP_SUBC_LATENCY) SRAM_CLOCK_LEAD=$(SRAM_CLOCK_LEAD) \
  HOLD_MARGIN=$(TOP_HOLD_MARGIN) SETUP_MARGIN=$(TOP_SETUP_MARGIN) \
  ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN)

# The partition's layout, merged into the top's GDS; the SRAM has none
SUBC_FINAL_GDS ?= $(BUILD)/subc/9_final.gds
export SUBC_FINAL_GDS

TOP_CTS   := $(TOP_DIR)/7_cts.odb
TOP_CLOCK_ROUTE := $(TOP_DIR)/8_0_clock_route.segs
TOP_GRT   := $(TOP_DIR)/8_1_global_route.odb
TOP_ROUTE := $(TOP_DIR)/8_2_route.odb
TOP_ECO   := $(TOP_DIR)/8_3_eco.odb
TOP_FINAL := $(TOP_DIR)/9_final.odb
TOP_GDS   := $(TOP_DIR)/9_final.gds
TOP_SPEF  := $(TOP_DIR)/9_final.spef

# The placed database
# A prerequisite, so that top-back runs the whole flow. With
# TOP_BACK_REUSE_PLACE=1 it is taken as it stands: hashed into the stamp of
# the clock tree stage, never rebuilt (a new TOP_SUBC_DIR would otherwise
# start the floorplan again).
TOP_BACK_REUSE_PLACE ?= 0
TOP_BACK_PLACE_DEP := $(if $(filter 1,$(TOP_BACK_REUSE_PLACE)),,$(TOP_PLACE))

# Stamps over own inputs and over files that are read but not built here
#   $(call top_back_stamp_rule,STAMP,PREREQUISITES,READ_FILES,VARIABLES)
define top_back_stamp_rule
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ $$(foreach v,$(4),echo '$$(v)=$$($$(v))';) sha256sum $(2) $$(wildcard $(3)); } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; \
	 else mv $$@.new $$@; echo "stamp: inputs of $$(notdir $$(basename $$@)) changed"; fi
endef

TOP_BACK_TCL := $(TOP_SCRIPTS)/back_common.tcl $(TOP_TCL) $(FLOW_DIR)/scripts/common/load.tcl \
  $(FLOW_DIR)/scripts/common/checks.tcl $(FLOW_DIR)/scripts/common/reports.tcl

.PHONY: top-cts top-route top-eco top-final top-images top-back top-signoff

top-cts: $(TOP_CTS)
top-route: $(TOP_ROUTE)
top-eco: $(TOP_ECO)
top-final: $(TOP_FINAL) $(TOP_GDS)
top-back: top-cts top-route top-eco top-final top-images

# 7 clock trees, balancing and repair
# The partition's Liberty and LEF enter the hash: the balance follows the
# view's latency.
$(eval $(call top_back_stamp_rule,$(TOP_STAMPS)/7_cts.sha,\
  $(TOP_BACK_PLACE_DEP) $(TOP_SDC) $(SRAM_LIB) $(TOP_SCRIPTS)/7_cts.tcl $(TOP_BACK_TCL),\
  $(if $(TOP_BACK_PLACE_DEP),,$(TOP_PLACE)) $(SUBC_LEF) $(SUBC_LIBS),\
  DONT_USE TOP_THREADS TOP_SUBC_DIR TOP_SUBC_LATENCY SRAM_CLOCK_LEAD TOP_HOLD_MARGIN TOP_SETUP_MARGIN))

$(TOP_CTS): $(TOP_STAMPS)/7_cts.sha $(LIBS_SS) $(LIBS_TT) $(LIBS_FF)
	$(call timed,7_cts,$(TOP_LOGS),$(TOP_BACK_RUN) $(TOP_SCRIPTS)/7_cts.tcl)

# 8.0 global route of the hand-built clock nets alone
$(eval $(call top_back_stamp_rule,$(TOP_STAMPS)/8_0_clock_route.sha,\
  $(TOP_CTS) $(TOP_SDC) $(TOP_SCRIPTS)/8_0_clock_route.tcl $(TOP_BACK_TCL),$(SUBC_LIBS),\
  TOP_THREADS TOP_SUBC_DIR))

$(TOP_CLOCK_ROUTE): $(TOP_STAMPS)/8_0_clock_route.sha
	$(call timed,8_0_clock_route,$(TOP_LOGS),$(TOP_BACK_RUN) $(TOP_SCRIPTS)/8_0_clock_route.tcl)

# 8.1 global route and repair
$(eval $(call top_back_stamp_rule,$(TOP_STAMPS)/8_1_global_route.sha,\
  $(TOP_CTS) $(TOP_CLOCK_ROUTE) $(TOP_SDC) $(TOP_SCRIPTS)/8_1_global_route.tcl $(TOP_BACK_TCL),$(SUBC_LIBS),\
  DONT_USE TOP_THREADS TOP_SUBC_DIR TOP_HOLD_MARGIN TOP_SETUP_MARGIN))

$(TOP_GRT): $(TOP_STAMPS)/8_1_global_route.sha
	$(call timed,8_1_global_route,$(TOP_LOGS),$(TOP_BACK_RUN) $(TOP_SCRIPTS)/8_1_global_route.tcl)

# 8.2 fill and detailed route, then up to three reroute rounds while router
# markers are left, a session a round
$(eval $(call stamp_rule,$(TOP_STAMPS)/8_2_route.sha,\
  $(TOP_GRT) $(TOP_SCRIPTS)/8_2_route.tcl $(TOP_SCRIPTS)/8_2_reroute.tcl $(TOP_BACK_TCL),TOP_THREADS))

$(TOP_ROUTE): $(TOP_STAMPS)/8_2_route.sha
	@rm -f $@ $(TOP_DIR)/8_2_route_markers.odb $(TOP_DIR)/8_2_reroute*.odb \
	  $(TOP_REPORTS)/8_2_route_drc_round*.rpt $(TOP_REPORTS)/8_2_reroute_round*.txt
	$(call timed,8_2_route,$(TOP_LOGS),$(TOP_BACK_RUN) $(TOP_SCRIPTS)/8_2_route.tcl)
	@for round in 1 2 3; do \
	  [ -f $@ ] && break; \
	  $(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile top-reroute-round REROUTE_ROUND=$$round || exit 1; \
	done; \
	rm -f $(TOP_DIR)/8_2_reroute*.odb; \
	[ -f $@ ]

.PHONY: top-reroute-round
top-reroute-round:
	$(call timed,8_2_reroute_round$(REROUTE_ROUND),$(TOP_LOGS),env REROUTE_ROUND=$(REROUTE_ROUND) \
	  $(TOP_BACK_RUN) $(TOP_SCRIPTS)/8_2_reroute.tcl)

# 8.3 timing ECO on extracted parasitics
$(eval $(call top_back_stamp_rule,$(TOP_STAMPS)/8_3_eco.sha,\
  $(TOP_ROUTE) $(TOP_SDC) $(TOP_SCRIPTS)/8_3_eco.tcl $(TOP_SCRIPTS)/8_3_eco_route.tcl $(TOP_BACK_TCL),$(SUBC_LIBS),\
  DONT_USE TOP_THREADS TOP_SUBC_DIR TOP_ECO_SETUP_MARGIN TOP_ECO_HOLD_MARGIN))

# A round a session, while anything fails: three rounds of repair at most,
# and a last session that only measures. The report joins the rounds'.
TOP_ECO_ROUNDS := 1 2 3 4
$(TOP_ECO): $(TOP_STAMPS)/8_3_eco.sha
	@rm -f $(TOP_DIR)/8_3_eco.clean $(TOP_DIR)/8_3_eco_round*.odb $(TOP_REPORTS)/8_3_eco_round*.txt
	@input=$(TOP_ROUTE); \
	for round in $(TOP_ECO_ROUNDS); do \
	  last=$$([ $$round = $(lastword $(TOP_ECO_ROUNDS)) ] && echo 1 || echo 0); \
	  $(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile top-eco-round ECO_ROUND=$$round ECO_LAST=$$last \
	    ECO_INPUT=$$input ECO_OUTPUT=$(TOP_DIR)/8_3_eco_round$$round.odb || exit 1; \
	  input=$(TOP_DIR)/8_3_eco_round$$round.odb; \
	  [ -f $(TOP_DIR)/8_3_eco.clean ] && break; \
	done; \
	mv $$input $@; rm -f $(TOP_DIR)/8_3_eco_round*.odb; \
	{ echo "Timing ECO, $(TOP_NAME), mode func, setup at SS, hold at FF, extracted parasitics"; echo; \
	  cat $(TOP_REPORTS)/8_3_eco_round*.txt; } > $(TOP_REPORTS)/8_3_eco.txt

# A round's route: up to six attempts, a session each, from the round's
# placed database. An attempt that stops on DRT-1231 (a pin without access
# point) lists the pin, one that leaves markers the marked nets, and the
# next attempt strips their nets as well.
TOP_ECO_ROUTE_ATTEMPTS := 1 2 3 4 5 6
.PHONY: top-eco-round top-eco-route-attempt
top-eco-round:
	@rm -f $(TOP_DIR)/8_3_eco_placed.odb $(TOP_DIR)/8_3_eco_strip.txt $(TOP_REPORTS)/8_3_eco_drc*.rpt
	$(call timed,8_3_eco_round$(ECO_ROUND),$(TOP_LOGS),env ECO_ROUND=$(ECO_ROUND) ECO_LAST=$(ECO_LAST) \
	  ECO_INPUT=$(ECO_INPUT) ECO_OUTPUT=$(ECO_OUTPUT) $(TOP_BACK_RUN) $(TOP_SCRIPTS)/8_3_eco.tcl)
	@for attempt in $(TOP_ECO_ROUTE_ATTEMPTS); do \
	  [ -f $(ECO_OUTPUT) ] && break; \
	  $(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile top-eco-route-attempt ROUTE_ATTEMPT=$$attempt && continue; \
	  log=$(TOP_LOGS)/8_3_eco_round$(ECO_ROUND)_route$$attempt.log; \
	  pins=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*$$/\1/p' $$log); \
	  if [ -n "$$pins" ]; then \
	    printf '%s\n' "$$pins" | sed 's/^/pin /' >> $(TOP_DIR)/8_3_eco_strip.txt; \
	  elif ! grep -q 'marked nets listed for the next attempt' $$log; then \
	    exit 1; \
	  fi; \
	done; \
	rm -f $(TOP_DIR)/8_3_eco_placed.odb; \
	[ -f $(ECO_OUTPUT) ]

top-eco-route-attempt:
	$(call timed,8_3_eco_round$(ECO_ROUND)_route$(ROUTE_ATTEMPT),$(TOP_LOGS),env ECO_ROUND=$(ECO_ROUND) \
	  ROUTE_ATTEMPT=$(ROUTE_ATTEMPT) ECO_OUTPUT=$(ECO_OUTPUT) $(TOP_BACK_RUN) $(TOP_SCRIPTS)/8_3_eco_route.tcl)

# 9 final views of the layout
# The GDS takes the kit's cells, and the partition's layout into each
# partition; the SRAM's LEF has no layout behind it.
$(eval $(call top_back_stamp_rule,$(TOP_STAMPS)/9_final.sha,\
  $(TOP_ECO) $(TOP_SDC) $(TOP_SCRIPTS)/9_final.tcl $(TOP_SCRIPTS)/merge_gds.py $(TOP_BACK_TCL) \
  $(CELL_GDS) $(DEF2STREAM),$(SUBC_LIBS) $(SUBC_FINAL_GDS),TOP_SUBC_DIR))

$(TOP_FINAL) $(TOP_GDS) $(TOP_SPEF) &: $(TOP_STAMPS)/9_final.sha
	$(call timed,9_final,$(TOP_LOGS),$(TOP_BACK_RUN) $(TOP_SCRIPTS)/9_final.tcl)

# Sign-off on the final database, every check, on the partition's final views
# (TOP_SIGNOFF_ARGS=--record writes the figures to runs/signoff.csv)
TOP_SIGNOFF_ARGS ?=
top-signoff: $(TOP_FINAL) $(TOP_GDS)
	cd $(ROOT) && $(SIGNOFF) run $(TOP_TOML) -j $(TOP_THREADS) $(TOP_SIGNOFF_ARGS) \
	  -D subc_views=$(patsubst $(ROOT)/%,%,$(TOP_SUBC_DIR)) --out $(TOP_DIR)/so_full

# Pictures of the routed top: clock trees, and routing with its use
TOP_IMAGES := $(TOP_REPORTS)/10_clock.png $(TOP_REPORTS)/10_routing.png
top-images: $(TOP_IMAGES)

$(TOP_IMAGES) &: $(TOP_FINAL) $(TOP_SCRIPTS)/10_images.py $(FLOW_DIR)/scripts/common/layout_image.py
	$(call timed,10_images,$(TOP_LOGS),$(PYTHON) $(TOP_SCRIPTS)/10_images.py --def $(TOP_DIR)/9_final.def \
	  --tech-lef $(TECH_LEF) --lef $(CELL_LEFS) $(SRAM_LEF) $(SUBC_LEF) \
	  --clock $(TOP_REPORTS)/10_clock.png --routing $(TOP_REPORTS)/10_routing.png)

# Power estimate of a stage's database, for judging a change before routing
#   make -C flow top-stage-power PROBE_ODB=... PROBE_ACTIVITY=build/top/so_full/activity/activity.tcl
PROBE_ODB ?= $(TOP_CTS)
PROBE_ACTIVITY ?= $(TOP_DIR)/so_full/activity/activity.tcl

.PHONY: top-stage-power
top-stage-power:
	env $(TOP_ENV) PROBE_ODB=$(PROBE_ODB) PROBE_ACTIVITY=$(PROBE_ACTIVITY) \
	  $(OPENROAD) -no_init -no_splash -threads $(TOP_THREADS) -exit $(TOP_SCRIPTS)/stage_power.tcl
