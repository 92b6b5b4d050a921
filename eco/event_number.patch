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
diff --git a/tb/jet_builder_tb.sv b/tb/jet_builder_tb.sv
index 7ef1c25..5151e53 100644
--- a/tb/jet_builder_tb.sv
+++ b/tb/jet_builder_tb.sv
@@ -142,6 +142,9 @@ module jet_builder_tb;
   longint spacing_min = NEVER;
   longint spacing_max = -1;
   int judged_total = 0;
+  int padding_beats = 0;
+  int cut_number = -1;
+  int cut_beats = 0;
   int window_events = 0;
   int window_old = 0;
 
@@ -160,6 +163,7 @@ module jet_builder_tb;
   longint last_accepted_end = 0;
   bit accepted_since_reset = 1'b0;
   int event_serial = 0;
+  int next_number = 0;
   event_record expected [$];
   event_record epoch_accepted [$];
   event_record all_events [$];
@@ -345,6 +349,12 @@ module jet_builder_tb;
     regset_t carried;
     bit carry;
     carry = 0;
+
+    // A burst cut by the reset keeps its event's number on every beat it still sends
+    cut_number = (expected.size() > 0) ? expected[0].number : -1;
+    for (int beat = 0; beat < beat_count; beat++)
+      check_number(beats[beat], cut_number, $sformatf("beat %0d of a burst cut by a core reset", beat));
+    cut_beats += beat_count;
     lost_total += expected.size();
     expected.delete();
     // A handshake that may be under way takes again after the reset
@@ -367,6 +377,7 @@ module jet_builder_tb;
     pending_vertex = 0;
     current_vertex = 0;
     accepted_since_reset = 0;
+    next_number = 0;
     core_reset_edge = at;
     jet_ignore_until = at + CORE_IDLE_EDGE - 2;
     beat_count = 0;
@@ -399,6 +410,8 @@ module jet_builder_tb;
       ended[lane] = 0;
     current.last = at;
     current.early = accepted_since_reset && (at - last_accepted_end < INTERVAL);
+    current.number = next_number;
+    next_number = (next_number + 1) % 256;
     all_events.push_back(current);
     if (current.early) begin
       early_total++;
@@ -410,7 +423,7 @@ module jet_builder_tb;
       same = 1;
       first_overflow = 0;
       for (int index = low; index <= high; index++) begin
-        event_output(current.words, current.vertex, take_set[index], out, overflow, dropped);
+        event_output(current.words, current.vertex, current.number, take_set[index], out, overflow, dropped);
         if (index == low)
           first_overflow = overflow;
         else if (overflow != first_overflow)
@@ -554,8 +567,19 @@ module jet_builder_tb;
   // ------------------------------------------------------------------
 
   function automatic string beat_text(logic [63:0] beat);
-    return $sformatf("pt %0d eta %0d phi %0d n %0d tile %0d%s", beat[15:0], $signed(beat[25:16]),
-                     $signed(beat[35:26]), beat[40:36], beat[43:41], (beat[63:44] != 0) ? " high bits set" : "");
+    return $sformatf("pt %0d eta %0d phi %0d n %0d tile %0d number %0d%s", beat[15:0], $signed(beat[25:16]),
+                     $signed(beat[35:26]), beat[40:36], beat[43:41], beat[51:44],
+                     (beat[63:52] != 0) ? " high bits set" : "");
+  endfunction
+
+  // Bits 63:44 of a beat: zero, then the event number
+  function automatic void check_number(logic [63:0] beat, int number, string what);
+    if (number < 0) begin
+      fail($sformatf("%s with no accepted event due", what));
+      return;
+    end
+    if (beat[63:44] !== {12'd0, 8'(number)})
+      fail($sformatf("%s: bits 63:44 are 0x%05h, expected event number %0d", what, beat[63:44], number));
   endfunction
 
   function automatic void judge_burst(longint at);
@@ -573,6 +597,14 @@ module jet_builder_tb;
     end
     record = expected.pop_front();
     judged_total++;
