# Static timing of cpr_top, one view a session

# The kit's Liberty has timing groups on output pins, which OpenSTA reports
# once per cell and ignores. A clock gate's held pin set to don't-care (see
# open_held_gates) is reported at every timing update; the run counts them.
suppress_msg 1212 1521

set view $::env(FT_VIEW)
set mode $::env(FT_MODE)

# The SRAM macros: their clock pins are reported apart from the registers'
set sram_cells {fakeregfile_64x64}

proc emit {args} {
  puts "FT_[join $args { }]"
}

proc env_list {name} {
  if {![info exists ::env($name)]} {
    return {}
  }
  return $::env($name)
}

# Design

# One corner a session: with several loaded, generated clocks and latencies
# mix the corners (signoff help closing, Every kit). The kit's cells come
# first in FT_LIBS: their units, ps and fF, are the session's.
proc read_libs {} {
  foreach lib $::env(FT_LIBS) {
    read_liberty $lib
  }
}

proc read_netlists {} {
  global view
  if {$view eq "block"} {
    read_verilog $::env(FT_BLOCK_NETLIST)
    link_design $::env(FT_BLOCK_MODULE)
    return
  }
  read_verilog $::env(FT_TOP_NETLIST)
  if {$view eq "flat"} {
    read_verilog $::env(FT_BLOCK_NETLIST)
  }
  link_design $::env(FT_TOP_MODULE)
}

# Leaf instances by kind; a leaf without Liberty is a cell or module that
# did not link, and stops the run (FT_UNLINKED)
proc classify_instances {} {
  set kinds [dict create leaf 0 gate {} unlinked 0]
  foreach inst [sta::network_leaf_instances] {
    dict incr kinds leaf
    set cell [$inst cell]
    if {[$inst liberty_cell] eq "NULL"} {
      dict incr kinds unlinked
      emit UNLINKED [get_full_name $inst] [$cell name]
      continue
    }
    set name [$cell name]
    if {[string match ICG* $name]} {
      dict lappend kinds gate $inst
    }
  }
  return $kinds
}

# Each copy of the partition must be a linked module instance in the flat
# view and a Liberty cell in the top view.
proc check_copies {} {
  global view
  set problems 0
  foreach name [env_list FT_INSTANCES] {
    set inst [sta::find_instance $name]
    if {$inst eq "NULL"} {
      emit UNLINKED $name missing
      incr problems
      continue
    }
    set cell [[$inst cell] name]
    set leaf [$inst is_leaf]
    if {$cell ne $::env(FT_BLOCK_MODULE) || ($view eq "flat" && $leaf) || ($view eq "top" && !$leaf)} {
      emit UNLINKED $name "$cell leaf=$leaf"
      incr problems
      continue
    }
    emit COPY $name $cell leaf=$leaf
  }
  return $problems
}

# Parasitics

# The top's SPEF goes first: OpenSTA stitches a copy's SPEF, read with -path,
# into the network of the top net at each of the copy's pins, while a SPEF of
# the top read later would replace those networks with its part alone. Each
# file is read once, since a second read of a copy adds its capacitance again.
proc read_parasitics {} {
  global view
  if {$view eq "block"} {
    read_spef $::env(FT_BLOCK_SPEF)
    emit SPEF - $::env(FT_BLOCK_SPEF)
    return
  }
  read_spef $::env(FT_TOP_SPEF)
  emit SPEF - $::env(FT_TOP_SPEF)
  if {$view eq "flat"} {
    foreach name $::env(FT_INSTANCES) {
      read_spef -path $name $::env(FT_BLOCK_SPEF)
      emit SPEF $name $::env(FT_BLOCK_SPEF)
    }
  }
}

# Drivers without parasitics, by OpenSTA's own report. A driver whose net has
# no load has nothing to time (unused inputs and SRAM outputs, cells left
# without loads); any other stops the run.
proc annotation_counts {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set counts [dict create reported "" partial "" loaded 0 unloaded 0]
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      dict set counts reported $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      dict set counts partial $count
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        error "unannotated driver $name: no such pin"
      }
      if {[wire_loads $pin]} {
        dict incr counts loaded
        emit UNANNOTATED $name
      } else {
        dict incr counts unloaded
      }
    }
  }
  if {[dict get $counts reported] eq "" || [dict get $counts partial] eq ""} {
    error "report_parasitic_annotation not understood: [string range $text 0 200]"
  }
  emit ANNOTATION {*}$counts
}

