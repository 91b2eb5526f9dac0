// Serles-HRU top-level testbench

module hru_tb;

  import hru_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ERROR_LIMIT = 10;
  localparam int IDLE_LIMIT = 8000;
  localparam int STRETCH_CYCLES = 64;
  localparam int INIT_CYCLES = 256;
  localparam int APB_WAIT_LIMIT = 400;
  localparam int PIPELINE_LATENCY = 9;
  localparam int WALKERS_BUILT = 6;
  localparam int BURST_BEATS = 40;
  localparam int RECORD_OFFSET = 4;
  localparam int RECORDS_AHEAD = 33;
  localparam int RECORD_HISTORY = 64;
  localparam logic [31:0] ID_VALUE = 32'h48520100;

  // Spine registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ROADS = 12'h008;
  localparam logic [11:0] REG_COMPLETIONS = 12'h00C;
  localparam logic [11:0] REG_HITS = 12'h010;
  localparam logic [11:0] REG_EVENTS = 12'h014;
  localparam logic [11:0] REG_STALLS = 12'h018;
  localparam logic [11:0] REG_OVERFLOWS = 12'h01C;
  localparam logic [11:0] REG_CONTROL = 12'h020;

  // Partition registers
  localparam int LAYER_CONTROL = 0;
  localparam int LAYER_STATUS = 1;
  localparam int LAYER_HIT_COUNT = 2;
  localparam int LAYER_OVERFLOW_EVENTS = 3;
  localparam int LAYER_REGISTERS = 16;

  // Fitter ready modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic rst_n_next = 1'b0;
  logic presetn_next = 1'b0;
  event reset_now;
  event reset_at_edge;
  logic [46:0] apb_next = '0;
  event apb_at_edge;

  logic [7:0]   hit_valid = '0;
  logic [7:0]   hit_ready;
  logic [7:0]   hit_eoe = '0;
  logic [255:0] hit_data = '0;
  logic         road_valid = 1'b0;
  logic         road_ready;
  logic [99:0]  road_data = '0;
  logic         trk_valid;
  logic         trk_ready = 1'b0;
  logic [223:0] trk_lane;
  logic [27:0]  trk_done;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;

  hru dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .hit_valid   (hit_valid),
    .hit_ready   (hit_ready),
    .hit_eoe     (hit_eoe),
    .hit_data    (hit_data),
    .road_valid  (road_valid),
    .road_ready  (road_ready),
    .road_data   (road_data),
    .trk_valid   (trk_valid),
    .trk_ready   (trk_ready),
    .trk_lane    (trk_lane),
    .trk_done    (trk_done),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 1.111;
  int pclk_offset_ps = 0;

  // Run state
  hru_ref model;
  int errors = 0;
  bit stopping = 0;
  longint cycle = 0;
  longint last_activity = 0;
  longint cycle_limit = 400000;
  int unsigned random_state = 32'h1234_5678;

  // Hit link drivers
  typedef struct packed {
    logic        eoe;
    logic [31:0] data;
  } link_word_t;

  link_word_t link_queue[LAYERS][$];
  link_word_t link_current[LAYERS];
  bit link_offering[LAYERS];
  longint link_last_accept[LAYERS];
  longint link_eoe_cycle[LAYERS];
  int link_gap_percent = 0;
  int link_spacing = 1;

  // Road driver
  logic [99:0] road_queue[$];
  logic [99:0] road_current = '0;
  bit road_offering = 0;
  int road_gap_percent = 0;

  // Fitter
  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int stall_left = 0;
  bit trk_hold = 0;

  // Output scoreboard
  lane_hit_list_t slot_hits[SLOTS];
  longint slot_hit_cycle[SLOTS];
  longint slot_free_cycle[SLOTS];
  longint last_road_cycle = -1;
  int busy_slots = 0;
  bit beat_held = 0;
  logic [223:0] held_lane = '0;
  logic [27:0] held_done = '0;
  bit overtaken = 0;

  // Record order
  typedef struct packed {
    logic [19:0] road_id;
    logic [4:0]  slot;
    logic        end_of_event;
    longint      last_beat;
    longint      taken;
  } record_t;

  longint beat_start = -1;
  longint slot_last_beat[SLOTS];
  logic [7:0] slot_lanes[SLOTS];
  record_t record_history[$];
  longint ready_low_cycle = 0;
  int full_records = 0;
  int record_offset_best = -1;
  int record_offset_worst = -1;
  int records_between_worst = 0;

  // Counts since the last core reset
  longint roads_accepted = 0;
  longint completions_taken = 0;
  longint hits_taken = 0;
  longint events_ended = 0;
  longint stall_cycles = 0;
  longint overflow_completions = 0;

  // Reset tracking
  bit core_in_reset = 1;
  longint reset_release_cycle = 0;
  realtime reset_release_time = 0;
  bit reset_seen = 0;
  bit early_ready = 0;

  // Latency measurement
  bit latency_armed = 0;
  bit latency_waiting = 0;
  longint latency_accept_cycle = 0;
  int latency_worst = -1;
  int latency_best = -1;
  int latency_roads = 0;

  // End-of-event history
  longint event_end_cycle[int];
  longint event_end_hits[int];
  realtime event_end_time[int];

  // APB write running beside the sequence
  bit side_done = 0;
  bit side_error = 0;
  bit side_abandoned = 0;

  // APB timing
  int apb_wait_states = 0;
  int stray_answers = 0;

  // Lane 0 activity for the walker count runs
  longint lane0_first = -1;
  longint lane0_last = -1;
  int lane0_hits = 0;

  // Back-to-back hits on each lane after a hold
  bit burst_armed = 0;
  int burst_length[LAYERS];
  int burst_longest[LAYERS];

  // Event plan under construction
  int plan_hits[LAYERS][$];
  int plan_lists[LAYERS][$];
  bit plan_hit_set[int];
  logic [99:0] plan_roads[$];
  bit plan_road_ids[int];

  // Random numbers
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  // Error reporting
  function automatic void fail(string message);
    if (stopping)
      return;
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT)
      stop_run($sformatf("%0d errors", errors));
  endfunction

  // Stop once, since Verilator finishes the time step after $finish
  function automatic void stop_run(string reason);
    if (stopping)
      return;
    stopping = 1;
    $display("BENCH FAIL: %s in test=%s", reason, test_name);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Core clock
  initial begin : core_clock
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    #1;
    forever begin
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
      #(real'(period_ps - high_ps) / 1000.0);
    end
  end

  // APB clock, asynchronous to clk
  initial begin : apb_clock
    int hash;
    hash = 0;
    void'($value$plusargs("test=%s", test_name));
    for (int index = 0; index < test_name.len(); index++)
      hash = hash * 31 + int'(test_name[index]);
    pclk_offset_ps = 1000 + ((hash & 32'h7FFF_FFFF) % 8000);
    pclk_offset_ps = pclk_offset_ps | 1;
    #(real'(pclk_offset_ps) / 1000.0);
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  // Watchdog
  initial begin : watchdog
    forever begin
      @(posedge clk);
      if (cycle - last_activity > IDLE_LIMIT) begin
        fail($sformatf("no progress for %0d cycles", IDLE_LIMIT));
        stop_run("watchdog");
      end
      if (cycle > cycle_limit) begin
        fail($sformatf("run longer than %0d cycles", cycle_limit));
        stop_run("watchdog");
      end
    end
  end


  // Keep the bench's tasks and functions in a class. Verilator inlines module tasks and functions at
  // every call and unrolls their loops, and the bench then takes most of an hour to compile.

  // Drive the resets from module code. Verilator does not re-evaluate the
  // design's combinational logic when a class method writes a module
  // variable, so the pin gating of the ready outputs would lag by one edge.
  always @(reset_now) begin
    rst_n = rst_n_next;
    presetn = presetn_next;
  end

  always @(reset_at_edge) begin
    rst_n <= rst_n_next;
    presetn <= presetn_next;
  end

  task automatic drive_rst_n(input logic value);
    rst_n_next = value;
    -> reset_now;
  endtask

  task automatic drive_presetn(input logic value);
    presetn_next = value;
    -> reset_now;
  endtask

  task automatic drive_presetn_at_edge(input logic value);
    presetn_next = value;
    -> reset_at_edge;
  endtask

  // Drive the APB inputs the same way. Written from the class, apb_psel and apb_penable would reach the
  // slave's access decode one pclk edge late.
  always @(apb_at_edge) begin
    {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} <= apb_next;
  end

  task automatic drive_apb(input logic select, input logic enable, input logic write, input logic [11:0] address,
                           input logic [31:0] data);
    apb_next = {select, enable, write, address, data};
    -> apb_at_edge;
  endtask

  class hru_bench;

    // Clear the core side at a core reset
    function void clear_core_state();
      model.reset();
      foreach (link_offering[layer])
        link_offering[layer] = 0;
      road_offering = 0;
      foreach (slot_hits[slot]) begin
        slot_hits[slot].delete();
        slot_hit_cycle[slot] = -1;
        slot_free_cycle[slot] = -1;
      end
      last_road_cycle = -1;
      busy_slots = 0;
      beat_held = 0;
      roads_accepted = 0;
      completions_taken = 0;
      hits_taken = 0;
      events_ended = 0;
      stall_cycles = 0;
      overflow_completions = 0;
      latency_waiting = 0;
      event_end_cycle.delete();
      event_end_hits.delete();
      event_end_time.delete();
      foreach (slot_last_beat[slot]) begin
        slot_last_beat[slot] = -1;
        slot_lanes[slot] = '0;
      end
      record_history.delete();
    endfunction

    function int pending_slots();
      int count = 0;
      foreach (slot_hits[slot])
        if (slot_hits[slot].size() != 0)
          count++;
      return count;
    endfunction

    // Take one road word
    function void take_road(logic [99:0] data);
      string problem;
      if (busy_slots >= SLOTS)
        fail($sformatf("road word %05h accepted with all %0d slots busy", data[99:80], SLOTS));
      problem = model.road_word(data);
      if (problem != "")
        fail(problem);
      if (data[99:80] != CLOSING_ROAD) begin
        busy_slots++;
        roads_accepted++;
        last_road_cycle = cycle;
        if (latency_armed) begin
          latency_waiting = 1;
          latency_accept_cycle = cycle;
        end
      end
    endfunction

    // Take one hit link word
    function void take_link(int layer, link_word_t word);
      link_last_accept[layer] = cycle;
      if (word.eoe)
        link_eoe_cycle[layer] = cycle;
      model.link_word(layer, word.eoe, word.data);
    endfunction

    // Take one output beat
    function void take_beat(logic [223:0] lanes, logic [27:0] done);
      for (int lane = 0; lane < LAYERS; lane++) begin
        logic [27:0] word = lanes[28 * lane +: 28];
        int slot = int'(word[26:22]);
        if (!word[27])
          continue;
        hits_taken++;
        if (last_road_cycle < 0 || (slot_free_cycle[slot] >= 0 && last_road_cycle < slot_free_cycle[slot]))
          fail($sformatf("lane %0d hit %06h for slot %0d, which holds no road", lane, word[21:0], slot));
        slot_hits[slot].push_back({3'(lane), word[21:0]});
        slot_hit_cycle[slot] = cycle;
        if (lane == 0) begin
          if (lane0_first < 0)
            lane0_first = cycle;
          lane0_last = cycle;
          lane0_hits++;
        end
        slot_last_beat[slot] = beat_start;
        slot_lanes[slot][lane] = 1'b1;
      end
      if (pending_slots() > busy_slots)
        fail($sformatf("hits pending on %0d slots with %0d roads in flight", pending_slots(), busy_slots));
      if (done[26])
        take_record(done);
    endfunction

    // Check a completion or end-of-event record
    function void take_record(logic [27:0] done);
      bit event_bit = done[27];
      int slot = int'(done[25:21]);
      logic [19:0] road_id = done[20:1];
      bit overflow = done[0];
      string problem;
      int index;

      if (road_id == CLOSING_ROAD) begin
        keep_record(road_id, slot, 1, -1);
        if (slot != 0 || overflow)
          fail($sformatf("end-of-event record with slot %0d and overflow %0d", slot, overflow));
        problem = model.end_of_event(event_bit, index);
        if (problem != "") begin
          fail(problem);
          return;
        end
        events_ended++;
        event_end_cycle[index] = cycle;
        event_end_hits[index] = hits_taken;
        event_end_time[index] = $realtime;
        if (index < 8 || index % 64 == 0 || test_name != "tags")
          note($sformatf("event %0d ended, %0d roads and %0d hits out so far", index, roads_accepted, hits_taken));
        return;
      end

      if (busy_slots == 0)
        fail($sformatf("completion of road %05h with no road in flight", road_id));
      if (slot_free_cycle[slot] >= 0 && last_road_cycle < slot_free_cycle[slot])
        fail($sformatf("second completion of slot %0d without a new road", slot));
      if (slot_hit_cycle[slot] == cycle)
        fail($sformatf("completion of slot %0d in the same beat as one of its hits", slot));
      if (latency_armed && slot != 0)
        fail($sformatf("a road sent into an idle unit took slot %0d, not the lowest free slot 0", slot));
      problem = model.completion(event_bit, road_id, overflow, slot_hits[slot], index);
      if (problem != "")
        fail($sformatf("slot %0d: %s", slot, problem));
      if (index >= 0 && model.older_roads_open(index))
        overtaken = 1;
      slot_hits[slot].delete();
      slot_free_cycle[slot] = cycle;
      if (busy_slots > 0)
        busy_slots--;
      completions_taken++;
      if (overflow)
        overflow_completions++;
      check_record_order(slot, road_id);
      keep_record(road_id, slot, 0, slot_last_beat[slot]);
      slot_last_beat[slot] = -1;
      slot_lanes[slot] = '0;
    endfunction

    // Keep the latest records for the order check
    function void keep_record(logic [19:0] road_id, int slot, bit end_of_event, longint last_beat);
      record_t record;
      record.road_id = road_id;
      record.slot = 5'(slot);
      record.end_of_event = end_of_event;
      record.last_beat = last_beat;
      record.taken = cycle;
      record_history.push_back(record);
      if (record_history.size() > RECORD_HISTORY)
        void'(record_history.pop_front());
    endfunction

    // Check the record of a road with hits on every lane. It completes a fixed time after the beat of its last
    // hit, so a road whose last hit came later, or in the same beat with a higher slot, must not leave first.
    // A road with an empty list is not checked itself, because its token's arrival is not seen at the ports.
    function void check_record_order(int slot, logic [19:0] road_id);
      longint last_beat = slot_last_beat[slot];
      int between = 0;
      int overtakers = 0;
      record_t first;
      string at_least;

      if (slot_lanes[slot] != 8'hFF)
        return;
      full_records++;
      foreach (record_history[position]) begin
        record_t record = record_history[position];
        if (record.taken >= last_beat)
          between++;
        if (!record.end_of_event && record.last_beat >= 0
            && (record.last_beat > last_beat || record.last_beat == last_beat && int'(record.slot) > slot)) begin
          if (overtakers == 0)
            first = record;
          overtakers++;
        end
      end
      at_least = between >= RECORD_HISTORY ? "at least " : "";
      if (overtakers != 0)
        fail($sformatf("road %05h (slot %0d, last hit at %0d) overtaken by road %05h (slot %0d, last hit at %0d, record at %0d), %0s%0d later roads in all",
                       road_id, slot, last_beat, first.road_id, first.slot, first.last_beat, first.taken, at_least,
                       overtakers));

      // At most 31 other slots and the end-of-event records of the two events before the road's can be ahead
      if (between > RECORDS_AHEAD)
        fail($sformatf("road %05h (slot %0d) left %0d cycles after its last hit behind %0s%0d records, at most %0d allowed",
                       road_id, slot, cycle - last_beat, at_least, between, RECORDS_AHEAD));
      if (between > records_between_worst)
        records_between_worst = between;

      // With trk_ready high since that beat, one record leaves every cycle once the pipeline has passed
      if (ready_low_cycle < last_beat) begin
        int offset = int'(cycle - last_beat);
        if (offset > RECORD_OFFSET + RECORDS_AHEAD)
          fail($sformatf("road %05h (slot %0d) left %0d cycles after its last hit with trk_ready high, at most %0d allowed",
                         road_id, slot, offset, RECORD_OFFSET + RECORDS_AHEAD));
        if (record_offset_best < 0 || offset < record_offset_best)
          record_offset_best = offset;
        if (offset > record_offset_worst)
          record_offset_worst = offset;
      end
    endfunction

    // Check an untaken beat against the one before
    function bit beat_changed(logic [223:0] lanes, logic [27:0] done);
      for (int lane = 0; lane < LAYERS; lane++) begin
        if (lanes[28 * lane + 27] != held_lane[28 * lane + 27])
          return 1;
        if (lanes[28 * lane + 27] && lanes[28 * lane +: 28] != held_lane[28 * lane +: 28])
          return 1;
      end
      if (done[26] != held_done[26])
        return 1;
      return done[26] && done != held_done;
    endfunction

    function logic [11:0] layer_address(int layer, int register);
      return 12'(12'h400 + layer * 64 + register * 4);
    endfunction

    // Event plans
    function void plan_clear();
      foreach (plan_hits[layer]) begin
        plan_hits[layer].delete();
        plan_lists[layer].delete();
      end
      plan_hit_set.delete();
      plan_roads.delete();
      plan_road_ids.delete();
    endfunction

    function void plan_hit(int layer, int superstrip);
      int key = layer * SUPERSTRIPS + superstrip;
      plan_hits[layer].push_back(superstrip);
      if (!plan_hit_set.exists(key)) begin
        plan_hit_set[key] = 1;
        plan_lists[layer].push_back(superstrip);
      end
    endfunction

    function int fresh_superstrip(int layer);
      int superstrip;
      do
        superstrip = random_range(0, SUPERSTRIPS - 1);
      while (plan_hit_set.exists(layer * SUPERSTRIPS + superstrip));
      return superstrip;
    endfunction

    // Shuffle with the bench's own generator, so a run repeats whatever the simulator seeds
    function void shuffle(ref int values[$]);
      for (int position = values.size() - 1; position > 0; position--) begin
        int other = random_range(0, position);
        int value = values[position];
        values[position] = values[other];
        values[other] = value;
      end
    endfunction

    // Add random lists to a layer with their hits interleaved
    function void plan_lists_of(int layer, int lengths[$]);
      int order[$];
      foreach (lengths[list]) begin
        int superstrip = fresh_superstrip(layer);
        for (int hit = 0; hit < lengths[list]; hit++)
          order.push_back(superstrip);
      end
      shuffle(order);
      foreach (order[position])
        plan_hit(layer, order[position]);
    endfunction

    function void plan_random_lists(int layer, int lists, int shortest, int longest);
      int lengths[$];
      repeat (lists)
        lengths.push_back(random_range(shortest, longest));
      plan_lists_of(layer, lengths);
    endfunction

    // Lists of one hit, or two at the given rate
    function void plan_short_lists(int layer, int lists, int double_percent);
      int lengths[$];
      repeat (lists)
        lengths.push_back(chance(double_percent) ? 2 : 1);
      plan_lists_of(layer, lengths);
    endfunction

    function logic [19:0] fresh_road_id();
      logic [19:0] road_id;
      do
        road_id = 20'(next_random());
      while (road_id == CLOSING_ROAD || plan_road_ids.exists(int'(road_id)));
      return road_id;
    endfunction

    function void plan_road(logic [19:0] road_id, int superstrips[LAYERS]);
      logic [99:0] road;
      road[99:80] = road_id;
      for (int layer = 0; layer < LAYERS; layer++)
        road[10 * layer +: 10] = 10'(superstrips[layer]);
      plan_road_ids[int'(road_id)] = 1;
      plan_roads.push_back(road);
    endfunction

    // Add roads that pick hit superstrips, or empty ones at the given rate
    function void plan_random_roads(int count, int empty_percent);
      for (int road = 0; road < count; road++) begin
        int superstrips[LAYERS];
        for (int layer = 0; layer < LAYERS; layer++)
          if (plan_lists[layer].size() == 0 || chance(empty_percent))
            superstrips[layer] = fresh_superstrip(layer);
          else
            superstrips[layer] = plan_lists[layer][random_range(0, plan_lists[layer].size() - 1)];
        plan_road(fresh_road_id(), superstrips);
      end
    endfunction

    function void queue_eoe(int layer);
      link_word_t word;
      word.eoe = 1'b1;
      word.data = next_random();
      link_queue[layer].push_back(word);
    endfunction

    function void queue_closing();
      logic [99:0] closing;
      closing = 100'({next_random(), next_random(), next_random(), next_random()});
      closing[99:80] = CLOSING_ROAD;
      road_queue.push_back(closing);
    endfunction

    // Queue the plan's hits and roads, leaving out the end-of-event word of layers in hold_eoe
    function void plan_queue(bit [7:0] hold_eoe = 8'h00, bit roads = 1, bit closing = 1);
      for (int layer = 0; layer < LAYERS; layer++) begin
        foreach (plan_hits[layer][position]) begin
          link_word_t word;
          word.eoe = 1'b0;
          word.data = {10'(plan_hits[layer][position]), 22'(next_random())};
          link_queue[layer].push_back(word);
        end
        if (!hold_eoe[layer])
          queue_eoe(layer);
      end
      if (roads)
        foreach (plan_roads[position])
          road_queue.push_back(plan_roads[position]);
      if (closing)
        queue_closing();
    endfunction

    function void flush_queues();
      foreach (link_queue[layer])
        link_queue[layer].delete();
      road_queue.delete();
    endfunction

    function bit links_idle();
      foreach (link_queue[layer])
        if (link_queue[layer].size() != 0 || link_offering[layer])
          return 0;
      return 1;
    endfunction

    function bit drained();
      return links_idle() && road_queue.size() == 0 && !road_offering && busy_slots == 0
             && model.open_event_count() == 0 && !trk_valid && pending_slots() == 0;
    endfunction

    // Queue an event of random short lists and roads
    function void queue_random_event(int lists, int shortest, int longest, int roads, int empty_percent);
      plan_clear();
      for (int layer = 0; layer < LAYERS; layer++)
        plan_random_lists(layer, lists, shortest, longest);
      plan_random_roads(roads, empty_percent);
      plan_queue();
    endfunction

    // Queue the post-reset event whose first road reads the first hit of every layer
    function void queue_restart_events(int events);
      int first[LAYERS];
      plan_clear();
      for (int layer = 0; layer < LAYERS; layer++) begin
        first[layer] = fresh_superstrip(layer);
        plan_hit(layer, first[layer]);
        plan_random_lists(layer, 6, 1, 4);
      end
      plan_road(fresh_road_id(), first);
      plan_random_roads(8, 10);
      plan_queue();
      for (int index = 1; index < events; index++)
        queue_random_event(8, 1, 4, 12, 10);
    endfunction

    task run();
      start_unit();
      case (test_name)
        "workload":    run_workload();
        "latency": begin
          run_latency();
          run_record_order();
        end
        "core_reset":  run_core_reset();
        "apb_reset":   run_apb_reset();
        "short_reset": run_short_reset();
        "limits":      run_limits();
        "stalls":      run_stalls();
        "closing":     run_closing();
        "tags":        run_tags();
        "scrub":       run_scrub();
        "apb":         run_apb();
        "random":      run_random();
        "record_order": run_record_order();
        default:       fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask

    // Perform one APB access, starting at the next pclk edge unless now is set
    task apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                   output logic [31:0] read_data, output bit error, output bit abandoned,
                   input bit now = 0);
      int waits = 0;
      abandoned = 0;
      error = 0;
      read_data = '0;
      if (!now)
        @(posedge pclk);
      drive_apb(1'b1, 1'b0, write, address, data);
      @(posedge pclk);
      drive_apb(1'b1, 1'b1, write, address, data);
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          abandoned = 1;
          break;
        end
        if (apb_pready) begin
          read_data = apb_prdata;
          error = apb_pslverr;
          break;
        end
        waits++;
        if (waits > APB_WAIT_LIMIT) begin
          fail($sformatf("APB access to %03h hangs", address));
          abandoned = 1;
          break;
        end
      end
      drive_apb(1'b0, 1'b0, write, address, data);
      apb_wait_states = waits;
      last_activity = cycle;
    endtask

    task apb_write(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] ignored;
      bit error;
      bit abandoned;
      apb_access(1, address, data, ignored, error, abandoned);
      if (error || abandoned)
        fail($sformatf("APB write to %03h ended with pslverr %0d, abandoned %0d", address, error, abandoned));
    endtask

    task apb_read(input logic [11:0] address, output logic [31:0] data);
      bit error;
      bit abandoned;
      apb_access(0, address, 32'h0, data, error, abandoned);
      if (error || abandoned)
        fail($sformatf("APB read of %03h ended with pslverr %0d, abandoned %0d", address, error, abandoned));
    endtask

    // Start a write that runs on while the sequence goes on
    task start_side_write(input logic [11:0] address, input logic [31:0] data, input bit now = 0);
      side_done = 0;
      fork
        begin
          logic [31:0] unused;
          apb_access(1, address, data, unused, side_error, side_abandoned, now);
          side_done = 1;
        end
      join_none
    endtask

    task apb_expect(input logic [11:0] address, input logic [31:0] expected,
                   input string name, input logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] data;
      apb_read(address, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("%s at %03h reads %08h, expected %08h (mask %08h)", name, address, data, expected, mask));
    endtask

    // Waiting
    task wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task wait_drained(string what);
      note($sformatf("waiting for %s to drain", what));
      while (!drained())
        @(posedge clk);
      wait_cycles(4);
      if (trk_valid)
        fail("trk_valid high after every record was taken");
    endtask

    task wait_layers_closed(int index);
      bit closed;
      do begin
        @(posedge clk);
        closed = 1;
        foreach (model.fill_event[layer])
          if (model.fill_event[layer] <= index)
            closed = 0;
      end while (!closed);
    endtask

    task wait_link_idle(int layer);
      while (link_queue[layer].size() != 0 || link_offering[layer])
        @(posedge clk);
    endtask

    // Reset both sides and wait for the tables to be written
    task start_unit();
      drive_rst_n(1'b0);
      drive_presetn(1'b0);
      repeat (3) @(posedge pclk);
      drive_presetn_at_edge(1'b1);
      wait_cycles(24);
      #(period_ns * 0.37);
      drive_rst_n(1'b1);
      wait_ready("start");
    endtask

    task wait_ready(string what);
      longint start = cycle;
      while (hit_ready != 8'hFF) begin
        @(posedge clk);
        if (cycle - start > 2000) begin
          fail($sformatf("hit_ready %02h still not all high 2000 cycles after %s", hit_ready, what));
          break;
        end
      end
      note($sformatf("core ready %0d cycles after %s", cycle - start, what));
      last_activity = cycle;
    endtask

    // Set the active walkers of every layer and read them back
    task set_walkers(int count);
      for (int layer = 0; layer < LAYERS; layer++)
        apb_write(layer_address(layer, LAYER_CONTROL), 32'(count));
      for (int layer = 0; layer < LAYERS; layer++)
        apb_expect(layer_address(layer, LAYER_CONTROL), 32'(count), $sformatf("layer %0d CONTROL", layer));
      note($sformatf("walker count %0d set on every layer", count));
    endtask

    // Compare the spine counters with the bench's own counts
    task check_counters();
      apb_expect(REG_ROADS, 32'(roads_accepted), "ROADS");
      apb_expect(REG_COMPLETIONS, 32'(completions_taken), "COMPLETIONS");
      apb_expect(REG_HITS, 32'(hits_taken), "HITS");
      apb_expect(REG_EVENTS, 32'(events_ended), "EVENTS");
      apb_expect(REG_STALLS, 32'(stall_cycles), "STALLS");
      apb_expect(REG_OVERFLOWS, 32'(overflow_completions), "OVERFLOWS");
      note($sformatf("counters agree: %0d roads, %0d completions, %0d hits, %0d events, %0d stalls, %0d overflows",
                     roads_accepted, completions_taken, hits_taken, events_ended, stall_cycles, overflow_completions));
    endtask

    task run_workload();
      int events = 24;
      int first = 3;
      int last = events - 3;
      real rate;

      set_walkers(4);
      ready_mode = READY_ALWAYS;
      link_spacing = 2;
      for (int index = 0; index < events; index++) begin
        plan_clear();
        for (int layer = 0; layer < LAYERS; layer++)
          plan_short_lists(layer, random_range(18, 22), 30);
        plan_random_roads(48, 0);
        plan_queue();
      end
      note($sformatf("%0d events queued, 48 roads each, lists of 1 or 2 hits", events));
      wait_drained("workload");

      rate = real'(event_end_hits[last] - event_end_hits[first]) / real'(event_end_cycle[last] - event_end_cycle[first]);
      note($sformatf("steady window from the end of event %0d (cycle %0d) to the end of event %0d (cycle %0d): %0d hits",
                     first, event_end_cycle[first], last, event_end_cycle[last], event_end_hits[last] - event_end_hits[first]));
      $display("FIGURE hits_per_cycle %0.3f", rate);
      $display("FIGURE steady_start_ns %0.1f", event_end_time[first]);
      $display("FIGURE steady_end_ns %0.1f", event_end_time[last]);
      check_counters();
    endtask

    task run_latency();
      ready_mode = READY_ALWAYS;
      for (int index = 0; index < 4; index++) begin
        int lists[LAYERS][3];

        // Store short and long lists on every layer
        plan_clear();
        for (int layer = 0; layer < LAYERS; layer++) begin
          int lengths[3] = '{1, 3, 12};
          for (int list = 0; list < 3; list++) begin
            lists[layer][list] = fresh_superstrip(layer);
            for (int hit = 0; hit < lengths[list]; hit++)
              plan_hit(layer, lists[layer][list]);
          end
          plan_short_lists(layer, 4, 50);
        end
        plan_queue(8'h00, 0, 0);
        wait_layers_closed(index);
        wait_cycles(40);

        // Send each road alone with one layer or all layers filled
        for (int road = 0; road <= LAYERS; road++) begin
          int superstrips[LAYERS];
          logic [19:0] road_id = fresh_road_id();
          for (int layer = 0; layer < LAYERS; layer++)
            superstrips[layer] = (road == LAYERS || layer == road) ? lists[layer][(road + index) % 3] : fresh_superstrip(layer);
          plan_road(road_id, superstrips);
          road_queue.push_back(plan_roads[$]);
          latency_armed = 1;
          while (busy_slots != 0 || road_queue.size() != 0 || road_offering)
            @(posedge clk);
          latency_armed = 0;
          wait_cycles(12);
        end
        queue_closing();
        note($sformatf("event %0d: %0d roads measured, worst latency %0d cycles", index, latency_roads, latency_worst));
      end
      wait_drained("latency");
      if (latency_roads != 4 * (LAYERS + 1))
        fail($sformatf("%0d of %0d roads gave a latency", latency_roads, 4 * (LAYERS + 1)));
      if (latency_best != PIPELINE_LATENCY)
        fail($sformatf("the fastest road took %0d cycles, the pipeline takes %0d", latency_best, PIPELINE_LATENCY));
      note($sformatf("fastest road %0d cycles, slowest %0d", latency_best, latency_worst));
      $display("FIGURE road_latency_cycles %0d", latency_worst);
      check_counters();
    endtask

    // Clear and print the record timing of a phase
    function void clear_record_figures();
      full_records = 0;
      record_offset_best = -1;
      record_offset_worst = -1;
      records_between_worst = 0;
    endfunction

    function void note_record_figures(string what);
      note($sformatf("%s: %0d roads with hits on every lane, records %0d to %0d cycles after their last hit, at most %0d records in between",
                     what, full_records, record_offset_best, record_offset_worst, records_between_worst));
    endfunction

    // Send roads at one a cycle into a fitter that takes every beat, so that completions bunch up
    task run_record_order();
      int hot[LAYERS];

      ready_mode = READY_ALWAYS;
      link_gap_percent = 0;
      road_gap_percent = 0;

      // Store lists of 1 or 2 hits in two table words of every layer, and read them with 16 roads an event
      clear_record_figures();
      for (int index = 0; index < 8; index++) begin
        plan_clear();
        for (int layer = 0; layer < LAYERS; layer++) begin
          int first = random_range(0, SUPERSTRIPS / 4 - 1);
          int second = (first + random_range(1, SUPERSTRIPS / 4 - 1)) % (SUPERSTRIPS / 4);
          for (int list = 0; list < 8; list++)
            repeat (chance(50) ? 2 : 1)
              plan_hit(layer, 4 * (list < 4 ? first : second) + list % 4);
          shuffle(plan_hits[layer]);
        end
        plan_random_roads(16, 0);
        plan_queue();
      end
      note("8 events queued, 16 roads each on lists of 1 or 2 hits in two table words a layer");
      wait_drained("roads on two table words");
      note_record_figures("two table words");

      // Store 200 lists of one hit and one of three on every layer, and read them with 3,000 roads of one event
      clear_record_figures();
      plan_clear();
      for (int layer = 0; layer < LAYERS; layer++) begin
        for (int list = 0; list < 200; list++)
          plan_hit(layer, fresh_superstrip(layer));
        hot[layer] = fresh_superstrip(layer);
        repeat (3)
          plan_hit(layer, hot[layer]);
        shuffle(plan_hits[layer]);
      end
      for (int road = 1; road <= 3000; road++) begin
        int superstrips[LAYERS];
        for (int layer = 0; layer < LAYERS; layer++)
          superstrips[layer] = road % 200 == 0 ? hot[layer] : plan_lists[layer][random_range(0, 199)];
        plan_road(fresh_road_id(), superstrips);
      end
      plan_queue();
      note("1 event queued, 3000 roads on lists of one hit, every 200th on the lists of three");
      wait_drained("3000 roads");
      note_record_figures("3000 roads");
      check_counters();
    endtask

    task run_core_reset();
      logic [31:0] ignored;
      bit error;
      bit abandoned;

      for (int layer = 0; layer < LAYERS; layer++)
        apb_write(layer_address(layer, LAYER_CONTROL), 32'd2);
      ready_mode = READY_RANDOM;
      ready_percent = 70;

      // Fill events, the last with a long list that keeps a road in flight
      for (int index = 0; index < 2; index++)
        queue_random_event(10, 1, 4, 16, 10);
      plan_clear();
      for (int layer = 0; layer < LAYERS; layer++)
        plan_random_lists(layer, 10, 1, 4);
      plan_random_lists(0, 1, 150, 150);
      plan_random_roads(16, 10);
      plan_queue();

      // Queue an event that layers 4 to 7 leave open
      plan_clear();
      for (int layer = 0; layer < LAYERS; layer++)
        plan_random_lists(layer, layer < 4 ? 3 : 60, 1, 1);
      plan_random_roads(8, 0);
      plan_queue(8'hF0);

      // Keep layers 0 to 3 offering hits of event 4
      plan_clear();
      for (int layer = 0; layer < 4; layer++)
        plan_random_lists(layer, 20, 1, 1);
      plan_queue(8'hFF, 0, 0);

      // Wait until layers 0 to 3 have sent the end of event 3 while the long road is out
      while (!(model.fill_event[0] > 3 && model.fill_event[1] > 3 && model.fill_event[2] > 3 && model.fill_event[3] > 3
               && model.event_hits(3, 7) >= 10 && busy_slots > 0))
        @(posedge clk);
      note($sformatf("core reset with %0d roads in flight, layer 7 at hit %0d of event 3", busy_slots, model.event_hits(3, 7)));
      #(period_ns * 0.41);
      drive_rst_n(1'b0);
      flush_queues();
      queue_restart_events(4);

      // Access the APB side while the core is in reset
      wait_cycles(12);
      apb_access(1, layer_address(5, LAYER_CONTROL), 32'd3, ignored, error, abandoned);
      if (!error || abandoned)
        fail($sformatf("APB write during the core reset ended with pslverr %0d, abandoned %0d", error, abandoned));
      apb_access(0, REG_ID, 32'd0, ignored, error, abandoned);
      if (!error || abandoned)
        fail($sformatf("APB read during the core reset ended with pslverr %0d, abandoned %0d", error, abandoned));
      wait_cycles(300);

      // Release the reset and write in the first pclk cycle after it
      #(period_ns * 0.23);
      drive_rst_n(1'b1);
      @(posedge pclk);
      apb_access(1, layer_address(6, LAYER_CONTROL), 32'd3, ignored, error, abandoned, 1);
      if (!error || abandoned)
        fail($sformatf("APB write in the first pclk cycle after the core reset ended with pslverr %0d, abandoned %0d",
                       error, abandoned));

      // Write again in the last pclk cycle that starts within 60 cycles of the rise, still inside the stretch
      while ($realtime + 10.0 <= reset_release_time + 60.0 * period_ns)
        @(posedge pclk);
      note($sformatf("APB write %0.1f cycles after rst_n rose", ($realtime - reset_release_time) / period_ns));
      apb_access(1, layer_address(7, LAYER_CONTROL), 32'd3, ignored, error, abandoned, 1);
      if (!error || abandoned)
        fail($sformatf("APB write inside the reset stretch ended with pslverr %0d, abandoned %0d", error, abandoned));
      wait_ready("core reset");

      // Check the walker counts survived and the failed writes left nothing
      for (int layer = 0; layer < LAYERS; layer++)
        apb_expect(layer_address(layer, LAYER_CONTROL), 32'd2, $sformatf("layer %0d CONTROL after the core reset", layer));
      wait_drained("restart");
      check_counters();
    endtask

    task run_apb_reset();
      logic [31:0] data;
      bit error;
      bit abandoned;
      int answer_edge;
      int answers_before;

      set_walkers(2);
      ready_mode = READY_RANDOM;
      ready_percent = 80;
      link_gap_percent = 10;
      for (int index = 0; index < 6; index++)
        queue_random_event(10, 1, 4, 16, 10);
      while (events_ended < 1 || busy_slots == 0)
        @(posedge clk);

      // Start a write and abandon it with presetn
      start_side_write(layer_address(3, LAYER_CONTROL), 32'd5);
      repeat (3) @(posedge pclk);
      #3.3;
      note($sformatf("presetn falls with %0d roads in flight", busy_slots));
      drive_presetn(1'b0);
      drive_apb(1'b0, 1'b0, 1'b1, layer_address(3, LAYER_CONTROL), 32'd5);
      wait (side_done);
      if (!side_abandoned)
        fail("the write in flight at presetn was not abandoned");
      repeat (6) @(posedge pclk);

      // Raise presetn and offer a read in that same pclk cycle
      @(posedge pclk);
      drive_presetn_at_edge(1'b1);
      apb_access(0, layer_address(0, LAYER_CONTROL), 32'd0, data, error, abandoned, 1);
      if (error || abandoned || data !== 32'd4)
        fail($sformatf("read right after presetn: data %08h, pslverr %0d, abandoned %0d", data, error, abandoned));
      for (int layer = 0; layer < LAYERS; layer++)
        apb_expect(layer_address(layer, LAYER_CONTROL), 32'd4, $sformatf("layer %0d CONTROL after presetn", layer));

      // Time a write to layer 3 to find the pclk edge before its answer, with traffic running again
      for (int index = 0; index < 4; index++)
        queue_random_event(10, 1, 4, 16, 10);
      apb_write(layer_address(3, LAYER_CONTROL), 32'd2);
      answer_edge = apb_wait_states;
      if (answer_edge < 2)
        fail($sformatf("a write took only %0d wait states", answer_edge));
      answers_before = stray_answers;

      // Repeat the write with presetn low across that edge alone. The core side leaves its reset while the bus
      // side still holds the request, and must ignore it until it falls.
      @(posedge pclk);
      start_side_write(layer_address(3, LAYER_CONTROL), 32'd6, 1);
      #(10.0 * answer_edge - 4.0);
      note($sformatf("presetn pulse of 4.5 ns across wait state %0d of a write to layer 3, %0d roads in flight",
                     answer_edge, busy_slots));
      drive_presetn(1'b0);
      #4.5;
      drive_presetn(1'b1);
      wait (side_done);
      if (!side_abandoned)
        fail("the write across the presetn pulse was not abandoned");

      // Read the register in the first pclk cycle after the pulse
      @(posedge pclk);
      apb_access(0, layer_address(3, LAYER_CONTROL), 32'd0, data, error, abandoned, 1);
      if (error || abandoned || data !== 32'd4)
        fail($sformatf("read after the presetn pulse: data %08h, pslverr %0d, abandoned %0d", data, error, abandoned));
      if (stray_answers == answers_before)
        fail("apb_pready did not rise outside an access after the pulse, so the pulse missed the acknowledge");
      for (int layer = 0; layer < LAYERS; layer++)
        apb_expect(layer_address(layer, LAYER_CONTROL), 32'd4, $sformatf("layer %0d CONTROL after the presetn pulse", layer));
      wait_drained("traffic across presetn");
      check_counters();
    endtask

    task run_short_reset();
      ready_mode = READY_RANDOM;
      ready_percent = 85;
      for (int index = 0; index < 4; index++)
        queue_random_event(10, 1, 4, 16, 10);
      while (events_ended < 1 || busy_slots == 0)
        @(posedge clk);

      // Start a write and pulse rst_n between two pclk edges during it
      start_side_write(layer_address(1, LAYER_CONTROL), 32'd2);
      @(posedge pclk);
      @(posedge pclk);
      #2.0;
      note($sformatf("rst_n pulse of 3 cycles with %0d roads in flight", busy_slots));
      drive_rst_n(1'b0);
      flush_queues();
      #(3.0 * period_ns);
      drive_rst_n(1'b1);
      queue_restart_events(3);
      wait (side_done);
      if (!side_error || side_abandoned)
        fail($sformatf("APB write across the short reset ended with pslverr %0d, abandoned %0d", side_error, side_abandoned));
      wait_ready("short reset");

      // Check that a later access works and the failed write left nothing
      apb_expect(REG_ID, ID_VALUE, "ID after the short reset");
      apb_expect(layer_address(1, LAYER_CONTROL), 32'd4, "layer 1 CONTROL after the failed write");
      wait_drained("restart");
      check_counters();
    endtask

    task run_limits();
      int long_list;
      int overflow_list;
      int boundary_list;
      int superstrips[LAYERS];

      ready_mode = READY_ALWAYS;

      // Event 0: layer 2 takes 515 hits, of which the last 3 are dropped
      plan_clear();
      long_list = 37;
      overflow_list = 600;
      for (int hit = 0; hit < 200; hit++)
        plan_hit(2, long_list);
      plan_random_lists(2, 50, 1, 9);
      for (int hit = plan_hits[2].size(); hit < 512; hit++)
        plan_hit(2, overflow_list);
      shuffle(plan_hits[2]);
      plan_hit(2, long_list);
      plan_hit(2, overflow_list);
      plan_hit(2, long_list);
      for (int layer = 0; layer < LAYERS; layer++)
        if (layer != 2 && layer != 5 && layer != 6)
          plan_random_lists(layer, 10, 1, 3);
      superstrips = '{default: 0};
      for (int layer = 0; layer < LAYERS; layer++)
        superstrips[layer] = plan_lists[layer].size() != 0 ? plan_lists[layer][0] : fresh_superstrip(layer);
      superstrips[2] = long_list;
      plan_road(fresh_road_id(), superstrips);
      superstrips[2] = overflow_list;
      plan_road(fresh_road_id(), superstrips);
      for (int layer = 0; layer < LAYERS; layer++)
        superstrips[layer] = fresh_superstrip(layer);
      plan_road(fresh_road_id(), superstrips);
      plan_random_roads(6, 30);
      plan_queue(8'b0000_0100);
      note("event 0 queued: 515 hits on layer 2, a list of 200, layers 5 and 6 empty");

      // Check the layer status while the overflowed event is still open
      wait_link_idle(2);
      wait_cycles(40);
      apb_expect(layer_address(2, LAYER_HIT_COUNT), 32'd512, "layer 2 HIT_COUNT", 32'h3FF);
      apb_expect(layer_address(2, LAYER_STATUS), 32'h11, "layer 2 STATUS", 32'h11);
      queue_eoe(2);

      // Event 1: a list of exactly 512 hits on layer 6 and one of 130 on layer 3
      plan_clear();
      boundary_list = 1023;
      for (int hit = 0; hit < 512; hit++)
        plan_hit(6, boundary_list);
      for (int hit = 0; hit < 130; hit++)
        plan_hit(3, 5);
      plan_random_lists(3, 20, 1, 3);
      shuffle(plan_hits[3]);
      for (int layer = 0; layer < LAYERS; layer++)
        superstrips[layer] = fresh_superstrip(layer);
      superstrips[6] = boundary_list;
      superstrips[3] = 5;
      plan_road(fresh_road_id(), superstrips);
      plan_random_roads(4, 50);
      plan_queue();
      note("event 1 queued: a list of 512 on layer 6, a list of 130 on layer 3");
      wait_layers_closed(1);
      for (int layer = 0; layer < LAYERS; layer++)
        apb_expect(layer_address(layer, LAYER_OVERFLOW_EVENTS), layer == 2 ? 32'd1 : 32'd0,
                   $sformatf("layer %0d OVERFLOW_EVENTS", layer), 32'hFFFF);

      wait_drained("events 0 and 1");

      // Event 2: more roads than slots while the fitter holds trk_ready low
      trk_hold = 1;
      queue_random_event(12, 1, 2, 40, 10);
      while (busy_slots < SLOTS)
        @(posedge clk);
      last_activity = cycle;
      wait_cycles(200);
      if (busy_slots != SLOTS || road_queue.size() == 0 && !road_offering)
        fail($sformatf("%0d slots busy with roads waiting", busy_slots));
      apb_expect(REG_STATUS, 32'(SLOTS) << 8, "STATUS busy slots", 32'h3F00);
      note($sformatf("all %0d slots busy and road_ready low, releasing trk_ready", SLOTS));
      ready_mode = READY_RANDOM;
      ready_percent = 50;
      trk_hold = 0;
      wait_drained("limits");
      check_counters();
    endtask

    task run_stalls();
      // Hold the fitter while events without roads close
      trk_hold = 1;
      for (int index = 0; index < 10; index++)
        queue_random_event(10, 1, 1, 0, 0);
      wait_cycles(400);
      for (int layer = 0; layer < LAYERS; layer++)
        if (link_offering[layer] && hit_ready[layer])
          fail($sformatf("layer %0d still takes hits while the fitter holds back every release", layer));
      if (links_idle())
        fail("10 events without roads closed while the fitter held the end-of-event records");
      note($sformatf("fitter held for 400 cycles, layers stopped at event %0d", model.fill_event[0]));
      trk_hold = 0;
      wait_drained("events without roads");

      // Run traffic under long and random stalls
      ready_mode = READY_BURSTS;
      ready_percent = 50;
      link_gap_percent = 5;
      road_gap_percent = 20;
      for (int index = 0; index < 8; index++)
        queue_random_event(10, 1, 6, 20, 15);
      wait_drained("stalls");
      hold_single_walkers();
      check_counters();
    endtask

    // Hold one long list a layer at one walker. A walker returns a hit every two cycles, so n back-to-back beats
    // after the release need about n/2 hits stored, and the spine's lane buffer holds only 16 of them.
    task hold_single_walkers();
      int superstrips[LAYERS];

      // Store one list of 120 hits on every layer
      ready_mode = READY_ALWAYS;
      link_gap_percent = 0;
      road_gap_percent = 0;
      set_walkers(1);
      plan_clear();
      for (int layer = 0; layer < LAYERS; layer++) begin
        plan_random_lists(layer, 1, 120, 120);
        superstrips[layer] = plan_lists[layer][0];
      end
      plan_road(fresh_road_id(), superstrips);
      plan_queue(8'h00, 0, 0);
      wait_layers_closed(model.road_event);
      wait_cycles(10);

      // Send the road into a held fitter
      trk_hold = 1;
      road_queue.push_back(plan_roads[0]);
      queue_closing();
      while (busy_slots == 0)
        @(posedge clk);
      last_activity = cycle;
      wait_cycles(300);

      // Release and measure the runs of hits on each lane
      foreach (burst_longest[lane]) begin
        burst_length[lane] = 0;
        burst_longest[lane] = 0;
      end
      burst_armed = 1;
      trk_hold = 0;
      wait_drained("lists held at one walker");
      burst_armed = 0;
      foreach (burst_longest[lane])
        if (burst_longest[lane] < BURST_BEATS)
          fail($sformatf("lane %0d gave %0d hits back to back after the hold, expected at least %0d",
                         lane, burst_longest[lane], BURST_BEATS));
      note($sformatf("after the hold, lane 0 gave %0d hits back to back at one walker", burst_longest[0]));
    endtask

    task run_closing();
      int superstrips[LAYERS];
      int long_list = 100;
      logic [19:0] short_ids[4] = '{20'h00200, 20'h00201, 20'h00202, 20'hFFFFE};

      ready_mode = READY_RANDOM;
      ready_percent = 90;

      // Events with and without roads, with and without hits
      queue_random_event(6, 1, 3, 6, 10);
      queue_random_event(6, 1, 3, 0, 0);
      plan_clear();
      plan_random_roads(4, 100);
      plan_queue();
      plan_clear();
      plan_queue();
      note("events 0 to 3 queued: roads and hits, hits alone, roads alone, neither");

      // Event 4 holds a long list on layer 3, event 5 reuses its road IDs with short lists
      plan_clear();
      for (int hit = 0; hit < 150; hit++)
        plan_hit(3, long_list);
      for (int layer = 0; layer < LAYERS; layer++)
        plan_short_lists(layer, 4, 50);
      for (int layer = 0; layer < LAYERS; layer++)
        superstrips[layer] = plan_lists[layer][$];
      superstrips[3] = long_list;
      plan_road(20'h00100, superstrips);
      foreach (short_ids[position]) begin
        for (int layer = 0; layer < LAYERS; layer++)
          superstrips[layer] = plan_lists[layer][$];
        plan_road(short_ids[position], superstrips);
      end
      plan_queue();
      plan_clear();
      for (int layer = 0; layer < LAYERS; layer++)
        plan_short_lists(layer, 3, 50);
      for (int layer = 0; layer < LAYERS; layer++)
        superstrips[layer] = plan_lists[layer][0];
      plan_road(20'h00100, superstrips);
      foreach (short_ids[position])
        plan_road(short_ids[position], superstrips);
      plan_queue();
      queue_random_event(6, 1, 3, 6, 10);
      note("events 4 to 6 queued: a list of 150 in event 4, road IDs reused in event 5");
      wait_drained("closing");
      if (!overtaken)
        fail("no completion of a later event came before the last completion of an earlier one");
      else
        note("completions of event 5 overtook the long road of event 4");

      // Hold a road of event 7 while event 8 has none, so event 9 cannot be written
      trk_hold = 1;
      queue_random_event(6, 1, 3, 4, 0);
      queue_random_event(6, 1, 3, 0, 0);
      queue_random_event(6, 1, 3, 3, 0);
      while (model.road_event < 9)
        @(posedge clk);
      wait_cycles(300);
      note($sformatf("road input held for event 9 with %0d roads of event 7 in flight", busy_slots));
      trk_hold = 0;
      wait_drained("events 7 to 9");
      check_counters();
    endtask

    task run_tags();
      int written[2][LAYERS];
      int reads[$] = '{2, 3, 128, 129, 254, 255, 508, 509};
      int next_read = 0;
      int events = 510;

      ready_mode = READY_ALWAYS;

      // Event 0: back-to-back hits on one table word, then the superstrips written once
      plan_clear();
      for (int layer = 0; layer < LAYERS; layer++) begin
        int word_base = 4 * (17 + 29 * layer);
        int pattern[$] = '{0, 0, 0, 1, 2, 3, 0, 1, 1, 3, 2, 0};
        foreach (pattern[position])
          plan_hit(layer, word_base + pattern[position]);
        plan_hit(layer, word_base + 3);
        plan_hit(layer, 4 * (3 + 29 * layer));
        plan_hit(layer, word_base + 3);
      end
      for (int layer = 0; layer < LAYERS; layer++) begin
        int superstrips[LAYERS];
        for (int other = 0; other < LAYERS; other++)
          superstrips[other] = 4 * (17 + 29 * other) + layer % 4;
        plan_road(fresh_road_id(), superstrips);
      end
      for (int layer = 0; layer < LAYERS; layer++) begin
        written[0][layer] = (1020 - 97 * layer) & 1023;
        plan_hit(layer, written[0][layer]);
        plan_hit(layer, written[0][layer]);
      end
      plan_road(fresh_road_id(), written[0]);
      plan_queue();

      // Event 1 writes the table of buffer 1 once
      plan_clear();
      for (int layer = 0; layer < LAYERS; layer++) begin
        written[1][layer] = (3 + 131 * layer) & 1023;
        plan_hit(layer, written[1][layer]);
      end
      plan_road(fresh_road_id(), written[1]);
      plan_queue();

      // Events 2 to 509 have no hits on those superstrips and read them now and then
      for (int index = 2; index < events; index++) begin
        plan_clear();
        if (index % 16 == 0)
          for (int layer = 0; layer < LAYERS; layer++) begin
            int superstrip;
            do
              superstrip = random_range(0, SUPERSTRIPS - 1);
            while (superstrip == written[0][layer] || superstrip == written[1][layer]);
            plan_hit(layer, superstrip);
          end
        if (next_read < reads.size() && reads[next_read] == index) begin
          plan_road(fresh_road_id(), written[index % 2]);
          next_read++;
        end
        plan_queue();
      end
      note($sformatf("%0d events queued, the written superstrips are read at uses 1, 64, 127 and 254", events));
      wait_drained("tags");
      check_counters();
    endtask

    task run_scrub();
      int events = 10;
      ready_mode = READY_RANDOM;
      ready_percent = 90;
      for (int index = 0; index < events; index++) begin
        plan_clear();

        // Hit every table word in even events, so that the word in flight at a release takes a hit
        for (int layer = 0; layer < LAYERS; layer++) begin
          if (index % 2 == 0) begin
            int order[$];
            for (int word = 0; word < SUPERSTRIPS / 4; word++)
              order.push_back(4 * word + random_range(0, 3));
            shuffle(order);
            foreach (order[position])
              plan_hit(layer, order[position]);
          end else begin
            plan_random_lists(layer, random_range(2, 8), 1, 1);
          end
        end

        // Read every hit back
        for (int road = 0; road < plan_lists[0].size(); road++) begin
          int superstrips[LAYERS];
          for (int layer = 0; layer < LAYERS; layer++)
            superstrips[layer] = plan_lists[layer][road % plan_lists[layer].size()];
          plan_road(fresh_road_id(), superstrips);
        end
        plan_random_roads(random_range(0, 40), 20);
        plan_queue();
      end
      note($sformatf("%0d events queued, every table word hit in even events, every hit read back", events));
      wait_drained("scrub");
      check_counters();
      release_sweep(12);
      check_counters();
    endtask

    // Release each table at six successive offsets from its close, while the scrubber works on it and every
    // layer writes the next event into the other table. A released table must no longer read as closed.
    task release_sweep(int trials);
      int first = model.road_event;

      ready_mode = READY_ALWAYS;
      plan_clear();
      for (int layer = 0; layer < LAYERS; layer++)
        plan_random_lists(layer, 3, 1, 2);
      plan_queue(8'hFF, 0, 0);

      for (int trial = 0; trial < trials; trial++) begin
        int index = first + trial;
        longint closed_cycle = 0;
        logic [31:0] expected;

        // Close the event on every layer at once and start the next one
        for (int layer = 0; layer < LAYERS; layer++)
          wait_link_idle(layer);
        wait_cycles(20);
        for (int layer = 0; layer < LAYERS; layer++)
          queue_eoe(layer);
        plan_clear();
        for (int layer = 0; layer < LAYERS; layer++)
          plan_random_lists(layer, 3, 1, 2);
        plan_queue(8'hFF, 0, 0);
        wait_layers_closed(index);
        foreach (link_eoe_cycle[layer])
          if (link_eoe_cycle[layer] > closed_cycle)
            closed_cycle = link_eoe_cycle[layer];

        // Send the closing word, and so the release, at this trial's offset
        while (cycle < closed_cycle + 80 + trial / 2)
          @(posedge clk);
        queue_closing();
        while (!event_end_cycle.exists(index))
          @(posedge clk);
        wait_cycles(20);

        // Check that only the next event's table is in use and neither table is closed
        expected = 32'h1 | 32'((index + 1) % 2) << 1;
        for (int layer = 0; layer < LAYERS; layer++)
          apb_expect(layer_address(layer, LAYER_STATUS), expected,
                     $sformatf("layer %0d STATUS after the release of event %0d", layer, index), 32'h0F1F);
        note($sformatf("event %0d ended %0d cycles after its close, buffer %0d free on every layer",
                       index, event_end_cycle[index] - closed_cycle, index % 2));
      end

      // Close the last event and drain
      for (int layer = 0; layer < LAYERS; layer++)
        queue_eoe(layer);
      queue_closing();
      wait_drained("release sweep");
    endtask

    // Measure the lane 0 span of four lists of 24 at a walker count
    task measure_walkers(int count, output longint span);
      int superstrips[LAYERS];
      int busy_limit = count < 1 ? 1 : count > 4 ? 4 : count;
      logic [31:0] status;

      apb_write(layer_address(0, LAYER_CONTROL), 32'(count));
      apb_expect(layer_address(0, LAYER_CONTROL), 32'(count), "layer 0 CONTROL read back");
      plan_clear();
      plan_random_lists(0, 4, 24, 24);
      plan_queue(8'h00, 0, 0);
      wait_layers_closed(model.road_event);
      wait_cycles(10);
      lane0_first = -1;
      lane0_last = -1;
      lane0_hits = 0;
      for (int list = 0; list < 4; list++) begin
        for (int layer = 0; layer < LAYERS; layer++)
          superstrips[layer] = layer == 0 ? plan_lists[0][list] : fresh_superstrip(layer);
        plan_road(fresh_road_id(), superstrips);
      end
      foreach (plan_roads[position])
        road_queue.push_back(plan_roads[position]);
      queue_closing();

      // Count the busy walkers in mid-walk. Four lists can keep at most four busy.
      while (lane0_first < 0)
        @(posedge clk);
      apb_read(layer_address(0, LAYER_STATUS), status);
      if (status[11:8] < 1 || status[11:8] > busy_limit)
        fail($sformatf("walker count %0d: layer 0 STATUS shows %0d walkers busy, expected 1 to %0d",
                       count, status[11:8], busy_limit));

      wait_drained($sformatf("walker count %0d", count));
      apb_expect(layer_address(0, LAYER_STATUS), 32'h0, "layer 0 walkers busy after the walk", 32'h0F00);
      span = lane0_last - lane0_first + 1;
      if (lane0_hits != 96)
        fail($sformatf("lane 0 gave %0d hits, expected 96", lane0_hits));
      note($sformatf("walker count %0d: %0d walkers busy in mid-walk, 96 hits on lane 0 in %0d cycles",
                     count, status[11:8], span));
    endtask

    task run_apb();
      logic [31:0] data;
      bit error;
      bit abandoned;
      logic [11:0] unmapped[$] = '{12'h024, 12'h03C, 12'h100, 12'h3FC, 12'h600, 12'h7F0, 12'hFFC};
      longint span[int];
      int walker_counts[5] = '{1, 2, 4, 0, 7};

      // Spine registers after reset
      for (int offset = 0; offset < 4; offset++)
        apb_expect(12'(REG_ID + offset), ID_VALUE, "ID");
      apb_expect(REG_STATUS, 32'h0000_0001, "STATUS after reset", 32'h0000_3F07);
      for (logic [11:0] address = REG_ROADS; address <= REG_CONTROL; address += 4)
        apb_expect(address, 32'd0, "counter after reset");
      apb_write(REG_ID, 32'hFFFF_FFFF);
      apb_write(REG_STATUS, 32'hFFFF_FFFF);
      apb_write(REG_HITS, 32'h1234_5678);
      apb_expect(REG_ID, ID_VALUE, "ID after a write");
      apb_expect(REG_STATUS, 32'h0000_0001, "STATUS after a write", 32'h0000_3F07);
      apb_expect(REG_HITS, 32'd0, "HITS after a write");

      // Unmapped addresses read zero without error
      foreach (unmapped[position]) begin
        apb_write(unmapped[position], 32'hA5A5_5A5A);
        apb_access(0, unmapped[position], 32'd0, data, error, abandoned);
        if (data !== 32'd0 || error || abandoned)
          fail($sformatf("unmapped %03h reads %08h, pslverr %0d", unmapped[position], data, error));
      end
      note("spine registers and unmapped addresses checked");

      // Partition windows at reset, then every address written
      for (int layer = 0; layer < LAYERS; layer++) begin
        apb_expect(layer_address(layer, LAYER_CONTROL), 32'd4, $sformatf("layer %0d CONTROL reset", layer));
        apb_expect(layer_address(layer, LAYER_STATUS), 32'h1, $sformatf("layer %0d STATUS reset", layer), 32'hFFFF_0F11);
        apb_expect(layer_address(layer, LAYER_HIT_COUNT), 32'd0, $sformatf("layer %0d HIT_COUNT reset", layer));
        apb_expect(layer_address(layer, LAYER_OVERFLOW_EVENTS), 32'd0, $sformatf("layer %0d OVERFLOW_EVENTS reset", layer));
        for (int register = 1; register < LAYER_REGISTERS; register++)
          apb_write(layer_address(layer, register), 32'hFFFF_FFFF);
        apb_write(layer_address(layer, LAYER_CONTROL), 32'(1 + layer % 3));
        apb_expect(layer_address(layer, LAYER_CONTROL), 32'(1 + layer % 3), $sformatf("layer %0d CONTROL", layer));
        apb_expect(layer_address(layer, LAYER_STATUS), 32'h1, $sformatf("layer %0d STATUS after a write", layer), 32'hFFFF_0F11);
        apb_expect(layer_address(layer, LAYER_HIT_COUNT), 32'd0, $sformatf("layer %0d HIT_COUNT after a write", layer));
        apb_expect(layer_address(layer, LAYER_OVERFLOW_EVENTS), 32'd0, $sformatf("layer %0d OVERFLOW_EVENTS after a write", layer));
        for (int register = 4; register < LAYER_REGISTERS; register++)
          apb_expect(layer_address(layer, register), 32'd0, $sformatf("layer %0d spare %0d", layer, register));
        note($sformatf("layer %0d window checked", layer));
      end

      // Walker counts on layer 0
      ready_mode = READY_ALWAYS;
      foreach (walker_counts[position]) begin
        longint measured;
        measure_walkers(walker_counts[position], measured);
        span[walker_counts[position]] = measured;
      end
      if (span[1] < 180 || span[0] < 180)
        fail($sformatf("one walker gave 96 hits in %0d cycles and count 0 in %0d, faster than one hop in two cycles", span[1], span[0]));
      if (span[2] * 4 > span[1] * 3)
        fail($sformatf("two walkers took %0d cycles against %0d for one", span[2], span[1]));
      if (span[4] > span[2] + 8 || span[7] > span[4] + 8)
        fail($sformatf("four walkers took %0d cycles and the maximum %0d, against %0d for two", span[4], span[7], span[2]));
      apb_expect(layer_address(0, LAYER_CONTROL), 32'd7, "layer 0 CONTROL above the maximum");

      // Hold layer 4 in mid-event and check its hit count and the road input
      ready_mode = READY_RANDOM;
      ready_percent = 60;
      for (int index = 0; index < 3; index++)
        queue_random_event(8, 1, 4, 12, 10);
      plan_clear();
      for (int layer = 0; layer < LAYERS; layer++)
        plan_random_lists(layer, 5, 1, 3);
      plan_random_roads(6, 10);
      plan_queue(8'b0001_0000, 0, 0);
      wait_link_idle(4);
      wait_drained_except_open();
      apb_expect(layer_address(4, LAYER_HIT_COUNT), 32'(plan_hits[4].size()), "layer 4 HIT_COUNT in mid-event", 32'h3FF);
      apb_expect(REG_STATUS, {18'd0, 6'd0, 5'd0, 1'(model.road_event), 1'b0, 1'b1}, "STATUS with layer 4 open", 32'h3F07);
      queue_eoe(4);
      wait_layers_closed(model.road_event);
      wait_cycles(10);
      apb_expect(REG_STATUS, {18'd0, 6'd0, 5'd0, 1'(model.road_event), 1'b1, 1'b1}, "STATUS with the road input open", 32'h3F07);
      foreach (plan_roads[position])
        road_queue.push_back(plan_roads[position]);
      queue_closing();
      wait_drained("register traffic");
      check_counters();

      // Clear the counters
      apb_write(REG_CONTROL, 32'd1);
      for (logic [11:0] address = REG_ROADS; address <= REG_CONTROL; address += 4)
        apb_expect(address, 32'd0, "counter after clear");
      roads_accepted = 0;
      completions_taken = 0;
      hits_taken = 0;
      events_ended = 0;
      stall_cycles = 0;
      overflow_completions = 0;
      queue_random_event(6, 1, 3, 8, 10);
      wait_drained("traffic after clear");
      check_counters();
    endtask

    // Wait until all closed events have ended while one event stays open
    task wait_drained_except_open();
      while (!(road_queue.size() == 0 && !road_offering && busy_slots == 0 && model.open_event_count() <= 1
               && !trk_valid && pending_slots() == 0 && model.roads_open() == 0))
        @(posedge clk);
      wait_cycles(10);
    endtask

    task run_random();
      int events = 24;
      set_walkers(WALKERS_BUILT);
      ready_mode = READY_RANDOM;
      ready_percent = 75;
      link_gap_percent = 15;
      road_gap_percent = 25;
      for (int index = 0; index < events; index++) begin
        plan_clear();
        for (int layer = 0; layer < LAYERS; layer++)
          if (!chance(10))
            plan_random_lists(layer, random_range(1, 16), 1, chance(10) ? 40 : 6);
        plan_random_roads(random_range(0, 40), random_range(0, 40));
        plan_queue();
      end
      note($sformatf("%0d random events queued with seed %0d", events, seed));
      wait_drained("random traffic");
      check_counters();
    endtask

    // Final checks
    task finish_run();
      if (!drained())
        fail("traffic left over at the end of the run");
      if (model.open_road_count() != 0)
        fail($sformatf("%0d roads never completed", model.open_road_count()));
      $display("FIGURE cycles %0d", cycle);
      if (errors != 0)
        stop_run($sformatf("%0d errors", errors));
      else if (!stopping) begin
        $display("BENCH PASS");
        $finish;
      end
    endtask

  endclass

  hru_bench bench = new();

  // Drivers and monitors on clk
  always @(posedge clk) begin
    bit any_lane;
    int latency;

    cycle++;

    // Check the gated outputs while the pin is low
    if (!rst_n) begin
      if (hit_ready != 0 || road_ready || trk_valid)
        fail($sformatf("handshake outputs high with rst_n low (hit_ready %02h, road_ready %0d, trk_valid %0d)",
                       hit_ready, road_ready, trk_valid));
      if (!core_in_reset)
        bench.clear_core_state();
      core_in_reset = 1;
      hit_valid <= '0;
      road_valid <= 1'b0;
      trk_ready <= 1'b0;
    end else begin
      if (core_in_reset) begin
        core_in_reset = 0;
        reset_release_cycle = cycle;
        reset_release_time = $realtime;
        reset_seen = 1;
        early_ready = 0;
      end

      // Check the reset stretch and the table initialization time
      if (reset_seen && !early_ready && (hit_ready != 0 || road_ready || trk_valid)
          && cycle - reset_release_cycle < STRETCH_CYCLES + INIT_CYCLES) begin
        fail($sformatf("hit_ready %02h, road_ready %0d, trk_valid %0d only %0d cycles after rst_n rose",
                       hit_ready, road_ready, trk_valid, cycle - reset_release_cycle));
        early_ready = 1;
      end

      // Take the road first, so that its check sees only closes from earlier edges
      if (road_offering && road_ready) begin
        bench.take_road(road_current);
        road_offering = 0;
        last_activity = cycle;
      end

      // Take link words
      for (int layer = 0; layer < LAYERS; layer++)
        if (link_offering[layer] && hit_ready[layer]) begin
          bench.take_link(layer, link_current[layer]);
          link_offering[layer] = 0;
          last_activity = cycle;
        end

      // Track the longest run of back-to-back hits on each lane
      if (burst_armed)
        for (int lane = 0; lane < LAYERS; lane++) begin
          if (trk_valid && trk_ready && trk_lane[28 * lane + 27])
            burst_length[lane]++;
          else
            burst_length[lane] = 0;
          if (burst_length[lane] > burst_longest[lane])
            burst_longest[lane] = burst_length[lane];
        end

      // Check the output beat
      if (!trk_ready)
        ready_low_cycle = cycle;
      if (trk_valid) begin
        if (!beat_held)
          beat_start = cycle;
        any_lane = 0;
        for (int lane = 0; lane < LAYERS; lane++)
          any_lane |= trk_lane[28 * lane + 27];
        if (!any_lane && !trk_done[26])
          fail("trk_valid high with no valid lane and no record");
        if (beat_held && bench.beat_changed(trk_lane, trk_done))
          fail("a beat changed before it was taken");
        if (latency_waiting && any_lane) begin
          latency = int'(cycle - 1 - latency_accept_cycle);
          latency_waiting = 0;
          latency_roads++;
          if (latency > latency_worst)
            latency_worst = latency;
          if (latency_best < 0 || latency < latency_best)
            latency_best = latency;
        end
        if (trk_ready) begin
          bench.take_beat(trk_lane, trk_done);
          beat_held = 0;
          last_activity = cycle;
        end else begin
          beat_held = 1;
          held_lane = trk_lane;
          held_done = trk_done;
          stall_cycles++;
        end
      end else if (beat_held) begin
        fail("trk_valid fell before its beat was taken");
        beat_held = 0;
      end

      // Offer link words
      for (int layer = 0; layer < LAYERS; layer++) begin
        if (!link_offering[layer] && link_queue[layer].size() != 0 && cycle - link_last_accept[layer] >= link_spacing - 1
            && !chance(link_gap_percent)) begin
          link_current[layer] = link_queue[layer].pop_front();
          link_offering[layer] = 1;
        end
        hit_valid[layer] <= link_offering[layer];
        hit_eoe[layer] <= link_current[layer].eoe;
        hit_data[32 * layer +: 32] <= link_current[layer].data;
      end

      // Offer a road
      if (!road_offering && road_queue.size() != 0 && !chance(road_gap_percent)) begin
        road_current = road_queue.pop_front();
        road_offering = 1;
      end
      road_valid <= road_offering;
      road_data <= road_current;

      // Drive the fitter ready
      case (ready_mode)
        READY_RANDOM:
          trk_ready <= !trk_hold && chance(ready_percent);
        READY_BURSTS: begin
          if (stall_left > 0) begin
            stall_left--;
            trk_ready <= 1'b0;
          end else if (chance(2)) begin
            stall_left = random_range(20, 250);
            trk_ready <= 1'b0;
          end else begin
            trk_ready <= !trk_hold && chance(ready_percent);
          end
        end
        default:
          trk_ready <= !trk_hold;
      endcase
    end
  end

  // APB side checks
  always @(posedge pclk) begin
    if (!presetn && apb_pready)
      fail("apb_pready high with presetn low");
    if (apb_pready && !(apb_psel && apb_penable))
      stray_answers++;
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    foreach (test_name[index])
      random_state = random_state * 33 + 32'(test_name[index]);
    if (random_state == 0)
      random_state = 1;
    model = new();
    bench.clear_core_state();
    foreach (link_last_accept[layer])
      link_last_accept[layer] = -10;
    $display("test=%s seed=%0d period_ns=%0.3f pclk offset %0d ps", test_name, seed, period_ns, pclk_offset_ps);
    bench.run();
  end

endmodule
