# Flat port arcs of cpr_top at one corner

# The kit's Liberty has timing groups on output pins, which OpenSTA reports
# once per cell and ignores
suppress_msg 1212

proc emit {args} {
  puts "HA_[join $args { }]"
}

proc ps {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# Read the netlists and parasitics
# The top's SPEF first, then the partition's once for each copy: OpenSTA
# stitches a copy's SPEF into the top net at each of the copy's pins.
proc read_design {} {
  foreach lib $::env(HA_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(HA_TOP_NETLIST)
  read_verilog $::env(HA_BLOCK_NETLIST)
  link_design cpr_top
  foreach name $::env(HA_INSTANCES) {
    set inst [sta::find_instance $name]
    if {$inst eq "NULL" || [$inst is_leaf]} {
      error "partition copy $name is not a linked module instance"
    }
  }
  read_spef $::env(HA_TOP_SPEF)
  foreach name $::env(HA_INSTANCES) {
    read_spef -path $name $::env(HA_BLOCK_SPEF)
  }
}

# Drivers with loads but without parasitics stop the run
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set loaded 0
  set listed 0
  foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    incr listed
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} continue
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
          incr loaded
          break
        }
      }
      $edges finish
    }
  }
  if {![regexp {Found (\d+) unannotated drivers} $text]} {
    error "report_parasitic_annotation not understood: [string range $text 0 200]"
  }
  emit ANNOTATION listed=$listed loaded=$loaded
  if {$loaded} {
    error "$loaded drivers with loads have no parasitics"
  }
}

# Constraints of the arcs
# The clocks, propagated, with no uncertainty or derate; test controls at 0
# as in the model's mode func; a zero delay on each measured port against
# its clock, so that each figure is the arc itself.
proc constrain {} {
  foreach {name period} $::env(HA_CLOCKS) {
    create_clock -name $name -period $period [get_ports $name]
  }
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  set_load $::env(HA_LOAD) [all_outputs]
  foreach {kind pin clock} $::env(HA_ARCS) {
    switch $kind {
      setup -
      hold {
        set_input_delay 0 -clock $clock [get_ports $pin]
      }
      clock_to_output {
        set_output_delay 0 -clock $clock [get_ports $pin]
      }
    }
  }
}

# Setup or hold requirement at an input for one data edge: the data delay
# against the capture clock's latency and the register's own check, as
# write_timing_model counts it
proc check_arc {kind pin clock edge} {
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths -${edge}_from [get_ports $pin] -to [get_clocks $clock] \
    -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "no $kind path from $pin ($edge) to $clock"
  }
  set end [lindex $ends 0]
  set data [$end data_arrival_time]
  set latency [$end target_clk_delay]
  set margin [$end margin]
  if {$kind eq "setup"} {
    set value [expr {$data - $latency + $margin}]
  } else {
    set value [expr {$latency - $data + $margin}]
  }
  emit FIGURE $kind $pin $clock $edge [ps $value] [get_full_name [$end pin]]
}

# Clock to output for one output edge, from the clock's edge at its port
proc output_arc {pin clock edge} {
  set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $pin] \
    -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "no path from $clock to $pin ($edge)"
  }
  set end [lindex $ends 0]
  emit FIGURE clock_to_output $pin $clock $edge [ps [$end data_arrival_time]] \
    [get_full_name [get_property $end startpoint]]
}

# Arrival of a clock's edge at a pin, from that edge at the clock's port:
# the least on the min side, the greatest on the max side
proc clock_arrival {pin clock edge side} {
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set best ""
  set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ ([v^])(min|max) (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] \
            -> pin_mark tag_side tag_clock source_mark]} continue
    if {$pin_mark ne $mark || $tag_clock ne $clock || $source_mark ne $mark} continue
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
    if {$best eq "" || ($side eq "min" && $time < $best) || ($side eq "max" && $time > $best)} {
      set best $time
    }
  }
  $paths finish
  return $best
}

# Clock tree paths: the least and greatest arrival over the clock's sinks,
# flops, latches and SRAMs alike; clock gates are no sinks
proc insertion_arcs {clock} {
  set sinks 0
  foreach side {min max} {
    foreach edge {rise fall} {
      set best ""
      set best_pin ""
      foreach pin [get_pins [all_registers -clock $clock -clock_pins]] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set time [clock_arrival $pin $clock $edge $side]
        if {$time eq ""} continue
        if {$best eq "" || ($side eq "min" && $time < $best) || ($side eq "max" && $time > $best)} {
          set best $time
          set best_pin [get_full_name $pin]
        }
      }
      if {$best eq ""} {
        error "clock $clock reaches no sink on its $edge edge"
      }
      emit FIGURE ${side}_insertion $clock $clock $edge [ps $best] $best_pin
    }
  }
}

proc main {} {
  sta::set_thread_count $::env(HA_THREADS)
  read_design
  sta::redirect_string_begin
  report_units
  set units [sta::redirect_string_end]
  if {![regexp {time\s+1ps} $units]} {
    error "session time unit is not 1ps: $units"
  }
  constrain
  sta::find_timing_cmd 1
  check_annotation
  foreach {kind pin clock} $::env(HA_ARCS) {
    foreach edge {rise fall} {
      switch $kind {
        setup -
        hold {
          check_arc $kind $pin $clock $edge
        }
        clock_to_output {
          output_arc $pin $clock $edge
        }
        insertion {
          if {$edge eq "rise"} {
            insertion_arcs $clock
          }
        }
        default {
          error "unknown arc kind $kind"
        }
      }
    }
  }
  emit END
}

if {[catch {main} message]} {
  emit ERROR [string map {"\n" " | "} $message]
  exit 1
}
exit 0
