// Road input, slot allocation and event release

module spine_road (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_enable,

  input  logic        road_valid,
  output logic        road_ready,
  input  logic [99:0] road_data,

  input  logic [7:0]  evt_close,
  input  logic [7:0]  evt_close_buffer,
  output logic [7:0]  evt_release,
  output logic [7:0]  evt_release_buffer,

  output logic [7:0]  req_valid,
  output logic [39:0] req_slot,
  output logic [7:0]  req_event,
  output logic [79:0] req_superstrip,

  output logic        alloc_valid,
  output logic [4:0]  alloc_slot,
  output logic [19:0] alloc_road,
  output logic        alloc_event,

  input  logic        free_valid,
  input  logic [4:0]  free_slot,
  input  logic        free_event,

  output logic        release_valid,
  output logic        release_event,
  input  logic        end_pending,

  output logic        road_accepted,
  output logic        road_open,
  output logic        road_event,
  output logic [5:0]  busy_slots
);

  localparam logic [19:0] CLOSING_ID = 20'hFFFFF;

  logic             ready_register;
  logic             accept;
  logic             closing;
  logic             accept_road;
  logic             accept_closing;
  logic             input_valid;
  logic             input_closing;
  logic             input_event;
  logic [19:0]      input_road;
  logic [79:0]      input_superstrip;

  logic [7:0]       close_valid;
  logic [7:0]       close_buffer;
  logic [1:0][7:0]  close_set;
  logic [1:0][7:0]  close_mask;
  logic [1:0][7:0]  close_mask_next;
  logic [1:0]       roads_closed;
  logic             release_pointer;
  logic [1:0][5:0]  in_flight;
  logic             release_now;

  logic [31:0]      busy;
  logic [31:0]      busy_next;
  logic [5:0]       busy_count_next;
  logic             next_found;
  logic [4:0]       next_slot;
  logic [4:0]       free_pointer;
  logic             slot_room;
  logic             slot_room_after_road;
  logic             open_same;
  logic             open_next_event;

  // Accept a road word
  assign road_ready = ready_register && port_enable;
  assign accept = road_valid && road_ready;
  assign closing = road_data[99:80] == CLOSING_ID;
  assign accept_road = accept && !closing;
  assign accept_closing = accept && closing;

  always_ff @(posedge clk) begin
    if (!rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= accept;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      input_closing <= closing;
      input_event <= road_event;
      input_road <= road_data[99:80];
      input_superstrip <= road_data[79:0];
    end
  end

  // Count events on the road input
  always_ff @(posedge clk) begin
    if (!rst_n)
      road_event <= 1'b0;
    else if (accept_closing)
      road_event <= !road_event;
  end

  // Register the close pulses of the layers
  always_ff @(posedge clk) begin
    if (!rst_n)
      close_valid <= '0;
    else
      close_valid <= evt_close;
  end

  always_ff @(posedge clk) begin
    close_buffer <= evt_close_buffer;
  end

  // Collect closes per buffer. The mask of a buffer is cleared when the
  // closing word of its event is accepted, not at release, because the mask
  // of an unreleased event would otherwise open the road input for event e+2.
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_mask
    logic clear;

    assign close_set[buffer] = close_valid & ~(close_buffer ^ {8{1'(buffer)}});
    assign clear = accept_closing && road_event == 1'(buffer);
    assign close_mask_next[buffer] = close_set[buffer] | (clear ? 8'd0 : close_mask[buffer]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      close_mask <= '0;
    else
      close_mask <= close_mask_next;
  end

  // Allocate a slot to the road in the input register
  assign alloc_valid = input_valid && !input_closing;
  assign alloc_slot = free_pointer;
  assign alloc_road = input_road;
  assign alloc_event = input_event;
  assign road_accepted = alloc_valid;

  always_comb begin
    busy_next = busy;
    if (alloc_valid)
      busy_next[free_pointer] = 1'b1;
    if (free_valid)
      busy_next[free_slot] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      busy <= '0;
    else
      busy <= busy_next;
  end

  assign busy_count_next = busy_slots + 6'(alloc_valid) - 6'(free_valid);

  always_ff @(posedge clk) begin
    if (!rst_n)
      busy_slots <= '0;
    else
      busy_slots <= busy_count_next;
  end

  // Find the next free slot a cycle ahead, to keep the allocation short
  spine_lowest #(
    .WIDTH (32)
  ) u_next (
    .request (~busy_next),
    .found   (next_found),
    .index   (next_slot)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      free_pointer <= '0;
    else if (next_found)
      free_pointer <= next_slot;
  end

  // Send the request to every layer
  for (genvar layer = 0; layer < 8; layer++) begin : g_request
    always_ff @(posedge clk) begin
      if (!rst_n)
        req_valid[layer] <= 1'b0;
      else
        req_valid[layer] <= alloc_valid;
    end

    always_ff @(posedge clk) begin
      if (alloc_valid) begin
        req_slot[5*layer +: 5] <= free_pointer;
        req_event[layer] <= input_event;
        req_superstrip[10*layer +: 10] <= input_superstrip[10*layer +: 10];
      end
    end
  end

  // Count busy slots of each event parity
  for (genvar parity = 0; parity < 2; parity++) begin : g_flight
    always_ff @(posedge clk) begin
      if (!rst_n)
        in_flight[parity] <= '0;
      else
        in_flight[parity] <= in_flight[parity]
                             + 6'(alloc_valid && input_event == 1'(parity))
                             - 6'(free_valid && free_event == 1'(parity));
    end
  end

  // Keep the ready register. A road taken in this cycle still needs its
  // slot in the next one, so ready stays high after it only if two slots are
  // free. The closing word also waits for a free slot, because ready is set
  // before the next word is seen.
  assign slot_room = busy_count_next < 6'd32;
  assign slot_room_after_road = busy_count_next < 6'd31;
  assign open_same = &(close_mask[road_event] | close_set[road_event]);
  assign open_next_event = &(close_mask[!road_event] | close_set[!road_event]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_register <= 1'b0;
      road_open <= 1'b0;
    end else begin
      road_open <= accept_closing ? open_next_event : open_same;
      if (accept_closing)
        ready_register <= open_next_event && slot_room;
      else if (accept_road)
        ready_register <= open_same && slot_room_after_road;
      else
        ready_register <= open_same && slot_room;
    end
  end

  // Release events in order, once the closing word is in, no slot of the
  // event is busy and the end-of-event register is empty
  always_ff @(posedge clk) begin
    if (!rst_n)
      roads_closed <= '0;
    else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (accept_closing && road_event == 1'(buffer))
          roads_closed[buffer] <= 1'b1;
        else if (release_now && release_pointer == 1'(buffer))
          roads_closed[buffer] <= 1'b0;
      end
    end
  end

  assign release_now = roads_closed[release_pointer] && in_flight[release_pointer] == '0
                       && !end_pending && !release_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_pointer <= 1'b0;
      release_valid <= 1'b0;
      evt_release <= '0;
    end else begin
      if (release_now)
        release_pointer <= !release_pointer;
      release_valid <= release_now;
      evt_release <= {8{release_now}};
    end
  end

  always_ff @(posedge clk) begin
    if (release_now) begin
      release_event <= release_pointer;
      evt_release_buffer <= {8{release_pointer}};
    end
  end

endmodule
