// Output merge and completion records

module spine_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         port_enable,

  input  logic [7:0]   resp_valid,
  input  logic [39:0]  resp_slot,
  input  logic [175:0] resp_hit,
  input  logic [7:0]   resp_last,
  input  logic [7:0]   resp_overflow,
  input  logic [7:0]   resp_token_valid,
  input  logic [39:0]  resp_token_slot,
  input  logic [7:0]   resp_token_overflow,
  output logic [7:0]   resp_ready,

  output logic         trk_valid,
  input  logic         trk_ready,
  output logic [223:0] trk_lane,
  output logic [27:0]  trk_done,

  input  logic         alloc_valid,
  input  logic [4:0]   alloc_slot,
  input  logic [19:0]  alloc_road,
  input  logic         alloc_event,

  input  logic         release_valid,
  input  logic         release_event,
  output logic         end_pending,

  output logic         free_valid,
  output logic [4:0]   free_slot,
  output logic         free_event,

  input  logic         road_accepted,
  input  logic         counter_clear,
  output logic [31:0]  count_roads,
  output logic [31:0]  count_completions,
  output logic [31:0]  count_hits,
  output logic [31:0]  count_events,
  output logic [31:0]  count_stalls,
  output logic [31:0]  count_overflows
);

  logic                 output_valid;
  logic                 taken;
  logic                 load;
  logic [7:0]           next_valid;
  logic [7:0]           lane_valid;
  logic [7:0][4:0]      lane_slot;
  logic [7:0][21:0]     lane_hit;
  logic [7:0]           hit_done;
  logic [7:0][4:0]      hit_done_slot;
  logic [7:0]           hit_done_overflow;
  logic [7:0]           token_done;
  logic [7:0][4:0]      token_done_slot;
  logic [7:0]           token_done_overflow;

  logic [31:0][19:0]    slot_road;
  logic [31:0]          slot_event;
  logic [31:0]          slot_overflow;
  logic [31:0]          finishing;
  logic [31:0]          complete;
  logic [31:0]          complete_grant;
  logic                 complete_found;
  logic [4:0]           complete_slot;

  logic [4:0]           queue_head;
  logic [5:0]           queue_count;
  logic                 queue_empty;
  logic                 head_valid;
  logic [4:0]           head_slot;
  logic                 head_load;
  logic                 head_taken;

  logic                 end_event;
  logic                 done_valid;
  logic                 done_end;
  logic                 done_event;
  logic [4:0]           done_slot;
  logic [19:0]          done_road;
  logic                 done_overflow;

  // Offer and take the output beat
  assign trk_valid = output_valid && port_enable;
  assign taken = trk_valid && trk_ready;
  assign load = !output_valid || taken;

  // Build one lane per layer
  for (genvar layer = 0; layer < 8; layer++) begin : g_lane
    spine_lane u_lane (
      .clk                 (clk),
      .rst_n               (rst_n),
      .test_mode           (test_mode),
      .resp_valid          (resp_valid[layer]),
      .resp_slot           (resp_slot[5*layer +: 5]),
      .resp_hit            (resp_hit[22*layer +: 22]),
      .resp_last           (resp_last[layer]),
      .resp_overflow       (resp_overflow[layer]),
      .resp_token_valid    (resp_token_valid[layer]),
      .resp_token_slot     (resp_token_slot[5*layer +: 5]),
      .resp_token_overflow (resp_token_overflow[layer]),
      .resp_ready          (resp_ready[layer]),
      .load                (load),
      .next_valid          (next_valid[layer]),
      .lane_valid          (lane_valid[layer]),
      .lane_slot           (lane_slot[layer]),
      .lane_hit            (lane_hit[layer]),
      .hit_done            (hit_done[layer]),
      .hit_done_slot       (hit_done_slot[layer]),
      .hit_done_overflow   (hit_done_overflow[layer]),
      .token_done          (token_done[layer]),
      .token_done_slot     (token_done_slot[layer]),
      .token_done_overflow (token_done_overflow[layer])
    );

    assign trk_lane[28*layer +: 28] = {lane_valid[layer], lane_slot[layer], lane_hit[layer]};
  end

  // Keep one slot table entry per slot
  for (genvar slot = 0; slot < 32; slot++) begin : g_slot
    logic        allocate;
    logic [7:0]  hit_match;
    logic [7:0]  token_match;
    logic [7:0]  done;
    logic        queued;
    logic        overflow;
    logic        gated_clk;
    logic [19:0] road;
    logic        road_event;

    assign allocate = alloc_valid && alloc_slot == 5'(slot);

    // Match the done reports of every layer
    for (genvar layer = 0; layer < 8; layer++) begin : g_layer
      assign hit_match[layer] = hit_done[layer] && hit_done_slot[layer] == 5'(slot);
      assign token_match[layer] = token_done[layer] && token_done_slot[layer] == 5'(slot);
    end

    // Collect done bits and overflow until the slot is allocated again
    always_ff @(posedge clk) begin
      if (!rst_n || allocate) begin
        done <= '0;
        queued <= 1'b0;
        overflow <= 1'b0;
      end else begin
        done <= done | hit_match | token_match;
        queued <= queued || complete_grant[slot];
        overflow <= overflow || |(hit_match & hit_done_overflow) || |(token_match & token_done_overflow);
      end
    end

    assign finishing[slot] = !(&done) && &(done | hit_match | token_match);
    assign complete[slot] = &done && !queued;

    // Store the road behind its own clock gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      road <= alloc_road;
      road_event <= alloc_event;
    end

    assign slot_road[slot] = road;
    assign slot_event[slot] = road_event;
    assign slot_overflow[slot] = overflow;
  end

  // Queue complete slots in the order in which they finished
  // ahead[slot][other], for each lower slot, is set when slot finishes and cleared when the lower one does, so a
  // slot that finishes is queued behind every slot that still waits, and slots that finish in one cycle go lowest
  // first. A pair is compared only while both wait, so neither bit needs a reset.
  for (genvar slot = 1; slot < 32; slot++) begin : g_age
    logic [slot-1:0] ahead;

    always_ff @(posedge clk) begin
      for (int other = 0; other < slot; other++) begin
        if (finishing[slot])
          ahead[other] <= 1'b1;
        else if (finishing[other])
          ahead[other] <= 1'b0;
      end
    end
  end

  // Grant the one complete slot with no complete slot ahead of it
  for (genvar slot = 0; slot < 32; slot++) begin : g_grant
    logic [31:0] blocked;

    for (genvar other = 0; other < 32; other++) begin : g_other
      if (other < slot) begin : g_lower
        assign blocked[other] = complete[other] && g_age[slot].ahead[other];
      end else if (other > slot) begin : g_higher
        assign blocked[other] = complete[other] && !g_age[other].ahead[slot];
      end else begin : g_self
        assign blocked[other] = 1'b0;
      end
    end

    assign complete_grant[slot] = complete[slot] && !(|blocked);
  end

  assign complete_found = |complete;

  // Encode the granted slot
  always_comb begin
    complete_slot = '0;
    for (int slot = 0; slot < 32; slot++)
      complete_slot |= complete_grant[slot] ? 5'(slot) : 5'd0;
  end

  spine_fifo #(
    .WIDTH (5),
    .DEPTH (32)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .write      (complete_found),
    .push       (complete_found),
    .write_data (complete_slot),
    .pop        (head_load && !queue_empty),
    .head       (queue_head),
    .count      (queue_count)
  );

  assign queue_empty = queue_count == 6'd0;

  // Hold the next completion in front of the output register
  assign head_taken = load && head_valid && !end_pending;
  assign head_load = !head_valid || head_taken;

  always_ff @(posedge clk) begin
    if (!rst_n)
      head_valid <= 1'b0;
    else if (head_load)
      head_valid <= !queue_empty;
  end

  always_ff @(posedge clk) begin
    if (head_load)
      head_slot <= queue_head;
  end

  // Hold one end-of-event record until it leaves
  always_ff @(posedge clk) begin
    if (!rst_n)
      end_pending <= 1'b0;
    else if (release_valid)
      end_pending <= 1'b1;
    else if (load)
      end_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (release_valid)
      end_event <= release_event;
  end

  // Load the completion field, end-of-event records first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_end <= 1'b0;
    end else if (load) begin
      done_valid <= end_pending || head_valid;
      done_end <= end_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      if (end_pending) begin
        done_event <= end_event;
        done_slot <= '0;
        done_road <= 20'hFFFFF;
        done_overflow <= 1'b0;
      end else begin
        done_event <= slot_event[head_slot];
        done_slot <= head_slot;
        done_road <= slot_road[head_slot];
        done_overflow <= slot_overflow[head_slot];
      end
    end
  end

  assign trk_done = {done_event, done_valid, done_slot, done_road, done_overflow};

  // Load trk_valid with the beat
  always_ff @(posedge clk) begin
    if (!rst_n)
      output_valid <= 1'b0;
    else if (load)
      output_valid <= |next_valid || end_pending || head_valid;
  end

  // Free the slot of a completion taken by the fitter
  always_ff @(posedge clk) begin
    if (!rst_n)
      free_valid <= 1'b0;
    else
      free_valid <= taken && done_valid && !done_end;
  end

  always_ff @(posedge clk) begin
    free_slot <= done_slot;
    free_event <= done_event;
  end

  // Count traffic for the register block
  spine_counters u_counters (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (counter_clear),
    .road_accepted   (road_accepted),
    .beat_taken      (taken),
    .beat_lanes      (lane_valid),
    .beat_completion (done_valid && !done_end),
    .beat_event      (done_valid && done_end),
    .beat_overflow   (done_overflow),
    .beat_stalled    (trk_valid && !trk_ready),
    .roads           (count_roads),
    .completions     (count_completions),
    .hits            (count_hits),
    .events          (count_events),
    .stalls          (count_stalls),
    .overflows       (count_overflows)
  );

endmodule
