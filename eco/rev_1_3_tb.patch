--- a/tb/tgm_tb_pkg.sv
+++ b/tb/tgm_tb_pkg.sv
@@ -18,7 +18,7 @@
   localparam logic [11:0] REG_STATUS       = 12'h030;
   localparam logic [11:0] REG_FRAME_POINTS = 12'h034;
 
-  localparam logic [31:0] ID_VALUE = 32'h5447_4D02;
+  localparam logic [31:0] ID_VALUE = 32'h5447_4D03;
 
   typedef struct packed {
     logic signed [15:0] x;
--- a/tb/tgm_tb.sv
+++ b/tb/tgm_tb.sv
@@ -210,6 +210,11 @@
   logic [47:0] point_held = '0;
   logic last_held = 0;
 
+  // Whether each frame since the core reset dropped a point, for the points-dropped interrupt
+  bit frame_dropping = 0;
+  bit frame_dropped [$];
+  longint frame_end_cycle [$];
+
   always @(posedge clk_core) begin : point_port
     bit taken;
     taken = rst_core_n && pt_valid && pt_ready;
@@ -231,6 +236,7 @@
 
     if (!rst_core_n) begin
       frame_open = 0;
+      frame_dropping = 0;
       taken = 0;
     end
 
@@ -241,10 +247,14 @@
         frame_first_point = points_taken;
       end
       points_taken++;
+      if (!map_reference::in_grid(make_point(int'($signed(pt_data[15:0])), int'($signed(pt_data[31:16])), 0))) frame_dropping = 1;
       if (pt_last) begin
         frame_open = 0;
         frames_ended++;
         end_cycles.push_back(core_cycle);
+        frame_dropped.push_back(frame_dropping);
+        frame_end_cycle.push_back(core_cycle);
+        frame_dropping = 0;
         if (measure_intake) begin
           intake_points += points_taken - frame_first_point;
           intake_cycles += core_cycle - frame_first_cycle + 1;
@@ -954,7 +964,25 @@
   // ---------------------------------------------------------------------------
   // Resets
 
+  // Drop state that a map-done flag arriving now may carry, bit v for value v. The next flag is that of
+  // the oldest map not yet seen. While rst_core_n is low it is the one the core may have left in the
+  // status crossing.
+  logic [1:0] crossing_dropped = 2'b01;
+
+  function automatic logic [1:0] oldest_map_dropped();
+    if (maps_seen < frame_dropped.size()) return frame_dropped[maps_seen] ? 2'b10 : 2'b01;
+    return 2'b01;
+  endfunction
+
+  function automatic logic [1:0] next_flag_dropped();
+    return rst_core_n ? oldest_map_dropped() : crossing_dropped;
+  endfunction
+
   task automatic on_core_reset();
+    crossing_dropped = oldest_map_dropped();
+    frame_dropped.delete();
+    frame_end_cycle.delete();
+    frame_dropping = 0;
     core_was_reset = 1;
     frames_ended = 0;
     maps_seen = 0;
@@ -1507,16 +1535,20 @@
   // Map and transfer completions are not visible at the ports, so we keep
   // every state that the interrupt registers may be in and drop the states
   // that apb_irq or a register read rules out. A state packs map done
-  // (bit 0), configuration taken (bit 1) and a configuration-taken set still
-  // owed by a transfer (bit 2). With IRQ_ENABLE[1] set, apb_irq shows the
-  // edge of every configuration-taken set.
+  // (bit 0), configuration taken (bit 1), points dropped (bit 2) and a
+  // configuration-taken set still owed by a transfer (bit 3), so its first
+  // three bits are those of IRQ_STATUS. With IRQ_ENABLE[1] set, apb_irq
+  // shows the edge of every configuration-taken set, and with IRQ_ENABLE[2]
+  // that of every points-dropped set.
   localparam int DONE_BIT = 0;
   localparam int TAKEN_BIT = 1;
-  localparam int OWED_BIT = 2;
-
-  logic [7:0] irq_states = 8'h01;
-  logic [7:0] irq_states_before = 8'h01;
-  logic [1:0] irq_enable = 2'b00;
+  localparam int DROPPED_BIT = 2;
+  localparam int OWED_BIT = 3;
+  localparam int IRQ_STATES = 16;
+
+  logic [15:0] irq_states = 16'h0001;
+  logic [15:0] irq_states_before = 16'h0001;
+  logic [2:0] irq_enable = 3'b000;
   bit apb_reset_fresh = 0;
   bit clear_meets_set = 0;
   int core_down_edges = 0;
@@ -1527,12 +1559,16 @@
   longint taken_set_edge = -1;
   int taken_sets = 0;
   int taken_sets_at_clear = 0;
+  bit dropped_clear_meets_set = 0;
+  int dropped_sets = 0;
+  int dropped_sets_at_clear = 0;
   longint irq_samples = 0;
 
   // The last modelled edge, so that a read can narrow the states before it
-  logic [1:0] edge_cleared = 2'b00;
+  logic [2:0] edge_cleared = 3'b000;
   bit edge_config_write = 0;
   bit edge_done_may = 0;
+  logic [1:0] edge_done_dropped = 2'b01;
   bit edge_taken_may = 0;
   bit edge_rearm = 0;
   bit edge_modelled = 0;
@@ -1540,19 +1576,19 @@
   int taken_reads_set_at_setup = 0;
   int taken_reads_set_before_setup = 0;
 
-  function automatic int irq_state(bit done, bit taken, bit owed);
-    return int'(done) | (int'(taken) << 1) | (int'(owed) << 2);
+  function automatic int irq_state(bit done, bit taken, bit owed, bit dropped);
+    return int'(done) | (int'(taken) << TAKEN_BIT) | (int'(dropped) << DROPPED_BIT) | (int'(owed) << OWED_BIT);
   endfunction
 
