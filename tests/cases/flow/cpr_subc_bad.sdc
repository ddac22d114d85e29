# Bad constraints of cpr_subc for the CI check

# lane_clk is never created, so the lane flops are unconstrained endpoints
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_input_delay -clock core_clk 333 [all_inputs -no_clocks]
set_output_delay -clock core_clk 333 [all_outputs]
# The false path names a register that does not exist
set_false_path -hold -from [get_cells {u_eb.no_such_register*}]
