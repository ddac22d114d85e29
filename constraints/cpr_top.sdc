# cpr_top constraints

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "cpr_top.sdc: unknown mode $mode"
}
# Only the flow sets SDC_SCAN_FREE, to leave scan_en and test_mode free so
# that repair sees the shift paths, and SDC_NO_DRIVER, for timing views.
set scan_free [expr {[info exists ::env(SDC_SCAN_FREE)] && $::env(SDC_SCAN_FREE)}]
set no_driver [expr {[info exists ::env(SDC_NO_DRIVER)] && $::env(SDC_NO_DRIVER)}]

# Periods
# In ps, the unit of the kit's Liberty (loads in fF)
if {$mode eq "func"} {
  set core_period 1000
  set axi_period  2000
} else {
  set core_period 10000
  set axi_period  10000
}

# Clocks
# axi_clk and core_clk come from one source with rising edges aligned at 0:
# the crossings between them are timed as ordinary single-cycle paths.
set lane_clocks {lane_clk0 lane_clk1 lane_clk2 lane_clk3}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
foreach clock $lane_clocks {
  create_clock -name $clock -period $core_period [get_ports $clock]
}

set_clock_uncertainty -setup 30 [get_clocks [concat core_clk $lane_clocks]]
set_clock_uncertainty -hold 8 [get_clocks [concat core_clk $lane_clocks]]
set_clock_uncertainty -setup 60 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Held static in each mode: 0 in function, 1 in scan shift.
if {$mode eq "func"} {
  set test_value 0
} else {
  set test_value 1
}
if {!$scan_free} {
  # scan_en selects the flops' scan input and opens the clock gates; static per mode.
  set_case_analysis $test_value [get_ports scan_en]
  # test_mode routes rst_n past the reset synchronizers; static per mode.
  set_case_analysis $test_value [get_ports test_mode]
}

# On-chip variation
# 5% on cells and nets; 10% on the SRAMs, which have a typical view only.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Drivers and loads
if {!$no_driver} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets
# From Greenfinch-CPR specification, section Clocks, reset and test, and its
# sign-off limits for this level; the scan ports' budgets are this file's own.
source /opt/signoff/sdc.tcl

# Lanes: source-synchronous, 80 ps to 450 ps after the lane clock at its pin;
# in scan shift the tester drives them, from the mean clock arrival
foreach k {0 1 2 3} {
  set lane_inputs [get_ports [list lane${k}_data* lane${k}_valid lane${k}_mark]]
  if {$mode eq "func"} {
    set lane_outside [list -clock lane_clk$k]
  } else {
    set lane_outside [at_mean_arrival lane_clk$k]
  }
  set_input_delay {*}$lane_outside -max 450 $lane_inputs
  set_input_delay {*}$lane_outside -min 80 $lane_inputs
}

# Corrected symbols: 400 ps to core_clk
set core_outside [at_mean_arrival core_clk]
set symbol_outputs [get_ports {out0_* out1_* out2_* out3_*}]
set_output_delay {*}$core_outside -max 400 $symbol_outputs
set_output_delay {*}$core_outside -min 0 $symbol_outputs

# AXI4-Lite: 1.0 ns in and out, to axi_clk
set axi_outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_outside -max 1000 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 1000 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Scan ports, against the clock of each chain
# Chains 0 to 19 are the partitions' (chain 5k on lane_clk<k>, 5k+1 to 5k+4 on
# core_clk), 20 and 21 the top's core_clk chains, 22 its axi_clk chain. The
# tester's budget is 40% of the chain clock's period each way, with no hold
# margin taken.
set scan_outside(core_clk) $core_outside
set scan_outside(axi_clk) $axi_outside
foreach clock $lane_clocks {
  set scan_outside($clock) [at_mean_arrival $clock]
}
for {set chain 0} {$chain < 23} {incr chain} {
  if {$chain == 22} {
    set chain_clock axi_clk
  } elseif {$chain < 20 && $chain % 5 == 0} {
    set chain_clock lane_clk[expr {$chain / 5}]
  } else {
    set chain_clock core_clk
  }
  set scan_budget [expr {0.4 * [get_property [get_clocks $chain_clock] period]}]
  set scan_in_port [get_ports "scan_in\[$chain\]"]
  set scan_out_port [get_ports "scan_out\[$chain\]"]
  set_input_delay {*}$scan_outside($chain_clock) -max $scan_budget $scan_in_port
  set_input_delay {*}$scan_outside($chain_clock) -min 0 $scan_in_port
  set_output_delay {*}$scan_outside($chain_clock) -max $scan_budget $scan_out_port
  set_output_delay {*}$scan_outside($chain_clock) -min 0 $scan_out_port
}

# Test controls left free reach the flops as core data
if {$scan_free} {
  set_input_delay {*}$core_outside -max 400 [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]
}

# Reset
# rst_n is asserted asynchronously and released through a two-flop
# synchronizer in each domain (and in each partition); its paths are bounded
# to one core period so that the release reaches every first stage together.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
# No hold check: the release is resampled by the synchronizers.
set_false_path -hold -from [get_ports rst_n]
