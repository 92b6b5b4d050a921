diff --git a/rtl/top/jet_builder.sv b/rtl/top/jet_builder.sv
index fd17215..e59d537 100644
--- a/rtl/top/jet_builder.sv
+++ b/rtl/top/jet_builder.sv
@@ -122,6 +122,7 @@ module jet_builder
     .tile_jet_data(tile_jet_data),
     .tile_jet_index(tile_jet_index),
     .load_start(load_start),
+    .early_event(early_event_inc),
     .jet_tvalid(jet_tvalid),
     .jet_tlast(jet_tlast),
     .jet_tdata(jet_tdata)
diff --git a/rtl/top/jet_event_number.sv b/rtl/top/jet_event_number.sv
new file mode 100644
index 0000000..5907508
--- /dev/null
+++ b/rtl/top/jet_event_number.sv
@@ -0,0 +1,48 @@
+// Event number of the jet lane.
+// Every event end takes the next number, an accepted one when its load starts and an early one
+// when its count pulse, delayed to the same cycle, arrives. The accepted event's number is held
+// from its load, and again from its merge start, because the next load can come during a burst.
+module jet_event_number #(
+  parameter int NUMBER_W = 8
+) (
+  input logic clk,
+  input logic core_rst_n,
+  input logic load_start,
+  input logic early_event,
+  input logic merge_start,
+  output logic [NUMBER_W-1:0] burst_number
+);
+
+  // An accepted end at cycle t loads at t + 6, and early_event_inc marks an early end at
+  // t + 1, so five more stages put both in end order.
+  localparam int EARLY_DELAY = 5;
+
+  logic [EARLY_DELAY-1:0] early_delay;
+  logic [NUMBER_W-1:0] next_number;
+  logic [NUMBER_W-1:0] load_number;
+
+  // numbering
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      early_delay <= '0;
+      next_number <= '0;
+    end else begin
+      early_delay <= {early_delay[EARLY_DELAY-2:0], early_event};
+      next_number <= next_number + NUMBER_W'(load_start | early_delay[EARLY_DELAY-1]);
+    end
+  end
+
+  // number of the loaded event, then of the burst
+  always_ff @(posedge clk) begin
+    if (load_start) begin
+      load_number <= next_number;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (merge_start) begin
+      burst_number <= load_number;
+    end
+  end
+
+endmodule
diff --git a/rtl/top/jet_merge.sv b/rtl/top/jet_merge.sv
index a19911f..1977cbc 100644
--- a/rtl/top/jet_merge.sv
+++ b/rtl/top/jet_merge.sv
@@ -2,7 +2,8 @@
 // The north tiles (0 to 3) and the south tiles (4 to 7) each feed a collection chain that writes
 // one jet memory at {event slot, tile in the row, jet index}, and each memory's reader moves the
 // event's jets into a sorted list as they are written. At a fixed cycle after the event's load,
-// when the last jet has been written and read, the two lists are merged onto the jet lane.
+// when the last jet has been written and read, the two lists are merged onto the jet lane,
+// each beat with the event's number.
 module jet_merge
   import jet_pkg::*;
 (
@@ -16,6 +17,7 @@ module jet_merge
   /* verilator lint_on UNUSEDSIGNAL */
   input logic [8*INDEX_W-1:0] tile_jet_index,
   input logic load_start,
+  input logic early_event,
   output logic jet_tvalid,
   output logic jet_tlast,
   output logic [63:0] jet_tdata
@@ -35,6 +37,7 @@ module jet_merge
   // The high bit of a jet's tile number is its row, which the chain it takes already tells, so
   // the rows carry the jet word without it and the output merge puts it back.
   localparam int ROW_W = JET_W - 1;
+  localparam int NUMBER_W = 8;
 
   logic load_seen;
   logic [1:0] event_slot;
@@ -44,6 +47,7 @@ module jet_merge
   logic read_open;
   logic merge_start;
   logic merge_done;
+  logic [NUMBER_W-1:0] burst_number;
   logic [4*ROW_W-1:0] north_tile_data;
   logic [4*ROW_W-1:0] south_tile_data;
   logic north_write_valid;
@@ -193,14 +197,28 @@ module jet_merge
     .head_data(south_head_data)
   );
 
+  // event number
+  jet_event_number #(
+    .NUMBER_W(NUMBER_W)
+  ) u_number (
+    .clk(clk),
+    .core_rst_n(core_rst_n),
+    .load_start(load_start),
+    .early_event(early_event),
+    .merge_start(merge_start),
+    .burst_number(burst_number)
+  );
+
   // jet lane
   jet_output_merge #(
-    .DATA_W(ROW_W)
+    .DATA_W(ROW_W),
+    .NUMBER_W(NUMBER_W)
   ) u_output (
     .clk(clk),
     .core_rst_n(core_rst_n),
     .scan_en(scan_en),
     .merge_start(merge_start),
+    .event_number(burst_number),
     .north_valid(north_head_valid),
     .north_data(north_head_data),
     .south_valid(south_head_valid),
diff --git a/rtl/top/jet_output_merge.sv b/rtl/top/jet_output_merge.sv
index 4cb097d..ad8ada8 100644
--- a/rtl/top/jet_output_merge.sv
+++ b/rtl/top/jet_output_merge.sv
@@ -2,16 +2,19 @@
 // From a start pulse it sends exactly 16 beats: each beat takes the higher of the two list
 // heads and pops that list, and a beat with both lists empty is an all-zero word. The north row
 // holds the lower tile numbers, so it wins an equal pT sum, and the list a beat comes from gives
-// the high bit of its tile number back. The last beat clears both lists.
+// the high bit of its tile number back. Every beat carries the event's number. The last beat
+// clears both lists.
 module jet_output_merge
   import jet_pkg::*;
 #(
-  parameter int DATA_W = JET_W - 1
+  parameter int DATA_W = JET_W - 1,
+  parameter int NUMBER_W = 8
 ) (
   input logic clk,
   input logic core_rst_n,
   input logic scan_en,
   input logic merge_start,
+  input logic [NUMBER_W-1:0] event_number,
   input logic north_valid,
   input logic [DATA_W-1:0] north_data,
   input logic south_valid,
@@ -32,6 +35,7 @@ module jet_output_merge
   logic [DATA_W-1:0] beat_data;
   logic lane_row;
   logic [DATA_W-1:0] lane_data;
+  logic [NUMBER_W-1:0] lane_number;
   logic lane_load;
   logic lane_clk;
 
@@ -81,8 +85,9 @@ module jet_output_merge
   always_ff @(posedge lane_clk) begin
     lane_row <= south_pop;
     lane_data <= beat_data;
+    lane_number <= beat_live ? event_number : '0;
   end
 
-  assign jet_tdata = {{(63 - DATA_W){1'b0}}, lane_row, lane_data};
+  assign jet_tdata = {{(63 - NUMBER_W - DATA_W){1'b0}}, lane_number, lane_row, lane_data};
 
 endmodule
