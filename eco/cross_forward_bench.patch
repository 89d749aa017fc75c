diff -ru a/tb/lsu_tb.sv b/tb/lsu_tb.sv
--- a/tb/lsu_tb.sv
+++ b/tb/lsu_tb.sv
@@ -9,9 +9,10 @@
   localparam int READY_AFTER_RESET = 35; // first cycle with req_ready high, cycle 1 ends at the first edge with rst_n high
   localparam int REGISTER_ROUND_TRIP_LIMIT = 24;
   localparam int HEAD_REQUEST_LATENCY = 40; // last fill beat to response of a load that a store line request races
-  localparam bit [31:0] IDENTIFIER = 32'h4C53_5501;
+  localparam bit [31:0] IDENTIFIER = 32'h4C53_5502;
   localparam bit [7:0] ADDRESS_ID = 8'h00;
   localparam bit [7:0] ADDRESS_CONTROL = 8'h04;
+  localparam bit [7:0] ADDRESS_CROSSING = 8'h08;
 
   // CLOCKS
 
@@ -375,6 +376,15 @@
   bit control_writing = '0;
   longint control_epoch = '0;
 
+  // CROSSING REGISTER MODEL
+
+  bit crossing_expected = '0;
+  bit crossing_known = 1'b1;
+  bit crossing_writing = '0;
+  longint crossing_unset_cycle = '0;    // last cycle in which the bit was not known to be set
+  int crossing_loads_checked = '0;
+  int crossing_loads_held = '0;
+
   // CORE PORT MONITOR
 
   int core_reset_low = '0;
@@ -453,6 +463,8 @@
     control_expected = 3'b000;
     control_known = !control_writing;
     control_epoch++;
+    crossing_expected = 1'b0;
+    crossing_known = !crossing_writing;
   endfunction
 
   function automatic void observe_commit();
@@ -590,6 +602,31 @@
       fail($sformatf("%s: status1 miss, but no fill of line %h has completed", name, load.line1));
   endfunction
 
+  // The completing pass took the slot five cycles before the response, and CROSSING was known to be set
+  // from then on, so the pass applied the bit whichever cycle its overlap check came in. The pass therefore
+  // found no older overlapping store, and each had drained by its S1 cycle at the latest. A store drains
+  // in the cycle after its commit at the earliest, so the response comes five cycles after that commit or
+  // later.
+  function automatic void check_crossing_wait(load_record_t load);
+    bit held;
+    held = 1'b0;
+    foreach (pending_stores[i]) begin
+      store_record_t store;
+      store = pending_stores[i];
+      if (store.serial > load.older_stores || !load_overlaps_store(load, store))
+        continue;
+      held |= store.commit_cycle < 0 || store.commit_cycle > load.accept_cycle;
+      if (store.commit_cycle < 0)
+        fail($sformatf("line-crossing load %0d (address %h, size %0d, accepted cycle %0d) answered with CROSSING set while the overlapping older store %0d is uncommitted",
+                       load.id, load.address, load.size, load.accept_cycle, store.serial));
+      else if (cycle < store.commit_cycle + FIRST_PASS_LATENCY)
+        fail($sformatf("line-crossing load %0d (address %h, size %0d, accepted cycle %0d) answered with CROSSING set before the overlapping older store %0d could drain (committed in cycle %0d)",
+                       load.id, load.address, load.size, load.accept_cycle, store.serial, store.commit_cycle));
+    end
+    crossing_loads_checked++;
+    crossing_loads_held += held;
+  endfunction
+
   function automatic void observe_response();
     load_record_t load = '{default: '0};
     load_result_t result = '{default: '0};
@@ -619,6 +656,10 @@
           fail($sformatf("load %0d answered with forwarding disabled before the overlapping older store %0d was committed",
                          load.id, pending_stores[i].serial));
 
+    // line-crossing forwarding disabled
+    if (load.crossing && crossing_unset_cycle < cycle - FIRST_PASS_LATENCY)
+      check_crossing_wait(load);
+
     if (latency == FIRST_PASS_LATENCY && latency - 1 > hit_latency_max)
       hit_latency_max = latency - 1;
     result.accept_cycle = load.accept_cycle;
