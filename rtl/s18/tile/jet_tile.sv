// Clustering tile: loads one region's list into SLOTS candidate slots and builds its jets.
// Every event runs SLOTS iterations of seven cycles, each taking one candidate as a merge
// into the open jet or as a new seed, so the schedule never depends on the data. Core jets
// leave one a cycle as they close. The ring node and the pending and active configuration
// sets sit beside the datapath.
module jet_tile
  import jet_pkg::*;
(
  input logic clk,
  input logic ring_clk,
  input logic rst_n,
  input logic ring_rst_n,
  input logic [TILE_W-1:0] tile_id,
  input logic list_valid,
  input logic [LIST_W-1:0] list_data,
  input logic list_start,
  input logic [SLOT_W-1:0] list_slot,
  input logic list_cfg_apply,
  input logic cfg_take,
  output logic jet_valid,
  output logic [JET_W-1:0] jet_data,
  output logic [INDEX_W-1:0] jet_index,
  output logic jet_overflow,
  input logic ring_i_valid,
  input logic [RING_W-1:0] ring_i_data,
  output logic ring_o_valid,
  output logic [RING_W-1:0] ring_o_data,
  input logic scan_en,
  // scan chains are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [2:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0] scan_out
);

  // input registers
  logic core_rst_n;
  logic list_valid_q;
  list_word_t list_data_q;
  logic list_start_q;
  logic [SLOT_W-1:0] list_slot_q;
  logic list_cfg_apply_q;
  logic cfg_take_q;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
    list_valid_q <= list_valid;
    list_data_q <= list_data;
    list_start_q <= list_start;
    list_slot_q <= list_slot;
    list_cfg_apply_q <= list_cfg_apply;
    cfg_take_q <= cfg_take;
  end

  // ring node
  logic [TILE_REGS*RING_DATA_W-1:0] committed;
  // only the top uses the written set and the commit strobe
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILE_REGS*RING_DATA_W-1:0] written;
  logic commit_pass;
  /* verilator lint_on UNUSEDSIGNAL */

  jet_ring_node #(
    .REGS(TILE_REGS),
    .WIDTHS(TILE_REG_WIDTHS),
    .BROADCAST(1'b1),
    .STATUS(0)
  ) u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .node(NODE_W'(tile_id) + NODE_W'(1)),
    .defaults(tile_cfg_to_regs(tile_cfg_default(tile_id))),
    .status('0),
    .reject(1'b0),
    .ring_i_valid(ring_i_valid),
    .ring_i_data(ring_i_data),
    .ring_o_valid(ring_o_valid),
    .ring_o_data(ring_o_data),
    .commit_pass(commit_pass),
    .written(written),
    .committed(committed)
  );

  // pending and active sets
  tile_cfg_t pending;
  tile_cfg_t active;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pending <= tile_cfg_default(tile_id);
    end else if (cfg_take_q) begin
      pending <= tile_cfg_from_regs(committed);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      active <= tile_cfg_default(tile_id);
    end else if (list_cfg_apply_q) begin
      active <= pending;
    end
  end

  // schedule
  logic load_window;
  logic [ITERATION_CYCLES-1:0] stage;
  logic last_iteration;

  jet_tile_control u_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .list_start(list_start_q),
    .load_window(load_window),
    .stage(stage),
    .last_iteration(last_iteration)
  );

  // candidate slots
  logic [SLOTS-1:0] take;
  logic [SLOTS-1:0] free;
  pt_t [SLOTS-1:0] slot_pt;
  coord_t [SLOTS-1:0] slot_eta;
  coord_t [SLOTS-1:0] slot_phi;
  logic [SLOTS-1:0][LEAD_W-1:0] slot_lead;

  jet_slot_array u_slots (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .list_start(list_start_q),
    .load_window(load_window),
    .list_valid(list_valid_q),
    .list_data(list_data_q),
    .list_slot(list_slot_q),
    .take(take),
    .free(free),
    .pt(slot_pt),
    .eta(slot_eta),
    .phi(slot_phi),
    .lead(slot_lead)
  );

  // distance units
  logic jet_open;
  coord_t axis_eta;
  coord_t axis_phi;
  logic [SLOTS-1:0] near;
  logic [SLOTS-1:0][R2_W-1:0] distance;
  logic [SLOTS-1:0][DIFF_W-1:0] d_eta;
  logic [SLOTS-1:0][DIFF_W-1:0] d_phi;

  for (genvar k = 0; k < SLOTS; k++) begin : unit_g
    jet_distance_unit u_unit (
      .clk(clk),
      .scan_en(scan_en),
      .broadcast(stage[0]),
      .square(stage[1]),
      .free(free[k]),
      .jet_open(jet_open),
      .eta(slot_eta[k]),
      .phi(slot_phi[k]),
      .axis_eta(axis_eta),
      .axis_phi(axis_phi),
      .r2(active.r2),
      .near(near[k]),
      .distance(distance[k]),
      .d_eta(d_eta[k]),
      .d_phi(d_phi[k])
    );
  end

  // reduction tree
  logic [R2_W+1:0] win_key;
  logic [SLOT_INDEX_W-1:0] win_slot;
  logic [LEAD_W-1:0] win_lead;
  logic [DIFF_W-1:0] win_d_eta;
  logic [DIFF_W-1:0] win_d_phi;

  jet_select_tree u_tree (
    .clk(clk),
    .scan_en(scan_en),
    .first_enable(stage[2]),
    .middle_enable(stage[3]),
    .free(free),
    .near(near),
    .distance(distance),
    .pt(slot_pt),
    .lead(slot_lead),
    .d_eta(d_eta),
    .d_phi(d_phi),
    .win_key(win_key),
    .win_slot(win_slot),
    .win_lead(win_lead),
    .win_d_eta(win_d_eta),
    .win_d_phi(win_d_phi)
  );

  // axis and pt update
  logic close_valid;
  pt_t close_pt;
  coord_t close_eta;
  coord_t close_phi;
  logic [COUNT_W-1:0] close_count;

  jet_axis_update u_update (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .list_start(list_start_q),
    .weight_enable(stage[4]),
    .step_enable(stage[5]),
    .update_enable(stage[6]),
    .last_iteration(last_iteration),
    .win_key(win_key),
    .win_slot(win_slot),
    .win_lead(win_lead),
    .win_d_eta(win_d_eta),
    .win_d_phi(win_d_phi),
    .slot_pt(slot_pt),
    .slot_eta(slot_eta),
    .slot_phi(slot_phi),
    .take(take),
    .jet_open(jet_open),
    .axis_eta(axis_eta),
    .axis_phi(axis_phi),
    .close_valid(close_valid),
    .close_pt(close_pt),
    .close_eta(close_eta),
    .close_phi(close_phi),
    .close_count(close_count)
  );

  // core filter and jet output
  jet_word_t jet_word;

  jet_close_filter u_filter (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .list_start(list_start_q),
    .tile_id(tile_id),
    .eta_lo(active.eta_lo),
    .eta_hi(active.eta_hi),
    .phi_lo(active.phi_lo),
    .phi_hi(active.phi_hi),
    .close_valid(close_valid),
    .close_pt(close_pt),
    .close_eta(close_eta),
    .close_phi(close_phi),
    .close_count(close_count),
    .jet_valid(jet_valid),
    .jet_data(jet_word),
    .jet_index(jet_index),
    .jet_overflow(jet_overflow)
  );

  assign jet_data = jet_word;
  assign scan_out = '0;

endmodule
