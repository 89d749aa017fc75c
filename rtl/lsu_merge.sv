// Load data path from bank words and forwarded bytes to the aligned, extended result.
module lsu_merge (
  input  logic             clk,

  // S2 FIELDS
  input  logic             s2_enable,
  input  logic [15:0][1:0] s2_lane_chunk,
  input  logic [3:0]       s2_offset,
  input  logic [4:0]       s2_size,
  input  logic             s2_signed,

  // S3 SOURCES
  input  logic             s3_enable,
  input  logic [7:0][63:0] bank_data,
  input  logic [15:0]      forward_valid,
  input  logic [127:0]     forward_data,

  // S4 RESULT
  input  logic             s4_enable,
  output logic [127:0]     resp_data
);

  // S3 REGISTERS
  logic [15:0][1:0] s3_lane_chunk;
  logic [3:0]       s3_offset;
  logic [4:0]       s3_size;
  logic             s3_signed;

  always_ff @(posedge clk) begin
    if (s2_enable) begin
      s3_lane_chunk <= s2_lane_chunk;
      s3_offset <= s2_offset;
      s3_size <= s2_size;
      s3_signed <= s2_signed;
    end
  end

  // LANE SELECT AND FORWARD MERGE
  // Lane l takes byte l mod 8 of bank {chunk, l[3]}, unless a store forwards it.
  logic [127:0] lanes;

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      logic [2:0]  bank;
      logic [63:0] word;
      bank = {s3_lane_chunk[l], 1'(l / 8)};
      word = bank_data[bank];
      lanes[l*8 +: 8] = forward_valid[l] ? forward_data[l*8 +: 8] : word[(l % 8)*8 +: 8];
    end
  end

  // S4 REGISTERS
  logic [127:0] s4_lanes;
  logic [3:0]   s4_offset;
  logic [4:0]   s4_size;
  logic         s4_signed;
  logic [3:0]   s4_sign_lane;

  always_ff @(posedge clk) begin
    if (s3_enable) begin
      s4_lanes <= lanes;
      s4_offset <= s3_offset;
      s4_size <= s3_size;
      s4_signed <= s3_signed;
      s4_sign_lane <= s3_offset + s3_size[3:0] - 4'd1;
    end
  end

  // ROTATE, SIZE MASK AND EXTENSION
  logic [127:0] rotated;
  logic         sign;
  logic [127:0] result;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [3:0] lane;
      lane = 4'(i) + s4_offset;
      rotated[i*8 +: 8] = s4_lanes[lane*8 +: 8];
    end
    sign = s4_signed & s4_lanes[s4_sign_lane*8 + 7];
    for (int i = 0; i < 16; i++)
      result[i*8 +: 8] = ({1'b0, 4'(i)} < s4_size) ? rotated[i*8 +: 8] : {8{sign}};
  end

  always_ff @(posedge clk) begin
    if (s4_enable)
      resp_data <= result;
  end

endmodule