-  function automatic logic [7:0] states_where(logic [7:0] states, int field, bit value);
-    logic [7:0] kept = '0;
-    for (int s = 0; s < 8; s++) if (states[s] && s[field] == value) kept[s] = 1'b1;
+  function automatic logic [15:0] states_where(logic [15:0] states, int field, bit value);
+    logic [15:0] kept = '0;
+    for (int s = 0; s < IRQ_STATES; s++) if (states[s] && s[field] == value) kept[s] = 1'b1;
     return kept;
   endfunction
 
-  function automatic logic [7:0] states_forced(logic [7:0] states, int field, bit value);
-    logic [7:0] forced = '0;
-    for (int s = 0; s < 8; s++) begin
+  function automatic logic [15:0] states_forced(logic [15:0] states, int field, bit value);
+    logic [15:0] forced = '0;
+    for (int s = 0; s < IRQ_STATES; s++) begin
       int changed = s;
       changed[field] = value;
       if (states[s]) forced[changed] = 1'b1;
@@ -1560,16 +1596,16 @@
     return forced;
   endfunction
 
-  function automatic bit state_irq(int s, logic [1:0] enable);
-    return (s[DONE_BIT] && enable[0]) || (s[TAKEN_BIT] && enable[1]);
+  function automatic bit state_irq(int s, logic [2:0] enable);
+    return (s[DONE_BIT] && enable[0]) || (s[TAKEN_BIT] && enable[1]) || (s[DROPPED_BIT] && enable[2]);
   endfunction
 
-  function automatic string states_text(logic [7:0] states);
+  function automatic string states_text(logic [15:0] states);
     string text = "";
-    for (int s = 0; s < 8; s++) begin
+    for (int s = 0; s < IRQ_STATES; s++) begin
       if (!states[s]) continue;
       if (text != "") text = {text, " or "};
-      text = {text, $sformatf("%0d%0d", s[TAKEN_BIT], s[DONE_BIT])};
+      text = {text, $sformatf("%0d%0d%0d", s[DROPPED_BIT], s[TAKEN_BIT], s[DONE_BIT])};
       if (s[OWED_BIT]) text = {text, " (set owed)"};
     end
     return text;
@@ -1577,32 +1613,37 @@
 
   // One clk_apb edge. A completing transfer wins over a write of 1 to bit 1,
   // and a threshold or MOTION write keeps its transfer outstanding, so no set
-  // falls on the edge of such a write.
-  function automatic logic [7:0] irq_edge(logic [7:0] states, logic [1:0] cleared, bit config_write,
-                                          bit done_may, bit taken_may, bit rearm);
-    logic [7:0] following = '0;
-    for (int s = 0; s < 8; s++) begin
+  // falls on the edge of such a write. A map-done flag sets bit 2 with bit 0
+  // when its map's frame dropped points (done_dropped[1]) and wins over a
+  // write of 1 to bit 2.
+  function automatic logic [15:0] irq_edge(logic [15:0] states, logic [2:0] cleared, bit config_write,
+                                           bit done_may, logic [1:0] done_dropped, bit taken_may, bit rearm);
+    logic [15:0] following = '0;
+    for (int s = 0; s < IRQ_STATES; s++) begin
       bit done;
       bit taken;
       bit owed;
+      bit dropped;
       if (!states[s]) continue;
       done = s[DONE_BIT] && !cleared[0];
       taken = s[TAKEN_BIT] && !cleared[1] && !config_write;
       owed = s[OWED_BIT] || config_write;
-      following[irq_state(done, taken, owed || rearm)] = 1'b1;
-      if (done_may) following[irq_state(1, taken, owed || rearm)] = 1'b1;
-      if (taken_may && owed && !config_write) begin
-        following[irq_state(done, 1, rearm)] = 1'b1;
-        if (done_may) following[irq_state(1, 1, rearm)] = 1'b1;
+      dropped = s[DROPPED_BIT] && !cleared[2];
+      following[irq_state(done, taken, owed || rearm, dropped)] = 1'b1;
+      for (int v = 0; v < 2; v++) begin
+        if (!done_may || !done_dropped[v]) continue;
+        following[irq_state(1, taken, owed || rearm, dropped || v == 1)] = 1'b1;
+        if (taken_may && owed && !config_write) following[irq_state(1, 1, rearm, dropped || v == 1)] = 1'b1;
       end
+      if (taken_may && owed && !config_write) following[irq_state(done, 1, rearm, dropped)] = 1'b1;
     end
     return following;
   endfunction
 
   always @(negedge rst_apb_n) begin : irq_apb_reset
-    irq_states = 8'h01 << irq_state(0, 0, 1);
+    irq_states = 16'h0001 << irq_state(0, 0, 1, 0);
     irq_states_before = irq_states;
-    irq_enable = 2'b00;
+    irq_enable = 3'b000;
     apb_reset_fresh = 1;
   end
 
@@ -1610,15 +1651,16 @@
     longint this_edge;
     bit completed;
     logic [11:0] word;
-    logic [1:0] cleared;
-    logic [1:0] enable_next;
+    logic [2:0] cleared;
+    logic [2:0] enable_next;
     bit config_write;
     bit done_may;
+    logic [1:0] done_dropped;
     bit taken_may;
     bit rearm;
-    logic [7:0] matching;
-    logic [7:0] earlier;
-    logic [7:0] following;
+    logic [15:0] matching;
+    logic [15:0] earlier;
+    logic [15:0] following;
     this_edge = apb_cycle;
 
     // Core reset as the register side may see it
@@ -1636,20 +1678,25 @@
       apb_reset_fresh = 0;
     end else if (judging && !$isunknown(apb_irq)) begin
       matching = '0;
