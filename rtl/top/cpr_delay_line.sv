// Symbol delay line

module cpr_delay_line (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [5:0]   delay,
  input  logic         restart,
  input  logic [111:0] wdata,
  input  logic         wvalid,
  output logic [111:0] rdata,
  output logic         rvalid
);

  localparam int unsigned FillMargin = 16;

  logic         line_on_q;
  logic [5:0]   write_addr_q;
  logic [5:0]   write_addr_d;
  logic [5:0]   read_addr_q;
  logic [111:0] write_data_q;
  logic         write_valid_q;
  logic         sram_clk;
  logic [63:0]  read_lo;
  logic [63:0]  read_hi;
  logic [111:0] rdata_q;
  logic         rvalid_q;
  logic [6:0]   fill_q;
  logic [6:0]   fill_limit;
  logic         fill_done;

  // Line on, beside the SRAMs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_on_q <= 1'b0;
    end else begin
      line_on_q <= enable;
    end
  end

  // Address counter
  assign write_addr_d = write_addr_q + {5'd0, line_on_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_addr_q <= '0;
    end else begin
      write_addr_q <= write_addr_d;
    end
  end

  // D is 1 to 63, so the read address never equals the write address.
  always_ff @(posedge clk) begin
    read_addr_q <= write_addr_d - delay;
  end

  // Write register
  always_ff @(posedge clk) begin
    write_data_q  <= wdata;
    write_valid_q <= wvalid;
  end

  // SRAM clock gate
  cpr_clock_gate u_sram_clock_gate (
    .clk       (clk),
    .enable    (line_on_q | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (sram_clk)
  );

  // SRAM pair
  cpr_ram_64x64 ram_lo (
    .clk        (sram_clk),
    .write_en   (line_on_q),
    .write_addr (write_addr_q),
    .write_data (write_data_q[63:0]),
    .read_en    (line_on_q),
    .read_addr  (read_addr_q),
    .read_data  (read_lo)
  );

  cpr_ram_64x64 ram_hi (
    .clk        (sram_clk),
    .write_en   (line_on_q),
    .write_addr (write_addr_q),
    .write_data ({15'd0, write_valid_q, write_data_q[111:64]}),
    .read_en    (line_on_q),
    .read_addr  (read_addr_q),
    .read_data  (read_hi)
  );

  // Fill counter
  assign fill_limit = {1'b0, delay} + 7'(FillMargin);
  assign fill_done  = fill_q >= fill_limit;

  always_ff @(posedge clk) begin
    if (!rst_n || !enable || restart) begin
      fill_q <= '0;
    end else if (line_on_q && !fill_done) begin
      fill_q <= fill_q + 7'd1;
    end
  end

  // Read register
  always_ff @(posedge clk) begin
    rdata_q <= {read_hi[47:0], read_lo};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid_q <= 1'b0;
    end else begin
      rvalid_q <= read_hi[48] & fill_done;
    end
  end

  assign rdata  = rdata_q;
  assign rvalid = rvalid_q;

endmodule
