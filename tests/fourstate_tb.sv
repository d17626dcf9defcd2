// Checks that no control output of tgm is unknown once a reset has acted

`timescale 1ns / 1ps

module fourstate_tb;

  localparam real CORE_HALF_PERIOD = 4.31;
  localparam real APB_HALF_PERIOD = 10.0;
  localparam real RESET_LENGTH = 100.0;
  localparam int OUTPUTS = 10;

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

  // Output checks
  bit    checking = 1'b0;
  int    core_edges = 0;
  int    apb_edges = 0;
  int    unknowns = 0;
  int    unknown_count [OUTPUTS];
  string unknown_name [OUTPUTS];
  int    responses = 0;
  int    reads = 0;
  int    points = 0;
  string skipped_reset = "";

  function automatic void unknown(int index, string name, string value);
    if (unknown_count[index] == 0) begin
      unknown_name[index] = name;
      $display("fourstate: %s = %s at %0.2f ns", name, value, $realtime);
    end
    unknown_count[index]++;
    unknowns++;
  endfunction

  always @(posedge clk_core) begin
    if (checking) begin
      core_edges++;
      if ($isunknown(pt_ready)) unknown(0, "pt_ready", $sformatf("%b", pt_ready));
      if ($isunknown(map_req_ready)) unknown(1, "map_req_ready", $sformatf("%b", map_req_ready));
      if ($isunknown(map_rsp_valid)) unknown(2, "map_rsp_valid", $sformatf("%b", map_rsp_valid));
      if ($isunknown(scan_out[6:0])) unknown(3, "scan_out[6:0]", $sformatf("%b", scan_out[6:0]));
      if (pt_valid && pt_ready === 1'b1) points++;
      if (map_rsp_valid === 1'b1 && map_rsp_ready) begin
        responses++;
        if ($isunknown(map_rsp_data)) unknown(4, "map_rsp_data", $sformatf("%h", map_rsp_data));
      end
    end
  end

  always @(posedge clk_apb) begin
    if (checking) begin
      apb_edges++;
      if ($isunknown(apb_pready)) unknown(5, "apb_pready", $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr)) unknown(6, "apb_pslverr", $sformatf("%b", apb_pslverr));
      if ($isunknown(apb_irq)) unknown(7, "apb_irq", $sformatf("%b", apb_irq));
      if ($isunknown(scan_out[7])) unknown(8, "scan_out[7]", $sformatf("%b", scan_out[7]));
      if (apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1) begin
        reads++;
        if ($isunknown(apb_prdata)) unknown(9, "apb_prdata", $sformatf("%h", apb_prdata));
      end
    end
  end

  // Resets
  // A bad case can name one reset pin that is never asserted.
  task automatic assert_resets(bit core, bit apb);
    if (core && skipped_reset != "rst_core_n") rst_core_n = 1'b0;
    if (apb && skipped_reset != "rst_apb_n") rst_apb_n = 1'b0;
  endtask

  // Bus and port traffic
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data);
    int waited;
    @(posedge clk_apb);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge clk_apb);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_apb);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 50);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic read_registers();
    logic [11:0] addresses [12] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014,
                                    12'h018, 12'h01C, 12'h020, 12'h024, 12'h030, 12'h034};
    foreach (addresses[i]) apb_access(1'b0, addresses[i], '0);
    apb_access(1'b0, 12'h040, '0);
  endtask

  task automatic map_traffic(int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk_core);
      if (map_req_valid && map_req_ready === 1'b1) map_req_addr = map_req_addr + 10'd37;
      #1;
      map_req_valid = 1'b1;
      map_rsp_ready = (cycle % 4 != 3);
    end
    @(posedge clk_core);
    #1;
    map_req_valid = 1'b0;
    map_rsp_ready = 1'b1;
  endtask

  task automatic send_frame(int count);
    int waited = 0;
    while (pt_ready !== 1'b1 && waited < 1000) begin
      @(posedge clk_core);
      waited++;
    end
    if (pt_ready !== 1'b1) begin
      $display("fourstate: pt_ready did not rise within %0d cycles, no points sent", waited);
      return;
    end
    #1;
    for (int point = 0; point < count; point++) begin
      pt_valid = 1'b1;
      pt_last = (point == count - 1);
      pt_data = {16'(point * 25), 16'(point * 180 - 600), 16'(200 - point * 150)};
      @(posedge clk_core);
      #1;
    end
    pt_valid = 1'b0;
    pt_last = 1'b0;
  endtask

  // Sequence
  initial begin
    void'($value$plusargs("skip_reset=%s", skipped_reset));
    if (skipped_reset != "") $display("fourstate: %s is never asserted", skipped_reset);

    // Both resets from power-up, released apart
    #13.0;
    assert_resets(1'b1, 1'b1);
    #(RESET_LENGTH);
    checking = 1'b1;
    #20.0;
    rst_core_n = 1'b1;
    #7.3;
    rst_apb_n = 1'b1;

    // Registers and map reads, then one short frame
    fork
      read_registers();
      map_traffic(120);
    join
    apb_access(1'b1, 12'h008, 32'h1);
    apb_access(1'b1, 12'h010, 32'h900);
    send_frame(8);
    repeat (50) @(posedge clk_core);

    // Core reset alone, with map requests in flight
    fork
      map_traffic(80);
      begin
        repeat (20) @(posedge clk_core);
        #2.1;
        assert_resets(1'b1, 1'b0);
        #(RESET_LENGTH);
        rst_core_n = 1'b1;
      end
    join

    // APB reset alone, during a read
    fork
      apb_access(1'b0, 12'h030, '0);
      begin
        @(posedge clk_apb);
        #3.3;
        assert_resets(1'b0, 1'b1);
        #(RESET_LENGTH);
        rst_apb_n = 1'b1;
      end
    join
    fork
      read_registers();
      map_traffic(100);
    join
    repeat (100) @(posedge clk_core);

    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] > 0) begin
        $display("fourstate: %s unknown in %0d samples", unknown_name[index], unknown_count[index]);
      end
    end
    $display("fourstate summary: %0d clk_core edges, %0d clk_apb edges, %0d points, %0d responses, %0d reads, %0d unknown",
             core_edges, apb_edges, points, responses, reads, unknowns);
    $finish;
  end

  initial begin
    #200000.0;
    $display("fourstate: watchdog at %0.0f ns", $realtime);
    $finish;
  end

endmodule
