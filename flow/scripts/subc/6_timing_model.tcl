# Timing view of cpr_subc at one corner

source $::env(FLOW_DIR)/scripts/common/load.tcl

set corner $::env(CORNER)
# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output.
load_stage [stage_path 5_2_place.odb] $corner
# Read without set_driving_cell, which write_timing_model would count into
# every arc. Clocks are ideal until the block has a tree, so the view
# carries no insertion delay yet.
read_constraints func 1 1
set_kit_rc
estimate_parasitics -placement

file mkdir [stage_path views]
write_timing_model -library_name $::env(DESIGN_TOP)_$corner -cell_name $::env(DESIGN_TOP) \
  [stage_path views/$::env(DESIGN_TOP)_$corner.lib]
