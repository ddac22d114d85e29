# Views of the routed cpr_subc for the top

source $::env(FLOW_DIR)/scripts/common/load.tcl

# Stop if the constraints as read drive any port through a cell
proc check_no_driving_cell {} {
  set path [report_path 10_views_$::env(VIEW).sdc]
  write_sdc $path
  set handle [open $path]
  set text [read $handle]
  close $handle
  set count [regexp -all -line {^\s*set_driving_cell} $text]
  if {$count} {
    error "views: the constraints as read hold $count set_driving_cell commands ($path)"
  }
  puts "views: no set_driving_cell in the constraints as read ($path)"
}

# The clock tree paths of the view, from the Liberty just written: one line a
# clock with the min and max rise and fall figures
proc clock_tree_lines {lib_path clocks} {
  set handle [open $lib_path]
  set text [read $handle]
  close $handle
  set lines [list [format "%-9s %-20s %9s %9s" clock "timing_type" "rise ps" "fall ps"]]
  foreach clock $clocks {
    set start [string first "pin(\"$clock\")" $text]
    if {$start < 0} {
      error "views: no pin $clock in $lib_path"
    }
    set section [string range $text $start [expr {$start + 1200}]]
    foreach type {min_clock_tree_path max_clock_tree_path} {
      set pattern [string map [list TYPE $type] \
        {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
      if {![regexp $pattern $section -> rise fall]} {
        error "views: no $type on pin $clock in $lib_path"
      }
      lappend lines [format "%-9s %-20s %9.1f %9.1f" $clock $type $rise $fall]
    }
  }
  return $lines
}

set view $::env(VIEW)
read_db [stage_path 9_final.odb]
file mkdir [stage_path views_final]

if {$view eq "abstract"} {
  # Every layer that the block uses is blocked whole, so the top crosses it on
  # M7 only
  write_abstract_lef -bloat_occupied_layers [stage_path views_final/$::env(DESIGN_TOP).lef]
} else {
  # One corner a session: with several loaded, every view takes the slow
  # corner's clock-to-output.
  read_corner_libs $view
  set_kit_rc
  read_spef [stage_path 9_final.spef]
  # Clocks are propagated through the built tree, so the arcs carry its
  # insertion delay.
  set ::clock_tree_built 1
  # Read without set_driving_cell, which write_timing_model would count into
  # every arc
  read_constraints func 1 1
  check_no_driving_cell

  # The model's output tables take the load as their index, so the SDC's
  # 5 fF would count twice: it goes, and the SPEF is read again, since a
  # load set after it is timed wrongly until then.
  set_load 0 [all_outputs]
  read_spef [stage_path 9_final.spef]
  set lib_path [stage_path views_final/$::env(DESIGN_TOP)_$view.lib]
  write_timing_model -library_name $::env(DESIGN_TOP)_$view -cell_name $::env(DESIGN_TOP) \
    $lib_path

  # Latency that the view carries, beside the mean register arrival that the
  # port budgets use
  set lines [list "Views, $::env(DESIGN_TOP), $view, extracted parasitics, func SDC without set_driving_cell" ""]
  set lines [concat $lines [clock_tree_lines $lib_path {core_clk lane_clk}] {""}]
  foreach clock {core_clk lane_clk} {
    lappend lines [format "%-9s mean register arrival %7.1f ps" $clock [mean_clock_arrival $clock]]
  }
  write_report 10_views_$view.txt [join $lines "\n"]
}
