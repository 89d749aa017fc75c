// Load-store unit and 8 KB two-way data cache.
module lsu #(
  parameter  int SQ_ENTRIES = 16,
  localparam int INDEX_BITS = $clog2(SQ_ENTRIES)
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,

  // NORTH EDGE
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_store,
  input  logic [3:0]   req_tag,
  input  logic [31:0]  req_addr,
  input  logic [19:0]  req_next_frame,
  input  logic [4:0]   req_size,
  input  logic         req_signed,
  input  logic [127:0] req_data,
  output logic         resp_valid,
  output logic [3:0]   resp_tag,
  output logic [127:0] resp_data,
  output logic [1:0]   resp_status0,
  output logic [1:0]   resp_status1,
  input  logic         commit_valid,
  input  logic [3:0]   commit_tag,

  // SOUTH EDGE
  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [25:0]  fill_req_addr,
  input  logic         fill_valid,
  input  logic [63:0]  fill_data,
  output logic         fill_credit,
  output logic         evict_valid,
  input  logic         evict_ready,
  output logic [25:0]  evict_addr,
  output logic [63:0]  evict_data,
  output logic         evict_last,

  // REGISTER PORT
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // TEST
  input  logic         scan_mode,
  input  logic         scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,            // chains are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // CLOCKS AND RESETS
  // The shift groups stagger the test edges. Flops join their groups by position after placement,
  // so group 1 has no load here. The macros' clock gates take their group from the floorplan: the
  // west cluster's even banks group 0, the tag macros at the centre group 2 and the east
  // cluster's odd banks group 3, the groups whose x ranges hold their pin edges. The flow checks
  // that rule after placement. In the functional and capture modes every group clock is clk.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] group_clock;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       core_clock;
  logic       core_reset_n;
  logic       reg_clock;
  logic       reg_reset_n;

  lsu_test_clock u_test_clock (
    .clk         (clk),
    .scan_enable (scan_enable),
    .group_clock (group_clock)
  );

  assign core_clock = group_clock[0];

  lsu_clock_mux u_reg_clock_mux (
    .clock0 (clk_reg),
    .clock1 (group_clock[0]),
    .select (scan_mode),
    .clock  (reg_clock)
  );

  lsu_sync u_core_reset_sync (
    .clk (core_clock),
    .d   (rst_n),
    .q   (core_reset_n)
  );

  lsu_sync u_reg_reset_sync (
    .clk (reg_clock),
    .d   (rst_reg_n),
    .q   (reg_reset_n)
  );

  assign scan_out = '0;

  // REGISTER PORT
  logic [1:0] way_disable;
  logic       forward_disable;
  logic       cross_forward_disable;

  lsu_regport u_regport (
    .clk_reg         (reg_clock),
    .reg_reset_n     (reg_reset_n),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .clk             (core_clock),
    .core_reset_n    (core_reset_n),
    .scan_mode       (scan_mode),
    .way_disable     (way_disable),
    .forward_disable (forward_disable),
    .cross_forward_disable (cross_forward_disable)
  );

  // PIPELINE INTERCONNECT
  logic                        accept_load;
  logic                        accept_cross;
  logic                        init_active;
  logic                        init_last;
  logic                        sq_room_none;
  logic                        sq_room_single;
  logic                        sq_room_pair;
  logic [INDEX_BITS-1:0]       sq_tail_index;
  logic [INDEX_BITS-1:0]       sq_tail_next_index;
  logic [SQ_ENTRIES-1:0]       sq_older_mask;
  logic                        copy_request_valid;
  logic                        copy_request_fill;
  logic [5:0]                  copy_request_set;
  logic                        copy_request_way;
  logic                        copy_issue;
  logic                        copy_issue_fill;
  logic                        line_request_valid;
  logic [INDEX_BITS-1:0]       line_request_index;
  logic [25:0]                 line_request_line;
  logic                        fill_free;
  logic [1:0][25:0]            probe_line;
  logic [1:0]                  probe_in_fill;
  logic                        line_issue;
  logic                        replay_valid;
  logic [3:0]                  replay_index;
  logic                        replay_issue;
  logic [3:0]                  replay_issue_index;
  logic [31:0]                 replay_addr;
  logic [19:0]                 replay_next_frame;
  logic [4:0]                  replay_size;
  logic                        replay_signed;
  logic [SQ_ENTRIES-1:0]       replay_store_mask;
  logic [1:0]                  replay_missed;

  logic                        store_allocate;
  logic                        store_cross;
  logic [25:0]                 store_line0;
  logic [25:0]                 store_line1;
  logic [5:0]                  store_offset;
  logic [15:0]                 store_lane_used;
  logic [15:0]                 store_lane_half;
  logic [1:0][7:0]             store_banks;
  logic [3:0]                  store_tag;
  logic [127:0]                store_data;
  logic [1:0]                  tag_read_valid;
  logic [1:0][5:0]             tag_read_set;
  logic                        search_valid;
  logic [25:0]                 search_line0;
  logic [25:0]                 search_line1;
  logic [15:0]                 search_lane_used;
  logic [15:0]                 search_lane_half;
  logic [15:0][1:0]            search_lane_chunk;
  logic [SQ_ENTRIES-1:0]       search_mask;

  logic [1:0]                  lookup_valid;
  logic [1:0][5:0]             lookup_set;
  logic [1:0][19:0]            lookup_tag;
  logic [1:0][25:0]            lookup_line;
  logic                        lookup_load;
  logic [1:0]                  hit;
  logic [1:0]                  hit_way;
  logic [1:0]                  hit_dirty;
  logic [1:0][19:0]            copy_tag;
  logic [1:0]                  victim_ok;
  logic [1:0]                  victim_way;
  logic [1:0]                  victim_dirty;
  logic [1:0][19:0]            victim_tag;
  logic [1:0]                  in_fill;
  logic [1:0]                  in_fill_index;
  logic [1:0]                  grant;
  logic [1:0]                  grant_index;
  logic [1:0]                  allocate_request;
  logic                        overlap;

  logic                        park;
  logic [3:0]                  park_index;
  logic [1:0]                  park_missed;
  logic [1:0]                  park_wait_fill;
  logic                        park_wait_resource;
  logic                        park_wait_drain;
  logic [1:0]                  record_valid;
  logic                        record_line_op;
  logic [1:0][INDEX_BITS-1:0]  record_index;
  logic [1:0]                  record_hit;
  logic [1:0]                  record_way;
  logic [1:0]                  record_dirty;
  logic                        line_result_valid;
  logic                        line_result_blocked;
  logic                        copy_done;
  logic                        copy_done_fill;
  logic [25:0]                 copy_line;
  logic [7:0]                  bank_read_enable;
  logic [7:0][6:0]             bank_read_address;
  logic [7:0][63:0]            bank_read_data;

  logic                        merge_s2_enable;
  logic [15:0][1:0]            merge_lane_chunk;
  logic [3:0]                  merge_offset;
  logic [4:0]                  merge_size;
  logic                        merge_signed;
  logic                        merge_s3_enable;
  logic                        merge_s4_enable;
  logic                        copy_capture;

  logic                        resource_event;
  logic                        complete;
  logic [3:0]                  complete_index;
  logic [15:0]                 load_valid;
  logic [15:0]                 load_complete;

  // FILL, DRAIN AND EVICTION INTERCONNECT
  logic [1:0]                  claim_valid;
  logic [1:0][5:0]             claim_set;
  logic [1:0]                  claim_way;
  logic                        protect_valid;
  logic [25:0]                 protect_line0;
  logic [25:0]                 protect_line1;
  logic                        protect_cross;
  logic                        protect_change;
  logic                        reserve_valid;
  logic [3:0]                  reserve_index;
  logic                        fill_tag_write;
  logic [5:0]                  fill_tag_set;
  logic                        fill_tag_way;
  logic [19:0]                 fill_tag_tag;
  logic                        fill_tag_accept;
  logic                        fill_done;
  logic [1:0]                  fill_done_vector;
  logic [25:0]                 fill_done_line;
  logic                        fill_done_way;
  logic [1:0][7:0]             fill_bank_write;
  logic [1:0][6:0]             fill_bank_address;
  logic [1:0][7:0][63:0]       fill_bank_data;
  logic [1:0][7:0]             fill_bank_grant;
  logic [1:0]                  tag_port_busy;
  logic [SQ_ENTRIES-1:0]       drain_vector;
  logic                        drain_event;
  logic [1:0]                  drain_line_valid;
  logic [1:0][5:0]             drain_line_set;
  logic [1:0]                  drain_line_way;
  logic [1:0]                  dirty_write;
  logic [7:0]                  drain_bank_write;
  logic [7:0][6:0]             drain_bank_address;
  logic [7:0][63:0]            drain_bank_data;
  logic [7:0][63:0]            drain_bank_mask;
  logic                        evict_busy;
  logic                        evict_line_valid;
  logic [25:0]                 evict_line;
  logic                        evict_finished;

  // LANE HALF INTERCONNECT
  logic [SQ_ENTRIES-1:0]       lane_write;
  logic [127:0]                lane_write_data;
  logic [15:0][SQ_ENTRIES-1:0] lane_match;
  logic [SQ_ENTRIES-1:0]       lane_below_tail;
  logic [SQ_ENTRIES-1:0]       drain_head;
  logic                        drain_pair;
  logic [5:0]                  drain_offset;
  logic [15:0]                 drain_enable;
  logic [15:0]                 drain_second_enable;
  logic                        even_overlap;
  logic                        odd_overlap;
  logic [7:0]                  even_forward_valid;
  logic [7:0]                  odd_forward_valid;
  logic [63:0]                 even_forward_data;
  logic [63:0]                 odd_forward_data;
  logic [63:0]                 even_drain_data;
  logic [63:0]                 odd_drain_data;
  logic [3:0][63:0]            even_drain_mask;
  logic [3:0][63:0]            odd_drain_mask;
  logic [3:0][63:0]            even_bank_data;
  logic [3:0][63:0]            odd_bank_data;
  logic [127:0]                merged_lanes;

  // PIPELINE
  lsu_pipeline #(
    .SQ_ENTRIES (SQ_ENTRIES)
  ) u_pipeline (
    .clk                 (core_clock),
    .reset_n             (core_reset_n),
    .req_valid           (req_valid),
    .req_ready           (req_ready),
    .req_store           (req_store),
    .req_tag             (req_tag),
    .req_addr            (req_addr),
    .req_next_frame      (req_next_frame),
    .req_size            (req_size),
    .req_signed          (req_signed),
    .req_data            (req_data),
    .accept_load         (accept_load),
    .accept_cross        (accept_cross),
    .init_active         (init_active),
    .init_last           (init_last),
    .sq_room_none        (sq_room_none),
    .sq_room_single      (sq_room_single),
    .sq_room_pair        (sq_room_pair),
    .sq_tail_index       (sq_tail_index),
    .sq_tail_next_index  (sq_tail_next_index),
    .sq_older_mask       (sq_older_mask),
    .copy_request_valid  (copy_request_valid),
    .copy_request_fill   (copy_request_fill),
    .copy_request_set    (copy_request_set),
    .copy_request_way    (copy_request_way),
    .copy_issue          (copy_issue),
    .copy_issue_fill     (copy_issue_fill),
    .line_request_valid  (line_request_valid),
    .line_request_index  (line_request_index),
    .line_request_line   (line_request_line),
    .fill_free           (fill_free),
    .line_issue          (line_issue),
    .replay_valid        (replay_valid),
    .replay_index        (replay_index),
    .replay_issue        (replay_issue),
    .replay_issue_index  (replay_issue_index),
    .replay_addr         (replay_addr),
    .replay_next_frame   (replay_next_frame),
    .replay_size         (replay_size),
    .replay_signed       (replay_signed),
    .replay_store_mask   (replay_store_mask),
    .replay_missed       (replay_missed),
    .store_allocate      (store_allocate),
    .store_cross         (store_cross),
    .store_line0         (store_line0),
    .store_line1         (store_line1),
    .store_offset        (store_offset),
    .store_lane_used     (store_lane_used),
    .store_lane_half     (store_lane_half),
    .store_banks         (store_banks),
    .store_tag           (store_tag),
    .store_data          (store_data),
    .tag_read_valid      (tag_read_valid),
    .tag_read_set        (tag_read_set),
    .search_valid        (search_valid),
    .search_line0        (search_line0),
    .search_line1        (search_line1),
    .search_lane_used    (search_lane_used),
    .search_lane_half    (search_lane_half),
    .search_lane_chunk   (search_lane_chunk),
    .search_mask         (search_mask),
    .lookup_valid        (lookup_valid),
    .lookup_set          (lookup_set),
    .lookup_tag          (lookup_tag),
    .lookup_line         (lookup_line),
    .lookup_load         (lookup_load),
    .hit                 (hit),
    .hit_way             (hit_way),
    .hit_dirty           (hit_dirty),
    .copy_tag            (copy_tag),
    .victim_ok           (victim_ok),
    .in_fill             (in_fill),
    .in_fill_index       (in_fill_index),
    .grant               (grant),
    .grant_index         (grant_index),
    .allocate_request    (allocate_request),
    .overlap             (overlap),
    .forward_disable     (forward_disable),
    .cross_forward_disable (cross_forward_disable),
    .protect_valid       (protect_valid),
    .park                (park),
    .park_index          (park_index),
    .park_missed         (park_missed),
    .park_wait_fill      (park_wait_fill),
    .park_wait_resource  (park_wait_resource),
    .park_wait_drain     (park_wait_drain),
    .record_valid        (record_valid),
    .record_line_op      (record_line_op),
    .record_index        (record_index),
    .record_hit          (record_hit),
    .record_way          (record_way),
    .record_dirty        (record_dirty),
    .line_result_valid   (line_result_valid),
    .line_result_blocked (line_result_blocked),
    .copy_done           (copy_done),
    .copy_done_fill      (copy_done_fill),
    .copy_line           (copy_line),
    .bank_read_enable    (bank_read_enable),
    .bank_read_address   (bank_read_address),
    .merge_s2_enable     (merge_s2_enable),
    .merge_lane_chunk    (merge_lane_chunk),
    .merge_offset        (merge_offset),
    .merge_size          (merge_size),
    .merge_signed        (merge_signed),
    .merge_s3_enable     (merge_s3_enable),
    .merge_s4_enable     (merge_s4_enable),
    .copy_capture        (copy_capture),
    .fill_done           (fill_done),
    .protect_change      (protect_change),
    .reserve_valid       (reserve_valid),
    .reserve_index       (reserve_index),
    .resource_event      (resource_event),
    .complete            (complete),
    .complete_index      (complete_index),
    .resp_valid          (resp_valid),
    .resp_tag            (resp_tag),
    .resp_status0        (resp_status0),
    .resp_status1        (resp_status1)
  );

  // LOAD QUEUE
  lsu_load_queue #(
    .SQ_ENTRIES (SQ_ENTRIES)
  ) u_load_queue (
    .clk                 (core_clock),
    .reset_n             (core_reset_n),
    .allocate            (accept_load),
    .allocate_index      (req_tag),
    .allocate_addr       (req_addr),
    .allocate_next_frame (req_next_frame),
    .allocate_size       (req_size),
    .allocate_signed     (req_signed),
    .allocate_cross      (accept_cross),
    .allocate_store_mask (sq_older_mask),
    .ready_valid         (replay_valid),
    .ready_index         (replay_index),
    .issue               (replay_issue),
    .issue_index         (replay_issue_index),
    .issue_addr          (replay_addr),
    .issue_next_frame    (replay_next_frame),
    .issue_size          (replay_size),
    .issue_signed        (replay_signed),
    .issue_store_mask    (replay_store_mask),
    .issue_missed        (replay_missed),
    .park                (park),
    .park_index          (park_index),
    .park_missed         (park_missed),
    .park_wait_fill      (park_wait_fill),
    .park_wait_resource  (park_wait_resource),
    .park_wait_drain     (park_wait_drain),
    .complete            (complete),
    .complete_index      (complete_index),
    .fill_done           (fill_done_vector),
    .resource_event      (resource_event),
    .evict_finished      (evict_finished),
    .drain_event         (drain_event),
    .drain_vector        (drain_vector),
    .valid_vector        (load_valid),
    .complete_vector     (load_complete),
    .protect_valid       (protect_valid),
    .protect_line0       (protect_line0),
    .protect_line1       (protect_line1),
    .protect_cross       (protect_cross),
    .protect_change      (protect_change),
    .reserve_valid       (reserve_valid),
    .reserve_index       (reserve_index)
  );

  // STORE QUEUE
  lsu_store_queue #(
    .SQ_ENTRIES (SQ_ENTRIES)
  ) u_store_queue (
    .clk                 (core_clock),
    .reset_n             (core_reset_n),
    .allocate            (store_allocate),
    .allocate_cross      (store_cross),
    .allocate_line0      (store_line0),
    .allocate_line1      (store_line1),
    .allocate_offset     (store_offset),
    .allocate_lane_used  (store_lane_used),
    .allocate_lane_half  (store_lane_half),
    .allocate_banks      (store_banks),
    .allocate_tag        (store_tag),
    .allocate_data       (store_data),
    .load_valid          (load_valid),
    .load_complete       (load_complete),
    .tail_index          (sq_tail_index),
    .tail_next_index     (sq_tail_next_index),
    .older_mask          (sq_older_mask),
    .room_none           (sq_room_none),
    .room_single         (sq_room_single),
    .room_pair           (sq_room_pair),
    .commit_valid        (commit_valid),
    .commit_tag          (commit_tag),
    .search_valid        (search_valid),
    .search_line0        (search_line0),
    .search_line1        (search_line1),
    .search_lane_used    (search_lane_used),
    .search_lane_half    (search_lane_half),
    .search_lane_chunk   (search_lane_chunk),
    .search_mask         (search_mask),
    .record_valid        (record_valid),
    .record_line_op      (record_line_op),
    .record_index        (record_index),
    .record_hit          (record_hit),
    .record_way          (record_way),
    .record_dirty        (record_dirty),
    .victim_claim        (grant),
    .victim_set          (lookup_set),
    .victim_way          (victim_way),
    .fill_done           (fill_done),
    .fill_done_line      (fill_done_line),
    .fill_done_way       (fill_done_way),
    .line_request_valid  (line_request_valid),
    .line_request_index  (line_request_index),
    .line_request_line   (line_request_line),
    .probe_line          (probe_line),
    .probe_in_fill       (probe_in_fill),
    .line_issue          (line_issue),
    .line_result_valid   (line_result_valid),
    .line_result_blocked (line_result_blocked),
    .resource_event      (resource_event),
    .evict_finished      (evict_finished),
    .tag_port_busy       (tag_port_busy),
    .drain_vector        (drain_vector),
    .drain_event         (drain_event),
    .drain_line_valid    (drain_line_valid),
    .drain_line_set      (drain_line_set),
    .drain_line_way      (drain_line_way),
    .dirty_write         (dirty_write),
    .bank_write          (drain_bank_write),
    .bank_address        (drain_bank_address),
    .lane_write          (lane_write),
    .lane_write_data     (lane_write_data),
    .lane_match          (lane_match),
    .lane_below_tail     (lane_below_tail),
    .drain_head          (drain_head),
    .drain_pair          (drain_pair),
    .drain_offset        (drain_offset),
    .drain_enable        (drain_enable),
    .drain_second_enable (drain_second_enable)
  );

  assign overlap = even_overlap | odd_overlap;

  // STORE LANES BY CLUSTER
  lsu_store_lanes #(
    .SQ_ENTRIES (SQ_ENTRIES),
    .HALF       (0)
  ) u_even_store_lanes (
    .clk           (core_clock),
    .write_vector  (lane_write),
    .write_lanes   (lane_write_data[63:0]),
    .lane_match    (lane_match[7:0]),
    .below_tail    (lane_below_tail),
    .overlap       (even_overlap),
    .forward_valid (even_forward_valid),
    .forward_data  (even_forward_data),
    .head          (drain_head),
    .head_pair     (drain_pair),
    .head_offset   (drain_offset),
    .head_enable   (drain_enable[7:0]),
    .second_enable (drain_second_enable[7:0]),
    .drain_data    (even_drain_data),
    .drain_mask    (even_drain_mask)
  );

  lsu_store_lanes #(
    .SQ_ENTRIES (SQ_ENTRIES),
    .HALF       (1)
  ) u_odd_store_lanes (
    .clk           (core_clock),
    .write_vector  (lane_write),
    .write_lanes   (lane_write_data[127:64]),
    .lane_match    (lane_match[15:8]),
    .below_tail    (lane_below_tail),
    .overlap       (odd_overlap),
    .forward_valid (odd_forward_valid),
    .forward_data  (odd_forward_data),
    .head          (drain_head),
    .head_pair     (drain_pair),
    .head_offset   (drain_offset),
    .head_enable   (drain_enable[15:8]),
    .second_enable (drain_second_enable[15:8]),
    .drain_data    (odd_drain_data),
    .drain_mask    (odd_drain_mask)
  );

  // Bank 2c holds chunk c of the even lanes and bank 2c + 1 that of the odd lanes.
  for (genvar c = 0; c < 4; c++) begin : g_chunk
    assign drain_bank_data[2*c] = even_drain_data;
    assign drain_bank_data[2*c+1] = odd_drain_data;
    assign drain_bank_mask[2*c] = even_drain_mask[c];
    assign drain_bank_mask[2*c+1] = odd_drain_mask[c];
    assign even_bank_data[c] = bank_read_data[2*c];
    assign odd_bank_data[c] = bank_read_data[2*c+1];
  end

  // TAG LOOKUP
  lsu_tag_lookup u_tag_lookup (
    .clk              (core_clock),
    .macro_clock      (group_clock[2]),
    .reset_n          (core_reset_n),
    .scan_enable      (scan_enable),
    .init_active      (init_active),
    .init_last        (init_last),
    .read_valid       (tag_read_valid),
    .read_set         (tag_read_set),
    .lookup_valid     (lookup_valid),
    .lookup_set       (lookup_set),
    .lookup_tag       (lookup_tag),
    .lookup_load      (lookup_load),
    .hit              (hit),
    .hit_way          (hit_way),
    .hit_dirty        (hit_dirty),
    .copy_tag         (copy_tag),
    .way_disable      (way_disable),
    .claim_valid      (claim_valid),
    .claim_set        (claim_set),
    .claim_way        (claim_way),
    .protect_valid    (protect_valid),
    .protect_line0    (protect_line0),
    .protect_line1    (protect_line1),
    .protect_cross    (protect_cross),
    .drain_line_valid (drain_line_valid),
    .drain_line_set   (drain_line_set),
    .drain_line_way   (drain_line_way),
    .victim_ok        (victim_ok),
    .victim_way       (victim_way),
    .victim_dirty     (victim_dirty),
    .victim_tag       (victim_tag),
    .allocate         (grant),
    .fill_write       (fill_tag_write),
    .fill_set         (fill_tag_set),
    .fill_way         (fill_tag_way),
    .fill_tag         (fill_tag_tag),
    .fill_accept      (fill_tag_accept),
    .dirty_write      (dirty_write),
    .port_busy        (tag_port_busy)
  );

  // FILL BUFFERS
  lsu_miss u_miss (
    .clk                (core_clock),
    .reset_n            (core_reset_n),
    .lookup_line        (lookup_line),
    .in_fill            (in_fill),
    .in_fill_index      (in_fill_index),
    .allocate_request   (allocate_request),
    .victim_way         (victim_way),
    .victim_dirty       (victim_dirty),
    .victim_tag         (victim_tag),
    .grant              (grant),
    .grant_index        (grant_index),
    .fill_free          (fill_free),
    .probe_line         (probe_line),
    .probe_in_fill      (probe_in_fill),
    .claim_valid        (claim_valid),
    .claim_set          (claim_set),
    .claim_way          (claim_way),
    .copy_request_valid (copy_request_valid),
    .copy_request_fill  (copy_request_fill),
    .copy_request_set   (copy_request_set),
    .copy_request_way   (copy_request_way),
    .copy_issue         (copy_issue),
    .copy_issue_fill    (copy_issue_fill),
    .copy_done          (copy_done),
    .copy_done_fill     (copy_done_fill),
    .evict_busy         (evict_busy),
    .evict_line_valid   (evict_line_valid),
    .evict_line         (evict_line),
    .fill_req_valid     (fill_req_valid),
    .fill_req_ready     (fill_req_ready),
    .fill_req_addr      (fill_req_addr),
    .fill_valid         (fill_valid),
    .fill_data          (fill_data),
    .fill_credit        (fill_credit),
    .bank_write_request (fill_bank_write),
    .bank_write_address (fill_bank_address),
    .bank_write_data    (fill_bank_data),
    .bank_write_grant   (fill_bank_grant),
    .fill_tag_write     (fill_tag_write),
    .fill_tag_set       (fill_tag_set),
    .fill_tag_way       (fill_tag_way),
    .fill_tag_tag       (fill_tag_tag),
    .fill_tag_accept    (fill_tag_accept),
    .fill_done          (fill_done),
    .fill_done_vector   (fill_done_vector),
    .fill_done_line     (fill_done_line),
    .fill_done_way      (fill_done_way)
  );

  // EVICTION BUFFER
  lsu_evict u_evict (
    .clk          (core_clock),
    .reset_n      (core_reset_n),
    .reserve      (copy_issue),
    .capture_line (copy_done),
    .line         (copy_line),
    .capture_data (copy_capture),
    .data         (bank_read_data),
    .busy         (evict_busy),
    .line_valid   (evict_line_valid),
    .held_line    (evict_line),
    .finished     (evict_finished),
    .evict_valid  (evict_valid),
    .evict_ready  (evict_ready),
    .evict_addr   (evict_addr),
    .evict_data   (evict_data),
    .evict_last   (evict_last)
  );

  // DATA BANKS
  lsu_data_banks u_data_banks (
    .bank_clock    ({group_clock[3], group_clock[0]}),
    .scan_enable   (scan_enable),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data),
    .drain_write   (drain_bank_write),
    .drain_address (drain_bank_address),
    .drain_data    (drain_bank_data),
    .drain_mask    (drain_bank_mask),
    .fill_write    (fill_bank_write),
    .fill_address  (fill_bank_address),
    .fill_data     (fill_bank_data),
    .fill_grant    (fill_bank_grant)
  );

  // LANE SELECT BY CLUSTER
  lsu_lane_select u_even_lane_select (
    .clk           (core_clock),
    .s2_enable     (merge_s2_enable),
    .s2_lane_chunk (merge_lane_chunk[7:0]),
    .bank_data     (even_bank_data),
    .forward_valid (even_forward_valid),
    .forward_data  (even_forward_data),
    .lanes         (merged_lanes[63:0])
  );

  lsu_lane_select u_odd_lane_select (
    .clk           (core_clock),
    .s2_enable     (merge_s2_enable),
    .s2_lane_chunk (merge_lane_chunk[15:8]),
    .bank_data     (odd_bank_data),
    .forward_valid (odd_forward_valid),
    .forward_data  (odd_forward_data),
    .lanes         (merged_lanes[127:64])
  );

  // ROTATE AND EXTEND
  lsu_merge u_merge (
    .clk       (core_clock),
    .s2_enable (merge_s2_enable),
    .s2_offset (merge_offset),
    .s2_size   (merge_size),
    .s2_signed (merge_signed),
    .s3_enable (merge_s3_enable),
    .lanes     (merged_lanes),
    .s4_enable (merge_s4_enable),
    .resp_data (resp_data)
  );

endmodule
