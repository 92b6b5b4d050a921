// Register sets, word builders and model glue of the jet_builder testbench
package jet_builder_tb_pkg;

  import jet_model_pkg::*;

  // The bench takes S from the model, not from the design, so that a design built at another
  // slot count fails rather than follows
  localparam int S = MODEL_SLOTS;
  localparam int INTERVAL = 7 * S + 32;
  localparam int LATENCY_LIMIT = 7 * S + 94;
  localparam int LATENCY = 8 * S + 39;
  localparam int TILE_WINDOW = 8 * S + 4;
  localparam int TOP_REGS = 34;
  localparam int TILE_REGS = 5;
  localparam int NODES = 9;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_COMMIT = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  localparam int ADDR_COMMITTED = 'h40;
  localparam int ADDR_STATUS = 'h70;
  localparam int STATUS_REGS = 5;

  // Status counters in register order
  localparam int CNT_OVERFLOW = 0;
  localparam int CNT_JETS_DROPPED = 1;
  localparam int CNT_PROTOCOL = 2;
  localparam int CNT_EARLY = 3;
  localparam int CNT_MISSING_VERTEX = 4;

  // One register image of every ring node (node 0 top, node 1 + k tile k)
  typedef struct packed {
    logic [TOP_REGS-1:0][17:0] top;
    logic [7:0][TILE_REGS-1:0][17:0] tile;
  } regset_t;

  function automatic int top_width(int addr);
    /* verilator no_inline_task */
    if (addr == 0)
      return 10;
    if (addr == 1)
      return 16;
    if (addr < TOP_REGS)
      return 10;
    return 0;
  endfunction

  function automatic int tile_width(int addr);
    if (addr == 0)
      return 17;
    if (addr < TILE_REGS)
      return 10;
    return 0;
  endfunction

  function automatic logic [17:0] fit(logic [17:0] data, int width);
    logic [17:0] mask;
    mask = (18'd1 << width) - 18'd1;
    return data & mask;
  endfunction

  function automatic int signed10(logic [17:0] value);
    return int'($signed(value[9:0]));
  endfunction

  function automatic int clamp10(int value);
    if (value < -512)
      return -512;
    if (value > 511)
      return 511;
    return value;
  endfunction

  // Region core box from the region's column and row, side 0..3 = eta_lo, eta_hi, phi_lo, phi_hi
  function automatic int core_bound(int region, int side);
    /* verilator no_inline_task */
    int column;
    int row;
    column = region % 4;
    row = region / 4;
    case (side)
      0: return -512 + 256 * column;
      1: return -257 + 256 * column;
      2: return (row == 0) ? 0 : -512;
      default: return (row == 0) ? 511 : -1;
    endcase
  endfunction

  function automatic int extended_bound(int region, int side);
    if (side == 0 || side == 2)
      return clamp10(core_bound(region, side) - 64);
    return clamp10(core_bound(region, side) + 64);
  endfunction

  // Defaults written out from the register tables, independent of the model
  function automatic regset_t regset_default();
    /* verilator no_inline_task */
    regset_t set;
    set = '0;
    set.top[0] = 18'd64;
    set.top[1] = 18'd4;
    for (int region = 0; region < 8; region++) begin
      for (int side = 0; side < 4; side++) begin
        set.top[2 + 4 * region + side] = fit(18'(extended_bound(region, side)), 10);
        set.tile[region][1 + side] = fit(18'(core_bound(region, side)), 10);
      end
      set.tile[region][0] = 18'd8464;
    end
    return set;
  endfunction

  function automatic model_feed_cfg_t feed_of(regset_t set);
    /* verilator no_inline_task */
    model_feed_cfg_t cfg;
    cfg.z_window = int'(set.top[0][9:0]);
    cfg.pt_threshold = int'(set.top[1][15:0]);
    for (int region = 0; region < 8; region++) begin
      cfg.eta_lo[region] = signed10(set.top[2 + 4 * region]);
      cfg.eta_hi[region] = signed10(set.top[3 + 4 * region]);
      cfg.phi_lo[region] = signed10(set.top[4 + 4 * region]);
      cfg.phi_hi[region] = signed10(set.top[5 + 4 * region]);
    end
    return cfg;
  endfunction

  function automatic model_tile_cfg_t tile_of(regset_t set, int tile);
    /* verilator no_inline_task */
    model_tile_cfg_t cfg;
    cfg.r2 = int'(set.tile[tile][0][16:0]);
    cfg.eta_lo = signed10(set.tile[tile][1]);
    cfg.eta_hi = signed10(set.tile[tile][2]);
    cfg.phi_lo = signed10(set.tile[tile][3]);
    cfg.phi_hi = signed10(set.tile[tile][4]);
    return cfg;
  endfunction

  // Register access by node and offset
  function automatic int node_regs(int node);
    if (node == 0)
      return TOP_REGS;
    if (node >= 1 && node <= 8)
      return TILE_REGS;
    return 0;
  endfunction

  function automatic logic [17:0] get_reg(regset_t set, int node, int addr);
    if (node == 0)
      return set.top[addr];
    return set.tile[node - 1][addr];
  endfunction

  function automatic void put_reg(inout regset_t set, input int node, input int addr, input logic [17:0] data);
    if (node == 0)
      set.top[addr] = fit(data, top_width(addr));
    else
      set.tile[node - 1][addr] = fit(data, tile_width(addr));
  endfunction

  // Candidate word, reserved bits filled by the caller's noise
  function automatic logic [63:0] candidate(int pt, int eta, int phi, int z0, bit charged, bit sof,
                                            logic [15:0] reserved);
    /* verilator no_inline_task */
    logic [63:0] word;
    word = '0;
    word[15:0] = pt[15:0];
    word[25:16] = eta[9:0];
    word[35:26] = phi[9:0];
    word[45:36] = z0[9:0];
    word[46] = charged;
    word[62:47] = reserved;
    word[63] = sof;
    return word;
  endfunction

  function automatic logic [31:0] packet(logic [1:0] op, int node, int addr, bit done, logic [17:0] data);
    /* verilator no_inline_task */
    logic [31:0] value;
    value[31:30] = op;
    value[29:26] = node[3:0];
    value[25:19] = addr[6:0];
    value[18] = done;
    value[17:0] = data;
    return value;
  endfunction

  function automatic logic [15:0] saturate16(longint value);
    if (value > 65535)
      return 16'hffff;
    return value[15:0];
  endfunction

  // Model output of one event under one register image
  function automatic void event_output(input logic [63:0] words[$], input int vertex, input int number,
                                       input regset_t set, output logic [63:0] out[16], output int overflow,
                                       output int dropped);
    model_tile_cfg_t tiles[8];
    for (int tile = 0; tile < 8; tile++)
      tiles[tile] = tile_of(set, tile);
    model_event(words, vertex, number, feed_of(set), tiles, out, overflow, dropped);
  endfunction

  // Event output with the feeder from one image and the tiles from another, for the mixing checks
  function automatic void event_output_mixed(input logic [63:0] words[$], input int vertex,
                                             input regset_t feed_set, input regset_t tile_set,
                                             output logic [63:0] out[16]);
    /* verilator no_inline_task */
    model_tile_cfg_t tiles[8];
    int overflow;
    int dropped;
    for (int tile = 0; tile < 8; tile++)
      tiles[tile] = tile_of(tile_set, tile);
    model_event(words, vertex, 0, feed_of(feed_set), tiles, out, overflow, dropped);
  endfunction

  function automatic bit same_output(logic [63:0] a[16], logic [63:0] b[16]);
    for (int beat = 0; beat < 16; beat++)
      if (a[beat] !== b[beat])
        return 0;
    return 1;
  endfunction

  // One event as the reference framed it
  class event_record;
    int serial;
    longint first;
    longint last;
    int vertex;
    bit early;
    int number;
    bit judged;
    int flags = -1;
    int set_used;
    logic [63:0] words [$];
  endclass

  // One planned event: each word with its lane and cycle offset
  class stim_event;
    logic [63:0] word [$];
    int lane [$];
    int offset [$];
    bit last [$];
    int span;
  endclass

  // Stimulus helpers

  function automatic int urange(int low, int high);
    return low + int'($urandom % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return ($urandom % 100) < 32'(percent);
  endfunction

  function automatic logic [63:0] noise64();
    return {$urandom, $urandom};
  endfunction

  function automatic longint max2(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint min2(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  function automatic int random_pt();
    /* verilator no_inline_task */
    int roll;
    roll = urange(0, 99);
    if (roll < 55)
      return urange(1, 40);
    if (roll < 88)
      return urange(20, 400);
    if (roll < 98)
      return urange(200, 4000);
    return urange(4000, 40000);
  endfunction

  function automatic logic [63:0] pad_word();
    logic [63:0] word;
    word = noise64();
    word[15:0] = 16'd0;
    word[63] = 1'b0;
    return word;
  endfunction

  function automatic logic [63:0] make_word(int pt, int eta, int phi, int z0, bit charged);
    return candidate(pt, clamp10(eta), clamp10(phi), clamp10(z0), charged, 1'b0, 16'($urandom));
  endfunction

  // Jets of a few constituents around random axes, plus soft and pile-up noise
  function automatic void realistic(int vertex, int jets, int noise_count, output logic [63:0] list [$]);
    /* verilator no_inline_task */
    int axis_eta;
    int axis_phi;
    int size;
    int z0;
    bit charged;
    logic [63:0] shuffled [$];
    int pick;
    list.delete();
    for (int jet = 0; jet < jets; jet++) begin
      axis_eta = urange(-500, 500);
      axis_phi = urange(-500, 500);
      size = urange(1, 8);
      for (int member = 0; member < size; member++) begin
        charged = chance(60);
        z0 = chance(90) ? vertex + urange(-50, 50) : urange(-512, 511);
        list.push_back(make_word(random_pt(), axis_eta + urange(-45, 45), axis_phi + urange(-45, 45), z0, charged));
      end
    end
    for (int index = 0; index < noise_count; index++) begin
      charged = chance(70);
      z0 = chance(50) ? vertex + urange(-80, 80) : urange(-512, 511);
      list.push_back(make_word(urange(0, 12), urange(-512, 511), urange(-512, 511), z0, charged));
    end
    while (list.size() > 0) begin
      pick = urange(0, list.size() - 1);
      shuffled.push_back(list[pick]);
      list.delete(pick);
    end
    list = shuffled;
  endfunction

  // Lay words out on the lanes, lane by lane in arrival order, padded so that every lane ends at span.
  // pad 0 fills with empty words, pad 1 leaves a gap and ends with one empty word, pad 2 random gaps.
  function automatic stim_event layout(logic [63:0] list [$], int span, int pad, bit four_a_cycle);
    /* verilator no_inline_task */
    stim_event event_plan;
    int next [4];
    int lane;
    int offset;
    event_plan = new;
    event_plan.span = span;
    for (int index = 0; index < 4; index++)
      next[index] = 0;
    foreach (list[index]) begin
      if (four_a_cycle) begin
        lane = index % 4;
      end else begin
        lane = urange(0, 3);
        for (int tries = 0; tries < 4 && next[lane] > span; tries++)
          lane = (lane + 1) % 4;
      end
      offset = next[lane];
      if (pad == 2 && chance(20) && offset < span - 1)
        offset = offset + 1;
      if (offset > span) begin
        $display("note: layout dropped a word that did not fit the span");
        continue;
      end
      event_plan.word.push_back(list[index]);
      event_plan.lane.push_back(lane);
      event_plan.offset.push_back(offset);
      event_plan.last.push_back(1'b0);
      next[lane] = offset + 1;
    end
    for (lane = 0; lane < 4; lane++) begin
      if (pad == 0) begin
        for (offset = next[lane]; offset <= span; offset++) begin
          event_plan.word.push_back(pad_word());
          event_plan.lane.push_back(lane);
          event_plan.offset.push_back(offset);
          event_plan.last.push_back(1'b0);
        end
      end else if (next[lane] <= span) begin
        event_plan.word.push_back(pad_word());
        event_plan.lane.push_back(lane);
        event_plan.offset.push_back(span);
        event_plan.last.push_back(1'b0);
      end
    end
    finish_lanes(event_plan);
    return event_plan;
  endfunction

  // sof on each lane's first word, tlast on its last
  function automatic void finish_lanes(stim_event event_plan);
    /* verilator no_inline_task */
    int first_at [4];
    int last_at [4];
    int first_index [4];
    int last_index [4];
    for (int lane = 0; lane < 4; lane++) begin
      first_at[lane] = 1 << 30;
      last_at[lane] = -1;
      first_index[lane] = -1;
      last_index[lane] = -1;
    end
    foreach (event_plan.word[index]) begin
      if (event_plan.offset[index] < first_at[event_plan.lane[index]]) begin
        first_at[event_plan.lane[index]] = event_plan.offset[index];
        first_index[event_plan.lane[index]] = index;
      end
      if (event_plan.offset[index] > last_at[event_plan.lane[index]]) begin
        last_at[event_plan.lane[index]] = event_plan.offset[index];
        last_index[event_plan.lane[index]] = index;
      end
    end
    foreach (event_plan.word[index])
      event_plan.word[index][63] = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (first_index[lane] >= 0)
        event_plan.word[first_index[lane]][63] = 1'b1;
      if (last_index[lane] >= 0)
        event_plan.last[last_index[lane]] = 1'b1;
    end
  endfunction

  function automatic int centre_eta(int region);
    return -384 + 256 * (region % 4);
  endfunction

  function automatic int centre_phi(int region);
    return (region < 4) ? 256 : -256;
  endfunction

  function automatic logic [63:0] neutral(int pt, int eta, int phi);
    return make_word(pt, eta, phi, urange(-512, 511), 1'b0);
  endfunction

  // Words of a planned event in the order the lanes deliver them
  function automatic void arrival_words(stim_event event_plan, output logic [63:0] words [$]);
    /* verilator no_inline_task */
    words.delete();
    for (int offset = 0; offset <= event_plan.span; offset++)
      for (int lane = 0; lane < 4; lane++)
        foreach (event_plan.word[index])
          if (event_plan.offset[index] == offset && event_plan.lane[index] == lane)
            words.push_back(event_plan.word[index]);
  endfunction

  // Old and new sets give different outputs, and so does every mix of feeder and tile sets
  function automatic bit distinguishes(stim_event event_plan, int vertex, regset_t old_set, regset_t new_set);
    /* verilator no_inline_task */
    logic [63:0] words [$];
    logic [63:0] pure_old [16];
    logic [63:0] pure_new [16];
    logic [63:0] mix_feed [16];
    logic [63:0] mix_tile [16];
    int overflow;
    int dropped;
    arrival_words(event_plan, words);
    event_output(words, vertex, 0, old_set, pure_old, overflow, dropped);
    event_output(words, vertex, 0, new_set, pure_new, overflow, dropped);
    event_output_mixed(words, vertex, new_set, old_set, mix_feed);
    event_output_mixed(words, vertex, old_set, new_set, mix_tile);
    return !same_output(pure_old, pure_new) && !same_output(pure_old, mix_feed) && !same_output(pure_old, mix_tile)
           && !same_output(pure_new, mix_feed) && !same_output(pure_new, mix_tile);
  endfunction

  // Every tile alone on the other set changes the output
  function automatic bit tile_sensitive(stim_event event_plan, int vertex, regset_t used, regset_t other);
    /* verilator no_inline_task */
    logic [63:0] words [$];
    logic [63:0] pure_output [16];
    logic [63:0] mixed [16];
    regset_t tiles;
    int overflow;
    int dropped;
    arrival_words(event_plan, words);
    event_output(words, vertex, 0, used, pure_output, overflow, dropped);
    for (int tile = 0; tile < 8; tile++) begin
      tiles = used;
      tiles.tile[tile] = other.tile[tile];
      event_output_mixed(words, vertex, used, tiles, mixed);
      if (same_output(pure_output, mixed))
        return 0;
    end
    return 1;
  endfunction

  // A pair of neutral candidates d apart in every region, and a pt 5 word in every core
  function automatic void pairs_everywhere(int separation, output logic [63:0] list [$]);
    /* verilator no_inline_task */
    list.delete();
    for (int region = 0; region < 8; region++) begin
      list.push_back(neutral(urange(100, 900), centre_eta(region) - separation / 2, centre_phi(region)));
      list.push_back(neutral(urange(30, 90), centre_eta(region) + (separation + 1) / 2, centre_phi(region)));
      list.push_back(neutral(5, centre_eta(region), centre_phi(region) + 150));
    end
  endfunction

  function automatic regset_t set_with(regset_t base, int r2, int threshold, int z_window);
    /* verilator no_inline_task */
    regset_t set;
    set = base;
    for (int tile = 0; tile < 8; tile++)
      set.tile[tile][0] = 18'(r2);
    set.top[1] = 18'(threshold);
    set.top[0] = 18'(z_window);
    return set;
  endfunction

  function automatic regset_t random_set();
    /* verilator no_inline_task */
    regset_t set;
    set = regset_default();
    set.top[0] = 18'(urange(20, 300));
    set.top[1] = 18'(urange(1, 24));
    for (int region = 0; region < 8; region++) begin
      for (int side = 0; side < 4; side++) begin
        if (chance(30))
          set.top[2 + 4 * region + side] = fit(18'(clamp10(extended_bound(region, side) + urange(-40, 40))), 10);
        if (chance(30))
          set.tile[region][1 + side] = fit(18'(clamp10(core_bound(region, side) + urange(-30, 30))), 10);
      end
      set.tile[region][0] = 18'(chance(20) ? urange(0, 131071) : urange(1500, 16000));
    end
    return set;
  endfunction

  function automatic longint first_word_edge(longint planned, stim_event event_plan);
    int earliest;
    earliest = 1 << 30;
    foreach (event_plan.offset[index])
      if (event_plan.offset[index] < earliest)
        earliest = event_plan.offset[index];
    return planned + earliest;
  endfunction

endpackage
