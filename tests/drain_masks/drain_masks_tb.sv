`timescale 1ns/1ps

module drain_masks_tb;

  localparam int SIZES = 16;
  localparam int OFFSETS = 64;
  localparam int SHAPES = OFFSETS * SIZES;
  localparam int ENTRIES = 16;                   // SQ_ENTRIES of the instance below, left at its default
  localparam bit [19:0] STORE_FRAME = 20'h5A3C1; // tag of the 64 store lines, one in each set
  localparam bit [19:0] NEXT_FRAME = 20'h5A3C2;  // page frame that a crossing store from set 63 reaches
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

  // ERRORS

  typedef enum int {INVARIANT, CONTENT, READBACK, RUN} check_t;

  int errors [4] = '{default: 0};
  longint cycle = 0;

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

  function automatic bit line_way(bit [25:0] line);
    return line == {NEXT_FRAME, 6'd0};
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

  // Commits go out in the cycle after acceptance, which the interface allows.
  always @(negedge clk) begin
    commit_valid = 1'b0;
    if (uncommitted.size() != 0) begin
      commit_valid = 1'b1;
      commit_tag = uncommitted.pop_front();
    end
  end

  // BUS INTERFACE
  // Fills are expected only while the lines are made resident. After that every store hits, and
  // a fill or an eviction means that a drain went somewhere the checks below do not predict.
  bit [25:0] fill_queue [$];
  int        fill_beat = 0;
  int        credits = 0;
  bit        lines_resident = 1'b0;

  function automatic void observe_bus();
    if (fill_req_valid && fill_req_ready) begin
      fill_queue.push_back(fill_req_addr);
      if (lines_resident)
        report(RUN, $sformatf("fill request for line %h after setup", fill_req_addr));
    end
    if (fill_credit)
      credits++;
    if (evict_valid && evict_ready)
      report(RUN, $sformatf("eviction of line %h", evict_addr));
  endfunction

  always @(negedge clk) begin
    fill_valid = 1'b0;
    if (credits > 0 && fill_queue.size() != 0) begin
      for (int b = 0; b < 8; b++)
        fill_data[8*b +: 8] = initial_byte({fill_queue[0], 3'(fill_beat), 3'(b)});
      fill_valid = 1'b1;
      credits--;
      fill_beat++;
      if (fill_beat == 8) begin
        fill_beat = 0;
        void'(fill_queue.pop_front());
      end
    end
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
          report(INVARIANT, $sformatf("drain with bank %0d write %b and mask %h", b, write[b], mask[b]));
        for (int k = 0; k < 8; k++)
          if (mask[b][8*k +: 8] != 8'h00 && mask[b][8*k +: 8] != 8'hFF)
            report(INVARIANT, $sformatf("bank %0d mask %h splits byte %0d", b, mask[b], k));
      end else if (write[b]) begin
        report(INVARIANT, $sformatf("bank %0d written without a drain", b));
      end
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
    drains[shape_of(store)]++;
    shape_entry[shape_of(store)][entry] = 1'b1;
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
      target = byte_address(store.address, i);
      bank = int'(target[5:3]);
      lane = int'(target[2:0]);
      expected_write[bank] = 1'b1;
      expected_mask[bank][8*lane +: 8] = 8'hFF;
      expected_data[bank][8*lane +: 8] = store.data[8*i +: 8];
      expected_address[bank] = {target[11:6], line_way(target[31:6])};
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

  // SUMMARY

  function automatic void finish_run();
    int shapes_drained;
    int fewest;
    int pairs_seen;
    int total;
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
    if (shapes_drained != SHAPES)
      report(RUN, $sformatf("%0d of %0d shapes drained", shapes_drained, SHAPES));
    if (pairs_seen != SHAPES * ENTRIES)
      report(RUN, $sformatf("%0d of %0d shapes and head entries drained", pairs_seen, SHAPES * ENTRIES));
    if (drain_cycles != stores_accepted || undrained.size() != 0)
      report(RUN, $sformatf("%0d drains for %0d stores accepted", drain_cycles, stores_accepted));

    $display("drains %0d (line-crossing pairs %0d) of %0d stores, %0d cycles", drain_cycles, crossing_drains,
             stores_accepted, cycle);
    $display("shapes drained %0d of %0d, fewest drains of one shape %0d", shapes_drained, SHAPES, fewest);
    $display("shape and head entry pairs drained %0d of %0d", pairs_seen, SHAPES * ENTRIES);
    $display("cycles without a drain %0d, with a mask byte set in them %0d", idle_cycles, idle_mask_cycles);
    $display("loads checked %0d", loads_checked);
    $display("errors: invariant %0d, content %0d, readback %0d, run %0d", errors[INVARIANT], errors[CONTENT],
             errors[READBACK], errors[RUN]);
    total = errors[INVARIANT] + errors[CONTENT] + errors[READBACK] + errors[RUN];
    if (total != 0)
      $fatal(1, "FAIL drain masks: %0d errors", total);
    $display("PASS drain masks: %0d shapes, every one at all %0d head entries", SHAPES, ENTRIES);
    $finish;
  endfunction

  always @(posedge clk) begin
    cycle++;
    check_drain();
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
  task automatic read_back(input string what);
    wait_idle(what);
    foreach (lines[l])
      for (int q = 0; q < 4; q++)
        send_load({lines[l], 6'(16 * q)}, 16);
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

  initial begin
    // RESET
    repeat (60)
      @(negedge clk);
    rst_reg_n = 1'b1;
    rst_n = 1'b1;
    fill_req_ready = 1'b1;
    evict_ready = 1'b1;

    // RESIDENT LINES
    foreach (lines[l]) begin
      send_load({lines[l], 6'd0}, 16);
      wait_idle("line fill");
    end
    lines_resident = 1'b1;

    // ONE STORE AT A TIME
    store_pass(1'b1);
    read_back("read-back after single stores");

    // BACK TO BACK FROM EVERY HEAD ENTRY
    // Pass p starts at entry p, so every shape drains once from each entry.
    for (int pass = 0; pass < ENTRIES; pass++) begin
      while (entries_taken % ENTRIES != pass)
        send_store(store_address(0), 1);
      store_pass(1'b0);
      read_back($sformatf("read-back after pass %0d", pass));
    end

    finish_run();
  end

endmodule
