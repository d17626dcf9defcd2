// Core side of the register crossings. A rising synchronized request copies the
// register side's holding register into the shadow and adds its motion into the
// pending motion, and a sweep start moves both into the working configuration.
// Status goes back the other way in a holding register of our own, sent
// whenever it differs from what was last sent, after a configuration image has
// arrived, and after each completed map.

module tgm_regs_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        config_request,
  input  logic [15:0] hold_tilt_limit,
  input  logic [15:0] hold_rough_limit,
  input  logic [7:0]  hold_step_limit,
  input  logic [7:0]  hold_min_points,
  input  logic [3:0]  hold_decay,
  input  logic [7:0]  hold_dx,
  input  logic [7:0]  hold_dy,
  output logic        config_ack,

  input  logic        status_ack,
  output logic        status_request,
  output logic        status_hold_done,
  output logic [15:0] status_hold_map_seq,
  output logic        status_hold_map_valid,
  output logic [15:0] status_hold_frame_points,
  output logic [15:0] status_hold_frame_dropped,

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

  // Motion sum, saturating per axis
  function automatic logic [7:0] add_motion(input logic [7:0] total, input logic [7:0] increment);
    logic [8:0] sum;
    sum = {total[7], total} + {increment[7], increment};
    if (sum[8] != sum[7]) begin
      add_motion = sum[8] ? 8'h80 : 8'h7F;
    end else begin
      add_motion = sum[7:0];
    end
  endfunction

  // Configuration request and acknowledge
  logic config_request_seen;
  logic config_copy;

  tgm_sync u_config_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (config_request),
    .data_out (config_request_seen)
  );

  // The acknowledge is also the previous request, so each rising request
  // gives exactly one copy.
  assign config_copy = config_request_seen & ~config_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_ack   <= 1'b0;
      config_taken <= 1'b0;
    end else begin
      config_ack   <= config_request_seen;
      config_taken <= config_taken | config_copy;
    end
  end

  // Shadow
  logic        shadow_clock;
  logic [15:0] shadow_tilt_limit;
  logic [15:0] shadow_rough_limit;
  logic [7:0]  shadow_step_limit;
  logic [7:0]  shadow_min_points;
  logic [3:0]  shadow_decay;

  tgm_clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (config_copy),
    .scan_en   (scan_en),
    .clk_gated (shadow_clock)
  );

  // The shadow and the working copy reset to zero. The intake stays closed
  // until the first image has been copied, so no sweep can use those values.
  always_ff @(posedge shadow_clock or negedge rst_n) begin
    if (!rst_n) begin
      shadow_tilt_limit  <= 16'h0000;
      shadow_rough_limit <= 16'h0000;
      shadow_step_limit  <= 8'h00;
      shadow_min_points  <= 8'h00;
      shadow_decay       <= 4'h0;
    end else begin
      shadow_tilt_limit  <= hold_tilt_limit;
      shadow_rough_limit <= hold_rough_limit;
      shadow_step_limit  <= hold_step_limit;
      shadow_min_points  <= hold_min_points;
      shadow_decay       <= hold_decay;
    end
  end

  // Pending motion
  logic [7:0] pending_dx;
  logic [7:0] pending_dy;
  logic [7:0] pending_dx_base;
  logic [7:0] pending_dy_base;

  // An image copied in the cycle of a sweep start belongs to the next sweep,
  // like its thresholds, so its motion starts the new pending sum.
  assign pending_dx_base = sweep_start ? 8'h00 : pending_dx;
  assign pending_dy_base = sweep_start ? 8'h00 : pending_dy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_dx <= 8'h00;
      pending_dy <= 8'h00;
    end else if (config_copy) begin
      pending_dx <= add_motion(pending_dx_base, hold_dx);
      pending_dy <= add_motion(pending_dy_base, hold_dy);
    end else begin
      pending_dx <= pending_dx_base;
      pending_dy <= pending_dy_base;
    end
  end

  // Working configuration
  logic working_clock;

  tgm_clock_gate u_working_gate (
    .clk       (clk),
    .enable    (sweep_start),
    .scan_en   (scan_en),
    .clk_gated (working_clock)
  );

  always_ff @(posedge working_clock or negedge rst_n) begin
    if (!rst_n) begin
      cfg_tilt_limit  <= 16'h0000;
      cfg_rough_limit <= 16'h0000;
      cfg_step_limit  <= 8'h00;
      cfg_min_points  <= 8'h00;
      cfg_decay       <= 4'h0;
      cfg_dx          <= 8'h00;
      cfg_dy          <= 8'h00;
    end else begin
      cfg_tilt_limit  <= shadow_tilt_limit;
      cfg_rough_limit <= shadow_rough_limit;
      cfg_step_limit  <= shadow_step_limit;
      cfg_min_points  <= shadow_min_points;
      cfg_decay       <= shadow_decay;
      cfg_dx          <= pending_dx;
      cfg_dy          <= pending_dy;
    end
  end

  // Status send decision
  logic status_ack_seen;
  logic status_load;
  logic status_unsent;
  logic done_pending;
  logic status_changed;
  logic status_send;

  tgm_sync u_status_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (status_ack),
    .data_out (status_ack_seen)
  );

  assign status_changed = {map_seq, map_valid, frame_points, frame_dropped}
                       != {status_hold_map_seq, status_hold_map_valid, status_hold_frame_points, status_hold_frame_dropped};
  assign status_send    = status_unsent | done_pending | status_changed;

  // A map_done or a configuration copy in the load cycle stays pending for the
  // next status transfer, so the image that reports it is loaded after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_load    <= 1'b0;
      status_request <= 1'b0;
      status_unsent  <= 1'b1;
      done_pending   <= 1'b0;
    end else begin
      status_load    <= status_send & ~status_load & ~status_request & ~status_ack_seen;
      status_request <= status_load | (status_request & ~status_ack_seen);
      status_unsent  <= config_copy | (status_unsent & ~status_load);
      done_pending   <= map_done | (done_pending & ~status_load);
    end
  end

  // Status holding register
  logic status_hold_clock;

  tgm_clock_gate u_status_hold_gate (
    .clk       (clk),
    .enable    (status_load),
    .scan_en   (scan_en),
    .clk_gated (status_hold_clock)
  );

  // No reset, so that a core reset leaves the image still while the register
  // side may be copying it.
  always_ff @(posedge status_hold_clock) begin
    status_hold_done          <= done_pending;
    status_hold_map_seq       <= map_seq;
    status_hold_map_valid     <= map_valid;
    status_hold_frame_points  <= frame_points;
    status_hold_frame_dropped <= frame_dropped;
  end

endmodule
