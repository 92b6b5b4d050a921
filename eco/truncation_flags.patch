diff -ruN a/rtl/top/jet_builder.sv b/rtl/top/jet_builder.sv
--- a/rtl/top/jet_builder.sv
+++ b/rtl/top/jet_builder.sv
@@ -52,6 +52,9 @@
   logic [REGIONS*JET_W-1:0] tile_jet_data;
   logic [REGIONS*INDEX_W-1:0] tile_jet_index;
   logic [REGIONS-1:0] tile_jet_overflow;
+  logic [3:0] jets_dropped;
+  logic early_marker;
+  logic [1:0] event_flags;
   logic [REGIONS:0] ring_hop_valid;
   logic [REGIONS:0][RING_W-1:0] ring_hop_data;
   logic [REGIONS:0] scan_ring;
@@ -110,7 +113,22 @@
     .tile_jet_overflow(tile_jet_overflow),
     .protocol_error_inc(protocol_error_inc),
     .early_event_inc(early_event_inc),
-    .missing_vertex_inc(missing_vertex_inc)
+    .missing_vertex_inc(missing_vertex_inc),
+    .jets_dropped(jets_dropped)
+  );
+
+  // truncation flags
+  jet_truncation_flags #(
+    .OVERFLOW_W(OVERFLOW_W)
+  ) u_flags (
+    .clk(clk),
+    .core_rst_n(feed_rst_n),
+    .load_start(load_start),
+    .early_marker(early_marker),
+    .region_overflow_inc(region_overflow_inc),
+    .jets_dropped(jets_dropped),
+    .region_flag(event_flags[0]),
+    .jet_flag(event_flags[1])
   );
 
   // jet collection, buffer and merge
@@ -123,6 +141,8 @@
     .tile_jet_index(tile_jet_index),
     .load_start(load_start),
     .early_event(early_event_inc),
+    .event_flags(event_flags),
+    .early_marker(early_marker),
     .jet_tvalid(jet_tvalid),
     .jet_tlast(jet_tlast),
     .jet_tdata(jet_tdata)
diff -ruN a/rtl/top/jet_config.sv b/rtl/top/jet_config.sv
--- a/rtl/top/jet_config.sv
+++ b/rtl/top/jet_config.sv
@@ -44,7 +44,8 @@
   input logic [REGIONS-1:0] tile_jet_overflow,
   input logic [PROTOCOL_W-1:0] protocol_error_inc,
   input logic early_event_inc,
-  input logic missing_vertex_inc
+  input logic missing_vertex_inc,
+  output logic [3:0] jets_dropped
 );
 
   // The take logic drops with the synchroniser but comes up with the feeder and the tiles'
@@ -160,7 +161,8 @@
     .protocol_error_inc(protocol_error_inc),
     .early_event_inc(early_event_inc),
     .missing_vertex_inc(missing_vertex_inc),
-    .snapshot(snapshot)
+    .snapshot(snapshot),
+    .jets_dropped(jets_dropped)
   );
 
 endmodule
diff -ruN a/rtl/top/jet_event_number.sv b/rtl/top/jet_event_number.sv
--- a/rtl/top/jet_event_number.sv
+++ b/rtl/top/jet_event_number.sv
@@ -10,7 +10,8 @@
   input logic load_start,
   input logic early_event,
   input logic merge_start,
-  output logic [NUMBER_W-1:0] burst_number
+  output logic [NUMBER_W-1:0] burst_number,
+  output logic early_marker
 );
 
   // An accepted end at cycle t loads at t + 6, and early_event_inc marks an early end at
@@ -32,6 +33,9 @@
     end
   end
 
+  // early end one stage ahead, for the truncation flags
+  assign early_marker = early_delay[EARLY_DELAY-2];
+
   // number of the loaded event, then of the burst
   always_ff @(posedge clk) begin
     if (load_start) begin
diff -ruN a/rtl/top/jet_merge.sv b/rtl/top/jet_merge.sv
--- a/rtl/top/jet_merge.sv
+++ b/rtl/top/jet_merge.sv
@@ -3,7 +3,7 @@
 // one jet memory at {event slot, tile in the row, jet index}, and each memory's reader moves the
 // event's jets into a sorted list as they are written. At a fixed cycle after the event's load,
 // when the last jet has been written and read, the two lists are merged onto the jet lane,
-// each beat with the event's number.
+// each beat with the event's number and truncation flags.
 module jet_merge
   import jet_pkg::*;
 (
@@ -18,6 +18,8 @@
   input logic [8*INDEX_W-1:0] tile_jet_index,
   input logic load_start,
   input logic early_event,
+  input logic [1:0] event_flags,
+  output logic early_marker,
   output logic jet_tvalid,
   output logic jet_tlast,
   output logic [63:0] jet_tdata
@@ -206,7 +208,8 @@
     .load_start(load_start),
     .early_event(early_event),
     .merge_start(merge_start),
-    .burst_number(burst_number)
+    .burst_number(burst_number),
+    .early_marker(early_marker)
   );
 
   // jet lane
