# Global placement of cpr_subc

source $::env(FLOW_DIR)/scripts/common/load.tcl
source $::env(FLOW_DIR)/scripts/common/cell_count.tcl
source $::env(FLOW_DIR)/scripts/common/reports.tcl

load_stage [stage_path 4_scan.odb] SS
read_constraints
set_kit_rc
apply_dont_use

# Buffers
# ABC's buffers go before timing-driven placement, which buffers afresh from
# placed wires; each switching port gets a buffer of its own.
remove_buffers
buffer_ports

# Placement
# Target density a little above the 58% utilization, so that the placer
# spreads cells evenly and leaves room for repair buffers.
set density 0.65
global_placement -timing_driven -density $density
global_connect

# Report
estimate_parasitics -placement
set lines [list "Global placement, $::env(DESIGN_TOP), SS, flow SDC (scan_en and test_mode free)" ""]
set lines [concat $lines [timing_summary {core_clk lane_clk}] {""} [class_summary]]
lassign [utilization] cell_area core_area percent
lappend lines "" [format "cell area %.1f um2 of %.1f um2: %.1f%%" $cell_area $core_area $percent]
write_report 5_1_global_place.txt [join $lines "\n"]

write_db [stage_path 5_1_global_place.odb]
