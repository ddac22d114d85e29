# Release 1.1 routing of the new and changed nets

source $::env(FLOW_DIR)/scripts/top/back_common.tcl

read_db [stage_path E1_edit.odb]
set block [ord::get_db_block]

# Nets for the router
set handle [open $::env(ECO_NETS)]
set names [split [string trim [read $handle]] "\n"]
close $handle
set eco_nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route: no net $name"
  }
  lappend eco_nets $net
}

# Global route of those nets alone
# Their old wires go first; every other net keeps its wires and guides.
global_route -start_incremental
set cleared 0
foreach net $eco_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
global_route -end_incremental
set_routing_layers -signal M2-M7 -clock M4-M7

# Detailed route, incremental
# The router can stop on DRT-1231 at a pin of a cell that the edit did not
# touch (release 1.0's ECO tries, runs m4-try1 and m4-try2): that cell's
# nets lose their wires and the router runs again, five times at most.
proc route_pass {report} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  } message]
  set log [utl::teeStringEnd]
  return [list $failed $message $log]
}

proc marker_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

set report [report_path E2_route_drc.rpt]
set passes {}
set method incremental
set markers -1
for {set attempt 1} {$attempt <= 5} {incr attempt} {
  lassign [route_pass $report] failed message log
  if {!$failed} {
    set markers [marker_count $report]
    lappend passes "pass $attempt: incremental, $markers markers"
    break
  }
  if {![regexp {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $log -> pin_inst]} {
    error "route: detailed_route: $message"
  }
  set inst [$block findInst $pin_inst]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $pin_inst]]
  }
  if {$inst eq "NULL"} {
    error "route: no instance $pin_inst for DRT-1231"
  }
  set destroyed 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    lappend eco_nets $net
    incr destroyed
  }
  lappend passes "pass $attempt: DRT-1231 at [$inst getName], $destroyed of its nets cleared"
  puts "route: DRT-1231 at [$inst getName]; its nets' wires destroyed, routing again"
}

# Fallback: every net again, as release 1.0's ECO stage routes
# Taken only when the incremental route did not end clean; it moves every
# wire, so nets_rerouted then counts them all.
if {$markers != 0} {
  set method "full reroute (fallback)"
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
  lassign [route_pass $report] failed message log
  if {$failed} {
    error "route: fallback detailed_route: $message"
  }
  set markers [marker_count $report]
  lappend passes "fallback: every net routed again, $markers markers"
}

set lines [list "Release 1.1 routing" "" "method: $method" \
  "nets given to the router: [llength [lsort -unique $eco_nets]] ($cleared old wires cleared first)" \
  {*}$passes "router markers: $markers"]
write_report E2_route.txt [join $lines "\n"]

# A database with markers is kept under another name, for inspection
if {$markers} {
  write_db [stage_path E2_route_markers.odb]
  error "route: $markers router markers left; see $report"
}
write_db [stage_path 8_3_eco.odb]
