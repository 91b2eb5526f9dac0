// List walker

module layer_walker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        load,
  input  logic [4:0]  load_slot,
  input  logic [8:0]  load_tail,
  input  logic [8:0]  load_head,
  input  logic        load_buffer,
  input  logic        load_overflow,
  output logic        busy,
  output logic        available,

  output logic        bank_request,
  output logic [1:0]  bank,
  output logic [7:0]  bank_row,
  input  logic        bank_grant,
  input  logic [30:0] bank_data,

  output logic        hit_valid,
  output logic [28:0] hit_entry,
  input  logic        hit_pop
);

  logic       reading;
  logic [4:0] slot;
  logic [8:0] current;
  logic [8:0] head;
  logic       buffer;
  logic       event_overflow;
  logic [8:0] hops;
  logic       output_full;
  logic [8:0] link;
  logic       at_head;
  logic       cut_short;
  logic       last;
  logic       hit_overflow;
  logic       output_empty;

  // Request the current hit while the output buffer has room
  assign bank_request = busy && !reading && !output_full;
  assign bank = current[1:0];
  assign bank_row = {buffer, current[8:2]};

  // Stop at the head, on a link that does not point lower, or after 512 hops
  assign link = bank_data[30:22];
  assign at_head = current == head;
  assign cut_short = link >= current || hops == 9'd511;
  assign last = at_head || cut_short;
  assign hit_overflow = at_head ? event_overflow : cut_short;

  // Offer the walker for the next list while it reads its head
  assign available = !busy || (reading && at_head);

  // Step along the list
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      reading <= 1'b0;
    end else if (load) begin
      busy <= 1'b1;
      reading <= 1'b0;
    end else if (reading) begin
      busy <= !last;
      reading <= 1'b0;
    end else if (bank_request && bank_grant) begin
      reading <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      slot <= load_slot;
      current <= load_tail;
      head <= load_head;
      buffer <= load_buffer;
      event_overflow <= load_overflow;
      hops <= '0;
    end else if (reading) begin
      current <= link;
      hops <= hops + 1'b1;
    end
  end

  // Queue the hits read
  layer_fifo #(
    .WIDTH (29),
    .DEPTH (2)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .push      (reading),
    .push_data ({slot, bank_data[21:0], last, hit_overflow}),
    .pop       (hit_pop),
    .head      (hit_entry),
    .empty     (output_empty),
    .full      (output_full),
    .count     ()
  );

  assign hit_valid = !output_empty;

endmodule
