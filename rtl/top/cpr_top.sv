// Greenfinch-CPR top

module cpr_top (
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         lane_clk0,
  input  logic         lane_clk1,
  input  logic         lane_clk2,
  input  logic         lane_clk3,
  input  logic         rst_n,

  input  logic [111:0] lane0_data,
  input  logic         lane0_valid,
  input  logic         lane0_mark,
  input  logic [111:0] lane1_data,
  input  logic         lane1_valid,
  input  logic         lane1_mark,
  input  logic [111:0] lane2_data,
  input  logic         lane2_valid,
  input  logic         lane2_mark,
  input  logic [111:0] lane3_data,
  input  logic         lane3_valid,
  input  logic         lane3_mark,

  output logic [111:0] out0_data,
  output logic         out0_valid,
  output logic [111:0] out1_data,
  output logic         out1_valid,
  output logic [111:0] out2_data,
  output logic         out2_valid,
  output logic [111:0] out3_data,
  output logic         out3_valid,

  input  logic [11:0]  s_axi_awaddr,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_awvalid,
  input  logic         s_axi_wvalid,
  input  logic         s_axi_bready,
  input  logic         s_axi_arvalid,
  input  logic         s_axi_rready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_awready,
  output logic         s_axi_wready,
  output logic         s_axi_bvalid,
  output logic         s_axi_arready,
  output logic         s_axi_rvalid,
  output logic [1:0]   s_axi_bresp,
  output logic [1:0]   s_axi_rresp,
  output logic [31:0]  s_axi_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [22:0]  scan_in,
  output logic [22:0]  scan_out
);

  // Hardened partitions are built at their default depth, never overridden
  localparam int unsigned EbDepth = 8;

  logic                core_rst_n;
  logic                axi_rst_n;

  logic [3:0]          cfg_master;
  logic [3:0]          cfg_line_en;
  logic [3:0]          cfg_kp;
  logic [3:0]          cfg_ki;
  logic [3:0]          cfg_kr;
  logic [3:0][5:0]     cfg_delay;
  logic [3:0][7:0]     cfg_walk;
  logic [3:0][7:0]     cfg_delay_step;
  logic [3:0]          cfg_restart;
  logic                cfg_applied;
  logic                realign;

  logic [3:0][111:0]   lane_data;
  logic [3:0]          lane_valid;
  logic [3:0]          lane_mark;
  logic [3:0]          lane_clk;
  logic [3:0][111:0]   sc_out_data;
  logic [3:0]          sc_out_valid;
  logic [3:0][111:0]   dl_wdata;
  logic [3:0]          dl_wvalid;
  logic [3:0][111:0]   dl_rdata;
  logic [3:0]          dl_rvalid;
  logic [3:0][15:0]    bco_phase;
  logic [3:0][19:0]    bco_freq;
  logic [3:0][15:0]    bci_phase;
  logic [3:0][19:0]    bci_freq;
  logic [3:0]          bci_load;
  logic [3:0][15:0]    bci_adj;
  logic [3:0]          dsk_mark;
  logic [3:0][3:0]     dsk_adj;
  logic [3:0]          dsk_apply;
  logic                dsk_done;
  logic                dsk_err;
  logic [3:0]          sts_eb_err;
  logic [3:0]          sts_eb_run;
  logic [3:0]          sts_lock;

  logic [3:0][111:0]   out_data_q;
  logic [3:0]          out_valid_q;

  // Reset synchronizers
  cpr_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  cpr_reset_sync u_axi_reset_sync (
    .clk        (axi_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (axi_rst_n)
  );

  // Lane inputs
  assign lane_clk   = {lane_clk3, lane_clk2, lane_clk1, lane_clk0};
  assign lane_data  = {lane3_data, lane2_data, lane1_data, lane0_data};
  assign lane_valid = {lane3_valid, lane2_valid, lane1_valid, lane0_valid};
  assign lane_mark  = {lane3_mark, lane2_mark, lane1_mark, lane0_mark};

  // Partitions
  cpr_subc u_sc0 (
    .core_clk   (core_clk),
    .lane_clk   (lane_clk[0]),
    .rst_n      (rst_n),
    .lane_data  (lane_data[0]),
    .lane_valid (lane_valid[0]),
    .lane_mark  (lane_mark[0]),
    .out_data   (sc_out_data[0]),
    .out_valid  (sc_out_valid[0]),
    .dl_wdata   (dl_wdata[0]),
    .dl_wvalid  (dl_wvalid[0]),
    .dl_rdata   (dl_rdata[0]),
    .dl_rvalid  (dl_rvalid[0]),
    .bco_phase  (bco_phase[0]),
    .bco_freq   (bco_freq[0]),
    .bci_phase  (bci_phase[0]),
    .bci_freq   (bci_freq[0]),
    .bci_load   (bci_load[0]),
    .bci_adj    (bci_adj[0]),
    .dsk_mark   (dsk_mark[0]),
    .dsk_adj    (dsk_adj[0]),
    .dsk_apply  (dsk_apply[0]),
    .cfg_master (cfg_master[0]),
    .cfg_kp     (cfg_kp),
    .cfg_ki     (cfg_ki),
    .cfg_kr     (cfg_kr),
    .sts_eb_err (sts_eb_err[0]),
    .sts_eb_run (sts_eb_run[0]),
    .sts_lock   (sts_lock[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[4:0]),
    .scan_out   (scan_out[4:0])
  );

  cpr_subc u_sc1 (
    .core_clk   (core_clk),
    .lane_clk   (lane_clk[1]),
    .rst_n      (rst_n),
    .lane_data  (lane_data[1]),
    .lane_valid (lane_valid[1]),
    .lane_mark  (lane_mark[1]),
    .out_data   (sc_out_data[1]),
    .out_valid  (sc_out_valid[1]),
    .dl_wdata   (dl_wdata[1]),
    .dl_wvalid  (dl_wvalid[1]),
    .dl_rdata   (dl_rdata[1]),
    .dl_rvalid  (dl_rvalid[1]),
    .bco_phase  (bco_phase[1]),
    .bco_freq   (bco_freq[1]),
    .bci_phase  (bci_phase[1]),
    .bci_freq   (bci_freq[1]),
    .bci_load   (bci_load[1]),
    .bci_adj    (bci_adj[1]),
    .dsk_mark   (dsk_mark[1]),
    .dsk_adj    (dsk_adj[1]),
    .dsk_apply  (dsk_apply[1]),
    .cfg_master (cfg_master[1]),
    .cfg_kp     (cfg_kp),
    .cfg_ki     (cfg_ki),
    .cfg_kr     (cfg_kr),
    .sts_eb_err (sts_eb_err[1]),
    .sts_eb_run (sts_eb_run[1]),
    .sts_lock   (sts_lock[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[9:5]),
    .scan_out   (scan_out[9:5])
  );

  cpr_subc u_sc2 (
    .core_clk   (core_clk),
    .lane_clk   (lane_clk[2]),
    .rst_n      (rst_n),
    .lane_data  (lane_data[2]),
    .lane_valid (lane_valid[2]),
    .lane_mark  (lane_mark[2]),
    .out_data   (sc_out_data[2]),
    .out_valid  (sc_out_valid[2]),
    .dl_wdata   (dl_wdata[2]),
    .dl_wvalid  (dl_wvalid[2]),
    .dl_rdata   (dl_rdata[2]),
    .dl_rvalid  (dl_rvalid[2]),
    .bco_phase  (bco_phase[2]),
    .bco_freq   (bco_freq[2]),
    .bci_phase  (bci_phase[2]),
    .bci_freq   (bci_freq[2]),
    .bci_load   (bci_load[2]),
    .bci_adj    (bci_adj[2]),
    .dsk_mark   (dsk_mark[2]),
    .dsk_adj    (dsk_adj[2]),
    .dsk_apply  (dsk_apply[2]),
    .cfg_master (cfg_master[2]),
    .cfg_kp     (cfg_kp),
    .cfg_ki     (cfg_ki),
    .cfg_kr     (cfg_kr),
    .sts_eb_err (sts_eb_err[2]),
    .sts_eb_run (sts_eb_run[2]),
    .sts_lock   (sts_lock[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[14:10]),
    .scan_out   (scan_out[14:10])
  );

  cpr_subc u_sc3 (
    .core_clk   (core_clk),
    .lane_clk   (lane_clk[3]),
    .rst_n      (rst_n),
    .lane_data  (lane_data[3]),
    .lane_valid (lane_valid[3]),
    .lane_mark  (lane_mark[3]),
    .out_data   (sc_out_data[3]),
    .out_valid  (sc_out_valid[3]),
    .dl_wdata   (dl_wdata[3]),
    .dl_wvalid  (dl_wvalid[3]),
    .dl_rdata   (dl_rdata[3]),
    .dl_rvalid  (dl_rvalid[3]),
    .bco_phase  (bco_phase[3]),
    .bco_freq   (bco_freq[3]),
    .bci_phase  (bci_phase[3]),
    .bci_freq   (bci_freq[3]),
    .bci_load   (bci_load[3]),
    .bci_adj    (bci_adj[3]),
    .dsk_mark   (dsk_mark[3]),
    .dsk_adj    (dsk_adj[3]),
    .dsk_apply  (dsk_apply[3]),
    .cfg_master (cfg_master[3]),
    .cfg_kp     (cfg_kp),
    .cfg_ki     (cfg_ki),
    .cfg_kr     (cfg_kr),
    .sts_eb_err (sts_eb_err[3]),
    .sts_eb_run (sts_eb_run[3]),
    .sts_lock   (sts_lock[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[19:15]),
    .scan_out   (scan_out[19:15])
  );

  // Delay lines
  cpr_delay_line u_dl0 (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (cfg_line_en[0]),
    .delay   (cfg_delay[0]),
    .restart (cfg_restart[0]),
    .wdata   (dl_wdata[0]),
    .wvalid  (dl_wvalid[0]),
    .rdata   (dl_rdata[0]),
    .rvalid  (dl_rvalid[0])
  );

  cpr_delay_line u_dl1 (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (cfg_line_en[1]),
    .delay   (cfg_delay[1]),
    .restart (cfg_restart[1]),
    .wdata   (dl_wdata[1]),
    .wvalid  (dl_wvalid[1]),
    .rdata   (dl_rdata[1]),
    .rvalid  (dl_rvalid[1])
  );

  cpr_delay_line u_dl2 (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (cfg_line_en[2]),
    .delay   (cfg_delay[2]),
    .restart (cfg_restart[2]),
    .wdata   (dl_wdata[2]),
    .wvalid  (dl_wvalid[2]),
    .rdata   (dl_rdata[2]),
    .rvalid  (dl_rvalid[2])
  );

  cpr_delay_line u_dl3 (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (cfg_line_en[3]),
    .delay   (cfg_delay[3]),
    .restart (cfg_restart[3]),
    .wdata   (dl_wdata[3]),
    .wvalid  (dl_wvalid[3]),
    .rdata   (dl_rdata[3]),
    .rvalid  (dl_rvalid[3])
  );

  // Broadcast
  cpr_bcast u_bc (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .master     (cfg_master),
    .walk       (cfg_walk),
    .delay_step (cfg_delay_step),
    .applied    (cfg_applied),
    .bco_phase  (bco_phase),
    .bco_freq   (bco_freq),
    .bci_phase  (bci_phase),
    .bci_freq   (bci_freq),
    .bci_load   (bci_load),
    .bci_adj    (bci_adj)
  );

  // Deskew coordinator
  cpr_deskew_ctrl #(
    .EbDepth (EbDepth)
  ) u_dsk (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .lane_en (cfg_line_en),
    .mark    (dsk_mark),
    .realign (realign),
    .adj     (dsk_adj),
    .apply   (dsk_apply),
    .done    (dsk_done),
    .error   (dsk_err)
  );

  // Register file
  cpr_regs u_regs (
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .cfg_master     (cfg_master),
    .cfg_line_en    (cfg_line_en),
    .cfg_kp         (cfg_kp),
    .cfg_ki         (cfg_ki),
    .cfg_kr         (cfg_kr),
    .cfg_delay      (cfg_delay),
    .cfg_walk       (cfg_walk),
    .cfg_delay_step (cfg_delay_step),
    .cfg_restart    (cfg_restart),
    .cfg_applied    (cfg_applied),
    .realign        (realign),
    .sts_eb_err     (sts_eb_err),
    .sts_eb_run     (sts_eb_run),
    .sts_lock       (sts_lock),
    .dsk_done       (dsk_done),
    .dsk_err        (dsk_err),
    .dsk_delay      (dsk_adj)
  );

  // Output registers
  always_ff @(posedge core_clk) begin
    out_data_q <= sc_out_data;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_valid_q <= '0;
    end else begin
      out_valid_q <= sc_out_valid;
    end
  end

  assign out0_data  = out_data_q[0];
  assign out1_data  = out_data_q[1];
  assign out2_data  = out_data_q[2];
  assign out3_data  = out_data_q[3];
  assign out0_valid = out_valid_q[0];
  assign out1_valid = out_valid_q[1];
  assign out2_valid = out_valid_q[2];
  assign out3_valid = out_valid_q[3];

  // Top scan chains 20 to 22 are stitched by the flow.
  assign scan_out[22:20] = '0;

endmodule
