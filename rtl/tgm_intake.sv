// Point intake. A two-entry skid buffer takes the point port, since pt_ready
// comes from a flip-flop. Each point is then binned into its cell by constant
// multiplies, and its height code and square are formed, in three more
// stages that never stall. The port closes after the last point of a frame
// and reopens when the sweep has cleared the grid.
module tgm_intake (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pt_valid,
  input  logic        pt_last,
  input  logic [47:0] pt_data,
  output logic        pt_ready,

  input  logic        intake_open,
  input  logic        sweep_done,

  output logic        point_valid,
  output logic        point_write,
  output logic        point_last,
  output logic [9:0]  point_cell,
  output logic [9:0]  point_height,
  output logic [19:0] point_height_sq,

  output logic [15:0] frame_points,
  output logic [15:0] frame_dropped
);

  // Skid buffer
  logic [1:0][48:0] entry;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       entry_count;
  logic             accept;
  logic             drain;
  logic [1:0]       entry_count_next;
  logic             frame_closed;
  logic             frame_closed_next;

  assign accept = pt_valid && pt_ready;
  assign drain = (entry_count != 2'd0) && intake_open;
  assign entry_count_next = entry_count + {1'b0, accept} - {1'b0, drain};
  assign frame_closed_next = (frame_closed && !sweep_done) || (accept && pt_last);

  always_ff @(posedge clk) begin
    if (accept) begin
      entry[write_pointer] <= {pt_last, pt_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      entry_count <= 2'd0;
      frame_closed <= 1'b0;
      pt_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ drain;
      entry_count <= entry_count_next;
      frame_closed <= frame_closed_next;
      pt_ready <= intake_open && !frame_closed_next && (entry_count_next != 2'd2);
    end
  end

  // Range check and offsets
  logic [48:0] head;
  logic [16:0] x_offset;
  logic [16:0] y_offset;
  logic [16:0] z_offset;

  assign head = entry[read_pointer];
  assign x_offset = {head[15], head[15:0]} + 17'sd3200;
  assign y_offset = {head[31], head[31:16]} + 17'sd3200;
  assign z_offset = {head[47], head[47:32]} + 17'sd5120;

  logic        s1_valid;
  logic        s1_last;
  logic        s1_inside;
  logic [9:0]  s1_x_eighths;
  logic [9:0]  s1_y_eighths;
  logic [12:0] s1_z_halves;
  logic        s1_z_below;
  logic        s1_z_above;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_last <= 1'b0;
    end else begin
      s1_valid <= drain;
      s1_last <= drain && head[48];
    end
  end

  always_ff @(posedge clk) begin
    s1_inside <= !x_offset[16] && (x_offset < 17'd6400) && !y_offset[16] && (y_offset < 17'd6400);
    s1_x_eighths <= x_offset[12:3];
    s1_y_eighths <= y_offset[12:3];
    s1_z_halves <= z_offset[13:1];
    s1_z_below <= z_offset[16];
    s1_z_above <= !z_offset[16] && (z_offset >= 17'd10240);
  end

  // Binning
  // Division by 200 is (offset >> 3) * 41 >> 10 and division by 10 is
  // (offset >> 1) * 3277 >> 14. Both are exact over the offsets that reach
  // them (0 to 6399 and 0 to 10239).
  logic [4:0] column;
  logic [4:0] row;
  logic [9:0] height;

  assign column = 5'((16'(s1_x_eighths) * 16'd41) >> 10);
  assign row = 5'((16'(s1_y_eighths) * 16'd41) >> 10);

  always_comb begin
    if (s1_z_below) begin
      height = 10'd0;
    end else if (s1_z_above) begin
      height = 10'd1023;
    end else begin
      height = 10'((25'(s1_z_halves) * 25'd3277) >> 14);
    end
  end

  logic       s2_valid;
  logic       s2_write;
  logic       s2_last;
  logic [9:0] s2_cell;
  logic [9:0] s2_height;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_write <= 1'b0;
      s2_last <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_write <= s1_valid && s1_inside;
      s2_last <= s1_last;
    end
  end

  always_ff @(posedge clk) begin
    s2_cell <= {row, column};
    s2_height <= height;
  end

  // Height square and outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
      point_write <= 1'b0;
      point_last <= 1'b0;
    end else begin
      point_valid <= s2_valid;
      point_write <= s2_write;
      point_last <= s2_last;
    end
  end

  always_ff @(posedge clk) begin
    point_cell <= s2_cell;
    point_height <= s2_height;
    point_height_sq <= {10'd0, s2_height} * {10'd0, s2_height};
  end

  // Frame counters
  logic [15:0] running_points;
  logic [15:0] running_dropped;
  logic [15:0] points_next;
  logic [15:0] dropped_next;

  assign points_next = running_points + {15'd0, running_points != 16'hFFFF};
  assign dropped_next = running_dropped + {15'd0, !point_write && (running_dropped != 16'hFFFF)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_points <= 16'd0;
      running_dropped <= 16'd0;
      frame_points <= 16'd0;
      frame_dropped <= 16'd0;
    end else if (point_valid && point_last) begin
      running_points <= 16'd0;
      running_dropped <= 16'd0;
      frame_points <= points_next;
      frame_dropped <= dropped_next;
    end else if (point_valid) begin
      running_points <= points_next;
      running_dropped <= dropped_next;
    end
  end

endmodule
