# Bad case of the scan flush: a plain flop u_loop.stray_q_reg, outside every
# reset synchronizer and every chain, added before the end of the module.
# Applied by sed to the committed netlist small_subc.v.
/^endmodule/ i\
 DFFHQNx1_ASAP7_75t_R \\u_loop.stray_q_reg  (.CLK(core_clk),\
    .QN(stray_qn),\
    .D(rst_n));
