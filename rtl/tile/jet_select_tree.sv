// Maximum tree over the distance units' keys, carrying each winner's slot and pt lead.
// The right child replaces the left only with a strictly larger key, so ties go to the lower
// slot. The first level is registered in stage 3 and the middle levels in stage 4, each
// register keeping only the slot bits that its subtree decides; the last level is left to
// the update logic in stage 5.
module jet_select_tree
  import jet_pkg::*;
(
  input logic clk,
  input logic scan_en,
  input logic first_enable,
  input logic middle_enable,
  input logic [SLOTS-1:0][R2_W+1:0] key,
  input logic [SLOTS-1:0][LEAD_W-1:0] lead,
  output logic [R2_W+1:0] win_key,
  output logic [SLOT_INDEX_W-1:0] win_slot,
  output logic [LEAD_W-1:0] win_lead
);

  localparam int LEVELS = $clog2(SLOTS);
  localparam int LEAVES = 1 << LEVELS;
  localparam int FIRST = LEAVES / 2;
  localparam int MIDDLE_SLOT_W = LEVELS - 1;

  typedef struct packed {
    logic [R2_W+1:0] key;
    logic [SLOT_INDEX_W-1:0] slot;
    logic [LEAD_W-1:0] lead;
  } node_t;

  function automatic node_t pick(input node_t left, input node_t right);
    return (right.key > left.key) ? right : left;
  endfunction

  node_t [LEAVES-1:0] leaf;
  node_t [FIRST-1:0] first;
  node_t [FIRST-1:0] first_node;
  node_t [1:0] middle;
  node_t [1:0] middle_node;
  logic [FIRST-1:0][R2_W+1:0] first_key_q;
  logic [FIRST-1:0][LEAD_W-1:0] first_lead_q;
  logic [FIRST-1:0] first_slot_q;
  logic [1:0][R2_W+1:0] middle_key_q;
  logic [1:0][LEAD_W-1:0] middle_lead_q;
  logic [1:0][MIDDLE_SLOT_W-1:0] middle_slot_q;
  logic first_clk;
  logic middle_clk;

  // leaves, padded with keys that never win
  always_comb begin
    leaf = '0;
    for (int k = 0; k < SLOTS; k++) begin
      leaf[k].key = key[k];
      leaf[k].slot = SLOT_INDEX_W'(k);
      leaf[k].lead = lead[k];
    end
  end

  // stage 3: first level
  always_comb begin
    for (int n = 0; n < FIRST; n++) begin
      first[n] = pick(leaf[2*n], leaf[2*n+1]);
    end
  end

  jet_clock_gate u_first_gate (
    .clk(clk),
    .enable(first_enable),
    .scan_en(scan_en),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    for (int n = 0; n < FIRST; n++) begin
      first_key_q[n] <= first[n].key;
      first_lead_q[n] <= first[n].lead;
      first_slot_q[n] <= first[n].slot[0];
    end
  end

  always_comb begin
    for (int n = 0; n < FIRST; n++) begin
      first_node[n].key = first_key_q[n];
      first_node[n].lead = first_lead_q[n];
      first_node[n].slot = {(SLOT_INDEX_W - 1)'(n), first_slot_q[n]};
    end
  end

  // stage 4: middle levels down to two nodes
  always_comb begin
    node_t [FIRST-1:0] level;
    level = first_node;
    for (int width = FIRST / 2; width >= 2; width = width / 2) begin
      for (int n = 0; n < width; n++) begin
        level[n] = pick(level[2*n], level[2*n+1]);
      end
    end
    middle = level[1:0];
  end

  jet_clock_gate u_middle_gate (
    .clk(clk),
    .enable(middle_enable),
    .scan_en(scan_en),
    .gated_clk(middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    for (int n = 0; n < 2; n++) begin
      middle_key_q[n] <= middle[n].key;
      middle_lead_q[n] <= middle[n].lead;
      middle_slot_q[n] <= middle[n].slot[MIDDLE_SLOT_W-1:0];
    end
  end

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      middle_node[n].key = middle_key_q[n];
      middle_node[n].lead = middle_lead_q[n];
      middle_node[n].slot = {1'(n), middle_slot_q[n]};
    end
  end

  // stage 5: last level
  node_t winner;

  assign winner = pick(middle_node[0], middle_node[1]);
  assign win_key = winner.key;
  assign win_slot = winner.slot;
  assign win_lead = winner.lead;

endmodule
