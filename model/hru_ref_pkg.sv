// Hit organizer reference model

package hru_ref_pkg;

  localparam int LAYERS = 8;
  localparam int SLOTS = 32;
  localparam int STORED_HITS = 512;
  localparam int SUPERSTRIPS = 1024;
  localparam logic [19:0] CLOSING_ROAD = 20'hFFFFF;

  typedef logic [21:0] hit_t;
  typedef hit_t hit_list_t[$];

  // Output hit with its lane in [24:22]
  typedef logic [24:0] lane_hit_t;
  typedef lane_hit_t lane_hit_list_t[$];

  // Event as the unit stores it
  class hru_event;
    int stored[LAYERS];
    bit overflow[LAYERS];
    hit_list_t lists[int];
    logic [99:0] open_roads[int];

    function new();
      foreach (stored[layer]) begin
        stored[layer] = 0;
        overflow[layer] = 0;
      end
    endfunction

    function bit any_overflow();
      foreach (overflow[layer])
        if (overflow[layer])
          return 1;
      return 0;
    endfunction

    function hit_list_t list_of(int layer, int superstrip);
      hit_list_t empty;
      int key = layer * SUPERSTRIPS + superstrip;
      if (lists.exists(key))
        return lists[key];
      return empty;
    endfunction
  endclass

  // Transaction-level model of the unit
  class hru_ref;
    hru_event events[int];
    int fill_event[LAYERS];
    int road_event;

    function new();
      reset();
    endfunction

    // Forget everything, as a core reset does
    function void reset();
      events.delete();
      foreach (fill_event[layer])
        fill_event[layer] = 0;
      road_event = 0;
    endfunction

    function hru_event get_event(int index);
      if (!events.exists(index))
        events[index] = new();
      return events[index];
    endfunction

    // Take one accepted word of a hit link
    function void link_word(int layer, bit eoe, logic [31:0] data);
      int index = fill_event[layer];
      hru_event current = get_event(index);
      int key;

      if (eoe) begin
        fill_event[layer] = index + 1;
        return;
      end

      if (current.stored[layer] >= STORED_HITS) begin
        current.overflow[layer] = 1;
        return;
      end

      key = layer * SUPERSTRIPS + int'(data[31:22]);
      current.lists[key].push_front(data[21:0]);
      current.stored[layer]++;
    endfunction

    // Check that every layer has closed the roads' event
    function bit roads_open();
      foreach (fill_event[layer])
        if (fill_event[layer] <= road_event)
          return 0;
      return 1;
    endfunction

    // Take one accepted road word
    function string road_word(logic [99:0] data);
      hru_event current;
      logic [19:0] road_id = data[99:80];

      if (!roads_open())
        return $sformatf("road %05h of event %0d taken before every layer closed that event", road_id, road_event);

      current = get_event(road_event);
      if (road_id == CLOSING_ROAD) begin
        road_event++;
        return "";
      end

      if (current.open_roads.exists(int'(road_id)))
        return $sformatf("road %05h sent twice in event %0d", road_id, road_event);
      current.open_roads[int'(road_id)] = data;
      return "";
    endfunction

    // Find the oldest event of a parity that still holds a road
    function int find_road_event(bit event_bit, logic [19:0] road_id);
      foreach (events[index])
        if (index[0] == event_bit && events[index].open_roads.exists(int'(road_id)))
          return index;
      return -1;
    endfunction

    // Compare a completion with the stored lists of its road
    function string completion(bit event_bit, logic [19:0] road_id, bit overflow, lane_hit_list_t taken,
                               output int index);
      hru_event current;
      logic [99:0] road;
      bit expected_overflow;

      index = find_road_event(event_bit, road_id);
      if (index < 0)
        return $sformatf("completion of road %05h with event bit %0d names no open road", road_id, event_bit);
      current = events[index];
      road = current.open_roads[int'(road_id)];
      current.open_roads.delete(int'(road_id));

      // Split the taken hits by lane and compare in order
      for (int layer = 0; layer < LAYERS; layer++) begin
        hit_list_t expected = current.list_of(layer, int'(road[10 * layer +: 10]));
        hit_list_t seen;
        foreach (taken[position])
          if (int'(taken[position][24:22]) == layer)
            seen.push_back(taken[position][21:0]);
        if (seen.size() != expected.size())
          return $sformatf("road %05h of event %0d, layer %0d, superstrip %0d: %0d hits out, %0d stored",
                           road_id, index, layer, road[10 * layer +: 10], seen.size(), expected.size());
        foreach (expected[position])
          if (seen[position] !== expected[position])
            return $sformatf("road %05h of event %0d, layer %0d: hit %0d is %06h, stored %06h",
                             road_id, index, layer, position, seen[position], expected[position]);
      end

      expected_overflow = current.any_overflow();
      if (overflow !== expected_overflow)
        return $sformatf("road %05h of event %0d: overflow %0d, expected %0d", road_id, index, overflow, expected_overflow);
      return "";
    endfunction

    // Check an end-of-event record, which comes in event order, and retire its event
    function string end_of_event(bit event_bit, output int index);
      index = -1;
      if (events.first(index) == 0 || index >= road_event)
        return $sformatf("end-of-event record with event bit %0d and no event whose closing road was taken", event_bit);
      if (index[0] != event_bit)
        return $sformatf("end-of-event record with event bit %0d while event %0d is the oldest", event_bit, index);
      if (events[index].open_roads.size() != 0)
        return $sformatf("end-of-event record of event %0d with %0d roads still open", index, events[index].open_roads.size());
      events.delete(index);
      return "";
    endfunction

    // Check whether an older event still waits for completions
    function bit older_roads_open(int index);
      foreach (events[older])
        if (older < index && events[older].open_roads.size() != 0)
          return 1;
      return 0;
    endfunction

    function int open_road_count();
      int count = 0;
      foreach (events[index])
        count += events[index].open_roads.size();
      return count;
    endfunction

    function int open_event_count();
      return events.size();
    endfunction

    function int event_hits(int index, int layer);
      if (!events.exists(index))
        return 0;
      return events[index].stored[layer];
    endfunction
  endclass

endpackage
