// Tag macros of the even and odd sets, tag compare, victim choice, LRU and tag write port.
module lsu_tag_lookup (
  input  logic                  clk,
  input  logic                  macro_clock,          // clock of both tag macros' gates
  input  logic                  reset_n,
  input  logic                  scan_enable,
  output logic                  init_active,
  output logic                  init_last,

  // S1 READ
  input  logic [1:0]            read_valid,           // per half
  input  logic [1:0][5:0]       read_set,

  // S2 COMPARE
  input  logic [1:0]            lookup_valid,
  input  logic [1:0][5:0]       lookup_set,
  input  logic [1:0][19:0]      lookup_tag,
  input  logic                  lookup_load,
  output logic [1:0]            hit,
  output logic [1:0]            hit_way,
  output logic [1:0]            hit_dirty,
  output logic [1:0][19:0]      copy_tag,             // both ways of the first half

  // VICTIM CHOICE
  input  logic [1:0]            way_disable,
  input  logic [1:0]            claim_valid,          // per fill buffer
  input  logic [1:0][5:0]       claim_set,
  input  logic [1:0]            claim_way,
  input  logic                  protect_valid,
  input  logic [25:0]           protect_line0,
  input  logic [25:0]           protect_line1,
  input  logic                  protect_cross,
  input  logic [1:0]            drain_line_valid,     // per tag macro
  input  logic [1:0][5:0]       drain_line_set,
  input  logic [1:0]            drain_line_way,
  output logic [1:0]            victim_ok,
  output logic [1:0]            victim_way,
  output logic [1:0]            victim_dirty,
  output logic [1:0][19:0]      victim_tag,
  input  logic [1:0]            allocate,             // per half, fill buffer granted

  // FILL COMPLETION WRITE
  input  logic                  fill_write,
  input  logic [5:0]            fill_set,
  input  logic                  fill_way,
  input  logic [19:0]           fill_tag,
  output logic                  fill_accept,

  // DRAIN DIRTY WRITE
  input  logic [1:0]            dirty_write,          // per tag macro
  output logic [1:0]            port_busy
);

  // TAG WORD
  localparam int WAY_FIELD = 22;                   // {tag[19:0], valid, dirty} per way
  localparam int VALID_BIT = 1;
  localparam int DIRTY_BIT = 0;

  // INIT
  logic [4:0] init_count;

  assign init_last = init_active & (init_count == 5'd31);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_active <= 1'b1;
      init_count <= '0;
    end else if (init_active) begin
      init_count <= init_count + 5'd1;
      if (init_count == 5'd31)
        init_active <= 1'b0;
    end
  end

  // S1 READ ADDRESSES
  // The two halves of an access sit on consecutive lines, so they never share a macro.
  logic [1:0]      macro_read;
  logic [1:0][4:0] macro_read_address;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic first_here;
      logic second_here;
      first_here = read_valid[0] & (read_set[0][0] == 1'(m));
      second_here = read_valid[1] & (read_set[1][0] == 1'(m));
      macro_read[m] = first_here | second_here;
      macro_read_address[m] = second_here ? read_set[1][5:1] : read_set[0][5:1];
    end
  end

  // WRITE REGISTERS
  // A claim invalidation or a fill completion is held here for the cycle in which it writes
  // the macro. The previous cycle's write is kept one more cycle for the compare bypass.
  logic [1:0]       pending_valid;
  logic [1:0][4:0]  pending_address;
  logic [1:0][45:0] pending_data;
  logic [1:0][45:0] pending_mask;
  logic [1:0][45:0] written_data;
  logic [1:0][45:0] written_mask;

  // MACRO WRITE PORTS
  logic [1:0]       write_enable;
  logic [1:0][4:0]  write_address;
  logic [1:0][45:0] write_data;
  logic [1:0][45:0] write_mask;

  for (genvar m = 0; m < 2; m++) begin : g_port
    logic [45:0] dirty_bit;

    assign dirty_bit = 46'(1) << (drain_line_way[m] ? WAY_FIELD + DIRTY_BIT : DIRTY_BIT);
    assign port_busy[m] = init_active | pending_valid[m];

    always_comb begin
      if (init_active) begin
        write_enable[m] = reset_n;
        write_address[m] = init_count;
        write_data[m] = '0;
        write_mask[m] = '1;
      end else if (pending_valid[m]) begin
        write_enable[m] = 1'b1;
        write_address[m] = pending_address[m];
        write_data[m] = pending_data[m];
        write_mask[m] = pending_mask[m];
      end else begin
        write_enable[m] = dirty_write[m];
        write_address[m] = drain_line_set[m][5:1];
        write_data[m] = dirty_bit;
        write_mask[m] = dirty_bit;
      end
    end
  end

  always_ff @(posedge clk) begin
    written_data <= write_data;
    written_mask <= write_mask;
  end

  // MACROS
  logic [1:0][45:0] read_data;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    lsu_sram_32x46 u_tag (
      .clk           (macro_clock),
      .scan_enable   (scan_enable),
      .read_enable   (macro_read[m]),
      .read_address  (macro_read_address[m]),
      .read_data     (read_data[m]),
      .write_enable  (write_enable[m]),
      .write_address (write_address[m]),
      .write_data    (write_data[m]),
      .write_mask    (write_mask[m])
    );
  end

  // S2 BYPASS
  // Both writes that the read misses are matched against the read address in S1: the write
  // of the read cycle, and the one that the pending register will make in S2.
  logic [1:0]       written_hit;
  logic [1:0]       pending_hit;
  logic [1:0]       pending_next;
  logic [1:0][4:0]  pending_next_address;
  logic [1:0][45:0] word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      written_hit <= '0;
      pending_hit <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        written_hit[m] <= write_enable[m] & (write_address[m] == macro_read_address[m]);
        pending_hit[m] <= pending_next[m] & (pending_next_address[m] == macro_read_address[m]);
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      word[m] = read_data[m];
      if (written_hit[m])
        word[m] = (word[m] & ~written_mask[m]) | (written_data[m] & written_mask[m]);
      if (pending_hit[m])
        word[m] = (word[m] & ~pending_mask[m]) | (pending_data[m] & pending_mask[m]);
    end
  end

  // S2 COMPARE AND VICTIM CHOICE
  logic [63:0]      lru;                     // way to replace next, per set
  logic [1:0][1:0][19:0] way_tag;
  logic [1:0][1:0]  way_valid;
  logic [1:0][1:0]  way_dirty;
  logic [1:0][1:0]  way_hit;
  logic [1:0][1:0]  eligible;
  logic [1:0]       least_recent;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [45:0] half_word;
    logic [1:0]  claimed;
    logic [1:0]  guarded;
    logic        drain_here;

    assign half_word = word[lookup_set[h][0]];

    for (genvar w = 0; w < 2; w++) begin : g_way
      logic [25:0] resident;

      assign way_tag[h][w] = half_word[w*WAY_FIELD + 2 +: 20];
      assign way_valid[h][w] = half_word[w*WAY_FIELD + VALID_BIT];
      assign way_dirty[h][w] = half_word[w*WAY_FIELD + DIRTY_BIT];
      assign way_hit[h][w] = way_valid[h][w] & (way_tag[h][w] == lookup_tag[h]);

      assign claimed[w] = (claim_valid[0] & (claim_set[0] == lookup_set[h]) & (claim_way[0] == 1'(w)))
                        | (claim_valid[1] & (claim_set[1] == lookup_set[h]) & (claim_way[1] == 1'(w)));
      assign resident = {way_tag[h][w], lookup_set[h]};
      assign guarded[w] = protect_valid & way_valid[h][w]
                        & ((resident == protect_line0) | (protect_cross & (resident == protect_line1)));
      assign eligible[h][w] = ~way_disable[w] & ~claimed[w] & ~guarded[w];
    end

    assign hit[h] = lookup_valid[h] & (|way_hit[h]);
    assign hit_way[h] = way_hit[h][1];
    assign hit_dirty[h] = way_hit[h][1] ? way_dirty[h][1] : way_dirty[h][0];

    assign victim_ok[h] = |eligible[h];
    assign victim_way[h] = eligible[h][least_recent[h]] ? least_recent[h] : ~least_recent[h];
    assign victim_tag[h] = victim_way[h] ? way_tag[h][1] : way_tag[h][0];

    // A drain writing the victim line in the claim cycle makes it dirty after this read.
    assign drain_here = lookup_set[h][0] ? (drain_line_valid[1] & (drain_line_set[1] == lookup_set[h]) & (drain_line_way[1] == victim_way[h]))
                                         : (drain_line_valid[0] & (drain_line_set[0] == lookup_set[h]) & (drain_line_way[0] == victim_way[h]));
    assign victim_dirty[h] = (victim_way[h] ? (way_valid[h][1] & way_dirty[h][1]) : (way_valid[h][0] & way_dirty[h][0]))
                           | drain_here;
  end

  assign copy_tag = way_tag[0];

  // LRU
  // A claim leaves the other way to be replaced next, and so does a load hit. The update is
  // registered and written a cycle later, and a lookup of that set in between takes it from
  // the register. The two halves always update different sets.
  logic [1:0]      lru_write;
  logic [1:0][5:0] lru_write_set;
  logic [1:0]      lru_write_way;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lru <= '0;
      lru_write <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        lru_write[h] <= allocate[h] | (lookup_load & hit[h]);
        if (lru_write[h])
          lru[lru_write_set[h]] <= lru_write_way[h];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      lru_write_set[h] <= lookup_set[h];
      lru_write_way[h] <= allocate[h] ? ~victim_way[h] : ~hit_way[h];
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      if (lru_write[0] && lru_write_set[0] == lookup_set[h])
        least_recent[h] = lru_write_way[0];
      else if (lru_write[1] && lru_write_set[1] == lookup_set[h])
        least_recent[h] = lru_write_way[1];
      else
        least_recent[h] = lru[lookup_set[h]];
    end
  end

  // WRITE REQUESTS
  // A claim invalidation always takes the port. A fill completion waits for a free cycle.
  logic [1:0] claim_write;

  always_comb begin
    for (int m = 0; m < 2; m++)
      claim_write[m] = (allocate[0] & (lookup_set[0][0] == 1'(m))) | (allocate[1] & (lookup_set[1][0] == 1'(m)));
  end

  assign fill_accept = fill_write & ~claim_write[fill_set[0]];

  always_ff @(posedge clk) begin
    if (!reset_n)
      pending_valid <= '0;
    else
      pending_valid <= pending_next;
  end

  // The pending fields load every cycle and count only behind pending_valid, so the late
  // claim decision only steers their inputs. A claim clears one valid bit under its mask, so
  // the data depends on it in the valid bits alone.
  localparam logic [45:0] VALID_BITS = (46'(1) << (WAY_FIELD + VALID_BIT)) | (46'(1) << VALID_BIT);

  for (genvar m = 0; m < 2; m++) begin : g_pending
    logic        claim_second;
    logic        claimed_way;
    logic [45:0] claim_mask;
    logic [45:0] fill_mask;
    logic [45:0] fill_data;

    assign claim_second = allocate[1] & (lookup_set[1][0] == 1'(m));
    assign claimed_way = claim_second ? victim_way[1] : victim_way[0];
    assign claim_mask = 46'(1) << (claimed_way ? WAY_FIELD + VALID_BIT : VALID_BIT);
    assign fill_mask = fill_way ? {2'b00, {WAY_FIELD{1'b1}}, {WAY_FIELD{1'b0}}} : {24'd0, {WAY_FIELD{1'b1}}};
    assign fill_data = fill_way ? {2'b00, fill_tag, 2'b10, {WAY_FIELD{1'b0}}} : {24'd0, fill_tag, 2'b10};

    assign pending_next[m] = claim_write[m] | (fill_accept & (fill_set[0] == 1'(m)));
    assign pending_next_address[m] = claim_write[m] ? (claim_second ? lookup_set[1][5:1] : lookup_set[0][5:1])
                                                    : fill_set[5:1];

    always_ff @(posedge clk) begin
      pending_address[m] <= pending_next_address[m];
      pending_data[m] <= fill_data & ~({46{claim_write[m]}} & VALID_BITS);
      pending_mask[m] <= claim_write[m] ? claim_mask : fill_mask;
    end
  end

endmodule
