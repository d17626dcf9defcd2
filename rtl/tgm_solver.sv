// Least-squares plane solver, one patch every INTERVAL cycles (25, 16 or 14 for
// one to three multiply-accumulate units). Each patch runs a fixed modulo
// schedule of 25 products, so the units and the reciprocal unit serve two or
// three patches at once and results leave in patch order. A value that must
// outlive the next patch's copy is kept in a short history shifted by its own
// producer, and a read picks the entry by the patch's age in intervals.
module tgm_solver #(
  parameter int SOLVER_MACS = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               patch_valid,
  output logic               patch_ready,
  input  logic [9:0]         patch_cell,
  input  logic [10:0]        patch_n,
  input  logic signed [12:0] patch_su,
  input  logic signed [12:0] patch_sv,
  input  logic [12:0]        patch_suu,
  input  logic [12:0]        patch_svv,
  input  logic signed [13:0] patch_suv,
  input  logic [20:0]        patch_sz,
  input  logic signed [22:0] patch_suz,
  input  logic signed [22:0] patch_svz,
  input  logic [30:0]        patch_szz,
  input  logic [7:0]         patch_zmin,
  input  logic [7:0]         patch_zmax,

  output logic               result_valid,
  input  logic               result_ready,
  output logic [9:0]         result_cell,
  output logic [10:0]        result_points,
  output logic               result_plane,
  output logic [31:0]        result_tilt,
  output logic [31:0]        result_rough,
  output logic [7:0]         result_step
);

  localparam int INTERVAL = SOLVER_MACS == 1 ? 25 : SOLVER_MACS == 2 ? 16 : 14;
  localparam int UNITS = SOLVER_MACS;

  // Operations, each one or two products on one unit
  localparam int OP_A = 0;
  localparam int OP_B = 1;
  localparam int OP_C = 2;
  localparam int OP_P = 3;
  localparam int OP_Q = 4;
  localparam int OP_R = 5;
  localparam int OP_D = 6;
  localparam int OP_PN = 7;
  localparam int OP_QN = 8;
  localparam int OP_SLOPE_B = 9;
  localparam int OP_SLOPE_C = 10;
  localparam int OP_TILT = 11;
  localparam int OP_E = 12;
  localparam int OP_ROUGH = 13;
  localparam int OPS = 14;

  // Issue cycle of each operation's first product, counted from the cycle the patch is taken, and its unit.
  // The tables are flat vectors with OP_A in the top bits, because Icarus rejects array parameters.
  localparam bit [7 * OPS - 1:0] START_ONE = {7'd3, 7'd9, 7'd11, 7'd7, 7'd1, 7'd5, 7'd16, 7'd18, 7'd20, 7'd38, 7'd39, 7'd47, 7'd49, 7'd65};
  localparam bit [7 * OPS - 1:0] START_TWO = {7'd1, 7'd1, 7'd3, 7'd3, 7'd5, 7'd5, 7'd9, 7'd11, 7'd13, 7'd24, 7'd24, 7'd30, 7'd31, 7'd39};
  localparam bit [7 * OPS - 1:0] START_THREE = {7'd1, 7'd1, 7'd1, 7'd3, 7'd3, 7'd3, 7'd7, 7'd11, 7'd9, 7'd22, 7'd22, 7'd27, 7'd27, 7'd33};
  localparam bit [2 * OPS - 1:0] UNIT_ONE = {2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0};
  localparam bit [2 * OPS - 1:0] UNIT_TWO = {2'd0, 2'd1, 2'd0, 2'd1, 2'd0, 2'd1, 2'd0, 2'd0, 2'd0, 2'd0, 2'd1, 2'd1, 2'd0, 2'd0};
  localparam bit [2 * OPS - 1:0] UNIT_THREE = {2'd2, 2'd1, 2'd0, 2'd1, 2'd2, 2'd0, 2'd0, 2'd1, 2'd2, 2'd1, 2'd2, 2'd0, 2'd1, 2'd0};

  localparam bit [7 * OPS - 1:0] START = SOLVER_MACS == 1 ? START_ONE : SOLVER_MACS == 2 ? START_TWO : START_THREE;
  localparam bit [2 * OPS - 1:0] UNIT = SOLVER_MACS == 1 ? UNIT_ONE : SOLVER_MACS == 2 ? UNIT_TWO : UNIT_THREE;

  function automatic int start_of(input int op);
    return int'(START[7 * (OPS - 1 - op) +: 7]);
  endfunction

  function automatic int unit_of(input int op);
    return int'(UNIT[2 * (OPS - 1 - op) +: 2]);
  endfunction

  function automatic int products_of(input int op);
    return (op == OP_SLOPE_B || op == OP_SLOPE_C || op == OP_ROUGH) ? 1 : 2;
  endfunction

  // The last product reaches the accumulator 4 cycles after issue
  function automatic int capture_of(input int op);
    return start_of(op) + products_of(op) + 3;
  endfunction

  function automatic int age(input int read_time, input int visible_time);
    return (read_time - visible_time) / INTERVAL;
  endfunction

  localparam int CAPTURE_D = capture_of(OP_D);
  localparam int CAPTURE_ROUGH = capture_of(OP_ROUGH);
  localparam int LOAD_POINTS = start_of(OP_ROUGH) - 11;
  localparam int PLANE_SAMPLE = CAPTURE_D + 2;
  localparam int OUTPUT_AGE = age(CAPTURE_ROUGH, 1);

  localparam int VISIBLE_P = capture_of(OP_P) + 1;
  localparam int VISIBLE_Q = capture_of(OP_Q) + 1;
  localparam int VISIBLE_R = capture_of(OP_R) + 1;
  localparam int VISIBLE_PLANE = PLANE_SAMPLE + 1;

  logic [4:0] phase;
  logic       run;
  logic       accept;
  logic       in_flight;
  logic [OUTPUT_AGE:0] valid_history;

  logic [10:0]        in_n;
  logic signed [12:0] in_su;
  logic signed [12:0] in_sv;
  logic [12:0]        in_suu;
  logic [12:0]        in_svv;
  logic signed [13:0] in_suv;
  logic [20:0]        in_sz;
  logic signed [22:0] in_suz;
  logic signed [22:0] in_svz;
  logic [30:0]        in_szz;
  logic [9:0]         in_cell;
  logic [7:0]         in_zmin;
  logic [7:0]         in_zmax;
  logic               clk_input;

  logic [36:0] tag_history [3];

  logic signed [24:0] value_a;
  logic signed [24:0] value_b;
  logic signed [24:0] value_c;
  logic signed [33:0] p_history [2];
  logic signed [33:0] q_history [2];
  logic [31:0]        r_history [2];
  logic signed [33:0] value_pn;
  logic signed [33:0] value_qn;
  logic signed [20:0] slope_b;
  logic signed [20:0] slope_c;
  logic [31:0]        value_tilt;
  logic signed [33:0] value_e;
  logic [1:0]         plane_history;

  logic signed [33:0] term_a [OPS][2];
  logic signed [24:0] term_b [OPS][2];
  logic signed [33:0] operand_a [UNITS];
  logic signed [24:0] operand_b [UNITS];
  logic [UNITS-1:0]   operand_first;
  logic [UNITS-1:0]   operand_subtract;
  logic [UNITS-1:0]   operand_issue;
  logic signed [59:0] accumulator [UNITS];

  logic               plane;
  logic signed [6:0]  determinant_shift;
  logic [16:0]        determinant_recip;
  logic signed [6:0]  points_shift;
  logic [16:0]        points_recip;

  logic               normalised_select;
  logic signed [59:0] normalised_in;
  logic [5:0]         normalised_amount;
  logic signed [74:0] normalised_wide;
  logic signed [33:0] normalised_out;
  logic signed [36:0] slope_b_wide;
  logic signed [36:0] slope_c_wide;
  logic signed [45:0] residual;
  logic [4:0]         rough_amount;
  logic [59:0]        rough_wide;
  logic [31:0]        rough_out;
  logic [7:0]         output_zmin;
  logic [7:0]         output_zmax;

  function automatic logic at(input int time_point);
    return phase == 5'(time_point % INTERVAL);
  endfunction

  // Frame sequencing
  assign in_flight = |valid_history[OUTPUT_AGE-1:0];
  assign patch_ready = phase == '0 && (!result_valid || result_ready);
  assign accept = patch_valid && patch_ready;
  assign run = phase != '0 || ((!result_valid || result_ready) && (patch_valid || in_flight));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      valid_history <= '0;
    end else if (run) begin
      phase <= phase == 5'(INTERVAL - 1) ? '0 : phase + 5'd1;
      if (phase == '0) begin
        valid_history <= {valid_history[OUTPUT_AGE-1:0], accept};
      end
    end
  end

  // Patch registers
  tgm_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .clk_gated (clk_input)
  );

  always_ff @(posedge clk_input) begin
    in_n <= patch_n;
    in_su <= patch_su;
    in_sv <= patch_sv;
    in_suu <= patch_suu;
    in_svv <= patch_svv;
    in_suv <= patch_suv;
    in_sz <= patch_sz;
    in_suz <= patch_suz;
    in_svz <= patch_svz;
    in_szz <= patch_szz;
    in_cell <= patch_cell;
    in_zmin <= patch_zmin;
    in_zmax <= patch_zmax;
  end

  assign tag_history[0] = {in_cell, in_n, in_zmin, in_zmax};

  always_ff @(posedge clk) begin
    if (run && phase == '0) begin
      tag_history[1] <= tag_history[0];
      tag_history[2] <= tag_history[1];
    end
  end

  // Product terms
  always_comb begin
    term_a[OP_A][0] = 34'(in_n);
    term_b[OP_A][0] = 25'(in_suu);
    term_a[OP_A][1] = 34'(in_su);
    term_b[OP_A][1] = 25'(in_su);

    term_a[OP_B][0] = 34'(in_n);
    term_b[OP_B][0] = 25'(in_svv);
    term_a[OP_B][1] = 34'(in_sv);
    term_b[OP_B][1] = 25'(in_sv);

    term_a[OP_C][0] = 34'(in_n);
    term_b[OP_C][0] = 25'(in_suv);
    term_a[OP_C][1] = 34'(in_su);
    term_b[OP_C][1] = 25'(in_sv);

    term_a[OP_P][0] = 34'(in_n);
    term_b[OP_P][0] = 25'(in_suz);
    term_a[OP_P][1] = 34'(in_sz);
    term_b[OP_P][1] = 25'(in_su);

    term_a[OP_Q][0] = 34'(in_n);
    term_b[OP_Q][0] = 25'(in_svz);
    term_a[OP_Q][1] = 34'(in_sz);
    term_b[OP_Q][1] = 25'(in_sv);

    term_a[OP_R][0] = 34'(in_szz);
    term_b[OP_R][0] = 25'(in_n);
    term_a[OP_R][1] = 34'(in_sz);
    term_b[OP_R][1] = 25'(in_sz);

    term_a[OP_D][0] = 34'(value_a);
    term_b[OP_D][0] = value_b;
    term_a[OP_D][1] = 34'(value_c);
    term_b[OP_D][1] = value_c;

    term_a[OP_PN][0] = p_history[age(start_of(OP_PN), VISIBLE_P)];
    term_b[OP_PN][0] = value_b;
    term_a[OP_PN][1] = q_history[age(start_of(OP_PN) + 1, VISIBLE_Q)];
    term_b[OP_PN][1] = value_c;

    term_a[OP_QN][0] = q_history[age(start_of(OP_QN), VISIBLE_Q)];
    term_b[OP_QN][0] = value_a;
    term_a[OP_QN][1] = p_history[age(start_of(OP_QN) + 1, VISIBLE_P)];
    term_b[OP_QN][1] = value_c;

    term_a[OP_SLOPE_B][0] = value_pn;
    term_b[OP_SLOPE_B][0] = 25'(determinant_recip);
    term_a[OP_SLOPE_B][1] = '0;
    term_b[OP_SLOPE_B][1] = '0;

    term_a[OP_SLOPE_C][0] = value_qn;
    term_b[OP_SLOPE_C][0] = 25'(determinant_recip);
    term_a[OP_SLOPE_C][1] = '0;
    term_b[OP_SLOPE_C][1] = '0;

    term_a[OP_TILT][0] = 34'(slope_b);
    term_b[OP_TILT][0] = 25'(slope_b);
    term_a[OP_TILT][1] = 34'(slope_c);
    term_b[OP_TILT][1] = 25'(slope_c);

    term_a[OP_E][0] = p_history[age(start_of(OP_E), VISIBLE_P)];
    term_b[OP_E][0] = 25'(slope_b);
    term_a[OP_E][1] = q_history[age(start_of(OP_E) + 1, VISIBLE_Q)];
    term_b[OP_E][1] = 25'(slope_c);

    term_a[OP_ROUGH][0] = value_e;
    term_b[OP_ROUGH][0] = 25'(points_recip);
    term_a[OP_ROUGH][1] = '0;
    term_b[OP_ROUGH][1] = '0;
  end

  // Operand select
  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      operand_a[unit] = '0;
      operand_b[unit] = '0;
      operand_first[unit] = 1'b0;
      operand_subtract[unit] = 1'b0;
      operand_issue[unit] = 1'b0;
      for (int op = 0; op < OPS; op++) begin
        for (int product = 0; product < 2; product++) begin
          if (unit_of(op) == unit && product < products_of(op) && at(start_of(op) + product)) begin
            operand_a[unit] = operand_a[unit] | term_a[op][product];
            operand_b[unit] = operand_b[unit] | term_b[op][product];
            operand_first[unit] = operand_first[unit] | product == 0;
            operand_subtract[unit] = operand_subtract[unit] | (product == 1 && op <= OP_QN);
            operand_issue[unit] = 1'b1;
          end
        end
      end
    end
  end

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    tgm_solver_mac u_mac (
      .clk         (clk),
      .scan_en     (scan_en),
      .run         (run),
      .issue       (operand_issue[unit]),
      .first       (operand_first[unit]),
      .subtract    (operand_subtract[unit]),
      .operand_a   (operand_a[unit]),
      .operand_b   (operand_b[unit]),
      .accumulator (accumulator[unit])
    );
  end

  // Centred moments
  always_ff @(posedge clk) begin
    if (run && at(capture_of(OP_A))) begin
      value_a <= accumulator[unit_of(OP_A)][24:0];
    end
    if (run && at(capture_of(OP_B))) begin
      value_b <= accumulator[unit_of(OP_B)][24:0];
    end
    if (run && at(capture_of(OP_C))) begin
      value_c <= accumulator[unit_of(OP_C)][24:0];
    end
    if (run && at(capture_of(OP_P))) begin
      p_history[0] <= accumulator[unit_of(OP_P)][33:0];
      p_history[1] <= p_history[0];
    end
    if (run && at(capture_of(OP_Q))) begin
      q_history[0] <= accumulator[unit_of(OP_Q)][33:0];
      q_history[1] <= q_history[0];
    end
    if (run && at(capture_of(OP_R))) begin
      r_history[0] <= accumulator[unit_of(OP_R)][39:8];
      r_history[1] <= r_history[0];
    end
  end

  // Reciprocals
  tgm_solver_recip u_recip (
    .clk               (clk),
    .rst_n             (rst_n),
    .run               (run),
    .load_determinant  (at(CAPTURE_D)),
    .determinant       (accumulator[unit_of(OP_D)][47:0]),
    .load_points       (at(LOAD_POINTS)),
    .points            (tag_history[age(LOAD_POINTS, 1)][26:16]),
    .plane             (plane),
    .determinant_shift (determinant_shift),
    .determinant_recip (determinant_recip),
    .points_shift      (points_shift),
    .points_recip      (points_recip)
  );

  always_ff @(posedge clk) begin
    if (run && at(PLANE_SAMPLE)) begin
      plane_history <= {plane_history[0], plane};
    end
  end

  // Normalised numerators, shift by t and saturate to 34 bits
  assign normalised_select = at(capture_of(OP_QN));
  assign normalised_in = normalised_select ? accumulator[unit_of(OP_QN)] : accumulator[unit_of(OP_PN)];
  assign normalised_amount = 6'(determinant_shift + 7'sd15);
  assign normalised_wide = signed'({normalised_in, 15'd0}) >>> normalised_amount;

  always_comb begin
    if (normalised_wide > 75'sh1_FFFF_FFFF) begin
      normalised_out = 34'sh1_FFFF_FFFF;
    end else if (normalised_wide < -75'sh2_0000_0000) begin
      normalised_out = -34'sh2_0000_0000;
    end else begin
      normalised_out = normalised_wide[33:0];
    end
  end

  always_ff @(posedge clk) begin
    if (run && at(capture_of(OP_PN))) begin
      value_pn <= normalised_out;
    end
    if (run && at(capture_of(OP_QN))) begin
      value_qn <= normalised_out;
    end
  end

  // Slopes
  assign slope_b_wide = accumulator[unit_of(OP_SLOPE_B)][59:23];
  assign slope_c_wide = accumulator[unit_of(OP_SLOPE_C)][59:23];

  always_ff @(posedge clk) begin
    if (run && at(capture_of(OP_SLOPE_B))) begin
      if (!plane_history[age(capture_of(OP_SLOPE_B), VISIBLE_PLANE)]) begin
        slope_b <= '0;
      end else if (slope_b_wide > 37'sh0F_FFFF) begin
        slope_b <= 21'sh0F_FFFF;
      end else if (slope_b_wide < -37'sh10_0000) begin
        slope_b <= -21'sh10_0000;
      end else begin
        slope_b <= slope_b_wide[20:0];
      end
    end
    if (run && at(capture_of(OP_SLOPE_C))) begin
      if (!plane_history[age(capture_of(OP_SLOPE_C), VISIBLE_PLANE)]) begin
        slope_c <= '0;
      end else if (slope_c_wide > 37'sh0F_FFFF) begin
        slope_c <= 21'sh0F_FFFF;
      end else if (slope_c_wide < -37'sh10_0000) begin
        slope_c <= -21'sh10_0000;
      end else begin
        slope_c <= slope_c_wide[20:0];
      end
    end
  end

  // Tilt and residual
  assign residual = 46'(r_history[age(capture_of(OP_E), VISIBLE_R)]) - 46'(signed'(accumulator[unit_of(OP_E)][59:16]));

  always_ff @(posedge clk) begin
    if (run && at(capture_of(OP_TILT))) begin
      value_tilt <= accumulator[unit_of(OP_TILT)][59:44] != '0 ? '1 : accumulator[unit_of(OP_TILT)][43:12];
    end
    if (run && at(capture_of(OP_E))) begin
      value_e <= residual < 0 ? '0 : residual[33:0];
    end
  end

  // Roughness
  assign rough_amount = 5'(points_shift + 7'sd19);
  assign rough_wide = accumulator[unit_of(OP_ROUGH)] >> rough_amount;
  assign rough_out = rough_wide[59:32] != '0 ? '1 : rough_wide[31:0];

  // Result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      if (result_ready) begin
        result_valid <= 1'b0;
      end
      if (run && at(CAPTURE_ROUGH) && valid_history[OUTPUT_AGE]) begin
        result_valid <= 1'b1;
      end
    end
  end

  assign output_zmin = tag_history[OUTPUT_AGE][15:8];
  assign output_zmax = tag_history[OUTPUT_AGE][7:0];

  always_ff @(posedge clk) begin
    if (run && at(CAPTURE_ROUGH) && valid_history[OUTPUT_AGE]) begin
      result_cell <= tag_history[OUTPUT_AGE][36:27];
      result_points <= tag_history[OUTPUT_AGE][26:16];
      result_plane <= plane_history[age(CAPTURE_ROUGH, VISIBLE_PLANE)];
      result_tilt <= value_tilt;
      result_rough <= plane_history[age(CAPTURE_ROUGH, VISIBLE_PLANE)] ? rough_out : '0;
      result_step <= output_zmax >= output_zmin ? output_zmax - output_zmin : '0;
    end
  end

endmodule
