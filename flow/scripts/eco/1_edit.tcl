# Release 1.1 netlist edit on the routed top

source $::env(FLOW_DIR)/scripts/top/back_common.tcl

read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

# Pins of every signal net before the edit
# A net whose pins change keeps its old wires, which the router takes as
# done: every such net goes to the router, found by comparing pins.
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
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# Lookups
# Database names escape the brackets of bus bits.
proc database_name {name} {
  return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

proc instance {name} {
  set inst [$::block findInst [database_name $name]]
  if {$inst eq "NULL"} {
    error "edit: no instance $name"
  }
  return $inst
}

proc pin_net {name pin} {
  set iterm [[instance $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "edit: $name/$pin is not connected"
  }
  return [$iterm getNet]
}

proc named_net {name} {
  set net [$::block findNet [database_name $name]]
  if {$net eq "NULL"} {
    error "edit: no net $name"
  }
  return $net
}

# Output of a register: the kit's scan flops have QN only
proc register_qn {name} {
  return [pin_net $name QN]
}

# Driver of a net, as an instance
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "edit: net [$net getName] has no cell driver"
}

# Loads of a net of one master family and pin
proc loads_of {net master_pattern pin} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $pin
        && [string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc only {list what} {
  if {[llength $list] != 1} {
    error "edit: expected one $what, found [llength $list]"
  }
  return [lindex $list 0]
}

# New cells and nets
set added_cells {}
set new_nets {}

# Net names end in _net: a netlist can't give a cell's name to a wire.
proc new_net {name} {
  set net [odb::dbNet_create $::block ${name}_net]
  if {$net eq "NULL"} {
    error "edit: net $name exists"
  }
  lappend ::new_nets $net
  return $net
}

# Create a cell and connect its pins: connections are pin and net pairs.
proc add_cell {master name connections} {
  set cell_master [$::db findMaster $master]
  if {$cell_master eq "NULL"} {
    error "edit: no master $master"
  }
  set inst [odb::dbInst_create $::block $cell_master [database_name $name]]
  if {$inst eq "NULL"} {
    error "edit: instance $name exists"
  }
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "edit: $master has no pin $pin"
    }
    $iterm connect $net
  }
  lappend ::added_cells $inst
  return $inst
}