# Wires from a driver pin to its loads
proc wire_loads {pin} {
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

# Objects of one of the partition's exceptions in a copy; an exception that
# matches nothing stops the run, since it would leave its paths timed
# differently from the partition's own run.
proc ft_objects {kind pattern} {
  set objects [get_$kind -quiet $pattern]
  if {![llength $objects]} {
    error "exception object $kind $pattern matches nothing"
  }
  emit EXCEPTION_OBJECTS $kind $pattern [llength $objects]
  return $objects
}

# Constraints

# As signoff reads them: test controls held by case analysis, drivers set,
# clocks propagated through the built tree.
proc read_constraints {} {
  global mode
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SDC_SCAN_FREE) 0
  set ::env(SDC_NO_DRIVER) 0
  set ::clock_tree_built 1
  read_sdc $::env(FT_SDC)
}

# OpenSTA passes no rising edge through an ICG whose SE or ENA is held at 1
# (signoff help closing, asap7), which leaves the gated registers without a
# clock in scan shift. Such a gate is open: its held pin is set to don't-care,
# which lets the clock through with the same arc delays.
proc open_held_gates {gates} {
  set opened 0
  foreach inst $gates {
    foreach port {SE ENA} {
      set pin [sta::find_pin "[get_full_name $inst]/$port"]
      if {$pin eq "NULL"} {
        error "clock gate [get_full_name $inst] has no pin $port"
      }
      if {[sta::pin_sim_logic_value $pin] eq "1"} {
        set_logic_dc $pin
        incr opened
      }
    }
  }
  emit GATES_OPENED [llength $gates] $opened
}

# Clock sinks

# The active edge of a clock pin, from its clock-to-output or check arcs
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" setup hold}} continue
    set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    if {[$edge role] eq "Reg Clk to Q"} break
  }
  $edges finish
  return $active
}

# {clock {early late}}: latency (ps) of the active edge at a vertex, from
# the clock's edge at its source; early is the min side, late the max side
proc vertex_latencies {vertex edge} {
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ ([v^])(min|max) (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] \
              -> pin_mark tag_side clock source_mark]} continue
      if {$pin_mark ne $mark} continue
      set source_edge [expr {$source_mark eq "^" ? "rise" : "fall"}]
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]]
      set index [expr {$side eq "min" ? 0 : 1}]
      if {![dict exists $found $clock]} {
        dict set found $clock [list "" ""]
      }
      set pair [dict get $found $clock]
      set old [lindex $pair $index]
      if {$old eq "" || ($side eq "min" && $time < $old) || ($side eq "max" && $time > $old)} {
        dict set found $clock [lreplace $pair $index $index $time]
      }
    }
    $paths finish
  }
  return $found
}

# Where a sink lies: a partition copy or the top
proc sink_group {name} {
  foreach inst [env_list FT_INSTANCES] {
    if {[string first "$inst/" $name] == 0} {
      return $inst
    }
  }
  return top
}

# Kind of a clock sink: a register, an SRAM, or the partition's view (in the
# view top); all_registers returns the macros' clock pins with the flops'.
proc sink_kind {pin} {
  set cell [[[$pin instance] cell] name]
  if {$cell in $::sram_cells} {
    return sram
  }
  if {$cell eq $::env(FT_BLOCK_MODULE)} {
    return view
  }
  return reg
}

# Register clock pins, and those macro clock pins that all_registers leaves
# out, each once
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach inst [sta::network_leaf_instances] {
    set name [[$inst cell] name]
    if {$name ni $::sram_cells && $name ne $::env(FT_BLOCK_MODULE)} continue
    set iterator [$inst pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {[get_property $pin is_register_clock]} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
    $iterator finish
  }
  return [dict values $sinks]
}

# Per clock, group and kind: count, least early, greatest late, and least
# and greatest midpoint of early and late (FT_SINKS). Sinks that no clock
# reaches are counted (FT_UNCLOCKED), with an example.
proc measure_sinks {} {
  set table {}
  set unclocked {}
  foreach pin [clock_sinks] {
    set kind [sink_kind $pin]
    set name [get_full_name $pin]
    set group [sink_group $name]
    set vertex [lindex [$pin vertices] 0]
    set edge [active_edge $vertex]
    set latencies {}
    if {$edge ne ""} {
      set latencies [vertex_latencies $vertex $edge]
    }
    set clocked 0
    dict for {clock pair} $latencies {
      lassign $pair early late
      if {$early eq "" || $late eq ""} continue
      set clocked 1
      set mid [expr {($early + $late) / 2.0}]
      set key [list $clock $group $kind]
      if {![dict exists $table $key]} {
        dict set table $key [list 0 $early $late $mid $mid $name $name]
      }
      lassign [dict get $table $key] count low high mid_low mid_high low_pin high_pin
      if {$early < $low} {
        set low $early
        set low_pin $name
      }
      if {$late > $high} {
        set high $late
        set high_pin $name
      }
      dict set table $key [list [expr {$count + 1}] $low $high \
        [expr {min($mid_low, $mid)}] [expr {max($mid_high, $mid)}] $low_pin $high_pin]
    }
    if {!$clocked} {
      set key [list $group $kind]
      if {![dict exists $unclocked $key]} {
        dict set unclocked $key [list 0 $name]
      }
      lassign [dict get $unclocked $key] count example
      dict set unclocked $key [list [expr {$count + 1}] $example]
    }
  }
  dict for {key values} $table {
    lassign $values count low high mid_low mid_high low_pin high_pin
    emit SINKS {*}$key $count [format "%.2f %.2f %.2f %.2f" $low $high $mid_low $mid_high] $low_pin $high_pin
  }
  dict for {key values} $unclocked {
    emit UNCLOCKED {*}$key {*}$values
  }
}

