// Self-checking testbench of the 18-slot clustering tile
module jet_tile_tb;
  import jet_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLOTS = MODEL_SLOTS;
  localparam int WINDOW = 8 * SLOTS + 4;
  localparam int INTERVAL = 7 * SLOTS + 32;
  localparam int TAKE_SPACING = 8;
  localparam int RING_LATENCY = 1;
  localparam int RING_RESET_CYCLES = 4;
  localparam int NEVER = -1000000;

  // jet_valid must be low from the second cycle after rst_n is first presented low, so a jet
  // already under way may still leave in the first one. It must still be correct.
  localparam int RESET_GRACE = 1;
  localparam int RING_GRACE = 3;
  localparam int CORE_RESET_CYCLES = 16;

  // Ports
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic [2:0] tile_id;
  logic list_valid;
  logic [35:0] list_data;
  logic list_start;
  logic [4:0] list_slot;
  logic list_cfg_apply;
  logic cfg_take;
  logic jet_valid;
  logic [43:0] jet_data;
  logic [2:0] jet_index;
  logic jet_overflow;
  logic ring_i_valid;
  logic [31:0] ring_i_data;
  logic ring_o_valid;
  logic [31:0] ring_o_data;
  logic scan_en;
  logic [2:0] scan_in;
  logic [2:0] scan_out;

  jet_tile dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .tile_id(tile_id),
    .list_valid(list_valid),
    .list_data(list_data),
    .list_start(list_start),
    .list_slot(list_slot),
    .list_cfg_apply(list_cfg_apply),
    .cfg_take(cfg_take),
    .jet_valid(jet_valid),
    .jet_data(jet_data),
    .jet_index(jet_index),
    .jet_overflow(jet_overflow),
    .ring_i_valid(ring_i_valid),
    .ring_i_data(ring_i_data),
    .ring_o_valid(ring_o_valid),
    .ring_o_data(ring_o_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  int seed;
  int tile;
  real clk_period_ns;
  real ring_period_ns;
  int core_reset_cycles;
  int errors;

  // Clocks
  int core_cycle;
  int ring_cycle;

  // periods come from plusargs
  /* verilator lint_off ZERODLY */

  task automatic run_core_clock();
    real high;
    real low;
    high = $floor(clk_period_ns * 500.0) / 1000.0;
    low = clk_period_ns - high;
    forever begin
      #(low);
      clk = 1'b1;
      core_cycle++;
      #(high);
      clk = 1'b0;
    end
  endtask

  task automatic run_ring_clock();
    real high;
    high = ring_period_ns / 2.0;
    #(real'($urandom_range(19000)) / 1000.0);
    forever begin
      #(high);
      ring_clk = 1'b1;
      ring_cycle++;
      #(high);
      ring_clk = 1'b0;
    end
  endtask
  /* verilator lint_on ZERODLY */

  // Reporting

  task automatic fail(string message);
    errors++;
    $display("ERROR [%s seed %0d tile %0d] cycle %0d ring %0d: %s", test_name, seed, tile, core_cycle,
             ring_cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "too many errors");
    end
  endtask

  function automatic string jet_text(logic [43:0] word);
    return $sformatf("pt %0d eta %0d phi %0d n %0d tile %0d", word[15:0], $signed(word[25:16]),
                     $signed(word[35:26]), word[40:36], word[43:41]);
  endfunction

  // Random helpers

  function automatic int urange(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic int clamp10(int value);
    if (value > 511)
      return 511;
    if (value < -512)
      return -512;
    return value;
  endfunction

  function automatic logic [35:0] cand(int pt, int eta, int phi);
    return {phi[9:0], eta[9:0], pt[15:0]};
  endfunction

  function automatic model_tile_cfg_t make_cfg(int r2, int eta_lo, int eta_hi, int phi_lo, int phi_hi);
    model_tile_cfg_t cfg;
    cfg.r2 = r2;
    cfg.eta_lo = eta_lo;
    cfg.eta_hi = eta_hi;
    cfg.phi_lo = phi_lo;
    cfg.phi_hi = phi_hi;
    return cfg;
  endfunction

  function automatic model_tile_cfg_t wide(int r2);
    return make_cfg(r2, -512, 511, -512, 511);
  endfunction

  function automatic int random_pt();
    case (urange(0, 9))
      0, 1, 2: return urange(1, 255);
      3: return urange(1, 65535);
      4: return urange(20000, 65535);
      5: return 1 << urange(0, 15);
      6: return (1 << urange(1, 16)) - 1;
      7: return 100;
      8: return urange(1, 16);
      default: return urange(256, 4095);
    endcase
  endfunction

  function automatic model_tile_cfg_t random_cfg();
    model_tile_cfg_t cfg;
    int a;
    int b;
    cfg = model_tile_default(tile);
    case (urange(0, 6))
      0: cfg.r2 = urange(0, 131071);
      1: cfg.r2 = urange(0, 3000);
      2: cfg.r2 = 131071;
      3: cfg.r2 = urange(60000, 70000);
      4: cfg.r2 = 0;
      default: cfg.r2 = urange(2000, 20000);
    endcase
    case (urange(0, 8))
      0, 1: begin
        cfg.eta_lo = -512;
        cfg.eta_hi = 511;
        cfg.phi_lo = -512;
        cfg.phi_hi = 511;
      end
      2, 3: ;
      4: begin
        cfg.eta_lo = urange(-100, 511);
        cfg.eta_hi = cfg.eta_lo - urange(1, 50);
      end
      default: begin
        a = urange(-512, 511);
        b = urange(-512, 511);
        cfg.eta_lo = (a < b) ? a : b;
        cfg.eta_hi = (a < b) ? b : a;
        a = urange(-512, 511);
        b = urange(-512, 511);
        cfg.phi_lo = (a < b) ? a : b;
        cfg.phi_hi = (a < b) ? b : a;
      end
    endcase
    return cfg;
  endfunction

  // Candidates gather around a few centres near the core box, so that jets merge, close
  // and fall on both sides of the box edges.
  function automatic void random_list(input model_tile_cfg_t cfg, output logic [35:0] list[$]);
    int count;
    int centres;
    int centre_eta[4];
    int centre_phi[4];
    int spread;
    int eta;
    int phi;
    int pick;
    list.delete();
    case (urange(0, 9))
      0: count = 0;
      1, 2, 3: count = SLOTS;
      default: count = urange(1, SLOTS);
    endcase
    centres = urange(1, 4);
    for (int index = 0; index < 4; index++) begin
      if (cfg.eta_lo <= cfg.eta_hi)
        centre_eta[index] = clamp10(urange(cfg.eta_lo - 60, cfg.eta_hi + 60));
      else
        centre_eta[index] = urange(-512, 511);
      if (cfg.phi_lo <= cfg.phi_hi)
        centre_phi[index] = clamp10(urange(cfg.phi_lo - 60, cfg.phi_hi + 60));
      else
        centre_phi[index] = urange(-512, 511);
    end
    case (urange(0, 4))
      0: spread = 3;
      1: spread = 20;
      2: spread = 60;
      3: spread = 150;
      default: spread = 400;
    endcase
    for (int index = 0; index < count; index++) begin
      pick = urange(0, centres - 1);
      eta = clamp10(centre_eta[pick] + urange(-spread, spread));
      phi = clamp10(centre_phi[pick] + urange(-spread, spread));
      if (index > 0 && urange(0, 9) == 0) begin
        eta = model_signed10(int'(list[index - 1][25:16]));
        phi = model_signed10(int'(list[index - 1][35:26]));
      end
      list.push_back(cand((urange(0, 39) == 0) ? 0 : random_pt(), eta, phi));
    end
  endfunction

  // Register sets as the ring node should hold them

  logic [17:0] written_ref[5];
  logic [17:0] committed_ref[5];
  model_tile_cfg_t pending_ref;
  model_tile_cfg_t active_ref;

  function automatic logic [17:0] field_mask(int addr);
    return (addr == 0) ? 18'h1ffff : 18'h003ff;
  endfunction

  function automatic void regs_from_cfg(input model_tile_cfg_t cfg, output logic [17:0] regs[5]);
    regs[0] = 18'(cfg.r2) & field_mask(0);
    regs[1] = 18'(cfg.eta_lo) & field_mask(1);
    regs[2] = 18'(cfg.eta_hi) & field_mask(2);
    regs[3] = 18'(cfg.phi_lo) & field_mask(3);
    regs[4] = 18'(cfg.phi_hi) & field_mask(4);
  endfunction

  function automatic model_tile_cfg_t cfg_from_regs(logic [17:0] regs[5]);
    model_tile_cfg_t cfg;
    cfg.r2 = int'(regs[0][16:0]);
    cfg.eta_lo = model_signed10(int'(regs[1]));
    cfg.eta_hi = model_signed10(int'(regs[2]));
    cfg.phi_lo = model_signed10(int'(regs[3]));
    cfg.phi_hi = model_signed10(int'(regs[4]));
    return cfg;
  endfunction

  task automatic ring_sets_default();
    regs_from_cfg(model_tile_default(tile), written_ref);
    committed_ref = written_ref;
  endtask

  task automatic core_sets_default();
    pending_ref = model_tile_default(tile);
    active_ref = pending_ref;
  endtask

  // Ring node expectation, applied in packet order

  function automatic logic [31:0] ring_packet(int op, int node, int addr, int done, int data);
    return {op[1:0], node[3:0], addr[6:0], done[0], data[17:0]};
  endfunction

  task automatic node_transform(input logic [31:0] packet, output logic [31:0] out, output logic [31:0] care);
    int op;
    int node;
    int addr;
    bit done;
    bit mine;
    op = int'(packet[31:30]);
    node = int'(packet[29:26]);
    addr = int'(packet[25:19]);
    done = packet[18];
    mine = (node == tile + 1);
    out = packet;
    care = '1;
    case (op)
      0: begin
        if (mine) begin
          out[18] = 1'b1;
          if (addr < 5)
            out[17:0] = written_ref[addr];
          else if (addr >= 64 && addr < 69)
            out[17:0] = committed_ref[addr - 64];
          else
            out[17:0] = '0;
        end
      end
      1: begin
        if (mine || node == 15) begin
          if (addr < 5) begin
            written_ref[addr] = packet[17:0] & field_mask(addr);
            out[18] = 1'b1;
          end
        end
      end
      2: begin
        if (!done)
          committed_ref = written_ref;
      end
      default: ;
    endcase
  endtask

  // Ring driver and monitor

  typedef struct packed {
    logic [31:0] data;
    logic [31:0] care;
    logic [31:0] sent;
    logic [31:0] due;
    logic commit;
  } ring_expect_t;

  ring_expect_t ring_expected[$];
  bit ring_monitor_on;
  int ring_reset_cycle;
  int ring_packets_checked;
  int commits_returned;
  int commits_taken;
  bit take_outstanding;
  bit ring_reset_near;

  // drives one packet in the current ring cycle
  task automatic ring_put(logic [31:0] packet);
    ring_expect_t entry;
    logic [31:0] out;
    logic [31:0] care;
    node_transform(packet, out, care);
    entry.data = out;
    entry.care = care;
    entry.sent = packet;
    entry.due = ring_cycle + RING_LATENCY;
    entry.commit = (packet[31:30] == 2'd2) && !packet[18];
    ring_expected.push_back(entry);
    ring_i_valid = 1'b1;
    ring_i_data = packet;
  endtask

  // one process drives the ring at a time
  bit ring_lock;

  task automatic ring_acquire();
    while (ring_lock)
      @(negedge ring_clk);
    ring_lock = 1;
  endtask

  task automatic ring_burst(logic [31:0] packets[$]);
    ring_acquire();
    foreach (packets[index]) begin
      @(negedge ring_clk);
      ring_put(packets[index]);
    end
    @(negedge ring_clk);
    ring_i_valid = 1'b0;
    ring_i_data = $urandom;
    ring_lock = 0;
  endtask

  task automatic ring_send(logic [31:0] packet);
    logic [31:0] packets[$];
    packets.push_back(packet);
    ring_burst(packets);
  endtask

  task automatic ring_drain();
    while (ring_expected.size() > 0)
      @(negedge ring_clk);
  endtask

  always @(negedge ring_clk) begin : ring_monitor
    ring_expect_t entry;
    if (ring_monitor_on && ring_rst_n === 1'b1 && ring_cycle > ring_reset_cycle + RING_GRACE) begin
      if ($isunknown(ring_o_valid))
        fail("ring_o_valid unknown");
      if (ring_o_valid === 1'b1) begin
        if (ring_expected.size() == 0) begin
          fail($sformatf("ring packet %08h with none expected", ring_o_data));
        end else begin
          entry = ring_expected.pop_front();
          if (entry.due != 32'(ring_cycle))
            fail($sformatf("ring packet %08h left after %0d cycles, expected %0d", entry.sent,
                           ring_cycle - int'(entry.due) + RING_LATENCY, RING_LATENCY));
          if (((ring_o_data ^ entry.data) & entry.care) != 0)
            fail($sformatf("ring packet %08h came out %08h, expected %08h", entry.sent, ring_o_data,
                           entry.data));
          if (entry.commit)
            commits_returned++;
          ring_packets_checked++;
        end
      end
      if (ring_expected.size() > 0 && int'(ring_expected[0].due) < ring_cycle) begin
        fail($sformatf("ring packet %08h did not come out", ring_expected[0].sent));
        void'(ring_expected.pop_front());
      end
    end else if (ring_rst_n === 1'b0 && ring_cycle > ring_reset_cycle + RING_GRACE) begin
      if (ring_o_valid !== 1'b0 && ring_monitor_on)
        fail("ring_o_valid during ring reset");
    end
  end

  task automatic ring_program(model_tile_cfg_t cfg, bit broadcast);
    logic [17:0] regs[5];
    logic [31:0] packets[$];
    regs_from_cfg(cfg, regs);
    for (int addr = 0; addr < 5; addr++)
      packets.push_back(ring_packet(1, broadcast ? 15 : tile + 1, addr, 0, int'(regs[addr])));
    ring_burst(packets);
  endtask

  task automatic ring_commit();
    int count_before;
    count_before = commits_returned;
    ring_send(ring_packet(2, 0, 0, 0, 0));
    wait (commits_returned > count_before);
  endtask

  task automatic ring_read_all();
    logic [31:0] packets[$];
    for (int addr = 0; addr < 5; addr++) begin
      packets.push_back(ring_packet(0, tile + 1, addr, 0, urange(0, 262143)));
      packets.push_back(ring_packet(0, tile + 1, 64 + addr, 0, urange(0, 262143)));
    end
    ring_burst(packets);
    ring_drain();
  endtask

  function automatic logic [31:0] random_ring_packet(bit allow_commit);
    logic [17:0] regs[5];
    int addr;
    int node;
    regs_from_cfg(random_cfg(), regs);
    addr = urange(0, 4);
    node = urange(0, 13);
    if (node >= tile + 1)
      node++;
    case (urange(0, 19))
      0, 1, 2, 3, 4: return ring_packet(1, tile + 1, addr, (urange(0, 7) == 0) ? 1 : 0, int'(regs[addr]));
      5: return ring_packet(1, tile + 1, addr, 0, urange(0, 262143));
      6: return ring_packet(1, 15, addr, urange(0, 1), int'(regs[addr]));
      7: return ring_packet(1, node, addr, urange(0, 1), urange(0, 262143));
      8: return ring_packet(1, tile + 1, (urange(0, 1) == 0) ? urange(5, 63) : urange(64, 127), urange(0, 1),
                            urange(0, 262143));
      9, 10: return ring_packet(0, tile + 1, (urange(0, 1) == 0) ? addr : 64 + addr, urange(0, 1), urange(0, 262143));
      11: return ring_packet(0, tile + 1, urange(0, 127), 0, urange(0, 262143));
      12: return ring_packet(0, node, urange(0, 127), urange(0, 1), urange(0, 262143));
      13: return ring_packet(0, 15, urange(0, 127), 0, urange(0, 262143));
      14: return ring_packet(3, urange(0, 15), urange(0, 127), urange(0, 1), urange(0, 262143));
      15, 16: begin
        if (allow_commit && !take_outstanding && !ring_reset_near)
          return ring_packet(2, urange(0, 15), urange(0, 127), 0, urange(0, 262143));
        return ring_packet(2, urange(0, 15), urange(0, 127), 1, urange(0, 262143));
      end
      default: return ring_packet(2, urange(0, 15), urange(0, 127), 1, urange(0, 262143));
    endcase
  endfunction

  // Random ring traffic in bursts, until stop_ring is set
  bit stop_ring;
  bit ring_busy;

  task automatic ring_random_traffic(bit allow_commit, int max_gap);
    logic [31:0] packets[$];
    logic [31:0] packet;
    ring_busy = 1;
    while (!stop_ring) begin
      repeat (urange(0, max_gap))
        @(negedge ring_clk);
      packets.delete();
      repeat (urange(1, 4)) begin
        packet = random_ring_packet(allow_commit);
        if (packet[31:30] == 2'd2 && !packet[18])
          take_outstanding = 1'b1;
        packets.push_back(packet);
      end
      if (!stop_ring)
        ring_burst(packets);
    end
    ring_busy = 0;
  endtask

  // Core expectation and monitor

  bit monitor_on;
  bit exp_active;
  bit exp_aborted;
  int exp_start;
  int abort_cycle;
  string exp_name;
  logic [43:0] exp_jets[$];
  int exp_steps[$];
  int exp_dropped;
  int exp_seen;
  int exp_overflow;
  int schedule[64];
  int events_checked;
  int jets_checked;
  int overflow_checked;
  int last_jet_offset;
  int core_reset_cycle;

  task automatic expect_event(string name, logic [35:0] list[$], model_tile_cfg_t cfg);
    if (exp_active && !exp_aborted)
      fail($sformatf("event %s starts while %s is still open", name, exp_name));
    model_cluster_timed(list, cfg, tile, exp_jets, exp_dropped, exp_steps);
    exp_name = name;
    exp_start = core_cycle;
    exp_seen = 0;
    exp_overflow = 0;
    exp_aborted = 0;
    exp_active = 1;
  endtask

  always @(negedge clk) begin : core_monitor
    int offset;
    int step;
    if (monitor_on) begin
      if (core_cycle > core_reset_cycle + RESET_GRACE && $isunknown({jet_valid, jet_overflow}))
        fail("jet_valid or jet_overflow unknown");
      if (exp_active && exp_aborted && core_cycle > abort_cycle + RESET_GRACE)
        exp_active = 0;
      if (exp_active) begin
        offset = core_cycle - exp_start;
        if (jet_valid === 1'b1) begin
          if (exp_seen >= exp_jets.size()) begin
            fail($sformatf("%s: extra jet %s index %0d at cycle %0d", exp_name, jet_text(jet_data),
                           jet_index, offset));
          end else begin
            if (jet_data !== exp_jets[exp_seen] || jet_index !== 3'(exp_seen))
              fail($sformatf("%s: jet %0d is %s index %0d, expected %s index %0d", exp_name, exp_seen,
                             jet_text(jet_data), jet_index, jet_text(exp_jets[exp_seen]), exp_seen));
            step = exp_steps[exp_seen];
            if (!exp_aborted) begin
              if (schedule[step] == NEVER)
                schedule[step] = offset;
              else if (schedule[step] != offset)
                fail($sformatf("%s: jet %0d (close step %0d) left at cycle %0d, earlier events at %0d",
                               exp_name, exp_seen, step, offset, schedule[step]));
            end
            if (offset > last_jet_offset)
              last_jet_offset = offset;
            exp_seen++;
            jets_checked++;
          end
        end
        if (jet_overflow === 1'b1) begin
          exp_overflow++;
          overflow_checked++;
          if (exp_overflow > exp_dropped)
            fail($sformatf("%s: %0d overflow pulses, expected %0d", exp_name, exp_overflow, exp_dropped));
        end
        if (!exp_aborted && offset >= WINDOW) begin
          if (exp_seen != exp_jets.size())
            fail($sformatf("%s: %0d of %0d jets by cycle %0d", exp_name, exp_seen, exp_jets.size(), WINDOW));
          if (exp_overflow != exp_dropped)
            fail($sformatf("%s: %0d overflow pulses by cycle %0d, expected %0d", exp_name, exp_overflow,
                           WINDOW, exp_dropped));
          exp_active = 0;
          events_checked++;
        end
      end else if (jet_valid === 1'b1 || jet_overflow === 1'b1) begin
        if (!(exp_aborted && core_cycle <= abort_cycle + RESET_GRACE))
          fail($sformatf("jet output %s valid %b overflow %b with no event open (last %s began %0d cycles ago)",
                         jet_text(jet_data), jet_valid, jet_overflow, exp_name, core_cycle - exp_start));
      end
    end
  end

  // Core-side drivers

  int last_start;
  int last_take;
  bit apply_next;
  bit waiting_apply;

  task automatic drive_idle();
    list_valid = 1'b0;
    list_start = 1'b0;
    list_slot = '0;
    list_cfg_apply = 1'b0;
    list_data = 36'({$urandom, $urandom});
  endtask

  task automatic drive_beat(logic [35:0] list[$], int beat, bit apply);
    list_valid = (beat < list.size());
    list_data = (beat < list.size()) ? list[beat] : 36'({$urandom, $urandom});
    list_start = (beat == 0);
    list_slot = 5'(beat);
    list_cfg_apply = apply && (beat == 0);
  endtask

  // beat 0 goes out in the current cycle
  task automatic run_event_now(string name, logic [35:0] list[$]);
    bit apply;
    apply = apply_next;
    apply_next = 0;
    if (apply) begin
      active_ref = pending_ref;
      waiting_apply = 0;
    end
    expect_event(name, list, active_ref);
    last_start = core_cycle;
    for (int beat = 0; beat < SLOTS; beat++) begin
      if (beat > 0)
        @(negedge clk);
      drive_beat(list, beat, apply);
    end
    @(negedge clk);
    drive_idle();
  endtask

  task automatic run_event(string name, logic [35:0] list[$]);
    @(negedge clk);
    while (core_cycle < last_start + INTERVAL)
      @(negedge clk);
    run_event_now(name, list);
  endtask

  task automatic take_now();
    cfg_take = 1'b1;
    pending_ref = cfg_from_regs(committed_ref);
    waiting_apply = 1;
    last_take = core_cycle;
    @(negedge clk);
    cfg_take = 1'b0;
  endtask

  task automatic take();
    repeat (3)
      @(negedge clk);
    while (core_cycle < last_take + TAKE_SPACING || list_cfg_apply)
      @(negedge clk);
    take_now();
  endtask

  task automatic idle_apply();
    @(negedge clk);
    while (core_cycle <= last_start + WINDOW || cfg_take)
      @(negedge clk);
    list_cfg_apply = 1'b1;
    active_ref = pending_ref;
    waiting_apply = 0;
    @(negedge clk);
    list_cfg_apply = 1'b0;
  endtask

  task automatic wait_idle();
    @(negedge clk);
    while (exp_active || core_cycle <= last_start + WINDOW)
      @(negedge clk);
  endtask

  // write, commit, take, then apply at once or with the next event
  task automatic configure(model_tile_cfg_t cfg, bit with_start);
    ring_program(cfg, urange(0, 1) == 1);
    ring_commit();
    take();
    if (with_start)
      apply_next = 1;
    else
      idle_apply();
  endtask

  // Random events and takes, until stop_core is set
  bit stop_core;
  bit core_busy;

  task automatic core_sequencer(int extra_gap);
    logic [35:0] list[$];
    int beat;
    int next_start;
    int commit_seen;
    bit apply_now;
    core_busy = 1;
    beat = -1;
    commit_seen = NEVER;
    next_start = core_cycle + urange(1, 20);
    while (!stop_core || beat >= 0) begin
      @(negedge clk);
      cfg_take = 1'b0;
      if (beat >= 0) begin
        drive_beat(list, beat, 0);
        beat = (beat + 1 == SLOTS) ? -1 : beat + 1;
      end else begin
        drive_idle();
        if (!stop_core && core_cycle >= next_start) begin
          apply_now = waiting_apply && (urange(0, 1) == 0);
          if (apply_now) begin
            active_ref = pending_ref;
            waiting_apply = 0;
          end
          random_list(active_ref, list);
          expect_event("random", list, active_ref);
          drive_beat(list, 0, apply_now);
          beat = 1;
          last_start = core_cycle;
          next_start = core_cycle + INTERVAL + ((urange(0, 2) == 0) ? 0 : urange(0, extra_gap));
        end else if (waiting_apply && core_cycle > last_start + WINDOW && core_cycle != last_take
                     && urange(0, 5) == 0) begin
          list_cfg_apply = 1'b1;
          active_ref = pending_ref;
          waiting_apply = 0;
        end
      end

      // take once a commit has come back round, as the top's handshake would
      if (ring_reset_near || ring_rst_n !== 1'b1) begin
        commit_seen = NEVER;
        commits_taken = commits_returned;
      end else if (commits_returned > commits_taken && commit_seen == NEVER) begin
        commit_seen = core_cycle;
      end
      if (commit_seen != NEVER && core_cycle >= commit_seen + 3 && !waiting_apply
          && core_cycle >= last_take + TAKE_SPACING && !list_cfg_apply) begin
        cfg_take = 1'b1;
        pending_ref = cfg_from_regs(committed_ref);
        waiting_apply = 1;
        last_take = core_cycle;
        commits_taken = commits_returned;
        commit_seen = NEVER;
        take_outstanding = 0;
      end
    end
    @(negedge clk);
    cfg_take = 1'b0;
    drive_idle();
    core_busy = 0;
  endtask

  // Resets

  task automatic core_reset_assert();
    rst_n = 1'b0;
    cfg_take = 1'b0;
    drive_idle();
    if (exp_active) begin
      exp_aborted = 1;
      abort_cycle = core_cycle;
    end
    core_reset_cycle = core_cycle;
    core_sets_default();
    waiting_apply = 0;
    apply_next = 0;
  endtask

  // rst_n is low for core_reset_cycles edges; returns in the first cycle with rst_n high
  task automatic core_reset_release();
    repeat (core_reset_cycles)
      @(negedge clk);
    rst_n = 1'b1;
    last_start = NEVER;
    last_take = NEVER;
  endtask

  task automatic ring_reset_assert();
    ring_rst_n = 1'b0;
    ring_i_valid = 1'b0;
    ring_expected.delete();
    ring_reset_cycle = ring_cycle;
    ring_sets_default();
    take_outstanding = 0;
  endtask

  task automatic ring_reset_release();
    repeat (RING_RESET_CYCLES)
      @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // A take must not meet a ring reset, as the top blocks takes while one is seen. With cut
  // set, packets are still entering the node when the reset is sampled.
  task automatic ring_reset_pulse(bit cut, bit first_access, logic [31:0] packet);
    ring_acquire();
    ring_reset_near = 1;
    repeat (2) begin
      @(negedge ring_clk);
      if (cut)
        ring_put(random_ring_packet(0));
    end
    @(negedge ring_clk);
    ring_reset_assert();
    ring_reset_release();
    ring_reset_near = 0;
    if (first_access)
      ring_put(packet);
    @(negedge ring_clk);
    ring_i_valid = 1'b0;
    ring_lock = 0;
  endtask

  task automatic reset_both_at_start();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_i_valid = 1'b0;
    cfg_take = 1'b0;
    drive_idle();
    fork
      begin
        @(negedge ring_clk);
        ring_reset_assert();
        ring_reset_release();
      end
      begin
        @(negedge clk);
        core_reset_assert();
        core_reset_release();
      end
    join
    ring_monitor_on = 1;
    monitor_on = 1;
  endtask

  // Directed events

  task automatic spread_event();
    logic [35:0] list[$];
    for (int slot = 0; slot < SLOTS; slot++)
      list.push_back(cand(1000 - 37 * ((slot * 7) % SLOTS), -500 + 55 * slot, ((slot % 2) == 0) ? 100 : -100));
    configure(wide(100), 0);
    run_event("spread", list);
    wait_idle();
  endtask

  task automatic report_figures();
    int spacing;
    int gap;
    bit even;
    spacing = NEVER;
    even = 1;
    for (int step = 2; step + 2 <= 2 * (SLOTS - 1); step += 2) begin
      if (schedule[step] != NEVER && schedule[step + 2] != NEVER) begin
        gap = schedule[step + 2] - schedule[step];
        if (spacing == NEVER)
          spacing = gap;
        else if (gap != spacing)
          even = 0;
        if (gap > spacing)
          spacing = gap;
      end
    end
    if (spacing == NEVER) begin
      fail("no jets closed in consecutive iterations, so the iteration length was not measured");
    end else begin
      if (!even)
        fail("jets of consecutive iterations do not leave at an even spacing");
      $display("FIGURE merge_iteration_cycles %0d", spacing);
    end
    $display("FIGURE slots %0d", SLOTS);
  endtask

  // A last iteration that seeds closes its second jet one cycle after the first
  task automatic check_last_iteration();
    if (schedule[2 * SLOTS - 1] == NEVER || schedule[2 * SLOTS - 2] == NEVER)
      return;
    $display("last iteration: jets left at cycles %0d and %0d", schedule[2 * SLOTS - 2], schedule[2 * SLOTS - 1]);
    if (schedule[2 * SLOTS - 1] != schedule[2 * SLOTS - 2] + 1)
      fail("the last iteration's second jet did not follow the first by one cycle");
  endtask

  task automatic core_edge_events();
    model_tile_cfg_t cfg;
    logic [35:0] list[$];
    cfg = active_ref;
    list.push_back(cand(500, cfg.eta_hi, cfg.phi_lo));
    list.push_back(cand(450, cfg.eta_lo, cfg.phi_hi));
    if (cfg.eta_hi < 511)
      list.push_back(cand(400, cfg.eta_hi + 1, cfg.phi_lo + 200));
    if (cfg.phi_lo > -512)
      list.push_back(cand(350, cfg.eta_lo + 100, cfg.phi_lo - 1));
    if (cfg.eta_lo > -512)
      list.push_back(cand(300, cfg.eta_lo - 1, cfg.phi_hi - 150));
    if (cfg.phi_hi < 511)
      list.push_back(cand(250, cfg.eta_hi - 120, cfg.phi_hi + 1));
    run_event("core edges", list);
    list.delete();
    if (cfg.eta_hi <= 504) begin
      list.push_back(cand(100, cfg.eta_hi - 3, cfg.phi_lo + 300));
      list.push_back(cand(100, cfg.eta_hi + 7, cfg.phi_lo + 300));
    end else begin
      list.push_back(cand(100, cfg.eta_lo + 3, cfg.phi_lo + 300));
      list.push_back(cand(100, cfg.eta_lo - 7, cfg.phi_lo + 300));
    end
    run_event("axis leaves core", list);
    list.delete();
    if (cfg.eta_hi <= 504) begin
      list.push_back(cand(100, cfg.eta_hi + 3, cfg.phi_hi - 300));
      list.push_back(cand(100, cfg.eta_hi - 7, cfg.phi_hi - 300));
    end else begin
      list.push_back(cand(100, cfg.eta_lo - 3, cfg.phi_hi - 300));
      list.push_back(cand(100, cfg.eta_lo + 7, cfg.phi_hi - 300));
    end
    run_event("axis enters core", list);
  endtask

  // Jets of the last iteration at the tile's limits. The grid points lie 100 LSB apart, so
  // lone words on them never merge under R = 92, and a cluster there seeds after them and
  // merges until the last iteration, when a far word seeds.
  function automatic int grid_eta(int point);
    return -400 + 100 * (point % 2);
  endfunction

  function automatic int grid_phi(int point);
    return -400 + 100 * (point / 2);
  endfunction

  function automatic void lone_then_close(int lone, output logic [35:0] list[$]);
    int cluster_pt;
    list.delete();
    for (int point = 0; point < lone; point++)
      list.push_back(cand(3000 - 150 * point - urange(0, 40), grid_eta(point), grid_phi(point)));
    cluster_pt = urange(250, 400);
    list.push_back(cand(cluster_pt, grid_eta(lone), grid_phi(lone)));
    for (int index = 0; index < SLOTS - lone - 2; index++)
      list.push_back(cand(urange(20, cluster_pt - 1), grid_eta(lone) + urange(-3, 3), grid_phi(lone) + urange(-3, 3)));
    list.push_back(cand(urange(20, cluster_pt - 1), grid_eta(lone + 1), grid_phi(lone + 1)));
  endfunction

  task automatic last_iteration_events();
    logic [35:0] list[$];
    logic [43:0] jets[$];
    int steps[$];
    int dropped;
    int late;
    configure(wide(8464), 0);

    // jets 6 and 7, 7 and 8 (the eighth kept, the ninth dropped) and 9 and 10 (both dropped)
    for (int lone = 6; lone <= 8; lone++) begin
      lone_then_close(lone, list);
      model_cluster_timed(list, active_ref, tile, jets, dropped, steps);
      late = 0;
      foreach (steps[index])
        if (steps[index] >= 2 * (SLOTS - 1))
          late++;
      if (late != 8 - lone || dropped != lone - 6)
        fail($sformatf("bench: %0d lone words give %0d late jets and %0d dropped", lone, late, dropped));
      run_event($sformatf("%0d lone, then two jets in the last iteration", lone), list);
    end

    // S - 1 words of one jet and a far one: both close in the last iteration
    list.delete();
    for (int slot = 0; slot < SLOTS - 1; slot++)
      list.push_back(cand(10 + 13 * slot, urange(-8, 8), urange(-8, 8)));
    list.push_back(cand(4, 0, 150));
    run_event("one jet of S - 1 and a far seed", list);

    // Valid beats with pt 0 in the first, a middle and the last slot are no candidates. Each
    // lies within R of a jet, which would otherwise take it as a constituent.
    list.delete();
    for (int slot = 0; slot < SLOTS; slot++)
      list.push_back(cand(100 + slot, -500 + 55 * slot, 0));
    list[0] = cand(0, -500, 3);
    list[SLOTS / 2] = cand(0, -500 + 55 * (SLOTS / 2), 3);
    list[SLOTS - 1] = cand(0, -500 + 55 * (SLOTS - 2), 3);
    run_event("empty words in the first, a middle and the last slot", list);
    list = '{cand(0, 0, 0)};
    run_event("one empty word", list);

    // the word on the last beat has the highest pt, so the tree's last leaf wins the first seed
    list.delete();
    for (int slot = 0; slot < SLOTS; slot++)
      list.push_back(cand((slot == SLOTS - 1) ? 60000 : 100 + slot, -500 + 55 * slot, 0));
    run_event("the last beat seeds first", list);
    wait_idle();
  endtask

  task automatic directed_test();
    logic [35:0] list[$];
    core_edge_events();
    spread_event();
    report_figures();

    configure(wide(400), 1);
    list = '{cand(100, 0, 0), cand(80, 12, 0), cand(70, -16, 0)};
    run_event("moving axis", list);
    list = '{cand(40, 100, 100), cand(40, 112, 100), cand(20, 84, 100)};
    run_event("moving axis, specification example", list);

    configure(wide(100), 0);
    list = '{cand(100, 0, 0), cand(100, 1, 0)};
    run_event("tie +0.5", list);
    list = '{cand(100, 0, 0), cand(100, -1, 0)};
    run_event("tie -0.5", list);
    list = '{cand(100, 0, 0), cand(100, -3, 5)};
    run_event("tie -1.5 +2.5", list);
    list = '{cand(100, 0, 0), cand(100, -5, -7)};
    run_event("tie -2.5 -3.5", list);
    list = '{cand(100, 0, 0), cand(40, 7, -7)};
    run_event("weight 85", list);
    list = '{cand(100, 0, 0), cand(100, 8, 0)};
    run_event("sum before add", list);
    list = '{cand(40000, 0, 0), cand(30000, 2, 0), cand(1000, 4, 0)};
    run_event("pt saturation", list);
    list = '{cand(50, 100, 0), cand(80, -200, 0), cand(80, 200, 0)};
    run_event("seed tie", list);
    list = '{cand(10, 10, 0), cand(10, -10, 0), cand(100, 0, 0)};
    run_event("nearest tie", list);
    list = '{cand(10, 9, 0), cand(10, -8, 0), cand(100, 0, 0)};
    run_event("nearest first", list);
    list = '{cand(10, 0, 6), cand(10, 6, 0), cand(100, 0, 0), cand(10, -6, 0), cand(10, 0, -6)};
    run_event("nearest four-way tie", list);
    list.delete();
    for (int slot = 0; slot < SLOTS; slot++)
      list.push_back(cand(30000 + 1000 * slot, 0, 0));
    run_event("pt saturation over every slot", list);

    configure(wide(131071), 1);
    list = '{cand(100, -300, 0), cand(100, 300, 0)};
    run_event("difference +255", list);
    list = '{cand(100, 300, -400), cand(100, -300, 400)};
    run_event("difference -255", list);
    list = '{cand(100, -512, -512), cand(100, 511, 511)};
    run_event("difference extremes", list);
    configure(wide(65025), 0);
    list = '{cand(100, 0, 0), cand(50, 500, 0)};
    run_event("saturated distance at R2", list);
    configure(wide(65024), 0);
    run_event("saturated distance past R2", list);

    configure(wide(2500), 0);
    list = '{cand(20, 10, 10), cand(200, 0, 0), cand(60, 30, -20), cand(5, -40, 0), cand(100, 200, 200)};
    run_event("four merges", list);

    configure(make_cfg(100, -100, 100, -100, 100), 0);
    list = '{cand(1000, -90, -90), cand(900, -50, -90), cand(800, 200, 0), cand(700, -10, -90),
             cand(600, 30, -90), cand(500, 70, -90), cand(400, -90, 0), cand(300, -50, 0),
             cand(200, -10, 0), cand(100, 30, 0)};
    run_event("nine core jets", list);

    configure(wide(100), 0);
    list.delete();
    for (int slot = 0; slot < SLOTS; slot++)
      list.push_back(cand(1000 - 10 * slot, -500 + 55 * slot, 0));
    run_event("every slot apart", list);
    configure(make_cfg(100, -512, 511, 0, 511), 0);
    list.delete();
    for (int slot = 0; slot < SLOTS; slot++)
      list.push_back(cand(1000 - 10 * slot, -500 + 55 * slot, (slot == 0 || slot >= SLOTS - 2) ? 100 : -100));
    run_event("double close", list);
    list[SLOTS - 1] = cand(1000 - 10 * (SLOTS - 1), -500 + 55 * (SLOTS - 2) + 5, 100);
    run_event("merge in the last iteration", list);
    configure(wide(0), 0);
    list.delete();
    for (int slot = 0; slot < SLOTS; slot++)
      list.push_back(cand(1, 0, 0));
    run_event("every slot in one jet", list);
    last_iteration_events();

    configure(wide(8464), 0);
    list.delete();
    run_event("empty", list);
    list = '{cand(50, 400, 400), cand(40, 410, 400)};
    run_event("ends with an open jet", list);
    list = '{cand(100, 0, 0), cand(10, 400, 401)};
    run_event("after an open jet", list);
    list.delete();
    for (int slot = 0; slot < SLOTS; slot++)
      list.push_back(cand(50 + slot, 400 + (slot % 4), 400 - (slot / 4)));
    run_event("every slot, ends open", list);
    list = '{cand(100, 0, 0), cand(10, 404, 398), cand(9, -400, -400)};
    run_event("after every slot open", list);

    // back to back at the interval
    for (int index = 0; index < 6; index++) begin
      random_list(active_ref, list);
      run_event("back to back", list);
    end

    // take in mid-event: the event keeps its set, the next one applies the new set
    ring_program(random_cfg(), 0);
    ring_commit();
    random_list(active_ref, list);
    fork
      begin
        repeat (6)
          @(negedge clk);
        take_now();
      end
      run_event("take in mid-event", list);
    join
    apply_next = 1;
    random_list(pending_ref, list);
    run_event("apply with start", list);
    for (int index = 0; index < 4; index++) begin
      random_list(active_ref, list);
      run_event("after apply", list);
    end
  endtask

  // Configuration through the ring, take and apply

  task automatic config_test();
    logic [35:0] list[$];
    logic [31:0] packets[$];
    model_tile_cfg_t first;
    model_tile_cfg_t second;
    model_tile_cfg_t third;
    model_tile_cfg_t defaults;
    int outside;

    // defaults after reset in every set
    ring_read_all();
    random_list(active_ref, list);
    run_event("defaults", list);

    // written, not committed, not taken
    first = random_cfg();
    first.r2 = 30000;
    ring_program(first, 0);
    ring_read_all();
    random_list(active_ref, list);
    run_event("written only", list);

    // committed, not taken
    ring_commit();
    ring_read_all();
    random_list(active_ref, list);
    run_event("committed only", list);

    // taken, not applied
    take();
    random_list(active_ref, list);
    run_event("taken only", list);

    // applied with the start beat
    apply_next = 1;
    random_list(pending_ref, list);
    run_event("applied with start", list);

    // a later write without a commit is not taken
    second = random_cfg();
    second.r2 = 5000;
    ring_program(second, 1);
    ring_commit();
    third = random_cfg();
    third.r2 = 100000;
    ring_program(third, 0);
    take();
    idle_apply();
    random_list(active_ref, list);
    run_event("committed before a write", list);

    // writes to other nodes, rejected commits and unknown addresses change nothing
    packets.delete();
    packets.push_back(ring_packet(1, (tile + 2) % 8 + 1, 0, 0, 77));
    packets.push_back(ring_packet(1, 0, 1, 0, 55));
    packets.push_back(ring_packet(1, 14, 2, 0, 55));
    packets.push_back(ring_packet(1, tile + 1, 5, 0, 123));
    packets.push_back(ring_packet(1, tile + 1, 63, 0, 123));
    packets.push_back(ring_packet(1, tile + 1, 127, 0, 123));
    packets.push_back(ring_packet(1, tile + 1, 64, 0, 1234));
    packets.push_back(ring_packet(1, tile + 1, 68, 0, 12));
    packets.push_back(ring_packet(0, tile + 1, 5, 0, 99));
    packets.push_back(ring_packet(0, tile + 1, 63, 0, 99));
    packets.push_back(ring_packet(0, tile + 1, 69, 0, 99));
    packets.push_back(ring_packet(0, tile + 1, 127, 0, 99));
    packets.push_back(ring_packet(0, (tile + 3) % 8 + 1, 0, 0, 99));
    packets.push_back(ring_packet(0, 15, 0, 0, 99));
    packets.push_back(ring_packet(3, tile + 1, 0, 0, 7));
    packets.push_back(ring_packet(3, 15, 1, 1, 7));
    packets.push_back(ring_packet(2, tile + 1, 0, 1, 0));
    ring_burst(packets);
    ring_read_all();
    take();
    idle_apply();
    random_list(active_ref, list);
    run_event("after ignored packets", list);

    // field widths and write-then-read in consecutive cycles
    packets.delete();
    packets.push_back(ring_packet(1, 15, 0, 1, 8464));
    packets.push_back(ring_packet(0, tile + 1, 0, 0, 0));
    for (int addr = 0; addr < 5; addr++) begin
      packets.push_back(ring_packet(1, tile + 1, addr, 0, 262143));
      packets.push_back(ring_packet(0, tile + 1, addr, 0, 0));
    end
    packets.push_back(ring_packet(1, tile + 1, 1, 0, 'h3fe00));
    packets.push_back(ring_packet(1, tile + 1, 2, 0, 'h3f1ff));
    packets.push_back(ring_packet(1, 15, 3, 0, 'h2fe00));
    packets.push_back(ring_packet(1, tile + 1, 4, 0, 'h1f5ff));
    packets.push_back(ring_packet(0, tile + 1, 1, 0, 0));
    packets.push_back(ring_packet(2, 3, 9, 0, 5));
    packets.push_back(ring_packet(0, tile + 1, 64, 0, 0));
    packets.push_back(ring_packet(0, tile + 1, 65, 0, 0));
    packets.push_back(ring_packet(0, tile + 1, 68, 0, 0));
    ring_burst(packets);
    ring_drain();
    take();
    idle_apply();
    list.delete();
    for (int slot = 0; slot < SLOTS; slot++)
      list.push_back(cand(urange(1, 65535), urange(-512, 511), urange(-512, 511)));
    run_event("full-width fields", list);

    // apply alone at the first idle cycle, then an event at the interval
    configure(random_cfg(), 0);
    random_list(active_ref, list);
    run_event("first idle apply", list);
    ring_program(random_cfg(), 0);
    ring_commit();
    take();
    @(negedge clk);
    while (core_cycle <= last_start + WINDOW)
      @(negedge clk);
    list_cfg_apply = 1'b1;
    active_ref = pending_ref;
    waiting_apply = 0;
    @(negedge clk);
    list_cfg_apply = 1'b0;
    random_list(active_ref, list);
    run_event("after earliest apply", list);

    // take in the start cycle: the event keeps the old set
    ring_program(random_cfg(), 0);
    ring_commit();
    random_list(active_ref, list);
    fork
      begin
        @(negedge clk);
        while (core_cycle < last_start + INTERVAL)
          @(negedge clk);
        take_now();
      end
      run_event("take with the start beat", list);
    join
    random_list(active_ref, list);
    run_event("taken at the start beat", list);

    // apply alone in the cycle before a start beat
    @(negedge clk);
    while (core_cycle < last_start + INTERVAL - 1)
      @(negedge clk);
    list_cfg_apply = 1'b1;
    active_ref = pending_ref;
    waiting_apply = 0;
    random_list(active_ref, list);
    @(negedge clk);
    list_cfg_apply = 1'b0;
    run_event_now("start after an apply", list);

    // takes at the minimum spacing
    ring_program(random_cfg(), 0);
    ring_commit();
    take();
    repeat (TAKE_SPACING - 1)
      @(negedge clk);
    take_now();
    idle_apply();
    random_list(active_ref, list);
    run_event("takes at minimum spacing", list);

    // core reset: pending and active to defaults, ring sets kept
    configure(random_cfg(), 0);
    wait_idle();
    @(negedge clk);
    core_reset_assert();
    core_reset_release();
    ring_read_all();
    random_list(active_ref, list);
    run_event("defaults after core reset", list);
    take();
    idle_apply();
    random_list(active_ref, list);
    run_event("committed after core reset", list);

    // ring reset: written and committed to defaults, active kept
    ring_program(random_cfg(), 0);
    ring_reset_pulse(1, 0, 0);
    ring_read_all();
    random_list(active_ref, list);
    run_event("active kept over ring reset", list);
    take();
    idle_apply();
    random_list(active_ref, list);
    run_event("defaults after ring reset", list);

    // a commit behind a waiting take is not part of it
    defaults = model_tile_default(tile);
    ring_program(wide(100), 0);
    ring_commit();
    take();
    ring_program(wide(40000), 0);
    ring_commit();
    apply_next = 1;
    list = '{cand(400, -60, 100), cand(300, -10, 100), cand(200, 40, 140)};
    run_event("commit behind a waiting take", list);

    // an apply with no take since a core reset loads the defaults, whatever the node committed
    take();
    wait_idle();
    @(negedge clk);
    core_reset_assert();
    core_reset_release();
    repeat (20)
      @(negedge clk);
    idle_apply();
    outside = (defaults.eta_lo > -512) ? defaults.eta_lo - 200 : defaults.eta_hi + 200;
    list = '{cand(400, outside, defaults.phi_lo + 30), cand(300, outside + 50, defaults.phi_lo + 30),
             cand(200, defaults.eta_lo + 60, defaults.phi_lo + 100), cand(100, defaults.eta_lo + 110, defaults.phi_lo + 120)};
    run_event("apply with no take since a core reset", list);
  endtask

  // Resets in mid-event

  task automatic reset_core_test();
    logic [35:0] list[$];
    int offsets[$];
    int variant;
    offsets = '{0, 1, 2, 3, 5, 8, 13, SLOTS - 1, SLOTS, SLOTS + 1, SLOTS + 2, WINDOW - 6, WINDOW - 4,
                WINDOW - 3, WINDOW - 2, WINDOW - 1, WINDOW, WINDOW + 1, WINDOW + 8};
    for (int offset = 23; offset < WINDOW - 8; offset += 7)
      offsets.push_back(offset);
    repeat (4)
      offsets.push_back(urange(0, WINDOW));
    fork
      ring_random_traffic(0, 3);
    join_none
    configure(random_cfg(), 0);
    foreach (offsets[index]) begin
      random_list(active_ref, list);
      @(negedge clk);
      while (core_cycle < last_start + INTERVAL)
        @(negedge clk);
      expect_event($sformatf("reset at cycle %0d", offsets[index]), list, active_ref);
      last_start = core_cycle;
      // every fourth reset comes one cycle after a take
      for (int cycle = 0; cycle <= offsets[index]; cycle++) begin
        if (cycle > 0)
          @(negedge clk);
        cfg_take = 1'b0;
        if (cycle == offsets[index])
          core_reset_assert();
        else if (cycle < SLOTS)
          drive_beat(list, cycle, 0);
        else
          drive_idle();
        if (index % 4 == 3 && cycle + 1 == offsets[index] && core_cycle >= last_take + TAKE_SPACING && !list_cfg_apply) begin
          cfg_take = 1'b1;
          last_take = core_cycle;
        end
      end
      core_reset_release();

      // an access in the first cycle after the reset
      variant = index % 3;
      if (variant == 0) begin
        random_list(active_ref, list);
        run_event_now("first cycle after core reset", list);
      end else if (variant == 1) begin
        take_now();
        idle_apply();
        random_list(active_ref, list);
        run_event("take in the first cycle", list);
      end else begin
        list_cfg_apply = 1'b1;
        active_ref = pending_ref;
        @(negedge clk);
        list_cfg_apply = 1'b0;
        random_list(active_ref, list);
        run_event("apply in the first cycle", list);
      end
      wait_idle();
      if (urange(0, 1) == 0)
        ring_program(random_cfg(), 0);
      ring_commit();
      take();
      idle_apply();
    end
    stop_ring = 1;
    wait (!ring_busy);
    ring_read_all();
  endtask

  task automatic reset_ring_test();
    configure(random_cfg(), 0);
    stop_core = 0;
    fork
      core_sequencer(40);
    join_none
    for (int index = 0; index < 16; index++) begin
      stop_ring = 0;
      fork
        ring_random_traffic(1, 2);
      join_none
      repeat (urange(3, 40))
        @(negedge ring_clk);
      stop_ring = 1;
      case (index % 4)
        0: ring_reset_pulse(index % 8 < 4, 1, ring_packet(0, tile + 1, 64 + urange(0, 4), 0, 0));
        1: ring_reset_pulse(index % 8 < 4, 1, ring_packet(0, tile + 1, urange(0, 4), 0, 0));
        2: ring_reset_pulse(index % 8 < 4, 1, ring_packet(1, tile + 1, urange(0, 4), 0, urange(0, 262143)));
        default: ring_reset_pulse(index % 8 < 4, 1, ring_packet(2, 0, 0, 0, 0));
      endcase
      wait (!ring_busy);
      ring_drain();
      ring_read_all();
    end
    stop_core = 1;
    wait (!core_busy);
  endtask

  task automatic reset_both_test();
    logic [35:0] list[$];
    int offsets[$];
    offsets = '{0, 4, SLOTS - 1, SLOTS, 40, 77, 110, WINDOW - 1, WINDOW};
    repeat (3)
      offsets.push_back(urange(0, WINDOW));
    foreach (offsets[index]) begin
      configure(random_cfg(), 0);
      ring_program(random_cfg(), 0);
      random_list(active_ref, list);
      @(negedge clk);
      while (core_cycle < last_start + INTERVAL)
        @(negedge clk);
      expect_event($sformatf("both resets at cycle %0d", offsets[index]), list, active_ref);
      last_start = core_cycle;
      for (int cycle = 0; cycle < offsets[index]; cycle++) begin
        if (cycle > 0)
          @(negedge clk);
        if (cycle < SLOTS)
          drive_beat(list, cycle, 0);
        else
          drive_idle();
      end
      fork
        begin
          ring_acquire();
          @(negedge ring_clk);
          ring_reset_assert();
          ring_reset_release();
          ring_put(ring_packet(0, tile + 1, 64 + urange(0, 4), 0, 0));
          @(negedge ring_clk);
          ring_i_valid = 1'b0;
          ring_lock = 0;
        end
        begin
          @(negedge clk);
          core_reset_assert();
          core_reset_release();
          random_list(active_ref, list);
          run_event_now("first cycle after both resets", list);
        end
      join
      ring_drain();
      ring_read_all();
      take();
      idle_apply();
      random_list(active_ref, list);
      run_event("defaults after both resets", list);
      wait_idle();
    end
  endtask

  // Every input toggles at random before any reset, so the resets start from a random state
  task automatic random_start_test();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    fork
      begin
        repeat (400) begin
          @(negedge clk);
          list_valid = 1'($urandom);
          list_start = 1'($urandom);
          list_slot = 5'($urandom);
          list_data = 36'({$urandom, $urandom});
          list_cfg_apply = 1'($urandom);
          cfg_take = 1'($urandom);
        end
      end
      begin
        repeat (19) begin
          @(negedge ring_clk);
          ring_i_valid = 1'($urandom);
          ring_i_data = $urandom;
        end
      end
    join
    reset_both_at_start();
    ring_read_all();
    stop_ring = 0;
    stop_core = 0;
    fork
      ring_random_traffic(1, 4);
      core_sequencer(30);
    join_none
    repeat (30 * INTERVAL)
      @(negedge clk);
    stop_core = 1;
    stop_ring = 1;
    wait (!core_busy && !ring_busy);
    wait_idle();
    ring_drain();
    reset_both_test_short();
  endtask

  task automatic reset_both_test_short();
    logic [35:0] list[$];
    configure(random_cfg(), 0);
    random_list(active_ref, list);
    run_event("before core reset", list);
    repeat (urange(10, 100))
      @(negedge clk);
    core_reset_assert();
    core_reset_release();
    random_list(active_ref, list);
    run_event_now("first cycle after core reset", list);
    ring_reset_pulse(1, 1, ring_packet(0, tile + 1, 64, 0, 0));
    ring_read_all();
    random_list(active_ref, list);
    run_event("after ring reset", list);
    take();
    idle_apply();
    random_list(active_ref, list);
    run_event("defaults after ring reset", list);
  endtask

  // events back to back at the interval on the default set, for the activity
  task automatic workload_test(int events);
    model_tile_cfg_t cfg;
    spread_event();
    report_figures();
    cfg = model_tile_default(tile);
    cfg.eta_lo = cfg.eta_lo - 40;
    cfg.eta_hi = cfg.eta_hi + 40;
    configure(cfg, 0);
    stop_core = 0;
    fork
      core_sequencer(0);
    join_none
    wait (events_checked >= events);
    stop_core = 1;
    wait (!core_busy);
  endtask

  task automatic random_test(int events, bit heavy_ring);
    spread_event();
    report_figures();
    stop_ring = 0;
    stop_core = 0;
    fork
      ring_random_traffic(1, heavy_ring ? 0 : 6);
      core_sequencer(heavy_ring ? 10 : 60);
    join_none
    wait (events_checked >= events);
    stop_core = 1;
    stop_ring = 1;
    wait (!core_busy && !ring_busy);
  endtask

  // Main

  initial begin : watchdog
    #(400us);
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

  initial begin : main
    int runs_to;
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    cfg_take = 1'b0;
    ring_i_valid = 1'b0;
    ring_i_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    list_valid = 1'b0;
    list_start = 1'b0;
    list_slot = '0;
    list_data = '0;
    list_cfg_apply = 1'b0;
    errors = 0;
    core_cycle = 0;
    ring_cycle = 0;
    monitor_on = 0;
    ring_monitor_on = 0;
    exp_active = 0;
    exp_aborted = 0;
    exp_name = "none";
    exp_start = NEVER;
    abort_cycle = NEVER;
    core_reset_cycle = NEVER;
    ring_reset_cycle = NEVER;
    events_checked = 0;
    jets_checked = 0;
    overflow_checked = 0;
    ring_packets_checked = 0;
    commits_returned = 0;
    commits_taken = 0;
    take_outstanding = 0;
    ring_reset_near = 0;
    last_jet_offset = 0;
    last_start = NEVER;
    last_take = NEVER;
    apply_next = 0;
    waiting_apply = 0;
    stop_ring = 0;
    stop_core = 0;
    ring_busy = 0;
    core_busy = 0;
    ring_lock = 0;
    foreach (schedule[index])
      schedule[index] = NEVER;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("tile=%d", tile))
      tile = 0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.943;
    if (!$value$plusargs("ring_period_ns=%f", ring_period_ns))
      ring_period_ns = 20.0;
    void'($urandom(seed));
    tile_id = 3'(tile);
    tile = int'(tile_id);
    core_reset_cycles = CORE_RESET_CYCLES;
    core_sets_default();
    ring_sets_default();
    $display("jet_tile_tb: test %s seed %0d tile %0d clk %0.3f ns ring_clk %0.3f ns core reset %0d cycles",
             test_name, seed, tile, clk_period_ns, ring_period_ns, core_reset_cycles);

    fork
      run_core_clock();
      run_ring_clock();
    join_none

    if (test_name != "random_start")
      reset_both_at_start();

    case (test_name)
      "workload": workload_test(300);
      "random": random_test(400, 0);
      "ring": random_test(150, 1);
      "directed": directed_test();
      "config": config_test();
      "reset_core": reset_core_test();
      "reset_ring": reset_ring_test();
      "reset_both": reset_both_test();
      "random_start": random_start_test();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // let the last event and the ring drain
    runs_to = core_cycle + WINDOW + 40;
    while (core_cycle < runs_to || exp_active)
      @(negedge clk);
    ring_drain();
    repeat (3)
      @(negedge ring_clk);
    if (ring_expected.size() != 0)
      fail("ring packets still expected at the end");

    check_last_iteration();
    $display("events %0d jets %0d overflow pulses %0d ring packets %0d",
             events_checked, jets_checked, overflow_checked, ring_packets_checked);
    if (events_checked == 0)
      fail("no event was checked");
    if (jets_checked > 0)
      $display("FIGURE tile_last_jet_cycles %0d", last_jet_offset);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "bench failed");
    end
    $finish;
  end

endmodule
