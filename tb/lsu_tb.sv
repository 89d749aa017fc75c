`timescale 1ns/1ps

// Self-checking testbench of the load-store unit, driven and judged at its ports.
module lsu_tb;

  localparam int FIRST_PASS_LATENCY = 5; // acceptance to response of a load served on its first pass
  localparam int LARGEST_STORE_QUEUE = 16; // legal SQ_ENTRIES maximum, at least one entry a store
  localparam int STORE_QUEUE_ENTRIES = 16; // SQ_ENTRIES of the instance below, left at its default
  localparam int READY_AFTER_RESET = 35; // first cycle with req_ready high, cycle 1 ends at the first edge with rst_n high
  localparam int REGISTER_ROUND_TRIP_LIMIT = 24;
  localparam int HEAD_REQUEST_LATENCY = 40; // last fill beat to response of a load that a store line request races
  localparam bit [31:0] IDENTIFIER = 32'h4C53_5502;
  localparam bit [7:0] ADDRESS_ID = 8'h00;
  localparam bit [7:0] ADDRESS_CONTROL = 8'h04;
  localparam bit [7:0] ADDRESS_CROSSING = 8'h08;

  // CLOCKS

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  real clk_period_ns = 1.176;
  real clk_rise_ns = -1.0;
  real clk_fall_ns = -1.0;
  real clk_reg_rise_ns = -1.0;
  bit clk_reg_running = 1'b1;

  // The shift run names its own period, because signoff appends the functional one last.
  initial begin
    if (!$value$plusargs("shift_period_ns=%f", clk_period_ns))
      void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0);
      clk = 1'b1;
      clk_rise_ns = $realtime;
      #(clk_period_ns / 2.0);
      clk = 1'b0;
      clk_fall_ns = $realtime;
    end
  end

  // Register clock at 10 ns with an odd phase, so its edges drift against clk. A delay set during the high
  // phase stretches the next low phase once, which lets a case place the next rising edge against clk.
  real clk_reg_delay_ns = 0.0;

  initial begin
    #3.3;
    forever begin
      if (clk_reg_running) begin
        clk_reg = 1'b1;
        clk_reg_rise_ns = $realtime;
      end
      #5.0;
      clk_reg = 1'b0;
      #(5.0 + clk_reg_delay_ns);
      clk_reg_delay_ns = 0.0;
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

  // RANDOM NUMBERS

  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic bit [127:0] random_data();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // VERDICT

  longint cycle = '0;
  longint cycle_limit = 100000;
  int failures = '0;
  bit trace = '0;                       // print every port event

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    if (failures >= 20) begin
      $display("BENCH FAIL stopping after %0d failures", failures);
      $finish;
    end
  endfunction

  task automatic finish_run();
    $display("%0d cycles, %0d loads, %0d stores, %0d fills, %0d evictions, %0d core resets",
             cycle, loads_accepted, stores_accepted, fill_log.size(), eviction_log.size(), resets_seen);
    $display("reg_rdata: %0d holds from a reg_ack rise, %0d clk_reg edges judged inside them, %0d changes to 0 in a register-port reset",
             rdata_holds, rdata_edges, rdata_resets);
    if (rdata_edges == 0)
      fail("reg_rdata never judged");
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  endtask

  // ADDRESSES

  function automatic bit [25:0] line_at(bit [19:0] tag, bit [5:0] set);
    return {tag, set};
  endfunction

  function automatic bit [31:0] base_of(bit [25:0] line);
    return {line, 6'd0};
  endfunction

  function automatic bit crosses(bit [31:0] address, int size);
    return int'(address[5:0]) + size > 64;
  endfunction

  function automatic bit [25:0] second_line(bit [31:0] address, bit [19:0] frame);
    return address[11:6] == 6'd63 ? {frame, 6'd0} : address[31:6] + 26'd1;
  endfunction

  // Byte i of an access, with the second half in the next line or the next page frame.
  function automatic bit [31:0] byte_address(bit [31:0] address, bit [19:0] frame, int i);
    int offset = int'(address[5:0]) + i;
    if (offset < 64)
      return {address[31:6], 6'(offset)};
    return {second_line(address, frame), 6'(offset - 64)};
  endfunction

  // REFERENCE MEMORY

  // golden: program order, every accepted store applied at acceptance
  // settled: every store known to have left the store queue
  // backing: the bus side, updated when an eviction's last beat is accepted
  byte unsigned golden[bit [31:0]];
  byte unsigned settled[bit [31:0]];
  byte unsigned backing[bit [31:0]];

  function automatic byte unsigned initial_byte(bit [31:0] address);
    bit [31:0] mixed = address * 32'h9E37_79B1;
    return mixed[31:24] ^ address[7:0];
  endfunction

  function automatic byte unsigned golden_byte(bit [31:0] address);
    return golden.exists(address) ? golden[address] : initial_byte(address);
  endfunction

  function automatic byte unsigned settled_byte(bit [31:0] address);
    return settled.exists(address) ? settled[address] : initial_byte(address);
  endfunction

  function automatic byte unsigned backing_byte(bit [31:0] address);
    return backing.exists(address) ? backing[address] : initial_byte(address);
  endfunction

  // STORES

  typedef struct {
    longint serial;
    bit [3:0] tag;
    int count;
    bit [15:0][31:0] address;
    bit [15:0][7:0] data;
    longint commit_cycle;
  } store_record_t;

  typedef struct {
    longint serial;
    bit [3:0] tag;
  } commit_entry_t;

  store_record_t pending_stores[$];     // accepted, not known to have drained
  commit_entry_t uncommitted[$];
  longint stores_accepted = '0;
  longint commit_through = '0;          // stores up to this serial may be committed
  int commit_percent = 100;
  bit commit_force;                     // drive commit_valid regardless, only while rst_n is low
  bit [3:0] next_store_tag = '0;
  longint store_entries = '0;           // entries taken since the last core reset, one or two a store

  function automatic void apply_to_settled(store_record_t store);
    for (int i = 0; i < store.count; i++)
      settled[store.address[i]] = store.data[i];
  endfunction

  function automatic void prove_drained(longint serial);
    while (pending_stores.size() != 0 && pending_stores[0].serial <= serial) begin
      apply_to_settled(pending_stores[0]);
      void'(pending_stores.pop_front());
    end
  endfunction

  // A byte seen on the bus side must be the settled value or the data of a store committed before cutoff.
  function automatic bit byte_plausible(bit [31:0] address, byte unsigned value, longint cutoff);
    if (value == settled_byte(address))
      return 1'b1;
    foreach (pending_stores[i]) begin
      if (pending_stores[i].commit_cycle < 0 || pending_stores[i].commit_cycle >= cutoff)
        continue;
      for (int j = 0; j < pending_stores[i].count; j++)
        if (pending_stores[i].address[j] == address && pending_stores[i].data[j] == value)
          return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void check_line_image(string what, bit [25:0] line, bit [7:0][63:0] image, longint cutoff);
    for (int b = 0; b < 64; b++) begin
      bit [31:0] address = {line, 6'(b)};
      byte unsigned value = image[b / 8][8 * (b % 8) +: 8];
      if (!byte_plausible(address, value, cutoff)) begin
        fail($sformatf("%s of line %h: byte %0d is %h, but memory must hold %h or the byte of a store committed earlier (program order value %h)",
                       what, line, b, value, settled_byte(address), golden_byte(address)));
        return;
      end
    end
  endfunction

  // LOADS

  typedef struct {
    longint id;
    bit [31:0] address;
    bit [19:0] frame;
    int size;
    bit sign;
    bit crossing;
    bit [25:0] line0;
    bit [25:0] line1;
    bit [127:0] expected;
    longint accept_cycle;
    bit cold0;                      // line certainly not cached when the first pass looked
    bit cold1;
    bit forward_disabled;
    longint control_epoch;
    longint older_stores;
    bit overdue;
  } load_record_t;

  typedef struct {
    longint accept_cycle;
    longint response_cycle;
    int latency;
    bit [1:0] status0;
    bit [1:0] status1;
  } load_result_t;

  load_record_t slot_load[16];          // read only while its slot is busy
  bit slot_busy[16] = '{default: '0};
  load_result_t results[longint];
  longint loads_accepted = '0;
  longint loads_lost_through = '0;      // loads up to this id were dropped by a core reset
  int hit_latency_max = -1;
  int load_bound = 3000;
  bit touched[bit [25:0]];

  function automatic int busy_slots();
    int count = 0;
    for (int i = 0; i < 16; i++)
      count += slot_busy[i];
    return count;
  endfunction

  function automatic bit load_overlaps_store(load_record_t load, store_record_t store);
    for (int i = 0; i < load.size; i++)
      for (int j = 0; j < store.count; j++)
        if (byte_address(load.address, load.frame, i) == store.address[j])
          return 1'b1;
    return 1'b0;
  endfunction

  // BUS SIDE

  typedef struct {
    bit [25:0] line;
    bit [7:0][63:0] data;
    int beats;
  } fill_record_t;

  typedef struct {
    bit [25:0] line;
    longint first_valid_cycle;
    longint accept_cycle;
  } fill_log_t;

  typedef struct {
    bit [25:0] line;
    bit [7:0][63:0] data;
    longint start_cycle;
    longint end_cycle;
  } eviction_log_t;

  fill_record_t fills[$];               // requested, beats still to send
  fill_log_t fill_log[$];
  eviction_log_t eviction_log[$];
  longint fill_requests_accepted = '0;
  longint credits_received = '0;
  longint beats_sent = '0;
  bit fill_request_pending = '0;
  bit [25:0] fill_request_line = '0;
  longint cached_since[bit [25:0]];     // last beat of the line's latest fill, dropped when it is evicted
  bit filled_since_reset[bit [25:0]];
  longint fill_done[bit [25:0]];
  bit evict_active = '0;
  bit [25:0] evict_line = '0;
  int evict_beats = '0;
  longint evict_start = '0;
  bit [7:0][63:0] evict_image = '0;

  // bus behaviour
  bit fill_hold = '0;
  longint fill_beat_limit = -1;         // beats_sent may not pass this, negative for no limit
  bit beat_logging = '0;
  bit beat_cycles[longint];
  int fill_gap_percent = '0;
  int fill_starve_percent = '0;
  int fill_starve_length = 40;
  int starve_left = '0;
  bit fill_request_hold = '0;
  int fill_request_stall_percent = '0;
  bit evict_hold = '0;
  int evict_stall_percent = '0;
  longint last_beat_cycle = -1;
  int seamless_fills = '0;              // fills whose first beat came in the cycle after the last beat of the one before

  logic next_fill_valid = '0;
  logic [63:0] next_fill_data = '0;
  logic next_fill_req_ready = '0;
  logic next_evict_ready = '0;

  // CONTROL REGISTER MODEL

  bit [2:0] control_expected = '0;
  bit control_known = 1'b1;
  bit control_writing = '0;
  longint control_epoch = '0;

  // CROSSING REGISTER MODEL

  bit crossing_expected = '0;
  bit crossing_known = 1'b1;
  bit crossing_writing = '0;
  longint crossing_unset_cycle = '0;    // last cycle in which the bit was not known to be set
  int crossing_loads_checked = '0;
  int crossing_loads_held = '0;

  // CORE PORT MONITOR

  int core_reset_low = '0;
  bit awaiting_ready = 1'b1;
  int cycles_since_release = '0;
  longint ready_after_reset_cycle = -1;
  longint first_accept_after_reset = -1;
  bit core_reset_active = 1'b1;
  bit core_reset_settled = '0;
  bit edge_checks = '0;
  longint last_accept_cycle = -1;
  longint last_accept_id = '0;
  bit last_accept_lost = '0;
  int request_wait = '0;
  int request_bound = 3000;
  bit seen_fill_req_valid = '0;
  bit seen_evict_valid = '0;
  longint resets_seen = '0;

  function automatic void track_core_reset();
    if (!rst_n) begin
      core_reset_low++;
      awaiting_ready = 1'b1;
      cycles_since_release = 0;
    end else begin
      core_reset_low = 0;
      if (awaiting_ready) begin
        cycles_since_release++;
        if (req_ready) begin
          if (cycles_since_release != READY_AFTER_RESET)
            fail($sformatf("req_ready first high in cycle %0d after rst_n rose, expected cycle %0d", cycles_since_release,
                           READY_AFTER_RESET));
          awaiting_ready = 1'b0;
          ready_after_reset_cycle = cycle;
          first_accept_after_reset = -1;
          edge_checks = 1'b1;
        end else if (cycles_since_release == READY_AFTER_RESET) begin
          fail($sformatf("req_ready still low in cycle %0d after rst_n rose", READY_AFTER_RESET));
        end
      end
    end
    core_reset_active = !rst_n || awaiting_ready;
    core_reset_settled = core_reset_low > 3;
  endfunction

  // The synchronizer lets the unit run for up to three cycles after rst_n falls.
  function automatic void check_quiet();
    if (core_reset_low > 3 || (core_reset_low == 0 && awaiting_ready))
      if (req_ready || resp_valid || fill_req_valid || fill_credit || evict_valid)
        fail($sformatf("output active during core reset or tag initialization: req_ready %b resp_valid %b fill_req_valid %b fill_credit %b evict_valid %b",
                       req_ready, resp_valid, fill_req_valid, fill_credit, evict_valid));
  endfunction

  // A core reset loses undrained stores and dirty lines, so program order restarts from the bus side.
  function automatic void reset_models();
    resets_seen++;
    for (int i = 0; i < 16; i++)
      slot_busy[i] = 1'b0;
    loads_lost_through = loads_accepted;
    golden = backing;
    settled = backing;
    pending_stores.delete();
    uncommitted.delete();
    fills.delete();
    credits_received = 0;
    beats_sent = 0;
    fill_requests_accepted = 0;
    fill_request_pending = 1'b0;
    store_entries = 0;
    last_beat_cycle = -1;
    cached_since.delete();
    filled_since_reset.delete();
    fill_done.delete();
    evict_active = 1'b0;
    starve_left = 0;
    control_expected = 3'b000;
    control_known = !control_writing;
    control_epoch++;
    crossing_expected = 1'b0;
    crossing_known = !crossing_writing;
  endfunction

  function automatic void observe_commit();
    commit_entry_t entry = '{default: '0};
    if (!commit_valid)
      return;
    if (uncommitted.size() == 0) begin
      fail("commit sent with no uncommitted store");
      return;
    end
    entry = uncommitted.pop_front();
    if (trace)
      $display("%0d commit store %0d tag %0d", cycle, entry.serial, entry.tag);
    if (commit_tag != entry.tag)
      fail($sformatf("bench sent commit tag %0d for store tag %0d", commit_tag, entry.tag));
    foreach (pending_stores[i])
      if (pending_stores[i].serial == entry.serial)
        pending_stores[i].commit_cycle = cycle;
  endfunction

  function automatic void accept_store();
    store_record_t store = '{default: '0};
    commit_entry_t entry = '{default: '0};
    store.serial = ++stores_accepted;
    store.tag = req_tag;
    store.count = int'(req_size);
    store.commit_cycle = -1;
    for (int i = 0; i < store.count; i++) begin
      store.address[i] = byte_address(req_addr, req_next_frame, i);
      store.data[i] = req_data[8 * i +: 8];
      golden[store.address[i]] = store.data[i];
    end
    pending_stores.push_back(store);
    if (trace)
      $display("%0d store %0d tag %0d address %h frame %h size %0d data %h", cycle, store.serial, store.tag, req_addr,
               req_next_frame, store.count, req_data);
    entry.serial = store.serial;
    entry.tag = store.tag;
    uncommitted.push_back(entry);
    store_entries += crosses(req_addr, store.count) ? 2 : 1;
    touched[req_addr[31:6]] = 1'b1;
    if (crosses(req_addr, store.count))
      touched[second_line(req_addr, req_next_frame)] = 1'b1;
    // no queue holds more stores than this, so older ones have drained
    prove_drained(store.serial - LARGEST_STORE_QUEUE);
  endfunction

  function automatic void accept_load();
    load_record_t load = '{default: '0};
    load.id = ++loads_accepted;
    load.address = req_addr;
    load.frame = req_next_frame;
    load.size = int'(req_size);
    load.sign = req_signed;
    load.crossing = crosses(req_addr, load.size);
    load.line0 = req_addr[31:6];
    load.line1 = load.crossing ? second_line(req_addr, req_next_frame) : 26'd0;
    load.accept_cycle = cycle;
    load.forward_disabled = control_known && !control_writing && control_expected[2];
    load.control_epoch = control_epoch;
    load.older_stores = stores_accepted;
    load.expected = '0;
    for (int i = 0; i < 16; i++) begin
      if (i < load.size)
        load.expected[8 * i +: 8] = golden_byte(byte_address(req_addr, req_next_frame, i));
      else
        load.expected[8 * i +: 8] = (load.sign && load.expected[8 * load.size - 1]) ? 8'hFF : 8'h00;
    end
    if (slot_busy[req_tag])
      fail($sformatf("bench reused busy load tag %0d", req_tag));
    slot_load[req_tag] = load;
    slot_busy[req_tag] = 1'b1;
    if (trace)
      $display("%0d load %0d tag %0d address %h frame %h size %0d", cycle, load.id, req_tag, req_addr, req_next_frame, load.size);
    last_accept_id = load.id;
    touched[load.line0] = 1'b1;
    if (load.crossing)
      touched[load.line1] = 1'b1;
  endfunction

  function automatic void observe_request();
    if (req_valid && req_ready) begin
      last_accept_cycle = cycle;
      last_accept_lost = !rst_n;
      if (rst_n) begin
        if (first_accept_after_reset < 0)
          first_accept_after_reset = cycle;
        if (req_store)
          accept_store();
        else
          accept_load();
      end
    end
    if (req_valid && !req_ready && !core_reset_active) begin
      request_wait++;
      if (request_wait == request_bound)
        fail($sformatf("request offered for %0d cycles without acceptance", request_bound));
    end else begin
      request_wait = 0;
    end
  endfunction

  function automatic bit line_filled(bit [25:0] line);
    return fill_done.exists(line) && fill_done[line] < cycle;
  endfunction

  function automatic void check_status(load_record_t load, int latency);
    bit first_pass;
    bit hit0;
    bit hit1;
    string name;
    name = $sformatf("load %0d (tag %0d, address %h, size %0d, accepted cycle %0d)", load.id, resp_tag, load.address, load.size, load.accept_cycle);
    first_pass = latency == FIRST_PASS_LATENCY;
    hit0 = resp_status0 == 2'b01;
    hit1 = resp_status1 == 2'b01;
    if (resp_status0 == 2'b00)
      fail($sformatf("%s: status0 is 00", name));
    if (load.crossing && resp_status1 == 2'b00)
      fail($sformatf("%s: crosses a line but status1 is 00", name));
    if (!load.crossing && resp_status1 != 2'b00)
      fail($sformatf("%s: does not cross a line but status1 is %b", name, resp_status1));
    if (latency < FIRST_PASS_LATENCY)
      fail($sformatf("%s: answered after %0d cycles", name, latency));
    if (first_pass && !(hit0 && (hit1 || !load.crossing)))
      fail($sformatf("%s: answered on its first pass but status %b %b", name, resp_status0, resp_status1));
    if (!first_pass && (hit0 || hit1))
      fail($sformatf("%s: status hit but answered after %0d cycles", name, latency));
    if (load.cold0 && resp_status0 != 2'b10)
      fail($sformatf("%s: line %h had not been filled at its first lookup, but status0 %b", name, load.line0, resp_status0));
    if (load.crossing && load.cold1 && resp_status1 != 2'b10)
      fail($sformatf("%s: line %h had not been filled at its first lookup, but status1 %b", name, load.line1, resp_status1));
    if (resp_status0 == 2'b10 && !line_filled(load.line0))
      fail($sformatf("%s: status0 miss, but no fill of line %h has completed", name, load.line0));
    if (resp_status1 == 2'b10 && !line_filled(load.line1))
      fail($sformatf("%s: status1 miss, but no fill of line %h has completed", name, load.line1));
  endfunction

  // The completing pass took the slot five cycles before the response, and CROSSING was known to be set
  // from then on, so the pass applied the bit whichever cycle its overlap check came in. The pass therefore
  // found no older overlapping store, and each had drained by its S1 cycle at the latest. A store drains
  // in the cycle after its commit at the earliest, so the response comes five cycles after that commit or
  // later.
  function automatic void check_crossing_wait(load_record_t load);
    bit held;
    held = 1'b0;
    foreach (pending_stores[i]) begin
      store_record_t store;
      store = pending_stores[i];
      if (store.serial > load.older_stores || !load_overlaps_store(load, store))
        continue;
      held |= store.commit_cycle < 0 || store.commit_cycle > load.accept_cycle;
      if (store.commit_cycle < 0)
        fail($sformatf("line-crossing load %0d (address %h, size %0d, accepted cycle %0d) answered with CROSSING set while the overlapping older store %0d is uncommitted",
                       load.id, load.address, load.size, load.accept_cycle, store.serial));
      else if (cycle < store.commit_cycle + FIRST_PASS_LATENCY)
        fail($sformatf("line-crossing load %0d (address %h, size %0d, accepted cycle %0d) answered with CROSSING set before the overlapping older store %0d could drain (committed in cycle %0d)",
                       load.id, load.address, load.size, load.accept_cycle, store.serial, store.commit_cycle));
    end
    crossing_loads_checked++;
    crossing_loads_held += held;
  endfunction

  function automatic void observe_response();
    load_record_t load = '{default: '0};
    load_result_t result = '{default: '0};
    int latency;
    if (!resp_valid)
      return;
    if (!slot_busy[resp_tag]) begin
      fail($sformatf("response with tag %0d, which has no load outstanding", resp_tag));
      return;
    end
    load = slot_load[resp_tag];
    slot_busy[resp_tag] = 1'b0;
    latency = int'(cycle - load.accept_cycle);
    if (trace)
      $display("%0d response load %0d tag %0d status %b %b latency %0d", cycle, load.id, resp_tag, resp_status0, resp_status1, latency);
    if (resp_data !== load.expected)
      fail($sformatf("load %0d (tag %0d, address %h, frame %h, size %0d, signed %b, accepted cycle %0d): data %h, expected %h (differing bits %h)",
                     load.id, resp_tag, load.address, load.frame, load.size, load.sign, load.accept_cycle, resp_data, load.expected,
                     resp_data ^ load.expected));
    check_status(load, latency);

    // forwarding disabled
    if (load.forward_disabled && load.control_epoch == control_epoch)
      foreach (pending_stores[i])
        if (pending_stores[i].serial <= load.older_stores && load_overlaps_store(load, pending_stores[i])
            && (pending_stores[i].commit_cycle < 0 || pending_stores[i].commit_cycle >= cycle))
          fail($sformatf("load %0d answered with forwarding disabled before the overlapping older store %0d was committed",
                         load.id, pending_stores[i].serial));

    // line-crossing forwarding disabled
    if (load.crossing && crossing_unset_cycle < cycle - FIRST_PASS_LATENCY)
      check_crossing_wait(load);

    if (latency == FIRST_PASS_LATENCY && latency - 1 > hit_latency_max)
      hit_latency_max = latency - 1;
    result.accept_cycle = load.accept_cycle;
    result.response_cycle = cycle;
    result.latency = latency;
    result.status0 = resp_status0;
    result.status1 = resp_status1;
    results[load.id] = result;
  endfunction

  // A line whose last fill beat had not arrived when the first pass looked cannot have hit, forwarding or not.
  function automatic bit certainly_missing(bit [25:0] line);
    return !cached_since.exists(line) || cached_since[line] > cycle;
  endfunction

  function automatic void classify_first_pass();
    for (int i = 0; i < 16; i++)
      if (slot_busy[i] && slot_load[i].accept_cycle + 2 == cycle) begin
        slot_load[i].cold0 = certainly_missing(slot_load[i].line0);
        slot_load[i].cold1 = slot_load[i].crossing && certainly_missing(slot_load[i].line1);
      end
  endfunction

  function automatic void report_state();
    $display("  ports: req_ready %b fill_req_valid %b fill_req_addr %h evict_valid %b evict_addr %h",
             req_ready, fill_req_valid, fill_req_addr, evict_valid, evict_addr);
    $display("  bench state: control %b (known %b), %0d uncommitted, %0d stores pending, credits %0d, beats %0d, eviction %b line %h beat %0d",
             control_expected, control_known, uncommitted.size(), pending_stores.size(), credits_received, beats_sent,
             evict_active, evict_line, evict_beats);
    foreach (fills[i])
      $display("  fill of line %h outstanding, %0d beats sent", fills[i].line, fills[i].beats);
    for (int i = 0; i < 16; i++)
      if (slot_busy[i])
        $display("  load %0d tag %0d address %h frame %h size %0d accepted cycle %0d", slot_load[i].id, i, slot_load[i].address,
                 slot_load[i].frame, slot_load[i].size, slot_load[i].accept_cycle);
  endfunction

  function automatic void check_bounds();
    for (int i = 0; i < 16; i++)
      if (slot_busy[i] && !slot_load[i].overdue && cycle - slot_load[i].accept_cycle > load_bound) begin
        slot_load[i].overdue = 1'b1;
        fail($sformatf("load %0d (tag %0d, address %h) not answered within %0d cycles", slot_load[i].id, i, slot_load[i].address, load_bound));
        report_state();
      end
  endfunction

  function automatic void observe_fill_credit();
    if (!fill_credit)
      return;
    credits_received++;
    if (credits_received > 8 * fill_requests_accepted)
      fail($sformatf("fill credit %0d returned, but only %0d fills were requested in earlier cycles", credits_received, fill_requests_accepted));
  endfunction

  function automatic void observe_fill_request();
    fill_log_t entry = '{default: '0};
    fill_record_t fill = '{default: '0};
    if (fill_request_pending && (!fill_req_valid || fill_req_addr != fill_request_line))
      fail($sformatf("fill request for line %h withdrawn or changed before fill_req_ready", fill_request_line));
    if (!fill_req_valid) begin
      fill_request_pending = 1'b0;
      return;
    end
    if (!fill_request_pending) begin
      entry.line = fill_req_addr;
      entry.first_valid_cycle = cycle;
      entry.accept_cycle = -1;
      fill_log.push_back(entry);
    end
    if (evict_active && evict_line == fill_req_addr)
      fail($sformatf("fill request for line %h while its eviction (started cycle %0d) is still in progress", fill_req_addr, evict_start));
    if (!fill_req_ready) begin
      fill_request_pending = 1'b1;
      fill_request_line = fill_req_addr;
      return;
    end
    fill_request_pending = 1'b0;
    if (trace)
      $display("%0d fill request line %h", cycle, fill_req_addr);
    if (fills.size() >= 2)
      fail($sformatf("fill request for line %h with two fills already outstanding", fill_req_addr));
    foreach (fills[i])
      if (fills[i].line == fill_req_addr)
        fail($sformatf("line %h requested again while its fill is outstanding", fill_req_addr));
    fill.line = fill_req_addr;
    fill.beats = 0;
    for (int b = 0; b < 64; b++)
      fill.data[b / 8][8 * (b % 8) +: 8] = backing_byte({fill_req_addr, 6'(b)});
    check_line_image("fill request", fill_req_addr, fill.data, cycle);
    fills.push_back(fill);
    fill_requests_accepted++;
    filled_since_reset[fill_req_addr] = 1'b1;
    fill_log[fill_log.size() - 1].accept_cycle = cycle;
  endfunction

  function automatic void observe_eviction();
    eviction_log_t entry = '{default: '0};
    if (!evict_valid)
      return;
    if (!evict_active) begin
      evict_active = 1'b1;
      evict_line = evict_addr;
      evict_beats = 0;
      evict_start = cycle;
      cached_since.delete(evict_addr);
      if (!filled_since_reset.exists(evict_addr))
        fail($sformatf("eviction of line %h, which has not been filled since reset", evict_addr));
      if (fill_req_valid && fill_req_addr == evict_addr)
        fail($sformatf("eviction of line %h starts while a fill request for it is presented", evict_addr));
      foreach (fills[i])
        if (fills[i].line == evict_addr)
          fail($sformatf("eviction of line %h while its fill is outstanding", evict_addr));
    end else if (evict_addr != evict_line) begin
      fail($sformatf("evict_addr changed from %h to %h within one eviction", evict_line, evict_addr));
    end
    if (evict_last != (evict_beats == 7))
      fail($sformatf("evict_last %b on beat %0d of the eviction of line %h", evict_last, evict_beats, evict_line));
    if (!evict_ready)
      return;
    evict_image[evict_beats] = evict_data;
    evict_beats++;
    if (evict_beats < 8)
      return;
    if (trace)
      $display("%0d eviction line %h started cycle %0d", cycle, evict_line, evict_start);
    check_line_image("eviction", evict_line, evict_image, evict_start);
    for (int b = 0; b < 64; b++)
      backing[{evict_line, 6'(b)}] = evict_image[b / 8][8 * (b % 8) +: 8];
    entry.line = evict_line;
    entry.data = evict_image;
    entry.start_cycle = evict_start;
    entry.end_cycle = cycle;
    eviction_log.push_back(entry);
    evict_active = 1'b0;
  endfunction

  // Beats go out only against credits held, in request order; the bench may hold or starve them.
  function automatic void plan_bus();
    next_fill_valid = 1'b0;
    next_fill_data = {random_word(), random_word()};
    if (core_reset_low != 0) begin
      next_fill_req_ready = 1'b0;
      next_evict_ready = 1'b0;
      return;
    end
    next_fill_req_ready = !fill_request_hold && !chance(fill_request_stall_percent);
    next_evict_ready = !evict_hold && !chance(evict_stall_percent);
    if (fill_hold || fills.size() == 0 || credits_received <= beats_sent || (fill_beat_limit >= 0 && beats_sent >= fill_beat_limit))
      return;
    if (starve_left > 0) begin
      starve_left--;
      return;
    end
    if (chance(fill_starve_percent)) begin
      starve_left = 1 + random_below(fill_starve_length);
      return;
    end
    if (chance(fill_gap_percent))
      return;
    next_fill_valid = 1'b1;
    next_fill_data = fills[0].data[fills[0].beats];
    if (fills[0].beats == 0 && last_beat_cycle == cycle)
      seamless_fills++;
    last_beat_cycle = cycle + 1;
    if (beat_logging)
      beat_cycles[cycle + 1] = 1'b1;
    fills[0].beats++;
    beats_sent++;
    if (fills[0].beats == 8) begin
      if (trace)
        $display("%0d last beat of line %h", cycle + 1, fills[0].line);
      fill_done[fills[0].line] = cycle + 1;
      cached_since[fills[0].line] = cycle + 1;
      void'(fills.pop_front());
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    seen_fill_req_valid = fill_req_valid;
    seen_evict_valid = evict_valid;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run not finished after %0d cycles", cycle_limit));
      finish_run();
    end
    if (scan_mode) begin
      next_fill_valid = 1'b0;
      next_fill_req_ready = 1'b0;
      next_evict_ready = 1'b0;
    end else begin
      track_core_reset();
      if (core_reset_low == 0) begin
        observe_commit();
        observe_response();
      end
      observe_request();
      if (core_reset_low == 0) begin
        observe_fill_credit();
        observe_fill_request();
        observe_eviction();
        classify_first_pass();
        check_bounds();
      end else if (core_reset_low == 1) begin
        reset_models();
      end
      check_quiet();
      plan_bus();
    end
    if (scan_mode || core_reset_active || !crossing_known || crossing_writing || !crossing_expected)
      crossing_unset_cycle = cycle;
  end

  always @(negedge clk) begin
    fill_valid = next_fill_valid;
    fill_data = next_fill_data;
    fill_req_ready = next_fill_req_ready;
    evict_ready = next_evict_ready;
  end

  // Commits go to the oldest uncommitted store, never in the cycle of its acceptance.
  always @(negedge clk) begin
    commit_valid = commit_force;
    commit_tag = 4'(random_word());
    if (!core_reset_active && !scan_mode && uncommitted.size() != 0 && uncommitted[0].serial <= commit_through && chance(commit_percent)) begin
      commit_valid = 1'b1;
      commit_tag = uncommitted[0].tag;
    end
  end

  // OUTPUT TIMING

  // Every output comes from a flip-flop, so it may change only at a rising edge of its clock.
  always @(req_ready or resp_valid or resp_tag or resp_data or resp_status0 or resp_status1 or fill_req_valid or fill_req_addr
           or fill_credit or evict_valid or evict_addr or evict_data or evict_last)
    if (edge_checks && !scan_mode && $realtime != clk_rise_ns)
      fail("core output changed away from a rising edge of clk");

  always @(reg_ack or reg_rdata)
    if (edge_checks && !scan_mode && $realtime != clk_reg_rise_ns)
      fail("register-port output changed away from a rising edge of clk_reg");

  // REGISTER PORT MONITOR

  bit reg_ack_seen = '0;
  bit reg_ack_before = '0;
  bit [31:0] reg_rdata_seen = '0;
  bit [31:0] reg_rdata_before = '0;
  int reg_reset_low = '0;
  int reg_since_reset = 100;
  int reg_core_reset_cycles = '0;
  int reg_since_core_reset = 100;

  always @(posedge clk_reg) begin
    reg_ack_before = reg_ack_seen;
    reg_rdata_before = reg_rdata_seen;
    reg_ack_seen = reg_ack;
    reg_rdata_seen = reg_rdata;
    if (!rst_reg_n) begin
      reg_reset_low++;
      reg_since_reset = 0;
    end else begin
      reg_reset_low = 0;
      reg_since_reset++;
    end
    if (core_reset_settled) begin
      reg_core_reset_cycles++;
      reg_since_core_reset = 0;
    end else begin
      reg_core_reset_cycles = 0;
      reg_since_core_reset++;
    end
    if (!scan_mode && edge_checks) begin
      if (reg_reset_low > 3 && reg_ack)
        fail("reg_ack high during register-port reset");
      if (reg_ack && !reg_ack_before && reg_reset_low == 0) begin
        if (!reg_req)
          fail("reg_ack rose without a register request");
        if (reg_core_reset_cycles > 3)
          fail("register transfer completed while the core domain is in reset");
      end
      if (!reg_ack && reg_ack_before && reg_req && reg_since_reset > 3 && reg_since_core_reset > 8)
        fail("reg_ack fell while reg_req was still high");
      if (reg_ack && reg_ack_before && !reg_write && reg_rdata != reg_rdata_before)
        fail("reg_rdata changed while reg_ack was high");
    end
  end

  // REGISTER READ DATA

  // reg_rdata holds from the clk_reg edge in which reg_ack rises until the edge at which the next request
  // starts, the first that samples reg_req high after reg_ack was seen low. Outputs and reg_req are sampled at
  // falling edges of clk_reg, so each comparison spans one rising edge. The agent raises reg_req at a falling
  // edge, which may land before or after this sample, so the hold can end one edge early but never late.
  // A change to 0 is allowed while one of the last three samples of rst_reg_n is low, the reach of its
  // synchronizer, and the hold goes on through the reset. The test modes clock the port from clk, so the
  // watch stops there until the next register-port reset.
  bit [2:0] reg_reset_samples = '1;     // rst_reg_n at the last three rising edges of clk_reg
  bit rdata_watch = '0;
  bit rdata_hold = '0;
  bit rdata_ack_low = '0;               // reg_ack seen low since the hold began
  bit [31:0] rdata_previous = '0;
  bit ack_previous = '0;
  longint rdata_holds = '0;             // holds begun
  longint rdata_edges = '0;             // clk_reg edges judged inside a hold
  longint rdata_resets = '0;            // changes to 0 in a register-port reset inside a hold

  always @(posedge clk_reg)
    reg_reset_samples = {reg_reset_samples[1:0], rst_reg_n};

  always @(posedge scan_mode) begin
    rdata_watch = 1'b0;
    rdata_hold = 1'b0;
  end

  always @(negedge clk_reg) begin
    if (scan_mode) begin
      rdata_watch = 1'b0;
      rdata_hold = 1'b0;
    end else if (rdata_watch) begin

      // judge the edge
      if (rdata_hold) begin
        rdata_edges++;
        if (reg_rdata != rdata_previous) begin
          if (reg_reset_samples != 3'b111 && reg_rdata == 32'h0)
            rdata_resets++;
          else
            fail($sformatf("reg_rdata changed from %h to %h while held for a transfer whose reg_ack rose", rdata_previous,
                           reg_rdata));
        end
      end

      // track the hold
      if (reg_ack && !ack_previous) begin
        rdata_hold = 1'b1;
        rdata_holds++;
        rdata_ack_low = 1'b0;
      end else if (rdata_hold) begin
        if (!reg_ack)
          rdata_ack_low = 1'b1;
        if (rdata_ack_low && reg_req)
          rdata_hold = 1'b0;
      end
    end else if (!reg_reset_samples[0]) begin
      rdata_watch = 1'b1;
    end
    rdata_previous = reg_rdata;
    ack_previous = reg_ack;
  end

  // REGISTER ROUND TRIP

  localparam int ACKNOWLEDGE_CYCLES = 6; // clk_reg cycles from the edge that samples reg_req to reg_ack, each way

  bit reg_req_before = '0;
  int request_edges = -1;
  int release_edges = -1;

  // Only with clk at 850 MHz and both domains long out of reset. This block reads reg_ack as the previous
  // edge left it, so the limit falls due one edge after the sixth.
  always @(posedge clk_reg) begin
    bit bound_applies;
    bound_applies = clk_period_ns < 1.2 && !scan_mode && edge_checks && rst_reg_n && reg_since_reset > 8
                    && !core_reset_active && reg_since_core_reset > 8;
    if (!bound_applies) begin
      request_edges = -1;
      release_edges = -1;
    end else begin
      if (reg_req && !reg_req_before && !reg_ack)
        request_edges = 0;
      else if (request_edges >= 0)
        request_edges = reg_ack ? -1 : request_edges + 1;
      if (!reg_req && reg_req_before && reg_ack)
        release_edges = 0;
      else if (release_edges >= 0)
        release_edges = reg_ack ? release_edges + 1 : -1;
      if (request_edges > ACKNOWLEDGE_CYCLES)
        fail($sformatf("reg_ack not high %0d clk_reg cycles after reg_req was sampled high", ACKNOWLEDGE_CYCLES));
      if (release_edges > ACKNOWLEDGE_CYCLES)
        fail($sformatf("reg_ack not low %0d clk_reg cycles after reg_req was sampled low", ACKNOWLEDGE_CYCLES));
      if (request_edges > ACKNOWLEDGE_CYCLES)
        request_edges = -1;
      if (release_edges > ACKNOWLEDGE_CYCLES)
        release_edges = -1;
    end
    reg_req_before = reg_req;
  end

  // REGISTER TRANSFER TIMES

  longint clk_reg_edges = '0;
  bit request_sampled = '0;
  longint request_edge = -1;            // first clk_reg edge that samples reg_req high
  longint release_edge = -1;            // first edge after that which samples it low
  longint ack_rise_edge = -1;
  longint ack_fall_edge = -1;
  real request_ns = -1.0;
  real request_due_ns = -1.0;           // edge by which reg_ack must be high
  real release_ns = -1.0;
  real release_due_ns = -1.0;
  real ack_rise_ns = -1.0;
  bit ack_fell_early = '0;

  always @(posedge clk_reg) begin
    clk_reg_edges++;
    if (reg_req && !request_sampled) begin
      request_sampled = 1'b1;
      request_edge = clk_reg_edges;
      request_ns = $realtime;
      release_edge = -1;
      ack_rise_edge = -1;
      ack_fall_edge = -1;
      request_due_ns = -1.0;
      release_due_ns = -1.0;
      ack_fell_early = 1'b0;
    end else if (!reg_req && request_sampled) begin
      request_sampled = 1'b0;
      release_edge = clk_reg_edges;
      release_ns = $realtime;
    end
    if (request_edge >= 0 && clk_reg_edges == request_edge + ACKNOWLEDGE_CYCLES)
      request_due_ns = $realtime;
    if (release_edge >= 0 && clk_reg_edges == release_edge + ACKNOWLEDGE_CYCLES)
      release_due_ns = $realtime;
  end

  always @(posedge reg_ack)
    if (request_edge >= 0 && ack_rise_edge < 0) begin
      ack_rise_edge = clk_reg_edges;
      ack_rise_ns = $realtime;
    end

  always @(negedge reg_ack) begin
    if (ack_rise_edge >= 0 && ack_fall_edge < 0)
      ack_fall_edge = clk_reg_edges;
    if (reg_req)
      ack_fell_early = 1'b1;
  end

  // CORE RESET WINDOW

  // The bench marks the core domain as in reset from the third clk edge that samples rst_n low until the
  // second edge that samples it high again, where the synchronizer has passed the release on. reg_ack may
  // not rise in between. A rise at the edge that opens the window was launched before the reset acted.
  bit core_in_reset = '0;
  int window_low_edges = '0;
  int window_high_edges = '0;
  real core_reset_fall_ns = -1.0;
  real core_reset_open_ns = -1.0;
  real core_reset_close_ns = -1.0;
  longint core_reset_close_edge = '0;   // clk_reg edges counted when the window closed
  int acks_in_reset = '0;

  always @(negedge rst_n)
    core_reset_fall_ns = $realtime;

  always @(posedge clk) begin
    if (!rst_n) begin
      window_high_edges = 0;
      window_low_edges++;
      if (window_low_edges == 3) begin
        core_in_reset = 1'b1;
        core_reset_open_ns = $realtime;
      end
    end else begin
      window_low_edges = 0;
      if (core_in_reset) begin
        window_high_edges++;
        if (window_high_edges == 2) begin
          core_in_reset = 1'b0;
          core_reset_close_ns = $realtime;
          core_reset_close_edge = clk_reg_edges;
        end
      end
    end
  end

  always @(posedge reg_ack)
    if (edge_checks && !scan_mode && core_in_reset && $realtime > core_reset_open_ns) begin
      acks_in_reset++;
      fail($sformatf("reg_ack rose while the core domain is in reset (rst_n fell at %0.3f ns, reset acted from %0.3f ns)",
                     core_reset_fall_ns, core_reset_open_ns));
    end

  // HANDSHAKE JUDGEMENT

  // A phase of the handshake is held to its bound when its six clk_reg cycles end before rst_n fell or begin
  // after the core reset window closed.
  function automatic bit clear_of_core_reset(real from_ns, real due_ns);
    return (due_ns >= 0.0 && due_ns < core_reset_fall_ns) || from_ns > core_reset_close_ns;
  endfunction

  function automatic string handshake_fault();
    if (ack_rise_edge < 0)
      return "reg_ack never rose";
    if (ack_rise_edge > request_edge + ACKNOWLEDGE_CYCLES && clear_of_core_reset(request_ns, request_due_ns))
      return $sformatf("reg_ack rose %0d clk_reg cycles after reg_req was sampled high at %0.3f ns", ack_rise_edge - request_edge,
                       request_ns);
    if (ack_fell_early)
      return "reg_ack fell while reg_req was high";
    if (release_edge < 0 || ack_fall_edge < 0)
      return "handshake not finished";
    if (ack_fall_edge > release_edge + ACKNOWLEDGE_CYCLES && clear_of_core_reset(release_ns, release_due_ns))
      return $sformatf("reg_ack fell %0d clk_reg cycles after reg_req was sampled low at %0.3f ns", ack_fall_edge - release_edge,
                       release_ns);
    return "";
  endfunction

  // REGISTER PORT AGENT

  bit reg_last_done = '0;
  bit [31:0] reg_last_rdata = '0;

  // A transfer is abandoned when rst_reg_n falls; immediate starts in the current clk_reg cycle.
  task automatic register_access(input bit write, input bit [7:0] address, input bit [31:0] data, input bit immediate = 1'b0);
    int waited;
    reg_last_done = 1'b0;
    if (!immediate)
      @(negedge clk_reg);
    if (!rst_reg_n)
      return;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (!reg_ack_seen) begin
      @(negedge clk_reg);
      if (!rst_reg_n) begin
        reg_req = 1'b0;
        return;
      end
      waited = core_reset_active ? 0 : waited + 1;
      if (waited > REGISTER_ROUND_TRIP_LIMIT) begin
        fail($sformatf("no reg_ack within %0d clk_reg cycles for address %h", REGISTER_ROUND_TRIP_LIMIT, address));
        reg_req = 1'b0;
        return;
      end
    end
    reg_last_rdata = reg_rdata_seen;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack_seen) begin
      @(negedge clk_reg);
      if (!rst_reg_n)
        return;
      waited++;
      if (waited > REGISTER_ROUND_TRIP_LIMIT) begin
        fail("reg_ack did not fall after reg_req fell");
        return;
      end
    end
    reg_last_done = 1'b1;
  endtask

  task automatic write_control(input bit [31:0] value);
    bit [2:0] previous;
    previous = control_expected;
    control_writing = 1'b1;
    control_epoch++;
    register_access(1'b1, ADDRESS_CONTROL, value);
    control_writing = 1'b0;
    control_epoch++;
    if (trace)
      $display("%0d control write %h %s", cycle, value, reg_last_done ? "done" : "abandoned");
    if (!reg_last_done)
      control_known = 1'b0;
    else if (value[1:0] == 2'b11)
      control_expected = {value[2], previous[1:0]};
    else
      control_expected = value[2:0];
  endtask

  task automatic read_control_check();
    register_access(1'b0, ADDRESS_CONTROL, 32'h0);
    if (!reg_last_done)
      return;
    if (reg_last_rdata[31:3] != 0 || reg_last_rdata[1:0] == 2'b11)
      fail($sformatf("CONTROL reads %h", reg_last_rdata));
    if (control_known && reg_last_rdata[2:0] != control_expected)
      fail($sformatf("CONTROL reads %h, expected %h", reg_last_rdata, control_expected));
    control_expected = reg_last_rdata[2:0];
    control_known = 1'b1;
  endtask

  task automatic set_control(input bit [31:0] value);
    write_control(value);
    read_control_check();
  endtask

  task automatic write_crossing(input bit [31:0] value);
    crossing_writing = 1'b1;
    register_access(1'b1, ADDRESS_CROSSING, value);
    crossing_writing = 1'b0;
    if (trace)
      $display("%0d crossing write %h %s", cycle, value, reg_last_done ? "done" : "abandoned");
    if (!reg_last_done)
      crossing_known = 1'b0;
    else
      crossing_expected = value[0];
  endtask

  task automatic read_crossing_check();
    register_access(1'b0, ADDRESS_CROSSING, 32'h0);
    if (!reg_last_done)
      return;
    if (reg_last_rdata[31:1] != 0)
      fail($sformatf("CROSSING reads %h", reg_last_rdata));
    else if (crossing_known && reg_last_rdata[0] != crossing_expected)
      fail($sformatf("CROSSING reads %h, expected %h", reg_last_rdata, crossing_expected));
    crossing_expected = reg_last_rdata[0];
    crossing_known = 1'b1;
  endtask

  task automatic set_crossing(input bit [31:0] value);
    write_crossing(value);
    read_crossing_check();
  endtask

  task automatic expect_register(input bit [7:0] address, input bit [31:0] value);
    register_access(1'b0, address, 32'h0);
    if (reg_last_done && reg_last_rdata != value)
      fail($sformatf("register %h reads %h, expected %h", address, reg_last_rdata, value));
  endtask

  // REQUEST DRIVER

  longint sent_cycle = '0;
  longint sent_id = '0;
  bit sent_accepted = '0;
  bit sent_lost = '0;
  int slot_cursor = '0;

  task automatic align();
    if ($realtime != clk_fall_ns)
      @(negedge clk);
  endtask

  task automatic wait_cycles(input int count);
    align();
    repeat (count) @(negedge clk);
  endtask

  function automatic void idle_request();
    req_valid = 1'b0;
    req_store = 1'b0;
    req_tag = 4'(random_word());
    req_addr = random_word();
    req_next_frame = 20'(random_word());
    req_size = 5'(random_word());
    req_signed = 1'(random_word());
    req_data = random_data();
  endfunction

  // Drives at the falling edge and returns at the falling edge after acceptance, so calls run back to back.
  task automatic send_request(input bit store, input bit [3:0] tag, input bit [31:0] address, input bit [19:0] frame,
                              input int size, input bit sign, input bit [127:0] data, input int patience = 0);
    int waited;
    align();
    req_valid = 1'b1;
    req_store = store;
    req_tag = tag;
    req_addr = address;
    req_next_frame = frame;
    req_size = 5'(size);
    req_signed = sign;
    req_data = data;
    waited = 0;
    sent_accepted = 1'b0;
    forever begin
      @(negedge clk);
      if (last_accept_cycle == cycle) begin
        sent_accepted = 1'b1;
        sent_cycle = last_accept_cycle;
        sent_id = last_accept_id;
        sent_lost = last_accept_lost;
        break;
      end
      waited++;
      if (patience != 0 && waited >= patience)
        break;
    end
    idle_request();
  endtask

  function automatic int free_slot();
    for (int i = 0; i < 16; i++) begin
      int slot;
      slot = (slot_cursor + i) % 16;
      if (!slot_busy[slot]) begin
        slot_cursor = slot + 1;
        return slot;
      end
    end
    return -1;
  endfunction

  task automatic issue_load(input bit [31:0] address, input int size, input bit sign = 1'b0, input bit [19:0] frame = 20'h0);
    int slot;
    align();
    slot = free_slot();
    while (slot < 0) begin
      @(negedge clk);
      slot = free_slot();
    end
    if (!crosses(address, size) || address[11:6] != 6'd63)
      frame = 20'(random_word());
    send_request(1'b0, 4'(slot), address, frame, size, sign, random_data());
  endtask

  task automatic issue_store(input bit [31:0] address, input int size, input bit [127:0] data, input bit [19:0] frame = 20'h0,
                             input int patience = 0);
    if (!crosses(address, size) || address[11:6] != 6'd63)
      frame = 20'(random_word());
    send_request(1'b1, next_store_tag, address, frame, size, 1'(random_word()), data, patience);
    if (sent_accepted && !sent_lost)
      next_store_tag++;
  endtask

  // COMMON STEPS

  function automatic bit load_lost(longint id);
    return id <= loads_lost_through && !results.exists(id);
  endfunction

  task automatic wait_load(input longint id);
    align();
    while (!results.exists(id) && !load_lost(id))
      @(negedge clk);
  endtask

  task automatic load_and_wait(input bit [31:0] address, input int size);
    issue_load(address, size);
    wait_load(sent_id);
  endtask

  task automatic commit_all();
    int waited;
    commit_through = stores_accepted;
    align();
    waited = 0;
    while (uncommitted.size() != 0 && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // After this many calm cycles every committed store has drained, so the settled image catches up.
  task automatic wait_quiet(input int calm_cycles, input int limit = 20000);
    int calm;
    int waited;
    align();
    calm = 0;
    waited = 0;
    while (calm < calm_cycles) begin
      @(negedge clk);
      waited++;
      if (busy_slots() == 0 && fills.size() == 0 && !evict_active && uncommitted.size() == 0 && !seen_fill_req_valid
          && !seen_evict_valid && !core_reset_active)
        calm++;
      else
        calm = 0;
      if (waited > limit) begin
        fail($sformatf("unit not quiet after %0d cycles: %0d loads, %0d fills, eviction %b, %0d uncommitted",
                       limit, busy_slots(), fills.size(), evict_active, uncommitted.size()));
        return;
      end
    end
    if (credits_received != 8 * fill_requests_accepted)
      fail($sformatf("%0d fill credits returned for %0d completed fills", credits_received, fill_requests_accepted));
    prove_drained(stores_accepted);
  endtask

  task automatic settle();
    commit_all();
    wait_quiet(64);
  endtask

  task automatic check_line(input bit [25:0] line);
    longint ids[4] = '{default: '0};
    for (int i = 0; i < 4; i++) begin
      issue_load(base_of(line) + 16 * i, 16);
      ids[i] = sent_id;
    end
    for (int i = 0; i < 4; i++)
      wait_load(ids[i]);
  endtask

  task automatic make_resident(input bit [25:0] line);
    load_and_wait(base_of(line), 8);
  endtask

  task automatic make_dirty(input bit [25:0] line, input int offset);
    issue_store(base_of(line) + offset, 1, {120'h0, ~golden_byte(base_of(line) + offset)});
    settle();
  endtask

  // A committed store stuck at the head stays invisible to loads, which forward from it, so push more
  // stores than the largest queue through a resident line and require each to be accepted in time.
  task automatic prove_queue_drains(input string what);
    bit [25:0] line = line_at(20'h7F000, 6'd61);
    make_resident(line);
    for (int i = 0; i < LARGEST_STORE_QUEUE + 4; i++) begin
      issue_store(base_of(line) + i, 1, random_data(), 20'h0, 400);
      if (!sent_accepted) begin
        fail($sformatf("%s: store queue stopped draining", what));
        break;
      end
      commit_through = stores_accepted;
    end
    settle();
  endtask

  // Stores to a resident line, offered back to back; counts the cycles in which req_ready held one back.
  task automatic store_burst(input bit [25:0] line, input int count, input string what, output int gaps);
    longint previous;
    previous = -1;
    gaps = 0;
    for (int i = 0; i < count; i++) begin
      issue_store(base_of(line) + 8 * (i % 8), 8, random_data(), 20'h0, 24);
      if (!sent_accepted) begin
        fail($sformatf("%s: store to a resident line not accepted", what));
        break;
      end
      if (previous >= 0 && sent_cycle != previous + 1)
        gaps += int'(sent_cycle - previous - 1);
      previous = sent_cycle;
    end
  endtask

  function automatic int fill_requests_since(bit [25:0] line, longint since);
    int count;
    count = 0;
    foreach (fill_log[i])
      if (fill_log[i].line == line && fill_log[i].first_valid_cycle >= since)
        count++;
    return count;
  endfunction

  function automatic longint first_fill_request(bit [25:0] line, longint since);
    foreach (fill_log[i])
      if (fill_log[i].line == line && fill_log[i].first_valid_cycle >= since)
        return fill_log[i].first_valid_cycle;
    return -1;
  endfunction

  function automatic int find_eviction(bit [25:0] line, longint since);
    foreach (eviction_log[i])
      if (eviction_log[i].line == line && eviction_log[i].start_cycle >= since)
        return i;
    return -1;
  endfunction

  function automatic byte unsigned evicted_byte(int index, int offset);
    return eviction_log[index].data[offset / 8][8 * (offset % 8) +: 8];
  endfunction

  task automatic final_sweep();
    bit [25:0] lines[$];
    longint ids[$];
    foreach (touched[line])
      lines.push_back(line);
    foreach (lines[i])
      for (int k = 0; k < 4; k++) begin
        issue_load(base_of(lines[i]) + 16 * k, 16);
        ids.push_back(sent_id);
      end
    foreach (ids[i])
      wait_load(ids[i]);
    settle();
  endtask

  task automatic idle_inputs();
    idle_request();
    commit_through = 0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'h0;
    reg_wdata = 32'h0;
    scan_mode = 1'b0;
    scan_enable = 1'b0;
    scan_in = 16'h0;
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    wait_cycles(16);
    repeat (4) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    wait_cycles(2);
    rst_n = 1'b1;
    while (core_reset_active)
      @(negedge clk);
  endtask

  task automatic core_reset(input int low_cycles);
    align();
    #(clk_period_ns * 0.3);
    rst_n = 1'b0;
    wait_cycles(low_cycles);
    #(clk_period_ns * 0.2);
    rst_n = 1'b1;
  endtask

  task automatic expect_latency(input longint id, input int latency, input string what);
    if (!results.exists(id))
      fail($sformatf("%s: load %0d has no result", what, id));
    else if (results[id].latency != latency)
      fail($sformatf("%s: load %0d answered after %0d cycles, expected %0d", what, id, results[id].latency, latency));
  endtask

  task automatic expect_answered(input longint id, input string what);
    if (!results.exists(id))
      fail($sformatf("%s: load %0d not answered", what, id));
  endtask

  // REGISTER CASES

  task automatic case_registers();
    $display("CASE registers");
    expect_register(ADDRESS_ID, IDENTIFIER);
    register_access(1'b1, ADDRESS_ID, 32'hFFFF_FFFF);
    expect_register(ADDRESS_ID, IDENTIFIER);
    expect_register(8'h0C, 32'h0);
    register_access(1'b1, 8'h0C, 32'hFFFF_FFFF);
    expect_register(8'h0C, 32'h0);
    expect_register(8'hFC, 32'h0);
    read_control_check();
    set_control(32'hFFFF_FFF8);
    set_control(32'h2);
    set_control(32'h7);
    set_control(32'h3);
    set_control(32'h1);
    set_control(32'h4);
    set_control(32'h0);
  endtask

  // Addresses beside CROSSING that hold no register.
  function automatic bit [7:0] unmapped_address(input int index);
    bit [7:0] addresses[6] = '{8'h09, 8'h0A, 8'h0C, 8'h18, 8'h48, 8'h88};
    return addresses[index];
  endfunction

  task automatic case_crossing_register();
    $display("CASE CROSSING register");
    read_crossing_check();
    set_crossing(32'h1);
    set_crossing(32'hFFFF_FFFE);
    set_crossing(32'hFFFF_FFFF);
    expect_register(ADDRESS_ID, IDENTIFIER);

    // writes elsewhere with bit 0 opposite leave CROSSING alone, and a CROSSING write leaves CONTROL alone
    for (int state = 1; state >= 0; state--) begin
      bit [31:0] other;
      other = state != 0 ? 32'h0 : 32'hFFFF_FFFF;
      set_crossing(32'(state));
      read_control_check();
      set_control(state != 0 ? 32'h6 : 32'h5);
      register_access(1'b1, ADDRESS_ID, other);
      for (int i = 0; i < 6; i++)
        register_access(1'b1, unmapped_address(i), other);
      read_crossing_check();
      read_control_check();
      expect_register(ADDRESS_ID, IDENTIFIER);
      for (int i = 0; i < 6; i++)
        expect_register(unmapped_address(i), 32'h0);
    end
    set_control(32'h0);
  endtask

  // FIRST DESIGN REVIEW CASES

  // R1: a store's hit and way follow a victim claim; a clean and a dirty target
  task automatic case_stale_store_record(input bit dirty, input bit [19:0] tag_base);
    bit [25:0] target;
    bit [25:0] other;
    bit [25:0] intruder;
    $display("CASE R1 stale store record, %s target", dirty ? "dirty" : "clean");
    target = line_at(tag_base, 6'd9);
    other = line_at(tag_base + 1, 6'd9);
    intruder = line_at(tag_base + 2, 6'd9);
    set_control(32'h2);
    make_resident(target);
    if (dirty)
      make_dirty(target, 32);
    set_control(32'h1);
    make_resident(other);
    set_control(32'h2);
    issue_store(base_of(target) + 8, 8, random_data());
    wait_cycles(8);
    if (dirty)
      evict_hold = 1'b1;
    load_and_wait(base_of(intruder), 8);
    commit_all();
    wait_cycles(100);
    if (dirty && fill_requests_since(target, cycle - 100) != 0)
      fail("R1: refetch of the dirty target requested while its eviction is held");
    evict_hold = 1'b0;
    settle();
    prove_queue_drains("R1");
    check_line(target);
    check_line(intruder);
    check_line(other);
    set_control(32'h0);
  endtask

  // R1: a store that misses with both fill buffers busy must still fetch its line and drain
  task automatic case_store_without_buffer();
    bit [25:0] first;
    bit [25:0] second;
    bit [25:0] target;
    bit [25:0] resident;
    longint released;
    $display("CASE R1 store miss with no free fill buffer");
    first = line_at(20'h10100, 6'd15);
    second = line_at(20'h10100, 6'd16);
    target = line_at(20'h10100, 6'd17);
    resident = line_at(20'h10100, 6'd18);
    make_resident(resident);
    fill_hold = 1'b1;
    issue_load(base_of(first), 8);
    issue_load(base_of(second), 8);
    wait_cycles(10);
    issue_store(base_of(target), 8, random_data());
    for (int i = 0; i < 6; i++)
      issue_store(base_of(resident) + 8 * i, 8, random_data());
    commit_all();
    wait_cycles(30);
    released = cycle;
    fill_hold = 1'b0;
    settle();
    if (fill_requests_since(target, released - 30) == 0)
      fail("R1: the committed store that missed never requested its line");
    prove_queue_drains("R1 store without a fill buffer");
    check_line(target);
    check_line(resident);
    check_line(first);
    check_line(second);
  endtask

  // R1: a claim of the other way in the set leaves a store's hit alone, so the committed store
  // needs no line request. The claim is registered in the cycle that the store records its hit,
  // and a line request would take a slot from the burst of stores behind them. The intruder's
  // first half claims in the first turns and its second half in the rest, and the store and its
  // burst take one entry more than half the queue, so the store visits every entry.
  task automatic case_claim_other_way(input int turn);
    bit [25:0] target;
    bit [25:0] intruder;
    bit [25:0] resident;
    bit second_half;
    longint start;
    int burst;
    int gaps;
    second_half = turn >= STORE_QUEUE_ENTRIES;
    target = line_at(20'h10900, 6'd44);
    intruder = line_at(20'h10901 + 20'(turn), 6'd44);
    resident = line_at(20'h10900, 6'd46);
    if (turn == 0) begin
      $display("CASE R1 claim of the other way keeps a store's hit, %0d turns", 2 * STORE_QUEUE_ENTRIES);
      set_control(32'h2);
      make_resident(target);
      make_resident(resident);
      set_control(32'h1);
    end
    if (second_half)
      make_resident(intruder - 26'd1);

    // the intruder claims way 1 and the store behind it waits for the intruder's response
    fill_hold = 1'b1;
    start = cycle;
    commit_through = stores_accepted + 1;
    if (second_half)
      issue_load(base_of(intruder) - 4, 8);
    else
      issue_load(base_of(intruder), 8);
    issue_store(base_of(target) + 24, 8, random_data());
    burst = STORE_QUEUE_ENTRIES / 2;
    store_burst(resident, burst, "R1 claim of the other way", gaps);
    if (gaps != 0)
      fail($sformatf("R1 (turn %0d): req_ready low for %0d cycles after a claim of the other way, as if the store had lost its hit",
                     turn, gaps));
    wait_cycles(20);
    fill_hold = 1'b0;
    settle();
    if (fill_requests_since(target, start) != 0)
      fail($sformatf("R1 (turn %0d): the line of a store whose way was never claimed was fetched again", turn));
    if (turn == 2 * STORE_QUEUE_ENTRIES - 1) begin
      check_line(target);
      check_line(intruder);
      set_control(32'h0);
    end
  endtask

  // R2: a younger store, one cycle behind the load, never forwards to it
  task automatic case_younger_store();
    bit [25:0] cold;
    bit [25:0] near;
    bit [25:0] far;
    $display("CASE R2 younger store behind a load");
    cold = line_at(20'h10200, 6'd1);
    issue_load(base_of(cold) + 0, 8);
    issue_store(base_of(cold) + 0, 8, random_data());
    commit_all();
    settle();
    issue_load(base_of(cold) + 8, 8);
    issue_store(base_of(cold) + 8, 8, random_data());
    commit_all();
    settle();
    near = line_at(20'h10201, 6'd2);
    far = line_at(20'h10201, 6'd3);
    make_resident(near);
    fill_hold = 1'b1;
    issue_load(base_of(near) + 56, 16);
    issue_store(base_of(near) + 56, 8, random_data());
    commit_all();
    wait_cycles(40);
    fill_hold = 1'b0;
    settle();
    check_line(cold);
    check_line(near);
    check_line(far);
  endtask

  // R3: refetch of a line whose eviction is held waits for its last beat
  task automatic case_refetch_during_eviction();
    bit [25:0] victim;
    bit [25:0] intruder;
    longint start;
    longint id;
    int index;
    $display("CASE R3 refetch while the eviction is held");
    victim = line_at(20'h10300, 6'd22);
    intruder = line_at(20'h10301, 6'd22);
    set_control(32'h2);
    make_resident(victim);
    make_dirty(victim, 16);
    start = cycle;
    evict_hold = 1'b1;
    load_and_wait(base_of(intruder), 8);
    set_control(32'h0);
    issue_load(base_of(victim) + 16, 8);
    id = sent_id;
    wait_cycles(150);
    if (fill_requests_since(victim, start) != 0)
      fail("R3: refetch requested while the eviction of the line is held");
    evict_hold = 1'b0;
    wait_load(id);
    settle();
    index = find_eviction(victim, start);
    if (index < 0)
      fail("R3: dirty victim never written back");
    else if (first_fill_request(victim, start) <= eviction_log[index].end_cycle)
      fail("R3: refetch requested before the evict_last beat was accepted");
    check_line(victim);
    check_line(intruder);
  endtask

  // R4: two misses in one set claim different ways; with one way both still complete
  task automatic case_two_misses_one_set();
    bit [25:0] first;
    bit [25:0] second;
    longint ids[2] = '{default: '0};
    longint start;
    $display("CASE R4 two misses in one set");
    set_control(32'h0);
    first = line_at(20'h10400, 6'd5);
    second = line_at(20'h10401, 6'd5);
    start = cycle;
    issue_load(base_of(first), 8);
    ids[0] = sent_id;
    issue_load(base_of(second), 8);
    ids[1] = sent_id;
    wait_load(ids[0]);
    wait_load(ids[1]);
    settle();
    load_and_wait(base_of(first) + 8, 8);
    expect_latency(sent_id, FIRST_PASS_LATENCY, "R4 first line kept in its own way");
    load_and_wait(base_of(second) + 8, 8);
    expect_latency(sent_id, FIRST_PASS_LATENCY, "R4 second line kept in its own way");
    if (fill_requests_since(first, start) != 1 || fill_requests_since(second, start) != 1)
      fail("R4: a line of the pair was fetched more than once");

    set_control(32'h2);
    first = line_at(20'h10402, 6'd6);
    second = line_at(20'h10403, 6'd6);
    issue_load(base_of(first), 8);
    ids[0] = sent_id;
    issue_load(base_of(second), 8);
    ids[1] = sent_id;
    start = cycle;
    wait_load(ids[0]);
    wait_load(ids[1]);
    if (cycle - start > 400)
      fail("R4: two misses into one enabled way took more than 400 cycles");
    check_line(first);
    check_line(second);
    set_control(32'h0);
  endtask

  // WAY AND FORWARDING DISABLES

  task automatic case_way_disable();
    bit [25:0] kept;
    bit [25:0] first;
    bit [25:0] second;
    longint start;
    $display("CASE way disable");
    kept = line_at(20'h10500, 6'd12);
    set_control(32'h1);
    make_resident(kept);
    set_control(32'h2);
    load_and_wait(base_of(kept) + 8, 8);
    expect_latency(sent_id, FIRST_PASS_LATENCY, "line in a disabled way still hits");
    make_resident(line_at(20'h10501, 6'd12));
    make_resident(line_at(20'h10502, 6'd12));
    load_and_wait(base_of(kept) + 16, 8);
    expect_latency(sent_id, FIRST_PASS_LATENCY, "disabled way keeps its line");

    first = line_at(20'h10503, 6'd13);
    second = line_at(20'h10504, 6'd13);
    make_resident(first);
    make_resident(second);
    start = cycle;
    load_and_wait(base_of(first) + 8, 8);
    if (fill_requests_since(first, start) != 1 || results[sent_id].status0 != 2'b10)
      fail("way 1 disabled: a second line in the set did not replace the first");

    set_control(32'h0);
    first = line_at(20'h10505, 6'd14);
    second = line_at(20'h10506, 6'd14);
    make_resident(first);
    make_resident(second);
    load_and_wait(base_of(first) + 8, 8);
    expect_latency(sent_id, FIRST_PASS_LATENCY, "both ways enabled keep two lines of a set");
  endtask

  task automatic case_forwarding_disable();
    bit [25:0] line;
    longint overlapping;
    longint apart;
    $display("CASE forwarding disable");
    line = line_at(20'h10600, 6'd19);
    make_resident(line);
    set_control(32'h4);
    issue_store(base_of(line) + 4, 4, random_data());
    issue_load(base_of(line), 8);
    overlapping = sent_id;
    issue_load(base_of(line) + 32, 8);
    apart = sent_id;
    wait_cycles(60);
    if (results.exists(overlapping))
      fail("forwarding disabled: overlapping load answered while the older store is uncommitted");
    expect_latency(apart, FIRST_PASS_LATENCY, "forwarding disabled: a load apart from the store");
    commit_all();
    wait_load(overlapping);
    settle();
    set_control(32'h0);
    issue_store(base_of(line) + 4, 4, random_data());
    load_and_wait(base_of(line), 8);
    expect_latency(sent_id, FIRST_PASS_LATENCY, "forwarding from an uncommitted store");
    settle();
    check_line(line);
  endtask

  // commits during a core reset are ignored, and CONTROL returns to zero
  task automatic case_commit_during_reset();
    bit [25:0] line;
    longint id;
    $display("CASE commits during core reset");
    line = line_at(20'h10700, 6'd23);
    set_control(32'h2);
    align();
    #(clk_period_ns * 0.3);
    rst_n = 1'b0;
    wait_cycles(4);
    commit_force = 1'b1;
    wait_cycles(8);
    commit_force = 1'b0;
    wait_cycles(2);
    rst_n = 1'b1;
    while (core_reset_active)
      @(negedge clk);
    read_control_check();
    make_resident(line);
    set_control(32'h4);
    issue_store(base_of(line) + 8, 8, random_data());
    issue_load(base_of(line), 16);
    id = sent_id;
    wait_cycles(60);
    if (results.exists(id))
      fail("commit sent during core reset was applied to a later store");
    commit_all();
    wait_load(id);
    settle();
    set_control(32'h0);
  endtask

  // TAG REUSE

  // A load accepted in the cycle of another load's response may take that response's tag. The
  // second load misses and a younger store to its bytes follows, so the slot must hold it as
  // waiting and older than that store until it answers.
  task automatic case_tag_reuse();
    bit [25:0] line;
    bit [25:0] cold;
    bit [3:0] reused;
    longint first_id;
    longint first_cycle;
    longint second_id;
    $display("CASE load tag reused in its response cycle");
    line = line_at(20'h10800, 6'd27);
    cold = line_at(20'h10801, 6'd28);
    make_resident(line);
    issue_load(base_of(line) + 4, 16, 1'b1);
    first_id = sent_id;
    first_cycle = sent_cycle;
    reused = 4'(slot_cursor - 1);
    wait_cycles(FIRST_PASS_LATENCY - 1);
    send_request(1'b0, reused, base_of(cold) + 40, 20'h0, 12, 1'b1, random_data());
    second_id = sent_id;
    if (!results.exists(first_id) || results[first_id].response_cycle != first_cycle + FIRST_PASS_LATENCY)
      fail("tag reuse: the first load did not answer on its first pass");
    else if (sent_cycle != results[first_id].response_cycle)
      fail($sformatf("tag reuse: second load accepted in cycle %0d, not in the response cycle %0d", sent_cycle,
                     results[first_id].response_cycle));
    issue_store(base_of(cold) + 44, 8, random_data());
    commit_all();
    wait_load(second_id);
    expect_answered(second_id, "tag reuse: load that took the tag in the response cycle");
    settle();
    check_line(cold);
  endtask

  // REPLACEMENT ORDER

  bit [25:0] model_line[64][2];
  bit model_valid[64][2];
  bit model_dirty[64][2];
  bit model_lru[64];
  bit [25:0] model_evictions[$];
  longint replacement_ids[$];
  bit replacement_hit[longint];
  bit [25:0] replacement_line[longint];

  function automatic void model_clear();
    for (int s = 0; s < 64; s++) begin
      model_lru[s] = 1'b0;
      model_valid[s] = '{default: '0};
      model_dirty[s] = '{default: '0};
    end
    model_evictions.delete();
  endfunction

  // One half of an access with both ways enabled and no other miss in its set; returns 1 on a hit.
  function automatic bit model_half(input bit [25:0] line, input bit load, input bit write);
    int s;
    int way;
    s = int'(line[5:0]);
    way = -1;
    for (int w = 0; w < 2; w++)
      if (model_valid[s][w] && model_line[s][w] == line)
        way = w;
    if (way >= 0) begin
      if (load)
        model_lru[s] = way == 0;
      model_dirty[s][way] |= write;
      return 1'b1;
    end
    way = int'(model_lru[s]);
    if (model_valid[s][way] && model_dirty[s][way])
      model_evictions.push_back(model_line[s][way]);
    model_line[s][way] = line;
    model_valid[s][way] = 1'b1;
    model_dirty[s][way] = write;
    model_lru[s] = way == 0;
    return 1'b0;
  endfunction

  task automatic replacement_load(input bit [25:0] line);
    bit hit;
    hit = model_half(line, 1'b1, 1'b0);
    issue_load(base_of(line) + 8, 8);
    replacement_ids.push_back(sent_id);
    replacement_hit[sent_id] = hit;
    replacement_line[sent_id] = line;
  endtask

  task automatic replacement_check(input string phase);
    foreach (replacement_ids[i]) begin
      longint id;
      string predicted;
      id = replacement_ids[i];
      predicted = "miss";
      if (replacement_hit[id])
        predicted = "hit";
      wait_load(id);
      if (results.exists(id) && results[id].status0 != (replacement_hit[id] ? 2'b01 : 2'b10))
        fail($sformatf("replacement %s: load %0d of line %h has status %b, the LRU rule predicts a %s", phase, id,
                       replacement_line[id], results[id].status0, predicted));
    end
    replacement_ids.delete();
  endtask

  // Every set gets a first-half claim, a second-half claim by a line-crossing store, and load hits,
  // and each later load must hit or miss as the LRU bits predict.
  task automatic case_replacement_order();
    bit [19:0] tag_first;
    bit [19:0] tag_store;
    bit [19:0] tag_third;
    bit [19:0] tag_frame;
    longint start;
    bit [25:0] evicted[$];
    $display("CASE replacement order");
    tag_first = 20'h11000;
    tag_store = 20'h11001;
    tag_third = 20'h11002;
    tag_frame = 20'h11003;
    core_reset(10);
    while (core_reset_active)
      @(negedge clk);
    model_clear();
    start = cycle;

    for (int s = 0; s < 64; s++)
      replacement_load(line_at(tag_first, 6'(s)));
    replacement_check("first fill");

    // store n runs from set n - 1 into set n, and the last one crosses a page into set 0
    for (int n = 1; n <= 64; n++) begin
      bit [31:0] address;
      bit [19:0] frame;
      address = base_of(line_at(tag_store, 6'(n - 1))) + 60;
      frame = n == 64 ? tag_frame : 20'h0;
      void'(model_half(address[31:6], 1'b0, 1'b1));
      void'(model_half(second_line(address, frame), 1'b0, 1'b1));
      issue_store(address, 8, random_data(), frame);
      commit_all();
      wait_quiet(16);
    end

    for (int s = 0; s < 64; s++)
      replacement_load(line_at(tag_third, 6'(s)));
    replacement_check("after the stores");

    for (int s = 0; s < 64; s++)
      replacement_load(line_at(tag_store, 6'(s)));
    replacement_check("of the stored lines");

    for (int s = 0; s < 64; s++)
      replacement_load(line_at(tag_first, 6'(s)));
    replacement_check("after hits");
    settle();

    foreach (eviction_log[i])
      if (eviction_log[i].start_cycle >= start)
        evicted.push_back(eviction_log[i].line);
    evicted.sort();
    model_evictions.sort();
    if (evicted != model_evictions)
      fail($sformatf("replacement: %0d lines written back, the LRU rule predicts %0d (first %h, predicted first %h)",
                     evicted.size(), model_evictions.size(), evicted.size() != 0 ? evicted[0] : 26'h0,
                     model_evictions.size() != 0 ? model_evictions[0] : 26'h0));
  endtask

  // LINE-CROSSING FORWARDING DISABLE

  bit [25:0] pair_first = '0;           // first line of the accesses, resident with the line after it
  bit [19:0] pair_frame = '0;
  longint pair_held[$];                 // loads that must wait for the drain of their store

  // Offsets from 64 on fall in the second line.
  function automatic bit [31:0] pair_address(input int offset);
    bit [25:0] second;
    second = second_line(base_of(pair_first), pair_frame);
    return offset < 64 ? base_of(pair_first) + 32'(offset) : base_of(second) + 32'(offset - 64);
  endfunction

  function automatic longint commit_cycle_of(input longint serial);
    foreach (pending_stores[i])
      if (pending_stores[i].serial == serial)
        return pending_stores[i].commit_cycle;
    return -1;
  endfunction

  task automatic pair_setup(input bit [25:0] first, input bit [19:0] frame);
    pair_first = first;
    pair_frame = frame;
    make_resident(first);
    make_resident(second_line(base_of(first), frame));
  endtask

  task automatic pair_load(input int offset, input int size);
    issue_load(pair_address(offset), size, 1'b0, pair_frame);
  endtask

  // The held loads must not answer while their store is uncommitted. It drains one cycle after its commit
  // at the earliest, and the pass that completes a load starts no sooner than the cycle before that drain.
  task automatic release_held(input longint serial, input string what);
    longint committed;
    foreach (pair_held[i])
      if (results.exists(pair_held[i]))
        fail($sformatf("%s: load %0d answered while the older store it overlaps is uncommitted", what, pair_held[i]));
    commit_all();
    committed = commit_cycle_of(serial);
    foreach (pair_held[i]) begin
      longint id;
      id = pair_held[i];
      wait_load(id);
      if (results.exists(id) && committed >= 0 && results[id].response_cycle >= committed
          && results[id].response_cycle < committed + FIRST_PASS_LATENCY)
        fail($sformatf("%s: load %0d answered in cycle %0d, too soon after its store was committed in cycle %0d", what, id,
                       results[id].response_cycle, committed));
    end
    pair_held.delete();
  endtask

  // Store, held crossing load and crossing load beside the store, each as offset and size. The overlap is in
  // the first line in parts 0 and 1 and in the second in parts 2 and 3, in lanes 8 to 15 in parts 0 and 3
  // and in lanes 0 to 7 in parts 1 and 2.
  function automatic int crossing_part(input int part, input int field);
    int parts[4][6] = '{'{60, 2, 56, 16, 62, 8}, '{50, 2, 49, 16, 53, 16}, '{69, 2, 56, 16, 56, 13},
                        '{73, 2, 60, 16, 62, 10}};
    return parts[part][field];
  endfunction

  task automatic case_crossing_waits(input bit page);
    longint serial;
    longint beside;
    if (page)
      $display("CASE CROSSING set, crossing loads over a store in either line, across a page");
    else
      $display("CASE CROSSING set, crossing loads over a store in either line");
    pair_setup(page ? line_at(20'h12010, 6'd63) : line_at(20'h12000, 6'd20), page ? 20'h12020 : 20'h0);
    write_crossing(32'h1);
    for (int part = 0; part < 4; part++) begin
      issue_store(pair_address(crossing_part(part, 0)), crossing_part(part, 1), random_data());
      serial = stores_accepted;
      pair_load(crossing_part(part, 2), crossing_part(part, 3));
      pair_held.push_back(sent_id);
      pair_load(crossing_part(part, 4), crossing_part(part, 5));
      beside = sent_id;
      wait_cycles(60);
      expect_latency(beside, FIRST_PASS_LATENCY, $sformatf("CROSSING set, part %0d: a crossing load beside the store", part));
      release_held(serial, $sformatf("CROSSING set, part %0d", part));
      settle();
    end
    write_crossing(32'h0);
  endtask

  // Loads inside one line forward at the same latency with the bit clear and set, while a crossing load
  // over the same store waits only with the bit set.
  task automatic case_crossing_line_load();
    int latency[2][2];
    longint one_line[2];
    longint serial;
    $display("CASE CROSSING leaves loads inside one line forwarding");
    pair_setup(line_at(20'h12000, 6'd20), 20'h0);
    for (int setting = 0; setting < 2; setting++) begin
      write_crossing(32'(setting));
      issue_store(pair_address(56), 8, random_data());
      serial = stores_accepted;
      issue_store(pair_address(24), 8, random_data());
      pair_load(52, 12);
      one_line[0] = sent_id;
      pair_load(20, 16);
      one_line[1] = sent_id;
      pair_load(58, 16);
      pair_held.push_back(sent_id);
      wait_cycles(40);
      for (int i = 0; i < 2; i++)
        latency[setting][i] = results.exists(one_line[i]) ? results[one_line[i]].latency : -1;
      if (setting == 0) begin
        expect_latency(pair_held[0], FIRST_PASS_LATENCY, "CROSSING clear: a crossing load over the store");
        pair_held.delete();
        commit_all();
      end else begin
        release_held(serial, "CROSSING set, crossing load beside loads inside one line");
      end
      settle();
    end
    for (int i = 0; i < 2; i++) begin
      $display("load inside one line over an uncommitted store: %0d cycles with CROSSING clear, %0d with it set",
               latency[0][i], latency[1][i]);
      if (latency[1][i] != latency[0][i] || latency[0][i] != FIRST_PASS_LATENCY)
        fail($sformatf("load inside one line over an uncommitted store: %0d cycles with CROSSING clear, %0d with it set, expected %0d",
                       latency[0][i], latency[1][i], FIRST_PASS_LATENCY));
    end
    write_crossing(32'h0);
  endtask

  // CONTROL bit 2 holds every overlapping load and CROSSING only the crossing ones. The crossing load waits
  // with both set, and with either one alone.
  task automatic case_crossing_both_bits();
    longint one_line;
    longint beside;
    longint serial;
    $display("CASE CROSSING with forwarding disabled in CONTROL");
    pair_setup(line_at(20'h12000, 6'd20), 20'h0);
    for (int step = 0; step < 3; step++) begin
      bit control_bit;
      bit crossing_bit;
      control_bit = step != 1;
      crossing_bit = step != 2;
      set_control(control_bit ? 32'h4 : 32'h0);
      write_crossing(32'(crossing_bit));
      issue_store(pair_address(56), 4, random_data());
      serial = stores_accepted;
      pair_load(50, 16);
      pair_held.push_back(sent_id);
      pair_load(52, 8);
      one_line = sent_id;
      if (control_bit)
        pair_held.push_back(one_line);
      pair_load(60, 8);
      beside = sent_id;
      wait_cycles(60);
      if (!control_bit)
        expect_latency(one_line, FIRST_PASS_LATENCY, "CONTROL bit 2 clear, CROSSING set: a load inside one line over the store");
      expect_latency(beside, FIRST_PASS_LATENCY, $sformatf("CONTROL bit 2 %0d, CROSSING %0d: a crossing load beside the store",
                                                           control_bit, crossing_bit));
      release_held(serial, $sformatf("CONTROL bit 2 %0d, CROSSING %0d", control_bit, crossing_bit));
      settle();
    end
    set_control(32'h0);
    write_crossing(32'h0);
  endtask

  // A crossing load held by the bit keeps waiting for the drain after the bit is cleared, while a new
  // crossing load over the same store forwards.
  task automatic case_crossing_cleared_while_held();
    longint fresh;
    longint serial;
    $display("CASE CROSSING cleared while a crossing load waits for a drain");
    pair_setup(line_at(20'h12000, 6'd20), 20'h0);
    write_crossing(32'h1);
    issue_store(pair_address(69), 2, random_data());
    serial = stores_accepted;
    pair_load(56, 16);
    pair_held.push_back(sent_id);
    wait_cycles(20);
    write_crossing(32'h0);
    pair_load(59, 14);
    fresh = sent_id;
    wait_cycles(60);
    expect_latency(fresh, FIRST_PASS_LATENCY, "CROSSING cleared: a new crossing load over the store");
    release_held(serial, "CROSSING cleared while the load waited for the drain");
    settle();
  endtask

  // A crossing load that waits for a fill applies the bit held at its replay. Set during the wait, the bit
  // holds the load after the fill until the store drains. Cleared during the wait, it lets the load answer
  // on either side of the drain, and only the data is checked.
  task automatic case_crossing_written_during_fill(input bit value);
    longint id;
    longint serial;
    if (value)
      $display("CASE CROSSING set while a crossing load waits for a fill");
    else
      $display("CASE CROSSING cleared while a crossing load waits for a fill");
    pair_first = line_at(20'h12030 + 20'(value), 6'd24);
    pair_frame = 20'h0;
    make_resident(pair_first);
    set_crossing(32'(!value));
    fill_hold = 1'b1;
    issue_store(pair_address(60), 2, random_data());
    serial = stores_accepted;
    pair_load(56, 16);
    id = sent_id;
    for (int waited = 0; waited < 200 && credits_received - beats_sent < 8; waited++)
      @(negedge clk);
    write_crossing(32'(value));
    fill_hold = 1'b0;
    wait_cycles(80);
    if (value) begin
      pair_held.push_back(id);
      release_held(serial, "CROSSING set while the load waited for its fill");
    end else begin
      commit_all();
      wait_load(id);
    end
    settle();
    write_crossing(32'h0);
  endtask

  // Crossing loads over an uncommitted store enter every five cycles while CROSSING is written. A load
  // whose overlap check came before reg_req rose applies the old value, and one accepted after reg_ack rose
  // applies the new one. Loads in between may apply either.
  task automatic case_crossing_written_in_flight(input bit value);
    longint ids[$];
    longint accepted[$];
    longint request_cycle;
    longint acknowledge_cycle;
    longint serial;
    int early_count;
    int late_count;
    int middle_count;
    int middle_held;
    if (value)
      $display("CASE CROSSING set while crossing loads are in flight");
    else
      $display("CASE CROSSING cleared while crossing loads are in flight");
    pair_setup(line_at(20'h12000, 6'd20), 20'h0);
    write_crossing(32'(!value));
    issue_store(pair_address(60), 2, random_data());
    serial = stores_accepted;
    request_cycle = -1;
    acknowledge_cycle = -1;
    late_count = 0;
    fork
      begin
        wait_cycles(12);
        write_crossing(32'(value));
      end
      begin
        @(posedge reg_req);
        request_cycle = cycle;
        @(posedge reg_ack);
        acknowledge_cycle = cycle;
      end
      for (int n = 0; n < 16 && late_count < 2; n++) begin
        pair_load(n % 2 == 0 ? 56 : 61, n % 2 == 0 ? 16 : 8);
        ids.push_back(sent_id);
        accepted.push_back(sent_cycle);
        if (acknowledge_cycle >= 0 && sent_cycle > acknowledge_cycle)
          late_count++;
        wait_cycles(4);
      end
    join
    wait_cycles(60);

    // the old value before the request, the new one after the acknowledge
    early_count = 0;
    late_count = 0;
    middle_count = 0;
    middle_held = 0;
    foreach (ids[i]) begin
      bit early;
      bit late;
      early = accepted[i] + 2 < request_cycle;
      late = acknowledge_cycle >= 0 && accepted[i] > acknowledge_cycle;
      early_count += early;
      late_count += late;
      if ((early && !value) || (late && value)) begin
        pair_held.push_back(ids[i]);
      end else if (early || late) begin
        expect_latency(ids[i], FIRST_PASS_LATENCY, "CROSSING written in flight: a load that applies the bit clear");
      end else begin
        middle_count++;
        middle_held += !results.exists(ids[i]);
      end
    end
    $display("%0d loads before the request, %0d between it and the acknowledge (%0d of them held), %0d after",
             early_count, middle_count, middle_held, late_count);
    if (early_count == 0 || late_count == 0)
      fail("CROSSING written in flight: the loads did not start before the request and go on past the acknowledge");
    release_held(serial, "CROSSING written in flight");
    foreach (ids[i])
      wait_load(ids[i]);
    settle();
    write_crossing(32'h0);
  endtask

  task automatic test_review();
    power_on();
    case_commit_during_reset();
    case_registers();
    case_crossing_register();
    case_stale_store_record(1'b0, 20'h10000);
    case_stale_store_record(1'b1, 20'h10010);
    case_store_without_buffer();
    for (int turn = 0; turn < 2 * STORE_QUEUE_ENTRIES; turn++)
      case_claim_other_way(turn);
    case_younger_store();
    case_refetch_during_eviction();
    case_two_misses_one_set();
    case_way_disable();
    case_forwarding_disable();
    for (int page = 0; page < 2; page++)
      case_crossing_waits(1'(page));
    case_crossing_line_load();
    case_crossing_both_bits();
    case_crossing_cleared_while_held();
    for (int value = 1; value >= 0; value--)
      case_crossing_written_during_fill(1'(value));
    for (int value = 1; value >= 0; value--)
      case_crossing_written_in_flight(1'(value));
    case_tag_reuse();
    case_replacement_order();
    final_sweep();
  endtask

  // SECOND REVIEW CASES

  // 1: a dirty victim is not fetched again before it has been written back
  task automatic case_victim_fetched_again();
    bit [25:0] busy;
    bit [25:0] busy_intruder;
    bit [25:0] victim;
    bit [25:0] intruder;
    longint start;
    longint intruder_id;
    longint victim_id;
    int index;
    $display("CASE 1 dirty victim fetched again before its write-back");
    busy = line_at(20'h20000, 6'd20);
    busy_intruder = line_at(20'h20001, 6'd20);
    victim = line_at(20'h20000, 6'd21);
    intruder = line_at(20'h20001, 6'd21);
    set_control(32'h2);
    make_resident(busy);
    make_dirty(busy, 0);
    make_resident(victim);
    make_dirty(victim, 8);
    start = cycle;
    evict_hold = 1'b1;
    load_and_wait(base_of(busy_intruder), 8);
    issue_load(base_of(intruder), 8);
    intruder_id = sent_id;
    set_control(32'h0);
    issue_load(base_of(victim) + 8, 8);
    victim_id = sent_id;
    wait_cycles(150);
    evict_hold = 1'b0;
    wait_load(intruder_id);
    wait_load(victim_id);
    settle();
    index = find_eviction(victim, start);
    if (index < 0)
      fail("case 1: dirty victim never written back");
    else if (first_fill_request(victim, start) >= 0 && first_fill_request(victim, start) <= eviction_log[index].end_cycle)
      fail($sformatf("case 1: line %h requested in cycle %0d, before its evict_last was accepted in cycle %0d",
                     victim, first_fill_request(victim, start), eviction_log[index].end_cycle));
    check_line(victim);
    check_line(intruder);
    check_line(busy);
    check_line(busy_intruder);
  endtask

  // 2: beats of a fill whose dirty victim waits do not cost that victim its data
  task automatic case_credits_across_fills();
    bit [25:0] busy;
    bit [25:0] busy_intruder;
    bit [25:0] dirty_victim;
    bit [25:0] first;
    bit [25:0] second;
    longint start;
    longint first_id;
    longint second_id;
    int index;
    $display("CASE 2 credits of one fill spent on another");
    busy = line_at(20'h20100, 6'd24);
    busy_intruder = line_at(20'h20101, 6'd24);
    dirty_victim = line_at(20'h20100, 6'd25);
    first = line_at(20'h20101, 6'd25);
    second = line_at(20'h20101, 6'd26);
    set_control(32'h2);
    make_resident(busy);
    make_dirty(busy, 0);
    make_resident(dirty_victim);
    make_dirty(dirty_victim, 40);
    make_resident(line_at(20'h20100, 6'd26));
    start = cycle;
    evict_hold = 1'b1;
    load_and_wait(base_of(busy_intruder), 8);
    issue_load(base_of(first), 8);
    first_id = sent_id;
    issue_load(base_of(second), 8);
    second_id = sent_id;
    wait_cycles(120);
    expect_answered(second_id, "case 2: fill with a clean victim behind a waiting dirty victim");
    if (results.exists(first_id))
      fail("case 2: fill completed before its dirty victim could be copied");
    evict_hold = 1'b0;
    wait_load(first_id);
    settle();
    index = find_eviction(dirty_victim, start);
    if (index < 0)
      fail("case 2: dirty victim never written back");
    check_line(dirty_victim);
    check_line(first);
    check_line(second);
    check_line(busy);
  endtask

  // 3: a younger store committed during the fill waits for the older load
  task automatic case_younger_store_during_fill();
    bit [25:0] cold;
    bit [25:0] near;
    bit [25:0] far;
    $display("CASE 3 younger store committed while an older load waits");
    cold = line_at(20'h20200, 6'd27);
    fill_hold = 1'b1;
    issue_load(base_of(cold) + 24, 8);
    issue_store(base_of(cold) + 24, 8, random_data());
    commit_all();
    wait_cycles(40);
    fill_hold = 1'b0;
    settle();
    near = line_at(20'h20201, 6'd28);
    far = line_at(20'h20201, 6'd29);
    make_resident(near);
    fill_hold = 1'b1;
    issue_load(base_of(near) + 52, 16);
    issue_store(base_of(near) + 52, 12, random_data());
    commit_all();
    wait_cycles(40);
    fill_hold = 1'b0;
    settle();
    check_line(cold);
    check_line(near);
    check_line(far);
  endtask

  // 4: a drain into a refetched line must set the dirty bit again
  task automatic case_dirty_record_after_refill();
    bit [25:0] line;
    bit [25:0] first_intruder;
    bit [25:0] second_intruder;
    bit [127:0] data;
    longint start;
    int index;
    bit carried;
    $display("CASE 4 already-dirty record across eviction and refill");
    line = line_at(20'h20300, 6'd30);
    first_intruder = line_at(20'h20301, 6'd30);
    second_intruder = line_at(20'h20302, 6'd30);
    set_control(32'h2);
    make_resident(line);
    make_dirty(line, 0);
    data = random_data();
    issue_store(base_of(line) + 8, 8, data);
    wait_cycles(8);
    load_and_wait(base_of(first_intruder), 8);
    load_and_wait(base_of(line) + 32, 8);
    commit_all();
    wait_quiet(64);
    prove_queue_drains("case 4");
    start = cycle;
    load_and_wait(base_of(second_intruder), 8);
    settle();
    index = find_eviction(line, start);
    if (index < 0) begin
      fail("case 4: line written by a drain after its refill was replaced without a write-back");
    end else begin
      carried = 1'b1;
      for (int i = 0; i < 8; i++)
        if (evicted_byte(index, 8 + i) != data[8 * i +: 8])
          carried = 1'b0;
      if (!carried)
        fail("case 4: write-back does not carry the drained store");
    end
    check_line(line);
    set_control(32'h0);
  endtask

  // 5: lookups that overlap the end of a fill never allocate the line a second time
  task automatic case_lookup_at_fill_end();
    bit [25:0] line;
    longint start;
    longint load_id;
    $display("CASE 5 lookups at the end of a fill");
    for (int delta = -6; delta <= 10; delta++) begin
      line = line_at(20'h20400 + 20'(delta + 6), 6'(32 + delta + 6));
      start = cycle;
      fill_hold = 1'b1;
      issue_load(base_of(line), 8);
      load_id = sent_id;
      while (credits_received - beats_sent < 8)
        @(negedge clk);
      fill_hold = 1'b0;
      // beats land in the eight cycles after the release
      repeat (8 + delta) @(negedge clk);
      if ((delta & 1) == 0) begin
        issue_load(base_of(line) + 16, 8);
        issue_store(base_of(line) + 16, 4, random_data());
      end else begin
        issue_store(base_of(line) + 40, 4, random_data());
        issue_load(base_of(line) + 40, 8);
      end
      wait_load(load_id);
      settle();
      if (fill_requests_since(line, start) != 1)
        fail($sformatf("case 5 (offset %0d): line %h requested %0d times", delta, line, fill_requests_since(line, start)));
      issue_store(base_of(line) + 48, 8, random_data());
      settle();
      check_line(line);
    end
  endtask

  // 6: two crossing loads fighting over two sets with one way must both finish, also when they cross a page
  task automatic case_crossing_loads_one_way(input int variant, input bit page);
    bit [19:0] tag_first;
    bit [19:0] tag_second;
    bit [19:0] frame_first;
    bit [19:0] frame_second;
    bit [5:0] set;
    longint ids[2] = '{default: '0};
    longint start;
    if (page)
      $display("CASE 6 crossing loads with way 1 disabled, variant %0d across a page", variant);
    else
      $display("CASE 6 crossing loads with way 1 disabled, variant %0d", variant);
    tag_first = 20'h20500 + 20'(4 * variant) + (page ? 20'h20 : 20'h0);
    tag_second = tag_first + 1;
    frame_first = tag_first + 20'h100;
    frame_second = tag_second + 20'h100;
    set = page ? 6'd63 : 6'd0;
    core_reset(10);
    while (core_reset_active)
      @(negedge clk);
    set_control(32'h2);
    fill_gap_percent = variant == 2 ? 50 : 0;
    make_resident(second_line(base_of(line_at(tag_first, set)), frame_first));
    start = cycle;
    if (variant == 1) begin
      issue_load(base_of(line_at(tag_second, set)) + 56, 16, 1'b0, frame_second);
      ids[1] = sent_id;
      issue_load(base_of(line_at(tag_first, set)) + 56, 16, 1'b0, frame_first);
      ids[0] = sent_id;
    end else begin
      issue_load(base_of(line_at(tag_first, set)) + 56, 16, 1'b0, frame_first);
      ids[0] = sent_id;
      issue_load(base_of(line_at(tag_second, set)) + 56, 16, 1'b0, frame_second);
      ids[1] = sent_id;
    end
    wait_load(ids[0]);
    wait_load(ids[1]);
    if (cycle - start > 600)
      fail($sformatf("case 6: crossing loads took %0d cycles", cycle - start));

    // the first load is the oldest from its acceptance, so its resident second line never misses
    if (variant != 1 && results.exists(ids[0]) && results[ids[0]].status1 != 2'b11)
      fail($sformatf("case 6: second line of the oldest load has status %b, so it was replaced while the load waited",
                     results[ids[0]].status1));
    fill_gap_percent = 0;
    settle();
  endtask

  int races = '0;                       // stores committed while the oldest load waited

  // 7: a head line request that cannot allocate must leave the slot to the oldest load's replay
  task automatic case_head_request_behind_load(input int delta);
    bit [25:0] oldest;
    bit [25:0] near;
    bit [25:0] far;
    bit [31:0] store_address;
    longint load_id;
    longint serial;
    longint response;
    $display("CASE 7 head line request behind the oldest load, offset %0d", delta);
    oldest = line_at(20'h20600 + 20'(4 * (delta + 8)), 6'd1);
    near = line_at(20'h20601 + 20'(4 * (delta + 8)), 6'd0);
    far = near + 26'd1;
    store_address = base_of(near) + 60;

    // the first half hits, so the head line request is for the second half alone
    make_resident(near);
    fill_hold = 1'b1;
    issue_load(base_of(oldest), 8);
    load_id = sent_id;
    while (credits_received - beats_sent < 8)
      @(negedge clk);
    fill_hold = 1'b0;

    // beats land in the eight cycles after the release, commit follows acceptance by one cycle
    repeat (8 + delta) @(negedge clk);
    commit_through = stores_accepted + 1;
    issue_store(store_address, 8, random_data());
    serial = stores_accepted;
    wait_load(load_id);
    response = results.exists(load_id) ? results[load_id].response_cycle : cycle;
    if (response - fill_done[oldest] > HEAD_REQUEST_LATENCY)
      fail($sformatf("case 7 (offset %0d): load answered %0d cycles after its last fill beat", delta, response - fill_done[oldest]));
    foreach (pending_stores[i])
      if (pending_stores[i].serial == serial && pending_stores[i].commit_cycle >= 0 && pending_stores[i].commit_cycle < response)
        races++;

    // the store must drain behind the load
    issue_load(base_of(far), 4);
    issue_load(store_address, 8);
    settle();
    prove_queue_drains("case 7");
    check_line(oldest);
    check_line(near);
    check_line(far);
  endtask

  // 7: a head line request that found no victim takes no slot until a resource event. The
  // oldest load's fill is held, so none comes, and a burst of hitting stores must go through
  // back to back. A head that retried anyway would take a slot every few cycles.
  task automatic case_head_request_waits();
    bit [25:0] oldest;
    bit [25:0] blocked;
    bit [25:0] resident;
    longint load_id;
    longint start;
    int burst;
    int gaps;
    $display("CASE 7 waiting head line request leaves the link alone");
    oldest = line_at(20'h20900, 6'd3);
    blocked = line_at(20'h20901, 6'd3);
    resident = line_at(20'h20900, 6'd5);
    make_resident(resident);

    // the oldest load claims way 0 of set 3, and way 1 is disabled
    fill_hold = 1'b1;
    issue_load(base_of(oldest), 8);
    load_id = sent_id;
    while (credits_received - beats_sent < 8)
      @(negedge clk);
    start = cycle;
    commit_through = stores_accepted + 1;
    issue_store(base_of(blocked) + 16, 8, random_data());
    wait_cycles(16);

    burst = STORE_QUEUE_ENTRIES / 2;
    store_burst(resident, burst, "case 7 (fill held)", gaps);
    if (gaps != 0)
      fail($sformatf("case 7 (fill held): req_ready low for %0d cycles in a burst of %0d stores while the head line request waited without a resource event",
                     gaps, burst));
    if (fill_requests_since(blocked, start) != 0)
      fail("case 7 (fill held): the store's line was requested while set 3 had no way to give");

    fill_hold = 1'b0;
    wait_load(load_id);
    if (results.exists(load_id) && results[load_id].response_cycle - fill_done[oldest] > HEAD_REQUEST_LATENCY)
      fail($sformatf("case 7 (fill held): load answered %0d cycles after its last fill beat",
                     results[load_id].response_cycle - fill_done[oldest]));
    settle();
    if (fill_requests_since(blocked, start) != 1)
      fail($sformatf("case 7 (fill held): the store's line was requested %0d times", fill_requests_since(blocked, start)));
    prove_queue_drains("case 7 with the fill held");
    check_line(oldest);
    check_line(blocked);
    check_line(resident);
  endtask

  task automatic test_second_review();
    power_on();
    case_victim_fetched_again();
    case_credits_across_fills();
    case_younger_store_during_fill();
    case_dirty_record_after_refill();
    case_lookup_at_fill_end();
    final_sweep();
    for (int variant = 0; variant < 6; variant++)
      case_crossing_loads_one_way(variant % 3, variant >= 3);
    set_control(32'h2);
    races = 0;
    for (int delta = -6; delta <= 4; delta++)
      case_head_request_behind_load(delta);
    if (races == 0)
      fail("case 7: the store was never committed while the oldest load waited");
    case_head_request_waits();
    final_sweep();
  endtask

  // THRASH

  // Crossing loads on five line pairs of sets 63 and 0 with both ways enabled. The misses to
  // set 1 ahead of them keep each one from being the oldest while its own fill completes.
  task automatic test_thrash();
    bit [25:0] line;
    bit [19:0] frame;
    power_on();
    set_control(32'h0);
    load_bound = 2000;
    for (int i = 0; i < 6; i++)
      issue_load(base_of(line_at(20'h20600 + 20'(i / 4), 6'd1)) + 16 * (i % 4), 16);
    for (int i = 0; i < 10; i++) begin
      line = line_at(20'h20700 + 20'(i % 5), 6'd63);
      frame = 20'h20800 + 20'(i % 5);
      issue_load(base_of(line) + 49, 16, 1'b0, frame);
    end
    while (busy_slots() != 0 && failures == 0)
      @(negedge clk);
    if (failures != 0)
      return;
    settle();
    final_sweep();
  endtask

  // BANK CLUSTERS

  // Every call of a task is expanded in place in the generated C++, so these cases call the request
  // tasks from loops over small tables, which keeps the build within minutes.

  localparam int MISS_LATENCY_LIMIT = 100; // last beat of a line's fill to the response of a load that missed on it

  task automatic expect_miss_served(input longint id, input bit [25:0] line, input string what);
    if (!results.exists(id) || !fill_done.exists(line))
      return;
    if (results[id].response_cycle - fill_done[line] > MISS_LATENCY_LIMIT)
      fail($sformatf("%s: load %0d answered %0d cycles after the last beat of line %h", what, id,
                     results[id].response_cycle - fill_done[line], line));
  endtask

  // Exactly one cycle of fill_req_ready, which takes the request on the link.
  task automatic accept_fill_request();
    align();
    fill_request_hold = 1'b0;
    @(negedge clk);
    fill_request_hold = 1'b1;
  endtask

  task automatic check_lines(input bit [25:0] lines[3], input int count);
    for (int i = 0; i < count; i++)
      check_line(lines[i]);
  endtask

  // Two fills outstanding and their sixteen beats sent without a gap, after both requests have
  // their credits. Variant 0 misses in an even and an odd set, variant 1 in both ways of one
  // set, and variant 2 in both halves of one crossing load, which takes both buffers in one pass.
  task automatic case_fills_back_to_back(input int variant);
    bit [25:0] lines[3] = '{default: '0};
    bit [31:0] addresses[2] = '{default: '0};
    longint ids[2] = '{default: '0};
    longint start;
    longint credits_before;
    longint requests_before;
    int seamless_before;
    $display("CASE fills back to back, variant %0d", variant);
    case (variant)
      0: begin
        lines[0] = line_at(20'h70000, 6'd33);
        lines[1] = line_at(20'h70000, 6'd38);
      end
      1: begin
        lines[0] = line_at(20'h70001, 6'd44);
        lines[1] = line_at(20'h70002, 6'd44);
      end
      default: begin
        lines[0] = line_at(20'h70003, 6'd50);
        lines[1] = lines[0] + 26'd1;
      end
    endcase
    addresses[0] = variant == 2 ? base_of(lines[0]) + 56 : base_of(lines[0]) + 8;
    addresses[1] = base_of(lines[1]) + 36;
    start = cycle;
    credits_before = credits_received;
    requests_before = fill_requests_accepted;
    seamless_before = seamless_fills;

    fill_hold = 1'b1;
    for (int i = 0; i < (variant == 2 ? 1 : 2); i++) begin
      issue_load(addresses[i], 16, 1'(i));
      ids[i] = sent_id;
    end
    if (variant == 2)
      ids[1] = ids[0];
    for (int waited = 0; waited < 200 && credits_received - credits_before < 16; waited++)
      @(negedge clk);
    wait_cycles(4);
    if (fill_requests_accepted - requests_before != 2)
      fail($sformatf("fills back to back (variant %0d): %0d fill requests for two missing lines", variant,
                     fill_requests_accepted - requests_before));
    if (credits_received - credits_before != 16)
      fail($sformatf("fills back to back (variant %0d): %0d credits for two accepted fill requests", variant,
                     credits_received - credits_before));

    fill_hold = 1'b0;
    wait_load(ids[0]);
    wait_load(ids[1]);
    if (seamless_fills - seamless_before != 1)
      fail($sformatf("fills back to back (variant %0d): the bench sent the beats of the two fills with a gap", variant));
    expect_miss_served(ids[0], lines[0], "fills back to back");
    expect_miss_served(ids[1], lines[1], "fills back to back");
    settle();
    if (fill_requests_since(lines[0], start) != 1 || fill_requests_since(lines[1], start) != 1)
      fail($sformatf("fills back to back (variant %0d): a line was requested more than once", variant));
    check_lines(lines, 2);
  endtask

  int requests_at_last_beat = '0;

  // The second fill request is taken a swept number of cycles after the first, and beats follow
  // credits at once. Short delays keep the beats of the two fills back to back, and one delay
  // puts the second request in the cycle of the first fill's last beat.
  task automatic case_fill_request_during_beats(input int delay);
    bit [25:0] lines[3] = '{default: '0};
    longint ids[2] = '{default: '0};
    longint requests_before;
    longint taken;
    lines[0] = line_at(20'h70100 + 20'(delay), 6'd40);
    lines[1] = line_at(20'h70100 + 20'(delay), 6'd43);
    requests_before = fill_requests_accepted;
    fill_request_hold = 1'b1;
    for (int i = 0; i < 2; i++) begin
      issue_load(base_of(lines[i]) + 16 + 32 * i, 16);
      ids[i] = sent_id;
    end
    wait_cycles(6);
    accept_fill_request();
    repeat (delay) @(negedge clk);
    accept_fill_request();
    wait_cycles(2);
    fill_request_hold = 1'b0;
    taken = -1;
    if (fill_requests_accepted - requests_before != 2) begin
      fail($sformatf("fill request taken during beats (delay %0d): %0d requests taken, expected 2", delay,
                     fill_requests_accepted - requests_before));
    end else begin
      taken = fill_log[fill_log.size() - 1].accept_cycle;
      if (taken - fill_log[fill_log.size() - 2].accept_cycle != delay + 1)
        fail($sformatf("fill request taken during beats (delay %0d): requests taken %0d cycles apart", delay,
                       taken - fill_log[fill_log.size() - 2].accept_cycle));
    end
    wait_load(ids[0]);
    wait_load(ids[1]);
    if (fill_done.exists(lines[0]) && fill_done[lines[0]] == taken)
      requests_at_last_beat++;
    expect_miss_served(ids[0], lines[0], $sformatf("fill request taken during beats (delay %0d)", delay));
    expect_miss_served(ids[1], lines[1], $sformatf("fill request taken during beats (delay %0d)", delay));
    settle();
    check_lines(lines, 2);
  endtask

  // Committed stores drain into every bank of a resident line and the next one, while the fill of
  // the other way of the same set waits for those banks. Commits and fill beats start a swept
  // number of cycles apart, so a drain and a fill word meet on each bank in some offset.
  task automatic case_drain_meets_fill(input int delta);
    bit [25:0] lines[3] = '{default: '0};
    longint id;
    lines[2] = line_at(20'h71000, 6'd30);
    lines[1] = lines[2] + 26'd1;
    lines[0] = line_at(20'h71001 + 20'(delta + 8), 6'd30);
    for (int i = 2; i > 0; i--)
      make_resident(lines[i]);

    // uncommitted stores, two banks each, then the miss behind them
    fill_hold = 1'b1;
    for (int j = 0; j < 12; j++)
      issue_store(base_of(lines[2]) + 8 * (j % 8), 16, random_data());
    issue_load(base_of(lines[0]) + 4, 16);
    id = sent_id;
    for (int waited = 0; waited < 200 && credits_received - beats_sent < 8; waited++)
      @(negedge clk);
    wait_cycles(4);

    if (delta >= 0) begin
      commit_through = stores_accepted;
      repeat (delta) @(negedge clk);
      fill_hold = 1'b0;
    end else begin
      fill_hold = 1'b0;
      repeat (-delta) @(negedge clk);
      commit_through = stores_accepted;
    end
    wait_load(id);
    expect_miss_served(id, lines[0], $sformatf("drain meets fill (offset %0d)", delta));
    settle();

    // the resident line is loaded last, so the next cold line replaces the filled one
    check_lines(lines, 3);
  endtask

  // FORWARDING ACROSS LANE HALVES

  bit [25:0] forward_line = '0;
  bit [25:0] forward_next = '0;
  bit [19:0] forward_frame = '0;
  bit forward_negative = '0;            // every store byte has bit 7 set

  // Offsets from 64 on fall in the second line, which is the next page frame in set 63.
  function automatic bit [31:0] forward_address(input int offset);
    return offset < 64 ? base_of(forward_line) + 32'(offset) : base_of(forward_next) + 32'(offset - 64);
  endfunction

  task automatic forward_store(input int offset, input int size);
    bit [127:0] data;
    data = random_data();
    if (forward_negative)
      data |= {16{8'h80}};
    issue_store(forward_address(offset), size, data, forward_frame);
  endtask

  // Store offsets and sizes in program order, size 0 ends a list. Lanes are address mod 16, and
  // lanes 0 to 7 read the even banks. Stores that must not forward hold the load's lanes in
  // another chunk or in the other line.
  function automatic int forward_store_span(input int scenario, input int index, output int offset);
    int spans[8][6][2] = '{
      // aligned, lanes 0 to 7 older than lanes 8 to 15, cache in lanes 6 to 8
      '{'{16, 6}, '{25, 7}, '{18, 2}, '{28, 2}, '{0, 0}, '{0, 0}},
      // aligned, lanes 8 to 15 older than lanes 0 to 7
      '{'{41, 7}, '{32, 6}, '{44, 2}, '{34, 2}, '{0, 16}, '{0, 0}},
      // one entry over both halves, a younger one in each half
      '{'{48, 3}, '{52, 8}, '{54, 2}, '{56, 2}, '{20, 8}, '{0, 0}},
      // misaligned in one line, lanes 5 to 15 in chunk 1 and lanes 0 to 4 in chunk 2
      '{'{22, 3}, '{33, 2}, '{6, 4}, '{30, 4}, '{48, 16}, '{0, 0}},
      // line-crossing, lanes 8 to 15 in the first line and 0 to 7 in the second
      '{'{64, 4}, '{0, 8}, '{60, 4}, '{57, 2}, '{62, 4}, '{120, 8}},
      // line-crossing, lanes 0 to 3 in the second line and 4 to 15 in the first
      '{'{66, 2}, '{53, 2}, '{4, 4}, '{68, 4}, '{60, 6}, '{0, 0}},
      // sign byte forwarded in either half
      '{'{23, 1}, '{27, 1}, '{17, 2}, '{0, 0}, '{0, 0}, '{0, 0}},
      // forwarding disabled, one lane half each
      '{'{12, 2}, '{66, 2}, '{36, 4}, '{57, 1}, '{0, 0}, '{0, 0}}
    };
    offset = 0;
    if (index >= 6)
      return 0;
    offset = spans[scenario][index][0];
    return spans[scenario][index][1];
  endfunction

  // Load offsets, sizes and signs, size 0 ends a list.
  function automatic int forward_load_span(input int scenario, input int index, output int offset, output bit sign);
    int spans[8][6][3] = '{
      '{'{16, 16, 0}, '{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}},
      '{'{32, 16, 1}, '{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}},
      '{'{48, 16, 0}, '{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}},
      '{'{21, 16, 0}, '{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}},
      '{'{56, 16, 0}, '{59, 9, 1}, '{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}},
      '{'{52, 16, 0}, '{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}},
      '{'{16, 8, 1}, '{16, 12, 1}, '{16, 13, 1}, '{20, 8, 1}, '{0, 0, 0}, '{0, 0, 0}},
      // four that overlap in one lane half, two whose lanes match in another chunk
      '{'{0, 16, 0}, '{58, 16, 0}, '{32, 16, 0}, '{50, 16, 0}, '{16, 16, 0}, '{74, 16, 0}}
    };
    offset = 0;
    sign = 1'b0;
    if (index >= 6)
      return 0;
    offset = spans[scenario][index][0];
    sign = spans[scenario][index][2] != 0;
    return spans[scenario][index][1];
  endfunction

  longint forward_ids[$];

  task automatic forward_stores(input int scenario);
    int offset;
    for (int i = 0; forward_store_span(scenario, i, offset) != 0; i++)
      forward_store(offset, forward_store_span(scenario, i, offset));
  endtask

  task automatic forward_loads(input int scenario);
    int offset;
    bit sign;
    forward_ids.delete();
    for (int i = 0; forward_load_span(scenario, i, offset, sign) != 0; i++) begin
      issue_load(forward_address(offset), forward_load_span(scenario, i, offset, sign), sign, forward_frame);
      forward_ids.push_back(sent_id);
    end
  endtask

  task automatic forward_setup(input int scenario, input bit page);
    bit [25:0] lines[4] = '{default: '0};
    forward_line = page ? line_at(20'h72010 + 20'(scenario), 6'd63) : line_at(20'h72000, 6'(2 * scenario + 1));
    forward_frame = page ? 20'h72100 + 20'(scenario) : 20'h0;
    forward_next = page ? line_at(forward_frame, 6'd0) : forward_line + 26'd1;
    forward_negative = scenario == 6;

    // the two halves of a crossing access hit different ways
    lines[0] = line_at(20'h72000, 6'd62);
    lines[1] = line_at(forward_next[25:6] + 20'h10, forward_next[5:0]);
    lines[2] = forward_next;
    lines[3] = forward_line;
    for (int i = 0; i < 4; i++)
      make_resident(lines[i]);
  endtask

  // The first store of the scenario goes to entry start, after one-entry stores that drain. The
  // loads run once behind the stores, once more behind a younger store over their bytes, eight
  // times back to back while the stores drain, and once from the cache.
  task automatic case_forward_halves(input int scenario, input int start, input bit page);
    int pad;
    int offset;
    bit sign;
    if (page)
      $display("CASE forwarding from both lane halves, scenario %0d from entry %0d across a page", scenario, start);
    else
      $display("CASE forwarding from both lane halves, scenario %0d from entry %0d", scenario, start);
    forward_setup(scenario, page);
    pad = (start - int'(store_entries % STORE_QUEUE_ENTRIES) + STORE_QUEUE_ENTRIES) % STORE_QUEUE_ENTRIES;
    for (int i = 0; i < pad; i++)
      issue_store(base_of(line_at(20'h72000, 6'd62)) + 32'(i), 1, random_data());
    commit_through = stores_accepted;
    forward_stores(scenario);

    for (int round = 0; round < 12; round++) begin
      if (round == 1) begin
        void'(forward_load_span(scenario, 0, offset, sign));
        forward_store(offset + 2, 12);
      end
      if (round == 2)
        commit_through = stores_accepted;
      if (round == 11)
        settle();
      forward_loads(scenario);
    end
    settle();
  endtask

  // With forwarding disabled, an overlap in one lane half alone holds the load until the store
  // drains, from either line of a crossing load, and the same lanes in another chunk do not.
  task automatic case_overlap_each_half();
    $display("CASE forwarding disabled, overlap in one lane half");
    forward_setup(7, 1'b0);
    set_control(32'h4);
    forward_stores(7);
    forward_loads(7);
    wait_cycles(60);
    for (int i = 0; i < 4; i++)
      if (results.exists(forward_ids[i]))
        fail($sformatf("forwarding disabled: load %0d answered while the older store it overlaps is uncommitted", forward_ids[i]));
    for (int i = 4; i < 6; i++)
      expect_latency(forward_ids[i], FIRST_PASS_LATENCY, "forwarding disabled: a load whose lanes match a store in another chunk");
    commit_all();
    for (int i = 0; i < 4; i++)
      wait_load(forward_ids[i]);
    settle();
    write_control(32'h0);
  endtask

  task automatic test_clusters();
    int seamless_before;
    power_on();
    load_bound = 2000;
    cycle_limit = 40000;
    for (int variant = 0; variant < 3; variant++)
      case_fills_back_to_back(variant);

    $display("CASE fill request taken during the beats of the fill before, delays 0 to 11");
    seamless_before = seamless_fills;
    for (int delay = 0; delay < 12; delay++)
      case_fill_request_during_beats(delay);
    if (requests_at_last_beat != 1)
      fail($sformatf("fill request taken during beats: %0d requests in the cycle of a last beat, expected 1", requests_at_last_beat));
    if (seamless_fills == seamless_before)
      fail("fill request taken during beats: no delay gave back-to-back beats");

    $display("CASE drain and fill word on one bank, offsets -6 to 10");
    for (int delta = -6; delta <= 10; delta++)
      case_drain_meets_fill(delta);

    // each scenario from entry 0 and across the end of the queue, then the two crossing ones across a page
    for (int turn = 0; turn < 16; turn++) begin
      int scenario;
      int start;
      scenario = turn < 14 ? turn / 2 : turn - 10;
      start = turn < 14 ? (turn % 2) * (STORE_QUEUE_ENTRIES - 3) : (turn == 14 ? STORE_QUEUE_ENTRIES / 2 : STORE_QUEUE_ENTRIES - 1);
      case_forward_halves(scenario, start, turn >= 14);
    end
    case_overlap_each_half();
    final_sweep();
  endtask

  // WORKLOAD

  localparam int PROBE_LEAD = 4;        // loads before each probe that stay off the victim line

  int sweep_drained[int];               // backlog stores drained by a probe's S2 cycle, counted from the gate fill's last beat
  bit sweep_valid[int];
  int gate_replay = -1;                 // replay slot of the gate load, counted the same way
  longint window_first = -1;            // the power iteration's window, in bench cycles
  longint window_last = -1;
  longint window_origin = -1;           // the power iteration's gate fill's last beat
  longint window_loads[longint];        // load id by acceptance cycle
  bit [31:0] window_addresses[longint]; // load address by acceptance cycle
  bit [31:0] backlog_addresses[$];      // first byte of each backlog store, in drain order
  int backlog_sizes[$];
  bit [31:0] backlog_markers[$];        // byte whose write-back value shows that the store drained

  // Stores queue up until req_ready falls, which it does with one entry left.
  task automatic measure_store_queue(output int entries);
    bit [25:0] scratch;
    int count;
    scratch = line_at(20'h3F000, 6'd60);
    make_resident(scratch);
    count = 0;
    forever begin
      issue_store(base_of(scratch) + count, 1, random_data(), 20'h0, 24);
      if (!sent_accepted || count > 20)
        break;
      count++;
    end
    settle();
    entries = count + 1;
    $display("store queue holds %0d entries", entries);
  endtask

  function automatic bit covers(bit [31:0] address, bit [31:0] target);
    for (int i = 0; i < 16; i++)
      if (byte_address(address, 20'h0, i) == target)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit overlaps(bit [31:0] address, bit [31:0] store_address, int store_size);
    for (int i = 0; i < store_size; i++)
      if (covers(address, store_address + 32'(i)))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int bank_words(bit [31:0] address, int size);
    return int'(((address + 32'(size) - 32'd1) >> 3) - (address >> 3)) + 1;
  endfunction

  // BACKLOG
  // Every backlog store is 16 bytes wide and takes three bank words, the most that one store can write.
  // In the throughput sweep every third store crosses from the victim line into the line after it and
  // takes two entries. In the power backlog every store takes one entry. Drains win the bank write
  // ports, and the tail store drains only after its own fill has written all eight words, so the first
  // six stores write words 5 to 7 while fill words 0 to 2 arrive, and the rest write words 0 to 2 while
  // fill words 5 to 7 arrive. The last store on the victim line starts at byte 1, which every load of the
  // burst reads.
  function automatic void plan_backlog(input bit pairs, input int entries, input bit [25:0] victim);
    int used;
    backlog_addresses.delete();
    backlog_sizes.delete();
    backlog_markers.delete();
    used = 0;
    for (int j = 0; pairs && used + 1 + int'(j % 3 == 1) <= entries; j++) begin
      if (j % 3 == 1) begin
        backlog_addresses.push_back(base_of(victim) + 32'(50 + j));
        backlog_markers.push_back(base_of(victim) + 32'(60 + j / 3));
      end else begin
        backlog_addresses.push_back(base_of(victim) + 32'(1 + j % 7));
        backlog_markers.push_back(base_of(victim) + 32'(8 + j));
      end
      backlog_sizes.push_back(16);
      used += 1 + int'(j % 3 == 1);
    end
    for (int j = 0; !pairs && j < entries; j++) begin
      if (j == entries - 1) begin
        backlog_addresses.push_back(base_of(victim + 26'd1) + 1);
        backlog_markers.push_back(base_of(victim + 26'd1) + 8);
      end else if (j < 6) begin
        backlog_addresses.push_back(base_of(victim) + 32'(41 + j));
        backlog_markers.push_back(base_of(victim) + 32'(48 + j));
      end else begin
        backlog_addresses.push_back(base_of(victim) + 32'(1 + (entries - 2 - j) % 7));
        backlog_markers.push_back(base_of(victim) + 32'(4 + j));
      end
      backlog_sizes.push_back(16);
    end
  endfunction

  // Only the marker byte changes in each store's own write. The bytes that mark other stores are written
  // with their current values, so that each marker still shows one store, and the rest take random data.
  task automatic issue_backlog_store(input int index);
    bit [127:0] data;
    data = random_data();
    for (int i = 0; i < backlog_sizes[index]; i++) begin
      bit [31:0] address;
      address = backlog_addresses[index] + 32'(i);
      foreach (backlog_markers[j])
        if (backlog_markers[j] == address)
          data[8 * i +: 8] = j == index ? ~golden_byte(address) : golden_byte(address);
    end
    issue_store(backlog_addresses[index], backlog_sizes[index], data);
  endtask

  // Drains are not visible at the ports, so each sweep iteration ends its burst with a probe load that
  // misses in the set of the victim line, to which the backlog stores write. Its claim stops further
  // drains into that line, and the write-back then shows how many backlog stores had drained by the
  // probe's S2 cycle. Moving the probe one cycle later in each iteration gives the drains cycle by cycle.
  //
  // A gate load that misses holds the committed backlog, since no store drains ahead of an older load.
  // Its fill goes in first, the burst starts behind its replay, and the backlog drains from the gate
  // load's response cycle, where the tail store's fill starts its beats. In the power iteration the first
  // load of the burst misses in its second line and takes the freed fill buffer, so that a third fill
  // follows the second with no gap. The sweep leaves that fill out, because its probes need the free
  // buffer, and nothing that the backlog waits on depends on it.
  task automatic workload_iteration(input int iteration, input int probe_offset, input bit power, input bit pairs,
                                    input int stores, input bit [25:0] victim, input bit [25:0] other,
                                    input bit [25:0] third_line, inout real loads, inout real load_cycles);
    bit [25:0] below;
    bit [25:0] after;
    bit [25:0] spare;
    bit [25:0] gate_line;
    bit [25:0] probe_line;
    bit crossing_probe;
    longint gate_last;
    longint replay_cycle;
    longint burst_start;
    longint previous;
    longint probe_id;
    longint probe_cycle;
    int burst;
    int drained;
    bit bounded;
    int relative;
    real start_ns = 0.0;
    real end_ns = 0.0;

    below = victim - 26'd1;
    after = victim + 26'd1;
    spare = line_at(20'h3E000, after[5:0]);
    gate_line = line_at(20'h3A000 + 20'(iteration), 6'd40);
    probe_line = line_at(20'h3C000 + 20'(iteration), victim[5:0]);
    make_resident(below);
    make_resident(victim);
    make_dirty(victim, 32);
    make_resident(spare);
    if (pairs)
      make_resident(after);
    else
      make_resident(spare + 26'h4000);
    make_resident(other);
    make_resident(other + 1);
    if (power)
      make_resident(third_line);

    // gate load and backlog
    fill_beat_limit = beats_sent;
    issue_load(base_of(gate_line), 8);
    plan_backlog(pairs, stores, victim);
    foreach (backlog_addresses[j])
      issue_backlog_store(j);
    commit_through = stores_accepted;
    align();
    for (int waited = 0; waited < 600; waited++) begin
      if (uncommitted.size() == 0 && fills.size() == (pairs ? 1 : 2) && credits_received - beats_sent >= (pairs ? 8 : 16)
          && !evict_active && !seen_evict_valid)
        break;
      @(negedge clk);
    end
    wait_cycles(12);

    // gate fill, then the replay slot
    fill_beat_limit = beats_sent + 8;
    while (beats_sent < fill_beat_limit)
      @(negedge clk);
    gate_last = last_beat_cycle;
    replay_cycle = -1;
    for (int waited = 0; waited < 40 && replay_cycle < 0; waited++) begin
      @(negedge clk);
      if (!req_ready)
        replay_cycle = cycle + 1;
    end
    if (replay_cycle < 0) begin
      fail("workload: the gate load was not replayed");
      return;
    end
    if (gate_replay < 0)
      gate_replay = int'(replay_cycle - gate_last);
    else if (gate_replay != int'(replay_cycle - gate_last))
      fail($sformatf("workload: gate load replayed %0d cycles after its fill's last beat, %0d in the first iteration",
                     replay_cycle - gate_last, gate_replay));

    // burst
    if (power) begin
      window_origin = gate_last;
      window_first = replay_cycle + FIRST_PASS_LATENCY;
      window_last = window_first + stores - 1;
      burst = int'(window_last - replay_cycle) + 4;
    end else begin
      burst = probe_offset;
    end
    previous = -1;
    burst_start = -1;
    for (int j = 0; j < burst; j++) begin
      bit [31:0] address;
      if (cycle + 2 == replay_cycle + FIRST_PASS_LATENCY)
        fill_beat_limit = -1;
      if (power && cycle + 1 == window_first)
        start_ns = clk_rise_ns;
      if (power && cycle == window_last)
        end_ns = clk_rise_ns;
      if (power && j == 0)
        address = base_of(third_line) + 56;
      else if (!power && j >= burst - PROBE_LEAD)
        address = base_of(other) + 49 + 32'(j % 15);
      else
        address = base_of(below) + 50 + 32'(j % 14);
      issue_load(address, 16);
      if (power) begin
        window_loads[sent_cycle] = sent_id;
        window_addresses[sent_cycle] = address;
      end
      if (power && j == 0)
        continue;
      if (burst_start < 0)
        burst_start = sent_cycle;
      previous = sent_cycle;
    end
    if (burst_start >= 0) begin
      loads += real'(power ? burst - 1 : burst);
      load_cycles += real'(previous - burst_start + 1);
    end
    fill_beat_limit = -1;
    if (power) begin
      $display("FIGURE workload_start_ns %0.3f", start_ns);
      $display("FIGURE workload_end_ns %0.3f", end_ns);
    end

    // probe claims the dirty victim, then crossing loads keep coming while its miss is served
    // Once the tail store's fill is done, the probe crosses into the line after the victim, so that a
    // claim there shows the tail store as well.
    crossing_probe = !power && !pairs && probe_offset >= stores;
    if (crossing_probe)
      issue_load(base_of(probe_line) + 56, 16);
    else
      issue_load(base_of(probe_line), 8);
    probe_id = sent_id;
    probe_cycle = sent_cycle;
    for (int j = 0; j < 40; j++)
      issue_load(base_of(other) + 49 + 32'(j % 15), 16);
    wait_load(probe_id);
    if (results.exists(probe_id) && results[probe_id].latency > 150)
      fail($sformatf("R5: miss with a dirty victim under crossing loads took %0d cycles", results[probe_id].latency));
    settle();

    // drains that reached the claimed lines before the claim
    if (find_eviction(victim, probe_cycle) < 0) begin
      fail($sformatf("workload iteration %0d: dirty victim never written back", iteration));
      return;
    end
    drained = 0;
    bounded = 1'b1;
    foreach (backlog_markers[j]) begin
      bit [25:0] line;
      int index;
      bit landed;
      line = backlog_markers[j][31:6];
      if (line != victim && !crossing_probe) begin
        bounded = drained < j;
        break;
      end
      index = find_eviction(line, probe_cycle);
      landed = index >= 0 && evicted_byte(index, int'(backlog_markers[j][5:0])) == golden_byte(backlog_markers[j]);
      if (landed && drained != j)
        fail($sformatf("workload iteration %0d: store %0d of the backlog drained before store %0d", iteration, j, drained));
      if (landed)
        drained++;
    end
    relative = int'(probe_cycle + 2 - gate_last);
    if (power) begin
      if (drained != stores - 1)
        fail($sformatf("workload: %0d of the %0d backlog stores on the victim line drained before the probe after the window",
                       drained, stores - 1));
    end else begin
      sweep_drained[relative] = drained;
      sweep_valid[relative] = bounded && first_fill_request(probe_line, probe_cycle) >= 0
                              && first_fill_request(probe_line, probe_cycle) <= probe_cycle + 6;
    end
  endtask

  // Cycle by cycle over the power window: a crossing 16-byte load accepted, a fill beat, a drain (from the
  // sweep, which repeats the iteration up to its probe), and forwarding. A cycle has forwarding when the
  // load in S3 answered on that first pass with a byte of a backlog store that drained no earlier than the
  // load's S2 cycle, because before that drain the byte was only in the store queue.
  function automatic void check_window();
    int cycles;
    int accepted;
    int forwarded;
    int drains;
    int beats;
    int complete;
    int words;
    int drain_at[$];
    cycles = 0;
    accepted = 0;
    forwarded = 0;
    drains = 0;
    beats = 0;
    complete = 0;
    words = 0;
    foreach (backlog_addresses[j]) begin
      int found;
      found = -1;
      foreach (sweep_drained[relative])
        if (found < 0 && sweep_valid[relative] && sweep_drained[relative] > j)
          found = relative;
      drain_at.push_back(found);
      if (found >= 0 && window_origin + found >= window_first && window_origin + found <= window_last)
        words += bank_words(backlog_addresses[j], backlog_sizes[j]);
    end
    for (longint x = window_first; x <= window_last; x++) begin
      int relative;
      bit load_here;
      bit forward_here;
      bit drain_here;
      bit beat_here;
      relative = int'(x - window_origin);
      load_here = window_loads.exists(x) && crosses(window_addresses[x], 16);
      forward_here = 1'b0;
      if (window_loads.exists(x - 3) && results.exists(window_loads[x - 3])
          && results[window_loads[x - 3]].latency == FIRST_PASS_LATENCY)
        foreach (backlog_addresses[j])
          if (drain_at[j] >= 0 && window_origin + drain_at[j] >= x - 1
              && overlaps(window_addresses[x - 3], backlog_addresses[j], backlog_sizes[j]))
            forward_here = 1'b1;
      drain_here = sweep_valid.exists(relative) && sweep_valid.exists(relative - 1) && sweep_valid[relative]
                   && sweep_valid[relative - 1] && sweep_drained[relative] == sweep_drained[relative - 1] + 1;
      beat_here = beat_cycles.exists(x);
      cycles++;
      accepted += load_here;
      forwarded += forward_here;
      drains += drain_here;
      beats += beat_here;
      complete += load_here && forward_here && drain_here && beat_here;
      if (!(load_here && forward_here && drain_here && beat_here))
        $display("window cycle %0d: load %b forwarding %b drain %b fill beat %b", x - window_first, load_here,
                 forward_here, drain_here, beat_here);
    end
    $display("WINDOW cycles %0d loads accepted %0d forwarding %0d drains %0d fill beats %0d all four %0d drain bank words %0d",
             cycles, accepted, forwarded, drains, beats, complete, words);
    if (cycles == 0 || complete != cycles)
      fail($sformatf("power window: %0d of %0d cycles hold a load, forwarding, a drain and a fill beat", complete, cycles));
  endfunction

  // Draining starts after the last probe that saw no backlog store drained. Each later probe, up to the
  // one that sees the whole backlog, gives the rate since then, and the sweep's rate is the lowest of them.
  function automatic real sweep_drain_rate(input string what, input int stores);
    int drain_start;
    bit draining;
    bit measured;
    bit bracketed;
    real rate;
    drain_start = -1;
    draining = 1'b0;
    foreach (sweep_drained[k])
      if (sweep_valid[k]) begin
        draining |= sweep_drained[k] != 0;
        if (!draining)
          drain_start = k;
      end
    rate = 0.0;
    measured = 1'b0;
    bracketed = 1'b0;
    foreach (sweep_drained[k])
      if (drain_start >= 0 && k > drain_start && sweep_valid[k] && !bracketed) begin
        real since;
        since = real'(sweep_drained[k]) / real'(k - drain_start);
        if (!measured || since < rate)
          rate = since;
        measured = 1'b1;
        bracketed = sweep_drained[k] == stores;
      end
    foreach (sweep_drained[k])
      $display("%s probe S2 at gate fill + %0d: %0d of %0d backlog stores drained%s", what, k, sweep_drained[k], stores,
               sweep_valid[k] ? "" : " (claim not on first pass)");
    if (!bracketed)
      fail($sformatf("drain rate not measurable: the %s sweep did not bracket the backlog", what));
    $display("%s sweep: %0d stores in %0d entries drain at %0.3f a cycle", what, stores, backlog_entries(), rate);
    return rate;
  endfunction

  function automatic int backlog_entries();
    int count;
    count = 0;
    foreach (backlog_addresses[j])
      count += 1 + int'(crosses(backlog_addresses[j], backlog_sizes[j]));
    return count;
  endfunction

  // CROSSING STORE STREAM
  // A full queue of committed line-crossing stores, refilled from the link as it drains, must take a store
  // in every cycle, because a crossing store drains both its entries in one cycle. A store that freed one
  // entry at a time would leave a single entry free and hold the link back for a cycle. The second stream
  // starts one entry later, so the pairs of the two streams start at every entry of the queue.
  task automatic case_crossing_store_stream(output real rate);
    bit [25:0] first;
    int backlog;
    int stream;
    int gaps;
    int accepted;
    longint previous;
    first = line_at(20'h3C000, 6'd40);
    backlog = STORE_QUEUE_ENTRIES / 2;
    stream = STORE_QUEUE_ENTRIES + 2;
    $display("CASE crossing store stream, %0d stores behind a backlog of %0d, twice", stream, backlog);

    // both lines resident and dirty, so no drain needs the tag write port
    make_resident(first);
    make_resident(first + 26'd1);
    make_dirty(first, 40);
    make_dirty(first + 26'd1, 20);

    gaps = 0;
    accepted = 0;
    for (int turn = 0; turn < 2; turn++) begin
      if (turn == 1) begin
        issue_store(base_of(first) + 32, 8, random_data());
        settle();
      end

      // backlog held uncommitted until the queue is full
      for (int i = 0; i < backlog; i++) begin
        issue_store(base_of(first) + 49 + 32'(i % 15), 16, random_data(), 20'h0, 24);
        if (!sent_accepted)
          fail($sformatf("crossing store stream: backlog store %0d not accepted", i));
      end
      wait_cycles(4);

      // every store committed from here on, and the link offers one a cycle
      commit_through = stores_accepted + stream;
      previous = -1;
      for (int i = 0; i < stream; i++) begin
        issue_store(base_of(first) + 63 - 32'(i % 15), 16, random_data(), 20'h0, 60);
        if (!sent_accepted) begin
          fail($sformatf("crossing store stream %0d: store %0d not accepted", turn, i));
          break;
        end
        if (previous >= 0) begin
          gaps += int'(sent_cycle - previous - 1);
          if (sent_cycle != previous + 1)
            fail($sformatf("crossing store stream %0d: req_ready low for %0d cycles before store %0d",
                           turn, sent_cycle - previous - 1, i));
          accepted++;
        end
        previous = sent_cycle;
      end
      settle();
    end

    check_line(first);
    check_line(first + 26'd1);
    rate = real'(accepted) / real'(accepted + gaps);
    $display("crossing store stream: %0d stores after the first of each stream, %0d cycles with req_ready low, %0.3f drains a cycle",
             accepted, gaps, rate);
  endtask

  task automatic test_workload();
    int entries;
    int stores;
    int pair_stores;
    int iteration;
    real loads = 0.0;
    real load_cycles = 0.0;
    bit [25:0] victim;
    bit [25:0] other;
    bit [25:0] third_line;
    real pair_rate;
    real power_rate;
    real stream_rate;
    real drains_per_cycle;

    power_on();
    load_bound = 400;
    cycle_limit = 60000;
    set_control(32'h2);
    measure_store_queue(entries);
    if (entries != STORE_QUEUE_ENTRIES)
      fail($sformatf("store queue holds %0d entries, expected %0d", entries, STORE_QUEUE_ENTRIES));
    stores = entries - 2;

    victim = line_at(20'h3D000, 6'd10);
    other = line_at(20'h3D000, 6'd20);
    third_line = line_at(20'h3E000, 6'd30);

    // throughput sweep with line-crossing stores
    plan_backlog(1'b1, stores, victim);
    pair_stores = backlog_addresses.size();
    iteration = 0;
    for (int offset = 0; offset <= pair_stores + 3; offset++) begin
      workload_iteration(iteration, offset, 1'b0, 1'b1, stores, victim, other, third_line, loads, load_cycles);
      iteration++;
    end
    pair_rate = sweep_drain_rate("pair", pair_stores);

    // power sweep, then the power iteration
    sweep_drained.delete();
    sweep_valid.delete();
    gate_replay = -1;
    for (int offset = 0; offset <= stores + 3; offset++) begin
      workload_iteration(iteration, offset, 1'b0, 1'b0, stores, victim, other, third_line, loads, load_cycles);
      iteration++;
    end
    beat_logging = 1'b1;
    workload_iteration(iteration, 0, 1'b1, 1'b0, stores, victim, other, third_line, loads, load_cycles);
    beat_logging = 1'b0;
    power_rate = sweep_drain_rate("power", stores);
    check_window();
    case_crossing_store_stream(stream_rate);
    drains_per_cycle = pair_rate < power_rate ? pair_rate : power_rate;
    if (stream_rate < drains_per_cycle)
      drains_per_cycle = stream_rate;

    final_sweep();
    $display("FIGURE loads_per_cycle %0.3f", loads / load_cycles);
    $display("FIGURE drains_per_cycle %0.3f", drains_per_cycle);
    $display("FIGURE load_hit_cycles %0d", hit_latency_max);
    if (loads / load_cycles < 1.0)
      fail("loads_per_cycle below 1.0");
    if (drains_per_cycle < 1.0)
      fail("drains_per_cycle below 1.0");
    if (hit_latency_max < 0 || hit_latency_max > 5)
      fail("load_hit_cycles outside 0 to 5");
  endtask

  // RANDOM TRAFFIC

  bit [19:0] pool_tags[4] = '{default: '0};
  bit [5:0] pool_sets[7] = '{default: '0};
  bit traffic_stop = '0;
  bit traffic_done = '0;
  int idle_percent = 10;
  int store_percent = 45;
  int crossing_percent = 0;             // extra share of accesses forced across a line
  int forward_disable_percent = 12;     // share of control writes that disable forwarding
  int crossing_write_percent = 40;      // share of register writes that go to CROSSING
  int crossing_set_percent = 50;        // share of CROSSING writes that set bit 0
  int commit_hold_percent = 3;

  function automatic int random_size();
    case (random_below(6))
      0: return 1;
      1: return 2;
      2: return 4;
      3: return 8;
      4: return 16;
      default: return 1 + random_below(16);
    endcase
  endfunction

  task automatic random_operation();
    bit [31:0] address;
    bit [19:0] frame;
    int size;
    address = {pool_tags[random_below(4)], pool_sets[random_below(7)], 6'(random_below(64))};
    frame = pool_tags[random_below(4)];
    size = random_size();
    if (chance(crossing_percent)) begin
      size = chance(50) ? 16 : 8 + random_below(9);
      address[5:0] = 6'(64 - 1 - random_below(size - 1));
    end
    if (chance(store_percent))
      issue_store(address, size, random_data(), frame);
    else
      issue_load(address, size, 1'(random_word()), frame);
  endtask

  task automatic random_traffic(input int operations);
    traffic_done = 1'b0;
    for (int n = 0; n < operations && !traffic_stop; n++) begin
      align();
      if (!core_reset_active && chance(idle_percent))
        @(negedge clk);
      else
        random_operation();
    end
    traffic_done = 1'b1;
  endtask

  task automatic random_commits();
    while (!traffic_done) begin
      if (chance(commit_hold_percent)) begin
        repeat (50 + random_below(300)) @(negedge clk);
      end else begin
        commit_through = stores_accepted;
        commit_percent = 20 + random_below(81);
        repeat (1 + random_below(20)) @(negedge clk);
      end
    end
    commit_percent = 100;
  endtask

  task automatic random_registers();
    while (!traffic_done) begin
      #(300.0 + real'(random_below(1500)));
      if (traffic_done)
        break;
      if (chance(crossing_write_percent))
        write_crossing({31'(random_word()), chance(crossing_set_percent)});
      else
        write_control({29'h0, chance(forward_disable_percent) ? 1'b1 : 1'b0, 2'(random_below(4))});
      read_control_check();
      read_crossing_check();
    end
  endtask

  task automatic setup_pool(input bit [19:0] tag_base);
    for (int i = 0; i < 4; i++)
      pool_tags[i] = tag_base + 20'(3 * i);
    pool_sets = '{6'd0, 6'd1, 6'd2, 6'd9, 6'd33, 6'd62, 6'd63};
  endtask

  task automatic test_random(input int seed);
    int operations;
    power_on();
    load_bound = 6000;
    request_bound = 6000;
    cycle_limit = 90000;
    setup_pool(20'h40000 + 20'(seed * 16));
    operations = 4000;
    case (seed % 5)
      1: begin
        fill_gap_percent = 10;
        fill_request_stall_percent = 20;
        evict_stall_percent = 30;
      end
      2: begin
        fill_gap_percent = 30;
        fill_starve_percent = 2;
        fill_starve_length = 80;
        fill_request_stall_percent = 50;
        evict_stall_percent = 70;
      end
      3: begin
        store_percent = 55;
        fill_starve_percent = 1;
        evict_stall_percent = 40;
        pool_sets = '{6'd62, 6'd63, 6'd0, 6'd1, 6'd63, 6'd62, 6'd0};
      end
      4: begin
        forward_disable_percent = 70;
        fill_gap_percent = 20;
        evict_stall_percent = 20;
        pool_sets = '{6'd5, 6'd6, 6'd5, 6'd6, 6'd5, 6'd6, 6'd7};
      end
      default: begin
        crossing_percent = 60;
        commit_hold_percent = 15;
        idle_percent = 2;
        fill_request_stall_percent = 30;
        evict_stall_percent = 50;
      end
    endcase
    traffic_stop = 1'b0;
    traffic_done = 1'b0;
    fork
      random_traffic(operations);
      random_commits();
      random_registers();
    join
    fill_gap_percent = 0;
    fill_starve_percent = 0;
    fill_request_stall_percent = 0;
    evict_stall_percent = 0;
    settle();
    set_control(32'h0);
    set_crossing(32'h0);
    $display("%0d line-crossing loads answered with CROSSING set over their whole last pass, %0d of them over an older store committed after their acceptance",
             crossing_loads_checked, crossing_loads_held);
    final_sweep();
  endtask

  // RESETS

  // A register read raised during a core reset is performed after it, on CROSSING's reset value. A store
  // offered during the tag initialization is taken in the first ready cycle, and a crossing load over it
  // forwards. A CROSSING write raised during the next core reset is performed after it and holds loads.
  task automatic case_crossing_core_reset();
    longint serial;
    longint id;
    $display("CASE CROSSING through a core reset, with accesses held across it");
    pair_setup(line_at(20'h51000, 6'd12), 20'h0);
    set_crossing(32'h1);
    issue_store(pair_address(60), 2, random_data());
    pair_load(56, 16);
    wait_cycles(20);
    fork
      core_reset(60);
      begin
        wait_cycles(20);
        expect_register(ADDRESS_CROSSING, 32'h0);
      end
      begin
        wait_cycles(8);
        issue_store(pair_address(60), 2, random_data());
      end
    join
    serial = stores_accepted;
    if (first_accept_after_reset != ready_after_reset_cycle)
      fail($sformatf("store offered during tag initialization accepted in cycle %0d, req_ready rose in cycle %0d",
                     first_accept_after_reset, ready_after_reset_cycle));
    pair_setup(pair_first, pair_frame);
    pair_load(56, 16);
    id = sent_id;
    wait_cycles(30);
    expect_latency(id, FIRST_PASS_LATENCY, "CROSSING after a core reset: a crossing load over an uncommitted store");
    commit_all();
    settle();

    fork
      core_reset(60);
      begin
        wait_cycles(20);
        write_crossing(32'h1);
      end
    join
    while (core_reset_active)
      @(negedge clk);
    read_crossing_check();
    if (!crossing_expected)
      fail("CROSSING write held across the core reset was not performed after it");
    pair_setup(pair_first, pair_frame);
    issue_store(pair_address(69), 2, random_data());
    serial = stores_accepted;
    pair_load(56, 16);
    pair_held.push_back(sent_id);
    wait_cycles(60);
    release_held(serial, "CROSSING written across a core reset");
    settle();
  endtask

  // rst_reg_n alone keeps CROSSING set, and a read in the first clk_reg cycle after it returns the bit.
  task automatic case_crossing_register_reset();
    longint serial;
    $display("CASE CROSSING kept through a register-port reset");
    pair_setup(line_at(20'h51000, 6'd12), 20'h0);
    set_crossing(32'h1);
    issue_store(pair_address(60), 2, random_data());
    serial = stores_accepted;
    pair_load(56, 16);
    pair_held.push_back(sent_id);
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    repeat (4) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    register_access(1'b0, ADDRESS_CROSSING, 32'h0, 1'b1);
    if (!reg_last_done)
      fail("CROSSING read in the first clk_reg cycle after a register-port reset not served");
    else if (reg_last_rdata != 32'h1)
      fail($sformatf("CROSSING reads %h in the first clk_reg cycle after a register-port reset, expected 1", reg_last_rdata));
    pair_load(50, 16);
    pair_held.push_back(sent_id);
    wait_cycles(60);
    release_held(serial, "CROSSING after a register-port reset");
    settle();
    write_crossing(32'h0);
  endtask

  // REGISTER TRANSFERS ACROSS A CORE RESET

  // clk_reg edges are 8.5 clk periods apart, so alternate rising edges fall in opposite halves of a clk
  // period. Four placements over half a period therefore cover the relation of the two clocks.
  localparam int REQUEST_SPACINGS = 48;   // rst_n falls 0 to 47 clk cycles after reg_req rises
  localparam int RELEASE_SPACINGS = 24;   // or 0 to 23 cycles after reg_req falls
  localparam int CLK_REG_PHASES = 4;

  int sweep_points = '0;
  int sweep_held = '0;                    // transfers with no reg_ack before the reset acted
  int sweep_faults[6] = '{default: '0};   // failing points by check, in the order of the summary line
  int sweep_held_wait = -1;               // worst held reg_ack, in clk_reg cycles after the end of a reset
  string sweep_held_worst = "";
  bit [31:0] sweep_content[2] = '{default: '0};

  // Stretches one low phase of clk_reg so that its next rising edge falls the given fraction of a period after
  // a rising edge of clk, and returns at that edge.
  task automatic place_clk_reg(input real fraction);
    real offset;
    @(posedge clk_reg);
    offset = $realtime + 10.0 - clk_rise_ns;
    offset = offset - clk_period_ns * $floor(offset / clk_period_ns);
    clk_reg_delay_ns = fraction * clk_period_ns - offset;
    if (clk_reg_delay_ns < 0.0)
      clk_reg_delay_ns += clk_period_ns;
    @(posedge clk_reg);
  endtask

  function automatic void judge_handshake(input string what, inout bit [5:0] faulted);
    string fault;
    fault = handshake_fault();
    if (fault == "")
      return;
    faulted[4] = 1'b1;
    fail($sformatf("reset sweep, %s: %s", what, fault));
  endfunction

  // One register transfer with a core reset placed against it. The transfer counts as held when reg_ack had
  // not risen by the time the reset acted. A held write must take effect after the reset and a held read
  // must return the reset value, while a write acknowledged before must be lost with the reset. A held
  // request gets the round-trip bound as if the first clk_reg edge after the reset had sampled it.
  task automatic sweep_point(input bit crossing, input bit write, input bit after_release, input int spacing,
                             input int low_cycles);
    bit [7:0] address;
    bit [31:0] value;
    bit [31:0] previous;
    bit [31:0] expected;
    bit [31:0] seen;
    bit [5:0] faulted;
    bit held;
    int held_wait;
    int phase;
    int acks_before;
    string name;
    string what;
    string times;

    address = crossing ? ADDRESS_CROSSING : ADDRESS_CONTROL;
    name = "CONTROL";
    if (crossing)
      name = "CROSSING";
    value = crossing ? 32'h1 : (after_release ? 32'h6 : 32'h5);
    phase = (spacing + int'(write) + 2 * int'(crossing)) % CLK_REG_PHASES;
    what = $sformatf("%s %s, rst_n low %0d cycles from cycle %0d after reg_req %s, clk_reg edge %0d/16 of a clk period after clk",
                     name, write ? $sformatf("write %0h", value) : "read", low_cycles, spacing, after_release ? "fell" : "rose",
                     2 * phase + 1);
    faulted = '0;
    acks_before = acks_in_reset;
    sweep_points++;

    // nonzero value for the read
    if (!write && sweep_content[crossing] == 0) begin
      register_access(1'b1, address, value);
      judge_handshake({what, ", setup write"}, faulted);
      sweep_content[crossing] = value;
    end
    previous = sweep_content[crossing];

    // transfer with the reset against it
    place_clk_reg((2 * phase + 1) / 16.0);
    fork
      register_access(write, address, value);
      begin
        if (after_release)
          @(negedge reg_req);
        else
          @(posedge reg_req);
        wait_cycles(spacing);
        core_reset(low_cycles);
      end
    join
    while (core_in_reset)
      @(negedge clk);
    judge_handshake(what, faulted);
    if (acks_in_reset != acks_before)
      faulted[0] = 1'b1;
    held = !(ack_rise_edge >= 0 && ack_rise_ns < core_reset_open_ns);
    times = $sformatf("reg_ack rose at %0.3f ns, rst_n fell at %0.3f ns, reset acted from %0.3f to %0.3f ns", ack_rise_ns,
                      core_reset_fall_ns, core_reset_open_ns, core_reset_close_ns);
    if (held && ack_rise_edge >= 0) begin
      held_wait = int'(ack_rise_edge - core_reset_close_edge - 1);
      if (held_wait > sweep_held_wait) begin
        sweep_held_wait = held_wait;
        sweep_held_worst = what;
      end
      if (held_wait > ACKNOWLEDGE_CYCLES) begin
        faulted[5] = 1'b1;
        fail($sformatf("reset sweep, %s: held reg_ack rose %0d clk_reg cycles after the first clk_reg edge after the reset, more than %0d (%s)",
                       what, held_wait, ACKNOWLEDGE_CYCLES, times));
      end
    end
    sweep_held += int'(held);

    // outcome
    if (write) begin
      register_access(1'b0, address, 32'h0);
      judge_handshake({what, ", read back"}, faulted);
      seen = reg_last_rdata;
      expected = held ? value : 32'h0;
      if (reg_last_done && seen != expected) begin
        faulted[held ? 1 : 2] = 1'b1;
        fail($sformatf("reset sweep, %s: %s reads %h after the reset, expected %h (%s)", what, name, seen, expected,
                       times));
      end
      sweep_content[crossing] = seen;
    end else begin
      seen = reg_last_rdata;
      expected = held ? 32'h0 : previous;
      if (reg_last_done && seen != expected) begin
        faulted[3] = 1'b1;
        fail($sformatf("reset sweep, %s: read returned %h, expected %h (%s)", what, seen, expected, times));
      end
      sweep_content[crossing] = 32'h0;
    end
    for (int check = 0; check < 6; check++)
      sweep_faults[check] += int'(faulted[check]);
    if (trace && held)
      $display("%0d reset sweep, %s: held, reads %h (%s)", cycle, what, seen, times);
    else if (trace)
      $display("%0d reset sweep, %s: acknowledged first, reads %h (%s)", cycle, what, seen, times);
  endtask

  // Writes and reads of CONTROL and CROSSING with rst_n falling at every clk cycle of the request and of the
  // release, for 60-cycle resets and for the shortest legal one.
  task automatic case_register_transfers_across_reset();
    $display("CASE register transfers across core resets");
    for (int crossing = 0; crossing < 2; crossing++) begin
      register_access(1'b0, crossing ? ADDRESS_CROSSING : ADDRESS_CONTROL, 32'h0);
      sweep_content[crossing] = reg_last_rdata;
    end
    for (int anchor = 0; anchor < 2; anchor++)
      for (int length = 0; length < 2; length++)
        for (int spacing = 0; spacing < (anchor == 0 ? REQUEST_SPACINGS : RELEASE_SPACINGS); spacing++)
          for (int point = 0; point < 4; point++)
            sweep_point(point[1], !point[0], anchor[0], spacing, length == 0 ? 60 : 4);
    $display("reset sweep: %0d points, %0d held across the reset; failing points: reg_ack in reset %0d, held write %0d, acknowledged write %0d, read data %0d, handshake %0d, held reg_ack late %0d",
             sweep_points, sweep_held, sweep_faults[0], sweep_faults[1], sweep_faults[2], sweep_faults[3], sweep_faults[4],
             sweep_faults[5]);
    $display("reset sweep: held reg_ack at most %0d clk_reg cycles after the first clk_reg edge after the reset (bound %0d), first at %s",
             sweep_held_wait, ACKNOWLEDGE_CYCLES, sweep_held_worst);
    set_control(32'h0);
    set_crossing(32'h0);
  endtask

  task automatic test_reset();
    bit [31:0] earlier;
    longint accepted;
    power_on();
    load_bound = 4000;
    cycle_limit = 150000;
    setup_pool(20'h50000);
    fill_gap_percent = 10;
    evict_stall_percent = 40;
    traffic_stop = 1'b0;
    fork
      random_traffic(1000000);
      random_commits();
    join_none

    // core reset with an eviction half sent and a register write held across it
    wait_cycles(800);
    $display("CASE core reset in mid-traffic");
    set_crossing(32'h1);
    for (int waited = 0; waited < 3000 && !(evict_active && evict_beats >= 3); waited++)
      @(negedge clk);
    if (!(evict_active && evict_beats >= 3))
      fail("reset case: no eviction in progress to interrupt");
    evict_hold = 1'b1;
    fork
      core_reset(120);
      begin
        wait_cycles(40);
        write_control(32'h5);
      end
    join
    evict_hold = 1'b0;
    while (core_reset_active)
      @(negedge clk);
    wait_cycles(2);
    if (first_accept_after_reset != ready_after_reset_cycle)
      fail($sformatf("request offered during tag initialization accepted in cycle %0d, req_ready rose in cycle %0d",
                     first_accept_after_reset, ready_after_reset_cycle));
    read_control_check();
    if (control_expected != 3'h5)
      fail("register write held across the core reset was not performed after it");
    read_crossing_check();

    // second core reset, idle bus, stores still queued
    wait_cycles(600);
    core_reset(4);
    while (core_reset_active)
      @(negedge clk);
    if (first_accept_after_reset != ready_after_reset_cycle)
      fail("request offered during tag initialization not accepted in the first ready cycle");

    // register-port reset in mid-transfer, core traffic running
    wait_cycles(600);
    $display("CASE register-port reset in mid-transfer");
    set_crossing(32'h1);
    set_control(32'h5);
    earlier = {29'h0, control_expected};
    accepted = loads_accepted + stores_accepted;
    fork
      write_control(32'h2);
      begin
        while (!reg_req)
          @(negedge clk_reg);
        @(negedge clk_reg);
        #1.7;
        rst_reg_n = 1'b0;
      end
    join
    repeat (4) @(negedge clk_reg);
    if (reg_ack_seen)
      fail("reg_ack high during register-port reset");
    rst_reg_n = 1'b1;
    register_access(1'b0, ADDRESS_CONTROL, 32'h0, 1'b1);
    if (!reg_last_done)
      fail("register read in the first clk_reg cycle after reset not served");
    else if (reg_last_rdata != earlier && reg_last_rdata != 32'h2)
      fail($sformatf("CONTROL reads %h after an abandoned write, expected %h or 2", reg_last_rdata, earlier));
    control_expected = reg_last_rdata[2:0];
    control_known = 1'b1;

    // register-port reset while reg_ack is high
    @(negedge clk_reg);
    reg_write = 1'b0;
    reg_addr = ADDRESS_ID;
    reg_req = 1'b1;
    for (int waited = 0; waited < REGISTER_ROUND_TRIP_LIMIT && !reg_ack_seen; waited++)
      @(negedge clk_reg);
    if (!reg_ack_seen)
      fail("no reg_ack for the identifier read");
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    repeat (4) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    register_access(1'b0, ADDRESS_ID, 32'h0, 1'b1);
    if (!reg_last_done || reg_last_rdata != IDENTIFIER)
      fail("identifier read in the first clk_reg cycle after reset failed");

    // register-port reset with the port idle after a read
    // The identifier read's hold lasts through the reset, so reg_rdata must go to 0 and stay there until
    // the next request.
    repeat (2) @(negedge clk_reg);
    rst_reg_n = 1'b0;
    repeat (4) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    repeat (8) @(negedge clk_reg);
    if (reg_rdata != 32'h0)
      fail($sformatf("reg_rdata reads %h after a register-port reset with the port idle, expected 0", reg_rdata));
    read_control_check();
    read_crossing_check();
    if (loads_accepted + stores_accepted - accepted < 20)
      fail("core traffic stalled during the register-port reset");

    wait_cycles(400);
    traffic_stop = 1'b1;
    while (!traffic_done)
      @(negedge clk);
    commit_percent = 100;
    fill_gap_percent = 0;
    evict_stall_percent = 0;
    settle();
    case_crossing_core_reset();
    case_crossing_register_reset();
    case_register_transfers_across_reset();
    final_sweep();
  endtask

  // SHIFT

  // Group g pulses on test edges 4n+g, counted from the first edge with scan_enable high, and every output
  // comes from a flop, so an output bit may change only on the edges of one group. The register port is in
  // group 0 and chain c in group c/4. scan_out is tied in RTL, so register requests keep group 0's flops
  // moving at the ports there.
  localparam int SHIFT_EDGES = 2400;      // 600 pulses a group, more than the longest chain
  localparam int POWER_EDGES = 400;       // alternating pattern, the shift power window
  localparam int CORE_OUTPUT_BITS = 258;
  localparam int REGISTER_OUTPUT_BITS = 33;
  localparam int SHIFT_OUTPUT_BITS = CORE_OUTPUT_BITS + REGISTER_OUTPUT_BITS + 16;

  int output_group[SHIFT_OUTPUT_BITS];
  int shift_changes[4];
  int stagger_errors = '0;

  function automatic bit [SHIFT_OUTPUT_BITS-1:0] shift_outputs();
    return {scan_out, reg_ack, reg_rdata, req_ready, resp_valid, resp_tag, resp_data, resp_status0, resp_status1,
            fill_req_valid, fill_req_addr, fill_credit, evict_valid, evict_addr, evict_data, evict_last};
  endfunction

  function automatic string shift_output_name(int b);
    if (b >= CORE_OUTPUT_BITS + REGISTER_OUTPUT_BITS)
      return $sformatf("scan_out[%0d]", b - CORE_OUTPUT_BITS - REGISTER_OUTPUT_BITS);
    if (b == CORE_OUTPUT_BITS + 32)
      return "reg_ack";
    if (b >= CORE_OUTPUT_BITS)
      return $sformatf("reg_rdata[%0d]", b - CORE_OUTPUT_BITS);
    return $sformatf("core output bit %0d", b);
  endfunction

  function automatic void check_stagger(int shift_edge, bit [SHIFT_OUTPUT_BITS-1:0] previous,
                                        bit [SHIFT_OUTPUT_BITS-1:0] current);
    int group = shift_edge % 4;
    for (int b = 0; b < SHIFT_OUTPUT_BITS; b++) begin
      int required;
      if (previous[b] == current[b])
        continue;
      shift_changes[group]++;
      if (b >= CORE_OUTPUT_BITS + REGISTER_OUTPUT_BITS)
        required = (b - CORE_OUTPUT_BITS - REGISTER_OUTPUT_BITS) / 4;
      else if (b >= CORE_OUTPUT_BITS)
        required = 0;
      else
        required = output_group[b];
      if (required < 0) begin
        output_group[b] = group;
      end else if (required != group) begin
        stagger_errors++;
        if (stagger_errors <= 4)
          fail($sformatf("shift edge %0d (group %0d): %s changed, which only group %0d may change", shift_edge, group,
                         shift_output_name(b), required));
      end
    end
  endfunction

  task automatic test_shift();
    real start_ns = 0.0;
    real power_end_ns = 0.0;
    int handshake_pause = '0;
    bit [SHIFT_OUTPUT_BITS-1:0] outputs_before;
    bit [SHIFT_OUTPUT_BITS-1:0] outputs_after;
    power_on();
    load_and_wait(base_of(line_at(20'h60000, 6'd3)), 16);
    issue_store(base_of(line_at(20'h60000, 6'd3)), 16, random_data());
    settle();
    wait_cycles(4);
    clk_reg_running = 1'b0;
    scan_mode = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDRESS_ID;
    wait_cycles(2);
    for (int b = 0; b < SHIFT_OUTPUT_BITS; b++)
      output_group[b] = -1;
    scan_enable = 1'b1;
    start_ns = $realtime;
    outputs_before = shift_outputs();

    // A group's scan_in bits change while clk is low before its edge. Each chain gets its own pattern,
    // alternating in the power window and random after it.
    for (int i = 0; i < SHIFT_EDGES; i++) begin
      int group = i % 4;
      int pulse = i / 4;
      for (int c = 4 * group; c < 4 * group + 4; c++)
        scan_in[c] = i < POWER_EDGES ? 1'(pulse + c) : 1'(random_word());

      // register requests
      // The pause of 0 to 3 edges moves the acknowledges about, so that a group 0 clock that pulsed too often
      // would show on other groups' edges.
      if (reg_ack == reg_req) begin
        if (handshake_pause == 0) begin
          reg_req = !reg_req;
          handshake_pause = random_below(4);
        end else begin
          handshake_pause--;
        end
      end

      @(negedge clk);
      if ($isunknown({req_ready, resp_valid, fill_req_valid, fill_credit, evict_valid, reg_ack, scan_out}))
        fail("unknown value on an output during shift");
      outputs_after = shift_outputs();
      check_stagger(i, outputs_before, outputs_after);
      outputs_before = outputs_after;
      if (i == POWER_EDGES - 1)
        power_end_ns = $realtime;
    end
    if (shift_changes[0] == 0)
      fail("no output changed on group 0's edges in shift");
    $display("shift output changes by group: %0d %0d %0d %0d, stagger errors %0d", shift_changes[0],
             shift_changes[1], shift_changes[2], shift_changes[3], stagger_errors);
    reg_req = 1'b0;
    $display("FIGURE shift_start_ns %0.3f", start_ns);
    $display("FIGURE shift_end_ns %0.3f", power_end_ns);
    scan_enable = 1'b0;
    scan_in = 16'h0;
    wait_cycles(2);

    // shifted state means nothing, so both domains are reset before functional mode returns
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    wait_cycles(2);
    scan_mode = 1'b0;
    clk_reg_running = 1'b1;
    edge_checks = 1'b0;
    wait_cycles(12);
    repeat (4) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    wait_cycles(2);
    rst_n = 1'b1;
    while (core_reset_active)
      @(negedge clk);
    expect_register(ADDRESS_ID, IDENTIFIER);
    check_line(line_at(20'h60000, 6'd3));
    issue_store(base_of(line_at(20'h60000, 6'd3)) + 60, 8, random_data());
    settle();
    check_line(line_at(20'h60000, 6'd3));
    check_line(line_at(20'h60000, 6'd4));
  endtask

  // MAIN

  initial begin
    string test;
    int seed;
    idle_inputs();
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    random_state ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    $display("test %s seed %0d clk %0.3f ns", test, seed, clk_period_ns);
    case (test)
      "workload": test_workload();
      "shift": test_shift();
      "review": test_review();
      "second_review": test_second_review();
      "reset": test_reset();
      "random": test_random(seed);
      "thrash": test_thrash();
      "clusters": test_clusters();
      default: fail($sformatf("unknown test %s", test));
    endcase
    if (busy_slots() != 0)
      fail($sformatf("%0d loads never answered", busy_slots()));
    finish_run();
  end

endmodule
