// Terrain goodness map builder. Points are binned and accumulated per frame,
// the grid is swept into 5 by 5 patches, a plane is fitted to each, and the
// scores are merged into the shifted prior map. The planner reads the
// finished map, and software sets thresholds and motion over APB.
module tgm #(
  parameter int SOLVER_MACS = 1
) (
  input  logic        clk_core,
  input  logic        clk_apb,
  input  logic        rst_core_n,
  input  logic        rst_apb_n,

  input  logic        pt_valid,
  input  logic        pt_last,
  input  logic [47:0] pt_data,
  output logic        pt_ready,

  input  logic        map_req_valid,
  input  logic [9:0]  map_req_addr,
  output logic        map_req_ready,
  output logic        map_rsp_valid,
  output logic [31:0] map_rsp_data,
  input  logic        map_rsp_ready,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic        rst_n;

  logic        intake_open;
  logic [15:0] frame_points;
  logic [15:0] frame_dropped;

  logic        point_valid;
  logic        point_write;
  logic        point_last;
  logic [9:0]  point_cell;
  logic [9:0]  point_height;
  logic [19:0] point_height_sq;

  logic        accum_ready;
  logic        frame_end;
  logic        sweep_read_valid;
  logic [9:0]  sweep_read_cell;
  logic        sweep_read_clear;
  logic        sweep_read_data_valid;
  logic [31:0] sweep_read_word0;
  logic [31:0] sweep_read_word1;
  logic        sweep_start;
  logic        sweep_done;

  logic        patch_valid;
  logic        patch_ready;
  logic [9:0]  patch_cell;
  logic [10:0] patch_n;
  logic [12:0] patch_su;
  logic [12:0] patch_sv;
  logic [12:0] patch_suu;
  logic [12:0] patch_svv;
  logic [13:0] patch_suv;
  logic [20:0] patch_sz;
  logic [22:0] patch_suz;
  logic [22:0] patch_svz;
  logic [30:0] patch_szz;
  logic [7:0]  patch_zmin;
  logic [7:0]  patch_zmax;

  logic        result_valid;
  logic        result_ready;
  logic [9:0]  result_cell;
  logic [10:0] result_points;
  logic        result_plane;
  logic [31:0] result_tilt;
  logic [31:0] result_rough;
  logic [7:0]  result_step;

  logic        prior_read;
  logic [9:0]  prior_cell;
  logic [30:0] prior_data;
  logic        new_write;
  logic [9:0]  new_cell;
  logic [31:0] new_data;

  logic        merge_done;
  logic [15:0] map_seq;
  logic        map_valid;

  logic        config_taken;
  logic [15:0] cfg_tilt_limit;
  logic [15:0] cfg_rough_limit;
  logic [7:0]  cfg_step_limit;
  logic [7:0]  cfg_min_points;
  logic [3:0]  cfg_decay;
  logic [7:0]  cfg_dx;
  logic [7:0]  cfg_dy;

  // Core reset
  tgm_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n)
  );

  // Sweep sequencing
  logic frame_pending;
  logic map_busy;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      frame_pending <= 1'b0;
      map_busy <= 1'b0;
    end else begin
      if (frame_end) begin
        frame_pending <= 1'b1;
      end else if (sweep_start) begin
        frame_pending <= 1'b0;
      end
      if (sweep_start) begin
        map_busy <= 1'b1;
      end else if (merge_done) begin
        map_busy <= 1'b0;
      end
    end
  end

  assign sweep_start = frame_pending & ~map_busy;
  assign intake_open = accum_ready & config_taken;

  tgm_intake u_intake (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .pt_valid        (pt_valid),
    .pt_last         (pt_last),
    .pt_data         (pt_data),
    .pt_ready        (pt_ready),
    .intake_open     (intake_open),
    .sweep_done      (sweep_done),
    .point_valid     (point_valid),
    .point_write     (point_write),
    .point_last      (point_last),
    .point_cell      (point_cell),
    .point_height    (point_height),
    .point_height_sq (point_height_sq),
    .frame_points    (frame_points),
    .frame_dropped   (frame_dropped)
  );

  tgm_accum u_accum (
    .clk                   (clk_core),
    .rst_n                 (rst_n),
    .point_valid           (point_valid),
    .point_write           (point_write),
    .point_last            (point_last),
    .point_cell            (point_cell),
    .point_height          (point_height),
    .point_height_sq       (point_height_sq),
    .sweep_read_valid      (sweep_read_valid),
    .sweep_read_cell       (sweep_read_cell),
    .sweep_read_clear      (sweep_read_clear),
    .accum_ready           (accum_ready),
    .frame_end             (frame_end),
    .sweep_read_data_valid (sweep_read_data_valid),
    .sweep_read_word0      (sweep_read_word0),
    .sweep_read_word1      (sweep_read_word1)
  );

  tgm_window u_window (
    .clk                   (clk_core),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .sweep_start           (sweep_start),
    .sweep_read_valid      (sweep_read_valid),
    .sweep_read_cell       (sweep_read_cell),
    .sweep_read_clear      (sweep_read_clear),
    .sweep_read_data_valid (sweep_read_data_valid),
    .sweep_read_word0      (sweep_read_word0),
    .sweep_read_word1      (sweep_read_word1),
    .sweep_done            (sweep_done),
    .patch_valid           (patch_valid),
    .patch_ready           (patch_ready),
    .patch_cell            (patch_cell),
    .patch_n               (patch_n),
    .patch_su              (patch_su),
    .patch_sv              (patch_sv),
    .patch_suu             (patch_suu),
    .patch_svv             (patch_svv),
    .patch_suv             (patch_suv),
    .patch_sz              (patch_sz),
    .patch_suz             (patch_suz),
    .patch_svz             (patch_svz),
    .patch_szz             (patch_szz),
    .patch_zmin            (patch_zmin),
    .patch_zmax            (patch_zmax)
  );

  tgm_solver #(
    .SOLVER_MACS (SOLVER_MACS)
  ) u_solver (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .patch_valid   (patch_valid),
    .patch_ready   (patch_ready),
    .patch_cell    (patch_cell),
    .patch_n       (patch_n),
    .patch_su      (patch_su),
    .patch_sv      (patch_sv),
    .patch_suu     (patch_suu),
    .patch_svv     (patch_svv),
    .patch_suv     (patch_suv),
    .patch_sz      (patch_sz),
    .patch_suz     (patch_suz),
    .patch_svz     (patch_svz),
    .patch_szz     (patch_szz),
    .patch_zmin    (patch_zmin),
    .patch_zmax    (patch_zmax),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_cell   (result_cell),
    .result_points (result_points),
    .result_plane  (result_plane),
    .result_tilt   (result_tilt),
    .result_rough  (result_rough),
    .result_step   (result_step)
  );

  tgm_merge u_merge (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_cell     (result_cell),
    .result_points   (result_points),
    .result_plane    (result_plane),
    .result_tilt     (result_tilt),
    .result_rough    (result_rough),
    .result_step     (result_step),
    .cfg_tilt_limit  (cfg_tilt_limit),
    .cfg_rough_limit (cfg_rough_limit),
    .cfg_step_limit  (cfg_step_limit),
    .cfg_min_points  (cfg_min_points),
    .cfg_decay       (cfg_decay),
    .cfg_dx          (cfg_dx),
    .cfg_dy          (cfg_dy),
    .map_seq_lsb     (map_seq[0]),
    .prior_read      (prior_read),
    .prior_cell      (prior_cell),
    .prior_data      (prior_data),
    .new_write       (new_write),
    .new_cell        (new_cell),
    .new_data        (new_data)
  );

  tgm_mapport u_mapport (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .map_req_valid (map_req_valid),
    .map_req_addr  (map_req_addr),
    .map_req_ready (map_req_ready),
    .map_rsp_valid (map_rsp_valid),
    .map_rsp_data  (map_rsp_data),
    .map_rsp_ready (map_rsp_ready),
    .prior_read    (prior_read),
    .prior_cell    (prior_cell),
    .prior_data    (prior_data),
    .new_write     (new_write),
    .new_cell      (new_cell),
    .new_data      (new_data),
    .merge_done    (merge_done),
    .map_seq       (map_seq),
    .map_valid     (map_valid)
  );

  tgm_regs #(
    .SOLVER_MACS (SOLVER_MACS)
  ) u_regs (
    .clk_apb         (clk_apb),
    .rst_apb_n       (rst_apb_n),
    .clk_core        (clk_core),
    .rst_core_n_sync (rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq),
    .sweep_start     (sweep_start),
    .map_done        (merge_done),
    .map_seq         (map_seq),
    .map_valid       (map_valid),
    .frame_points    (frame_points),
    .frame_dropped   (frame_dropped),
    .config_taken    (config_taken),
    .cfg_tilt_limit  (cfg_tilt_limit),
    .cfg_rough_limit (cfg_rough_limit),
    .cfg_step_limit  (cfg_step_limit),
    .cfg_min_points  (cfg_min_points),
    .cfg_decay       (cfg_decay),
    .cfg_dx          (cfg_dx),
    .cfg_dy          (cfg_dy)
  );

  // Scan chains are stitched after placement, which rewires these outputs.
  assign scan_out = 8'h00;

endmodule
