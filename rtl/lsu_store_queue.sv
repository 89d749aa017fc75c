// Store queue with commit, in-order drain and the byte-lane forwarding search.
module lsu_store_queue #(
  parameter  int SQ_ENTRIES = 12,
  localparam int INDEX_BITS = $clog2(SQ_ENTRIES)
) (
  input  logic                            clk,
  input  logic                            reset_n,

  // ALLOCATION
  input  logic                            allocate,
  input  logic [31:0]                     allocate_addr,
  input  logic [19:0]                     allocate_next_frame,
  input  logic [4:0]                      allocate_size,
  input  logic [3:0]                      allocate_tag,
  input  logic [127:0]                    allocate_data,
  input  logic [15:0]                     load_valid,
  input  logic [15:0]                     load_complete,
  output logic [INDEX_BITS-1:0]           tail_index,
  output logic [INDEX_BITS-1:0]           tail_next_index,
  output logic [SQ_ENTRIES-1:0]           older_mask,
  output logic                            room_next,

  // COMMIT
  input  logic                            commit_valid,
  input  logic [3:0]                      commit_tag,

  // FORWARDING SEARCH
  input  logic                            search_valid,         // S1
  input  logic [25:0]                     search_line0,
  input  logic [25:0]                     search_line1,
  input  logic [15:0]                     search_lane_used,
  input  logic [15:0]                     search_lane_half,
  input  logic [15:0][1:0]                search_lane_chunk,
  input  logic [SQ_ENTRIES-1:0]           search_mask,
  output logic                            overlap,              // S2
  output logic [15:0]                     forward_valid,        // S3
  output logic [127:0]                    forward_data,         // S3

  // LOOKUP RECORDS
  input  logic [1:0]                      record_valid,
  input  logic                            record_line_op,
  input  logic [1:0][INDEX_BITS-1:0]      record_index,
  input  logic [1:0]                      record_hit,
  input  logic [1:0]                      record_way,
  input  logic [1:0]                      record_dirty,
  input  logic [1:0]                      claim_fresh,
  input  logic [1:0][5:0]                 claim_set,
  input  logic [1:0]                      claim_way,
  input  logic                            fill_done,
  input  logic [25:0]                     fill_done_line,
  input  logic                            fill_done_way,

  // HEAD LINE REQUEST
  output logic                            line_request_valid,
  output logic [INDEX_BITS-1:0]           line_request_index,
  output logic [25:0]                     line_request_line,
  input  logic                            line_issue,
  input  logic                            line_result_valid,
  input  logic                            line_result_blocked,
  input  logic                            resource_event,

  // DRAIN
  input  logic [1:0]                      tag_port_busy,
  output logic [SQ_ENTRIES-1:0]           drain_vector,
  output logic                            drain_event,
  output logic [1:0]                      drain_line_valid,     // per tag macro
  output logic [1:0][5:0]                 drain_line_set,
  output logic [1:0]                      drain_line_way,
  output logic [1:0]                      dirty_write,
  output logic [7:0]                      bank_write,
  output logic [7:0][6:0]                 bank_address,
  output logic [7:0][63:0]                bank_data,
  output logic [7:0][63:0]                bank_mask
);

  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(SQ_ENTRIES - 1);

  // ENTRY STATE
  logic [SQ_ENTRIES-1:0]  valid;
  logic [SQ_ENTRIES-1:0]  committed;
  logic [SQ_ENTRIES-1:0]  pair;                    // first entry of a line-crossing store
  logic [SQ_ENTRIES-1:0]  looked_up;
  logic [SQ_ENTRIES-1:0]  hit;
  logic [SQ_ENTRIES-1:0]  way;
  logic [SQ_ENTRIES-1:0]  dirty;
  logic [15:0]            load_mask [SQ_ENTRIES];
  logic [25:0]            line [SQ_ENTRIES];
  logic [5:0]             offset [SQ_ENTRIES];
  logic [15:0]            enable [SQ_ENTRIES];
  logic [127:0]           data [SQ_ENTRIES];
  logic [3:0]             tag [SQ_ENTRIES];

  logic [INDEX_BITS-1:0]  head;
  logic [INDEX_BITS-1:0]  tail;
  logic [INDEX_BITS:0]    count;
  logic                   line_in_flight;
  logic                   line_blocked;

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    next_index = (index == LAST_INDEX) ? '0 : index + INDEX_BITS'(1);
  endfunction

  // A byte in lane l sits in 16-byte chunk start[5:4] of the line, or in the next chunk
  // when the lane lies below the start lane.
  function automatic logic [1:0] lane_chunk(input logic [5:0] start, input logic [3:0] lane);
    lane_chunk = start[5:4] + {1'b0, (lane < start[3:0])};
  endfunction

  // Highest set bit, one-hot
  function automatic logic [SQ_ENTRIES-1:0] highest(input logic [SQ_ENTRIES-1:0] vector);
    logic above;
    above = 1'b0;
    for (int e = SQ_ENTRIES - 1; e >= 0; e--) begin
      highest[e] = vector[e] & ~above;
      above = above | vector[e];
    end
  endfunction

  // ALLOCATION DECODE
  logic                   allocate_cross;
  logic [6:0]             allocate_end;
  logic [25:0]            allocate_line0;
  logic [25:0]            allocate_line1;
  logic [15:0]            allocate_enable0;
  logic [15:0]            allocate_enable1;
  logic [127:0]           allocate_lanes;

  assign allocate_end = {1'b0, allocate_addr[5:0]} + {2'b0, allocate_size};
  assign allocate_cross = allocate_end > 7'd64;
  assign allocate_line0 = allocate_addr[31:6];
  assign allocate_line1 = (allocate_addr[11:6] == 6'h3F) ? {allocate_next_frame, 6'd0}
                                                         : {allocate_addr[31:12], allocate_addr[11:6] + 6'd1};

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      logic [3:0] byte_index;
      logic       next_line;
      logic       used;
      byte_index = 4'(l) - allocate_addr[3:0];
      next_line = ({1'b0, allocate_addr[5:0]} + {3'b0, byte_index}) > 7'd63;
      used = {1'b0, byte_index} < allocate_size;
      allocate_enable0[l] = used & ~next_line;
      allocate_enable1[l] = used & next_line;
      allocate_lanes[l*8 +: 8] = allocate_data[byte_index*8 +: 8];
    end
  end

  assign tail_index = tail;
  assign tail_next_index = next_index(tail);

  // DRAIN DECISION
  logic [INDEX_BITS-1:0]  second;
  logic                   head_pair;
  logic [SQ_ENTRIES-1:0]  claim_block;
  logic [SQ_ENTRIES-1:0]  entry_ready;
  logic                   drain;

  assign second = next_index(head);
  assign head_pair = pair[head];

  // A victim claimed last cycle has its hit records cleared at the end of this one, so an
  // entry still holding such a hit must not write the banks now.
  always_comb begin
    for (int e = 0; e < SQ_ENTRIES; e++) begin
      claim_block[e] = 1'b0;
      for (int f = 0; f < 2; f++)
        claim_block[e] = claim_block[e] | (claim_fresh[f] & (line[e][5:0] == claim_set[f]) & (way[e] == claim_way[f]));
      entry_ready[e] = valid[e] & committed[e] & hit[e] & ~(|load_mask[e]) & ~claim_block[e]
                     & (dirty[e] | ~tag_port_busy[line[e][0]]);
    end
  end

  assign drain = entry_ready[head] & (~head_pair | entry_ready[second]);
  assign drain_event = drain;

  always_comb begin
    drain_vector = '0;
    drain_vector[head] = drain;
    drain_vector[second] = drain & head_pair;
  end

  // DRAIN WRITES
  logic [25:0]  head_line;
  logic [25:0]  second_line;
  logic [7:0]   head_bank;
  logic [7:0]   second_bank;
  logic [15:0]  head_lane_bank [8];
  logic [15:0]  second_lane_bank [8];

  assign head_line = line[head];
  assign second_line = line[second];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int l = 0; l < 16; l++) begin
        head_lane_bank[b][l] = enable[head][l] & ((l / 8) == (b % 2)) & (lane_chunk(offset[head], 4'(l)) == 2'(b / 2));
        second_lane_bank[b][l] = enable[second][l] & ((l / 8) == (b % 2)) & (lane_chunk(offset[second], 4'(l)) == 2'(b / 2));
      end
      head_bank[b] = |head_lane_bank[b];
      second_bank[b] = head_pair & (|second_lane_bank[b]);
    end
  end

  // The two entries of a crossing store never share a bank.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [15:0] lanes;
      logic [63:0] mask;
      bank_write[b] = drain & (head_bank[b] | second_bank[b]);
      if (head_bank[b]) begin
        bank_address[b] = {head_line[5:0], way[head]};
        bank_data[b] = data[head][(b % 2)*64 +: 64];
        lanes = head_lane_bank[b];
      end else begin
        bank_address[b] = {second_line[5:0], way[second]};
        bank_data[b] = data[second][(b % 2)*64 +: 64];
        lanes = second_lane_bank[b];
      end
      for (int j = 0; j < 8; j++)
        mask[j*8 +: 8] = {8{lanes[(b % 2)*8 + j]}};
      bank_mask[b] = mask;
    end
  end

  // Entries of a crossing store sit on consecutive lines, so in different tag macros.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic head_here;
      logic second_here;
      head_here = (head_line[0] == 1'(m));
      second_here = head_pair & (second_line[0] == 1'(m));
      drain_line_valid[m] = drain & (head_here | second_here);
      drain_line_set[m] = head_here ? head_line[5:0] : second_line[5:0];
      drain_line_way[m] = head_here ? way[head] : way[second];
      dirty_write[m] = drain_line_valid[m] & ~(head_here ? dirty[head] : dirty[second]);
    end
  end

  // OCCUPANCY
  logic [1:0]           allocate_count;
  logic [1:0]           drain_count;
  logic [INDEX_BITS:0]  count_next;

  assign allocate_count = allocate ? (allocate_cross ? 2'd2 : 2'd1) : 2'd0;
  assign drain_count = drain ? (head_pair ? 2'd2 : 2'd1) : 2'd0;
  assign count_next = count + (INDEX_BITS+1)'(allocate_count) - (INDEX_BITS+1)'(drain_count);
  assign room_next = count_next <= (INDEX_BITS+1)'(SQ_ENTRIES - 2);
  assign older_mask = valid & ~drain_vector;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      count <= count_next;
      if (allocate)
        tail <= allocate_cross ? next_index(next_index(tail)) : next_index(tail);
      if (drain)
        head <= head_pair ? next_index(second) : second;
    end
  end

  // HEAD LINE REQUEST
  logic head_missing;
  logic second_missing;

  assign head_missing = valid[head] & committed[head] & looked_up[head] & ~hit[head];
  assign second_missing = head_pair & valid[second] & committed[second] & looked_up[second] & ~hit[second];
  assign line_request_valid = (head_missing | second_missing) & ~line_in_flight & ~line_blocked;
  assign line_request_index = head_missing ? head : second;
  assign line_request_line = head_missing ? head_line : second_line;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_in_flight <= 1'b0;
      line_blocked <= 1'b0;
    end else begin
      if (line_issue)
        line_in_flight <= 1'b1;
      else if (line_result_valid)
        line_in_flight <= 1'b0;
      line_blocked <= (line_blocked | (line_result_valid & line_result_blocked)) & ~resource_event;
    end
  end

  // ENTRY CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
      committed <= '0;
      pair <= '0;
      looked_up <= '0;
      hit <= '0;
      way <= '0;
      dirty <= '0;
      for (int e = 0; e < SQ_ENTRIES; e++)
        load_mask[e] <= '0;
    end else begin
      for (int e = 0; e < SQ_ENTRIES; e++) begin
        logic first_here;
        logic second_here;
        logic hit_next;
        logic way_next;
        logic dirty_next;
        first_here = allocate & (tail == INDEX_BITS'(e));
        second_here = allocate & allocate_cross & (next_index(tail) == INDEX_BITS'(e));

        // Lookup record first, fill completion last
        hit_next = hit[e];
        way_next = way[e];
        dirty_next = dirty[e];
        for (int h = 0; h < 2; h++) begin
          if (record_valid[h] && record_index[h] == INDEX_BITS'(e) && (!record_line_op || committed[e])) begin
            hit_next = record_hit[h];
            way_next = record_way[h];
            dirty_next = record_dirty[h];
          end
        end
        for (int f = 0; f < 2; f++) begin
          if (claim_fresh[f] && line[e][5:0] == claim_set[f] && way_next == claim_way[f])
            hit_next = 1'b0;
        end
        if (fill_done && line[e] == fill_done_line) begin
          hit_next = 1'b1;
          way_next = fill_done_way;
          dirty_next = 1'b0;
        end

        if (first_here || second_here) begin
          valid[e] <= 1'b1;
          committed[e] <= 1'b0;
          pair[e] <= first_here & allocate_cross;
          looked_up[e] <= 1'b0;
          hit[e] <= 1'b0;
          way[e] <= 1'b0;
          dirty[e] <= 1'b0;
          load_mask[e] <= load_valid & ~load_complete;
        end else begin
          if (drain_vector[e])
            valid[e] <= 1'b0;
          if (commit_valid && valid[e] && tag[e] == commit_tag)
            committed[e] <= 1'b1;
          if ((record_valid[0] && record_index[0] == INDEX_BITS'(e)) || (record_valid[1] && record_index[1] == INDEX_BITS'(e)))
            looked_up[e] <= 1'b1;
          hit[e] <= hit_next;
          way[e] <= way_next;
          dirty[e] <= dirty_next;
          load_mask[e] <= load_mask[e] & ~load_complete;
        end
      end
    end
  end

  // ENTRY DATA
  always_ff @(posedge clk) begin
    for (int e = 0; e < SQ_ENTRIES; e++) begin
      if (allocate && tail == INDEX_BITS'(e)) begin
        line[e] <= allocate_line0;
        offset[e] <= allocate_addr[5:0];
        enable[e] <= allocate_enable0;
        data[e] <= allocate_lanes;
        tag[e] <= allocate_tag;
      end else if (allocate && allocate_cross && next_index(tail) == INDEX_BITS'(e)) begin
        line[e] <= allocate_line1;
        offset[e] <= 6'd0;
        enable[e] <= allocate_enable1;
        data[e] <= allocate_lanes;
        tag[e] <= allocate_tag;
      end
    end
  end

  // S1 LINE AND LANE COMPARE
  logic [SQ_ENTRIES-1:0]  candidate;
  logic [SQ_ENTRIES-1:0]  line0_equal;
  logic [SQ_ENTRIES-1:0]  line1_equal;
  logic [SQ_ENTRIES-1:0]  below_tail;
  logic [SQ_ENTRIES-1:0]  lane_match [16];

  always_comb begin
    for (int e = 0; e < SQ_ENTRIES; e++) begin
      candidate[e] = search_valid & search_mask[e] & ~drain_vector[e];
      line0_equal[e] = line[e] == search_line0;
      line1_equal[e] = line[e] == search_line1;
      below_tail[e] = INDEX_BITS'(e) < tail;
    end
    for (int l = 0; l < 16; l++) begin
      for (int e = 0; e < SQ_ENTRIES; e++) begin
        lane_match[l][e] = candidate[e] & search_lane_used[l] & enable[e][l]
                         & (search_lane_half[l] ? line1_equal[e] : line0_equal[e])
                         & (lane_chunk(offset[e], 4'(l)) == search_lane_chunk[l]);
      end
    end
  end

  // S2 BYTE PRIORITY
  // Valid entries run from head to tail, so the youngest match is the highest one below the
  // tail, or failing that the highest one at or above it.
  logic [SQ_ENTRIES-1:0]  s2_match [16];
  logic [SQ_ENTRIES-1:0]  s2_below_tail;
  logic [SQ_ENTRIES-1:0]  s2_select [16];
  logic [15:0]            s2_any;

  always_ff @(posedge clk) begin
    s2_below_tail <= below_tail;
    for (int l = 0; l < 16; l++)
      s2_match[l] <= lane_match[l];
  end

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      logic [SQ_ENTRIES-1:0] younger;
      logic [SQ_ENTRIES-1:0] older;
      younger = s2_match[l] & s2_below_tail;
      older = s2_match[l] & ~s2_below_tail;
      s2_select[l] = (|younger) ? highest(younger) : highest(older);
      s2_any[l] = |s2_match[l];
    end
  end

  assign overlap = |s2_any;

  // S3 FORWARD DATA
  logic [SQ_ENTRIES-1:0]  s3_select [16];

  always_ff @(posedge clk) begin
    forward_valid <= s2_any;
    for (int l = 0; l < 16; l++)
      s3_select[l] <= s2_select[l];
  end

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      forward_data[l*8 +: 8] = '0;
      for (int e = 0; e < SQ_ENTRIES; e++)
        forward_data[l*8 +: 8] = forward_data[l*8 +: 8] | ({8{s3_select[l][e]}} & data[e][l*8 +: 8]);
    end
  end

endmodule
