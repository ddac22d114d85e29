# Constraints of the Gray crossing bad cases
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name lane_clk -period 1000 [get_ports lane_clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_input_delay -clock lane_clk 0 [get_ports next_code*]
set_output_delay -clock core_clk 0 [get_ports first_stage*]
# The crossing's bound, in ps
set_max_delay 800 -ignore_clock_latency \
  -from [get_cells {u_eb.write_gray_q*}] -to [get_pins {u_eb.u_write_sync.meta_q*/D}]
set_false_path -hold \
  -from [get_cells {u_eb.write_gray_q*}] -to [get_pins {u_eb.u_write_sync.meta_q*/D}]