@@ -219,6 +222,7 @@
     .scan_en(scan_en),
     .merge_start(merge_start),
     .event_number(burst_number),
+    .event_flags(event_flags),
     .north_valid(north_head_valid),
     .north_data(north_head_data),
     .south_valid(south_head_valid),
diff -ruN a/rtl/top/jet_output_merge.sv b/rtl/top/jet_output_merge.sv
--- a/rtl/top/jet_output_merge.sv
+++ b/rtl/top/jet_output_merge.sv
@@ -2,8 +2,8 @@
 // From a start pulse it sends exactly 16 beats: each beat takes the higher of the two list
 // heads and pops that list, and a beat with both lists empty is an all-zero word. The north row
 // holds the lower tile numbers, so it wins an equal pT sum, and the list a beat comes from gives
-// the high bit of its tile number back. Every beat carries the event's number. The last beat
-// clears both lists.
+// the high bit of its tile number back. Every beat carries the event's number and flags. The
+// last beat clears both lists.
 module jet_output_merge
   import jet_pkg::*;
 #(
@@ -15,6 +15,7 @@
   input logic scan_en,
   input logic merge_start,
   input logic [NUMBER_W-1:0] event_number,
+  input logic [1:0] event_flags,
   input logic north_valid,
   input logic [DATA_W-1:0] north_data,
   input logic south_valid,
@@ -36,6 +37,8 @@
   logic lane_row;
   logic [DATA_W-1:0] lane_data;
   logic [NUMBER_W-1:0] lane_number;
+  logic [1:0] flags_east_inverted;
+  logic [1:0] lane_flags;
   logic lane_load;
   logic lane_clk;
 
@@ -88,6 +91,22 @@
     lane_number <= beat_live ? event_number : '0;
   end
 
