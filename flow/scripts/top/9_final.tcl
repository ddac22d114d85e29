# Final views of the cpr_top layout

source $::env(FLOW_DIR)/scripts/top/back_common.tcl

read_db [stage_path 8_3_eco.odb]
read_back_libs {SS TT FF}
global_connect
set problems [check_supplies]
if {[llength $problems]} {
  error "final: [join $problems {; }]"
}
if {![file exists $::env(SUBC_FINAL_GDS)]} {
  error "final: no partition layout at $::env(SUBC_FINAL_GDS)"
}

# Rename nets that share a name with an instance
# A SPEF reader takes such a net's node NAME:0 for a pin of the instance and
# drops the net's parasitics. The clock tree stage names its nets apart from
# its buffers, so this should find none; the count goes to the log.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL"} {
      append new_name _
    }
    $net rename $new_name
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from instances"

# Database, DEF and netlist
# Written before extraction, which drops the router's patches.
write_db [stage_path 9_final.odb]
write_def [stage_path 9_final.def]
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [stage_path 9_final.v]

# GDS
# The DEF is streamed with the platform's layer map, each cell kept as an
# instance of its GDS. The technology file is a run-time copy whose LEF
# paths are absolute (KLayout reads them from the DEF's folder, and without
# the vias the GDS would lose every signal via with only a warning), and
# names the macros' LEFs as well. The macros' cells come out empty; the
# partition's layout then goes into its cell.
# The SRAM is the kit's LEF alone: it has no layout, and stays an empty
# cell, a black box to sign-off.
set handle [open $::env(PLATFORM_DIR)/KLayout/asap7.lyt]
set technology [read $handle]
close $handle
set lefs "<lef-files>$::env(TECH_LEF)</lef-files>"
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEF) $::env(SUBC_LEF)] {
  append lefs "\n   <lef-files>$lef</lef-files>"
}
regsub {<lef-files>[^<]*</lef-files>} $technology $lefs technology
set handle [open [stage_path 9_final.lyt] w]
puts -nonewline $handle $technology
close $handle
set ::env(GDS_ALLOW_EMPTY) {^(cpr_subc|fakeregfile_64x64)$}
exec $::env(KLAYOUT) -zz -rd design_name=$::env(DESIGN_TOP) \
  -rd in_def=[stage_path 9_final.def] -rd in_files=$::env(CELL_GDS) \
  -rd seal_file= -rd layer_map= -rd tech_file=[stage_path 9_final.lyt] \
  -rd out_file=[stage_path 9_final_cells.gds] -r $::env(DEF2STREAM) >@ stdout 2>@ stderr
exec $::env(KLAYOUT) -zz -rd in_gds=[stage_path 9_final_cells.gds] \
  -rd block_gds=$::env(SUBC_FINAL_GDS) -rd block=cpr_subc -rd out_gds=[stage_path 9_final.gds] \
  -r $::env(FLOW_DIR)/scripts/top/merge_gds.py >@ stdout 2>@ stderr
file delete [stage_path 9_final_cells.gds]

# Parasitics
# The kit has one set of extraction rules, so one SPEF serves every corner;
# it is read once for each.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [stage_path 9_final.spef]
foreach corner {SS TT FF} {
  read_spef -corner $corner [stage_path 9_final.spef]
}

# Report, mode func
set_back_rc
read_built_constraints
lassign [partition_latency] subc_latency subc_latency_source
set lines [list "Final layout, $::env(DESIGN_TOP), mode func, SS, TT and FF, extracted parasitics" \
  "partition view: $::env(SUBC_LEF)" \
  "partition pin-to-flop latency: [format %.1f $subc_latency] ps, $subc_latency_source" ""]
lappend lines "Clock arrivals (late, SS)" {*}[latency_lines $subc_latency] ""
lappend lines {*}[back_timing_lines] ""
set path_text [worst_path_text]

# Report, mode shift
# The SDC again in its shift mode: scan_en and test_mode at 1, every clock
# at 10 ns. OpenSTA passes no clock through a gate whose SE is held at 1, so
# the SRAMs' clock pins are untimed here; sign-off times them.
read_constraints shift 0
lappend lines "Mode shift" {*}[back_timing_lines] ""
lappend lines {*}[top_utilization_lines] ""
lappend lines [format "GDS: %s (%.1f MB)" [stage_path 9_final.gds] \
  [expr {[file size [stage_path 9_final.gds]] / 1.0e6}]]
write_report 9_final.txt [join $lines "\n"]
set handle [open [report_path 9_final_paths.txt] w]
puts $handle $path_text
close $handle
