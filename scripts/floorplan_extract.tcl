# Floorplan facts of cpr_top

read_db $::env(FP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc box_list {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc json_list {items} {
  return "\[[join $items ", "]\]"
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_object {pairs} {
  set fields {}
  foreach {key value} $pairs {
    lappend fields "[json_string $key]: $value"
  }
  return "\{[join $fields ", "]\}"
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

set die [$block getDieArea]
set side [$die xMax]
set half [expr {$side / 2}]
set notch [list $half $half $side $side]

# Rows by quadrant (a row counts where it overlaps)
set quadrants [dict create \
  SW [list 0 0 $half $half] SE [list $half 0 $side $half] \
  NW [list 0 $half $half $side] NE $notch]
set row_counts {}
dict for {name area} $quadrants {
  set count 0
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$area]} {
      incr count
    }
  }
  lappend row_counts $name $count
}

# Blockages and obstructions
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [json_object [list box [json_list [box_list $box]] \
    soft [expr {[$blockage isSoft] ? "true" : "false"}]]]
}
set obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend obstructions [json_object [list layer [json_string [[$box getTechLayer] getName]] \
    box [json_list [box_list $box]]]]
}
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [json_string [$layer getName]]
  }
}

# Centre of a set of instance pins
proc pin_centre {inst pattern} {
  set xs 0.0
  set ys 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {![string match $pattern [$mterm getName]]} continue
    set box [$iterm getBBox]
    set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
    set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {!$count} {
    return null
  }
  return [json_list [list [um [expr {$xs / $count}]] [um [expr {$ys / $count}]]]]
}

# Pins of the delay line's low and high SRAM at the partition: data bits
# 0 to 63, and 64 to 111 with valid
proc partition_pins {inst half_name} {
  set xs 0.0
  set ys 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[regexp {^dl_[wr]data\[(\d+)\]$} $name -> bit]} {
      set in_half [expr {$half_name eq "lo" ? $bit < 64 : $bit >= 64}]
    } elseif {$name in {dl_wvalid dl_rvalid}} {
      set in_half [expr {$half_name eq "hi"}]
    } else {
      continue
    }
    if {!$in_half} continue
    set box [$iterm getBBox]
    set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
    set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {!$count} {
    return null
  }
  return [json_list [list [um [expr {$xs / $count}]] [um [expr {$ys / $count}]]]]
}

# Macros
set macros {}
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [$box getDX] * double([$box getDY])}]
  set pairs [list name [json_string [$inst getName]] master [json_string [$master getName]] \
    orient [json_string [$inst getOrient]] box [json_list [box_list $box]] \
    placed [expr {[$inst isPlaced] ? "true" : "false"}]]
  if {[$master getName] eq "cpr_subc"} {
    lappend pairs dl_lo [partition_pins $inst lo] dl_hi [partition_pins $inst hi]
  } else {
    lappend pairs signal_pins [pin_centre $inst *]
  }
  lappend macros [json_object $pairs]
}

# What lies in the notch
set notch_insts 0
set notch_names {}
set cell_area 0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    incr cell_count
  }
  if {![$inst isPlaced]} continue
  if {[overlaps [$inst getBBox] {*}$notch]} {
    incr notch_insts
    if {[llength $notch_names] < 5} {
      lappend notch_names [json_string [$inst getName]]
    }
  }
}
set notch_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box {*}$notch]} {
        incr notch_wires
      }
    }
  }
}

# Ports by group and edge
proc port_group {name} {
  foreach {group patterns} {
    lane0 {lane0_* lane_clk0} lane1 {lane1_* lane_clk1} lane2 {lane2_* lane_clk2}
    lane3 {lane3_* lane_clk3} out0 {out0_*} out1 {out1_*} out2 {out2_*} out3 {out3_*}
    axi {s_axi_*} clock_reset {core_clk axi_clk rst_n} test {scan_* test_mode}
  } {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return other
}

proc edge_of {x y} {
  set tolerance [expr {0.1 * $::dbu}]
  set half $::half
  set side $::side
  if {$x <= $tolerance} { return west }
  if {$y <= $tolerance} { return south }
  if {$x >= $side - $tolerance} { return east }
  if {$y >= $side - $tolerance} { return north }
  if {abs($x - $half) <= $tolerance && $y >= $half} { return notch_west }
  if {abs($y - $half) <= $tolerance && $x >= $half} { return notch_south }
  if {$x > $half && $y > $half} { return notch }
  return inside
}

array set group_count {}
array set group_unplaced {}
array set group_edges {}
array set group_low {}
array set group_high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set group [port_group [$bterm getName]]
  incr group_count($group)
  set boxes {}
  foreach bpin [$bterm getBPins] {
    set boxes [concat $boxes [$bpin getBoxes]]
  }
  if {![llength $boxes]} {
    incr group_unplaced($group)
    continue
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [edge_of $x $y]
  dict incr group_edges($group) $edge
  set along [expr {$edge in {west east notch_west} ? $y : $x}]
  if {![info exists group_low($group)] || $along < $group_low($group)} {
    set group_low($group) $along
  }
  if {![info exists group_high($group)] || $along > $group_high($group)} {
    set group_high($group) $along
  }
}
set port_json {}
foreach group [lsort [array names group_count]] {
  set unplaced [expr {[info exists group_unplaced($group)] ? $group_unplaced($group) : 0}]
  set edge_pairs {}
  if {[info exists group_edges($group)]} {
    set edge_pairs $group_edges($group)
  }
  set span null
  if {[info exists group_low($group)]} {
    set span [json_list [list [um $group_low($group)] [um $group_high($group)]]]
  }
  lappend port_json $group [json_object [list count $group_count($group) unplaced $unplaced \
    edges [json_object $edge_pairs] span $span]]
}

# The partition's utilization: its cells (taps included) over its core
# Fill and decap (class CORE SPACER) stand aside, so that a routed and
# filled database reads as it did before fill.
set partition_utilization null
set partition_source null
if {[info exists ::env(SUBC_ODB)] && [file exists $::env(SUBC_ODB)]} {
  set subc_db [odb::dbDatabase_create]
  odb::read_db $subc_db $::env(SUBC_ODB)
  set subc_block [[$subc_db getChip] getBlock]
  set area 0.0
  foreach inst [$subc_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set core [$subc_block getCoreArea]
  set partition_utilization [format %.2f [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]]
  set partition_source [json_string $::env(SUBC_ODB)]
}

set fields [list \
  source [json_string $::env(FP_ODB)] \
  die [json_list [box_list $die]] \
  routing_layers [json_list $routing_layers] \
  rows [json_object $row_counts] \
  blockages [json_list $blockages] \
  obstructions [json_list $obstructions] \
  macros [json_list $macros] \
  notch [json_object [list instances $notch_insts examples [json_list $notch_names] special_wires $notch_wires]] \
  ports [json_object $port_json] \
  cells [json_object [list count $cell_count area [format %.1f [expr {$cell_area / $dbu / $dbu}]] \
    macro_area [format %.1f [expr {$macro_area / $dbu / $dbu}]]]] \
  partition_utilization $partition_utilization \
  partition_source $partition_source]
set handle [open $::env(FP_JSON) w]
puts $handle [json_object $fields]
close $handle
puts "floorplan facts written to $::env(FP_JSON)"
