// Gray crossing bad case: skewed pointer
module skewed_pointer (
  input        lane_clk,
  input        core_clk,
  input  [3:0] next_code,
  output [3:0] first_stage
);
  wire [3:0] code_n;
  wire [3:0] code;
  wire [12:0] delayed;

  DFFHQNx1_ASAP7_75t_L \u_eb.write_gray_q[0]_reg  (.CLK(lane_clk), .D(next_code[0]), .QN(code_n[0]));
  DFFHQNx1_ASAP7_75t_L \u_eb.write_gray_q[1]_reg  (.CLK(lane_clk), .D(next_code[1]), .QN(code_n[1]));
  DFFHQNx1_ASAP7_75t_L \u_eb.write_gray_q[2]_reg  (.CLK(lane_clk), .D(next_code[2]), .QN(code_n[2]));
  DFFHQNx1_ASAP7_75t_L \u_eb.write_gray_q[3]_reg  (.CLK(lane_clk), .D(next_code[3]), .QN(code_n[3]));
  INVx1_ASAP7_75t_R inverter_0 (.A(code_n[0]), .Y(code[0]));
  INVx1_ASAP7_75t_R inverter_1 (.A(code_n[1]), .Y(code[1]));
  INVx1_ASAP7_75t_R inverter_2 (.A(code_n[2]), .Y(delayed[0]));
  INVx1_ASAP7_75t_R inverter_3 (.A(code_n[3]), .Y(code[3]));
  // Bit 2 delayed by 12 buffers
  BUFx2_ASAP7_75t_R buffer_0 (.A(delayed[0]), .Y(delayed[1]));
  BUFx2_ASAP7_75t_R buffer_1 (.A(delayed[1]), .Y(delayed[2]));
  BUFx2_ASAP7_75t_R buffer_2 (.A(delayed[2]), .Y(delayed[3]));
  BUFx2_ASAP7_75t_R buffer_3 (.A(delayed[3]), .Y(delayed[4]));
  BUFx2_ASAP7_75t_R buffer_4 (.A(delayed[4]), .Y(delayed[5]));
  BUFx2_ASAP7_75t_R buffer_5 (.A(delayed[5]), .Y(delayed[6]));
  BUFx2_ASAP7_75t_R buffer_6 (.A(delayed[6]), .Y(delayed[7]));
  BUFx2_ASAP7_75t_R buffer_7 (.A(delayed[7]), .Y(delayed[8]));
  BUFx2_ASAP7_75t_R buffer_8 (.A(delayed[8]), .Y(delayed[9]));
  BUFx2_ASAP7_75t_R buffer_9 (.A(delayed[9]), .Y(delayed[10]));
  BUFx2_ASAP7_75t_R buffer_10 (.A(delayed[10]), .Y(delayed[11]));
  BUFx2_ASAP7_75t_R buffer_11 (.A(delayed[11]), .Y(delayed[12]));
  assign code[2] = delayed[12];
  DFFHQNx1_ASAP7_75t_L \u_eb.u_write_sync.meta_q[0]_reg  (.CLK(core_clk), .D(code[0]), .QN(first_stage[0]));
  DFFHQNx1_ASAP7_75t_L \u_eb.u_write_sync.meta_q[1]_reg  (.CLK(core_clk), .D(code[1]), .QN(first_stage[1]));
  DFFHQNx1_ASAP7_75t_L \u_eb.u_write_sync.meta_q[2]_reg  (.CLK(core_clk), .D(code[2]), .QN(first_stage[2]));
  DFFHQNx1_ASAP7_75t_L \u_eb.u_write_sync.meta_q[3]_reg  (.CLK(core_clk), .D(code[3]), .QN(first_stage[3]));
endmodule