-      for (int s = 0; s < 8; s++) if (irq_states[s] && state_irq(s, irq_enable) == apb_irq) matching[s] = 1'b1;
+      for (int s = 0; s < IRQ_STATES; s++) if (irq_states[s] && state_irq(s, irq_enable) == apb_irq) matching[s] = 1'b1;
       irq_samples++;
       if (matching == '0) begin
-        fail($sformatf("apb_irq %0b with IRQ_ENABLE %b, but IRQ_STATUS[1:0] can only be %s", apb_irq, irq_enable, states_text(irq_states)));
-        for (int s = 0; s < 8; s++) if (state_irq(s, irq_enable) == apb_irq) matching[s] = 1'b1;
+        fail($sformatf("apb_irq %0b with IRQ_ENABLE %b, but IRQ_STATUS[2:0] can only be %s", apb_irq, irq_enable, states_text(irq_states)));
+        for (int s = 0; s < IRQ_STATES; s++) if (state_irq(s, irq_enable) == apb_irq) matching[s] = 1'b1;
       end
       if (irq_enable[1] && states_where(irq_states, TAKEN_BIT, 0) != '0 && states_where(matching, TAKEN_BIT, 0) == '0) begin
         taken_sets++;
         taken_set_edge = this_edge - 1;
         if (clear_meets_set) taken_sets_at_clear++;
       end
+      if (irq_enable[2] && states_where(irq_states, DROPPED_BIT, 0) != '0 && states_where(matching, DROPPED_BIT, 0) == '0) begin
+        dropped_sets++;
+        if (dropped_clear_meets_set) dropped_sets_at_clear++;
+      end
       irq_states = matching;
     end
     clear_meets_set = 0;
+    dropped_clear_meets_set = 0;
 
     // Reads. A read without a wait state shows the registers as they stood before the edge that ended its
     // setup phase, so it narrows the states after the edge before that one, and through the last modelled
@@ -1659,38 +1706,38 @@
     if (judging && completed && !apb_pwrite) begin
       case (word)
         REG_IRQ_ENABLE: begin
-          if (apb_prdata !== {30'd0, irq_enable}) fail($sformatf("IRQ_ENABLE read %h, expected %h", apb_prdata, {30'd0, irq_enable}));
+          if (apb_prdata !== {29'd0, irq_enable}) fail($sformatf("IRQ_ENABLE read %h, expected %h", apb_prdata, {29'd0, irq_enable}));
         end
         REG_IRQ_STATUS: begin
