// 16QAM slicer and phase detector

module cpr_slicer_pd (
  input  logic        clk,
  input  logic [13:0] symbol,
  input  logic        valid,
  output logic [9:0]  phase_error
);

  logic signed [6:0] value_i;
  logic signed [6:0] value_q;
  logic signed [2:0] decision_i;
  logic signed [2:0] decision_q;
  logic signed [9:0] error;

  // Decide one component into -3, -1, 1 or 3
  function automatic logic signed [2:0] slice(input logic signed [6:0] value);
    if (value < -7'sd16) begin
      return -3'sd3;
    end else if (value < 7'sd0) begin
      return -3'sd1;
    end else if (value < 7'sd16) begin
      return 3'sd1;
    end else begin
      return 3'sd3;
    end
  endfunction

  assign value_i = symbol[6:0];
  assign value_q = symbol[13:7];

  assign decision_i = slice(value_i);
  assign decision_q = slice(value_q);

  // Form the error from the decided point
  assign error = (value_q * decision_i) - (value_i * decision_q);

  // Register the error of a valid block, else zero (c3)
  always_ff @(posedge clk) begin
    phase_error <= valid ? error : '0;
  end

endmodule
