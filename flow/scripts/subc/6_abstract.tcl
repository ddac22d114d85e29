# Abstract view of cpr_subc for the top

source $::env(FLOW_DIR)/scripts/common/load.tcl

read_db [stage_path 5_2_place.odb]
file mkdir [stage_path views]

# Every layer that the block uses is blocked whole over the block, so the top
# routes over it on M7 only
write_abstract_lef -bloat_occupied_layers [stage_path views/$::env(DESIGN_TOP).lef]
