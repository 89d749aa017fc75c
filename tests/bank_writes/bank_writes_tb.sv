`timescale 1ns/1ps

module bank_writes_tb;

  localparam int SIZES = 16;
  localparam int OFFSETS = 64;
  localparam int SHAPES = OFFSETS * SIZES;
  localparam int ENTRIES = 16;                   // SQ_ENTRIES of the instance below, left at its default
  localparam bit [19:0] STORE_FRAME = 20'h5A3C1; // tag of the 64 store lines, one in each set
  localparam bit [19:0] NEXT_FRAME = 20'h5A3C2;  // page frame that a crossing store from set 63 reaches
  localparam bit [19:0] FILL_FRAME = 20'h5A3C3;  // first of the frames that the fill rounds load
  localparam int ROUNDS = 96;                    // three sweeps of the 32 set pairs
  localparam longint CYCLE_LIMIT = 400_000;
  localparam int WAIT_LIMIT = 2_000;
  localparam int REPORT_LIMIT = 8;               // messages printed of each kind

  // CLOCKS

  logic clk = 1'b0;
  logic clk_reg = 1'b0;

  initial begin
    forever begin
      #0.588;
      clk = ~clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      clk_reg = ~clk_reg;
      #5.0;
    end
  end

  // DESIGN

  logic rst_n = '0;
  logic rst_reg_n = '0;
  logic req_valid = '0;
  wire req_ready;
  logic req_store = '0;
  logic [3:0] req_tag = '0;
  logic [31:0] req_addr = '0;
  logic [19:0] req_next_frame = '0;
  logic [4:0] req_size = '0;
  logic req_signed = '0;
  logic [127:0] req_data = '0;
  wire resp_valid;
  wire [3:0] resp_tag;
  wire [127:0] resp_data;
  wire [1:0] resp_status0;
  wire [1:0] resp_status1;
  logic commit_valid = '0;
  logic [3:0] commit_tag = '0;
  wire fill_req_valid;
  logic fill_req_ready = '0;
  wire [25:0] fill_req_addr;
  logic fill_valid = '0;
  logic [63:0] fill_data = '0;
  wire fill_credit;
  wire evict_valid;
  logic evict_ready = '0;
  wire [25:0] evict_addr;
  wire [63:0] evict_data;
  wire evict_last;
  logic reg_req = '0;
  wire reg_ack;
  logic reg_write = '0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire [31:0] reg_rdata;
  logic scan_mode = '0;
  logic scan_enable = '0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  lsu dut (.*);

  // MACRO WRITE PORTS
  logic [7:0]       macro_write;
  logic [7:0][6:0]  macro_address;
  logic [7:0][63:0] macro_data;
  logic [7:0][63:0] macro_mask;

  for (genvar b = 0; b < 8; b++) begin : g_port
    assign macro_write[b] = dut.u_data_banks.g_bank[b].u_bank.u_macro.wen_in;
    assign macro_address[b] = dut.u_data_banks.g_bank[b].u_bank.u_macro.waddr_in;
    assign macro_data[b] = dut.u_data_banks.g_bank[b].u_bank.u_macro.wdata_in;
    assign macro_mask[b] = dut.u_data_banks.g_bank[b].u_bank.u_macro.wmask_in;
  end

  // ERRORS

  typedef enum int {DRAIN, CONTENT, READBACK, FILL, RUN} check_t;
  typedef enum int {SETUP, PASSES, FILLS} phase_t;

  int errors [5] = '{default: 0};
  longint cycle = 0;
  phase_t phase = SETUP;

  function automatic void report(check_t check, string message);
    errors[check]++;
    if (errors[check] <= REPORT_LIMIT)
      $error("cycle %0d, %s check: %s", cycle, check.name(), message);
  endfunction

  // ADDRESSES
  // Offset o is stored in set o, so a crossing store reaches set o + 1, and from set 63 the next
  // page frame, whose line sits in set 0 beside the store line there.

  function automatic bit [31:0] store_address(int offset);
    return {STORE_FRAME, 6'(offset), 6'(offset)};
  endfunction

  function automatic bit crosses(bit [31:0] address, int size);
    return int'(address[5:0]) + size > 64;
  endfunction

  function automatic bit [25:0] second_line(bit [31:0] address);
    return (address[11:6] == 6'd63) ? {NEXT_FRAME, 6'd0} : address[31:6] + 26'd1;
  endfunction

  function automatic bit [31:0] byte_address(bit [31:0] address, int i);
    int offset;
    offset = int'(address[5:0]) + i;
    return (offset < 64) ? {address[31:6], 6'(offset)} : {second_line(address), 6'(offset - 64)};
  endfunction

  // Lines are filled in this order, so every set takes way 0 first and the page-frame line way 1.
  bit [25:0] lines [OFFSETS + 1];

  initial begin
    for (int s = 0; s < OFFSETS; s++)
      lines[s] = {STORE_FRAME, 6'(s)};
    lines[OFFSETS] = {NEXT_FRAME, 6'd0};
  end

  function automatic bit setup_way(bit [25:0] line);
    return line == {NEXT_FRAME, 6'd0};
  endfunction

  // Round r misses on the two lines of set pair r mod 32 in frame FILL_FRAME + r / 32, and stores
  // into the lines of round r - 1. Round -1 names two store lines.
  function automatic bit [25:0] round_line(int round, int half);
    if (round < 0)
      return {STORE_FRAME, 6'(62 + half)};
    return {FILL_FRAME + 20'(round / 32), 6'(2 * (round % 32) + half)};
  endfunction

  // MEMORY IMAGE
  // Updated at acceptance, in program order, which is what a later load must return.
  byte unsigned memory [bit [31:0]];

  function automatic byte unsigned initial_byte(bit [31:0] address);
    bit [31:0] mixed;
    mixed = address * 32'h9E37_79B1;
    return mixed[31:24] ^ address[7:0];
  endfunction

  function automatic byte unsigned memory_byte(bit [31:0] address);
    return memory.exists(address) ? memory[address] : initial_byte(address);
  endfunction

  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic bit [127:0] random_data();
    bit [127:0] value;
    for (int w = 0; w < 2; w++) begin
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      value[64*w +: 64] = random_state;
    end
    return value;
  endfunction

  // Bus and commit timing draw from a generator of their own, so the store data of the store
  // passes does not depend on them.
  longint unsigned timing_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int random_below(int limit);
    timing_state ^= timing_state << 13;
    timing_state ^= timing_state >> 7;
    timing_state ^= timing_state << 17;
    return int'(timing_state % 64'(limit));
  endfunction

  // CACHE DIRECTORY
  // Written at each fill's tag write and cleared at its claim, so drains and victims can be
  // checked against the way that each line holds.
  bit [25:0] directory_line [OFFSETS][2];
  bit        directory_valid [OFFSETS][2];
  bit        directory_dirty [OFFSETS][2];

  function automatic bit find_way(bit [25:0] line, output bit way);
    way = 1'b0;
    for (int w = 0; w < 2; w++)
      if (directory_valid[line[5:0]][w] && directory_line[line[5:0]][w] == line) begin
        way = 1'(w);
        return 1'b1;
      end
    return 1'b0;
  endfunction

  // REQUESTS IN FLIGHT

  typedef struct {
    bit [31:0]  address;
    int         size;
    bit [127:0] data;
  } store_t;

  typedef struct {
    bit [31:0]  address;
    int         size;
    bit [127:0] expected;
  } load_t;

  store_t   undrained [$];                       // accepted, in program order
  bit [3:0] uncommitted [$];
  load_t    slot_load [16];
  bit       slot_busy [16];
  bit [3:0] next_store_tag = '0;
  longint   accept_cycle = -1;
  int       entries_taken = 0;                   // store-queue entries allocated since reset
  int       stores_accepted = 0;
  int       loads_checked = 0;
  int       commits_sent = 0;
  int       commit_limit = 1 << 30;              // lowered to hold commits back in the fill rounds

  function automatic void observe_request();
    if (!(req_valid && req_ready))
      return;
    accept_cycle = cycle;
    if (req_store) begin
      store_t store;
      store = '{address: req_addr, size: int'(req_size), data: req_data};
      undrained.push_back(store);
      uncommitted.push_back(req_tag);
      for (int i = 0; i < store.size; i++)
        memory[byte_address(store.address, i)] = store.data[8*i +: 8];
      entries_taken += crosses(store.address, store.size) ? 2 : 1;
      stores_accepted++;
    end else begin
      load_t load;
      load = '{address: req_addr, size: int'(req_size), expected: '0};
      for (int i = 0; i < load.size; i++)
        load.expected[8*i +: 8] = memory_byte(byte_address(load.address, i));
      slot_load[req_tag] = load;
    end
  endfunction

  function automatic void observe_response();
    if (!resp_valid)
      return;
    if (!slot_busy[resp_tag]) begin
      report(RUN, $sformatf("response on idle tag %0d", resp_tag));
      return;
    end
    if (resp_data != slot_load[resp_tag].expected)
      report(READBACK, $sformatf("load %h size %0d returned %h, expected %h", slot_load[resp_tag].address,
                                 slot_load[resp_tag].size, resp_data, slot_load[resp_tag].expected));
    slot_busy[resp_tag] = 1'b0;
    loads_checked++;
  endfunction

  // Commits go out in the cycle after acceptance, which the interface allows, unless the
  // fill rounds hold them back.
  always @(negedge clk) begin
    commit_valid = 1'b0;
    if (uncommitted.size() != 0 && commits_sent < commit_limit) begin
      commit_valid = 1'b1;
      commit_tag = uncommitted.pop_front();
      commits_sent++;
    end
  end

  // BUS INTERFACE
  // The bus returns each line as memory holds it, which is the last eviction of the line or its
  // initial bytes. Fills and evictions are expected in the setup and the fill rounds only. In the
  // store passes every store hits, and a fill or an eviction means that a drain went somewhere
  // the checks below do not predict.
  typedef struct {
    bit [25:0]      line;
    bit [7:0][63:0] words;
    longint         request_cycle;
    bit [7:0][31:0] beat_cycle;
    int             beats;
  } fill_record_t;

  bit [7:0][63:0] backing [bit [25:0]];
  fill_record_t   requested [$];                 // every accepted fill request, in order
  int             request_of_line [bit [25:0]];  // latest request of each line
  int             next_beat_fill = 0;            // index of the fill that the next beat belongs to
  int             credits = 0;
  int             beat_policy = 0;               // 0 on every credit, 1 a whole line at once, 2 at random
  int             evict_hold = 0;
  int             request_hold = 0;
  bit [7:0][63:0] evict_words;
  int             evict_beats = 0;
  bit [25:0]      evict_line_seen;
  int             evictions_due [bit [25:0]];    // dirty victims not yet written back
  int             evictions = 0;
  int             evict_stall_cycles = 0;
  int             max_credits = 0;

  function automatic bit [7:0][63:0] memory_line(bit [25:0] line);
    bit [7:0][63:0] words;
    if (backing.exists(line))
      return backing[line];
    for (int k = 0; k < 8; k++)
      for (int b = 0; b < 8; b++)
        words[k][8*b +: 8] = initial_byte({line, 3'(k), 3'(b)});
    return words;
  endfunction

  function automatic void observe_bus();
    if (fill_req_valid && fill_req_ready) begin
      fill_record_t record;
      record = '{line: fill_req_addr, words: memory_line(fill_req_addr), request_cycle: cycle, beat_cycle: '0,
                 beats: 0};
      request_of_line[fill_req_addr] = requested.size();
      requested.push_back(record);
      if (phase == PASSES)
        report(RUN, $sformatf("fill request for line %h in the store passes", fill_req_addr));
    end

    if (fill_valid) begin
      if (next_beat_fill >= requested.size()) begin
        report(RUN, "beat with no fill requested");
      end else begin
        requested[next_beat_fill].beat_cycle[requested[next_beat_fill].beats] = 32'(cycle);
        requested[next_beat_fill].beats++;
        if (requested[next_beat_fill].beats == 8)
          next_beat_fill++;
      end
      credits--;
    end
    if (fill_credit)
      credits++;
    if (credits > max_credits)
      max_credits = credits;

    if (evict_valid && !evict_ready)
      evict_stall_cycles++;
    if (evict_valid && evict_ready) begin
      if (phase == PASSES)
        report(RUN, $sformatf("eviction of line %h in the store passes", evict_addr));
      if (evict_beats != 0 && evict_addr != evict_line_seen)
        report(FILL, $sformatf("eviction address moved from %h to %h", evict_line_seen, evict_addr));
      evict_line_seen = evict_addr;
      evict_words[evict_beats] = evict_data;
      evict_beats++;
      if (evict_last != (evict_beats == 8))
        report(FILL, $sformatf("eviction of line %h: last flag %b on beat %0d", evict_addr, evict_last, evict_beats));
      if (evict_last || evict_beats == 8) begin
        backing[evict_addr] = evict_words;
        evictions++;
        if (!evictions_due.exists(evict_addr) || evictions_due[evict_addr] == 0)
          report(FILL, $sformatf("eviction of line %h, which no fill took as a dirty victim", evict_addr));
        else
          evictions_due[evict_addr]--;
        evict_beats = 0;
      end
    end
  endfunction

  // Beats go out only against credits held, and in the fill rounds either on every credit,
  // once the whole line's credits are in, or at random.
  always @(negedge clk) begin
    bit send;
    fill_valid = 1'b0;
    send = credits > 0 && next_beat_fill < requested.size();
    if (send && phase == FILLS) begin
      if (beat_policy == 1)
        send = credits >= 8 - requested[next_beat_fill].beats;
      else if (beat_policy == 2)
        send = random_below(2) == 0;
    end
    if (send) begin
      fill_data = requested[next_beat_fill].words[requested[next_beat_fill].beats];
      fill_valid = 1'b1;
    end
  end

  // In the fill rounds evict_ready drops for 20 to 83 cycles at a time, and fill_req_ready for
  // up to 8.
  always @(negedge clk) begin
    if (phase == FILLS) begin
      if (evict_hold == 0 && random_below(64) == 0)
        evict_hold = 20 + random_below(64);
      if (request_hold == 0 && random_below(16) == 0)
        request_hold = 1 + random_below(8);
    end
    evict_ready = rst_n && evict_hold == 0;
    fill_req_ready = rst_n && request_hold == 0;
    if (evict_hold > 0)
      evict_hold--;
    if (request_hold > 0)
      request_hold--;
  end

  // DRAIN CHECKS
  int     drains [SHAPES] = '{default: 0};
  bit     shape_entry [SHAPES][ENTRIES];
  int     drain_cycles = 0;
  int     crossing_drains = 0;
  int     idle_cycles = 0;
  int     idle_mask_cycles = 0;                  // no drain, some mask byte set

  function automatic int shape_of(store_t store);
    return int'(store.address[5:0]) * SIZES + store.size - 1;
  endfunction

  function automatic void check_drain();
    bit             drain;
    bit [7:0]       write;
    bit [7:0][63:0] mask;
    bit [7:0][63:0] data;
    bit [7:0][6:0]  address;
    bit [7:0]       expected_write;
    bit [7:0][63:0] expected_mask;
    bit [7:0][63:0] expected_data;
    bit [7:0][6:0]  expected_address;
    store_t         store;
    int             entry;

    drain = dut.u_store_queue.drain;
    write = dut.drain_bank_write;
    mask = dut.drain_bank_mask;
    data = dut.drain_bank_data;
    address = dut.drain_bank_address;

    // INVARIANT
    for (int b = 0; b < 8; b++) begin
      if (drain) begin
        if (write[b] != |mask[b])
          report(DRAIN, $sformatf("drain with bank %0d write %b and mask %h", b, write[b], mask[b]));
        for (int k = 0; k < 8; k++)
          if (mask[b][8*k +: 8] != 8'h00 && mask[b][8*k +: 8] != 8'hFF)
            report(DRAIN, $sformatf("bank %0d mask %h splits byte %0d", b, mask[b], k));
      end else if (write[b]) begin
        report(DRAIN, $sformatf("bank %0d written without a drain", b));
      end
      if (write[b] && !(macro_write[b] && macro_address[b] == address[b] && macro_data[b] == data[b]
                        && macro_mask[b] == mask[b]))
        report(DRAIN, $sformatf("bank %0d macro port does not carry the drain", b));
    end

    if (!drain) begin
      idle_cycles++;
      if (|mask)
        idle_mask_cycles++;
      return;
    end

    // DRAINED STORE
    drain_cycles++;
    if (undrained.size() == 0) begin
      report(CONTENT, "drain with no store outstanding");
      return;
    end
    store = undrained.pop_front();
    entry = -1;
    for (int e = 0; e < ENTRIES; e++)
      if (dut.drain_head[e])
        entry = e;
    if (entry < 0 || !$onehot(dut.drain_head)) begin
      report(CONTENT, $sformatf("store-queue head %h is not one-hot", dut.drain_head));
      entry = 0;
    end
    if (phase == PASSES) begin
      drains[shape_of(store)]++;
      shape_entry[shape_of(store)][entry] = 1'b1;
    end
    if (crosses(store.address, store.size))
      crossing_drains++;
    if (dut.drain_pair != crosses(store.address, store.size))
      report(CONTENT, $sformatf("store %h size %0d drains with pair %b", store.address, store.size, dut.drain_pair));

    // EXPECTED BANK WRITES
    expected_write = '0;
    expected_mask = '0;
    expected_data = '0;
    expected_address = '0;
    for (int i = 0; i < store.size; i++) begin
      bit [31:0] target;
      int        bank;
      int        lane;
      bit        way;
      target = byte_address(store.address, i);
      bank = int'(target[5:3]);
      lane = int'(target[2:0]);
      if (!find_way(target[31:6], way)) begin
        report(CONTENT, $sformatf("store %h size %0d drains into line %h, which is not resident", store.address,
                                  store.size, target[31:6]));
        return;
      end
      directory_dirty[target[11:6]][way] = 1'b1;
      expected_write[bank] = 1'b1;
      expected_mask[bank][8*lane +: 8] = 8'hFF;
      expected_data[bank][8*lane +: 8] = store.data[8*i +: 8];
      expected_address[bank] = {target[11:6], way};
    end

    // Masks of banks left unwritten belong to the invariant above.
    for (int b = 0; b < 8; b++) begin
      if (write[b] != expected_write[b])
        report(CONTENT, $sformatf("store %h size %0d: bank %0d write %b, expected %b", store.address, store.size, b,
                                  write[b], expected_write[b]));
      if (!write[b] || !expected_write[b])
        continue;
      if (mask[b] != expected_mask[b])
        report(CONTENT, $sformatf("store %h size %0d: bank %0d mask %h, expected %h", store.address, store.size, b,
                                  mask[b], expected_mask[b]));
      if ((data[b] & expected_mask[b]) != expected_data[b])
        report(CONTENT, $sformatf("store %h size %0d: bank %0d data %h under mask %h, expected %h", store.address,
                                  store.size, b, data[b], expected_mask[b], expected_data[b]));
      if (address[b] != expected_address[b])
        report(CONTENT, $sformatf("store %h size %0d: bank %0d address %h, expected %h", store.address, store.size, b,
                                  address[b], expected_address[b]));
    end
  endfunction

  // FILL CHECKS
  // A fill's lifetime is the run of cycles in which its buffer's valid bit is high.
  bit        live [2];
  bit [25:0] live_line [2];
  bit        live_way [2];
  longint    live_start [2];
  bit [7:0]  live_written [2];
  int        live_tag_writes [2];
  longint    live_tag_cycle [2];
  bit        live_victim_dirty [2];
  longint    live_copy_cycle [2];
  int        live_copies [2];
  int        fills_done = 0;
  int        fills_after_passes = 0;
  int        fills_of_buffer [2] = '{0, 0};
  int        dirty_victims = 0;
  int        words_written = 0;
  int        both_busy_cycles = 0;
  int        drain_waits = 0;                    // cycles a fill word was refused for a drain
  int        fill_waits = 0;                     // the same, for the other fill buffer
  bit [7:0]  waited_drain [2];
  bit [7:0]  waited_fill [2];
  int        words_waited_drain = 0;
  int        words_waited_fill = 0;
  bit [7:0]  banks_waited_drain = '0;
  longint    shortest_beat_wait = -1;           // cycles from a beat to its word's write

  function automatic void start_fill(int f);
    bit [5:0] set;
    bit       way;
    set = dut.u_miss.line[f][5:0];
    way = dut.u_miss.way[f];
    live[f] = 1'b1;
    live_line[f] = dut.u_miss.line[f];
    live_way[f] = way;
    live_start[f] = cycle;
    live_written[f] = '0;
    live_tag_writes[f] = 0;
    live_tag_cycle[f] = -1;
    live_copy_cycle[f] = -1;
    live_copies[f] = 0;
    waited_drain[f] = '0;
    waited_fill[f] = '0;
    live_victim_dirty[f] = directory_valid[set][way] && directory_dirty[set][way];
    if (live_victim_dirty[f]) begin
      bit [25:0] victim;
      victim = directory_line[set][way];
      evictions_due[victim] = evictions_due.exists(victim) ? evictions_due[victim] + 1 : 1;
      dirty_victims++;
    end
    if (directory_valid[set][!way] && directory_line[set][!way] == live_line[f])
      report(FILL, $sformatf("fill %0d takes line %h, which is resident in way %0d", f, live_line[f], !way));
    if (live[1 - f] && live_line[1 - f][5:0] == set && live_way[1 - f] == way)
      report(FILL, $sformatf("both fills hold set %0d way %0d", set, way));
    directory_valid[set][way] = 1'b0;
  endfunction

  function automatic void finish_fill(int f);
    live[f] = 1'b0;
    fills_done++;
    fills_of_buffer[f]++;
    if (phase == FILLS)
      fills_after_passes++;
    if (live_written[f] != 8'hFF)
      report(FILL, $sformatf("fill %0d of line %h freed with words %b written", f, live_line[f], live_written[f]));
    // The free shows one edge after the lifetime's last cycle, which is the cycle after the tag write.
    if (live_tag_writes[f] != 1 || live_tag_cycle[f] != cycle - 2)
      report(FILL, $sformatf("fill %0d of line %h freed in cycle %0d with %0d tag writes, the last in cycle %0d", f,
                             live_line[f], cycle - 1, live_tag_writes[f], live_tag_cycle[f]));
    if (live_copies[f] != int'(live_victim_dirty[f]))
      report(FILL, $sformatf("fill %0d of line %h: %0d victim copies, dirty victim %b", f, live_line[f],
                             live_copies[f], live_victim_dirty[f]));
  endfunction

  function automatic void check_fills();
    bit [1:0]      valid;
    bit [1:0][7:0] request;
    bit [1:0][7:0] grant;
    bit [7:0]      drain_write;
    bit [7:0][6:0] drain_address;

    valid = dut.u_miss.valid;
    request = dut.u_data_banks.fill_write;
    grant = dut.u_data_banks.fill_grant;
    drain_write = dut.drain_bank_write;
    drain_address = dut.drain_bank_address;

    // LIFETIMES
    for (int f = 0; f < 2; f++) begin
      if (live[f] && !valid[f])
        finish_fill(f);
      else if (!live[f] && valid[f])
        start_fill(f);
    end
    if (valid == 2'b11)
      both_busy_cycles++;

    // VICTIM COPY
    if (dut.copy_done) begin
      int f;
      f = int'(dut.copy_done_fill);
      if (!live[f] || !live_victim_dirty[f])
        report(FILL, $sformatf("victim copy for fill %0d, which has no dirty victim", f));
      live_copies[f]++;
      live_copy_cycle[f] = cycle;
    end

    // TAG WRITE
    if (dut.fill_tag_accept) begin
      int f;
      f = int'(dut.u_miss.tag_fill);
      if (!live[f] || live_written[f] != 8'hFF)
        report(FILL, $sformatf("tag write for fill %0d before its eight words", f));
      if (dut.fill_tag_set != live_line[f][5:0] || dut.fill_tag_way != live_way[f]
          || dut.fill_tag_tag != live_line[f][25:6])
        report(FILL, $sformatf("tag write for fill %0d of line %h at set %0d way %0d tag %h", f, live_line[f],
                               dut.fill_tag_set, dut.fill_tag_way, dut.fill_tag_tag));
      live_tag_writes[f]++;
      live_tag_cycle[f] = cycle;
      directory_line[live_line[f][5:0]][live_way[f]] = live_line[f];
      directory_valid[live_line[f][5:0]][live_way[f]] = 1'b1;
      directory_dirty[live_line[f][5:0]][live_way[f]] = 1'b0;
    end

    // WRITE PORT SOURCES
    for (int b = 0; b < 8; b++) begin
      if (macro_write[b] != (drain_write[b] | grant[0][b] | grant[1][b]))
        report(FILL, $sformatf("bank %0d macro write %b with drain %b and fill grants %b", b, macro_write[b],
                               drain_write[b], {grant[1][b], grant[0][b]}));
      if (int'(drain_write[b]) + int'(grant[0][b]) + int'(grant[1][b]) > 1)
        report(FILL, $sformatf("bank %0d has two write sources", b));
      for (int f = 0; f < 2; f++)
        if (drain_write[b] && live[f] && live_tag_writes[f] == 0
            && drain_address[b] == {live_line[f][5:0], live_way[f]})
          report(FILL, $sformatf("drain writes bank %0d in set %0d way %0d, which fill %0d holds", b,
                                 live_line[f][5:0], live_way[f], f));
    end

    // FILL WORDS
    for (int f = 0; f < 2; f++) begin
      for (int k = 0; k < 8; k++) begin
        if (request[f][k] && !grant[f][k]) begin
          if (drain_write[k]) begin
            drain_waits++;
            waited_drain[f][k] = 1'b1;
          end else begin
            fill_waits++;
            waited_fill[f][k] = 1'b1;
          end
        end
        if (!grant[f][k])
          continue;
        if (!live[f]) begin
          report(FILL, $sformatf("fill %0d writes bank %0d outside a fill", f, k));
          continue;
        end
        if (live_written[f][k]) begin
          report(FILL, $sformatf("fill %0d writes word %0d of line %h again", f, k, live_line[f]));
          continue;
        end
        live_written[f][k] = 1'b1;
        words_written++;
        if (waited_drain[f][k]) begin
          words_waited_drain++;
          banks_waited_drain[k] = 1'b1;
        end
        if (waited_fill[f][k])
          words_waited_fill++;
        if (macro_address[k] != {live_line[f][5:0], live_way[f]} || macro_mask[k] != '1)
          report(FILL, $sformatf("fill %0d word %0d of line %h at address %h mask %h, expected set %0d way %0d", f, k,
                                 live_line[f], macro_address[k], macro_mask[k], live_line[f][5:0], live_way[f]));
        if (live_victim_dirty[f] && (live_copy_cycle[f] < 0 || live_copy_cycle[f] >= cycle))
          report(FILL, $sformatf("fill %0d writes word %0d of line %h before its victim is copied", f, k,
                                 live_line[f]));
        if (!request_of_line.exists(live_line[f])
            || requested[request_of_line[live_line[f]]].request_cycle < live_start[f]
            || requested[request_of_line[live_line[f]]].beats <= k) begin
          report(FILL, $sformatf("fill %0d writes word %0d of line %h before its beat", f, k, live_line[f]));
        end else begin
          fill_record_t record;
          record = requested[request_of_line[live_line[f]]];
          if (longint'(record.beat_cycle[k]) + 2 > cycle)
            report(FILL, $sformatf("fill %0d writes word %0d of line %h in cycle %0d, its beat came in cycle %0d", f,
                                   k, live_line[f], cycle, record.beat_cycle[k]));
          if (shortest_beat_wait < 0 || cycle - longint'(record.beat_cycle[k]) < shortest_beat_wait)
            shortest_beat_wait = cycle - longint'(record.beat_cycle[k]);
          if (macro_data[k] != record.words[k])
            report(FILL, $sformatf("fill %0d word %0d of line %h written as %h, beat %h", f, k, live_line[f],
                                   macro_data[k], record.words[k]));
        end
      end
    end
  endfunction

  // SUMMARY
  longint pass_cycles = 0;
  int     pass_drains = 0;
  int     pass_crossing = 0;
  int     pass_stores = 0;
  int     pass_idle = 0;
  int     pass_idle_mask = 0;
  int     pass_loads = 0;
  int     pass_drain_errors = 0;

  function automatic void end_passes();
    pass_cycles = cycle;
    pass_drains = drain_cycles;
    pass_crossing = crossing_drains;
    pass_stores = stores_accepted;
    pass_idle = idle_cycles;
    pass_idle_mask = idle_mask_cycles;
    pass_loads = loads_checked;
    pass_drain_errors = errors[DRAIN];
  endfunction

  function automatic void finish_run();
    int shapes_drained;
    int fewest;
    int pairs_seen;
    int total;
    int evictions_missing;
    shapes_drained = 0;
    fewest = drains[0];
    pairs_seen = 0;
    for (int s = 0; s < SHAPES; s++) begin
      if (drains[s] > 0)
        shapes_drained++;
      if (drains[s] < fewest)
        fewest = drains[s];
      for (int e = 0; e < ENTRIES; e++)
        pairs_seen += int'(shape_entry[s][e]);
    end
    evictions_missing = 0;
    foreach (evictions_due[line])
      evictions_missing += evictions_due[line];
    if (shapes_drained != SHAPES)
      report(RUN, $sformatf("%0d of %0d shapes drained", shapes_drained, SHAPES));
    if (pairs_seen != SHAPES * ENTRIES)
      report(RUN, $sformatf("%0d of %0d shapes and head entries drained", pairs_seen, SHAPES * ENTRIES));
    if (drain_cycles != stores_accepted || undrained.size() != 0)
      report(RUN, $sformatf("%0d drains for %0d stores accepted", drain_cycles, stores_accepted));
    if (live[0] || live[1] || fills_done != requested.size())
      report(RUN, $sformatf("%0d fills done for %0d requests, buffers busy %b", fills_done, requested.size(),
                            {live[1], live[0]}));
    if (evictions_missing != 0)
      report(FILL, $sformatf("%0d dirty victims never written back", evictions_missing));
    if (fills_after_passes == 0 || both_busy_cycles == 0 || dirty_victims == 0 || evict_stall_cycles == 0
        || banks_waited_drain != 8'hFF || words_waited_fill == 0)
      report(RUN, "the fill rounds missed one of their cases");

    $display("store passes: drains %0d (line-crossing pairs %0d) of %0d stores, %0d cycles", pass_drains,
             pass_crossing, pass_stores, pass_cycles);
    $display("store passes: shapes drained %0d of %0d, fewest drains of one shape %0d", shapes_drained, SHAPES,
             fewest);
    $display("store passes: shape and head entry pairs drained %0d of %0d", pairs_seen, SHAPES * ENTRIES);
    $display("store passes: cycles without a drain %0d, with a mask byte set in them %0d", pass_idle, pass_idle_mask);
    $display("store passes: loads checked %0d, drain invariant errors %0d", pass_loads, pass_drain_errors);
    $display("after the store passes: drains %0d of %0d stores, loads checked %0d, %0d cycles",
             drain_cycles - pass_drains, stores_accepted - pass_stores, loads_checked - pass_loads, cycle - pass_cycles);
    $display("fills %0d (%0d after the store passes, %0d in buffer 0), cycles with both buffers busy %0d",
             fills_done, fills_after_passes, fills_of_buffer[0], both_busy_cycles);
    $display("most credits held %0d, shortest wait from a beat to its word's write %0d cycles", max_credits,
             shortest_beat_wait);
    $display("dirty victims %0d, evictions %0d, cycles with an eviction beat refused %0d", dirty_victims, evictions,
             evict_stall_cycles);
    $display("fill words written %0d, waited for a drain %0d (%0d cycles, %0d of 8 banks), %s", words_written,
             words_waited_drain, drain_waits, $countones(banks_waited_drain),
             $sformatf("for the other buffer %0d (%0d cycles)", words_waited_fill, fill_waits));
    $display("errors: drain invariant %0d, content %0d, readback %0d, fill invariant %0d, run %0d", errors[DRAIN],
             errors[CONTENT], errors[READBACK], errors[FILL], errors[RUN]);
    total = errors[DRAIN] + errors[CONTENT] + errors[READBACK] + errors[FILL] + errors[RUN];
    if (total != 0)
      $fatal(1, "FAIL bank writes: %0d errors", total);
    $display("PASS bank writes: %0d shapes, every one at all %0d head entries, %0d fills, every word written once",
             SHAPES, ENTRIES, fills_done);
    $finish;
  endfunction

  always @(posedge clk) begin
    cycle++;
    check_drain();
    check_fills();
    observe_request();
    observe_response();
    observe_bus();
    if (cycle >= CYCLE_LIMIT) begin
      report(RUN, $sformatf("watchdog: run not finished after %0d cycles", CYCLE_LIMIT));
      finish_run();
    end
  end

  // DRIVER
  // Every task starts and returns at a falling edge of clk, so requests can follow back to back.

  task automatic send(input bit store, input bit [3:0] tag, input bit [31:0] address, input int size,
                      input bit [127:0] data);
    req_valid = 1'b1;
    req_store = store;
    req_tag = tag;
    req_addr = address;
    req_next_frame = NEXT_FRAME;
    req_size = 5'(size);
    req_data = data;
    do
      @(negedge clk);
    while (accept_cycle != cycle);
    req_valid = 1'b0;
  endtask

  task automatic send_store(input bit [31:0] address, input int size);
    send(1'b1, next_store_tag, address, size, random_data());
    next_store_tag++;
  endtask

  task automatic send_load(input bit [31:0] address, input int size);
    int slot;
    slot = -1;
    while (slot < 0) begin
      for (int i = 0; i < 16; i++)
        if (slot < 0 && !slot_busy[i])
          slot = i;
      if (slot < 0)
        @(negedge clk);
    end
    slot_busy[slot] = 1'b1;
    send(1'b0, 4'(slot), address, size, '0);
  endtask

  task automatic wait_idle(input string what);
    int waited;
    waited = 0;
    while (undrained.size() != 0 || uncommitted.size() != 0 || slot_busy.or() != 0) begin
      @(negedge clk);
      waited++;
      if (waited == WAIT_LIMIT) begin
        report(RUN, $sformatf("%s: %0d stores undrained and loads outstanding after %0d cycles", what,
                              undrained.size(), WAIT_LIMIT));
        finish_run();
      end
    end
  endtask

  // Loads wait for the drains, so that they read the banks and not the store queue.
  task automatic read_back(input bit [25:0] list [$], input string what);
    wait_idle(what);
    foreach (list[l])
      for (int q = 0; q < 4; q++)
        send_load({list[l], 6'(16 * q)}, 16);
    wait_idle(what);
  endtask

  // Offsets in turn, each from 16 bytes down, so that a byte written in error by one store
  // is not overwritten by a later one before the read-back.
  task automatic store_pass(input bit one_at_a_time);
    for (int offset = 0; offset < OFFSETS; offset++)
      for (int size = SIZES; size >= 1; size--) begin
        send_store(store_address(offset), size);
        if (one_at_a_time)
          wait_idle("single store");
      end
  endtask

  // Eight stores put two drains on every bank, then the misses follow. Their commits are held
  // until the first fill request is accepted and then released after a random delay, so the
  // drains fall among the fill words.
  task automatic fill_round(input int round);
    bit [25:0] stored [2];
    bit [25:0] missed [2];
    int        requests;
    int        waited;
    for (int h = 0; h < 2; h++) begin
      stored[h] = round_line(round - 1, h);
      missed[h] = round_line(round, h);
    end
    beat_policy = random_below(3);
    commit_limit = commits_sent;

    // STORES
    for (int j = 0; j < 4; j++)
      send_store({stored[0], 6'(16 * j)}, 16);
    for (int j = 0; j < 3; j++)
      send_store({stored[1], 6'(16 * j + 8)}, 16);
    send_store({stored[1], 6'd56}, 8);

    // MISSES
    // Even rounds miss on both lines with one crossing load, odd rounds with two loads.
    requests = requested.size();
    if (round % 2 == 0) begin
      send_load({missed[0], 6'd56}, 16);
    end else begin
      send_load({missed[0], 6'(8 * random_below(8))}, 8);
      send_load({missed[1], 6'(8 * random_below(8))}, 8);
    end

    // COMMITS
    waited = 0;
    while (requested.size() == requests && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    repeat (random_below(24))
      @(negedge clk);
    commit_limit = 1 << 30;
    wait_idle($sformatf("fill round %0d", round));
  endtask

  initial begin
    bit [25:0] touched [$];

    // RESET
    repeat (60)
      @(negedge clk);
    rst_reg_n = 1'b1;
    rst_n = 1'b1;

    // RESIDENT LINES
    foreach (lines[l]) begin
      send_load({lines[l], 6'd0}, 16);
      wait_idle("line fill");
    end
    foreach (lines[l]) begin
      bit way;
      if (!find_way(lines[l], way) || way != setup_way(lines[l]))
        report(RUN, $sformatf("line %h is not resident in way %0d after the setup", lines[l], setup_way(lines[l])));
    end
    phase = PASSES;

    // ONE STORE AT A TIME
    store_pass(1'b1);
    foreach (lines[l])
      touched.push_back(lines[l]);
    read_back(touched, "read-back after single stores");

    // BACK TO BACK FROM EVERY HEAD ENTRY
    // Pass p starts at entry p, so every shape drains once from each entry.
    for (int pass = 0; pass < ENTRIES; pass++) begin
      while (entries_taken % ENTRIES != pass)
        send_store(store_address(0), 1);
      store_pass(1'b0);
      read_back(touched, $sformatf("read-back after pass %0d", pass));
    end
    end_passes();
    phase = FILLS;

    // FILL ROUNDS
    for (int round = 0; round < ROUNDS; round++)
      fill_round(round);

    // The read-back misses on most lines and evicts the dirty ones again.
    for (int round = 0; round < ROUNDS; round++)
      for (int h = 0; h < 2; h++)
        touched.push_back(round_line(round, h));
    read_back(touched, "read-back after the fill rounds");

    // EVICTIONS OUTSTANDING
    for (int waited = 0; evict_valid || live[0] || live[1]; waited++) begin
      if (waited == WAIT_LIMIT) begin
        report(RUN, "eviction or fill still outstanding at the end");
        break;
      end
      @(negedge clk);
    end
    repeat (4)
      @(negedge clk);

    finish_run();
  end

endmodule
