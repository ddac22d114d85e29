# Partition cpr_subc, clock tree to GDS

# Threads
# Eight threads, pinned, as the front end's, so that runs repeat exactly.
SUBC_BACK_THREADS ?= 8
SUBC_BACK_ENV = env $(SUBC_ENV) THREADS=$(SUBC_BACK_THREADS)
SUBC_BACK_OPENROAD = $(OPENROAD) -no_init -no_splash -threads $(SUBC_BACK_THREADS) -exit
SUBC_BACK_RUN = $(SUBC_BACK_ENV) $(SUBC_BACK_OPENROAD)

KLAYOUT    ?= klayout
DEF2STREAM := $(FLOW_HOME)/util/def2stream.py
export KLAYOUT DEF2STREAM

SUBC_CTS        := $(SUBC_DIR)/7_cts.odb
SUBC_GRT        := $(SUBC_DIR)/8_1_global_route.odb
SUBC_ROUTE      := $(SUBC_DIR)/8_2_route.odb
SUBC_FINAL      := $(SUBC_DIR)/9_final.odb
SUBC_GDS        := $(SUBC_DIR)/9_final.gds
SUBC_SPEF       := $(SUBC_DIR)/9_final.spef
SUBC_VIEWS_DIR  := $(SUBC_DIR)/views_final
SUBC_VIEWS_FINAL := $(SUBC_VIEWS_DIR)/$(SUBC_TOP).lef \
  $(foreach corner,SS TT FF,$(SUBC_VIEWS_DIR)/$(SUBC_TOP)_$(corner).lib)
SUBC_IMAGES_FINAL := $(addprefix $(SUBC_REPORTS)/11_,place.png clock.png routing.png)
# The placed database
# It is a prerequisite, so that subc-back runs the whole flow. With
# SUBC_BACK_REUSE_PLACE=1 it is taken as it stands: hashed into the stamp of
# the clock tree stage, never rebuilt.
SUBC_BACK_REUSE_PLACE ?= 0
SUBC_BACK_PLACE_DEP := $(if $(filter 1,$(SUBC_BACK_REUSE_PLACE)),,$(SUBC_PLACE))

# Stamps over own inputs and over files that are read but not built here
#   $(call back_stamp_rule,STAMP,PREREQUISITES,READ_FILES,VARIABLES)
define back_stamp_rule
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ $$(foreach v,$(4),echo '$$(v)=$$($$(v))';) sha256sum $(2) $(3); } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; \
	 else mv $$@.new $$@; echo "stamp: inputs of $$(notdir $$(basename $$@)) changed"; fi
endef

SUBC_BACK_COMMON := $(SUBC_SCRIPTS)/back_reports.tcl $(COMMON)/load.tcl $(COMMON)/reports.tcl $(COMMON)/cell_count.tcl \
  $(COMMON)/checks.tcl

.PHONY: subc-cts subc-route subc-final subc-views-final subc-images subc-back subc-signoff

subc-cts: $(SUBC_CTS)
subc-route: $(SUBC_ROUTE)
subc-final: $(SUBC_FINAL) $(SUBC_GDS)
subc-views-final: $(SUBC_VIEWS_FINAL)
subc-images: $(SUBC_IMAGES_FINAL)
subc-back: subc-cts subc-route subc-final subc-views-final subc-images

# 7 clock tree and timing repair
$(eval $(call back_stamp_rule,$(SUBC_STAMPS)/7_cts.sha,\
  $(SUBC_BACK_PLACE_DEP) $(SUBC_SDC) $(SUBC_SCRIPTS)/7_cts.tcl $(SUBC_BACK_COMMON),\
  $(if $(SUBC_BACK_PLACE_DEP),,$(SUBC_PLACE)),DONT_USE SUBC_BACK_THREADS))

$(SUBC_CTS): $(SUBC_STAMPS)/7_cts.sha $(LIBS_SS) $(LIBS_TT) $(LIBS_FF)
	$(call timed,7_cts,$(SUBC_LOGS),$(SUBC_BACK_RUN) $(SUBC_SCRIPTS)/7_cts.tcl)

