// Register port with its four-phase crossing into the core clock domain.
module lsu_regport (
  input  logic        clk_reg,
  input  logic        reg_reset_n,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,      // bits 31 to 3 have no register behind them
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] reg_rdata,
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_mode,
  output logic [1:0]  way_disable,
  output logic        forward_disable,
  output logic        cross_forward_disable
);

  localparam logic [7:0]  ID_ADDRESS = 8'h00;
  localparam logic [7:0]  CONTROL_ADDRESS = 8'h04;
  localparam logic [7:0]  CROSSING_ADDRESS = 8'h08;
  localparam logic [31:0] ID_VALUE = 32'h4C53_5502;

  // REGISTER CLOCK DOMAIN
  logic       request_start;
  logic       request_level;
  logic       request_pending;
  logic       request_write;
  logic [7:0] request_address;
  logic [2:0] request_wdata;
  logic       acknowledge_synchronized;

  // CORE CLOCK DOMAIN
  logic        request_synchronized;
  logic        reg_ack_synchronized;
  logic        capture_enable;
  logic        capture_valid;
  logic        captured_write;
  logic [7:0]  captured_address;
  logic [2:0]  captured_wdata;
  logic        control_write;
  logic [2:0]  control;
  logic        crossing_write;
  logic        crossing;
  logic [31:0] read_data;
  logic        acknowledge_level;
  logic        acknowledge_clear_n;

  // REQUEST
  // A request starts only once the returned acknowledge is low, so an acknowledge left over
  // from a transfer abandoned by rst_reg_n is never taken for the new one.
  assign request_start = reg_req & ~request_level & ~reg_ack & ~acknowledge_synchronized;

  always_ff @(posedge clk_reg) begin
    if (!reg_reset_n)
      request_level <= 1'b0;
    else if (request_start)
      request_level <= 1'b1;
    else if (!reg_req && reg_ack)
      request_level <= 1'b0;
  end

  // The fields change only at an edge where request_level was already low. The clk side needs three
  // of its cycles to see the fall, well within one clk_reg cycle, so even an abandoned transfer is safe.
  always_ff @(posedge clk_reg) begin
    if (request_start) begin
      request_write <= reg_write;
      request_address <= reg_addr;
      request_wdata <= reg_wdata[2:0];
    end
  end

  // Only reg_ack samples the cleared acknowledge synchronizer while a transfer is out, so that a
  // clear close to a clk_reg edge cannot split one decision between flops. The pending request
  // therefore drops an edge after reg_ack rises, and reg_ack itself crosses too, so that the clk side
  // never captures an acknowledged request again after a core reset.
  always_ff @(posedge clk_reg) begin
    if (!reg_reset_n)
      request_pending <= 1'b0;
    else if (request_start)
      request_pending <= 1'b1;
    else if (reg_ack)
      request_pending <= 1'b0;
  end

  lsu_sync u_request_sync (
    .clk (clk),
    .d   (request_pending),
    .q   (request_synchronized)
  );

  lsu_sync u_reg_ack_sync (
    .clk (clk),
    .d   (reg_ack),
    .q   (reg_ack_synchronized)
  );

  // CAPTURE
  assign capture_enable = request_synchronized & ~reg_ack_synchronized & ~acknowledge_level & ~capture_valid;

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      capture_valid <= 1'b0;
    else
      capture_valid <= capture_enable;
  end

  always_ff @(posedge clk) begin
    if (capture_enable) begin
      captured_write <= request_write;
      captured_address <= request_address;
      captured_wdata <= request_wdata;
    end
  end

  // CONTROL REGISTER
  assign control_write = capture_valid & captured_write & (captured_address == CONTROL_ADDRESS);

  // A write that disables both ways updates only the forwarding disable.
  always_ff @(posedge clk) begin
    if (!core_reset_n)
      control <= 3'b000;
    else if (control_write && captured_wdata[1:0] == 2'b11)
      control[2] <= captured_wdata[2];
    else if (control_write)
      control <= captured_wdata;
  end

  assign way_disable = control[1:0];
  assign forward_disable = control[2];

  // CROSSING REGISTER
  // Both uses of the bit see 0 in the test modes.
  assign crossing_write = capture_valid & captured_write & (captured_address == CROSSING_ADDRESS);

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      crossing <= 1'b0;
    else if (crossing_write)
      crossing <= captured_wdata[0];
  end

  assign cross_forward_disable = crossing & ~scan_mode;

  // READ DATA
  always_ff @(posedge clk) begin
    if (capture_valid) begin
      case (captured_address)
        ID_ADDRESS:      read_data <= ID_VALUE;
        CONTROL_ADDRESS: read_data <= {29'd0, control};
        CROSSING_ADDRESS: read_data <= {31'd0, cross_forward_disable};
        default:         read_data <= 32'd0;
      endcase
    end
  end

  // ACKNOWLEDGE
  always_ff @(posedge clk) begin
    if (!core_reset_n)
      acknowledge_level <= 1'b0;
    else if (capture_valid)
      acknowledge_level <= 1'b1;
    else if (!request_synchronized)
      acknowledge_level <= 1'b0;
  end

  // A core reset empties the acknowledge synchronizer at once, so an acknowledge already in flight
  // never raises reg_ack for a transfer that the reset cancelled. The request is still pending then,
  // and is performed again after the reset. The clear is held off in the test modes.
  assign acknowledge_clear_n = core_reset_n | scan_mode;

  lsu_sync_clear u_acknowledge_sync (
    .clk     (clk_reg),
    .clear_n (acknowledge_clear_n),
    .d       (acknowledge_level),
    .q       (acknowledge_synchronized)
  );

  // REGISTER PORT OUTPUTS
  always_ff @(posedge clk_reg) begin
    if (!reg_reset_n)
      reg_ack <= 1'b0;
    else if (request_level && acknowledge_synchronized)
      reg_ack <= 1'b1;
    else if (!request_level && !acknowledge_synchronized)
      reg_ack <= 1'b0;
  end

  // reg_rdata follows the read data register while a transfer waits, and holds from the edge where
  // reg_ack rises. The read data register has been still for a clk_reg cycle or more by then.
  always_ff @(posedge clk_reg) begin
    if (!reg_reset_n)
      reg_rdata <= 32'd0;
    else if (request_level && !reg_ack)
      reg_rdata <= read_data;
  end

endmodule
