# Bad case of the scan flush: the chain link into u_deskew.out_valid_reg is
# cut, its scan input tied low. Applied by sed to a netlist that
# write_verilog wrote.
/\\u_deskew\.out_valid_reg /,/;/ s/\.SI([^)]*)/.SI(1'b0)/
