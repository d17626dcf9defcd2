`timescale 1ns/1ps

// Top-level testbench of the terrain goodness map builder
module tgm_tb;
  import tgm_tb_pkg::*;

  // Run selection
  string test_name = "workload";
  int seed = 1;
  int unsigned random_state = 32'h2545_F491;

  // Timeouts and reset sweep
  localparam longint MAP_TIMEOUT_CYCLES = 150000;
  localparam real WATCHDOG_NS = 80.0e6;
  localparam real ALONE_STEP_NS = 7.3;
  localparam real BOTH_STEP_NS = 14.3;
  // Delay of the last point after the first write of the arrival test. The transfer meets the sweep start near 125 ns.
  localparam real ARRIVAL_FIRST_NS = 40.0;
  localparam real ARRIVAL_STEP_NS = 5.0;
  localparam int ARRIVAL_STEPS = 32;

  // Clocks and resets
  real core_period = 8.62;
  real apb_period = 20.0;
  real core_start = 1.3;
  real apb_start = 3.7;
  realtime last_core_edge = 0.0;
  realtime last_apb_edge = 0.0;
  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_apb_n = 1'b1;

  // Ports
  logic pt_valid = 1'b0;
  logic pt_last = 1'b0;
  logic [47:0] pt_data = '0;
  logic pt_ready;
  logic map_req_valid = 1'b0;
  logic [9:0] map_req_addr = '0;
  logic map_req_ready;
  logic map_rsp_valid;
  logic [31:0] map_rsp_data;
  logic map_rsp_ready = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  tgm dut (
    .clk_core(clk_core),
    .clk_apb(clk_apb),
    .rst_core_n(rst_core_n),
    .rst_apb_n(rst_apb_n),
    .pt_valid(pt_valid),
    .pt_last(pt_last),
    .pt_data(pt_data),
    .pt_ready(pt_ready),
    .map_req_valid(map_req_valid),
    .map_req_addr(map_req_addr),
    .map_req_ready(map_req_ready),
    .map_rsp_valid(map_rsp_valid),
    .map_rsp_data(map_rsp_data),
    .map_rsp_ready(map_rsp_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Results
  int failures = 0;
  bit judging = 0;
  longint cells_checked = 0;
  int outstanding_most = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40) $display("BENCH FAIL [%s] %0.1f ns: %s", test_name, $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%s] %0.1f ns: %s", test_name, $realtime, message);
  endfunction

  longint core_cycle = 0;
  longint apb_cycle = 0;

  task automatic finish_run();
    note($sformatf("%0d core cycles, %0d map cells checked, at most %0d map requests outstanding", core_cycle, cells_checked, outstanding_most));
    $display("FIGURE cycles %0d", core_cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d checks failed", test_name, failures);
    $finish;
  endtask

  // Random numbers of the bench's own, so that a run repeats on any simulator
  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 0) return 0;
    return int'(random_word() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // Clock generation
  task automatic run_clocks();
    fork
      begin
        #(core_start);
        forever begin
          clk_core = 1'b1;
          last_core_edge = $realtime;
          #(core_period / 2.0);
          clk_core = 1'b0;
          #(core_period / 2.0);
        end
      end
      begin
        #(apb_start);
        forever begin
          clk_apb = 1'b1;
          last_apb_edge = $realtime;
          #(apb_period / 2.0);
          clk_apb = 1'b0;
          #(apb_period / 2.0);
        end
      end
    join_none
  endtask

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_apb) apb_cycle <= apb_cycle + 1;

  // Clock edges since each reset pin rose, not counting the present one
  int core_release_age = 0;
  int apb_release_age = 0;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) core_release_age <= 0;
    else if (core_release_age < 1000000) core_release_age <= core_release_age + 1;
  end

  always @(posedge clk_apb or negedge rst_apb_n) begin
    if (!rst_apb_n) apb_release_age <= 0;
    else if (apb_release_age < 1000000) apb_release_age <= apb_release_age + 1;
  end

  function automatic bit near_edge(realtime now, realtime last, real period);
    real since = now - last;
    return since < 0.25 || since > period - 0.25;
  endfunction

  // Keeps asynchronous reset edges away from both clocks' rising edges, to avoid races in simulation
  task automatic move_off_edges();
    while (near_edge($realtime, last_core_edge, core_period) || near_edge($realtime, last_apb_edge, apb_period)) #0.3;
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_apb(int cycles);
    repeat (cycles) @(posedge clk_apb);
  endtask

  // ---------------------------------------------------------------------------
  // Point port

  point_t point_queue [$];
  int point_idle = -1;
  int extra_gap_percent = 0;
  int frames_ended = 0;
  longint points_taken = 0;
  longint frame_first_point = 0;
  longint frame_first_cycle = 0;
  bit frame_open = 0;
  bit last_taken = 0;
  bit measure_intake = 0;
  longint intake_points = 0;
  longint intake_cycles = 0;
  longint end_cycles [$];
  bit point_waiting = 0;
  logic [47:0] point_held = '0;
  logic last_held = 0;

  always @(posedge clk_core) begin : point_port
    bit taken;
    taken = rst_core_n && pt_valid && pt_ready;

    if (judging) begin
      if ($isunknown(pt_ready)) fail("pt_ready unknown");
      else if (!rst_core_n) begin
        if (pt_ready) fail("pt_ready high during core reset");
      end else begin
        if (pt_ready && core_release_age < 512)
          fail($sformatf("pt_ready high %0d cycles after the core reset, before the 512-cycle grid clear", core_release_age + 1));
        if (pt_ready && last_taken) fail("pt_ready still high in the cycle after the point with pt_last was taken");
        if (!pt_ready && frame_open) fail("pt_ready fell inside a frame");
      end
    end

    if (point_waiting && (!pt_valid || pt_data !== point_held || pt_last !== last_held))
      fail("bench changed a point before it was taken");

    if (!rst_core_n) begin
      frame_open = 0;
      taken = 0;
    end

    if (taken) begin
      if (!frame_open) begin
        frame_open = 1;
        frame_first_cycle = core_cycle;
        frame_first_point = points_taken;
      end
      points_taken++;
      if (pt_last) begin
        frame_open = 0;
        frames_ended++;
        end_cycles.push_back(core_cycle);
        if (measure_intake) begin
          intake_points += points_taken - frame_first_point;
          intake_cycles += core_cycle - frame_first_cycle + 1;
        end
      end
      void'(point_queue.pop_front());
    end
    last_taken = taken && pt_last;
    point_waiting = rst_core_n && pt_valid && !pt_ready;
    point_held = pt_data;
    last_held = pt_last;

    if (!pt_valid || taken) begin
      if (point_queue.size() == 0) begin
        pt_valid <= 1'b0;
        pt_last <= random_word() % 2 == 1;
        pt_data <= {random_word(), random_word()};
      end else begin
        if (point_idle < 0) begin
          point_idle = point_queue[0].gap;
          if (extra_gap_percent > 0 && random_below(100) < extra_gap_percent) point_idle += random_range(1, 3);
        end
        if (point_idle == 0) begin
          pt_valid <= 1'b1;
          pt_data <= {point_queue[0].z, point_queue[0].y, point_queue[0].x};
          pt_last <= point_queue[0].last;
          point_idle = -1;
        end else begin
          pt_valid <= 1'b0;
          pt_last <= random_word() % 2 == 1;
          pt_data <= {random_word(), random_word()};
          point_idle--;
        end
      end
    end
  end

  // Withdraws the point on offer after the core reset falls, which is off the clock edges, so no offer made at an edge outlives it
  task automatic drop_points();
    wait (!rst_core_n);
    point_waiting = 0;
    point_queue.delete();
    {pt_valid, pt_last} = 2'b00;
    point_idle = -1;
  endtask

  task automatic queue_points(point_t points [$], bit keep_gaps);
    foreach (points[i]) begin
      point_t p = points[i];
      if (!keep_gaps) p.gap = 0;
      point_queue.push_back(p);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Expected maps, one epoch per map since the last core reset

  map_image epoch_main [$];
  map_image epoch_other [$];
  int epoch_parity [$];
  bit epoch_main_live [$];
  bit epoch_other_live [$];
  int epoch_now = 0;
  int epoch_floor = 0;
  int maps_seen = 0;
  int maps_checked = 0;
  map_image finished_map = null;

  function automatic void expect_no_map();
    epoch_main.delete();
    epoch_other.delete();
    epoch_parity.delete();
    epoch_main_live.delete();
    epoch_other_live.delete();
    epoch_main.push_back(null);
    epoch_other.push_back(null);
    epoch_parity.push_back(0);
    epoch_main_live.push_back(1);
    epoch_other_live.push_back(0);
    epoch_now = 0;
    epoch_floor = 0;
  endfunction

  function automatic void expect_map(map_image main, map_image other = null);
    epoch_main.push_back(main);
    epoch_other.push_back(other);
    epoch_parity.push_back(-1);
    epoch_main_live.push_back(1);
    epoch_other_live.push_back(other != null);
  endfunction

  function automatic bit epoch_matches(int e, int addr, logic [31:0] data);
    bit main_ok;
    bit other_ok;
    if (epoch_main[e] == null) return data == 32'd0;
    if (epoch_parity[e] >= 0 && data[31] != epoch_parity[e][0]) return 0;
    main_ok = epoch_main_live[e] && data[30:0] == epoch_main[e].cells[addr][30:0];
    other_ok = epoch_other_live[e] && data[30:0] == epoch_other[e].cells[addr][30:0];
    return main_ok || other_ok;
  endfunction

  function automatic void epoch_take(int e, int addr, logic [31:0] data);
    if (epoch_main[e] == null) return;
    if (epoch_parity[e] < 0) epoch_parity[e] = int'(data[31]);
    if (data[30:0] != epoch_main[e].cells[addr][30:0]) epoch_main_live[e] = 0;
    if (epoch_other[e] != null && data[30:0] != epoch_other[e].cells[addr][30:0]) epoch_other_live[e] = 0;
  endfunction

  function automatic string cell_name(int addr);
    return $sformatf("cell %0d (row %0d, column %0d)", addr, addr / GRID, addr % GRID);
  endfunction

  // Responses come in order, so they may only move forward through the maps
  function automatic void check_cell(int addr, logic [31:0] data, int floor);
    int e = epoch_now;
    logic [31:0] wanted;
    int shown;
    string alternative = "";
    cells_checked++;
    if (e < floor) e = floor;
    if (e < epoch_main.size() && epoch_matches(e, addr, data)) begin
      epoch_take(e, addr, data);
      epoch_now = e;
      return;
    end
    if (e + 1 < epoch_main.size() && e + 1 <= frames_ended && epoch_main[e + 1] != null && epoch_matches(e + 1, addr, data)) begin
      epoch_take(e + 1, addr, data);
      epoch_now = e + 1;
      return;
    end
    shown = e;
    if (e + 1 < epoch_main.size() && e + 1 <= frames_ended && epoch_parity[e] >= 0 && data[31] != epoch_parity[e][0]) shown = e + 1;
    if (shown >= epoch_main.size()) begin
      fail($sformatf("%s read %h, but no map %0d is expected", cell_name(addr), data, shown));
      return;
    end
    if (epoch_main[shown] == null) wanted = 32'd0;
    else wanted = {epoch_parity[shown] >= 0 ? epoch_parity[shown][0] : data[31], epoch_main[shown].cells[addr][30:0]};
    if (epoch_other[shown] != null) alternative = " or its alternative";
    if (epoch_main[shown] != null && epoch_main[shown].name != "") alternative = {alternative, ", ", epoch_main[shown].name};
    fail($sformatf("%s read %h, expected %h (map %0d since the core reset%s)", cell_name(addr), data, wanted, shown, alternative));
  endfunction

  // ---------------------------------------------------------------------------
  // Map port

  int request_addr [$];
  int request_gap [$];
  int request_idle = -1;
  int pending_addr [$];
  longint pending_cycle [$];
  longint pending_busy [$];
  bit pending_queued [$];
  bit pending_prior_read [$];
  int pending_floor [$];
  int responses_seen = 0;
  int response_stall_percent = 0;
  int stall_burst_percent = 0;
  int stall_left = 0;
  longint last_stall_cycle = -1;
  bit previous_valid = 0;
  bit previous_ready = 0;
  logic [31:0] previous_data = '0;

  // Map-port latency
  bit head_offered = 0;
  longint issue_last = -1;
  longint merge_wait_last = -1000;
  int latency_plain = 0;
  int latency_contention = 0;
  int latency_met = 0;
  int latency_behind = 0;
  int latency_worst = 0;

  // The map_port block samples at each edge what the edge before set, so a
  // response offered at edge k+n is first seen there n+1 edges after its
  // request was taken at edge k. The offer edge is the sighting less one.
  //
  // The merge's macro accesses are inside the design, which the bench also
  // runs on as a netlist, so a wait for one is inferred. A request issues in
  // the cycle that edge k begins, or in the one after the request ahead of it
  // issued if that is later, and may then wait one cycle for a merge access.
  // That can only happen while a frame waits for a map whose merge reads the
  // finished map, and at most once in four cycles. The response is offered
  // three edges after the issue.
  function automatic void time_response(longint offer);
    longint taken = pending_cycle[0];
    longint start = taken;
    int delay = int'(offer - taken);
    int expected;
    int waited;
    if (pending_queued[0] && issue_last + 1 > start) start = issue_last + 1;
    expected = int'(start - taken) + 3;
    waited = delay - expected;

    // Only a wait that a merge access explains delays the request behind
    issue_last = start + (waited == 1 && pending_prior_read[0] ? 1 : 0);

    // A stall since the port was last empty can hold this response behind older ones
    if (last_stall_cycle >= pending_busy[0]) return;

    if (delay > latency_worst) latency_worst = delay;
    if (delay > 5)
      fail($sformatf("map response to %s offered at edge k+%0d, later than k+5", cell_name(pending_addr[0]), delay));
    else if (waited < 0)
      fail($sformatf("map response to %s offered at edge k+%0d, expected k+%0d", cell_name(pending_addr[0]), delay, expected));
    else if (waited > 0 && !pending_prior_read[0])
      fail($sformatf("map response to %s offered at edge k+%0d with no merge reading the finished map, expected k+%0d",
                     cell_name(pending_addr[0]), delay, expected));
    else if (waited > 1)
      fail($sformatf("map response to %s offered at edge k+%0d, expected k+%0d, or k+%0d after a merge access",
                     cell_name(pending_addr[0]), delay, expected, expected + 1));
    else if (waited == 1 && start - merge_wait_last < 4)
      fail($sformatf("map requests waited for the merge %0d cycles apart, but the merge takes at most one result in four cycles",
                     start - merge_wait_last));

    if (waited == 1 && pending_prior_read[0]) begin
      merge_wait_last = start;
      latency_met++;
    end
    if (start > taken) latency_behind++;
    if (start > taken || waited > 0) latency_contention++;
    else latency_plain++;
  endfunction

  // A request is tagged with the finished map, which the merge only reads, one
  // prior per centre that moves to a cell inside the grid. The merge writes the
  // other macro, and the next merge's first write comes a solver latency after
  // the swap, long after every request tagged before the swap has issued.
  function automatic bit merge_reading();
    for (int e = maps_seen + 1; e <= frames_ended; e++) begin
      if (e >= epoch_main.size() || epoch_main[e] == null || epoch_main[e].reads_prior) return 1;
      if (epoch_other[e] != null && epoch_other[e].reads_prior) return 1;
    end
    return 0;
  endfunction

  task automatic check_latency(bit contention);
    note($sformatf("map port: %0d responses timed without contention, %0d with it (%0d met a merge access, %0d queued behind one), worst k+%0d",
                   latency_plain, latency_contention, latency_met, latency_behind, latency_worst));
    if (latency_plain == 0) fail("no map response was timed without contention");
    if (contention && latency_met == 0) fail("no timed map request met a merge access");
    if (contention && latency_behind == 0) fail("no timed map request was queued behind one that met a merge access");
  endtask

  always @(posedge clk_core) begin : map_port
    if (judging && $isunknown({map_req_ready, map_rsp_valid})) fail("map port control output unknown");

    if (!rst_core_n) begin
      if (judging && (map_req_ready || map_rsp_valid)) fail("map port handshake output high during core reset");
      pending_addr.delete();
      pending_cycle.delete();
      pending_busy.delete();
      pending_queued.delete();
      pending_prior_read.delete();
      pending_floor.delete();
      previous_valid = 0;
      head_offered = 0;
      issue_last = -1;
    end else begin
      if (previous_valid && !previous_ready) begin
        if (!map_rsp_valid) fail("map_rsp_valid fell before the response was taken");
        else if (map_rsp_data !== previous_data) fail("map_rsp_data changed while the response waited for map_rsp_ready");
      end
      if (map_rsp_valid && pending_addr.size() > 0 && !head_offered) begin
        head_offered = 1;
        time_response(core_cycle - 1);
      end
      if (map_rsp_valid && map_rsp_ready) begin
        if ($isunknown(map_rsp_data)) fail("map_rsp_data unknown in a response");
        if (pending_addr.size() == 0) fail("map response without an outstanding request");
        else begin
          check_cell(pending_addr[0], map_rsp_data, pending_floor[0]);
          void'(pending_addr.pop_front());
          void'(pending_cycle.pop_front());
          void'(pending_busy.pop_front());
          void'(pending_queued.pop_front());
          void'(pending_prior_read.pop_front());
          void'(pending_floor.pop_front());
          head_offered = 0;
          responses_seen++;
        end
      end
      previous_valid = map_rsp_valid;
      previous_ready = map_rsp_ready;
      previous_data = map_rsp_data;

      if (map_req_valid && map_req_ready) begin
        pending_busy.push_back(pending_addr.size() > 0 ? pending_busy[$] : core_cycle);
        pending_queued.push_back(pending_addr.size() > 0);
        pending_prior_read.push_back(merge_reading());
        pending_addr.push_back(int'(map_req_addr));
        pending_cycle.push_back(core_cycle);
        pending_floor.push_back(epoch_floor);
        void'(request_addr.pop_front());
        void'(request_gap.pop_front());
        request_idle = -1;
      end
    end

    if (!map_req_valid || (rst_core_n && map_req_ready)) begin
      if (request_addr.size() == 0) begin
        map_req_valid <= 1'b0;
        map_req_addr <= 10'(random_word());
      end else begin
        if (request_idle < 0) request_idle = request_gap[0];
        if (request_idle == 0) begin
          map_req_valid <= 1'b1;
          map_req_addr <= 10'(request_addr[0]);
          request_idle = -1;
        end else begin
          map_req_valid <= 1'b0;
          map_req_addr <= 10'(random_word());
          request_idle--;
        end
      end
    end

    if (!map_rsp_ready) last_stall_cycle = core_cycle;
    if (pending_addr.size() > outstanding_most) outstanding_most = pending_addr.size();
    if (stall_left > 0) stall_left--;
    else if (stall_burst_percent > 0 && random_below(1000) < stall_burst_percent) stall_left = random_range(10, 60);
    map_rsp_ready <= stall_left == 0 && (response_stall_percent == 0 || random_below(100) >= response_stall_percent);
  end

  task automatic queue_reads(int count, int pace, bit shuffled, bit ragged = 0);
    int order [CELLS];
    foreach (order[i]) order[i] = i;
    if (shuffled) begin
      for (int i = CELLS - 1; i > 0; i--) begin
        int j = random_below(i + 1);
        int swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
    end
    for (int i = 0; i < count; i++) begin
      request_addr.push_back(order[i % CELLS]);
      request_gap.push_back(ragged ? random_below(2) : pace);
    end
  endtask

  int read_pace = 0;
  bit read_shuffled = 0;

  task automatic read_map_cell(int addr);
    int target = responses_seen + 1;
    longint limit = core_cycle + 2000;
    request_addr.push_back(addr);
    request_gap.push_back(0);
    while (responses_seen < target) begin
      @(posedge clk_core);
      if (core_cycle > limit) begin
        fail($sformatf("no response to a read of %s", cell_name(addr)));
        finish_run();
      end
    end
    wait_core(20);
  endtask

  // Ragged reads leave a random gap of zero or one cycle after each request
  task automatic read_map(int pace = -1, bit ragged = 0);
    int target = responses_seen + CELLS;
    longint limit;
    if (pace < 0) pace = read_pace;
    limit = core_cycle + longint'(CELLS) * (pace + 8) * (response_stall_percent > 0 || stall_burst_percent > 0 ? 8 : 1) + 20000;
    queue_reads(CELLS, pace, read_shuffled, ragged);
    while (responses_seen < target) begin
      @(posedge clk_core);
      if (core_cycle > limit) begin
        fail($sformatf("map read stalled with %0d of %0d responses", CELLS - (target - responses_seen), CELLS));
        finish_run();
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // APB master

  typedef enum logic [1:0] {APB_IDLE, APB_SETUP, APB_ACCESS} apb_state_t;
  apb_state_t apb_state = APB_IDLE;
  bit apb_op_write [$];
  logic [11:0] apb_op_addr [$];
  logic [31:0] apb_op_data [$];
  int apb_issued = 0;
  int apb_completed = 0;
  logic [31:0] apb_result_data [$];
  bit apb_result_lost [$];
  bit apb_drop_queue = 0;

  // A read returns the register as it stood before the edge that ends its setup phase. apb_result_edge
  // holds that edge less one for an access without a wait state, else -1. Edges count from the first
  // clk_apb edge, as apb_cycle does.
  longint apb_result_edge [$];
  longint apb_setup_edge = -1;

  // IRQ_STATUS reads against apb_irq, which shows bit 0 after every edge while IRQ_ENABLE is 1
  logic [31:0] irq_enable_written = '0;
  logic [31:0] irq_enable_at_setup = '0;
  logic irq_sampled = 1'b0;
  logic irq_at_setup = 1'b0;
  logic irq_before_setup = 1'b0;
  int irq_reads_judged = 0;
  int irq_reads_set_at_setup = 0;
  int irq_reads_set_before_setup = 0;

  function automatic void drop_access();
    apb_result_data.push_back('0);
    apb_result_lost.push_back(1);
    apb_result_edge.push_back(-1);
    void'(apb_op_write.pop_front());
    void'(apb_op_addr.pop_front());
    void'(apb_op_data.pop_front());
    apb_completed++;
  endfunction

  function automatic bit register_mapped(logic [11:0] addr);
    logic [11:0] word = {addr[11:2], 2'b00};
    return word <= REG_MOTION || word == REG_STATUS || word == REG_FRAME_POINTS;
  endfunction

  // Address, data and direction carry noise while no access is made
  function automatic void drive_idle_bus();
    apb_pwrite <= random_word() % 2 == 1;
    apb_paddr <= 12'(random_word());
    apb_pwdata <= random_word();
  endfunction

  // Values apb_pslverr may have in this cycle, bit v for value v
  logic [1:0] error_allowed = 2'b01;

  always @(posedge clk_apb) begin : apb_master
    if (judging) begin
      if ($isunknown({apb_pready, apb_irq, apb_pslverr})) fail("APB control output unknown");
      else if (!rst_apb_n && apb_pready) fail("apb_pready high during APB reset");
      else if (rst_apb_n && apb_release_age >= 3 && !apb_pready) fail("apb_pready low outside APB reset (wait state)");
      if (!rst_apb_n && apb_pslverr === 1'b1) fail("apb_pslverr high during APB reset");
      else if (rst_apb_n && !$isunknown(apb_pslverr) && !error_allowed[apb_pslverr])
        fail(apb_pslverr ? "apb_pslverr high with no access to an unmapped address since the APB reset or the last mapped access"
                         : "apb_pslverr fell before the setup phase of the access after one to an unmapped address");
    end

    // Error flag sampled in each setup phase. Before apb_pready rises the register side may still be in reset, so either value stands.
    if (!rst_apb_n) error_allowed = 2'b01;
    else if (apb_psel && !(apb_penable && apb_pready)) begin
      logic [1:0] error_now;
      error_now = register_mapped(apb_paddr) ? 2'b01 : 2'b10;
      error_allowed = apb_pready ? error_now : error_allowed | error_now;
    end

    if (!rst_apb_n) begin
      if (apb_state != APB_IDLE) drop_access();
      // The bus master is reset with the registers, so queued accesses go too
      while (apb_drop_queue && apb_op_write.size() > 0) drop_access();
      apb_drop_queue = 0;
      apb_setup_edge = -1;
      irq_enable_written = '0;
      apb_state = APB_IDLE;
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      drive_idle_bus();
    end else begin
      case (apb_state)
        APB_SETUP: begin
          apb_setup_edge = apb_cycle;
          irq_at_setup = apb_irq;
          irq_before_setup = irq_sampled;
          irq_enable_at_setup = irq_enable_written;
          apb_penable <= 1'b1;
          apb_state = APB_ACCESS;
        end
        APB_ACCESS: begin
          if (apb_pready) begin
            bit expect_error;
            string kind;
            expect_error = !register_mapped(apb_op_addr[0]);
            kind = apb_op_write[0] ? "a write" : "a read";
            if ($isunknown(apb_pslverr)) fail("apb_pslverr unknown");
            else if (apb_pslverr != expect_error)
              fail($sformatf("apb_pslverr %0d on %s of address %h", apb_pslverr, kind, apb_op_addr[0]));
            if (!apb_op_write[0] && $isunknown(apb_prdata)) fail($sformatf("apb_prdata unknown on a read of %h", apb_op_addr[0]));
            if (!apb_op_write[0] && expect_error && apb_prdata !== 32'd0)
              fail($sformatf("read of unmapped address %h gave %h", apb_op_addr[0], apb_prdata));
            apb_result_data.push_back(apb_prdata);
            apb_result_lost.push_back(0);
            apb_result_edge.push_back(apb_cycle == apb_setup_edge + 1 ? apb_setup_edge - 1 : -1);
            if (apb_op_write[0] && {apb_op_addr[0][11:2], 2'b00} == REG_IRQ_ENABLE) irq_enable_written = apb_op_data[0];

            // The read must show bit 0 as apb_irq showed it at the edge that ended the setup phase
            if (!apb_op_write[0] && apb_result_edge[$] >= 0 && {apb_op_addr[0][11:2], 2'b00} == REG_IRQ_STATUS &&
                irq_enable_at_setup == 32'h1) begin
              irq_reads_judged++;
              if (irq_at_setup === 1'b0 && apb_irq === 1'b1) irq_reads_set_at_setup++;
              if (irq_before_setup === 1'b0 && irq_at_setup === 1'b1) irq_reads_set_before_setup++;
              if (judging && apb_prdata[0] !== irq_at_setup)
                fail($sformatf("IRQ_STATUS read %h, but apb_irq was %b at the edge that ended the setup phase and %b one edge later",
                               apb_prdata, irq_at_setup, apb_irq));
            end
            void'(apb_op_write.pop_front());
            void'(apb_op_addr.pop_front());
            void'(apb_op_data.pop_front());
            apb_completed++;
            apb_state = APB_IDLE;
          end
        end
        default: ;
      endcase
      if (apb_state == APB_IDLE) begin
        if (apb_op_write.size() > 0 && apb_release_age >= 1) begin
          apb_psel <= 1'b1;
          apb_penable <= 1'b0;
          apb_pwrite <= apb_op_write[0];
          apb_paddr <= apb_op_addr[0];
          apb_pwdata <= apb_op_data[0];
          apb_state = APB_SETUP;
        end else begin
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
          drive_idle_bus();
        end
      end
    end
    irq_sampled = apb_irq;
  end

  function automatic int apb_post(bit write, logic [11:0] addr, logic [31:0] data = '0);
    apb_op_write.push_back(write);
    apb_op_addr.push_back(addr);
    apb_op_data.push_back(data);
    return apb_issued++;
  endfunction

  task automatic apb_wait(int tag, output logic [31:0] data, output bit lost);
    longint limit = apb_cycle + 20000;
    while (apb_completed <= tag) begin
      @(posedge clk_apb);
      if (apb_cycle > limit) begin
        fail("APB access never completed");
        finish_run();
      end
    end
    data = apb_result_data[tag];
    lost = apb_result_lost[tag];
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data);
    bit lost;
    apb_wait(apb_post(0, addr), data, lost);
    if (lost) fail($sformatf("read of %h cut by an APB reset that the test did not plan", addr));
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit lost;
    apb_wait(apb_post(1, addr, data), unused, lost);
    if (lost) fail($sformatf("write of %h cut by an APB reset that the test did not plan", addr));
  endtask

  task automatic expect_register(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) !== (expected & mask)) fail($sformatf("%s: register %h read %h, expected %h (mask %h)", what, addr, data, expected, mask));
  endtask

  // ---------------------------------------------------------------------------
  // Interrupt and sweep time

  longint previous_irq_cycle = 0;
  bit irq_seen_in_core = 0;
  longint sweep_worst = 0;
  longint sweep_last = 0;

  always @(posedge clk_core) begin : sweep_timer
    if (apb_irq === 1'b1 && !irq_seen_in_core) begin
      if (end_cycles.size() > 0) begin
        longint from;
        from = end_cycles.pop_front();
        if (previous_irq_cycle > from) from = previous_irq_cycle;
        sweep_last = core_cycle - from;
        if (sweep_last > sweep_worst) sweep_worst = sweep_last;
      end
      previous_irq_cycle = core_cycle;
    end
    irq_seen_in_core = apb_irq === 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Register side as the bench has programmed it

  settings registers = new();
  int last_seq = 0;
  bit last_seq_known = 1;
  bit core_was_reset = 0;

  task automatic write_register(logic [11:0] addr, logic [31:0] data);
    apb_write(addr, data);
    registers.write(addr, data);
  endtask

  // Settings the next sweep takes, with the motion used once
  function automatic settings take_settings();
    settings now = registers.copy();
    registers.dx = 0;
    registers.dy = 0;
    return now;
  endfunction

  task automatic enable_irq();
    apb_write(REG_IRQ_STATUS, 32'h1);
    apb_write(REG_IRQ_ENABLE, 32'h1);
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    longint limit = core_cycle + 40000;
    do begin
      apb_read(REG_STATUS, status);
      if (core_cycle > limit) begin
        fail($sformatf("STATUS still shows the core busy or a transfer outstanding (%h)", status));
        finish_run();
      end
    end while (status[1:0] != 2'b00);
  endtask

  // Two clean reads some cycles apart, so that a second transfer queued behind the first is not missed
  task automatic wait_config_taken();
    logic [31:0] status;
    int clean = 0;
    longint limit = core_cycle + 40000;
    while (clean < 2) begin
      apb_read(REG_STATUS, status);
      clean = status[1:0] == 2'b00 ? clean + 1 : 0;
      wait_apb(6);
      if (core_cycle > limit) begin
        fail($sformatf("configuration transfer never completed (STATUS %h)", status));
        finish_run();
      end
    end
  endtask

  // Time from the first write of a group until STATUS shows every transfer taken
  task automatic measure_transfers(int first_tag, output real span);
    realtime start;
    logic [31:0] status;
    while (apb_completed <= first_tag) @(posedge clk_apb);
    start = $realtime;
    do apb_read(REG_STATUS, status);
    while (status[1:0] != 2'b00);
    span = $realtime - start;
    wait_config_taken();
  endtask

  task automatic wait_frames(int count);
    longint limit = core_cycle + 400000;
    while (frames_ended < count) begin
      @(posedge clk_core);
      if (core_cycle > limit) begin
        fail($sformatf("frame %0d since the core reset never ended (%0d points queued)", count, point_queue.size()));
        finish_run();
      end
    end
  endtask

  // Map completion, seen as the interrupt. A negative model_seq marks a map that no scenario file gives.
  task automatic wait_map(int model_seq, output int seq);
    logic [31:0] status;
    logic [31:0] irq_status;
    longint limit = core_cycle + MAP_TIMEOUT_CYCLES;
    while (apb_irq !== 1'b1) begin
      @(posedge clk_apb);
      if (core_cycle > limit) begin
        fail($sformatf("no map-done interrupt for map %0d since the core reset", maps_seen + 1));
        finish_run();
      end
    end
    apb_read(REG_STATUS, status);
    apb_read(REG_IRQ_STATUS, irq_status);
    if (irq_status[0] !== 1'b1) fail($sformatf("apb_irq high with IRQ_STATUS %h", irq_status));
    apb_write(REG_IRQ_STATUS, 32'h1);
    wait_apb(3);
    if (apb_irq !== 1'b0) fail("apb_irq still high after IRQ_STATUS bit 0 was cleared");

    seq = int'(status[31:16]);
    if (!status[2]) fail($sformatf("STATUS %h after a map completed does not show a finished map", status));
    maps_seen++;
    if (maps_seen >= epoch_main.size()) fail($sformatf("map %0d completed, but no such map is expected", maps_seen));
    else if (epoch_parity[maps_seen] < 0) epoch_parity[maps_seen] = seq & 1;
    else if (epoch_parity[maps_seen] != (seq & 1))
      fail($sformatf("map %0d cells carry parity %0d, STATUS sequence number %0d", maps_seen, epoch_parity[maps_seen], seq));
    epoch_floor = maps_seen;

    if (last_seq_known && seq != ((last_seq + 1) & 16'hFFFF))
      fail($sformatf("STATUS sequence number %0d after %0d", seq, last_seq));
    if (model_seq >= 0 && !core_was_reset && seq != model_seq)
      fail($sformatf("STATUS sequence number %0d, the scenario expects %0d", seq, model_seq));
    last_seq = seq;
    last_seq_known = 1;
  endtask

  task automatic check_frame_points(int points, int dropped, string what);
    logic [31:0] value;
    apb_read(REG_FRAME_POINTS, value);
    if (value !== {16'(dropped), 16'(points)})
      fail($sformatf("%s: FRAME_POINTS %h, expected %0d points with %0d dropped", what, value, points, dropped));
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic on_core_reset();
    core_was_reset = 1;
    frames_ended = 0;
    maps_seen = 0;
    maps_checked = 0;
    end_cycles.delete();
    expect_no_map();
    finished_map = null;
    last_seq_known = 0;
    registers.dx = 0;
    registers.dy = 0;
  endtask

  // Asserts the chosen resets now and releases each after its length, off the clock edges
  task automatic pulse_resets(bit core, bit apb, real core_length = 100.0, real apb_length = 100.0);
    move_off_edges();
    if (core) begin
      rst_core_n = 1'b0;
      on_core_reset();
    end
    if (apb) begin
      rst_apb_n = 1'b0;
      apb_drop_queue = 1;
      registers.restore_defaults();
    end
    fork
      begin
        if (core) begin
          #(core_length);
          move_off_edges();
          rst_core_n = 1'b1;
        end
      end
      begin
        if (apb) begin
          #(apb_length);
          move_off_edges();
          rst_apb_n = 1'b1;
        end
      end
    join
  endtask

  task automatic power_on();
    #0.5;
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    expect_no_map();
    #60;
    judging = 1;
    if (pt_ready !== 1'b0 || map_req_ready !== 1'b0 || map_rsp_valid !== 1'b0 || apb_pready !== 1'b0 || apb_irq !== 1'b0)
      fail("handshake or interrupt output not low in reset");
    #(60 + random_below(20));
    move_off_edges();
    rst_apb_n = 1'b1;
    #(random_below(30));
    move_off_edges();
    rst_core_n = 1'b1;
    wait_core_ready();
  endtask

  // ---------------------------------------------------------------------------
  // Scenario play

  map_reference reference = new();
  bit stream_frames = 0;
  bit keep_gaps = 1;
  bit first_frame_queued = 0;

  function automatic bit has_writes(scenario s, int frame);
    foreach (s.write_frame[i]) if (s.write_frame[i] == frame) return 1;
    return 0;
  endfunction

  task automatic apply_writes(scenario s, int frame);
    bit any = 0;
    foreach (s.write_frame[i]) begin
      if (s.write_frame[i] == frame) begin
        write_register(s.write_addr[i], s.write_data[i]);
        any = 1;
      end
    end
    if (any) wait_config_taken();
  endtask

  function automatic int compare_maps(map_image got, map_image wanted, string what, bit report);
    int differ = 0;
    for (int i = 0; i < CELLS; i++) begin
      if (got.cells[i] !== wanted.cells[i]) begin
        if (report && differ < 4) fail($sformatf("%s: %s %h, expected %h", what, cell_name(i), got.cells[i], wanted.cells[i]));
        differ++;
      end
    end
    return differ;
  endfunction

  function automatic scenario load_scenario(string path);
    scenario s = new();
    string problem = s.load(path);
    if (problem != "") begin
      fail(problem);
      return null;
    end
    return s;
  endfunction

  // The bench's own arithmetic from the specification must agree with the model's files
  function automatic void check_reference(scenario s, int first, int last);
    settings shadow = registers.copy();
    map_image prior = first == 0 ? null : s.expected[first - 1];
    for (int f = first; f <= last; f++) begin
      settings applied;
      map_image made;
      foreach (s.write_frame[i]) if (s.write_frame[i] == f) shadow.write(s.write_addr[i], s.write_data[i]);
      applied = shadow.copy();
      shadow.dx = 0;
      shadow.dy = 0;
      reference.clear();
      for (int i = 0; i < s.frame_size[f]; i++) reference.add(s.points[s.frame_first[f] + i]);
      made = reference.build(prior, applied, 1'(s.expected_seq[f]));
      if (compare_maps(made, s.expected[f], $sformatf("%s frame %0d, bench arithmetic against the scenario", s.name, f), 1) != 0)
        fail($sformatf("%s frame %0d: the bench's arithmetic and the scenario file disagree (%s)", s.name, f, applied.image()));
      s.expected[f].reads_prior = made.reads_prior;
      if (reference.points != s.expected_points[f] || reference.dropped != s.expected_dropped[f])
        fail($sformatf("%s frame %0d: bench counts %0d/%0d points, scenario %0d/%0d", s.name, f,
                       reference.points, reference.dropped, s.expected_points[f], s.expected_dropped[f]));
      prior = s.expected[f];
    end
  endfunction

  task automatic frame_of(scenario s, int frame, output point_t points [$]);
    points.delete();
    for (int i = 0; i < s.frame_size[frame]; i++) points.push_back(s.points[s.frame_first[frame] + i]);
  endtask

  // Frames first to last of a scenario, continuing from the map the core holds
  task automatic play(scenario s, int first, int last);
    int base = frames_ended;
    if (base != maps_seen || (first == 0 && base != 0)) begin
      fail($sformatf("%s cannot start at frame %0d with %0d frames and %0d maps since the core reset", s.name, first, base, maps_seen));
      return;
    end
    check_reference(s, first, last);
    for (int f = first; f <= last; f++) expect_map(s.expected[f]);

    fork
      begin : feeder
        for (int f = first; f <= last; f++) begin
          int index = base + f - first;
          point_t points [$];
          bit writes = has_writes(s, f);
          if (f > first) begin
            if (stream_frames && writes) begin
              // Writes for this frame must not reach the sweep of the one before
              while (frames_ended < index || maps_seen < index - 1) @(posedge clk_core);
              wait_core(64);
            end else if (!stream_frames && !s.frame_back_to_back[f]) begin
              while (maps_checked < index) @(posedge clk_core);
            end
          end
          apply_writes(s, f);
          void'(take_settings());
          frame_of(s, f, points);
          if (f == first && first_frame_queued) first_frame_queued = 0;
          else queue_points(points, keep_gaps);
        end
      end
      begin : reader
        for (int f = first; f <= last; f++) begin
          int index = base + f - first;
          int seq;
          wait_frames(index + 1);
          wait_map(s.expected_seq[f], seq);
          read_map();
          maps_checked = index + 1;
        end
      end
      begin : counter
        for (int f = first; f <= last; f++) begin
          int index = base + f - first;
          wait_frames(index + 1);
          wait_core(300);
          check_frame_points(s.expected_points[f], s.expected_dropped[f], $sformatf("%s frame %0d", s.name, f));
          if (frames_ended != index + 1) fail("FRAME_POINTS was read after the next frame had ended");
        end
      end
    join
    finished_map = s.expected[last];
  endtask

  // One frame checked against the bench's own arithmetic. With other_applied, a second outcome is allowed too.
  task automatic play_points(point_t points [$], settings applied, string what, settings other_applied = null);
    map_image made;
    map_image other = null;
    int index = frames_ended;
    int seq;
    reference.clear();
    foreach (points[i]) reference.add(points[i]);
    made = reference.build(finished_map, applied, 1'b0);
    made.name = what;
    if (other_applied != null) other = reference.build(finished_map, other_applied, 1'b0);
    expect_map(made, other);
    queue_points(points, 1);
    wait_frames(index + 1);
    wait_core(300);
    check_frame_points(reference.points, reference.dropped, what);
    wait_map(-1, seq);
    read_map();
    maps_checked = index + 1;
    if (other != null && !epoch_main_live[maps_seen]) made = other;
    finished_map = made;
  endtask

  // ---------------------------------------------------------------------------
  // Frames made by the bench

  function automatic point_t point_in_cell(int row, int column, int height_code, bit last = 0, int gap = 0);
    return make_point(column * 200 - 3200 + random_below(200), row * 200 - 3200 + random_below(200),
                      height_code * 10 - 5120 + random_below(10), last, gap);
  endfunction

  // Repeated hits on one cell at distances of one, two and three points, in both banks
  task automatic hits_frame(output point_t points [$]);
    points.delete();
    for (int group = 0; group < 12; group++) begin
      int row = 2 + (group / 4) * 10 + random_below(3);
      int column = 2 + (group % 4) * 7 + random_below(3);
      int rows [4] = '{row, row, row + 1, row};
      int columns [4] = '{column, column + 1, column, column + 2};
      int pattern [$];
      case (group % 4)
        0: pattern = '{0, 0, 0, 0, 0, 1, 1, 0, 0, 2, 2, 2, 0};
        1: pattern = '{0, 1, 0, 1, 0, 2, 0, 2, 0, 3, 0, 3, 0};
        2: pattern = '{0, 1, 2, 0, 1, 2, 0, 3, 1, 0, 3, 2, 0};
        default: for (int i = 0; i < 40; i++) pattern.push_back(random_below(4) == 0 ? random_below(4) : 0);
      endcase
      foreach (pattern[i]) begin
        int gap = group >= 8 && random_below(3) == 0 ? random_range(1, 3) : 0;
        points.push_back(point_in_cell(rows[pattern[i]], columns[pattern[i]], random_range(100, 900), 0, gap));
      end
    end
    for (int i = 0; i < 70; i++) points.push_back(point_in_cell(30, 15, random_range(0, 1023)));
    points.push_back(point_in_cell(30, 16, 500));
    points.push_back(point_in_cell(29, 15, 510));
    points.push_back(point_in_cell(16, 16, 400, 1));
  endtask

  // A ramp whose slope grows along x, so that the tilt limit splits its cells
  task automatic ramp_frame(output point_t points [$]);
    points.delete();
    for (int i = 0; i < 1200; i++) begin
      int row = 6 + i / 60;
      int column = 6 + (i / 3) % 20;
      points.push_back(point_in_cell(row, column, 400 + 3 * (column - 6) * (column - 6) / 10 + random_below(3)));
    end
    points[$].last = 1;
  endtask

  // Random points, a few outside the grid, with random idle cycles
  task automatic random_frame(int count, output point_t points [$]);
    int slope_x = random_range(-120, 120);
    int slope_y = random_range(-120, 120);
    int noise = random_range(0, 40);
    points.delete();
    for (int i = 0; i < count; i++) begin
      int x = random_range(-3300, 3299);
      int y = random_range(-3300, 3299);
      int z = (slope_x * x + slope_y * y) / 1000 + random_range(-noise, noise);
      int gap = random_below(50) == 0 ? random_range(1, 5) : 0;
      if (random_below(40) == 0) begin
        x = random_range(-32768, 32767);
        z = random_range(-32768, 32767);
      end
      points.push_back(make_point(x, y, z, i == count - 1, gap));
    end
  endtask

  function automatic settings random_settings();
    settings s = registers.copy();
    s.tilt_limit = random_below(2) ? random_range(0, 4000) : random_range(0, 65535);
    s.rough_limit = random_below(2) ? random_range(0, 3000) : random_range(0, 65535);
    s.step_limit = random_range(0, 20);
    s.min_points = random_range(0, 12);
    s.decay = random_range(0, 15);
    return s;
  endfunction

  task automatic write_settings(settings s);
    write_register(REG_TILT_LIMIT, s.tilt_limit);
    write_register(REG_ROUGH_LIMIT, s.rough_limit);
    write_register(REG_STEP_LIMIT, s.step_limit);
    write_register(REG_MIN_POINTS, s.min_points);
    write_register(REG_DECAY, s.decay);
  endtask

  // ---------------------------------------------------------------------------
  // Register side across a reset

  // Clock-to-output and synchronizer aperture are each under 1 ns, so a core reset that falls earlier than
  // this before a clk_apb edge is seen through the two synchronizer stages at the next edge but one
  localparam real SEEN_MARGIN_NS = 2.0;
  localparam logic [31:0] MOTION_PROBE = 32'h0000_0203;

  longint fall_edge = 0;
  realtime fall_time = 0.0;

  function automatic realtime apb_edge_time(longint index);
    return apb_start + index * apb_period;
  endfunction

  function automatic bit fall_clear_of_edge();
    return apb_edge_time(fall_edge) - fall_time >= SEEN_MARGIN_NS;
  endfunction

  // fall_edge becomes the first clk_apb edge after the fall
  task automatic core_reset_at(realtime when, real length);
    if (when > $realtime) #(when - $realtime);
    move_off_edges();
    rst_core_n = 1'b0;
    fall_time = $realtime;
    fall_edge = apb_cycle;
    on_core_reset();
    #(length);
    move_off_edges();
    rst_core_n = 1'b1;
  endtask

  // STATUS read back to back across a core reset that falls at steps across one clk_apb period, on both
  // parities of the sampled edge. A threshold write in the edge before the fall leaves a transfer
  // outstanding, so every field of STATUS changes when the register side sees the reset.
  task automatic status_across_core_reset();
    real lead [9] = '{19.4, 17.1, 14.8, 12.5, 10.2, 7.9, 5.6, 3.3, 1.0};
    int judged [7] = '{default: 0};
    for (int step = 0; step < 9; step++) begin
      for (int parity = 0; parity < 2; parity++) begin
        logic [31:0] quiet;
        logic [31:0] previous;
        logic [31:0] value;
        longint write_edge;
        int write_tag;
        int tags [8];
        bit lost;
        wait_config_taken();
        apb_read(REG_STATUS, quiet);
        previous = quiet | 32'h2;
        @(negedge clk_apb);
        write_edge = apb_cycle + 2;
        write_tag = apb_post(1, REG_TILT_LIMIT, registers.tilt_limit);
        if (parity == 0) foreach (tags[i]) tags[i] = apb_post(0, REG_STATUS);
        fork
          core_reset_at(apb_edge_time(write_edge + 1) - lead[step], 400.0);
          begin
            if (parity == 1) begin
              while (apb_cycle <= write_edge) @(negedge clk_apb);
              foreach (tags[i]) tags[i] = apb_post(0, REG_STATUS);
            end
          end
        join
        apb_wait(tags[7], value, lost);
        if (apb_result_edge[write_tag] + 2 != write_edge) fail("the threshold write before the core reset did not complete at its planned edge");

        // Edge k after the fall: the old value up to k = 2, 0x0000_0001 from k = 4, either at k = 3 only
        // when the fall is close to the first edge
        foreach (tags[i]) begin
          int k = int'(apb_result_edge[tags[i]] - fall_edge) + 1;
          bit old_allowed = k <= 2 || (k == 3 && !fall_clear_of_edge());
          bit reset_allowed = k >= 3;
          value = apb_result_data[tags[i]];
          if (apb_result_edge[tags[i]] < 0) fail("a STATUS read during the core reset waited");
          else if (!(old_allowed && value === previous) && !(reset_allowed && value === 32'h1))
            fail($sformatf("STATUS read %h as it stood after edge %0d from a core reset %0.1f ns before edge 1, expected %s", value, k,
                           apb_edge_time(fall_edge) - fall_time,
                           !reset_allowed ? $sformatf("%h", previous) : old_allowed ? $sformatf("%h or 00000001", previous) : "00000001"));
          if (k >= 0 && k < 7) judged[k]++;
        end
        wait_core_ready();
      end
    end
    note($sformatf("STATUS judged at edges 0 to 6 after a core reset fell: %0d %0d %0d %0d %0d %0d %0d reads",
                   judged[0], judged[1], judged[2], judged[3], judged[4], judged[5], judged[6]));
  endtask

  // Unsent motion across a core reset. The register side loads a transfer at a fixed edge after a lone
  // MOTION write. A load at the edge after it sees the reset, the third after the fall, still goes out and
  // is lost. A load that would come later is held back, and MOTION shows the motion unsent until the image
  // is sent again after the reset.
  task automatic motion_across_core_reset();
    int lag = -1;
    int kept_count = 0;
    int lost_count = 0;
    logic [31:0] value;
    bit lost;

    // Load edge, found from reads of the unsent motion on both parities of the sampled edge
    for (int parity = 0; parity < 2; parity++) begin
      longint write_edge;
      int tags [4];
      wait_config_taken();
      @(negedge clk_apb);
      write_edge = apb_cycle + 2;
      void'(apb_post(1, REG_MOTION, MOTION_PROBE));
      if (parity == 1) while (apb_cycle <= write_edge) @(negedge clk_apb);
      foreach (tags[i]) tags[i] = apb_post(0, REG_MOTION);
      apb_wait(tags[3], value, lost);
      foreach (tags[i]) begin
        int offset = int'(apb_result_edge[tags[i]] - write_edge);
        if (apb_result_edge[tags[i]] >= 0 && apb_result_data[tags[i]] === 32'h0 && (lag < 0 || offset < lag)) lag = offset;
      end
    end
    if (lag < 1) begin
      fail($sformatf("MOTION never showed the unsent motion leave for a transfer (%0d)", lag));
      return;
    end
    note($sformatf("a lone MOTION write is loaded into a transfer %0d clk_apb edges after it", lag));

    for (int load = 2; load <= 5; load++) begin
      for (int step = 0; step < 3; step++) begin
        real lead = step == 0 ? 1.0 : step == 1 ? 6.0 : 13.0;
        longint post_edge;
        longint write_edge;
        longint first_edge;
        int write_tag = -1;
        int read_tag = -1;
        bit must_keep;
        wait_config_taken();
        @(negedge clk_apb);
        post_edge = apb_cycle + (lag < 6 ? 6 - lag : 0);
        write_edge = post_edge + 3;
        first_edge = write_edge + lag - load + 1;
        fork
          begin
            while (apb_cycle <= post_edge) @(negedge clk_apb);
            write_tag = apb_post(1, REG_MOTION, MOTION_PROBE);
          end
          core_reset_at(apb_edge_time(first_edge) - lead, 300.0);
          begin
            while (apb_cycle < first_edge + 5) @(negedge clk_apb);
            read_tag = apb_post(0, REG_MOTION);
          end
        join
        apb_wait(read_tag, value, lost);
        if (fall_edge != first_edge || apb_result_edge[write_tag] + 2 != write_edge)
          fail("the MOTION write or the core reset did not come at its planned edge");
        must_keep = load >= 5 || (load == 4 && fall_clear_of_edge());
        if (value === MOTION_PROBE) kept_count++;
        else if (value === 32'h0) lost_count++;
        if (value !== MOTION_PROBE && value !== 32'h0)
          fail($sformatf("MOTION read %h during a core reset, expected %h unsent or 0", value, MOTION_PROBE));
        else if (must_keep && value !== MOTION_PROBE)
          fail($sformatf("motion due to load at edge %0d after a core reset %0.1f ns before edge 1 left MOTION, so it was sent and lost",
                         load, apb_edge_time(fall_edge) - fall_time));
        else if (load <= 3 && value !== 32'h0)
          fail($sformatf("motion due to load at edge %0d after a core reset still reads unsent", load));
        wait_core_ready();
        expect_register(REG_MOTION, 32'h0, 32'hFFFF_FFFF, "MOTION once the image was sent again after a core reset");
      end
    end
    note($sformatf("motion across a core reset: %0d loads lost, %0d kept unsent", lost_count, kept_count));
  endtask

  // Waits for a falling clk_apb edge from which a posted write completes with clk_core at a fixed phase,
  // so the transfer that follows takes the same edges every time
  task automatic wait_write_phase(output longint write_edge);
    real phase;
    do begin
      @(negedge clk_apb);
      write_edge = apb_cycle + 2;
      phase = apb_edge_time(write_edge) - core_start;
      phase = phase - core_period * $floor(phase / core_period);
    end while (phase < 0.85 || phase > 1.15);
  endtask

  // Edges from a threshold write at the fixed phase to the one after which STATUS[1] reads 0
  task automatic transfer_edges(output int edges);
    int found [2] = '{-1, -1};
    for (int parity = 0; parity < 2; parity++) begin
      longint write_edge;
      int tags [8];
      logic [31:0] value;
      bit lost;
      wait_config_taken();
      wait_write_phase(write_edge);
      void'(apb_post(1, REG_TILT_LIMIT, registers.tilt_limit));
      if (parity == 1) while (apb_cycle <= write_edge) @(negedge clk_apb);
      foreach (tags[i]) tags[i] = apb_post(0, REG_STATUS);
      apb_wait(tags[7], value, lost);
      foreach (tags[i]) begin
        if (found[parity] < 0 && apb_result_edge[tags[i]] >= 0 && apb_result_data[tags[i]][1] === 1'b0)
          found[parity] = int'(apb_result_edge[tags[i]] - write_edge);
      end
    end
    edges = found[0] < found[1] ? found[0] : found[1];
    if (found[0] < 0 || found[1] < 0 || found[0] - found[1] > 1 || found[1] - found[0] > 1) edges = -1;
  endtask

  // APB reset after the core has taken a MOTION transfer that the register side still shows outstanding.
  // The acknowledge passes two synchronizer stages and the request drops one edge after it is seen, so a
  // reset after edge C - 2, where STATUS[1] falls at edge C, comes after the core took the motion.
  task automatic apb_reset_after_take(point_t points [$]);
    int edges [2];
    int steps = 0;
    settings plain = registers.copy();
    settings once;
    settings twice;
    plain.dx = 0;
    plain.dy = 0;
    once = plain.copy();
    once.write(REG_MOTION, MOTION_PROBE);
    twice = once.copy();
    twice.write(REG_MOTION, MOTION_PROBE);
    reference.clear();
    foreach (points[i]) reference.add(points[i]);
    if (compare_maps(reference.build(finished_map, once, 1'b0), reference.build(finished_map, plain, 1'b0), "", 0) < 20 ||
        compare_maps(reference.build(finished_map, once, 1'b0), reference.build(finished_map, twice, 1'b0), "", 0) < 20)
      fail("motion applied once, never or twice gives nearly the same map, so the test is blind");

    transfer_edges(edges[0]);
    transfer_edges(edges[1]);
    note($sformatf("a threshold write at a fixed clk_core phase is taken %0d and %0d clk_apb edges after it", edges[0], edges[1]));
    if (edges[0] < 3 || edges[0] != edges[1]) begin
      fail("the transfer time at a fixed clk_core phase cannot be found from STATUS reads");
      return;
    end

    for (real delay = (edges[0] - 2) * apb_period + 1.0; delay < edges[0] * apb_period - 1.0; delay += 4.6) begin
      longint write_edge;
      int tag;
      wait_config_taken();
      wait_write_phase(write_edge);
      tag = apb_post(1, REG_MOTION, MOTION_PROBE);
      #(apb_edge_time(write_edge) + delay - $realtime);
      pulse_resets(0, 1);
      if (apb_result_lost[tag] || apb_result_edge[tag] + 2 != write_edge) fail("the MOTION write before the APB reset did not complete at its planned edge");
      while (apb_op_write.size() > 0) @(posedge clk_apb);
      wait_config_taken();
      enable_irq();
      once = registers.copy();
      once.dx = 0;
      once.dy = 0;
      once.write(REG_MOTION, MOTION_PROBE);
      play_points(points, once, $sformatf("APB reset %0.1f ns after a MOTION write, %0.1f ns before its transfer completes",
                                          delay, edges[0] * apb_period - delay));
      steps++;
    end
    note($sformatf("motion applied once after %0d APB resets late in its transfer", steps));
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  task automatic test_workload();
    scenario s;
    logic [31:0] info;
    int macs;
    power_on();
    enable_irq();
    apb_read(REG_INFO, info);
    macs = int'(info[1:0]);
    if (macs < 1 || macs > 3) fail($sformatf("INFO %h gives %0d solver units", info, macs));
    else if (info[12:8] != (macs == 1 ? 25 : macs == 2 ? 16 : 14))
      fail($sformatf("INFO %h gives %0d sweep cycles per cell for %0d solver units", info, info[12:8], macs));
    $display("FIGURE solver_macs %0d", macs);

    s = load_scenario("tests/cases/workload.vec");
    if (s == null) return;
    stream_frames = 1;
    keep_gaps = 0;
    measure_intake = 1;
    sweep_worst = 0;
    $display("FIGURE workload_from_ns %0d", longint'($realtime));
    play(s, 0, s.frames() - 1);
    $display("FIGURE workload_to_ns %0d", longint'($realtime));
    $display("FIGURE intake_points %0d", intake_points);
    $display("FIGURE intake_cycles %0d", intake_cycles);
    $display("FIGURE sweep_cycles %0d", sweep_worst);
  endtask

  task automatic test_edges();
    scenario s;
    point_t points [$];
    power_on();
    enable_irq();
    s = load_scenario("tests/cases/edges.vec");
    if (s == null) return;
    play(s, 0, s.frames() - 1);

    // Repeated hits, directed
    hits_frame(points);
    play_points(points, take_settings(), "repeated hits");

    // One dropped point is a whole frame
    points.delete();
    points.push_back(make_point(-4100, 0, 0, 1));
    play_points(points, take_settings(), "one dropped point");
  endtask

  task automatic test_solver();
    scenario s;
    power_on();
    enable_irq();
    s = load_scenario("tests/cases/solver.vec");
    if (s == null) return;
    read_shuffled = 1;
    play(s, 0, s.frames() - 1);
  endtask

  task automatic test_motion();
    scenario s;
    point_t points [$];
    point_t second [$];
    point_t body [$];
    point_t ending [$];
    int arrived_late = 0;
    settings earlier;
    settings later;
    logic [31:0] motion;
    int tag;
    int seq;
    int index;
    power_on();
    enable_irq();
    s = load_scenario("tests/cases/motion.vec");
    if (s == null) return;
    play(s, 0, s.frames() - 1);

    // Three motion writes 40 ns apart move the prior by three cells
    for (int i = 0; i < 3; i++) tag = apb_post(1, REG_MOTION, 32'h0000_0001);
    begin
      logic [31:0] unused;
      bit lost;
      apb_wait(tag, unused, lost);
    end
    for (int i = 0; i < 3; i++) registers.write(REG_MOTION, 32'h0000_0001);
    wait_config_taken();
    apb_read(REG_MOTION, motion);
    if (motion[15:0] !== 16'h0000) fail($sformatf("MOTION reads %h after every transfer was taken", motion));
    frame_of(s, 0, points);
    earlier = take_settings();
    if (earlier.dx != 3) fail("bench settings lost a motion write");
    play_points(points, earlier, "three motion writes");

    // A threshold write afterwards carries no motion
    write_register(REG_STEP_LIMIT, 32'h4);
    wait_config_taken();
    frame_of(s, 3, points);
    play_points(points, take_settings(), "threshold write after motion");

    // Writes during a sweep wait for the next sweep
    frame_of(s, 1, points);
    frame_of(s, 2, second);
    earlier = take_settings();
    index = frames_ended;
    begin
      map_image made;
      reference.clear();
      foreach (points[i]) reference.add(points[i]);
      made = reference.build(finished_map, earlier, 1'b0);
      expect_map(made);
      queue_points(points, 1);
      wait_frames(index + 1);
      wait_core(200);
      write_register(REG_TILT_LIMIT, 32'h0000_0300);
      write_register(REG_MOTION, 32'h0000_01FE);
      write_register(REG_DECAY, 32'h0000_0003);
      write_register(REG_MOTION, 32'h0000_0001);
      wait_config_taken();
      wait_map(-1, seq);
      read_map();
      maps_checked = index + 1;
      finished_map = made;
    end
    later = take_settings();
    if (later.dx != -1 || later.dy != 1) fail("bench settings lost a motion write");
    play_points(second, later, "writes made during the sweep before");

    // Pending motion saturates in the core before a later write brings it back into the grid
    write_register(REG_MOTION, 32'h0000_9C64);
    wait_config_taken();
    write_register(REG_MOTION, 32'h0000_9C64);
    wait_config_taken();
    write_register(REG_MOTION, 32'h0000_7B92);
    wait_config_taken();
    later = take_settings();
    if (later.dx != 17 || later.dy != -5) fail("bench settings do not saturate the motion");
    frame_of(s, 3, points);
    play_points(points, later, "motion saturated in the core");

    // Unsent motion saturates on the register side, where the second and third writes wait for one transfer
    void'(apb_post(1, REG_MOTION, 32'h0000_649C));
    void'(apb_post(1, REG_MOTION, 32'h0000_9C64));
    tag = apb_post(1, REG_MOTION, 32'h0000_9C64);
    begin
      logic [31:0] unused;
      bit lost;
      apb_wait(tag, unused, lost);
    end
    wait_config_taken();
    later = take_settings();
    later.dx = 27;
    later.dy = -28;
    frame_of(s, 2, points);
    play_points(points, later, "motion saturated before it was sent");

    // One transfer carries a threshold and a motion increment, and arrives in small steps across the sweep start
    ramp_frame(points);
    body = points[0:$-1];
    ending.delete();
    ending.push_back(points[$]);
    later = registers.copy();
    later.tilt_limit = 32'h0000_0300;
    later.rough_limit = 32'h0000_0400;
    later.step_limit = 40;
    later.min_points = 3;
    later.decay = 1;
    write_settings(later);
    wait_config_taken();
    for (int step = 0; step < ARRIVAL_STEPS; step++) begin
      settings present = registers.copy();
      settings updated = registers.copy();
      settings split;
      logic [31:0] tilt = step % 2 ? 32'h0000_0300 : 32'h0000_0080;
      logic [31:0] increment = step % 2 ? 32'h0000_FFFF : 32'h0000_0101;
      real delay = ARRIVAL_FIRST_NS + step * ARRIVAL_STEP_NS;
      map_image made;
      map_image moved;
      int index = frames_ended;
      int tag;

      updated.write(REG_TILT_LIMIT, tilt);
      updated.write(REG_MOTION, increment);
      split = updated.copy();
      split.dx = present.dx;
      split.dy = present.dy;
      reference.clear();
      foreach (points[i]) reference.add(points[i]);
      made = reference.build(finished_map, present, 1'b0);
      moved = reference.build(finished_map, updated, 1'b0);
      begin
        map_image mixture = reference.build(finished_map, split, 1'b0);
        int threshold_cells = compare_maps(mixture, made, "", 0);
        int motion_cells = compare_maps(mixture, moved, "", 0);
        if (threshold_cells < 20 || motion_cells < 20)
          fail($sformatf("a map with the new threshold and the old motion differs in only %0d and %0d cells, so the test is blind", threshold_cells, motion_cells));
      end
      expect_map(made, moved);

      // The harmless DECAY write starts a transfer, so the two writes behind it go together in the next one
      queue_points(body, 0);
      while (point_queue.size() > 0) @(posedge clk_core);
      tag = apb_post(1, REG_DECAY, present.decay);
      void'(apb_post(1, REG_MOTION, increment));
      void'(apb_post(1, REG_TILT_LIMIT, tilt));
      while (apb_completed <= tag) @(posedge clk_apb);
      #(delay);
      queue_points(ending, 0);
      wait_frames(index + 1);
      wait_config_taken();
      wait_map(-1, seq);
      read_map();
      maps_checked = index + 1;

      registers.tilt_limit = tilt;
      registers.dx = 0;
      registers.dy = 0;
      if (epoch_main_live[maps_seen]) begin
        finished_map = made;
        registers.write(REG_MOTION, increment);
        arrived_late++;
      end else begin
        finished_map = moved;
      end
    end
    note($sformatf("threshold and motion of one transfer used by the map at its sweep start in %0d of %0d steps", ARRIVAL_STEPS - arrived_late, ARRIVAL_STEPS));
    if (arrived_late == 0 || arrived_late == ARRIVAL_STEPS) fail("the transfer never arrived on both sides of the sweep start");

    // Motion of 31 and 32 cells, from the model's files
    s = load_scenario("tests/cases/motion_far.vec");
    if (s == null) return;
    pulse_resets(1, 0);
    wait_core_ready();
    apb_write(REG_IRQ_STATUS, 32'h1);
    registers.restore_defaults();
    write_settings(registers);
    wait_config_taken();
    play(s, 0, s.frames() - 1);
  endtask

  task automatic test_wrap();
    scenario s;
    power_on();
    enable_irq();
    s = load_scenario("tests/cases/motion_wrap.vec");
    if (s == null) return;
    stream_frames = 1;
    play(s, 0, s.frames() - 1);
  endtask

  // Planner reads across one and two map swaps
  task automatic test_swap();
    scenario s;
    point_t points [$];
    point_t more [$];
    logic [31:0] status_first;
    logic [31:0] status_last;
    int start_epoch;
    int pace;
    int seq;
    longint sweep_cycles;
    power_on();
    enable_irq();
    s = load_scenario("tests/cases/motion_far.vec");
    if (s == null) return;

    frame_of(s, 0, points);
    play_points(points, take_settings(), "first map");
    sweep_cycles = sweep_last;

    // Consistent read
    apb_read(REG_STATUS, status_first);
    start_epoch = epoch_now;
    read_map();
    apb_read(REG_STATUS, status_last);
    if (status_first[31:16] != status_last[31:16] || epoch_now != start_epoch || epoch_parity[epoch_now] != int'(status_first[16]))
      fail($sformatf("quiet read: STATUS %h then %h, parity %0d", status_first, status_last, epoch_parity[epoch_now]));

    // One swap inside a read
    for (int swaps = 1; swaps <= 2; swaps++) begin
      int index = frames_ended;
      settings applied = take_settings();
      map_image made;
      reference.clear();
      frame_of(s, swaps, points);
      foreach (points[i]) reference.add(points[i]);
      made = reference.build(finished_map, applied, 1'b0);
      expect_map(made);
      queue_points(points, 0);
      if (swaps == 2) begin
        map_image second;
        frame_of(s, 3, more);
        reference.clear();
        foreach (more[i]) reference.add(more[i]);
        second = reference.build(made, applied, 1'b0);
        expect_map(second);
        queue_points(more, 0);
        made = second;
      end
      wait_frames(index + 1);
      apb_read(REG_STATUS, status_first);
      start_epoch = epoch_now;
      pace = int'((sweep_cycles * (swaps == 1 ? 12 : 25)) / (10 * CELLS));
      fork
        read_map(pace);
        begin
          for (int k = 0; k < swaps; k++) begin
            wait_frames(index + k + 1);
            wait_map(-1, seq);
          end
        end
      join
      wait_apb(10);
      apb_read(REG_STATUS, status_last);
      maps_checked = frames_ended;
      finished_map = made;
      if (epoch_now - start_epoch != swaps)
        fail($sformatf("the read saw %0d map swaps, the test meant %0d", epoch_now - start_epoch, swaps));
      if (int'(status_last[31:16]) - int'(status_first[31:16]) != swaps)
        fail($sformatf("STATUS sequence %0d before and %0d after a read across %0d swaps", status_first[31:16], status_last[31:16], swaps));
      if (status_last[31:16] == status_first[31:16]) fail("a read across a swap is not detectable from STATUS");
      note($sformatf("read across %0d swaps: STATUS sequence %0d then %0d, %0d parity changes", swaps, status_first[31:16], status_last[31:16], epoch_now - start_epoch));
    end

    // Ragged reads early in a merge, so that requests queue behind one that waits for a merge access. Reads at
    // full rate keep a five-cycle pattern, which the merge's 25-cycle interval with one solver unit holds in step,
    // so they seldom meet a merge access. The same reads follow through a merge moved by 32 columns, which reads
    // no prior, so no request may wait.
    for (int far = 0; far < 2; far++) begin
      int index = frames_ended;
      map_image made;
      if (far) begin
        write_register(REG_MOTION, 32'h0000_0020);
        wait_config_taken();
      end
      reference.clear();
      frame_of(s, 0, points);
      foreach (points[i]) reference.add(points[i]);
      made = reference.build(finished_map, take_settings(), 1'b0);
      if (far && made.reads_prior) fail("a merge moved by 32 columns should read no prior");
      expect_map(made);
      queue_points(points, 0);
      wait_frames(index + 1);
      wait_core(200);
      read_map(0, 1);
      wait_map(-1, seq);
      read_map();
      maps_checked = frames_ended;
      finished_map = made;
    end
  endtask

  // Core reset alone, mid-frame, mid-sweep and in each cycle of a configuration transfer
  task automatic test_core_reset();
    scenario s;
    scenario terrain;
    point_t points [$];
    point_t ground [$];
    logic [31:0] value;
    settings image [2];
    int read_target;
    int steps;
    power_on();
    enable_irq();
    s = load_scenario("tests/cases/edges.vec");
    terrain = load_scenario("tests/cases/motion.vec");
    if (s == null || terrain == null) return;
    play(s, 0, 1);
    motion_across_core_reset();
    status_across_core_reset();

    for (int round = 0; round < 3; round++) begin
      int index = frames_ended;
      frame_of(s, 1, points);
      queue_points(points, 1);
      if (round == 0) begin
        while (point_queue.size() > 300) @(posedge clk_core);
        note("core reset mid-frame");
      end else begin
        wait_frames(index + 1);
        wait_core(round == 1 ? random_range(20, 3000) : random_range(8000, 15000));
        note($sformatf("core reset mid-sweep, %0d cycles after the last point", core_cycle - end_cycles[$]));
      end
      #(random_below(9));

      // Replay from the first frame; its first point is offered through the reset
      fork
        pulse_resets(1, 0);
        begin
          drop_points();
          frame_of(s, 0, points);
          queue_points(points, 1);
          first_frame_queued = 1;
          read_target = responses_seen + 4;
          queue_reads(4, 0, 0);
          #50;
          apb_read(REG_STATUS, value);
          if (!value[0]) fail($sformatf("STATUS %h during a core reset does not show the core busy", value));
        end
      join
      @(posedge clk_core);
      @(posedge clk_core);
      begin
        int tag = apb_post(0, REG_STATUS);
        bit lost;
        apb_wait(tag, value, lost);
        if (!value[0]) fail($sformatf("STATUS %h just after a core reset does not show the core busy", value));
      end
      expect_register(REG_TILT_LIMIT, 32'h800, 32'hFFFF_FFFF, "register kept through a core reset");
      wait_core_ready();
      apb_read(REG_STATUS, value);
      if (value[2]) fail($sformatf("STATUS %h shows a finished map after a core reset", value));
      apb_write(REG_IRQ_STATUS, 32'h1);
      while (responses_seen < read_target) @(posedge clk_core);
      wait_core(20);
      play(s, 0, 1);
    end

    // Core reset around a map swap, which cuts the status crossing
    for (int shot = 0; shot < 2; shot++) begin
      int index = frames_ended;
      longint aim = sweep_last + (shot == 0 ? -12 : 4);
      frame_of(s, 1, points);
      expect_map(s.expected[1]);
      queue_points(points, 1);
      wait_frames(index + 1);
      while (core_cycle < end_cycles[$] + aim) @(posedge clk_core);
      note($sformatf("core reset %0d cycles after the last point, near the swap", aim));
      pulse_resets(1, 0);
      wait_core_ready();
      apb_read(REG_STATUS, value);
      if (value[2]) fail($sformatf("STATUS %h shows a finished map after a core reset near a swap", value));
      apb_write(REG_IRQ_STATUS, 32'h1);
      read_map();
      play(s, 0, 1);
    end

    // Core reset in each cycle of a transfer of a new image
    image[0] = registers.copy();
    image[0].tilt_limit = 32'h0300;
    image[0].rough_limit = 32'h0100;
    image[0].step_limit = 2;
    image[0].min_points = 2;
    image[0].decay = 2;
    image[1] = registers.copy();
    image[1].tilt_limit = 32'h2000;
    image[1].rough_limit = 32'h1000;
    image[1].step_limit = 9;
    image[1].min_points = 6;
    image[1].decay = 5;
    frame_of(terrain, 0, ground);
    while (ground.size() > 1000) void'(ground.pop_front());
    ground[$].last = 1;
    begin
      map_image first;
      map_image second;
      reference.clear();
      foreach (ground[i]) reference.add(ground[i]);
      first = reference.build(null, image[0], 1'b0);
      second = reference.build(null, image[1], 1'b0);
      if (compare_maps(first, second, "", 0) < 20) fail("the two images give nearly the same map, so the test is blind");
    end
    calibrate_steps(ALONE_STEP_NS, steps);
    for (int step = 0; step < steps; step++) begin
      settings next = image[step % 2];
      int last_tag;
      bit lost;
      void'(apb_post(1, REG_TILT_LIMIT, next.tilt_limit));
      void'(apb_post(1, REG_ROUGH_LIMIT, next.rough_limit));
      void'(apb_post(1, REG_STEP_LIMIT, next.step_limit));
      void'(apb_post(1, REG_MIN_POINTS, next.min_points));
      last_tag = apb_post(1, REG_DECAY, next.decay);
      while (apb_completed < last_tag - 3) @(posedge clk_apb);
      #(step * ALONE_STEP_NS);
      pulse_resets(1, 0);
      apb_wait(last_tag, value, lost);
      write_settings_model(next);
      wait_core_ready();
      apb_write(REG_IRQ_STATUS, 32'h1);
      play_points(ground, take_settings(), $sformatf("first map after a core reset %0.1f ns into a transfer", step * ALONE_STEP_NS));
    end
  endtask

  // Rewrites the present thresholds, which sends two transfers, and gives the reset steps that cover them
  task automatic calibrate_steps(real step_ns, output int steps);
    real span;
    int first_tag;
    first_tag = apb_post(1, REG_TILT_LIMIT, registers.tilt_limit);
    void'(apb_post(1, REG_ROUGH_LIMIT, registers.rough_limit));
    void'(apb_post(1, REG_STEP_LIMIT, registers.step_limit));
    void'(apb_post(1, REG_MIN_POINTS, registers.min_points));
    void'(apb_post(1, REG_DECAY, registers.decay));
    measure_transfers(first_tag, span);
    steps = int'(span / step_ns) + 4;
    note($sformatf("five register writes are taken within %0.1f ns, covered by %0d reset instants %0.1f ns apart", span, steps, step_ns));
  endtask

  function automatic void write_settings_model(settings s);
    registers.tilt_limit = s.tilt_limit;
    registers.rough_limit = s.rough_limit;
    registers.step_limit = s.step_limit;
    registers.min_points = s.min_points;
    registers.decay = s.decay;
  endfunction

  // APB reset alone, mid-access, mid-sweep and in each cycle of a configuration transfer
  task automatic test_apb_reset();
    scenario s;
    scenario terrain;
    point_t points [$];
    logic [31:0] value;
    int seq;
    int taken_count = 0;
    int steps;
    settings cut;
    power_on();
    enable_irq();
    s = load_scenario("tests/cases/edges.vec");
    terrain = load_scenario("tests/cases/motion.vec");
    if (s == null || terrain == null) return;
    play(s, 0, 0);

    // Reset in the setup and in the access phase of a write, to a register and to an unmapped address. The read ahead of each write leaves apb_pslverr high.
    for (int phase = 0; phase < 4; phase++) begin
      int tags [6];
      bit lost;
      logic [11:0] target = phase < 2 ? REG_TILT_LIMIT : 12'h100;
      void'(apb_post(0, 12'h038));
      void'(apb_post(1, target, 32'h0000_1234));
      do @(negedge clk_apb);
      while (!(apb_psel && apb_pwrite && apb_paddr == target && apb_penable == phase[0]));
      fork
        pulse_resets(0, 1);
        begin
          #30;
          tags[0] = apb_post(0, REG_STATUS);
          tags[1] = apb_post(0, REG_ID);
          tags[2] = apb_post(0, REG_TILT_LIMIT);
          tags[3] = apb_post(0, REG_IRQ_ENABLE);
          tags[4] = apb_post(0, REG_MOTION);
          tags[5] = apb_post(0, REG_DECAY);
        end
      join
      apb_wait(tags[0], value, lost);
      if (lost || !value[0]) fail($sformatf("first STATUS read after an APB reset gave %h, core busy expected", value));
      apb_wait(tags[1], value, lost);
      if (lost || value !== ID_VALUE) fail($sformatf("first ID read after an APB reset gave %h", value));
      apb_wait(tags[2], value, lost);
      if (lost || value !== 32'h800) fail($sformatf("TILT_LIMIT %h after an APB reset", value));
      apb_wait(tags[3], value, lost);
      if (lost || value !== 32'h0) fail($sformatf("IRQ_ENABLE %h after an APB reset", value));
      apb_wait(tags[4], value, lost);
      if (lost || value !== 32'h0) fail($sformatf("MOTION %h after an APB reset", value));
      apb_wait(tags[5], value, lost);
      if (lost || value !== 32'h1) fail($sformatf("DECAY %h after an APB reset", value));
      wait_config_taken();
      enable_irq();
    end

    // Reset mid-sweep; the core finishes the map with the settings it took
    begin
      int index = frames_ended;
      frame_of(s, 1, points);
      expect_map(s.expected[1]);
      queue_points(points, 1);
      wait_frames(index + 1);
      wait_core(random_range(500, 3000));
      read_pace = 3;
      fork
        pulse_resets(0, 1);
        read_map();
      join
      read_pace = 0;
      wait_config_taken();
      enable_irq();
      wait_map(s.expected_seq[1], seq);
      read_map();
      maps_checked = index + 1;
      finished_map = s.expected[1];
    end

    // Reset around a map swap, which cuts the status crossing. The next map must show the right sequence number.
    for (int shot = 0; shot < 4; shot++) begin
      int index = frames_ended;
      int swap_seq = last_seq + 1;
      longint aim = sweep_last + (shot - 2) * 25;
      longint ended;
      map_image made;
      reference.clear();
      frame_of(terrain, shot, points);
      foreach (points[i]) reference.add(points[i]);
      made = reference.build(finished_map, registers, 1'b0);
      expect_map(made);
      queue_points(points, 1);
      wait_frames(index + 1);

      // Keep the frame end, because the interrupt of a map that completes before the reset takes it off end_cycles
      ended = end_cycles[$];
      while (core_cycle < ended + aim) @(posedge clk_core);
      pulse_resets(0, 1);
      while (epoch_now <= index) begin
        read_map_cell(random_below(CELLS));
        if (core_cycle > ended + MAP_TIMEOUT_CYCLES) begin
          fail("map never swapped after an APB reset near the swap");
          finish_run();
        end
      end
      wait_config_taken();
      enable_irq();
      if (end_cycles.size() > 0 && end_cycles[0] == ended) void'(end_cycles.pop_front());
      maps_seen++;
      epoch_floor = maps_seen;
      if (epoch_parity[maps_seen] != (swap_seq & 1)) fail($sformatf("map %0d carries parity %0d", maps_seen, epoch_parity[maps_seen]));
      last_seq = swap_seq;
      read_map();
      maps_checked = index + 1;
      finished_map = made;
    end
    frame_of(terrain, 0, points);
    play_points(points, take_settings(), "first map after the status crossing was cut");

    // Reset in each cycle of a transfer. The thresholds must be the reset image, and the motion is taken whole or not at all.
    frame_of(terrain, 0, points);
    while (points.size() > 1200) void'(points.pop_front());
    points[$].last = 1;
    cut = registers.copy();
    cut.tilt_limit = 32'h0100;
    cut.rough_limit = 32'h0080;
    cut.step_limit = 1;
    cut.min_points = 1;
    cut.decay = 4;
    reference.clear();
    foreach (points[i]) reference.add(points[i]);
    if (compare_maps(reference.build(finished_map, registers, 1'b0), reference.build(finished_map, cut, 1'b0), "", 0) < 20)
      fail("the cut image and the reset image give nearly the same map, so the test is blind");
    calibrate_steps(ALONE_STEP_NS, steps);
    for (int step = 0; step <= steps; step++) begin
      settings plain;
      settings moved;
      int motion = step % 2 ? 32'h0000_FFFF : 32'h0000_0101;
      int last_tag;
      logic [31:0] unused;
      bit lost;
      // Motion goes with the first transfer on even steps and waits for the second on odd ones
      if (step % 2 == 0) void'(apb_post(1, REG_MOTION, motion));
      void'(apb_post(1, REG_TILT_LIMIT, cut.tilt_limit));
      void'(apb_post(1, REG_ROUGH_LIMIT, cut.rough_limit));
      void'(apb_post(1, REG_STEP_LIMIT, cut.step_limit));
      void'(apb_post(1, REG_MIN_POINTS, cut.min_points));
      last_tag = apb_post(1, REG_DECAY, cut.decay);
      if (step % 2 == 1) last_tag = apb_post(1, REG_MOTION, motion);
      while (apb_completed < last_tag - 4) @(posedge clk_apb);
      // The last step comes long after the transfer, where the motion must have been taken
      #(step == steps ? 2000.0 : step * ALONE_STEP_NS);
      pulse_resets(0, 1);
      apb_wait(last_tag, unused, lost);
      while (apb_op_write.size() > 0) @(posedge clk_apb);
      wait_config_taken();
      enable_irq();
      plain = registers.copy();
      plain.dx = 0;
      plain.dy = 0;
      moved = plain.copy();
      moved.write(REG_MOTION, motion);
      if (step == steps) play_points(points, moved, "motion long before an APB reset");
      else play_points(points, plain, $sformatf("APB reset %0.1f ns into a transfer", step * ALONE_STEP_NS), moved);
      if (step < steps && !epoch_main_live[maps_seen]) taken_count++;
    end
    note($sformatf("motion taken before the APB reset in %0d of %0d steps", taken_count, steps));
    apb_reset_after_take(points);
  endtask

  // Both resets together from a random point of the random scenario, twice, then the whole scenario again
  task automatic test_both_resets();
    scenario s;
    point_t points [$];
    logic [31:0] value;
    int steps;
    power_on();
    enable_irq();
    s = load_scenario("tests/cases/random.vec");
    if (s == null) return;
    for (int round = 0; round < 2; round++) begin
      int frame = random_below(s.frames());
      int phase = random_below(4);
      int tag;
      int left;
      bit lost;
      if (frame > 0) play(s, 0, frame - 1);
      case (phase)
        0: begin
          apply_writes(s, frame);
          frame_of(s, frame, points);
          queue_points(points, 1);
          left = random_range(1, s.frame_size[frame] - 1);
          while (point_queue.size() > left) @(posedge clk_core);
          note($sformatf("both resets in frame %0d with %0d points left", frame, left));
        end
        1: begin
          apply_writes(s, frame);
          frame_of(s, frame, points);
          queue_points(points, 1);
          wait_frames(frames_ended + 1);
          wait_core(random_range(10, 16000));
          note($sformatf("both resets in the sweep of frame %0d", frame));
        end
        2: begin
          void'(apb_post(1, REG_TILT_LIMIT, 32'h0000_0123));
          void'(apb_post(1, REG_MOTION, 32'h0000_0203));
          wait_apb(random_range(1, 12));
          note($sformatf("both resets during register writes before frame %0d", frame));
        end
        default: begin
          apply_writes(s, frame);
          frame_of(s, frame, points);
          expect_map(s.expected[frame]);
          queue_points(points, 1);
          wait_frames(frames_ended + 1);
          while (apb_irq !== 1'b1) @(posedge clk_apb);
          queue_reads(CELLS, 0, 1);
          wait_core(random_range(5, 900));
          note($sformatf("both resets while the map of frame %0d is read", frame));
        end
      endcase
      #(random_below(17));
      fork
        pulse_resets(1, 1, 100.0 + random_below(3), 100.0 + random_below(3));
        begin
          drop_points();
          #30;
          tag = apb_post(0, REG_STATUS);
          void'(apb_post(0, REG_TILT_LIMIT));
        end
      join
      request_addr.delete();
      request_gap.delete();
      apb_wait(tag, value, lost);
      if (lost || !value[0]) fail($sformatf("first STATUS read after both resets gave %h, core busy expected", value));
      apb_wait(tag + 1, value, lost);
      if (lost || value !== 32'h800) fail($sformatf("TILT_LIMIT %h after both resets", value));
      wait_core_ready();
      apb_read(REG_STATUS, value);
      if (value[2]) fail($sformatf("STATUS %h shows a finished map after both resets", value));
      enable_irq();
      read_map();
    end
    play(s, 0, s.frames() - 1);

    // Both resets in each cycle of a transfer, after which the reset image must be in effect
    frame_of(s, 0, points);
    while (points.size() > 800) void'(points.pop_front());
    points[$].last = 1;
    calibrate_steps(BOTH_STEP_NS, steps);
    for (int step = 0; step < steps; step++) begin
      int first_tag;
      bit lost;
      first_tag = apb_post(1, REG_MIN_POINTS, 32'h0000_0001);
      void'(apb_post(1, REG_STEP_LIMIT, 32'h0000_0001));
      while (apb_completed <= first_tag) @(posedge clk_apb);
      #(step * BOTH_STEP_NS);
      pulse_resets(1, 1);
      wait_core_ready();
      enable_irq();
      play_points(points, take_settings(), $sformatf("both resets %0.1f ns into a transfer", step * BOTH_STEP_NS));
    end
  endtask

  task automatic test_registers();
    point_t points [$];
    logic [31:0] value;
    logic [11:0] unmapped [6] = '{12'h028, 12'h02C, 12'h038, 12'h03C, 12'h100, 12'hFFC};
    int tags [3];
    bit lost;
    settings applied;
    power_on();

    // Reset values
    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_register(12'h003, ID_VALUE, 32'hFFFF_FFFF, "ID with address bits 1:0 set");
    expect_register(REG_IRQ_ENABLE, 0, 32'hFFFF_FFFF, "IRQ_ENABLE reset value");
    expect_register(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF, "IRQ_STATUS reset value");
    expect_register(REG_TILT_LIMIT, 32'h800, 32'hFFFF_FFFF, "TILT_LIMIT reset value");
    expect_register(REG_ROUGH_LIMIT, 32'h400, 32'hFFFF_FFFF, "ROUGH_LIMIT reset value");
    expect_register(REG_STEP_LIMIT, 32'h5, 32'hFFFF_FFFF, "STEP_LIMIT reset value");
    expect_register(REG_MIN_POINTS, 32'h3, 32'hFFFF_FFFF, "MIN_POINTS reset value");
    expect_register(REG_DECAY, 32'h1, 32'hFFFF_FFFF, "DECAY reset value");
    expect_register(REG_MOTION, 0, 32'hFFFF_FFFF, "MOTION reset value");
    expect_register(REG_STATUS, 0, 32'hFFFF_FFFF, "STATUS with the core ready and no map");
    expect_register(REG_FRAME_POINTS, 0, 32'hFFFF_FFFF, "FRAME_POINTS reset value");
    apb_read(REG_INFO, value);
    if (value[1:0] == 0 || (value & ~32'h0000_1F03) != 0) fail($sformatf("INFO %h", value));

    // Writable bits only
    apb_write(REG_TILT_LIMIT, 32'hFFFF_FFFF);
    apb_write(REG_ROUGH_LIMIT, 32'hFFFF_FFFF);
    apb_write(REG_STEP_LIMIT, 32'hFFFF_FFFF);
    apb_write(REG_MIN_POINTS, 32'hFFFF_FFFF);
    apb_write(REG_DECAY, 32'hFFFF_FFFF);
    apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(REG_TILT_LIMIT, 32'hFFFF, 32'hFFFF_FFFF, "TILT_LIMIT width");
    expect_register(REG_ROUGH_LIMIT, 32'hFFFF, 32'hFFFF_FFFF, "ROUGH_LIMIT width");
    expect_register(REG_STEP_LIMIT, 32'hFF, 32'hFFFF_FFFF, "STEP_LIMIT width");
    expect_register(REG_MIN_POINTS, 32'hFF, 32'hFFFF_FFFF, "MIN_POINTS width");
    expect_register(REG_DECAY, 32'hF, 32'hFFFF_FFFF, "DECAY width");
    expect_register(REG_IRQ_ENABLE, 32'h1, 32'hFFFF_FFFF, "IRQ_ENABLE width");

    // Read-only registers ignore writes
    apb_write(REG_ID, 32'h0);
    apb_write(REG_INFO, 32'h0);
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_write(REG_FRAME_POINTS, 32'hFFFF_FFFF);
    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    expect_register(REG_FRAME_POINTS, 0, 32'hFFFF_FFFF, "FRAME_POINTS after a write");

    // Unmapped addresses
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], value);
      apb_write(unmapped[i], 32'hFFFF_FFFF);
    end
    apb_write(REG_TILT_LIMIT, 32'h0800);
    apb_write(REG_ROUGH_LIMIT, 32'h0400);
    apb_write(REG_STEP_LIMIT, 32'h5);
    apb_write(REG_MIN_POINTS, 32'h3);
    apb_write(REG_DECAY, 32'h1);
    apb_write(REG_IRQ_ENABLE, 32'h0);
    foreach (unmapped[i]) apb_write(unmapped[i], 32'h0);
    expect_register(REG_TILT_LIMIT, 32'h800, 32'hFFFF_FFFF, "TILT_LIMIT after unmapped writes");
    expect_register(REG_DECAY, 32'h1, 32'hFFFF_FFFF, "DECAY after unmapped writes");
    wait_config_taken();

    // APB reset while apb_pslverr still holds an error
    apb_read(unmapped[random_below(6)], value);
    wait_apb(random_below(4));
    #(random_below(20));
    pulse_resets(0, 1, 100.0, 100.0 + random_below(40));
    wait_config_taken();
    expect_register(REG_IRQ_ENABLE, 0, 32'hFFFF_FFFF, "IRQ_ENABLE after an APB reset");

    // Unsent motion reads back while the first transfer is still outstanding
    tags[0] = apb_post(1, REG_MOTION, 32'h0000_0302);
    tags[1] = apb_post(1, REG_MOTION, 32'hABCD_FE05);
    tags[2] = apb_post(0, REG_MOTION);
    apb_wait(tags[2], value, lost);
    if (value !== 32'h0000_FE05) fail($sformatf("MOTION %h with one write unsent, expected 0000fe05", value));
    registers.write(REG_MOTION, 32'h0000_0302);
    registers.write(REG_MOTION, 32'hABCD_FE05);
    wait_config_taken();
    expect_register(REG_MOTION, 0, 32'hFFFF_FFFF, "MOTION once every transfer is taken");

    // A map with the interrupt masked, then unmasked
    points.delete();
    for (int i = 0; i < 200; i++) points.push_back(point_in_cell(10 + random_below(6), 10 + random_below(6), random_range(400, 420)));
    points[$].last = 1;
    applied = take_settings();
    reference.clear();
    foreach (points[i]) reference.add(points[i]);
    expect_map(reference.build(null, applied, 1'b0));
    finished_map = epoch_main[$];
    queue_points(points, 1);
    wait_frames(1);
    begin
      longint limit = core_cycle + MAP_TIMEOUT_CYCLES;
      do begin
        wait_apb(50);
        apb_read(REG_IRQ_STATUS, value);
        if (core_cycle > limit) begin
          fail("IRQ_STATUS never set with the interrupt masked");
          finish_run();
        end
      end while (value[0] !== 1'b1);
    end
    expect_register(REG_IRQ_STATUS, 1, 32'hFFFF_FFFF, "IRQ_STATUS after a map");
    if (apb_irq !== 1'b0) fail("apb_irq high while IRQ_ENABLE is 0");
    apb_write(REG_IRQ_STATUS, 32'h0);
    expect_register(REG_IRQ_STATUS, 1, 32'hFFFF_FFFF, "IRQ_STATUS after writing 0");
    apb_write(REG_IRQ_ENABLE, 32'h1);
    wait_apb(3);
    if (apb_irq !== 1'b1) fail("apb_irq low with IRQ_STATUS and IRQ_ENABLE set");
    begin
      int seq;
      wait_map(1, seq);
    end
    expect_register(REG_STATUS, 32'h0001_0004, 32'hFFFF_FFFF, "STATUS after the first map");
    check_frame_points(200, 0, "interrupt frame");
    read_map();
    apb_write(REG_IRQ_STATUS, 32'h1);

    // Clearing IRQ_ENABLE drops a pending interrupt
    points.delete();
    for (int i = 0; i < 65600; i++) points.push_back(make_point(i % 2 ? 4100 : -3300, i % 3200, 0));
    points.push_back(point_in_cell(12, 12, 300));
    points.push_back(point_in_cell(12, 13, 301, 1));
    reference.clear();
    foreach (points[i]) reference.add(points[i]);
    expect_map(reference.build(finished_map, take_settings(), 1'b0));
    finished_map = epoch_main[$];
    queue_points(points, 1);
    wait_frames(2);
    while (apb_irq !== 1'b1) @(posedge clk_apb);
    apb_write(REG_IRQ_ENABLE, 32'h0);
    wait_apb(3);
    if (apb_irq !== 1'b0) fail("apb_irq still high after IRQ_ENABLE was cleared");
    expect_register(REG_IRQ_STATUS, 1, 32'hFFFF_FFFF, "IRQ_STATUS with the interrupt masked");
    apb_write(REG_IRQ_ENABLE, 32'h1);
    begin
      int seq;
      wait_map(2, seq);
    end

    // Both counts saturate
    check_frame_points(32'hFFFF, 32'hFFFF, "frame of 65,602 points");
    read_map();

    // IRQ_STATUS read back to back while maps complete, until a set has fallen both on the edge that ends
    // a setup phase and on the edge before it
    apb_write(REG_IRQ_ENABLE, 32'h1);
    for (int round = 0; round < 8 && (irq_reads_set_at_setup == 0 || irq_reads_set_before_setup == 0); round++) begin
      int index = frames_ended;
      points.delete();
      for (int i = 0; i < 200; i++) points.push_back(point_in_cell(4 + random_below(6), 20 + random_below(6), random_range(300, 320)));
      points[$].last = 1;
      fork
        play_points(points, take_settings(), $sformatf("map %0d under IRQ_STATUS reads", round));
        begin
          wait_frames(index + 1);
          while (apb_irq !== 1'b1) begin
            if (apb_op_write.size() < 2) void'(apb_post(0, REG_IRQ_STATUS));
            @(negedge clk_apb);
          end
        end
      join
    end
    note($sformatf("%0d IRQ_STATUS reads judged against apb_irq, a set at the setup edge in %0d and one edge before it in %0d",
                   irq_reads_judged, irq_reads_set_at_setup, irq_reads_set_before_setup));
    if (irq_reads_set_at_setup == 0 || irq_reads_set_before_setup == 0) fail("no map-done set met both edges around a read, so the read check is blind");
  endtask

  task automatic test_random();
    scenario s;
    point_t points [$];
    string order;
    string flow;
    power_on();
    enable_irq();
    s = load_scenario("tests/cases/random.vec");
    if (s == null) return;
    extra_gap_percent = random_range(0, 20);
    response_stall_percent = random_below(3) == 0 ? 0 : random_range(5, 60);
    read_shuffled = random_below(2);
    read_pace = random_below(3) == 0 ? random_range(1, 4) : 0;
    stall_burst_percent = random_below(2) ? random_range(2, 10) : 0;
    stream_frames = random_below(2);
    order = read_shuffled ? "shuffled" : "ordered";
    flow = stream_frames ? "streamed" : "separate";
    note($sformatf("gaps %0d%%, response stalls %0d%% and bursts %0d per mille, %s reads, pace %0d, %s frames",
                   extra_gap_percent, response_stall_percent, stall_burst_percent, order, read_pace, flow));
    play(s, 0, s.frames() - 1);

    // Random frames and settings of the bench's own
    for (int round = 0; round < 3; round++) begin
      settings next = random_settings();
      int motion = {16'h0, 8'(random_range(-6, 6)), 8'(random_range(-6, 6))};
      random_frame(random_range(300, 2500), points);
      write_settings(next);
      if (random_below(2)) write_register(REG_MOTION, motion);
      wait_config_taken();
      play_points(points, take_settings(), $sformatf("random frame %0d", round));
    end
  endtask

  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.62;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
    void'(random_word());
    apb_start = 2.0 + random_below(1800) / 100.0;
    core_start = 0.7 + random_below(300) / 100.0;
    note($sformatf("clk_core %0.3f ns, clk_apb %0.3f ns, seed %0d", core_period, apb_period, seed));
    run_clocks();

    case (test_name)
      "workload": test_workload();
      "edges": test_edges();
      "solver": test_solver();
      "motion": test_motion();
      "wrap": test_wrap();
      "swap": test_swap();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "both_resets": test_both_resets();
      "registers": test_registers();
      "random": test_random();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    wait_core(50);
    if (request_addr.size() != 0 || pending_addr.size() != 0) fail("map requests left unanswered at the end");
    check_latency(test_name == "swap");
    finish_run();
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  initial begin
    wait (failures >= 60);
    finish_run();
  end

endmodule
