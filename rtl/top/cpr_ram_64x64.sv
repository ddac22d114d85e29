// Delay-line SRAM wrapper

module cpr_ram_64x64 (
  input  logic        clk,
  input  logic        write_en,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_en,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data
);

  // Drive every input straight from a flop beside the macro
  // The macro needs about 50 ps of hold at each input.
  fakeregfile_64x64 sram (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (write_en),
    .ren_in    (read_en),
    .waddr_in  (write_addr),
    .raddr_in  (read_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
