# Shared back-end loading and reports

# Slow, typical and fast corners in one session
# Repair sees SS and FF together; TT is there for the clock-pin slew rule.
# The kit's FF Liberty of the RVT SIMPLE cells is a later release whose XOR,
# XNOR and half-adder arcs do not match the SS ones (STA-1111): in such a
# session those arcs keep their SS delay at FF. Sign-off times one corner a
# session and sees them right.
proc read_all_corners {} {
  define_corners SS TT FF
  foreach corner {SS TT FF} {
    foreach lib $::env(LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# Clock figures at each corner
# Latency as report_clock_latency gives it over the registers (early
# minimum, late maximum, so the spread includes the 5% derates), the mean
# arrival as the port budgets use it, and the worst slew at a register clock
# pin. report_clock_latency fails with -clocks in this OpenROAD, so each
# clock's section is cut from the report of all.
proc clock_lines {clocks corners} {
  set lines [list [format "%-9s %-6s %9s %9s %9s %9s %11s" clock corner \
    "min ps" "max ps" "mean ps" "spread ps" "pin slew ps"]]
  foreach corner $corners {
    set latency_text [capture_output {report_clock_latency -scenes $corner}]
    set slews [clock_pin_slews $corner]
    foreach clock $clocks {
      set low ""
      set high ""
      regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} \
        [clock_section $latency_text $clock] -> low high
      set spread [expr {$low eq "" ? "" : [format %.2f [expr {$high - $low}]]}]
      set mean [mean_clock_arrival $clock $corner]
      set slew [expr {[dict exists $slews $clock] ? [dict get $slews $clock] : 0.0}]
      lappend lines [format "%-9s %-6s %9s %9s %9.1f %9s %11.1f" $clock $corner \
        $low $high $mean $spread $slew]
    }
  }
  return $lines
}

# The part of a report that follows "Clock NAME", up to the next clock
proc clock_section {text clock} {
  set start [string first "Clock $clock\n" $text]
  if {$start < 0} {
    return ""
  }
  set text [string range $text [expr {$start + 1}] end]
  set end [string first "\nClock " $text]
  if {$end >= 0} {
    set text [string range $text 0 $end]
  }
  return $text
}

# Worst slew at the register clock pins of each clock, at one corner
proc clock_pin_slews {corner} {
  set worst {}
  foreach pin [sta::all_registers -clock_pins] {
    set clock [get_name [get_property $pin clocks]]
    set text [capture_output {report_slews -scenes $corner $pin}]
    foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
      if {![dict exists $worst $clock] || $value > [dict get $worst $clock]} {
        dict set worst $clock $value
      }
    }
  }
  return $worst
}

# Worst slack, total negative slack and failing endpoints at each corner
proc corner_slack_lines {corners} {
  set lines [list [format "%-6s %-6s %10s %12s" corner check "WNS ps" "TNS ps"]]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      lappend lines [format "%-6s %-6s %10.1f %12.1f" $corner $check $worst $total]
    }
  }
  lappend lines [format "failing endpoints: setup %d, hold %d (all corners)" \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  return $lines
}

# Cells whose master matches a pattern, by master
proc cells_by_master {pattern} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match $pattern $name]} {
      dict incr counts $name
    }
  }
  return $counts
}

# Clock buffers that the tree builder placed, by master
proc clock_buffer_lines {} {
  set counts {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set master [[[$driver getInst] getMaster] getName]
    if {[string match BUF* $master]} {
      dict incr counts $master
    }
  }
  set lines {}
  set total 0
  dict for {master count} $counts {
    lappend lines [format "  %-24s %6d" $master $count]
    incr total $count
  }
  return [linsert $lines 0 "clock buffers: $total"]
}
