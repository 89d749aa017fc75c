// Shift group clock gates and their phase counter.
module lsu_test_clock (
  input  logic       clk,
  input  logic       scan_enable,
  (* keep *)
  output logic [3:0] group_clock     // kept, since groups 1 to 3 get their flops only after placement
);

  logic [1:0] phase;
  logic [3:0] group_enable;

  // PHASE COUNTER
  always_ff @(posedge clk) begin
    if (scan_enable)
      phase <= phase + 2'd1;
    else
      phase <= 2'd0;
  end

  // GROUP ENABLES
  // The gates latch their enables while clk is low, so a group pulses on the edge after phase
  // reaches its number. Group 0 thus takes the first shift edge.
  assign group_enable[0] = ~scan_enable | (phase == 2'd0);
  assign group_enable[1] = ~scan_enable | (phase == 2'd1);
  assign group_enable[2] = ~scan_enable | (phase == 2'd2);
  assign group_enable[3] = ~scan_enable | (phase == 2'd3);

  // GROUP GATES
  // The test enables stay low because these gates are the shift stagger itself.
  lsu_clock_gate u_group0_gate (
    .clk         (clk),
    .enable      (group_enable[0]),
    .test_enable (1'b0),
    .gated_clock (group_clock[0])
  );

  lsu_clock_gate u_group1_gate (
    .clk         (clk),
    .enable      (group_enable[1]),
    .test_enable (1'b0),
    .gated_clock (group_clock[1])
  );

  lsu_clock_gate u_group2_gate (
    .clk         (clk),
    .enable      (group_enable[2]),
    .test_enable (1'b0),
    .gated_clock (group_clock[2])
  );

  lsu_clock_gate u_group3_gate (
    .clk         (clk),
    .enable      (group_enable[3]),
    .test_enable (1'b0),
    .gated_clock (group_clock[3])
  );

endmodule
