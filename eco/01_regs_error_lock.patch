Release 1.1 register file: ERROR read cleared one axi_clk edge after its clear, and LOCK_LOST in ERROR[11:8].

--- a/rtl/top/cpr_regs.sv
+++ b/rtl/top/cpr_regs.sv
@@ -109,18 +109,25 @@
   logic            realign_cmd_q;
   logic            clear_cmd_q;
   logic [4:0]      clear_mask_q;
+  logic            lock_clear_cmd_q;
+  logic [3:0]      lock_clear_mask_q;
+  logic            error_write;
+  logic [8:0]      clear_now;
+  logic [8:0]      clear_pending;
   logic [8:0]      status_q;
-  logic [4:0]      error_q;
+  logic [8:0]      error_q;
   logic [15:0]     dsk_delay_q;
 
-  logic [2:0]      command;
-  logic [2:0]      command_seen_q;
-  logic [2:0]      command_pulse;
+  logic [3:0]      command;
+  logic [3:0]      command_seen_q;
+  logic [3:0]      command_pulse;
   logic            apply_q;
   logic            realign_q;
-  logic [4:0]      error_clear_q;
+  logic [8:0]      error_clear_q;
   logic [3:0]      eb_err_q;
   logic            dsk_err_q;
+  logic [3:0]      lock_seen_q;
+  logic [3:0]      lock_lost_q;
   logic [3:0]      cfg_master_q;
   logic [3:0]      cfg_line_en_q;
   logic [3:0]      cfg_kp_q;
@@ -250,10 +257,35 @@
     end
   end
 
+  // Hold the LOCK_LOST clear
+  // LOCK_LOST sits in byte 1 of ERROR, so its clear has its own command flop.
+  assign error_write = write_go & write_mapped & (write_index == IdxError);
+
+  always_ff @(posedge axi_clk) begin
+    if (!axi_rst_n) begin
+      lock_clear_cmd_q  <= 1'b0;
+      lock_clear_mask_q <= '0;
+    end else begin
+      lock_clear_cmd_q <= error_write & w_strb_q[1];
+      if (error_write && w_strb_q[1]) begin
+        lock_clear_mask_q <= w_data_q[11:8];
+      end
+    end
+  end
+
+  // Mask clears written and pending
+  // The copy takes the sticky bits less a clear written at this edge or
+  // waiting for its core_clk edge, so that a read one edge after the write
+  // returns them cleared.
+  assign clear_now[4:0]     = (error_write & w_strb_q[0]) ? w_data_q[4:0] : '0;
+  assign clear_now[8:5]     = (error_write & w_strb_q[1]) ? w_data_q[11:8] : '0;
+  assign clear_pending[4:0] = clear_mask_q & {5{clear_cmd_q}};
+  assign clear_pending[8:5] = lock_clear_mask_q & {4{lock_clear_cmd_q}};
+
   // Status copies
   always_ff @(posedge axi_clk) begin
     status_q    <= {dsk_done, sts_lock, sts_eb_run};
-    error_q     <= {dsk_err_q, eb_err_q};
+    error_q     <= {lock_lost_q, dsk_err_q, eb_err_q} & ~(clear_now | clear_pending);
     dsk_delay_q <= dsk_delay;
   end
 
@@ -273,7 +305,10 @@
       IdxWalk + 4'd2:  read_value[7:0]   = walk_q[2];
       IdxWalk + 4'd3:  read_value[7:0]   = walk_q[3];
       IdxStatus:       read_value[8:0]   = status_q;
-      IdxError:        read_value[4:0]   = error_q;
+      IdxError: begin
+        read_value[4:0]  = error_q[4:0];
+        read_value[11:8] = error_q[8:5];
+      end
       IdxDskDelay:     read_value[15:0]  = dsk_delay_q;
       default:         read_value        = '0;
     endcase
@@ -312,7 +347,7 @@
 
   // Command edge detect
   // A command flop is high for one axi_clk cycle, which two core edges see.
-  assign command       = {clear_cmd_q, realign_cmd_q, apply_cmd_q};
+  assign command       = {lock_clear_cmd_q, clear_cmd_q, realign_cmd_q, apply_cmd_q};
   assign command_pulse = command & ~command_seen_q;
 
   always_ff @(posedge core_clk) begin
@@ -322,10 +357,11 @@
       realign_q      <= 1'b0;
       error_clear_q  <= '0;
     end else begin
-      command_seen_q <= command;
-      apply_q        <= command_pulse[0];
-      realign_q      <= command_pulse[1];
-      error_clear_q  <= clear_mask_q & {5{command_pulse[2]}};
+      command_seen_q     <= command;
+      apply_q            <= command_pulse[0];
+      realign_q          <= command_pulse[1];
+      error_clear_q[4:0] <= clear_mask_q & {5{command_pulse[2]}};
+      error_clear_q[8:5] <= lock_clear_mask_q & {4{command_pulse[3]}};
     end
   end
 
@@ -383,6 +419,17 @@
     end
   end
 
+  // Record lock losses on enabled lanes
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      lock_seen_q <= '0;
+      lock_lost_q <= '0;
+    end else begin
+      lock_seen_q <= sts_lock;
+      lock_lost_q <= (lock_lost_q & ~error_clear_q[8:5]) | (lock_seen_q & ~sts_lock & cfg_line_en_q);
+    end
+  end
+
   assign cfg_master     = cfg_master_q;
   assign cfg_line_en    = cfg_line_en_q;
   assign cfg_kp         = cfg_kp_q;
