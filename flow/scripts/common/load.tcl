# Design loading shared by the OpenROAD stages

set_thread_count $::env(THREADS)

# The kit's Liberty has timing groups on output pins, which OpenSTA reports
# once per cell and ignores
suppress_message STA 1212

proc read_kit_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
}

proc read_corner_libs {corner} {
  foreach lib $::env(LIBS_$corner) {
    read_liberty $lib
  }
}

# Read the partition's SDC
# mode: func or shift, as signoff sets SIGNOFF_MODE. scan_free leaves scan_en
# and test_mode without case analysis, so that repair sees the shift paths.
# no_driver drops set_driving_cell, for the timing views.
proc read_constraints {{mode func} {scan_free 1} {no_driver 0}} {
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SDC_SCAN_FREE) $scan_free
  set ::env(SDC_NO_DRIVER) $no_driver
  read_sdc $::env(SDC_FILE)
}

# Kit RC, with clock wires at M5's resistance in place of the platform's
# 51 ohm/um estimate (the tree is built on M5 and above)
proc set_kit_rc {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc apply_dont_use {} {
  foreach pattern $::env(DONT_USE) {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

# The database holds the LEF views; Liberty is read anew
proc load_stage {odb corner} {
  read_db $odb
  read_corner_libs $corner
}

proc stage_path {name} {
  return [file join $::env(OUT_DIR) $name]
}

proc report_path {name} {
  file mkdir $::env(REPORT_DIR)
  return [file join $::env(REPORT_DIR) $name]
}

# Write text to a report and to the log
proc write_report {name text} {
  set handle [open [report_path $name] w]
  puts $handle $text
  close $handle
  puts $text
}

# Text that a report command prints, as a string
proc capture_output {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}
