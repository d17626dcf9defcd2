// Cell moment accumulator. Each point reads its cell on port A, adds itself
// in the following cycles and writes the result back on port B two edges
// after the read. Updates still in flight are forwarded, so repeated hits
// never stall. The same ports serve the grid clear after reset and the
// window's sweep reads and clears.
module tgm_accum (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        point_valid,
  input  logic        point_write,
  input  logic        point_last,
  input  logic [9:0]  point_cell,
  input  logic [9:0]  point_height,
  input  logic [19:0] point_height_sq,

  input  logic        sweep_read_valid,
  input  logic [9:0]  sweep_read_cell,
  input  logic        sweep_read_clear,

  output logic        accum_ready,
  output logic        frame_end,
  output logic        sweep_read_data_valid,
  output logic [31:0] sweep_read_word0,
  output logic [31:0] sweep_read_word1
);

  localparam logic [31:0] EMPTY_WORD1 = 32'h0000_FF00;

  // Grid clear after reset
  logic       clear_active;
  logic [8:0] clear_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_address <= 9'd0;
    end else if (clear_active) begin
      clear_address <= clear_address + 9'd1;
      if (clear_address == 9'd511) begin
        clear_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accum_ready <= 1'b0;
    end else begin
      accum_ready <= !clear_active;
    end
  end

  // Read stage, drives port A
  logic       s1_write;
  logic       s1_last;
  logic       s1_sweep;
  logic       s1_clear;
  logic       s1_bank;
  logic [8:0] read_address;
  logic [1:0] read_enable;
  logic [9:0] s1_height;
  logic [19:0] s1_height_sq;

  logic       s2_write;
  logic       s2_last;
  logic       s2_sweep;
  logic       s2_bank;
  logic [8:0] s2_address;
  logic [9:0] s2_height;
  logic [19:0] s2_height_sq;

  logic       point_writes;
  logic       point_bank;
  logic [8:0] point_address;
  logic       write_collision;

  assign point_writes = point_valid && point_write;
  assign point_bank = point_cell[0];
  assign point_address = {point_cell[9:5], point_cell[4:1]};

  // The point two ahead writes at the edge where this point would read, and
  // the macro does not resolve that collision. The read is dropped and the
  // second forwarding path supplies the data instead.
  assign write_collision = s2_write && (s2_bank == point_bank) && (s2_address == point_address);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_write <= 1'b0;
      s1_last <= 1'b0;
      s1_sweep <= 1'b0;
      s1_clear <= 1'b0;
      s1_bank <= 1'b0;
      read_address <= 9'd0;
      read_enable <= 2'b00;
    end else if (sweep_read_valid) begin
      s1_write <= 1'b0;
      s1_last <= 1'b0;
      s1_sweep <= 1'b1;
      s1_clear <= sweep_read_clear;
      s1_bank <= sweep_read_cell[0];
      read_address <= {sweep_read_cell[9:5], sweep_read_cell[4:1]};
      read_enable <= {sweep_read_cell[0], !sweep_read_cell[0]};
    end else begin
      s1_write <= point_writes;
      s1_last <= point_valid && point_last;
      s1_sweep <= 1'b0;
      s1_clear <= 1'b0;
      s1_bank <= point_bank;
      read_address <= point_address;
      read_enable[0] <= point_writes && !point_bank && !write_collision;
      read_enable[1] <= point_writes && point_bank && !write_collision;
    end
  end

  always_ff @(posedge clk) begin
    s1_height <= point_height;
    s1_height_sq <= point_height_sq;
  end

  // Read in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_write <= 1'b0;
      s2_last <= 1'b0;
      s2_sweep <= 1'b0;
      s2_bank <= 1'b0;
      s2_address <= 9'd0;
    end else begin
      s2_write <= s1_write;
      s2_last <= s1_last;
      s2_sweep <= s1_sweep;
      s2_bank <= s1_bank;
      s2_address <= read_address;
    end
  end

  always_ff @(posedge clk) begin
    s2_height <= s1_height;
    s2_height_sq <= s1_height_sq;
  end

  // Write stage, drives port B
  logic [8:0] write_address;
  logic [1:0] write_enable;
  logic       write_empty;
  logic       s3_last;
  logic       s3_sweep;
  logic       s3_bank;
  logic [9:0] s3_height;
  logic [19:0] s3_height_sq;

  logic [8:0] previous_address;
  logic [1:0] previous_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= 9'd0;
      write_enable <= 2'b00;
      write_empty <= 1'b0;
    end else if (clear_active) begin
      write_address <= clear_address;
      write_enable <= 2'b11;
      write_empty <= 1'b1;
    end else if (s1_sweep) begin
      write_address <= read_address;
      write_enable <= {s1_clear && s1_bank, s1_clear && !s1_bank};
      write_empty <= 1'b1;
    end else begin
      write_address <= s2_address;
      write_enable <= {s2_write && s2_bank, s2_write && !s2_bank};
      write_empty <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_last <= 1'b0;
      s3_sweep <= 1'b0;
      s3_bank <= 1'b0;
      previous_address <= 9'd0;
      previous_enable <= 2'b00;
    end else begin
      s3_last <= s2_last;
      s3_sweep <= s2_sweep;
      s3_bank <= s2_bank;
      previous_address <= write_address;
      previous_enable <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    s3_height <= s2_height;
    s3_height_sq <= s2_height_sq;
  end

  // Forwarding compares, one cycle ahead of the select
  logic match_newer;
  logic match_older;

  assign match_newer = s2_write && (s2_address == write_address);
  assign match_older = s2_write && (s2_address == previous_address);

  logic [1:0] hit_newer;
  logic [1:0] hit_older;
  logic [1:0] select_newer;
  logic [1:0] select_older;
  logic [1:0] select_read;

  assign hit_newer[0] = match_newer && write_enable[0] && !s2_bank;
  assign hit_newer[1] = match_newer && write_enable[1] && s2_bank;
  assign hit_older[0] = match_older && previous_enable[0] && !s2_bank;
  assign hit_older[1] = match_older && previous_enable[1] && s2_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_newer <= 2'b00;
      select_older <= 2'b00;
      select_read <= 2'b11;
    end else begin
      select_newer <= hit_newer;
      select_older <= hit_older & ~hit_newer;
      select_read <= ~(hit_newer | hit_older);
    end
  end

  // Bank datapaths
  logic [7:0] height_quarter;
  logic [1:0][31:0] macro_word0;
  logic [1:0][31:0] macro_word1;
  logic [1:0][31:0] read_word0;
  logic [1:0][31:0] read_word1;
  logic [1:0][31:0] write_word0;
  logic [1:0][31:0] write_word1;

  assign height_quarter = s3_height[9:2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [31:0] newer_word0;
    logic [31:0] newer_word1;
    logic [31:0] older_word0;
    logic [31:0] older_word1;
    logic [31:0] cell_word0;
    logic [31:0] cell_word1;

    logic [5:0]  count;
    logic [25:0] height_sq_sum;
    logic [15:0] height_sum;
    logic [7:0]  height_min;
    logic [7:0]  height_max;
    logic        saturated;
    logic        add_point;
    logic        keep_sums;

    logic [5:0]  count_next;
    logic [25:0] height_sq_sum_next;
    logic [15:0] height_sum_next;
    logic [7:0]  height_min_next;
    logic [7:0]  height_max_next;

    // Read data straight from the macro pins
    always_ff @(posedge clk) begin
      read_word0[bank] <= macro_word0[bank];
      read_word1[bank] <= macro_word1[bank];
    end

    // Updates written at the last two edges
    always_ff @(posedge clk) begin
      newer_word0 <= write_word0[bank];
      newer_word1 <= write_word1[bank];
      older_word0 <= newer_word0;
      older_word1 <= newer_word1;
    end

    assign cell_word0 = ({32{select_newer[bank]}} & newer_word0)
                      | ({32{select_older[bank]}} & older_word0)
                      | ({32{select_read[bank]}} & read_word0[bank]);
    assign cell_word1 = ({32{select_newer[bank]}} & newer_word1)
                      | ({32{select_older[bank]}} & older_word1)
                      | ({32{select_read[bank]}} & read_word1[bank]);

    assign count = cell_word0[5:0];
    assign height_sq_sum = cell_word0[31:6];
    assign height_max = cell_word1[7:0];
    assign height_min = cell_word1[15:8];
    assign height_sum = cell_word1[31:16];

    // Saturation runs beside the adders and only steers the final select
    assign saturated = &count;
    assign add_point = !saturated && !write_empty;
    assign keep_sums = saturated && !write_empty;

    assign count_next = ({6{add_point}} & (count + 6'd1))
                      | ({6{keep_sums}} & count);
    assign height_sq_sum_next = ({26{add_point}} & (height_sq_sum + {6'd0, s3_height_sq}))
                              | ({26{keep_sums}} & height_sq_sum);
    assign height_sum_next = ({16{add_point}} & (height_sum + {6'd0, s3_height}))
                           | ({16{keep_sums}} & height_sum);

    always_comb begin
      if (write_empty) begin
        height_min_next = EMPTY_WORD1[15:8];
        height_max_next = EMPTY_WORD1[7:0];
      end else begin
        height_min_next = (height_quarter < height_min) ? height_quarter : height_min;
        height_max_next = (height_quarter > height_max) ? height_quarter : height_max;
      end
    end

    assign write_word0[bank] = {height_sq_sum_next, count_next};
    assign write_word1[bank] = {height_sum_next, height_min_next, height_max_next};
  end

  // Macros
  tgm_sram_acc u_acc_b0_w0 (
    .clk           (clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (macro_word0[0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_word0[0])
  );

  tgm_sram_acc u_acc_b0_w1 (
    .clk           (clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (macro_word1[0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_word1[0])
  );

  tgm_sram_acc u_acc_b1_w0 (
    .clk           (clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .read_data     (macro_word0[1]),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_word0[1])
  );

  tgm_sram_acc u_acc_b1_w1 (
    .clk           (clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .read_data     (macro_word1[1]),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_word1[1])
  );

  // Sweep read data, four cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_read_data_valid <= 1'b0;
    end else begin
      sweep_read_data_valid <= s3_sweep;
    end
  end

  always_ff @(posedge clk) begin
    sweep_read_word0 <= s3_bank ? read_word0[1] : read_word0[0];
    sweep_read_word1 <= s3_bank ? read_word1[1] : read_word1[0];
  end

  // Frame end, the cycle after the marker's write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_end <= 1'b0;
    end else begin
      frame_end <= s3_last;
    end
  end

  // Points and sweep reads share port A and must never meet
  always @(posedge clk) begin
    if (sweep_read_valid) begin
      assert (!point_valid)
        else $error("tgm_accum: point and sweep read in one cycle");
    end
  end

endmodule
