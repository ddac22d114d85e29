# Release 1.1 threshold swap on the routed top

source $::env(FLOW_DIR)/scripts/top/back_common.tcl

read_db [stage_path $::env(ECO_SETUP_INPUT)]
read_back_libs {SS FF}
set_back_rc
set block [ord::get_db_block]
set db [ord::get_db]

# Extracted parasitics at SS and FF
# Extraction drops the router's patches from the database in memory, so the
# routed database is extracted in a session of its own, as in the top's
# timing ECO.
set spef [file join $::env(TMPDIR) eco_setup_[pid].spef]
set script [file join $::env(TMPDIR) eco_setup_[pid]_extract.tcl]
set handle [open $script w]
puts $handle "read_db [stage_path $::env(ECO_SETUP_INPUT)]"
puts $handle "define_process_corner -ext_model_index 0 X"
puts $handle "extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
puts $handle "write_spef $spef"
close $handle
exec openroad -no_init -no_splash -threads $::env(THREADS) -exit $script >@ stdout 2>@ stderr
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
file delete $spef $script
read_built_constraints

# Worst slacks, setup at SS and hold at FF (ps)
proc worst_slacks {} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]
  return [list $setup $hold]
}

# SLVT twin of a cell, where one may be used
proc slvt_twin {master} {
  set name [$master getName]
  if {![regexp {^(.+_ASAP7_75t_)(L|R)$} $name -> stem]} {
    return NULL
  }
  if {[regexp {^(SDF|DFF|ICG|DLL|DHL)} $name]} {
    return NULL
  }
  set twin ${stem}SL
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $twin]} {
      return NULL
    }
  }
  return [$::db findMaster $twin]
}

# Swap the data path cells of paths under the margin to SLVT
# The full reroute gives every 1.0 net new wires, and 1.0's path of least
# setup slack, s_axi_araddr to s_axi_rdata[2], came out 20 ps slower (run
# m6-eco-try4). A swap keeps the footprint and the pins, so no cell moves
# and no wire changes.
set margin $::env(ECO_SETUP_MARGIN)
lassign [worst_slacks] setup_before hold_before
set swapped {}
for {set pass 1} {$pass <= 10} {incr pass} {
  set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1]
  if {![llength $paths]} break
  set count 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_hierarchical] || [get_property $pin is_port]} continue
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[regexp {^(clk|clock)} [$inst getName]]} continue
      set twin [slvt_twin [$inst getMaster]]
      if {$twin eq "NULL"} continue
      lappend swapped "[$inst getName] [[$inst getMaster] getName] -> [$twin getName]"
      $inst swapMaster $twin
      incr count
    }
  }
  if {!$count} break
}
lassign [worst_slacks] setup_after hold_after

# Report and database
set lines [list "Release 1.1 threshold swap, mode func, setup at SS, hold at FF, extracted parasitics" "" \
  [format "worst setup before / after: %.1f / %.1f ps (margin %s ps)" $setup_before $setup_after $margin] \
  [format "worst hold before / after: %.1f / %.1f ps" $hold_before $hold_after] \
  "cells swapped to SLVT: [llength $swapped]" "" {*}$swapped]
write_report E3_setup.txt [join $lines "\n"]
write_db [stage_path 8_3_eco.odb]
