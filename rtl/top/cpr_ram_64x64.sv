// Delay-line SRAM wrapper
//
// Function: one fakeregfile_64x64 macro (instance sram) written and read as
//   whole words, both ports on one clock. Every input must come straight from
//   a flip-flop beside the macro: the macro needs about 50 ps of hold.
// Latency: read_data holds the word at read_addr one clk edge after read_en.
// Clock domain: clk, the delay line's gated core_clk.

module cpr_ram_64x64 (
  input  logic        clk,
  input  logic        write_en,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_en,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data
);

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
