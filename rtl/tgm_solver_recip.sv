// Reciprocal unit of the plane solver: one divide engine for the determinant and one for the squared point count
module tgm_solver_recip (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              run,
  input  logic              load_determinant,
  input  logic [47:0]       determinant,
  input  logic              load_points,
  input  logic [10:0]       points,
  output logic              plane,
  output logic signed [6:0] determinant_shift,
  output logic [16:0]       determinant_recip,
  output logic signed [6:0] points_shift,
  output logic [16:0]       points_recip
);

  logic [21:0] points_square;
  logic        square_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else if (run) begin
      square_valid <= load_points;
    end
  end

  always_ff @(posedge clk) begin
    if (run && load_determinant) begin
      plane <= determinant != '0;
    end
    if (run && load_points) begin
      points_square <= 22'(points * points);
    end
  end

  tgm_solver_divide u_determinant (
    .clk          (clk),
    .rst_n        (rst_n),
    .run          (run),
    .load         (load_determinant),
    .value        (determinant),
    .shift_amount (determinant_shift),
    .reciprocal   (determinant_recip)
  );

  tgm_solver_divide u_points (
    .clk          (clk),
    .rst_n        (rst_n),
    .run          (run),
    .load         (square_valid),
    .value        ({26'd0, points_square}),
    .shift_amount (points_shift),
    .reciprocal   (points_recip)
  );

endmodule
