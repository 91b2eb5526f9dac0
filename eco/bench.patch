diff --git a/model/hru_ref_pkg.sv b/model/hru_ref_pkg.sv
index 202ef48..98c8eed 100644
--- a/model/hru_ref_pkg.sv
+++ b/model/hru_ref_pkg.sv
@@ -7,6 +7,7 @@ package hru_ref_pkg;
   localparam int STORED_HITS = 512;
   localparam int SUPERSTRIPS = 1024;
   localparam logic [19:0] CLOSING_ROAD = 20'hFFFFF;
+  localparam int CAP_BITS = 9;
 
   typedef logic [21:0] hit_t;
   typedef hit_t hit_list_t[$];
@@ -15,12 +16,25 @@ package hru_ref_pkg;
   typedef logic [24:0] lane_hit_t;
   typedef lane_hit_t lane_hit_list_t[$];
 
+  // Hit caps of all layers, layer l at [9l+8:9l]
+  typedef logic [LAYERS-1:0][CAP_BITS-1:0] cap_set_t;
+
+  // Cap write that a road in flight may see
+  typedef struct packed {
+    logic [2:0]          layer;
+    logic [CAP_BITS-1:0] cap;
+    longint              cycle;
+  } cap_change_t;
+  typedef cap_change_t cap_change_list_t[$];
+
   // Event as the unit stores it
   class hru_event;
     int stored[LAYERS];
     bit overflow[LAYERS];
     hit_list_t lists[int];
     logic [99:0] open_roads[int];
+    cap_set_t road_caps[int];
+    cap_change_list_t road_changes[int];
 
     function new();
       foreach (stored[layer]) begin
@@ -51,7 +65,25 @@ package hru_ref_pkg;
     int fill_event[LAYERS];
     int road_event;
 
+    // Hit caps, which a core reset keeps
+    cap_set_t caps;
+    bit cap_pending[LAYERS];
+    logic [CAP_BITS-1:0] pending_cap[LAYERS];
+    longint pending_cycle[LAYERS];
+    bit config_resetting;
+    longint config_reset_cycle;
+    int lists_cut;
+    int either_old;
+    int either_new;
+
     function new();
+      caps = '0;
+      foreach (cap_pending[layer])
+        cap_pending[layer] = 0;
+      config_resetting = 0;
+      lists_cut = 0;
+      either_old = 0;
+      either_new = 0;
       reset();
     endfunction
 
