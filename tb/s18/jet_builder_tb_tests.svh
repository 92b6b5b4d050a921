// Test sequences of the jet_builder testbench, included in its module

  // ------------------------------------------------------------------
  // Shared pieces
  // ------------------------------------------------------------------

  function automatic longint directed(logic [63:0] list [$], int span, int vertex);
    return send_spaced(layout(list, span, 1, 1'b1), vertex, 0, 0);
  endfunction

  // An event that ends late enough for a commit sent now to come back just behind it
  task automatic send_ahead_of_commit(int span);
    while (ring_queue.size() > 0)
      @(negedge ring_clk);
    plan_not_before = edge_count + longint'(real'(RING_LATENCY + 3) * clk_per_ring()) - span;
    void'(send_realistic(span, 0));
    plan_not_before = 0;
  endtask

  // Plan a commit so that it comes back at about clk edge target; writes queued before it go ahead of it
  task automatic commit_back_near(longint target, output longint entry);
    longint ahead;
    longint steps;
    while (ring_queue.size() > 0)
      @(negedge ring_clk);
    ahead = longint'(real'(RING_LATENCY + 2) * clk_per_ring());
    wait_until(target - ahead);
    @(negedge ring_clk);
    steps = longint'(real'(target - edge_count) / clk_per_ring()) - (RING_LATENCY - 1);
    if (steps < 2) begin
      note($sformatf("commit planned late for edge %0d", target));
      steps = 2;
    end
    entry = ring_edge + steps;
    ring_plan[entry] = packet(OP_COMMIT, 0, 0, 1'b0, 18'd0);
    ring_plan_force[entry] = 1'b0;
  endtask

  function automatic event_record event_by_first(longint first);
    foreach (all_events[index])
      if (all_events[index].first == first)
        return all_events[index];
    return null;
  endfunction

  // After the outputs are out: the event that starts at first used take index
  task automatic expect_set(longint first, int take, string what);
    event_record record;
    drain_events();
    record = event_by_first(first);
    if (record == null)
      fail($sformatf("%s: no event started at edge %0d", what, first));
    else if (record.early)
      fail($sformatf("%s: event at edge %0d was early", what, first));
    else if (record.set_used != take)
      fail($sformatf("%s: event at edge %0d used set %0d, expected %0d", what, first, record.set_used, take));
  endtask

  // ------------------------------------------------------------------
  // Sustained workload
  // ------------------------------------------------------------------

  // A region drops a word in every fourth event and a tile drops core jets in every sixth, on top
  // of the drops that the traffic makes itself
  task automatic test_workload();
    int events;
    int span;
    int previous_count;
    int previous_region;
    int previous_jet;
    int previous_judged;
    int planned_region;
    int planned_jet;
    bit region_drop;
    bit jet_drop;
    events = 110;
    span = 19;
    previous_count = accepted_total;
    previous_region = region_flag_bursts;
    previous_jet = jet_flag_bursts;
    previous_judged = judged_total;
    planned_region = 0;
    planned_jet = 0;
    spacing_from_serial = event_serial;
    for (int index = 0; index < events; index++) begin
      if (plan_end > -NEVER)
        wait_until(plan_end - 40);
      region_drop = index % 4 == 1;
      jet_drop = index % 6 == 5;
      planned_region += int'(region_drop);
      planned_jet += int'(jet_drop);
      if (region_drop || jet_drop)
        void'(send_truncated(region_drop, jet_drop, 1'b0, span, 1'b1));
      else
        void'(send_realistic(span, 0));
      if (index % 6 == 3)
        ring_read(urange(0, 8), urange(0, 4));
    end
    check_flag_plan("workload");
    if (accepted_total - previous_count != events || early_total != 0)
      fail($sformatf("workload: %0d of %0d events accepted, %0d early", accepted_total - previous_count, events, early_total));
    if (judged_total - previous_count != events)
      fail($sformatf("workload: %0d of %0d events came out", judged_total - previous_count, events));
    check_counters();
    $display("FIGURE slots %0d", S);
    $display("FIGURE event_interval_cycles %0d", spacing_max);
    $display("FIGURE region_flag_bursts %0d", region_flag_bursts - previous_region);
    $display("FIGURE jet_flag_bursts %0d", jet_flag_bursts - previous_jet);
    $display("workload: bit 52 on %0d of %0d bursts (%0d planned), bit 53 on %0d (%0d planned)",
             region_flag_bursts - previous_region, judged_total - previous_judged, planned_region,
             jet_flag_bursts - previous_jet, planned_jet);
    if (spacing_min != spacing_max || spacing_max != INTERVAL)
      fail($sformatf("workload: burst spacing %0d..%0d, driven at %0d", spacing_min, spacing_max, INTERVAL));
  endtask

  // ------------------------------------------------------------------
  // Directed corner cases
  // ------------------------------------------------------------------

  task automatic test_corners();
    logic [63:0] list [$];
    logic [7:0] mask;
    int span;
    int vertex;
    int eta;
    int phi;
    stim_event event_plan;
    longint first;
    regset_t set;
    span = 35;
    vertex = 17;

    // Ties: equal seeds, equal distances, and equal jets in every tile
    list.delete();
    for (int region = 0; region < 8; region++) begin
      eta = centre_eta(region);
      phi = centre_phi(region);
      list.push_back(neutral(50, eta - 50, phi - 150));
      list.push_back(neutral(50, eta - 50, phi));
      list.push_back(neutral(50, eta - 50, phi + 150));
      list.push_back(neutral(10, eta - 30, phi - 150));
      list.push_back(neutral(10, eta - 70, phi - 150));
    end
    void'(directed(list, span, vertex));

    // Saturations: pt sum, extreme coordinates and pt
    list.delete();
    for (int index = 0; index < 5; index++)
      list.push_back(neutral(20000, centre_eta(2) + index, centre_phi(2) - index));
    list.push_back(neutral(65535, 511, 511));
    list.push_back(neutral(65535, -512, -512));
    list.push_back(neutral(65535, -512, 0));
    list.push_back(neutral(60000, centre_eta(6), centre_phi(6)));
    list.push_back(neutral(1, centre_eta(6) + 50, centre_phi(6) + 60));
    list.push_back(neutral(65535, centre_eta(7), centre_phi(7)));
    list.push_back(neutral(65535, centre_eta(7) + 3, centre_phi(7) - 4));
    void'(directed(list, span, vertex));

    // Candidates on the corner of four regions
    list.delete();
    list.push_back(neutral(500, -256, 0));
    list.push_back(neutral(400, 0, -1));
    list.push_back(neutral(300, 256, 5));
    foreach (list[index]) begin
      mask = model_region_mask(list[index], vertex, feed_of(regset_default()));
      if ($countones(mask) != 4)
        fail($sformatf("bench: corner word %0d reaches %0d regions", index, $countones(mask)));
    end
    void'(directed(list, span, vertex));

    // Exactly S words in region 6 and S + 1 in region 7
    list.delete();
    for (int index = 0; index < S; index++)
      list.push_back(neutral(urange(4, 3000), centre_eta(6) + urange(-50, 50), centre_phi(6) + urange(-150, 150)));
    for (int index = 0; index <= S; index++)
      list.push_back(neutral(urange(4, 3000), centre_eta(7) + urange(-50, 50), centre_phi(7) + urange(-150, 150)));
    void'(directed(list, span, vertex));

    // Nine core jets in tiles 3 and 5. Tile 3's jets lead the event, so a ninth one that is
    // not dropped would reach the burst.
    list.delete();
    for (int row = 0; row < 3; row++)
      for (int column = 0; column < 3; column++) begin
        list.push_back(neutral(900 - 100 * (3 * row + column), -228 + 100 * column, -400 + 144 * row));
        list.push_back(neutral(2000 - 100 * (3 * row + column), 284 + 100 * column, 112 + 144 * row));
      end
    void'(directed(list, span, vertex));

    // Empty event, then one whose words all fail the filter
    list.delete();
    void'(directed(list, span, vertex));
    list.delete();
    for (int index = 0; index < 12; index++) begin
      list.push_back(make_word(urange(1, 3), urange(-512, 511), urange(-512, 511), 0, 1'b0));
      list.push_back(make_word(urange(100, 900), urange(-512, 511), urange(-512, 511), vertex + 65 + index, 1'b1));
      list.push_back(make_word(urange(100, 900), urange(-512, 511), urange(-512, 511), vertex - 65 - index, 1'b1));
    end
    list.push_back(make_word(0, 0, 0, 0, 1'b0));
    void'(directed(list, span, vertex));

    // Every tile closes two jets in its last iteration
    list.delete();
    for (int region = 0; region < 8; region++) begin
      for (int index = 0; index < S - 1; index++)
        list.push_back(neutral(10 + 13 * index, centre_eta(region) + urange(-8, 8), centre_phi(region) + urange(-8, 8)));
      list.push_back(neutral(4, centre_eta(region), centre_phi(region) + 150));
    end
    void'(directed(list, span, vertex));

    // Tile 1 alone keeps eight core jets behind eight outside its core, the last one closing in
    // the last iteration
    list.delete();
    for (int index = 0; index < 3; index++)
      list.push_back(neutral(3000 - 100 * index, -250 + 110 * index, -50));
    for (int index = 0; index < 5; index++)
      list.push_back(neutral(2500 - 100 * index, 40, 70 + 110 * index));
    for (int index = 0; index < 8; index++)
      list.push_back(neutral(1500 - 100 * index, (index % 2) ? -110 : -220, 60 + 110 * (index / 2)));
    void'(directed(list, span, vertex));

    // More than 16 jets, with equal pt in different tiles
    list.delete();
    for (int region = 0; region < 8; region++)
      for (int jet = 0; jet < 3; jet++)
        list.push_back(neutral((jet == 1) ? 700 : urange(100, 1500), centre_eta(region) + 40 * jet - 40,
                               centre_phi(region) - 150 + 150 * jet));
    void'(directed(list, span, vertex));

    // Eight equal jets in every tile, two tiles raised in turn so that each tile's order shows
    for (int pair = 0; pair < 4; pair++) begin
      list.delete();
      for (int region = 0; region < 8; region++)
        for (int jet = 0; jet < 8; jet++)
          list.push_back(neutral((region / 2 == pair) ? 200 : 100, centre_eta(region) - 60 + 120 * (jet % 2),
                                 centre_phi(region) - 190 + 127 * (jet / 2)));
      void'(directed(list, span, vertex));
    end

    // S equal-pt words in every region, so that every seed is a tie
    for (int round = 0; round < 2; round++) begin
      list.delete();
      for (int region = 0; region < 8; region++)
        for (int index = 0; index < S; index++)
          list.push_back(neutral(round ? urange(60, 64) : 80, centre_eta(region) + urange(-60, 60),
                                 centre_phi(region) + urange(-190, 190)));
      void'(directed(list, span, vertex));
    end

    // The last S words of event n and the first S of n + 1 for region 0, four a cycle
    event_plan = new;
    event_plan.span = INTERVAL - 1;
    for (int index = 0; index < S; index++) begin
      event_plan.word.push_back(neutral(urange(4, 2000), centre_eta(0) + urange(-50, 50), centre_phi(0) + urange(-150, 150)));
      event_plan.lane.push_back(index % 4);
      event_plan.offset.push_back(INTERVAL - 1 - (S - 1) / 4 + index / 4);
      event_plan.last.push_back(1'b0);
    end
    finish_lanes(event_plan);
    void'(send_spaced(event_plan, vertex, 0, 0));
    event_plan = new;
    event_plan.span = INTERVAL - 1;
    for (int index = 0; index < S; index++) begin
      event_plan.word.push_back(neutral(urange(4, 2000), centre_eta(0) + urange(-50, 50), centre_phi(0) + urange(-150, 150)));
      event_plan.lane.push_back(index % 4);
      event_plan.offset.push_back(index / 4);
      event_plan.last.push_back(1'b0);
    end
    for (int lane = 0; lane < 4; lane++) begin
      event_plan.word.push_back(pad_word());
      event_plan.lane.push_back(lane);
      event_plan.offset.push_back(INTERVAL - 1);
      event_plan.last.push_back(1'b0);
    end
    finish_lanes(event_plan);
    void'(send_spaced(event_plan, vertex, 0, 0));
    check_counters();

    // Saturated coordinate differences with the largest R^2, and the widest z window
    set = set_with(regset_default(), 131071, 4, 1023);
    write_set(set);
    commit_settle();
    list.delete();
    for (int region = 0; region < 8; region++) begin
      list.push_back(neutral(300, extended_bound(region, 0), extended_bound(region, 2)));
      list.push_back(neutral(200, extended_bound(region, 1), extended_bound(region, 3)));
      list.push_back(neutral(100, centre_eta(region), centre_phi(region)));
    end
    void'(directed(list, span, vertex));
    list.delete();
    list.push_back(make_word(800, centre_eta(1), centre_phi(1), 511, 1'b1));
    list.push_back(make_word(700, centre_eta(2), centre_phi(2), 510, 1'b1));
    list.push_back(make_word(600, centre_eta(5), centre_phi(5), -512, 1'b1));
    void'(directed(list, span, -512));
    set = set_with(set, 131071, 4, 1022);
    write_set(set);
    commit_settle();
    void'(directed(list, span, -512));
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // Protocol errors
  // ------------------------------------------------------------------

  task automatic test_protocol();
    logic [63:0] list [$];
    stim_event event_plan;
    int span;
    int vertex;
    longint first;
    longint accepted_end;
    int errors_cycles;
    span = 15;

    // A word after tlast on lane 1, one of them with sof
    vertex = 30;
    realistic(vertex, 5, 20, list);
    event_plan = layout(list, span, 0, 1'b0);
    foreach (event_plan.word[index]) begin
      if (event_plan.lane[index] == 1 && event_plan.offset[index] == 5)
        event_plan.last[index] = 1'b1;
      if (event_plan.lane[index] == 1 && event_plan.offset[index] > 5) begin
        event_plan.last[index] = 1'b0;
        event_plan.word[index] = neutral(urange(500, 900), urange(-400, 400), urange(-400, 400));
        if (event_plan.offset[index] == 9)
          event_plan.word[index][63] = 1'b1;
      end
    end
    void'(send_spaced(event_plan, vertex, 0, 0));

    // Missing vertex word: charged words near the previous vertex are kept
    list.delete();
    for (int index = 0; index < 10; index++) begin
      list.push_back(make_word(urange(50, 500), urange(-400, 400), urange(-400, 400), vertex + urange(-30, 30), 1'b1));
      list.push_back(make_word(urange(50, 500), urange(-400, 400), urange(-400, 400), -vertex + urange(-30, 30), 1'b1));
    end
    void'(send_spaced(layout(list, span, 1, 1'b0), 0, 0, 1));

    // Two and three vertex words: the last wins
    for (int words = 2; words <= 3; words++) begin
      realistic(-150, 4, 10, list);
      event_plan = layout(list, span, 2, 1'b0);
      first = max2(edge_count + 12, plan_end + INTERVAL - span);
      for (int index = 0; index < words; index++)
        put_vertex(first - 2 * (words - index), (index == words - 1) ? -150 : 200 - 60 * index);
      plan_first = first;
      plan_end = send_event(event_plan, first);
    end

    // Vertex word of the next event while lane 2 still sends this one
    list.delete();
    event_plan = new;
    event_plan.span = span;
    for (int offset = 0; offset <= span; offset++)
      for (int lane = 0; lane < 4; lane++) begin
        if (lane != 2 && offset > 4)
          continue;
        event_plan.word.push_back(make_word(urange(40, 400), urange(-400, 400), urange(-400, 400),
                                            -200 + urange(-40, 40), 1'b1));
        event_plan.lane.push_back(lane);
        event_plan.offset.push_back(offset);
        event_plan.last.push_back(1'b0);
      end
    finish_lanes(event_plan);
    first = send_spaced(event_plan, -200, 0, 0);
    put_vertex(first + 8, 200);
    list.delete();
    for (int index = 0; index < 16; index++)
      list.push_back(make_word(urange(40, 400), urange(-400, 400), urange(-400, 400),
                               (index % 2) ? 200 + urange(-40, 40) : -200 + urange(-40, 40), 1'b1));
    void'(send_spaced(layout(list, span, 0, 1'b0), 0, 0, 1));

    // Skewed lanes
    realistic(60, 5, 10, list);
    while (list.size() > 24)
      void'(list.pop_back());
    event_plan = new;
    event_plan.span = span;
    foreach (list[index]) begin
      event_plan.word.push_back(list[index]);
      event_plan.lane.push_back(index % 4);
      event_plan.offset.push_back(2 * (index % 4) + index / 4);
      event_plan.last.push_back(1'b0);
    end
    for (int lane = 0; lane < 4; lane++) begin
      event_plan.word.push_back(pad_word());
      event_plan.lane.push_back(lane);
      event_plan.offset.push_back(span - 3 + lane);
      event_plan.last.push_back(1'b0);
    end
    finish_lanes(event_plan);
    void'(send_spaced(event_plan, 60, 0, 0));

    // A framed lane ignores sof in the middle of an event
    realistic(10, 4, 10, list);
    event_plan = layout(list, span, 0, 1'b0);
    foreach (event_plan.word[index])
      if (event_plan.offset[index] == 7)
        event_plan.word[index][63] = 1'b1;
    void'(send_spaced(event_plan, 10, 0, 0));

    // An early event ending 100 after an accepted one, then one at exactly the interval
    void'(send_realistic(span, 0));
    accepted_end = plan_end;
    realistic(0, 4, 10, list);
    void'(send_event(layout(list, span, 1, 1'b0), accepted_end + 100 - span));
    put_vertex(accepted_end + 100 - span, 0);
    plan_first = accepted_end + 100 - span;
    plan_end = accepted_end;
    void'(send_realistic(span, 0));
    check_counters();

    // After a core reset the lanes drop words until sof
    drain_events();
    plan_core_reset(edge_count + 4, core_reset_min());
    while (!core_in_reset)
      @(negedge clk);
    while (core_accept_from >= NEVER)
      @(negedge clk);
    realistic(-40, 4, 12, list);
    event_plan = layout(list, span, 0, 1'b0);
    first = core_accept_from + 4;
    for (int lane = 0; lane < 4; lane++)
      for (int offset = 0; offset < 3; offset++)
        put_word(first + offset, lane, neutral(urange(100, 900), urange(-400, 400), urange(-400, 400)), lane == 1);
    put_vertex(first + 3, -40);
    plan_first = first + 3;
    plan_end = send_event(event_plan, first + 3);
    check_counters();

    // Counter saturation: three ended lanes and a vertex word every cycle
    errors_cycles = 16400;
    first = max2(edge_count + 8, plan_end + INTERVAL);
    for (int lane = 0; lane < 3; lane++)
      put_word(first, lane, candidate(0, 0, 0, 0, 0, 1'b1, 16'd0), 1'b1);
    put_word(first, 3, candidate(0, 0, 0, 0, 0, 1'b1, 16'd0), 1'b0);
    put_vertex(first, 5);
    for (int offset = 1; offset <= errors_cycles; offset++) begin
      if (offset % 2000 == 0)
        wait_until(first + offset - 1500);
      for (int lane = 0; lane < 3; lane++)
        put_word(first + offset, lane, neutral(urange(100, 900), urange(-400, 400), urange(-400, 400)), 1'b0);
      put_vertex(first + offset, urange(-100, 100));
    end
    put_word(first + errors_cycles + 1, 3, pad_word(), 1'b1);
    plan_first = first;
    plan_end = first + errors_cycles + 1;
    void'(send_realistic(span, 0));
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  // An event whose first word lands on the first accepted edge after a core reset, lane words one
  // edge earlier that must frame nothing
  function automatic void plan_core_accept();
    logic [63:0] list [$];
    stim_event event_plan;
    for (int lane = 0; lane < 4; lane++)
      put_word(core_accept_from - 1, lane, candidate(urange(100, 900), urange(-300, 300), urange(-300, 300), 0, 1'b0,
                                                     1'b1, 16'd0), 1'b1);
    realistic(25, 4, 10, list);
    event_plan = layout(list, 11, 0, 1'b0);
    put_vertex(core_accept_from, 25);
    plan_first = core_accept_from;
    plan_end = send_event(event_plan, core_accept_from);
  endfunction

  // A packet on the first accepted ring edge after a ring reset, and a write one edge earlier that is lost
  function automatic void plan_ring_accept();
    ring_plan[ring_accept_from - 1] = packet(OP_WRITE, 0, 1, 1'b0, 18'd99);
    ring_plan_force[ring_accept_from - 1] = 1'b1;
    ring_plan[ring_accept_from] = packet(OP_READ, 0, 1, 1'b0, 18'd0);
    ring_plan_force[ring_accept_from] = 1'b0;
  endfunction

  // Wait for the resets under way or planned to end, and probe the first accepted edge of each
  task automatic accept_probes(bit core_side, bit ring_side);
    bit core_done;
    bit ring_done;
    bit core_seen;
    bit ring_seen;
    core_done = !core_side;
    ring_done = !ring_side;
    core_seen = 0;
    ring_seen = 0;
    while (!core_done || !ring_done) begin
      @(negedge clk);
      if (core_in_reset)
        core_seen = 1;
      if (ring_in_reset)
        ring_seen = 1;
      if (!core_done && core_seen && core_accept_from < NEVER) begin
        plan_core_accept();
        core_done = 1;
      end
      if (!ring_done && ring_seen && ring_accept_from < NEVER) begin
        plan_ring_accept();
        ring_done = 1;
      end
    end
    if (ring_side)
      ring_drain();
  endtask

  task automatic stream(int events, int span);
    for (int index = 0; index < events; index++) begin
      if (plan_end > -NEVER)
        wait_until(plan_end - 40);
      void'(send_realistic(span, urange(0, 3) == 0 ? urange(0, 30) : 0));
      if (chance(50))
        ring_read(urange(0, 8), urange(0, 4));
    end
  endtask

  task automatic ring_reads(int count_reads);
    for (int index = 0; index < count_reads; index++)
      ring_read(urange(0, 8), chance(50) ? urange(0, 4) : ADDR_COMMITTED + urange(0, 4));
  endtask

  task automatic test_resets();
    regset_t set_b;
    longint first;
    longint reset_at;
    longint entry;
    int take_b;
    int previous_lost;
    int span;
    span = 11;

    // Both resets left a random start at their minimum lengths, with a word and a packet at the first accepted edges
    stream(2, span);

    // Set B for the traffic before the core reset
    set_b = set_with(regset_default(), 4000, 6, 40);
    write_set(set_b);
    commit_settle();
    stream(3, span);

    // Core reset alone in the middle of an event, ring traffic running through it
    wait_until(plan_first + 3);
    ring_reads(24);
    reset_at = edge_count + 2;
    plan_core_reset(reset_at, core_reset_min());
    accept_probes(1'b1, 1'b0);
    first = plan_first;
    stream(2, span);
    expect_set(first, 0, "first event after a core reset");
    commit_settle();
    stream(2, span);
    expect_set(plan_first, 1, "event after the commit that follows a core reset");

    // Core reset alone while a jet burst is on the lane: it stops by edge 4
    stream(1, span);
    if (latency_first < 0)
      fail("bench: no latency measured before the burst reset");
    previous_lost = lost_total;
    plan_core_reset(plan_end + latency_first - 12, core_reset_min());
    accept_probes(1'b1, 1'b0);
    if (lost_total == previous_lost)
      fail("bench: the core reset met no jet burst");
    stream(2, span);
    commit_settle();
    stream(1, span);

    // Ring reset alone while packets come back: the core keeps set B
    take_b = take_set.size() - 1;
    stream(1, span);
    ring_reads(40);
    wait_ring(16);
    plan_ring_reset(edge_count + 2, ring_reset_min());
    accept_probes(1'b0, 1'b1);
    stream(3, span);
    expect_set(plan_first, take_b, "event after a ring reset alone");
    read_every_register();
    read_all_status();

    // Both together in mid-traffic, during a jet burst and while packets come back
    stream(2, span);
    reset_at = plan_end + latency_first - 10;
    wait_until(reset_at - 300);
    ring_reads(40);
    previous_lost = lost_total;
    plan_core_reset(reset_at, core_reset_min());
    plan_ring_reset(reset_at, ring_reset_min());
    accept_probes(1'b1, 1'b1);
    if (lost_total == previous_lost)
      fail("bench: the resets met no jet burst");
    stream(2, span);
    expect_set(plan_first, 0, "event after both resets");

    // A commit whose handshake is under way at a core reset takes after it: the reset falls just
    // after the commit reaches the return stage, before the ring side can see the acknowledge
    write_set(set_b);
    ring_drain();
    wait_ring(2);
    entry = ring_edge + 2;
    ring_plan[entry] = packet(OP_COMMIT, 0, 0, 1'b0, 18'd0);
    ring_plan_force[entry] = 1'b0;
    plan_core_reset(edge_count + longint'(real'(RING_LATENCY) * clk_per_ring()) + 4, core_reset_min());
    accept_probes(1'b1, 1'b0);
    stream(3, span);
    expect_set(plan_first, 1, "event after a core reset that met a handshake");

    // A commit that comes back while the core is in reset takes when the core leaves it
    write_set(set_with(set_b, 5000, 5, 50));
    ring_drain();
    wait_ring(2);
    entry = ring_edge + 2;
    ring_plan[entry] = packet(OP_COMMIT, 0, 0, 1'b0, 18'd0);
    ring_plan_force[entry] = 1'b0;
    plan_core_reset(edge_count + longint'(8.0 * clk_per_ring()), core_reset_min() + longint'(6.0 * clk_per_ring()));
    accept_probes(1'b1, 1'b0);
    stream(3, span);
    expect_set(plan_first, 1, "event after a core reset that held a returned commit");

    // Longer resets from the middle of traffic, then a last check of the counters
    stream(2, span);
    plan_core_reset(edge_count + 5, core_reset_min() + urange(1, 40));
    accept_probes(1'b1, 1'b0);
    stream(3, span);
    check_counters();
  endtask

  // Ring reset in each cycle between an event's first word and its load; the take made before it stays
  task automatic test_ring_reset();
    regset_t sets [2];
    regset_t target;
    regset_t old_set;
    logic [63:0] list [$];
    stim_event event_plan;
    longint entry;
    longint first;
    int span;
    int take;
    int tries;
    span = 11;
    sets[0] = set_with(regset_default(), 3000, 6, 48);
    sets[1] = set_with(regset_default(), 12000, 3, 90);
    stream(1, span);
    for (int offset = 0; offset <= span + LOAD_DELAY; offset++) begin
      old_set = take_set[take_set.size() - 1];
      target = sets[offset % 2];
      write_set(target);

      // An event ahead of the take keeps the block busy, the commit comes back behind it
      send_ahead_of_commit(span);
      commit_back_near(plan_end + 60, entry);
      tries = 0;
      do begin
        pairs_everywhere(70, list);
        event_plan = layout(list, span, 0, 1'b0);
        tries++;
      end while (!distinguishes(event_plan, 0, old_set, target) && tries < 50);
      while (flight_packet.size() > 0 || ring_plan.size() > 0)
        @(negedge clk);

      // The event that applies the take, with the ring reset offset cycles after its first word
      refresh_take_hi();
      take = take_set.size() - 1;
      first = max2(max2(plan_end + INTERVAL - span, plan_last_edge + 1), take_hi[take] + 4);
      if (idle_after(take_lo[take]) <= take_hi[take])
        note($sformatf("ring reset offset %0d: block may be idle during the take window %0d..%0d (idle from %0d)",
                       offset, take_lo[take], take_hi[take], idle_after(take_lo[take])));
      put_vertex(first, 0);
      plan_first = first;
      plan_end = send_event(event_plan, first);
      plan_ring_reset(first_word_edge(first, event_plan) + offset, ring_reset_min());
      accept_probes(1'b0, 1'b1);
      stream(1, span);
      expect_set(first, take, $sformatf("ring reset %0d cycles after the first word", offset));
      expect_set(plan_first, take, "event after the ring reset");
      ring_read(5, 0);
      ring_read(5, ADDR_COMMITTED);
      ring_read(0, 1);
      ring_read(0, ADDR_COMMITTED + 1);
      ring_drain();
    end
    read_every_register();
    read_all_status();
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // Resets in each cycle of the configuration handshake
  // ------------------------------------------------------------------

  // Falls from just before the commit's return on ring_o (ring edge back, when the request
  // rises) to just after the acknowledge falls, three ring cycles and a few clk cycles later
  localparam int HANDSHAKE_FIRST = -3;
  localparam int HANDSHAKE_LAST = 70;
  // A commit held through a core reset is acknowledged at clk edge 5 of the rise, one edge
  // before the first accepted lane word. The first commit accepted after it enters at ring
  // edge S + 5, S being the first ring edge after that clk edge.
  localparam int ACK_BEFORE_ACCEPT = 1;
  localparam int PROBE_FIRST = 2;
  localparam int PROBE_ACCEPT = 5;
  localparam int PROBE_LAST = 9;
  int probes_judged = 0;

  regset_t handshake_in_use;
  int handshake_applied = 0;
  int handshake_kept = 0;
  int handshake_open = 0;
  longint handshake_free = 0;

  // Event of the last case, judged while the next commit goes round
  longint judge_first = -1;
  regset_t judge_expected;
  regset_t judge_other;
  bit judge_open;
  bit judge_applied;
  string judge_what;

  // The event's output under the two sets differs
  function automatic bit sets_differ(stim_event event_plan, regset_t one, regset_t other);
    logic [63:0] words [$];
    logic [63:0] out_one [16];
    logic [63:0] out_other [16];
    int overflow;
    int dropped;
    arrival_words(event_plan, words);
    event_output(words, 0, 0, one, out_one, overflow, dropped);
    event_output(words, 0, 0, other, out_other, overflow, dropped);
    return !same_output(out_one, out_other);
  endfunction

  task automatic handshake_judge();
    event_record record;
    regset_t used;
    if (judge_first < 0)
      return;
    wait_until(judge_first + 11 + LATENCY_LIMIT + 20);
    record = event_by_first(judge_first);
    judge_first = -1;
    if (record == null || record.early || record.set_used < 0) begin
      fail($sformatf("%s: its event was not judged", judge_what));
      return;
    end
    used = take_set[record.set_used];
    handshake_in_use = used;
    if (judge_open) begin
      handshake_open++;
      if (used != judge_expected && used != judge_other)
        fail($sformatf("%s: the event ran on neither outcome's set", judge_what));
    end else if (used != judge_expected) begin
      fail($sformatf("%s: the event ran on the %s set", judge_what, judge_applied ? "old" : "new"));
    end else if (judge_applied) begin
      handshake_applied++;
    end else begin
      handshake_kept++;
    end
  endtask

  // One reset at its minimum length falling offset clk cycles after the return. Its event starts
  // on the first accepted edge (core) or just after the take (ring).
  task automatic handshake_case(bit ring_side, int offset, regset_t new_set);
    logic [63:0] list [$];
    stim_event event_plan;
    longint entry;
    longint back;
    longint fall;
    longint first;
    longint boundary;
    int accepted_before;
    int tries;
    int span;
    span = 11;

    // New set ahead of the commit, the tiles' R^2 in one broadcast write
    ring_write(15, 0, int'(new_set.tile[0][0]));
    ring_write(0, 0, int'(new_set.top[0]));
    ring_write(0, 1, int'(new_set.top[1]));
    while (ring_queue.size() > 0 || ring_edge < handshake_free)
      @(negedge ring_clk);
    accepted_before = commits_accepted;
    entry = ring_edge + 2;
    ring_plan[entry] = packet(OP_COMMIT, 0, 0, 1'b0, 18'd0);
    ring_plan_force[entry] = 1'b0;
    back = entry + RING_LATENCY - 1;
    fall = edge_count + longint'((real'(back - ring_edge) - 0.5) * clk_per_ring()) + offset;
    if (ring_side)
      plan_ring_reset(fall, ring_reset_min());
    else
      plan_core_reset(fall, core_reset_min());
    handshake_judge();
    while (ring_edge < back + 2 || edge_count < fall + 1)
      @(negedge clk);

    // Core: the sets apply after the reset when edge 3 of the fall comes before ring edge back + 1.
    // Ring: the take is made when ring_rst_n is still high at the first clk edge after ring edge back.
    if (ring_side) begin
      boundary = clk_at_ring[back] + 2;
      judge_applied = fall >= boundary;
      judge_open = fall >= boundary - 1 && fall <= boundary;
      judge_expected = judge_applied ? new_set : handshake_in_use;
      judge_other = judge_applied ? handshake_in_use : new_set;
      judge_what = $sformatf("ring reset %0d cycles after the return, %0d after the take's edge", offset, fall - boundary);
    end else begin
      boundary = clk_at_ring[back + 1] - 2;
      judge_applied = fall <= boundary;
      judge_open = fall >= boundary && fall <= boundary + 1;
      judge_expected = judge_applied ? new_set : regset_default();
      judge_other = judge_applied ? regset_default() : new_set;
      judge_what = $sformatf("core reset %0d cycles after the return, %0d after the ring's sample", offset, fall - boundary);
      if (commits_accepted != accepted_before + 1)
        fail($sformatf("%s: the commit was rejected, so the one before it never completed", judge_what));
    end

    // An event that tells the two outcomes apart
    tries = 0;
    do begin
      pairs_everywhere((tries % 2) ? 100 : 70, list);
      event_plan = layout(list, span, 0, 1'b0);
      tries++;
    end while (!sets_differ(event_plan, judge_expected, judge_other) && tries < 40);
    if (tries >= 40)
      fail($sformatf("bench: no event tells the outcomes of the %s apart", judge_what));
    if (ring_side) begin
      first = max2(max2(edge_count + 6, plan_last_edge + 1), max2(clk_at_ring[back] + 30, plan_end + INTERVAL - span));
    end else begin
      while (core_in_reset || core_accept_from >= NEVER)
        @(negedge clk);
      first = core_accept_from;
      for (int lane = 0; lane < 4; lane++)
        put_word(first - 1, lane, candidate(urange(100, 900), urange(-300, 300), urange(-300, 300), 0, 1'b0,
                                            1'b1, 16'd0), 1'b1);
    end
    put_vertex(first, 0);
    plan_first = first;
    plan_end = send_event(event_plan, first);
    judge_first = first;

    // The handshake taken again after a core reset ends before the next commit
    if (!ring_side)
      handshake_free = ring_edge + 7;
    if (!ring_side && judge_applied && !judge_open)
      release_probes();
    if (ring_side) begin
      while (ring_in_reset || ring_edge < ring_accept_from)
        @(negedge ring_clk);
      if (commits_accepted != accepted_before + 1 && fall > clk_at_ring[back] + 1)
        fail($sformatf("%s: the commit was rejected with none outstanding", judge_what));
    end
  endtask

  // Commits entering at every ring edge from S + 2 to S + 9 after a core reset that held a
  // commit, of which exactly the one at S + 5 must be the first accepted
  task automatic release_probes();
    longint ack_edge;
    longint sampled;
    ack_edge = core_accept_from - ACK_BEFORE_ACCEPT;
    while (ring_edge < 1 || clk_at_ring[ring_edge] < ack_edge)
      @(negedge ring_clk);
    sampled = ring_edge;
    for (int step = PROBE_FIRST; step <= PROBE_LAST; step++) begin
      ring_plan[sampled + step] = packet(OP_COMMIT, 0, 0, 1'b0, 18'd0);
      ring_plan_force[sampled + step] = 1'b0;
    end
    commit_accepted_entry = -1;
    while (ring_edge < sampled + PROBE_LAST + RING_LATENCY)
      @(negedge ring_clk);
    if (commit_accepted_entry != sampled + PROBE_ACCEPT)
      fail($sformatf("%s: the first commit accepted after the reset entered at S + %0d, expected S + %0d", judge_what,
                     (commit_accepted_entry < 0) ? -1 : commit_accepted_entry - sampled, PROBE_ACCEPT));
    probes_judged++;
    handshake_free = ring_edge + HANDSHAKE_RING + 4;
  endtask

  task automatic test_handshake(bit ring_side);
    regset_t sets [2];
    handshake_applied = 0;
    handshake_kept = 0;
    handshake_open = 0;
    probes_judged = 0;
    stream(1, 11);
    sets[0] = set_with(regset_default(), 3000, 6, 48);
    sets[1] = set_with(regset_default(), 12000, 3, 90);
    handshake_in_use = regset_default();
    for (int offset = HANDSHAKE_FIRST; offset <= HANDSHAKE_LAST; offset++) begin
      handshake_case(ring_side, offset, (handshake_in_use == sets[0]) ? sets[1] : sets[0]);
      if (ring_side || offset == HANDSHAKE_LAST)
        handshake_judge();
    end
    $display("handshake: %0d resets with the sets applied, %0d without, %0d on the boundary", handshake_applied,
             handshake_kept, handshake_open);
    if (!ring_side)
      $display("handshake: %0d resets with the commit's end after the reset checked to the ring edge", probes_judged);
    if (!ring_side && probes_judged == 0)
      fail("handshake: no reset kept the commit outstanding");
    if (handshake_applied == 0 || handshake_kept == 0)
      fail("handshake: the resets did not reach both sides of the boundary");
    read_every_register();
    read_all_status();
  endtask

  // ------------------------------------------------------------------
  // Configuration
  // ------------------------------------------------------------------

  task automatic test_config();
    regset_t sets [2];
    regset_t old_set;
    regset_t set_c;
    logic [63:0] list [$];
    stim_event event_plan;
    longint entry;
    longint first;
    longint commit_clk;
    int span;
    int take;
    int previous_count;
    int tries;
    longint take_near;
    longint steps;
    span = 11;

    // Ring operations that pass, answer or are ignored
    ring_queue.push_back(packet(OP_READ, 9, 3, 1'b0, 18'h155));
    ring_queue.push_back(packet(OP_READ, 14, 0, 1'b0, 18'h0aa));
    ring_queue.push_back(packet(OP_READ, 15, 0, 1'b0, 18'h3));
    ring_queue.push_back(packet(OP_RESERVED, 3, 5, 1'b0, 18'h2a5a5));
    ring_queue.push_back(packet(OP_RESERVED, 0, 1, 1'b1, 18'h1));
    ring_queue.push_back(packet(OP_WRITE, 1, ADDR_COMMITTED, 1'b0, 18'd77));
    ring_queue.push_back(packet(OP_WRITE, 0, 'h22, 1'b0, 18'd5));
    ring_queue.push_back(packet(OP_WRITE, 12, 0, 1'b0, 18'd5));
    ring_queue.push_back(packet(OP_WRITE, 15, 7, 1'b1, 18'd5));
    ring_queue.push_back(packet(OP_WRITE, 2, 0, 1'b1, 18'h3ffff));
    ring_queue.push_back(packet(OP_WRITE, 0, 3, 1'b0, 18'h3fe00));
    ring_queue.push_back(packet(OP_READ, 0, 'h22, 1'b0, 18'd7));
    ring_queue.push_back(packet(OP_READ, 3, 'h45, 1'b0, 18'd7));
    ring_queue.push_back(packet(OP_READ, 0, 'h75, 1'b1, 18'd7));
    ring_queue.push_back(packet(OP_COMMIT, 0, 0, 1'b1, 18'd9));
    ring_drain();
    read_every_register();
    write_set(regset_default());
    commit_settle();

    // Write to the last tile on the ring just ahead of a commit, an event in every ring cycle of the handshake
    sets[0] = regset_default();
    sets[1] = regset_default();
    sets[1].tile[4][0] = 18'd2500;
    sets[1].top[1] = 18'd6;
    stream(1, span);
    for (int step = 0; step < RING_LATENCY + HANDSHAKE_RING + 2; step++) begin
      old_set = sets[step % 2];
      tries = 0;
      do begin
        tries++;
        list.delete();
        list.push_back(neutral(urange(100, 900), centre_eta(4), centre_phi(4)));
        list.push_back(neutral(urange(30, 90), centre_eta(4) + 42, centre_phi(4) + 56));
        list.push_back(neutral(5, centre_eta(5), centre_phi(5)));
        for (int index = 0; index < 12; index++)
          list.push_back(neutral(random_pt(), urange(-500, 500), urange(-500, 500)));
        event_plan = layout(list, span, 0, 1'b0);
      end while (!distinguishes(event_plan, 0, old_set, sets[(step + 1) % 2]) && tries < 50);
      ring_drain();
      wait_until(plan_end + INTERVAL - span - longint'(real'(step + 3) * clk_per_ring()) - 21);
      @(negedge ring_clk);
      entry = ring_edge + 4;
      ring_plan[entry - 1] = packet(OP_WRITE, 5, 0, 1'b0, sets[(step + 1) % 2].tile[4][0]);
      ring_plan_force[entry - 1] = 1'b0;
      ring_plan[entry - 2] = packet(OP_WRITE, 0, 1, 1'b0, sets[(step + 1) % 2].top[1]);
      ring_plan_force[entry - 2] = 1'b0;
      ring_plan[entry] = packet(OP_COMMIT, 0, 0, 1'b0, 18'd0);
      ring_plan_force[entry] = 1'b0;
      commit_clk = edge_count + longint'(4.0 * clk_per_ring());
      first = commit_clk + longint'(real'(step) * clk_per_ring()) + urange(0, 20);
      first = max2(first, max2(plan_end + INTERVAL - span, plan_last_edge + 1));
      put_vertex(first, 0);
      plan_first = first;
      plan_end = send_event(event_plan, first);
      ring_drain();
      wait_ring(HANDSHAKE_RING + 2);
      stream(1, span);
      expect_set(plan_first, take_set.size() - 1, "event after the handshake");
    end

    // First words in every third clk cycle across the take itself
    for (int step = 0; step < 24; step++) begin
      old_set = take_set[take_set.size() - 1];
      tries = 0;
      do begin
        tries++;
        list.delete();
        list.push_back(neutral(urange(100, 900), centre_eta(4), centre_phi(4)));
        list.push_back(neutral(urange(30, 90), centre_eta(4) + 42, centre_phi(4) + 56));
        list.push_back(neutral(5, centre_eta(5), centre_phi(5)));
        for (int index = 0; index < 12; index++)
          list.push_back(neutral(random_pt(), urange(-500, 500), urange(-500, 500)));
        event_plan = layout(list, span, 0, 1'b0);
      end while (!distinguishes(event_plan, 0, old_set, sets[(step + 1) % 2]) && tries < 50);
      ring_drain();
      take_near = max2(plan_end + INTERVAL - span + 40, edge_count + 420);
      wait_until(take_near - longint'(real'(RING_LATENCY + 4) * clk_per_ring()));
      @(negedge ring_clk);
      steps = longint'(real'(take_near - edge_count) / clk_per_ring()) - (RING_LATENCY - 1);
      entry = ring_edge + steps;
      ring_plan[entry - 2] = packet(OP_WRITE, 0, 1, 1'b0, sets[(step + 1) % 2].top[1]);
      ring_plan_force[entry - 2] = 1'b0;
      ring_plan[entry - 1] = packet(OP_WRITE, 5, 0, 1'b0, sets[(step + 1) % 2].tile[4][0]);
      ring_plan_force[entry - 1] = 1'b0;
      ring_plan[entry] = packet(OP_COMMIT, 0, 0, 1'b0, 18'd0);
      ring_plan_force[entry] = 1'b0;
      take_near = edge_count + longint'(real'(steps + RING_LATENCY - 1) * clk_per_ring());
      first = max2(take_near - 36 + 3 * step, max2(plan_end + INTERVAL - span, plan_last_edge + 1));
      put_vertex(first, 0);
      plan_first = first;
      plan_end = send_event(event_plan, first);
      ring_drain();
      wait_ring(HANDSHAKE_RING + 2);
      stream(1, span);
      expect_set(plan_first, take_set.size() - 1, "event after a take met by a first word");
    end

    // Ring reset, then writes and a commit with no events: the idle take applies at once
    drain_events();
    plan_ring_reset(edge_count + 3, ring_reset_min());
    wait_until(edge_count + ring_reset_min() + 6);
    while (ring_accept_from >= NEVER)
      @(negedge clk);
    wait_ring(2);
    set_c = random_set();
    write_set(set_c);
    commit_settle();
    take = take_set.size() - 1;
    stream(1, span);
    expect_set(plan_first, take, "event after an idle take");

    // Commit with the take behind an accepted event, then an early event, then normal events
    old_set = take_set[take_set.size() - 1];
    set_c = set_with(old_set, 2600, 7, 55);
    write_set(set_c);
    send_ahead_of_commit(span);
    commit_back_near(plan_end + 60, entry);
    ring_drain();
    refresh_take_hi();
    take = take_set.size() - 1;
    if (idle_after(take_lo[take]) <= take_hi[take])
      note("early-event apply: block was idle at the take");
    realistic(0, 4, 10, list);
    first = max2(take_hi[take] + 4, plan_last_edge + 1);
    if (first + span >= plan_end + INTERVAL)
      note("early-event apply: the early event is not early");
    put_vertex(first, 0);
    void'(send_event(layout(list, span, 1, 1'b0), first));
    do begin
      pairs_everywhere(70, list);
      event_plan = layout(list, span, 1, 1'b0);
    end while (!distinguishes(event_plan, 0, old_set, set_c) && chance(95));
    first = send_spaced(event_plan, 0, 0, 0);
    expect_set(first, take, "accepted event after an early one that met a take");
    stream(2, span);
    expect_set(plan_first, take, "normal event after that");

    // A second commit while the first is outstanding is rejected
    drain_events();
    previous_count = commits_rejected;
    write_set(random_set());
    ring_commit();
    ring_commit();
    ring_drain();
    wait_ring(1);
    ring_commit();
    ring_drain();
    wait_ring(HANDSHAKE_RING + 4);
    ring_commit();
    ring_drain();
    if (commits_rejected < previous_count + 1)
      fail("second commit right behind the first was not rejected");
    read_every_register();
    stream(2, span);
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // Second review's cases
  // ------------------------------------------------------------------

  task automatic test_review();
    logic [63:0] list [$];
    stim_event event_plan;
    regset_t set_a;
    regset_t set_b;
    regset_t old_set;
    longint first;
    longint entry;
    longint end_a;
    int span;
    int previous_count;
    int take;
    int tries;
    span = 23;

    // Mixed event lengths padded to one offset, all accepted
    previous_count = accepted_total;
    for (int index = 0; index < 12; index++) begin
      if (plan_end > -NEVER)
        wait_until(plan_end - 40);
      realistic(urange(-100, 100), urange(0, 9), urange(0, 40), list);
      while (list.size() > 4 * span)
        void'(list.pop_back());
      if (index == 3)
        list.delete();
      void'(send_spaced(layout(list, span, urange(0, 2), 1'b0), 0, 0, 0));
    end
    drain_events();
    if (accepted_total != previous_count + 12)
      fail($sformatf("mixed lengths: %0d of 12 accepted", accepted_total - previous_count));

    // Core reset released between the lanes' tlasts, framing back at the sof words
    first = max2(edge_count + 10, plan_end + INTERVAL - span);
    for (int lane = 0; lane < 4; lane++)
      for (int offset = 0; offset <= ((lane < 2) ? 1 : 90); offset++)
        put_word(first + offset, lane, neutral(urange(50, 600), urange(-400, 400), urange(-400, 400)) | (offset == 0 ? 64'h8000_0000_0000_0000 : 64'd0),
                 (lane < 2) ? offset == 1 : offset == 90);
    put_vertex(first, 0);
    plan_core_reset(first + 3, core_reset_min());
    realistic(0, 5, 10, list);
    plan_first = first + 100;
    plan_end = send_event(layout(list, span, 0, 1'b0), first + 100);
    put_vertex(first + 100, 0);
    drain_events();

    // A commit while the tiles still cluster the previous event, the next first word around the idle moment
    set_a = regset_default();
    for (int step = 0; step < 17; step++) begin
      old_set = take_set[take_set.size() - 1];
      set_b = set_with(old_set, (step % 2) ? 8464 : 3000, (step % 2) ? 4 : 6, 64);
      write_set(set_b);
      send_ahead_of_commit(span);
      end_a = plan_end;
      commit_back_near(end_a + 60, entry);
      do begin
        pairs_everywhere(70, list);
        event_plan = layout(list, (16 - step > 5) ? 16 - step : 5, 1, 1'b1);
      end while (!distinguishes(event_plan, 0, old_set, set_b) && chance(95));
      first = end_a + 8 * S + step;
      if (first + event_plan.span < end_a + INTERVAL)
        first = end_a + INTERVAL - event_plan.span;
      wait_until(end_a + 60);
      ring_drain();
      refresh_take_hi();
      take = take_set.size() - 1;
      put_vertex(first, 0);
      plan_first = first;
      plan_end = send_event(event_plan, first);
      if (take_hi[take] < first)
        expect_set(first, take, $sformatf("first word %0d cycles after the end before a waiting take", 8 * S + step));
      drain_events();
    end

    // A second commit right behind the first is rejected, every tile runs the first one's set
    drain_events();
    set_a = set_with(regset_default(), 3000, 4, 64);
    set_b = set_with(regset_default(), 12000, 4, 64);
    write_set(set_a);
    previous_count = commits_rejected;
    ring_commit();
    for (int addr = 0; addr < TILE_REGS; addr++)
      ring_write(15, addr, int'(set_b.tile[0][addr]));
    ring_commit();
    ring_drain();
    if (commits_rejected != previous_count + 1)
      fail("commit right behind a commit was not rejected");
    for (int tile = 1; tile <= 8; tile++)
      ring_read(tile, ADDR_COMMITTED);
    wait_ring(HANDSHAKE_RING + 2);
    take = take_set.size() - 1;
    tries = 0;
    do begin
      pairs_everywhere(70, list);
      event_plan = layout(list, span, 1, 1'b0);
      tries++;
    end while (!tile_sensitive(event_plan, 0, take_set[take], set_b) && tries < 50);
    if (tries >= 50)
      fail("rejected second commit: the set in use is not the first commit's");
    first = send_spaced(event_plan, 0, 0, 0);
    expect_set(first, take, "event after a rejected second commit");

    // Early event right after an event with a full region, then an accepted one
    list.delete();
    for (int index = 0; index < S + 4; index++)
      list.push_back(neutral(urange(4, 2000), centre_eta(0) + urange(-50, 50), centre_phi(0) + urange(-150, 150)));
    for (int index = 0; index < 10; index++)
      list.push_back(neutral(urange(4, 2000), urange(-500, 500), urange(-500, 500)));
    void'(directed(list, span, 0));
    end_a = plan_end;
    list.delete();
    for (int index = 0; index < S + 2; index++)
      list.push_back(neutral(urange(4, 2000), centre_eta(0) + urange(-50, 50), centre_phi(0) + urange(-150, 150)));
    first = end_a + 60 - span;
    put_vertex(first, 0);
    void'(send_event(layout(list, span, 1, 1'b1), first));
    plan_first = first;
    list.delete();
    for (int index = 0; index < S; index++)
      list.push_back(neutral(urange(4, 2000), centre_eta(0) + urange(-50, 50), centre_phi(0) + urange(-150, 150)));
    void'(directed(list, span, 0));

    // The same with every region's queue still holding words of the early event at its end
    void'(send_realistic(span, 0));
    end_a = plan_end;
    event_plan = new;
    event_plan.span = span;
    for (int region = 0; region < 8; region++)
      for (int lane = 0; lane < 4; lane++) begin
        event_plan.word.push_back(neutral(urange(4, 2000), centre_eta(region) + urange(-50, 50),
                                          centre_phi(region) + urange(-150, 150)));
        event_plan.lane.push_back(lane);
        event_plan.offset.push_back(span - 7 + region);
        event_plan.last.push_back(1'b0);
      end
    finish_lanes(event_plan);
    first = end_a + 60 - span;
    put_vertex(first, 0);
    void'(send_event(event_plan, first));
    plan_first = first;
    list.delete();
    for (int region = 0; region < 8; region++)
      for (int index = 0; index < 6; index++)
        list.push_back(neutral(urange(4, 2000), centre_eta(region) + urange(-50, 50), centre_phi(region) + urange(-150, 150)));
    void'(directed(list, span, 0));

    // An early event that ends while the accepted event before it still drains from the queue
    for (int region = 0; region < 8; region++) begin
      event_plan = new;
      event_plan.span = span;
      for (int index = 0; index < S; index++) begin
        event_plan.word.push_back(neutral(urange(4, 2000), centre_eta(region) + urange(-50, 50),
                                          centre_phi(region) + urange(-150, 150)));
        event_plan.lane.push_back(index % 4);
        event_plan.offset.push_back(span - (S - 1) / 4 + index / 4);
        event_plan.last.push_back(1'b0);
      end
      finish_lanes(event_plan);
      void'(send_spaced(event_plan, 0, 0, 0));
      end_a = plan_end;
      event_plan = new;
      event_plan.span = 0;
      for (int lane = 0; lane < 4; lane++) begin
        event_plan.word.push_back(neutral(urange(4, 2000), centre_eta(region) + urange(-50, 50),
                                          centre_phi(region) + urange(-150, 150)));
        event_plan.lane.push_back(lane);
        event_plan.offset.push_back(0);
        event_plan.last.push_back(1'b0);
      end
      finish_lanes(event_plan);
      first = end_a + 1 + region % 4;
      put_vertex(first, 0);
      void'(send_event(event_plan, first));
      plan_first = first;
      list.delete();
      for (int index = 0; index < S; index++)
        list.push_back(neutral(urange(4, 2000), centre_eta(region) + urange(-50, 50), centre_phi(region) + urange(-150, 150)));
      void'(directed(list, span, 0));
    end

    // Ends at 0, 100 and one past the interval; at 0, 100 and the interval; at 0, one before the
    // interval and the interval
    for (int pattern = 0; pattern < 3; pattern++) begin
      void'(send_realistic(span, 0));
      end_a = plan_end;
      realistic(0, 3, 5, list);
      first = end_a + ((pattern == 2) ? INTERVAL - 1 : 100) - span;
      put_vertex(first, 0);
      void'(send_event(layout(list, span, 1, 1'b0), first));
      plan_first = first;
      realistic(0, 3, 5, list);
      if (pattern == 2) begin
        event_plan = new;
        event_plan.span = 0;
        for (int lane = 0; lane < 4; lane++) begin
          event_plan.word.push_back(list.size() > lane ? list[lane] : pad_word());
          event_plan.lane.push_back(lane);
          event_plan.offset.push_back(0);
          event_plan.last.push_back(1'b0);
        end
        finish_lanes(event_plan);
      end else begin
        event_plan = layout(list, span, 1, 1'b0);
      end
      first = end_a + ((pattern == 0) ? INTERVAL + 1 : INTERVAL) - event_plan.span;
      put_vertex(first, 0);
      plan_first = first;
      plan_end = send_event(event_plan, first);
      expect_set(first, take_set.size() - 1, $sformatf("third event of end pattern %0d", pattern));
    end
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // Random traffic with errors and configuration changes
  // ------------------------------------------------------------------

  task automatic test_random();
    logic [63:0] list [$];
    stim_event event_plan;
    longint first;
    int span;
    int roll;
    int vertex;
    bit cut;
    span = urange(8, 30);
    for (int index = 0; index < 70; index++) begin
      if (plan_end > -NEVER)
        wait_until(plan_end - 40);
      roll = urange(0, 99);
      vertex = urange(-200, 200);
      realistic(vertex, urange(0, 8), urange(0, 40), list);
      while (list.size() > 4 * span)
        void'(list.pop_back());
      event_plan = layout(list, span, urange(0, 2), 1'b0);
      if (roll < 6) begin
        // early event
        first = max2(plan_last_edge + 1, plan_end + urange(1, INTERVAL - 1) - span);
        put_vertex(first, vertex);
        void'(send_event(event_plan, first));
        plan_first = first;
      end else if (roll < 12) begin
        // words after tlast on one lane
        cut = 0;
        foreach (event_plan.word[index_word])
          if (event_plan.lane[index_word] == roll % 4 && event_plan.offset[index_word] == span / 2) begin
            event_plan.last[index_word] = 1'b1;
            cut = 1;
          end
        if (cut)
          for (int index_word = 0; index_word < event_plan.word.size(); index_word++)
            if (event_plan.lane[index_word] == roll % 4 && event_plan.offset[index_word] > span / 2)
              event_plan.last[index_word] = 1'b0;
        void'(send_spaced(event_plan, vertex, urange(0, 20), 0));
      end else if (roll < 18) begin
        // missing or extra vertex words
        first = send_spaced(event_plan, vertex, urange(0, 20), roll % 2);
        if (roll % 2 == 0)
          put_vertex(first, urange(-200, 200));
      end else begin
        void'(send_spaced(event_plan, vertex, chance(30) ? urange(0, 60) : 0, 0));
      end
      if (chance(12)) begin
        write_set(random_set());
        ring_commit();
        if (chance(30))
          ring_commit();
      end
      if (chance(30))
        ring_reads(urange(1, 4));
    end
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // Event numbers
  // ------------------------------------------------------------------

  // Every planned event that ends, with the number it must take and whether its burst is sent
  longint number_first [$];
  int number_value [$];
  bit number_accepted [$];
  bit number_sent [$];
  int planned_number = 0;

  function automatic void drop_last_number();
    void'(number_first.pop_back());
    void'(number_value.pop_back());
    void'(number_accepted.pop_back());
    void'(number_sent.pop_back());
  endfunction

  function automatic void plan_number(longint first, bit accepted, bit sent);
    number_first.push_back(first);
    number_value.push_back(planned_number);
    number_accepted.push_back(accepted);
    number_sent.push_back(sent);
    planned_number = (planned_number + 1) % 256;
  endfunction

  task automatic check_numbers(string what);
    event_record record;
    drain_events();
    foreach (number_first[index]) begin
      record = event_by_first(number_first[index]);
      if (record == null)
        fail($sformatf("%s: no event started at edge %0d", what, number_first[index]));
      else if (record.number != number_value[index])
        fail($sformatf("%s: event at edge %0d took number %0d, expected %0d", what, number_first[index],
                       record.number, number_value[index]));
      else if (record.early == number_accepted[index])
        fail($sformatf("%s: event at edge %0d was %s", what, number_first[index], record.early ? "early" : "accepted"));
      else if (record.judged != number_sent[index])
        fail($sformatf("%s: event at edge %0d was %s", what, number_first[index],
                       record.judged ? "sent after its reset" : "never sent"));
    end
    number_first.delete();
    number_value.delete();
    number_accepted.delete();
    number_sent.delete();
  endtask

  // Accepted event one interval after the last accepted end, with jets or with padding beats alone.
  // A span of 0 gives a one-cycle event of one word on each lane.
  function automatic longint send_numbered(bit padding_only, int span, bit sent);
    logic [63:0] list [$];
    stim_event event_plan;
    longint first;
    int vertex;
    vertex = urange(-100, 100);
    list.delete();
    if (!padding_only)
      realistic(vertex, urange(1, 6), urange(0, 12), list);
    while (list.size() > ((span == 0) ? 4 : 3 * span))
      void'(list.pop_back());
    event_plan = layout(list, span, (span == 0) ? 0 : urange(0, 2), span == 0);
    first = first_word_edge(send_spaced(event_plan, vertex, 0, 0), event_plan);
    plan_number(first, 1'b1, sent);
    return first;
  endfunction

  // One-cycle early events at these offsets after the last accepted end, in rising order
  function automatic void send_blips(int offsets [$]);
    logic [63:0] word;
    foreach (offsets[index]) begin
      for (int lane = 0; lane < 4; lane++) begin
        word = chance(50) ? pad_word() : neutral(urange(5, 900), urange(-500, 500), urange(-500, 500));
        word[63] = 1'b1;
        put_word(plan_end + offsets[index], lane, word, 1'b1);
      end
      plan_number(plan_end + offsets[index], 1'b0, 1'b0);
      plan_first = max2(plan_first, plan_end + offsets[index]);
    end
  endfunction

  // Early event of several cycles that ends offset cycles after the last accepted end
  function automatic void send_early(int offset, int span);
    logic [63:0] list [$];
    stim_event event_plan;
    longint first;
    realistic(0, 4, 10, list);
    event_plan = layout(list, span, 1, 1'b0);
    first = plan_end + offset - span;
    put_vertex(first, 0);
    void'(send_event(event_plan, first));
    plan_first = first;
    plan_number(first_word_edge(first, event_plan), 1'b0, 1'b0);
  endfunction

  // Early events in runs of up to 120 between accepted events, so that the last accepted one takes target
  task automatic advance_to(int target, bit padding_only, int span);
    int needed;
    int offsets [$];

    // Early events count from an accepted end still ahead
    if (plan_end < edge_count + 8)
      void'(send_numbered(1'b0, span, 1'b1));
    needed = (target - planned_number + 256) % 256;
    while (needed > 0) begin
      offsets.delete();
      for (int index = 0; index < needed && index < 120; index++)
        offsets.push_back(2 + index);
      send_blips(offsets);
      needed -= offsets.size();
      if (needed > 0) begin
        void'(send_numbered(1'b0, span, 1'b1));
        needed--;
      end
    end
    void'(send_numbered(padding_only, span, 1'b1));
    wait_until(plan_end - 40);
  endtask

  task automatic test_numbers();
    longint end_at;
    longint entry;
    regset_t set_b;
    int span;
    int previous_lost;
    int previous_commits;
    int previous_padding;
    int previous_cut;
    int cut_offsets [4] = '{LATENCY - 20, LATENCY - 18, LATENCY - 11, LATENCY - 4};
    int end_offsets [5] = '{-2, -1, 0, 1, 6};
    span = 11;

    // The start-up event took 0
    drain_events();
    if (next_number != 1)
      fail($sformatf("numbers: next number %0d after the start-up event, expected 1", next_number));
    planned_number = next_number;

    // A gap of one: an early event of several cycles between two accepted ones
    void'(send_numbered(1'b0, span, 1'b1));
    send_early(100, span);
    void'(send_numbered(1'b0, span, 1'b1));

    // A gap of seven: early events one cycle after an accepted end, at its load, in the burst of
    // the event before and one cycle before the next accepted end, which is a one-cycle event
    wait_until(plan_end - 40);
    send_blips('{1, 2, 6, 7, 12, 50, INTERVAL - 1});
    void'(send_numbered(1'b0, 0, 1'b1));
    send_blips('{1});
    void'(send_numbered(1'b0, span, 1'b1));
    check_numbers("gaps");

    // Wrap past 255 without a reset, through accepted events and then through early ones. The
    // bursts of 0xa5 and 0x00 are padding alone.
    previous_padding = padding_beats;
    advance_to('h5a, 1'b0, span);
    advance_to('ha5, 1'b1, span);
    advance_to('hfd, 1'b0, span);
    for (int index = 0; index < 4; index++)
      void'(send_numbered(index == 2, span, 1'b1));
    advance_to('hfc, 1'b0, span);
    advance_to('h02, 1'b0, span);
    check_numbers("wrap");
    if (padding_beats - previous_padding < 32)
      fail($sformatf("numbers: %0d padding beats in the wrap, expected two bursts of padding alone",
                     padding_beats - previous_padding));

    // Ring reset in a burst: the numbers go on
    void'(send_numbered(1'b0, span, 1'b1));
    plan_ring_reset(plan_end + latency_first - 8, ring_reset_min());
    accept_probes(1'b0, 1'b1);
    void'(send_numbered(1'b0, span, 1'b1));
    send_blips('{3});
    void'(send_numbered(1'b0, span, 1'b1));

    // Take in a burst: the numbers go on
    set_b = set_with(regset_default(), 5000, 5, 80);
    write_set(set_b);
    ring_drain();

    // The commit goes first, and the event is placed so that the request comes back 12 cycles
    // before the latency after its end, 4 beats into its burst
    wait_until(plan_end + 10);
    @(negedge ring_clk);
    previous_commits = commits_accepted;
    entry = ring_edge + 20;
    ring_plan[entry] = packet(OP_COMMIT, 0, 0, 1'b0, 18'd0);
    ring_plan_force[entry] = 1'b0;
    plan_not_before = clk_at_ring[ring_edge] + longint'(real'(entry + RING_LATENCY - 1 - ring_edge) * clk_per_ring())
                      - (latency_first - 12) - span;
    void'(send_numbered(1'b0, span, 1'b1));
    plan_not_before = 0;
    end_at = plan_end;
    wait_until(plan_end - 40);
    void'(send_numbered(1'b0, span, 1'b1));
    send_blips('{1});
    void'(send_numbered(1'b0, span, 1'b1));
    check_numbers("ring reset and take in a burst");
    if (commits_accepted != previous_commits + 1)
      fail("numbers: the commit for the take in a burst was not accepted");
    else if (clk_at_ring[commit_ret[commit_ret.size() - 1]] < end_at + latency_first - 19
             || clk_at_ring[commit_ret[commit_ret.size() - 1]] > end_at + latency_first - 4)
      fail($sformatf("bench: the commit came back at edge %0d, outside the burst that ends at edge %0d",
                     clk_at_ring[commit_ret[commit_ret.size() - 1]], end_at + latency_first - 1));

    // Core reset falling 20, 18, 11 and 4 cycles before the latency after an accepted end: the
    // burst is lost or cut after 1, 8 or 15 beats, each beat it sends has its number, and the
    // next event takes 0.
    // The first cut event is 255 after a complete burst of 254.
    advance_to('hfe, 1'b0, span);
    foreach (cut_offsets[index]) begin
      wait_until(plan_end - 40);
      void'(send_numbered(1'b0, span, 1'b0));
      previous_lost = lost_total;
      previous_cut = cut_beats;
      plan_core_reset(plan_end + cut_offsets[index], core_reset_min());
      accept_probes(1'b1, 1'b0);
      planned_number = 0;
      plan_number(plan_first, 1'b1, 1'b1);
      if (lost_total == previous_lost)
        fail("bench: the core reset met no accepted event");
      if (index > 0 && cut_beats == previous_cut)
        fail($sformatf("bench: the core reset %0d cycles after the end cut no burst", cut_offsets[index]));
      send_blips('{3});
      void'(send_numbered(1'b0, span, 1'b1));
      check_numbers($sformatf("core reset %0d cycles after an accepted end", cut_offsets[index]));
    end

    // Core reset falling from two edges before an event's end to its load, after an accepted end
    // and after an early one
    foreach (end_offsets[index]) begin
      for (int early_end = 0; early_end < 2; early_end++) begin
        wait_until(plan_end - 40);
        void'(send_numbered(1'b0, span, 1'b0));
        end_at = plan_end;
        if (early_end) begin
          send_blips('{20});
          end_at = plan_end + 20;
        end

        // An event whose last word comes with the pin low is lost before it ends
        if (end_offsets[index] <= 0)
          drop_last_number();
        plan_core_reset(end_at + end_offsets[index], core_reset_min());
        accept_probes(1'b1, 1'b0);
        planned_number = 0;
        plan_number(plan_first, 1'b1, 1'b1);
        void'(send_numbered(1'b0, span, 1'b1));
        check_numbers($sformatf("core reset %0d cycles after an %s end", end_offsets[index],
                                early_end ? "early" : "accepted"));
      end
    end

    $display("numbers: %0d bursts judged, %0d padding beats, %0d beats checked while a core reset stopped a burst",
             judged_total, padding_beats, cut_beats);
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // Truncation flags
  // ------------------------------------------------------------------

  // Every planned event with the flags its burst must carry, and whether the burst comes out
  longint flag_first [$];
  int flag_want [$];
  bit flag_sent [$];

  // S + 1 words of one region, so close to its core's centre that they make one jet
  function automatic void region_words(int region, output logic [63:0] list [$]);
    list.delete();
    for (int index = 0; index <= S; index++)
      list.push_back(neutral(urange(20, 900), centre_eta(region) + urange(-30, 30),
                             centre_phi(region) + urange(-30, 30)));
  endfunction

  // S lone words on a grid over one tile's core, 95 LSB apart, so that the tile drops S - 8 core jets
  function automatic void tile_words(int tile, output logic [63:0] list [$]);
    list.delete();
    for (int index = 0; index < S; index++)
      list.push_back(neutral(100 + 37 * index, core_bound(tile, 0) + 10 + 95 * (index % 3),
                             core_bound(tile, 2) + 10 + 95 * (index / 3)));
  endfunction

  // An event one interval after the last planned end. A region drop sends S + 1 words to one
  // region, last_drop making the dropped one the event's last word, and a jet drop fills another
  // tile with lone core jets. Traffic of two jets fills the rest, kept out of that tile's regions.
  function automatic longint send_truncated(bit region_drop, bit jet_drop, bit last_drop, int span,
                                            bit sent);
    logic [63:0] list [$];
    logic [63:0] part [$];
    logic [63:0] traffic [$];
    logic [63:0] shuffled [$];
    logic [63:0] last_word;
    logic [7:0] tile_regions;
    model_feed_cfg_t feed;
    stim_event event_plan;
    int region;
    int tile;
    int vertex;
    int room;
    int pick;
    longint first;
    vertex = urange(-100, 100);
    region = urange(0, 7);
    tile = (region + urange(1, 7)) % 8;
    feed = feed_of(regset_default());
    room = last_drop ? 4 * (span + 1) : 4 * (span + 1) - 4;
    list.delete();
    last_word = '0;
    if (region_drop) begin
      region_words(region, list);
      if (last_drop)
        last_word = list.pop_back();
    end
    tile_regions = '0;
    if (jet_drop) begin
      tile_words(tile, part);
      foreach (part[index]) begin
        tile_regions |= model_region_mask(part[index], vertex, feed);
        list.push_back(part[index]);
      end
    end
    realistic(vertex, 2, 0, traffic);
    foreach (traffic[index])
      if ((model_region_mask(traffic[index], vertex, feed) & tile_regions) == '0
          && list.size() < room - (last_drop ? 1 : 0))
        list.push_back(traffic[index]);
    if (last_drop) begin
      while (list.size() < room - 1)
        list.push_back(pad_word());
      list.push_back(last_word);
      event_plan = layout(list, span, 0, 1'b1);
    end else begin
      while (list.size() > 0) begin
        pick = urange(0, list.size() - 1);
        shuffled.push_back(list[pick]);
        list.delete(pick);
      end
      event_plan = layout(shuffled, span, urange(0, 2), 1'b0);
    end
    first = first_word_edge(send_spaced(event_plan, vertex, 0, 0), event_plan);
    flag_first.push_back(first);
    flag_want.push_back(2 * int'(jet_drop) + int'(region_drop));
    flag_sent.push_back(sent);
    return first;
  endfunction

  // Early event of four words a cycle that ends offset cycles after the last accepted end, with a
  // region's dropped word last and a tile that would drop core jets
  function automatic void send_early_truncated(int offset, int span);
    logic [63:0] list [$];
    logic [63:0] part [$];
    logic [63:0] last_word;
    stim_event event_plan;
    int region;
    longint first;
    region = urange(0, 7);
    region_words(region, list);
    last_word = list.pop_back();
    tile_words((region + 2) % 8, part);
    foreach (part[index])
      if (list.size() < 4 * (span + 1) - 1)
        list.push_back(part[index]);
    while (list.size() < 4 * (span + 1) - 1)
      list.push_back(pad_word());
    list.push_back(last_word);
    event_plan = layout(list, span, 0, 1'b1);
    first = plan_end + offset - span;
    put_vertex(first, 0);
    void'(send_event(event_plan, first));
    plan_first = first;
  endfunction

  task automatic check_flag_plan(string what);
    event_record record;
    drain_events();
    foreach (flag_first[index]) begin
      record = event_by_first(flag_first[index]);
      if (record == null)
        fail($sformatf("flags, %s: no event started at edge %0d", what, flag_first[index]));
      else if (record.early)
        fail($sformatf("flags, %s: event at edge %0d was early", what, flag_first[index]));
      else if (record.judged != flag_sent[index])
        fail($sformatf("flags, %s: event at edge %0d was %s", what, flag_first[index],
                       record.judged ? "sent after its reset" : "never sent"));
      else if (record.judged && record.flags != flag_want[index])
        fail($sformatf("flags, %s: event at edge %0d carried flags %0b%0b, planned %0b%0b", what, flag_first[index],
                       record.flags / 2, record.flags % 2, flag_want[index] / 2, flag_want[index] % 2));
    end
    flag_first.delete();
    flag_want.delete();
    flag_sent.delete();
  endtask

  // Core reset falling offset cycles after the end of an event with the given drops, which is
  // then lost or cut, and two events after it that must carry their own flags alone
  task automatic flags_across_reset(bit region_drop, bit jet_drop, int offset, string what);
    int previous_lost;
    wait_until(plan_end - 40);
    void'(send_truncated(region_drop, jet_drop, 1'b0, 11, 1'b0));
    previous_lost = lost_total;
    plan_core_reset(plan_end + offset, core_reset_min());
    accept_probes(1'b1, 1'b0);
    if (lost_total == previous_lost)
      fail($sformatf("bench: the core reset %s met no accepted event", what));
    void'(send_truncated(1'b0, 1'b0, 1'b0, 11, 1'b1));
    void'(send_truncated(1'b1, 1'b1, 1'b0, 11, 1'b1));
    check_flag_plan(what);
  endtask

  task automatic test_flags();
    regset_t low_threshold;
    logic [63:0] list [$];
    stim_event event_plan;
    longint first;
    int previous_cut;
    int previous_region;
    int previous_jet;
    previous_region = region_flag_bursts;
    previous_jet = jet_flag_bursts;

    // At the minimum interval: the drop on the last word, both flags, each alone, and none between
    drain_events();
    void'(send_truncated(1'b1, 1'b0, 1'b1, 11, 1'b1));
    void'(send_truncated(1'b0, 1'b0, 1'b0, 11, 1'b1));
    void'(send_truncated(1'b1, 1'b1, 1'b1, 11, 1'b1));
    void'(send_truncated(1'b0, 1'b0, 1'b0, 11, 1'b1));
    wait_until(plan_end - 40);
    void'(send_truncated(1'b0, 1'b1, 1'b0, 11, 1'b1));
    void'(send_truncated(1'b1, 1'b0, 1'b0, 11, 1'b1));
    void'(send_truncated(1'b1, 1'b1, 1'b0, 11, 1'b1));
    void'(send_truncated(1'b0, 1'b0, 1'b0, 11, 1'b1));
    check_flag_plan("minimum interval");

    // Early events that drop a region's last word: one cycle before the next accepted end, and
    // starting in the cycle after the last accepted end
    void'(send_truncated(1'b0, 1'b0, 1'b0, 11, 1'b1));
    send_early_truncated(INTERVAL - 1, 4);
    list.delete();
    for (int lane = 0; lane < 4; lane++)
      list.push_back(neutral(urange(20, 900), urange(-500, 500), urange(-500, 500)));
    event_plan = layout(list, 0, 0, 1'b1);
    first = send_spaced(event_plan, 0, 0, 0);
    flag_first.push_back(first);
    flag_want.push_back(0);
    flag_sent.push_back(1'b1);
    wait_until(plan_end - 40);
    void'(send_truncated(1'b0, 1'b0, 1'b0, 11, 1'b1));
    send_early_truncated(5, 4);
    void'(send_truncated(1'b0, 1'b0, 1'b0, 11, 1'b1));
    wait_until(plan_end - 40);
    void'(send_truncated(1'b1, 1'b1, 1'b1, 11, 1'b1));
    send_early_truncated(60, 6);
    void'(send_truncated(1'b0, 1'b0, 1'b0, 11, 1'b1));
    check_flag_plan("early events");

    // A take between events lowers the pt threshold, so the same event drops a word only on the
    // new set, and a second take puts the default back
    low_threshold = regset_default();
    low_threshold.top[1] = 18'd1;
    list.delete();
    for (int index = 0; index < S - 2; index++)
      list.push_back(neutral(urange(20, 900), centre_eta(3) + urange(-30, 30), centre_phi(3) + urange(-30, 30)));
    for (int index = 0; index < 4; index++)
      list.push_back(neutral(2, centre_eta(3) + urange(-30, 30), centre_phi(3) + urange(-30, 30)));
    event_plan = layout(list, 11, 0, 1'b0);
    for (int take = 0; take < 3; take++) begin
      if (take > 0) begin
        write_set((take == 1) ? low_threshold : regset_default());
        commit_settle();
      end
      first = first_word_edge(send_spaced(event_plan, 0, 0, 0), event_plan);
      flag_first.push_back(first);
      flag_want.push_back((take == 1) ? 1 : 0);
      flag_sent.push_back(1'b1);
      check_flag_plan($sformatf("take %0d between events", take));
    end

    // Core resets in a burst with both flags, after a tile has dropped its jets but before the
    // merge starts, and after the load of an event that dropped its last word
    previous_cut = cut_beats;
    flags_across_reset(1'b1, 1'b1, LATENCY - 11, "in a burst");
    if (cut_beats - previous_cut < 8)
      fail($sformatf("bench: the core reset in a burst cut %0d beats", cut_beats - previous_cut));
    flags_across_reset(1'b0, 1'b1, 8 * S + 13, "before the merge");
    flags_across_reset(1'b1, 1'b0, 8, "after the load");

    // Core reset one edge before the last word of an event whose region has dropped a word in its
    // first cycles, so the event never ends and leaves the drop behind in the flag logic
    wait_until(plan_end - 40);
    region_words(urange(0, 7), list);
    while (list.size() < 48)
      list.push_back(pad_word());
    event_plan = layout(list, 11, 0, 1'b1);
    void'(send_spaced(event_plan, 0, 0, 0));
    plan_core_reset(plan_end - 1, core_reset_min());
    accept_probes(1'b1, 1'b0);
    void'(send_truncated(1'b0, 1'b0, 1'b0, 11, 1'b1));
    void'(send_truncated(1'b0, 1'b1, 1'b0, 11, 1'b1));
    check_flag_plan("in an open event");

    $display("flags: %0d bursts with bit 52 and %0d with bit 53 in the flag cases", region_flag_bursts - previous_region,
             jet_flag_bursts - previous_jet);
    check_counters();
  endtask