# 8.1 global route and repair
$(eval $(call stamp_rule,$(SUBC_STAMPS)/8_1_global_route.sha,\
  $(SUBC_CTS) $(SUBC_SDC) $(SUBC_SCRIPTS)/8_1_global_route.tcl $(SUBC_BACK_COMMON),\
  DONT_USE SUBC_BACK_THREADS))

$(SUBC_GRT): $(SUBC_STAMPS)/8_1_global_route.sha
	$(call timed,8_1_global_route,$(SUBC_LOGS),$(SUBC_BACK_RUN) $(SUBC_SCRIPTS)/8_1_global_route.tcl)

# 8.2 fill and detailed route
$(eval $(call stamp_rule,$(SUBC_STAMPS)/8_2_route.sha,\
  $(SUBC_GRT) $(SUBC_SCRIPTS)/8_2_route.tcl $(COMMON)/load.tcl $(COMMON)/checks.tcl,\
  SUBC_BACK_THREADS))

$(SUBC_ROUTE): $(SUBC_STAMPS)/8_2_route.sha
	$(call timed,8_2_route,$(SUBC_LOGS),$(SUBC_BACK_RUN) $(SUBC_SCRIPTS)/8_2_route.tcl)

# 9 final views of the layout
$(eval $(call stamp_rule,$(SUBC_STAMPS)/9_final.sha,\
  $(SUBC_ROUTE) $(SUBC_SDC) $(SUBC_SCRIPTS)/9_final.tcl $(SUBC_BACK_COMMON) \
  $(CELL_GDS) $(DEF2STREAM),))

$(SUBC_FINAL) $(SUBC_GDS) $(SUBC_SPEF) &: $(SUBC_STAMPS)/9_final.sha
	$(call timed,9_final,$(SUBC_LOGS),$(SUBC_BACK_RUN) $(SUBC_SCRIPTS)/9_final.tcl)

# 10 views for the top from the routed block, one session a corner
$(eval $(call stamp_rule,$(SUBC_STAMPS)/10_views.sha,\
  $(SUBC_FINAL) $(SUBC_SPEF) $(SUBC_SDC) $(SUBC_SCRIPTS)/10_views.tcl $(COMMON)/load.tcl,))

$(SUBC_VIEWS_DIR)/$(SUBC_TOP).lef: $(SUBC_STAMPS)/10_views.sha
	$(call timed,10_abstract,$(SUBC_LOGS),$(SUBC_BACK_ENV) VIEW=abstract $(SUBC_BACK_OPENROAD) $(SUBC_SCRIPTS)/10_views.tcl)

$(SUBC_VIEWS_DIR)/$(SUBC_TOP)_%.lib: $(SUBC_STAMPS)/10_views.sha $(LIBS_SS) $(LIBS_TT) $(LIBS_FF)
	$(call timed,10_timing_model_$*,$(SUBC_LOGS),$(SUBC_BACK_ENV) VIEW=$* $(SUBC_BACK_OPENROAD) $(SUBC_SCRIPTS)/10_views.tcl)

# 11 pictures of the routed block
$(SUBC_IMAGES_FINAL) &: $(SUBC_FINAL) $(SUBC_SCRIPTS)/11_images.py $(COMMON)/layout_image.py
	$(call timed,11_images,$(SUBC_LOGS),\
	  $(PYTHON) $(COMMON)/layout_image.py --def $(SUBC_DIR)/9_final.def \
	    --lef $(TECH_LEF) $(CELL_LEFS) --out $(SUBC_REPORTS)/11_place.png && \
	  $(PYTHON) $(SUBC_SCRIPTS)/11_images.py --def $(SUBC_DIR)/9_final.def \
	    --tech-lef $(TECH_LEF) --lef $(CELL_LEFS) \
	    --clock $(SUBC_REPORTS)/11_clock.png --routing $(SUBC_REPORTS)/11_routing.png)

# Sign-off on the final database, every check
subc-signoff: $(SUBC_FINAL) $(SUBC_GDS)
	cd $(ROOT) && $(SIGNOFF) run $(SUBC_TOML) -j $(SUBC_BACK_THREADS) --out $(SUBC_DIR)/so_full
