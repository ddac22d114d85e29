# Timing ECO of the routed cpr_top
#
# Inputs:     OUT_DIR/8_2_route.odb, SDC_FILE, the partition's Liberty
#             (SUBC_LIBS), ECO_SETUP_MARGIN, ECO_HOLD_MARGIN
# Outputs:    OUT_DIR/8_3_eco.odb, REPORT_DIR/8_3_eco.txt,
#             REPORT_DIR/8_3_eco_drc.rpt
# Checkpoint: 8_3_eco.odb (routed and filled; slew and capacitance, setup
#             at SS and hold at FF met on extracted parasitics in mode func,
#             or the database of 8.2 unchanged when nothing failed)
#
# A round: extracted parasitics, fill out, repair, legalization of the new
# cells alone, the wires of every changed net destroyed, incremental global
# route, detailed route, fill again; rounds go on while anything fails, at
# most three.

source $::env(FLOW_DIR)/scripts/top/back_common.tcl

read_db [stage_path 8_2_route.odb]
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
set lines [list "Timing ECO, $::env(DESIGN_TOP), mode func, setup at SS, hold at FF, extracted parasitics" ""]

# Cells and nets before a round, so that the changed ones can be found after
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

# Fill cells of every flavour
set fillers {}
foreach flavour {L R SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${size}_ASAP7_75t_$flavour
  }
}

# Rounds
# Each round's new buffers and reroutes change the parasitics that the next
# round reads: in run m3-r1 a slew repair cost a core_clk path 20 ps that
# only the next extraction showed. At most three rounds.
set odb [stage_path 8_2_route.odb]
set max_rounds 3
set round 0
set changed_total 0
set cells_start [llength [$block getInsts]]
while 1 {
  extracted_timing $odb
  read_built_constraints
  set electrical [electrical_violators]
  lassign [failing_count $setup_margin $hold_margin] setup hold needed
  if {$electrical} {
    set needed 1
  }
  lappend lines [expr {$round ? "After round $round" : "Before"}] {*}[back_timing_lines] ""
  lappend lines "pins over their slew or capacitance limit: $electrical" ""
  if {!$needed || $round == $max_rounds} {
    break
  }
  incr round

  # Places and pins before the repair
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set nets_before {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets_before [$net getName] [net_pins $net]
  }

  # Repair
  # Routed wires can take a net over its slew limit at FF, where the
  # Liberty limit is tightest; repair_design on the extracted parasitics
  # mends it.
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

  # Wires of every net whose pins changed or moved go; the router lays them again
  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set moved [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
    if {!$moved} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set before [dict get $places [$inst getName]]
        if {[lindex $before 0] ne [$inst getLocation] || [lindex $before 1] ne [[$inst getMaster] getName]} {
          set moved 1
          break
        }
      }
    }
    if {$moved} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  incr changed_total $changed
  global_route -end_incremental
  set_routing_layers -signal M2-M7 -clock M4-M7
  detailed_route -output_drc [report_path 8_3_eco_drc.rpt] -droute_end_iter 64 \
    -verbose 1

  # Fill again, as in 8.2
  filler_placement $fillers
  check_placement -verbose
  global_connect
  set problems [check_supplies]
  if {[llength $problems]} {
    error "ECO: [join $problems {; }]"
  }

  # A database with markers is kept under another name, for inspection
  set markers 0
  if {[file exists [report_path 8_3_eco_drc.rpt]]} {
    set handle [open [report_path 8_3_eco_drc.rpt]]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  lappend lines "Round $round: setup margin $setup_margin ps, hold margin $hold_margin ps; $changed nets routed again; router markers $markers" ""
  if {$markers} {
    write_db [stage_path 8_3_eco_markers.odb]
    write_report 8_3_eco.txt [join $lines "\n"]
    error "ECO: $markers router markers left; see [report_path 8_3_eco_drc.rpt]"
  }

  # Written before extraction, which drops the router's patches
  set odb [stage_path 8_3_eco_round.odb]
  write_db $odb
}

# Checkpoint
if {$round == 0} {
  lappend lines "Nothing fails: the routed database stands unchanged."
  file copy -force [stage_path 8_2_route.odb] [stage_path 8_3_eco.odb]
} else {
  file rename -force $odb [stage_path 8_3_eco.odb]
  lappend lines "$round rounds, [expr {[llength [$block getInsts]] - $cells_start}] cells more (fill included), $changed_total nets routed again in all"
}
if {$needed} {
  lappend lines "Still failing after $max_rounds rounds: sign-off judges what is left."
}
write_report 8_3_eco.txt [join $lines "\n"]
