# Reroute of an ECO round's router markers

source $::env(FLOW_DIR)/scripts/top/top_common.tcl

# One round a session, as in stage 8.2, but every net routed afresh
# Run m9-r13f's first ECO round ended with one M4 marker at u_sc1's east
# face after 64 iterations. A route of the marked net alone, with the other
# nets' wires kept, stopped on DRT-1231 at pins of two flops far from it
# (run m9-probe-eco-reroute). So every net is routed again from no wires,
# as in the ECO's own route.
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
# A box at a partition's or SRAM's face is left open: the pin there can
# only be reached on that layer, from outside the macro.
set margin [lindex {0.1 0.2 0.4} [expr {$round - 1}]]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set blockages {}
set open_boxes 0
foreach box $boxes {
  lassign $box layer_name x1 y1 x2 y2
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "ECO round $eco_round, reroute round $round: no layer $layer_name of a marker"
  }
  set grown [list [dbu [expr {$x1 - $margin}]] [dbu [expr {$y1 - $margin}]] \
    [dbu [expr {$x2 + $margin}]] [dbu [expr {$y2 + $margin}]]]
  set at_macro 0
  foreach macro $macro_boxes {
    if {[lindex $grown 0] <= [lindex $macro 2] && [lindex $grown 2] >= [lindex $macro 0] &&
        [lindex $grown 1] <= [lindex $macro 3] && [lindex $grown 3] >= [lindex $macro 1]} {
      set at_macro 1
    }
  }
  if {$at_macro} {
    incr open_boxes
    continue
  }
  lappend blockages [odb::dbObstruction_create $block $layer {*}$grown]
}

# Strip every signal net
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}

# Detailed route, with the net order seeded by the round
# Without a seed the new session repeated the ECO round's route iteration
# for iteration (run m9-probe-eco-reroute), so an open box changes nothing.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $report -droute_end_iter 64 \
  -or_seed $round -or_k 1 -drc_report_iter_step 10 -verbose 1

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
  "blockage margin: $margin um; boxes left open at a macro's face: $open_boxes" \
  "nets routed again from no wires: $rerouted" \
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
