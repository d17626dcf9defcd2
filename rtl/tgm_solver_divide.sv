// Normalise-and-divide engine of the solver's reciprocal unit. A value loaded in
// cycle x is normalised over two cycles to a 16-bit mantissa m and its shift t,
// visible from x + 2, and floor(2^31 / m) is formed by restoring division, two
// quotient bits per cycle, visible from x + 10.
module tgm_solver_divide (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              run,
  input  logic              load,
  input  logic [47:0]       value,
  output logic signed [6:0] shift_amount,
  output logic [16:0]       reciprocal
);

  localparam int STEPS = 8;

  logic [47:0] coarse [4];
  logic [2:0]  coarse_zeros;
  logic [47:0] coarse_value;
  logic [2:0]  coarse_count;
  logic [47:0] fine [4];
  logic [2:0]  fine_zeros;
  logic        normalise_valid;

  logic [15:0] mantissa;
  logic        mantissa_is_power;
  logic [16:0] remainder;
  logic [13:0] quotient;
  logic [3:0]  steps_left;

  logic [17:0] first_difference;
  logic        first_bit;
  logic [18:0] quadruple;
  logic [18:0] single_difference;
  logic [18:0] triple_sum;
  logic [18:0] triple_carry;
  logic [18:0] triple_difference;
  logic        second_bit;
  logic [16:0] next_remainder;

  // Normalise, coarse shifts
  assign coarse[0] = value;

  for (genvar level = 0; level < 3; level++) begin : g_coarse
    localparam int SPAN = 32 >> level;
    assign coarse_zeros[2 - level] = coarse[level][47 -: SPAN] == '0;
    assign coarse[level + 1] = coarse_zeros[2 - level] ? coarse[level] << SPAN : coarse[level];
  end

  always_ff @(posedge clk) begin
    if (run) begin
      coarse_value <= coarse[3];
      coarse_count <= coarse_zeros;
    end
  end

  // Normalise, fine shifts
  assign fine[0] = coarse_value;

  for (genvar level = 0; level < 3; level++) begin : g_fine
    localparam int SPAN = 4 >> level;
    assign fine_zeros[2 - level] = fine[level][47 -: SPAN] == '0;
    assign fine[level + 1] = fine_zeros[2 - level] ? fine[level] << SPAN : fine[level];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      normalise_valid <= 1'b0;
      steps_left <= '0;
    end else if (run) begin
      normalise_valid <= load;
      if (normalise_valid) begin
        steps_left <= 4'(STEPS);
      end else if (steps_left != '0) begin
        steps_left <= steps_left - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run && normalise_valid) begin
      shift_amount <= 7'sd32 - signed'({1'b0, coarse_count, fine_zeros});
    end
  end

  // Restoring division, two bits a cycle
  // Both outcomes of the first bit are tried at once, 4r - m and 4r - 3m, to keep one subtract in the cycle.
  assign quadruple = {remainder, 2'b00};

  tgm_solver_add #(
    .WIDTH (18)
  ) u_first_step (
    .x        ({remainder, 1'b0}),
    .y        (~{2'b00, mantissa}),
    .carry_in (1'b1),
    .sum      (first_difference)
  );

  tgm_solver_add #(
    .WIDTH (19)
  ) u_single_step (
    .x        (quadruple),
    .y        (~{3'b000, mantissa}),
    .carry_in (1'b1),
    .sum      (single_difference)
  );

  assign triple_sum = quadruple ^ ~{2'b00, mantissa, 1'b0} ^ ~{3'b000, mantissa};
  assign triple_carry = {(quadruple[17:0] & ~{1'b0, mantissa, 1'b0}) | (quadruple[17:0] & ~{2'b00, mantissa}) | (~{1'b0, mantissa, 1'b0} & ~{2'b00, mantissa}), 1'b1};

  tgm_solver_add #(
    .WIDTH (19)
  ) u_triple_step (
    .x        (triple_sum),
    .y        (triple_carry),
    .carry_in (1'b1),
    .sum      (triple_difference)
  );

  assign first_bit = ~first_difference[17];
  assign second_bit = first_bit ? ~triple_difference[18] : ~single_difference[18];

  always_comb begin
    case ({first_bit, second_bit})
      2'b11: next_remainder = 17'(triple_difference[17:0]);
      2'b10: next_remainder = 17'({first_difference[16:0], 1'b0});
      2'b01: next_remainder = 17'(single_difference[17:0]);
      default: next_remainder = quadruple[16:0];
    endcase
  end

  // The first remainder 2^15 equals m when m = 2^15, where the quotient 2^16 needs a 17th bit
  always_ff @(posedge clk) begin
    if (run) begin
      if (normalise_valid) begin
        mantissa <= fine[3][47:32];
        mantissa_is_power <= fine[3][46:32] == '0;
        remainder <= 17'h08000;
        quotient <= '0;
      end else begin
        remainder <= next_remainder;
        quotient <= {quotient[11:0], first_bit, second_bit};
      end
      if (steps_left == 4'd1) begin
        reciprocal <= mantissa_is_power ? 17'h10000 : {1'b0, quotient, first_bit, second_bit};
      end
    end
  end

endmodule
