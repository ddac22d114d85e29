# Cell counts by class and threshold voltage

# Yosys (masters parsed from the netlist) and OpenROAD (masters of the
# database) both use these procedures.
proc cell_class {master} {
  switch -glob -- $master {
    BUF*     { return buffer }
    HB*      { return buffer }
    INV*     { return inverter }
    TIEHI*   { return tie }
    TIELO*   { return tie }
    DFF*     { return flop }
    SDF*     { return flop }
    ASYNC*   { return flop }
    DHL*     { return latch }
    DLL*     { return latch }
    ICG*     { return clock_gate }
    TAPCELL* { return tap }
    FILLER*  { return fill }
    DECAP*   { return fill }
    default  { return logic }
  }
}

proc cell_vt {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
    return [dict get {SL SLVT L LVT R RVT} $tag]
  }
  return other
}

# Count a list of master names; taps and fill are kept apart from "all"
proc count_cells {masters} {
  set counts [dict create all 0 logic 0 buffer 0 inverter 0 tie 0 flop 0 latch 0 \
    clock_gate 0 tap 0 fill 0 LVT 0 RVT 0 SLVT 0 other 0]
  foreach master $masters {
    set class [cell_class $master]
    dict incr counts $class
    if {$class in {tap fill}} continue
    dict incr counts all
    dict incr counts [cell_vt $master]
  }
  # Logic cells also count flops, latches and clock gates
  dict set counts logic_total [expr {[dict get $counts all] - [dict get $counts buffer] \
    - [dict get $counts inverter] - [dict get $counts tie]}]
  return $counts
}

proc format_cell_counts {title counts} {
  set all [dict get $counts all]
  set lines [list "$title" ""]
  lappend lines [format "%-34s %8s" "class" "cells"]
  foreach {key label} {
    logic_total "logic (no buffers, inverters, ties)"
    flop        "  of which flops"
    clock_gate  "  of which clock gates"
    inverter    "inverters"
    buffer      "buffers"
    tie         "ties"
    all         "all cells (taps and fill aside)"
    tap         "taps"
  } {
    lappend lines [format "%-34s %8d" $label [dict get $counts $key]]
  }
  lappend lines ""
  foreach vt {LVT RVT SLVT} {
    set share [expr {$all ? 100.0 * [dict get $counts $vt] / $all : 0.0}]
    lappend lines [format "%-34s %8d  %5.1f%%" $vt [dict get $counts $vt] $share]
  }
  return [join $lines "\n"]
}
