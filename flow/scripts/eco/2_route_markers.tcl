# Release 1.1 routing of the nets that markers name

source $::env(FLOW_DIR)/scripts/top/back_common.tcl

read_db [stage_path E2_route_markers.odb]
set block [ord::get_db_block]
set report [report_path E2_route_drc.rpt]

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {\\ {}} $name]]
  }
  return $net
}

# Nets that the markers name
proc marker_nets {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set nets {}
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [find_net $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend nets $net
        }
      }
    }
  }
  return [lsort -unique $nets]
}

proc marker_count {report} {
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# Rounds: the named nets lose their wires and get new guides
# The full reroute of run m5-eco left two markers, the core reset net
# (net2564) dropping a V6 via onto u_sc1's M6 on its way to a new gate
# beside u_sc0; a new guide takes it round.
set lines [list "Release 1.1 routing, marker rounds" ""]
set markers [marker_count $report]
lappend lines "markers after the full reroute: $markers"
for {set round 1} {$round <= 3 && $markers} {incr round} {
  set nets [marker_nets $report]
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set_routing_layers -signal M2-M7 -clock M4-M7

  # A pin without access clears its cell's nets, as in the first stage
  # (bci_freq[48]_reg/SE in run m5-eco, as in release 1.0's first ECO try)
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter 64 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} break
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
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    lappend lines "round $round: DRT-1231 at [$inst getName], its nets cleared"
    puts "route: DRT-1231 at [$inst getName]; its nets' wires destroyed, routing again"
  }
  if {$failed} {
    error "route: detailed_route stopped on DRT-1231 five times"
  }
  set markers [marker_count $report]
  lappend lines "round $round: [llength $nets] nets ([join [lmap net $nets {$net getName}] {, }]) routed again, $markers markers"
}
write_report E2_route_markers.txt [join $lines "\n"]

if {$markers} {
  error "route: $markers router markers left after the marker rounds; see $report"
}
write_db [stage_path E2_route.odb]