# Move one pin onto another net
proc reconnect {name pin net} {
  set iterm [[instance $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
}

set gate_vt R
set flop SDFHx1_ASAP7_75t_L
proc gate {kind} {
  return ${kind}_ASAP7_75t_$::gate_vt
}

# Existing signals
# Reset levels: high out of reset, the synchronizers' buffered outputs that
# the shadow and sticky registers already use.
set axi_run [pin_net u_regs.clear_cmd_q_reg D]
set axi_run [[driver_of $axi_run] findITerm A]
set axi_run [$axi_run getNet]
set core_run [[driver_of [pin_net u_regs.eb_err_q[0]_reg D]] findITerm A]
set core_run [$core_run getNet]

# The ERROR write with byte 0 strobed (1.0's load of clear_mask_q), and its
# parts: address bits 0 to 3 and the write of a mapped word
proc logic_driver {net} {
  set inst [driver_of $net]
  while {[string match BUF* [[$inst getMaster] getName]]} {
    set inst [driver_of [[$inst findITerm A] getNet]]
  }
  return $inst
}
proc input_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}
set error_write_byte0 [input_net [driver_of [pin_net u_regs.clear_cmd_q_reg D]] B]
set high_decode [logic_driver $error_write_byte0]
set word_bit2 [input_net $high_decode A]
set word_bit3 [input_net $high_decode B]
set low_decode [logic_driver [input_net $high_decode C]]
set word_bit0 [input_net $low_decode A]
set word_bit1_n [input_net $low_decode B]
set strobe_gate [logic_driver [input_net $low_decode C]]
set mapped_write_n [input_net $strobe_gate B]
if {[input_net $strobe_gate A] ne [register_qn u_regs.w_strb_q[0]_reg]} {
  error "edit: the byte 0 decode does not take w_strb_q\[0\]"
}
if {$word_bit1_n ne [register_qn u_regs.aw_word_q[1]_reg]} {
  error "edit: the word decode does not take aw_word_q\[1\]"
}

# Read side: the accepted read of a mapped word, and address bits 2 to 5
set read_take [[driver_of [pin_net s_axi_rdata[8]_reg D]] findITerm A1]
set read_take [$read_take getNet]
proc port_buffer_tree {port} {
  set net [[$::block findBTerm $port] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
}
foreach bit {2 3 4 5} {
  set address($bit) [port_buffer_tree "s_axi_araddr\[$bit\]"]
}
set address3_n ""
foreach iterm [$address(3) getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
    set address3_n [[$inst findITerm Y] getNet]
  }
}
if {$address3_n eq ""} {
  error "edit: no inverted copy of address bit 3"
}

puts "edit: axi run [$axi_run getName], core run [$core_run getName], byte 0 write [$error_write_byte0 getName],\
  mapped write (low) [$mapped_write_n getName], read take [$read_take getName],\
  address [$address(2) getName] [$address3_n getName] (bit 3 low) [$address(4) getName] [$address(5) getName]"

# ERROR write with byte 1 strobed
set mapped_byte1 [new_net eco_error_write_byte1_mapped]
add_cell [gate NOR2x1] eco_error_write_byte1_strobe [list A $mapped_write_n B [register_qn u_regs.w_strb_q[1]_reg] Y $mapped_byte1]
set low_byte1 [new_net eco_error_write_byte1_low]
add_cell [gate AND3x1] eco_error_write_byte1_low [list A $word_bit0 B $word_bit1_n C $mapped_byte1 Y $low_byte1]
set error_write_byte1 [new_net eco_error_write_byte1]
add_cell [gate AND3x1] eco_error_write_byte1 [list A $word_bit2 B $word_bit3 C $low_byte1 Y $error_write_byte1]
set error_write_byte1_n [new_net eco_error_write_byte1_n]
add_cell [gate INVx1] eco_error_write_byte1_n [list A $error_write_byte1 Y $error_write_byte1_n]
set error_write_byte0_n [new_net eco_error_write_byte0_n]
add_cell [gate INVx1] eco_error_write_byte0_n [list A $error_write_byte0 Y $error_write_byte0_n]

# Flops
# Named as synthesis names a register's flop, so that equivalence pairs them
proc add_flop {register} {
  set d [new_net "eco_[string map {. _ \[ _ \] {}} $register]_d"]
  set qn [new_net "eco_[string map {. _ \[ _ \] {}} $register]_qn"]
  add_cell $::flop ${register}_reg [list D $d QN $qn]
  return [list $d $qn]
}

# LOCK_LOST clear command and mask, axi_clk
lassign [add_flop u_regs.lock_clear_cmd_q] command_d command_qn
add_cell [gate AND2x2] eco_lock_clear_cmd_d [list A $axi_run B $error_write_byte1 Y $command_d]
for {set k 0} {$k < 4} {incr k} {
  lassign [add_flop u_regs.lock_clear_mask_q[$k]] mask_d mask_qn($k)
  set select [new_net eco_lock_clear_mask_select_$k]
  add_cell [gate AOI22x1] eco_lock_clear_mask_select_$k [list A1 $error_write_byte1 \
    A2 [register_qn u_regs.w_data_q[[expr {8 + $k}]]_reg] B1 $error_write_byte1_n B2 $mask_qn($k) Y $select]
  add_cell [gate AND2x2] eco_lock_clear_mask_d_$k [list A $axi_run B $select Y $mask_d]
}

# LOCK_LOST, core_clk
# Edge detect of the clear command, as command_seen_q[2] does for byte 0
lassign [add_flop u_regs.command_seen_q[3]] seen_d seen_qn
set command [new_net eco_lock_clear_cmd]
add_cell [gate INVx1] eco_lock_clear_cmd [list A $command_qn Y $command]
add_cell [gate AND2x2] eco_command_seen_d_3 [list A $core_run B $command Y $seen_d]
set pulse [new_net eco_lock_clear_pulse]
add_cell [gate AND2x2] eco_lock_clear_pulse [list A $command B $seen_qn Y $pulse]
set clear_load_n [new_net eco_lock_clear_load_n]
add_cell [gate NAND2x1] eco_lock_clear_load_n [list A $core_run B $pulse Y $clear_load_n]

# Tap each lane's lock where STATUS samples it
# On lane 0 the partition pin's net only feeds a buffer chain up to the
# register file; new gates on the pin's net itself pulled lock_seen_d_0 over
# u_sc1, and the legalizer put it 37 um away at the partition's edge.
for {set k 0} {$k < 4} {incr k} {
  set lock [pin_net u_regs.status_q[[expr {4 + $k}]]_reg D]
  if {[[logic_driver $lock] getName] ne "u_sc$k"} {
    error "edit: STATUS.LOCK\[$k\] is not sts_lock of u_sc$k through buffers"
  }
  set enable_n [register_qn u_dl$k.enable_reg]

  lassign [add_flop u_regs.error_clear_q[[expr {5 + $k}]]] clear_d clear_qn
  add_cell [gate NOR2x1] eco_error_clear_d_[expr {5 + $k}] [list A $clear_load_n B $mask_qn($k) Y $clear_d]

  lassign [add_flop u_regs.lock_seen_q[$k]] seen_lock_d seen_lock_qn
  add_cell [gate AND2x2] eco_lock_seen_d_$k [list A $core_run B $lock Y $seen_lock_d]

  lassign [add_flop u_regs.lock_lost_q[$k]] lost_d lost_qn
  set lost($k) [new_net eco_lock_lost_$k]
  add_cell [gate INVx1] eco_lock_lost_$k [list A $lost_qn Y $lost($k)]
  set fall [new_net eco_lock_fall_$k]
  add_cell [gate NOR3x1] eco_lock_fall_$k [list A $seen_lock_qn B $lock C $enable_n Y $fall]
  set keep [new_net eco_lock_keep_$k]
  add_cell [gate AND2x2] eco_lock_keep_$k [list A $lost($k) B $clear_qn Y $keep]
  add_cell [gate OA21x2] eco_lock_lost_d_$k [list A1 $keep A2 $fall B $core_run Y $lost_d]
}

# Masked copy, axi_clk
# The copy takes the bits less those that the write clears (at its own
# edge) and that the pending clear clears (one edge later).
for {set k 0} {$k < 5} {incr k} {
  set register u_regs.error_q[$k]_reg
  set source [pin_net $register D]
  set masked [new_net eco_error_copy_$k]
  add_cell [gate OA221x2] eco_error_copy_$k [list A1 $error_write_byte0_n A2 [register_qn u_regs.w_data_q[$k]_reg] \
    B1 [register_qn u_regs.clear_cmd_q_reg] B2 [register_qn u_regs.clear_mask_q[$k]_reg] C $source Y $masked]
  reconnect $register D $masked
}
for {set k 0} {$k < 4} {incr k} {
  lassign [add_flop u_regs.error_q[[expr {5 + $k}]]] copy_d copy_qn($k)
  add_cell [gate OA221x2] eco_error_copy_[expr {5 + $k}] [list A1 $error_write_byte1_n \
    A2 [register_qn u_regs.w_data_q[[expr {8 + $k}]]_reg] B1 $command_qn B2 $mask_qn($k) C $lost($k) Y $copy_d]
}

# Read mux, bits 11 to 8
set error_index [new_net eco_read_error_index]
add_cell [gate AND4x1] eco_read_error_index [list A $address(2) B $address3_n C $address(4) D $address(5) Y $error_index]
for {set k 0} {$k < 4} {incr k} {
  set bit [expr {8 + $k}]
  set register s_axi_rdata[$bit]_reg
  set copy [new_net eco_lock_lost_copy_$k]
  add_cell [gate INVx1] eco_lock_lost_copy_$k [list A $copy_qn($k) Y $copy]
  set data [new_net eco_read_data_$bit]
  add_cell [gate AO31x2] eco_read_data_$bit [list A1 $read_take A2 $error_index A3 $copy B [pin_net $register D] Y $data]
  reconnect $register D $data
}

puts "edit: [llength $added_cells] cells and [llength $new_nets] nets created"

# Placement
# Each new cell goes where its connections pull it: the mean of the
# standard-cell pins it meets on nets of at most 20 pins, new cells starting
# at the centre of the ERROR copy. No 1.0 cell moves: all are locked while
# the detailed placer legalizes the new ones into free sites.
# Pins of partitions and SRAMs do not pull. Counted at their block's
# centre, the lock gates of lanes 0 and 1 went beside the partitions, and the
# core reset, routed out to them, put a V6 via on u_sc1's M6 (run m5-eco).
proc location_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set start_x 0
set start_y 0
for {set k 0} {$k < 5} {incr k} {
  lassign [location_of [instance u_regs.error_q[$k]_reg]] x y
  set start_x [expr {$start_x + $x / 5}]
  set start_y [expr {$start_y + $y / 5}]
}
set target {}
foreach inst $added_cells {
  dict set target [$inst getName] [list $start_x $start_y]
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $added_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] > 20} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[[$other_inst getMaster] isBlock]} continue
        set name [$other_inst getName]
        if {[dict exists $target $name]} {
          lassign [dict get $target $name] x y
        } else {
          lassign [location_of $other_inst] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      dict set target [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# Take out the fill, recording each cell
set fill_masters {}
foreach flavour {L R SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${size}_ASAP7_75t_$flavour
  }
}
set fill_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $fill_masters} continue
  lappend fill_cells [list [$inst getName] $master [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  odb::dbInst_destroy $inst
}

# Legalize the new cells alone
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst $added_cells {
  lassign [dict get $target [$inst getName]] x y
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$x - $width / 2}] [expr {$y - $row_height / 2}]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Clocks
# Each new flop hangs on the leaf of its clock's register tree whose buffer
# is nearest.
proc leaves {pattern} {
  set found {}
  foreach net [$::block getNets] {
    if {![string match $pattern [$net getName]]} continue
    if {[llength [loads_of $net SDF* CLK]]} {
      lappend found $net
    }
  }
  if {![llength $found]} {
    error "edit: no clock leaf matches $pattern"
  }
  return $found
}
set axi_leaves [leaves clknet_*_axi_clk]
set core_leaves [leaves clknet_leaf_*_core_clk_registers*]

