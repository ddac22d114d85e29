// Two-flop synchronizer

module cpr_sync2 #(
  parameter int unsigned Width = 1
) (
  input  logic             clk,
  input  logic [Width-1:0] d,
  output logic [Width-1:0] q
);

  logic [Width-1:0] meta_q;
  logic [Width-1:0] sync_q;

  // Resample in the destination domain
  // No reset, so that nothing stands between the source flop and the first stage.
  always_ff @(posedge clk) begin
    meta_q <= d;
    sync_q <= meta_q;
  end

  assign q = sync_q;

endmodule
