// Sum of the eight phase errors

module cpr_error_sum (
  input  logic        clk,
  input  logic [9:0]  phase_error [8],
  output logic [12:0] error_sum
);

  logic signed [10:0] level1 [4];
  logic signed [11:0] level2 [2];
  logic signed [12:0] total;

  // Add in a balanced tree
  for (genvar pair = 0; pair < 4; pair++) begin : g_level1
    assign level1[pair] = 11'($signed(phase_error[2*pair])) + 11'($signed(phase_error[2*pair+1]));
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_level2
    assign level2[pair] = 12'(level1[2*pair]) + 12'(level1[2*pair+1]);
  end

  assign total = 13'(level2[0]) + 13'(level2[1]);

  // Register the sum (c4)
  // Errors of an invalid block arrive as zero.
  always_ff @(posedge clk) begin
    error_sum <= total;
  end

endmodule
