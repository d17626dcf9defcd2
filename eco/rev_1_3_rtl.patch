--- a/rtl/tgm_regs_core.sv
+++ b/rtl/tgm_regs_core.sv
@@ -23,6 +23,7 @@
   input  logic        status_ack,
   output logic        status_request,
   output logic        status_hold_done,
+  output logic        status_hold_dropped,
   output logic [15:0] status_hold_map_seq,
   output logic        status_hold_map_valid,
   output logic [15:0] status_hold_frame_points,
@@ -139,7 +140,11 @@
   end
 
   // Working configuration
+  // The map's dropped flag is taken at sweep start with the working copy,
+  // because the next frame's counts can reach frame_dropped before this map
+  // completes.
   logic working_clock;
+  logic sweep_dropped;
 
   tgm_clock_gate u_working_gate (
     .clk       (clk),
@@ -157,6 +162,7 @@
       cfg_decay       <= 4'h0;
       cfg_dx          <= 8'h00;
       cfg_dy          <= 8'h00;
+      sweep_dropped   <= 1'b0;
     end else begin
       cfg_tilt_limit  <= shadow_tilt_limit;
       cfg_rough_limit <= shadow_rough_limit;
@@ -165,6 +171,7 @@
       cfg_decay       <= shadow_decay;
       cfg_dx          <= pending_dx;
       cfg_dy          <= pending_dy;
+      sweep_dropped   <= |frame_dropped;
     end
   end
 
@@ -173,6 +180,7 @@
   logic status_load;
   logic status_unsent;
   logic done_pending;
+  logic dropped_pending;
   logic status_changed;
   logic status_send;
 
@@ -191,15 +199,17 @@
   // next status transfer, so the image that reports it is loaded after it.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      status_load    <= 1'b0;
-      status_request <= 1'b0;
-      status_unsent  <= 1'b1;
-      done_pending   <= 1'b0;
-    end else begin
-      status_load    <= status_send & ~status_load & ~status_request & ~status_ack_seen;
-      status_request <= status_load | (status_request & ~status_ack_seen);
-      status_unsent  <= config_copy | (status_unsent & ~status_load);
-      done_pending   <= map_done | (done_pending & ~status_load);
+      status_load     <= 1'b0;
+      status_request  <= 1'b0;
+      status_unsent   <= 1'b1;
+      done_pending    <= 1'b0;
+      dropped_pending <= 1'b0;
+    end else begin
+      status_load     <= status_send & ~status_load & ~status_request & ~status_ack_seen;
+      status_request  <= status_load | (status_request & ~status_ack_seen);
+      status_unsent   <= config_copy | (status_unsent & ~status_load);
+      done_pending    <= map_done | (done_pending & ~status_load);
+      dropped_pending <= (map_done & sweep_dropped) | (dropped_pending & ~status_load);
     end
   end
 
@@ -217,6 +227,7 @@
   // side may be copying it.
   always_ff @(posedge status_hold_clock) begin
     status_hold_done          <= done_pending;
+    status_hold_dropped       <= dropped_pending;
     status_hold_map_seq       <= map_seq;
     status_hold_map_valid     <= map_valid;
     status_hold_frame_points  <= frame_points;
--- a/rtl/tgm_regs.sv
+++ b/rtl/tgm_regs.sv
@@ -58,7 +58,7 @@
   localparam logic [11:0] STATUS_ADDRESS       = 12'h030;
   localparam logic [11:0] FRAME_POINTS_ADDRESS = 12'h034;
 
-  localparam logic [31:0] ID_VALUE = 32'h5447_4D02;
+  localparam logic [31:0] ID_VALUE = 32'h5447_4D03;
   localparam logic [4:0]  CYCLES_PER_CELL = (SOLVER_MACS == 1) ? 5'd25 : (SOLVER_MACS == 2) ? 5'd16 : 5'd14;
   localparam logic [1:0]  MAC_COUNT = SOLVER_MACS[1:0];
 
@@ -120,7 +120,7 @@
   logic        step_limit_clock;
   logic        min_points_clock;
   logic        decay_clock;
-  logic [1:0]  irq_enable;
+  logic [2:0]  irq_enable;
   logic [15:0] tilt_limit;
   logic [15:0] rough_limit;
   logic [7:0]  step_limit;
@@ -176,9 +176,9 @@
 
   always_ff @(posedge irq_enable_clock or negedge rst_n) begin
     if (!rst_n) begin
-      irq_enable <= 2'b00;
+      irq_enable <= 3'b000;
     end else begin
-      irq_enable <= apb_pwdata[1:0];
+      irq_enable <= apb_pwdata[2:0];
     end
   end
 
@@ -326,6 +326,7 @@
   logic        status_capture;
   logic        status_clock;
   logic        status_hold_done;
+  logic        status_hold_dropped;
   logic [15:0] status_hold_map_seq;
   logic        status_hold_map_valid;
   logic [15:0] status_hold_frame_points;
@@ -381,9 +382,9 @@
   end
 
   // Interrupt
-  logic [1:0] irq_status;
-  logic [1:0] irq_status_next;
-  logic [1:0] irq_enable_next;
+  logic [2:0] irq_status;
+  logic [2:0] irq_status_next;
+  logic [2:0] irq_enable_next;
   logic       config_taken_set;
 
   // A map-done flag that arrives in the cycle of a clearing write wins, so no
@@ -397,11 +398,15 @@
   assign config_taken_set   = config_request & config_ack_seen & core_running & ~config_unsent & ~config_write;
   assign irq_status_next[1] = (irq_status[1] & ~(write_irq_status & apb_pwdata[1]) & ~config_write) | config_taken_set;
 
-  assign irq_enable_next = write_irq_enable ? apb_pwdata[1:0] : irq_enable;
+  // Points dropped comes with the done flag of the map whose frame dropped
+  // them, and like that flag it wins over a clearing write.
+  assign irq_status_next[2] = (irq_status[2] & ~(write_irq_status & apb_pwdata[2])) | (status_capture & status_hold_dropped);
+
+  assign irq_enable_next = write_irq_enable ? apb_pwdata[2:0] : irq_enable;
 
   always_ff @(posedge clk_apb or negedge rst_n) begin
     if (!rst_n) begin
-      irq_status <= 2'b00;
+      irq_status <= 3'b000;
       apb_irq    <= 1'b0;
     end else begin
       irq_status <= irq_status_next;
@@ -436,8 +441,8 @@
     case (word_address)
       ID_ADDRESS:           read_data = {ID_VALUE[31:8], revision};
       INFO_ADDRESS:         read_data = {19'h0, CYCLES_PER_CELL, 6'h00, MAC_COUNT};
-      IRQ_ENABLE_ADDRESS:   read_data = {30'h0, irq_enable};
-      IRQ_STATUS_ADDRESS:   read_data = {30'h0, irq_status};
+      IRQ_ENABLE_ADDRESS:   read_data = {29'h0, irq_enable};
+      IRQ_STATUS_ADDRESS:   read_data = {29'h0, irq_status};
       TILT_LIMIT_ADDRESS:   read_data = {16'h0, tilt_limit};
       ROUGH_LIMIT_ADDRESS:  read_data = {16'h0, rough_limit};
       STEP_LIMIT_ADDRESS:   read_data = {24'h0, step_limit};
@@ -482,6 +487,7 @@
     .status_ack                (status_ack),
     .status_request            (status_request),
     .status_hold_done          (status_hold_done),
+    .status_hold_dropped       (status_hold_dropped),
     .status_hold_map_seq       (status_hold_map_seq),
     .status_hold_map_valid     (status_hold_map_valid),
     .status_hold_frame_points  (status_hold_frame_points),