@@ -115,9 +147,85 @@ package hru_ref_pkg;
       if (current.open_roads.exists(int'(road_id)))
         return $sformatf("road %05h sent twice in event %0d", road_id, road_event);
       current.open_roads[int'(road_id)] = data;
+      current.road_caps[int'(road_id)] = caps;
+      current.road_changes[int'(road_id)] = {};
+      for (int layer = 0; layer < LAYERS; layer++) begin
+        if (cap_pending[layer])
+          current.road_changes[int'(road_id)].push_back({3'(layer), pending_cap[layer], pending_cycle[layer]});
+        if (config_resetting)
+          current.road_changes[int'(road_id)].push_back({3'(layer), 9'd0, config_reset_cycle});
+      end
       return "";
     endfunction
 
+    // Offer a cap change to every road in flight
+    function void offer_change(int layer, logic [CAP_BITS-1:0] cap, longint cycle);
+      foreach (events[index])
+        foreach (events[index].open_roads[road_id])
+          events[index].road_changes[road_id].push_back({3'(layer), cap, cycle});
+    endfunction
+
+    // Take back a change whose write ended without effect
+    function void withdraw_change(int layer, longint cycle);
+      foreach (events[index])
+        foreach (events[index].open_roads[road_id]) begin
+          cap_change_list_t kept;
+          foreach (events[index].road_changes[road_id][position]) begin
+            cap_change_t change = events[index].road_changes[road_id][position];
+            if (!(int'(change.layer) == layer && change.cycle == cycle))
+              kept.push_back(change);
+          end
+          events[index].road_changes[road_id] = kept;
+        end
+    endfunction
+
+    // Start a HIT_CAP write. Roads in flight may see either cap until their walk is known to have started.
+    function void cap_write_start(int layer, logic [CAP_BITS-1:0] cap, longint cycle);
+      cap_pending[layer] = 1;
+      pending_cap[layer] = cap;
+      pending_cycle[layer] = cycle;
+      offer_change(layer, cap, cycle);
+    endfunction
+
+    // End a HIT_CAP write, which has effect only without pslverr
+    function void cap_write_end(int layer, bit taken);
+      if (!cap_pending[layer])
+        return;
+      cap_pending[layer] = 0;
+      if (taken)
+        caps[layer] = pending_cap[layer];
+      else
+        withdraw_change(layer, pending_cycle[layer]);
+    endfunction
+
+    // Follow presetn, which returns every cap to 0
+    function void config_reset_start(longint cycle);
+      config_resetting = 1;
+      config_reset_cycle = cycle;
+      for (int layer = 0; layer < LAYERS; layer++)
+        offer_change(layer, '0, cycle);
+    endfunction
+
+    function void config_reset_end();
+      config_resetting = 0;
+      caps = '0;
+    endfunction
+
+    function logic [CAP_BITS-1:0] cap_of(int layer);
+      return caps[layer];
+    endfunction
+
+    // Cut a stored list, newest first, at a cap
+    function hit_list_t capped(hit_list_t stored, logic [CAP_BITS-1:0] cap, output bit cut);
+      hit_list_t kept;
+      cut = cap != 0 && stored.size() > int'(cap);
+      if (!cut)
+        return stored;
+      for (int position = 0; position < int'(cap); position++)
+        kept.push_back(stored[position]);
+      return kept;
+    endfunction
+
     // Find the oldest event of a parity that still holds a road
     function int find_road_event(bit event_bit, logic [19:0] road_id);
       foreach (events[index])
@@ -126,11 +234,15 @@ package hru_ref_pkg;
       return -1;
     endfunction
 
-    // Compare a completion with the stored lists of its road
+    // Compare a completion with the stored lists of its road. A cap written while the road was in flight counts
+    // as a choice unless the lane had taken a hit of the slot by the cycle in which the write started, since the
+    // walker had then taken the list before the write.
     function string completion(bit event_bit, logic [19:0] road_id, bit overflow, lane_hit_list_t taken,
-                               output int index);
+                               longint first_hit[LAYERS], output int index);
       hru_event current;
       logic [99:0] road;
+      cap_set_t accepted_caps;
+      cap_change_list_t changes;
       bit expected_overflow;
 
       index = find_road_event(event_bit, road_id);
@@ -138,30 +250,85 @@ package hru_ref_pkg;
         return $sformatf("completion of road %05h with event bit %0d names no open road", road_id, event_bit);
       current = events[index];
       road = current.open_roads[int'(road_id)];
+      accepted_caps = current.road_caps[int'(road_id)];
+      changes = current.road_changes[int'(road_id)];
       current.open_roads.delete(int'(road_id));
+      current.road_caps.delete(int'(road_id));
+      current.road_changes.delete(int'(road_id));
+      expected_overflow = current.any_overflow();
 
       // Split the taken hits by lane and compare in order
       for (int layer = 0; layer < LAYERS; layer++) begin
-        hit_list_t expected = current.list_of(layer, int'(road[10 * layer +: 10]));
+        hit_list_t stored = current.list_of(layer, int'(road[10 * layer +: 10]));
         hit_list_t seen;
+        logic [CAP_BITS-1:0] choices[$];
+        bit matched = 0;
+        bit matched_cut = 0;
+        int matched_choice = -1;
+        string tried = "";
+
         foreach (taken[position])
           if (int'(taken[position][24:22]) == layer)
             seen.push_back(taken[position][21:0]);
-        if (seen.size() != expected.size())
-          return $sformatf("road %05h of event %0d, layer %0d, superstrip %0d: %0d hits out, %0d stored",
-                           road_id, index, layer, road[10 * layer +: 10], seen.size(), expected.size());
-        foreach (expected[position])
-          if (seen[position] !== expected[position])
-            return $sformatf("road %05h of event %0d, layer %0d: hit %0d is %06h, stored %06h",
-                             road_id, index, layer, position, seen[position], expected[position]);
+
+        // Collect the caps that the walk may have used
+        choices.push_back(accepted_caps[layer]);
+        foreach (changes[position])
+          if (int'(changes[position].layer) == layer && (first_hit[layer] < 0 || first_hit[layer] > changes[position].cycle))
+            choices.push_back(changes[position].cap);
+
+        foreach (choices[choice]) begin
+          bit cut;
+          hit_list_t expected = capped(stored, choices[choice], cut);
+          bit same = seen.size() == expected.size();
+          foreach (expected[position])
+            if (same && seen[position] !== expected[position])
+              same = 0;
+          tried = {tried, $sformatf(" %0d", choices[choice])};
+          if (same && !matched) begin
+            matched = 1;
+            matched_cut = cut;
+            matched_choice = choice;
+          end
+        end
+
+        if (!matched) begin
+          bit cut;
+          hit_list_t expected = capped(stored, accepted_caps[layer], cut);
+          string mismatch = "";
+          if (seen.size() == expected.size())
+            foreach (expected[position])
+              if (mismatch == "" && seen[position] !== expected[position])
+                mismatch = $sformatf(", hit %0d is %06h where the cap at acceptance gives %06h", position,
+                                     seen[position], expected[position]);
+          return $sformatf("road %05h of event %0d, layer %0d, superstrip %0d: %0d hits out of %0d stored, caps allowed:%s%s",
+                           road_id, index, layer, road[10 * layer +: 10], seen.size(), stored.size(), tried, mismatch);
+        end
+
+        // Count the cuts, and which cap a walk took where it had a choice
+        if (matched_cut) begin
+          expected_overflow = 1;
+          lists_cut++;
+        end
+        foreach (choices[choice])
+          if (capped_size(stored.size(), choices[choice]) != capped_size(stored.size(), choices[0])) begin
+            if (matched_choice == 0)
+              either_old++;
+            else
+              either_new++;
+            break;
+          end
       end
 
-      expected_overflow = current.any_overflow();
       if (overflow !== expected_overflow)
         return $sformatf("road %05h of event %0d: overflow %0d, expected %0d", road_id, index, overflow, expected_overflow);
       return "";
     endfunction
 
+    function int capped_size(int stored, logic [CAP_BITS-1:0] cap);
+      return cap != 0 && stored > int'(cap) ? int'(cap) : stored;
+    endfunction
+
     // Check an end-of-event record, which comes in event order, and retire its event
     function string end_of_event(bit event_bit, output int index);
       index = -1;
diff --git a/tb/hru_tb.sv b/tb/hru_tb.sv
index e0bd5d2..2d3150f 100644
--- a/tb/hru_tb.sv
+++ b/tb/hru_tb.sv
@@ -15,6 +15,7 @@ module hru_tb;
   localparam int PIPELINE_LATENCY = 9;
   localparam int WALKERS_BUILT = 6;
   localparam int BURST_BEATS = 40;
+  localparam int CONFIG_SETTLE_CYCLES = 16;
   localparam int RECORD_OFFSET = 4;
   localparam int RECORDS_AHEAD = 33;
   localparam int RECORD_HISTORY = 64;
@@ -36,6 +37,7 @@ module hru_tb;
   localparam int LAYER_STATUS = 1;
   localparam int LAYER_HIT_COUNT = 2;
   localparam int LAYER_OVERFLOW_EVENTS = 3;
+  localparam int LAYER_HIT_CAP = 4;
   localparam int LAYER_REGISTERS = 16;
 
   // Fitter ready modes
@@ -151,6 +153,8 @@ module hru_tb;
 
   // Output scoreboard
   lane_hit_list_t slot_hits[SLOTS];
+  longint slot_first_hit[SLOTS][LAYERS];
+  longint lane_hits[LAYERS];
   longint slot_hit_cycle[SLOTS];
   longint slot_free_cycle[SLOTS];
   longint last_road_cycle = -1;
@@ -193,6 +197,8 @@ module hru_tb;
   realtime reset_release_time = 0;
   bit reset_seen = 0;
   bit early_ready = 0;
+  bit config_in_reset = 0;
+  int config_high_cycles = 0;
 
   // Latency measurement
   bit latency_armed = 0;
@@ -377,6 +383,8 @@ module hru_tb;
         slot_hits[slot].delete();
         slot_hit_cycle[slot] = -1;
         slot_free_cycle[slot] = -1;
+        foreach (slot_first_hit[slot][lane])
+          slot_first_hit[slot][lane] = -1;
       end
       last_road_cycle = -1;
       busy_slots = 0;
@@ -445,6 +453,9 @@ module hru_tb;
           fail($sformatf("lane %0d hit %06h for slot %0d, which holds no road", lane, word[21:0], slot));
         slot_hits[slot].push_back({3'(lane), word[21:0]});
         slot_hit_cycle[slot] = cycle;
+        if (slot_first_hit[slot][lane] < 0)
+          slot_first_hit[slot][lane] = cycle;
+        lane_hits[lane]++;
         if (lane == 0) begin
           if (lane0_first < 0)
             lane0_first = cycle;
@@ -495,12 +506,14 @@ module hru_tb;
         fail($sformatf("completion of slot %0d in the same beat as one of its hits", slot));
       if (latency_armed && slot != 0)
         fail($sformatf("a road sent into an idle unit took slot %0d, not the lowest free slot 0", slot));
-      problem = model.completion(event_bit, road_id, overflow, slot_hits[slot], index);
+      problem = model.completion(event_bit, road_id, overflow, slot_hits[slot], slot_first_hit[slot], index);
       if (problem != "")
         fail($sformatf("slot %0d: %s", slot, problem));
       if (index >= 0 && model.older_roads_open(index))
         overtaken = 1;
       slot_hits[slot].delete();
+      foreach (slot_first_hit[slot][lane])
+        slot_first_hit[slot][lane] = -1;
       slot_free_cycle[slot] = cycle;
       if (busy_slots > 0)
         busy_slots--;
@@ -776,13 +789,21 @@ module hru_tb;
         "core_reset":  run_core_reset();
         "apb_reset":   run_apb_reset();
         "short_reset": run_short_reset();
-        "limits":      run_limits();
+        "limits": begin
+          run_limits();
+          run_cap_lists();
+        end
         "stalls":      run_stalls();
         "closing":     run_closing();
         "tags":        run_tags();
         "scrub":       run_scrub();
         "apb":         run_apb();
-        "random":      run_random();
+        "random": begin
+          run_random();
+          run_cap_write();
+        end
+        "cap_lists":   run_cap_lists();
+        "cap_write":   run_cap_write();
         "record_order": run_record_order();
         default:       fail($sformatf("unknown test %s", test_name));
       endcase
@@ -794,12 +815,18 @@ module hru_tb;
                    output logic [31:0] read_data, output bit error, output bit abandoned,
                    input bit now = 0);
       int waits = 0;
+      bit cap_write = write && address[11:9] == 3'b010 && address[5:2] == 4'(LAYER_HIT_CAP);
+      int cap_layer = int'(address[8:6]);
       abandoned = 0;
       error = 0;
       read_data = '0;
       if (!now)
         @(posedge pclk);
       drive_apb(1'b1, 1'b0, write, address, data);
+
+      // Tell the model of a cap write as it starts, so that roads in flight may take either cap
+      if (cap_write)
+        model.cap_write_start(cap_layer, data[8:0], cycle);
       @(posedge pclk);
       drive_apb(1'b1, 1'b1, write, address, data);
       forever begin
@@ -821,6 +848,8 @@ module hru_tb;
         end
       end
       drive_apb(1'b0, 1'b0, write, address, data);
+      if (cap_write)
+        model.cap_write_end(cap_layer, !error && !abandoned);
       apb_wait_states = waits;
       last_activity = cycle;
     endtask
@@ -926,6 +955,28 @@ module hru_tb;
       note($sformatf("walker count %0d set on every layer", count));
     endtask
 
+    // Compare every layer's HIT_CAP with the expected caps
+    task expect_caps(cap_set_t expected, string when);
+      for (int layer = 0; layer < LAYERS; layer++)
+        apb_expect(layer_address(layer, LAYER_HIT_CAP), 32'(expected[layer]), $sformatf("layer %0d HIT_CAP %s", layer, when));
+    endtask
+
+    // Write every cap again without a read, so that a write is the last access of each layer before presetn.
+    // A layer that repeated its last access after the reset would then bring its cap back.
+    task rewrite_caps();
+      for (int layer = 0; layer < LAYERS; layer++)
+        apb_write(layer_address(layer, LAYER_HIT_CAP), 32'(model.cap_of(layer)));
+    endtask
+
+    // Write the caps of every layer and read them back
+    task set_caps(cap_set_t caps);
+      for (int layer = 0; layer < LAYERS; layer++)
+        apb_write(layer_address(layer, LAYER_HIT_CAP), 32'(caps[layer]));
+      expect_caps(caps, "read back");
+      note($sformatf("caps set: %0d %0d %0d %0d %0d %0d %0d %0d", caps[0], caps[1], caps[2], caps[3], caps[4], caps[5],
+                     caps[6], caps[7]));
+    endtask
+
     // Compare the spine counters with the bench's own counts
     task check_counters();
       apb_expect(REG_ROADS, 32'(roads_accepted), "ROADS");
@@ -944,6 +995,7 @@ module hru_tb;
       int last = events - 3;
       real rate;
 
+      expect_caps('0, "at reset");
       set_walkers(4);
       ready_mode = READY_ALWAYS;
       link_spacing = 2;
@@ -1084,6 +1136,7 @@ module hru_tb;
 
       for (int layer = 0; layer < LAYERS; layer++)
         apb_write(layer_address(layer, LAYER_CONTROL), 32'd2);
+      set_caps({9'd4, 9'd3, 9'd2, 9'd1, 9'd4, 9'd3, 9'd2, 9'd200});
       ready_mode = READY_RANDOM;
       ready_percent = 70;
 
@@ -1128,6 +1181,9 @@ module hru_tb;
       apb_access(0, REG_ID, 32'd0, ignored, error, abandoned);
       if (!error || abandoned)
         fail($sformatf("APB read during the core reset ended with pslverr %0d, abandoned %0d", error, abandoned));
+      apb_access(1, layer_address(4, LAYER_HIT_CAP), 32'd77, ignored, error, abandoned);
+      if (!error || abandoned)
+        fail($sformatf("HIT_CAP write during the core reset ended with pslverr %0d, abandoned %0d", error, abandoned));
       wait_cycles(300);
 
       // Release the reset and write in the first pclk cycle after it
@@ -1151,7 +1207,9 @@ module hru_tb;
       // Check the walker counts survived and the failed writes left nothing
       for (int layer = 0; layer < LAYERS; layer++)
         apb_expect(layer_address(layer, LAYER_CONTROL), 32'd2, $sformatf("layer %0d CONTROL after the core reset", layer));
+      expect_caps({9'd4, 9'd3, 9'd2, 9'd1, 9'd4, 9'd3, 9'd2, 9'd200}, "after the core reset");
       wait_drained("restart");
+      note($sformatf("caps kept across the core reset, %0d lists cut", model.lists_cut));
       check_counters();
     endtask
 
@@ -1163,6 +1221,8 @@ module hru_tb;
       int answers_before;
 
       set_walkers(2);
+      set_caps({9'd8, 9'd7, 9'd6, 9'd5, 9'd4, 9'd3, 9'd2, 9'd1});
+      rewrite_caps();
       ready_mode = READY_RANDOM;
       ready_percent = 80;
       link_gap_percent = 10;
@@ -1191,6 +1251,10 @@ module hru_tb;
         fail($sformatf("read right after presetn: data %08h, pslverr %0d, abandoned %0d", data, error, abandoned));
       for (int layer = 0; layer < LAYERS; layer++)
         apb_expect(layer_address(layer, LAYER_CONTROL), 32'd4, $sformatf("layer %0d CONTROL after presetn", layer));
+      expect_caps('0, "after presetn");
+      note($sformatf("caps returned to 0 after presetn, %0d lists cut", model.lists_cut));
+      set_caps({9'd1, 9'd2, 9'd3, 9'd4, 9'd5, 9'd6, 9'd7, 9'd8});
+      rewrite_caps();
 
       // Time a write to layer 3 to find the pclk edge before its answer, with traffic running again
       for (int index = 0; index < 4; index++)
@@ -1224,6 +1288,7 @@ module hru_tb;
         fail("apb_pready did not rise outside an access after the pulse, so the pulse missed the acknowledge");
       for (int layer = 0; layer < LAYERS; layer++)
         apb_expect(layer_address(layer, LAYER_CONTROL), 32'd4, $sformatf("layer %0d CONTROL after the presetn pulse", layer));
+      expect_caps('0, "after the presetn pulse");
       wait_drained("traffic across presetn");
       check_counters();
     endtask
@@ -1718,6 +1783,7 @@ module hru_tb;
         apb_expect(layer_address(layer, LAYER_STATUS), 32'h1, $sformatf("layer %0d STATUS reset", layer), 32'hFFFF_0F11);
         apb_expect(layer_address(layer, LAYER_HIT_COUNT), 32'd0, $sformatf("layer %0d HIT_COUNT reset", layer));
         apb_expect(layer_address(layer, LAYER_OVERFLOW_EVENTS), 32'd0, $sformatf("layer %0d OVERFLOW_EVENTS reset", layer));
+        apb_expect(layer_address(layer, LAYER_HIT_CAP), 32'd0, $sformatf("layer %0d HIT_CAP reset", layer));
         for (int register = 1; register < LAYER_REGISTERS; register++)
           apb_write(layer_address(layer, register), 32'hFFFF_FFFF);
         apb_write(layer_address(layer, LAYER_CONTROL), 32'(1 + layer % 3));
@@ -1725,10 +1791,12 @@ module hru_tb;
         apb_expect(layer_address(layer, LAYER_STATUS), 32'h1, $sformatf("layer %0d STATUS after a write", layer), 32'hFFFF_0F11);
         apb_expect(layer_address(layer, LAYER_HIT_COUNT), 32'd0, $sformatf("layer %0d HIT_COUNT after a write", layer));
         apb_expect(layer_address(layer, LAYER_OVERFLOW_EVENTS), 32'd0, $sformatf("layer %0d OVERFLOW_EVENTS after a write", layer));
-        for (int register = 4; register < LAYER_REGISTERS; register++)
+        apb_expect(layer_address(layer, LAYER_HIT_CAP), 32'h1FF, $sformatf("layer %0d HIT_CAP after all ones", layer));
+        for (int register = 5; register < LAYER_REGISTERS; register++)
           apb_expect(layer_address(layer, register), 32'd0, $sformatf("layer %0d spare %0d", layer, register));
         note($sformatf("layer %0d window checked", layer));
       end
+      check_cap_register();
 
       // Walker counts on layer 0
       ready_mode = READY_ALWAYS;
@@ -1792,6 +1860,375 @@ module hru_tb;
       wait_cycles(10);
     endtask
 
+    // Read back HIT_CAP patterns, which keep bits [8:0] alone
+    task check_cap_register();
+      logic [31:0] written[6] = '{32'h0000_00A5, 32'h0000_015A, 32'h0000_FE00, 32'hFFFF_FE01, 32'h0000_0200, 32'h0001_0080};
+      cap_set_t distinct;
+
+      foreach (written[position]) begin
+        apb_write(layer_address(position % LAYERS, LAYER_HIT_CAP), written[position]);
+        apb_expect(layer_address(position % LAYERS, LAYER_HIT_CAP), {23'd0, written[position][8:0]},
+                   $sformatf("layer %0d HIT_CAP after %08h", position % LAYERS, written[position]));
+      end
+
+      // Write through byte address bits [1:0], then a different cap on every layer
+      apb_write(12'(layer_address(6, LAYER_HIT_CAP) + 3), 32'h0000_0133);
+      apb_expect(layer_address(6, LAYER_HIT_CAP), 32'h133, "layer 6 HIT_CAP written at byte offset 3");
+      for (int layer = 0; layer < LAYERS; layer++)
+        distinct[layer] = 9'(1 << layer) | 9'(layer);
+      set_caps(distinct);
+
+      // Leave the largest cap, which no list of this run reaches
+      set_caps({LAYERS{9'h1FF}});
+      note("HIT_CAP keeps bits [8:0] on every layer");
+    endtask
+
+    // Plan lists of given lengths on a layer and return their superstrips
+    function void plan_known_lists(int layer, int lengths[$], output int superstrips[$]);
+      int order[$];
+      superstrips.delete();
+      foreach (lengths[list]) begin
+        int superstrip = fresh_superstrip(layer);
+        superstrips.push_back(superstrip);
+        plan_hit_set[layer * SUPERSTRIPS + superstrip] = 1;
+        plan_lists[layer].push_back(superstrip);
+        repeat (lengths[list])
+          order.push_back(superstrip);
+      end
+      shuffle(order);
+      foreach (order[position])
+        plan_hit(layer, order[position]);
+    endfunction
+
+    // Plan a road that reads one list of one layer and empty lists elsewhere
+    function void plan_single_road(int layer, int superstrip);
+      int superstrips[LAYERS];
+      for (int other = 0; other < LAYERS; other++)
+        superstrips[other] = other == layer ? superstrip : fresh_superstrip(other);
+      plan_road(fresh_road_id(), superstrips);
+    endfunction
+
+    // Check OVERFLOW_EVENTS against a baseline, since a cap never counts there
+    task expect_overflow_events(logic [31:0] baseline[LAYERS], bit [7:0] dropped, string when);
+      for (int layer = 0; layer < LAYERS; layer++)
+        apb_expect(layer_address(layer, LAYER_OVERFLOW_EVENTS), baseline[layer] + 32'(dropped[layer]),
+                   $sformatf("layer %0d OVERFLOW_EVENTS %s", layer, when), 32'hFFFF);
+    endtask
+
+    task run_cap_lists();
+      int lists[LAYERS][$];
+      int superstrips[LAYERS];
+      logic [31:0] baseline[LAYERS];
+      int first_cut = model.lists_cut;
+      longint start_hits;
+      logic [31:0] status;
+
+      ready_mode = READY_RANDOM;
+      ready_percent = 80;
+      for (int layer = 0; layer < LAYERS; layer++)
+        apb_read(layer_address(layer, LAYER_OVERFLOW_EVENTS), baseline[layer]);
+
+      // Cut lists of 5, of the cap and of the cap plus one, under caps 1, 4, 5, 6, none, 127, 128 and 129
+      set_caps({9'd129, 9'd128, 9'd127, 9'd0, 9'd6, 9'd5, 9'd4, 9'd1});
+      plan_clear();
+      for (int layer = 0; layer < LAYERS; layer++) begin
+        int cap = int'(model.cap_of(layer));
+        if (cap == 0)
+          plan_known_lists(layer, '{5, 200, 250}, lists[layer]);
+        else
+          plan_known_lists(layer, '{5, cap, cap + 1}, lists[layer]);
+      end
+      for (int layer = 0; layer < LAYERS; layer++)
+        superstrips[layer] = lists[layer][0];
+      plan_road(fresh_road_id(), superstrips);
+      for (int layer = 0; layer < LAYERS; layer++) begin
+        plan_single_road(layer, lists[layer][1]);
+        plan_single_road(layer, lists[layer][2]);
+      end
+      for (int layer = 0; layer < LAYERS; layer++)
+        superstrips[layer] = lists[layer][2];
+      plan_road(fresh_road_id(), superstrips);
+      for (int layer = 0; layer < LAYERS; layer++)
+        superstrips[layer] = layer < 2 ? fresh_superstrip(layer) : lists[layer][0];
+      plan_road(fresh_road_id(), superstrips);
+      for (int layer = 0; layer < LAYERS; layer++)
+        superstrips[layer] = fresh_superstrip(layer);
+      plan_road(fresh_road_id(), superstrips);
+      plan_queue();
+      note("cap event 1 queued: lists of 5 hits, of the cap and of the cap plus one on every layer");
+      wait_drained("lists around the caps");
+      expect_overflow_events(baseline, 8'h00, "after lists were cut");
+
+      // Cut lists of up to 512 hits, none dropped, under caps from 1 to 511
+      set_caps({9'd3, 9'd1, 9'd2, 9'd127, 9'd128, 9'd300, 9'd0, 9'd511});
+      plan_clear();
+      plan_known_lists(0, '{512}, lists[0]);
+      plan_known_lists(1, '{512}, lists[1]);
+      plan_known_lists(2, '{300, 200}, lists[2]);
+      plan_known_lists(3, '{200, 128}, lists[3]);
+      plan_known_lists(4, '{128, 127}, lists[4]);
+      plan_known_lists(5, '{1, 2, 3, 400}, lists[5]);
+      plan_known_lists(6, '{1, 2, 500}, lists[6]);
+      plan_known_lists(7, '{3, 4, 300}, lists[7]);
+      for (int layer = 0; layer < LAYERS; layer++)
+        foreach (lists[layer][list])
+          plan_single_road(layer, lists[layer][list]);
+      for (int layer = 0; layer < LAYERS; layer++)
+        superstrips[layer] = lists[layer][$];
+      plan_road(fresh_road_id(), superstrips);
+      plan_queue();
+      note("cap event 2 queued: lists of up to 512 hits under caps from 1 to 511");
+      wait_drained("long lists under caps");
+      expect_overflow_events(baseline, 8'h00, "after long lists were cut");
+
+      // Cut lists of 515 hits, 3 of them dropped, under caps none, 127, 128, 511 and 1
+      set_caps({9'd0, 9'd0, 9'd0, 9'd1, 9'd511, 9'd128, 9'd127, 9'd0});
+      plan_clear();
+      for (int layer = 0; layer < LAYERS; layer++)
+        if (layer < 5)
+          plan_known_lists(layer, '{515}, lists[layer]);
+        else
+          plan_known_lists(layer, '{2, 7}, lists[layer]);
+      for (int layer = 0; layer < 5; layer++)
+        plan_single_road(layer, lists[layer][0]);
+      for (int layer = 0; layer < LAYERS; layer++)
+        superstrips[layer] = lists[layer][0];
+      plan_road(fresh_road_id(), superstrips);
+      for (int layer = 0; layer < LAYERS; layer++)
+        superstrips[layer] = layer < 5 ? fresh_superstrip(layer) : lists[layer][1];
+      plan_road(fresh_road_id(), superstrips);
+      for (int layer = 0; layer < LAYERS; layer++)
+        superstrips[layer] = fresh_superstrip(layer);
+      plan_road(fresh_road_id(), superstrips);
+      plan_queue();
+      note("cap event 3 queued: 515 hits on one superstrip of layers 0 to 4");
+      wait_drained("overflowed lists under caps");
+      expect_overflow_events(baseline, 8'h1F, "after the overflowed event");
+
+      // Cut six lists of 80 at once, one on each walker built
+      set_walkers(WALKERS_BUILT);
+      set_caps({9'd67, 9'd66, 9'd65, 9'd64, 9'd63, 9'd62, 9'd61, 9'd60});
+      plan_clear();
+      for (int layer = 0; layer < LAYERS; layer++)
+        plan_known_lists(layer, '{80, 80, 80, 80, 80, 80}, lists[layer]);
+      for (int list = 0; list < WALKERS_BUILT; list++) begin
+        for (int layer = 0; layer < LAYERS; layer++)
+          superstrips[layer] = lists[layer][list];
+        plan_road(fresh_road_id(), superstrips);
+      end
+      ready_mode = READY_ALWAYS;
+      plan_queue();
+      note("cap event 4 queued: 6 roads of lists of 80 on every layer at 6 walkers");
+      start_hits = lane_hits[7];
+      while (lane_hits[7] == start_hits)
+        @(posedge clk);
+      apb_read(layer_address(7, LAYER_STATUS), status);
+      if (status[11:8] != 4'(WALKERS_BUILT))
+        fail($sformatf("layer 7 STATUS shows %0d walkers busy while six lists are cut, expected %0d", status[11:8],
+                       WALKERS_BUILT));
+      note($sformatf("layer 7 shows %0d walkers busy on lists of 80 under cap 67", status[11:8]));
+      wait_drained("lists cut at every walker");
+      set_walkers(4);
+
+      set_caps('0);
+      note($sformatf("%0d lists cut at their cap", model.lists_cut - first_cut));
+      check_counters();
+    endtask
+
+    // Lower the caps of layers 0 to 3 while one walker on each is in the middle of a list of 300. The walks in
+    // flight keep no cap, the queued lists may take either, and the road sent after the writes takes the new cap.
+    task lower_cap_in_walk();
+      int lists[LAYERS][$];
+      int superstrips[LAYERS];
+      longint start_hits[LAYERS];
+      logic [99:0] late_road;
+
+      set_walkers(1);
+      set_caps('0);
+      ready_mode = READY_ALWAYS;
+      plan_clear();
+      for (int layer = 0; layer < LAYERS; layer++)
+        plan_known_lists(layer, '{300, 40, 40}, lists[layer]);
+      for (int list = 0; list < 3; list++) begin
+        for (int layer = 0; layer < LAYERS; layer++)
+          superstrips[layer] = lists[layer][list];
+        plan_road(fresh_road_id(), superstrips);
+      end
+      late_road = plan_roads[2];
+      plan_queue(8'h00, 0, 0);
+      wait_layers_closed(model.road_event);
+      wait_cycles(10);
+
+      // Send two roads and wait for the first hits of the long walks
+      foreach (lane_hits[lane])
+        start_hits[lane] = lane_hits[lane];
+      road_queue.push_back(plan_roads[0]);
+      road_queue.push_back(plan_roads[1]);
+      for (int lane = 0; lane < 4; lane++)
+        while (lane_hits[lane] - start_hits[lane] < 2)
+          @(posedge clk);
+
+      // Lower the caps in mid-walk
+      for (int layer = 0; layer < 4; layer++) begin
+        if (lane_hits[layer] - start_hits[layer] >= 300)
+          fail($sformatf("the walk of 300 on layer %0d ended before its cap write", layer));
+        apb_write(layer_address(layer, LAYER_HIT_CAP), 32'd7);
+      end
+      note($sformatf("caps of layers 0 to 3 lowered to 7 with %0d hits of the long walk out on lane 3",
+                     lane_hits[3] - start_hits[3]));
+
+      // Send the third road after the writes
+      road_queue.push_back(late_road);
+      queue_closing();
+      wait_drained("caps lowered in mid-walk");
+      set_caps('0);
+    endtask
+
+    // Remove a cap of 100 on layers 0 and 1 while their walks of 300 are in flight. Those walks keep the cap.
+    task remove_cap_in_walk();
+      int lists[LAYERS][$];
+      int superstrips[LAYERS];
+      longint start_hits[LAYERS];
+
+      set_caps({9'd0, 9'd0, 9'd0, 9'd0, 9'd0, 9'd0, 9'd100, 9'd100});
+      plan_clear();
+      for (int layer = 0; layer < 2; layer++)
+        plan_known_lists(layer, '{300}, lists[layer]);
+      for (int layer = 0; layer < LAYERS; layer++)
+        superstrips[layer] = layer < 2 ? lists[layer][0] : fresh_superstrip(layer);
+      plan_road(fresh_road_id(), superstrips);
+      plan_queue(8'h00, 0, 0);
+      wait_layers_closed(model.road_event);
+      wait_cycles(10);
+      foreach (lane_hits[lane])
+        start_hits[lane] = lane_hits[lane];
+      road_queue.push_back(plan_roads[0]);
+      queue_closing();
+      for (int lane = 0; lane < 2; lane++)
+        while (lane_hits[lane] - start_hits[lane] < 2)
+          @(posedge clk);
+      for (int layer = 0; layer < 2; layer++) begin
+        if (lane_hits[layer] - start_hits[layer] >= 100)
+          fail($sformatf("the walk under cap 100 on layer %0d ended before its cap write", layer));
+        apb_write(layer_address(layer, LAYER_HIT_CAP), 32'd0);
+      end
+      note("caps of layers 0 and 1 removed in mid-walk");
+      wait_drained("caps removed in mid-walk");
+    endtask
+
+    // Write the caps while an event is stored. A cap acts at the walk, so it keeps the newest hits of the
+    // list, whichever side of the write they were stored on.
+    task write_cap_in_event();
+      int lists[LAYERS][$];
+      int superstrips[LAYERS];
+
+      set_walkers(4);
+      set_caps('0);
+      ready_mode = READY_RANDOM;
+      ready_percent = 80;
+
+      // Store a third of each list, then another third during the writes
+      plan_clear();
+      for (int layer = 0; layer < LAYERS; layer++) begin
+        plan_known_lists(layer, '{4}, lists[layer]);
+        plan_random_lists(layer, 6, 1, 3);
+      end
+      plan_queue(8'hFF, 0, 0);
+      for (int layer = 0; layer < LAYERS; layer++)
+        wait_link_idle(layer);
+      plan_clear();
+      for (int layer = 0; layer < LAYERS; layer++)
+        repeat (4)
+          plan_hit(layer, lists[layer][0]);
+      link_gap_percent = 90;
+      plan_queue(8'hFF, 0, 0);
+      set_caps({9'd0, 9'd13, 9'd12, 9'd10, 9'd8, 9'd6, 9'd4, 9'd2});
+      link_gap_percent = 0;
+
+      // Store the last third, close the event and read the lists
+      plan_clear();
+      for (int layer = 0; layer < LAYERS; layer++) begin
+        repeat (4)
+          plan_hit(layer, lists[layer][0]);
+        superstrips[layer] = lists[layer][0];
+      end
+      plan_road(fresh_road_id(), superstrips);
+      for (int layer = 0; layer < LAYERS; layer++)
+        superstrips[layer] = fresh_superstrip(layer);
+      plan_road(fresh_road_id(), superstrips);
+      plan_queue();
+      note("caps written in mid-event, lists of 12 hits stored across the writes");
+      wait_drained("caps written in mid-event");
+    endtask
+
+    // Rewrite caps at random while roads are in flight. Every list must match one of the caps allowed for it.
+    task write_cap_in_traffic();
+      int values[8] = '{0, 1, 2, 3, 5, 8, 20, 300};
+      int writes = 0;
+
+      set_walkers(WALKERS_BUILT);
+      ready_mode = READY_RANDOM;
+      ready_percent = 80;
+      link_gap_percent = 10;
+      road_gap_percent = 20;
+      for (int index = 0; index < 8; index++)
+        queue_random_event(10, 1, chance(30) ? 40 : 8, 24, 10);
+      while (!drained()) begin
+        apb_write(layer_address(random_range(0, LAYERS - 1), LAYER_HIT_CAP), 32'(values[random_range(0, 7)]));
+        writes++;
+        wait_cycles(random_range(0, 60));
+      end
+      link_gap_percent = 0;
+      road_gap_percent = 0;
+      note($sformatf("%0d cap writes while roads were in flight", writes));
+      wait_drained("caps written in traffic");
+    endtask
+
+    // Send a road as soon as a cap write has completed. It must take the new cap.
+    task road_after_cap_write();
+      int lists[LAYERS][$];
+      int superstrips[LAYERS];
+
+      ready_mode = READY_ALWAYS;
+      set_caps('0);
+      plan_clear();
+      for (int layer = 0; layer < LAYERS; layer++) begin
+        plan_known_lists(layer, '{6}, lists[layer]);
+        superstrips[layer] = lists[layer][0];
+      end
+      plan_queue(8'h00, 0, 0);
+      wait_layers_closed(model.road_event);
+      wait_cycles(10);
+      for (int trial = 0; trial < 2 * LAYERS; trial++) begin
+        longint written;
+        apb_write(layer_address(trial % LAYERS, LAYER_HIT_CAP), 32'(trial < LAYERS ? 1 + trial % 5 : 0));
+        written = cycle;
+        plan_road(fresh_road_id(), superstrips);
+        road_queue.push_back(plan_roads[$]);
+        while (road_queue.size() != 0 || road_offering)
+          @(posedge clk);
+        if (trial == 0)
+          note($sformatf("road accepted %0d cycles after the cap write completed", last_road_cycle - written));
+        while (busy_slots != 0)
+          @(posedge clk);
+      end
+      queue_closing();
+      wait_drained("roads right after cap writes");
+    endtask
+
+    task run_cap_write();
+      int first_cut = model.lists_cut;
+      lower_cap_in_walk();
+      remove_cap_in_walk();
+      write_cap_in_event();
+      write_cap_in_traffic();
+      road_after_cap_write();
+      set_caps('0);
+      note($sformatf("%0d lists cut, %0d lists with a choice took the old cap and %0d the new one",
+                     model.lists_cut - first_cut, model.either_old, model.either_new));
+      check_counters();
+    endtask
+
     task run_random();
       int events = 24;
       set_walkers(WALKERS_BUILT);
@@ -1838,6 +2275,21 @@ module hru_tb;
 
     cycle++;
 
+    // Follow presetn into the model. The documents give no latency for the synchronized reset, so roads taken
+    // until a few cycles after the rise may still see the old caps.
+    if (!presetn) begin
+      if (!config_in_reset)
+        model.config_reset_start(cycle);
+      config_in_reset = 1;
+      config_high_cycles = 0;
+    end else if (config_in_reset) begin
+      config_high_cycles++;
+      if (config_high_cycles >= CONFIG_SETTLE_CYCLES) begin
+        model.config_reset_end();
+        config_in_reset = 0;
+      end
+    end
+
     // Check the gated outputs while the pin is low
     if (!rst_n) begin
       if (hit_ready != 0 || road_ready || trk_valid)
