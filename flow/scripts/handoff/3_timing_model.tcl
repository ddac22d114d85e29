# Liberty timing model of cpr_top at one corner

sta::set_thread_count $::env(THREADS)

# The kit's Liberty has timing groups on output pins, which OpenSTA reports
# once per cell and ignores
suppress_msg 1212

set corner $::env(CORNER)
set cell $::env(DESIGN_TOP)
set sram_name fakeregfile_64x64
set instances {u_sc0 u_sc1 u_sc2 u_sc3}
file mkdir $::env(REPORT_DIR)

# Stop if the constraints as read drive any port through a cell
# write_timing_model would count the driver into every input arc.
proc check_no_driving_cell {path} {
  write_sdc -no_timestamp $path
  set handle [open $path]
  set text [read $handle]
  close $handle
  set count [regexp -all -line {^\s*set_driving_cell} $text]
  if {$count} {
    error "timing model: the constraints as read hold $count set_driving_cell commands ($path)"
  }
}

# Paths through given pins, as {startpoint endpoint} pairs
# Port paths through an SRAM are estimates at SS and FF: the SRAM has a
# typical view only.
proc paths_through {from through to} {
  set found {}
  set paths [find_timing_paths -from $from -through $through -to $to -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    dict set found [list $start $end] 1
  }
  return [dict keys $found]
}

# Clock tree path values of a pin in a Liberty text, as
# {min_rise min_fall max_rise max_fall} (ps)
proc tree_values {text pin_name} {
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "timing model: no pin $pin_name in the Liberty text"
  }
  set section [string range $text $start [expr {$start + 1200}]]
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list TYPE $type] \
      {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
    if {![regexp $pattern $section -> rise fall]} {
      error "timing model: no $type on pin $pin_name"
    }
    lappend values $rise $fall
  }
  return $values
}

# Arrival (ps) of a clock's edge at a pin, from that edge at the clock's
# source: the least on the min side or the greatest on the max side; empty
# where the clock does not arrive
proc clock_arrival {pin clock edge side} {
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set best ""
  set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ ([v^])(min|max) (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] \
            -> pin_mark tag_side tag_clock source_mark]} continue
    if {$pin_mark ne $mark || $tag_clock ne $clock || $source_mark ne $mark} continue
    set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
    if {$best eq "" || ($side eq "min" && $time < $best) || ($side eq "max" && $time > $best)} {
      set best $time
    }
  }
  $paths finish
  return $best
}

# Clock tree paths of a clock over its sinks, {min_rise min_fall max_rise
# max_fall} (ps): the least and greatest arrival at the sinks, the
# partitions' flops included. Clock gates are no sinks.
proc clock_tree_paths {clock} {
  set bounds {"" "" "" ""}
  foreach pin [get_pins [all_registers -clock $clock -clock_pins]] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} continue
    set index 0
    foreach side {min max} {
      foreach edge {rise fall} {
        set arrival [clock_arrival $pin $clock $edge $side]
        if {$arrival ne ""} {
          set value $arrival
          set old [lindex $bounds $index]
          if {$old eq "" || ($side eq "min" && $value < $old) || ($side eq "max" && $value > $old)} {
            lset bounds $index $value
          }
        }
        incr index
      }
    }
  }
  return $bounds
}

