# Abstract view of the cpr_top L

source $::env(FLOW_DIR)/scripts/common/load.tcl

read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set cell $::env(DESIGN_TOP)
set units [$block getDbUnitsPerMicron]

# Power pins on the top layer of the grid, where the integrator connects
set power_layer M9

proc um {value} {
  return [string trimright [string trimright [format %.4f [expr {$value / double($::units)}]] 0] .]
}

proc rect_text {box} {
  lassign $box x0 y0 x1 y1
  return "RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

# Spacing (dbu) that a wide shape keeps from a wire on a layer
# The obstructions are wide metal to the router, which keeps a minimum wire
# 72 nm from them on M4 to M7 (the layers' spacing tables), not the 24 or
# 32 nm of the plain rule: holes of the plain spacing left some pins with no
# access point.
proc wide_spacing {layer} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set wide [expr {10 * $::units}]
  return [$tech_layer getSpacing $wide $wide]
}

# Clip a box to another; empty when they do not overlap
proc clip {box frame} {
  lassign $box x0 y0 x1 y1
  lassign $frame fx0 fy0 fx1 fy1
  set x0 [expr {max($x0, $fx0)}]
  set y0 [expr {max($y0, $fy0)}]
  set x1 [expr {min($x1, $fx1)}]
  set y1 [expr {min($y1, $fy1)}]
  if {$x0 >= $x1 || $y0 >= $y1} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

proc bloat {box amount} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $amount}] [expr {$y0 - $amount}] [expr {$x1 + $amount}] [expr {$y1 + $amount}]]
}

# The frame less the holes, as rectangles
# Horizontal slabs between the holes' edges, each slab's free spans, and
# equal spans of neighbouring slabs merged into one rectangle.
proc frame_less_holes {frame holes} {
  lassign $frame fx0 fy0 fx1 fy1
  set cuts [list $fy0 $fy1]
  foreach hole $holes {
    lappend cuts [lindex $hole 1] [lindex $hole 3]
  }
  set cuts [lsort -integer -unique $cuts]
  set holes [lsort -integer -index 1 $holes]
  set rects {}
  set open {}
  for {set i 0} {$i < [llength $cuts] - 1} {incr i} {
    set low [lindex $cuts $i]
    set high [lindex $cuts [expr {$i + 1}]]
    set spans {}
    foreach hole $holes {
      lassign $hole x0 y0 x1 y1
      if {$y0 >= $high} break
      if {$y1 > $low} {
        lappend spans [list $x0 $x1]
      }
    }
    set free {}
    set x $fx0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if {$x0 > $x} {
        lappend free [list $x $x0]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < $fx1} {
      lappend free [list $x $fx1]
    }
    set next {}
    foreach span $free {
      if {[dict exists $open $span]} {
        dict set next $span [dict get $open $span]
        dict unset open $span
      } else {
        dict set next $span $low
      }
    }
    dict for {span start} $open {
      lappend rects [list [lindex $span 0] $start [lindex $span 1] $low]
    }
    set open $next
  }
  dict for {span start} $open {
    lappend rects [list [lindex $span 0] $start [lindex $span 1] $fy1]
  }
  return $rects
}

# Die and notch
# The notch is the floorplan's obstruction on M1: the die's northeast
# quarter.
set die [$block getDieArea]
set frame [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set half [expr {[$die xMax] / 2}]
set notch {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M1"} {
    set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$notch ne [list $half $half [$die xMax] [$die yMax]]} {
  error "abstract: the M1 obstruction '$notch' is not the die's northeast quarter"
}

# Routing layers of the block
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 9} {
    lappend layers [$layer getName]
  }
}
if {[lindex $layers end] ne $power_layer} {
  error "abstract: routing layers $layers do not end at $power_layer"
}

# Pins
# A signal pin lies on the die's edge, reached from outside, or on a notch
# face, reached through a corridor; any other would be out of reach. A face
# pin ends within 0.1 um of the face (the floorplan stops it 0.05 um short).
set face_reach [expr {$units / 10}]
set pin_text {}
set holes [dict create]
set face_pins {west {} south {}}
set edge_count 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$type in {POWER GROUND} && $layer ne $power_layer} continue
      set rect [clip $rect $frame]
      if {$rect eq ""} continue
      lappend shapes [list $layer $rect]
      set spacing [wide_spacing $layer]
      dict lappend holes $layer [clip [bloat $rect $spacing] $frame]
      if {$type in {POWER GROUND}} continue
      lassign $rect x0 y0 x1 y1
      if {$x0 == [$die xMin] || $y0 == [$die yMin] || $x1 == [$die xMax] || $y1 == [$die yMax]} {
        incr edge_count
      } elseif {$x1 <= $half && $x1 > $half - $face_reach && $y0 >= $half} {
        dict lappend face_pins west [list $name $layer $rect]
      } elseif {$y1 <= $half && $y1 > $half - $face_reach && $x0 >= $half} {
        dict lappend face_pins south [list $name $layer $rect]
      } else {
        error "abstract: pin $name at $rect lies on neither the die's edge nor a notch face"
      }
    }
  }
  if {![llength $shapes]} {
    error "abstract: pin $name has no shape on the layers written"
  }
  switch $type {
    POWER   { set use POWER }
    GROUND  { set use GROUND }
    default { set use SIGNAL }
  }
  lappend pin_text "  PIN $name" "    DIRECTION [$bterm getIoType] ;" "    USE $use ;" "    PORT"
  set current ""
  foreach shape [lsort -index 0 $shapes] {
    lassign $shape layer rect
    if {$layer ne $current} {
      lappend pin_text "      LAYER $layer ;"
      set current $layer
    }
    lappend pin_text "        [rect_text $rect]"
  }
  lappend pin_text "    END" "  END $name"
}