set axi_flops {}
set core_flops {}
foreach inst $added_cells {
  if {[[$inst getMaster] getName] ne $flop} continue
  if {[regexp {lock_clear_cmd_q|lock_clear_mask_q|error_q} [$inst getName]]} {
    lappend axi_flops $inst
  } else {
    lappend core_flops $inst
  }
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set clock_lines {}
foreach {flops candidates} [list $axi_flops $axi_leaves $core_flops $core_leaves] {
  foreach inst $flops {
    set best ""
    set best_distance 0
    foreach net $candidates {
      set gap [distance [location_of [driver_of $net]] [location_of $inst]]
      if {$best eq "" || $gap < $best_distance} {
        set best $net
        set best_distance $gap
      }
    }
    [$inst findITerm CLK] connect $best
    lappend clock_lines [format "%-40s %-40s %6.1f um" [$inst getName] [$best getName] [expr {$best_distance / 1000.0}]]
  }
}

# Scan
# New flops take scan_en from their nearest 1.0 neighbour's enable, and join
# that chain in a walk from the flop that they follow; the chain's next
# element takes the last new flop's output.
proc nearest_scan_enable {inst references} {
  set best ""
  set best_distance 0
  foreach reference $references {
    set gap [distance [location_of [instance $reference]] [location_of $inst]]
    if {$best eq "" || $gap < $best_distance} {
      set best [pin_net $reference SE]
      set best_distance $gap
    }
  }
  return $best
}

# Element after a flop in its chain: the SI pin that its output reaches,
# through hold buffers
proc next_scan_pin {register} {
  set net [register_qn $register]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SI"} {
        return $iterm
      }
      if {[string match BUF* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 2} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      error "edit: no scan input after $register"
    }
    set net $next
  }
}

