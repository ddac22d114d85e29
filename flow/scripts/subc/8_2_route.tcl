# Fill and detailed route of cpr_subc

source $::env(FLOW_DIR)/scripts/common/load.tcl
source $::env(FLOW_DIR)/scripts/common/checks.tcl

read_db [stage_path 8_1_global_route.odb]

# Fill
# Before detailed routing, so that the router sees the fill and no wire has to
# keep clear of it afterwards. Decap cells first: the plain fillers alone took
# 116,532 instances. Each threshold voltage needs its own, as the placer fills
# by implant (DPL-0050). The kit's decaps have no Liberty view, so their
# leakage is in no power figure.
set fillers {}
foreach flavour {L R SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${size}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# Detailed route
# Signals on M2 to M6, M1 for pin access only, as in global routing
set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route -output_drc [report_path 8_2_route_drc.rpt] -droute_end_iter 64 \
  -drc_report_iter_step 10 -verbose 1

set problems [check_supplies]
if {[llength $problems]} {
  error "route: [join $problems {; }]"
}
write_db [stage_path 8_2_route.odb]

# Report
# The router's own markers, as it counted them after its last iteration
set markers 0
if {[file exists [report_path 8_2_route_drc.rpt]]} {
  set handle [open [report_path 8_2_route_drc.rpt]]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
set fill_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $fillers} {
    incr fill_count
  }
}
write_report 8_2_route.txt [join [list "Detailed route, $::env(DESIGN_TOP)" "" \
  "fill cells: $fill_count" "router markers after the last iteration: $markers"] "\n"]