# Corridors through the notch
# Pins on a notch face come in groups, each a few um long; each group's
# corridor runs on the pins' layer from the face to the die's edge, as wide
# as the group and a spacing either side. The pins' own holes reach past the
# face into it.
set corridors {}
set corridor_layers {M2 M3 M4 M5 M6 M7}
foreach face {west south} {
  set groups {}
  set axis [expr {$face eq "west" ? 1 : 0}]
  set by_position [list apply {{axis a b} {expr {[lindex $a 2 $axis] - [lindex $b 2 $axis]}}} $axis]
  set sorted [lsort -command $by_position [dict get $face_pins $face]]
  set group {}
  foreach pin $sorted {
    if {[llength $group] && ([lindex $pin 2 $axis] - [lindex $group end 2 [expr {$axis + 2}]] > 2 * $units
        || [lindex $pin 1] ne [lindex $group end 1])} {
      lappend groups $group
      set group {}
    }
    lappend group $pin
  }
  if {[llength $group]} {
    lappend groups $group
  }
  foreach group $groups {
    set layer [lindex $group 0 1]
    set spacing [wide_spacing $layer]
    set low [expr {[lindex $group 0 2 $axis] - $spacing}]
    set high [expr {[lindex $group end 2 [expr {$axis + 2}]] + $spacing}]
    if {$face eq "west"} {
      set corridor [list $half $low [$die xMax] $high]
    } else {
      set corridor [list $low $half $high [$die yMax]]
    }
    lappend corridors [list $face $layer [llength $group] [lindex $group 0 0] [lindex $group end 0] $corridor]
    foreach corridor_layer $corridor_layers {
      dict lappend holes $corridor_layer $corridor
    }
  }
}

# Obstructions
# Every routing layer of the block, M1 to M9, is covered over the whole box,
# the notch included, less each pin and its spacing and the corridors.
set obs_text [list "  OBS"]
set obs_counts {}
foreach layer $layers {
  set layer_holes {}
  if {[dict exists $holes $layer]} {
    set layer_holes [dict get $holes $layer]
  }
  set rects [frame_less_holes $frame $layer_holes]
  lappend obs_text "    LAYER $layer ;"
  foreach rect $rects {
    lappend obs_text "      [rect_text $rect]"
  }
  lappend obs_counts $layer [llength $rects]
}
lappend obs_text "  END"

# Write the LEF
set corridor_lines {}
foreach corridor $corridors {
  lassign $corridor face layer count first last rect
  lappend corridor_lines [format "#   %s face, %s, %d pins %s .. %s: x %s..%s, y %s..%s um" $face $layer $count \
    $first $last [um [lindex $rect 0]] [um [lindex $rect 2]] [um [lindex $rect 1]] [um [lindex $rect 3]]]
}
set header [list \
  "# $cell abstract" \
  "# Generated by flow/scripts/handoff/2_abstract.tcl from [file tail $::env(TOP_ODB)]." \
  "#" \
  "# The block is an L: the SIZE box less its northeast quarter, the notch" \
  "# (x [um $half]..[um [$die xMax]], y [um $half]..[um [$die yMax]] um). LEF has no L-shaped SIZE," \
  "# and the kit's technology LEF defines no OVERLAP layer to give the L's" \
  "# outline, so the notch stays inside the macro: placers keep every cell and" \
  "# block out of it, and the obstructions below cover it on M1 to M9 as they" \
  "# cover the L. Place nothing in the notch unless told to; the block's owner" \
  "# then gives a view with the notch's obstructions taken out." \
  "#" \
  "# Obstructions cover the whole box on M1 to M9, less each pin with its" \
  "# layer's wide-metal spacing around it and less the corridors below; Pad, which the" \
  "# block does not use, is free. Pins on the die's edge are reached from" \
  "# outside the box. The outputs on the notch's faces are reached through" \
  "# corridors on their own layer, from the face to the box's edge:" \
  {*}$corridor_lines \
  "# VDD and VSS are the grid's $power_layer straps."]
set lef_path [stage_path $cell.lef]
set handle [open $lef_path.tmp w]
puts $handle [join [concat $header [list "VERSION 5.8 ;" {BUSBITCHARS "[]" ;} {DIVIDERCHAR "/" ;} \
  "UNITS" "    DATABASE MICRONS $units ;" "END UNITS" "" \
  "MACRO $cell" "  FOREIGN $cell 0 0 ;" "  CLASS BLOCK ;" "  ORIGIN 0 0 ;" \
  "  SIZE [um [$die xMax]] BY [um [$die yMax]] ;"] $pin_text $obs_text [list "END $cell" "END LIBRARY"]] "\n"]
close $handle
file rename -force $lef_path.tmp $lef_path

# Report
set lines [list "Abstract, $cell" "LEF: $lef_path" \
  "SIZE [um [$die xMax]] x [um [$die yMax]] um, notch x [um $half]..[um [$die xMax]], y [um $half]..[um [$die yMax]] um" \
  "signal pins on the die's edge: $edge_count" \
  "signal pins on the notch's west face: [llength [dict get $face_pins west]], south face: [llength [dict get $face_pins south]]" \
  "corridors:"]
foreach corridor_line $corridor_lines {
  lappend lines [string range $corridor_line 2 end]
}
lappend lines "obstruction rectangles by layer: $obs_counts"
write_report 2_abstract.txt [join $lines "\n"]
