# Route of an ECO round's changed nets

source $::env(FLOW_DIR)/scripts/top/top_common.tcl

# An attempt a session, each from the ECO round's placed database
# The changed nets have no wires there. A route with every other net's wires
# kept can stop on DRT-1231 at a pin of an untouched cell, whose access
# point the new session no longer finds beside a new neighbour (run
# m9-probe-eco-reroute). Make then lists that pin, and the next attempt
# strips its net as well; so does an attempt that leaves router markers,
# for the marked nets. A route of every net from no wires instead repeated
# one marker at u_sc1's east face, and blocked boxes did not clear it (runs
# m9-r13f and m9-probe-eco-reroute).
set eco_round $::env(ECO_ROUND)
set attempt $::env(ROUTE_ATTEMPT)
read_db [stage_path 8_3_eco_placed.odb]
set block [ord::get_db_block]

# Read the list of extra nets and pins
# A line is "net NAME" or "pin INSTANCE/TERMINAL". Names keep the
# database's backslashes, so each line is read as a string, not a list.
set list_path [stage_path 8_3_eco_strip.txt]
set lines {}
if {[file exists $list_path]} {
  set handle [open $list_path]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
}

# Strip each listed net
proc strip_net {net} {
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy [$net getWire]
  return 1
}
set stripped 0
foreach line $lines {
  if {[regexp {^net (.+)$} $line match name]} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO round $eco_round, route attempt $attempt: no net $name"
    }
  } elseif {[regexp {^pin (.+)/([^/]+)$} $line match inst_name term_name]} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "ECO round $eco_round, route attempt $attempt: no cell $inst_name"
    }
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL"} {
      error "ECO round $eco_round, route attempt $attempt: no pin $term_name on $inst_name"
    }
    set net [$iterm getNet]
  } else {
    error "ECO round $eco_round, route attempt $attempt: unread line '$line' in $list_path"
  }
  incr stripped [strip_net $net]
}

# Count the nets without wires
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}

# Detailed route
set report [report_path 8_3_eco_drc.rpt]
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $report -droute_end_iter 64 \
  -drc_report_iter_step 10 -verbose 1

set problems [check_supplies]
if {[llength $problems]} {
  error "ECO round $eco_round, route attempt $attempt: [join $problems {; }]"
}

# Report
# The name sorts after the ECO round's own report, which the stage's report
# joins in name order.
lassign [read_markers $report] markers marked_nets boxes
write_report 8_3_eco_round${eco_round}_route$attempt.txt [join [list \
  "Route attempt $attempt of ECO round $eco_round" \
  "listed nets and pins: [llength $lines], of them stripped here: $stripped" \
  "nets routed: $unrouted" \
  "router markers after the last iteration: $markers" ""] "\n"]

# Clean: the round's database; markers: list the marked nets for the next
# attempt
if {!$markers} {
  write_db $::env(ECO_OUTPUT)
  exit
}
file rename -force $report [report_path 8_3_eco_drc_round${eco_round}_route$attempt.rpt]
set handle [open $list_path a]
foreach name $marked_nets {
  puts $handle "net $name"
}
close $handle
error "ECO round $eco_round, route attempt $attempt: $markers router markers left; marked nets listed for the next attempt"
