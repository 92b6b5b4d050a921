// Hand-worked cases for the reference model at 18 slots
module jet_model_selftest;
  import jet_model_pkg::*;

  int checks;
  int failures;

  // Expected words, packed here independently of the model

  function automatic logic [35:0] cand(int pt, int eta, int phi);
    return {phi[9:0], eta[9:0], pt[15:0]};
  endfunction

  function automatic logic [63:0] word(int pt, int eta, int phi, int z0, bit charged);
    return {17'b0, charged, z0[9:0], phi[9:0], eta[9:0], pt[15:0]};
  endfunction

  function automatic logic [43:0] jet(int pt, int eta, int phi, int count, int tile);
    return {tile[2:0], count[4:0], phi[9:0], eta[9:0], pt[15:0]};
  endfunction

  function automatic model_tile_cfg_t box(int r2, int eta_lo, int eta_hi, int phi_lo, int phi_hi);
    model_tile_cfg_t cfg;
    cfg.r2 = r2;
    cfg.eta_lo = eta_lo;
    cfg.eta_hi = eta_hi;
    cfg.phi_lo = phi_lo;
    cfg.phi_hi = phi_hi;
    return cfg;
  endfunction

  function automatic model_tile_cfg_t wide(int r2);
    return box(r2, -512, 511, -512, 511);
  endfunction

  // Comparisons

  task automatic expect_int(string name, int got, int expected);
    checks++;
    if (got !== expected) begin
      failures++;
      $display("MISMATCH %s: got %0d expected %0d", name, got, expected);
    end
  endtask

  task automatic check_cluster(string name, logic [35:0] list[$], model_tile_cfg_t cfg, int tile,
                               logic [43:0] expected[$], int expected_dropped);
    logic [43:0] jets[$];
    int dropped;
    model_cluster(list, cfg, tile, jets, dropped);
    checks++;
    if (jets.size() != expected.size()) begin
      failures++;
      $display("MISMATCH %s: %0d jets, expected %0d", name, jets.size(), expected.size());
    end
    foreach (expected[index]) begin
      if (index < jets.size() && jets[index] !== expected[index]) begin
        failures++;
        $display("MISMATCH %s jet %0d: got pt %0d eta %0d phi %0d n %0d tile %0d, expected pt %0d eta %0d phi %0d n %0d tile %0d",
                 name, index,
                 jets[index][15:0], $signed(jets[index][25:16]), $signed(jets[index][35:26]),
                 jets[index][40:36], jets[index][43:41],
                 expected[index][15:0], $signed(expected[index][25:16]), $signed(expected[index][35:26]),
                 expected[index][40:36], expected[index][43:41]);
      end
    end
    expect_int({name, " dropped"}, dropped, expected_dropped);
  endtask

  task automatic check_steps(string name, logic [35:0] list[$], model_tile_cfg_t cfg,
                             int expected[$]);
    logic [43:0] jets[$];
    int dropped;
    int steps[$];
    model_cluster_timed(list, cfg, 0, jets, dropped, steps);
    expect_int({name, " close count"}, steps.size(), expected.size());
    foreach (expected[index])
      if (index < steps.size())
        expect_int($sformatf("%s close %0d", name, index), steps[index], expected[index]);
  endtask

  task automatic check_mask(string name, logic [63:0] value, int vertex, model_feed_cfg_t f,
                            logic [7:0] expected);
    logic [7:0] mask;
    mask = model_region_mask(value, vertex, f);
    checks++;
    if (mask !== expected) begin
      failures++;
      $display("MISMATCH %s: mask %02h expected %02h", name, mask, expected);
    end
  endtask

  task automatic check_event(string name, logic [63:0] words[$], int vertex, int number,
                             model_feed_cfg_t f, model_tile_cfg_t t[8], logic [63:0] expected[16],
                             int expected_overflow, int expected_dropped);
    logic [63:0] out[16];
    int overflow;
    int dropped;
    model_event(words, vertex, number, f, t, out, overflow, dropped);
    for (int beat = 0; beat < 16; beat++) begin
      checks++;
      if (out[beat] !== expected[beat]) begin
        failures++;
        $display("MISMATCH %s beat %0d: got %016h expected %016h", name, beat, out[beat], expected[beat]);
      end
    end
    expect_int({name, " region overflow"}, overflow, expected_overflow);
    expect_int({name, " jets dropped"}, dropped, expected_dropped);
  endtask

  // Cases

  logic [35:0] list[$];
  logic [43:0] expected[$];
  int steps[$];
  logic [63:0] words[$];
  logic [63:0] beats[16];
  model_feed_cfg_t feed;
  model_feed_cfg_t custom;
  model_tile_cfg_t tiles[8];
  model_tile_cfg_t custom_tiles[8];
  model_tile_cfg_t cfg;

  initial begin
    checks = 0;
    failures = 0;

    // weight table entries
    expect_int("W[0][0]", model_weight(0, 0), 128);
    expect_int("W[15][15]", model_weight(15, 15), 128);
    expect_int("W[15][0]", model_weight(15, 0), 255);
    expect_int("W[0][15]", model_weight(0, 15), 0);
    expect_int("W[1][0]", model_weight(1, 0), 171);
    expect_int("W[0][1]", model_weight(0, 1), 85);
    expect_int("W[5][6]", model_weight(5, 6), 85);
    expect_int("W[6][5]", model_weight(6, 5), 171);
    expect_int("W[4][0]", model_weight(4, 0), 241);
    expect_int("W[6][0]", model_weight(6, 0), 252);
    expect_int("W[7][0]", model_weight(7, 0), 254);
    expect_int("W[8][0]", model_weight(8, 0), 255);
    expect_int("W[3][1]", model_weight(3, 1), 205);
    expect_int("W[2][4]", model_weight(2, 4), 51);
    expect_int("W[0][8]", model_weight(0, 8), 1);
    expect_int("W[0][9]", model_weight(0, 9), 0);
    expect_int("W[3][6]", model_weight(3, 6), 28);
    expect_int("W[4][7]", model_weight(4, 7), 28);
    expect_int("W[5][7]", model_weight(5, 7), 51);
    expect_int("W[2][8]", model_weight(2, 8), 4);
    expect_int("W[14][15]", model_weight(14, 15), 85);
    expect_int("W[15][14]", model_weight(15, 14), 171);
    expect_int("W[9][15]", model_weight(9, 15), 4);
    expect_int("W[5][4]", model_weight(5, 4), 171);
    expect_int("W[4][5]", model_weight(4, 5), 85);
    for (int a = 0; a < 16; a++)
      expect_int($sformatf("W[%0d][%0d]", a, a), model_weight(a, a), 128);

    // Distance from the moving axis: A merges and moves the axis to 6, so B at -16 is then
    // 22 away and seeds its own jet. Measured from the fixed seed it would merge (16 < 20).
    list = '{cand(100, 0, 0), cand(80, 12, 0), cand(70, -16, 0)};
    expected = '{jet(180, 6, 0, 2, 3), jet(70, -16, 0, 1, 3)};
    check_cluster("moving axis", list, wide(400), 3, expected, 0);
    steps = '{4, 34};
    check_steps("moving axis", list, wide(400), steps);

    // the same at phi 100 in tile 2's core, with pt 40, 40 and 20
    list = '{cand(40, 100, 100), cand(40, 112, 100), cand(20, 84, 100)};
    expected = '{jet(80, 106, 100, 2, 2), jet(20, 84, 100, 1, 2)};
    check_cluster("moving axis in tile 2", list, box(400, 0, 255, 0, 511), 2, expected, 0);

    // rounding to nearest, ties up
    list = '{cand(100, 0, 0), cand(100, 1, 0)};
    expected = '{jet(200, 1, 0, 2, 0)};
    check_cluster("tie +0.5", list, wide(100), 0, expected, 0);
    list = '{cand(100, 0, 0), cand(100, -1, 0)};
    expected = '{jet(200, 0, 0, 2, 0)};
    check_cluster("tie -0.5", list, wide(100), 0, expected, 0);
    list = '{cand(100, 0, 0), cand(100, -3, 5)};
    expected = '{jet(200, -1, 3, 2, 0)};
    check_cluster("tie -1.5 +2.5", list, wide(100), 0, expected, 0);
    list = '{cand(100, 0, 0), cand(100, -5, -7)};
    expected = '{jet(200, -2, -3, 2, 0)};
    check_cluster("tie -2.5 -3.5", list, wide(100), 0, expected, 0);
    list = '{cand(100, 0, 0), cand(40, 7, -7)};
    expected = '{jet(140, 2, -2, 2, 0)};
    check_cluster("weight 85", list, wide(100), 0, expected, 0);

    // weight index from the sum before the add (200 would give 85 and a step of 3)
    list = '{cand(100, 0, 0), cand(100, 8, 0)};
    expected = '{jet(200, 4, 0, 2, 0)};
    check_cluster("sum before add", list, wide(100), 0, expected, 0);

    // pt sum saturates at 65535
    list = '{cand(40000, 0, 0), cand(30000, 2, 0), cand(1000, 4, 0)};
    expected = '{jet(65535, 1, 0, 3, 0)};
    check_cluster("pt saturation", list, wide(100), 0, expected, 0);

    // differences saturate at 255 LSB
    list = '{cand(100, -300, 0), cand(100, 300, 0)};
    expected = '{jet(200, -172, 0, 2, 0)};
    check_cluster("difference +255", list, wide(131071), 0, expected, 0);
    list = '{cand(100, 300, -400), cand(100, -300, 400)};
    expected = '{jet(200, 173, -272, 2, 0)};
    check_cluster("difference -255", list, wide(131071), 0, expected, 0);
    list = '{cand(100, 0, 0), cand(50, 500, 0)};
    expected = '{jet(150, 85, 0, 2, 0)};
    check_cluster("saturated distance at R2", list, wide(65025), 0, expected, 0);
    expected = '{jet(100, 0, 0, 1, 0), jet(50, 500, 0, 1, 0)};
    check_cluster("saturated distance past R2", list, wide(65024), 0, expected, 0);

    // seed tie goes to the lower slot
    list = '{cand(50, 100, 0), cand(80, -200, 0), cand(80, 200, 0)};
    expected = '{jet(80, -200, 0, 1, 0), jet(80, 200, 0, 1, 0), jet(50, 100, 0, 1, 0)};
    check_cluster("seed tie", list, wide(100), 0, expected, 0);

    // nearest tie goes to the lower slot, and the nearer one wins over a lower slot
    list = '{cand(10, 10, 0), cand(10, -10, 0), cand(100, 0, 0)};
    expected = '{jet(110, 1, 0, 2, 0), jet(10, -10, 0, 1, 0)};
    check_cluster("nearest tie", list, wide(100), 0, expected, 0);
    list = '{cand(10, 9, 0), cand(10, -8, 0), cand(100, 0, 0)};
    expected = '{jet(120, 0, 0, 3, 0)};
    check_cluster("nearest first", list, wide(100), 0, expected, 0);

    // both coordinates and the lead changing over four merges
    list = '{cand(20, 10, 10), cand(200, 0, 0), cand(60, 30, -20), cand(5, -40, 0), cand(100, 200, 200)};
    expected = '{jet(285, 6, -3, 4, 5), jet(100, 200, 200, 1, 5)};
    check_cluster("four merges", list, wide(2500), 5, expected, 0);

    // nine core jets: the ninth is dropped, the non-core one does not count
    list = '{cand(1000, -90, -90), cand(900, -50, -90), cand(800, 200, 0), cand(700, -10, -90),
             cand(600, 30, -90), cand(500, 70, -90), cand(400, -90, 0), cand(300, -50, 0),
             cand(200, -10, 0), cand(100, 30, 0)};
    expected = '{jet(1000, -90, -90, 1, 7), jet(900, -50, -90, 1, 7), jet(700, -10, -90, 1, 7),
                 jet(600, 30, -90, 1, 7), jet(500, 70, -90, 1, 7), jet(400, -90, 0, 1, 7),
                 jet(300, -50, 0, 1, 7), jet(200, -10, 0, 1, 7)};
    check_cluster("nine core jets", list, box(100, -100, 100, -100, 100), 7, expected, 1);

    // exactly 18 candidates, all apart and all core: eight kept, ten dropped
    list.delete();
    expected.delete();
    for (int slot = 0; slot < 18; slot++) begin
      list.push_back(cand(1000 - 10 * slot, -500 + 55 * slot, 0));
      if (slot < 8)
        expected.push_back(jet(1000 - 10 * slot, -500 + 55 * slot, 0, 1, 2));
    end
    check_cluster("eighteen apart", list, wide(100), 2, expected, 10);
    steps = '{2, 4, 6, 8, 10, 12, 14, 16};
    check_steps("eighteen apart", list, wide(100), steps);

    // a 19th candidate never reaches the tile
    list.push_back(cand(2000, 0, 300));
    check_cluster("nineteen offered", list, wide(100), 2, expected, 10);

    // the last iteration seeds, so two jets close at its end, in iterations 17 and 17 plus one cycle
    list.delete();
    for (int slot = 0; slot < 18; slot++)
      list.push_back(cand(1000 - 10 * slot, -500 + 55 * slot, (slot == 0 || slot >= 16) ? 100 : -100));
    expected = '{jet(1000, -500, 100, 1, 2), jet(840, 380, 100, 1, 2), jet(830, 435, 100, 1, 2)};
    check_cluster("double close", list, box(100, -512, 511, 0, 511), 2, expected, 0);
    steps = '{2, 34, 35};
    check_steps("double close", list, box(100, -512, 511, 0, 511), steps);

    // the last iteration merges, so one jet closes at its end
    list[17] = cand(830, 385, 100);
    expected = '{jet(1000, -500, 100, 1, 2), jet(1670, 383, 100, 2, 2)};
    check_cluster("merge in the last iteration", list, box(100, -512, 511, 0, 511), 2, expected, 0);
    steps = '{2, 34};
    check_steps("merge in the last iteration", list, box(100, -512, 511, 0, 511), steps);

    // 18 constituents in one jet, a count of 0b10010
    list.delete();
    for (int slot = 0; slot < 18; slot++)
      list.push_back(cand(1, 0, 0));
    expected = '{jet(18, 0, 0, 18, 4)};
    check_cluster("eighteen constituents", list, wide(0), 4, expected, 0);
    steps = '{34};
    check_steps("eighteen constituents", list, wide(0), steps);
    checks++;
    if (expected[0][40:36] !== 5'b10010) begin
      failures++;
      $display("MISMATCH count field of 18 constituents");
    end

    // fewer candidates than slots: the last close still belongs to the last iteration
    list = '{cand(5, 0, 0), cand(4, 1, 0)};
    expected = '{jet(9, 1, 0, 2, 4)};
    check_cluster("two of eighteen", list, wide(10), 4, expected, 0);
    steps = '{34};
    check_steps("two of eighteen", list, wide(10), steps);

    // empty event
    list.delete();
    expected.delete();
    check_cluster("empty", list, wide(8464), 0, expected, 0);

    // core box edges on the axis, default core of tile 0
    cfg = model_tile_default(0);
    expect_int("tile 0 r2", cfg.r2, 8464);
    expect_int("tile 0 eta_lo", cfg.eta_lo, -512);
    expect_int("tile 0 eta_hi", cfg.eta_hi, -257);
    expect_int("tile 0 phi_lo", cfg.phi_lo, 0);
    expect_int("tile 0 phi_hi", cfg.phi_hi, 511);
    cfg = model_tile_default(6);
    expect_int("tile 6 eta_lo", cfg.eta_lo, 0);
    expect_int("tile 6 eta_hi", cfg.eta_hi, 255);
    expect_int("tile 6 phi_lo", cfg.phi_lo, -512);
    expect_int("tile 6 phi_hi", cfg.phi_hi, -1);
    cfg = model_tile_default(0);
    list = '{cand(500, -257, 0), cand(400, -256, 200), cand(300, -512, 511), cand(200, -400, -1)};
    expected = '{jet(500, -257, 0, 1, 0), jet(300, -512, 511, 1, 0)};
    check_cluster("core edges", list, cfg, 0, expected, 0);
    list = '{cand(100, -260, 100), cand(100, -250, 100)};
    expected.delete();
    check_cluster("axis leaves core", list, cfg, 0, expected, 0);
    list = '{cand(100, -254, 100), cand(100, -262, 100)};
    expected = '{jet(200, -258, 100, 2, 0)};
    check_cluster("axis enters core", list, cfg, 0, expected, 0);

    // The model keeps no state, so an event after one that ended with an open jet far
    // away starts with a seed.
    list = '{cand(50, 400, 400), cand(40, 410, 400)};
    expected = '{jet(90, 405, 400, 2, 1)};
    check_cluster("open jet far away", list, wide(8464), 1, expected, 0);
    list = '{cand(100, 0, 0), cand(10, 400, 401)};
    expected = '{jet(100, 0, 0, 1, 1), jet(10, 400, 401, 1, 1)};
    check_cluster("event after it", list, wide(8464), 1, expected, 0);

    // default extended boxes
    feed = model_feed_default();
    expect_int("z window", feed.z_window, 64);
    expect_int("pt threshold", feed.pt_threshold, 4);
    expect_int("region 0 eta_lo", feed.eta_lo[0], -512);
    expect_int("region 0 eta_hi", feed.eta_hi[0], -193);
    expect_int("region 1 eta_lo", feed.eta_lo[1], -320);
    expect_int("region 1 eta_hi", feed.eta_hi[1], 63);
    expect_int("region 3 eta_hi", feed.eta_hi[3], 511);
    expect_int("region 2 phi_lo", feed.phi_lo[2], -64);
    expect_int("region 2 phi_hi", feed.phi_hi[2], 511);
    expect_int("region 5 phi_lo", feed.phi_lo[5], -512);
    expect_int("region 5 phi_hi", feed.phi_hi[5], 63);

    // region masks at box edges
    check_mask("eta -193 phi 0", word(100, -193, 0, 0, 0), 0, feed, 8'h33);
    check_mask("eta -192 phi 0", word(100, -192, 0, 0, 0), 0, feed, 8'h22);
    check_mask("eta -320 phi 64", word(100, -320, 64, 0, 0), 0, feed, 8'h03);
    check_mask("eta -321 phi 63", word(100, -321, 63, 0, 0), 0, feed, 8'h11);
    check_mask("eta 63 phi -64", word(100, 63, -64, 0, 0), 0, feed, 8'h66);
    check_mask("eta 64 phi -65", word(100, 64, -65, 0, 0), 0, feed, 8'h40);
    check_mask("eta 192 phi 511", word(100, 192, 511, 0, 0), 0, feed, 8'h0c);
    check_mask("eta 191 phi -512", word(100, 191, -512, 0, 0), 0, feed, 8'h40);
    check_mask("eta 511 phi 511", word(100, 511, 511, 0, 0), 0, feed, 8'h08);
    check_mask("eta -512 phi -512", word(100, -512, -512, 0, 0), 0, feed, 8'h10);
    check_mask("eta 319 phi 0", word(100, 319, 0, 0, 0), 0, feed, 8'hcc);
    check_mask("eta 320 phi 0", word(100, 320, 0, 0, 0), 0, feed, 8'h88);
    check_mask("eta -64 phi 0", word(100, -64, 0, 0, 0), 0, feed, 8'h66);
    check_mask("eta -65 phi 0", word(100, -65, 0, 0, 0), 0, feed, 8'h22);
    check_mask("upper bits ignored", word(100, -193, 0, 0, 0) | 64'hffff_8000_0000_0000, 0, feed, 8'h33);

    // pt threshold
    check_mask("pt at threshold", word(4, 0, 0, 0, 0), 0, feed, 8'h66);
    check_mask("pt below threshold", word(3, 0, 0, 0, 0), 0, feed, 8'h00);
    custom = feed;
    custom.pt_threshold = 0;
    check_mask("pt 0 threshold 0", word(0, 0, 0, 0, 0), 0, custom, 8'h00);
    check_mask("pt 1 threshold 0", word(1, 0, 0, 0, 0), 0, custom, 8'h66);

    // z window edges for charged candidates
    check_mask("z +64", word(100, 0, 0, -36, 1), -100, feed, 8'h66);
    check_mask("z +65", word(100, 0, 0, -35, 1), -100, feed, 8'h00);
    check_mask("z -64", word(100, 0, 0, -164, 1), -100, feed, 8'h66);
    check_mask("z -65", word(100, 0, 0, -165, 1), -100, feed, 8'h00);
    check_mask("z +65 neutral", word(100, 0, 0, -35, 0), -100, feed, 8'h66);
    check_mask("z vertex 0 +64", word(100, 0, 0, 64, 1), 0, feed, 8'h66);
    check_mask("z vertex 0 +65", word(100, 0, 0, 65, 1), 0, feed, 8'h00);
    custom = feed;
    custom.z_window = 1023;
    check_mask("z 1023 in 1023", word(100, 0, 0, 511, 1), -512, custom, 8'h66);
    custom.z_window = 1022;
    check_mask("z 1023 past 1022", word(100, 0, 0, 511, 1), -512, custom, 8'h00);
    custom.z_window = 0;
    check_mask("z 0 in 0", word(100, 0, 0, -7, 1), -7, custom, 8'h66);

    // 16-word merge with pt ties: tile then jet index
    for (int tile = 0; tile < 8; tile++)
      tiles[tile] = model_tile_default(tile);
    words = '{word(30, 400, -300, 0, 0), word(30, -400, 400, 0, 0), word(50, 400, 100, 0, 0),
              word(30, 128, -300, 0, 0), word(50, -400, 100, 0, 0), word(5000, -400, 250, 200, 1),
              word(50, 400, 400, 0, 0), word(70, -128, -300, 0, 0)};
    foreach (beats[beat])
      beats[beat] = 0;
    beats[0] = {20'b0, jet(70, -128, -300, 1, 5)};
    beats[1] = {20'b0, jet(50, -400, 100, 1, 0)};
    beats[2] = {20'b0, jet(50, 400, 100, 1, 3)};
    beats[3] = {20'b0, jet(50, 400, 400, 1, 3)};
    beats[4] = {20'b0, jet(30, -400, 400, 1, 0)};
    beats[5] = {20'b0, jet(30, 128, -300, 1, 6)};
    beats[6] = {20'b0, jet(30, 400, -300, 1, 7)};
    check_event("merge order", words, 0, 0, feed, tiles, beats, 0, 0);

    // a border word reaches regions 0 and 1 but is core only in tile 1
    words = '{word(60, -193, 100, 0, 0)};
    foreach (beats[beat])
      beats[beat] = 0;
    beats[0] = {20'b0, jet(60, -193, 100, 1, 1)};
    check_event("border copy", words, 0, 0, feed, tiles, beats, 0, 0);

    // The first 18 words of region 0 on a grid 93 and 100 LSB apart, so no two merge, then a
    // 19th that region 0 drops and region 1 keeps outside its core. More than 16 jets, and a
    // tie on the last beat.
    words.delete();
    for (int index = 0; index < 18; index++)
      words.push_back(word(1800 - 100 * index, -512 + 93 * (index / 6), 100 * (index % 6), 0, 0));
    words.push_back(word(2000, -300, 410, 0, 0));
    for (int index = 0; index < 8; index++)
      words.push_back(word(1650 - 100 * index, 350 + 100 * (index / 4), 100 + 100 * (index % 4), 0, 0));
    words.push_back(word(1050, 128, -300, 0, 0));
    foreach (beats[beat])
      beats[beat] = 0;
    beats[0] = {20'b0, jet(1800, -512, 0, 1, 0)};
    beats[1] = {20'b0, jet(1700, -512, 100, 1, 0)};
    beats[2] = {20'b0, jet(1650, 350, 100, 1, 3)};
    beats[3] = {20'b0, jet(1600, -512, 200, 1, 0)};
    beats[4] = {20'b0, jet(1550, 350, 200, 1, 3)};
    beats[5] = {20'b0, jet(1500, -512, 300, 1, 0)};
    beats[6] = {20'b0, jet(1450, 350, 300, 1, 3)};
    beats[7] = {20'b0, jet(1400, -512, 400, 1, 0)};
    beats[8] = {20'b0, jet(1350, 350, 400, 1, 3)};
    beats[9] = {20'b0, jet(1300, -512, 500, 1, 0)};
    beats[10] = {20'b0, jet(1250, 450, 100, 1, 3)};
    beats[11] = {20'b0, jet(1200, -419, 0, 1, 0)};
    beats[12] = {20'b0, jet(1150, 450, 200, 1, 3)};
    beats[13] = {20'b0, jet(1100, -419, 100, 1, 0)};
    beats[14] = {20'b0, jet(1050, 450, 300, 1, 3)};
    beats[15] = {20'b0, jet(1050, 128, -300, 1, 6)};
    for (int beat = 0; beat < 16; beat++)
      beats[beat][53:52] = 2'b11;
    check_event("region overflow", words, 0, 0, feed, tiles, beats, 1, 10);

    // empty event
    words.delete();
    foreach (beats[beat])
      beats[beat] = 0;
    check_event("empty event", words, 0, 0, feed, tiles, beats, 0, 0);

    // Event number 5 on a jet beat and on the padding beats, packed as hex words
    custom_tiles = tiles;
    custom_tiles[2].r2 = 400;
    words = '{word(40, 100, 100, 0, 0), word(40, 112, 100, 0, 0), word(20, 84, 100, 0, 0)};
    foreach (beats[beat])
      beats[beat] = 64'h0000_5000_0000_0000;
    beats[0] = 64'h0000_5421_906a_0050;
    beats[1] = 64'h0000_5411_9054_0014;
    check_event("event number 5", words, 0, 5, feed, custom_tiles, beats, 0, 0);

    // number modulo 256, with every bit of the field set on the padding beats
    for (int beat = 0; beat < 16; beat++)
      beats[beat] = {beats[beat][63:52], 8'ha5, beats[beat][43:0]};
    check_event("event number 0x1a5", words, 0, 'h1a5, feed, custom_tiles, beats, 0, 0);
    words.delete();
    foreach (beats[beat])
      beats[beat] = 64'h000f_f000_0000_0000;
    check_event("empty event 255", words, 0, 255, feed, tiles, beats, 0, 0);
    foreach (beats[beat])
      beats[beat] = 0;
    check_event("empty event 256", words, 0, 256, feed, tiles, beats, 0, 0);

    // 18 equal words in tile 2's core: one jet of 18 and no flag
    words.delete();
    for (int index = 0; index < 18; index++)
      words.push_back(word(40, 128, 256, 0, 0));
    foreach (beats[beat])
      beats[beat] = 64'h0000_5000_0000_0000;
    beats[0] = {12'h000, 8'd5, jet(720, 128, 256, 18, 2)};
    check_event("eighteen words in a region", words, 0, 5, feed, tiles, beats, 0, 0);

    // 19 of them: one word dropped, bit 52 on every beat
    words.push_back(word(40, 128, 256, 0, 0));
    foreach (beats[beat])
      beats[beat] = 64'h0010_5000_0000_0000;
    beats[0] = {12'h001, 8'd5, jet(720, 128, 256, 18, 2)};
    check_event("region drop flag", words, 0, 5, feed, tiles, beats, 1, 0);

    // 36 words, all in regions 2 and 6: each keeps its first 18 and drops 18, only tile 2 has
    // the axis in its core
    words.delete();
    for (int index = 0; index < 36; index++)
      words.push_back(word(40 + index, 128, (index < 18) ? 20 : 30, 0, 0));
    foreach (beats[beat])
      beats[beat] = 64'h0010_5000_0000_0000;
    beats[0] = {12'h001, 8'd5, jet(873, 128, 20, 18, 2)};
    check_event("thirty-six words in a region", words, 0, 5, feed, tiles, beats, 36, 0);

    // nine lone words in tile 2's core: the lowest closes ninth and is dropped, bit 53 alone
    words.delete();
    for (int index = 0; index < 9; index++)
      words.push_back(word(900 - 50 * index, 70 + 120 * (index % 2), 70 + 100 * (index / 2), 0, 0));
    foreach (beats[beat])
      beats[beat] = 64'h0020_5000_0000_0000;
    for (int index = 0; index < 8; index++)
      beats[index] = {12'h002, 8'd5, jet(900 - 50 * index, 70 + 120 * (index % 2), 70 + 100 * (index / 2), 1, 2)};
    check_event("jet drop flag", words, 0, 5, feed, tiles, beats, 0, 1);

    if (failures == 0) begin
      $display("MODEL PASS %0d checks", checks);
    end else begin
      $display("MODEL FAIL %0d of %0d checks", failures, checks);
      $fatal(1, "model self-test failed");
    end
    $finish;
  end

endmodule
