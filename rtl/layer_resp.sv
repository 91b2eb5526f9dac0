// Response queue and output register

module layer_resp #(
  parameter int WALKERS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_mode,

  input  logic [WALKERS-1:0]       hit_valid,
  input  logic [WALKERS-1:0][28:0] hit_entry,
  output logic [WALKERS-1:0]       hit_pop,

  input  logic                     token_valid,
  input  logic [4:0]               token_slot,
  input  logic                     token_overflow,
  output logic                     token_space,

  input  logic                     resp_ready,
  output logic                     resp_valid,
  output logic [4:0]               resp_slot,
  output logic [21:0]              resp_hit,
  output logic                     resp_last,
  output logic                     resp_overflow,
  output logic                     resp_token_valid,
  output logic [4:0]               resp_token_slot,
  output logic                     resp_token_overflow
);

  logic               send;
  logic [WALKERS-1:0] grant;
  logic [28:0]        selected;
  logic               hit_waiting;
  logic [28:0]        queue_head;
  logic               queue_empty;
  logic               queue_full;
  logic               hit_from_queue;
  logic               hit_bypass;
  logic               hit_enqueue;
  logic [5:0]         token_head;
  logic               token_empty;
  logic [2:0]         token_count;
  logic               token_from_queue;
  logic               token_bypass;
  logic               token_enqueue;

  // Capture the spine's ready
  always_ff @(posedge clk) begin
    if (!rst_n)
      send <= 1'b0;
    else
      send <= resp_ready;
  end

  // Take one hit a cycle from the walkers in turn
  layer_arbiter #(
    .WIDTH (WALKERS)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (hit_valid),
    .accept  (hit_bypass || hit_enqueue),
    .grant   (grant)
  );

  always_comb begin
    selected = '0;
    for (int walker = 0; walker < WALKERS; walker++)
      selected = selected | (grant[walker] ? hit_entry[walker] : 29'd0);
  end

  assign hit_waiting = hit_valid != '0;

  // Send from the queue first, else straight from the walker
  assign hit_from_queue = send && !queue_empty;
  assign hit_bypass = send && queue_empty && hit_waiting;
  assign hit_enqueue = hit_waiting && !hit_bypass && !queue_full;
  assign hit_pop = (hit_bypass || hit_enqueue) ? grant : '0;

  layer_fifo #(
    .WIDTH (29),
    .DEPTH (16)
  ) u_hits (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .push      (hit_enqueue),
    .push_data (selected),
    .pop       (hit_from_queue),
    .head      (queue_head),
    .empty     (queue_empty),
    .full      (queue_full),
    .count     ()
  );

  // Queue tokens the same way
  assign token_from_queue = send && !token_empty;
  assign token_bypass = send && token_empty && token_valid;
  assign token_enqueue = token_valid && !token_bypass;

  layer_fifo #(
    .WIDTH (6),
    .DEPTH (4)
  ) u_tokens (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .push      (token_enqueue),
    .push_data ({token_slot, token_overflow}),
    .pop       (token_from_queue),
    .head      (token_head),
    .empty     (token_empty),
    .full      (),
    .count     (token_count)
  );

  // Keep three entries for tokens of lookups still in flight
  assign token_space = token_count <= 3'd1;

  // Drive the output beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
      resp_token_valid <= 1'b0;
    end else begin
      resp_valid <= hit_from_queue || hit_bypass;
      resp_token_valid <= token_from_queue || token_bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      {resp_slot, resp_hit, resp_last, resp_overflow} <= '0;
      {resp_token_slot, resp_token_overflow} <= '0;
    end else begin
      {resp_slot, resp_hit, resp_last, resp_overflow} <= queue_empty ? selected : queue_head;
      {resp_token_slot, resp_token_overflow} <= token_empty ? {token_slot, token_overflow} : token_head;
    end
  end

endmodule
