// Request queue and walker allocation

module layer_dispatch #(
  parameter int WALKERS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_mode,

  input  logic               req_valid,
  input  logic [4:0]         req_slot,
  input  logic               req_event,
  input  logic [9:0]         req_superstrip,

  input  logic [2:0]         active_walkers,
  input  logic [WALKERS-1:0] walker_available,
  input  logic [1:0]         overflow,
  input  logic               token_space,

  output logic               lookup_valid,
  output logic               lookup_buffer,
  output logic [9:0]         lookup_superstrip,
  input  logic [1:0]         lookup_blocked,
  input  logic               lookup_live,

  output logic [WALKERS-1:0] walker_load,
  output logic [4:0]         load_slot,
  output logic               load_buffer,
  output logic               load_overflow,

  output logic               token_valid,
  output logic [4:0]         token_slot,
  output logic               token_overflow
);

  logic               request_valid;
  logic [15:0]        request;
  logic [15:0]        queue_head;
  logic               queue_empty;
  logic               head_valid;
  logic [15:0]        head;
  logic               head_free;
  logic               bypass;
  logic               refill_from_queue;
  logic               refill_from_request;
  logic [15:0]        candidate;
  logic               candidate_valid;
  logic [WALKERS-1:0] active;
  logic [WALKERS-1:0] free;
  logic [WALKERS-1:0] target;
  logic               issue;
  logic               pending;
  logic [WALKERS-1:0] pending_walker;
  logic [4:0]         pending_slot;
  logic               pending_buffer;

  // Register the port
  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= req_valid;
  end

  always_ff @(posedge clk) begin
    request <= {req_slot, req_event, req_superstrip};
  end

  // Serve the head register first, else the request just registered
  assign candidate = head_valid ? head : request;
  assign candidate_valid = head_valid || request_valid;

  // Queue the requests that wait, keeping the oldest in the head register
  assign bypass = issue && !head_valid;
  assign head_free = !head_valid || issue;
  assign refill_from_queue = head_free && !queue_empty;
  assign refill_from_request = head_free && queue_empty && request_valid && !bypass;

  layer_fifo #(
    .WIDTH (16),
    .DEPTH (32)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .push      (request_valid && !bypass && !refill_from_request),
    .push_data (request),
    .pop       (refill_from_queue),
    .head      (queue_head),
    .empty     (queue_empty),
    .full      (),
    .count     ()
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      head_valid <= 1'b0;
    else
      head_valid <= !head_free || refill_from_queue || refill_from_request;
  end

  always_ff @(posedge clk) begin
    if (refill_from_queue)
      head <= queue_head;
    else if (refill_from_request)
      head <= request;
  end

  // Limit the search to the active walkers
  for (genvar walker = 0; walker < WALKERS; walker++) begin : g_active
    assign active[walker] = walker == 0 || active_walkers > 3'(walker);
  end

  // Pick the lowest free walker not already promised to a lookup
  assign free = active & walker_available & ~(pending ? pending_walker : '0);
  assign target = free & (~free + 1'b1);

  // Read the table entry
  assign issue = candidate_valid && free != '0 && token_space && !lookup_blocked[candidate[10]];
  assign lookup_valid = issue;
  assign lookup_buffer = candidate[10];
  assign lookup_superstrip = candidate[9:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_walker <= '0;
      pending_slot <= '0;
      pending_buffer <= 1'b0;
    end else begin
      pending <= issue;
      if (issue) begin
        pending_walker <= target;
        pending_slot <= candidate[15:11];
        pending_buffer <= candidate[10];
      end
    end
  end

  // Hand a live list to the walker, or answer an empty one with a token
  assign walker_load = (pending && lookup_live) ? pending_walker : '0;
  assign load_slot = pending_slot;
  assign load_buffer = pending_buffer;
  assign load_overflow = overflow[pending_buffer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
      token_slot <= '0;
      token_overflow <= 1'b0;
    end else begin
      token_valid <= pending && !lookup_live;
      token_slot <= pending_slot;
      token_overflow <= overflow[pending_buffer];
    end
  end

endmodule
