// Maximum tree over the candidates' keys, carrying the winner's slot, pt lead and differences.
// Each level pairs neighbouring nodes in slot order and the odd node at the end goes up alone,
// so 18 slots take five levels (18, 9, 5, 3, 2, 1). A later node wins only with a strictly
// larger key, which sends ties to the lower slot. Stage 3 forms the keys and level 1, stage 4
// levels 2 and 3, and stage 5 levels 4 and 5 beside the weight lookup.
module jet_select_tree
  import jet_pkg::*;
(
  input logic clk,
  input logic scan_en,
  input logic first_enable,
  input logic middle_enable,
  input logic [SLOTS-1:0] free,
  input logic [SLOTS-1:0] near,
  input logic [SLOTS-1:0][R2_W-1:0] distance,
  input pt_t [SLOTS-1:0] pt,
  input logic [SLOTS-1:0][LEAD_W-1:0] lead,
  input logic [SLOTS-1:0][DIFF_W-1:0] d_eta,
  input logic [SLOTS-1:0][DIFF_W-1:0] d_phi,
  output logic [R2_W+1:0] win_key,
  output logic [SLOT_INDEX_W-1:0] win_slot,
  output logic [LEAD_W-1:0] win_lead,
  output logic [DIFF_W-1:0] win_d_eta,
  output logic [DIFF_W-1:0] win_d_phi
);

  // A group is a node of level 3, over four pairs (eight slots).
  localparam int KEY_W = R2_W + 2;
  localparam int PAIRS = (SLOTS + 1) / 2;
  localparam int GROUP_PAIRS = 4;
  localparam int GROUP_SLOTS = 2 * GROUP_PAIRS;
  localparam int GROUPS = (PAIRS + GROUP_PAIRS - 1) / GROUP_PAIRS;
  localparam int OFFSET_W = $clog2(GROUP_SLOTS);

  // Levels 4 and 5 join at most four groups.
  if (GROUPS > 4) begin : slots_check
    $error("jet_select_tree takes at most %0d slots", 4 * GROUP_SLOTS);
  end

  // A free candidate inside R ranks above every other by its complemented distance, and any
  // other free candidate by its pt.
  function automatic logic [KEY_W-1:0] leaf_key(input logic leaf_free, input logic leaf_near,
                                                input logic [R2_W-1:0] leaf_distance,
                                                input pt_t leaf_pt);
    if (!leaf_free) begin
      return '0;
    end
    return {1'b1, leaf_near, leaf_near ? ~leaf_distance : {1'b0, leaf_pt}};
  endfunction

  logic first_clk;
  logic middle_clk;

  jet_clock_gate u_first_gate (
    .clk(clk),
    .enable(first_enable),
    .scan_en(scan_en),
    .gated_clk(first_clk)
  );

  jet_clock_gate u_middle_gate (
    .clk(clk),
    .enable(middle_enable),
    .scan_en(scan_en),
    .gated_clk(middle_clk)
  );

  // stage 3: keys and level 1
  logic [PAIRS-1:0][KEY_W-1:0] pair_key;
  logic [PAIRS-1:0][LEAD_W-1:0] pair_lead;
  logic [PAIRS-1:0] pair_right;

  // The right slot's win is decided from the R tests and from the distance and pt compares
  // of the two slots, which run beside the R tests rather than after them.
  for (genvar p = 0; p < PAIRS; p++) begin : pair_g
    localparam int LEFT = 2 * p;
    localparam int RIGHT = 2 * p + 1;
    logic [KEY_W-1:0] left_key;
    logic [KEY_W-1:0] key_q;
    logic [LEAD_W-1:0] lead_q;

    assign left_key = leaf_key(free[LEFT], near[LEFT], distance[LEFT], pt[LEFT]);

    if (RIGHT < SLOTS) begin : right_g
      logic [KEY_W-1:0] right_key;
      logic closer;
      logic larger;
      logic right_wins;
      logic right_q;

      assign right_key = leaf_key(free[RIGHT], near[RIGHT], distance[RIGHT], pt[RIGHT]);
      assign closer = distance[RIGHT] < distance[LEFT];
      assign larger = pt[RIGHT] > pt[LEFT];
      assign right_wins = free[RIGHT]
          && (!free[LEFT] || (near[RIGHT] && (!near[LEFT] || closer)) || (!near[RIGHT] && !near[LEFT] && larger));

      always_ff @(posedge first_clk) begin
        key_q <= right_wins ? right_key : left_key;
        lead_q <= right_wins ? lead[RIGHT] : lead[LEFT];
        right_q <= right_wins;
      end

      assign pair_right[p] = right_q;
    end else begin : single_g
      always_ff @(posedge first_clk) begin
        key_q <= left_key;
        lead_q <= lead[LEFT];
      end

      assign pair_right[p] = 1'b0;
    end

    assign pair_key[p] = key_q;
    assign pair_lead[p] = lead_q;
  end

  // stage 4: levels 2 and 3
  logic [GROUPS-1:0][KEY_W-1:0] group_key;
  logic [GROUPS-1:0][LEAD_W-1:0] group_lead;
  logic [GROUPS-1:0][SLOT_INDEX_W-1:0] group_slot;
  logic [GROUPS-1:0][DIFF_W-1:0] group_d_eta;
  logic [GROUPS-1:0][DIFF_W-1:0] group_d_phi;

  for (genvar g = 0; g < GROUPS; g++) begin : group_g
    localparam int FIRST_PAIR = GROUP_PAIRS * g;
    localparam int MEMBERS = (PAIRS - FIRST_PAIR < GROUP_PAIRS) ? PAIRS - FIRST_PAIR : GROUP_PAIRS;
    localparam int FIRST_SLOT = GROUP_SLOTS * g;
    localparam int WIDTH = (SLOTS - FIRST_SLOT < GROUP_SLOTS) ? SLOTS - FIRST_SLOT : GROUP_SLOTS;
    logic [OFFSET_W-1:0] offset;
    logic [DIFF_W-1:0] offset_d_eta;
    logic [DIFF_W-1:0] offset_d_phi;

    // A lone pair goes up unchanged, and its level-1 register already holds it still for the
    // rest of the iteration, so it gets no second register.
    if (MEMBERS > 1) begin : join_g
      logic [KEY_W-1:0] node_key;
      logic [LEAD_W-1:0] node_lead;
      logic [OFFSET_W-1:0] node_offset;
      logic [KEY_W-1:0] key_q;
      logic [LEAD_W-1:0] lead_q;
      logic [OFFSET_W-1:0] offset_q;

      // any order of the compares gives the lowest slot of the largest key
      always_comb begin
        node_key = pair_key[FIRST_PAIR];
        node_lead = pair_lead[FIRST_PAIR];
        node_offset = OFFSET_W'(pair_right[FIRST_PAIR]);
        for (int m = 1; m < MEMBERS; m++) begin
          if (pair_key[FIRST_PAIR + m] > node_key) begin
            node_key = pair_key[FIRST_PAIR + m];
            node_lead = pair_lead[FIRST_PAIR + m];
            node_offset = OFFSET_W'(2 * m) | OFFSET_W'(pair_right[FIRST_PAIR + m]);
          end
        end
      end

      always_ff @(posedge middle_clk) begin
        key_q <= node_key;
        lead_q <= node_lead;
        offset_q <= node_offset;
      end

      assign group_key[g] = key_q;
      assign group_lead[g] = lead_q;
      assign offset = offset_q;
    end else begin : lone_g
      assign group_key[g] = pair_key[FIRST_PAIR];
      assign group_lead[g] = pair_lead[FIRST_PAIR];
      assign offset = OFFSET_W'(pair_right[FIRST_PAIR]);
    end

    // differences of the group's candidate, read ahead of levels 4 and 5
    always_comb begin
      offset_d_eta = '0;
      offset_d_phi = '0;
      for (int s = 0; s < WIDTH; s++) begin
        if (offset == OFFSET_W'(s)) begin
          offset_d_eta = d_eta[FIRST_SLOT + s];
          offset_d_phi = d_phi[FIRST_SLOT + s];
        end
      end
    end

    assign group_d_eta[g] = offset_d_eta;
    assign group_d_phi[g] = offset_d_phi;
    assign group_slot[g] = SLOT_INDEX_W'(FIRST_SLOT) + SLOT_INDEX_W'(offset);
  end

  // stage 5: levels 4 and 5
  // Every compare between the groups runs at once, and the one-hot choice takes the group that
  // the two levels in turn would give, so that the update keeps its time for the weight lookup.
  logic [GROUPS-1:0][GROUPS-1:0] above;
  logic [GROUPS-1:0] winner;

  // above[later][earlier]: the later group's key is strictly larger
  always_comb begin
    above = '0;
    for (int later = 1; later < GROUPS; later++) begin
      for (int earlier = 0; earlier < later; earlier++) begin
        above[later][earlier] = group_key[later] > group_key[earlier];
      end
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      winner[g] = 1'b1;
      for (int other = 0; other < GROUPS; other++) begin
        if (other < g) begin
          winner[g] = winner[g] && above[g][other];
        end else if (other > g) begin
          winner[g] = winner[g] && !above[other][g];
        end
      end
    end
  end

  always_comb begin
    win_key = '0;
    win_slot = '0;
    win_lead = '0;
    win_d_eta = '0;
    win_d_phi = '0;
    for (int g = 0; g < GROUPS; g++) begin
      win_key = win_key | ({KEY_W{winner[g]}} & group_key[g]);
      win_slot = win_slot | ({SLOT_INDEX_W{winner[g]}} & group_slot[g]);
      win_lead = win_lead | ({LEAD_W{winner[g]}} & group_lead[g]);
      win_d_eta = win_d_eta | ({DIFF_W{winner[g]}} & group_d_eta[g]);
      win_d_phi = win_d_phi | ({DIFF_W{winner[g]}} & group_d_phi[g]);
    end
  end

endmodule
