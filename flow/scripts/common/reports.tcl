# Reports shared by the placement stages

# Worst slack and total negative slack of the setup checks that a clock
# captures
proc clock_setup_summary {clock} {
  set text [capture_output {
    report_checks -path_delay max -path_group $clock -group_path_count 1000000 \
      -endpoint_path_count 1 -format end -digits 1
  }]
  set worst ""
  set total 0.0
  set failing 0
  foreach line [split $text "\n"] {
    if {![regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst $total $failing]
}

proc timing_summary {clocks} {
  set lines [list [format "%-10s %10s %12s %10s" clock "WNS ps" "TNS ps" failing]]
  foreach clock $clocks {
    lassign [clock_setup_summary $clock] worst total failing
    if {$worst eq ""} {
      set worst "none"
    }
    lappend lines [format "%-10s %10s %12.1f %10d" $clock $worst $total $failing]
  }
  return $lines
}

# Worst setup path of each class of the partition's datapath
# Register to register, by the registers that end the path; the ports have
# classes of their own.
set ::path_classes {
  rotator      {g_lane*.u_rot.product* g_lane*.u_rot.out_*}
  slicer_sum   {g_lane*.u_spd.* u_sum.*}
  loop         {u_loop.theta* u_loop.f_q* u_loop.r_q* u_loop.p_q* u_loop.fu_q*}
  table        {g_instant*.u_trig.*}
  table_fanout {g_lane*.u_rot.cos_c8* g_lane*.u_rot.sin_c8*}
  buffer       {u_eb.*}
  deskew       {u_deskew.*}
  inputs       {}
  outputs      {}
}

proc class_path {class} {
  set patterns [dict get $::path_classes $class]
  switch $class {
    inputs {
      set ports {}
      foreach port [all_inputs -no_clocks] {
        if {[get_name $port] ni {scan_en test_mode rst_n}} {
          lappend ports $port
        }
      }
      set options [list -from $ports -to [all_registers]]
    }
    outputs {
      set options [list -from [all_registers] -to [all_outputs]]
    }
    default {
      set targets [get_cells -quiet $patterns]
      if {![llength $targets]} {
        return {}
      }
      set options [list -from [all_registers] -to $targets]
    }
  }
  return [lindex [find_timing_paths -path_delay max {*}$options -group_path_count 1] 0]
}

proc class_summary {} {
  set lines [list [format "%-14s %10s  %s" class "slack ps" "start -> end"]]
  foreach class [dict keys $::path_classes] {
    set path [class_path $class]
    if {$path eq ""} {
      lappend lines [format "%-14s %10s" $class none]
      continue
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    lappend lines [format "%-14s %10.1f  %s -> %s" $class \
      [sta::time_sta_ui [$path slack]] $start $end]
  }
  return $lines
}

proc class_paths {} {
  set text ""
  foreach class [dict keys $::path_classes] {
    set path [class_path $class]
    if {$path eq ""} continue
    append text "==== $class\n"
    append text [capture_output {
      report_checks -path_delay max -from [get_property $path startpoint] \
        -to [get_property $path endpoint] -fields {fanout capacitance slew} -digits 1
    }]
  }
  return $text
}

# Cells, threshold voltages and utilization of the block
proc block_cells {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend masters [[$inst getMaster] getName]
  }
  return [count_cells $masters]
}

proc utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy])}]
  return [list [expr {$area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}] \
    [expr {100.0 * $area / $core_area}]]
}
