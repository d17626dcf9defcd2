// Map merge. A solver result is scored into tilt, roughness and step codes
// as it is taken, and the prior cell at the moved position is requested from
// the finished map in the same edge. Two cycles later the prior is decayed and
// merged, and the new cell is written into the other map one cycle after that.
module tgm_merge (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        result_valid,
  output logic        result_ready,
  input  logic [9:0]  result_cell,
  input  logic [10:0] result_points,
  input  logic        result_plane,
  input  logic [31:0] result_tilt,
  input  logic [31:0] result_rough,
  input  logic [7:0]  result_step,

  input  logic [15:0] cfg_tilt_limit,
  input  logic [15:0] cfg_rough_limit,
  input  logic [7:0]  cfg_step_limit,
  input  logic [7:0]  cfg_min_points,
  input  logic [3:0]  cfg_decay,
  input  logic [7:0]  cfg_dx,
  input  logic [7:0]  cfg_dy,

  input  logic        map_seq_lsb,
  output logic        prior_read,
  output logic [9:0]  prior_cell,
  input  logic [30:0] prior_data,
  output logic        new_write,
  output logic [9:0]  new_cell,
  output logic [31:0] new_data
);

  logic       result_take;
  logic [2:0] stage;
  logic [2:0] stage_next;

  assign result_take = result_valid & result_ready;
  assign stage_next = {stage[1:0], result_take};

  // Codes and hazard
  logic [6:0] tilt_code;
  logic [6:0] rough_code;
  logic [5:0] step_code;
  logic       observed;
  logic       tilt_over;
  logic       rough_over;
  logic       step_over;
  logic       hazard;

  assign tilt_code = (result_tilt[31:12] != 20'd0) ? 7'd127 : result_tilt[11:5];
  assign rough_code = (result_rough[31:11] != 21'd0) ? 7'd127 : result_rough[10:4];
  assign step_code = (result_step[7:6] != 2'd0) ? 6'd63 : result_step[5:0];
  assign observed = result_plane & (result_points >= {3'd0, cfg_min_points});
  assign tilt_over = result_tilt > {16'd0, cfg_tilt_limit};
  assign rough_over = result_rough > {16'd0, cfg_rough_limit};
  assign step_over = result_step > cfg_step_limit;
  assign hazard = observed & (tilt_over | rough_over | step_over);

  // Prior position
  // The sums are nine bits wide so that a move of 32 cells or more lands
  // outside the grid instead of wrapping into it.
  logic [8:0] prior_row;
  logic [8:0] prior_column;
  logic       prior_in_grid;

  assign prior_row = {4'd0, result_cell[9:5]} + {cfg_dy[7], cfg_dy};
  assign prior_column = {4'd0, result_cell[4:0]} + {cfg_dx[7], cfg_dx};
  assign prior_in_grid = (prior_row[8:5] == 4'd0) & (prior_column[8:5] == 4'd0);

  // Result registers
  logic [9:0] centre;
  logic [6:0] tilt_code_q;
  logic [6:0] rough_code_q;
  logic [5:0] step_code_q;
  logic       observed_q;
  logic       hazard_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 3'd0;
      result_ready <= 1'b0;
      prior_read <= 1'b0;
      prior_cell <= 10'd0;
      centre <= 10'd0;
      tilt_code_q <= 7'd0;
      rough_code_q <= 7'd0;
      step_code_q <= 6'd0;
      observed_q <= 1'b0;
      hazard_q <= 1'b0;
    end else begin
      stage <= stage_next;
      result_ready <= (stage_next == 3'd0);
      prior_read <= result_take & prior_in_grid;
      if (result_take) begin
        prior_cell <= {prior_row[4:0], prior_column[4:0]};
        centre <= result_cell;
        tilt_code_q <= tilt_code;
        rough_code_q <= rough_code;
        step_code_q <= step_code;
        observed_q <= observed;
        hazard_q <= hazard;
      end
    end
  end

  // New goodness
  logic [6:0] code_quarter;
  logic [6:0] new_goodness;

  assign code_quarter = 7'(({2'd0, tilt_code_q} + {2'd0, rough_code_q} + {2'd0, step_code_q, 1'b0}) >> 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_goodness <= 7'd0;
    end else if (stage[0]) begin
      new_goodness <= hazard_q ? 7'd0 : 7'd127 - code_quarter;
    end
  end

  // Decay and merge
  logic [6:0]  prior_goodness;
  logic [3:0]  prior_confidence;
  logic [3:0]  decayed;
  logic        prior_lost;
  logic [6:0]  goodness_average;
  logic [4:0]  confidence_sum;
  logic [6:0]  merged_goodness;
  logic [3:0]  merged_confidence;
  logic [30:0] merged;

  assign prior_goodness = prior_data[30:24];
  assign prior_confidence = prior_data[23:20];
  assign decayed = (prior_confidence > cfg_decay) ? prior_confidence - cfg_decay : 4'd0;
  assign prior_lost = (decayed == 4'd0);
  assign goodness_average = 7'(({1'b0, new_goodness} + {1'b0, prior_goodness} + 8'd1) >> 1);
  assign confidence_sum = {1'b0, decayed} + 5'd2;
  assign merged_goodness = (hazard_q | prior_lost) ? new_goodness : goodness_average;
  assign merged_confidence = confidence_sum[4] ? 4'd15 : confidence_sum[3:0];

  always_comb begin
    if (observed_q) begin
      merged = {merged_goodness, merged_confidence, step_code_q, tilt_code_q, rough_code_q};
    end else if (prior_lost) begin
      merged = 31'd0;
    end else begin
      merged = {prior_goodness, decayed, prior_data[19:0]};
    end
  end

  // New map write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_write <= 1'b0;
      new_data <= 32'd0;
    end else begin
      new_write <= stage[2];
      if (stage[2]) begin
        new_data <= {~map_seq_lsb, merged};
      end
    end
  end

  // The centre register holds until the next result, which cannot be taken
  // before the write cycle ends.
  assign new_cell = centre;

endmodule
