// Accumulator words that load only after a read or a write are used only then

module accum_loads (
  input logic             clk,
  input logic             rst_n,
  input logic             point_valid,
  input logic             accum_ready,
  input logic             sweep_read_valid,
  input logic [1:0]       write_enable,
  input logic             write_empty,
  input logic [1:0]       select_read,
  input logic [1:0]       select_newer,
  input logic [1:0]       select_older,
  input logic             s3_sweep,
  input logic             s3_bank,
  input logic [1:0][63:0] macro_word,
  input logic [1:0][63:0] read_word,
  input logic [1:0][63:0] write_word,
  input logic [1:0][63:0] newer_word,
  input logic [1:0][63:0] older_word
);

  // Start in reset
  logic [1:0] age = 2'd0;

  always_ff @(posedge clk) begin
    if (age != 2'd2) begin
      age <= age + 2'd1;
    end
  end

  always_comb begin
    if (age == 2'd0) begin
      assume (!rst_n);
    end
  end

  // The intake drains only while the accumulator is ready, and it is closed
  // from the last point of a frame until the sweep is done. A sweep read
  // would otherwise take the write stage from the point ahead of it.
  logic point_valid_before;

  always_ff @(posedge clk) begin
    point_valid_before <= point_valid;
  end

  always_comb begin
    if (point_valid) begin
      assume (accum_ready);
    end
    if (sweep_read_valid) begin
      assume (!point_valid && !point_valid_before);
    end
  end

  // What a word loading at every edge would hold
  logic [1:0][63:0] macro_word_before;
  logic [1:0][63:0] write_word_before;
  logic [1:0][63:0] write_word_two_before;

  always_ff @(posedge clk) begin
    macro_word_before <= macro_word;
    write_word_before <= write_word;
    write_word_two_before <= write_word_before;
  end

  // The cell word feeds only the written word, and only a write of a point
  // uses it. The sweep takes the read word as it is.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic point_write;
    logic sweep_read;

    assign point_write = write_enable[bank] && !write_empty;
    assign sweep_read = s3_sweep && (s3_bank == bank);

    always_comb begin
      if (age != 2'd0 && ((point_write && select_read[bank]) || sweep_read)) begin
        assert (read_word[bank] == macro_word_before[bank]);
      end
      if (age != 2'd0 && point_write && select_newer[bank]) begin
        assert (newer_word[bank] == write_word_before[bank]);
      end
      if (age == 2'd2 && point_write && select_older[bank]) begin
        assert (older_word[bank] == write_word_two_before[bank]);
      end
    end
  end

endmodule

bind tgm_accum accum_loads u_loads (
  .clk          (clk),
  .rst_n        (rst_n),
  .point_valid  (point_valid),
  .accum_ready  (accum_ready),
  .sweep_read_valid (sweep_read_valid),
  .write_enable (write_enable),
  .write_empty  (write_empty),
  .select_read  (select_read),
  .select_newer (select_newer),
  .select_older (select_older),
  .s3_sweep     (s3_sweep),
  .s3_bank      (s3_bank),
  .macro_word   ({macro_word1[1], macro_word0[1], macro_word1[0], macro_word0[0]}),
  .read_word    ({read_word1[1], read_word0[1], read_word1[0], read_word0[0]}),
  .write_word   ({write_word1[1], write_word0[1], write_word1[0], write_word0[0]}),
  .newer_word   ({g_bank[1].newer_word1, g_bank[1].newer_word0, g_bank[0].newer_word1, g_bank[0].newer_word0}),
  .older_word   ({g_bank[1].older_word1, g_bank[1].older_word0, g_bank[0].older_word1, g_bank[0].older_word0})
);
