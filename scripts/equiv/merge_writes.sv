// The merge never writes a new cell while a prior read is in flight

module merge_writes (
  input logic clk,
  input logic rst_n,
  input logic prior_read,
  input logic new_write
);

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  logic prior_read_before;

  always_ff @(posedge clk) begin
    prior_read_before <= prior_read;
  end

  always_comb begin
    if (started && new_write) begin
      assert (!prior_read && !prior_read_before);
    end
  end

endmodule

bind tgm_merge merge_writes u_writes (
  .clk        (clk),
  .rst_n      (rst_n),
  .prior_read (prior_read),
  .new_write  (new_write)
);