source $::env(ECO_CHAINS_IN)
set chain_lines {}
set spliced_pins {}
foreach {after flops} [list u_regs.error_q[4]_reg $axi_flops u_regs.eb_err_q[3]_reg $core_flops] {
  set references [lmap inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_regs.* $name] || [[$inst getMaster] getName] ne $flop || [lsearch -exact $added_cells $inst] >= 0} continue
    string map {"\\" ""} $name
  }]

  # Order the new flops by a nearest-neighbour walk
  set order {}
  set left $flops
  set here [location_of [instance $after]]
  while {[llength $left]} {
    set best ""
    foreach inst $left {
      set gap [distance [location_of $inst] $here]
      if {$best eq "" || $gap < $best_distance} {
        set best $inst
        set best_distance $gap
      }
    }
    lappend order $best
    set left [lsearch -all -inline -not -exact $left $best]
    set here [location_of $best]
  }

  # Splice them in after the flop
  set next_pin [next_scan_pin $after]
  set feed [$next_pin getNet]
  set next_name "[[$next_pin getInst] getName]/SI"
  lappend spliced_pins $next_name
  $next_pin disconnect
  foreach inst $order {
    [$inst findITerm SI] connect $feed
    [$inst findITerm SE] connect [nearest_scan_enable $inst $references]
    set feed [[$inst findITerm QN] getNet]
  }
  $next_pin connect $feed

  # Chain list of the changed top
  set escaped [database_name $after]
  foreach chain [array names scan_chain] {
    set position [lsearch -exact $scan_chain($chain) $escaped]
    if {$position < 0} continue
    set scan_chain($chain) [linsert $scan_chain($chain) [expr {$position + 1}] {*}[lmap inst $order {$inst getName}]]
    lappend chain_lines "chain $chain: [llength $order] flops after $after, before $next_name;\
      [llength $scan_chain($chain)] flops now"
  }
}
set handle [open $::env(ECO_CHAINS_OUT) w]
puts $handle "# generated by flow/scripts/eco/1_edit.tcl from the released chains, do not edit"
foreach chain [lsort -integer [array names scan_chain]] {
  puts $handle [list set scan_chain($chain) $scan_chain($chain)]
}
close $handle

