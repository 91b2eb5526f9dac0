// APB register block and configuration ports

module spine_apb (
  input  logic         pclk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:2]  apb_paddr,
  input  logic [15:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         clk,
  input  logic         cfg_rst_n,
  input  logic         core_quiet,
  input  logic         core_in_reset,

  output logic [7:0]   cfg_valid,
  output logic [7:0]   cfg_write,
  output logic [31:0]  cfg_address,
  output logic [127:0] cfg_write_data,
  input  logic [127:0] cfg_read_data,

  input  logic         core_ready,
  input  logic         road_open,
  input  logic         road_event,
  input  logic [5:0]   busy_slots,
  input  logic [31:0]  count_roads,
  input  logic [31:0]  count_completions,
  input  logic [31:0]  count_hits,
  input  logic [31:0]  count_events,
  input  logic [31:0]  count_stalls,
  input  logic [31:0]  count_overflows,
  output logic         counter_clear
);

  localparam logic [31:0] ID_VALUE = 32'h48520100;
  localparam logic [9:0]  CONTROL_ADDRESS = 10'h008;

  // Capture partition read data five cycles after the start. cfg_valid is at
  // the partition in the first cycle, its read data from the fourth, and the
  // spine input register adds one.
  localparam logic [2:0] READ_WAIT = 3'd5;

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_WAIT,
    BUS_DONE,
    BUS_DRAIN
  } bus_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_READ,
    CORE_HOLD
  } core_state_t;

  bus_state_t       bus_state;
  logic             access;
  logic             request;
  logic             commit;
  logic [11:2]      hold_address;
  logic             hold_write;
  logic [15:0]      hold_data;
  logic             acknowledge_seen;
  logic             reset_seen;
  logic [31:0]      read_data;
  logic             ready_register;
  logic             error_register;

  core_state_t      core_state;
  logic             request_seen;
  logic             armed;
  logic             start;
  logic             finish;
  logic             read_launch;
  logic             write_launch;
  logic             acknowledge;
  logic [31:0]      answer_data;
  logic             answer_error;
  logic             window;
  logic [2:0]       layer;
  logic [2:0]       wait_count;
  logic [31:0]      spine_value;
  logic [7:0][15:0] partition_data;

  // Synchronize into pclk
  sync_cell u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  sync_cell u_reset_sync (
    .clk      (pclk),
    .data_in  (core_in_reset),
    .data_out (reset_seen)
  );

  // Take an access in its access phase
  assign access = bus_state == BUS_IDLE && apb_psel && apb_penable;

  // Run the bus side. A core reset seen before the answer ends the access
  // with an error, and commit stays low so that the core side drops it.
  // After its own reset the bus side waits for the acknowledge to be low.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      bus_state <= BUS_DRAIN;
      request <= 1'b0;
      commit <= 1'b0;
      ready_register <= 1'b0;
      error_register <= 1'b0;
    end else begin
      case (bus_state)
        BUS_IDLE: begin
          commit <= 1'b0;
          if (access) begin
            if (reset_seen) begin
              ready_register <= 1'b1;
              error_register <= 1'b1;
              bus_state <= BUS_DONE;
            end else begin
              request <= 1'b1;
              bus_state <= BUS_WAIT;
            end
          end
        end
        BUS_WAIT: begin
          if (reset_seen || acknowledge_seen) begin
            request <= 1'b0;
            commit <= !reset_seen && !answer_error;
            ready_register <= 1'b1;
            error_register <= reset_seen || answer_error;
            bus_state <= BUS_DONE;
          end
        end
        BUS_DONE: begin
          ready_register <= 1'b0;
          error_register <= 1'b0;
          bus_state <= BUS_DRAIN;
        end
        default: begin
          if (!acknowledge_seen)
            bus_state <= BUS_IDLE;
        end
      endcase
    end
  end

  // Hold the access for the core side
  always_ff @(posedge pclk) begin
    if (access) begin
      hold_address <= apb_paddr;
      hold_write <= apb_pwrite;
      hold_data <= apb_pwdata;
    end
  end

  // Capture the answer, which is stable while the acknowledge is high
  always_ff @(posedge pclk) begin
    if (access)
      read_data <= '0;
    else if (bus_state == BUS_WAIT && acknowledge_seen && !reset_seen && !hold_write)
      read_data <= answer_data;
  end

  assign apb_prdata = read_data;
  assign apb_pready = ready_register;
  assign apb_pslverr = error_register;

  // Synchronize into clk
  sync_cell u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // Decode the held address
  assign window = hold_address[11:9] == 3'b010;
  assign layer = hold_address[8:6];

  always_comb begin
    spine_value = '0;
    if (hold_address[11:6] == '0) begin
      case (hold_address[5:2])
        4'h0: spine_value = ID_VALUE;
        4'h1: spine_value = {18'd0, busy_slots, 5'd0, road_event, road_open, core_ready};
        4'h2: spine_value = count_roads;
        4'h3: spine_value = count_completions;
        4'h4: spine_value = count_hits;
        4'h5: spine_value = count_events;
        4'h6: spine_value = count_stalls;
        4'h7: spine_value = count_overflows;
        default: spine_value = '0;
      endcase
    end
  end

  // Ignore a request that is already high after the reset until it has
  // been seen low, so that no access is created or repeated
  always_ff @(posedge clk) begin
    if (!cfg_rst_n)
      armed <= 1'b0;
    else if (!request_seen)
      armed <= 1'b1;
  end

  assign start = core_state == CORE_IDLE && armed && request_seen;
  assign finish = core_state == CORE_HOLD && !request_seen;

  // Read when the request rises, and write only when it falls with commit
  // set, so that an access that ends with an error never takes effect
  assign read_launch = start && core_quiet && window && !hold_write;
  assign write_launch = finish && commit && hold_write;

  // Run the core side. It is reset by presetn only, so that its acknowledge
  // survives a core reset that begins after the access was answered.
  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      core_state <= CORE_IDLE;
      acknowledge <= 1'b0;
      answer_error <= 1'b0;
      wait_count <= '0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (start) begin
            answer_error <= !core_quiet;
            if (read_launch) begin
              wait_count <= READ_WAIT;
              core_state <= CORE_READ;
            end else begin
              acknowledge <= 1'b1;
              core_state <= CORE_HOLD;
            end
          end
        end
        CORE_READ: begin
          if (!core_quiet)
            answer_error <= 1'b1;
          wait_count <= wait_count - 1'b1;
          if (wait_count == 3'd1) begin
            acknowledge <= 1'b1;
            core_state <= CORE_HOLD;
          end
        end
        default: begin
          if (finish) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Hold the answer for the bus side
  always_ff @(posedge clk) begin
    if (start)
      answer_data <= (hold_write || window || !core_quiet) ? 32'd0 : spine_value;
    else if (core_state == CORE_READ && wait_count == 3'd1)
      answer_data <= {16'd0, partition_data[layer]};
  end

  // Clear the counters on a committed CONTROL write
  always_ff @(posedge clk) begin
    if (!cfg_rst_n)
      counter_clear <= 1'b0;
    else
      counter_clear <= write_launch && hold_address == CONTROL_ADDRESS && hold_data[0];
  end

  // Drive the configuration port of each layer
  for (genvar index = 0; index < 8; index++) begin : g_port
    logic launch;

    assign launch = (read_launch || write_launch) && window && layer == 3'(index);

    always_ff @(posedge clk) begin
      if (!cfg_rst_n)
        cfg_valid[index] <= 1'b0;
      else
        cfg_valid[index] <= launch;
    end

    always_ff @(posedge clk) begin
      if (launch) begin
        cfg_write[index] <= hold_write;
        cfg_address[4*index +: 4] <= hold_address[5:2];
        cfg_write_data[16*index +: 16] <= hold_data;
      end
    end

    always_ff @(posedge clk) begin
      partition_data[index] <= cfg_read_data[16*index +: 16];
    end
  end

endmodule
