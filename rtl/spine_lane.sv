// Response lane of one layer

module spine_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        resp_valid,
  input  logic [4:0]  resp_slot,
  input  logic [21:0] resp_hit,
  input  logic        resp_last,
  input  logic        resp_overflow,
  input  logic        resp_token_valid,
  input  logic [4:0]  resp_token_slot,
  input  logic        resp_token_overflow,
  output logic        resp_ready,

  input  logic        load,
  output logic        next_valid,
  output logic        lane_valid,
  output logic [4:0]  lane_slot,
  output logic [21:0] lane_hit,

  output logic        hit_done,
  output logic [4:0]  hit_done_slot,
  output logic        hit_done_overflow,
  output logic        token_done,
  output logic [4:0]  token_done_slot,
  output logic        token_done_overflow
);

  logic        input_valid;
  logic [28:0] input_word;
  logic        token_valid;
  logic [4:0]  token_slot;
  logic        token_overflow;
  logic [28:0] buffer_head;
  logic        buffer_empty;
  logic [4:0]  buffer_count;
  logic        bypass;
  logic        push;
  logic        pop;
  logic [4:0]  count_next;
  logic [28:0] next_word;

  // Register the partition response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      token_valid <= 1'b0;
    end else begin
      input_valid <= resp_valid;
      token_valid <= resp_token_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_word <= {resp_slot, resp_hit, resp_last, resp_overflow};
    token_slot <= resp_token_slot;
    token_overflow <= resp_token_overflow;
  end

  // Buffer hits that cannot go straight out
  assign bypass = load && buffer_empty;
  assign push = input_valid && !bypass;
  assign pop = load && !buffer_empty;

  spine_fifo #(
    .WIDTH (29),
    .DEPTH (16)
  ) u_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .write      (input_valid),
    .push       (push),
    .write_data (input_word),
    .pop        (pop),
    .head       (buffer_head),
    .count      (buffer_count)
  );

  assign buffer_empty = buffer_count == 5'd0;

  // Keep at least 8 entries free for words already on their way
  assign count_next = buffer_count + 5'(push) - 5'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n)
      resp_ready <= 1'b0;
    else
      resp_ready <= count_next <= 5'd8;
  end

  // Select the buffer head, else the new hit
  assign next_valid = !buffer_empty || input_valid;
  assign next_word = buffer_empty ? input_word : buffer_head;

  // Load the lane of the output register
  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_valid <= 1'b0;
    else if (load)
      lane_valid <= next_valid;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      lane_slot <= next_word[28:24];
      lane_hit <= next_word[23:2];
    end
  end

  // Report a layer done in the cycle after its last hit entered the output
  // register. The register keeps trk_ready out of the slot table update.
  always_ff @(posedge clk) begin
    if (!rst_n)
      hit_done <= 1'b0;
    else
      hit_done <= load && next_valid && next_word[1];
  end

  always_ff @(posedge clk) begin
    hit_done_slot <= next_word[28:24];
    hit_done_overflow <= next_word[0];
  end

  // Report an empty list as its token arrives
  assign token_done = token_valid;
  assign token_done_slot = token_slot;
  assign token_done_overflow = token_overflow;

endmodule
