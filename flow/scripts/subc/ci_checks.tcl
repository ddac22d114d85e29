# CI checks of cpr_subc in one mode

source $::env(FLOW_DIR)/scripts/common/load.tcl
source $::env(FLOW_DIR)/scripts/common/checks.tcl

set mode $::env(CHECK_MODE)
load_stage [stage_path 5_1_global_place.odb] SS
puts "ci: reading the SDC in mode $mode"
# Mode flow: func clocks with scan_en and test_mode free
switch $mode {
  func  { read_constraints func 0 }
  shift { read_constraints shift 0 }
  flow  { read_constraints func 1 }
  default { error "CHECK_MODE $mode" }
}

# Clock gates in shift
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# leaves the flops behind it untimed (sign-off times them). In this check
# scan_en is held at the scan flops only, and reaches the clock gates as core
# data with the shift budget. (A generated clock on the gate's output instead
# made check_setup run without end.)
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set held 0
  foreach pin [get_pins -hierarchical */SE] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match SDF* $cell]} {
      set_case_analysis 1 $pin
      incr held
    }
  }
  set_input_delay -clock core_clk -max 3333 [get_ports scan_en]
  set_input_delay -clock core_clk -min 25 [get_ports scan_en]
  puts "ci: scan_en held at $held scan flops, free at the clock gates"
}

set_kit_rc
puts "ci: SDC read"

set problems {}

# Timing setup: unconstrained endpoints, clocks, loops
set text [capture_output {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}]
foreach line [split $text "\n"] {
  if {[string trim $line] ne ""} {
    lappend problems "check_setup: [string trim $line]"
  }
}

# Input delays
# rst_n is asynchronous: set_max_delay bounds it instead.
set asynchronous {rst_n}
set text [capture_output {check_setup -verbose -no_input_delay}]
foreach line [split $text "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "Warning: There * missing set_input_delay." $line]} continue
  if {$line ni $asynchronous} {
    lappend problems "check_setup: input $line has no input delay"
  }
}

# Hard macros
lassign [check_macros] macro_count macro_problems
set problems [concat $problems $macro_problems]

# Supplies: every supply pin on its net, the grid in one piece with pins
set problems [concat $problems [check_supplies 0]]

set lines [list "CI checks, $::env(DESIGN_TOP), mode $mode, 5_1_global_place.odb" \
  "hard macros: $macro_count" "problems: [llength $problems]"]
foreach problem $problems {
  lappend lines "  $problem"
}
write_report ci_$mode.txt [join $lines "\n"]
if {[llength $problems]} {
  error "ci: [llength $problems] problems in mode $mode"
}
