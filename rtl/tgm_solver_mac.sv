// Multiply-accumulate unit of the plane solver. A 34 by 25 bit signed product is
// added to the 60-bit accumulator, or replaces it when first is set, and subtract
// negates the product through the Booth digits. The product goes through radix-4
// Booth recoding and a carry-save tree over two stages, so a product issued in
// cycle c is in the accumulator from cycle c + 4.
module tgm_solver_mac (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               run,
  input  logic               issue,
  input  logic               first,
  input  logic               subtract,
  input  logic signed [33:0] operand_a,
  input  logic signed [24:0] operand_b,
  output logic signed [59:0] accumulator
);

  localparam int WIDTH = 60;
  localparam int DIGITS = 13;

  logic clk_operand;
  logic clk_pipe;

  logic signed [33:0] multiplicand;
  logic signed [24:0] multiplier;
  logic               negate;
  logic               first_operand;
  logic               first_tree;
  logic               first_sum;

  logic [26:0]      recoded;
  logic [DIGITS-1:0] digit_negative;
  logic [DIGITS-1:0] digit_one;
  logic [DIGITS-1:0] digit_two;
  logic [34:0]      magnitude [DIGITS];
  logic [34:0]      partial [DIGITS];

  logic [WIDTH-1:0] rows [15];
  logic [WIDTH-1:0] level_1 [10];
  logic [WIDTH-1:0] level_2 [7];
  logic [WIDTH-1:0] level_3 [5];
  logic [WIDTH-1:0] level_4 [4];
  logic [WIDTH-1:0] tree [4];
  logic [WIDTH-1:0] level_5 [3];
  logic [WIDTH-1:0] level_6 [2];
  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;
  logic [WIDTH-1:0] addend;
  logic [WIDTH-1:0] merged_sum;
  logic [WIDTH-1:0] merged_carry;
  logic [WIDTH-1:0] accumulated;

  function automatic logic [WIDTH-1:0] csa_sum(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y, input logic [WIDTH-1:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [WIDTH-1:0] csa_carry(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y, input logic [WIDTH-1:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Constant that undoes the inverted sign bit of every partial product
  function automatic logic [WIDTH-1:0] sign_correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (WIDTH'(1) << (34 + 2 * i));
    end
    return total;
  endfunction

  tgm_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (run & issue),
    .scan_en   (scan_en),
    .clk_gated (clk_operand)
  );

  tgm_clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (run),
    .scan_en   (scan_en),
    .clk_gated (clk_pipe)
  );

  // Operands
  always_ff @(posedge clk_operand) begin
    multiplicand <= operand_a;
    multiplier <= operand_b;
    negate <= subtract;
    first_operand <= first;
  end

  // Booth recoding
  assign recoded = {multiplier[24], multiplier, 1'b0};

  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      digit_negative[i] = recoded[2 * i + 2] ^ negate;
      digit_one[i] = recoded[2 * i + 1] ^ recoded[2 * i];
      digit_two[i] = (recoded[2 * i + 2] & ~recoded[2 * i + 1] & ~recoded[2 * i]) | (~recoded[2 * i + 2] & recoded[2 * i + 1] & recoded[2 * i]);
      magnitude[i] = ({35{digit_one[i]}} & {multiplicand[33], multiplicand}) | ({35{digit_two[i]}} & {multiplicand, 1'b0});
      partial[i] = magnitude[i] ^ {35{digit_negative[i]}};
    end
  end

  // Partial product rows
  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      rows[i] = WIDTH'({~partial[i][34], partial[i][33:0]}) << (2 * i);
    end
    rows[13] = '0;
    for (int i = 0; i < DIGITS; i++) begin
      rows[13][2 * i] = digit_negative[i];
    end
    rows[14] = sign_correction();
  end

  // Carry-save tree, first stage
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      level_1[2 * i] = csa_sum(rows[3 * i], rows[3 * i + 1], rows[3 * i + 2]);
      level_1[2 * i + 1] = csa_carry(rows[3 * i], rows[3 * i + 1], rows[3 * i + 2]);
    end
    for (int i = 0; i < 3; i++) begin
      level_2[2 * i] = csa_sum(level_1[3 * i], level_1[3 * i + 1], level_1[3 * i + 2]);
      level_2[2 * i + 1] = csa_carry(level_1[3 * i], level_1[3 * i + 1], level_1[3 * i + 2]);
    end
    level_2[6] = level_1[9];
    for (int i = 0; i < 2; i++) begin
      level_3[2 * i] = csa_sum(level_2[3 * i], level_2[3 * i + 1], level_2[3 * i + 2]);
      level_3[2 * i + 1] = csa_carry(level_2[3 * i], level_2[3 * i + 1], level_2[3 * i + 2]);
    end
    level_3[4] = level_2[6];
    level_4[0] = csa_sum(level_3[0], level_3[1], level_3[2]);
    level_4[1] = csa_carry(level_3[0], level_3[1], level_3[2]);
    level_4[2] = level_3[3];
    level_4[3] = level_3[4];
  end

  always_ff @(posedge clk_pipe) begin
    for (int i = 0; i < 4; i++) begin
      tree[i] <= level_4[i];
    end
    first_tree <= first_operand;
  end

  // Carry-save tree, second stage
  always_comb begin
    level_5[0] = csa_sum(tree[0], tree[1], tree[2]);
    level_5[1] = csa_carry(tree[0], tree[1], tree[2]);
    level_5[2] = tree[3];
    level_6[0] = csa_sum(level_5[0], level_5[1], level_5[2]);
    level_6[1] = csa_carry(level_5[0], level_5[1], level_5[2]);
  end

  always_ff @(posedge clk_pipe) begin
    sum_row <= level_6[0];
    carry_row <= level_6[1];
    first_sum <= first_tree;
  end

  // Accumulate
  assign addend = first_sum ? '0 : accumulator;
  assign merged_sum = csa_sum(addend, sum_row, carry_row);
  assign merged_carry = csa_carry(addend, sum_row, carry_row);

  tgm_solver_add #(
    .WIDTH (WIDTH)
  ) u_accumulate (
    .x        (merged_sum),
    .y        (merged_carry),
    .carry_in (1'b0),
    .sum      (accumulated)
  );

  always_ff @(posedge clk_pipe) begin
    accumulator <= accumulated;
  end

endmodule
