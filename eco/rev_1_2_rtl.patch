--- a/rtl/tgm.sv
+++ b/rtl/tgm.sv
@@ -143,6 +143,7 @@
   tgm_intake u_intake (
     .clk             (clk_core),
     .rst_n           (rst_n),
+    .scan_en         (scan_en),
     .pt_valid        (pt_valid),
     .pt_last         (pt_last),
     .pt_data         (pt_data),
@@ -162,6 +163,7 @@
   tgm_accum u_accum (
     .clk                   (clk_core),
     .rst_n                 (rst_n),
+    .scan_en               (scan_en),
     .point_valid           (point_valid),
     .point_write           (point_write),
     .point_last            (point_last),
@@ -241,6 +243,7 @@
   tgm_merge u_merge (
     .clk             (clk_core),
     .rst_n           (rst_n),
+    .scan_en         (scan_en),
     .result_valid    (result_valid),
     .result_ready    (result_ready),
     .result_cell     (result_cell),
@@ -268,6 +271,7 @@
   tgm_mapport u_mapport (
     .clk           (clk_core),
     .rst_n         (rst_n),
+    .scan_en       (scan_en),
     .map_req_valid (map_req_valid),
     .map_req_addr  (map_req_addr),
     .map_req_ready (map_req_ready),
--- a/rtl/tgm_accum.sv
+++ b/rtl/tgm_accum.sv
@@ -6,6 +6,7 @@
 module tgm_accum (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   input  logic        point_valid,
   input  logic        point_write,
@@ -194,6 +195,17 @@
     s3_height_sq <= s2_height_sq;
   end
 
+  // Bank reads in flight, which clock the read words
+  logic [1:0] read_pending;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      read_pending <= 2'b00;
+    end else begin
+      read_pending <= read_enable;
+    end
+  end
+
   // Forwarding compares, one cycle ahead of the select
   logic match_newer;
   logic match_older;
@@ -258,16 +270,44 @@
     logic [7:0]  height_min_next;
     logic [7:0]  height_max_next;
 
-    // Read data straight from the macro pins
-    always_ff @(posedge clk) begin
+    logic clk_read;
+    logic clk_newer;
+    logic clk_older;
+
+    // Read data straight from the macro pins, at the edge after a read
+    tgm_clock_gate u_read_gate (
+      .clk       (clk),
+      .enable    (read_pending[bank]),
+      .scan_en   (scan_en),
+      .clk_gated (clk_read)
+    );
+
+    always_ff @(posedge clk_read) begin
       read_word0[bank] <= macro_word0[bank];
       read_word1[bank] <= macro_word1[bank];
     end
 
     // Updates written at the last two edges
-    always_ff @(posedge clk) begin
+    tgm_clock_gate u_newer_gate (
+      .clk       (clk),
+      .enable    (write_enable[bank]),
+      .scan_en   (scan_en),
+      .clk_gated (clk_newer)
+    );
+
+    tgm_clock_gate u_older_gate (
+      .clk       (clk),
+      .enable    (previous_enable[bank]),
+      .scan_en   (scan_en),
+      .clk_gated (clk_older)
+    );
+
+    always_ff @(posedge clk_newer) begin
       newer_word0 <= write_word0[bank];
       newer_word1 <= write_word1[bank];
+    end
+
+    always_ff @(posedge clk_older) begin
       older_word0 <= newer_word0;
       older_word1 <= newer_word1;
     end
--- a/rtl/tgm_intake.sv
+++ b/rtl/tgm_intake.sv
@@ -6,6 +6,7 @@
 module tgm_intake (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   input  logic        pt_valid,
   input  logic        pt_last,
@@ -42,9 +43,18 @@
   assign entry_count_next = entry_count + {1'b0, accept} - {1'b0, drain};
   assign frame_closed_next = (frame_closed && !sweep_done) || (accept && pt_last);
 
-  always_ff @(posedge clk) begin
-    if (accept) begin
-      entry[write_pointer] <= {pt_last, pt_data};
+  for (genvar index = 0; index < 2; index++) begin : g_entry
+    logic clk_entry;
+
+    tgm_clock_gate u_entry_gate (
+      .clk       (clk),
+      .enable    (accept && write_pointer == 1'(index)),
+      .scan_en   (scan_en),
+      .clk_gated (clk_entry)
+    );
+
+    always_ff @(posedge clk_entry) begin
+      entry[index] <= {pt_last, pt_data};
     end
   end
 
@@ -175,21 +185,44 @@
   assign points_next = running_points + {15'd0, running_points != 16'hFFFF};
   assign dropped_next = running_dropped + {15'd0, !point_write && (running_dropped != 16'hFFFF)};
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  logic clk_running;
+  logic clk_frame;
+
+  tgm_clock_gate u_running_gate (
+    .clk       (clk),
+    .enable    (point_valid),
+    .scan_en   (scan_en),
+    .clk_gated (clk_running)
+  );
+
+  tgm_clock_gate u_frame_gate (
+    .clk       (clk),
+    .enable    (point_valid && point_last),
+    .scan_en   (scan_en),
+    .clk_gated (clk_frame)
+  );
+
+  always_ff @(posedge clk_running or negedge rst_n) begin
     if (!rst_n) begin
       running_points <= 16'd0;
       running_dropped <= 16'd0;
-      frame_points <= 16'd0;
-      frame_dropped <= 16'd0;
-    end else if (point_valid && point_last) begin
+    end else if (point_last) begin
       running_points <= 16'd0;
       running_dropped <= 16'd0;
-      frame_points <= points_next;
-      frame_dropped <= dropped_next;
-    end else if (point_valid) begin
+    end else begin
       running_points <= points_next;
       running_dropped <= dropped_next;
     end
   end
 
+  always_ff @(posedge clk_frame or negedge rst_n) begin
+    if (!rst_n) begin
+      frame_points <= 16'd0;
+      frame_dropped <= 16'd0;
+    end else begin
+      frame_points <= points_next;
+      frame_dropped <= dropped_next;
+    end
+  end
+
 endmodule
--- a/rtl/tgm_mapport.sv
+++ b/rtl/tgm_mapport.sv
@@ -7,6 +7,7 @@
 module tgm_mapport (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   input  logic        map_req_valid,
   input  logic [9:0]  map_req_addr,
@@ -61,20 +62,46 @@
   assign fill_tail = request_take & shifted_valid[0];
   assign request_valid_next = {shifted_valid[1] | fill_tail, shifted_valid[0] | request_take};
 
+  logic clk_head;
+  logic clk_tail;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       request_valid <= 2'b00;
-      request <= '0;
     end else begin
       request_valid <= request_valid_next;
-      if (fill_head) begin
-        request[0] <= incoming;
-      end else if (head_issue) begin
-        request[0] <= request[1];
-      end
-      if (fill_tail) begin
-        request[1] <= incoming;
-      end
+    end
+  end
+
+  tgm_clock_gate u_head_gate (
+    .clk       (clk),
+    .enable    (fill_head || head_issue),
+    .scan_en   (scan_en),
+    .clk_gated (clk_head)
+  );
+
+  tgm_clock_gate u_tail_gate (
+    .clk       (clk),
+    .enable    (fill_tail),
+    .scan_en   (scan_en),
+    .clk_gated (clk_tail)
+  );
+
+  always_ff @(posedge clk_head or negedge rst_n) begin
+    if (!rst_n) begin
+      request[0] <= '0;
+    end else if (fill_head) begin
+      request[0] <= incoming;
+    end else begin
+      request[0] <= request[1];
+    end
+  end
+
+  always_ff @(posedge clk_tail or negedge rst_n) begin
+    if (!rst_n) begin
+      request[1] <= '0;
+    end else begin
+      request[1] <= incoming;
     end
   end
 
@@ -151,11 +178,32 @@
 
   // Read data capture
   // These take the macro pins with no logic in front, because clock to data
-  // is 6.6 ns of the period at the slow corner.
+  // is 6.6 ns of the period at the slow corner. Each word is clocked only at
+  // the edge after a read of its macro, and is read only in the cycle after.
   logic [1:0][63:0] macro_word;
+  logic [1:0]       macro_read;
 
-  always_ff @(posedge clk) begin
-    macro_word <= macro_read_data;
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      macro_read <= 2'b00;
+    end else begin
+      macro_read <= macro_enable & ~macro_write;
+    end
+  end
+
+  for (genvar m = 0; m < 2; m++) begin : g_word
+    logic clk_word;
+
+    tgm_clock_gate u_word_gate (
+      .clk       (clk),
+      .enable    (macro_read[m]),
+      .scan_en   (scan_en),
+      .clk_gated (clk_word)
+    );
+
+    always_ff @(posedge clk_word) begin
+      macro_word[m] <= macro_read_data[m];
+    end
   end
 
   // Planner read pipeline
@@ -210,6 +258,7 @@
   logic             store_empty;
   logic [31:0]      store_head;
   logic             output_load;
+  logic             clk_output;
 
   assign store_empty = (store_count == 2'd0);
   assign output_load = (~map_rsp_valid | map_rsp_ready) & (~store_empty | data_valid);
@@ -224,19 +273,15 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      response_store <= '0;
       store_write <= 2'd0;
       store_read <= 2'd0;
       store_count <= 2'd0;
       map_rsp_valid <= 1'b0;
-      map_rsp_data <= 32'd0;
     end else begin
       if (data_valid) begin
-        response_store[store_write] <= response_data;
         store_write <= (store_write == 2'd2) ? 2'd0 : store_write + 2'd1;
       end
       if (output_load) begin
-        map_rsp_data <= store_empty ? response_data : store_head;
         store_read <= (store_read == 2'd2) ? 2'd0 : store_read + 2'd1;
       end
       store_count <= store_count + {1'b0, data_valid} - {1'b0, output_load};
@@ -244,6 +289,40 @@
     end
   end
 
+  for (genvar index = 0; index < 3; index++) begin : g_store
+    logic clk_store;
+
+    tgm_clock_gate u_store_gate (
+      .clk       (clk),
+      .enable    (data_valid && store_write == 2'(index)),
+      .scan_en   (scan_en),
+      .clk_gated (clk_store)
+    );
+
+    always_ff @(posedge clk_store or negedge rst_n) begin
+      if (!rst_n) begin
+        response_store[index] <= '0;
+      end else begin
+        response_store[index] <= response_data;
+      end
+    end
+  end
+
+  tgm_clock_gate u_output_gate (
+    .clk       (clk),
+    .enable    (output_load),
+    .scan_en   (scan_en),
+    .clk_gated (clk_output)
+  );
+
+  always_ff @(posedge clk_output or negedge rst_n) begin
+    if (!rst_n) begin
+      map_rsp_data <= 32'd0;
+    end else begin
+      map_rsp_data <= store_empty ? response_data : store_head;
+    end
+  end
+
   // Prior read pipeline
   logic prior_known;
   logic prior_half;
@@ -280,19 +359,32 @@
 
   assign swap = new_write & (new_cell == 10'd1023);
 
+  logic clk_swap;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      merge_done <= 1'b0;
+    end else begin
+      merge_done <= swap;
+    end
+  end
+
+  tgm_clock_gate u_swap_gate (
+    .clk       (clk),
+    .enable    (swap),
+    .scan_en   (scan_en),
+    .clk_gated (clk_swap)
+  );
+
+  always_ff @(posedge clk_swap or negedge rst_n) begin
+    if (!rst_n) begin
       finished <= 1'b0;
       map_seq <= 16'd0;
       map_valid <= 1'b0;
-      merge_done <= 1'b0;
     end else begin
-      merge_done <= swap;
-      if (swap) begin
-        finished <= ~finished;
-        map_seq <= map_seq + 16'd1;
-        map_valid <= 1'b1;
-      end
+      finished <= ~finished;
+      map_seq <= map_seq + 16'd1;
+      map_valid <= 1'b1;
     end
   end
 
--- a/rtl/tgm_merge.sv
+++ b/rtl/tgm_merge.sv
@@ -5,6 +5,7 @@
 module tgm_merge (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   input  logic        result_valid,
   output logic        result_ready,
@@ -76,12 +77,29 @@
   logic [5:0] step_code_q;
   logic       observed_q;
   logic       hazard_q;
+  logic       clk_result;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       stage <= 3'd0;
       result_ready <= 1'b0;
       prior_read <= 1'b0;
+    end else begin
+      stage <= stage_next;
+      result_ready <= (stage_next == 3'd0);
+      prior_read <= result_take & prior_in_grid;
+    end
+  end
+
+  tgm_clock_gate u_result_gate (
+    .clk       (clk),
+    .enable    (result_take),
+    .scan_en   (scan_en),
+    .clk_gated (clk_result)
+  );
+
+  always_ff @(posedge clk_result or negedge rst_n) begin
+    if (!rst_n) begin
       prior_cell <= 10'd0;
       centre <= 10'd0;
       tilt_code_q <= 7'd0;
@@ -90,18 +108,13 @@
       observed_q <= 1'b0;
       hazard_q <= 1'b0;
     end else begin
-      stage <= stage_next;
-      result_ready <= (stage_next == 3'd0);
-      prior_read <= result_take & prior_in_grid;
-      if (result_take) begin
-        prior_cell <= {prior_row[4:0], prior_column[4:0]};
-        centre <= result_cell;
-        tilt_code_q <= tilt_code;
-        rough_code_q <= rough_code;
-        step_code_q <= step_code;
-        observed_q <= observed;
-        hazard_q <= hazard;
-      end
+      prior_cell <= {prior_row[4:0], prior_column[4:0]};
+      centre <= result_cell;
+      tilt_code_q <= tilt_code;
+      rough_code_q <= rough_code;
+      step_code_q <= step_code;
+      observed_q <= observed;
+      hazard_q <= hazard;
     end
   end
 
@@ -150,15 +163,28 @@
   end
 
   // New map write
+  logic clk_new_data;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       new_write <= 1'b0;
-      new_data <= 32'd0;
     end else begin
       new_write <= stage[2];
-      if (stage[2]) begin
-        new_data <= {~map_seq_lsb, merged};
-      end
+    end
+  end
+
+  tgm_clock_gate u_new_data_gate (
+    .clk       (clk),
+    .enable    (stage[2]),
+    .scan_en   (scan_en),
+    .clk_gated (clk_new_data)
+  );
+
+  always_ff @(posedge clk_new_data or negedge rst_n) begin
+    if (!rst_n) begin
+      new_data <= 32'd0;
+    end else begin
+      new_data <= {~map_seq_lsb, merged};
     end
   end
 
--- a/rtl/tgm_solver.sv
+++ b/rtl/tgm_solver.sv
@@ -167,8 +167,14 @@
   logic [7:0]         output_zmin;
   logic [7:0]         output_zmax;
 
+  // Continuous assignments compare phase with slot() themselves, because a
+  // function that reads phase does not make them sensitive to it.
+  function automatic logic [4:0] slot(input int time_point);
+    return 5'(time_point % INTERVAL);
+  endfunction
+
   function automatic logic at(input int time_point);
-    return phase == 5'(time_point % INTERVAL);
+    return phase == slot(time_point);
   endfunction
 
   // Frame sequencing
@@ -215,11 +221,36 @@
 
   assign tag_history[0] = {in_cell, in_n, in_zmin, in_zmax};
 
-  always_ff @(posedge clk) begin
-    if (run && phase == '0) begin
-      tag_history[1] <= tag_history[0];
-      tag_history[2] <= tag_history[1];
-    end
+  // Register groups, each clocked only at its own load
+  logic advance;
+  logic clk_tag;
+  logic clk_value_a;
+  logic clk_value_b;
+  logic clk_value_c;
+  logic clk_p;
+  logic clk_q;
+  logic clk_r;
+  logic clk_value_pn;
+  logic clk_value_qn;
+  logic clk_slope_b;
+  logic clk_slope_c;
+  logic clk_value_tilt;
+  logic clk_value_e;
+  logic clk_result;
+  logic result_load;
+
+  assign advance = run && phase == '0;
+
+  tgm_clock_gate u_tag_gate (
+    .clk       (clk),
+    .enable    (advance),
+    .scan_en   (scan_en),
+    .clk_gated (clk_tag)
+  );
+
+  always_ff @(posedge clk_tag) begin
+    tag_history[1] <= tag_history[0];
+    tag_history[2] <= tag_history[1];
   end
 
   // Product terms
@@ -332,38 +363,84 @@
   end
 
   // Centred moments
-  always_ff @(posedge clk) begin
-    if (run && at(capture_of(OP_A))) begin
-      value_a <= accumulator[unit_of(OP_A)][24:0];
-    end
-    if (run && at(capture_of(OP_B))) begin
-      value_b <= accumulator[unit_of(OP_B)][24:0];
-    end
-    if (run && at(capture_of(OP_C))) begin
-      value_c <= accumulator[unit_of(OP_C)][24:0];
-    end
-    if (run && at(capture_of(OP_P))) begin
-      p_history[0] <= accumulator[unit_of(OP_P)][33:0];
-      p_history[1] <= p_history[0];
-    end
-    if (run && at(capture_of(OP_Q))) begin
-      q_history[0] <= accumulator[unit_of(OP_Q)][33:0];
-      q_history[1] <= q_history[0];
-    end
-    if (run && at(capture_of(OP_R))) begin
-      r_history[0] <= accumulator[unit_of(OP_R)][39:8];
-      r_history[1] <= r_history[0];
-    end
+  tgm_clock_gate u_value_a_gate (
+    .clk       (clk),
+    .enable    (run && phase == slot(capture_of(OP_A))),
+    .scan_en   (scan_en),
+    .clk_gated (clk_value_a)
+  );
+
+  tgm_clock_gate u_value_b_gate (
+    .clk       (clk),
+    .enable    (run && phase == slot(capture_of(OP_B))),
+    .scan_en   (scan_en),
+    .clk_gated (clk_value_b)
+  );
+
+  tgm_clock_gate u_value_c_gate (
+    .clk       (clk),
+    .enable    (run && phase == slot(capture_of(OP_C))),
+    .scan_en   (scan_en),
+    .clk_gated (clk_value_c)
+  );
+
+  tgm_clock_gate u_p_gate (
+    .clk       (clk),
+    .enable    (run && phase == slot(capture_of(OP_P))),
+    .scan_en   (scan_en),
+    .clk_gated (clk_p)
+  );
+
+  tgm_clock_gate u_q_gate (
+    .clk       (clk),
+    .enable    (run && phase == slot(capture_of(OP_Q))),
+    .scan_en   (scan_en),
+    .clk_gated (clk_q)
+  );
+
+  tgm_clock_gate u_r_gate (
+    .clk       (clk),
+    .enable    (run && phase == slot(capture_of(OP_R))),
+    .scan_en   (scan_en),
+    .clk_gated (clk_r)
+  );
+
+  always_ff @(posedge clk_value_a) begin
+    value_a <= accumulator[unit_of(OP_A)][24:0];
+  end
+
+  always_ff @(posedge clk_value_b) begin
+    value_b <= accumulator[unit_of(OP_B)][24:0];
+  end
+
+  always_ff @(posedge clk_value_c) begin
+    value_c <= accumulator[unit_of(OP_C)][24:0];
+  end
+
+  always_ff @(posedge clk_p) begin
+    p_history[0] <= accumulator[unit_of(OP_P)][33:0];
+    p_history[1] <= p_history[0];
+  end
+
+  always_ff @(posedge clk_q) begin
+    q_history[0] <= accumulator[unit_of(OP_Q)][33:0];
+    q_history[1] <= q_history[0];
+  end
+
+  always_ff @(posedge clk_r) begin
+    r_history[0] <= accumulator[unit_of(OP_R)][39:8];
+    r_history[1] <= r_history[0];
   end
 
   // Reciprocals
   tgm_solver_recip u_recip (
     .clk               (clk),
     .rst_n             (rst_n),
+    .scan_en           (scan_en),
     .run               (run),
-    .load_determinant  (at(CAPTURE_D)),
+    .load_determinant  (phase == slot(CAPTURE_D)),
     .determinant       (accumulator[unit_of(OP_D)][47:0]),
-    .load_points       (at(LOAD_POINTS)),
+    .load_points       (phase == slot(LOAD_POINTS)),
     .points            (tag_history[age(LOAD_POINTS, 1)][26:16]),
     .plane             (plane),
     .determinant_shift (determinant_shift),
@@ -379,7 +456,7 @@
   end
 
   // Normalised numerators, shift by t and saturate to 34 bits
-  assign normalised_select = at(capture_of(OP_QN));
+  assign normalised_select = phase == slot(capture_of(OP_QN));
   assign normalised_in = normalised_select ? accumulator[unit_of(OP_QN)] : accumulator[unit_of(OP_PN)];
   assign normalised_amount = 6'(determinant_shift + 7'sd15);
   assign normalised_wide = signed'({normalised_in, 15'd0}) >>> normalised_amount;
@@ -394,54 +471,93 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (run && at(capture_of(OP_PN))) begin
-      value_pn <= normalised_out;
-    end
-    if (run && at(capture_of(OP_QN))) begin
-      value_qn <= normalised_out;
-    end
+  tgm_clock_gate u_value_pn_gate (
+    .clk       (clk),
+    .enable    (run && phase == slot(capture_of(OP_PN))),
+    .scan_en   (scan_en),
+    .clk_gated (clk_value_pn)
+  );
+
+  tgm_clock_gate u_value_qn_gate (
+    .clk       (clk),
+    .enable    (run && phase == slot(capture_of(OP_QN))),
+    .scan_en   (scan_en),
+    .clk_gated (clk_value_qn)
+  );
+
+  always_ff @(posedge clk_value_pn) begin
+    value_pn <= normalised_out;
+  end
+
+  always_ff @(posedge clk_value_qn) begin
+    value_qn <= normalised_out;
   end
 
   // Slopes
   assign slope_b_wide = accumulator[unit_of(OP_SLOPE_B)][59:23];
   assign slope_c_wide = accumulator[unit_of(OP_SLOPE_C)][59:23];
 
-  always_ff @(posedge clk) begin
-    if (run && at(capture_of(OP_SLOPE_B))) begin
-      if (!plane_history[age(capture_of(OP_SLOPE_B), VISIBLE_PLANE)]) begin
-        slope_b <= '0;
-      end else if (slope_b_wide > 37'sh0F_FFFF) begin
-        slope_b <= 21'sh0F_FFFF;
-      end else if (slope_b_wide < -37'sh10_0000) begin
-        slope_b <= -21'sh10_0000;
-      end else begin
-        slope_b <= slope_b_wide[20:0];
-      end
+  tgm_clock_gate u_slope_b_gate (
+    .clk       (clk),
+    .enable    (run && phase == slot(capture_of(OP_SLOPE_B))),
+    .scan_en   (scan_en),
+    .clk_gated (clk_slope_b)
+  );
+
+  tgm_clock_gate u_slope_c_gate (
+    .clk       (clk),
+    .enable    (run && phase == slot(capture_of(OP_SLOPE_C))),
+    .scan_en   (scan_en),
+    .clk_gated (clk_slope_c)
+  );
+
+  always_ff @(posedge clk_slope_b) begin
+    if (!plane_history[age(capture_of(OP_SLOPE_B), VISIBLE_PLANE)]) begin
+      slope_b <= '0;
+    end else if (slope_b_wide > 37'sh0F_FFFF) begin
+      slope_b <= 21'sh0F_FFFF;
+    end else if (slope_b_wide < -37'sh10_0000) begin
+      slope_b <= -21'sh10_0000;
+    end else begin
+      slope_b <= slope_b_wide[20:0];
     end
-    if (run && at(capture_of(OP_SLOPE_C))) begin
-      if (!plane_history[age(capture_of(OP_SLOPE_C), VISIBLE_PLANE)]) begin
-        slope_c <= '0;
-      end else if (slope_c_wide > 37'sh0F_FFFF) begin
-        slope_c <= 21'sh0F_FFFF;
-      end else if (slope_c_wide < -37'sh10_0000) begin
-        slope_c <= -21'sh10_0000;
-      end else begin
-        slope_c <= slope_c_wide[20:0];
-      end
+  end
+
+  always_ff @(posedge clk_slope_c) begin
+    if (!plane_history[age(capture_of(OP_SLOPE_C), VISIBLE_PLANE)]) begin
+      slope_c <= '0;
+    end else if (slope_c_wide > 37'sh0F_FFFF) begin
+      slope_c <= 21'sh0F_FFFF;
+    end else if (slope_c_wide < -37'sh10_0000) begin
+      slope_c <= -21'sh10_0000;
+    end else begin
+      slope_c <= slope_c_wide[20:0];
     end
   end
 
   // Tilt and residual
   assign residual = 46'(r_history[age(capture_of(OP_E), VISIBLE_R)]) - 46'(signed'(accumulator[unit_of(OP_E)][59:16]));
 
-  always_ff @(posedge clk) begin
-    if (run && at(capture_of(OP_TILT))) begin
-      value_tilt <= accumulator[unit_of(OP_TILT)][59:44] != '0 ? '1 : accumulator[unit_of(OP_TILT)][43:12];
-    end
-    if (run && at(capture_of(OP_E))) begin
-      value_e <= residual < 0 ? '0 : residual[33:0];
-    end
+  tgm_clock_gate u_value_tilt_gate (
+    .clk       (clk),
+    .enable    (run && phase == slot(capture_of(OP_TILT))),
+    .scan_en   (scan_en),
+    .clk_gated (clk_value_tilt)
+  );
+
+  tgm_clock_gate u_value_e_gate (
+    .clk       (clk),
+    .enable    (run && phase == slot(capture_of(OP_E))),
+    .scan_en   (scan_en),
+    .clk_gated (clk_value_e)
+  );
+
+  always_ff @(posedge clk_value_tilt) begin
+    value_tilt <= accumulator[unit_of(OP_TILT)][59:44] != '0 ? '1 : accumulator[unit_of(OP_TILT)][43:12];
+  end
+
+  always_ff @(posedge clk_value_e) begin
+    value_e <= residual < 0 ? '0 : residual[33:0];
   end
 
   // Roughness
@@ -450,6 +566,8 @@
   assign rough_out = rough_wide[59:32] != '0 ? '1 : rough_wide[31:0];
 
   // Result
+  assign result_load = run && phase == slot(CAPTURE_ROUGH) && valid_history[OUTPUT_AGE];
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       result_valid <= 1'b0;
@@ -457,7 +575,7 @@
       if (result_ready) begin
         result_valid <= 1'b0;
       end
-      if (run && at(CAPTURE_ROUGH) && valid_history[OUTPUT_AGE]) begin
+      if (result_load) begin
         result_valid <= 1'b1;
       end
     end
@@ -466,15 +584,20 @@
   assign output_zmin = tag_history[OUTPUT_AGE][15:8];
   assign output_zmax = tag_history[OUTPUT_AGE][7:0];
 
-  always_ff @(posedge clk) begin
-    if (run && at(CAPTURE_ROUGH) && valid_history[OUTPUT_AGE]) begin
-      result_cell <= tag_history[OUTPUT_AGE][36:27];
-      result_points <= tag_history[OUTPUT_AGE][26:16];
-      result_plane <= plane_history[age(CAPTURE_ROUGH, VISIBLE_PLANE)];
-      result_tilt <= value_tilt;
-      result_rough <= plane_history[age(CAPTURE_ROUGH, VISIBLE_PLANE)] ? rough_out : '0;
-      result_step <= output_zmax >= output_zmin ? output_zmax - output_zmin : '0;
-    end
+  tgm_clock_gate u_result_gate (
+    .clk       (clk),
+    .enable    (result_load),
+    .scan_en   (scan_en),
+    .clk_gated (clk_result)
+  );
+
+  always_ff @(posedge clk_result) begin
+    result_cell <= tag_history[OUTPUT_AGE][36:27];
+    result_points <= tag_history[OUTPUT_AGE][26:16];
+    result_plane <= plane_history[age(CAPTURE_ROUGH, VISIBLE_PLANE)];
+    result_tilt <= value_tilt;
+    result_rough <= plane_history[age(CAPTURE_ROUGH, VISIBLE_PLANE)] ? rough_out : '0;
+    result_step <= output_zmax >= output_zmin ? output_zmax - output_zmin : '0;
   end
 
 endmodule
--- a/rtl/tgm_solver_divide.sv
+++ b/rtl/tgm_solver_divide.sv
@@ -5,6 +5,7 @@
 module tgm_solver_divide (
   input  logic              clk,
   input  logic              rst_n,
+  input  logic              scan_en,
   input  logic              run,
   input  logic              load,
   input  logic [47:0]       value,
@@ -27,6 +28,8 @@
   logic [16:0] remainder;
   logic [13:0] quotient;
   logic [3:0]  steps_left;
+  logic        clk_mantissa;
+  logic        clk_reciprocal;
 
   logic [17:0] first_difference;
   logic        first_bit;
@@ -77,10 +80,17 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (run && normalise_valid) begin
-      shift_amount <= 7'sd32 - signed'({1'b0, coarse_count, fine_zeros});
-    end
+  tgm_clock_gate u_mantissa_gate (
+    .clk       (clk),
+    .enable    (run && normalise_valid),
+    .scan_en   (scan_en),
+    .clk_gated (clk_mantissa)
+  );
+
+  always_ff @(posedge clk_mantissa) begin
+    shift_amount <= 7'sd32 - signed'({1'b0, coarse_count, fine_zeros});
+    mantissa <= fine[3][47:32];
+    mantissa_is_power <= fine[3][46:32] == '0;
   end
 
   // Restoring division, two bits a cycle
@@ -133,18 +143,24 @@
   always_ff @(posedge clk) begin
     if (run) begin
       if (normalise_valid) begin
-        mantissa <= fine[3][47:32];
-        mantissa_is_power <= fine[3][46:32] == '0;
         remainder <= 17'h08000;
         quotient <= '0;
       end else begin
         remainder <= next_remainder;
         quotient <= {quotient[11:0], first_bit, second_bit};
       end
-      if (steps_left == 4'd1) begin
-        reciprocal <= mantissa_is_power ? 17'h10000 : {1'b0, quotient, first_bit, second_bit};
-      end
     end
   end
 
+  tgm_clock_gate u_reciprocal_gate (
+    .clk       (clk),
+    .enable    (run && steps_left == 4'd1),
+    .scan_en   (scan_en),
+    .clk_gated (clk_reciprocal)
+  );
+
+  always_ff @(posedge clk_reciprocal) begin
+    reciprocal <= mantissa_is_power ? 17'h10000 : {1'b0, quotient, first_bit, second_bit};
+  end
+
 endmodule
--- a/rtl/tgm_solver_recip.sv
+++ b/rtl/tgm_solver_recip.sv
@@ -2,6 +2,7 @@
 module tgm_solver_recip (
   input  logic              clk,
   input  logic              rst_n,
+  input  logic              scan_en,
   input  logic              run,
   input  logic              load_determinant,
   input  logic [47:0]       determinant,
@@ -16,6 +17,7 @@
 
   logic [21:0] points_square;
   logic        square_valid;
+  logic        clk_square;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -29,14 +31,23 @@
     if (run && load_determinant) begin
       plane <= determinant != '0;
     end
-    if (run && load_points) begin
-      points_square <= 22'(points * points);
-    end
+  end
+
+  tgm_clock_gate u_square_gate (
+    .clk       (clk),
+    .enable    (run && load_points),
+    .scan_en   (scan_en),
+    .clk_gated (clk_square)
+  );
+
+  always_ff @(posedge clk_square) begin
+    points_square <= 22'(points * points);
   end
 
   tgm_solver_divide u_determinant (
     .clk          (clk),
     .rst_n        (rst_n),
+    .scan_en      (scan_en),
     .run          (run),
     .load         (load_determinant),
     .value        (determinant),
@@ -47,6 +58,7 @@
   tgm_solver_divide u_points (
     .clk          (clk),
     .rst_n        (rst_n),
+    .scan_en      (scan_en),
     .run          (run),
     .load         (square_valid),
     .value        ({26'd0, points_square}),
--- a/rtl/tgm_window.sv
+++ b/rtl/tgm_window.sv
@@ -218,28 +218,34 @@
   logic [28:0]        gather_sum_sq;
   logic [7:0]         gather_min;
   logic [7:0]         gather_max;
+  logic               clk_gather;
 
-  always_ff @(posedge clk) begin
-    if (cell_valid) begin
-      if (return_first) begin
-        gather_count <= 9'(cell_count);
-        gather_count_v <= weighted_count;
-        gather_count_vv <= squared_count;
-        gather_sum <= 19'(cell_height_sum);
-        gather_sum_v <= weighted_sum;
-        gather_sum_sq <= 29'(cell_height_sq_sum);
-        gather_min <= cell_min;
-        gather_max <= cell_max;
-      end else begin
-        gather_count <= gather_count + 9'(cell_count);
-        gather_count_v <= gather_count_v + weighted_count;
-        gather_count_vv <= gather_count_vv + squared_count;
-        gather_sum <= gather_sum + 19'(cell_height_sum);
-        gather_sum_v <= gather_sum_v + weighted_sum;
-        gather_sum_sq <= gather_sum_sq + 29'(cell_height_sq_sum);
-        gather_min <= (cell_min < gather_min) ? cell_min : gather_min;
-        gather_max <= (cell_max > gather_max) ? cell_max : gather_max;
-      end
+  tgm_clock_gate u_gather_gate (
+    .clk       (clk),
+    .enable    (cell_valid),
+    .scan_en   (scan_en),
+    .clk_gated (clk_gather)
+  );
+
+  always_ff @(posedge clk_gather) begin
+    if (return_first) begin
+      gather_count <= 9'(cell_count);
+      gather_count_v <= weighted_count;
+      gather_count_vv <= squared_count;
+      gather_sum <= 19'(cell_height_sum);
+      gather_sum_v <= weighted_sum;
+      gather_sum_sq <= 29'(cell_height_sq_sum);
+      gather_min <= cell_min;
+      gather_max <= cell_max;
+    end else begin
+      gather_count <= gather_count + 9'(cell_count);
+      gather_count_v <= gather_count_v + weighted_count;
+      gather_count_vv <= gather_count_vv + squared_count;
+      gather_sum <= gather_sum + 19'(cell_height_sum);
+      gather_sum_v <= gather_sum_v + weighted_sum;
+      gather_sum_sq <= gather_sum_sq + 29'(cell_height_sq_sum);
+      gather_min <= (cell_min < gather_min) ? cell_min : gather_min;
+      gather_max <= (cell_max > gather_max) ? cell_max : gather_max;
     end
   end
 
@@ -254,6 +260,7 @@
   logic [7:0]         ready_min;
   logic [7:0]         ready_max;
   logic               ready_load;
+  logic               clk_ready;
 
   assign ready_load = gather_full && (!ready_full || column_taken);
 
@@ -270,17 +277,22 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (ready_load) begin
-      ready_count <= gather_count;
-      ready_count_v <= gather_count_v;
-      ready_count_vv <= gather_count_vv;
-      ready_sum <= gather_sum;
-      ready_sum_v <= gather_sum_v;
-      ready_sum_sq <= gather_sum_sq;
-      ready_min <= gather_min;
-      ready_max <= gather_max;
-    end
+  tgm_clock_gate u_ready_gate (
+    .clk       (clk),
+    .enable    (ready_load),
+    .scan_en   (scan_en),
+    .clk_gated (clk_ready)
+  );
+
+  always_ff @(posedge clk_ready) begin
+    ready_count <= gather_count;
+    ready_count_v <= gather_count_v;
+    ready_count_vv <= gather_count_vv;
+    ready_sum <= gather_sum;
+    ready_sum_v <= gather_sum_v;
+    ready_sum_sq <= gather_sum_sq;
+    ready_min <= gather_min;
+    ready_max <= gather_max;
   end
 
   // Window of five column sums
@@ -488,36 +500,43 @@
   logic [7:0]         sum_zmin;
   logic [7:0]         sum_zmax;
 
-  always_ff @(posedge clk) begin
-    if (term_valid) begin
-      if (term_first) begin
-        sum_cell <= window_centre;
-        sum_n <= 11'(term_count);
-        sum_su <= term_count_u;
-        sum_sv <= 13'(term_count_v);
-        sum_suu <= term_count_uu;
-        sum_svv <= 13'(term_count_vv);
-        sum_suv <= term_count_uv;
-        sum_sz <= 21'(term_sum);
-        sum_suz <= term_sum_u;
-        sum_svz <= 23'(term_sum_v);
-        sum_szz <= 31'(term_sum_sq);
-        sum_zmin <= term_min;
-        sum_zmax <= term_max;
-      end else begin
-        sum_n <= sum_n + 11'(term_count);
-        sum_su <= sum_su + term_count_u;
-        sum_sv <= sum_sv + 13'(term_count_v);
-        sum_suu <= sum_suu + term_count_uu;
-        sum_svv <= sum_svv + 13'(term_count_vv);
-        sum_suv <= sum_suv + term_count_uv;
-        sum_sz <= sum_sz + 21'(term_sum);
-        sum_suz <= sum_suz + term_sum_u;
-        sum_svz <= sum_svz + 23'(term_sum_v);
-        sum_szz <= sum_szz + 31'(term_sum_sq);
-        sum_zmin <= (term_min < sum_zmin) ? term_min : sum_zmin;
-        sum_zmax <= (term_max > sum_zmax) ? term_max : sum_zmax;
-      end
+  logic clk_sum;
+
+  tgm_clock_gate u_sum_gate (
+    .clk       (clk),
+    .enable    (term_valid),
+    .scan_en   (scan_en),
+    .clk_gated (clk_sum)
+  );
+
+  always_ff @(posedge clk_sum) begin
+    if (term_first) begin
+      sum_cell <= window_centre;
+      sum_n <= 11'(term_count);
+      sum_su <= term_count_u;
+      sum_sv <= 13'(term_count_v);
+      sum_suu <= term_count_uu;
+      sum_svv <= 13'(term_count_vv);
+      sum_suv <= term_count_uv;
+      sum_sz <= 21'(term_sum);
+      sum_suz <= term_sum_u;
+      sum_svz <= 23'(term_sum_v);
+      sum_szz <= 31'(term_sum_sq);
+      sum_zmin <= term_min;
+      sum_zmax <= term_max;
+    end else begin
+      sum_n <= sum_n + 11'(term_count);
+      sum_su <= sum_su + term_count_u;
+      sum_sv <= sum_sv + 13'(term_count_v);
+      sum_suu <= sum_suu + term_count_uu;
+      sum_svv <= sum_svv + 13'(term_count_vv);
+      sum_suv <= sum_suv + term_count_uv;
+      sum_sz <= sum_sz + 21'(term_sum);
+      sum_suz <= sum_suz + term_sum_u;
+      sum_svz <= sum_svz + 23'(term_sum_v);
+      sum_szz <= sum_szz + 31'(term_sum_sq);
+      sum_zmin <= (term_min < sum_zmin) ? term_min : sum_zmin;
+      sum_zmax <= (term_max > sum_zmax) ? term_max : sum_zmax;
     end
   end
 
@@ -542,22 +561,29 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (patch_load) begin
-      patch_cell <= sum_cell;
-      patch_n <= sum_n;
-      patch_su <= sum_su;
-      patch_sv <= sum_sv;
-      patch_suu <= sum_suu;
-      patch_svv <= sum_svv;
-      patch_suv <= sum_suv;
-      patch_sz <= sum_sz;
-      patch_suz <= sum_suz;
-      patch_svz <= sum_svz;
-      patch_szz <= sum_szz;
-      patch_zmin <= sum_zmin;
-      patch_zmax <= sum_zmax;
-    end
+  logic clk_patch;
+
+  tgm_clock_gate u_patch_gate (
+    .clk       (clk),
+    .enable    (patch_load),
+    .scan_en   (scan_en),
+    .clk_gated (clk_patch)
+  );
+
+  always_ff @(posedge clk_patch) begin
+    patch_cell <= sum_cell;
+    patch_n <= sum_n;
+    patch_su <= sum_su;
+    patch_sv <= sum_sv;
+    patch_suu <= sum_suu;
+    patch_svv <= sum_svv;
+    patch_suv <= sum_suv;
+    patch_sz <= sum_sz;
+    patch_suz <= sum_suz;
+    patch_svz <= sum_svz;
+    patch_szz <= sum_szz;
+    patch_zmin <= sum_zmin;
+    patch_zmax <= sum_zmax;
   end
 
 endmodule