# Replace a pin's clock tree path values in a Liberty text
proc set_tree_values {text pin_name values} {
  set start [string first "pin(\"$pin_name\")" $text]
  set index 0
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set type_at [string first "timing_type : $type;" $text $start]
    foreach table {cell_rise cell_fall} {
      set table_at [string first "$table\(scalar\)" $text $type_at]
      set open_at [expr {[string first {values("} $text $table_at] + 8}]
      set close_at [expr {[string first {")} $text $open_at] - 1}]
      set text [string replace $text $open_at $close_at [format %.5f [lindex $values $index]]]
      incr index
    }
  }
  return $text
}

# Liberty of the corner
# The SRAM by its typical view, the only one it has
foreach lib $::env(LIBS_$corner) {
  read_liberty $lib
}
read_liberty $::env(SRAM_LIB)

# Netlists of both levels, linked flat
# The partitions are timed through their own gates and wires, not through
# their views: a view's output arc, taken at a lumped load, was 8.9 ps short
# of flat timing on scan_out[0] at SS, where the partition drives a long top
# wire (run m3-handoff).
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SUBC_NETLIST)
link_design $cell
foreach name $instances {
  set inst [sta::find_instance $name]
  if {$inst eq "NULL" || [$inst is_leaf]} {
    error "timing model: partition copy $name is not a linked module instance"
  }
}

# Constraints, then parasitics
# Mode func with the test controls held, as sign-off reads it, and without
# set_driving_cell. The outputs' load goes before the SPEF is read:
# OpenSTA keeps a load that is present when it first reduces a net's
# parasitics, so write_timing_model, which sets the load aside, would count
# it twice into every output table (13 ps at SS on out0_data[0]). The port
# budgets, which the model does not use, are measured without parasitics.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SDC_SCAN_FREE) 0
set ::env(SDC_NO_DRIVER) 1
read_sdc $::env(SDC_FILE)
check_no_driving_cell [file join $::env(REPORT_DIR) 3_timing_model_${corner}.sdc]
set_load 0 [all_outputs]

# The top's SPEF, then the partition's once for each copy
read_spef $::env(TOP_SPEF)
foreach name $instances {
  read_spef -path $name $::env(SUBC_SPEF)
}

# Find the port paths that cross an SRAM
set srams [get_cells -filter "ref_name == $sram_name" *]
if {[llength $srams] != 8} {
  error "timing model: [llength $srams] SRAMs found, 8 expected"
}
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]

# Check the query on register paths first: it must find paths into and out
# of the SRAMs, or its count of port paths would prove nothing
set into [paths_through [all_registers -clock_pins] $sram_inputs $sram_inputs]
set out_of [paths_through $srams $sram_outputs [all_registers -data_pins]]
if {![llength $into] || ![llength $out_of]} {
  error "timing model: the SRAM query finds [llength $into] register paths into an SRAM, [llength $out_of] out of one"
}

# Port paths through an SRAM
set sram_paths [concat \
  [paths_through [all_inputs] $sram_inputs $sram_inputs] \
  [paths_through $srams $sram_outputs [all_outputs]]]

# Write the model
set raw_path [file join $::env(REPORT_DIR) 3_timing_model_${corner}_raw.lib]
write_timing_model -library_name ${cell}_$corner -cell_name $cell $raw_path
set handle [open $raw_path]
set text [read $handle]
close $handle
file delete $raw_path

# Correct the clock tree paths
# The installed write_timing_model picked a clock's extreme sink by its
# latency but wrote another arrival where the sink was a partition's pin
# (90 to 190 ps short at SS, run m3-handoff). Each value is computed again
# here without derates, as the model's other arcs are, and written where it
# differs.
unset_timing_derate
sta::find_timing_cmd 1
set tree_lines [list [format "%-10s %-20s %-5s %10s %10s" clock timing_type edge "written" "model"]]
set corrected 0
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set written [tree_values $text $port]
  set computed [clock_tree_paths $clock]
  set index 0
  foreach type {min_clock_tree_path max_clock_tree_path} {
    foreach edge {rise fall} {
      set old [lindex $written $index]
      set new [lindex $computed $index]
      if {$new eq ""} {
        error "timing model: clock $clock reaches no sink on its $edge edge"
      }
      if {abs($new - $old) > 0.01} {
        incr corrected
      }
      lappend tree_lines [format "%-10s %-20s %-5s %10.1f %10.1f" $clock $type $edge $old $new]
      incr index
    }
  }
  set text [set_tree_values $text $port $computed]
}

# Header comment naming the source, the SRAM estimate and the correction
set header [list \
  "/*" \
  " * ${cell} timing model, corner $corner, mode func" \
  " * Generated by flow/scripts/handoff/3_timing_model.tcl (write_timing_model)" \
  " * from the routed netlists [file tail $::env(TOP_NETLIST)] of $cell and [file tail $::env(SUBC_NETLIST)]" \
  " * of cpr_subc in [join $instances {, }], linked flat, with the SPEF of each level" \
  " * (the partition's once for each copy), constraints [file tail $::env(SDC_FILE)]" \
  " * read without set_driving_cell, scan_en and test_mode held at 0." \
  " * Arcs carry no derate, clock uncertainty or port budget; clocks are propagated." \
  " * Clock tree paths: computed again by the generator over every sink" \
  " * ($corrected values differed from write_timing_model's)." \
  " * Estimate: the SRAM $sram_name has a typical view only, used at every corner;" \
  " * its pins load the core_clk tree. Port arcs whose paths cross an SRAM: [llength $sram_paths]."]
foreach pair $sram_paths {
  lappend header " *   [lindex $pair 0] -> [lindex $pair 1] (estimate)"
}
lappend header " */"
set lib_path [file join $::env(OUT_DIR) ${cell}_$corner.lib]
set handle [open $lib_path.tmp w]
puts $handle [join $header "\n"]
puts -nonewline $handle $text
close $handle
file rename -force $lib_path.tmp $lib_path

# Report
set lines [list "Timing model, $cell, $corner, mode func" \
  "model: $lib_path" "netlists: $::env(TOP_NETLIST), $::env(SUBC_NETLIST) in [join $instances {, }]" \
  "SRAM view: $::env(SRAM_LIB) (typical)" "" \
  "Clock tree paths (ps): as write_timing_model wrote them, and in the model" {*}$tree_lines "" \
  "register paths through an SRAM that the same query finds: [llength $into] into one, [llength $out_of] out of one" \
  "port paths through an SRAM: [llength $sram_paths]"]
foreach pair $sram_paths {
  lappend lines "  [lindex $pair 0] -> [lindex $pair 1]"
}
set handle [open [file join $::env(REPORT_DIR) 3_timing_model_$corner.txt] w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
