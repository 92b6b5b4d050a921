// Reference model of the 18-slot jet builder, bit for bit
package jet_model_pkg;

  localparam int MODEL_SLOTS = 18;
  localparam int MODEL_REGIONS = 8;
  localparam int MODEL_TILE_JETS = 8;
  localparam int MODEL_OUT_JETS = 16;
  localparam int MODEL_NUMBER_W = 8;

  typedef struct {
    int z_window;
    int pt_threshold;
    int eta_lo[8], eta_hi[8], phi_lo[8], phi_hi[8];
  } model_feed_cfg_t;

  typedef struct {
    int r2;
    int eta_lo, eta_hi, phi_lo, phi_hi;
  } model_tile_cfg_t;

  // Field helpers

  function automatic int model_signed10(int value);
    int bits;
    bits = value & 32'h3ff;
    if (bits >= 512)
      return bits - 1024;
    return bits;
  endfunction

  function automatic int model_lead(int value);
    int lead;
    lead = 0;
    for (int bit_index = 0; bit_index < 16; bit_index++)
      if (value[bit_index])
        lead = bit_index;
    return lead;
  endfunction

  function automatic int model_sat(int difference);
    if (difference > 255)
      return 255;
    if (difference < -255)
      return -255;
    return difference;
  endfunction

  function automatic int model_step(int weight, int difference);
    return (weight * difference + 128) >>> 8;
  endfunction

  function automatic logic [43:0] model_jet_word(int pt, int eta, int phi, int count, int tile);
    logic [43:0] word;
    word[15:0] = pt[15:0];
    word[25:16] = eta[9:0];
    word[35:26] = phi[9:0];
    word[40:36] = count[4:0];
    word[43:41] = tile[2:0];
    return word;
  endfunction

  // Defaults

  function automatic model_tile_cfg_t model_tile_default(int tile);
    model_tile_cfg_t cfg;
    int column;
    int row;
    column = tile % 4;
    row = (tile / 4) % 2;
    cfg.r2 = 8464;
    cfg.eta_lo = -512 + 256 * column;
    cfg.eta_hi = -257 + 256 * column;
    cfg.phi_lo = (row == 0) ? 0 : -512;
    cfg.phi_hi = (row == 0) ? 511 : -1;
    return cfg;
  endfunction

  function automatic model_feed_cfg_t model_feed_default();
    model_feed_cfg_t cfg;
    model_tile_cfg_t core;
    cfg.z_window = 64;
    cfg.pt_threshold = 4;
    for (int region = 0; region < MODEL_REGIONS; region++) begin
      core = model_tile_default(region);
      cfg.eta_lo[region] = (core.eta_lo - 64 < -512) ? -512 : core.eta_lo - 64;
      cfg.eta_hi[region] = (core.eta_hi + 64 > 511) ? 511 : core.eta_hi + 64;
      cfg.phi_lo[region] = (core.phi_lo - 64 < -512) ? -512 : core.phi_lo - 64;
      cfg.phi_hi[region] = (core.phi_hi + 64 > 511) ? 511 : core.phi_hi + 64;
    end
    return cfg;
  endfunction

  // Axis weight table

  function automatic int model_weight(int a, int b);
    longint numerator;
    longint denominator;
    longint quotient;
    longint weight;
    numerator = longint'(1) << ((a & 15) + 9);
    denominator = (longint'(1) << (a & 15)) + (longint'(1) << (b & 15));
    quotient = numerator / denominator;
    weight = (quotient + 1) >> 1;
    if (weight > 255)
      weight = 255;
    return int'(weight);
  endfunction

  // Feeder filter and region mask

  function automatic logic [7:0] model_region_mask(logic [63:0] word, int vertex, model_feed_cfg_t f);
    logic [7:0] mask;
    int pt;
    int eta;
    int phi;
    int z0;
    int z_distance;
    bit kept;
    pt = int'(word[15:0]);
    eta = model_signed10(int'(word[25:16]));
    phi = model_signed10(int'(word[35:26]));
    z0 = model_signed10(int'(word[45:36]));
    z_distance = z0 - model_signed10(vertex);
    if (z_distance < 0)
      z_distance = -z_distance;
    kept = (pt != 0) && (pt >= f.pt_threshold) && (!word[46] || z_distance <= f.z_window);
    mask = '0;
    for (int region = 0; region < MODEL_REGIONS; region++)
      mask[region] = kept
                     && eta >= f.eta_lo[region] && eta <= f.eta_hi[region]
                     && phi >= f.phi_lo[region] && phi <= f.phi_hi[region];
    return mask;
  endfunction

  // Clustering of one tile

  function automatic void model_close(input model_tile_cfg_t c, input int tile, input int sum,
                                      input int axis_eta, input int axis_phi, input int count,
                                      input int step, inout logic [43:0] jets[$],
                                      inout int dropped, inout int close_step[$]);
    if (axis_eta < c.eta_lo || axis_eta > c.eta_hi || axis_phi < c.phi_lo || axis_phi > c.phi_hi)
      return;
    if (jets.size() < MODEL_TILE_JETS) begin
      jets.push_back(model_jet_word(sum, axis_eta, axis_phi, count, tile));
      close_step.push_back(step);
    end else begin
      dropped++;
    end
  endfunction

  // close_step gives, for every kept jet, twice the iteration in which it closed, plus one for the
  // second jet of a last iteration that seeds. The final close always belongs to iteration SLOTS-1
  // because the tile runs every iteration whatever the candidate count.
  function automatic void model_cluster_timed(input logic [35:0] list[$], input model_tile_cfg_t c,
                                              input int tile, output logic [43:0] jets[$],
                                              output int dropped, output int close_step[$]);
    int pt[MODEL_SLOTS];
    int eta[MODEL_SLOTS];
    int phi[MODEL_SLOTS];
    bit free[MODEL_SLOTS];
    int remaining;
    int slots;
    int iteration;
    bit open;
    int axis_eta;
    int axis_phi;
    int sum;
    int count;
    int pick;
    int best;
    int d_eta;
    int d_phi;
    int distance;
    int weight;
    bit last_seeded;

    jets.delete();
    close_step.delete();
    dropped = 0;

    slots = (list.size() > MODEL_SLOTS) ? MODEL_SLOTS : list.size();
    remaining = 0;
    for (int slot = 0; slot < MODEL_SLOTS; slot++) begin
      free[slot] = 0;
      pt[slot] = 0;
      eta[slot] = 0;
      phi[slot] = 0;
      if (slot < slots) begin
        pt[slot] = int'(list[slot][15:0]);
        eta[slot] = model_signed10(int'(list[slot][25:16]));
        phi[slot] = model_signed10(int'(list[slot][35:26]));
        free[slot] = (pt[slot] != 0);
        if (free[slot])
          remaining++;
      end
    end

    open = 0;
    axis_eta = 0;
    axis_phi = 0;
    sum = 0;
    count = 0;
    iteration = 0;
    last_seeded = 0;

    while (remaining > 0) begin
      // nearest candidate inside R
      pick = -1;
      if (open) begin
        best = 32'h7fffffff;
        for (int slot = 0; slot < MODEL_SLOTS; slot++) begin
          if (free[slot]) begin
            d_eta = model_sat(eta[slot] - axis_eta);
            d_phi = model_sat(phi[slot] - axis_phi);
            distance = d_eta * d_eta + d_phi * d_phi;
            if (distance <= c.r2 && distance < best) begin
              best = distance;
              pick = slot;
            end
          end
        end
      end

      if (pick >= 0) begin
        // merge
        weight = model_weight(model_lead(pt[pick]), model_lead(sum));
        axis_eta = axis_eta + model_step(weight, model_sat(eta[pick] - axis_eta));
        axis_phi = axis_phi + model_step(weight, model_sat(phi[pick] - axis_phi));
        sum = (sum + pt[pick] > 65535) ? 65535 : sum + pt[pick];
        count++;
        last_seeded = 0;
      end else begin
        // close, then seed on the highest pt
        if (open)
          model_close(c, tile, sum, axis_eta, axis_phi, count, 2 * iteration, jets, dropped, close_step);
        best = -1;
        for (int slot = 0; slot < MODEL_SLOTS; slot++) begin
          if (free[slot] && pt[slot] > best) begin
            best = pt[slot];
            pick = slot;
          end
        end
        open = 1;
        axis_eta = eta[pick];
        axis_phi = phi[pick];
        sum = pt[pick];
        count = 1;
        last_seeded = 1;
      end

      free[pick] = 0;
      remaining--;
      iteration++;
    end

    if (open)
      model_close(c, tile, sum, axis_eta, axis_phi, count,
                  2 * (MODEL_SLOTS - 1) + ((last_seeded && iteration == MODEL_SLOTS) ? 1 : 0),
                  jets, dropped, close_step);
  endfunction

  function automatic void model_cluster(input logic [35:0] list[$], input model_tile_cfg_t c,
                                        input int tile, output logic [43:0] jets[$],
                                        output int dropped);
    int close_step[$];
    model_cluster_timed(list, c, tile, jets, dropped, close_step);
  endfunction

  // Lane word: the event number in bits 51:44 and the truncation flags in bits 53:52 of every
  // beat, padding beats included
  function automatic logic [63:0] model_lane_word(logic [43:0] jet, int number, bit region_drop, bit jet_drop);
    logic [63:0] word;
    word = '0;
    word[43:0] = jet;
    word[51:44] = number[MODEL_NUMBER_W-1:0];
    word[52] = region_drop;
    word[53] = jet_drop;
    return word;
  endfunction

  // Whole event: filter, regions, clustering, merge. number counts every event that ends,
  // early ones included, from 0 after a core reset. Bit 52 of every beat is set when a region
  // dropped a word of the event, and bit 53 when a tile dropped a core jet.
  function automatic void model_event(input logic [63:0] words[$], input int vertex, input int number,
                                      input model_feed_cfg_t f, input model_tile_cfg_t t[8],
                                      output logic [63:0] out[16], output int region_overflow,
                                      output int jets_dropped);
    logic [35:0] list[$];
    logic [43:0] jets[$];
    logic [43:0] all_jets[$];
    int all_keys[$];
    int dropped;
    int pick;
    logic [7:0] mask;
    bit region_drop;
    bit jet_drop;

    region_overflow = 0;
    jets_dropped = 0;
    for (int region = 0; region < MODEL_REGIONS; region++) begin
      list.delete();
      foreach (words[index]) begin
        mask = model_region_mask(words[index], vertex, f);
        if (mask[region]) begin
          if (list.size() < MODEL_SLOTS)
            list.push_back(words[index][35:0]);
          else
            region_overflow++;
        end
      end
      model_cluster(list, t[region], region, jets, dropped);
      jets_dropped += dropped;
      foreach (jets[index]) begin
        all_jets.push_back(jets[index]);
        all_keys.push_back(region * MODEL_TILE_JETS + index);
      end
    end

    // pt descending, then tile, then jet index
    region_drop = region_overflow > 0;
    jet_drop = jets_dropped > 0;
    for (int beat = 0; beat < MODEL_OUT_JETS; beat++) begin
      out[beat] = model_lane_word('0, number, region_drop, jet_drop);
      pick = -1;
      foreach (all_jets[index]) begin
        if (pick < 0
            || all_jets[index][15:0] > all_jets[pick][15:0]
            || (all_jets[index][15:0] == all_jets[pick][15:0] && all_keys[index] < all_keys[pick]))
          pick = index;
      end
      if (pick >= 0) begin
        out[beat] = model_lane_word(all_jets[pick], number, region_drop, jet_drop);
        all_jets.delete(pick);
        all_keys.delete(pick);
      end
    end
  endfunction

endpackage