@@ -825,6 +866,8 @@
       check_quiet();
       plan_bus();
     end
+    if (scan_mode || core_reset_active || !crossing_known || crossing_writing || !crossing_expected)
+      crossing_unset_cycle = cycle;
   end
 
   always @(negedge clk) begin
@@ -1022,6 +1065,35 @@
     read_control_check();
   endtask
 
+  task automatic write_crossing(input bit [31:0] value);
+    crossing_writing = 1'b1;
+    register_access(1'b1, ADDRESS_CROSSING, value);
+    crossing_writing = 1'b0;
+    if (trace)
+      $display("%0d crossing write %h %s", cycle, value, reg_last_done ? "done" : "abandoned");
+    if (!reg_last_done)
+      crossing_known = 1'b0;
+    else
+      crossing_expected = value[0];
+  endtask
+
+  task automatic read_crossing_check();
+    register_access(1'b0, ADDRESS_CROSSING, 32'h0);
+    if (!reg_last_done)
+      return;
+    if (reg_last_rdata[31:1] != 0)
+      fail($sformatf("CROSSING reads %h", reg_last_rdata));
+    else if (crossing_known && reg_last_rdata[0] != crossing_expected)
+      fail($sformatf("CROSSING reads %h, expected %h", reg_last_rdata, crossing_expected));
+    crossing_expected = reg_last_rdata[0];
+    crossing_known = 1'b1;
+  endtask
+
+  task automatic set_crossing(input bit [31:0] value);
+    write_crossing(value);
+    read_crossing_check();
+  endtask
+
   task automatic expect_register(input bit [7:0] address, input bit [31:0] value);
     register_access(1'b0, address, 32'h0);
     if (reg_last_done && reg_last_rdata != value)
@@ -1327,9 +1399,9 @@
     expect_register(ADDRESS_ID, IDENTIFIER);
     register_access(1'b1, ADDRESS_ID, 32'hFFFF_FFFF);
     expect_register(ADDRESS_ID, IDENTIFIER);
-    expect_register(8'h08, 32'h0);
-    register_access(1'b1, 8'h08, 32'hFFFF_FFFF);
-    expect_register(8'h08, 32'h0);
+    expect_register(8'h0C, 32'h0);
+    register_access(1'b1, 8'h0C, 32'hFFFF_FFFF);
+    expect_register(8'h0C, 32'h0);
     expect_register(8'hFC, 32'h0);
     read_control_check();
     set_control(32'hFFFF_FFF8);
@@ -1341,6 +1413,39 @@
     set_control(32'h0);
   endtask
 
+  // Addresses beside CROSSING that hold no register.
+  function automatic bit [7:0] unmapped_address(input int index);
+    bit [7:0] addresses[6] = '{8'h09, 8'h0A, 8'h0C, 8'h18, 8'h48, 8'h88};
+    return addresses[index];
+  endfunction
+
+  task automatic case_crossing_register();
+    $display("CASE CROSSING register");
+    read_crossing_check();
+    set_crossing(32'h1);
+    set_crossing(32'hFFFF_FFFE);
+    set_crossing(32'hFFFF_FFFF);
+    expect_register(ADDRESS_ID, IDENTIFIER);
+
+    // writes elsewhere with bit 0 opposite leave CROSSING alone, and a CROSSING write leaves CONTROL alone
+    for (int state = 1; state >= 0; state--) begin
+      bit [31:0] other;
+      other = state != 0 ? 32'h0 : 32'hFFFF_FFFF;
+      set_crossing(32'(state));
+      read_control_check();
+      set_control(state != 0 ? 32'h6 : 32'h5);
+      register_access(1'b1, ADDRESS_ID, other);
+      for (int i = 0; i < 6; i++)
+        register_access(1'b1, unmapped_address(i), other);
+      read_crossing_check();
+      read_control_check();
+      expect_register(ADDRESS_ID, IDENTIFIER);
+      for (int i = 0; i < 6; i++)
+        expect_register(unmapped_address(i), 32'h0);
+    end
+    set_control(32'h0);
+  endtask
+
   // FIRST DESIGN REVIEW CASES
 
   // R1: a store's hit and way follow a victim claim; a clean and a dirty target
@@ -1835,10 +1940,309 @@
                      model_evictions.size() != 0 ? model_evictions[0] : 26'h0));
   endtask
 
+  // LINE-CROSSING FORWARDING DISABLE
+
+  bit [25:0] pair_first = '0;           // first line of the accesses, resident with the line after it
+  bit [19:0] pair_frame = '0;
+  longint pair_held[$];                 // loads that must wait for the drain of their store
+
+  // Offsets from 64 on fall in the second line.
+  function automatic bit [31:0] pair_address(input int offset);
+    bit [25:0] second;
+    second = second_line(base_of(pair_first), pair_frame);
+    return offset < 64 ? base_of(pair_first) + 32'(offset) : base_of(second) + 32'(offset - 64);
+  endfunction
+
+  function automatic longint commit_cycle_of(input longint serial);
+    foreach (pending_stores[i])
+      if (pending_stores[i].serial == serial)
+        return pending_stores[i].commit_cycle;
+    return -1;
+  endfunction
+
+  task automatic pair_setup(input bit [25:0] first, input bit [19:0] frame);
+    pair_first = first;
+    pair_frame = frame;
+    make_resident(first);
+    make_resident(second_line(base_of(first), frame));
+  endtask
+
+  task automatic pair_load(input int offset, input int size);
+    issue_load(pair_address(offset), size, 1'b0, pair_frame);
+  endtask
+
+  // The held loads must not answer while their store is uncommitted. It drains one cycle after its commit
+  // at the earliest, and the pass that completes a load starts no sooner than the cycle before that drain.
+  task automatic release_held(input longint serial, input string what);
+    longint committed;
+    foreach (pair_held[i])
+      if (results.exists(pair_held[i]))
+        fail($sformatf("%s: load %0d answered while the older store it overlaps is uncommitted", what, pair_held[i]));
+    commit_all();
+    committed = commit_cycle_of(serial);
+    foreach (pair_held[i]) begin
+      longint id;
+      id = pair_held[i];
+      wait_load(id);
+      if (results.exists(id) && committed >= 0 && results[id].response_cycle >= committed
+          && results[id].response_cycle < committed + FIRST_PASS_LATENCY)
+        fail($sformatf("%s: load %0d answered in cycle %0d, too soon after its store was committed in cycle %0d", what, id,
+                       results[id].response_cycle, committed));
+    end
+    pair_held.delete();
+  endtask
+
+  // Store, held crossing load and crossing load beside the store, each as offset and size. The overlap is in
+  // the first line in parts 0 and 1 and in the second in parts 2 and 3, in lanes 8 to 15 in parts 0 and 3
+  // and in lanes 0 to 7 in parts 1 and 2.
+  function automatic int crossing_part(input int part, input int field);
+    int parts[4][6] = '{'{60, 2, 56, 16, 62, 8}, '{50, 2, 49, 16, 53, 16}, '{69, 2, 56, 16, 56, 13},
+                        '{73, 2, 60, 16, 62, 10}};
+    return parts[part][field];
+  endfunction
+
+  task automatic case_crossing_waits(input bit page);
+    longint serial;
+    longint beside;
+    if (page)
+      $display("CASE CROSSING set, crossing loads over a store in either line, across a page");
+    else
+      $display("CASE CROSSING set, crossing loads over a store in either line");
+    pair_setup(page ? line_at(20'h12010, 6'd63) : line_at(20'h12000, 6'd20), page ? 20'h12020 : 20'h0);
+    write_crossing(32'h1);
+    for (int part = 0; part < 4; part++) begin
+      issue_store(pair_address(crossing_part(part, 0)), crossing_part(part, 1), random_data());
+      serial = stores_accepted;
+      pair_load(crossing_part(part, 2), crossing_part(part, 3));
+      pair_held.push_back(sent_id);
+      pair_load(crossing_part(part, 4), crossing_part(part, 5));
+      beside = sent_id;
+      wait_cycles(60);
+      expect_latency(beside, FIRST_PASS_LATENCY, $sformatf("CROSSING set, part %0d: a crossing load beside the store", part));
+      release_held(serial, $sformatf("CROSSING set, part %0d", part));
+      settle();
+    end
+    write_crossing(32'h0);
+  endtask
+
+  // Loads inside one line forward at the same latency with the bit clear and set, while a crossing load
+  // over the same store waits only with the bit set.
+  task automatic case_crossing_line_load();
+    int latency[2][2];
+    longint one_line[2];
+    longint serial;
+    $display("CASE CROSSING leaves loads inside one line forwarding");
+    pair_setup(line_at(20'h12000, 6'd20), 20'h0);
+    for (int setting = 0; setting < 2; setting++) begin
+      write_crossing(32'(setting));
+      issue_store(pair_address(56), 8, random_data());
+      serial = stores_accepted;
+      issue_store(pair_address(24), 8, random_data());
+      pair_load(52, 12);
+      one_line[0] = sent_id;
+      pair_load(20, 16);
+      one_line[1] = sent_id;
+      pair_load(58, 16);
+      pair_held.push_back(sent_id);
+      wait_cycles(40);
+      for (int i = 0; i < 2; i++)
+        latency[setting][i] = results.exists(one_line[i]) ? results[one_line[i]].latency : -1;
+      if (setting == 0) begin
+        expect_latency(pair_held[0], FIRST_PASS_LATENCY, "CROSSING clear: a crossing load over the store");
+        pair_held.delete();
+        commit_all();
+      end else begin
+        release_held(serial, "CROSSING set, crossing load beside loads inside one line");
+      end
+      settle();
+    end
+    for (int i = 0; i < 2; i++) begin
+      $display("load inside one line over an uncommitted store: %0d cycles with CROSSING clear, %0d with it set",
+               latency[0][i], latency[1][i]);
+      if (latency[1][i] != latency[0][i] || latency[0][i] != FIRST_PASS_LATENCY)
+        fail($sformatf("load inside one line over an uncommitted store: %0d cycles with CROSSING clear, %0d with it set, expected %0d",
+                       latency[0][i], latency[1][i], FIRST_PASS_LATENCY));
+    end
+    write_crossing(32'h0);
+  endtask
+
+  // CONTROL bit 2 holds every overlapping load and CROSSING only the crossing ones. The crossing load waits
+  // with both set, and with either one alone.
+  task automatic case_crossing_both_bits();
+    longint one_line;
+    longint beside;
+    longint serial;
+    $display("CASE CROSSING with forwarding disabled in CONTROL");
+    pair_setup(line_at(20'h12000, 6'd20), 20'h0);
+    for (int step = 0; step < 3; step++) begin
+      bit control_bit;
+      bit crossing_bit;
+      control_bit = step != 1;
+      crossing_bit = step != 2;
+      set_control(control_bit ? 32'h4 : 32'h0);
+      write_crossing(32'(crossing_bit));
+      issue_store(pair_address(56), 4, random_data());
+      serial = stores_accepted;
+      pair_load(50, 16);
+      pair_held.push_back(sent_id);
+      pair_load(52, 8);
+      one_line = sent_id;
+      if (control_bit)
+        pair_held.push_back(one_line);
+      pair_load(60, 8);
+      beside = sent_id;
+      wait_cycles(60);
+      if (!control_bit)
+        expect_latency(one_line, FIRST_PASS_LATENCY, "CONTROL bit 2 clear, CROSSING set: a load inside one line over the store");
+      expect_latency(beside, FIRST_PASS_LATENCY, $sformatf("CONTROL bit 2 %0d, CROSSING %0d: a crossing load beside the store",
+                                                           control_bit, crossing_bit));
+      release_held(serial, $sformatf("CONTROL bit 2 %0d, CROSSING %0d", control_bit, crossing_bit));
+      settle();
+    end
+    set_control(32'h0);
+    write_crossing(32'h0);
+  endtask
+
+  // A crossing load held by the bit keeps waiting for the drain after the bit is cleared, while a new
+  // crossing load over the same store forwards.
+  task automatic case_crossing_cleared_while_held();
+    longint fresh;
+    longint serial;
+    $display("CASE CROSSING cleared while a crossing load waits for a drain");
+    pair_setup(line_at(20'h12000, 6'd20), 20'h0);
+    write_crossing(32'h1);
+    issue_store(pair_address(69), 2, random_data());
+    serial = stores_accepted;
+    pair_load(56, 16);
+    pair_held.push_back(sent_id);
+    wait_cycles(20);
+    write_crossing(32'h0);
+    pair_load(59, 14);
+    fresh = sent_id;
+    wait_cycles(60);
+    expect_latency(fresh, FIRST_PASS_LATENCY, "CROSSING cleared: a new crossing load over the store");
+    release_held(serial, "CROSSING cleared while the load waited for the drain");
+    settle();
+  endtask
+
+  // A crossing load that waits for a fill applies the bit held at its replay. Set during the wait, the bit
+  // holds the load after the fill until the store drains. Cleared during the wait, it lets the load answer
+  // on either side of the drain, and only the data is checked.
+  task automatic case_crossing_written_during_fill(input bit value);
+    longint id;
+    longint serial;
+    if (value)
+      $display("CASE CROSSING set while a crossing load waits for a fill");
+    else
+      $display("CASE CROSSING cleared while a crossing load waits for a fill");
+    pair_first = line_at(20'h12030 + 20'(value), 6'd24);
+    pair_frame = 20'h0;
+    make_resident(pair_first);
+    set_crossing(32'(!value));
+    fill_hold = 1'b1;
+    issue_store(pair_address(60), 2, random_data());
+    serial = stores_accepted;
+    pair_load(56, 16);
+    id = sent_id;
+    for (int waited = 0; waited < 200 && credits_received - beats_sent < 8; waited++)
+      @(negedge clk);
+    write_crossing(32'(value));
+    fill_hold = 1'b0;
+    wait_cycles(80);
+    if (value) begin
+      pair_held.push_back(id);
+      release_held(serial, "CROSSING set while the load waited for its fill");
+    end else begin
+      commit_all();
+      wait_load(id);
+    end
+    settle();
+    write_crossing(32'h0);
+  endtask
+
+  // Crossing loads over an uncommitted store enter every five cycles while CROSSING is written. A load
+  // whose overlap check came before reg_req rose applies the old value, and one accepted after reg_ack rose
+  // applies the new one. Loads in between may apply either.
+  task automatic case_crossing_written_in_flight(input bit value);
+    longint ids[$];
+    longint accepted[$];
+    longint request_cycle;
+    longint acknowledge_cycle;
+    longint serial;
+    int early_count;
+    int late_count;
+    int middle_count;
+    int middle_held;
+    if (value)
+      $display("CASE CROSSING set while crossing loads are in flight");
+    else
+      $display("CASE CROSSING cleared while crossing loads are in flight");
+    pair_setup(line_at(20'h12000, 6'd20), 20'h0);
+    write_crossing(32'(!value));
+    issue_store(pair_address(60), 2, random_data());
+    serial = stores_accepted;
+    request_cycle = -1;
+    acknowledge_cycle = -1;
+    late_count = 0;
+    fork
+      begin
+        wait_cycles(12);
+        write_crossing(32'(value));
+      end
+      begin
+        @(posedge reg_req);
+        request_cycle = cycle;
+        @(posedge reg_ack);
+        acknowledge_cycle = cycle;
+      end
+      for (int n = 0; n < 16 && late_count < 2; n++) begin
+        pair_load(n % 2 == 0 ? 56 : 61, n % 2 == 0 ? 16 : 8);
+        ids.push_back(sent_id);
+        accepted.push_back(sent_cycle);
+        if (acknowledge_cycle >= 0 && sent_cycle > acknowledge_cycle)
+          late_count++;
+        wait_cycles(4);
+      end
+    join
+    wait_cycles(60);
+
+    // the old value before the request, the new one after the acknowledge
+    early_count = 0;
+    late_count = 0;
+    middle_count = 0;
+    middle_held = 0;
+    foreach (ids[i]) begin
+      bit early;
+      bit late;
+      early = accepted[i] + 2 < request_cycle;
+      late = acknowledge_cycle >= 0 && accepted[i] > acknowledge_cycle;
+      early_count += early;
+      late_count += late;
+      if ((early && !value) || (late && value)) begin
+        pair_held.push_back(ids[i]);
+      end else if (early || late) begin
+        expect_latency(ids[i], FIRST_PASS_LATENCY, "CROSSING written in flight: a load that applies the bit clear");
+      end else begin
+        middle_count++;
+        middle_held += !results.exists(ids[i]);
+      end
+    end
+    $display("%0d loads before the request, %0d between it and the acknowledge (%0d of them held), %0d after",
+             early_count, middle_count, middle_held, late_count);
+    if (early_count == 0 || late_count == 0)
+      fail("CROSSING written in flight: the loads did not start before the request and go on past the acknowledge");
+    release_held(serial, "CROSSING written in flight");
+    foreach (ids[i])
+      wait_load(ids[i]);
+    settle();
+    write_crossing(32'h0);
+  endtask
+
   task automatic test_review();
     power_on();
     case_commit_during_reset();
     case_registers();
+    case_crossing_register();
     case_stale_store_record(1'b0, 20'h10000);
     case_stale_store_record(1'b1, 20'h10010);
     case_store_without_buffer();
@@ -1849,6 +2253,15 @@
     case_two_misses_one_set();
     case_way_disable();
     case_forwarding_disable();
+    for (int page = 0; page < 2; page++)
+      case_crossing_waits(1'(page));
+    case_crossing_line_load();
+    case_crossing_both_bits();
+    case_crossing_cleared_while_held();
+    for (int value = 1; value >= 0; value--)
+      case_crossing_written_during_fill(1'(value));
+    for (int value = 1; value >= 0; value--)
+      case_crossing_written_in_flight(1'(value));
     case_tag_reuse();
     case_replacement_order();
     final_sweep();
@@ -2836,6 +3249,8 @@
   int store_percent = 45;
   int crossing_percent = 0;             // extra share of accesses forced across a line
   int forward_disable_percent = 12;     // share of control writes that disable forwarding
+  int crossing_write_percent = 40;      // share of register writes that go to CROSSING
+  int crossing_set_percent = 50;        // share of CROSSING writes that set bit 0
   int commit_hold_percent = 3;
 
   function automatic int random_size();
@@ -2896,8 +3311,12 @@
       #(300.0 + real'(random_below(1500)));
       if (traffic_done)
         break;
-      write_control({29'h0, chance(forward_disable_percent) ? 1'b1 : 1'b0, 2'(random_below(4))});
+      if (chance(crossing_write_percent))
+        write_crossing({31'(random_word()), chance(crossing_set_percent)});
+      else
+        write_control({29'h0, chance(forward_disable_percent) ? 1'b1 : 1'b0, 2'(random_below(4))});
       read_control_check();
+      read_crossing_check();
     end
   endtask
 
@@ -2961,11 +3380,98 @@
     evict_stall_percent = 0;
     settle();
     set_control(32'h0);
+    set_crossing(32'h0);
+    $display("%0d line-crossing loads answered with CROSSING set over their whole last pass, %0d of them over an older store committed after their acceptance",
+             crossing_loads_checked, crossing_loads_held);
     final_sweep();
   endtask
 
   // RESETS
 
+  // A register read raised during a core reset is performed after it, on CROSSING's reset value. A store
+  // offered during the tag initialization is taken in the first ready cycle, and a crossing load over it
+  // forwards. A CROSSING write raised during the next core reset is performed after it and holds loads.
+  task automatic case_crossing_core_reset();
+    longint serial;
+    longint id;
+    $display("CASE CROSSING through a core reset, with accesses held across it");
+    pair_setup(line_at(20'h51000, 6'd12), 20'h0);
+    set_crossing(32'h1);
+    issue_store(pair_address(60), 2, random_data());
+    pair_load(56, 16);
+    wait_cycles(20);
+    fork
+      core_reset(60);
+      begin
+        wait_cycles(20);
+        expect_register(ADDRESS_CROSSING, 32'h0);
+      end
+      begin
+        wait_cycles(8);
+        issue_store(pair_address(60), 2, random_data());
+      end
+    join
+    serial = stores_accepted;
+    if (first_accept_after_reset != ready_after_reset_cycle)
+      fail($sformatf("store offered during tag initialization accepted in cycle %0d, req_ready rose in cycle %0d",
+                     first_accept_after_reset, ready_after_reset_cycle));
+    pair_setup(pair_first, pair_frame);
+    pair_load(56, 16);
+    id = sent_id;
+    wait_cycles(30);
+    expect_latency(id, FIRST_PASS_LATENCY, "CROSSING after a core reset: a crossing load over an uncommitted store");
+    commit_all();
+    settle();
+
+    fork
+      core_reset(60);
+      begin
+        wait_cycles(20);
+        write_crossing(32'h1);
+      end
+    join
+    while (core_reset_active)
+      @(negedge clk);
+    read_crossing_check();
+    if (!crossing_expected)
+      fail("CROSSING write held across the core reset was not performed after it");
+    pair_setup(pair_first, pair_frame);
+    issue_store(pair_address(69), 2, random_data());
+    serial = stores_accepted;
+    pair_load(56, 16);
+    pair_held.push_back(sent_id);
+    wait_cycles(60);
+    release_held(serial, "CROSSING written across a core reset");
+    settle();
+  endtask
+
+  // rst_reg_n alone keeps CROSSING set, and a read in the first clk_reg cycle after it returns the bit.
+  task automatic case_crossing_register_reset();
+    longint serial;
+    $display("CASE CROSSING kept through a register-port reset");
+    pair_setup(line_at(20'h51000, 6'd12), 20'h0);
+    set_crossing(32'h1);
+    issue_store(pair_address(60), 2, random_data());
+    serial = stores_accepted;
+    pair_load(56, 16);
+    pair_held.push_back(sent_id);
+    @(negedge clk_reg);
+    rst_reg_n = 1'b0;
+    repeat (4) @(negedge clk_reg);
+    rst_reg_n = 1'b1;
+    register_access(1'b0, ADDRESS_CROSSING, 32'h0, 1'b1);
+    if (!reg_last_done)
+      fail("CROSSING read in the first clk_reg cycle after a register-port reset not served");
+    else if (reg_last_rdata != 32'h1)
+      fail($sformatf("CROSSING reads %h in the first clk_reg cycle after a register-port reset, expected 1", reg_last_rdata));
+    pair_load(50, 16);
+    pair_held.push_back(sent_id);
+    wait_cycles(60);
+    release_held(serial, "CROSSING after a register-port reset");
+    settle();
+    write_crossing(32'h0);
+  endtask
+
   task automatic test_reset();
     bit [31:0] earlier;
     longint accepted;
@@ -2984,6 +3490,7 @@
     // core reset with an eviction half sent and a register write held across it
     wait_cycles(800);
     $display("CASE core reset in mid-traffic");
+    set_crossing(32'h1);
     for (int waited = 0; waited < 3000 && !(evict_active && evict_beats >= 3); waited++)
       @(negedge clk);
     if (!(evict_active && evict_beats >= 3))
@@ -3006,6 +3513,7 @@
     read_control_check();
     if (control_expected != 3'h5)
       fail("register write held across the core reset was not performed after it");
+    read_crossing_check();
 
     // second core reset, idle bus, stores still queued
     wait_cycles(600);
@@ -3018,6 +3526,7 @@
     // register-port reset in mid-transfer, core traffic running
     wait_cycles(600);
     $display("CASE register-port reset in mid-transfer");
+    set_crossing(32'h1);
     set_control(32'h5);
     earlier = {29'h0, control_expected};
     accepted = loads_accepted + stores_accepted;
@@ -3060,6 +3569,7 @@
     if (!reg_last_done || reg_last_rdata != IDENTIFIER)
       fail("identifier read in the first clk_reg cycle after reset failed");
     read_control_check();
+    read_crossing_check();
     if (loads_accepted + stores_accepted - accepted < 20)
       fail("core traffic stalled during the register-port reset");
 
@@ -3071,6 +3581,8 @@
     fill_gap_percent = 0;
     evict_stall_percent = 0;
     settle();
+    case_crossing_core_reset();
+    case_crossing_register_reset();
     final_sweep();
   endtask
 
