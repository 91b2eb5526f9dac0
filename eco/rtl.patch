diff --git a/rtl/hru_layer.sv b/rtl/hru_layer.sv
index 700c8fc..eb1668f 100644
--- a/rtl/hru_layer.sv
+++ b/rtl/hru_layer.sv
@@ -75,6 +75,7 @@ module hru_layer #(
   logic                     lookup_live;
 
   logic [2:0]               active_walkers;
+  logic [8:0]               hop_start;
   logic [WALKERS-1:0]       walker_busy;
   logic [WALKERS-1:0]       walker_available;
   logic [WALKERS-1:0]       walker_load;
@@ -200,6 +201,7 @@ module hru_layer #(
       .load_head     (lookup_head),
       .load_buffer   (load_buffer),
       .load_overflow (load_overflow),
+      .load_hops     (hop_start),
       .busy          (walker_busy[walker]),
       .available     (walker_available[walker]),
       .bank_request  (walker_request[walker]),
@@ -262,7 +264,7 @@ module hru_layer #(
     .cfg_valid       (cfg_valid),
     .cfg_write       (cfg_write),
     .cfg_address     (cfg_address),
-    .cfg_write_data  (cfg_write_data[2:0]),
+    .cfg_write_data  (cfg_write_data[8:0]),
     .cfg_read_data   (cfg_read_data),
     .initialized     (initialized),
     .write_buffer    (write_buffer),
@@ -271,7 +273,8 @@ module hru_layer #(
     .hit_count       (hit_count),
     .overflow_closed (overflow_closed),
     .walker_busy     (walker_busy),
-    .active_walkers  (active_walkers)
+    .active_walkers  (active_walkers),
+    .hop_start       (hop_start)
   );
 
 endmodule
diff --git a/rtl/layer_cfg.sv b/rtl/layer_cfg.sv
index 8497861..1373798 100644
--- a/rtl/layer_cfg.sv
+++ b/rtl/layer_cfg.sv
@@ -10,7 +10,7 @@ module layer_cfg #(
   input  logic               cfg_valid,
   input  logic               cfg_write,
   input  logic [3:0]         cfg_address,
-  input  logic [2:0]         cfg_write_data,
+  input  logic [8:0]         cfg_write_data,
   output logic [15:0]        cfg_read_data,
 
   input  logic               initialized,
@@ -21,21 +21,24 @@ module layer_cfg #(
   input  logic               overflow_closed,
   input  logic [WALKERS-1:0] walker_busy,
 
-  output logic [2:0]         active_walkers
+  output logic [2:0]         active_walkers,
+  output logic [8:0]         hop_start
 );
 
   localparam logic [3:0] CONTROL = 4'h0;
   localparam logic [3:0] STATUS = 4'h1;
   localparam logic [3:0] HIT_COUNT = 4'h2;
   localparam logic [3:0] OVERFLOW_EVENTS = 4'h3;
+  localparam logic [3:0] HIT_CAP = 4'h4;
 
   logic        access_valid;
   logic        access_write;
   logic [3:0]  access_address;
-  logic [2:0]  access_data;
+  logic [8:0]  access_data;
   logic [15:0] overflow_events;
   logic [3:0]  busy_count;
   logic [15:0] read_value;
+  logic [8:0]  hit_cap;
 
   // Register the port
   always_ff @(posedge clk) begin
@@ -56,9 +59,21 @@ module layer_cfg #(
     if (!cfg_rst_n)
       active_walkers <= 3'd4;
     else if (access_valid && access_write && access_address == CONTROL)
-      active_walkers <= access_data;
+      active_walkers <= access_data[2:0];
   end
 
+  // Write the hit cap
+  always_ff @(posedge clk) begin
+    if (!cfg_rst_n)
+      hit_cap <= '0;
+    else if (access_valid && access_write && access_address == HIT_CAP)
+      hit_cap <= access_data;
+  end
+
+  // Start every walk's hop count at minus the cap, so that the walker's 512-hop guard ends the walk after cap
+  // hits. A cap of 0 starts the count at 0 and leaves the guard at 512 hops.
+  assign hop_start = 9'd0 - hit_cap;
+
   // Count events closed with dropped hits
   always_ff @(posedge clk) begin
     if (!rst_n)
@@ -81,6 +96,7 @@ module layer_cfg #(
       STATUS:          read_value = {4'd0, busy_count, 3'd0, write_overflow, buffer_closed, write_buffer, initialized};
       HIT_COUNT:       read_value = {6'd0, hit_count};
       OVERFLOW_EVENTS: read_value = overflow_events;
+      HIT_CAP:         read_value = {7'd0, hit_cap};
       default:         read_value = '0;
     endcase
   end
diff --git a/rtl/layer_walker.sv b/rtl/layer_walker.sv
index cb7b04c..1896832 100644
--- a/rtl/layer_walker.sv
+++ b/rtl/layer_walker.sv
@@ -11,6 +11,7 @@ module layer_walker (
   input  logic [8:0]  load_head,
   input  logic        load_buffer,
   input  logic        load_overflow,
+  input  logic [8:0]  load_hops,
   output logic        busy,
   output logic        available,
 
@@ -45,7 +46,7 @@ module layer_walker (
   assign bank = current[1:0];
   assign bank_row = {buffer, current[8:2]};
 
-  // Stop at the head, on a link that does not point lower, or after 512 hops
+  // Stop at the head, on a link that does not point lower, or when the hop count reaches 511
   assign link = bank_data[30:22];
   assign at_head = current == head;
   assign cut_short = link >= current || hops == 9'd511;
@@ -78,7 +79,7 @@ module layer_walker (
       head <= load_head;
       buffer <= load_buffer;
       event_overflow <= load_overflow;
-      hops <= '0;
+      hops <= load_hops;
     end else if (reading) begin
       current <= link;
       hops <= hops + 1'b1;