# Hold and setup of the new and changed paths
# Placement estimates, scan_en and test_mode free so that the shift paths
# are timed with the functional ones. A path short of the hold margin gets
# hold buffers in front of its endpoint, up to four, placed beside it.
read_back_libs {SS FF}
set_back_rc
set ::clock_tree_built 1
read_constraints func 1
# New paths get more hold margin than the 1.0 ECO's 8 ps: their wires are
# estimated here, not extracted.
set hold_margin $::env(ECO_NEW_HOLD_MARGIN)
set hold_cell BUFx2_ASAP7_75t_R

set endpoints {}
foreach inst $added_cells {
  if {[[$inst getMaster] getName] eq $flop} {
    lappend endpoints "[$inst getName]/D" "[$inst getName]/SI"
  }
}
for {set k 0} {$k < 5} {incr k} {
  lappend endpoints "[database_name u_regs.error_q\[$k\]_reg]/D"
}
for {set bit 8} {$bit < 12} {incr bit} {
  lappend endpoints "[database_name s_axi_rdata\[$bit\]_reg]/D"
}
lappend endpoints {*}$spliced_pins

proc endpoint_slack {name} {
  set pin [get_pins $name]
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  return [list $setup $hold]
}

set hold_buffers {}
for {set pass 1} {$pass <= 4} {incr pass} {
  estimate_parasitics -placement
  set short {}
  foreach name $endpoints {
    lassign [endpoint_slack $name] setup hold
    if {$hold < $hold_margin} {
      lappend short $name
    }
  }
  if {![llength $short]} break
  foreach name $short {
    set buffer eco_hold_[llength $hold_buffers]
    set pin [get_pins $name]
    insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name $buffer -net_name ${buffer}_net
    set inst [$block findInst $buffer]
    if {$inst eq "NULL"} {
      set inst [lindex [lsearch -all -inline -glob [lmap i [$block getInsts] {$i getName}] ${buffer}*] 0]
      set inst [$block findInst $inst]
    }
    lappend hold_buffers $inst
    lappend added_cells $inst
    lassign [location_of [[sta::sta_to_db_pin $pin] getInst]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $hold_buffers $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
# Report in mode func, the test controls held as sign-off holds them
read_constraints func 0
estimate_parasitics -placement
set timing_lines {}
foreach name $endpoints {
  lassign [endpoint_slack $name] setup hold
  lappend timing_lines [format "%-44s setup %8.1f ps  hold %7.1f ps" $name $setup $hold]
}

# Put back the fill that no new cell covers
set new_boxes {}
foreach inst $added_cells {
  set box [$inst getBBox]
  lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fill_removed {}
foreach cell $fill_cells {
  lassign $cell name master location orient status
  set cell_master [$db findMaster $master]
  lassign $location x_min y_min
  set x_max [expr {$x_min + [$cell_master getWidth]}]
  set y_max [expr {$y_min + [$cell_master getHeight]}]
  set covered 0
  foreach box $new_boxes {
    lassign $box a b c d
    if {$x_min < $c && $a < $x_max && $y_min < $d && $b < $y_max} {
      set covered 1
      break
    }
  }
  if {$covered} {
    lappend fill_removed $name
    continue
  }
  set inst [odb::dbInst_create $block $cell_master $name]
  $inst setOrient $orient
  $inst setLocation $x_min $y_min
  $inst setPlacementStatus $status
}
# The placer's grid is read afresh by a legalization with every cell locked,
# so that the fill placer sees the fill put back.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
# Fill the gaps without decaps
# A decap's own M1 supply shapes stand where 1.0 wires ran over plain fill:
# they gave 1.0 nets spacing markers to VSS that the router did not clear.
set gap_masters {}
foreach flavour {L R SL} {
  lappend gap_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set fill_before [llength [$block getInsts]]
filler_placement $gap_masters
global_connect
set fill_added [expr {[llength [$block getInsts]] - $fill_before}]
check_placement -verbose

# 1.0 nets whose M1, V1 or M2 shapes cross a new cell
# Their wires ran over fill, where a new cell's pins now stand; the router
# keeps the wires of a net that it is not given, and shorts against them
# stayed through every iteration (runs m5-eco-try1 to m5-eco-try3).
proc boxes_meet {a b} {
  lassign $a a_x0 a_y0 a_x1 a_y1
  lassign $b b_x0 b_y0 b_x1 b_y1
  return [expr {$a_x0 < $b_x1 && $b_x0 < $a_x1 && $a_y0 < $b_y1 && $b_y0 < $a_y1}]
}

# Bin the new cells by 5 um
set bin_size [expr {5 * [$block getDbUnitsPerMicron]}]
set bins {}
foreach box $new_boxes {
  lassign $box x0 y0 x1 y1
  for {set x [expr {$x0 / $bin_size}]} {$x <= $x1 / $bin_size} {incr x} {
    for {set y [expr {$y0 / $bin_size}]} {$y <= $y1 / $bin_size} {incr y} {
      dict lappend bins $x,$y $box
    }
  }
}

proc crosses_new_cell {net} {
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia] && [$shape getTechVia] ne "NULL"} {
        set layer [[[$shape getTechVia] getBottomLayer] getName]
      } elseif {[$shape isVia]} {
        set layer [[[$shape getVia] getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni {M1 V1 M2}} continue
      set shape_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      lassign $shape_box x0 y0 x1 y1
      for {set x [expr {$x0 / $::bin_size}]} {$x <= $x1 / $::bin_size} {incr x} {
        for {set y [expr {$y0 / $::bin_size}]} {$y <= $y1 / $::bin_size} {incr y} {
          if {![dict exists $::bins $x,$y]} continue
          foreach cell_box [dict get $::bins $x,$y] {
            if {[boxes_meet $shape_box $cell_box]} {
              return 1
            }
          }
        }
      }
    }
  }
  return 0
}

# Report and database
set cell_lines {}
foreach inst $added_cells {
  lassign [location_of $inst] x y
  set target_x $x
  set target_y $y
  if {[dict exists $target [$inst getName]]} {
    lassign [dict get $target [$inst getName]] target_x target_y
  }
  lappend cell_lines [format "%-40s %-22s (%8.3f, %8.3f) um, %5.1f um from its target" [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
    [expr {[distance [list $x $y] [list $target_x $target_y]] / 1000.0}]]
}
set new_names {}
set changed_names {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name]} {
    lappend new_names $name
  } elseif {[dict get $pins_before $name] ne [net_pins $net]} {
    lappend changed_names $name
  }
}
set changed_names [lsort $changed_names]
set crossing_names {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[$net getName] in $changed_names} continue
  if {[crosses_new_cell $net]} {
    lappend crossing_names [$net getName]
  }
}
puts "edit: [llength $crossing_names] other 1.0 nets cross a new cell on M1, V1 or M2"
set lines [list "Release 1.1 edit of [file tail $::env(ECO_START)]" "" \
  "cells added: [llength $added_cells] (new fill aside)" \
  "fill cells taken out under new cells: [llength $fill_removed]; fill cells added in what they left: $fill_added" \
  "nets created: [llength $new_names]; 1.0 nets whose pins changed: [llength $changed_names]" \
  "other 1.0 nets whose M1, V1 or M2 shapes cross a new cell: [llength $crossing_names]" "" \
  "hold buffers: [llength $hold_buffers]" "" \
  "Cells" {*}$cell_lines "" "Clock leaves" {*}$clock_lines "" "Scan" {*}$chain_lines "" \
  "New and changed paths, placement estimates (setup SS, hold FF, mode func)" {*}$timing_lines "" \
  "1.0 nets whose pins changed" {*}$changed_names]
write_report E1_edit.txt [join $lines "\n"]

# Nets for the router: new, changed pins, crossing a new cell
set handle [open [stage_path E1_edit_nets.txt] w]
puts $handle [join [lsort -unique [concat $new_names $changed_names $crossing_names]] "\n"]
close $handle

set problems [check_supplies]
if {[llength $problems]} {
  error "edit: [join $problems {; }]"
}
write_db [stage_path E1_edit.odb]
