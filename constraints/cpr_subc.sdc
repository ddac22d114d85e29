# cpr_subc constraints

# Mode
# SIGNOFF_MODE selects func or shift (default func). The flow sets
# SDC_SCAN_FREE to leave scan_en and test_mode free, so that the shift paths
# get hold repair, and SDC_NO_DRIVER for the timing views.
set sdc_mode func
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
set sdc_scan_free [expr {[info exists ::env(SDC_SCAN_FREE)] && $::env(SDC_SCAN_FREE)}]
set sdc_no_driver [expr {[info exists ::env(SDC_NO_DRIVER)] && $::env(SDC_NO_DRIVER)}]

# Periods in ps, the unit of the kit's Liberty (loads in fF)
switch -- $sdc_mode {
  func    { set sdc_period 1000 }
  shift   { set sdc_period 10000 }
  default { error "SIGNOFF_MODE $sdc_mode: expected func or shift" }
}

# Clocks
create_clock -name core_clk -period $sdc_period [get_ports core_clk]
create_clock -name lane_clk -period $sdc_period [get_ports lane_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation, cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# scan_en and test_mode are static in each mode.
if {!$sdc_scan_free} {
  if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
  } else {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
  }
}

# Drivers and loads
if {!$sdc_no_driver} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets
# Derived in Greenfinch-CPR flow, section Port budgets.
# The top drives and captures every core port from its own flops, with a
# third of the period outside the partition. The fastest outside path is
# taken as none at all: the top's flops may be clocked ahead of the
# partition's mean, which ate the clock-to-output that a 25 ps budget
# counted on (flat hold +1.2 ps at FF, delay line to rotator input).
source /opt/signoff/sdc.tcl
set outside_max [expr {$sdc_period / 3}]
set outside_min 0
set core_outside [at_mean_arrival core_clk]
set lane_outside [at_mean_arrival lane_clk]

set core_inputs [get_ports {dl_rdata* dl_rvalid bci_* dsk_adj* dsk_apply cfg_*}]
set core_outputs [get_ports {out_data* out_valid dl_wdata* dl_wvalid bco_* dsk_mark sts_*}]
set_input_delay {*}$core_outside -max $outside_max $core_inputs
set_input_delay {*}$core_outside -min $outside_min $core_inputs
set_output_delay {*}$core_outside -max $outside_max $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Lane inputs, source-synchronous, against the lane clock pin
set lane_inputs [get_ports {lane_data* lane_valid lane_mark}]
set_input_delay -clock lane_clk -max 450 $lane_inputs
set_input_delay -clock lane_clk -min 80 $lane_inputs

# Scan chains: chain 0 on lane_clk, chains 1 to 4 on core_clk
set_input_delay {*}$lane_outside -max $outside_max [get_ports {scan_in[0]}]
set_input_delay {*}$lane_outside -min $outside_min [get_ports {scan_in[0]}]
set_output_delay {*}$lane_outside -max $outside_max [get_ports {scan_out[0]}]
set_output_delay {*}$lane_outside -min 0 [get_ports {scan_out[0]}]
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$core_outside -max $outside_max $core_scan_inputs
set_input_delay {*}$core_outside -min $outside_min $core_scan_inputs
set_output_delay {*}$core_outside -max $outside_max $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# Test controls left free reach every flop as core data
if {$sdc_scan_free} {
  set_input_delay {*}$core_outside -max $outside_max [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_outside -min $outside_min [get_ports {scan_en test_mode}]
}

# Lane to core crossings
# lane_clk and core_clk are asynchronous. Each crossing is bounded with its
# clock latencies ignored, and its hold check is removed, since the receiving
# side samples it without a phase relation.

# Gray write pointer into the first synchronizer stage: within 800 ps, so the
# code is settled before the second stage samples it
set_max_delay 800 -ignore_clock_latency \
  -from [get_cells {u_eb.write_gray_q*}] -to [get_pins {u_eb.u_write_sync.meta_q*/D}]
set_false_path -hold \
  -from [get_cells {u_eb.write_gray_q*}] -to [get_pins {u_eb.u_write_sync.meta_q*/D}]

# Buffer words read into the core flops: a word is read at least three lane
# cycles after it was written, so one core period bounds the read
set_max_delay 1000 -ignore_clock_latency \
  -from [get_cells {u_eb.storage_q*}] -to [get_clocks core_clk]
set_false_path -hold \
  -from [get_cells {u_eb.storage_q*}] -to [get_clocks core_clk]

# Reset, asserted asynchronously and released through a synchronizer in each
# domain (directly to the flops under test_mode)
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
