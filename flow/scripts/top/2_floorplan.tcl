# Floorplan of cpr_top

source $::env(FLOW_DIR)/scripts/top/top_common.tcl
source $::env(FLOW_DIR)/scripts/common/pins.tcl

read_top_views
read_top_libs SS
read_verilog [stage_path 1_synth.v]
link_design $::env(DESIGN_TOP)
read_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Sizes (um)
set subc_master [[ord::get_db] findMaster cpr_subc]
set sram_master [[ord::get_db] findMaster fakeregfile_64x64]
set wp [um [$subc_master getWidth]]
set h [um [$subc_master getHeight]]
set sram_w [um [$sram_master getWidth]]
set sram_h [um [$sram_master getHeight]]
set w $::env(STRIP_W)
set n $::env(CHANNEL_N)
set sp $::env(SPINE)
set c1 $::env(CORNER_C1)
set e $::env(STRIP_E)
set rows $::env(SRAM_ROWS)

# Side S
# S/2 = w + Wp + Sp (west arm), S = 3h + n + b (west arm over the south arm,
# b the band between them) and S = c1 + 2 Wp + c2 + e (south arm, c2 two SRAM
# columns back to back with their rows). S/2 is a multiple of 2.16 um, which
# is whole in rows (0.27), sites (0.054) and M4 and M5 tracks (0.048).
set band_min 12.0
set c2_min [expr {2 * ($rows + $sram_w) + 2.0}]
set side_west [expr {2 * ($w + $wp + $sp)}]
set side_height [expr {3 * $h + $n + $band_min}]
set side_south [expr {$c1 + 2 * $wp + $c2_min + $e}]
set side_min [tcl::mathfunc::max $side_west $side_height $side_south]
set half [expr {ceil($side_min / 2 / 2.16 - 1e-9) * 2.16}]
set side [expr {2 * $half}]

# Die and rows: the square die, rows in the L
# The core polygon leaves out the northeast quarter, the notch.
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $side 0 $side $side 0 $side] \
  -core_area [list 0 0 $side 0 $side $half $half $half $half $side 0 $side]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Edge rows
# A row whose rail lies on the die's bottom or top edge, or on the notch's
# south face, would have rails that no strap via can reach (the via would
# stand outside the die or in the notch): those rows go.
set edge_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0 || [$box yMax] == [dbu $side] ||
      ([$box yMax] == [dbu $half] && [$box xMax] > [dbu $half])} {
    odb::dbRow_destroy $row
    incr edge_rows
  }
}

# Notch: placement blockage and routing obstructions on M1 to M9
set notch [list [dbu $half] [dbu $half] [dbu $side] [dbu $side]]
set blockage [odb::dbBlockage_create $block {*}$notch]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer {*}$notch
}

# Partitions
# P0 and P1 (MX) up the west arm behind strip w, P0 at the top; P2 (R0) after
# corridor c1 and P3 (MY) before strip e along the south edge.
set partitions [find_partitions]
set places [dict create \
  0 [list $w [expr {$side - $h}] MX] \
  1 [list $w [expr {$side - 2 * $h - $n}] MX] \
  2 [list $c1 0 R0] \
  3 [list [expr {$side - $e - $wp}] 0 MY]]
set bounds [dict create \
  0 [list $w $half $half $side] \
  1 [list $w $h $half [expr {$side - $h - $n}]] \
  2 [list $c1 0 $half $h] \
  3 [list $half 0 [expr {$side - $e}] $h]]
dict for {index inst} $partitions {
  lassign [dict get $places $index] x y orient
  place_within $inst $x $y $orient [dict get $bounds $index]
}

# SRAM columns
# Each partition's pair stands beside its delay-line pins (east edge, or west
# for P3), SRAM pins facing them, with SRAM_ROWS of rows between for the
# delay line's registers and hold buffers. The pair is centred on the
# partition, the two abutting; ram_lo goes to the end where dl_wdata[0] sits.
set pairs {}
foreach sram [find_srams] {
  lassign $sram index half_name inst
  dict set pairs $index $half_name $inst
}
dict for {index pair} $pairs {
  set part [dict get $partitions $index]
  set box [$part getBBox]
  set px0 [um [$box xMin]]
  set px1 [um [$box xMax]]
  set py0 [um [$box yMin]]
  set facing_west [expr {[lindex [iterm_centre $part {dl_wdata[0]}] 0] < ($px0 + $px1) / 2}]
  if {$facing_west} {
    set x [expr {$px0 - $rows - $sram_w}]
    set orient MY
  } else {
    set x [expr {$px1 + $rows}]
    set orient R0
  }
  set low_y [lindex [iterm_centre $part {dl_wdata[0]}] 1]
  set high_y [lindex [iterm_centre $part {dl_wdata[111]}] 1]
  if {$low_y < $high_y} {
    set order {lo hi}
  } else {
    set order {hi lo}
  }
  set lower [dict get $pair [lindex $order 0]]
  set upper [dict get $pair [lindex $order 1]]
  set base [expr {$py0 + ($h - 2 * $sram_h) / 2}]
  place_within $lower $x $base $orient [list [expr {$x - 0.1}] $py0 [expr {$x + $sram_w + 0.1}] [expr {$base + $sram_h + 0.1}]]
  set top_of_lower [um [[$lower getBBox] yMax]]
  place_within $upper $x $top_of_lower $orient [list [expr {$x - 0.1}] $top_of_lower [expr {$x + $sram_w + 0.1}] [expr {$py0 + $h}]]
}

