// Complex rotator of one instant and polarization

module cpr_rotator (
  input  logic        clk,
  input  logic [7:0]  table_cos,
  input  logic [7:0]  table_sin,
  input  logic [13:0] symbol_in,
  output logic [13:0] symbol_out
);

  logic signed [7:0]  cos_c8_q;
  logic signed [7:0]  sin_c8_q;
  logic signed [7:0]  cos_c0_q;
  logic signed [7:0]  sin_c0_q;
  logic signed [6:0]  in_i_c0_q;
  logic signed [6:0]  in_q_c0_q;

  logic signed [14:0] product_ic_q;
  logic signed [14:0] product_qs_q;
  logic signed [14:0] product_qc_q;
  logic signed [14:0] product_is_q;

  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [6:0]  out_i_q;
  logic signed [6:0]  out_q_q;

  // Round half up, then clip to seven bits
  function automatic logic [6:0] round_saturate(input logic [16:0] value);
    logic [9:0] shifted;
    shifted = 10'(($signed(value) + 17'sd64) >>> 7);
    if (shifted[9:6] == 4'b0000 || shifted[9:6] == 4'b1111) begin
      return shifted[6:0];
    end else begin
      return shifted[9] ? 7'h40 : 7'h3f;
    end
  endfunction

  // Keep a local copy of the table outputs (c8)
  always_ff @(posedge clk) begin
    cos_c8_q <= table_cos;
    sin_c8_q <= table_sin;
  end

  // Load the symbol with its cos and sin (c0)
  always_ff @(posedge clk) begin
    cos_c0_q  <= cos_c8_q;
    sin_c0_q  <= sin_c8_q;
    in_i_c0_q <= symbol_in[6:0];
    in_q_c0_q <= symbol_in[13:7];
  end

  // Multiply (c1)
  always_ff @(posedge clk) begin
    product_ic_q <= in_i_c0_q * cos_c0_q;
    product_qs_q <= in_q_c0_q * sin_c0_q;
    product_qc_q <= in_q_c0_q * cos_c0_q;
    product_is_q <= in_i_c0_q * sin_c0_q;
  end

  // Add, round and saturate (c2)
  assign sum_i = 17'(product_ic_q) + 17'(product_qs_q);
  assign sum_q = 17'(product_qc_q) - 17'(product_is_q);

  always_ff @(posedge clk) begin
    out_i_q <= round_saturate(sum_i);
    out_q_q <= round_saturate(sum_q);
  end

  assign symbol_out = {out_q_q, out_i_q};

endmodule