+    record.judged = 1;
+
+    // Event number on every beat, padding beats included
+    for (int beat = 0; beat < 16; beat++) begin
+      check_number(beats[beat], record.number, $sformatf("event %0d beat %0d", record.serial, beat));
+      if (beats[beat][43:0] == 44'd0)
+        padding_beats++;
+    end
 
     // Latency, presented to presented
     latency = at + 1 - record.last;
@@ -595,16 +627,17 @@ module jet_builder_tb;
     set_range(record.first, low, high);
     found = -1;
     for (int index = low; index <= high; index++) begin
-      event_output(record.words, record.vertex, take_set[index], out, overflow, dropped);
+      event_output(record.words, record.vertex, record.number, take_set[index], out, overflow, dropped);
       if (same_output(out, beats)) begin
         found = index;
         break;
       end
     end
     if (found < 0) begin
-      fail($sformatf("event %0d (edges %0d..%0d, %0d words, vertex %0d) output differs from the model under sets %0d..%0d",
-                     record.serial, record.first, record.last, record.words.size(), record.vertex, low, high));
-      event_output(record.words, record.vertex, take_set[high], out, overflow, dropped);
+      fail($sformatf("event %0d (edges %0d..%0d, %0d words, vertex %0d, number %0d) output differs from the model under sets %0d..%0d",
+                     record.serial, record.first, record.last, record.words.size(), record.vertex, record.number, low,
+                     high));
+      event_output(record.words, record.vertex, record.number, take_set[high], out, overflow, dropped);
       for (int beat = 0; beat < 16; beat++)
         if (out[beat] !== beats[beat])
           $display("  beat %0d expected %s, got %s", beat, beat_text(out[beat]), beat_text(beats[beat]));
@@ -625,6 +658,10 @@ module jet_builder_tb;
 
   function automatic void jet_monitor(longint at);
     if (at <= jet_ignore_until) begin
+      if (jet_tvalid === 1'b1 && cut_number >= 0) begin
+        check_number(jet_tdata, cut_number, "beat sent while a core reset stops the lane");
+        cut_beats++;
+      end
       beat_count = 0;
       return;
     end
@@ -1161,6 +1198,7 @@ module jet_builder_tb;
       "protocol": test_protocol();
       "review": test_review();
       "random": test_random();
+      "numbers": test_numbers();
       default: fail({"unknown test ", test_name});
     endcase
     drain_events();
@@ -1203,9 +1241,9 @@ module jet_builder_tb;
       $display("FIGURE latency_min_cycles %0d", latency_min);
       $display("FIGURE latency_max_cycles %0d", latency_max);
     end
-    $display("summary test=%s: %0d events accepted, %0d early, %0d lost to resets, %0d bursts judged, %0d ring packets, %0d commits accepted, %0d rejected, %0d status reads checked, %0d not decidable, %0d events met a take (%0d on the older set), %0d notes",
-             test_name, accepted_total, early_total, lost_total, judged_total, ring_returned, commits_accepted,
-             commits_rejected, status_checked, status_unknown, window_events, window_old, notes);
+    $display("summary test=%s: %0d events accepted, %0d early, %0d lost to resets, %0d bursts judged, %0d padding beats, %0d beats after a core reset, %0d ring packets, %0d commits accepted, %0d rejected, %0d status reads checked, %0d not decidable, %0d events met a take (%0d on the older set), %0d notes",
+             test_name, accepted_total, early_total, lost_total, judged_total, padding_beats, cut_beats, ring_returned,
+             commits_accepted, commits_rejected, status_checked, status_unknown, window_events, window_old, notes);
     if (judged_total == 0)
       fail("no event was judged");
     if (errors > 0)
diff --git a/tb/jet_builder_tb_pkg.sv b/tb/jet_builder_tb_pkg.sv
index d65de3f..c1597f5 100644
--- a/tb/jet_builder_tb_pkg.sv
+++ b/tb/jet_builder_tb_pkg.sv
@@ -189,13 +189,13 @@ package jet_builder_tb_pkg;
   endfunction
 
   // Model output of one event under one register image
-  function automatic void event_output(input logic [63:0] words[$], input int vertex, input regset_t set,
-                                       output logic [63:0] out[16], output int overflow,
+  function automatic void event_output(input logic [63:0] words[$], input int vertex, input int number,
+                                       input regset_t set, output logic [63:0] out[16], output int overflow,
                                        output int dropped);
     model_tile_cfg_t tiles[8];
     for (int tile = 0; tile < 8; tile++)
       tiles[tile] = tile_of(set, tile);
-    model_event(words, vertex, feed_of(set), tiles, out, overflow, dropped);
+    model_event(words, vertex, number, feed_of(set), tiles, out, overflow, dropped);
   endfunction
 
   // Event output with the feeder from one image and the tiles from another, for the mixing checks
@@ -208,7 +208,7 @@ package jet_builder_tb_pkg;
     int dropped;
     for (int tile = 0; tile < 8; tile++)
       tiles[tile] = tile_of(tile_set, tile);
-    model_event(words, vertex, feed_of(feed_set), tiles, out, overflow, dropped);
+    model_event(words, vertex, 0, feed_of(feed_set), tiles, out, overflow, dropped);
   endfunction
 
   function automatic bit same_output(logic [63:0] a[16], logic [63:0] b[16]);
@@ -225,6 +225,8 @@ package jet_builder_tb_pkg;
     longint last;
     int vertex;
     bit early;
+    int number;
+    bit judged;
     int set_used;
     logic [63:0] words [$];
   endclass
@@ -438,8 +440,8 @@ package jet_builder_tb_pkg;
     int overflow;
     int dropped;
     arrival_words(event_plan, words);
-    event_output(words, vertex, old_set, pure_old, overflow, dropped);
-    event_output(words, vertex, new_set, pure_new, overflow, dropped);
+    event_output(words, vertex, 0, old_set, pure_old, overflow, dropped);
+    event_output(words, vertex, 0, new_set, pure_new, overflow, dropped);
     event_output_mixed(words, vertex, new_set, old_set, mix_feed);
     event_output_mixed(words, vertex, old_set, new_set, mix_tile);
     return !same_output(pure_old, pure_new) && !same_output(pure_old, mix_feed) && !same_output(pure_old, mix_tile)
@@ -456,7 +458,7 @@ package jet_builder_tb_pkg;
     int overflow;
     int dropped;
     arrival_words(event_plan, words);
-    event_output(words, vertex, used, pure_output, overflow, dropped);
+    event_output(words, vertex, 0, used, pure_output, overflow, dropped);
     for (int tile = 0; tile < 8; tile++) begin
       tiles = used;
       tiles.tile[tile] = other.tile[tile];
diff --git a/tb/jet_builder_tb_tests.svh b/tb/jet_builder_tb_tests.svh
index 7aed6f5..9ca430f 100644
--- a/tb/jet_builder_tb_tests.svh
+++ b/tb/jet_builder_tb_tests.svh
@@ -692,8 +692,8 @@
     int overflow;
     int dropped;
     arrival_words(event_plan, words);
-    event_output(words, 0, one, out_one, overflow, dropped);
-    event_output(words, 0, other, out_other, overflow, dropped);
+    event_output(words, 0, 0, one, out_one, overflow, dropped);
+    event_output(words, 0, 0, other, out_other, overflow, dropped);
     return !same_output(out_one, out_other);
   endfunction
 
@@ -1317,3 +1317,260 @@
     end
     check_counters();
   endtask
+
+  // ------------------------------------------------------------------
+  // Event numbers
+  // ------------------------------------------------------------------
+
+  // Every planned event that ends, with the number it must take and whether its burst is sent
+  longint number_first [$];
+  int number_value [$];
+  bit number_accepted [$];
+  bit number_sent [$];
+  int planned_number = 0;
+
+  function automatic void drop_last_number();
+    void'(number_first.pop_back());
+    void'(number_value.pop_back());
+    void'(number_accepted.pop_back());
+    void'(number_sent.pop_back());
+  endfunction
+
+  function automatic void plan_number(longint first, bit accepted, bit sent);
+    number_first.push_back(first);
+    number_value.push_back(planned_number);
+    number_accepted.push_back(accepted);
+    number_sent.push_back(sent);
+    planned_number = (planned_number + 1) % 256;
+  endfunction
+
+  task automatic check_numbers(string what);
+    event_record record;
+    drain_events();
+    foreach (number_first[index]) begin
+      record = event_by_first(number_first[index]);
+      if (record == null)
+        fail($sformatf("%s: no event started at edge %0d", what, number_first[index]));
+      else if (record.number != number_value[index])
+        fail($sformatf("%s: event at edge %0d took number %0d, expected %0d", what, number_first[index],
+                       record.number, number_value[index]));
+      else if (record.early == number_accepted[index])
+        fail($sformatf("%s: event at edge %0d was %s", what, number_first[index], record.early ? "early" : "accepted"));
+      else if (record.judged != number_sent[index])
+        fail($sformatf("%s: event at edge %0d was %s", what, number_first[index],
+                       record.judged ? "sent after its reset" : "never sent"));
+    end
+    number_first.delete();
+    number_value.delete();
+    number_accepted.delete();
+    number_sent.delete();
+  endtask
+
+  // Accepted event one interval after the last accepted end, with jets or with padding beats alone.
+  // A span of 0 gives a one-cycle event of one word on each lane.
+  function automatic longint send_numbered(bit padding_only, int span, bit sent);
+    logic [63:0] list [$];
+    stim_event event_plan;
+    longint first;
+    int vertex;
+    vertex = urange(-100, 100);
+    list.delete();
+    if (!padding_only)
+      realistic(vertex, urange(1, 6), urange(0, 12), list);
+    while (list.size() > ((span == 0) ? 4 : 3 * span))
+      void'(list.pop_back());
+    event_plan = layout(list, span, (span == 0) ? 0 : urange(0, 2), span == 0);
+    first = first_word_edge(send_spaced(event_plan, vertex, 0, 0), event_plan);
+    plan_number(first, 1'b1, sent);
+    return first;
+  endfunction
+
+  // One-cycle early events at these offsets after the last accepted end, in rising order
+  function automatic void send_blips(int offsets [$]);
+    logic [63:0] word;
+    foreach (offsets[index]) begin
+      for (int lane = 0; lane < 4; lane++) begin
+        word = chance(50) ? pad_word() : neutral(urange(5, 900), urange(-500, 500), urange(-500, 500));
+        word[63] = 1'b1;
+        put_word(plan_end + offsets[index], lane, word, 1'b1);
+      end
+      plan_number(plan_end + offsets[index], 1'b0, 1'b0);
+      plan_first = max2(plan_first, plan_end + offsets[index]);
+    end
+  endfunction
+
+  // Early event of several cycles that ends offset cycles after the last accepted end
+  function automatic void send_early(int offset, int span);
+    logic [63:0] list [$];
+    stim_event event_plan;
+    longint first;
+    realistic(0, 4, 10, list);
+    event_plan = layout(list, span, 1, 1'b0);
+    first = plan_end + offset - span;
+    put_vertex(first, 0);
+    void'(send_event(event_plan, first));
+    plan_first = first;
+    plan_number(first_word_edge(first, event_plan), 1'b0, 1'b0);
+  endfunction
+
+  // Early events in runs of up to 120 between accepted events, so that the last accepted one takes target
+  task automatic advance_to(int target, bit padding_only, int span);
+    int needed;
+    int offsets [$];
+
+    // Early events count from an accepted end still ahead
+    if (plan_end < edge_count + 8)
+      void'(send_numbered(1'b0, span, 1'b1));
+    needed = (target - planned_number + 256) % 256;
+    while (needed > 0) begin
+      offsets.delete();
+      for (int index = 0; index < needed && index < 120; index++)
+        offsets.push_back(2 + index);
+      send_blips(offsets);
+      needed -= offsets.size();
+      if (needed > 0) begin
+        void'(send_numbered(1'b0, span, 1'b1));
+        needed--;
+      end
+    end
+    void'(send_numbered(padding_only, span, 1'b1));
+    wait_until(plan_end - 40);
+  endtask
+
+  task automatic test_numbers();
+    longint end_at;
+    longint entry;
+    regset_t set_b;
+    int span;
+    int previous_lost;
+    int previous_commits;
+    int previous_padding;
+    int previous_cut;
+    int cut_offsets [4] = '{147, 149, 156, 163};
+    int end_offsets [5] = '{-2, -1, 0, 1, 6};
+    span = 11;
+
+    // The start-up event took 0
+    drain_events();
+    if (next_number != 1)
+      fail($sformatf("numbers: next number %0d after the start-up event, expected 1", next_number));
+    planned_number = next_number;
+
+    // A gap of one: an early event of several cycles between two accepted ones
+    void'(send_numbered(1'b0, span, 1'b1));
+    send_early(100, span);
+    void'(send_numbered(1'b0, span, 1'b1));
+
+    // A gap of seven: early events one cycle after an accepted end, at its load, in the burst of
+    // the event before and one cycle before the next accepted end, which is a one-cycle event
+    wait_until(plan_end - 40);
+    send_blips('{1, 2, 6, 7, 12, 50, 143});
+    void'(send_numbered(1'b0, 0, 1'b1));
+    send_blips('{1});
+    void'(send_numbered(1'b0, span, 1'b1));
+    check_numbers("gaps");
+
+    // Wrap past 255 without a reset, through accepted events and then through early ones. The
+    // bursts of 0xa5 and 0x00 are padding alone.
+    previous_padding = padding_beats;
+    advance_to('h5a, 1'b0, span);
+    advance_to('ha5, 1'b1, span);
+    advance_to('hfd, 1'b0, span);
+    for (int index = 0; index < 4; index++)
+      void'(send_numbered(index == 2, span, 1'b1));
+    advance_to('hfc, 1'b0, span);
+    advance_to('h02, 1'b0, span);
+    check_numbers("wrap");
+    if (padding_beats - previous_padding < 32)
+      fail($sformatf("numbers: %0d padding beats in the wrap, expected two bursts of padding alone",
+                     padding_beats - previous_padding));
+
+    // Ring reset in a burst: the numbers go on
+    void'(send_numbered(1'b0, span, 1'b1));
+    plan_ring_reset(plan_end + latency_first - 8, ring_reset_min());
+    accept_probes(1'b0, 1'b1);
+    void'(send_numbered(1'b0, span, 1'b1));
+    send_blips('{3});
+    void'(send_numbered(1'b0, span, 1'b1));
+
+    // Take in a burst: the numbers go on
+    set_b = set_with(regset_default(), 5000, 5, 80);
+    write_set(set_b);
+    ring_drain();
+
+    // The commit goes first, and the event is placed so that the request comes back 155
+    // cycles after its end, 4 beats into its burst
+    wait_until(plan_end + 10);
+    @(negedge ring_clk);
+    previous_commits = commits_accepted;
+    entry = ring_edge + 20;
+    ring_plan[entry] = packet(OP_COMMIT, 0, 0, 1'b0, 18'd0);
+    ring_plan_force[entry] = 1'b0;
+    plan_not_before = clk_at_ring[ring_edge] + longint'(real'(entry + RING_LATENCY - 1 - ring_edge) * clk_per_ring())
+                      - (latency_first - 12) - span;
+    void'(send_numbered(1'b0, span, 1'b1));
+    plan_not_before = 0;
+    end_at = plan_end;
+    wait_until(plan_end - 40);
+    void'(send_numbered(1'b0, span, 1'b1));
+    send_blips('{1});
+    void'(send_numbered(1'b0, span, 1'b1));
+    check_numbers("ring reset and take in a burst");
+    if (commits_accepted != previous_commits + 1)
+      fail("numbers: the commit for the take in a burst was not accepted");
+    else if (clk_at_ring[commit_ret[commit_ret.size() - 1]] < end_at + latency_first - 19
+             || clk_at_ring[commit_ret[commit_ret.size() - 1]] > end_at + latency_first - 4)
+      fail($sformatf("bench: the commit came back at edge %0d, outside the burst that ends at edge %0d",
+                     clk_at_ring[commit_ret[commit_ret.size() - 1]], end_at + latency_first - 1));
+
+    // Core reset falling 147, 149, 156 and 163 cycles after an accepted end: the burst is lost or
+    // cut after 1, 8 or 15 beats, each beat it sends has its number, and the next event takes 0.
+    // The first cut event is 255 after a complete burst of 254.
+    advance_to('hfe, 1'b0, span);
+    foreach (cut_offsets[index]) begin
+      wait_until(plan_end - 40);
+      void'(send_numbered(1'b0, span, 1'b0));
+      previous_lost = lost_total;
+      previous_cut = cut_beats;
+      plan_core_reset(plan_end + cut_offsets[index], core_reset_min());
+      accept_probes(1'b1, 1'b0);
+      planned_number = 0;
+      plan_number(plan_first, 1'b1, 1'b1);
+      if (lost_total == previous_lost)
+        fail("bench: the core reset met no accepted event");
+      if (index > 0 && cut_beats == previous_cut)
+        fail($sformatf("bench: the core reset %0d cycles after the end cut no burst", cut_offsets[index]));
+      send_blips('{3});
+      void'(send_numbered(1'b0, span, 1'b1));
+      check_numbers($sformatf("core reset %0d cycles after an accepted end", cut_offsets[index]));
+    end
+
+    // Core reset falling from two edges before an event's end to its load, after an accepted end
+    // and after an early one
+    foreach (end_offsets[index]) begin
+      for (int early_end = 0; early_end < 2; early_end++) begin
+        wait_until(plan_end - 40);
+        void'(send_numbered(1'b0, span, 1'b0));
+        end_at = plan_end;
+        if (early_end) begin
+          send_blips('{20});
+          end_at = plan_end + 20;
+        end
+
+        // An event whose last word comes with the pin low is lost before it ends
+        if (end_offsets[index] <= 0)
+          drop_last_number();
+        plan_core_reset(end_at + end_offsets[index], core_reset_min());
+        accept_probes(1'b1, 1'b0);
+        planned_number = 0;
+        plan_number(plan_first, 1'b1, 1'b1);
+        void'(send_numbered(1'b0, span, 1'b1));
+        check_numbers($sformatf("core reset %0d cycles after an %s end", end_offsets[index],
+                                early_end ? "early" : "accepted"));
+      end
+    end
+
+    $display("numbers: %0d bursts judged, %0d padding beats, %0d beats checked while a core reset stopped a burst",
+             judged_total, padding_beats, cut_beats);
+    check_counters();
+  endtask
diff --git a/tb/jet_model_pkg.sv b/tb/jet_model_pkg.sv
index f1c29ef..bc864f1 100644
--- a/tb/jet_model_pkg.sv
+++ b/tb/jet_model_pkg.sv
@@ -5,6 +5,7 @@ package jet_model_pkg;
   localparam int MODEL_REGIONS = 8;
   localparam int MODEL_TILE_JETS = 8;
   localparam int MODEL_OUT_JETS = 16;
+  localparam int MODEL_NUMBER_W = 8;
 
   typedef struct {
     int z_window;
@@ -265,9 +266,18 @@ package jet_model_pkg;
     model_cluster_timed(list, c, tile, jets, dropped, close_step);
   endfunction
 
-  // Whole event: filter, regions, clustering, merge
+  // Lane word: the event number in bits 51:44 of every beat, padding beats included
+  function automatic logic [63:0] model_lane_word(logic [43:0] jet, int number);
+    logic [63:0] word;
+    word = '0;
+    word[43:0] = jet;
+    word[51:44] = number[MODEL_NUMBER_W-1:0];
+    return word;
+  endfunction
 
-  function automatic void model_event(input logic [63:0] words[$], input int vertex,
+  // Whole event: filter, regions, clustering, merge. number counts every event that ends,
+  // early ones included, from 0 after a core reset.
+  function automatic void model_event(input logic [63:0] words[$], input int vertex, input int number,
                                       input model_feed_cfg_t f, input model_tile_cfg_t t[8],
                                       output logic [63:0] out[16], output int region_overflow,
                                       output int jets_dropped);
@@ -302,7 +312,7 @@ package jet_model_pkg;
 
     // pt descending, then tile, then jet index
     for (int beat = 0; beat < MODEL_OUT_JETS; beat++) begin
-      out[beat] = '0;
+      out[beat] = model_lane_word('0, number);
       pick = -1;
       foreach (all_jets[index]) begin
         if (pick < 0
@@ -311,7 +321,7 @@ package jet_model_pkg;
           pick = index;
       end
       if (pick >= 0) begin
-        out[beat] = {20'b0, all_jets[pick]};
+        out[beat] = model_lane_word(all_jets[pick], number);
         all_jets.delete(pick);
         all_keys.delete(pick);
       end
diff --git a/tb/jet_model_selftest.sv b/tb/jet_model_selftest.sv
index d3e5bba..d4db3e5 100644
--- a/tb/jet_model_selftest.sv
+++ b/tb/jet_model_selftest.sv
@@ -90,13 +90,13 @@ module jet_model_selftest;
     end
   endtask
 
-  task automatic check_event(string name, logic [63:0] words[$], int vertex, model_feed_cfg_t f,
-                             model_tile_cfg_t t[8], logic [63:0] expected[16],
+  task automatic check_event(string name, logic [63:0] words[$], int vertex, int number,
+                             model_feed_cfg_t f, model_tile_cfg_t t[8], logic [63:0] expected[16],
                              int expected_overflow, int expected_dropped);
     logic [63:0] out[16];
     int overflow;
     int dropped;
-    model_event(words, vertex, f, t, out, overflow, dropped);
+    model_event(words, vertex, number, f, t, out, overflow, dropped);
     for (int beat = 0; beat < 16; beat++) begin
       checks++;
       if (out[beat] !== expected[beat]) begin
@@ -118,6 +118,7 @@ module jet_model_selftest;
   model_feed_cfg_t feed;
   model_feed_cfg_t custom;
   model_tile_cfg_t tiles[8];
+  model_tile_cfg_t custom_tiles[8];
   model_tile_cfg_t cfg;
 
   initial begin
@@ -370,14 +371,14 @@ module jet_model_selftest;
     beats[4] = {20'b0, jet(30, -400, 400, 1, 0)};
     beats[5] = {20'b0, jet(30, 128, -300, 1, 6)};
     beats[6] = {20'b0, jet(30, 400, -300, 1, 7)};
-    check_event("merge order", words, 0, feed, tiles, beats, 0, 0);
+    check_event("merge order", words, 0, 0, feed, tiles, beats, 0, 0);
 
     // a border word reaches regions 0 and 1 but is core only in tile 1
     words = '{word(60, -193, 100, 0, 0)};
     foreach (beats[beat])
       beats[beat] = 0;
     beats[0] = {20'b0, jet(60, -193, 100, 1, 1)};
-    check_event("border copy", words, 0, feed, tiles, beats, 0, 0);
+    check_event("border copy", words, 0, 0, feed, tiles, beats, 0, 0);
 
     // first S words of a region, more than 16 jets, a tie on the last beat
     words.delete();
@@ -405,13 +406,35 @@ module jet_model_selftest;
     beats[13] = {20'b0, jet(1050, 450, 300, 1, 3)};
     beats[14] = {20'b0, jet(1000, -400, 110, 1, 0)};
     beats[15] = {20'b0, jet(1000, 128, -300, 1, 6)};
-    check_event("region overflow", words, 0, feed, tiles, beats, 1, 8);
+    check_event("region overflow", words, 0, 0, feed, tiles, beats, 1, 8);
 
     // empty event
     words.delete();
     foreach (beats[beat])
       beats[beat] = 0;
-    check_event("empty event", words, 0, feed, tiles, beats, 0, 0);
+    check_event("empty event", words, 0, 0, feed, tiles, beats, 0, 0);
+
+    // Event number 5 on a jet beat and on the padding beats, packed as hex words
+    custom_tiles = tiles;
+    custom_tiles[2].r2 = 400;
+    words = '{word(40, 100, 100, 0, 0), word(40, 112, 100, 0, 0), word(20, 84, 100, 0, 0)};
+    foreach (beats[beat])
+      beats[beat] = 64'h0000_5000_0000_0000;
+    beats[0] = 64'h0000_5421_906a_0050;
+    beats[1] = 64'h0000_5411_9054_0014;
+    check_event("event number 5", words, 0, 5, feed, custom_tiles, beats, 0, 0);
+
+    // number modulo 256, with every bit of the field set on the padding beats
+    for (int beat = 0; beat < 16; beat++)
+      beats[beat] = {beats[beat][63:52], 8'ha5, beats[beat][43:0]};
+    check_event("event number 0x1a5", words, 0, 'h1a5, feed, custom_tiles, beats, 0, 0);
+    words.delete();
+    foreach (beats[beat])
+      beats[beat] = 64'h000f_f000_0000_0000;
+    check_event("empty event 255", words, 0, 255, feed, tiles, beats, 0, 0);
+    foreach (beats[beat])
+      beats[beat] = 0;
+    check_event("empty event 256", words, 0, 256, feed, tiles, beats, 0, 0);
 
     if (failures == 0) begin
       $display("MODEL PASS %0d checks", checks);
