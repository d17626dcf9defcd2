// Testbench types, scenario files and the map arithmetic of the block specification
package tgm_tb_pkg;

  localparam int GRID = 32;
  localparam int CELLS = 1024;

  // Register addresses
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_INFO         = 12'h004;
  localparam logic [11:0] REG_IRQ_ENABLE   = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS   = 12'h00C;
  localparam logic [11:0] REG_TILT_LIMIT   = 12'h010;
  localparam logic [11:0] REG_ROUGH_LIMIT  = 12'h014;
  localparam logic [11:0] REG_STEP_LIMIT   = 12'h018;
  localparam logic [11:0] REG_MIN_POINTS   = 12'h01C;
  localparam logic [11:0] REG_DECAY        = 12'h020;
  localparam logic [11:0] REG_MOTION       = 12'h024;
  localparam logic [11:0] REG_STATUS       = 12'h030;
  localparam logic [11:0] REG_FRAME_POINTS = 12'h034;

  localparam logic [31:0] ID_VALUE = 32'h5447_4D01;

  typedef struct packed {
    logic signed [15:0] x;
    logic signed [15:0] y;
    logic signed [15:0] z;
    logic               last;
    logic [15:0]        gap;
  } point_t;

  typedef logic signed [127:0] wide_t;

  function automatic point_t make_point(int x, int y, int z, bit last = 0, int gap = 0);
    point_t p;
    p.x = 16'(x);
    p.y = 16'(y);
    p.z = 16'(z);
    p.last = last;
    p.gap = 16'(gap);
    return p;
  endfunction

  function automatic int saturate8(int value);
    if (value > 127) return 127;
    if (value < -128) return -128;
    return value;
  endfunction

  function automatic int signed8(logic [7:0] value);
    return int'($signed(value));
  endfunction

  // Configuration as the core uses it for one map
  class settings;
    int unsigned tilt_limit = 32'h0800;
    int unsigned rough_limit = 32'h0400;
    int unsigned step_limit = 5;
    int unsigned min_points = 3;
    int unsigned decay = 1;
    int dx = 0;
    int dy = 0;

    function settings copy();
      settings other = new();
      other.tilt_limit = tilt_limit;
      other.rough_limit = rough_limit;
      other.step_limit = step_limit;
      other.min_points = min_points;
      other.decay = decay;
      other.dx = dx;
      other.dy = dy;
      return other;
    endfunction

    // Register write as the interface description defines it
    function void write(logic [11:0] addr, logic [31:0] data);
      case ({addr[11:2], 2'b00})
        REG_TILT_LIMIT: tilt_limit = data[15:0];
        REG_ROUGH_LIMIT: rough_limit = data[15:0];
        REG_STEP_LIMIT: step_limit = data[7:0];
        REG_MIN_POINTS: min_points = data[7:0];
        REG_DECAY: decay = data[3:0];
        REG_MOTION: begin
          dx = saturate8(dx + signed8(data[7:0]));
          dy = saturate8(dy + signed8(data[15:8]));
        end
        default: ;
      endcase
    endfunction

    function void restore_defaults();
      tilt_limit = 32'h0800;
      rough_limit = 32'h0400;
      step_limit = 5;
      min_points = 3;
      decay = 1;
    endfunction

    function string image();
      return $sformatf("tilt %0d rough %0d step %0d points %0d decay %0d motion (%0d, %0d)",
                       tilt_limit, rough_limit, step_limit, min_points, decay, dx, dy);
    endfunction
  endclass

  class map_image;
    logic [31:0] cells [CELLS];
    string name;
    bit reads_prior = 1;

    function new(string label = "");
      name = label;
      foreach (cells[i]) cells[i] = 32'd0;
    endfunction
  endclass

  // Cell moments of one frame and the sweep, solver and merge that follow
  class map_reference;
    int count [CELLS];
    longint sum [CELLS];
    longint sumsq [CELLS];
    int low [CELLS];
    int high [CELLS];
    int points;
    int dropped;

    function new();
      clear();
    endfunction

    function void clear();
      foreach (count[i]) begin
        count[i] = 0;
        sum[i] = 0;
        sumsq[i] = 0;
        low[i] = 255;
        high[i] = 0;
      end
      points = 0;
      dropped = 0;
    endfunction

    static function bit in_grid(point_t p);
      int x = int'(p.x);
      int y = int'(p.y);
      return x >= -3200 && x <= 3199 && y >= -3200 && y <= 3199;
    endfunction

    static function int cell_of(point_t p);
      int column = (int'(p.x) + 3200) / 200;
      int row = (int'(p.y) + 3200) / 200;
      return row * GRID + column;
    endfunction

    static function int height_of(point_t p);
      int v = int'(p.z) + 5120;
      if (v < 0) return 0;
      v = v / 10;
      return v > 1023 ? 1023 : v;
    endfunction

    function void add(point_t p);
      int i;
      int h;
      if (points < 32'hFFFF) points++;
      if (!in_grid(p)) begin
        if (dropped < 32'hFFFF) dropped++;
        return;
      end
      i = cell_of(p);
      h = height_of(p);
      if (count[i] < 63) begin
        count[i]++;
        sum[i] += h;
        sumsq[i] += h * h;
      end
      if ((h >> 2) < low[i]) low[i] = h >> 2;
      if ((h >> 2) > high[i]) high[i] = h >> 2;
    endfunction

    static function int bitlength(wide_t v);
      for (int i = 127; i >= 0; i--) if (v[i]) return i + 1;
      return 0;
    endfunction

    static function wide_t shift(wide_t v, int t);
      return t >= 0 ? (v >>> t) : (v <<< -t);
    endfunction

    static function wide_t saturate(wide_t v, int bits);
      wide_t top = (wide_t'(1) <<< (bits - 1)) - 1;
      wide_t bottom = -(wide_t'(1) <<< (bits - 1));
      if (v > top) return top;
      if (v < bottom) return bottom;
      return v;
    endfunction

    // Solver steps 1 to 18 for the patch around (row, column)
    function void fit_patch(int row, int column, output bit plane, output longint n_out,
                        output longint unsigned tilt, output longint unsigned rough, output int step);
      wide_t n = 0, su = 0, sv = 0, suu = 0, svv = 0, suv = 0, sz = 0, suz = 0, svz = 0, szz = 0;
      wide_t a, b, c, p, q, r, d, m, reciprocal, pn, qn, slope_b, slope_c, value, e, nn, m2, r2;
      wide_t word_max = (wide_t'(1) <<< 32) - 1;
      int zmin = 255;
      int zmax = 0;
      int t;
      int t2;

      for (int v = -2; v <= 2; v++) begin
        for (int u = -2; u <= 2; u++) begin
          int r_cell = row + v;
          int c_cell = column + u;
          int i;
          wide_t k;
          wide_t s;
          if (r_cell < 0 || r_cell >= GRID || c_cell < 0 || c_cell >= GRID) continue;
          i = r_cell * GRID + c_cell;
          k = wide_t'(count[i]);
          s = wide_t'(sum[i]);
          n += k;
          su += u * k;
          sv += v * k;
          suu += u * u * k;
          svv += v * v * k;
          suv += u * v * k;
          sz += s;
          suz += u * s;
          svz += v * s;
          szz += wide_t'(sumsq[i]);
          if (low[i] < zmin) zmin = low[i];
          if (high[i] > zmax) zmax = high[i];
        end
      end

      n_out = longint'(n);
      step = zmax >= zmin ? zmax - zmin : 0;
      a = n * suu - su * su;
      b = n * svv - sv * sv;
      c = n * suv - su * sv;
      p = n * suz - su * sz;
      q = n * svz - sv * sz;
      r = (n * szz - sz * sz) >>> 8;
      d = a * b - c * c;
      plane = d != 0;
      tilt = 0;
      rough = 0;
      if (!plane) return;

      t = bitlength(d) - 16;
      m = shift(d, t);
      reciprocal = (wide_t'(1) <<< 31) / m;
      pn = saturate(shift(p * b - q * c, t), 34);
      qn = saturate(shift(q * a - p * c, t), 34);
      slope_b = saturate((pn * reciprocal) >>> 23, 21);
      slope_c = saturate((qn * reciprocal) >>> 23, 21);
      value = (slope_b * slope_b + slope_c * slope_c) >>> 12;
      tilt = longint'(value > word_max ? word_max : value);

      e = r - ((slope_b * p + slope_c * q) >>> 16);
      if (e < 0) e = 0;
      nn = n * n;
      t2 = bitlength(nn) - 16;
      m2 = shift(nn, t2);
      r2 = (wide_t'(1) <<< 31) / m2;
      value = (e * r2) >>> (19 + t2);
      rough = longint'(value > word_max ? word_max : value);
    endfunction

    // New map from the grid, the prior map (null when none) and one map's settings
    function map_image build(map_image prior, settings applied, bit parity);
      map_image result = new("reference");

      // Without a finished map, or moved by 32 cells or more, the merge reads no prior
      result.reads_prior = prior != null && applied.dx > -GRID && applied.dx < GRID && applied.dy > -GRID && applied.dy < GRID;

      for (int row = 0; row < GRID; row++) begin
        for (int column = 0; column < GRID; column++) begin
          bit plane;
          longint n;
          longint unsigned tilt;
          longint unsigned rough;
          int step;
          int tilt_code, rough_code, step_code;
          bit observed, hazard;
          int fresh;
          logic [31:0] old;
          int prior_row = row + applied.dy;
          int prior_column = column + applied.dx;
          int prior_confidence;
          int goodness, confidence;

          fit_patch(row, column, plane, n, tilt, rough, step);
          tilt_code = (tilt >> 5) > 127 ? 127 : int'(tilt >> 5);
          rough_code = (rough >> 4) > 127 ? 127 : int'(rough >> 4);
          step_code = step > 63 ? 63 : step;
          observed = plane && n >= longint'(applied.min_points);
          hazard = observed && (tilt > applied.tilt_limit || rough > applied.rough_limit || step > applied.step_limit);
          fresh = hazard ? 0 : 127 - ((tilt_code + rough_code + 2 * step_code) >> 2);

          old = 32'd0;
          if (prior != null && prior_row >= 0 && prior_row < GRID && prior_column >= 0 && prior_column < GRID)
            old = prior.cells[prior_row * GRID + prior_column];
          prior_confidence = int'(old[23:20]) - int'(applied.decay);
          if (prior_confidence < 0) prior_confidence = 0;

          if (observed) begin
            goodness = (hazard || prior_confidence == 0) ? fresh : (fresh + int'(old[30:24]) + 1) >> 1;
            confidence = prior_confidence + 2 > 15 ? 15 : prior_confidence + 2;
            result.cells[row * GRID + column] = {parity, 7'(goodness), 4'(confidence), 6'(step_code), 7'(tilt_code), 7'(rough_code)};
          end else if (prior_confidence == 0) begin
            result.cells[row * GRID + column] = {parity, 31'd0};
          end else begin
            result.cells[row * GRID + column] = {parity, old[30:24], 4'(prior_confidence), old[19:0]};
          end
        end
      end
      return result;
    endfunction
  endclass

  // One scenario file of the reference model's generator
  class scenario;
    string name;
    point_t points [$];
    int frame_first [$];
    int frame_size [$];
    bit frame_back_to_back [$];
    int write_frame [$];
    logic [11:0] write_addr [$];
    logic [31:0] write_data [$];
    map_image expected [$];
    int expected_seq [$];
    int expected_points [$];
    int expected_dropped [$];

    function int frames();
      return frame_first.size();
    endfunction

    function void grow(int frame);
      while (expected.size() <= frame) begin
        expected.push_back(null);
        expected_seq.push_back(-1);
        expected_points.push_back(-1);
        expected_dropped.push_back(-1);
      end
    endfunction

    // Returns an empty string when the file reads cleanly, else the reason
    function string load(string path);
      int fd;
      string line;
      string tag;
      int a, b, c, d;
      int gap = 0;
      int cells_left = 0;
      int map_frame = 0;
      int line_number = 0;
      bit after_frame_line = 0;

      name = path;
      fd = $fopen(path, "r");
      if (fd == 0) return $sformatf("cannot open %s", path);
      while ($fgets(line, fd) > 0) begin
        line_number++;
        if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
        if (cells_left > 0) begin
          logic [31:0] value;
          if ($sscanf(line, "%d %h", a, value) != 2 || a < 0 || a >= CELLS) begin
            $fclose(fd);
            return $sformatf("%s:%0d: bad map line", path, line_number);
          end
          expected[map_frame].cells[a] = value;
          cells_left--;
          continue;
        end
        void'($sscanf(line, "%s", tag));
        case (tag)
          "C": begin
            logic [31:0] addr, data;
            if ($sscanf(line, "%s %h %h", tag, addr, data) != 3) begin
              $fclose(fd);
              return $sformatf("%s:%0d: bad C record", path, line_number);
            end
            write_frame.push_back(frame_first.size());
            write_addr.push_back(addr[11:0]);
            write_data.push_back(data);
          end
          "F": begin
            frame_first.push_back(points.size());
            frame_size.push_back(0);
            frame_back_to_back.push_back(0);
            after_frame_line = 1;
            gap = 0;
            continue;
          end
          "G": begin
            void'($sscanf(line, "%s %d", tag, a));
            if (after_frame_line && a == 0) frame_back_to_back[frame_back_to_back.size() - 1] = 1;
            else gap = a;
          end
          "P": begin
            if ($sscanf(line, "%s %d %d %d %d", tag, a, b, c, d) != 5 || frame_first.size() == 0) begin
              $fclose(fd);
              return $sformatf("%s:%0d: bad P record", path, line_number);
            end
            points.push_back(make_point(a, b, c, d != 0, gap));
            frame_size[frame_size.size() - 1]++;
            gap = 0;
          end
          "X": begin
            if ($sscanf(line, "%s %d %d", tag, a, b) != 3) begin
              $fclose(fd);
              return $sformatf("%s:%0d: bad X record", path, line_number);
            end
            grow(a);
            expected[a] = new($sformatf("%s frame %0d", path, a));
            expected_seq[a] = b;
            map_frame = a;
            cells_left = CELLS;
          end
          "T": begin
            if ($sscanf(line, "%s %d %d %d", tag, a, b, c) != 4) begin
              $fclose(fd);
              return $sformatf("%s:%0d: bad T record", path, line_number);
            end
            grow(a);
            expected_points[a] = b;
            expected_dropped[a] = c;
          end
          default: begin
            $fclose(fd);
            return $sformatf("%s:%0d: unknown record '%s'", path, line_number, tag);
          end
        endcase
        after_frame_line = 0;
      end
      $fclose(fd);
      if (cells_left > 0) return $sformatf("%s: map of frame %0d is short", path, map_frame);
      if (frame_first.size() == 0) return $sformatf("%s: no frames", path);
      grow(frame_first.size() - 1);
      for (int f = 0; f < frame_first.size(); f++) begin
        if (expected[f] == null || expected_points[f] < 0) return $sformatf("%s: frame %0d has no X or T record", path, f);
        if (frame_size[f] == 0 || !points[frame_first[f] + frame_size[f] - 1].last)
          return $sformatf("%s: frame %0d does not end with a last point", path, f);
      end
      return "";
    endfunction
  endclass

endpackage
