# Log check of the cpr_subc flow for CI

# Run with tclsh.
set log_dir $::env(LOG_DIR)
set report_dir $::env(REPORT_DIR)
set logs {1_synth 2_floorplan 3_pdn 4_scan 5_1_global_place ci_func ci_shift ci_flow}

# Lines that fail a log
# An SDC query that matches nothing, any tool error, an unconnected pin or
# supply, and Yosys warnings.
set failing {
  {not found}
  {\[ERROR }
  {^ERROR}
  {^Error}
  {[Uu]nconnected}
  {^Warning: }
  {\[WARNING STA-}
  {\[WARNING ORD-}
  {\[WARNING ODB-}
  {\[WARNING PDN-}
  {\[WARNING PSM-}
}

# Lines known to be harmless
# ABC skips the kit's full and half adders, which have two outputs; the
# multipliers are mapped to gates instead.
set allowed {
  {ABC: Warning: Detected \d+ multi-output cells}
}

set problems {}
foreach name $logs {
  set path [file join $log_dir $name.log]
  if {![file exists $path]} {
    lappend problems "$name: no log"
    continue
  }
  set handle [open $path r]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    set hit 0
    foreach pattern $failing {
      if {[regexp -- $pattern $line]} {
        set hit 1
        break
      }
    }
    if {!$hit} continue
    foreach pattern $allowed {
      if {[regexp -- $pattern $line]} {
        set hit 0
        break
      }
    }
    if {$hit} {
      lappend problems "$name.log:$number: [string trim $line]"
    }
  }
  close $handle
}

set lines [list "CI checks, cpr_subc" ""]
foreach mode {func shift flow} {
  set path [file join $report_dir ci_$mode.txt]
  if {![file exists $path]} {
    lappend problems "mode $mode: no report"
    continue
  }
  set handle [open $path r]
  lappend lines [read -nonewline $handle] ""
  close $handle
}
lappend lines "log problems: [llength $problems]"
foreach problem [lrange $problems 0 199] {
  lappend lines "  $problem"
}
set handle [open [file join $report_dir ci_checks.txt] w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
if {[llength $problems]} {
  exit 1
}
