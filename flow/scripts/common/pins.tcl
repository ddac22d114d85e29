# Pin placement by edge

# Place pins evenly along one edge between two coordinates (um), in list
# order: west and east from south to north, north and south from west to east.
proc place_pins_along {edge layer_name pins low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$edge in {west east}} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }

  # Tracks in range, one pitch clear of each end
  set low_dbu [expr {round($low * $dbu)}]
  set high_dbu [expr {round($high * $dbu)}]
  set usable {}
  foreach track [lsort -integer $tracks] {
    if {$track > $low_dbu && $track < $high_dbu} {
      lappend usable $track
    }
  }
  set usable [lrange $usable 1 end-1]
  set count [llength $pins]
  if {[llength $usable] < 2 * $count} {
    error "edge $edge: [llength $usable] tracks of $layer_name for $count pins"
  }

  set step [expr {double([llength $usable]) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set name [lindex $pins $i]
    if {[$block findBTerm $name] eq "NULL"} {
      error "no port $name"
    }
    set track [lindex $usable [expr {int(($i + 0.5) * $step)}]]
    set position [expr {$track / double($dbu)}]
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $position] }
      north { set location [list $position [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location \
      -force_to_die_boundary -placed_status
  }
}

proc check_all_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "pins not placed: $missing"
  }
}
