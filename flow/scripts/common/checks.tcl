# Checks shared by the stages and CI

# Every instance's supply pins on VDD and VSS, each net in one piece with pins
# Before a legal placement, cells sit off the rails: legal 0 checks the grid's
# own shapes only.
proc check_supplies {{legal 1}} {
  set block [ord::get_db_block]
  set problems {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend problems "supply: [$inst getName]/[[$iterm getMTerm] getName] not on $expected"
      }
    }
  }
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend problems "supply: no net $name"
      continue
    }
    if {![llength [$net getBTerms]]} {
      lappend problems "supply: $name has no block pin"
    }
    set options [expr {$legal ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $name {*}$options} message]} {
      lappend problems "supply: check_power_grid $name: $message"
    }
  }
  return $problems
}

proc supply_summary {} {
  set block [ord::get_db_block]
  set lines {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set pins 0
    set layers {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          incr pins
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    lappend lines "$name: [llength [$net getITerms]] instance pins, $pins block pin shapes on [lsort -unique $layers]"
  }
  return $lines
}

# Hard macros: inside the core, on the manufacturing grid, R0, MX or MY, no
# overlap
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set problems {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend problems "macro: $name not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "macro: $name outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend problems "macro: $name off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY}} {
      lappend problems "macro: $name orientation [$inst getOrient]"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend problems "macro: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  return [list [llength $macros] $problems]
}

# Timing endpoints that no constraint reaches, in the loaded mode
proc check_unconstrained {label} {
  set text [capture_output {check_setup -unconstrained_endpoints}]
  set problems {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning: There are*" $line]} continue
    lappend problems "$label: $line"
  }
  return $problems
}
