# Final views of the cpr_subc layout

source $::env(FLOW_DIR)/scripts/common/load.tcl
source $::env(FLOW_DIR)/scripts/common/cell_count.tcl
source $::env(FLOW_DIR)/scripts/common/reports.tcl
source $::env(FLOW_DIR)/scripts/common/checks.tcl
source $::env(FLOW_DIR)/scripts/subc/back_reports.tcl

# Area of the cells that the netlist holds, taps included and fill and decap
# aside, over the core: the figure of the stages before fill
proc placed_utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy])}]
  return [list [expr {$area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}] \
    [expr {100.0 * $area / $core_area}]]
}

# Fill is placed in 8.2, ahead of detailed routing.
read_db [stage_path 8_2_route.odb]
read_all_corners
global_connect
set problems [check_supplies]
if {[llength $problems]} {
  error "final: [join $problems {; }]"
}

# Database, DEF and netlist
# Written before extraction, which drops the router's patches.
write_db [stage_path 9_final.odb]
write_def [stage_path 9_final.def]
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [stage_path 9_final.v]

# GDS
# The DEF is streamed with the platform's layer map and each cell kept as an
# instance of its GDS. The technology file is a run-time copy whose LEF paths
# are absolute: KLayout reads them from the DEF's folder, and without the vias
# the GDS would lose every signal via with only a warning.
set handle [open $::env(PLATFORM_DIR)/KLayout/asap7.lyt]
set technology [read $handle]
close $handle
set lefs "<lef-files>$::env(TECH_LEF)</lef-files>"
foreach lef $::env(CELL_LEFS) {
  append lefs "\n   <lef-files>$lef</lef-files>"
}
regsub {<lef-files>[^<]*</lef-files>} $technology $lefs technology
set handle [open [stage_path 9_final.lyt] w]
puts -nonewline $handle $technology
close $handle
exec $::env(KLAYOUT) -zz -rd design_name=$::env(DESIGN_TOP) \
  -rd in_def=[stage_path 9_final.def] -rd in_files=$::env(CELL_GDS) \
  -rd seal_file= -rd layer_map= -rd tech_file=[stage_path 9_final.lyt] \
  -rd out_file=[stage_path 9_final.gds] -r $::env(DEF2STREAM) >@ stdout 2>@ stderr

# Parasitics
# The kit has one set of extraction rules, so one SPEF serves every corner;
# it is read once for each.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [stage_path 9_final.spef]
foreach corner {SS TT FF} {
  read_spef -corner $corner [stage_path 9_final.spef]
}

# Report
set_kit_rc
set ::clock_tree_built 1
read_constraints
set counts [block_cells]
lassign [placed_utilization] cell_area core_area percent
set lines [list "Final layout, $::env(DESIGN_TOP), flow SDC (scan_en and test_mode free), extracted parasitics" ""]
set lines [concat $lines [clock_lines {core_clk lane_clk} {SS TT FF}] {""}]
set lines [concat $lines [corner_slack_lines {SS TT FF}] {""}]
set lines [concat $lines [timing_summary {core_clk lane_clk}] {""} [class_summary] {""}]
lappend lines [format_cell_counts "Cells" $counts] ""
lappend lines [format "utilization: cell area %.1f um2 (taps included, fill and decap aside) of %.1f um2 core: %.1f%%" \
  $cell_area $core_area $percent]
lappend lines [format "GDS: %s (%.1f MB)" [stage_path 9_final.gds] \
  [expr {[file size [stage_path 9_final.gds]] / 1.0e6}]]
write_report 9_final.txt [join $lines "\n"]
set handle [open [report_path 9_final_paths.txt] w]
puts $handle [class_paths]
close $handle
