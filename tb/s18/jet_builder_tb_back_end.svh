// Back-end cases of the 18-slot jet_builder testbench, included in its module

  // ------------------------------------------------------------------
  // Word patterns inside one region's interior
  // ------------------------------------------------------------------

  // Points more than 64 LSB inside a core box reach no other region. Ten grid points 100 LSB
  // apart fit there, 8 LSB clear of that band so that words may scatter by 3, and words on
  // them never merge under the default R of 92.
  function automatic int grid_eta(int region, int point);
    return core_bound(region, 0) + 72 + 100 * (point % 2);
  endfunction

  function automatic int grid_phi(int region, int point);
    return (region < 4) ? 72 + 100 * (point / 2) : -72 - 100 * (point / 2);
  endfunction

  // S - 1 words around the centre that make one jet, and a far word that seeds in the last
  // iteration, so that two core jets close there
  function automatic void last_close_words(int region, int far_pt, output logic [63:0] list [$]);
    list.delete();
    for (int index = 0; index < S - 1; index++)
      list.push_back(neutral(10 + 13 * index, centre_eta(region) + urange(-8, 8), centre_phi(region) + urange(-8, 8)));
    list.push_back(neutral(far_pt, centre_eta(region), centre_phi(region) + 150));
  endfunction

  // lone words on the first grid points, then a cluster that seeds after them and merges
  // until the last iteration, then a far word that seeds there. The cluster closes and the
  // far word's jet follows in the last iteration, as jet indices lone and lone + 1.
  function automatic void lone_then_close_words(int region, int lone, output logic [63:0] list [$]);
    int cluster_pt;
    list.delete();
    for (int point = 0; point < lone; point++)
      list.push_back(neutral(3000 - 150 * point - urange(0, 40), grid_eta(region, point), grid_phi(region, point)));
    cluster_pt = urange(250, 400);
    list.push_back(neutral(cluster_pt, grid_eta(region, lone), grid_phi(region, lone)));
    for (int index = 0; index < S - lone - 2; index++)
      list.push_back(neutral(urange(20, cluster_pt - 1), grid_eta(region, lone) + urange(-3, 3),
                             grid_phi(region, lone) + urange(-3, 3)));
    list.push_back(neutral(urange(20, cluster_pt - 1), grid_eta(region, lone + 1), grid_phi(region, lone + 1)));
  endfunction

  // Nine lone core words and a cluster of S - 9 behind them: the ninth lone jet is dropped
  // when the cluster seeds, and the cluster's jet is dropped when it closes in the last
  // iteration
  function automatic void tile_drop_words(int region, output logic [63:0] list [$]);
    int cluster_pt;
    list.delete();
    for (int point = 0; point < 9; point++)
      list.push_back(neutral(1200 - 60 * point - urange(0, 20), grid_eta(region, point), grid_phi(region, point)));
    cluster_pt = urange(300, 600);
    list.push_back(neutral(cluster_pt, grid_eta(region, 9), grid_phi(region, 9)));
    for (int index = 0; index < S - 10; index++)
      list.push_back(neutral(urange(20, cluster_pt - 1), grid_eta(region, 9) + urange(-3, 3),
                             grid_phi(region, 9) + urange(-3, 3)));
  endfunction

  // Two neighbouring regions of one row, k west of k + 1, whose kept jets all close by the
  // fifth iteration. Each tile's last seed is a word of the border band that lies in the other
  // tile's core, so the jet closed at the end of the last iteration is never kept. In tile k,
  // y merges into a and x seeds last; in tile k + 1, x merges into b and y seeds last.
  function automatic void early_pair_words(int region, output logic [63:0] list [$]);
    int border;
    int phi;
    int low_x;
    int low_y;
    border = core_bound(region + 1, 0);
    phi = centre_phi(region) + urange(-20, 20);
    low_x = urange(20, 200);
    low_y = urange(20, 200);
    list.delete();
    list.push_back(neutral(urange(400, 900), border - 110, phi));
    list.push_back(neutral(urange(400, 900), border + 110, phi));
    for (int side = 0; side < 2; side++) begin
      if (chance(70))
        list.push_back(neutral(urange(250, 390), border - 110, phi - 150 + 300 * side));
      if (chance(70))
        list.push_back(neutral(urange(250, 390), border + 110, phi - 150 + 300 * side));
    end
    list.push_back(neutral(low_y, border - 50, phi));
    list.push_back(neutral(low_x, border + 50, phi));
  endfunction

  // Region overflows, dropped core jets and kept jets closed in the last iteration of one
  // event as the model sees it under a set
  function automatic void event_traits(input logic [63:0] words [$], input int vertex, input regset_t set,
                                       output int overflow, output int dropped, output int late);
    logic [35:0] list [$];
    logic [43:0] jets [$];
    int steps [$];
    int tile_dropped;
    logic [7:0] mask;
    model_feed_cfg_t feed;
    overflow = 0;
    dropped = 0;
    late = 0;
    feed = feed_of(set);
    for (int region = 0; region < 8; region++) begin
      list.delete();
      foreach (words[index]) begin
        mask = model_region_mask(words[index], vertex, feed);
        if (mask[region]) begin
          if (list.size() < S)
            list.push_back(words[index][35:0]);
          else
            overflow++;
        end
      end
      model_cluster_timed(list, tile_of(set, region), region, jets, tile_dropped, steps);
      dropped += tile_dropped;
      foreach (steps[index])
        if (steps[index] >= 2 * (S - 1))
          late++;
    end
  endfunction

  function automatic void shuffle(inout logic [63:0] list [$]);
    logic [63:0] shuffled [$];
    int pick;
    while (list.size() > 0) begin
      pick = urange(0, list.size() - 1);
      shuffled.push_back(list[pick]);
      list.delete(pick);
    end
    list = shuffled;
  endfunction

  // Plan an event at the interval after the last planned end, check what the model makes of
  // it against the plan, and note the flags its burst must carry
  function automatic longint send_checked(stim_event event_plan, int vertex, bit want_overflow, bit want_dropped,
                                          bit want_late, bit sent, string what);
    logic [63:0] words [$];
    int overflow;
    int dropped;
    int late;
    longint first;
    arrival_words(event_plan, words);
    event_traits(words, vertex, take_set[take_set.size() - 1], overflow, dropped, late);
    if ((overflow > 0) != want_overflow || (dropped > 0) != want_dropped || (late > 0) != want_late)
      fail($sformatf("bench: %s has %0d region overflows, %0d dropped jets and %0d jets in the last iteration, planned %0b%0b%0b",
                     what, overflow, dropped, late, want_overflow, want_dropped, want_late));
    first = first_word_edge(send_spaced(event_plan, vertex, 0, 0), event_plan);
    flag_first.push_back(first);
    flag_want.push_back(2 * int'(want_dropped) + int'(want_overflow));
    flag_sent.push_back(sent);
    return first;
  endfunction

  // First event of a pair: a region that overflows, a tile that drops core jets and every
  // other tile closing two jets in its last iteration, as the options ask. With last_drop the
  // region's dropped word is the event's last word.
  function automatic longint send_first_of_pair(bit region_drop, bit jet_drop, bit last_drop, bit sent);
    logic [63:0] list [$];
    logic [63:0] part [$];
    logic [63:0] last_word;
    stim_event event_plan;
    int region;
    int tile;
    int span;
    region = urange(0, 7);
    tile = (region + urange(1, 7)) % 8;
    list.delete();
    for (int other = 0; other < 8; other++) begin
      if (region_drop && other == region) begin
        region_words(other, part);
      end else if (jet_drop && other == tile) begin
        tile_drop_words(other, part);
      end else begin
        last_close_words(other, urange(4, 200), part);
      end
      foreach (part[index])
        list.push_back(part[index]);
    end
    shuffle(list);
    span = 40;
    if (region_drop && last_drop) begin
      for (int index = list.size() - 1; index >= 0; index--)
        if ((model_region_mask(list[index], 0, feed_of(regset_default())) & (8'd1 << region)) != 8'd0) begin
          last_word = list[index];
          list.delete(index);
          break;
        end
      while (list.size() < 4 * (span + 1) - 1)
        list.push_back(pad_word());
      list.push_back(last_word);
      event_plan = layout(list, span, 0, 1'b1);
    end else begin
      event_plan = layout(list, span, 1, 1'b1);
    end
    return send_checked(event_plan, 0, region_drop, jet_drop, 1'b1, sent,
                        $sformatf("first event of a pair (drops %0b%0b%0b)", region_drop, jet_drop, last_drop));
  endfunction

  // Second event of a pair: jets in every tile, all closed early, and nothing dropped
  function automatic longint send_second_of_pair(bit sent);
    logic [63:0] list [$];
    logic [63:0] part [$];
    list.delete();
    for (int region = 0; region < 8; region += 2) begin
      early_pair_words(region, part);
      foreach (part[index])
        list.push_back(part[index]);
    end
    shuffle(list);
    return send_checked(layout(list, urange(10, 20), urange(0, 2), 1'b0), 0, 1'b0, 1'b0, 1'b0, sent,
                        "second event of a pair");
  endfunction

  // ------------------------------------------------------------------
  // Pairs at the minimum interval
  // ------------------------------------------------------------------

  // The second event's load comes one cycle before the first event's merge starts, so two
  // events are in the back end at once. Only the first of a pair drops a candidate and a jet
  // and closes jets in its last iteration, and every burst is judged against the model,
  // number and flags included.
  task automatic test_pairs();
    int rounds;
    int previous_judged;
    rounds = 16;
    previous_judged = judged_total;
    spacing_from_serial = event_serial;
    spacing_min = NEVER;
    spacing_max = -1;
    for (int round = 0; round < rounds; round++) begin
      if (plan_end > -NEVER)
        wait_until(plan_end - 40);
      case (round % 5)
        0: void'(send_first_of_pair(1'b1, 1'b1, 1'b0, 1'b1));
        1: void'(send_first_of_pair(1'b1, 1'b1, 1'b1, 1'b1));
        2: void'(send_first_of_pair(1'b1, 1'b0, 1'b0, 1'b1));
        3: void'(send_first_of_pair(1'b0, 1'b1, 1'b0, 1'b1));
        default: void'(send_first_of_pair(1'b0, 1'b0, 1'b0, 1'b1));
      endcase
      void'(send_second_of_pair(1'b1));
    end
    check_flag_plan("pairs");
    if (judged_total - previous_judged != 2 * rounds)
      fail($sformatf("pairs: %0d of %0d bursts judged", judged_total - previous_judged, 2 * rounds));
    if (spacing_min != INTERVAL || spacing_max != INTERVAL)
      fail($sformatf("pairs: burst spacing %0d..%0d, driven at %0d", spacing_min, spacing_max, INTERVAL));
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // Region lists at 18, 19 and 36 words
  // ------------------------------------------------------------------

  // count words inside region's interior, all reaching that region alone
  function automatic void interior_words(int region, int count, output logic [63:0] list [$]);
    list.delete();
    for (int index = 0; index < count; index++)
      list.push_back(neutral(urange(4, 3000), centre_eta(region) + urange(-60, 60), centre_phi(region) + urange(-180, 180)));
  endfunction

  function automatic void count_regions(logic [63:0] words [$], output int counts [8]);
    logic [7:0] mask;
    for (int region = 0; region < 8; region++)
      counts[region] = 0;
    foreach (words[index]) begin
      mask = model_region_mask(words[index], 0, feed_of(take_set[take_set.size() - 1]));
      for (int region = 0; region < 8; region++)
        counts[region] += int'(mask[region]);
    end
  endfunction

  // Plan an event of these words four a cycle in list order, and check each region's count
  function automatic void send_counted(logic [63:0] list [$], int want [8], string what);
    stim_event event_plan;
    logic [63:0] words [$];
    int counts [8];
    int span;
    span = (list.size() + 3) / 4;
    event_plan = layout(list, span, 1, 1'b1);
    arrival_words(event_plan, words);
    count_regions(words, counts);
    for (int region = 0; region < 8; region++)
      if (want[region] >= 0 && counts[region] != want[region])
        fail($sformatf("bench: %s gives region %0d %0d words, planned %0d", what, region, counts[region], want[region]));
    void'(send_spaced(event_plan, 0, 0, 0));
  endfunction

  task automatic test_limits();
    logic [63:0] list [$];
    logic [63:0] part [$];
    int want [8];
    int counts [3];
    int region;

    // Exactly S, S + 1 and 2S words in three regions of one event, each region's words four a
    // cycle, so that the S-th word of region 5 shares its cycle with the dropped one
    list.delete();
    for (int other = 0; other < 8; other++)
      want[other] = 0;
    want[2] = S;
    want[5] = S + 1;
    want[7] = 2 * S;
    for (int other = 0; other < 8; other++) begin
      interior_words(other, want[other], part);
      foreach (part[index])
        list.push_back(part[index]);
    end
    send_counted(list, want, "regions at S, S + 1 and 2S");

    // The same counts in every region in turn, interleaved with a second region
    counts = '{S, S + 1, 2 * S};
    for (int round = 0; round < 3; round++) begin
      list.delete();
      for (int other = 0; other < 8; other++)
        want[other] = (other % 3 == round) ? counts[round] : counts[(round + 1) % 3];
      for (int other = 0; other < 8; other += 2) begin
        interior_words(other, want[other], part);
        for (int index = 0; index < want[other + 1]; index++) begin
          if (index < part.size())
            list.push_back(part[index]);
          list.push_back(neutral(urange(4, 3000), centre_eta(other + 1) + urange(-60, 60),
                                 centre_phi(other + 1) + urange(-180, 180)));
        end
        for (int index = want[other + 1]; index < part.size(); index++)
          list.push_back(part[index]);
      end
      send_counted(list, want, $sformatf("every region at %0d or %0d", counts[round], counts[(round + 1) % 3]));
    end

    // A word on the corner of regions 0, 1, 4 and 5 reaching them with S - 1, S, S - 1 and S + 1
    // words before it: it is the S-th of regions 0 and 4 and is dropped by 1 and 5
    list.delete();
    for (int other = 0; other < 8; other++)
      want[other] = 0;
    interior_words(0, S - 1, part);
    foreach (part[index])
      list.push_back(part[index]);
    interior_words(1, S, part);
    foreach (part[index])
      list.push_back(part[index]);
    interior_words(4, S - 1, part);
    foreach (part[index])
      list.push_back(part[index]);
    interior_words(5, S + 1, part);
    foreach (part[index])
      list.push_back(part[index]);
    list.push_back(neutral(urange(1000, 3000), -256, 0));
    interior_words(0, 2, part);
    foreach (part[index])
      list.push_back(part[index]);
    want[0] = S + 2;
    want[1] = S + 1;
    want[4] = S;
    want[5] = S + 2;
    send_counted(list, want, "corner word at the limit");

    // S lone candidates on a grid over every tile's core, which also reach the neighbours' lists
    list.delete();
    for (int other = 0; other < 8; other++) begin
      want[other] = S;
      for (int point = 0; point < S; point++)
        list.push_back(neutral(urange(4, 3000), core_bound(other, 0) + 10 + 95 * (point % 3),
                               core_bound(other, 2) + 10 + 95 * (point / 3)));
    end
    send_counted(list, '{-1, -1, -1, -1, -1, -1, -1, -1}, "S lone candidates in every tile");
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // Full events back to back
  // ------------------------------------------------------------------

  // Every region gets S words. One region's S words come four a cycle at the very end of an
  // event, and the next event, one interval later, starts at once with S words of the same
  // region, the write queue's worst stream. The region moves on with each event.
  function automatic stim_event full_event(int start_region, int end_region, int end_count, int span);
    stim_event event_plan;
    logic [63:0] part [$];
    int offset;
    int slot;
    event_plan = new;
    event_plan.span = span;
    interior_words(start_region, S, part);
    foreach (part[index]) begin
      event_plan.word.push_back(part[index]);
      event_plan.lane.push_back(index % 4);
      event_plan.offset.push_back(index / 4);
      event_plan.last.push_back(1'b0);
    end
    slot = 0;
    for (int region = 0; region < 8; region++) begin
      if (region == start_region || region == end_region)
        continue;
      last_close_words(region, urange(4, 200), part);
      foreach (part[index]) begin
        event_plan.word.push_back(part[index]);
        event_plan.lane.push_back(slot % 4);
        event_plan.offset.push_back(10 + slot / 4);
        event_plan.last.push_back(1'b0);
        slot++;
      end
    end
    interior_words(end_region, end_count, part);
    offset = span - (end_count - 1) / 4;
    foreach (part[index]) begin
      event_plan.word.push_back(part[index]);
      event_plan.lane.push_back(index % 4);
      event_plan.offset.push_back(offset + index / 4);
      event_plan.last.push_back(1'b0);
    end
    finish_lanes(event_plan);
    return event_plan;
  endfunction

  task automatic test_back_to_back();
    stim_event event_plan;
    logic [63:0] words [$];
    int counts [8];
    int previous_judged;
    previous_judged = judged_total;
    spacing_from_serial = event_serial;
    spacing_min = NEVER;
    spacing_max = -1;
    for (int index = 0; index < 10; index++) begin
      if (plan_end > -NEVER)
        wait_until(plan_end - 40);
      event_plan = full_event((index + 7) % 8, index % 8, (index == 8) ? S + 1 : S, INTERVAL - 1);
      arrival_words(event_plan, words);
      count_regions(words, counts);
      for (int region = 0; region < 8; region++)
        if (counts[region] != ((index == 8 && region == 0) ? S + 1 : S))
          fail($sformatf("bench: full event %0d gives region %0d %0d words", index, region, counts[region]));
      void'(send_spaced(event_plan, urange(-100, 100), 0, 0));
    end
    drain_events();
    if (judged_total - previous_judged != 10)
      fail($sformatf("back to back: %0d of 10 bursts judged", judged_total - previous_judged));
    if (spacing_min != INTERVAL || spacing_max != INTERVAL)
      fail($sformatf("back to back: burst spacing %0d..%0d, driven at %0d", spacing_min, spacing_max, INTERVAL));

    // An early event of S words of the stressed region right behind the first event, whose
    // words the queue discards at its end, and the next full event still at the interval
    for (int index = 0; index < 4; index++) begin
      wait_until(plan_end - 40);
      void'(send_spaced(full_event((index + 2) % 8, (index + 3) % 8, S, INTERVAL - 1), 0, 0, 0));
      early_stream((index + 3) % 8);
      void'(send_spaced(full_event((index + 3) % 8, (index + 4) % 8, S, INTERVAL - 7), 0, 0, 0));
    end
    check_counters();
  endtask

  // S words of one region four a cycle, starting in the cycle after the last planned end
  function automatic void early_stream(int region);
    logic [63:0] part [$];
    stim_event event_plan;
    longint first;
    interior_words(region, S, part);
    event_plan = new;
    event_plan.span = (S - 1) / 4;
    foreach (part[index]) begin
      event_plan.word.push_back(part[index]);
      event_plan.lane.push_back(index % 4);
      event_plan.offset.push_back(index / 4);
      event_plan.last.push_back(1'b0);
    end
    for (int lane = (S % 4 == 0) ? 4 : S % 4; lane < 4; lane++) begin
      event_plan.word.push_back(pad_word());
      event_plan.lane.push_back(lane);
      event_plan.offset.push_back(event_plan.span);
      event_plan.last.push_back(1'b0);
    end
    finish_lanes(event_plan);
    first = plan_end + 1;
    put_vertex(first, 0);
    void'(send_event(event_plan, first));
    plan_first = first;
  endfunction

  // ------------------------------------------------------------------
  // Two jets closing in the last iteration
  // ------------------------------------------------------------------

  task automatic test_last_close();
    logic [63:0] list [$];
    logic [63:0] part [$];
    stim_event event_plan;
    for (int round = 0; round < 3; round++) begin
      if (plan_end > -NEVER)
        wait_until(plan_end - 40);

      // every tile, the far jet small or near the cluster's own pt
      list.delete();
      for (int region = 0; region < 8; region++) begin
        last_close_words(region, (round == 1) ? urange(150, 9 + 13 * (S - 2)) : urange(4, 40), part);
        foreach (part[index])
          list.push_back(part[index]);
      end
      shuffle(list);
      void'(send_checked(layout(list, 40, 1, 1'b0), 0, 1'b0, 1'b0, 1'b1, 1'b1, "two jets last in every tile"));

      // every tile keeps jets 6 and 7 from its last iteration
      list.delete();
      for (int region = 0; region < 8; region++) begin
        lone_then_close_words(region, 6, part);
        foreach (part[index])
          list.push_back(part[index]);
      end
      shuffle(list);
      void'(send_checked(layout(list, 40, 0, 1'b0), 0, 1'b0, 1'b0, 1'b1, 1'b1, "jets 6 and 7 last in every tile"));

      // every tile drops both jets of its last iteration, the last jet_overflow pulses of all
      list.delete();
      for (int region = 0; region < 8; region++) begin
        lone_then_close_words(region, 8, part);
        foreach (part[index])
          list.push_back(part[index]);
      end
      shuffle(list);
      void'(send_checked(layout(list, 40, 1, 1'b0), 0, 1'b0, 1'b1, 1'b0, 1'b1, "jets 9 and 10 last in every tile"));

      // the next event's jets close early
      void'(send_second_of_pair(1'b1));
    end

    // one tile alone at a time, with its jets at the head of the burst
    for (int region = 0; region < 8; region++) begin
      if (plan_end > -NEVER)
        wait_until(plan_end - 40);
      lone_then_close_words(region, 6, list);
      void'(send_checked(layout(list, 8, 0, 1'b0), 0, 1'b0, 1'b0, 1'b1, 1'b1, "one tile closes jets 6 and 7 last"));
    end
    check_flag_plan("last iteration");
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // Early events between the events of a pair
  // ------------------------------------------------------------------

  // Early event of span cycles that ends offset cycles after the last planned end, four words a
  // cycle. One region gets S + 1 of them where the span has room for that many.
  function automatic void send_early_between(int offset, int span);
    logic [63:0] list [$];
    stim_event event_plan;
    longint first;
    region_words(urange(0, 7), list);
    while (list.size() > 4 * (span + 1))
      void'(list.pop_front());
    while (list.size() < 4 * (span + 1))
      list.push_back(pad_word());
    event_plan = layout(list, span, 0, 1'b1);
    first = plan_end + offset - span;
    put_vertex(first, 0);
    void'(send_event(event_plan, first));
    plan_first = first;
  endfunction

  // An early event ends between the two events of a pair, from the cycle after the first end
  // to the cycle before the second. Where it ends late, the second event follows it at once
  // and ends after the interval. In the first two the first event's dropped word is its last,
  // so the early end's clear of the region flag comes right behind the flag's copy.
  task automatic test_early_end();
    int offsets [8] = '{1, 2, 6, 7, 60, 100, INTERVAL - 2, INTERVAL - 1};
    int previous_early;
    previous_early = early_total;
    foreach (offsets[index]) begin
      if (plan_end > -NEVER)
        wait_until(plan_end - 40);
      void'(send_first_of_pair(index % 2 == 0 || index < 2, 1'b1, index < 2, 1'b1));
      send_early_between(offsets[index], (offsets[index] > 6) ? 5 : offsets[index] - 1);
      void'(send_second_of_pair(1'b1));
    end
    check_flag_plan("early event inside a pair");
    if (early_total - previous_early != 8)
      fail($sformatf("early end: %0d of 8 events early", early_total - previous_early));
    early_in_drain();
    check_counters();
  endtask

  // Words near the corner where regions 0, 1, 4 and 5 meet (side 0) or 2, 3, 6 and 7 meet
  // (side 1), each reaching all four, and all within R of each other
  function automatic logic [63:0] corner_word(int side);
    return neutral(urange(20, 900), (side ? 256 : -256) + urange(-25, 25), urange(-25, 25));
  endfunction

  // An accepted event ends with S words for every region, in nine cycles of four corner words,
  // and a one-cycle early event of four more ends in each cycle of the queues' drain, so that
  // an early end meets every drain index of the accepted event's words in every queue. Every
  // tile's core box covers the sector meanwhile, so that each tile's one jet of its S words is
  // kept and a word lost from any bank shows in the burst.
  task automatic early_in_drain();
    stim_event event_plan;
    regset_t whole_sector;
    regset_t previous_set;
    longint first;
    int span;
    int previous_early;
    previous_early = early_total;
    span = 11;
    drain_events();
    previous_set = take_set[take_set.size() - 1];
    whole_sector = previous_set;
    for (int tile = 0; tile < 8; tile++) begin
      whole_sector.tile[tile][1] = fit(18'(-512), 10);
      whole_sector.tile[tile][2] = fit(18'(511), 10);
      whole_sector.tile[tile][3] = fit(18'(-512), 10);
      whole_sector.tile[tile][4] = fit(18'(511), 10);
    end
    write_set(whole_sector);
    commit_settle();
    for (int offset = 1; offset <= S + 10; offset++) begin
      if (plan_end > -NEVER)
        wait_until(plan_end - 40);
      event_plan = new;
      event_plan.span = span;
      for (int index = 0; index < 2 * S; index++) begin
        event_plan.word.push_back(corner_word(index % 2));
        event_plan.lane.push_back(index % 4);
        event_plan.offset.push_back(span - (2 * S - 1) / 4 + index / 4);
        event_plan.last.push_back(1'b0);
      end
      for (int lane = 0; lane < 4; lane++) begin
        event_plan.word.push_back(pad_word());
        event_plan.lane.push_back(lane);
        event_plan.offset.push_back(0);
        event_plan.last.push_back(1'b0);
      end
      finish_lanes(event_plan);
      void'(send_spaced(event_plan, 0, 0, 0));
      first = plan_end + offset;
      for (int lane = 0; lane < 4; lane++)
        put_word(first, lane, corner_word(lane % 2) | 64'h8000_0000_0000_0000, 1'b1);
      put_vertex(first, 0);
      plan_first = first;
    end
    drain_events();
    if (early_total - previous_early != S + 10)
      fail($sformatf("early end in a drain: %0d of %0d events early", early_total - previous_early, S + 10));
    write_set(previous_set);
    commit_settle();
  endtask

  // ------------------------------------------------------------------
  // A take between the events of a pair
  // ------------------------------------------------------------------

  // The first event runs on the old set and the second, one interval later, on the set that a
  // take made while the first was in flight. The sets differ in the pT threshold, so that only
  // one of them overflows region 3.
  task automatic test_take_between_pairs();
    regset_t low_threshold;
    regset_t sets [2];
    logic [63:0] list [$];
    stim_event event_plan;
    longint entry;
    longint first_a;
    longint first_b;
    int take_a;
    int span;
    span = 11;
    drain_events();
    low_threshold = take_set[take_set.size() - 1];
    low_threshold.top[1] = 18'd1;
    sets[0] = low_threshold;
    sets[1] = low_threshold;
    sets[1].top[1] = 18'd4;
    list.delete();
    for (int index = 0; index < S - 2; index++)
      list.push_back(neutral(urange(20, 900), centre_eta(3) + urange(-30, 30), centre_phi(3) + urange(-30, 30)));
    for (int index = 0; index < 4; index++)
      list.push_back(neutral(2, centre_eta(3) + urange(-30, 30), centre_phi(3) + urange(-30, 30)));
    for (int round = 0; round < 4; round++) begin
      take_a = take_set.size() - 1;
      write_set(sets[round % 2]);
      while (ring_queue.size() > 0)
        @(negedge ring_clk);
      plan_not_before = edge_count + longint'(real'(RING_LATENCY + 3) * clk_per_ring()) - span;
      event_plan = layout(list, span, 0, 1'b0);
      first_a = first_word_edge(send_spaced(event_plan, 0, 0, 0), event_plan);
      plan_not_before = 0;
      flag_first.push_back(first_a);
      flag_want.push_back(int'(take_set[take_a].top[1] == 18'd1));
      flag_sent.push_back(1'b1);
      commit_back_near(plan_end + 60, entry);
      ring_drain();
      event_plan = layout(list, span, 0, 1'b0);
      first_b = first_word_edge(send_spaced(event_plan, 0, 0, 0), event_plan);
      flag_first.push_back(first_b);
      flag_want.push_back(int'(round % 2 == 0));
      flag_sent.push_back(1'b1);
      expect_set(first_a, take_a, "first event of a pair before a take");
      expect_set(first_b, take_set.size() - 1, "second event of a pair after a take");
      check_flag_plan($sformatf("take between a pair, round %0d", round));
    end
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // Resets while two events are in the back end
  // ------------------------------------------------------------------

  // A core reset that falls after the second event's load and before or in the first one's
  // burst loses both. The next two events carry their own flags alone, numbered from 0.
  // A ring reset at the same point changes nothing.
  task automatic test_back_end_resets();
    int offsets [4] = '{INTERVAL + 6, 8 * S + 21, 8 * S + 22, LATENCY - 8};
    longint end_a;
    int previous_lost;
    foreach (offsets[index]) begin
      drain_events();
      void'(send_first_of_pair(1'b1, 1'b1, 1'b0, 1'b0));
      end_a = plan_end;
      void'(send_second_of_pair(1'b0));
      previous_lost = lost_total;
      plan_core_reset(end_a + offsets[index], core_reset_min());
      accept_probes(1'b1, 1'b0);
      if (lost_total - previous_lost != 2)
        fail($sformatf("bench: the core reset %0d cycles after a pair's first end met %0d events", offsets[index],
                       lost_total - previous_lost));
      void'(send_second_of_pair(1'b1));
      void'(send_first_of_pair(1'b1, 1'b1, 1'b1, 1'b1));
      void'(send_second_of_pair(1'b1));
      check_flag_plan($sformatf("core reset %0d cycles after a pair's first end", offsets[index]));
    end
    for (int index = 0; index < 2; index++) begin
      wait_until(plan_end - 40);
      void'(send_first_of_pair(1'b1, 1'b1, 1'b0, 1'b1));
      end_a = plan_end;
      void'(send_second_of_pair(1'b1));
      plan_ring_reset(end_a + offsets[index], ring_reset_min());
      accept_probes(1'b0, 1'b1);
      check_flag_plan("ring reset between a pair's loads and merges");
    end
    check_counters();
  endtask
