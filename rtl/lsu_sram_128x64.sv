// Data bank macro with its read and write clock gates.
module lsu_sram_128x64 (
  input  logic        clk,
  input  logic        scan_enable,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_active;
  logic write_active;
  logic read_clock;
  logic write_clock;

  // ENABLES
  // One net drives both the gate enable and the macro enable. Its tighter check is the
  // gate's setup at the ungated clk edge, ahead of the macro's at the gated one.
  assign read_active = read_enable & ~scan_enable;
  assign write_active = write_enable & ~scan_enable;

  // CLOCK GATES
  // The test enables stay low because scan_enable there would clock the macro on every shift edge.
  lsu_clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (read_active),
    .test_enable (1'b0),
    .gated_clock (read_clock)
  );

  lsu_clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (write_active),
    .test_enable (1'b0),
    .gated_clock (write_clock)
  );

  // MACRO
  fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
    .ren_in    (read_active),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clock),
    .wen_in    (write_active),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
