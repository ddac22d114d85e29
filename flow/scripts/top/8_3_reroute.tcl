# Reroute of an ECO round's router markers

source $::env(FLOW_DIR)/scripts/top/top_common.tcl

# One round a session, as in stage 8.2
# Run m9-r13f's first ECO round ended with one M4 marker at u_sc1's east
# face after 64 iterations; stage 8.2's rounds clear such markers in a new
# session (run m9-probe-reroute).
set eco_round $::env(ECO_ROUND)
set round $::env(REROUTE_ROUND)
if {$round == 1} {
  set input [stage_path 8_3_eco_markers.odb]
} else {
  set input [stage_path 8_3_reroute[expr {$round - 1}].odb]
}
read_db $input
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Read the markers left
set report [report_path 8_3_eco_drc.rpt]
lassign [read_markers $report] markers marked_nets boxes
if {!$markers} {
  error "ECO round $eco_round, reroute round $round: no marker in $report"
}
file rename -force $report [report_path 8_3_eco_drc_round${eco_round}_reroute$round.rpt]

# Block each marker's box, grown by the round's margin, on its layer
set margin [lindex {0.1 0.2 0.4} [expr {$round - 1}]]
set blockages {}
foreach box $boxes {
  lassign $box layer_name x1 y1 x2 y2
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "ECO round $eco_round, reroute round $round: no layer $layer_name of a marker"
  }
  lappend blockages [odb::dbObstruction_create $block $layer \
    [dbu [expr {$x1 - $margin}]] [dbu [expr {$y1 - $margin}]] \
    [dbu [expr {$x2 + $margin}]] [dbu [expr {$y2 + $margin}]]]
}

# Strip the marked nets
# A supply net stays: its straps are special wires, not the router's.
foreach net_name $marked_nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "ECO round $eco_round, reroute round $round: no net $net_name of a marker"
  }
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Detailed route
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $report -droute_end_iter 64 \
  -drc_report_iter_step 10 -verbose 1

# Remove the blockages
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

set problems [check_supplies]
if {[llength $problems]} {
  error "ECO round $eco_round, reroute round $round: [join $problems {; }]"
}

# Report
# The name sorts after the ECO round's own report, which the stage's report
# joins in name order.
lassign [read_markers $report] markers_after nets_after boxes_after
write_report 8_3_eco_round${eco_round}_reroute$round.txt [join [list \
  "Reroute round $round of ECO round $eco_round" \
  "markers before: $markers, nets: $marked_nets" \
  "blockage margin: $margin um" \
  "router markers after the last iteration: $markers_after" ""] "\n"]

# The last round with markers left stops the flow
if {!$markers_after} {
  write_db $::env(ECO_OUTPUT)
} elseif {$round < 3} {
  write_db [stage_path 8_3_reroute$round.odb]
} else {
  write_db [stage_path 8_3_eco_markers.odb]
  error "ECO round $eco_round: $markers_after markers left after reroute round $round; see $report"
}
