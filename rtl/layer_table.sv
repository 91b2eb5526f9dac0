// Pointer tables

module layer_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  output logic        initialized,

  input  logic        write_buffer,
  input  logic        issue_valid,
  input  logic [9:0]  issue_superstrip,
  input  logic [21:0] issue_hit,
  input  logic [8:0]  issue_index,
  output logic        issue_slot,
  output logic        pipeline_busy,

  output logic        bank_write_valid,
  output logic [1:0]  bank_write_bank,
  output logic [7:0]  bank_write_row,
  output logic [30:0] bank_write_data,

  input  logic        evt_close,
  input  logic        evt_close_buffer,
  input  logic        evt_release,
  input  logic        evt_release_buffer,
  output logic [1:0]  buffer_closed,
  output logic [1:0]  buffer_released,

  input  logic        lookup_valid,
  input  logic        lookup_buffer,
  input  logic [9:0]  lookup_superstrip,
  output logic [1:0]  lookup_blocked,
  output logic [8:0]  lookup_tail,
  output logic [8:0]  lookup_head,
  output logic        lookup_live
);

  localparam logic [6:0]   DEAD = 7'h7F;
  localparam logic [127:0] DEAD_WORD = {4{DEAD, 25'd0}};

  logic [7:0]         init_address;
  logic               write_phase;
  logic [1:0][6:0]    use_count;
  logic [1:0][2:0]    scrub_count;
  logic [1:0][7:0]    scrub_pointer;
  logic [1:0]         release_pending;
  logic               release_request;
  logic               release_request_buffer;
  logic [1:0][127:0]  read_data;

  logic               read_valid;
  logic               read_buffer;
  logic [7:0]         read_address;
  logic [1:0]         read_lane;
  logic [21:0]        read_hit;
  logic [8:0]         read_index;

  logic               word_valid;
  logic               word_buffer;
  logic [7:0]         word_address;
  logic [1:0]         word_lane;
  logic [21:0]        word_hit;
  logic [8:0]         word_index;
  logic [127:0]       word;
  logic               word_clk;
  logic               forward;

  logic               modified_valid;
  logic               modified_buffer;
  logic [7:0]         modified_address;
  logic [127:0]       modified_word;
  logic               modified_clk;
  logic [31:0]        lane;
  logic               lane_live;
  logic [6:0]         lane_count;
  logic [8:0]         lane_head;
  logic [31:0]        new_lane;
  logic [8:0]         link;

  logic               lookup_stage_buffer;
  logic [1:0]         lookup_stage_lane;
  logic [127:0]       lookup_word;

  logic               scrub_read_valid;
  logic               scrub_write_valid;
  logic               scrub_buffer;
  logic [127:0]       scrub_source;
  logic [127:0]       scrub_word;
  logic               scrub_clk;
  logic [1:0]         scrub_allowed;
  logic [1:0]         port_idle;
  logic               scrub_issue;
  logic               scrub_choice;

  // Write both tables dead after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_address <= '0;
      initialized <= 1'b0;
    end else if (!initialized) begin
      init_address <= init_address + 1'b1;
      initialized <= init_address == 8'd255;
    end
  end

  // Give the writer even edges for reads and odd edges for writes
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_phase <= 1'b0;
    else if (initialized)
      write_phase <= !write_phase;
  end

  assign issue_slot = initialized && !write_phase;
  assign pipeline_busy = read_valid || word_valid || modified_valid;

  // Register the release pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_request <= 1'b0;
      release_request_buffer <= 1'b0;
    end else begin
      release_request <= evt_release;
      release_request_buffer <= evt_release_buffer;
    end
  end

  // Free a buffer once its scrub quota is met and no scrub of it is in flight
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    assign buffer_released[buffer] = release_pending[buffer] && scrub_count[buffer] == 3'd4
                                     && !((scrub_read_valid || scrub_write_valid) && scrub_buffer == buffer);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_closed[buffer] <= 1'b0;
        release_pending[buffer] <= 1'b0;
        use_count[buffer] <= '0;
        scrub_count[buffer] <= '0;
      end else if (buffer_released[buffer]) begin
        buffer_closed[buffer] <= 1'b0;
        release_pending[buffer] <= 1'b0;
        use_count[buffer] <= (use_count[buffer] == 7'd126) ? 7'd0 : use_count[buffer] + 1'b1;
        scrub_count[buffer] <= '0;
      end else begin
        if (evt_close && evt_close_buffer == buffer)
          buffer_closed[buffer] <= 1'b1;
        if (release_request && release_request_buffer == buffer)
          release_pending[buffer] <= 1'b1;
        if (scrub_write_valid && scrub_buffer == buffer && scrub_count[buffer] != 3'd4)
          scrub_count[buffer] <= scrub_count[buffer] + 1'b1;
      end
    end
  end

  // Hold the hit while the macro reads its word
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= issue_valid;
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      read_buffer <= write_buffer;
      read_address <= issue_superstrip[9:2];
      read_lane <= issue_superstrip[1:0];
      read_hit <= issue_hit;
      read_index <= issue_index;
    end
  end

  // Take the pending write instead of the macro word when both are the same word. Match the word and not the
  // superstrip, because the write rewrites all four lanes.
  assign forward = read_valid && modified_valid && modified_buffer == read_buffer && modified_address == read_address;

  // Register the word
  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_mode),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= forward ? modified_word : read_data[read_buffer];
    word_buffer <= read_buffer;
    word_address <= read_address;
    word_lane <= read_lane;
    word_hit <= read_hit;
    word_index <= read_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else
      word_valid <= read_valid;
  end

  // Append the hit to its lane and write the bank
  assign lane = word[word_lane*32 +: 32];
  assign lane_live = lane[31:25] == use_count[word_buffer];
  assign link = lane_live ? lane[8:0] : word_index;

  assign lane_count = !lane_live ? 7'd1 : (lane[24:18] == 7'd127) ? 7'd127 : lane[24:18] + 1'b1;
  assign lane_head = lane_live ? lane[17:9] : word_index;
  assign new_lane = {use_count[word_buffer], lane_count, lane_head, word_index};

  assign bank_write_valid = word_valid;
  assign bank_write_bank = word_index[1:0];
  assign bank_write_row = {word_buffer, word_index[8:2]};
  assign bank_write_data = {link, word_hit};

  // Register the modified word
  clock_gate u_modified_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_mode),
    .gated_clk   (modified_clk)
  );

  always_ff @(posedge modified_clk) begin
    for (int index = 0; index < 4; index++)
      modified_word[index*32 +: 32] <= (word_lane == 2'(index)) ? new_lane : word[index*32 +: 32];
    modified_buffer <= word_buffer;
    modified_address <= word_address;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      modified_valid <= 1'b0;
    else
      modified_valid <= word_valid;
  end

  // Select the lane of a lookup and check its tag
  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      lookup_stage_buffer <= lookup_buffer;
      lookup_stage_lane <= lookup_superstrip[1:0];
    end
  end

  assign lookup_word = read_data[lookup_stage_buffer];
  assign lookup_tail = lookup_word[lookup_stage_lane*32 +: 9];
  assign lookup_head = lookup_word[lookup_stage_lane*32+9 +: 9];
  assign lookup_live = lookup_word[lookup_stage_lane*32+25 +: 7] == use_count[lookup_stage_buffer];

  // Hold lookups off the writer's table and out of a scrub write
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_block
    assign lookup_blocked[buffer] = !initialized
                                    || (write_buffer == buffer && !buffer_closed[buffer])
                                    || (scrub_write_valid && scrub_buffer == buffer);
  end

  // Pick a closed table for the next scrub, the writer's next table first
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_scrub
    assign scrub_allowed[buffer] = buffer_closed[buffer] && !(release_pending[buffer] && scrub_count[buffer] == 3'd4);
    assign port_idle[buffer] = !(lookup_valid && lookup_buffer == buffer) && !(scrub_write_valid && scrub_buffer == buffer);
  end

  always_comb begin
    scrub_choice = write_buffer;
    if (!(scrub_allowed[write_buffer] && port_idle[write_buffer]))
      scrub_choice = !write_buffer;
  end

  assign scrub_issue = initialized && !scrub_read_valid && scrub_allowed[scrub_choice] && port_idle[scrub_choice];

  // Read a word, then write it back two cycles later with stale lanes dead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_read_valid <= 1'b0;
      scrub_write_valid <= 1'b0;
      scrub_buffer <= 1'b0;
      scrub_pointer <= '0;
    end else begin
      scrub_read_valid <= scrub_issue;
      scrub_write_valid <= scrub_read_valid;
      if (scrub_issue)
        scrub_buffer <= scrub_choice;
      if (scrub_write_valid)
        scrub_pointer[scrub_buffer] <= scrub_pointer[scrub_buffer] + 1'b1;
    end
  end

  // Hold the dead word here through reset, so that initialization writes it from the scrub port
  clock_gate u_scrub_gate (
    .clk         (clk),
    .enable      (scrub_read_valid || !rst_n),
    .test_enable (scan_mode),
    .gated_clk   (scrub_clk)
  );

  assign scrub_source = read_data[scrub_buffer];

  always_ff @(posedge scrub_clk) begin
    if (!rst_n) begin
      scrub_word <= DEAD_WORD;
    end else begin
      for (int index = 0; index < 4; index++) begin
        scrub_word[index*32 +: 32] <= scrub_source[index*32 +: 32];
        if (scrub_source[index*32+25 +: 7] != use_count[scrub_buffer] && scrub_source[index*32+25 +: 7] != DEAD)
          scrub_word[index*32+25 +: 7] <= DEAD;
      end
    end
  end

  // Drive the table macros
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_table
    logic         writer_read;
    logic         writer_write;
    logic         lookup_read;
    logic         scrub_read;
    logic         scrub_write;
    logic         enable;
    logic         write;
    logic [7:0]   early_address;
    logic [7:0]   address;
    logic [127:0] write_data;

    assign writer_read = issue_valid && write_buffer == buffer;
    assign writer_write = modified_valid && modified_buffer == buffer;
    assign lookup_read = lookup_valid && lookup_buffer == buffer;
    assign scrub_read = scrub_issue && scrub_choice == buffer;
    assign scrub_write = scrub_write_valid && scrub_buffer == buffer;

    assign enable = !initialized || writer_read || writer_write || lookup_read || scrub_read || scrub_write;
    assign write = !initialized || writer_write || scrub_write;

    // Put the lookup, the latest source, in the last mux stage. The scrub pointer, which serves both the scrub
    // read and its write, is the default, so that the scrub read select stays off the address path.
    assign early_address = writer_read ? issue_superstrip[9:2]
                         : writer_write ? modified_address
                         : initialized ? scrub_pointer[buffer]
                         : init_address;
    assign address = lookup_read ? lookup_superstrip[9:2] : early_address;

    assign write_data = writer_write ? modified_word : scrub_word;

    sram_256x128 u_table (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data[buffer])
    );
  end

endmodule
