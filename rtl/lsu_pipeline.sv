// Slot arbitration and the control of stages S1 to S4 up to the response register.
module lsu_pipeline #(
  parameter  int SQ_ENTRIES = 12,
  localparam int INDEX_BITS = $clog2(SQ_ENTRIES)
) (
  input  logic                       clk,
  input  logic                       reset_n,

  // LINK
  input  logic                       req_valid,
  output logic                       req_ready,
  input  logic                       req_store,
  input  logic [3:0]                 req_tag,
  input  logic [31:0]                req_addr,
  input  logic [19:0]                req_next_frame,
  input  logic [4:0]                 req_size,
  input  logic                       req_signed,
  input  logic [127:0]               req_data,
  output logic                       accept_load,
  output logic                       accept_cross,

  // SLOT SOURCES
  input  logic                       init_active,
  input  logic                       init_last,
  input  logic                       sq_room_none,
  input  logic                       sq_room_single,
  input  logic                       sq_room_pair,
  input  logic [INDEX_BITS-1:0]      sq_tail_index,
  input  logic [INDEX_BITS-1:0]      sq_tail_next_index,
  input  logic [SQ_ENTRIES-1:0]      sq_older_mask,
  input  logic                       copy_request_valid,
  input  logic                       copy_request_fill,
  input  logic [5:0]                 copy_request_set,
  input  logic                       copy_request_way,
  output logic                       copy_issue,
  output logic                       copy_issue_fill,
  input  logic                       line_request_valid,
  input  logic [INDEX_BITS-1:0]      line_request_index,
  input  logic [25:0]                line_request_line,
  input  logic                       fill_free,
  output logic                       line_issue,
  input  logic                       replay_valid,
  input  logic [3:0]                 replay_index,
  output logic                       replay_issue,
  output logic [3:0]                 replay_issue_index,
  input  logic [31:0]                replay_addr,
  input  logic [19:0]                replay_next_frame,
  input  logic [4:0]                 replay_size,
  input  logic                       replay_signed,
  input  logic [SQ_ENTRIES-1:0]      replay_store_mask,
  input  logic [1:0]                 replay_missed,

  // S1
  output logic                       store_allocate,
  output logic                       store_cross,
  output logic [25:0]                store_line0,
  output logic [25:0]                store_line1,
  output logic [5:0]                 store_offset,
  output logic [15:0]                store_lane_used,
  output logic [15:0]                store_lane_half,
  output logic [1:0][7:0]            store_banks,            // per half
  output logic [3:0]                 store_tag,
  output logic [127:0]               store_data,
  output logic [1:0]                 tag_read_valid,
  output logic [1:0][5:0]            tag_read_set,
  output logic                       search_valid,
  output logic [25:0]                search_line0,
  output logic [25:0]                search_line1,
  output logic [15:0]                search_lane_used,
  output logic [15:0]                search_lane_half,
  output logic [15:0][1:0]           search_lane_chunk,
  output logic [SQ_ENTRIES-1:0]      search_mask,

  // S2 LOOKUP
  output logic [1:0]                 lookup_valid,
  output logic [1:0][5:0]            lookup_set,
  output logic [1:0][19:0]           lookup_tag,
  output logic [1:0][25:0]           lookup_line,
  output logic                       lookup_load,
  input  logic [1:0]                 hit,
  input  logic [1:0]                 hit_way,
  input  logic [1:0]                 hit_dirty,
  input  logic [1:0][19:0]           copy_tag,           // both ways of the first half
  input  logic [1:0]                 victim_ok,
  input  logic [1:0]                 in_fill,
  input  logic [1:0]                 in_fill_index,
  input  logic [1:0]                 grant,
  input  logic [1:0]                 grant_index,
  output logic [1:0]                 allocate_request,
  input  logic                       overlap,
  input  logic                       forward_disable,
  input  logic                       cross_forward_disable,
  input  logic                       protect_valid,

  // S2 OUTCOME
  output logic                       park,
  output logic [3:0]                 park_index,
  output logic [1:0]                 park_missed,
  output logic [1:0]                 park_wait_fill,
  output logic                       park_wait_resource,
  output logic                       park_wait_drain,
  output logic [1:0]                 record_valid,
  output logic                       record_line_op,
  output logic [1:0][INDEX_BITS-1:0] record_index,
  output logic [1:0]                 record_hit,
  output logic [1:0]                 record_way,
  output logic [1:0]                 record_dirty,
  output logic                       line_result_valid,
  output logic                       line_result_blocked,
  output logic                       copy_done,
  output logic                       copy_done_fill,
  output logic [25:0]                copy_line,
  output logic [7:0]                 bank_read_enable,
  output logic [7:0][6:0]            bank_read_address,

  // MERGE CONTROL
  output logic                       merge_s2_enable,
  output logic [15:0][1:0]           merge_lane_chunk,
  output logic [3:0]                 merge_offset,
  output logic [4:0]                 merge_size,
  output logic                       merge_signed,
  output logic                       merge_s3_enable,
  output logic                       merge_s4_enable,
  output logic                       copy_capture,

  // COMPLETION
  input  logic                       fill_done,
  input  logic                       protect_change,
  input  logic                       reserve_valid,
  input  logic [3:0]                 reserve_index,
  output logic                       resource_event,
  output logic                       complete,
  output logic [3:0]                 complete_index,
  output logic                       resp_valid,
  output logic [3:0]                 resp_tag,
  output logic [1:0]                 resp_status0,
  output logic [1:0]                 resp_status1
);

  // OPERATIONS
  localparam logic [1:0] OP_LOAD = 2'd0;
  localparam logic [1:0] OP_STORE = 2'd1;
  localparam logic [1:0] OP_LINE = 2'd2;           // line request of the store-queue head
  localparam logic [1:0] OP_COPY = 2'd3;           // dirty victim copy into the eviction buffer

  // SLOT OWNERS
  localparam logic [1:0] SLOT_LINK = 2'd0;
  localparam logic [1:0] SLOT_COPY = 2'd1;
  localparam logic [1:0] SLOT_LINE = 2'd2;
  localparam logic [1:0] SLOT_REPLAY = 2'd3;

  // RESPONSE STATUS
  localparam logic [1:0] STATUS_UNUSED = 2'b00;
  localparam logic [1:0] STATUS_HIT = 2'b01;
  localparam logic [1:0] STATUS_MISS = 2'b10;
  localparam logic [1:0] STATUS_REPLAY = 2'b11;

  // S0 SLOT
  logic [1:0]            slot;
  logic                  slot_fill;
  logic [5:0]            slot_set;
  logic                  slot_way;
  logic [INDEX_BITS-1:0] slot_sq_index;
  logic [25:0]           slot_line;
  logic [3:0]            slot_load;
  logic                  accept;
  logic                  accept_store;
  logic                  sq_room_next;
  logic                  line_go;
  logic [1:0]            slot_next;
  logic                  ready_next;

  assign copy_issue = slot == SLOT_COPY;
  assign copy_issue_fill = slot_fill;
  assign line_issue = slot == SLOT_LINE;
  assign replay_issue = slot == SLOT_REPLAY;
  assign replay_issue_index = slot_load;

  assign accept = req_valid & req_ready;
  assign accept_load = accept & ~req_store;
  assign accept_store = accept & req_store;

  // The slot owner for the next cycle is chosen now, so req_ready comes from a flop.
  assign line_go = line_request_valid & ~line_issue & fill_free;

  always_comb begin
    if (copy_request_valid)
      slot_next = SLOT_COPY;
    else if (line_go)
      slot_next = SLOT_LINE;
    else if (replay_valid)
      slot_next = SLOT_REPLAY;
    else
      slot_next = SLOT_LINK;
  end

  // The store queue has the room after each possible link store ready, and the size of the
  // store accepted now picks one.
  assign accept_cross = ({1'b0, req_addr[5:0]} + {2'b0, req_size}) > 7'd64;

  always_comb begin
    if (!accept_store)
      sq_room_next = sq_room_none;
    else if (accept_cross)
      sq_room_next = sq_room_pair;
    else
      sq_room_next = sq_room_single;
  end

  assign ready_next = (~init_active | init_last) & (slot_next == SLOT_LINK) & sq_room_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot <= SLOT_LINK;
      req_ready <= 1'b0;
    end else begin
      slot <= slot_next;
      req_ready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    slot_fill <= copy_request_fill;
    slot_set <= copy_request_set;
    slot_way <= copy_request_way;
    slot_sq_index <= line_request_index;
    slot_line <= line_request_line;
    slot_load <= replay_index;
  end

  // S1 REGISTER
  logic                              s1_valid;
  logic [1:0]                        s1_kind;
  logic [31:0]                       s1_addr;
  logic [19:0]                       s1_next_frame;
  logic [4:0]                        s1_size;
  logic                              s1_signed;
  logic [3:0]                        s1_tag;
  logic [INDEX_BITS-1:0]             s1_sq_index;            // line request only
  logic                              s1_store;               // store from the link
  logic                              s1_store_cross;
  logic [127:0]                      s1_store_data;
  logic [SQ_ENTRIES-1:0]             s1_mask;
  logic [1:0]                        s1_missed;
  logic                              s1_replayed;
  logic                              s1_fill;
  logic                              s1_way;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
      s1_store <= 1'b0;
    end else begin
      s1_valid <= (slot != SLOT_LINK) | accept;
      s1_store <= accept_store;
    end
  end

  always_ff @(posedge clk) begin
    s1_fill <= slot_fill;
    s1_way <= slot_way;
    s1_sq_index <= slot_sq_index;
    s1_signed <= req_signed;
    s1_next_frame <= req_next_frame;
    s1_mask <= sq_older_mask;
    s1_missed <= '0;
    s1_replayed <= 1'b0;
    case (slot)
      SLOT_COPY: begin
        s1_kind <= OP_COPY;
        s1_addr <= {20'd0, slot_set, 6'd0};
        s1_size <= 5'd1;
      end
      SLOT_LINE: begin
        s1_kind <= OP_LINE;
        s1_addr <= {slot_line, 6'd0};
        s1_size <= 5'd1;
      end
      SLOT_REPLAY: begin
        s1_kind <= OP_LOAD;
        s1_addr <= replay_addr;
        s1_next_frame <= replay_next_frame;
        s1_size <= replay_size;
        s1_signed <= replay_signed;
        s1_tag <= slot_load;
        s1_mask <= replay_store_mask;
        s1_missed <= replay_missed;
        s1_replayed <= 1'b1;
      end
      default: begin
        s1_kind <= req_store ? OP_STORE : OP_LOAD;
        s1_addr <= req_addr;
        s1_size <= req_size;
        s1_tag <= req_tag;
      end
    endcase
  end

  // The store queue takes a store straight from these registers, so its allocation and
  // line crossing have their own flops.
  always_ff @(posedge clk) begin
    s1_store_cross <= accept_cross;
    if (accept_store)
      s1_store_data <= req_data;
  end

  // S1 DECODE
  logic [6:0]        s1_end;
  logic              s1_cross;
  logic              s1_load;
  logic [25:0]       s1_line0;
  logic [25:0]       s1_line1;
  logic [15:0]       lane_valid;
  logic [15:0]       lane_used;
  logic [15:0]       lane_half;
  logic [15:0][1:0]  lane_chunk;
  logic [7:0]        bank_valid;
  logic [7:0]        bank_used;
  logic [7:0]        bank_half;

  assign s1_end = {1'b0, s1_addr[5:0]} + {2'b0, s1_size};
  assign s1_cross = (s1_kind == OP_LOAD || s1_kind == OP_STORE) && s1_end > 7'd64;
  assign s1_load = s1_kind == OP_LOAD;
  assign s1_line0 = s1_addr[31:6];
  assign s1_line1 = (s1_addr[11:6] == 6'h3F) ? {s1_next_frame, 6'd0} : {s1_addr[31:12], s1_addr[11:6] + 6'd1};

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      logic [3:0] byte_index;
      byte_index = 4'(l) - s1_addr[3:0];
      lane_valid[l] = {1'b0, byte_index} < s1_size;
      lane_used[l] = s1_load & lane_valid[l];
      {lane_half[l], lane_chunk[l]} = 3'(({1'b0, s1_addr[5:0]} + {3'b0, byte_index}) >> 4);
    end
    for (int b = 0; b < 8; b++) begin
      bank_valid[b] = 1'b0;
      bank_half[b] = 1'b0;
      for (int l = 0; l < 16; l++) begin
        if ((l / 8) == (b % 2) && lane_chunk[l] == 2'(b / 2)) begin
          bank_valid[b] = bank_valid[b] | lane_valid[l];
          bank_half[b] = bank_half[b] | (lane_valid[l] & lane_half[l]);
        end
      end
    end
  end

  assign bank_used = {8{s1_load}} & bank_valid;

  // The store queue allocates a store's entries in this cycle.
  assign store_allocate = s1_store;
  assign store_cross = s1_store_cross;
  assign store_line0 = s1_line0;
  assign store_line1 = s1_line1;
  assign store_offset = s1_addr[5:0];
  assign store_lane_used = lane_valid;
  assign store_lane_half = lane_half;
  assign store_banks = {bank_half, bank_valid & ~bank_half};
  assign store_tag = s1_tag;
  assign store_data = s1_store_data;

  assign tag_read_valid = {s1_valid & s1_cross, s1_valid};
  assign tag_read_set = {s1_line1[5:0], s1_line0[5:0]};

  assign search_valid = s1_valid & s1_load;
  assign search_line0 = s1_line0;
  assign search_line1 = s1_line1;
  assign search_lane_used = lane_used;
  assign search_lane_half = lane_half;
  assign search_lane_chunk = lane_chunk;
  assign search_mask = s1_mask;

  // S2 REGISTER
  logic                              s2_valid;
  logic [1:0]                        s2_kind;
  logic [3:0]                        s2_tag;
  logic [25:0]                       s2_line0;
  logic [25:0]                       s2_line1;
  logic                              s2_cross;
  logic [15:0][1:0]                  s2_lane_chunk;
  logic [3:0]                        s2_offset;
  logic [4:0]                        s2_size;
  logic                              s2_signed;
  logic [1:0][INDEX_BITS-1:0]        s2_sq_index;
  logic [1:0]                        s2_missed;
  logic                              s2_replayed;
  logic                              s2_fill;
  logic                              s2_way;
  logic [7:0]                        s2_bank_used;
  logic [7:0]                        s2_bank_half;

  always_ff @(posedge clk) begin
    if (!reset_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_kind <= s1_kind;
      s2_tag <= s1_tag;
      s2_line0 <= s1_line0;
      s2_line1 <= s1_line1;
      s2_cross <= s1_cross;
      s2_lane_chunk <= lane_chunk;
      s2_offset <= s1_addr[3:0];
      s2_size <= s1_size;
      s2_signed <= s1_signed;
      s2_sq_index <= (s1_kind == OP_STORE) ? {sq_tail_next_index, sq_tail_index} : {s1_sq_index, s1_sq_index};
      s2_missed <= s1_missed;
      s2_replayed <= s1_replayed;
      s2_fill <= s1_fill;
      s2_way <= s1_way;
      s2_bank_used <= (s1_kind == OP_COPY) ? 8'hFF : bank_used;
      s2_bank_half <= (s1_kind == OP_COPY) ? 8'h00 : bank_half;
    end
  end

  // S2 LOOKUP
  logic [1:0] half_used;
  logic [1:0] miss;
  logic       s2_load;
  logic       s2_copy;
  logic       s2_store_like;
  logic       forward_blocked;
  logic       pass;
  logic       reserved;

  assign half_used = {s2_valid & s2_cross, s2_valid};
  assign s2_load = s2_valid & (s2_kind == OP_LOAD);
  assign s2_copy = s2_valid & (s2_kind == OP_COPY);
  assign s2_store_like = s2_valid & ((s2_kind == OP_STORE) | (s2_kind == OP_LINE));

  assign lookup_valid = half_used;
  assign lookup_set = {s2_line1[5:0], s2_line0[5:0]};
  assign lookup_tag = {s2_line1[25:6], s2_line0[25:6]};
  assign lookup_line = {s2_line1, s2_line0};
  assign lookup_load = s2_load;

  assign miss = half_used & ~hit;
  // While the oldest load waits for a drain its lines are unprotected, so no other load allocates.
  // A younger load could otherwise keep evicting the lines of the store that has to drain.
  assign reserved = (reserve_valid & ~(s2_load & (s2_tag == reserve_index))) | (s2_load & ~protect_valid);
  assign allocate_request = {2{~s2_copy & ~reserved}} & miss & ~in_fill & victim_ok;

  assign forward_blocked = (forward_disable | (cross_forward_disable & s2_cross)) & overlap;
  assign pass = s2_load & ~(|miss) & ~forward_blocked;

  // FAILED LOAD PASS
  // A missed half waits on the fill buffer that holds its line, or for a resource event when
  // it could not get one.
  always_comb begin
    park = s2_load & ~pass;
    park_index = s2_tag;
    park_missed = miss;
    park_wait_fill = '0;
    park_wait_resource = 1'b0;
    park_wait_drain = forward_blocked;
    for (int h = 0; h < 2; h++) begin
      if (miss[h]) begin
        if (in_fill[h])
          park_wait_fill[in_fill_index[h]] = 1'b1;
        else if (grant[h])
          park_wait_fill[grant_index[h]] = 1'b1;
        else
          park_wait_resource = 1'b1;
      end
    end
  end

  // STORE RECORDS
  assign record_valid = {s2_store_like & s2_cross, s2_store_like};
  assign record_line_op = s2_kind == OP_LINE;
  assign record_index = s2_sq_index;
  assign record_hit = hit;
  assign record_way = hit_way;
  assign record_dirty = hit_dirty;

  assign line_result_valid = s2_valid & (s2_kind == OP_LINE);
  assign line_result_blocked = miss[0] & ~in_fill[0] & ~grant[0];

  // VICTIM COPY
  assign copy_done = s2_copy;
  assign copy_done_fill = s2_fill;
  assign copy_line = {copy_tag[s2_way], s2_line0[5:0]};

  // BANK READ
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic half;
      half = s2_bank_half[b];
      bank_read_enable[b] = s2_copy | (s2_load & s2_bank_used[b]);
      bank_read_address[b] = {half ? s2_line1[5:0] : s2_line0[5:0], s2_copy ? s2_way : hit_way[half]};
    end
  end

  // STATUS
  logic [1:0][1:0] status;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      if (!half_used[h])
        status[h] = STATUS_UNUSED;
      else if (s2_missed[h])
        status[h] = STATUS_MISS;
      else if (s2_replayed)
        status[h] = STATUS_REPLAY;
      else
        status[h] = STATUS_HIT;
    end
  end

  // S3 fields follow every load, because S3 and S4 use them only behind a pass.
  assign merge_s2_enable = s2_load;
  assign merge_lane_chunk = s2_lane_chunk;
  assign merge_offset = s2_offset;
  assign merge_size = s2_size;
  assign merge_signed = s2_signed;

  // S3 AND S4 REGISTERS
  logic            s3_valid;
  logic            s3_copy;
  logic [3:0]      s3_tag;
  logic [1:0][1:0] s3_status;
  logic            s4_valid;
  logic [3:0]      s4_tag;
  logic [1:0][1:0] s4_status;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s3_valid <= 1'b0;
      s3_copy <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s3_valid <= pass;
      s3_copy <= s2_copy;
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_load) begin
      s3_tag <= s2_tag;
      s3_status <= status;
    end
    if (s3_valid) begin
      s4_tag <= s3_tag;
      s4_status <= s3_status;
    end
  end

  assign merge_s3_enable = s3_valid;
  assign merge_s4_enable = s4_valid;
  assign copy_capture = s3_copy;

  // COMPLETION AND RESPONSE
  assign complete = s4_valid;
  assign complete_index = s4_tag;
  assign resource_event = fill_done | s4_valid | protect_change;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      resp_valid <= 1'b0;
      resp_tag <= '0;
      resp_status0 <= STATUS_UNUSED;
      resp_status1 <= STATUS_UNUSED;
    end else begin
      resp_valid <= s4_valid;
      if (s4_valid) begin
        resp_tag <= s4_tag;
        resp_status0 <= s4_status[0];
        resp_status1 <= s4_status[1];
      end
    end
  end

endmodule
