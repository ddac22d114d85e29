# Placement of cpr_top

source $::env(FLOW_DIR)/scripts/top/top_common.tcl
source $::env(FLOW_DIR)/scripts/common/reports.tcl

load_top_stage [stage_path 4_scan.odb]
apply_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

# Buffers
# ABC's buffers go before timing-driven placement, which buffers afresh from
# placed wires; each switching port gets a buffer of its own, in the strip or
# corridor beside its pin.
remove_buffers
buffer_ports

# Global placement
# The top's own cells fill about a sixth of the free area; a target density
# of 0.6 keeps each group of cells compact beside the macros it serves.
global_placement -timing_driven -density 0.60
estimate_parasitics -placement
set gpl_summary [timing_summary {core_clk axi_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3}]

# Electrical repair: slew, capacitance, fan-out and long wires
repair_design

# Setup repair
# Hold waits for the clock tree, where latencies are real.
repair_timing -setup -setup_margin 0

# Legalize
# Repair buffers on a net's Steiner route can land in the notch, further from
# a row than the legalizer searches: each goes first to the notch face nearest
# it.
set block [ord::get_db_block]
set half [expr {[[$block getDieArea] xMax] / 2}]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  lassign [$inst getLocation] x y
  if {$x < $half || $y < $half} continue
  if {$x - $half < $y - $half} {
    $inst setLocation [expr {$half - [[$inst getMaster] getWidth] - [dbu 1.0]}] $y
  } else {
    $inst setLocation $x [expr {$half - [[$inst getMaster] getHeight] - [dbu 1.0]}]
  }
  incr moved
}
puts "cells moved out of the notch before legalization: $moved"
if {[catch {detailed_placement} message]} {
  write_db [stage_path 5_place_failed.odb]
  error "detailed placement failed; database for inspection: [stage_path 5_place_failed.odb]"
}
optimize_mirroring
check_placement -verbose
global_connect

# Report
estimate_parasitics -placement
set lines [list "Placement, $::env(DESIGN_TOP), mode func, SS, ideal clocks" ""]
lappend lines "after global placement:"
set lines [concat $lines $gpl_summary {"" "after repair and legalization:"}]
set lines [concat $lines [timing_summary {core_clk axi_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3}]]
write_report 5_place.txt [join $lines "\n"]

set problems [check_supplies]
if {[llength $problems]} {
  error "placement: [join $problems {; }]"
}
write_db [stage_path 5_place.odb]
write_def [stage_path 5_place.def]
