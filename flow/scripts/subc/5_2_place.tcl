# Repair and detailed placement of cpr_subc

source $::env(FLOW_DIR)/scripts/common/load.tcl
source $::env(FLOW_DIR)/scripts/common/cell_count.tcl
source $::env(FLOW_DIR)/scripts/common/reports.tcl
source $::env(FLOW_DIR)/scripts/common/checks.tcl

load_stage [stage_path 5_1_global_place.odb] SS
read_constraints
set_kit_rc
apply_dont_use
estimate_parasitics -placement

# Electrical repair: slew, capacitance, fan-out and long wires
repair_design

# Setup repair
# Hold is left to the stage after the clock tree, where latencies are real.
repair_timing -setup -setup_margin 0

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report
estimate_parasitics -placement
set counts [block_cells]
lassign [utilization] cell_area core_area percent
set lines [list "Placement, $::env(DESIGN_TOP), SS, flow SDC (scan_en and test_mode free)" ""]
set lines [concat $lines [timing_summary {core_clk lane_clk}] {""} [class_summary] {""}]
lappend lines [format_cell_counts "Placed cells" $counts] ""
lappend lines [format "utilization: cell area %.1f um2 (taps included) of %.1f um2 core: %.1f%%" \
  $cell_area $core_area $percent]
write_report 5_2_place.txt [join $lines "\n"]
set handle [open [report_path 5_2_paths.txt] w]
puts $handle [class_paths]
close $handle

# Checks
# SLVT is held to 28% of all cells.
set problems [check_supplies]
set slvt_share [expr {100.0 * [dict get $counts SLVT] / [dict get $counts all]}]
if {$slvt_share > 28.0} {
  lappend problems [format "SLVT at %.1f%% of cells, over 28%%" $slvt_share]
}
if {[llength $problems]} {
  error "placement: [join $problems {; }]"
}
write_db [stage_path 5_2_place.odb]
write_def [stage_path 5_2_place.def]
