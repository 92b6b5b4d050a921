// Top-level self-checking testbench of the 18-slot jet_builder
module jet_builder_tb;

  import jet_model_pkg::*;
  import jet_builder_tb_pkg::*;

  // Reset lengths, idle and first accepted edges, ring delay
  localparam int CORE_RESET_CLK_MIN = 16;
  localparam int CORE_RESET_RING_MIN = 3;
  localparam int RING_RESET_RING_MIN = 4;
  localparam int CORE_IDLE_EDGE = 4;
  localparam int CORE_ACCEPT_EDGE = 6;
  localparam int RING_IDLE_EDGE = 4;
  localparam int RING_ACCEPT_EDGE = 5;
  localparam int RING_LATENCY = 12;

  // Bench margins
  localparam int HANDSHAKE_RING = 12;
  localparam int OUTPUT_SLACK = 24;
  localparam int COUNT_DELAY = 12;
  localparam int LOAD_DELAY = 12;
  localparam longint NEVER = 64'sd1 <<< 60;

  // Pins
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] lane_tvalid = '0;
  logic [3:0] lane_tlast = '0;
  logic [255:0] lane_tdata = '0;
  logic pv_valid = 1'b0;
  logic [9:0] pv_z = '0;
  logic jet_tvalid;
  logic jet_tlast;
  logic [63:0] jet_tdata;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_i_valid = 1'b0;
  logic [31:0] ring_i_data = '0;
  logic ring_o_valid;
  logic [31:0] ring_o_data;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  jet_builder dut (
    .clk(clk),
    .rst_n(rst_n),
    .lane_tvalid(lane_tvalid),
    .lane_tlast(lane_tlast),
    .lane_tdata(lane_tdata),
    .pv_valid(pv_valid),
    .pv_z(pv_z),
    .jet_tvalid(jet_tvalid),
    .jet_tlast(jet_tlast),
    .jet_tdata(jet_tdata),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_i_valid(ring_i_valid),
    .ring_i_data(ring_i_data),
    .ring_o_valid(ring_o_valid),
    .ring_o_data(ring_o_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run control
  string test_name = "workload";
  int seed = 1;
  real clk_period_ns = 0.943;
  real ring_period_ns = 20.0;
  real ring_phase_ns = 3.3;
  int errors = 0;
  int notes = 0;
  longint edge_count = 0;
  longint ring_edge = 0;
  longint clk_at_ring [longint];

  // ------------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------------

  typedef struct packed {
    logic [3:0] valid;
    logic [3:0] last;
    logic [3:0][63:0] data;
    logic pv_valid;
    logic [9:0] pv_z;
  } beat_t;

  // Lane and reset plan
  beat_t plan [longint];
  bit rst_plan [longint];
  bit ring_rst_plan [longint];
  longint plan_last_edge = 0;

  // Spacing of planned events
  longint plan_end = -NEVER;
  longint plan_first = -NEVER;
  longint plan_not_before = 0;

  // Ring host
  regset_t written;
  regset_t committed;
  bit ring_in_reset = 1'b0;
  longint ring_accept_from = NEVER;
  longint ring_ignore_until = RING_IDLE_EDGE;
  logic [31:0] ring_queue [$];
  logic [31:0] ring_plan [longint];
  bit ring_plan_force [longint];
  logic [31:0] flight_packet [$];
  longint flight_edge [$];
  int ring_returned = 0;

  // Accepted commits, newest last
  longint commit_ret [$];
  regset_t commit_set [$];
  int commit_take [$];
  int commit_epoch [$];
  longint last_commit_ret = -NEVER;
  int commits_accepted = 0;
  int commits_rejected = 0;
  longint commit_accepted_entry = -1;

  // Status snapshots in order: the take they hold (-1 for zeros) and when they may land
  longint snap_lo [$];
  longint snap_hi_ring [$];
  int snap_take [$];
  int snap_epoch [$];
  int status_checked = 0;
  int status_unknown = 0;

  // Jet lane monitor
  longint jet_ignore_until = CORE_IDLE_EDGE;
  int beat_count = 0;
  logic [63:0] beats [16];
  longint latency_first = -1;
  longint latency_min = NEVER;
  longint latency_max = -1;
  longint previous_burst_edge = -1;
  int previous_burst_serial = -10;
  longint spacing_min = NEVER;
  longint spacing_max = -1;
  int judged_total = 0;
  int padding_beats = 0;
  int cut_number = -1;
  int cut_flags = -1;
  int cut_beats = 0;
  int region_flag_bursts = 0;
  int jet_flag_bursts = 0;
  int window_events = 0;
  int window_old = 0;

  // Core reference
  bit core_in_reset = 1'b0;
  longint core_accept_from = NEVER;
  longint core_reset_edge = 0;
  int core_epoch = 0;
  bit framed [4];
  bit ended [4];
  bit event_open = 1'b0;
  event_record current;
  int pv_count = 0;
  int pending_vertex = 0;
  int current_vertex = 0;
  longint last_accepted_end = 0;
  bit accepted_since_reset = 1'b0;
  int event_serial = 0;
  int next_number = 0;
  event_record expected [$];
  event_record epoch_accepted [$];
  event_record all_events [$];
  longint busy_lo [$];
  longint busy_hi [$];
  int accepted_total = 0;
  int early_total = 0;
  int lost_total = 0;

  // Counter increments of this epoch, each somewhere in [lo, hi]; amount -1 is unknown
  int inc_counter [$];
  longint inc_amount [$];
  longint inc_lo [$];
  longint inc_hi [$];

  // Takes of this epoch; index 0 is the default set
  regset_t take_set [$];
  longint take_lo [$];
  longint take_nominal_hi [$];
  longint take_hi [$];
  int set_floor = 0;

  longint spacing_from_serial = 0;

  function automatic void fail(string what);
    errors++;
    $display("BENCH FAIL test=%s seed=%0d edge=%0d ring_edge=%0d: %s", test_name, seed, edge_count, ring_edge, what);
    if (errors == 25) begin
      $display("BENCH FAIL test=%s seed=%0d: stopping after %0d errors", test_name, seed, errors);
      $finish;
    end
  endfunction

  function automatic void note(string what);
    notes++;
    $display("note test=%s edge=%0d: %s", test_name, edge_count, what);
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    ring_phase_ns = 0.5 + real'((phase_seed * 7919) % 1900) / 100.0;
    #(ring_phase_ns);
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  function automatic int clk_cycles(real ns);
    return int'($ceil(ns / clk_period_ns));
  endfunction

  function automatic int core_reset_min();
    int by_ring;
    by_ring = clk_cycles(CORE_RESET_RING_MIN * ring_period_ns);
    return (by_ring > CORE_RESET_CLK_MIN) ? by_ring : CORE_RESET_CLK_MIN;
  endfunction

  function automatic int ring_reset_min();
    return clk_cycles(RING_RESET_RING_MIN * ring_period_ns);
  endfunction

  function automatic real clk_per_ring();
    return ring_period_ns / clk_period_ns;
  endfunction

  // ------------------------------------------------------------------
  // Lane and reset plan, applied half a cycle ahead of the edge
  // ------------------------------------------------------------------

  function automatic void put_word(longint at, int lane, logic [63:0] word, bit last);
    beat_t beat;
    if (at <= edge_count + 1) begin
      fail($sformatf("bench: word planned for edge %0d too late", at));
      return;
    end
    beat = '0;
    if (plan.exists(at))
      beat = plan[at];
    if (beat.valid[lane]) begin
      fail($sformatf("bench: lane %0d already has a word at edge %0d", lane, at));
      return;
    end
    beat.valid[lane] = 1'b1;
    beat.last[lane] = last;
    beat.data[lane] = word;
    plan[at] = beat;
    plan_last_edge = max2(plan_last_edge, at);
  endfunction

  function automatic void put_vertex(longint at, int z);
    beat_t beat;
    if (at <= edge_count + 1) begin
      fail($sformatf("bench: vertex planned for edge %0d too late", at));
      return;
    end
    beat = '0;
    if (plan.exists(at))
      beat = plan[at];
    beat.pv_valid = 1'b1;
    beat.pv_z = z[9:0];
    plan[at] = beat;
  endfunction

  // The pin is low for the edges at .. at + cycles - 1
  function automatic void plan_core_reset(longint at, int cycles);
    rst_plan[at] = 1'b0;
    rst_plan[at + cycles] = 1'b1;
  endfunction

  function automatic void plan_ring_reset(longint at, int cycles);
    ring_rst_plan[at] = 1'b0;
    ring_rst_plan[at + cycles] = 1'b1;
  endfunction

  function automatic void drive_lanes(longint at);
    beat_t beat;
    beat = '0;
    if (plan.exists(at)) begin
      beat = plan[at];
      plan.delete(at);
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_tvalid[lane] = beat.valid[lane];
      lane_tlast[lane] = beat.valid[lane] ? beat.last[lane] : 1'($urandom);
      lane_tdata[64 * lane +: 64] = beat.valid[lane] ? beat.data[lane] : noise64();
    end
    pv_valid = beat.pv_valid;
    pv_z = beat.pv_valid ? beat.pv_z : 10'($urandom);
    if (rst_plan.exists(at)) begin
      rst_n = rst_plan[at];
      rst_plan.delete(at);
    end
    if (ring_rst_plan.exists(at)) begin
      ring_rst_n = ring_rst_plan[at];
      ring_rst_plan.delete(at);
    end
  endfunction

  // ------------------------------------------------------------------
  // Core reference: framing, vertex, early rule, counters
  // ------------------------------------------------------------------

  function automatic void count(int counter, longint amount, longint low, longint high);
    if (amount == 0)
      return;
    inc_counter.push_back(counter);
    inc_amount.push_back(amount);
    inc_lo.push_back(low);
    inc_hi.push_back(high);
  endfunction

  function automatic void new_epoch();
    core_epoch++;
    take_set.delete();
    take_lo.delete();
    take_nominal_hi.delete();
    take_set.push_back(regset_default());
    take_lo.push_back(-NEVER);
    take_nominal_hi.push_back(-NEVER);
    set_floor = 0;
    inc_counter.delete();
    inc_amount.delete();
    inc_lo.delete();
    inc_hi.delete();
    epoch_accepted.delete();
    busy_lo.delete();
    busy_hi.delete();
  endfunction

  function automatic void core_reset_begin(longint at);
    regset_t carried;
    bit carry;
    carry = 0;

    // A burst cut by the reset keeps its event's number and flags on every beat it still sends
    cut_number = (expected.size() > 0) ? expected[0].number : -1;
    cut_flags = (expected.size() > 0) ? model_flags(expected[0]) : -1;
    for (int beat = 0; beat < beat_count; beat++) begin
      check_number(beats[beat], cut_number, $sformatf("beat %0d of a burst cut by a core reset", beat));
      check_flags(beats[beat], cut_flags, $sformatf("beat %0d of a burst cut by a core reset", beat));
    end
    cut_beats += beat_count;
    lost_total += expected.size();
    expected.delete();
    // A handshake that may be under way takes again after the reset
    if (commit_ret.size() > 0 && commit_open_possible(at)) begin
      carry = 1;
      carried = commit_set[commit_set.size() - 1];
    end
    new_epoch();
    if (carry) begin
      take_set.push_back(carried);
      take_lo.push_back(at);
      take_nominal_hi.push_back(NEVER);
    end
    for (int lane = 0; lane < 4; lane++) begin
      framed[lane] = 0;
      ended[lane] = 0;
    end
    event_open = 0;
    pv_count = 0;
    pending_vertex = 0;
    current_vertex = 0;
    accepted_since_reset = 0;
    next_number = 0;
    core_reset_edge = at;
    jet_ignore_until = at + CORE_IDLE_EDGE - 2;
    beat_count = 0;
  endfunction

  function automatic void open_event(longint at);
    current = new;
    current.serial = event_serial++;
    current.first = at;
    current.set_used = -1;
    event_open = 1;
    if (pv_count == 0)
      count(CNT_MISSING_VERTEX, 1, at, at + COUNT_DELAY);
    else
      current_vertex = pending_vertex;
    pv_count = 0;
    current.vertex = current_vertex;
  endfunction

  function automatic void close_event(longint at);
    int low;
    int high;
    logic [63:0] out [16];
    int overflow;
    int dropped;
    int first_overflow;
    bit same;
    event_open = 0;
    for (int lane = 0; lane < 4; lane++)
      ended[lane] = 0;
    current.last = at;
    current.early = accepted_since_reset && (at - last_accepted_end < INTERVAL);
    current.number = next_number;
    next_number = (next_number + 1) % 256;
    all_events.push_back(current);
    if (current.early) begin
      early_total++;
      count(CNT_EARLY, 1, at, at + COUNT_DELAY);
      busy_lo.push_back(current.first);
      busy_hi.push_back(at + 4);
      // Overflow counts of a dropped event stay; its set is judged as for an accepted one
      set_range(current.first, low, high);
      same = 1;
      first_overflow = 0;
      for (int index = low; index <= high; index++) begin
        event_output(current.words, current.vertex, current.number, take_set[index], out, overflow, dropped);
        if (index == low)
          first_overflow = overflow;
        else if (overflow != first_overflow)
          same = 0;
      end
      count(CNT_OVERFLOW, same ? first_overflow : -1, current.first, at + COUNT_DELAY);
    end else begin
      accepted_total++;
      accepted_since_reset = 1;
      last_accepted_end = at;
      expected.push_back(current);
      epoch_accepted.push_back(current);
      busy_lo.push_back(current.first);
      busy_hi.push_back(at + LOAD_DELAY + TILE_WINDOW + 4);
    end
  endfunction

  function automatic void frame_step(longint at);
    logic [63:0] word;
    if (pv_valid === 1'b1) begin
      if (pv_count > 0)
        count(CNT_PROTOCOL, 1, at, at + COUNT_DELAY);
      pv_count++;
      pending_vertex = signed10(18'(pv_z));
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_tvalid[lane] !== 1'b1)
        continue;
      word = lane_tdata[64 * lane +: 64];
      if (!framed[lane]) begin
        if (word[63] !== 1'b1)
          continue;
        framed[lane] = 1;
      end
      if (ended[lane]) begin
        count(CNT_PROTOCOL, 1, at, at + COUNT_DELAY);
        continue;
      end
      if (!event_open)
        open_event(at);
      current.words.push_back(word);
      if (lane_tlast[lane] === 1'b1)
        ended[lane] = 1;
    end
    if (event_open && ended[0] && ended[1] && ended[2] && ended[3])
      close_event(at);
  endfunction

  function automatic void core_reference(longint at);
    if (rst_n !== 1'b1) begin
      if (!core_in_reset)
        core_reset_begin(at);
      core_in_reset = 1;
      core_accept_from = NEVER;
      return;
    end
    if (core_in_reset) begin
      core_in_reset = 0;
      core_accept_from = at + CORE_ACCEPT_EDGE - 1;
    end
    if (at >= core_accept_from)
      frame_step(at);
  endfunction

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    core_reference(edge_count);
  end

  // ------------------------------------------------------------------
  // Which set an event may use
  // ------------------------------------------------------------------

  // First edge at or after t at which the block is surely idle, NEVER while that is not yet known
  function automatic longint idle_after(longint t);
    longint point;
    bit moved;
    point = t;
    moved = 1;
    while (moved) begin
      moved = 0;
      foreach (busy_lo[index]) begin
        if (busy_lo[index] - 4 <= point && point <= busy_hi[index] + 4) begin
          point = busy_hi[index] + 5;
          moved = 1;
        end
      end
    end
    if (event_open && current.first - 4 <= point)
      return NEVER;
    if (point > edge_count - 2)
      return NEVER;
    return point;
  endfunction

  // Latest edge by which a take made by edge t has surely been applied
  function automatic longint applied_bound(longint t);
    longint bound;
    if (t >= NEVER)
      return NEVER;
    bound = idle_after(t);
    foreach (epoch_accepted[index]) begin
      if (epoch_accepted[index].first > t) begin
        bound = min2(bound, epoch_accepted[index].last + LOAD_DELAY);
        break;
      end
    end
    return bound;
  endfunction

  function automatic void refresh_take_hi();
    longint high;
    longint applied;
    take_hi.delete();
    foreach (take_lo[index]) begin
      high = take_nominal_hi[index];
      if (index >= 2 && high < NEVER) begin
        applied = applied_bound(take_hi[index - 1]);
        high = (applied >= NEVER) ? NEVER : max2(high, applied + 4);
      end
      take_hi.push_back(high);
    end
  endfunction

  function automatic void set_range(longint first, output int low, output int high);
    refresh_take_hi();
    low = set_floor;
    high = set_floor;
    foreach (take_lo[index]) begin
      if (take_lo[index] <= first && index > high)
        high = index;
      if (take_hi[index] < first && index > low)
        low = index;
    end
    if (high < low)
      high = low;
  endfunction

  // ------------------------------------------------------------------
  // Jet lane monitor
  // ------------------------------------------------------------------

  function automatic string beat_text(logic [63:0] beat);
    return $sformatf("pt %0d eta %0d phi %0d n %0d tile %0d number %0d flags %0b%0b%s", beat[15:0],
                     $signed(beat[25:16]), $signed(beat[35:26]), beat[40:36], beat[43:41], beat[51:44], beat[53],
                     beat[52], (beat[63:54] != 0) ? " high bits set" : "");
  endfunction

  // Bits 63:54 and 51:44 of a beat: zero and the event number. The flags in 53:52 are judged apart.
  function automatic void check_number(logic [63:0] beat, int number, string what);
    if (number < 0) begin
      fail($sformatf("%s with no accepted event due", what));
      return;
    end
    if ({beat[63:54], beat[51:44]} !== {10'd0, 8'(number)})
      fail($sformatf("%s: bits 63:54 and 51:44 are 0x%03h and 0x%02h, expected zero and event number %0d", what,
                     beat[63:54], beat[51:44], number));
  endfunction

  // Flags that the model gives an event under every set it may use, or -1 where the sets disagree
  function automatic int model_flags(event_record record);
    int low;
    int high;
    int flags;
    logic [63:0] out [16];
    int overflow;
    int dropped;
    set_range(record.first, low, high);
    flags = -1;
    for (int index = low; index <= high; index++) begin
      event_output(record.words, record.vertex, record.number, take_set[index], out, overflow, dropped);
      if (index == low)
        flags = int'(out[0][53:52]);
      else if (flags != int'(out[0][53:52]))
        return -1;
    end
    return flags;
  endfunction

  function automatic void check_flags(logic [63:0] beat, int flags, string what);
    if (flags >= 0 && beat[53:52] !== 2'(flags))
      fail($sformatf("%s: flags %0b%0b, expected %0b%0b", what, beat[53], beat[52], flags / 2, flags % 2));
  endfunction

  function automatic void judge_burst(longint at);
    event_record record;
    longint latency;
    int low;
    int high;
    int found;
    logic [63:0] out [16];
    int overflow;
    int dropped;
    if (expected.size() == 0) begin
      fail("16 jet beats with no accepted event due");
      return;
    end
    record = expected.pop_front();
    judged_total++;
    record.judged = 1;

    // Event number on every beat, padding beats included, and the same flags on every beat
    for (int beat = 0; beat < 16; beat++) begin
      check_number(beats[beat], record.number, $sformatf("event %0d beat %0d", record.serial, beat));
      if (beats[beat][53:52] !== beats[0][53:52])
        fail($sformatf("event %0d beat %0d: flags %0b%0b, beat 0 has %0b%0b", record.serial, beat, beats[beat][53],
                       beats[beat][52], beats[0][53], beats[0][52]));
      if (beats[beat][43:0] == 44'd0)
        padding_beats++;
    end
    record.flags = int'(beats[0][53:52]);
    region_flag_bursts += int'(beats[0][52]);
    jet_flag_bursts += int'(beats[0][53]);

    // Latency, presented to presented
    latency = at + 1 - record.last;
    latency_min = min2(latency_min, latency);
    latency_max = max2(latency_max, latency);
    if (latency_first < 0)
      latency_first = latency;
    else if (latency != latency_first)
      fail($sformatf("event %0d latency %0d, earlier events %0d", record.serial, latency, latency_first));
    if (latency > LATENCY_LIMIT)
      fail($sformatf("event %0d latency %0d over the limit %0d", record.serial, latency, LATENCY_LIMIT));
    if (latency != LATENCY)
      fail($sformatf("event %0d latency %0d, the schedule gives %0d", record.serial, latency, LATENCY));
    if (previous_burst_serial == record.serial - 1 && record.serial > spacing_from_serial) begin
      spacing_min = min2(spacing_min, at - previous_burst_edge);
      spacing_max = max2(spacing_max, at - previous_burst_edge);
    end
    previous_burst_edge = at;
    previous_burst_serial = record.serial;

    // Content against the model under each set the event may use
    set_range(record.first, low, high);
    found = -1;
    for (int index = low; index <= high; index++) begin
      event_output(record.words, record.vertex, record.number, take_set[index], out, overflow, dropped);
      if (same_output(out, beats)) begin
        found = index;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("event %0d (edges %0d..%0d, %0d words, vertex %0d, number %0d) output differs from the model under sets %0d..%0d",
                     record.serial, record.first, record.last, record.words.size(), record.vertex, record.number, low,
                     high));
      event_output(record.words, record.vertex, record.number, take_set[high], out, overflow, dropped);
      for (int beat = 0; beat < 16; beat++)
        if (out[beat] !== beats[beat])
          $display("  beat %0d expected %s, got %s", beat, beat_text(out[beat]), beat_text(beats[beat]));
      set_floor = high;
      record.set_used = high;
      return;
    end
    record.set_used = found;
    set_floor = found;
    if (high > low) begin
      window_events++;
      if (found < high)
        window_old++;
    end
    count(CNT_OVERFLOW, overflow, record.first, record.last + COUNT_DELAY);
    count(CNT_JETS_DROPPED, dropped, record.last, record.last + LOAD_DELAY + TILE_WINDOW + COUNT_DELAY);
  endfunction

  function automatic void jet_monitor(longint at);
    if (at <= jet_ignore_until) begin
      if (jet_tvalid === 1'b1 && cut_number >= 0) begin
        check_number(jet_tdata, cut_number, "beat sent while a core reset stops the lane");
        check_flags(jet_tdata, cut_flags, "beat sent while a core reset stops the lane");
        cut_beats++;
      end
      beat_count = 0;
      return;
    end
    if ($isunknown(jet_tvalid)) begin
      fail("jet_tvalid unknown");
      return;
    end
    if (jet_tvalid) begin
      if ($isunknown(jet_tdata) || $isunknown(jet_tlast))
        fail("jet beat with unknown bits");
      beats[beat_count] = jet_tdata;
      if (jet_tlast !== (beat_count == 15))
        fail($sformatf("jet_tlast %0b on beat %0d", jet_tlast, beat_count));
      beat_count++;
      if (beat_count == 16) begin
        judge_burst(at);
        beat_count = 0;
      end
    end else begin
      if (beat_count != 0) begin
        fail($sformatf("jet burst broken after %0d beats", beat_count));
        beat_count = 0;
      end
      if (jet_tlast !== 1'b0 || jet_tdata !== 64'd0)
        fail("jet_tlast or jet_tdata not zero between bursts");
    end
    if (expected.size() > 0 && at > expected[0].last + LATENCY_LIMIT + OUTPUT_SLACK) begin
      fail($sformatf("no output for event %0d that ended at edge %0d", expected[0].serial, expected[0].last));
      void'(expected.pop_front());
    end
  endfunction

  always @(negedge clk) begin
    jet_monitor(edge_count);
    drive_lanes(edge_count + 1);
  end

  // ------------------------------------------------------------------
  // Ring host: reference of every node, commits and the status snapshot
  // ------------------------------------------------------------------

  function automatic bit commit_open_possible(longint at);
    longint ret;
    ret = commit_ret[commit_ret.size() - 1];
    if (!clk_at_ring.exists(ret))
      return 1;
    return at <= clk_at_ring[ret] + longint'((HANDSHAKE_RING + 2) * clk_per_ring());
  endfunction

  function automatic longint ring_of_clk(longint clk_edge);
    longint estimate;
    if (clk_edge >= NEVER)
      return NEVER;
    if (clk_edge > edge_count)
      return ring_edge + 1 + longint'(real'(clk_edge - edge_count) / clk_per_ring());
    estimate = ring_edge;
    while (estimate > 1 && clk_at_ring.exists(estimate - 1) && clk_at_ring[estimate - 1] >= clk_edge)
      estimate--;
    return estimate;
  endfunction

  function automatic void ring_reset_begin(longint at);
    flight_packet.delete();
    flight_edge.delete();
    written = regset_default();
    committed = regset_default();
    last_commit_ret = -NEVER;
    ring_ignore_until = at + RING_IDLE_EDGE - 2;
    snap_lo.push_back(at);
    snap_hi_ring.push_back(at);
    snap_take.push_back(-1);
    snap_epoch.push_back(core_epoch);
    // A take still to be made may be skipped while the ring reset is seen
    if (take_lo.size() > 1 && clk_at_ring.exists(at)) begin
      if (take_nominal_hi[take_nominal_hi.size() - 1] >= clk_at_ring[at] - 4)
        take_nominal_hi[take_nominal_hi.size() - 1] = NEVER;
    end
  endfunction

  function automatic void ring_reference(longint at);
    if (ring_rst_n !== 1'b1) begin
      if (!ring_in_reset)
        ring_reset_begin(at);
      ring_in_reset = 1;
      ring_accept_from = NEVER;
      return;
    end
    if (ring_in_reset) begin
      ring_in_reset = 0;
      ring_accept_from = at + RING_ACCEPT_EDGE - 1;
    end
  endfunction

  // Counters as they stood at take index, per counter; known 0 where they cannot be told
  function automatic void snapshot_value(int take, int epoch, output longint value [5], output bit known [5]);
    longint low;
    longint high;
    longint sum [5];
    for (int counter = 0; counter < 5; counter++) begin
      sum[counter] = 0;
      known[counter] = 1;
      value[counter] = 0;
    end
    if (take < 0) begin
      return;
    end
    refresh_take_hi();
    if (epoch != core_epoch || take >= take_lo.size() || take_hi[take] >= NEVER) begin
      for (int counter = 0; counter < 5; counter++)
        known[counter] = 0;
      return;
    end
    low = take_lo[take];
    high = take_hi[take];
    foreach (inc_counter[index]) begin
      if (inc_hi[index] < low) begin
        if (inc_amount[index] < 0)
          known[inc_counter[index]] = 0;
        else
          sum[inc_counter[index]] += inc_amount[index];
      end else if (inc_lo[index] <= high) begin
        known[inc_counter[index]] = 0;
      end
    end
    foreach (expected[index]) begin
      if (expected[index].first <= high) begin
        known[CNT_OVERFLOW] = 0;
        known[CNT_JETS_DROPPED] = 0;
      end
    end
    if (event_open && current.first <= high)
      known[CNT_OVERFLOW] = 0;
    for (int counter = 0; counter < 5; counter++)
      value[counter] = saturate16(sum[counter]);
  endfunction

  // Latest ring edge by which snapshot index has surely landed in the status registers
  function automatic longint snapshot_landed(int index);
    if (snap_take[index] < 0)
      return snap_hi_ring[index];
    if (snap_epoch[index] != core_epoch || snap_take[index] >= take_hi.size())
      return NEVER;
    if (take_hi[snap_take[index]] >= NEVER)
      return NEVER;
    return max2(snap_hi_ring[index], ring_of_clk(take_hi[snap_take[index]]) + HANDSHAKE_RING);
  endfunction

  // Values a status read entering at ring edge entry may return: the snapshot that has surely
  // landed, or any later one that may have
  function automatic void status_values(int counter, longint entry, output longint values [$], output bit known);
    int certain;
    longint value [5];
    bit value_known [5];
    values.delete();
    certain = -1;
    refresh_take_hi();
    foreach (snap_lo[index])
      if (snapshot_landed(index) < entry)
        certain = index;
    known = (certain >= 0);
    foreach (snap_lo[index]) begin
      if (index < certain || (index > certain && snap_lo[index] > entry + 1))
        continue;
      snapshot_value(snap_take[index], snap_epoch[index], value, value_known);
      if (!value_known[counter])
        known = 0;
      values.push_back(value[counter]);
    end
  endfunction

  function automatic void judge_commit(longint entry, longint at, bit accepted);
    bit must_reject;
    bit must_accept;
    longint free_from;
    must_reject = entry <= last_commit_ret + 1;
    free_from = last_commit_ret + HANDSHAKE_RING;
    if (commit_take.size() > 0 && commit_epoch[commit_epoch.size() - 1] == core_epoch
        && commit_take[commit_take.size() - 1] >= 0 && last_commit_ret > -NEVER) begin
      refresh_take_hi();
      free_from = max2(free_from, ring_of_clk(take_hi[commit_take[commit_take.size() - 1]]) + HANDSHAKE_RING);
    end else if (last_commit_ret > -NEVER) begin
      free_from = NEVER;
    end
    must_accept = entry > free_from && !core_in_reset;
    if (accepted && must_reject)
      fail($sformatf("commit entering at ring edge %0d accepted while the commit back at %0d was outstanding",
                     entry, last_commit_ret));
    if (!accepted && must_accept)
      fail($sformatf("commit entering at ring edge %0d rejected with no commit outstanding", entry));
  endfunction

  function automatic void accept_commit(longint at);
    longint low;
    longint high;
    committed = written;
    last_commit_ret = at;
    commits_accepted++;
    commit_ret.push_back(at);
    commit_set.push_back(committed);
    commit_epoch.push_back(core_epoch);
    low = clk_at_ring.exists(at - 2) ? clk_at_ring[at - 2] : 0;
    high = clk_at_ring[at] + longint'(2.0 * clk_per_ring()) + 10;
    if (core_in_reset || core_accept_from >= NEVER || core_accept_from > low - 4) begin
      low = max2(low, core_reset_edge);
      high = NEVER;
    end
    take_set.push_back(committed);
    take_lo.push_back(low);
    take_nominal_hi.push_back(high);
    commit_take.push_back(take_set.size() - 1);
    snap_lo.push_back(at);
    snap_hi_ring.push_back(at + HANDSHAKE_RING);
    snap_take.push_back(take_set.size() - 1);
    snap_epoch.push_back(core_epoch);
  endfunction

  function automatic void ring_judge(logic [31:0] sent, longint entry, longint at, logic [31:0] got);
    logic [1:0] op;
    int node;
    int addr;
    logic [17:0] data;
    logic [31:0] want;
    bit data_known;
    longint values [$];
    bit values_known;
    bit matched;
    op = sent[31:30];
    node = int'(sent[29:26]);
    addr = int'(sent[25:19]);
    data = sent[17:0];
    want = sent;
    data_known = 1;
    case (op)
      OP_READ: begin
        if (node <= 8) begin
          want[18] = 1'b1;
          want[17:0] = '0;
          if (addr < node_regs(node)) begin
            want[17:0] = get_reg(written, node, addr);
          end else if (addr >= ADDR_COMMITTED && addr - ADDR_COMMITTED < node_regs(node)) begin
            want[17:0] = get_reg(committed, node, addr - ADDR_COMMITTED);
          end else if (node == 0 && addr >= ADDR_STATUS && addr < ADDR_STATUS + STATUS_REGS) begin
            status_values(addr - ADDR_STATUS, entry, values, values_known);
            data_known = 0;
            if (values_known) begin
              matched = 0;
              foreach (values[index])
                if (got[17:0] == 18'(values[index]))
                  matched = 1;
              status_checked++;
              if (!matched)
                fail($sformatf("status 0x%0h reads %0d, expected %p", addr, got[17:0], values));
            end else begin
              status_unknown++;
            end
          end
        end
      end
      OP_WRITE: begin
        if (node <= 8 && addr < node_regs(node)) begin
          put_reg(written, node, addr, data);
          want[18] = 1'b1;
        end else if (node == 15 && addr < TILE_REGS) begin
          for (int tile = 1; tile <= 8; tile++)
            put_reg(written, tile, addr, data);
          want[18] = 1'b1;
        end
      end
      OP_COMMIT: begin
        if (!sent[18]) begin
          judge_commit(entry, at, !got[18]);
          want[18] = got[18];
          if (!got[18]) begin
            commit_accepted_entry = entry;
            accept_commit(at);
          end else begin
            commits_rejected++;
          end
        end
      end
      default: begin
      end
    endcase
    if (data_known ? (got !== want) : (got[31:18] !== want[31:18]))
      fail($sformatf("ring packet 0x%08h came back as 0x%08h, expected 0x%08h", sent, got, want));
  endfunction

  function automatic void ring_monitor(longint at);
    logic [31:0] sent;
    longint entry;
    if (at <= ring_ignore_until)
      return;
    if ($isunknown(ring_o_valid)) begin
      fail("ring_o_valid unknown");
      return;
    end
    if (ring_in_reset) begin
      if (ring_o_valid)
        fail("ring_o_valid high during ring reset");
      return;
    end
    if (ring_o_valid) begin
      if (flight_packet.size() == 0) begin
        fail($sformatf("ring packet 0x%08h with none on the ring", ring_o_data));
        return;
      end
      sent = flight_packet.pop_front();
      entry = flight_edge.pop_front();
      ring_returned++;
      if (at + 1 - entry != RING_LATENCY)
        fail($sformatf("ring packet 0x%08h took %0d ring cycles", sent, at + 1 - entry));
      ring_judge(sent, entry, at, ring_o_data);
    end
    if (flight_packet.size() > 0 && at + 1 - flight_edge[0] > RING_LATENCY) begin
      fail($sformatf("ring packet 0x%08h sent at ring edge %0d never came back", flight_packet[0], flight_edge[0]));
      void'(flight_packet.pop_front());
      void'(flight_edge.pop_front());
    end
  endfunction

  function automatic void drive_ring(longint at);
    logic [31:0] packet_value;
    bit send;
    bit force_send;
    send = 0;
    force_send = 0;
    if (ring_plan.exists(at)) begin
      packet_value = ring_plan[at];
      force_send = ring_plan_force[at];
      ring_plan.delete(at);
      ring_plan_force.delete(at);
      send = 1;
    end else if (ring_queue.size() > 0 && at >= ring_accept_from) begin
      packet_value = ring_queue.pop_front();
      send = 1;
    end
    ring_i_valid = send;
    ring_i_data = send ? packet_value : $urandom;
    if (send && at >= ring_accept_from) begin
      flight_packet.push_back(packet_value);
      flight_edge.push_back(at);
    end else if (send && !force_send) begin
      fail("bench: planned ring packet falls in a ring reset");
    end
  endfunction

  always @(posedge ring_clk) begin
    ring_edge = ring_edge + 1;
    clk_at_ring[ring_edge] = edge_count;
    ring_reference(ring_edge);
  end

  always @(negedge ring_clk) begin
    ring_monitor(ring_edge);
    drive_ring(ring_edge + 1);
  end

  // ------------------------------------------------------------------
  // Host helpers
  // ------------------------------------------------------------------

  function automatic void ring_write(int node, int addr, int data);
    ring_queue.push_back(packet(OP_WRITE, node, addr, 1'b0, 18'(data)));
  endfunction

  function automatic void ring_read(int node, int addr);
    ring_queue.push_back(packet(OP_READ, node, addr, 1'b0, 18'($urandom)));
  endfunction

  function automatic void ring_commit();
    ring_queue.push_back(packet(OP_COMMIT, 0, 0, 1'b0, 18'd0));
  endfunction

  task automatic wait_until(longint at);
    while (edge_count < at)
      @(negedge clk);
  endtask

  task automatic wait_ring(int count_edges);
    repeat (count_edges) @(negedge ring_clk);
  endtask

  task automatic ring_drain();
    while (ring_queue.size() > 0 || flight_packet.size() > 0 || ring_plan.size() > 0)
      @(negedge ring_clk);
  endtask

  // Commit and wait until its handshake has surely finished
  task automatic commit_settle();
    int previous_count;
    previous_count = commits_accepted;
    ring_commit();
    ring_drain();
    if (commits_accepted == previous_count)
      fail("commit with nothing outstanding was rejected");
    wait_ring(HANDSHAKE_RING + 6);
  endtask

  task automatic read_all_status();
    for (int addr = 0; addr < STATUS_REGS; addr++)
      ring_read(0, ADDR_STATUS + addr);
    ring_drain();
  endtask

  // Commit at a quiet moment, commit again and read the first one's snapshot behind it
  task automatic check_counters();
    wait_until(max2(plan_last_edge, edge_count) + LATENCY_LIMIT + OUTPUT_SLACK);
    commit_settle();
    ring_commit();
    read_all_status();
    wait_ring(HANDSHAKE_RING + 2);
  endtask

  task automatic write_set(regset_t set);
    regset_t image;
    image = written;
    for (int addr = 0; addr < TOP_REGS; addr++)
      if (set.top[addr] != image.top[addr])
        ring_write(0, addr, int'(set.top[addr]));
    for (int tile = 0; tile < 8; tile++)
      for (int addr = 0; addr < TILE_REGS; addr++)
        if (set.tile[tile][addr] != image.tile[tile][addr])
          ring_write(1 + tile, addr, int'(set.tile[tile][addr]));
  endtask

  task automatic read_every_register();
    for (int node = 0; node < NODES; node++)
      for (int addr = 0; addr < node_regs(node); addr++) begin
        ring_read(node, addr);
        ring_read(node, ADDR_COMMITTED + addr);
      end
    ring_drain();
  endtask

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------

  function automatic longint send_event(stim_event event_plan, longint first);
    foreach (event_plan.word[index])
      put_word(first + event_plan.offset[index], event_plan.lane[index], event_plan.word[index],
               event_plan.last[index]);
    return first + event_plan.span;
  endfunction

  // Next event ends one interval after the last planned end (or later when asked), with its vertex word
  function automatic longint send_spaced(stim_event event_plan, int vertex, int extra, int vertex_mode);
    longint first;
    longint at;
    first = max2(max2(edge_count + 6, plan_last_edge + 1), plan_not_before);
    if (plan_end > -NEVER)
      first = max2(first, plan_end + INTERVAL + extra - event_plan.span);
    if (vertex_mode == 0) begin
      at = first - urange(0, 3);
      if (at <= plan_first || at <= edge_count + 1)
        at = first;
      put_vertex(at, vertex);
    end
    plan_first = first;
    plan_end = send_event(event_plan, first);
    return first;
  endfunction

  function automatic longint send_realistic(int span, int extra);
    logic [63:0] list [$];
    int vertex;
    int room;
    vertex = urange(-120, 120);
    realistic(vertex, urange(2, 7), urange(5, 30), list);
    room = 4 * (span + 1) - 4;
    while (list.size() > room)
      void'(list.pop_back());
    return send_spaced(layout(list, span, urange(0, 2), 1'b0), vertex, extra, 0);
  endfunction

  task automatic drain_events();
    wait_until(max2(plan_last_edge, edge_count) + LATENCY_LIMIT + OUTPUT_SLACK + 2);
  endtask

  // Both resets from the start of the run, released at their minimum lengths
  task automatic start_up();
    longint core_release;
    longint ring_release;
    core_release = 1 + core_reset_min();
    ring_release = 1 + ring_reset_min();
    rst_plan[core_release] = 1'b1;
    ring_rst_plan[ring_release] = 1'b1;
    // Lane words during the reset must frame nothing
    for (longint at = 3; at < core_release + CORE_ACCEPT_EDGE - 2; at++)
      if (chance(30))
        put_word(at, urange(0, 3), candidate(urange(1, 900), urange(-500, 500), urange(-500, 500), 0, 1'b0, 1'b1,
                                             16'd0), chance(50));
    accept_probes(1'b1, 1'b1);
  endtask

  // ------------------------------------------------------------------
  // Directed event builders
  // ------------------------------------------------------------------

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------

  `include "jet_builder_tb_tests.svh"
  `include "jet_builder_tb_back_end.svh"

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    written = regset_default();
    committed = regset_default();
    new_epoch();
    for (int lane = 0; lane < 4; lane++) begin
      framed[lane] = 0;
      ended[lane] = 0;
    end
    scan_in = 17'($urandom);
    check_model_defaults();
    $display("test=%s seed=%0d S=%0d interval=%0d clk %0.3f ns ring_clk %0.1f ns", test_name, seed, S, INTERVAL,
             clk_period_ns, ring_period_ns);
    start_up();
    case (test_name)
      "workload": test_workload();
      "pairs": test_pairs();
      "limits": begin
        test_limits();
        test_corners();
      end
      "back_to_back": test_back_to_back();
      "last_close": test_last_close();
      "early_end": begin
        test_early_end();
        test_review();
      end
      "config": begin
        test_config();
        test_take_between_pairs();
      end
      "handshake": begin
        test_handshake(1'b0);
        test_handshake(1'b1);
      end
      "resets": begin
        test_resets();
        test_back_end_resets();
        test_ring_reset();
      end
      "protocol": test_protocol();
      "random": test_random();
      "numbers": begin
        test_numbers();
        test_flags();
      end
      default: fail({"unknown test ", test_name});
    endcase
    drain_events();
    ring_drain();
    finish_run();
  end

  // Watchdog
  initial begin
    real limit_ns;
    limit_ns = 200000.0;
    void'($value$plusargs("limit_ns=%f", limit_ns));
    #(limit_ns);
    fail("watchdog: run did not finish in time");
    $display("BENCH FAIL test=%s seed=%0d: watchdog", test_name, seed);
    $finish;
  end

  function automatic void check_model_defaults();
    model_feed_cfg_t model_feed;
    model_feed_cfg_t own_feed;
    model_tile_cfg_t model_tile;
    model_tile_cfg_t own_tile;
    model_feed = model_feed_default();
    own_feed = feed_of(regset_default());
    if (model_feed != own_feed)
      fail("model feeder defaults differ from the register table");
    for (int tile = 0; tile < 8; tile++) begin
      model_tile = model_tile_default(tile);
      own_tile = tile_of(regset_default(), tile);
      if (model_tile != own_tile)
        fail($sformatf("model tile %0d defaults differ from the register table", tile));
    end
  endfunction

  task automatic finish_run();
    if (expected.size() > 0)
      fail($sformatf("%0d accepted events never came out", expected.size()));
    if (latency_max >= 0) begin
      $display("FIGURE latency_min_cycles %0d", latency_min);
      $display("FIGURE latency_max_cycles %0d", latency_max);
    end
    $display("summary test=%s: %0d events accepted, %0d early, %0d lost to resets, %0d bursts judged, %0d padding beats, %0d beats after a core reset, %0d bursts with bit 52, %0d with bit 53, %0d ring packets, %0d commits accepted, %0d rejected, %0d status reads checked, %0d not decidable, %0d events met a take (%0d on the older set), %0d notes",
             test_name, accepted_total, early_total, lost_total, judged_total, padding_beats, cut_beats,
             region_flag_bursts, jet_flag_bursts, ring_returned, commits_accepted, commits_rejected, status_checked,
             status_unknown, window_events, window_old, notes);
    if (judged_total == 0)
      fail("no event was judged");
    if (errors > 0)
      $display("BENCH FAIL test=%s seed=%0d: %0d errors", test_name, seed, errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

endmodule
