// Planner read port and ping-pong control of the two map macros. The merge
// reads prior cells from the macro that holds the finished map and writes the
// next map into the other, and the roles swap when cell 1,023 is written. A
// planner request is tagged with the finished macro in the cycle it is taken
// and is answered from that map even if its read comes after a swap. The
// merge always wins a macro, so a planner read on the same macro waits a cycle.
module tgm_mapport (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        map_req_valid,
  input  logic [9:0]  map_req_addr,
  output logic        map_req_ready,
  output logic        map_rsp_valid,
  output logic [31:0] map_rsp_data,
  input  logic        map_rsp_ready,

  input  logic        prior_read,
  input  logic [9:0]  prior_cell,
  output logic [30:0] prior_data,
  input  logic        new_write,
  input  logic [9:0]  new_cell,
  input  logic [31:0] new_data,

  output logic        merge_done,
  output logic [15:0] map_seq,
  output logic        map_valid
);

  typedef struct packed {
    logic       known;
    logic       macro;
    logic [9:0] index;
  } map_request_t;

  logic finished;

  // Request queue
  logic               request_take;
  logic               head_blocked;
  logic               head_issue;
  logic [1:0]         request_valid;
  map_request_t [1:0] request;
  map_request_t       incoming;
  logic [1:0]         shifted_valid;
  logic [1:0]         request_valid_next;
  logic               fill_head;
  logic               fill_tail;

  assign request_take = map_req_valid & map_req_ready;

  assign incoming.known = map_valid;
  assign incoming.macro = finished;
  assign incoming.index = map_req_addr;

  assign head_blocked = request[0].known & ((request[0].macro == finished) ? prior_read : new_write);
  assign head_issue = request_valid[0] & ~head_blocked;

  assign shifted_valid = head_issue ? {1'b0, request_valid[1]} : request_valid;
  assign fill_head = request_take & ~shifted_valid[0];
  assign fill_tail = request_take & shifted_valid[0];
  assign request_valid_next = {shifted_valid[1] | fill_tail, shifted_valid[0] | request_take};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 2'b00;
      request <= '0;
    end else begin
      request_valid <= request_valid_next;
      if (fill_head) begin
        request[0] <= incoming;
      end else if (head_issue) begin
        request[0] <= request[1];
      end
      if (fill_tail) begin
        request[1] <= incoming;
      end
    end
  end

  // Outstanding requests and ready
  logic       response_pop;
  logic [2:0] outstanding;
  logic [2:0] outstanding_next;

  assign response_pop = map_rsp_valid & map_rsp_ready;
  assign outstanding_next = outstanding + {2'b00, request_take} - {2'b00, response_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 3'd0;
      map_req_ready <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      map_req_ready <= (outstanding_next != 3'd4) & ~request_valid_next[1];
    end
  end

  // Macro access
  logic [1:0]       macro_enable;
  logic [1:0]       macro_write;
  logic [1:0][8:0]  macro_address;
  logic [63:0]      macro_write_data;
  logic [63:0]      macro_write_mask;
  logic [1:0][63:0] macro_read_data;

  logic [1:0] holds_finished;
  logic [1:0] merge_owns;
  logic [1:0] planner_reads;

  assign holds_finished = {finished, ~finished};

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      merge_owns[m] = holds_finished[m] ? prior_read : new_write;
      planner_reads[m] = head_issue & request[0].known & (request[0].macro == m[0]);
      macro_enable[m] = (merge_owns[m] & (map_valid | ~holds_finished[m])) | planner_reads[m];
      macro_write[m] = new_write & ~holds_finished[m];
      if (!merge_owns[m]) begin
        macro_address[m] = request[0].index[9:1];
      end else if (holds_finished[m]) begin
        macro_address[m] = prior_cell[9:1];
      end else begin
        macro_address[m] = new_cell[9:1];
      end
    end
  end

  assign macro_write_data = {new_data, new_data};
  assign macro_write_mask = {{32{new_cell[0]}}, {32{~new_cell[0]}}};

  tgm_sram_map u_map_0 (
    .clk          (clk),
    .enable       (macro_enable[0]),
    .write_enable (macro_write[0]),
    .address      (macro_address[0]),
    .write_data   (macro_write_data),
    .write_mask   (macro_write_mask),
    .read_data    (macro_read_data[0])
  );

  tgm_sram_map u_map_1 (
    .clk          (clk),
    .enable       (macro_enable[1]),
    .write_enable (macro_write[1]),
    .address      (macro_address[1]),
    .write_data   (macro_write_data),
    .write_mask   (macro_write_mask),
    .read_data    (macro_read_data[1])
  );

  // Read data capture
  // These take the macro pins with no logic in front, because clock to data
  // is 6.6 ns of the period at the slow corner.
  logic [1:0][63:0] macro_word;

  always_ff @(posedge clk) begin
    macro_word <= macro_read_data;
  end

  // Planner read pipeline
  logic read_valid;
  logic read_known;
  logic read_macro;
  logic read_half;
  logic data_valid;
  logic data_known;
  logic data_macro;
  logic data_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_known <= 1'b0;
      read_macro <= 1'b0;
      read_half <= 1'b0;
      data_valid <= 1'b0;
      data_known <= 1'b0;
      data_macro <= 1'b0;
      data_half <= 1'b0;
    end else begin
      read_valid <= head_issue;
      read_known <= request[0].known;
      read_macro <= request[0].macro;
      read_half <= request[0].index[0];
      data_valid <= read_valid;
      data_known <= read_known;
      data_macro <= read_macro;
      data_half <= read_half;
    end
  end

  logic [63:0] response_word;
  logic [31:0] response_cell;
  logic [31:0] response_data;

  assign response_word = macro_word[data_macro];
  assign response_cell = data_half ? response_word[63:32] : response_word[31:0];
  assign response_data = data_known ? response_cell : 32'd0;

  // Response queue
  // We write every response into a store that map_rsp_ready never touches,
  // which keeps that late input off all but the output register and the read
  // pointer. Three entries are enough because the store is only used while
  // the output register is full, and four requests at most are outstanding.
  logic [2:0][31:0] response_store;
  logic [1:0]       store_write;
  logic [1:0]       store_read;
  logic [1:0]       store_count;
  logic             store_empty;
  logic [31:0]      store_head;
  logic             output_load;

  assign store_empty = (store_count == 2'd0);
  assign output_load = (~map_rsp_valid | map_rsp_ready) & (~store_empty | data_valid);

  always_comb begin
    case (store_read)
      2'd1: store_head = response_store[1];
      2'd2: store_head = response_store[2];
      default: store_head = response_store[0];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_store <= '0;
      store_write <= 2'd0;
      store_read <= 2'd0;
      store_count <= 2'd0;
      map_rsp_valid <= 1'b0;
      map_rsp_data <= 32'd0;
    end else begin
      if (data_valid) begin
        response_store[store_write] <= response_data;
        store_write <= (store_write == 2'd2) ? 2'd0 : store_write + 2'd1;
      end
      if (output_load) begin
        map_rsp_data <= store_empty ? response_data : store_head;
        store_read <= (store_read == 2'd2) ? 2'd0 : store_read + 2'd1;
      end
      store_count <= store_count + {1'b0, data_valid} - {1'b0, output_load};
      map_rsp_valid <= output_load | (map_rsp_valid & ~map_rsp_ready);
    end
  end

  // Prior read pipeline
  logic prior_known;
  logic prior_half;
  logic prior_data_known;
  logic prior_data_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prior_known <= 1'b0;
      prior_half <= 1'b0;
      prior_data_known <= 1'b0;
      prior_data_half <= 1'b0;
    end else begin
      prior_known <= prior_read & map_valid;
      prior_half <= prior_cell[0];
      prior_data_known <= prior_known;
      prior_data_half <= prior_half;
    end
  end

  // The prior's parity bit is not needed by the merge
  always_comb begin
    case ({prior_data_known, finished, prior_data_half})
      3'b100: prior_data = macro_word[0][30:0];
      3'b101: prior_data = macro_word[0][62:32];
      3'b110: prior_data = macro_word[1][30:0];
      3'b111: prior_data = macro_word[1][62:32];
      default: prior_data = 31'd0;
    endcase
  end

  // Map swap and sequence
  logic swap;

  assign swap = new_write & (new_cell == 10'd1023);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finished <= 1'b0;
      map_seq <= 16'd0;
      map_valid <= 1'b0;
      merge_done <= 1'b0;
    end else begin
      merge_done <= swap;
      if (swap) begin
        finished <= ~finished;
        map_seq <= map_seq + 16'd1;
        map_valid <= 1'b1;
      end
    end
  end

endmodule
