// Load queue holding each load from acceptance to response, with its wait state and age.
module lsu_load_queue #(
  parameter int SQ_ENTRIES = 12
) (
  input  logic                  clk,
  input  logic                  reset_n,

  // ALLOCATION
  input  logic                  allocate,
  input  logic [3:0]            allocate_index,
  input  logic [31:0]           allocate_addr,
  input  logic [19:0]           allocate_next_frame,
  input  logic [4:0]            allocate_size,
  input  logic                  allocate_signed,
  input  logic [SQ_ENTRIES-1:0] allocate_store_mask,

  // REPLAY
  output logic                  ready_valid,
  output logic [3:0]            ready_index,
  input  logic                  issue,
  input  logic [3:0]            issue_index,
  output logic [31:0]           issue_addr,
  output logic [19:0]           issue_next_frame,
  output logic [4:0]            issue_size,
  output logic                  issue_signed,
  output logic [SQ_ENTRIES-1:0] issue_store_mask,
  output logic [1:0]            issue_missed,

  // FAILED PASS
  input  logic                  park,
  input  logic [3:0]            park_index,
  input  logic [1:0]            park_missed,
  input  logic [1:0]            park_wait_fill,
  input  logic                  park_wait_resource,
  input  logic                  park_wait_drain,

  // COMPLETION AND WAKE EVENTS
  input  logic                  complete,
  input  logic [3:0]            complete_index,
  input  logic [1:0]            fill_done,
  input  logic                  resource_event,
  input  logic                  drain_event,
  input  logic [SQ_ENTRIES-1:0] drain_vector,
  output logic [15:0]           valid_vector,
  output logic [15:0]           complete_vector,

  // PROTECTED LINES
  output logic                  protect_valid,
  output logic [25:0]           protect_line0,
  output logic [25:0]           protect_line1,
  output logic                  protect_cross,
  output logic                  protect_change
);

  // ENTRY STATE
  logic [15:0]            valid;
  logic [15:0]            ready;
  logic [15:0]            wait_fill0;
  logic [15:0]            wait_fill1;
  logic [15:0]            wait_resource;
  logic [15:0]            wait_drain;
  logic [1:0]             missed [16];
  logic [15:0]            older [16];              // bit j set: entry j is older
  logic [SQ_ENTRIES-1:0]  store_mask [16];
  logic [31:0]            addr [16];
  logic [19:0]            next_frame [16];
  logic [4:0]             size [16];
  logic [15:0]            is_signed;

  assign valid_vector = valid;

  always_comb begin
    complete_vector = '0;
    complete_vector[complete_index] = complete;
  end

  // WAIT UPDATE
  // A wake event in the cycle that parks the entry is applied at once, so it is never lost.
  logic [15:0] park_here;
  logic [15:0] fill0_next;
  logic [15:0] fill1_next;
  logic [15:0] resource_next;
  logic [15:0] drain_next;
  logic [15:0] waiting;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      park_here[i] = park & (park_index == 4'(i));
      waiting[i] = wait_fill0[i] | wait_fill1[i] | wait_resource[i] | wait_drain[i];
      if (park_here[i]) begin
        fill0_next[i] = park_wait_fill[0] & ~fill_done[0];
        fill1_next[i] = park_wait_fill[1] & ~fill_done[1];
        resource_next[i] = park_wait_resource & ~resource_event;
        drain_next[i] = park_wait_drain & ~drain_event;
      end else begin
        fill0_next[i] = wait_fill0[i] & ~fill_done[0];
        fill1_next[i] = wait_fill1[i] & ~fill_done[1];
        resource_next[i] = wait_resource[i] & ~resource_event;
        drain_next[i] = wait_drain[i] & ~drain_event;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
      ready <= '0;
      wait_fill0 <= '0;
      wait_fill1 <= '0;
      wait_resource <= '0;
      wait_drain <= '0;
      for (int i = 0; i < 16; i++) begin
        missed[i] <= '0;
        older[i] <= '0;
        store_mask[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 16; i++) begin
        logic any_next;
        any_next = fill0_next[i] | fill1_next[i] | resource_next[i] | drain_next[i];

        if (allocate && allocate_index == 4'(i)) begin
          valid[i] <= 1'b1;
          ready[i] <= 1'b0;
          wait_fill0[i] <= 1'b0;
          wait_fill1[i] <= 1'b0;
          wait_resource[i] <= 1'b0;
          wait_drain[i] <= 1'b0;
          missed[i] <= '0;
          older[i] <= valid & ~complete_vector;
          store_mask[i] <= allocate_store_mask;
        end else begin
          if (complete_vector[i])
            valid[i] <= 1'b0;
          if (issue && issue_index == 4'(i))
            ready[i] <= 1'b0;
          else if (park_here[i] || waiting[i])
            ready[i] <= ~any_next;
          wait_fill0[i] <= fill0_next[i];
          wait_fill1[i] <= fill1_next[i];
          wait_resource[i] <= resource_next[i];
          wait_drain[i] <= drain_next[i];
          if (park_here[i])
            missed[i] <= missed[i] | park_missed;
          store_mask[i] <= store_mask[i] & ~drain_vector;
          if (allocate)
            older[i][allocate_index] <= 1'b0;
        end
      end
    end
  end

  // REQUEST FIELDS
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (allocate && allocate_index == 4'(i)) begin
        addr[i] <= allocate_addr;
        next_frame[i] <= allocate_next_frame;
        size[i] <= allocate_size;
        is_signed[i] <= allocate_signed;
      end
    end
  end

  // REPLAY CHOICE
  // Oldest ready entry first. The entry issued this cycle is left out, since its ready bit
  // drops only at the end of the cycle.
  logic [15:0] candidate;
  logic [15:0] oldest_ready;

  always_comb begin
    candidate = ready;
    if (issue)
      candidate[issue_index] = 1'b0;
    for (int i = 0; i < 16; i++)
      oldest_ready[i] = candidate[i] & ~(|(older[i] & candidate));
    ready_valid = |candidate;
    ready_index = '0;
    for (int i = 0; i < 16; i++) begin
      if (oldest_ready[i])
        ready_index = 4'(i);
    end
  end

  assign issue_addr = addr[issue_index];
  assign issue_next_frame = next_frame[issue_index];
  assign issue_size = size[issue_index];
  assign issue_signed = is_signed[issue_index];
  assign issue_store_mask = store_mask[issue_index] & ~drain_vector;
  assign issue_missed = missed[issue_index];

  // OLDEST LOAD PROTECTION
  // The oldest incomplete load keeps both of its lines out of victim choice, unless it waits
  // for a drain, so that the store it waits for can always get its line.
  logic [15:0]  oldest;
  logic [31:0]  oldest_addr;
  logic [19:0]  oldest_next_frame;
  logic [4:0]   oldest_size;
  logic         oldest_wait_drain;
  logic [6:0]   oldest_end;

  always_comb begin
    oldest_addr = '0;
    oldest_next_frame = '0;
    oldest_size = '0;
    oldest_wait_drain = 1'b0;
    for (int i = 0; i < 16; i++) begin
      oldest[i] = valid[i] & ~(|(older[i] & valid));
      oldest_addr = oldest_addr | ({32{oldest[i]}} & addr[i]);
      oldest_next_frame = oldest_next_frame | ({20{oldest[i]}} & next_frame[i]);
      oldest_size = oldest_size | ({5{oldest[i]}} & size[i]);
      oldest_wait_drain = oldest_wait_drain | (oldest[i] & wait_drain[i]);
    end
  end

  logic         protect_valid_next;
  logic [25:0]  protect_line1_next;
  logic         protect_cross_next;

  assign oldest_end = {1'b0, oldest_addr[5:0]} + {2'b0, oldest_size};
  assign protect_valid_next = (|oldest) & ~oldest_wait_drain;
  assign protect_line1_next = (oldest_addr[11:6] == 6'h3F) ? {oldest_next_frame, 6'd0}
                                                           : {oldest_addr[31:12], oldest_addr[11:6] + 6'd1};
  assign protect_cross_next = oldest_end > 7'd64;

  // The protected lines reach victim choice one cycle late, so a change is also signalled
  // as a resource event. A claim refused on the stale value then retries.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      protect_valid <= 1'b0;
      protect_change <= 1'b0;
    end else begin
      protect_valid <= protect_valid_next;
      protect_change <= (protect_valid != protect_valid_next)
                      | (protect_line0 != oldest_addr[31:6])
                      | (protect_line1 != protect_line1_next)
                      | (protect_cross != protect_cross_next);
    end
  end

  always_ff @(posedge clk) begin
    protect_line0 <= oldest_addr[31:6];
    protect_line1 <= protect_line1_next;
    protect_cross <= protect_cross_next;
  end

endmodule
