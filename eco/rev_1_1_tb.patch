--- a/tb/tgm_tb_pkg.sv
+++ b/tb/tgm_tb_pkg.sv
@@ -18,7 +18,7 @@
   localparam logic [11:0] REG_STATUS       = 12'h030;
   localparam logic [11:0] REG_FRAME_POINTS = 12'h034;
 
-  localparam logic [31:0] ID_VALUE = 32'h5447_4D01;
+  localparam logic [31:0] ID_VALUE = 32'h5447_4D02;
 
   typedef struct packed {
     logic signed [15:0] x;
--- a/tb/tgm_tb.sv
+++ b/tb/tgm_tb.sv
@@ -1502,6 +1502,517 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Interrupt prediction
+
+  // Map and transfer completions are not visible at the ports, so we keep
+  // every state that the interrupt registers may be in and drop the states
+  // that apb_irq or a register read rules out. A state packs map done
+  // (bit 0), configuration taken (bit 1) and a configuration-taken set still
+  // owed by a transfer (bit 2). With IRQ_ENABLE[1] set, apb_irq shows the
+  // edge of every configuration-taken set.
+  localparam int DONE_BIT = 0;
+  localparam int TAKEN_BIT = 1;
+  localparam int OWED_BIT = 2;
+
+  logic [7:0] irq_states = 8'h01;
+  logic [7:0] irq_states_before = 8'h01;
+  logic [1:0] irq_enable = 2'b00;
+  bit apb_reset_fresh = 0;
+  bit clear_meets_set = 0;
+  int core_down_edges = 0;
+  int core_up_edges = 1000;
+  longint core_fall_edge = -1;
+  longint config_write_edge = -1;
+  longint taken_clear_edge = -1;
+  longint taken_set_edge = -1;
+  int taken_sets = 0;
+  int taken_sets_at_clear = 0;
+  longint irq_samples = 0;
+
+  // The last modelled edge, so that a read can narrow the states before it
+  logic [1:0] edge_cleared = 2'b00;
+  bit edge_config_write = 0;
+  bit edge_done_may = 0;
+  bit edge_taken_may = 0;
+  bit edge_rearm = 0;
+  bit edge_modelled = 0;
+  bit setup_edge_seen = 0;
+  int taken_reads_set_at_setup = 0;
+  int taken_reads_set_before_setup = 0;
+
+  function automatic int irq_state(bit done, bit taken, bit owed);
+    return int'(done) | (int'(taken) << 1) | (int'(owed) << 2);
+  endfunction
+
+  function automatic logic [7:0] states_where(logic [7:0] states, int field, bit value);
+    logic [7:0] kept = '0;
+    for (int s = 0; s < 8; s++) if (states[s] && s[field] == value) kept[s] = 1'b1;
+    return kept;
+  endfunction
+
+  function automatic logic [7:0] states_forced(logic [7:0] states, int field, bit value);
+    logic [7:0] forced = '0;
+    for (int s = 0; s < 8; s++) begin
+      int changed = s;
+      changed[field] = value;
+      if (states[s]) forced[changed] = 1'b1;
+    end
+    return forced;
+  endfunction
+
+  function automatic bit state_irq(int s, logic [1:0] enable);
+    return (s[DONE_BIT] && enable[0]) || (s[TAKEN_BIT] && enable[1]);
+  endfunction
+
+  function automatic string states_text(logic [7:0] states);
+    string text = "";
+    for (int s = 0; s < 8; s++) begin
+      if (!states[s]) continue;
+      if (text != "") text = {text, " or "};
+      text = {text, $sformatf("%0d%0d", s[TAKEN_BIT], s[DONE_BIT])};
+      if (s[OWED_BIT]) text = {text, " (set owed)"};
+    end
+    return text;
+  endfunction
+
+  // One clk_apb edge. A completing transfer wins over a write of 1 to bit 1,
+  // and a threshold or MOTION write keeps its transfer outstanding, so no set
+  // falls on the edge of such a write.
+  function automatic logic [7:0] irq_edge(logic [7:0] states, logic [1:0] cleared, bit config_write,
+                                          bit done_may, bit taken_may, bit rearm);
+    logic [7:0] following = '0;
+    for (int s = 0; s < 8; s++) begin
+      bit done;
+      bit taken;
+      bit owed;
+      if (!states[s]) continue;
+      done = s[DONE_BIT] && !cleared[0];
+      taken = s[TAKEN_BIT] && !cleared[1] && !config_write;
+      owed = s[OWED_BIT] || config_write;
+      following[irq_state(done, taken, owed || rearm)] = 1'b1;
+      if (done_may) following[irq_state(1, taken, owed || rearm)] = 1'b1;
+      if (taken_may && owed && !config_write) begin
+        following[irq_state(done, 1, rearm)] = 1'b1;
+        if (done_may) following[irq_state(1, 1, rearm)] = 1'b1;
+      end
+    end
+    return following;
+  endfunction
+
+  always @(negedge rst_apb_n) begin : irq_apb_reset
+    irq_states = 8'h01 << irq_state(0, 0, 1);
+    irq_states_before = irq_states;
+    irq_enable = 2'b00;
+    apb_reset_fresh = 1;
+  end
+
+  always @(posedge clk_apb) begin : irq_monitor
+    longint this_edge;
+    bit completed;
+    logic [11:0] word;
+    logic [1:0] cleared;
+    logic [1:0] enable_next;
+    bit config_write;
+    bit done_may;
+    bit taken_may;
+    bit rearm;
+    logic [7:0] matching;
+    logic [7:0] earlier;
+    logic [7:0] following;
+    this_edge = apb_cycle;
+
+    // Core reset as the register side may see it
+    if (!rst_core_n) begin
+      if (core_down_edges == 0) core_fall_edge = this_edge - 1;
+      core_down_edges++;
+      core_up_edges = 0;
+    end else begin
+      core_down_edges = 0;
+      if (core_up_edges < 1000) core_up_edges++;
+    end
+
+    // apb_irq against the states after the edge before. The first edge of an APB reset may still show the old level.
+    if (apb_reset_fresh) begin
+      apb_reset_fresh = 0;
+    end else if (judging && !$isunknown(apb_irq)) begin
+      matching = '0;
+      for (int s = 0; s < 8; s++) if (irq_states[s] && state_irq(s, irq_enable) == apb_irq) matching[s] = 1'b1;
+      irq_samples++;
+      if (matching == '0) begin
+        fail($sformatf("apb_irq %0b with IRQ_ENABLE %b, but IRQ_STATUS[1:0] can only be %s", apb_irq, irq_enable, states_text(irq_states)));
+        for (int s = 0; s < 8; s++) if (state_irq(s, irq_enable) == apb_irq) matching[s] = 1'b1;
+      end
+      if (irq_enable[1] && states_where(irq_states, TAKEN_BIT, 0) != '0 && states_where(matching, TAKEN_BIT, 0) == '0) begin
+        taken_sets++;
+        taken_set_edge = this_edge - 1;
+        if (clear_meets_set) taken_sets_at_clear++;
+      end
+      irq_states = matching;
+    end
+    clear_meets_set = 0;
+
+    // Reads. A read without a wait state shows the registers as they stood before the edge that ended its
+    // setup phase, so it narrows the states after the edge before that one, and through the last modelled
+    // edge the present ones. A read that waited out an APB reset may show either of those two edges.
+    completed = rst_apb_n && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1;
+    word = {apb_paddr[11:2], 2'b00};
+    if (judging && completed && !apb_pwrite) begin
+      case (word)
+        REG_IRQ_ENABLE: begin
+          if (apb_prdata !== {30'd0, irq_enable}) fail($sformatf("IRQ_ENABLE read %h, expected %h", apb_prdata, {30'd0, irq_enable}));
+        end
+        REG_IRQ_STATUS: begin
+          if (apb_prdata[31:2] !== 30'd0) fail($sformatf("IRQ_STATUS read %h, with bits set outside [1:0]", apb_prdata));
+          if (setup_edge_seen && edge_modelled) begin
+            if (irq_enable == 2'b10 && irq_at_setup === 1'b0 && apb_irq === 1'b1) taken_reads_set_at_setup++;
+            if (irq_enable == 2'b10 && irq_before_setup === 1'b0 && irq_at_setup === 1'b1) taken_reads_set_before_setup++;
+            earlier = irq_states_before;
+            for (int b = 0; b < 2; b++) begin
+              bit value;
+              value = apb_prdata[b] === 1'b1;
+              if (states_where(earlier, b, value) == '0) begin
+                fail($sformatf("IRQ_STATUS read %h, but bit %0d was %0d before the edge that ended the setup phase (IRQ_STATUS[1:0] %s)",
+                               apb_prdata, b, !value, states_text(earlier)));
+                earlier = states_forced(earlier, b, value);
+              end else begin
+                earlier = states_where(earlier, b, value);
+              end
+            end
+            following = irq_edge(earlier, edge_cleared, edge_config_write, edge_done_may, edge_taken_may, edge_rearm) & irq_states;
+            if (following == '0) fail($sformatf("IRQ_STATUS read %h, which apb_irq since the edge that ended the setup phase rules out", apb_prdata));
+            else irq_states = following;
+          end else for (int b = 0; b < 2; b++) begin
+            if (apb_prdata[b] === 1'b1) begin
+              if (states_where(irq_states, b, 1) == '0) begin
+                fail($sformatf("IRQ_STATUS read %h, but bit %0d cannot be set (IRQ_STATUS[1:0] %s)", apb_prdata, b, states_text(irq_states)));
+                irq_states = states_forced(irq_states, b, 1);
+              end else begin
+                irq_states = states_where(irq_states, b, 1);
+              end
+            end else if (states_where(irq_states_before, b, 0) == '0) begin
+              fail($sformatf("IRQ_STATUS read %h, but bit %0d was set (IRQ_STATUS[1:0] %s)", apb_prdata, b, states_text(irq_states_before)));
+              irq_states = states_forced(irq_states, b, 0);
+            end
+          end
+        end
+        // STATUS[1:0] of 0 with the core running means that every transfer was taken, so the owed set has happened
+        REG_STATUS: begin
+          if (rst_core_n && apb_prdata[1:0] === 2'b00) begin
+            if (states_where(irq_states, OWED_BIT, 0) == '0) begin
+              fail($sformatf("STATUS %h shows the configuration taken, but IRQ_STATUS[1] was not set for it", apb_prdata));
+              irq_states = states_forced(states_forced(irq_states, OWED_BIT, 0), TAKEN_BIT, 1);
+            end else begin
+              irq_states = states_where(irq_states, OWED_BIT, 0);
+            end
+          end
+        end
+        default: ;
+      endcase
+    end
+
+    // Writes
+    cleared = 2'b00;
+    config_write = 0;
+    enable_next = irq_enable;
+    if (completed && apb_pwrite) begin
+      case (word)
+        REG_IRQ_ENABLE: enable_next = apb_pwdata[1:0];
+        REG_IRQ_STATUS: cleared = apb_pwdata[1:0];
+        REG_TILT_LIMIT, REG_ROUGH_LIMIT, REG_STEP_LIMIT, REG_MIN_POINTS, REG_DECAY, REG_MOTION: begin
+          config_write = 1;
+          config_write_edge = this_edge;
+        end
+        default: ;
+      endcase
+    end
+
+    // States after this edge. A set is free in the three edges after rst_core_n falls, and none can come
+    // from then until the edge after the release; the image is then owed again.
+    irq_states_before = irq_states;
+    setup_edge_seen = apb_psel === 1'b1 && apb_penable === 1'b0;
+    edge_modelled = rst_apb_n;
+    if (!rst_apb_n) begin
+      irq_states = 8'h01 << irq_state(0, 0, 1);
+      irq_enable = 2'b00;
+    end else begin
+      done_may = frames_ended > maps_seen || (!rst_core_n && core_down_edges <= 3);
+      taken_may = rst_core_n ? core_up_edges >= 2 : core_down_edges <= 3;
+      rearm = rst_core_n ? core_up_edges == 1 : core_down_edges == 4;
+      if (cleared[1]) taken_clear_edge = this_edge;
+      clear_meets_set = cleared[1] && taken_may && !config_write && states_where(irq_states, OWED_BIT, 1) != '0;
+      irq_states = irq_edge(irq_states, cleared, config_write, done_may, taken_may, rearm);
+      irq_enable = enable_next;
+      edge_cleared = cleared;
+      edge_config_write = config_write;
+      edge_done_may = done_may;
+      edge_taken_may = taken_may;
+      edge_rearm = rearm;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
+  // Configuration-taken interrupt
+
+  // Writes a configuration register with the value it holds, which still starts a transfer
+  function automatic int post_rewrite(int which);
+    case (which % 6)
+      0: return apb_post(1, REG_TILT_LIMIT, registers.tilt_limit);
+      1: return apb_post(1, REG_ROUGH_LIMIT, registers.rough_limit);
+      2: return apb_post(1, REG_STEP_LIMIT, registers.step_limit);
+      3: return apb_post(1, REG_MIN_POINTS, registers.min_points);
+      4: return apb_post(1, REG_DECAY, registers.decay);
+      default: return apb_post(1, REG_MOTION, 32'h0);
+    endcase
+  endfunction
+
+  // Returns at the falling clk_apb edge after the access completed
+  task automatic wait_access(int tag);
+    longint limit = apb_cycle + 2000;
+    while (apb_completed <= tag) begin
+      @(negedge clk_apb);
+      if (apb_cycle > limit) begin
+        fail("APB access never completed");
+        finish_run();
+      end
+    end
+  endtask
+
+  task automatic wait_taken_set(int sets_before, string what);
+    longint limit = apb_cycle + 2000;
+    while (taken_sets == sets_before) begin
+      @(negedge clk_apb);
+      if (apb_cycle > limit) begin
+        fail($sformatf("no configuration-taken interrupt %s", what));
+        finish_run();
+      end
+    end
+  endtask
+
+  // Edges from a threshold write to its configuration-taken set
+  task automatic measure_taken(output int edges);
+    int tag;
+    int sets_before;
+    apb_write(REG_IRQ_STATUS, 32'h2);
+    sets_before = taken_sets;
+    tag = post_rewrite(0);
+    wait_access(tag);
+    wait_taken_set(sets_before, "after a TILT_LIMIT write");
+    edges = int'(taken_set_edge - config_write_edge);
+    note($sformatf("IRQ_STATUS[1] is set %0d clk_apb edges after a lone threshold write", edges));
+  endtask
+
+  task automatic expect_irq(bit level, string what);
+    wait_apb(2);
+    if (apb_irq !== level) fail($sformatf("apb_irq %b %s", apb_irq, what));
+  endtask
+
+  // A revision 1.0 driver enables every bit and clears only bit 0
+  task automatic taken_old_driver();
+    apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
+    expect_register(REG_IRQ_ENABLE, 32'h3, 32'hFFFF_FFFF, "IRQ_ENABLE after a write of all ones");
+    apb_write(REG_IRQ_STATUS, 32'h3);
+    write_register(REG_DECAY, registers.decay);
+    wait_config_taken();
+    expect_irq(1, "once a transfer was taken with every IRQ_ENABLE bit written 1");
+    apb_write(REG_IRQ_STATUS, 32'h1);
+    expect_irq(1, "after a write of 1 to IRQ_STATUS bit 0 alone");
+    expect_register(REG_IRQ_STATUS, 32'h2, 32'hFFFF_FFFF, "IRQ_STATUS after a write of 1 to bit 0 alone");
+    apb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
+    expect_register(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after a write of all ones");
+    expect_irq(0, "after IRQ_STATUS was written all ones");
+    apb_write(REG_IRQ_ENABLE, 32'h0);
+  endtask
+
+  // A clear of bit 1 and a configuration write in both orders, with and without a transfer outstanding,
+  // and with the clear swept across the set edge
+  task automatic taken_clear_and_write();
+    int latency;
+    int outcome [3] = '{0, 0, 0};
+    apb_write(REG_IRQ_ENABLE, 32'h2);
+    wait_config_taken();
+    measure_taken(latency);
+    for (int outstanding = 0; outstanding < 2; outstanding++) begin
+      for (int order = 0; order < 2; order++) begin
+        bit clear_last = order == 1;
+        for (int idle = 0; idle <= (outstanding + 1) * latency + 4; idle++) begin
+          int first_tag;
+          int second_tag;
+          logic [31:0] clear_value = idle % 2 ? 32'hFFFF_FFFF : 32'h0000_0002;
+          wait_config_taken();
+          if (outstanding) void'(post_rewrite(4));
+          first_tag = clear_last ? post_rewrite(idle) : apb_post(1, REG_IRQ_STATUS, clear_value);
+          if (idle > 0) begin
+            wait_access(first_tag);
+            repeat (idle - 1) @(negedge clk_apb);
+          end
+          second_tag = clear_last ? apb_post(1, REG_IRQ_STATUS, clear_value) : post_rewrite(idle);
+          wait_access(second_tag);
+          wait_config_taken();
+          if (!clear_last || taken_set_edge >= taken_clear_edge) begin
+            expect_irq(1, $sformatf("after the transfer that carries the write was taken (%s, %0d idle cycles)",
+                                    clear_last ? "write then clear" : "clear then write", idle));
+          end else begin
+            expect_irq(0, $sformatf("after a clear that followed the set (%0d idle cycles)", idle));
+          end
+          if (clear_last) outcome[taken_set_edge < taken_clear_edge ? 0 : taken_set_edge == taken_clear_edge ? 1 : 2]++;
+        end
+      end
+    end
+    note($sformatf("a clear after a write came after the set %0d times, at its edge %0d times and before it %0d times",
+                   outcome[0], outcome[1], outcome[2]));
+    if (outcome[0] == 0 || outcome[1] == 0 || outcome[2] == 0) fail("the clears did not reach every side of the set edge, so the test is blind");
+    if (taken_sets_at_clear == 0) fail("no configuration-taken set met a clear of bit 1");
+    apb_write(REG_IRQ_STATUS, 32'h2);
+    apb_write(REG_IRQ_ENABLE, 32'h0);
+  endtask
+
+  // IRQ_STATUS read back to back while transfers complete, until a configuration-taken set has fallen both
+  // on the edge that ends a setup phase and on the edge before it. Odd rounds leave one idle cycle after the
+  // write, so the reads sample the other edges.
+  task automatic taken_read_race();
+    apb_write(REG_IRQ_ENABLE, 32'h2);
+    for (int round = 0; round < 16 && (taken_reads_set_at_setup == 0 || taken_reads_set_before_setup == 0); round++) begin
+      int tag;
+      wait_config_taken();
+      apb_write(REG_IRQ_STATUS, 32'h2);
+      tag = post_rewrite(round);
+      if (round % 2) begin
+        wait_access(tag);
+        @(negedge clk_apb);
+      end
+      while (apb_irq !== 1'b1) begin
+        if (apb_op_write.size() < 2) void'(apb_post(0, REG_IRQ_STATUS));
+        @(negedge clk_apb);
+      end
+      while (apb_op_write.size() > 0) @(negedge clk_apb);
+    end
+    note($sformatf("configuration-taken sets under IRQ_STATUS reads: %0d at the setup edge, %0d one edge before it",
+                   taken_reads_set_at_setup, taken_reads_set_before_setup));
+    if (taken_reads_set_at_setup == 0 || taken_reads_set_before_setup == 0)
+      fail("no configuration-taken set met both edges around a read, so the read check is blind for bit 1");
+    apb_write(REG_IRQ_STATUS, 32'h2);
+    apb_write(REG_IRQ_ENABLE, 32'h0);
+  endtask
+
+  // Core reset in each cycle of a transfer. A set is free only while the register side may not yet see the
+  // reset. Bit 1 is cleared inside the reset, so only the image sent again can set it.
+  task automatic taken_core_reset();
+    int latency;
+    int steps;
+    int in_window = 0;
+    logic [31:0] value;
+    point_t points [$];
+    int reads [2];
+    bit lost;
+
+    // Both bits and both enables are kept
+    apb_write(REG_IRQ_ENABLE, 32'h3);
+    wait_config_taken();
+    points.delete();
+    for (int i = 0; i < 200; i++) points.push_back(point_in_cell(10 + random_below(6), 10 + random_below(6), random_range(400, 420)));
+    points[$].last = 1;
+    queue_points(points, 1);
+    wait_frames(frames_ended + 1);
+    begin
+      longint limit = core_cycle + MAP_TIMEOUT_CYCLES;
+      do begin
+        wait_apb(50);
+        apb_read(REG_IRQ_STATUS, value);
+        if (core_cycle > limit) begin
+          fail("IRQ_STATUS bit 0 never set before the core reset");
+          finish_run();
+        end
+      end while (value[0] !== 1'b1);
+    end
+    pulse_resets(1, 0);
+    reads[0] = apb_post(0, REG_IRQ_ENABLE);
+    reads[1] = apb_post(0, REG_IRQ_STATUS);
+    apb_wait(reads[0], value, lost);
+    if (value !== 32'h3) fail($sformatf("IRQ_ENABLE %h in the first access after a core reset, expected 00000003 kept", value));
+    apb_wait(reads[1], value, lost);
+    if (value !== 32'h3) fail($sformatf("IRQ_STATUS %h in the first access after a core reset, expected 00000003 kept", value));
+    wait_core_ready();
+    apb_write(REG_IRQ_STATUS, 32'h1);
+    apb_write(REG_IRQ_ENABLE, 32'h2);
+
+    wait_config_taken();
+    measure_taken(latency);
+    steps = int'((latency + 4) * apb_period / ALONE_STEP_NS);
+    for (int step = 0; step < steps; step++) begin
+      int tag;
+      int clear_tag;
+      wait_config_taken();
+      tag = post_rewrite(step);
+      wait_access(tag);
+      #(step * ALONE_STEP_NS);
+      clear_tag = -1;
+      fork
+        pulse_resets(1, 0);
+        begin
+          wait (rst_core_n == 1'b0);
+          repeat (2) @(posedge clk_apb);
+          clear_tag = apb_post(1, REG_IRQ_STATUS, 32'h2);
+        end
+      join
+      reads[0] = apb_post(0, REG_IRQ_ENABLE);
+      reads[1] = apb_post(0, REG_IRQ_STATUS);
+      if (clear_tag < 0 || apb_completed <= clear_tag) fail("the clear of IRQ_STATUS[1] did not complete inside the core reset");
+      if (taken_set_edge > core_fall_edge) in_window++;
+      apb_wait(reads[0], value, lost);
+      if (value !== 32'h2) fail($sformatf("IRQ_ENABLE %h in the first access after a core reset, expected 00000002 kept", value));
+      apb_wait(reads[1], value, lost);
+      wait_core_ready();
+      expect_irq(1, $sformatf("once the image sent again after a core reset %0.1f ns into a transfer was taken", step * ALONE_STEP_NS));
+    end
+    note($sformatf("configuration-taken set inside the core reset window in %0d of %0d steps", in_window, steps));
+    if (in_window == 0) fail("no transfer completed inside the core reset window, so the test is blind");
+    apb_write(REG_IRQ_ENABLE, 32'h1);
+  endtask
+
+  // APB reset, alone or with the core reset, in each cycle of a transfer. Both bits return to 0, bit 1 is set
+  // once the core has taken the reset values, and that raises no interrupt.
+  task automatic taken_reset(bit core, real step_ns);
+    int latency;
+    int steps;
+    logic [31:0] value;
+    string kind = "an APB reset";
+    if (core) kind = "both resets";
+    apb_write(REG_IRQ_ENABLE, 32'h2);
+    wait_config_taken();
+    measure_taken(latency);
+    steps = int'((latency + 4) * apb_period / step_ns);
+    for (int step = 0; step < steps; step++) begin
+      int tag;
+      int reads [2];
+      bit lost;
+      wait_config_taken();
+      tag = post_rewrite(step);
+      wait_access(tag);
+      #(step * step_ns);
+      fork
+        pulse_resets(core, 1);
+        begin
+          #30;
+          reads[0] = apb_post(0, REG_IRQ_ENABLE);
+          reads[1] = apb_post(0, REG_IRQ_STATUS);
+        end
+      join
+      apb_wait(reads[0], value, lost);
+      if (lost || value !== 32'h0) fail($sformatf("IRQ_ENABLE %h in the first access after %s", value, kind));
+      apb_wait(reads[1], value, lost);
+      if (lost) fail($sformatf("IRQ_STATUS read lost after %s", kind));
+      wait_core_ready();
+      expect_register(REG_IRQ_STATUS, 32'h2, 32'hFFFF_FFFF, $sformatf("IRQ_STATUS once the reset values were taken after %s", kind));
+      expect_irq(0, $sformatf("with IRQ_ENABLE cleared by %s", kind));
+      apb_write(REG_IRQ_ENABLE, 32'h2);
+      expect_irq(1, "once IRQ_ENABLE[1] was set again");
+    end
+    note($sformatf("%0d resets in each cycle of a transfer, apb_irq judged in %0d clk_apb cycles, %0d configuration-taken sets seen",
+                   steps, irq_samples, taken_sets));
+    apb_write(REG_IRQ_ENABLE, 32'h1);
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Runs
 
   task automatic test_workload();
@@ -1982,6 +2493,8 @@
       apb_write(REG_IRQ_STATUS, 32'h1);
       play_points(ground, take_settings(), $sformatf("first map after a core reset %0.1f ns into a transfer", step * ALONE_STEP_NS));
     end
+
+    taken_core_reset();
   endtask
 
   // Rewrites the present thresholds, which sends two transfers, and gives the reset steps that cover them
@@ -2171,6 +2684,8 @@
     end
     note($sformatf("motion taken before the APB reset in %0d of %0d steps", taken_count, steps));
     apb_reset_after_take(points);
+
+    taken_reset(0, ALONE_STEP_NS);
   endtask
 
   // Both resets together from a random point of the random scenario, twice, then the whole scenario again
@@ -2266,6 +2781,8 @@
       enable_irq();
       play_points(points, take_settings(), $sformatf("both resets %0.1f ns into a transfer", step * BOTH_STEP_NS));
     end
+
+    taken_reset(1, BOTH_STEP_NS);
   endtask
 
   task automatic test_registers();
@@ -2281,7 +2798,7 @@
     expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
     expect_register(12'h003, ID_VALUE, 32'hFFFF_FFFF, "ID with address bits 1:0 set");
     expect_register(REG_IRQ_ENABLE, 0, 32'hFFFF_FFFF, "IRQ_ENABLE reset value");
-    expect_register(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF, "IRQ_STATUS reset value");
+    expect_register(REG_IRQ_STATUS, 32'h2, 32'hFFFF_FFFF, "IRQ_STATUS with the reset values taken");
     expect_register(REG_TILT_LIMIT, 32'h800, 32'hFFFF_FFFF, "TILT_LIMIT reset value");
     expect_register(REG_ROUGH_LIMIT, 32'h400, 32'hFFFF_FFFF, "ROUGH_LIMIT reset value");
     expect_register(REG_STEP_LIMIT, 32'h5, 32'hFFFF_FFFF, "STEP_LIMIT reset value");
@@ -2305,7 +2822,7 @@
     expect_register(REG_STEP_LIMIT, 32'hFF, 32'hFFFF_FFFF, "STEP_LIMIT width");
     expect_register(REG_MIN_POINTS, 32'hFF, 32'hFFFF_FFFF, "MIN_POINTS width");
     expect_register(REG_DECAY, 32'hF, 32'hFFFF_FFFF, "DECAY width");
-    expect_register(REG_IRQ_ENABLE, 32'h1, 32'hFFFF_FFFF, "IRQ_ENABLE width");
+    expect_register(REG_IRQ_ENABLE, 32'h3, 32'hFFFF_FFFF, "IRQ_ENABLE width");
 
     // Read-only registers ignore writes
     apb_write(REG_ID, 32'h0);
@@ -2372,10 +2889,10 @@
         end
       end while (value[0] !== 1'b1);
     end
-    expect_register(REG_IRQ_STATUS, 1, 32'hFFFF_FFFF, "IRQ_STATUS after a map");
+    expect_register(REG_IRQ_STATUS, 3, 32'hFFFF_FFFF, "IRQ_STATUS after a map");
     if (apb_irq !== 1'b0) fail("apb_irq high while IRQ_ENABLE is 0");
     apb_write(REG_IRQ_STATUS, 32'h0);
-    expect_register(REG_IRQ_STATUS, 1, 32'hFFFF_FFFF, "IRQ_STATUS after writing 0");
+    expect_register(REG_IRQ_STATUS, 3, 32'hFFFF_FFFF, "IRQ_STATUS after writing 0");
     apb_write(REG_IRQ_ENABLE, 32'h1);
     wait_apb(3);
     if (apb_irq !== 1'b1) fail("apb_irq low with IRQ_STATUS and IRQ_ENABLE set");
@@ -2403,7 +2920,7 @@
     apb_write(REG_IRQ_ENABLE, 32'h0);
     wait_apb(3);
     if (apb_irq !== 1'b0) fail("apb_irq still high after IRQ_ENABLE was cleared");
-    expect_register(REG_IRQ_STATUS, 1, 32'hFFFF_FFFF, "IRQ_STATUS with the interrupt masked");
+    expect_register(REG_IRQ_STATUS, 3, 32'hFFFF_FFFF, "IRQ_STATUS with the interrupt masked");
     apb_write(REG_IRQ_ENABLE, 32'h1);
     begin
       int seq;
@@ -2436,6 +2953,10 @@
     note($sformatf("%0d IRQ_STATUS reads judged against apb_irq, a set at the setup edge in %0d and one edge before it in %0d",
                    irq_reads_judged, irq_reads_set_at_setup, irq_reads_set_before_setup));
     if (irq_reads_set_at_setup == 0 || irq_reads_set_before_setup == 0) fail("no map-done set met both edges around a read, so the read check is blind");
+
+    taken_old_driver();
+    taken_clear_and_write();
+    taken_read_race();
   endtask
 
   task automatic test_random();
