// Parallel-prefix (Kogge-Stone) adder for the solver's wide sums
module tgm_solver_add #(
  parameter int WIDTH = 60
) (
  input  logic [WIDTH-1:0] x,
  input  logic [WIDTH-1:0] y,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_bits [LEVELS+1];
  logic [WIDTH-1:0] propagate_bits [LEVELS+1];
  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] carries;

  assign half_sum = x ^ y;
  assign generate_bits[0] = (x & y) | {{(WIDTH-1){1'b0}}, half_sum[0] & carry_in};
  assign propagate_bits[0] = half_sum;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (bit_index >= SPAN) begin : g_merge
        assign generate_bits[level+1][bit_index] = generate_bits[level][bit_index] | (propagate_bits[level][bit_index] & generate_bits[level][bit_index-SPAN]);
        assign propagate_bits[level+1][bit_index] = propagate_bits[level][bit_index] & propagate_bits[level][bit_index-SPAN];
      end else begin : g_pass
        assign generate_bits[level+1][bit_index] = generate_bits[level][bit_index];
        assign propagate_bits[level+1][bit_index] = propagate_bits[level][bit_index];
      end
    end
  end

  assign carries = {generate_bits[LEVELS][WIDTH-2:0], carry_in};
  assign sum = half_sum ^ carries;

endmodule
