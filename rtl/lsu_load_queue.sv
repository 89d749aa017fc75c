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
  input  logic                  allocate_cross,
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
  input  logic                  evict_finished,
  input  logic                  drain_event,
  input  logic [SQ_ENTRIES-1:0] drain_vector,
  output logic [15:0]           valid_vector,
  output logic [15:0]           complete_vector,

  // PROTECTED LINES
  output logic                  protect_valid,
  output logic [25:0]           protect_line0,
  output logic [25:0]           protect_line1,
  output logic                  protect_cross,
  output logic                  protect_change,
  output logic                  reserve_valid,
  output logic [3:0]            reserve_index
);

  // ENTRY STATE
  logic [15:0]            valid;
  logic [15:0]            ready;
  logic [15:0]            wait_fill0;
  logic [15:0]            wait_fill1;
  logic [15:0]            wait_resource;
  logic [15:0]            wait_drain;
  logic [15:0]            starved;                 // last pass found no fill buffer or victim
  logic [1:0]             missed [16];
  logic [15:0]            older [16];              // bit j set: entry j is older
  logic [SQ_ENTRIES-1:0]  store_mask [16];
  logic [31:0]            addr [16];
  logic [19:0]            next_frame [16];
  logic [4:0]             size [16];
  logic [15:0]            is_signed;
  logic [15:0]            crossing;

  assign valid_vector = valid;

  always_comb begin
    complete_vector = '0;
    complete_vector[complete_index] = complete;
  end

  // PARK REGISTER
  // A failed pass reaches its entry one cycle late, through this register. The wake events of
  // the park cycle are applied on the way in, so none is lost, and until the entry takes the
  // waits its ready bit and drain wait come from here.
  logic [15:0] parked;                             // one-hot entry
  logic [1:0]  parked_missed;
  logic        parked_starved;
  logic [1:0]  parked_fill;
  logic        parked_resource;
  logic        parked_drain;
  logic        parked_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      parked <= '0;
    end else begin
      for (int i = 0; i < 16; i++)
        parked[i] <= park & (park_index == 4'(i));
    end
  end

  always_ff @(posedge clk) begin
    parked_missed <= park_missed;
    parked_starved <= park_wait_resource;
    parked_fill <= park_wait_fill & ~fill_done;
    parked_resource <= park_wait_resource & ~resource_event;
    parked_drain <= park_wait_drain & ~drain_event;
    parked_ready <= ~(|(park_wait_fill & ~fill_done)) & ~(park_wait_resource & ~resource_event)
                  & ~(park_wait_drain & ~drain_event);
  end

  // LATE EVICTION EVENT
  // An eviction finish is a resource event too, but it comes from the south edge too late for
  // the wait update. It arrives here a cycle late and is applied then: the resource waits it
  // clears are dropped, and an entry that waited only for it counts as ready.
  logic [15:0] resource_wait;
  logic [15:0] ready_now;
  logic        parked_resource_now;
  logic        parked_ready_now;

  assign resource_wait = wait_resource & ~{16{evict_finished}};
  assign ready_now = ready | ({16{evict_finished}} & wait_resource & ~wait_fill0 & ~wait_fill1 & ~wait_drain);
  assign parked_resource_now = parked_resource & ~evict_finished;
  assign parked_ready_now = parked_ready | (evict_finished & parked_resource & ~(|parked_fill) & ~parked_drain);

  // WAIT UPDATE
  logic [15:0] fill0_next;
  logic [15:0] fill1_next;
  logic [15:0] resource_next;
  logic [15:0] drain_next;
  logic [15:0] waiting;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      waiting[i] = wait_fill0[i] | wait_fill1[i] | resource_wait[i] | wait_drain[i];
      if (parked[i]) begin
        fill0_next[i] = parked_fill[0] & ~fill_done[0];
        fill1_next[i] = parked_fill[1] & ~fill_done[1];
        resource_next[i] = parked_resource_now & ~resource_event;
        drain_next[i] = parked_drain & ~drain_event;
      end else begin
        fill0_next[i] = wait_fill0[i] & ~fill_done[0];
        fill1_next[i] = wait_fill1[i] & ~fill_done[1];
        resource_next[i] = resource_wait[i] & ~resource_event;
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
      starved <= '0;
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
          starved[i] <= 1'b0;
          missed[i] <= '0;
          older[i] <= valid & ~complete_vector;
          store_mask[i] <= allocate_store_mask;
        end else begin
          if (complete_vector[i])
            valid[i] <= 1'b0;
          if (issue && issue_index == 4'(i))
            ready[i] <= 1'b0;
          else if (parked[i] || waiting[i])
            ready[i] <= ~any_next;
          else
            ready[i] <= ready_now[i];
          wait_fill0[i] <= fill0_next[i];
          wait_fill1[i] <= fill1_next[i];
          wait_resource[i] <= resource_next[i];
          wait_drain[i] <= drain_next[i];
          if (parked[i]) begin
            missed[i] <= missed[i] | parked_missed;
            starved[i] <= parked_starved;
          end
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
        crossing[i] <= allocate_cross;
      end
    end
  end

  // REPLAY CHOICE
  // Oldest ready entry first. The entry issued this cycle is left out, since its ready bit
  // drops only at the end of the cycle.
  logic [15:0] candidate;
  logic [15:0] oldest_ready;

  always_comb begin
    candidate = ready_now | (parked & {16{parked_ready_now}});
    if (issue)
      candidate[issue_index] = 1'b0;
    for (int i = 0; i < 16; i++)
      oldest_ready[i] = candidate[i] & ~(|(older[i] & candidate));
    ready_valid = |candidate;
    ready_index = '0;
    for (int i = 0; i < 16; i++)
      ready_index = ready_index | ({4{oldest_ready[i]}} & 4'(i));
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
  logic [15:0]  live;
  logic [15:0]  oldest;
  logic [31:0]  oldest_addr;
  logic [19:0]  oldest_next_frame;
  logic         oldest_cross;
  logic         oldest_wait_drain;
  logic         oldest_starved;
  logic [3:0]   oldest_index;
  logic         protect_valid_next;

  // Taken from next-cycle state, so the registered lines match the oldest load when they are used
  assign live = valid & ~complete_vector;

  always_comb begin
    oldest_addr = '0;
    oldest_next_frame = '0;
    oldest_cross = 1'b0;
    oldest_wait_drain = 1'b0;
    oldest_starved = 1'b0;
    oldest_index = '0;
    for (int i = 0; i < 16; i++) begin
      oldest[i] = live[i] & ~(|(older[i] & live));
      oldest_addr = oldest_addr | ({32{oldest[i]}} & addr[i]);
      oldest_next_frame = oldest_next_frame | ({20{oldest[i]}} & next_frame[i]);
      oldest_cross = oldest_cross | (oldest[i] & crossing[i]);
      oldest_wait_drain = oldest_wait_drain | (oldest[i] & drain_next[i]);
      oldest_starved = oldest_starved | (oldest[i] & (parked[i] ? parked_starved : starved[i]));
      if (oldest[i])
        oldest_index = 4'(i);
    end
  end

  assign protect_valid_next = (|oldest) & ~oldest_wait_drain;

  // The oldest load's second line is decoded after the register, which keeps the adder out of
  // the oldest-entry search. Each entry holds its crossing from acceptance for the same reason.
  logic [19:0]  protect_frame;

  always_ff @(posedge clk) begin
    if (!reset_n)
      protect_valid <= 1'b0;
    else
      protect_valid <= protect_valid_next;
  end

  // RESERVATION
  // Once the oldest load has found no fill buffer or victim, no other access allocates until
  // it has one. Otherwise younger replays already in the pipe take every buffer it frees.
  always_ff @(posedge clk) begin
    if (!reset_n)
      reserve_valid <= 1'b0;
    else
      reserve_valid <= oldest_starved & ~oldest_wait_drain;
    reserve_index <= oldest_index;
  end

  always_ff @(posedge clk) begin
    protect_line0 <= oldest_addr[31:6];
    protect_frame <= oldest_next_frame;
    protect_cross <= oldest_cross;
  end

  assign protect_line1 = (protect_line0[5:0] == 6'h3F) ? {protect_frame, 6'd0}
                                                       : {protect_line0[25:6], protect_line0[5:0] + 6'd1};

  // The protected lines reach victim choice one cycle late, so a change is also signalled
  // as a resource event. A claim refused on the stale value then retries. The second line can
  // change on its own only through the frame of a last-line access.
  always_ff @(posedge clk) begin
    if (!reset_n)
      protect_change <= 1'b0;
    else
      protect_change <= (protect_valid != protect_valid_next)
                      | (protect_line0 != oldest_addr[31:6])
                      | ((protect_line0[5:0] == 6'h3F) & (protect_frame != oldest_next_frame))
                      | (protect_cross != oldest_cross);
  end

endmodule
