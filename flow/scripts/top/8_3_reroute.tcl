# Reroute of an ECO round's router markers

source $::env(FLOW_DIR)/scripts/top/top_common.tcl

# One round a session, as in stage 8.2, but every net routed afresh
# Run m9-r13f's first ECO round ended with one M4 marker at u_sc1's east
# face after 64 iterations. A route of the marked net alone, with the other
# nets' wires kept, stopped on DRT-1231 at pins of two flops far from it
# (run m9-probe-eco-reroute). So every net is routed again from no wires,
# as in the ECO's own route. Routed so with nothing blocked, the probe
# repeated the ECO round's route to the same marker; with the net order
# seeded it stalled at 10 markers. A blockage at the marker is the change.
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
# The growth halves, down to none, while the box would come within 0.1 um
# of a partition's, an SRAM's or the die's signal pin: the pins at a macro's
# face can only be reached on their layer, from outside the macro, and a box
# 25 nm wide or more asks 72 nm of the wire to such a pin (the kit's
# spacing table for M4 and M5; M6 and M7 alike from 33 nm).
set margin [lindex {0.1 0.2 0.4} [expr {$round - 1}]]
set pin_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc grown_box {box growth} {
  lassign $box layer_name x1 y1 x2 y2
  return [list [dbu [expr {$x1 - $growth}]] [dbu [expr {$y1 - $growth}]] \
    [dbu [expr {$x2 + $growth}]] [dbu [expr {$y2 + $growth}]]]
}
proc touches_pin {grown pin_boxes} {
  lassign $grown x1 y1 x2 y2
  set clearance [dbu 0.1]
  foreach pin $pin_boxes {
    lassign $pin px1 py1 px2 py2
    if {$x1 < $px2 + $clearance && $x2 > $px1 - $clearance &&
        $y1 < $py2 + $clearance && $y2 > $py1 - $clearance} {
      return 1
    }
  }
  return 0
}
set blockages {}
set growths {}
foreach box $boxes {
  set layer [$tech findLayer [lindex $box 0]]
  if {$layer eq "NULL"} {
    error "ECO round $eco_round, reroute round $round: no layer [lindex $box 0] of a marker"
  }
  set growth $margin
  while {$growth > 0.01 && [touches_pin [grown_box $box $growth] $pin_boxes]} {
    set growth [expr {$growth / 2.0}]
  }
  if {$growth <= 0.01} {
    set growth 0.0
  }
  lappend growths $growth
  lappend blockages [odb::dbObstruction_create $block $layer {*}[grown_box $box $growth]]
}

# Strip every signal net
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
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
  "blockage margin: $margin um; growth of each box: $growths um" \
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
