// Cosine and sine of one instant

module cpr_trig (
  input  logic       clk,
  input  logic [9:0] phase,
  output logic [7:0] table_cos,
  output logic [7:0] table_sin
);

  import cpr_trig_pkg::*;

  logic [8:0] index;

  // Round the phase to the nearest of 512 table steps
  assign index = phase[9:1] + 9'(phase[0]);

  // Look up (c7)
  always_ff @(posedge clk) begin
    table_cos <= cos_entry(index);
    table_sin <= sin_entry(index);
  end

endmodule
