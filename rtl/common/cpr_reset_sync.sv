// Reset synchronizer

module cpr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic meta_q;
  logic sync_q;

  // Assert at once, release after two edges of clk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // Let the reset pin control reset directly under scan
  assign rst_n_sync = test_mode ? rst_n : sync_q;

endmodule
