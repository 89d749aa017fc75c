// Eight data bank macros with the write-port choice between store drains and fill words.
module lsu_data_banks (
  input  logic [1:0]            bank_clock,           // even banks on [0], odd banks on [1]
  input  logic                  scan_enable,

  // READ
  input  logic [7:0]            read_enable,
  input  logic [7:0][6:0]       read_address,
  output logic [7:0][63:0]      read_data,

  // DRAIN WRITES
  input  logic [7:0]            drain_write,
  input  logic [7:0][6:0]       drain_address,
  input  logic [7:0][63:0]      drain_data,
  input  logic [7:0][63:0]      drain_mask,

  // FILL WRITES
  input  logic [1:0][7:0]       fill_write,
  input  logic [1:0][6:0]       fill_address,
  input  logic [1:0][7:0][63:0] fill_data,
  output logic [1:0][7:0]       fill_grant
);

  logic [7:0]       write_enable;
  logic [7:0][6:0]  write_address;
  logic [7:0][63:0] write_data;
  logic [7:0][63:0] write_mask;

  // WRITE PORT CHOICE
  // Drains come first, then the first fill buffer.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      fill_grant[0][b] = fill_write[0][b] & ~drain_write[b];
      fill_grant[1][b] = fill_write[1][b] & ~drain_write[b] & ~fill_write[0][b];
      write_enable[b] = drain_write[b] | fill_write[0][b] | fill_write[1][b];
      if (drain_write[b]) begin
        write_address[b] = drain_address[b];
        write_data[b] = drain_data[b];
        write_mask[b] = drain_mask[b];
      end else if (fill_write[0][b]) begin
        write_address[b] = fill_address[0];
        write_data[b] = fill_data[0][b];
        write_mask[b] = '1;
      end else begin
        write_address[b] = fill_address[1];
        write_data[b] = fill_data[1][b];
        write_mask[b] = '1;
      end
    end
  end

  // MACROS
  for (genvar b = 0; b < 8; b++) begin : g_bank
    lsu_sram_128x64 u_bank (
      .clk           (bank_clock[b % 2]),
      .scan_enable   (scan_enable),
      .read_enable   (read_enable[b]),
      .read_address  (read_address[b]),
      .read_data     (read_data[b]),
      .write_enable  (write_enable[b]),
      .write_address (write_address[b]),
      .write_data    (write_data[b]),
      .write_mask    (write_mask[b])
    );
  end

endmodule
