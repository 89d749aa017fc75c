// Two-stage synchronizer that an active-low clear empties at once.
module lsu_sync_clear (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n)
      stage1 <= 1'b0;
    else
      stage1 <= d;
  end

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n)
      stage2 <= 1'b0;
    else
      stage2 <= stage1;
  end

  assign q = stage2;

endmodule
