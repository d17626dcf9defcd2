// Patch window. The sweep reads the grid one cell column at a time, rows
// R-2 to R+2 of centre row R, and folds each column's cells into column sums
// weighted by row offset. The five newest column sums are kept, and for each
// centre a patch accumulator adds them over five cycles with their column
// offsets before the patch is offered to the solver. Reads run up to two
// columns ahead of the window, so the solver's pace sets the sweep time.
module tgm_window (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               sweep_start,
  output logic               sweep_read_valid,
  output logic [9:0]         sweep_read_cell,
  output logic               sweep_read_clear,
  input  logic               sweep_read_data_valid,
  input  logic [31:0]        sweep_read_word0,
  input  logic [31:0]        sweep_read_word1,
  output logic               sweep_done,

  output logic               patch_valid,
  input  logic               patch_ready,
  output logic [9:0]         patch_cell,
  output logic [10:0]        patch_n,
  output logic signed [12:0] patch_su,
  output logic signed [12:0] patch_sv,
  output logic [12:0]        patch_suu,
  output logic [12:0]        patch_svv,
  output logic signed [13:0] patch_suv,
  output logic [20:0]        patch_sz,
  output logic signed [22:0] patch_suz,
  output logic signed [22:0] patch_svz,
  output logic [30:0]        patch_szz,
  output logic [7:0]         patch_zmin,
  output logic [7:0]         patch_zmax
);

  // Row offsets that lie in the grid
  function automatic logic signed [2:0] first_offset(input logic [4:0] row);
    if (row == 5'd0) begin
      return 3'sd0;
    end else if (row == 5'd1) begin
      return -3'sd1;
    end else begin
      return -3'sd2;
    end
  endfunction

  function automatic logic signed [2:0] last_offset(input logic [4:0] row);
    if (row == 5'd31) begin
      return 3'sd0;
    end else if (row == 5'd30) begin
      return 3'sd1;
    end else begin
      return 3'sd2;
    end
  endfunction

  // Read requests
  logic              issue_active;
  logic [4:0]        issue_row;
  logic [4:0]        issue_column;
  logic signed [2:0] issue_offset;
  logic [1:0]        columns_ahead;
  logic              issue_column_start;
  logic              issue;
  logic              issue_column_end;
  logic              column_taken;
  logic [4:0]        read_row;

  assign issue_column_start = (issue_offset == first_offset(issue_row));
  assign issue = issue_active && (!issue_column_start || (columns_ahead != 2'd2));
  assign issue_column_end = (issue_offset == last_offset(issue_row));
  assign read_row = 5'(issue_row + {{2{issue_offset[2]}}, issue_offset});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_row <= 5'd0;
      issue_column <= 5'd0;
      issue_offset <= 3'sd0;
    end else if (sweep_start) begin
      issue_active <= 1'b1;
      issue_row <= 5'd0;
      issue_column <= 5'd0;
      issue_offset <= first_offset(5'd0);
    end else if (issue && issue_column_end) begin
      issue_column <= issue_column + 5'd1;
      if (issue_column == 5'd31) begin
        issue_row <= issue_row + 5'd1;
        issue_offset <= first_offset(issue_row + 5'd1);
        if (issue_row == 5'd31) begin
          issue_active <= 1'b0;
        end
      end else begin
        issue_offset <= first_offset(issue_row);
      end
    end else if (issue) begin
      issue_offset <= issue_offset + 3'sd1;
    end
  end

  // A cell is cleared by its last read, in centre row min(r + 2, 31)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_read_valid <= 1'b0;
      sweep_read_cell <= 10'd0;
      sweep_read_clear <= 1'b0;
    end else begin
      sweep_read_valid <= issue;
      sweep_read_cell <= {read_row, issue_column};
      sweep_read_clear <= (issue_offset == -3'sd2) || (issue_row == 5'd31);
    end
  end

  // Columns read but not yet in the window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      columns_ahead <= 2'd0;
    end else if (sweep_start) begin
      columns_ahead <= 2'd0;
    end else begin
      columns_ahead <= columns_ahead + {1'b0, issue && issue_column_start} - {1'b0, column_taken};
    end
  end

  // Returning cells are registered first, since the accumulator sits at the
  // far corners of the block.
  logic        cell_valid;
  logic [31:0] cell_word0;
  logic [31:0] cell_word1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_valid <= 1'b0;
    end else begin
      cell_valid <= sweep_read_data_valid;
    end
  end

  always_ff @(posedge clk) begin
    cell_word0 <= sweep_read_word0;
    cell_word1 <= sweep_read_word1;
  end

  // Column accumulation
  logic [4:0]        return_row;
  logic [4:0]        return_column;
  logic signed [2:0] return_offset;
  logic              return_first;
  logic              return_last;

  assign return_first = (return_offset == first_offset(return_row));
  assign return_last = (return_offset == last_offset(return_row));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_row <= 5'd0;
      return_column <= 5'd0;
      return_offset <= 3'sd0;
      sweep_done <= 1'b0;
    end else if (sweep_start) begin
      return_row <= 5'd0;
      return_column <= 5'd0;
      return_offset <= first_offset(5'd0);
      sweep_done <= 1'b0;
    end else begin
      sweep_done <= 1'b0;
      if (cell_valid && return_last) begin
        return_column <= return_column + 5'd1;
        if (return_column == 5'd31) begin
          return_row <= return_row + 5'd1;
          return_offset <= first_offset(return_row + 5'd1);
          sweep_done <= (return_row == 5'd31);
        end else begin
          return_offset <= first_offset(return_row);
        end
      end else if (cell_valid) begin
        return_offset <= return_offset + 3'sd1;
      end
    end
  end

  logic [5:0]         cell_count;
  logic [25:0]        cell_height_sq_sum;
  logic [15:0]        cell_height_sum;
  logic [7:0]         cell_min;
  logic [7:0]         cell_max;
  logic               row_double;
  logic               row_zero;
  logic [7:0]         count_magnitude;
  logic [17:0]        sum_magnitude;
  logic signed [8:0]  weighted_count;
  logic [9:0]         squared_count;
  logic signed [18:0] weighted_sum;

  assign cell_count = cell_word0[5:0];
  assign cell_height_sq_sum = cell_word0[31:6];
  assign cell_max = cell_word1[7:0];
  assign cell_min = cell_word1[15:8];
  assign cell_height_sum = cell_word1[31:16];

  // Row offset weights by shift and negation
  assign row_double = (return_offset == 3'sd2) || (return_offset == -3'sd2);
  assign row_zero = (return_offset == 3'sd0);
  assign count_magnitude = row_zero ? 8'd0 : row_double ? {1'b0, cell_count, 1'b0} : {2'b00, cell_count};
  assign sum_magnitude = row_zero ? 18'd0 : row_double ? {1'b0, cell_height_sum, 1'b0} : {2'b00, cell_height_sum};
  assign weighted_count = return_offset[2] ? -$signed({1'b0, count_magnitude}) : $signed({1'b0, count_magnitude});
  assign weighted_sum = return_offset[2] ? -$signed({1'b0, sum_magnitude}) : $signed({1'b0, sum_magnitude});
  assign squared_count = row_zero ? 10'd0 : row_double ? {2'b00, cell_count, 2'b00} : {4'd0, cell_count};

  logic               gather_full;
  logic [8:0]         gather_count;
  logic signed [8:0]  gather_count_v;
  logic [9:0]         gather_count_vv;
  logic [18:0]        gather_sum;
  logic signed [18:0] gather_sum_v;
  logic [28:0]        gather_sum_sq;
  logic [7:0]         gather_min;
  logic [7:0]         gather_max;

  always_ff @(posedge clk) begin
    if (cell_valid) begin
      if (return_first) begin
        gather_count <= 9'(cell_count);
        gather_count_v <= weighted_count;
        gather_count_vv <= squared_count;
        gather_sum <= 19'(cell_height_sum);
        gather_sum_v <= weighted_sum;
        gather_sum_sq <= 29'(cell_height_sq_sum);
        gather_min <= cell_min;
        gather_max <= cell_max;
      end else begin
        gather_count <= gather_count + 9'(cell_count);
        gather_count_v <= gather_count_v + weighted_count;
        gather_count_vv <= gather_count_vv + squared_count;
        gather_sum <= gather_sum + 19'(cell_height_sum);
        gather_sum_v <= gather_sum_v + weighted_sum;
        gather_sum_sq <= gather_sum_sq + 29'(cell_height_sq_sum);
        gather_min <= (cell_min < gather_min) ? cell_min : gather_min;
        gather_max <= (cell_max > gather_max) ? cell_max : gather_max;
      end
    end
  end

  // Finished column waiting for the window
  logic               ready_full;
  logic [8:0]         ready_count;
  logic signed [8:0]  ready_count_v;
  logic [9:0]         ready_count_vv;
  logic [18:0]        ready_sum;
  logic signed [18:0] ready_sum_v;
  logic [28:0]        ready_sum_sq;
  logic [7:0]         ready_min;
  logic [7:0]         ready_max;
  logic               ready_load;

  assign ready_load = gather_full && (!ready_full || column_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_full <= 1'b0;
      ready_full <= 1'b0;
    end else if (sweep_start) begin
      gather_full <= 1'b0;
      ready_full <= 1'b0;
    end else begin
      gather_full <= (gather_full && !ready_load) || (cell_valid && return_last);
      ready_full <= ready_load || (ready_full && !column_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (ready_load) begin
      ready_count <= gather_count;
      ready_count_v <= gather_count_v;
      ready_count_vv <= gather_count_vv;
      ready_sum <= gather_sum;
      ready_sum_v <= gather_sum_v;
      ready_sum_sq <= gather_sum_sq;
      ready_min <= gather_min;
      ready_max <= gather_max;
    end
  end

  // Window of five column sums
  logic              window_active;
  logic [4:0]        window_row;
  logic [5:0]        window_step;
  logic              window_loaded;
  logic              window_shift;
  logic              empty_column;
  logic [9:0]        window_centre;
  logic [4:0]        window_inside;
  logic              patch_done;

  assign empty_column = (window_step >= 6'd32);
  assign window_shift = window_active && !window_loaded && (empty_column || ready_full);
  assign column_taken = window_shift && !empty_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_active <= 1'b0;
      window_row <= 5'd0;
      window_step <= 6'd0;
      window_loaded <= 1'b0;
      window_centre <= 10'd0;
      window_inside <= 5'd0;
    end else if (sweep_start) begin
      window_active <= 1'b1;
      window_row <= 5'd0;
      window_step <= 6'd0;
      window_loaded <= 1'b0;
    end else if (window_shift) begin
      window_loaded <= (window_step >= 6'd2);
      window_centre <= {window_row, 5'(window_step - 6'd2)};
      for (int index = 0; index < 5; index++) begin
        window_inside[index] <= (window_step + 6'(index) >= 6'd4) && (window_step + 6'(index) <= 6'd35);
      end
      if (window_step == 6'd33) begin
        window_step <= 6'd0;
        window_row <= window_row + 5'd1;
        window_active <= (window_row != 5'd31);
      end else begin
        window_step <= window_step + 6'd1;
      end
    end else if (patch_done) begin
      window_loaded <= 1'b0;
    end
  end

  logic column_clock;

  tgm_clock_gate u_column_clock_gate (
    .clk       (clk),
    .enable    (window_shift),
    .scan_en   (scan_en),
    .clk_gated (column_clock)
  );

  // Index 4 is the newest column, offset +2 from the centre. Steps 32 and 33
  // shift in a stale column, and at a row start the older columns still hold
  // the previous row. Neither is read, since the patch accumulator masks every
  // column outside the grid, which gives the same sums as empty columns.
  logic [4:0][8:0]  column_count;
  logic [4:0][8:0]  column_count_v;
  logic [4:0][9:0]  column_count_vv;
  logic [4:0][18:0] column_sum;
  logic [4:0][18:0] column_sum_v;
  logic [4:0][28:0] column_sum_sq;
  logic [4:0][7:0]  column_min;
  logic [4:0][7:0]  column_max;

  always_ff @(posedge column_clock) begin
    for (int index = 0; index < 4; index++) begin
      column_count[index] <= column_count[index + 1];
      column_count_v[index] <= column_count_v[index + 1];
      column_count_vv[index] <= column_count_vv[index + 1];
      column_sum[index] <= column_sum[index + 1];
      column_sum_v[index] <= column_sum_v[index + 1];
      column_sum_sq[index] <= column_sum_sq[index + 1];
      column_min[index] <= column_min[index + 1];
      column_max[index] <= column_max[index + 1];
    end
    column_count[4] <= ready_count;
    column_count_v[4] <= ready_count_v;
    column_count_vv[4] <= ready_count_vv;
    column_sum[4] <= ready_sum;
    column_sum_v[4] <= ready_sum_v;
    column_sum_sq[4] <= ready_sum_sq;
    column_min[4] <= ready_min;
    column_max[4] <= ready_max;
  end

  // Patch accumulation, one column a cycle
  logic       patch_pending;
  logic       patch_issue;
  logic [2:0] patch_index;
  logic       patch_full;
  logic       patch_load;

  assign patch_issue = window_loaded && ((patch_index != 3'd0) || !patch_pending);
  assign patch_done = patch_issue && (patch_index == 3'd4);
  assign patch_load = patch_full && (!patch_valid || patch_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      patch_index <= 3'd0;
      patch_pending <= 1'b0;
    end else if (sweep_start) begin
      patch_index <= 3'd0;
      patch_pending <= 1'b0;
    end else begin
      if (patch_done) begin
        patch_index <= 3'd0;
      end else if (patch_issue) begin
        patch_index <= patch_index + 3'd1;
      end
      patch_pending <= (patch_issue && (patch_index == 3'd0)) || (patch_pending && !patch_load);
    end
  end

  logic              column_inside;
  logic              column_double;
  logic              column_zero;
  logic              column_negative;
  logic [8:0]         column_term_count;
  logic signed [8:0]  column_term_count_v;
  logic [9:0]         column_term_count_vv;
  logic [18:0]        column_term_sum;
  logic signed [18:0] column_term_sum_v;
  logic [28:0]        column_term_sum_sq;
  logic [10:0]        count_u_magnitude;
  logic signed [10:0] count_uv_magnitude;
  logic [20:0]        sum_u_magnitude;

  assign column_inside = window_inside[patch_index];
  assign column_term_count = {9{column_inside}} & column_count[patch_index];
  assign column_term_count_v = {9{column_inside}} & column_count_v[patch_index];
  assign column_term_count_vv = {10{column_inside}} & column_count_vv[patch_index];
  assign column_term_sum = {19{column_inside}} & column_sum[patch_index];
  assign column_term_sum_v = {19{column_inside}} & column_sum_v[patch_index];
  assign column_term_sum_sq = {29{column_inside}} & column_sum_sq[patch_index];

  // Column offset weights, index 0 is offset -2
  assign column_double = (patch_index == 3'd0) || (patch_index == 3'd4);
  assign column_zero = (patch_index == 3'd2);
  assign column_negative = (patch_index < 3'd2);
  assign count_u_magnitude = column_zero ? 11'd0 : column_double ? {1'b0, column_term_count, 1'b0} : {2'b00, column_term_count};
  assign count_uv_magnitude = column_zero ? 11'sd0 : column_double ? {column_term_count_v[8], column_term_count_v, 1'b0} : 11'(column_term_count_v);
  assign sum_u_magnitude = column_zero ? 21'd0 : column_double ? {1'b0, column_term_sum, 1'b0} : {2'b00, column_term_sum};

  // Weighted terms, one stage ahead of the sums
  logic               term_valid;
  logic               term_first;
  logic               term_last;
  logic [8:0]         term_count;
  logic signed [12:0] term_count_u;
  logic [12:0]        term_count_uu;
  logic signed [8:0]  term_count_v;
  logic [9:0]         term_count_vv;
  logic signed [13:0] term_count_uv;
  logic [18:0]        term_sum;
  logic signed [22:0] term_sum_u;
  logic signed [18:0] term_sum_v;
  logic [28:0]        term_sum_sq;
  logic [7:0]         term_min;
  logic [7:0]         term_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_first <= 1'b0;
      term_last <= 1'b0;
    end else begin
      term_valid <= patch_issue;
      term_first <= (patch_index == 3'd0);
      term_last <= (patch_index == 3'd4);
    end
  end

  always_ff @(posedge clk) begin
    term_count <= column_term_count;
    term_count_u <= column_negative ? -$signed({2'b00, count_u_magnitude}) : $signed({2'b00, count_u_magnitude});
    term_count_uu <= column_zero ? 13'd0 : column_double ? {2'b00, column_term_count, 2'b00} : {4'd0, column_term_count};
    term_count_v <= column_term_count_v;
    term_count_vv <= column_term_count_vv;
    term_count_uv <= column_negative ? -14'(count_uv_magnitude) : 14'(count_uv_magnitude);
    term_sum <= column_term_sum;
    term_sum_u <= column_negative ? -$signed({2'b00, sum_u_magnitude}) : $signed({2'b00, sum_u_magnitude});
    term_sum_v <= column_term_sum_v;
    term_sum_sq <= column_term_sum_sq;
    term_min <= {8{!column_inside}} | column_min[patch_index];
    term_max <= {8{column_inside}} & column_max[patch_index];
  end

  logic [9:0]         sum_cell;
  logic [10:0]        sum_n;
  logic signed [12:0] sum_su;
  logic signed [12:0] sum_sv;
  logic [12:0]        sum_suu;
  logic [12:0]        sum_svv;
  logic signed [13:0] sum_suv;
  logic [20:0]        sum_sz;
  logic signed [22:0] sum_suz;
  logic signed [22:0] sum_svz;
  logic [30:0]        sum_szz;
  logic [7:0]         sum_zmin;
  logic [7:0]         sum_zmax;

  always_ff @(posedge clk) begin
    if (term_valid) begin
      if (term_first) begin
        sum_cell <= window_centre;
        sum_n <= 11'(term_count);
        sum_su <= term_count_u;
        sum_sv <= 13'(term_count_v);
        sum_suu <= term_count_uu;
        sum_svv <= 13'(term_count_vv);
        sum_suv <= term_count_uv;
        sum_sz <= 21'(term_sum);
        sum_suz <= term_sum_u;
        sum_svz <= 23'(term_sum_v);
        sum_szz <= 31'(term_sum_sq);
        sum_zmin <= term_min;
        sum_zmax <= term_max;
      end else begin
        sum_n <= sum_n + 11'(term_count);
        sum_su <= sum_su + term_count_u;
        sum_sv <= sum_sv + 13'(term_count_v);
        sum_suu <= sum_suu + term_count_uu;
        sum_svv <= sum_svv + 13'(term_count_vv);
        sum_suv <= sum_suv + term_count_uv;
        sum_sz <= sum_sz + 21'(term_sum);
        sum_suz <= sum_suz + term_sum_u;
        sum_svz <= sum_svz + 23'(term_sum_v);
        sum_szz <= sum_szz + 31'(term_sum_sq);
        sum_zmin <= (term_min < sum_zmin) ? term_min : sum_zmin;
        sum_zmax <= (term_max > sum_zmax) ? term_max : sum_zmax;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      patch_full <= 1'b0;
    end else if (sweep_start) begin
      patch_full <= 1'b0;
    end else begin
      patch_full <= (term_valid && term_last) || (patch_full && !patch_load);
    end
  end

  // Patch output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      patch_valid <= 1'b0;
    end else if (sweep_start) begin
      patch_valid <= 1'b0;
    end else begin
      patch_valid <= patch_full || (patch_valid && !patch_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (patch_load) begin
      patch_cell <= sum_cell;
      patch_n <= sum_n;
      patch_su <= sum_su;
      patch_sv <= sum_sv;
      patch_suu <= sum_suu;
      patch_svv <= sum_svv;
      patch_suv <= sum_suv;
      patch_sz <= sum_sz;
      patch_suz <= sum_suz;
      patch_svz <= sum_svz;
      patch_szz <= sum_szz;
      patch_zmin <= sum_zmin;
      patch_zmax <= sum_zmax;
    end
  end

endmodule