# Macro halos
# Rows stop 0.5 um short of every macro; a hard placement blockage over the
# same ring keeps the global placer out of it as well.
set halo 0.5
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max(0, [$box xMin] - [dbu $halo])}] [expr {max(0, [$box yMin] - [dbu $halo])}] \
    [expr {min([dbu $side], [$box xMax] + [dbu $halo])}] [expr {min([dbu $side], [$box yMax] + [dbu $halo])}]
}

# Taps
# tapcell cuts the rows clear of the macros (by 2 um unless told the halo);
# 25 um between taps in a row keeps every cell within the kit's 30 um.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Pins
set fp_half $half

# Lanes 0 and 1 on the west edge, each port level with its partition pin
foreach index {0 1} {
  set part [dict get $partitions $index]
  set pairs {}
  foreach pair [lane_pin_pairs $index] {
    lassign $pair port pin
    lappend pairs [list $port [lindex [iterm_centre $part $pin] 1]]
  }
  facing_pins $pairs west M4
}

# South-west corner c1: test, reset, clocks and AXI to the west, lane 2 to
# the east. Lane 2's lowest partition pin takes the port nearest P2, so that
# the wires nest as they turn east.
proc by_partition_pin {part pairs coordinate order} {
  set keyed {}
  foreach pair $pairs {
    lassign $pair port pin
    lappend keyed [list $port [lindex [iterm_centre $part $pin] $coordinate]]
  }
  return [lmap item [lsort -real -$order -index 1 $keyed] {lindex $item 0}]
}
set lane2 [by_partition_pin [dict get $partitions 2] [lane_pin_pairs 2] 1 decreasing]
set corner_pins [concat \
  [bus_bits scan_in 22 0] [bus_bits scan_out 22 0] scan_en test_mode rst_n \
  axi_clk core_clk \
  [lsort -dictionary [lmap bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match s_axi_* $name]} continue
    set name
  }]] \
  $lane2]
spread_pins $corner_pins south {M3 M5} 0.2 [expr {$c1 - 0.2}]

# Strip e: lane 3, its lowest partition pin nearest P3
set lane3 [by_partition_pin [dict get $partitions 3] [lane_pin_pairs 3] 1 increasing]
spread_pins $lane3 south {M3 M5} [expr {$side - $e + 0.2}] [expr {$side - 0.2}]

# Outputs on the notch faces: 0 and 1 on its west face, 2 and 3 on its south
# face, each group in a 12 um window at the point of the face nearest the
# centre of its partition's out_data pins, in the partition's pin order
proc clamp {value low high} {
  return [expr {min(max($value, $low), $high)}]
}
set window 12.0
foreach index {0 1 2 3} {
  set part [dict get $partitions $index]
  set pairs [list [list out${index}_valid out_valid]]
  for {set bit 0} {$bit < 112} {incr bit} {
    lappend pairs [list "out${index}_data\[$bit\]" "out_data\[$bit\]"]
  }
  set xs {}
  set ys {}
  foreach pair $pairs {
    lassign [iterm_centre $part [lindex $pair 1]] x y
    lappend xs $x
    lappend ys $y
  }
  set mean_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  if {$index < 2} {
    set centre [clamp $mean_y [expr {$half + $window / 2 + 0.5}] [expr {$side - $window / 2 - 0.5}]]
    set ordered [by_partition_pin $part $pairs 0 increasing]
    spread_pins $ordered notch_west M4 [expr {$centre - $window / 2}] [expr {$centre + $window / 2}]
  } else {
    set centre [clamp $mean_x [expr {$half + $window / 2 + 0.5}] [expr {$side - $window / 2 - 0.5}]]
    set ordered [by_partition_pin $part $pairs 0 increasing]
    spread_pins $ordered notch_south M5 [expr {$centre - $window / 2}] [expr {$centre + $window / 2}]
  }
}
check_all_pins_placed

# Report
set lines [list "Floorplan, $::env(DESIGN_TOP)" ""]
lappend lines [format "partition view            %s" $::env(SUBC_LEF)]
lappend lines [format "partition Wp x h          %.3f x %.3f um" $wp $h]
lappend lines [format "SRAM                      %.3f x %.3f um" $sram_w $sram_h]
lappend lines [format "S from the west arm       %.3f um (2 (w + Wp + Sp))" $side_west]
lappend lines [format "S from the height         %.3f um (3h + n + b, b >= %.1f)" $side_height $band_min]
lappend lines [format "S from the south arm      %.3f um (c1 + 2 Wp + c2 + e)" $side_south]
lappend lines [format "S                         %.3f um (S/2 = %.3f, a multiple of 2.16)" $side $half]
lappend lines [format "notch                     x %.3f..%.3f, y %.3f..%.3f" $half $side $half $side]
lappend lines [format "L area                    %.1f um2" [expr {0.75 * $side * $side}]]
dict for {index inst} $partitions {
  set box [$inst getBBox]
  lappend lines [format "P%d %-22s %s at (%.3f, %.3f)" $index [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]]]
}
foreach sram [lsort -index 2 [lmap item [find_srams] {list [lindex $item 0] [lindex $item 1] [[lindex $item 2] getName] [lindex $item 2]}]] {
  lassign $sram index half_name name inst
  set box [$inst getBBox]
  lappend lines [format "%-25s %s at (%.3f, %.3f)" $name [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
set taps 0
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    incr taps
  }
}
lappend lines [format "rows                      %d (%d edge rows removed)" [llength [$block getRows]] $edge_rows]
lappend lines [format "taps                      %d" $taps]
lappend lines [format "pins                      %d" [llength [$block getBTerms]]]
lassign [check_macros] macro_count problems
lappend lines [format "hard macros               %d" $macro_count]
write_report 2_floorplan.txt [join [concat $lines $problems] "\n"]
if {[llength $problems]} {
  error "floorplan: [llength $problems] problems"
}

write_db [stage_path 2_floorplan.odb]
