// Map words that load only after a read are used only then

module mapport_loads (
  input logic             clk,
  input logic             rst_n,
  input logic             prior_read,
  input logic             new_write,
  input logic             data_valid,
  input logic             data_known,
  input logic             data_macro,
  input logic             prior_data_known,
  input logic             finished,
  input logic [1:0][63:0] macro_read_data,
  input logic [1:0][63:0] macro_word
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

  // The merge never writes while a prior read is in flight, so the finished
  // map cannot swap between a prior read and its data
  logic prior_read_before;

  always_ff @(posedge clk) begin
    prior_read_before <= prior_read;
  end

  always_comb begin
    if (new_write) begin
      assume (!prior_read && !prior_read_before);
    end
  end

  // What a word loading at every edge would hold
  logic [1:0][63:0] macro_read_data_before;

  always_ff @(posedge clk) begin
    macro_read_data_before <= macro_read_data;
  end

  // A response of an unknown map and a prior of no map are zero
  always_comb begin
    if (started && data_valid && data_known) begin
      assert (macro_word[data_macro] == macro_read_data_before[data_macro]);
    end
    if (started && prior_data_known) begin
      assert (macro_word[finished] == macro_read_data_before[finished]);
    end
  end

endmodule

bind tgm_mapport mapport_loads u_loads (
  .clk              (clk),
  .rst_n            (rst_n),
  .prior_read       (prior_read),
  .new_write        (new_write),
  .data_valid       (data_valid),
  .data_known       (data_known),
  .data_macro       (data_macro),
  .prior_data_known (prior_data_known),
  .finished         (finished),
  .macro_read_data  (macro_read_data),
  .macro_word       (macro_word)
);
