# Reports of the placed cpr_top

source $::env(FLOW_DIR)/scripts/top/top_common.tcl

read_db [stage_path 5_place.odb]
# Mode func with the SDC as sign-off reads it (scan_en and test_mode held),
# at SS, with placement parasitics and ideal clocks
read_top_libs SS
read_constraints func 0
set_kit_rc
estimate_parasitics -placement

set block [ord::get_db_block]

# Worst path of a set of find_timing_paths options: {slack start end} in ps
# and full names, or "" when none. Read at once: a later search frees it.
proc worst_path {delay options} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$options]
  set worst ""
  foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set start [get_full_name [[[$path path] start_path] pin]]
      set worst [list $slack $start [get_full_name [$path pin]]]
    }
  }
  return $worst
}

proc pin_or_port {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    return $port
  }
  return [get_pins $name]
}

proc worst_of {delay option_sets} {
  set worst ""
  foreach options $option_sets {
    set path [worst_path $delay $options]
    if {$path eq ""} continue
    if {$worst eq "" || [lindex $path 0] < [lindex $worst 0]} {
      set worst $path
    }
  }
  return $worst
}

proc path_line {label path} {
  if {$path eq ""} {
    return [format "%-12s %10s" $label none]
  }
  lassign $path slack start end
  return [format "%-12s %10.1f  %s -> %s" $label $slack $start $end]
}

# Failing setup endpoints that the clocks capture, and their total (ps)
proc failing_endpoints {clocks} {
  set text [capture_output {
    report_checks -path_delay max -to [get_clocks $clocks] -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0 -format end -digits 1
  }]
  set count 0
  set total 0.0
  foreach line [split $text "\n"] {
    if {[regexp {(-?\d+\.\d+)\s+\(VIOLATED\)\s*$} $line -> slack]} {
      incr count
      set total [expr {$total + $slack}]
    }
  }
  return [list $count $total]
}

# Clocks
set clock_groups {
  core_clk core_clk
  axi_clk  axi_clk
  lane     {lane_clk0 lane_clk1 lane_clk2 lane_clk3}
}
set lines [list "Placed timing, $::env(DESIGN_TOP), mode func, SS, 5% OCV (10% on the SRAMs), placement parasitics, ideal clocks" \
  "partition view: $::env(SUBC_LEF)" ""]
lappend lines "Setup by capturing clock" [format "%-12s %10s  %s" clock "WNS ps" "start -> end"]
set path_text ""
dict for {label clocks} $clock_groups {
  set path [worst_path max [list -to [get_clocks $clocks]]]
  lassign [failing_endpoints $clocks] failing total
  lappend lines "[path_line $label $path]  ($failing failing, TNS [format %.1f $total] ps)"
  if {$path ne ""} {
    append path_text "==== setup $label\n" [capture_output {report_checks -path_delay max -to [get_clocks $clocks] -fields {fanout capacitance slew} -digits 1}]
  }
}
lappend lines "" "Hold by capturing clock (before the tree)" [format "%-12s %10s  %s" clock "WNS ps" "start -> end"]
dict for {label clocks} $clock_groups {
  lappend lines [path_line $label [worst_path min [list -to [get_clocks $clocks]]]]
}

# Classes
# Delay line: the delay lines' registers and SRAMs, and the partitions'
# dl_* pins. Broadcast: u_bc and the partitions' bco_* and bci_* pins. AXI:
# everything launched or captured by axi_clk.
set dl_cells [get_cells -quiet u_dl*]
set bc_cells [get_cells -quiet u_bc*]
set classes [dict create \
  delay_line [list [list -to $dl_cells] [list -from $dl_cells] \
    [list -through [get_pins u_sc*/dl_r*]] [list -through [get_pins u_sc*/dl_w*]]] \
  broadcast [list [list -to $bc_cells] [list -from $bc_cells] \
    [list -through [get_pins u_sc*/bci_*]] [list -through [get_pins u_sc*/bco_*]]] \
  axi [list [list -to [get_clocks axi_clk]] [list -from [get_clocks axi_clk]]]]
lappend lines "" "Setup by class" [format "%-12s %10s  %s" class "slack ps" "start -> end"]
dict for {class option_sets} $classes {
  set path [worst_of max $option_sets]
  lappend lines [path_line $class $path]
  if {$path ne ""} {
    lassign $path slack start end
    append path_text "==== setup class $class\n" [capture_output {
      report_checks -path_delay max -through [pin_or_port $start] -to [pin_or_port $end] -fields {fanout capacitance slew} -digits 1
    }]
  }
}

# Cells, macros aside
set masters {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  lappend masters [$master getName]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
lappend lines "" [format_cell_counts "Placed cells, $::env(DESIGN_TOP) (partitions and SRAMs aside)" [count_cells $masters]]

# Utilization
# Free area: the L less the macros. Regions are read from the rows' extent,
# so each figure counts the cells whose centre lies in it.
set die [$block getDieArea]
set side [um [$die xMax]]
set half [expr {$side / 2}]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set free_area [expr {0.75 * $side * $side - $macro_area}]
lappend lines "" "Utilization" \
  [format "L area %.1f um2, macros %.1f um2, free %.1f um2" [expr {0.75 * $side * $side}] $macro_area $free_area] \
  [format "standard cells (taps included) %.1f um2: %.1f%% of the free area" $cell_area [expr {100.0 * $cell_area / $free_area}]]

write_report 6_timing.txt [join $lines "\n"]
set handle [open [report_path 6_paths.txt] w]
puts $handle $path_text
close $handle
