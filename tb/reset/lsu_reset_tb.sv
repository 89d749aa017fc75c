`timescale 1ns/1ps

// Four-state check that the control outputs of the load-store unit netlist are known after reset.
module lsu_reset_tb;

  localparam real CLK_PERIOD_NS = 1.176;
  localparam real CLK_REG_HALF_NS = 5.0;
  localparam int RESET_CYCLES = 34;        // clk cycles with rst_n and rst_reg_n low, four clk_reg cycles
  localparam int READY_LIMIT = 40;         // clk rising edges from the release to req_ready, tag initialisation included
  localparam int CYCLES_AFTER_READY = 32;
  localparam int REPORT_LIMIT = 20;

  // CLOCKS

  logic clk = 1'b0;
  logic clk_reg = 1'b0;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  // The register clock starts with an odd phase, so its edges drift against clk.
  initial begin
    #3.3;
    forever begin
      clk_reg = 1'b1;
      #CLK_REG_HALF_NS;
      clk_reg = 1'b0;
      #CLK_REG_HALF_NS;
    end
  end

  // DESIGN
  // Every input is held at its idle value, with scan off.

  logic rst_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic req_valid = 1'b0;
  wire req_ready;
  logic req_store = 1'b0;
  logic [3:0] req_tag = '0;
  logic [31:0] req_addr = '0;
  logic [19:0] req_next_frame = '0;
  logic [4:0] req_size = '0;
  logic req_signed = 1'b0;
  logic [127:0] req_data = '0;
  wire resp_valid;
  wire [3:0] resp_tag;
  wire [127:0] resp_data;
  wire [1:0] resp_status0;
  wire [1:0] resp_status1;
  logic commit_valid = 1'b0;
  logic [3:0] commit_tag = '0;
  wire fill_req_valid;
  logic fill_req_ready = 1'b0;
  wire [25:0] fill_req_addr;
  logic fill_valid = 1'b0;
  logic [63:0] fill_data = '0;
  wire fill_credit;
  wire evict_valid;
  logic evict_ready = 1'b0;
  wire [25:0] evict_addr;
  wire [63:0] evict_data;
  wire evict_last;
  logic reg_req = 1'b0;
  wire reg_ack;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire [31:0] reg_rdata;
  logic scan_mode = 1'b0;
  logic scan_enable = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  lsu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_store      (req_store),
    .req_tag        (req_tag),
    .req_addr       (req_addr),
    .req_next_frame (req_next_frame),
    .req_size       (req_size),
    .req_signed     (req_signed),
    .req_data       (req_data),
    .resp_valid     (resp_valid),
    .resp_tag       (resp_tag),
    .resp_data      (resp_data),
    .resp_status0   (resp_status0),
    .resp_status1   (resp_status1),
    .commit_valid   (commit_valid),
    .commit_tag     (commit_tag),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_addr  (fill_req_addr),
    .fill_valid     (fill_valid),
    .fill_data      (fill_data),
    .fill_credit    (fill_credit),
    .evict_valid    (evict_valid),
    .evict_ready    (evict_ready),
    .evict_addr     (evict_addr),
    .evict_data     (evict_data),
    .evict_last     (evict_last),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .scan_mode      (scan_mode),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CONTROL OUTPUTS

  wire [6:0] control = {req_ready, resp_valid, fill_req_valid, fill_credit, evict_valid, evict_last, reg_ack};
  string control_names [7] = '{"req_ready", "resp_valid", "fill_req_valid", "fill_credit", "evict_valid", "evict_last", "reg_ack"};

  // RESET AND CHECK

  int unknown_count = 0;
  int samples = 0;
  int ready_edge = 0;
  int edges = 0;
  real release_ns;
  real first_check_ns;
  real last_check_ns;
  string unknown_data;

  task automatic check_control();
    for (int index = 0; index < 7; index++) begin
      if (control[6 - index] !== 1'b0 && control[6 - index] !== 1'b1) begin
        unknown_count++;
        if (unknown_count <= REPORT_LIMIT)
          $display("unknown: %s = %b at %0.3f ns, sample %0d after the release", control_names[index], control[6 - index], $realtime, edges);
      end
    end
    samples++;
  endtask

  initial begin
    #(CLK_PERIOD_NS / 4.0);
    $display("before the first clk edge: req_ready %b resp_valid %b fill_req_valid %b fill_credit %b evict_valid %b evict_last %b reg_ack %b",
             req_ready, resp_valid, fill_req_valid, fill_credit, evict_valid, evict_last, reg_ack);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    release_ns = $realtime;
    $display("reset: rst_n and rst_reg_n low from 0 to %0.3f ns (%0d clk cycles, %0d clk_reg rising edges), clk and clk_reg running",
             release_ns, RESET_CYCLES, $rtoi((release_ns - 3.3) / (2.0 * CLK_REG_HALF_NS)) + 1);
    $display("idle inputs: every valid, request, ready, data and scan input 0, scan_mode 0, scan_enable 0");

    // Sample n is taken at the falling edge of clk that follows the n-th rising edge after the release.
    while (edges < READY_LIMIT + CYCLES_AFTER_READY && (ready_edge == 0 || edges < ready_edge + CYCLES_AFTER_READY)) begin
      @(negedge clk);
      edges++;
      if (edges == 1)
        first_check_ns = $realtime;
      last_check_ns = $realtime;
      check_control();
      if (ready_edge == 0 && edges <= READY_LIMIT && req_ready === 1'b1)
        ready_edge = edges;
    end

    $display("checked: req_ready resp_valid fill_req_valid fill_credit evict_valid evict_last reg_ack");
    $display("checked at every clk falling edge from %0.3f to %0.3f ns, after rising edges 1 to %0d since the release (%0d samples of 7 outputs)",
             first_check_ns, last_check_ns, edges, samples);
    if (ready_edge != 0)
      $display("req_ready high after rising edge %0d, so samples 1 to %0d fall in the reset synchronizer and the tag initialisation", ready_edge, ready_edge - 1);
    else
      $display("req_ready not high within %0d rising edges: the tag initialisation did not end", READY_LIMIT);

    unknown_data = "";
    if ($isunknown(resp_data)) unknown_data = {unknown_data, " resp_data"};
    if ($isunknown(resp_tag)) unknown_data = {unknown_data, " resp_tag"};
    if ($isunknown({resp_status0, resp_status1})) unknown_data = {unknown_data, " resp_status0/1"};
    if ($isunknown(fill_req_addr)) unknown_data = {unknown_data, " fill_req_addr"};
    if ($isunknown({evict_addr, evict_data})) unknown_data = {unknown_data, " evict_addr/data"};
    if ($isunknown(reg_rdata)) unknown_data = {unknown_data, " reg_rdata"};
    if (unknown_data == "")
      unknown_data = " none";
    $display("data outputs, not judged, with unknown bits at the end:%s", unknown_data);

    if (unknown_count == 0 && ready_edge != 0) begin
      $display("PASS: every control output 0 or 1 in all %0d samples", samples);
      $finish;
    end
    if (ready_edge == 0)
      $display("FAIL: %0d unknown control output samples, req_ready never high", unknown_count);
    else
      $display("FAIL: %0d unknown control output samples", unknown_count);
    $fatal(1, "four-state reset check failed");
  end

endmodule
