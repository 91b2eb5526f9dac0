// Hit link input and writer

module layer_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        link_valid,
  input  logic        link_eoe,
  input  logic [31:0] link_data,
  output logic        link_ready,

  input  logic        initialized,
  input  logic [1:0]  buffer_closed,
  input  logic        issue_slot,
  input  logic        pipeline_busy,
  input  logic [1:0]  buffer_released,

  output logic        write_buffer,
  output logic        issue_valid,
  output logic [9:0]  issue_superstrip,
  output logic [21:0] issue_hit,
  output logic [8:0]  issue_index,

  output logic        evt_close,
  output logic        evt_close_buffer,
  output logic [1:0]  overflow,
  output logic        write_overflow,
  output logic [9:0]  hit_count,
  output logic        overflow_closed
);

  logic        input_valid;
  logic        input_eoe;
  logic [31:0] input_data;
  logic [32:0] word;
  logic        fifo_empty;
  logic [4:0]  fifo_count;
  logic        writer_free;
  logic        word_hit;
  logic        word_eoe;
  logic        take_hit;
  logic        drop_hit;
  logic        close;
  logic        pop;

  // Register the port
  always_ff @(posedge clk) begin
    if (!rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= link_valid;
  end

  always_ff @(posedge clk) begin
    input_eoe <= link_eoe;
    input_data <= link_data;
  end

  // Buffer the words
  layer_fifo #(
    .WIDTH (33),
    .DEPTH (16)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .push      (input_valid),
    .push_data ({input_eoe, input_data}),
    .pop       (pop),
    .head      (word),
    .empty     (fifo_empty),
    .full      (),
    .count     (fifo_count)
  );

  // Keep 8 entries free for words already in flight
  always_ff @(posedge clk) begin
    if (!rst_n)
      link_ready <= 1'b0;
    else
      link_ready <= initialized && fifo_count <= 5'd8;
  end

  // Decide what the head word does
  assign writer_free = initialized && !buffer_closed[write_buffer];
  assign word_eoe = !fifo_empty && word[32];
  assign word_hit = !fifo_empty && !word[32];

  assign take_hit = writer_free && word_hit && !hit_count[9] && issue_slot;
  assign drop_hit = writer_free && word_hit && hit_count[9];
  assign close = writer_free && word_eoe && !pipeline_busy;
  assign pop = take_hit || drop_hit || close;

  // Issue the hit to the table
  assign issue_valid = take_hit;
  assign issue_superstrip = word[31:22];
  assign issue_hit = word[21:0];
  assign issue_index = hit_count[8:0];

  // Advance the hit index and switch buffers at the event end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_count <= '0;
      write_buffer <= 1'b0;
    end else if (close) begin
      hit_count <= '0;
      write_buffer <= !write_buffer;
    end else if (take_hit) begin
      hit_count <= hit_count + 1'b1;
    end
  end

  // Flag dropped hits until the buffer is released
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_overflow
    always_ff @(posedge clk) begin
      if (!rst_n)
        overflow[buffer] <= 1'b0;
      else if (drop_hit && write_buffer == buffer)
        overflow[buffer] <= 1'b1;
      else if (buffer_released[buffer])
        overflow[buffer] <= 1'b0;
    end
  end

  assign write_overflow = overflow[write_buffer] && !buffer_closed[write_buffer];

  // Announce the closed event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_close <= 1'b0;
      evt_close_buffer <= 1'b0;
      overflow_closed <= 1'b0;
    end else begin
      evt_close <= close;
      evt_close_buffer <= write_buffer;
      overflow_closed <= close && overflow[write_buffer];
    end
  end

endmodule
