// APB registers on clk_apb and the two crossings to the core. A write to a
// threshold or to MOTION marks the image unsent, and once no transfer is
// outstanding a registered load pulse moves the registers and the unsent motion
// into a holding register that rst_apb_n leaves alone. tgm_regs_core takes it
// by four-phase request and acknowledge, and returns status the same way.

module tgm_regs #(
  parameter int SOLVER_MACS = 2
) (
  input  logic        clk_apb,
  input  logic        rst_apb_n,
  input  logic        clk_core,
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_core_n_sync,
  // verilator lint_on SYNCASYNCNET
  input  logic        scan_mode,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  input  logic        sweep_start,
  input  logic        map_done,
  input  logic [15:0] map_seq,
  input  logic        map_valid,
  input  logic [15:0] frame_points,
  input  logic [15:0] frame_dropped,

  output logic        config_taken,
  output logic [15:0] cfg_tilt_limit,
  output logic [15:0] cfg_rough_limit,
  output logic [7:0]  cfg_step_limit,
  output logic [7:0]  cfg_min_points,
  output logic [3:0]  cfg_decay,
  output logic signed [7:0] cfg_dx,
  output logic signed [7:0] cfg_dy
);

  localparam logic [11:0] ID_ADDRESS           = 12'h000;
  localparam logic [11:0] INFO_ADDRESS         = 12'h004;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS   = 12'h008;
  localparam logic [11:0] IRQ_STATUS_ADDRESS   = 12'h00C;
  localparam logic [11:0] TILT_LIMIT_ADDRESS   = 12'h010;
  localparam logic [11:0] ROUGH_LIMIT_ADDRESS  = 12'h014;
  localparam logic [11:0] STEP_LIMIT_ADDRESS   = 12'h018;
  localparam logic [11:0] MIN_POINTS_ADDRESS   = 12'h01C;
  localparam logic [11:0] DECAY_ADDRESS        = 12'h020;
  localparam logic [11:0] MOTION_ADDRESS       = 12'h024;
  localparam logic [11:0] STATUS_ADDRESS       = 12'h030;
  localparam logic [11:0] FRAME_POINTS_ADDRESS = 12'h034;

  localparam logic [31:0] ID_VALUE = 32'h5447_4D01;
  localparam logic [4:0]  CYCLES_PER_CELL = (SOLVER_MACS == 1) ? 5'd25 : (SOLVER_MACS == 2) ? 5'd16 : 5'd14;
  localparam logic [1:0]  MAC_COUNT = SOLVER_MACS[1:0];

  // Resets
  logic rst_n;
  logic core_running;

  tgm_reset_sync u_apb_reset_sync (
    .clk       (clk_apb),
    .rst_n_in  (rst_apb_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n)
  );

  tgm_sync u_core_running_sync (
    .clk      (clk_apb),
    .rst_n    (rst_n),
    .data_in  (rst_core_n_sync),
    .data_out (core_running)
  );

  // APB decode
  logic [11:0] word_address;
  logic        select_cycle;
  logic        write_cycle;
  logic        write_irq_enable;
  logic        write_irq_status;
  logic        write_tilt_limit;
  logic        write_rough_limit;
  logic        write_step_limit;
  logic        write_min_points;
  logic        write_decay;
  logic        write_motion;
  logic        config_write;

  assign word_address = {apb_paddr[11:2], 2'b00};

  // Read data and the error flag are registered in the setup phase, so an
  // access held over by apb_pready at reset release samples them again.
  assign select_cycle = apb_psel & ~(apb_penable & apb_pready);
  assign write_cycle  = apb_psel & apb_penable & apb_pready & apb_pwrite;

  assign write_irq_enable  = write_cycle & (word_address == IRQ_ENABLE_ADDRESS);
  assign write_irq_status  = write_cycle & (word_address == IRQ_STATUS_ADDRESS);
  assign write_tilt_limit  = write_cycle & (word_address == TILT_LIMIT_ADDRESS);
  assign write_rough_limit = write_cycle & (word_address == ROUGH_LIMIT_ADDRESS);
  assign write_step_limit  = write_cycle & (word_address == STEP_LIMIT_ADDRESS);
  assign write_min_points  = write_cycle & (word_address == MIN_POINTS_ADDRESS);
  assign write_decay       = write_cycle & (word_address == DECAY_ADDRESS);
  assign write_motion      = write_cycle & (word_address == MOTION_ADDRESS);

  assign config_write = write_tilt_limit | write_rough_limit | write_step_limit | write_min_points | write_decay | write_motion;

  // Register file
  logic        in_reset;
  logic        irq_enable_clock;
  logic        tilt_limit_clock;
  logic        rough_limit_clock;
  logic        step_limit_clock;
  logic        min_points_clock;
  logic        decay_clock;
  logic        irq_enable;
  logic [15:0] tilt_limit;
  logic [15:0] rough_limit;
  logic [7:0]  step_limit;
  logic [7:0]  min_points;
  logic [3:0]  decay;

  // The gates also open during reset. A simulation that starts with rst_n
  // already low sees no edge on it, and these flip-flops would otherwise keep
  // their start values. In silicon the extra pulses meet an active reset.
  assign in_reset = ~rst_n;

  tgm_clock_gate u_irq_enable_gate (
    .clk       (clk_apb),
    .enable    (write_irq_enable | in_reset),
    .scan_en   (scan_en),
    .clk_gated (irq_enable_clock)
  );

  tgm_clock_gate u_tilt_limit_gate (
    .clk       (clk_apb),
    .enable    (write_tilt_limit | in_reset),
    .scan_en   (scan_en),
    .clk_gated (tilt_limit_clock)
  );

  tgm_clock_gate u_rough_limit_gate (
    .clk       (clk_apb),
    .enable    (write_rough_limit | in_reset),
    .scan_en   (scan_en),
    .clk_gated (rough_limit_clock)
  );

  tgm_clock_gate u_step_limit_gate (
    .clk       (clk_apb),
    .enable    (write_step_limit | in_reset),
    .scan_en   (scan_en),
    .clk_gated (step_limit_clock)
  );

  tgm_clock_gate u_min_points_gate (
    .clk       (clk_apb),
    .enable    (write_min_points | in_reset),
    .scan_en   (scan_en),
    .clk_gated (min_points_clock)
  );

  tgm_clock_gate u_decay_gate (
    .clk       (clk_apb),
    .enable    (write_decay | in_reset),
    .scan_en   (scan_en),
    .clk_gated (decay_clock)
  );

  always_ff @(posedge irq_enable_clock or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= 1'b0;
    end else begin
      irq_enable <= apb_pwdata[0];
    end
  end

  always_ff @(posedge tilt_limit_clock or negedge rst_n) begin
    if (!rst_n) begin
      tilt_limit <= 16'h0800;
    end else begin
      tilt_limit <= apb_pwdata[15:0];
    end
  end

  always_ff @(posedge rough_limit_clock or negedge rst_n) begin
    if (!rst_n) begin
      rough_limit <= 16'h0400;
    end else begin
      rough_limit <= apb_pwdata[15:0];
    end
  end

  always_ff @(posedge step_limit_clock or negedge rst_n) begin
    if (!rst_n) begin
      step_limit <= 8'h05;
    end else begin
      step_limit <= apb_pwdata[7:0];
    end
  end

  always_ff @(posedge min_points_clock or negedge rst_n) begin
    if (!rst_n) begin
      min_points <= 8'h03;
    end else begin
      min_points <= apb_pwdata[7:0];
    end
  end

  always_ff @(posedge decay_clock or negedge rst_n) begin
    if (!rst_n) begin
      decay <= 4'h1;
    end else begin
      decay <= apb_pwdata[3:0];
    end
  end

  // Unsent motion
  function automatic logic [7:0] add_motion(input logic [7:0] total, input logic [7:0] increment);
    logic [8:0] sum;
    sum = {total[7], total} + {increment[7], increment};
    if (sum[8] != sum[7]) begin
      add_motion = sum[8] ? 8'h80 : 8'h7F;
    end else begin
      add_motion = sum[7:0];
    end
  endfunction

  logic       load_pulse;
  logic [7:0] motion_dx;
  logic [7:0] motion_dy;
  logic [7:0] motion_dx_base;
  logic [7:0] motion_dy_base;

  // The load moves the unsent motion into the holding register, and a MOTION
  // write in that same cycle starts the next sum.
  assign motion_dx_base = load_pulse ? 8'h00 : motion_dx;
  assign motion_dy_base = load_pulse ? 8'h00 : motion_dy;

  always_ff @(posedge clk_apb or negedge rst_n) begin
    if (!rst_n) begin
      motion_dx <= 8'h00;
      motion_dy <= 8'h00;
    end else if (write_motion) begin
      motion_dx <= add_motion(motion_dx_base, apb_pwdata[7:0]);
      motion_dy <= add_motion(motion_dy_base, apb_pwdata[15:8]);
    end else begin
      motion_dx <= motion_dx_base;
      motion_dy <= motion_dy_base;
    end
  end

  // Configuration transfer
  logic config_ack;
  logic config_ack_seen;
  logic config_request;
  logic config_unsent;
  logic core_configured;
  logic config_outstanding;

  tgm_sync u_config_ack_sync (
    .clk      (clk_apb),
    .rst_n    (rst_n),
    .data_in  (config_ack),
    .data_out (config_ack_seen)
  );

  // The unsent flag resets high, so the reset values go to the core after an
  // APB reset. While the core is in reset the flag stays high and any request
  // is dropped, so the whole image goes again after the core reset ends.
  always_ff @(posedge clk_apb or negedge rst_n) begin
    if (!rst_n) begin
      load_pulse      <= 1'b0;
      config_request  <= 1'b0;
      config_unsent   <= 1'b1;
      core_configured <= 1'b0;
    end else begin
      load_pulse      <= config_unsent & core_running & ~load_pulse & ~config_request & ~config_ack_seen;
      config_request  <= core_running & (load_pulse | (config_request & ~config_ack_seen));
      config_unsent   <= config_write | ~core_running | (config_unsent & ~load_pulse);
      core_configured <= core_running & (core_configured | (config_request & config_ack_seen));
    end
  end

  assign config_outstanding = load_pulse | config_request | (config_unsent & core_running);

  // Holding register
  logic        hold_clock;
  logic [15:0] hold_tilt_limit;
  logic [15:0] hold_rough_limit;
  logic [7:0]  hold_step_limit;
  logic [7:0]  hold_min_points;
  logic [3:0]  hold_decay;
  logic [7:0]  hold_dx;
  logic [7:0]  hold_dy;

  tgm_clock_gate u_hold_gate (
    .clk       (clk_apb),
    .enable    (load_pulse),
    .scan_en   (scan_en),
    .clk_gated (hold_clock)
  );

  // No reset: an APB reset must leave the bus still while the core copies it.
  always_ff @(posedge hold_clock) begin
    hold_tilt_limit  <= tilt_limit;
    hold_rough_limit <= rough_limit;
    hold_step_limit  <= step_limit;
    hold_min_points  <= min_points;
    hold_decay       <= decay;
    hold_dx          <= motion_dx;
    hold_dy          <= motion_dy;
  end

  // Status transfer
  logic        status_request;
  logic        status_request_seen;
  logic        status_ack;
  logic        status_capture;
  logic        status_clock;
  logic        status_hold_done;
  logic [15:0] status_hold_map_seq;
  logic        status_hold_map_valid;
  logic [15:0] status_hold_frame_points;
  logic [15:0] status_hold_frame_dropped;
  logic [15:0] status_map_seq;
  logic        status_map_valid;
  logic [15:0] status_frame_points;
  logic [15:0] status_frame_dropped;

  tgm_sync u_status_request_sync (
    .clk      (clk_apb),
    .rst_n    (rst_n),
    .data_in  (status_request),
    .data_out (status_request_seen)
  );

  assign status_capture = status_request_seen & ~status_ack;

  always_ff @(posedge clk_apb or negedge rst_n) begin
    if (!rst_n) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_request_seen;
    end
  end

  tgm_clock_gate u_status_gate (
    .clk       (clk_apb),
    .enable    (status_capture | ~core_running),
    .scan_en   (scan_en),
    .clk_gated (status_clock)
  );

  // Status reads as after a core reset while the core is in reset, because
  // the last image from the core no longer holds.
  always_ff @(posedge status_clock or negedge rst_n) begin
    if (!rst_n) begin
      status_map_seq       <= 16'h0000;
      status_map_valid     <= 1'b0;
      status_frame_points  <= 16'h0000;
      status_frame_dropped <= 16'h0000;
    end else if (!core_running) begin
      status_map_seq       <= 16'h0000;
      status_map_valid     <= 1'b0;
      status_frame_points  <= 16'h0000;
      status_frame_dropped <= 16'h0000;
    end else begin
      status_map_seq       <= status_hold_map_seq;
      status_map_valid     <= status_hold_map_valid;
      status_frame_points  <= status_hold_frame_points;
      status_frame_dropped <= status_hold_frame_dropped;
    end
  end

  // Interrupt
  logic irq_status;
  logic irq_status_next;
  logic irq_enable_next;

  // A map-done flag that arrives in the cycle of a clearing write wins, so no
  // completed map goes unreported.
  assign irq_status_next = (irq_status & ~(write_irq_status & apb_pwdata[0])) | (status_capture & status_hold_done);
  assign irq_enable_next = write_irq_enable ? apb_pwdata[0] : irq_enable;

  always_ff @(posedge clk_apb or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 1'b0;
      apb_irq    <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      apb_irq    <= irq_status_next & irq_enable_next;
    end
  end

  // Read data
  logic [31:0] read_data;
  logic        mapped;

  always_comb begin
    read_data = 32'h0000_0000;
    mapped    = 1'b1;
    case (word_address)
      ID_ADDRESS:           read_data = ID_VALUE;
      INFO_ADDRESS:         read_data = {19'h0, CYCLES_PER_CELL, 6'h00, MAC_COUNT};
      IRQ_ENABLE_ADDRESS:   read_data = {31'h0, irq_enable};
      IRQ_STATUS_ADDRESS:   read_data = {31'h0, irq_status};
      TILT_LIMIT_ADDRESS:   read_data = {16'h0, tilt_limit};
      ROUGH_LIMIT_ADDRESS:  read_data = {16'h0, rough_limit};
      STEP_LIMIT_ADDRESS:   read_data = {24'h0, step_limit};
      MIN_POINTS_ADDRESS:   read_data = {24'h0, min_points};
      DECAY_ADDRESS:        read_data = {28'h0, decay};
      MOTION_ADDRESS:       read_data = {16'h0, motion_dy, motion_dx};
      STATUS_ADDRESS:       read_data = {status_map_seq, 13'h0, status_map_valid, config_outstanding, ~core_configured};
      FRAME_POINTS_ADDRESS: read_data = {status_frame_dropped, status_frame_points};
      default:              mapped = 1'b0;
    endcase
  end

  // APB outputs
  always_ff @(posedge clk_apb or negedge rst_n) begin
    if (!rst_n) begin
      apb_pready  <= 1'b0;
      apb_prdata  <= 32'h0000_0000;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
      if (select_cycle) begin
        apb_prdata  <= apb_pwrite ? 32'h0000_0000 : read_data;
        apb_pslverr <= ~mapped;
      end
    end
  end

  // Core side
  tgm_regs_core u_core (
    .clk                       (clk_core),
    .rst_n                     (rst_core_n_sync),
    .scan_en                   (scan_en),
    .config_request            (config_request),
    .hold_tilt_limit           (hold_tilt_limit),
    .hold_rough_limit          (hold_rough_limit),
    .hold_step_limit           (hold_step_limit),
    .hold_min_points           (hold_min_points),
    .hold_decay                (hold_decay),
    .hold_dx                   (hold_dx),
    .hold_dy                   (hold_dy),
    .config_ack                (config_ack),
    .status_ack                (status_ack),
    .status_request            (status_request),
    .status_hold_done          (status_hold_done),
    .status_hold_map_seq       (status_hold_map_seq),
    .status_hold_map_valid     (status_hold_map_valid),
    .status_hold_frame_points  (status_hold_frame_points),
    .status_hold_frame_dropped (status_hold_frame_dropped),
    .sweep_start               (sweep_start),
    .map_done                  (map_done),
    .map_seq                   (map_seq),
    .map_valid                 (map_valid),
    .frame_points              (frame_points),
    .frame_dropped             (frame_dropped),
    .config_taken              (config_taken),
    .cfg_tilt_limit            (cfg_tilt_limit),
    .cfg_rough_limit           (cfg_rough_limit),
    .cfg_step_limit            (cfg_step_limit),
    .cfg_min_points            (cfg_min_points),
    .cfg_decay                 (cfg_decay),
    .cfg_dx                    (cfg_dx),
    .cfg_dy                    (cfg_dy)
  );

endmodule
