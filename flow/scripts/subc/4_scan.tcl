# Scan of cpr_subc

source $::env(FLOW_DIR)/scripts/common/load.tcl
source $::env(FLOW_DIR)/scripts/common/checks.tcl

read_db [stage_path 3_pdn.odb]
set block [ord::get_db_block]
set db [ord::get_db]

# Settings
# Chain 0 takes the lane domain, chains 1 to 4 the core domain.
set chain_domains {lane core core core core}
set first_stage_pattern {*sync.meta_q*}
set rough_density 0.60

# Swap each flop for its scan twin
# The kit's scan flops have only QN, as the plain ones that synthesis used,
# so D, CLK and QN carry over; SE goes to scan_en and SI is stitched below.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no net scan_en"
}
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} continue
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for [$master getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

# Flops that stay plain
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match ASYNC* $master]} {
    lappend plain "[string map {\\ {}} [$inst getName]] ($master)"
  }
}
global_connect

# Clock domain of a flop: follow its clock back through clock gates to a port
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      switch [$bterm getName] {
        lane_clk { return lane }
        core_clk { return core }
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match ICG* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm CLK] getNet]
  }
  error "[$inst getName]: clock reaches neither lane_clk nor core_clk"
}

# Rough placement, for the chain order
# Timing-driven placement in stage 5 starts afresh; flops land near these
# places since the netlist is the same.
global_placement -density $rough_density

# Scan flops by domain, with their places
set flops {lane {} core {}}
set first_stages 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  dict lappend flops [clock_domain $inst] [list $inst $x $y]
  if {[string match $first_stage_pattern [$inst getName]]} {
    incr first_stages
  }
}
if {!$first_stages} {
  error "no synchronizer first stage matches $first_stage_pattern"
}

# Order flops in a U: down the west half of their region, snaking through
# bands, and back up the east half, so both ends lie near the north edge
proc u_order {flops band} {
  if {![llength $flops]} {
    return {}
  }
  set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach flop $flops {
    if {[lindex $flop 1] < $middle} {
      lappend west $flop
    } else {
      lappend east $flop
    }
  }
  set keyed {}
  foreach flop $west {
    lassign $flop inst x y
    set row [expr {-($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list 0 $row $along $inst]
  }
  foreach flop $east {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list 1 $row $along $inst]
  }
  set sorted [lsort -integer -index 2 $keyed]
  set sorted [lsort -integer -index 1 $sorted]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap item $sorted {lindex $item 3}]
}

# Split a domain into balanced vertical stripes, one chain each
proc stripes {flops count} {
  set sorted [lsort -integer -index 1 $flops]
  set total [llength $sorted]
  set groups {}
  for {set i 0} {$i < $count} {incr i} {
    set from [expr {$i * $total / $count}]
    set to [expr {($i + 1) * $total / $count - 1}]
    lappend groups [lrange $sorted $from $to]
  }
  return $groups
}

set dbu [$block getDbUnitsPerMicron]
set band [expr {5 * $dbu}]
set groups {}
foreach domain [dict keys $flops] {
  set count [llength [lsearch -all $chain_domains $domain]]
  dict set groups $domain [stripes [dict get $flops $domain] $count]
}
set chains {}
foreach domain $chain_domains {
  set group [lindex [dict get $groups $domain] 0]
  dict set groups $domain [lrange [dict get $groups $domain] 1 end]
  lappend chains [list $domain [u_order $group $band]]
}

# Stitch
# A chain must not end on a synchronizer's first stage, which would then
# feed a port as well as its second stage: such a last flop trades places
# with the one before it.
set lines [list "Scan chains, $::env(DESIGN_TOP)" ""]
lappend lines [format "%-6s %-6s %7s %10s  %-40s %s" chain domain flops "wire um" first last]
set order_file [open [stage_path 4_scan_chains.tcl] w]
puts $order_file "# generated by flow/scripts/subc/4_scan.tcl, do not edit"
set index 0
foreach chain $chains {
  lassign $chain domain insts
  if {![llength $insts]} {
    error "chain $index ($domain) is empty"
  }
  if {[string match $first_stage_pattern [[lindex $insts end] getName]]} {
    set insts [linsert [lrange $insts 0 end-2] end [lindex $insts end] [lindex $insts end-1]]
  }

  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set wire 0
  set last_place {}
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_$index\_[$inst getName]"]
      $output connect $previous
    }
    set place [$inst getLocation]
    if {[llength $last_place]} {
      set wire [expr {$wire + abs([lindex $place 0] - [lindex $last_place 0]) \
        + abs([lindex $place 1] - [lindex $last_place 1])}]
    }
    set last_place $place
  }

  # Take scan_out off its tie
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL" && ![llength [$tied getBTerms]] && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }

  set names [lmap inst $insts {string map {\\ {}} [$inst getName]}]
  puts $order_file "set scan_chain($index) {$names}"
  lappend lines [format "%-6d %-6s %7d %10.1f  %-40s %s" $index $domain [llength $insts] \
    [expr {$wire / double($dbu)}] [lindex $names 0] [lindex $names end]]
  incr index
}
close $order_file

lappend lines "" "flops swapped for scan twins: $swapped" \
  "synchronizer first stages in chains: $first_stages (none ends a chain)" \
  "flops left out of the chains: [llength $plain]"
foreach entry $plain {
  lappend lines "  $entry"
}
write_report 4_scan_chains.txt [join $lines "\n"]

set problems [check_supplies 0]
if {[llength $problems]} {
  error "scan: [join $problems {; }]"
}
write_db [stage_path 4_scan.odb]
