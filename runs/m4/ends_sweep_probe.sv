// Buffer and marker probe of the gate bench

`timescale 1ns/1ps

module ends_sweep_probe;

  logic [3:0] running;
  logic [3:0] error;
  logic [3:0] marker;
  logic [3:0] lane_marker;
  logic [3:0] lane_valid;
  logic [3:0] write_valid;
  int         cycle = 0;

  // Sample beside the bench's own checks
  always @(posedge cpr_top_gate_tb.core_ref) begin
    #0.79;
    cycle++;
    running = {cpr_top_gate_tb.dut.u_sc3.sts_eb_run, cpr_top_gate_tb.dut.u_sc2.sts_eb_run,
               cpr_top_gate_tb.dut.u_sc1.sts_eb_run, cpr_top_gate_tb.dut.u_sc0.sts_eb_run};
    error = {cpr_top_gate_tb.dut.u_sc3.sts_eb_err, cpr_top_gate_tb.dut.u_sc2.sts_eb_err,
             cpr_top_gate_tb.dut.u_sc1.sts_eb_err, cpr_top_gate_tb.dut.u_sc0.sts_eb_err};
    marker = {cpr_top_gate_tb.dut.u_sc3.dsk_mark, cpr_top_gate_tb.dut.u_sc2.dsk_mark,
              cpr_top_gate_tb.dut.u_sc1.dsk_mark, cpr_top_gate_tb.dut.u_sc0.dsk_mark};
    lane_marker = {cpr_top_gate_tb.dut.u_sc3.lane_mark, cpr_top_gate_tb.dut.u_sc2.lane_mark,
                   cpr_top_gate_tb.dut.u_sc1.lane_mark, cpr_top_gate_tb.dut.u_sc0.lane_mark};
    lane_valid = {cpr_top_gate_tb.dut.u_sc3.lane_valid, cpr_top_gate_tb.dut.u_sc2.lane_valid,
                  cpr_top_gate_tb.dut.u_sc1.lane_valid, cpr_top_gate_tb.dut.u_sc0.lane_valid};
    write_valid = {cpr_top_gate_tb.dut.u_sc3.dl_wvalid, cpr_top_gate_tb.dut.u_sc2.dl_wvalid,
                   cpr_top_gate_tb.dut.u_sc1.dl_wvalid, cpr_top_gate_tb.dut.u_sc0.dl_wvalid};
    if (cycle < 230) begin
      $display("P2 n=%0d t=%0t run %b err %b mark %b lmark %b lvalid %b wvalid %b rst %b", cycle, $realtime,
               running, error, marker, lane_marker, lane_valid, write_valid, cpr_top_gate_tb.dut.u_sc2.rst_n);
    end
  end

endmodule
