// Register-side trace of tgm for the reference model comparison

`timescale 1ns / 1ps

module regs_model_tb;

  localparam real CORE_HALF_PERIOD = 4.31;
  localparam real APB_HALF_PERIOD = 10.0;

  logic        clk_core = 1'b0;
  logic        clk_apb = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_apb_n = 1'b1;
  logic        pt_valid = 1'b0;
  logic        pt_last = 1'b0;
  logic [47:0] pt_data = '0;
  logic        pt_ready;
  logic        map_req_valid = 1'b0;
  logic [9:0]  map_req_addr = '0;
  logic        map_req_ready;
  logic        map_rsp_valid;
  logic [31:0] map_rsp_data;
  logic        map_rsp_ready = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  tgm dut (
    .clk_core      (clk_core),
    .clk_apb       (clk_apb),
    .rst_core_n    (rst_core_n),
    .rst_apb_n     (rst_apb_n),
    .pt_valid      (pt_valid),
    .pt_last       (pt_last),
    .pt_data       (pt_data),
    .pt_ready      (pt_ready),
    .map_req_valid (map_req_valid),
    .map_req_addr  (map_req_addr),
    .map_req_ready (map_req_ready),
    .map_rsp_valid (map_rsp_valid),
    .map_rsp_data  (map_rsp_data),
    .map_rsp_ready (map_rsp_ready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(CORE_HALF_PERIOD) clk_core = ~clk_core;
  always #(APB_HALF_PERIOD) clk_apb = ~clk_apb;

  // Random numbers
  // A bench-owned xorshift keeps a seed's sequence the same on every simulator.
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned pick(int unsigned range);
    return random_word() % range;
  endfunction

  // Trace
  integer trace;
  bit     tracing = 1'b0;
  int     apb_edges = 0;
  int     points_taken = 0;
  int     frames_ended = 0;
  int     resets = 0;

  function automatic string now();
    return $sformatf("%0.2f", $realtime);
  endfunction

  // One line per clk_apb edge: the bus as sampled at the edge, the outputs
  // and STATUS[1:0] just after it, and the status arrival at the edge.
  // STATUS[1:0] (transfer outstanding, busy) is the field that a read returns
  // when its setup phase ends at the next edge. A status arrival is the edge at
  // which the STATUS and FRAME_POINTS image and the map-done flag reach the
  // registers. Neither is visible at the ports at every edge.
  always @(posedge clk_apb) begin
    logic       select;
    logic       enable;
    logic       write;
    logic       ready;
    logic [11:0] address;
    logic [31:0] data;
    logic [1:0] status;
    logic       arrival;
    logic       done;
    string      time_stamp;

    select = apb_psel;
    enable = apb_penable;
    write = apb_pwrite;
    ready = apb_pready;
    address = apb_paddr;
    data = apb_pwdata;
    arrival = dut.u_regs.status_capture;
    done = arrival ? dut.u_regs.status_hold_done : 1'b0;
    time_stamp = now();
    #0.1;
    status = {dut.u_regs.config_outstanding, ~dut.u_regs.core_configured};
    if (tracing) begin
      apb_edges++;
      $fdisplay(trace, "E %s %b%b%b%b %03h %08h %08h %b %b %b %b %b", time_stamp, select, enable, write, ready,
                address, data, apb_prdata, apb_pslverr, apb_irq, status, arrival, done);
    end
  end

  // Points taken
  always @(posedge clk_core) begin
    if (tracing && pt_valid && pt_ready) begin
      points_taken++;
      if (pt_last) frames_ended++;
      $fdisplay(trace, "P %s %0d %0d %0d %b", now(), $signed(pt_data[15:0]), $signed(pt_data[31:16]),
                $signed(pt_data[47:32]), pt_last);
    end
  end

  // Resets
  // Transitions fall at least 0.5 ns after a clk_apb edge, so that the trace
  // line of that edge, sampled 0.1 ns after it, sees the state before them.
  task automatic settle_after_edge();
    @(posedge clk_apb);
    #(0.5 + pick(1900) / 100.0);
  endtask

  task automatic drive_reset(string name, logic level);
    if (name == "apb") rst_apb_n = level;
    else rst_core_n = level;
    $fdisplay(trace, "R %s %s %b", now(), name, level);
  endtask

  task automatic reset_pulse(int unsigned kind);
    bit core;
    bit apb;
    core = (kind != 1);
    apb = (kind != 0);
    resets++;
    settle_after_edge();
    if (core) drive_reset("core", 1'b0);
    if (apb && core && pick(2)) settle_after_edge();
    if (apb) drive_reset("apb", 1'b0);
    #(100.0 + pick(200));
    settle_after_edge();
    if (core) drive_reset("core", 1'b1);
    if (apb && core && pick(2)) settle_after_edge();
    if (apb) drive_reset("apb", 1'b1);
  endtask

  // APB accesses
  // An access starts 1 ns after an edge and may follow the previous one
  // without an idle cycle.
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge clk_apb);
    #1;
    apb_penable = 1'b1;
    do @(posedge clk_apb); while (apb_pready !== 1'b1);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic idle(int unsigned cycles);
    repeat (cycles) @(posedge clk_apb);
    #1;
  endtask

  function automatic logic [11:0] register_address();
    logic [11:0] known [12] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014,
                                12'h018, 12'h01C, 12'h020, 12'h024, 12'h030, 12'h034};
    return known[pick(12)] | 12'(pick(4) == 0 ? pick(4) : 0);
  endfunction

  function automatic logic [31:0] write_data();
    case (pick(4))
      0:       return random_word();
      1:       return random_word() & 32'h0000_FFFF;
      2:       return 32'(pick(8));
      default: return random_word() & 32'h0000_00FF;
    endcase
  endfunction

  function automatic logic [31:0] motion_data();
    logic [7:0] dx;
    logic [7:0] dy;
    dx = (pick(4) == 0) ? 8'(random_word()) : 8'(pick(7) - 3);
    dy = (pick(4) == 0) ? 8'(random_word()) : 8'(pick(7) - 3);
    return {(pick(8) == 0) ? 16'(random_word()) : 16'h0, dy, dx};
  endfunction

  task automatic apb_step();
    int unsigned choice;
    logic [11:0] threshold [5] = '{12'h010, 12'h014, 12'h018, 12'h01C, 12'h020};
    choice = pick(100);
    if (choice < 22) apb_access(1'b0, register_address(), '0);
    else if (choice < 26) apb_access(1'b0, 12'(random_word()), '0);
    else if (choice < 44) apb_access(1'b1, threshold[pick(5)], write_data());
    else if (choice < 56) apb_access(1'b1, 12'h024, motion_data());
    else if (choice < 64) apb_access(1'b1, 12'h00C, 32'(pick(4)) | ((pick(8) == 0) ? 32'hFFFF_FFFC : 32'h0));
    else if (choice < 70) apb_access(1'b1, 12'h008, 32'(pick(4)) | ((pick(16) == 0) ? 32'hFFFF_FFFC : 32'h0));
    else if (choice < 74) apb_access(1'b1, (pick(2) ? register_address() : 12'(random_word())), random_word());
    else if (choice < 84) apb_access(1'b0, 12'h00C, '0);
    else if (choice < 92) apb_access(1'b0, 12'h030, '0);
    else apb_access(1'b0, (pick(2) ? 12'h024 : 12'h034), '0);
    case (pick(8))
      0, 1, 2: ;
      3, 4:    idle(1);
      5:       idle(1 + pick(4));
      6:       idle(1 + pick(12));
      default: idle(1 + pick(40));
    endcase
  endtask

  // Phases with and without resets alternate, because a map needs about
  // 230 us without a core reset.
  int unsigned phase_steps = 2800;
  bit          quiet = 1'b1;

  // Frames
  // One frame starts early in each phase without resets, so that its map
  // completes before the next reset and no frame waits for a merge. A sweep
  // costs about 20 s of simulation, so the frames are few.
  int unsigned frame_gap = 1000;
  int unsigned frames = 2;

  task automatic send_frame(int unsigned count);
    for (int unsigned index = 0; index < count; index++) begin
      pt_valid = 1'b1;
      pt_last = (index == count - 1);
      pt_data = {16'(int'(pick(12000)) - 6000), 16'(int'(pick(6800)) - 3400), 16'(int'(pick(6800)) - 3400)};
      do @(posedge clk_core); while (pt_ready !== 1'b1);
      #1;
      pt_valid = 1'b0;
      pt_last = 1'b0;
      if (pick(4) == 0) begin
        repeat (pick(3)) @(posedge clk_core);
        #1;
      end
    end
  endtask

  task automatic frame_loop();
    repeat (frames) begin
      repeat (frame_gap + pick(frame_gap)) @(posedge clk_core);
      while (pt_ready !== 1'b1 || !quiet) @(posedge clk_core);
      #1;
      send_frame(1 + pick(60));
      @(negedge quiet);
    end
  endtask

  // Sequence
  int unsigned seed = 1;
  int unsigned steps = 11200;
  int unsigned reset_gap = 300;
  string       trace_path = "regs_model.trace";

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("steps=%d", steps));
    void'($value$plusargs("phase_steps=%d", phase_steps));
    void'($value$plusargs("reset_gap=%d", reset_gap));
    void'($value$plusargs("frame_gap=%d", frame_gap));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("trace=%s", trace_path));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0100_0193);
    if (random_state == 0) random_state = 1;
    trace = $fopen(trace_path, "w");
    if (trace == 0) begin
      $display("regs_model_tb: cannot open %s", trace_path);
      $finish;
    end
    $fdisplay(trace, "# seed %0d steps %0d", seed, steps);

    // Both resets from power-up
    tracing = 1'b1;
    #1.0;
    drive_reset("core", 1'b0);
    drive_reset("apb", 1'b0);
    #(120.0 + pick(40));
    settle_after_edge();
    drive_reset("core", 1'b1);
    settle_after_edge();
    drive_reset("apb", 1'b1);

    fork
      forever begin
        repeat (reset_gap + pick(2 * reset_gap)) @(posedge clk_apb);
        if (!quiet) reset_pulse(pick(3));
      end
      frame_loop();
    join_none
    for (int unsigned step = 0; step < steps; step++) begin
      quiet = (step / phase_steps) % 2 == 0;
      apb_step();
    end
    disable fork;
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    // Let the last transfer and map settle, then a final look at every register
    pt_valid = 1'b0;
    pt_last = 1'b0;
    if (!rst_core_n || !rst_apb_n) begin
      settle_after_edge();
      if (!rst_core_n) drive_reset("core", 1'b1);
      if (!rst_apb_n) drive_reset("apb", 1'b1);
    end
    idle(2000);
    for (int unsigned index = 0; index < 14; index++) begin
      apb_access(1'b0, 12'(index * 4), '0);
    end
    idle(4);
    tracing = 1'b0;
    $fdisplay(trace, "END %0d edges %0d points %0d frames %0d resets", apb_edges, points_taken, frames_ended, resets);
    $fclose(trace);
    $display("regs_model_tb: seed %0d, %0d clk_apb edges, %0d points in %0d frames, %0d resets",
             seed, apb_edges, points_taken, frames_ended, resets);
    $finish;
  end

endmodule
