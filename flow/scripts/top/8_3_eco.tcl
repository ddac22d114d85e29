# Timing ECO of the routed cpr_top

source $::env(FLOW_DIR)/scripts/top/back_common.tcl

read_db $::env(ECO_INPUT)
read_back_libs {SS FF}
set_back_rc
set block [ord::get_db_block]
apply_dont_use

# Extracted parasitics at SS and FF
# Extraction drops the router's patches from the database in memory, so the
# routed database is extracted in a session of its own; this one's database
# stays whole, to be repaired and written.
proc extracted_timing {odb} {
  set spef [file join $::env(TMPDIR) eco_[pid].spef]
  set script [file join $::env(TMPDIR) eco_[pid]_extract.tcl]
  set handle [open $script w]
  puts $handle "read_db $odb"
  puts $handle "define_process_corner -ext_model_index 0 X"
  puts $handle "extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
  puts $handle "write_spef $spef"
  close $handle
  exec openroad -no_init -no_splash -threads $::env(THREADS) -exit $script >@ stdout 2>@ stderr
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
  file delete $spef $script
}

# Failing endpoints (setup at SS, hold at FF), every clock, with margins (ps)
proc failing_count {setup_margin hold_margin} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]
  return [list $setup $hold [expr {$setup < $setup_margin || $hold < $hold_margin}]]
}

# Pins over their slew or capacitance limit, at SS and FF
proc electrical_violators {} {
  set text [capture_output {report_check_types -max_slew -max_capacitance -violators}]
  return [regexp -all -line {\(VIOLATED\)$} $text]
}

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
# One round a session: a second incremental global route in one session
# stopped with RSZ-0074. Each round's new buffers and reroutes change what
# the next one reads (in run m3-eco a slew repair cost a core_clk path 20 ps
# that only the next extraction showed), so make runs rounds while anything
# fails.
set round $::env(ECO_ROUND)
extracted_timing $::env(ECO_INPUT)
read_built_constraints
set lines [list "Before round $round" {*}[back_timing_lines] ""]
set electrical [electrical_violators]
lappend lines "pins over their slew or capacitance limit: $electrical" ""
lassign [failing_count $setup_margin $hold_margin] setup_before hold_before needed
if {$electrical} {
  set needed 1
}

# Nothing to do, or no round left
if {!$needed || $::env(ECO_LAST)} {
  if {!$needed} {
    lappend lines "Nothing fails."
    close [open [stage_path 8_3_eco.clean] w]
  } else {
    lappend lines "Still failing after the last round: sign-off judges what is left."
  }
  write_report 8_3_eco_round$round.txt [join $lines "\n"]
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
  exit
}

# Repair
# Cells and nets before, so that the changed ones can be found after
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# Routed wires can take a net over its slew limit at FF, where the
# Liberty limit is tightest; repair_design on the extracted parasitics
# mends it.
# Keep the port nets as routed
# They run along the die's edges among the other port nets; a hold buffer on
# scan_in[20] rerouted it there and left 21 router markers that no router
# pass cleared (first try of run m4-signoff).
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}

remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin

# Legalize the new and resized cells alone: the others are locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [lindex [dict get $places $name] 1] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
puts "cells moved off the macros before legalization: [leave_macros]"
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Count the nets whose pins changed or moved
# A swap between Vt flavours keeps the cell's layout and counts as no move.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set moved [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  if {!$moved} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set before [dict get $places [$inst getName]]
      if {[lindex $before 0] ne [$inst getLocation] || [footprint [lindex $before 1]] ne [footprint [[$inst getMaster] getName]]} {
        set moved 1
        break
      }
    }
  }
  if {$moved} {
    lappend changed $net
  }
}

# Strip the changed nets for the route stage
# The other nets keep their routed wires.
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Fill again, before routing as in 8.2
set fillers {}
foreach flavour {L R SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${size}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
set problems [check_supplies]
if {[llength $problems]} {
  error "ECO: [join $problems {; }]"
}

lappend lines "Round $round: setup margin $setup_margin ps, hold margin $hold_margin ps; \
[expr {[llength [$block getInsts]] - [dict size $places]}] cells more (fill included), \
[llength $changed] nets changed and stripped of their wires"
write_report 8_3_eco_round$round.txt [join $lines "\n"]
write_db [stage_path 8_3_eco_placed.odb]
