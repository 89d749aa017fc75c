// Staggered scan shift through every chain of the gate-level netlist.
`timescale 1ns/1ps

module lsu_scan_tb;

  // chain_length(), chain_inverting() and MAX_LENGTH, written from the scan definition
  `include "scan_chains.svh"

  localparam int CHAINS = 16;
  localparam int GROUPS = 4;
  localparam realtime PERIOD = 2.5ns;
  localparam int HOLD_EDGES = 4;                  // scan_enable low, phase counter cleared
  localparam int SHIFTS = 2 * MAX_LENGTH - 1;     // one full load, then unloaded
  localparam int STATE_CHECKS = 16;
  localparam int EDGES = GROUPS * SHIFTS;

  // DUT
  logic        clk = 1'b0;
  logic        scan_enable = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  lsu dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .clk_reg        (1'b0),
    .rst_reg_n      (1'b0),
    .req_valid      (1'b0),
    .req_ready      (),
    .req_store      (1'b0),
    .req_tag        (4'd0),
    .req_addr       (32'd0),
    .req_next_frame (20'd0),
    .req_size       (5'd0),
    .req_signed     (1'b0),
    .req_data       (128'd0),
    .resp_valid     (),
    .resp_tag       (),
    .resp_data      (),
    .resp_status0   (),
    .resp_status1   (),
    .commit_valid   (1'b0),
    .commit_tag     (4'd0),
    .fill_req_valid (),
    .fill_req_ready (1'b0),
    .fill_req_addr  (),
    .fill_valid     (1'b0),
    .fill_data      (64'd0),
    .fill_credit    (),
    .evict_valid    (),
    .evict_ready    (1'b0),
    .evict_addr     (),
    .evict_data     (),
    .evict_last     (),
    .reg_req        (1'b0),
    .reg_ack        (),
    .reg_write      (1'b0),
    .reg_addr       (8'd0),
    .reg_wdata      (32'd0),
    .reg_rdata      (),
    .scan_mode      (1'b1),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // GROUP CLOCKS
  wire [3:0] group_clock = {dut.\u_test_clock.u_group3_gate.u_icg .GCLK,
                            dut.\u_test_clock.u_group2_gate.u_icg .GCLK,
                            dut.\u_test_clock.u_group1_gate.u_icg .GCLK,
                            dut.\u_test_clock.u_group0_gate.u_icg .GCLK};

  // PATTERNS
  // Each chain gets its own pseudo-random load, so a bit that arrives on the wrong chain is caught.
  bit pattern [CHAINS][SHIFTS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
      for (int bit_index = 0; bit_index < SHIFTS; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][bit_index] = state[0];
      end
    end
  end

  // CLOCK
  always #(PERIOD / 2) clk = ~clk;

  // PULSE CHECK
  // Group g must pulse on shift edges 4n+g and on no other, counted from the first shift edge.
  realtime shift_start;
  bit      shifting = 1'b0;
  int      next_pulse [GROUPS];
  int      pulse_errors = 0;
  int      pulses [GROUPS];

  for (genvar group = 0; group < GROUPS; group++) begin : g_pulse
    int edge_index;

    always @(posedge group_clock[group]) begin
      if (shifting) begin
        edge_index = $rtoi(($realtime - shift_start) / PERIOD + 0.5);
        if (edge_index != next_pulse[group]) begin
          pulse_errors++;
          if (pulse_errors <= 8)
            $display("%t: group %0d pulsed on shift edge %0d, expected edge %0d", $realtime, group, edge_index, next_pulse[group]);
          next_pulse[group] = edge_index + GROUPS;
        end else begin
          next_pulse[group] += GROUPS;
        end
        pulses[group]++;
      end
    end
  end

  // LOADED STATE
  // Once a group has shifted MAX_LENGTH times, the flop at position i of each of its chains holds
  // the bit shifted in i shifts before, inverted when i is even. This holds the netlist to the
  // recorded chain order, which the flush alone cannot see. Two flops that trade places show only
  // where they hold different values, so the state is compared after each of 16 shifts.
  int state_errors [CHAINS];

  task automatic check_flop(input int chain, input int position, input int shift, input logic value);
    logic expected;
    expected = pattern[chain][shift - position] ^ (position % 2 == 0);
    if (value !== expected) begin
      state_errors[chain]++;
      if (state_errors[chain] <= 4)
        $display("%t: chain %0d position %0d holds %b, expected %b", $realtime, chain, position, value, expected);
    end
  endtask

  // check_chain_state(), one check_flop() call a flop, written from the scan definition
  `include "scan_flops.svh"

  // SHIFT
  // The scan inputs of a group are set while clk is low before that group's edge. After the edge,
  // scan_out of each of its chains carries the bit shifted in L - 1 shifts earlier (L the chain
  // length), inverted when L is odd.
  int chain_errors [CHAINS];
  int chain_checked [CHAINS];
  int failed_chains;

  initial begin
    for (int group = 0; group < GROUPS; group++) begin
      next_pulse[group] = group;
      pulses[group] = 0;
    end

    repeat (HOLD_EDGES) @(posedge clk);
    @(negedge clk);
    scan_enable = 1'b1;
    for (int chain = 0; chain < CHAINS / GROUPS; chain++)
      scan_in[chain] = pattern[chain][0];
    shift_start = $realtime + PERIOD / 2;
    shifting = 1'b1;

    for (int edge_index = 0; edge_index < EDGES; edge_index++) begin
      int group;
      int shift;
      int next_group;
      int next_shift;
      @(negedge clk);
      group = edge_index % GROUPS;
      shift = edge_index / GROUPS;
      for (int chain = group * CHAINS / GROUPS; chain < (group + 1) * CHAINS / GROUPS; chain++) begin
        int position;
        position = shift - (chain_length(chain) - 1);
        if (position >= 0 && position < chain_length(chain)) begin
          chain_checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][position] ^ chain_inverting(chain))) begin
            chain_errors[chain]++;
            if (chain_errors[chain] <= 4)
              $display("%t: chain %0d bit %0d: scan_out %b, expected %b", $realtime, chain, position, scan_out[chain],
                       pattern[chain][position] ^ chain_inverting(chain));
          end
        end
        if (shift >= MAX_LENGTH - 1 && shift < MAX_LENGTH - 1 + STATE_CHECKS)
          check_chain_state(chain, shift);
      end

      next_group = (edge_index + 1) % GROUPS;
      next_shift = (edge_index + 1) / GROUPS;
      for (int chain = next_group * CHAINS / GROUPS; chain < (next_group + 1) * CHAINS / GROUPS; chain++)
        scan_in[chain] = next_shift < SHIFTS ? pattern[chain][next_shift] : 1'b0;
    end

    // RESULT
    shifting = 1'b0;
    for (int group = 0; group < GROUPS; group++) begin
      if (next_pulse[group] < EDGES) begin
        pulse_errors++;
        $display("group %0d missed shift edge %0d", group, next_pulse[group]);
      end
      $display("group %0d: %0d pulses in %0d shift edges", group, pulses[group], EDGES);
    end
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_errors[chain] || state_errors[chain] || chain_checked[chain] != chain_length(chain))
        failed_chains++;
      $display("chain %2d: group %0d, %0d flops, %0s, %0d of %0d bits out intact, %0d wrong flop states", chain,
               chain / (CHAINS / GROUPS), chain_length(chain), chain_inverting(chain) ? "inverting" : "non-inverting",
               chain_checked[chain] - chain_errors[chain], chain_length(chain), state_errors[chain]);
    end
    if (failed_chains || pulse_errors)
      $display("SCAN FAIL: %0d chains corrupted, %0d stagger errors", failed_chains, pulse_errors);
    else
      $display("SCAN PASS: %0d chains loaded and unloaded over %0d staggered shift edges", CHAINS, EDGES);
    $finish;
  end

endmodule
