// Sizes, word formats, configuration sets and the weight table
package jet_pkg;

  // sizes
  localparam int SLOTS = 18;
  localparam int INTERVAL = 7 * SLOTS + 32;
  localparam int ITERATION_CYCLES = 7;
  localparam int JETS_KEPT = 8;
  localparam int REGIONS = 8;

  // field widths
  localparam int WORD_W = 64;
  localparam int PT_W = 16;
  localparam int COORD_W = 10;
  localparam int DIFF_W = 9;
  localparam int MAGNITUDE_W = 8;
  localparam int DIFF_MAX = 255;
  localparam int R2_W = 17;
  localparam int LEAD_W = 4;
  localparam int WEIGHT_W = 8;
  localparam int COUNT_W = 5;
  localparam int TILE_W = 3;
  localparam int INDEX_W = 3;
  localparam int SLOT_W = 5;
  localparam int SLOT_INDEX_W = $clog2(SLOTS);
  localparam int LIST_W = 36;
  localparam int JET_W = 44;

  typedef logic [PT_W-1:0] pt_t;
  typedef logic signed [COORD_W-1:0] coord_t;

  // list word, the candidate word's low 36 bits
  typedef struct packed {
    coord_t phi;
    coord_t eta;
    pt_t pt;
  } list_word_t;

  // jet word at the tile output
  typedef struct packed {
    logic [TILE_W-1:0] tile;
    logic [COUNT_W-1:0] count;
    coord_t phi;
    coord_t eta;
    pt_t pt;
  } jet_word_t;

  // candidate word fields
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic pt_t word_pt(input logic [WORD_W-1:0] word);
    return word[15:0];
  endfunction

  function automatic coord_t word_eta(input logic [WORD_W-1:0] word);
    return word[25:16];
  endfunction

  function automatic coord_t word_phi(input logic [WORD_W-1:0] word);
    return word[35:26];
  endfunction

  function automatic coord_t word_z0(input logic [WORD_W-1:0] word);
    return word[45:36];
  endfunction

  function automatic logic word_charged(input logic [WORD_W-1:0] word);
    return word[46];
  endfunction

  function automatic logic word_sof(input logic [WORD_W-1:0] word);
    return word[63];
  endfunction

  function automatic list_word_t word_to_list(input logic [WORD_W-1:0] word);
    return word[LIST_W-1:0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // configuration sets
  typedef struct packed {
    coord_t eta_lo;
    coord_t eta_hi;
    coord_t phi_lo;
    coord_t phi_hi;
  } box_t;

  typedef struct packed {
    logic [9:0] z_window;
    logic [15:0] pt_threshold;
    box_t [REGIONS-1:0] box;
  } feed_cfg_t;

  typedef struct packed {
    logic [R2_W-1:0] r2;
    coord_t eta_lo;
    coord_t eta_hi;
    coord_t phi_lo;
    coord_t phi_hi;
  } tile_cfg_t;

  localparam logic [R2_W-1:0] R2_DEFAULT = 17'd8464;
  localparam logic [9:0] Z_WINDOW_DEFAULT = 10'd64;
  localparam logic [15:0] PT_THRESHOLD_DEFAULT = 16'd4;
  localparam int BOX_MARGIN = 64;

  // region k: column k mod 4 in eta, row k / 4 in phi (north row at positive phi)
  function automatic box_t core_box(input logic [TILE_W-1:0] region);
    box_t box;
    int column;
    column = int'(region[1:0]);
    box.eta_lo = coord_t'(256 * column - 512);
    box.eta_hi = coord_t'(256 * column - 257);
    box.phi_lo = region[2] ? -10'sd512 : 10'sd0;
    box.phi_hi = region[2] ? -10'sd1 : 10'sd511;
    return box;
  endfunction

  function automatic coord_t clamp_coord(input int value);
    if (value < -512) begin
      return -10'sd512;
    end
    if (value > 511) begin
      return 10'sd511;
    end
    return coord_t'(value);
  endfunction

  function automatic box_t feed_box(input logic [TILE_W-1:0] region);
    box_t core;
    box_t box;
    core = core_box(region);
    box.eta_lo = clamp_coord(int'(core.eta_lo) - BOX_MARGIN);
    box.eta_hi = clamp_coord(int'(core.eta_hi) + BOX_MARGIN);
    box.phi_lo = clamp_coord(int'(core.phi_lo) - BOX_MARGIN);
    box.phi_hi = clamp_coord(int'(core.phi_hi) + BOX_MARGIN);
    return box;
  endfunction

  function automatic feed_cfg_t feed_cfg_default();
    feed_cfg_t cfg;
    cfg.z_window = Z_WINDOW_DEFAULT;
    cfg.pt_threshold = PT_THRESHOLD_DEFAULT;
    for (int k = 0; k < REGIONS; k++) begin
      cfg.box[k] = feed_box(TILE_W'(k));
    end
    return cfg;
  endfunction

  function automatic tile_cfg_t tile_cfg_default(input logic [TILE_W-1:0] tile_id);
    tile_cfg_t cfg;
    box_t core;
    core = core_box(tile_id);
    cfg.r2 = R2_DEFAULT;
    cfg.eta_lo = core.eta_lo;
    cfg.eta_hi = core.eta_hi;
    cfg.phi_lo = core.phi_lo;
    cfg.phi_hi = core.phi_hi;
    return cfg;
  endfunction

  // ring packet
  localparam int RING_W = 32;
  localparam int RING_DATA_W = 18;
  localparam int RING_ADDR_W = 7;
  localparam int NODE_W = 4;

  typedef struct packed {
    logic [1:0] op;
    logic [NODE_W-1:0] node;
    logic [RING_ADDR_W-1:0] addr;
    logic done;
    logic [RING_DATA_W-1:0] data;
  } ring_packet_t;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_COMMIT = 2'd2;
  localparam logic [NODE_W-1:0] NODE_TOP = 4'd0;
  localparam logic [NODE_W-1:0] NODE_ALL = 4'd15;
  localparam logic [RING_ADDR_W-1:0] COMMITTED_BASE = 7'h40;
  localparam logic [RING_ADDR_W-1:0] STATUS_BASE = 7'h70;

  // register maps, one ring register per field, zero-extended to RING_DATA_W
  localparam int TILE_REGS = 5;
  localparam int FEED_REGS = 2 + 4 * REGIONS;
  localparam int STATUS_REGS = 5;
  localparam logic [TILE_REGS-1:0][4:0] TILE_REG_WIDTHS = {5'd10, 5'd10, 5'd10, 5'd10, 5'd17};

  function automatic logic [FEED_REGS-1:0][4:0] feed_reg_widths();
    logic [FEED_REGS-1:0][4:0] widths;
    widths[0] = 5'd10;
    widths[1] = 5'd16;
    for (int r = 2; r < FEED_REGS; r++) begin
      widths[r] = 5'd10;
    end
    return widths;
  endfunction

  localparam logic [FEED_REGS-1:0][4:0] FEED_REG_WIDTHS = feed_reg_widths();

  function automatic logic [TILE_REGS*RING_DATA_W-1:0] tile_cfg_to_regs(input tile_cfg_t cfg);
    logic [TILE_REGS-1:0][RING_DATA_W-1:0] regs;
    regs[0] = RING_DATA_W'(cfg.r2);
    regs[1] = RING_DATA_W'(unsigned'(cfg.eta_lo));
    regs[2] = RING_DATA_W'(unsigned'(cfg.eta_hi));
    regs[3] = RING_DATA_W'(unsigned'(cfg.phi_lo));
    regs[4] = RING_DATA_W'(unsigned'(cfg.phi_hi));
    return regs;
  endfunction

  function automatic tile_cfg_t tile_cfg_from_regs(input logic [TILE_REGS*RING_DATA_W-1:0] flat);
    logic [TILE_REGS-1:0][RING_DATA_W-1:0] regs;
    tile_cfg_t cfg;
    regs = flat;
    cfg.r2 = regs[0][R2_W-1:0];
    cfg.eta_lo = regs[1][COORD_W-1:0];
    cfg.eta_hi = regs[2][COORD_W-1:0];
    cfg.phi_lo = regs[3][COORD_W-1:0];
    cfg.phi_hi = regs[4][COORD_W-1:0];
    return cfg;
  endfunction

  function automatic logic [FEED_REGS*RING_DATA_W-1:0] feed_cfg_to_regs(input feed_cfg_t cfg);
    logic [FEED_REGS-1:0][RING_DATA_W-1:0] regs;
    regs[0] = RING_DATA_W'(cfg.z_window);
    regs[1] = RING_DATA_W'(cfg.pt_threshold);
    for (int k = 0; k < REGIONS; k++) begin
      regs[2 + 4 * k] = RING_DATA_W'(unsigned'(cfg.box[k].eta_lo));
      regs[3 + 4 * k] = RING_DATA_W'(unsigned'(cfg.box[k].eta_hi));
      regs[4 + 4 * k] = RING_DATA_W'(unsigned'(cfg.box[k].phi_lo));
      regs[5 + 4 * k] = RING_DATA_W'(unsigned'(cfg.box[k].phi_hi));
    end
    return regs;
  endfunction

  function automatic feed_cfg_t feed_cfg_from_regs(input logic [FEED_REGS*RING_DATA_W-1:0] flat);
    logic [FEED_REGS-1:0][RING_DATA_W-1:0] regs;
    feed_cfg_t cfg;
    regs = flat;
    cfg.z_window = regs[0][9:0];
    cfg.pt_threshold = regs[1][15:0];
    for (int k = 0; k < REGIONS; k++) begin
      cfg.box[k].eta_lo = regs[2 + 4 * k][COORD_W-1:0];
      cfg.box[k].eta_hi = regs[3 + 4 * k][COORD_W-1:0];
      cfg.box[k].phi_lo = regs[4 + 4 * k][COORD_W-1:0];
      cfg.box[k].phi_hi = regs[5 + 4 * k][COORD_W-1:0];
    end
    return cfg;
  endfunction

  // merge weight, index {lead of the candidate pT, lead of the jet pT}
  function automatic logic [WEIGHT_W-1:0] weight(input int a, input int b);
    longint q;
    longint w;
    q = (longint'(1) << (a + 9)) / ((longint'(1) << a) + (longint'(1) << b));
    w = (q + 1) >> 1;
    if (w > 255) begin
      w = 255;
    end
    return WEIGHT_W'(w);
  endfunction

  function automatic logic [255:0][WEIGHT_W-1:0] weight_table();
    logic [255:0][WEIGHT_W-1:0] table_out;
    for (int a = 0; a < 16; a++) begin
      for (int b = 0; b < 16; b++) begin
        table_out[a * 16 + b] = weight(a, b);
      end
    end
    return table_out;
  endfunction

  localparam logic [255:0][WEIGHT_W-1:0] WEIGHTS = weight_table();

endpackage
