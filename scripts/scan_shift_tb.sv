// Shift through every scan chain of the tgm netlist and compare each output
// with the bits shifted in one chain length earlier. Chain lengths come from
// the stitching report as plusargs (+length0=... to +length7=...).

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;

  logic        clk = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [31:0] apb_prdata;
  logic [31:0] map_rsp_data;
  logic        pt_ready;
  logic        map_req_ready;
  logic        map_rsp_valid;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  tgm dut (
    .clk_core      (clk),
    .clk_apb       (clk),
    .rst_core_n    (1'b1),
    .rst_apb_n     (1'b1),
    .pt_valid      (1'b0),
    .pt_last       (1'b0),
    .pt_data       (48'd0),
    .pt_ready      (pt_ready),
    .map_req_valid (1'b0),
    .map_req_addr  (10'd0),
    .map_req_ready (map_req_ready),
    .map_rsp_valid (map_rsp_valid),
    .map_rsp_data  (map_rsp_data),
    .map_rsp_ready (1'b0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks come from one 25 MHz tester clock, since no chain crosses
  always #20 clk = ~clk;

  int          length [CHAINS];
  int          cycles;
  int          errors;
  int          checked [CHAINS];
  logic [31:0] lfsr [CHAINS];
  logic        sent [CHAINS][MAX_CYCLES];

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $finish;
      end
      if (length[chain] < 1 || length[chain] + 64 > MAX_CYCLES) begin
        $display("SCAN FAIL chain %0d length %0d out of range", chain, length[chain]);
        $finish;
      end
      cycles = (length[chain] + 64 > cycles) ? length[chain] + 64 : cycles;
      lfsr[chain] = 32'hACE1_0000 + 32'(chain * 7919 + 1);
      checked[chain] = 0;
    end
    errors = 0;

    // Bit t is applied before rising edge t, and after edge t the output
    // shows the bit applied length - 1 edges before it.
    for (int t = 1; t <= cycles; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (t > 1 && t - 1 >= length[chain]) begin
          if (scan_out[chain] !== sent[chain][t - length[chain]]) begin
            if (errors < 20) begin
              $display("SCAN FAIL chain %0d edge %0d: out %b, expected %b", chain, t - 1,
                       scan_out[chain], sent[chain][t - length[chain]]);
            end
            errors++;
          end
          checked[chain]++;
        end
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain][t] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flip-flops, %0d outputs checked", chain, length[chain], checked[chain]);
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d mismatches", errors);
    end
    $finish;
  end

endmodule