-  assign jet_tdata = {{(63 - NUMBER_W - DATA_W){1'b0}}, lane_number, lane_row, lane_data};
+  // The flags cross from the middle of the die straight into flags_east_inverted, which holds
+  // them inverted so that their wires need no gate. The lane takes them on the first beat, when
+  // jet_tvalid is still low, and holds them to the last, because the next event's flags can
+  // arrive during the burst.
+  always_ff @(posedge clk) begin
+    flags_east_inverted <= ~event_flags;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!core_rst_n || !merging) begin
+      lane_flags <= '0;
+    end else if (!jet_tvalid) begin
+      lane_flags <= ~flags_east_inverted;
+    end
+  end
+
+  assign jet_tdata = {{(62 - NUMBER_W - DATA_W){1'b0}}, lane_flags, lane_number, lane_row, lane_data};
 
 endmodule
diff -ruN a/rtl/top/jet_status.sv b/rtl/top/jet_status.sv
--- a/rtl/top/jet_status.sv
+++ b/rtl/top/jet_status.sv
@@ -16,7 +16,8 @@
   input logic [PROTOCOL_W-1:0] protocol_error_inc,
   input logic early_event_inc,
   input logic missing_vertex_inc,
-  output logic [STATUS_REGS-1:0][15:0] snapshot
+  output logic [STATUS_REGS-1:0][15:0] snapshot,
+  output logic [3:0] jets_dropped
 );
 
   logic [OVERFLOW_W-1:0] overflow_q;
@@ -49,6 +50,8 @@
     dropped_q <= dropped;
   end
 
+  assign jets_dropped = dropped_q;
+
   // counters in register order
   jet_status_counter #(
     .INC_W(OVERFLOW_W)
diff -ruN a/rtl/top/jet_truncation_flags.sv b/rtl/top/jet_truncation_flags.sv
--- a/rtl/top/jet_truncation_flags.sv
+++ b/rtl/top/jet_truncation_flags.sv
@@ -0,0 +1,57 @@
+// Truncation flags of each event, collected beside the feeder's status increments.
+// region_seen gathers an event's region overflows until its load copies them into
+// region_load, and the load or an early end clears it for the next event. jets_seen gathers
+// the tiles' dropped core jets, which all come before the next load. The east end reads both
+// flags through plain registers, so that no gate sits on a wire across the die.
+module jet_truncation_flags #(
+  parameter int OVERFLOW_W = 6
+) (
+  input logic clk,
+  input logic core_rst_n,
+  input logic load_start,
+  input logic early_marker,
+  input logic [OVERFLOW_W-1:0] region_overflow_inc,
+  input logic [3:0] jets_dropped,
+  output logic region_flag,
+  output logic jet_flag
+);
+
+  logic early_end_inverted;
+  logic region_seen;
+  logic region_load;
+  logic jets_seen;
+
+  // An early end, marked in the cycle in which an accepted end would load. It is held
+  // inverted, so that the numbering unit's inverting flop output drives the wire directly.
+  always_ff @(posedge clk) begin
+    early_end_inverted <= ~early_marker;
+  end
+
+  // region overflows
+  always_ff @(posedge clk) begin
+    if (!core_rst_n || load_start || !early_end_inverted) begin
+      region_seen <= 1'b0;
+    end else if (region_overflow_inc != '0) begin
+      region_seen <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (load_start) begin
+      region_load <= region_seen;
+    end
+  end
+
+  // dropped core jets
+  always_ff @(posedge clk) begin
+    if (load_start) begin
+      jets_seen <= 1'b0;
+    end else if (jets_dropped != '0) begin
+      jets_seen <= 1'b1;
+    end
+  end
+
+  assign region_flag = region_load;
+  assign jet_flag = jets_seen;
+
+endmodule
diff -ruN a/tb/jet_builder_tb.sv b/tb/jet_builder_tb.sv
--- a/tb/jet_builder_tb.sv
+++ b/tb/jet_builder_tb.sv
@@ -144,7 +144,10 @@
   int judged_total = 0;
   int padding_beats = 0;
   int cut_number = -1;
+  int cut_flags = -1;
   int cut_beats = 0;
+  int region_flag_bursts = 0;
+  int jet_flag_bursts = 0;
   int window_events = 0;
   int window_old = 0;
 
@@ -350,10 +353,13 @@
     bit carry;
     carry = 0;
 
-    // A burst cut by the reset keeps its event's number on every beat it still sends
+    // A burst cut by the reset keeps its event's number and flags on every beat it still sends
     cut_number = (expected.size() > 0) ? expected[0].number : -1;
-    for (int beat = 0; beat < beat_count; beat++)
+    cut_flags = (expected.size() > 0) ? model_flags(expected[0]) : -1;
+    for (int beat = 0; beat < beat_count; beat++) begin
       check_number(beats[beat], cut_number, $sformatf("beat %0d of a burst cut by a core reset", beat));
+      check_flags(beats[beat], cut_flags, $sformatf("beat %0d of a burst cut by a core reset", beat));
+    end
     cut_beats += beat_count;
     lost_total += expected.size();
     expected.delete();
@@ -567,19 +573,45 @@
   // ------------------------------------------------------------------
 
   function automatic string beat_text(logic [63:0] beat);
-    return $sformatf("pt %0d eta %0d phi %0d n %0d tile %0d number %0d%s", beat[15:0], $signed(beat[25:16]),
-                     $signed(beat[35:26]), beat[40:36], beat[43:41], beat[51:44],
-                     (beat[63:52] != 0) ? " high bits set" : "");
+    return $sformatf("pt %0d eta %0d phi %0d n %0d tile %0d number %0d flags %0b%0b%s", beat[15:0],
+                     $signed(beat[25:16]), $signed(beat[35:26]), beat[40:36], beat[43:41], beat[51:44], beat[53],
+                     beat[52], (beat[63:54] != 0) ? " high bits set" : "");
   endfunction
 
-  // Bits 63:44 of a beat: zero, then the event number
+  // Bits 63:54 and 51:44 of a beat: zero and the event number. The flags in 53:52 are judged apart.
   function automatic void check_number(logic [63:0] beat, int number, string what);
     if (number < 0) begin
       fail($sformatf("%s with no accepted event due", what));
       return;
     end
-    if (beat[63:44] !== {12'd0, 8'(number)})
-      fail($sformatf("%s: bits 63:44 are 0x%05h, expected event number %0d", what, beat[63:44], number));
+    if ({beat[63:54], beat[51:44]} !== {10'd0, 8'(number)})
+      fail($sformatf("%s: bits 63:54 and 51:44 are 0x%03h and 0x%02h, expected zero and event number %0d", what,
+                     beat[63:54], beat[51:44], number));
+  endfunction
+
+  // Flags that the model gives an event under every set it may use, or -1 where the sets disagree
+  function automatic int model_flags(event_record record);
+    int low;
+    int high;
+    int flags;
+    logic [63:0] out [16];
+    int overflow;
+    int dropped;
+    set_range(record.first, low, high);
+    flags = -1;
+    for (int index = low; index <= high; index++) begin
+      event_output(record.words, record.vertex, record.number, take_set[index], out, overflow, dropped);
+      if (index == low)
+        flags = int'(out[0][53:52]);
+      else if (flags != int'(out[0][53:52]))
+        return -1;
+    end
+    return flags;
+  endfunction
+
+  function automatic void check_flags(logic [63:0] beat, int flags, string what);
+    if (flags >= 0 && beat[53:52] !== 2'(flags))
+      fail($sformatf("%s: flags %0b%0b, expected %0b%0b", what, beat[53], beat[52], flags / 2, flags % 2));
   endfunction
 
   function automatic void judge_burst(longint at);
@@ -599,12 +631,18 @@
     judged_total++;
     record.judged = 1;
 
-    // Event number on every beat, padding beats included
+    // Event number on every beat, padding beats included, and the same flags on every beat
     for (int beat = 0; beat < 16; beat++) begin
       check_number(beats[beat], record.number, $sformatf("event %0d beat %0d", record.serial, beat));
+      if (beats[beat][53:52] !== beats[0][53:52])
+        fail($sformatf("event %0d beat %0d: flags %0b%0b, beat 0 has %0b%0b", record.serial, beat, beats[beat][53],
+                       beats[beat][52], beats[0][53], beats[0][52]));
       if (beats[beat][43:0] == 44'd0)
         padding_beats++;
     end
+    record.flags = int'(beats[0][53:52]);
+    region_flag_bursts += int'(beats[0][52]);
+    jet_flag_bursts += int'(beats[0][53]);
 
     // Latency, presented to presented
     latency = at + 1 - record.last;
@@ -660,6 +698,7 @@
     if (at <= jet_ignore_until) begin
       if (jet_tvalid === 1'b1 && cut_number >= 0) begin
         check_number(jet_tdata, cut_number, "beat sent while a core reset stops the lane");
+        check_flags(jet_tdata, cut_flags, "beat sent while a core reset stops the lane");
         cut_beats++;
       end
       beat_count = 0;
@@ -1198,7 +1237,10 @@
       "protocol": test_protocol();
       "review": test_review();
       "random": test_random();
-      "numbers": test_numbers();
+      "numbers": begin
+        test_numbers();
+        test_flags();
+      end
       default: fail({"unknown test ", test_name});
     endcase
     drain_events();
@@ -1241,9 +1283,10 @@
       $display("FIGURE latency_min_cycles %0d", latency_min);
       $display("FIGURE latency_max_cycles %0d", latency_max);
     end
-    $display("summary test=%s: %0d events accepted, %0d early, %0d lost to resets, %0d bursts judged, %0d padding beats, %0d beats after a core reset, %0d ring packets, %0d commits accepted, %0d rejected, %0d status reads checked, %0d not decidable, %0d events met a take (%0d on the older set), %0d notes",
-             test_name, accepted_total, early_total, lost_total, judged_total, padding_beats, cut_beats, ring_returned,
-             commits_accepted, commits_rejected, status_checked, status_unknown, window_events, window_old, notes);
+    $display("summary test=%s: %0d events accepted, %0d early, %0d lost to resets, %0d bursts judged, %0d padding beats, %0d beats after a core reset, %0d bursts with bit 52, %0d with bit 53, %0d ring packets, %0d commits accepted, %0d rejected, %0d status reads checked, %0d not decidable, %0d events met a take (%0d on the older set), %0d notes",
+             test_name, accepted_total, early_total, lost_total, judged_total, padding_beats, cut_beats,
+             region_flag_bursts, jet_flag_bursts, ring_returned, commits_accepted, commits_rejected, status_checked,
+             status_unknown, window_events, window_old, notes);
     if (judged_total == 0)
       fail("no event was judged");
     if (errors > 0)
diff -ruN a/tb/jet_builder_tb_pkg.sv b/tb/jet_builder_tb_pkg.sv
--- a/tb/jet_builder_tb_pkg.sv
+++ b/tb/jet_builder_tb_pkg.sv
@@ -227,6 +227,7 @@
     bit early;
     int number;
     bit judged;
+    int flags = -1;
     int set_used;
     logic [63:0] words [$];
   endclass
diff -ruN a/tb/jet_builder_tb_tests.svh b/tb/jet_builder_tb_tests.svh
--- a/tb/jet_builder_tb_tests.svh
+++ b/tb/jet_builder_tb_tests.svh
@@ -60,22 +60,43 @@
   // Sustained workload
   // ------------------------------------------------------------------
 
+  // A region drops a word in every fourth event and a tile drops core jets in every sixth, on top
+  // of the drops that the traffic makes itself
   task automatic test_workload();
     int events;
     int span;
     int previous_count;
+    int previous_region;
+    int previous_jet;
+    int previous_judged;
+    int planned_region;
+    int planned_jet;
+    bit region_drop;
+    bit jet_drop;
     events = 110;
     span = 19;
     previous_count = accepted_total;
+    previous_region = region_flag_bursts;
+    previous_jet = jet_flag_bursts;
+    previous_judged = judged_total;
+    planned_region = 0;
+    planned_jet = 0;
     spacing_from_serial = event_serial;
     for (int index = 0; index < events; index++) begin
       if (plan_end > -NEVER)
         wait_until(plan_end - 40);
-      void'(send_realistic(span, 0));
+      region_drop = index % 4 == 1;
+      jet_drop = index % 6 == 5;
+      planned_region += int'(region_drop);
+      planned_jet += int'(jet_drop);
+      if (region_drop || jet_drop)
+        void'(send_truncated(region_drop, jet_drop, 1'b0, span, 1'b1));
+      else
+        void'(send_realistic(span, 0));
       if (index % 6 == 3)
         ring_read(urange(0, 8), urange(0, 4));
     end
-    drain_events();
+    check_flag_plan("workload");
     if (accepted_total - previous_count != events || early_total != 0)
       fail($sformatf("workload: %0d of %0d events accepted, %0d early", accepted_total - previous_count, events, early_total));
     if (judged_total - previous_count != events)
@@ -83,6 +104,11 @@
     check_counters();
     $display("FIGURE slots %0d", S);
     $display("FIGURE event_interval_cycles %0d", spacing_max);
+    $display("FIGURE region_flag_bursts %0d", region_flag_bursts - previous_region);
+    $display("FIGURE jet_flag_bursts %0d", jet_flag_bursts - previous_jet);
+    $display("workload: bit 52 on %0d of %0d bursts (%0d planned), bit 53 on %0d (%0d planned)",
+             region_flag_bursts - previous_region, judged_total - previous_judged, planned_region,
+             jet_flag_bursts - previous_jet, planned_jet);
     if (spacing_min != spacing_max || spacing_max != INTERVAL)
       fail($sformatf("workload: burst spacing %0d..%0d, driven at %0d", spacing_min, spacing_max, INTERVAL));
   endtask
@@ -1577,3 +1603,251 @@
              judged_total, padding_beats, cut_beats);
     check_counters();
   endtask
+
+  // ------------------------------------------------------------------
+  // Truncation flags
+  // ------------------------------------------------------------------
+
+  // Every planned event with the flags its burst must carry, and whether the burst comes out
+  longint flag_first [$];
+  int flag_want [$];
+  bit flag_sent [$];
+
+  // S + 1 words of one region, so close to its core's centre that they make one jet
+  function automatic void region_words(int region, output logic [63:0] list [$]);
+    list.delete();
+    for (int index = 0; index <= S; index++)
+      list.push_back(neutral(urange(20, 900), centre_eta(region) + urange(-30, 30),
+                             centre_phi(region) + urange(-30, 30)));
+  endfunction
+
+  // S lone words on a grid over one tile's core, 95 LSB apart, so that the tile drops S - 8 core jets
+  function automatic void tile_words(int tile, output logic [63:0] list [$]);
+    list.delete();
+    for (int index = 0; index < S; index++)
+      list.push_back(neutral(100 + 37 * index, core_bound(tile, 0) + 10 + 95 * (index % 3),
+                             core_bound(tile, 2) + 10 + 95 * (index / 3)));
+  endfunction
+
+  // An event one interval after the last planned end. A region drop sends S + 1 words to one
+  // region, last_drop making the dropped one the event's last word, and a jet drop fills another
+  // tile with lone core jets. Traffic of two jets fills the rest, kept out of that tile's regions.
+  function automatic longint send_truncated(bit region_drop, bit jet_drop, bit last_drop, int span,
+                                            bit sent);
+    logic [63:0] list [$];
+    logic [63:0] part [$];
+    logic [63:0] traffic [$];
+    logic [63:0] shuffled [$];
+    logic [63:0] last_word;
+    logic [7:0] tile_regions;
+    model_feed_cfg_t feed;
+    stim_event event_plan;
+    int region;
+    int tile;
+    int vertex;
+    int room;
+    int pick;
+    longint first;
+    vertex = urange(-100, 100);
+    region = urange(0, 7);
+    tile = (region + urange(1, 7)) % 8;
+    feed = feed_of(regset_default());
+    room = last_drop ? 4 * (span + 1) : 4 * (span + 1) - 4;
+    list.delete();
+    last_word = '0;
+    if (region_drop) begin
+      region_words(region, list);
+      if (last_drop)
+        last_word = list.pop_back();
+    end
+    tile_regions = '0;
+    if (jet_drop) begin
+      tile_words(tile, part);
+      foreach (part[index]) begin
+        tile_regions |= model_region_mask(part[index], vertex, feed);
+        list.push_back(part[index]);
+      end
+    end
+    realistic(vertex, 2, 0, traffic);
+    foreach (traffic[index])
+      if ((model_region_mask(traffic[index], vertex, feed) & tile_regions) == '0
+          && list.size() < room - (last_drop ? 1 : 0))
+        list.push_back(traffic[index]);
+    if (last_drop) begin
+      while (list.size() < room - 1)
+        list.push_back(pad_word());
+      list.push_back(last_word);
+      event_plan = layout(list, span, 0, 1'b1);
+    end else begin
+      while (list.size() > 0) begin
+        pick = urange(0, list.size() - 1);
+        shuffled.push_back(list[pick]);
+        list.delete(pick);
+      end
+      event_plan = layout(shuffled, span, urange(0, 2), 1'b0);
+    end
+    first = first_word_edge(send_spaced(event_plan, vertex, 0, 0), event_plan);
+    flag_first.push_back(first);
+    flag_want.push_back(2 * int'(jet_drop) + int'(region_drop));
+    flag_sent.push_back(sent);
+    return first;
+  endfunction
+
+  // Early event of four words a cycle that ends offset cycles after the last accepted end, with a
+  // region's dropped word last and a tile that would drop core jets
+  function automatic void send_early_truncated(int offset, int span);
+    logic [63:0] list [$];
+    logic [63:0] part [$];
+    logic [63:0] last_word;
+    stim_event event_plan;
+    int region;
+    longint first;
+    region = urange(0, 7);
+    region_words(region, list);
+    last_word = list.pop_back();
+    tile_words((region + 2) % 8, part);
+    foreach (part[index])
+      if (list.size() < 4 * (span + 1) - 1)
+        list.push_back(part[index]);
+    while (list.size() < 4 * (span + 1) - 1)
+      list.push_back(pad_word());
+    list.push_back(last_word);
+    event_plan = layout(list, span, 0, 1'b1);
+    first = plan_end + offset - span;
+    put_vertex(first, 0);
+    void'(send_event(event_plan, first));
+    plan_first = first;
+  endfunction
+
+  task automatic check_flag_plan(string what);
+    event_record record;
+    drain_events();
+    foreach (flag_first[index]) begin
+      record = event_by_first(flag_first[index]);
+      if (record == null)
+        fail($sformatf("flags, %s: no event started at edge %0d", what, flag_first[index]));
+      else if (record.early)
+        fail($sformatf("flags, %s: event at edge %0d was early", what, flag_first[index]));
+      else if (record.judged != flag_sent[index])
+        fail($sformatf("flags, %s: event at edge %0d was %s", what, flag_first[index],
+                       record.judged ? "sent after its reset" : "never sent"));
+      else if (record.judged && record.flags != flag_want[index])
+        fail($sformatf("flags, %s: event at edge %0d carried flags %0b%0b, planned %0b%0b", what, flag_first[index],
+                       record.flags / 2, record.flags % 2, flag_want[index] / 2, flag_want[index] % 2));
+    end
+    flag_first.delete();
+    flag_want.delete();
+    flag_sent.delete();
+  endtask
+
+  // Core reset falling offset cycles after the end of an event with the given drops, which is
+  // then lost or cut, and two events after it that must carry their own flags alone
+  task automatic flags_across_reset(bit region_drop, bit jet_drop, int offset, string what);
+    int previous_lost;
+    wait_until(plan_end - 40);
+    void'(send_truncated(region_drop, jet_drop, 1'b0, 11, 1'b0));
+    previous_lost = lost_total;
+    plan_core_reset(plan_end + offset, core_reset_min());
+    accept_probes(1'b1, 1'b0);
+    if (lost_total == previous_lost)
+      fail($sformatf("bench: the core reset %s met no accepted event", what));
+    void'(send_truncated(1'b0, 1'b0, 1'b0, 11, 1'b1));
+    void'(send_truncated(1'b1, 1'b1, 1'b0, 11, 1'b1));
+    check_flag_plan(what);
+  endtask
+
+  task automatic test_flags();
+    regset_t low_threshold;
+    logic [63:0] list [$];
+    stim_event event_plan;
+    longint first;
+    int previous_cut;
+    int previous_region;
+    int previous_jet;
+    previous_region = region_flag_bursts;
+    previous_jet = jet_flag_bursts;
+
+    // At the minimum interval: the drop on the last word, both flags, each alone, and none between
+    drain_events();
+    void'(send_truncated(1'b1, 1'b0, 1'b1, 11, 1'b1));
+    void'(send_truncated(1'b0, 1'b0, 1'b0, 11, 1'b1));
+    void'(send_truncated(1'b1, 1'b1, 1'b1, 11, 1'b1));
+    void'(send_truncated(1'b0, 1'b0, 1'b0, 11, 1'b1));
+    wait_until(plan_end - 40);
+    void'(send_truncated(1'b0, 1'b1, 1'b0, 11, 1'b1));
+    void'(send_truncated(1'b1, 1'b0, 1'b0, 11, 1'b1));
+    void'(send_truncated(1'b1, 1'b1, 1'b0, 11, 1'b1));
+    void'(send_truncated(1'b0, 1'b0, 1'b0, 11, 1'b1));
+    check_flag_plan("minimum interval");
+
+    // Early events that drop a region's last word: one cycle before the next accepted end, and
+    // starting in the cycle after the last accepted end
+    void'(send_truncated(1'b0, 1'b0, 1'b0, 11, 1'b1));
+    send_early_truncated(143, 4);
+    list.delete();
+    for (int lane = 0; lane < 4; lane++)
+      list.push_back(neutral(urange(20, 900), urange(-500, 500), urange(-500, 500)));
+    event_plan = layout(list, 0, 0, 1'b1);
+    first = send_spaced(event_plan, 0, 0, 0);
+    flag_first.push_back(first);
+    flag_want.push_back(0);
+    flag_sent.push_back(1'b1);
+    wait_until(plan_end - 40);
+    void'(send_truncated(1'b0, 1'b0, 1'b0, 11, 1'b1));
+    send_early_truncated(5, 4);
+    void'(send_truncated(1'b0, 1'b0, 1'b0, 11, 1'b1));
+    wait_until(plan_end - 40);
+    void'(send_truncated(1'b1, 1'b1, 1'b1, 11, 1'b1));
+    send_early_truncated(60, 6);
+    void'(send_truncated(1'b0, 1'b0, 1'b0, 11, 1'b1));
+    check_flag_plan("early events");
+
+    // A take between events lowers the pt threshold, so the same event drops a word only on the
+    // new set, and a second take puts the default back
+    low_threshold = regset_default();
+    low_threshold.top[1] = 18'd1;
+    list.delete();
+    for (int index = 0; index < S - 2; index++)
+      list.push_back(neutral(urange(20, 900), centre_eta(3) + urange(-30, 30), centre_phi(3) + urange(-30, 30)));
+    for (int index = 0; index < 4; index++)
+      list.push_back(neutral(2, centre_eta(3) + urange(-30, 30), centre_phi(3) + urange(-30, 30)));
+    event_plan = layout(list, 11, 0, 1'b0);
+    for (int take = 0; take < 3; take++) begin
+      if (take > 0) begin
+        write_set((take == 1) ? low_threshold : regset_default());
+        commit_settle();
+      end
+      first = first_word_edge(send_spaced(event_plan, 0, 0, 0), event_plan);
+      flag_first.push_back(first);
+      flag_want.push_back((take == 1) ? 1 : 0);
+      flag_sent.push_back(1'b1);
+      check_flag_plan($sformatf("take %0d between events", take));
+    end
+
+    // Core resets in a burst with both flags, after a tile has dropped its jets but before the
+    // merge starts, and after the load of an event that dropped its last word
+    previous_cut = cut_beats;
+    flags_across_reset(1'b1, 1'b1, 156, "in a burst");
+    if (cut_beats - previous_cut < 8)
+      fail($sformatf("bench: the core reset in a burst cut %0d beats", cut_beats - previous_cut));
+    flags_across_reset(1'b0, 1'b1, 141, "before the merge");
+    flags_across_reset(1'b1, 1'b0, 8, "after the load");
+
+    // Core reset one edge before the last word of an event whose region has dropped a word in its
+    // first cycles, so the event never ends and leaves the drop behind in the flag logic
+    wait_until(plan_end - 40);
+    region_words(urange(0, 7), list);
+    while (list.size() < 48)
+      list.push_back(pad_word());
+    event_plan = layout(list, 11, 0, 1'b1);
+    void'(send_spaced(event_plan, 0, 0, 0));
+    plan_core_reset(plan_end - 1, core_reset_min());
+    accept_probes(1'b1, 1'b0);
+    void'(send_truncated(1'b0, 1'b0, 1'b0, 11, 1'b1));
+    void'(send_truncated(1'b0, 1'b1, 1'b0, 11, 1'b1));
+    check_flag_plan("in an open event");
+
+    $display("flags: %0d bursts with bit 52 and %0d with bit 53 in the flag cases", region_flag_bursts - previous_region,
+             jet_flag_bursts - previous_jet);
+    check_counters();
+  endtask
diff -ruN a/tb/jet_model_pkg.sv b/tb/jet_model_pkg.sv
--- a/tb/jet_model_pkg.sv
+++ b/tb/jet_model_pkg.sv
@@ -266,17 +266,21 @@
     model_cluster_timed(list, c, tile, jets, dropped, close_step);
   endfunction
 
-  // Lane word: the event number in bits 51:44 of every beat, padding beats included
-  function automatic logic [63:0] model_lane_word(logic [43:0] jet, int number);
+  // Lane word: the event number in bits 51:44 and the truncation flags in bits 53:52 of every
+  // beat, padding beats included
+  function automatic logic [63:0] model_lane_word(logic [43:0] jet, int number, bit region_drop, bit jet_drop);
     logic [63:0] word;
     word = '0;
     word[43:0] = jet;
     word[51:44] = number[MODEL_NUMBER_W-1:0];
+    word[52] = region_drop;
+    word[53] = jet_drop;
     return word;
   endfunction
 
   // Whole event: filter, regions, clustering, merge. number counts every event that ends,
-  // early ones included, from 0 after a core reset.
+  // early ones included, from 0 after a core reset. Bit 52 of every beat is set when a region
+  // dropped a word of the event, and bit 53 when a tile dropped a core jet.
   function automatic void model_event(input logic [63:0] words[$], input int vertex, input int number,
                                       input model_feed_cfg_t f, input model_tile_cfg_t t[8],
                                       output logic [63:0] out[16], output int region_overflow,
@@ -288,6 +292,8 @@
     int dropped;
     int pick;
     logic [7:0] mask;
+    bit region_drop;
+    bit jet_drop;
 
     region_overflow = 0;
     jets_dropped = 0;
@@ -311,8 +317,10 @@
     end
 
     // pt descending, then tile, then jet index
+    region_drop = region_overflow > 0;
+    jet_drop = jets_dropped > 0;
     for (int beat = 0; beat < MODEL_OUT_JETS; beat++) begin
-      out[beat] = model_lane_word('0, number);
+      out[beat] = model_lane_word('0, number, region_drop, jet_drop);
       pick = -1;
       foreach (all_jets[index]) begin
         if (pick < 0
@@ -321,7 +329,7 @@
           pick = index;
       end
       if (pick >= 0) begin
-        out[beat] = model_lane_word(all_jets[pick], number);
+        out[beat] = model_lane_word(all_jets[pick], number, region_drop, jet_drop);
         all_jets.delete(pick);
         all_keys.delete(pick);
       end
diff -ruN a/tb/jet_model_selftest.sv b/tb/jet_model_selftest.sv
--- a/tb/jet_model_selftest.sv
+++ b/tb/jet_model_selftest.sv
@@ -406,6 +406,8 @@
     beats[13] = {20'b0, jet(1050, 450, 300, 1, 3)};
     beats[14] = {20'b0, jet(1000, -400, 110, 1, 0)};
     beats[15] = {20'b0, jet(1000, 128, -300, 1, 6)};
+    for (int beat = 0; beat < 16; beat++)
+      beats[beat][53:52] = 2'b11;
     check_event("region overflow", words, 0, 0, feed, tiles, beats, 1, 8);
 
     // empty event
@@ -436,6 +438,25 @@
       beats[beat] = 0;
     check_event("empty event 256", words, 0, 256, feed, tiles, beats, 0, 0);
 
+    // 17 equal words in tile 2's core: one jet of 16, one word dropped, bit 52 on every beat
+    words.delete();
+    for (int index = 0; index < 17; index++)
+      words.push_back(word(40, 128, 256, 0, 0));
+    foreach (beats[beat])
+      beats[beat] = 64'h0010_5000_0000_0000;
+    beats[0] = {12'h001, 8'd5, jet(640, 128, 256, 16, 2)};
+    check_event("region drop flag", words, 0, 5, feed, tiles, beats, 1, 0);
+
+    // nine lone words in tile 2's core: the lowest closes ninth and is dropped, bit 53 alone
+    words.delete();
+    for (int index = 0; index < 9; index++)
+      words.push_back(word(900 - 50 * index, 70 + 120 * (index % 2), 70 + 100 * (index / 2), 0, 0));
+    foreach (beats[beat])
+      beats[beat] = 64'h0020_5000_0000_0000;
+    for (int index = 0; index < 8; index++)
+      beats[index] = {12'h002, 8'd5, jet(900 - 50 * index, 70 + 120 * (index % 2), 70 + 100 * (index / 2), 1, 2)};
+    check_event("jet drop flag", words, 0, 5, feed, tiles, beats, 0, 1);
+
     if (failures == 0) begin
       $display("MODEL PASS %0d checks", checks);
     end else begin