# Clocks, with the arrival at their source port
proc report_clocks {} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [sta::time_sta_ui [$clock period]]
    set sources [$clock sources]
    set port_times {}
    foreach source $sources {
      set latencies [vertex_latencies [lindex [$source vertices] 0] rise]
      if {[dict exists $latencies $name]} {
        lappend port_times {*}[dict get $latencies $name]
      }
    }
    if {![llength $port_times]} {
      set port_times {- -}
    }
    set source_names [join [lmap source $sources {get_full_name $source}] ,]
    emit CLOCK $name [format %.1f $period] [$clock is_propagated] $source_names {*}$port_times
  }
}

# Slack

# Worst slack (ps) of the checks that a clock captures; none without paths
proc worst_slack {clock delay} {
  set worst ""
  set ends [find_timing_paths -path_delay $delay -to [get_clocks $clock] \
    -group_path_count 1 -endpoint_path_count 1]
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set pin [get_full_name [$end pin]]
    }
  }
  if {$worst eq ""} {
    return [list none -]
  }
  return [list [format %.2f $worst] $pin]
}

proc report_slack {} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach {check delay} {setup max hold min} {
      emit SLACK $name $check {*}[worst_slack $name $delay]
    }
  }
}

# Clock pairs with ordinary timed paths between them; a pair bounded only
# by set_max_delay -ignore_clock_latency does not depend on their skew.
proc report_pairs {} {
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  foreach from $clocks {
    foreach to $clocks {
      if {$from eq $to} continue
      set ends [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
        -group_path_count 20 -endpoint_path_count 1]
      set ordinary 0
      foreach end $ends {
        if {![$end is_path_delay]} {
          incr ordinary
        }
      }
      if {[llength $ends]} {
        emit PAIR $from $to [llength $ends] $ordinary
      }
    }
  }
}

# OpenSTA's own setup checks: unclocked register pins, loops
proc report_setup_checks {} {
  sta::redirect_string_begin
  check_setup -no_clock -loops -generated_clocks
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {There (?:is|are) (\d+) (.+)\.$} $line -> count what]} {
      emit CHECK_SETUP $count $what
    }
  }
}

proc main {} {
  global view
  sta::set_thread_count $::env(FT_THREADS)
  emit THREADS [sta::thread_count]
  read_libs
  read_netlists
  set kinds [classify_instances]
  emit DESIGN $view leaf=[dict get $kinds leaf] gates=[llength [dict get $kinds gate]] \
    unlinked=[dict get $kinds unlinked]
  set problems [dict get $kinds unlinked]
  if {$view ne "block"} {
    incr problems [check_copies]
  }
  if {$problems} {
    error "$problems instances did not link as expected (FT_UNLINKED lines)"
  }
  sta::redirect_string_begin
  report_units
  set units [sta::redirect_string_end]
  if {![regexp {time\s+1ps} $units]} {
    error "session time unit is not 1ps: $units"
  }
  # The SPEF goes in before the SDC, whose port budgets measure the tree; the
  # SDC sets its loads before it measures, so no load comes after timing.
  read_parasitics
  read_constraints
  if {$view eq "flat"} {
    source $::env(FT_EXCEPTIONS)
  }
  open_held_gates [dict get $kinds gate]
  sta::find_timing_cmd 1
  annotation_counts
  report_clocks
  measure_sinks
  report_slack
  report_pairs
  report_setup_checks
  if {$view eq "flat" && [info exists ::env(FT_PATHS)]} {
    write_worst_paths $::env(FT_PATHS)
  }
  emit END $view
}

# Worst 20 hold and setup paths of each clock, as a table, and the worst
# three of each clock in full
proc write_worst_paths {path} {
  sta::redirect_file_begin $path
  foreach check {min max} {
    report_checks -path_delay $check -group_path_count 20 -endpoint_path_count 1 -format end
    report_checks -path_delay $check -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
  }
  sta::redirect_file_end
}

if {[catch {main} message]} {
  emit ERROR [string map {"\n" " | "} $message]
  exit 1
}
exit 0
