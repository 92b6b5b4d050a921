// Open jet and its update from the tree's winner. Stage 5 looks up the merge weight and takes
// the winner's differences from the tree, stage 6 multiplies the weight with each difference's
// magnitude (or fetches a seed's coordinates) and forms the next pt sum, and stage 7 rounds
// the product into the axis in one adder or loads the seed.
// Closed jets are presented for one cycle on close_*: a seed closes the open jet in stage 7,
// and the last iteration closes the remaining jet there too, or one cycle later when it seeded.
module jet_axis_update
  import jet_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic list_start,
  input logic weight_enable,
  input logic step_enable,
  input logic update_enable,
  input logic last_iteration,
  input logic [R2_W+1:0] win_key,
  input logic [SLOT_INDEX_W-1:0] win_slot,
  input logic [LEAD_W-1:0] win_lead,
  input logic [DIFF_W-1:0] win_d_eta,
  input logic [DIFF_W-1:0] win_d_phi,
  input pt_t [SLOTS-1:0] slot_pt,
  input coord_t [SLOTS-1:0] slot_eta,
  input coord_t [SLOTS-1:0] slot_phi,
  output logic [SLOTS-1:0] take,
  output logic jet_open,
  output coord_t axis_eta,
  output coord_t axis_phi,
  output logic close_valid,
  output pt_t close_pt,
  output coord_t close_eta,
  output coord_t close_phi,
  output logic [COUNT_W-1:0] close_count
);

  logic weight_clk;
  logic step_clk;
  logic jet_clk;
  logic [LEAD_W-1:0] sum_lead;
  logic [WEIGHT_W-1:0] table_weight;

  logic valid_q;
  logic merge_q;
  logic [SLOT_INDEX_W-1:0] slot_q;
  logic [WEIGHT_W-1:0] weight_q;
  logic [DIFF_W-1:0] d_eta_q;
  logic [DIFF_W-1:0] d_phi_q;

  pt_t pick_pt;
  coord_t pick_eta;
  coord_t pick_phi;
  logic [PT_W:0] sum_add;
  pt_t sum_merge;
  localparam int PRODUCT_W = WEIGHT_W + MAGNITUDE_W;
  localparam int MOVE_W = PRODUCT_W + 1;

  logic [PRODUCT_W-1:0] product_eta;
  logic [PRODUCT_W-1:0] product_phi;
  logic [MOVE_W-1:0] move_eta;
  logic [MOVE_W-1:0] move_phi;
  logic [MOVE_W-1:0] move_eta_q;
  logic [MOVE_W-1:0] move_phi_q;
  pt_t sum_next_q;

  pt_t sum;
  logic [COUNT_W-1:0] count;
  coord_t axis_eta_next;
  coord_t axis_phi_next;
  logic [COUNT_W-1:0] count_next;
  logic close_seed;
  logic close_last;
  logic second_q;

  // The axis, shifted up by eight bits, takes the signed product and the rounding constant in
  // one adder; the complement of a negative product gets its missing +1 there too.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic coord_t merge_axis(input coord_t axis, input logic [MOVE_W-1:0] move);
    logic negative;
    logic [COORD_W+7:0] total;
    negative = move[MOVE_W-1];
    total = {axis, 7'b1000000, negative} + ({2'b0, move[PRODUCT_W-1:0]} ^ {(COORD_W + 8){negative}});
    return total[COORD_W+7:8];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // stage 5: weight from both leading bits
  always_comb begin
    sum_lead = '0;
    for (int b = 0; b < PT_W; b++) begin
      if (sum[b]) begin
        sum_lead = LEAD_W'(b);
      end
    end
  end

  assign table_weight = WEIGHTS[{win_lead, sum_lead}];

  jet_clock_gate u_weight_gate (
    .clk(clk),
    .enable(weight_enable),
    .scan_en(scan_en),
    .gated_clk(weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    valid_q <= win_key[R2_W+1];
    merge_q <= win_key[R2_W];
    slot_q <= win_slot;
    weight_q <= table_weight;
    d_eta_q <= win_d_eta;
    d_phi_q <= win_d_phi;
  end

  // stage 6: product and pt sum
  // The 5-bit slot index is compared with each of the 18 slots, so that no read can pass the
  // end of the array.
  always_comb begin
    pick_pt = '0;
    pick_eta = '0;
    pick_phi = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (slot_q == SLOT_INDEX_W'(k)) begin
        pick_pt = slot_pt[k];
        pick_eta = slot_eta[k];
        pick_phi = slot_phi[k];
      end
    end
  end
  assign sum_add = {1'b0, sum} + {1'b0, pick_pt};
  assign sum_merge = sum_add[PT_W] ? '1 : sum_add[PT_W-1:0];

  assign product_eta = weight_q * d_eta_q[MAGNITUDE_W-1:0];
  assign product_phi = weight_q * d_phi_q[MAGNITUDE_W-1:0];

  // a merge moves by the signed product, a seed by its coordinates
  assign move_eta = merge_q ? {d_eta_q[DIFF_W-1], product_eta} : MOVE_W'(unsigned'(pick_eta));
  assign move_phi = merge_q ? {d_phi_q[DIFF_W-1], product_phi} : MOVE_W'(unsigned'(pick_phi));

  jet_clock_gate u_step_gate (
    .clk(clk),
    .enable(step_enable && valid_q),
    .scan_en(scan_en),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk) begin
    move_eta_q <= move_eta;
    move_phi_q <= move_phi;
    sum_next_q <= merge_q ? sum_merge : pick_pt;
  end

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      take[k] = step_enable && valid_q && (slot_q == SLOT_INDEX_W'(k));
    end
  end

  // stage 7: open jet
  assign axis_eta_next = merge_q ? merge_axis(axis_eta, move_eta_q) : move_eta_q[COORD_W-1:0];
  assign axis_phi_next = merge_q ? merge_axis(axis_phi, move_phi_q) : move_phi_q[COORD_W-1:0];
  assign count_next = merge_q ? count + COUNT_W'(1) : COUNT_W'(1);

  jet_clock_gate u_jet_gate (
    .clk(clk),
    .enable(update_enable && valid_q),
    .scan_en(scan_en),
    .gated_clk(jet_clk)
  );

  always_ff @(posedge jet_clk) begin
    axis_eta <= axis_eta_next;
    axis_phi <= axis_phi_next;
    sum <= sum_next_q;
    count <= count_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || list_start) begin
      jet_open <= 1'b0;
    end else if (update_enable && valid_q) begin
      jet_open <= 1'b1;
    end
  end

  // closes
  assign close_seed = update_enable && valid_q && !merge_q && jet_open;
  assign close_last = update_enable && last_iteration && !close_seed && (jet_open || valid_q);

  always_ff @(posedge clk) begin
    if (!rst_n || list_start) begin
      second_q <= 1'b0;
    end else begin
      second_q <= close_seed && last_iteration;
    end
  end

  assign close_valid = close_seed || close_last || second_q;

  always_comb begin
    if (close_last && valid_q) begin
      close_pt = sum_next_q;
      close_eta = axis_eta_next;
      close_phi = axis_phi_next;
      close_count = count_next;
    end else begin
      close_pt = sum;
      close_eta = axis_eta;
      close_phi = axis_phi;
      close_count = count;
    end
  end

endmodule