-          if (apb_prdata[31:2] !== 30'd0) fail($sformatf("IRQ_STATUS read %h, with bits set outside [1:0]", apb_prdata));
+          if (apb_prdata[31:3] !== 29'd0) fail($sformatf("IRQ_STATUS read %h, with bits set outside [2:0]", apb_prdata));
           if (setup_edge_seen && edge_modelled) begin
-            if (irq_enable == 2'b10 && irq_at_setup === 1'b0 && apb_irq === 1'b1) taken_reads_set_at_setup++;
-            if (irq_enable == 2'b10 && irq_before_setup === 1'b0 && irq_at_setup === 1'b1) taken_reads_set_before_setup++;
+            if (irq_enable == 3'b010 && irq_at_setup === 1'b0 && apb_irq === 1'b1) taken_reads_set_at_setup++;
+            if (irq_enable == 3'b010 && irq_before_setup === 1'b0 && irq_at_setup === 1'b1) taken_reads_set_before_setup++;
             earlier = irq_states_before;
-            for (int b = 0; b < 2; b++) begin
+            for (int b = 0; b < 3; b++) begin
               bit value;
               value = apb_prdata[b] === 1'b1;
               if (states_where(earlier, b, value) == '0) begin
-                fail($sformatf("IRQ_STATUS read %h, but bit %0d was %0d before the edge that ended the setup phase (IRQ_STATUS[1:0] %s)",
+                fail($sformatf("IRQ_STATUS read %h, but bit %0d was %0d before the edge that ended the setup phase (IRQ_STATUS[2:0] %s)",
                                apb_prdata, b, !value, states_text(earlier)));
                 earlier = states_forced(earlier, b, value);
               end else begin
                 earlier = states_where(earlier, b, value);
               end
             end
-            following = irq_edge(earlier, edge_cleared, edge_config_write, edge_done_may, edge_taken_may, edge_rearm) & irq_states;
+            following = irq_edge(earlier, edge_cleared, edge_config_write, edge_done_may, edge_done_dropped, edge_taken_may, edge_rearm) & irq_states;
             if (following == '0) fail($sformatf("IRQ_STATUS read %h, which apb_irq since the edge that ended the setup phase rules out", apb_prdata));
             else irq_states = following;
-          end else for (int b = 0; b < 2; b++) begin
+          end else for (int b = 0; b < 3; b++) begin
             if (apb_prdata[b] === 1'b1) begin
               if (states_where(irq_states, b, 1) == '0) begin
-                fail($sformatf("IRQ_STATUS read %h, but bit %0d cannot be set (IRQ_STATUS[1:0] %s)", apb_prdata, b, states_text(irq_states)));
+                fail($sformatf("IRQ_STATUS read %h, but bit %0d cannot be set (IRQ_STATUS[2:0] %s)", apb_prdata, b, states_text(irq_states)));
                 irq_states = states_forced(irq_states, b, 1);
               end else begin
                 irq_states = states_where(irq_states, b, 1);
               end
             end else if (states_where(irq_states_before, b, 0) == '0) begin
-              fail($sformatf("IRQ_STATUS read %h, but bit %0d was set (IRQ_STATUS[1:0] %s)", apb_prdata, b, states_text(irq_states_before)));
+              fail($sformatf("IRQ_STATUS read %h, but bit %0d was set (IRQ_STATUS[2:0] %s)", apb_prdata, b, states_text(irq_states_before)));
               irq_states = states_forced(irq_states, b, 0);
             end
           end
@@ -1711,13 +1758,13 @@
     end
 
     // Writes
-    cleared = 2'b00;
+    cleared = 3'b000;
     config_write = 0;
     enable_next = irq_enable;
     if (completed && apb_pwrite) begin
       case (word)
-        REG_IRQ_ENABLE: enable_next = apb_pwdata[1:0];
-        REG_IRQ_STATUS: cleared = apb_pwdata[1:0];
+        REG_IRQ_ENABLE: enable_next = apb_pwdata[2:0];
+        REG_IRQ_STATUS: cleared = apb_pwdata[2:0];
         REG_TILT_LIMIT, REG_ROUGH_LIMIT, REG_STEP_LIMIT, REG_MIN_POINTS, REG_DECAY, REG_MOTION: begin
           config_write = 1;
           config_write_edge = this_edge;
@@ -1732,19 +1779,22 @@
     setup_edge_seen = apb_psel === 1'b1 && apb_penable === 1'b0;
     edge_modelled = rst_apb_n;
     if (!rst_apb_n) begin
-      irq_states = 8'h01 << irq_state(0, 0, 1);
-      irq_enable = 2'b00;
+      irq_states = 16'h0001 << irq_state(0, 0, 1, 0);
+      irq_enable = 3'b000;
     end else begin
       done_may = frames_ended > maps_seen || (!rst_core_n && core_down_edges <= 3);
+      done_dropped = next_flag_dropped();
       taken_may = rst_core_n ? core_up_edges >= 2 : core_down_edges <= 3;
       rearm = rst_core_n ? core_up_edges == 1 : core_down_edges == 4;
       if (cleared[1]) taken_clear_edge = this_edge;
       clear_meets_set = cleared[1] && taken_may && !config_write && states_where(irq_states, OWED_BIT, 1) != '0;
-      irq_states = irq_edge(irq_states, cleared, config_write, done_may, taken_may, rearm);
+      dropped_clear_meets_set = cleared[2] && done_may && done_dropped[1];
+      irq_states = irq_edge(irq_states, cleared, config_write, done_may, done_dropped, taken_may, rearm);
       irq_enable = enable_next;
       edge_cleared = cleared;
       edge_config_write = config_write;
       edge_done_may = done_may;
+      edge_done_dropped = done_dropped;
       edge_taken_may = taken_may;
       edge_rearm = rearm;
     end
@@ -1806,17 +1856,18 @@
     if (apb_irq !== level) fail($sformatf("apb_irq %b %s", apb_irq, what));
   endtask
 
-  // A revision 1.0 driver enables every bit and clears only bit 0
+  // A revision 1.0 driver enables every bit and clears only bit 0. Bit 2 still holds the report of the
+  // saturated frame's map, which nothing has cleared.
   task automatic taken_old_driver();
     apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
-    expect_register(REG_IRQ_ENABLE, 32'h3, 32'hFFFF_FFFF, "IRQ_ENABLE after a write of all ones");
+    expect_register(REG_IRQ_ENABLE, 32'h7, 32'hFFFF_FFFF, "IRQ_ENABLE after a write of all ones");
     apb_write(REG_IRQ_STATUS, 32'h3);
     write_register(REG_DECAY, registers.decay);
     wait_config_taken();
     expect_irq(1, "once a transfer was taken with every IRQ_ENABLE bit written 1");
     apb_write(REG_IRQ_STATUS, 32'h1);
     expect_irq(1, "after a write of 1 to IRQ_STATUS bit 0 alone");
-    expect_register(REG_IRQ_STATUS, 32'h2, 32'hFFFF_FFFF, "IRQ_STATUS after a write of 1 to bit 0 alone");
+    expect_register(REG_IRQ_STATUS, 32'h6, 32'hFFFF_FFFF, "IRQ_STATUS after a write of 1 to bit 0 alone");
     apb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
     expect_register(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after a write of all ones");
     expect_irq(0, "after IRQ_STATUS was written all ones");
@@ -1905,7 +1956,7 @@
     int reads [2];
     bit lost;
 
-    // Both bits and both enables are kept
+    // Every bit and enable is kept. Bit 2 holds the report of the first maps, whose frames dropped points.
     apb_write(REG_IRQ_ENABLE, 32'h3);
     wait_config_taken();
     points.delete();
@@ -1930,7 +1981,7 @@
     apb_wait(reads[0], value, lost);
     if (value !== 32'h3) fail($sformatf("IRQ_ENABLE %h in the first access after a core reset, expected 00000003 kept", value));
     apb_wait(reads[1], value, lost);
-    if (value !== 32'h3) fail($sformatf("IRQ_STATUS %h in the first access after a core reset, expected 00000003 kept", value));
+    if (value !== 32'h7) fail($sformatf("IRQ_STATUS %h in the first access after a core reset, expected 00000007 kept", value));
     wait_core_ready();
     apb_write(REG_IRQ_STATUS, 32'h1);
     apb_write(REG_IRQ_ENABLE, 32'h2);
@@ -2013,6 +2064,410 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Points-dropped interrupt
+
+  // A frame of in-grid points with outside points among them, just beyond each grid edge and far out. The
+  // last point is an outside one when there are any, since it counts as dropped too.
+  task automatic drop_frame(int grid_points, int outside, output point_t points [$]);
+    int beyond [6] = '{3200, -3201, 3399, -3400, 32767, -32768};
+    point_t p;
+    points.delete();
+    for (int i = 0; i < grid_points; i++) points.push_back(point_in_cell(8 + random_below(16), 8 + random_below(16), random_range(480, 520)));
+    for (int i = 0; i < outside; i++) begin
+      p = point_in_cell(random_below(GRID), random_below(GRID), 500);
+      if (i % 2) p.x = 16'(beyond[random_below(6)]);
+      else p.y = 16'(beyond[random_below(6)]);
+      if (i == outside - 1) points.push_back(p);
+      else points.insert(random_below(points.size() + 1), p);
+    end
+    points[$].last = 1;
+  endtask
+
+  // One frame whose map is awaited by polling IRQ_STATUS[0], for tests in which apb_irq does not show bit 0.
+  // IRQ_ENABLE is 1 while wait_map takes the map, and is then set to enable.
+  task automatic play_polled(point_t points [$], string what, logic [31:0] enable);
+    map_image made;
+    logic [31:0] value;
+    int index = frames_ended;
+    int seq;
+    longint limit;
+    reference.clear();
+    foreach (points[i]) reference.add(points[i]);
+    made = reference.build(finished_map, take_settings(), 1'b0);
+    made.name = what;
+    expect_map(made);
+    queue_points(points, 1);
+    wait_frames(index + 1);
+    limit = core_cycle + MAP_TIMEOUT_CYCLES;
+    do begin
+      wait_apb(40);
+      apb_read(REG_IRQ_STATUS, value);
+      if (core_cycle > limit) begin
+        fail($sformatf("IRQ_STATUS bit 0 never set for %s", what));
+        finish_run();
+      end
+    end while (value[0] !== 1'b1);
+    apb_write(REG_IRQ_ENABLE, 32'h1);
+    wait_map(-1, seq);
+    apb_write(REG_IRQ_ENABLE, enable);
+    check_frame_points(reference.points, reference.dropped, what);
+    read_map();
+    maps_checked = index + 1;
+    finished_map = made;
+  endtask
+
+  // Short frames taken while the map before them is still solved and merged, so that the status image that
+  // carries a map's done flag can already show the next frame's FRAME_POINTS. Bit 2 must report the frame
+  // of each map. Each frame after the first is offered when pt_ready rises (RISE) or a lead of some cycles
+  // before the flag of the map before it is due, so the next frame ends well before the flag, just before
+  // the map completes, with its FRAME_POINTS still in the status crossing, and after the flag. In the
+  // second case the flag comes later than due, behind or with that image.
+  task automatic dropped_order();
+    localparam int FRAMES = 13;
+    localparam int RISE = 1000000;
+    int grid_points [FRAMES] = '{400, 1, 0, 1, 3, 0, 1, 2, 0, 1, 0, 2, 0};
+    int outside [FRAMES] = '{256, 0, 1, 0, 2, 1, 0, 0, 4, 0, 3, 0, 2};
+    int lead [FRAMES] = '{RISE, RISE, RISE, 14, 20, RISE, 26, RISE, -60, 8, 22, 17, 11};
+    int base = frames_ended;
+    longint window = -1;
+    longint ready_cycle [FRAMES] = '{default: -1};
+    int ended_before [2] = '{0, 0};
+    int ended_near [2] = '{0, 0};
+    int ended_after [2] = '{0, 0};
+    int flag_held [2] = '{0, 0};
+    settings applied = take_settings();
+    map_image prior = finished_map;
+    point_t points [$];
+    logic [31:0] value;
+
+    if (maps_checked != base) begin
+      fail("the points-dropped order test must start with every map read");
+      return;
+    end
+    expect_register(REG_IRQ_STATUS, 32'h4, 32'h4, "IRQ_STATUS[2] after a frame of one dropped point");
+    apb_write(REG_IRQ_STATUS, 32'h4);
+    expect_register(REG_IRQ_STATUS, 32'h0, 32'h4, "IRQ_STATUS[2] after a write of 1 to it");
+
+    fork
+      begin : feeder
+        for (int k = 0; k < FRAMES; k++) begin
+          map_image made;
+          drop_frame(grid_points[k], outside[k], points);
+          reference.clear();
+          foreach (points[i]) reference.add(points[i]);
+          made = reference.build(prior, applied, 1'b0);
+          made.name = $sformatf("frame %0d of the points-dropped order test", k);
+          expect_map(made);
+          prior = made;
+          if (k > 0) begin
+            wait_frames(base + k);
+            while (pt_ready !== 1'b0) @(posedge clk_core);
+            while (pt_ready !== 1'b1) @(posedge clk_core);
+            ready_cycle[k] = core_cycle;
+            if (lead[k] != RISE) begin
+              while (window < 0) @(posedge clk_core);
+              if (window > lead[k]) wait_core(int'(window - lead[k]));
+            end
+          end
+          queue_points(points, 0);
+        end
+      end
+      begin : reader
+        for (int k = 0; k < FRAMES; k++) begin
+          longint limit = core_cycle + MAP_TIMEOUT_CYCLES;
+          longint flag_cycle;
+          longint next_end;
+          bit dropped = outside[k] > 0;
+          int seq;
+          int order;
+          wait_frames(base + k + 1);
+          while (apb_irq !== 1'b1) begin
+            @(posedge clk_core);
+            if (core_cycle > limit) begin
+              fail($sformatf("no map-done interrupt for frame %0d of the points-dropped order test", k));
+              finish_run();
+            end
+          end
+          flag_cycle = core_cycle;
+          next_end = frame_end_cycle.size() > base + k + 1 ? frame_end_cycle[base + k + 1] : -1;
+          if (k == 0) begin
+            if (ready_cycle[1] < 0) begin
+              fail("map 0 of the order test completed before pt_ready rose for the next frame");
+              finish_run();
+            end
+            window = flag_cycle - ready_cycle[1];
+          end
+          wait_map(-1, seq);
+          apb_read(REG_IRQ_STATUS, value);
+          if (value[2] !== dropped)
+            fail($sformatf("IRQ_STATUS %h after map %0d of the order test, whose frame dropped %0d points, with the next frame (%0d dropped) %s",
+                           value, k, outside[k], k + 1 < FRAMES ? outside[k + 1] : 0,
+                           next_end < 0 ? "ending after the flag" : $sformatf("ending %0d cycles before the flag", flag_cycle - next_end)));
+          if (value[2]) apb_write(REG_IRQ_STATUS, 32'h4);
+          apb_read(REG_FRAME_POINTS, value);
+          if (value !== {16'(outside[k]), 16'(grid_points[k] + outside[k])} &&
+              !(k + 1 < FRAMES && value === {16'(outside[k + 1]), 16'(grid_points[k + 1] + outside[k + 1])}))
+            fail($sformatf("FRAME_POINTS %h after map %0d of the order test, which belongs to neither its frame nor the next", value, k));
+
+          // Orders where only one of the two frames dropped points, as the next frame ended against the flag
+          if (k + 1 < FRAMES && (outside[k] > 0) != (outside[k + 1] > 0)) begin
+            order = outside[k] > 0 ? 0 : 1;
+            if (next_end >= 0 && flag_cycle - next_end > 12) ended_before[order]++;
+            else if (next_end >= 0 && flag_cycle >= next_end) ended_near[order]++;
+            else ended_after[order]++;
+            if (k > 0 && flag_cycle - ready_cycle[k + 1] - window > 4) flag_held[order]++;
+          end
+          if (k > 0 && k + 1 < FRAMES)
+            note($sformatf("order test map %0d: next frame offered with lead %0d, ended %0d cycles before the flag, flag %0d cycles after due",
+                           k, lead[k + 1], next_end < 0 ? -1 : flag_cycle - next_end, flag_cycle - ready_cycle[k + 1] - window));
+          read_map();
+          maps_checked = base + k + 1;
+        end
+      end
+    join
+    finished_map = prior;
+    note($sformatf("pt_ready rises %0d cycles before the flag of the map before; the next frame ended, dropped then clean: %0d before, %0d near and %0d after the flag, %0d flags held; clean then dropped: %0d, %0d, %0d and %0d",
+                   window, ended_before[0], ended_near[0], ended_after[0], flag_held[0], ended_before[1], ended_near[1], ended_after[1], flag_held[1]));
+    if (ended_before[0] == 0 || ended_before[1] == 0 || ended_after[0] + ended_near[0] == 0 || ended_after[1] + ended_near[1] == 0)
+      fail("the next frame did not end on both sides of the previous map's flag in both orders, so the test is blind");
+    if (flag_held[0] == 0 || flag_held[1] == 0)
+      fail("no flag came late behind the next frame's FRAME_POINTS in one of the orders, so the test is blind");
+  endtask
+
+  // IRQ_ENABLE[2] and IRQ_STATUS[2] at the registers: read-back, masking, writes that leave bit 2, its
+  // clear, and a set at the edge of a write of 1 to it
+  task automatic dropped_registers();
+    logic [31:0] enables [7] = '{32'h4, 32'h5, 32'h6, 32'h3, 32'hFFFF_FFF8, 32'hFFFF_FFFB, 32'h7};
+    point_t points [$];
+    logic [31:0] value;
+    int rounds = 0;
+
+    wait_config_taken();
+    apb_write(REG_IRQ_ENABLE, 32'h0);
+    apb_write(REG_IRQ_STATUS, 32'h7);
+    expect_register(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after a write of 7");
+    expect_register(REG_ID, 32'h5447_4D03, 32'hFFFF_FFFF, "ID of revision 1.3");
+    foreach (enables[i]) begin
+      apb_write(REG_IRQ_ENABLE, enables[i]);
+      expect_register(REG_IRQ_ENABLE, enables[i] & 32'h7, 32'hFFFF_FFFF, $sformatf("IRQ_ENABLE after a write of %h", enables[i]));
+    end
+
+    // One point dropped, with bit 2 masked
+    apb_write(REG_IRQ_ENABLE, 32'h3);
+    drop_frame(150, 1, points);
+    play_polled(points, "one point dropped with IRQ_ENABLE[2] clear", 32'h3);
+    expect_register(REG_IRQ_STATUS, 32'h4, 32'hFFFF_FFFF, "IRQ_STATUS after a masked map whose frame dropped its last point");
+    expect_irq(0, "with IRQ_STATUS[2] set and IRQ_ENABLE[2] clear");
+    apb_write(REG_IRQ_STATUS, 32'h0);
+    apb_write(REG_IRQ_STATUS, 32'h3);
+    apb_write(REG_IRQ_STATUS, 32'hFFFF_FFF8);
+    expect_register(REG_IRQ_STATUS, 32'h4, 32'hFFFF_FFFF, "IRQ_STATUS after writes of 0, of 1 to bits 0 and 1 and of 1 to unlisted bits");
+
+    // Masking into apb_irq
+    apb_write(REG_IRQ_ENABLE, 32'h4);
+    expect_irq(1, "with IRQ_STATUS[2] and IRQ_ENABLE[2] set");
+    apb_write(REG_IRQ_ENABLE, 32'h3);
+    expect_irq(0, "with IRQ_STATUS[2] set and IRQ_ENABLE 3");
+    apb_write(REG_IRQ_ENABLE, 32'h7);
+    expect_irq(1, "with IRQ_STATUS[2] set and IRQ_ENABLE 7");
+    apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFB);
+    expect_irq(0, "with IRQ_STATUS[2] set and IRQ_ENABLE written fffffffb");
+    apb_write(REG_IRQ_ENABLE, 32'h4);
+    expect_irq(1, "once IRQ_ENABLE[2] was set again");
+    apb_write(REG_IRQ_STATUS, 32'h4);
+    expect_irq(0, "after a write of 1 to IRQ_STATUS[2]");
+    expect_register(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after a write of 1 to bit 2");
+
+    // No point dropped, with bit 2 enabled, so apb_irq stays low through the map
+    drop_frame(150, 0, points);
+    play_polled(points, "no point dropped with IRQ_ENABLE[2] set", 32'h4);
+    expect_register(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after a map whose frame dropped nothing");
+
+    // Writes of 1 to bit 2 back to back from the frame end, until apb_irq shows the set. The flag keeps its
+    // clk_apb phase from round to round, so odd rounds start the writes one cycle later, and the sets fall
+    // both on the edge of a write, which must leave the bit set, and between writes.
+    while (rounds < 8 && (dropped_sets_at_clear == 0 || dropped_sets == dropped_sets_at_clear)) begin
+      int sets_before = dropped_sets;
+      int index = frames_ended;
+      drop_frame(100, 1 + random_below(3), points);
+      fork
+        play_polled(points, $sformatf("points dropped under writes of 1 to IRQ_STATUS[2], round %0d", rounds), 32'h4);
+        begin
+          wait_frames(index + 1);
+          repeat (rounds % 2) @(negedge clk_apb);
+          while (dropped_sets == sets_before && maps_seen == index) begin
+            if (apb_op_write.size() < 2) void'(apb_post(1, REG_IRQ_STATUS, 32'h4));
+            @(negedge clk_apb);
+          end
+        end
+      join
+      if (dropped_sets == sets_before) fail($sformatf("apb_irq never showed IRQ_STATUS[2] set by the map of round %0d", rounds));
+      rounds++;
+    end
+    note($sformatf("IRQ_STATUS[2] sets shown by apb_irq: %0d, of which %0d at the edge of a write of 1 to it", dropped_sets, dropped_sets_at_clear));
+    if (dropped_sets_at_clear == 0 || dropped_sets == dropped_sets_at_clear)
+      fail("the sets of IRQ_STATUS[2] did not fall both on and off the edge of a clearing write, so the test is blind");
+    apb_write(REG_IRQ_STATUS, 32'h7);
+    apb_write(REG_IRQ_ENABLE, 32'h0);
+  endtask
+
+  // Core reset alone in mid-frame and mid-sweep of frames that dropped points, and near the flag of such a
+  // map. IRQ_STATUS[2] and IRQ_ENABLE[2] are kept, the lost frame never reports its drops, and a flag cut by
+  // the reset sets bit 2 only with bit 0.
+  task automatic dropped_core_reset();
+    point_t points [$];
+    point_t clean [$];
+    logic [31:0] value;
+    int reads [3];
+    bit lost;
+    longint ended;
+
+    apb_write(REG_IRQ_ENABLE, 32'h1);
+    drop_frame(300, 4, points);
+    play_points(points, take_settings(), "points dropped before a core reset");
+    apb_write(REG_IRQ_ENABLE, 32'h5);
+    expect_irq(1, "with IRQ_STATUS[2] and IRQ_ENABLE[2] set before a core reset");
+
+    for (int shot = 0; shot < 2; shot++) begin
+      int index = frames_ended;
+      string where = shot == 0 ? "mid-frame" : "mid-sweep";
+      logic [31:0] kept = shot == 0 ? 32'h4 : 32'h0;
+      drop_frame(600, 40, points);
+      queue_points(points, 1);
+      if (shot == 0) while (point_queue.size() > 300) @(posedge clk_core);
+      else begin
+        wait_frames(index + 1);
+        wait_core(random_range(2000, 12000));
+      end
+      #(random_below(9));
+      fork
+        pulse_resets(1, 0);
+        begin
+          drop_points();
+          #50;
+          reads[0] = apb_post(0, REG_IRQ_STATUS);
+          if (apb_irq !== kept[2]) fail($sformatf("apb_irq %b during a core reset %s with IRQ_ENABLE 5 and IRQ_STATUS[2] %0d", apb_irq, where, kept[2]));
+        end
+      join
+      reads[1] = apb_post(0, REG_IRQ_ENABLE);
+      reads[2] = apb_post(0, REG_IRQ_STATUS);
+      apb_wait(reads[0], value, lost);
+      if ((value & 32'h5) !== kept) fail($sformatf("IRQ_STATUS %h during a core reset %s, expected bit 2 %0d kept and bit 0 clear", value, where, kept[2]));
+      apb_wait(reads[1], value, lost);
+      if (value !== 32'h5) fail($sformatf("IRQ_ENABLE %h in the first access after a core reset %s, expected 00000005 kept", value, where));
+      apb_wait(reads[2], value, lost);
+      if ((value & 32'h5) !== kept) fail($sformatf("IRQ_STATUS %h in the first access after a core reset %s, expected bit 2 %0d kept and bit 0 clear", value, where, kept[2]));
+      wait_core_ready();
+      expect_register(REG_FRAME_POINTS, 32'h0, 32'hFFFF_FFFF, $sformatf("FRAME_POINTS after a core reset %s", where));
+      if (kept[2]) begin
+        apb_write(REG_IRQ_STATUS, 32'h4);
+        expect_irq(0, "after IRQ_STATUS[2] was cleared");
+      end
+
+      // The map after the reset drops nothing and must not report the lost frame's drops
+      drop_frame(200, 0, clean);
+      play_points(clean, take_settings(), $sformatf("no point dropped after a core reset %s in a frame that dropped points", where));
+      expect_register(REG_IRQ_STATUS, 32'h0, 32'h4, $sformatf("IRQ_STATUS[2] after the first map after a core reset %s", where));
+    end
+
+    // Near the flag of a map whose frame dropped points, the flag may or may not arrive. Bit 2 goes with bit 0.
+    // The sweep takes the same time for any frame, so the clean map before gives the aim.
+    begin
+      int index = frames_ended;
+      longint aim = sweep_last - 3;
+      drop_frame(300, 4, points);
+      queue_points(points, 1);
+      wait_frames(index + 1);
+      ended = frame_end_cycle[index];
+      while (core_cycle < ended + aim) @(posedge clk_core);
+      pulse_resets(1, 0);
+      apb_read(REG_IRQ_STATUS, value);
+      if (value[2] !== value[0]) fail($sformatf("IRQ_STATUS %h after a core reset near the flag of a map whose frame dropped points", value));
+      note($sformatf("core reset %0d cycles after the last point, near the flag: IRQ_STATUS %h", aim, value));
+      wait_core_ready();
+      apb_write(REG_IRQ_STATUS, 32'h5);
+      read_map();
+    end
+  endtask
+
+  // APB reset alone with IRQ_STATUS[2] and IRQ_ENABLE[2] set, during a frame that drops points, during its
+  // sweep and around its map's flag, with accesses in flight. Both bits return to 0, an access made during
+  // the reset completes in the first cycle after it, and the map sets bits 0 and 2 after the reset, which
+  // is where the next shot starts from.
+  task automatic dropped_apb_reset();
+    point_t points [$];
+    logic [31:0] value;
+    int seq;
+    int reads [2];
+    bit lost;
+    int cut_flags = 0;
+
+    apb_write(REG_IRQ_ENABLE, 32'h1);
+    drop_frame(500, 3, points);
+    play_points(points, take_settings(), "points dropped before the APB resets");
+    for (int shot = 0; shot < 3; shot++) begin
+      int index;
+      longint ended;
+      int first_epoch;
+      map_image made;
+      string where = shot == 0 ? "mid-frame" : shot == 1 ? "mid-sweep" : "around the flag";
+
+      apb_write(REG_IRQ_ENABLE, 32'h5);
+      expect_irq(1, "with IRQ_STATUS[2] and IRQ_ENABLE[2] set before an APB reset");
+
+      index = frames_ended;
+      reference.clear();
+      foreach (points[i]) reference.add(points[i]);
+      made = reference.build(finished_map, take_settings(), 1'b0);
+      expect_map(made);
+      queue_points(points, 1);
+      if (shot == 0) while (point_queue.size() > 250) @(posedge clk_core);
+      else begin
+        wait_frames(index + 1);
+        ended = frame_end_cycle[index];
+        while (core_cycle < ended + (shot == 1 ? longint'(random_range(1000, 8000)) : sweep_last - 25)) @(posedge clk_core);
+      end
+      first_epoch = epoch_now;
+      if (shot == 2) queue_reads(40, 0, 0);
+      repeat (3) void'(apb_post(0, REG_STATUS));
+      #(random_below(7));
+      fork
+        pulse_resets(0, 1, 100.0, shot == 2 ? 500.0 : 100.0);
+        begin
+          #30;
+          reads[0] = apb_post(0, REG_IRQ_ENABLE);
+          reads[1] = apb_post(0, REG_IRQ_STATUS);
+          #30;
+          if (apb_irq !== 1'b0) fail($sformatf("apb_irq high during an APB reset %s", where));
+        end
+      join
+      apb_wait(reads[0], value, lost);
+      if (lost || value !== 32'h0) fail($sformatf("IRQ_ENABLE %h in the first access after an APB reset %s", value, where));
+      apb_wait(reads[1], value, lost);
+      if (lost || (shot < 2 && (value & 32'h5) !== 32'h0))
+        fail($sformatf("IRQ_STATUS %h in the first access after an APB reset %s, before the map completed", value, where));
+      else if ((value & 32'h5) == 32'h1 || (value & 32'h5) == 32'h4)
+        fail($sformatf("IRQ_STATUS %h in the first access after an APB reset %s, bits 0 and 2 apart", value, where));
+      if (shot == 2) begin
+        while (request_addr.size() > 0 || pending_addr.size() > 0) @(posedge clk_core);
+        if (epoch_now > first_epoch) cut_flags++;
+      end
+
+      // The map completes after the reset and reports its frame's drops
+      wait_config_taken();
+      apb_write(REG_IRQ_ENABLE, 32'h1);
+      wait_map(-1, seq);
+      expect_register(REG_IRQ_STATUS, 32'h4, 32'h5, $sformatf("IRQ_STATUS after the map of a frame that dropped points, with an APB reset %s", where));
+      read_map();
+      maps_checked = index + 1;
+      finished_map = made;
+    end
+    apb_write(REG_IRQ_STATUS, 32'h4);
+    note($sformatf("map completed during the APB reset aimed at its flag: %0d", cut_flags));
+    if (cut_flags == 0) fail("the map did not complete during the APB reset aimed at its flag, so the test is blind");
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Runs
 
   task automatic test_workload();
@@ -2059,6 +2514,8 @@
     points.delete();
     points.push_back(make_point(-4100, 0, 0, 1));
     play_points(points, take_settings(), "one dropped point");
+
+    dropped_order();
   endtask
 
   task automatic test_solver();
@@ -2495,6 +2952,7 @@
     end
 
     taken_core_reset();
+    dropped_core_reset();
   endtask
 
   // Rewrites the present thresholds, which sends two transfers, and gives the reset steps that cover them
@@ -2686,6 +3144,7 @@
     apb_reset_after_take(points);
 
     taken_reset(0, ALONE_STEP_NS);
+    dropped_apb_reset();
   endtask
 
   // Both resets together from a random point of the random scenario, twice, then the whole scenario again
@@ -2822,7 +3281,7 @@
     expect_register(REG_STEP_LIMIT, 32'hFF, 32'hFFFF_FFFF, "STEP_LIMIT width");
     expect_register(REG_MIN_POINTS, 32'hFF, 32'hFFFF_FFFF, "MIN_POINTS width");
     expect_register(REG_DECAY, 32'hF, 32'hFFFF_FFFF, "DECAY width");
-    expect_register(REG_IRQ_ENABLE, 32'h3, 32'hFFFF_FFFF, "IRQ_ENABLE width");
+    expect_register(REG_IRQ_ENABLE, 32'h7, 32'hFFFF_FFFF, "IRQ_ENABLE width");
 
     // Read-only registers ignore writes
     apb_write(REG_ID, 32'h0);
@@ -2920,7 +3379,7 @@
     apb_write(REG_IRQ_ENABLE, 32'h0);
     wait_apb(3);
     if (apb_irq !== 1'b0) fail("apb_irq still high after IRQ_ENABLE was cleared");
-    expect_register(REG_IRQ_STATUS, 3, 32'hFFFF_FFFF, "IRQ_STATUS with the interrupt masked");
+    expect_register(REG_IRQ_STATUS, 7, 32'hFFFF_FFFF, "IRQ_STATUS with the interrupt masked, after a frame that dropped points");
     apb_write(REG_IRQ_ENABLE, 32'h1);
     begin
       int seq;
@@ -2957,6 +3416,7 @@
     taken_old_driver();
     taken_clear_and_write();
     taken_read_race();
+    dropped_registers();
   endtask
 
   task automatic test_random();
