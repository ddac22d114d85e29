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
# The incremental global route sees only nets made after its start, and
# the edit made its nets in another session: without a guide, the 86 new
# nets stayed open (run m6-eco-try3). Each net with no guide is made again
# inside the window, with the same name and pins.
global_route -start_incremental
set cleared 0
set remade 0
set routed_nets {}
foreach net $eco_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  if {[llength [$net getGuides]] == 0} {
    set name [$net getName]
    set type [$net getSigType]
    set iterms [$net getITerms]
    foreach iterm $iterms {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    foreach iterm $iterms {
      $iterm connect $net
    }
    incr remade
  }
  lappend routed_nets $net
}
set eco_nets $routed_nets
global_route -end_incremental

# Check that every net has a guide
set unguided {}
foreach net $eco_nets {
  if {[llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "route: [llength $unguided] nets have no guide after the global route: [lrange $unguided 0 9]"
}
set_routing_layers -signal M2-M7 -clock M4-M7

# Detailed route, incremental
# The router can stop on DRT-1231 at a pin of a cell that the edit did not
# touch (release 1.0's ECO tries, runs m4-try1 and m4-try2): that cell's
# nets lose their wires and the router runs again. Markers that a pass
# leaves get the same treatment with new guides: 1.0 wires that ran over
# fill on M2 now cross a new cell's pins (the first try of run m5-eco left
# 148 such markers, unchanged over 56 iterations), and the router keeps
# wires that it was not given. Five passes at most.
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

proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {\\ {}} $name]]
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {\\ {}} $name]]
  }
  return $net
}

# Clear a net's wires, once it is a signal net with wires
proc clear_net {net} {
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy [$net getWire]
  lappend ::eco_nets $net
  return 1
}

# Nets that a marker report names, and the nets of the cells that it names
proc marker_nets {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set nets {}
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend nets [find_net $name]
      } elseif {[regexp {^inst:(.+)$} $source -> name]} {
        set inst [find_instance $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend nets [$iterm getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $nets]
}

set report [report_path E2_route_drc.rpt]
set passes {}
set method incremental
set markers -1
# ECO_ROUTE full takes the fallback at once (see flow/eco.mk).
set attempts [expr {$::env(ECO_ROUTE) eq "incremental" ? 5 : 0}]
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  lassign [route_pass $report] failed message log

  # A pin without access: clear its cell's nets
  if {$failed} {
    if {![regexp {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $log -> pin_inst]} {
      error "route: detailed_route: $message"
    }
    set inst [find_instance $pin_inst]
    if {$inst eq "NULL"} {
      error "route: no instance $pin_inst for DRT-1231"
    }
    set destroyed 0
    foreach iterm [$inst getITerms] {
      incr destroyed [clear_net [$iterm getNet]]
    }
    lappend passes "pass $attempt: DRT-1231 at [$inst getName], $destroyed of its nets cleared"
    puts "route: DRT-1231 at [$inst getName]; its nets' wires destroyed, routing again"
    continue
  }

  # Clean, or the markers' nets again with new guides
  # A pass that leaves as many markers as the one before ends the tries.
  set previous $markers
  set markers [marker_count $report]
  if {$markers == 0 || $attempt == 5 || ($previous > 0 && $markers >= $previous)} {
    lappend passes "pass $attempt: $markers markers"
    break
  }
  set nets [marker_nets $report]
  global_route -start_incremental
  set destroyed 0
  foreach net $nets {
    incr destroyed [clear_net $net]
  }
  global_route -end_incremental
  set_routing_layers -signal M2-M7 -clock M4-M7
  lappend passes "pass $attempt: $markers markers on [llength $nets] nets, $destroyed of them cleared with new guides"
  puts "route: $markers markers; the wires of $destroyed nets destroyed, routing again"
  if {$destroyed == 0} {
    break
  }
}

# Incremental route with markers left: stop, for the fallback
# A detailed_route after earlier ones in one session routed nothing once
# every wire was gone (run m6-eco), so the full reroute runs in a session
# of its own (flow/eco.mk).
if {$markers != 0 && $::env(ECO_ROUTE) eq "incremental"} {
  set lines [list "Release 1.1 routing, incremental" "" \
    "nets given to the router: [llength [lsort -unique $eco_nets]] ($cleared with old wires at the start)" \
    {*}$passes "router markers: $markers"]
  write_report E2_route_incremental.txt [join $lines "\n"]
  file copy -force $report [report_path E2_route_incremental_drc.rpt]
  write_db [stage_path E2_route_incremental.odb]
  error "route: the incremental route left $markers markers; the full reroute follows"
}

# Full reroute: every net again, as release 1.0's ECO stage routes
# It moves every wire, so nets_rerouted then counts them all.
if {$markers != 0} {
  set method "full reroute (ECO_ROUTE $::env(ECO_ROUTE))"
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
  lassign [route_pass $report] failed message log
  if {$failed} {
    error "route: full reroute: $message"
  }
  set markers [marker_count $report]
  lappend passes "full reroute: every net routed again, $markers markers"
}

set lines [list "Release 1.1 routing" "" "method: $method" \
  "nets given to the router: [llength [lsort -unique $eco_nets]] ($cleared with old wires at the start)" \
  {*}$passes "router markers: $markers"]
write_report E2_route.txt [join $lines "\n"]

# A database with markers is kept under another name, for inspection
if {$markers} {
  write_db [stage_path E2_route_markers.odb]
  error "route: $markers router markers left; see $report"
}
write_db [stage_path E2_route.odb]
