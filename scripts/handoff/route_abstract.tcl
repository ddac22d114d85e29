# Route test of the cpr_top abstract

# The kit's Liberty is not read: routing needs none
suppress_message ORD 2011

set lef $::env(RA_LEF)
set out $::env(RA_OUT)
# Margin (um): a multiple of every routing pitch, M1 to M9 (36, 48, 64
# and 80 nm), so that the macro's pins stay on the tracks
set margin 28.8
file mkdir $out

proc result {status text} {
  set handle [open [file join $::out report.txt] w]
  puts $handle "Route test of $::lef"
  puts $handle $text
  puts $handle "ROUTE TEST $status"
  close $handle
  puts $text
  puts "ROUTE TEST $status"
  exit [dict get {PASS 0 FAIL 1 ERROR 2} $status]
}

if {[catch {
  read_lef $::env(TECH_LEF)
  foreach cell_lef $::env(CELL_LEFS) {
    read_lef $cell_lef
  }
  read_lef $lef
} message]} {
  result ERROR "the LEF cannot be read: $message"
}
set master [[ord::get_db] findMaster cpr_top]
if {$master eq "NULL"} {
  result ERROR "no macro cpr_top in $lef"
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($units)}]
set height [expr {[$master getHeight] / double($units)}]
set half [expr {$width / 2}]

# Pins of the test: the first and last of each notch face's groups, and a
# few on the die's edges; each with the edge of the test's die it leaves by
proc pin_box {name} {
  set mterm [$::master findMTerm $name]
  if {$mterm eq "NULL"} {
    result ERROR "no pin $name in the abstract"
  }
  set box [$mterm getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($::units)}}]
}

set pins {lane0_data[0] s_axi_wdata[0] s_axi_rdata[0] out0_data[0] out0_valid out1_data[0] out1_valid
  out2_data[0] out2_valid out3_data[0] out3_valid}
set tests {}
foreach name $pins {
  lassign [pin_box $name] x0 y0 x1 y1
  set layer [[[lindex [[$master findMTerm $name] getMPins] 0] getGeometry] getTechLayer]
  if {$x0 == 0} {
    set edge west
  } elseif {$y0 == 0} {
    set edge south
  } elseif {abs($x1 - $half) < 0.1 && $y0 >= $half} {
    set edge east
  } elseif {abs($y1 - $half) < 0.1 && $x0 >= $half} {
    set edge north
  } else {
    result ERROR "pin $name at $x0 $y0 lies on no edge that the test knows"
  }
  lappend tests [list $name $edge [$layer getName] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Test design: the macro at a margin from the die's origin, each pin of the
# test wired to a port of its own on the die's edge that it faces
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip route_test]
set inst [odb::dbInst_create $block $master u_top]
set index 0
foreach test $tests {
  lassign $test name edge layer x y
  set net [odb::dbNet_create $block p$index]
  set bterm [odb::dbBTerm_create $net p$index]
  $bterm setIoType [[$master findMTerm $name] getIoType]
  [$inst findITerm $name] connect $net
  incr index
}
ord::design_created
set side [expr {$width + 2 * $margin}]
set side_dbu [expr {round($side * $units)}]
$block setDieArea [odb::new_Rect 0 0 $side_dbu $side_dbu]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
$inst setOrient R0
$inst setLocation [expr {round($margin * $units)}] [expr {round($margin * $units)}]
$inst setPlacementStatus FIRM
set offset $margin

# Ports across from their pins
set index 0
foreach test $tests {
  lassign $test name edge layer x y
  set x [expr {$x + $offset}]
  set y [expr {$y + $offset}]
  switch $edge {
    west  { set location [list 0 $y] }
    south { set location [list $x 0] }
    east  { set location [list $side $y] }
    north { set location [list $x $side] }
  }
  place_pin -pin_name p$index -layer $layer -location $location -force_to_die_boundary -placed_status
  incr index
}

# Route
# Pin access is found for every pin of the macro, used or not; a pin that
# has none stops the detailed router.
set_routing_layers -signal M2-M7
if {[catch {global_route -allow_congestion} message]} {
  result FAIL "global route failed: $message"
}
set drc [file join $out route_drc.rpt]
if {[catch {detailed_route -output_drc $drc -droute_end_iter $::env(RA_ITERATIONS)} message]} {
  result FAIL "detailed route failed: $message"
}

# Results: each net routed, no violation left
set lines [list [format "%-16s %-6s %-4s %s" pin edge layer routed]]
set unrouted 0
set index 0
foreach test $tests {
  lassign $test name edge layer
  set routed [expr {[[$block findNet p$index] getWire] ne "NULL"}]
  if {!$routed} {
    incr unrouted
  }
  lappend lines [format "%-16s %-6s %-4s %s" $name $edge $layer [expr {$routed ? "yes" : "no"}]]
  incr index
}
set violations 0
if {[file exists $drc]} {
  set handle [open $drc]
  set violations [regexp -all -line {^violation type:} [read $handle]]
  close $handle
}
lappend lines "" "nets unrouted: $unrouted, violations left: $violations ($drc)"
result [expr {$unrouted || $violations ? "FAIL" : "PASS"}] [join $lines "\n"]
