// Tolentino-JET jet builder: feeder, eight clustering tiles, jet merge and the register ring.
// Candidates enter jet_feed, which fills the region banks and streams each region's list to
// its tile. The tiles' jets are collected, buffered and merged in jet_merge. jet_config
// runs the ring, the configuration take and both resets; the ring passes the top's entry
// stage, u_tile0 to u_tile3, u_tile7 down to u_tile4 and the top's return stage.
module jet_builder
  import jet_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic [3:0] lane_tvalid,
  input logic [3:0] lane_tlast,
  input logic [255:0] lane_tdata,
  input logic pv_valid,
  input logic [9:0] pv_z,
  output logic jet_tvalid,
  output logic jet_tlast,
  output logic [63:0] jet_tdata,
  input logic ring_clk,
  input logic ring_rst_n,
  input logic ring_i_valid,
  input logic [31:0] ring_i_data,
  output logic ring_o_valid,
  output logic [31:0] ring_o_data,
  input logic scan_en,
  input logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  localparam int OVERFLOW_W = 6;
  localparam int PROTOCOL_W = 3;

  logic feed_rst_n;
  logic merge_rst_n;
  logic [REGIONS-1:0] tile_rst_n;
  logic [REGIONS-1:0] tile_ring_rst_n;
  logic [REGIONS-1:0] list_valid;
  logic [REGIONS*LIST_W-1:0] list_data;
  logic [REGIONS-1:0] list_start;
  logic [REGIONS*SLOT_W-1:0] list_slot;
  logic [REGIONS-1:0] list_cfg_apply;
  logic load_start;
  logic take_allowed;
  logic cfg_take;
  logic [REGIONS-1:0] tile_cfg_take;
  feed_cfg_t feed_pending;
  logic [PROTOCOL_W-1:0] protocol_error_inc;
  logic early_event_inc;
  logic missing_vertex_inc;
  logic [OVERFLOW_W-1:0] region_overflow_inc;
  logic [REGIONS-1:0] tile_jet_valid;
  logic [REGIONS*JET_W-1:0] tile_jet_data;
  logic [REGIONS*INDEX_W-1:0] tile_jet_index;
  logic [REGIONS-1:0] tile_jet_overflow;
  logic [3:0] jets_dropped;
  logic [REGIONS:0] ring_hop_valid;
  logic [REGIONS:0][RING_W-1:0] ring_hop_data;
  logic [REGIONS:0] scan_ring;

  // feeder, banks and list readers
  jet_feed u_feed (
    .clk(clk),
    .core_rst_n(feed_rst_n),
    .scan_en(scan_en),
    .lane_tvalid(lane_tvalid),
    .lane_tlast(lane_tlast),
    .lane_tdata(lane_tdata),
    .pv_valid(pv_valid),
    .pv_z(pv_z),
    .list_valid(list_valid),
    .list_data(list_data),
    .list_start(list_start),
    .list_slot(list_slot),
    .list_cfg_apply(list_cfg_apply),
    .load_start(load_start),
    .cfg_take(cfg_take),
    .feed_pending(feed_pending),
    .take_allowed(take_allowed),
    .protocol_error_inc(protocol_error_inc),
    .early_event_inc(early_event_inc),
    .missing_vertex_inc(missing_vertex_inc),
    .region_overflow_inc(region_overflow_inc)
  );

  // ring, take and resets
  jet_config #(
    .OVERFLOW_W(OVERFLOW_W),
    .PROTOCOL_W(PROTOCOL_W)
  ) u_config (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_i_valid(ring_i_valid),
    .ring_i_data(ring_i_data),
    .ring_o_valid(ring_o_valid),
    .ring_o_data(ring_o_data),
    .tile_ring_i_valid(ring_hop_valid[0]),
    .tile_ring_i_data(ring_hop_data[0]),
    .tile_ring_o_valid(ring_hop_valid[REGIONS]),
    .tile_ring_o_data(ring_hop_data[REGIONS]),
    .feed_rst_n(feed_rst_n),
    .merge_rst_n(merge_rst_n),
    .tile_rst_n(tile_rst_n),
    .tile_ring_rst_n(tile_ring_rst_n),
    .take_allowed(take_allowed),
    .cfg_take(cfg_take),
    .tile_cfg_take(tile_cfg_take),
    .feed_pending(feed_pending),
    .region_overflow_inc(region_overflow_inc),
    .tile_jet_overflow(tile_jet_overflow),
    .protocol_error_inc(protocol_error_inc),
    .early_event_inc(early_event_inc),
    .missing_vertex_inc(missing_vertex_inc),
    .jets_dropped(jets_dropped)
  );

  // jet collection, buffer and merge
  jet_merge #(
    .OVERFLOW_W(OVERFLOW_W)
  ) u_merge (
    .clk(clk),
    .core_rst_n(merge_rst_n),
    .scan_en(scan_en),
    .tile_jet_valid(tile_jet_valid),
    .tile_jet_data(tile_jet_data),
    .tile_jet_index(tile_jet_index),
    .load_start(load_start),
    .early_event(early_event_inc),
    .region_overflow_inc(region_overflow_inc),
    .jets_dropped(jets_dropped),
    .jet_tvalid(jet_tvalid),
    .jet_tlast(jet_tlast),
    .jet_tdata(jet_tdata)
  );

  // ring_clk scan chain, through the tiles in number order
  assign scan_ring[0] = scan_in[16];
  assign scan_out[16] = scan_ring[REGIONS];

  // north row
  jet_tile u_tile0 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(tile_rst_n[0]),
    .ring_rst_n(tile_ring_rst_n[0]),
    .tile_id(3'd0),
    .list_valid(list_valid[0]),
    .list_data(list_data[0*LIST_W +: LIST_W]),
    .list_start(list_start[0]),
    .list_slot(list_slot[0*SLOT_W +: SLOT_W]),
    .list_cfg_apply(list_cfg_apply[0]),
    .cfg_take(tile_cfg_take[0]),
    .jet_valid(tile_jet_valid[0]),
    .jet_data(tile_jet_data[0*JET_W +: JET_W]),
    .jet_index(tile_jet_index[0*INDEX_W +: INDEX_W]),
    .jet_overflow(tile_jet_overflow[0]),
    .ring_i_valid(ring_hop_valid[0]),
    .ring_i_data(ring_hop_data[0]),
    .ring_o_valid(ring_hop_valid[1]),
    .ring_o_data(ring_hop_data[1]),
    .scan_en(scan_en),
    .scan_in({scan_ring[0], scan_in[1], scan_in[0]}),
    .scan_out({scan_ring[1], scan_out[1], scan_out[0]})
  );

  jet_tile u_tile1 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(tile_rst_n[1]),
    .ring_rst_n(tile_ring_rst_n[1]),
    .tile_id(3'd1),
    .list_valid(list_valid[1]),
    .list_data(list_data[1*LIST_W +: LIST_W]),
    .list_start(list_start[1]),
    .list_slot(list_slot[1*SLOT_W +: SLOT_W]),
    .list_cfg_apply(list_cfg_apply[1]),
    .cfg_take(tile_cfg_take[1]),
    .jet_valid(tile_jet_valid[1]),
    .jet_data(tile_jet_data[1*JET_W +: JET_W]),
    .jet_index(tile_jet_index[1*INDEX_W +: INDEX_W]),
    .jet_overflow(tile_jet_overflow[1]),
    .ring_i_valid(ring_hop_valid[1]),
    .ring_i_data(ring_hop_data[1]),
    .ring_o_valid(ring_hop_valid[2]),
    .ring_o_data(ring_hop_data[2]),
    .scan_en(scan_en),
    .scan_in({scan_ring[1], scan_in[3], scan_in[2]}),
    .scan_out({scan_ring[2], scan_out[3], scan_out[2]})
  );

  jet_tile u_tile2 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(tile_rst_n[2]),
    .ring_rst_n(tile_ring_rst_n[2]),
    .tile_id(3'd2),
    .list_valid(list_valid[2]),
    .list_data(list_data[2*LIST_W +: LIST_W]),
    .list_start(list_start[2]),
    .list_slot(list_slot[2*SLOT_W +: SLOT_W]),
    .list_cfg_apply(list_cfg_apply[2]),
    .cfg_take(tile_cfg_take[2]),
    .jet_valid(tile_jet_valid[2]),
    .jet_data(tile_jet_data[2*JET_W +: JET_W]),
    .jet_index(tile_jet_index[2*INDEX_W +: INDEX_W]),
    .jet_overflow(tile_jet_overflow[2]),
    .ring_i_valid(ring_hop_valid[2]),
    .ring_i_data(ring_hop_data[2]),
    .ring_o_valid(ring_hop_valid[3]),
    .ring_o_data(ring_hop_data[3]),
    .scan_en(scan_en),
    .scan_in({scan_ring[2], scan_in[5], scan_in[4]}),
    .scan_out({scan_ring[3], scan_out[5], scan_out[4]})
  );

  jet_tile u_tile3 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(tile_rst_n[3]),
    .ring_rst_n(tile_ring_rst_n[3]),
    .tile_id(3'd3),
    .list_valid(list_valid[3]),
    .list_data(list_data[3*LIST_W +: LIST_W]),
    .list_start(list_start[3]),
    .list_slot(list_slot[3*SLOT_W +: SLOT_W]),
    .list_cfg_apply(list_cfg_apply[3]),
    .cfg_take(tile_cfg_take[3]),
    .jet_valid(tile_jet_valid[3]),
    .jet_data(tile_jet_data[3*JET_W +: JET_W]),
    .jet_index(tile_jet_index[3*INDEX_W +: INDEX_W]),
    .jet_overflow(tile_jet_overflow[3]),
    .ring_i_valid(ring_hop_valid[3]),
    .ring_i_data(ring_hop_data[3]),
    .ring_o_valid(ring_hop_valid[4]),
    .ring_o_data(ring_hop_data[4]),
    .scan_en(scan_en),
    .scan_in({scan_ring[3], scan_in[7], scan_in[6]}),
    .scan_out({scan_ring[4], scan_out[7], scan_out[6]})
  );

  // south row
  jet_tile u_tile4 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(tile_rst_n[4]),
    .ring_rst_n(tile_ring_rst_n[4]),
    .tile_id(3'd4),
    .list_valid(list_valid[4]),
    .list_data(list_data[4*LIST_W +: LIST_W]),
    .list_start(list_start[4]),
    .list_slot(list_slot[4*SLOT_W +: SLOT_W]),
    .list_cfg_apply(list_cfg_apply[4]),
    .cfg_take(tile_cfg_take[4]),
    .jet_valid(tile_jet_valid[4]),
    .jet_data(tile_jet_data[4*JET_W +: JET_W]),
    .jet_index(tile_jet_index[4*INDEX_W +: INDEX_W]),
    .jet_overflow(tile_jet_overflow[4]),
    .ring_i_valid(ring_hop_valid[7]),
    .ring_i_data(ring_hop_data[7]),
    .ring_o_valid(ring_hop_valid[8]),
    .ring_o_data(ring_hop_data[8]),
    .scan_en(scan_en),
    .scan_in({scan_ring[4], scan_in[9], scan_in[8]}),
    .scan_out({scan_ring[5], scan_out[9], scan_out[8]})
  );

  jet_tile u_tile5 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(tile_rst_n[5]),
    .ring_rst_n(tile_ring_rst_n[5]),
    .tile_id(3'd5),
    .list_valid(list_valid[5]),
    .list_data(list_data[5*LIST_W +: LIST_W]),
    .list_start(list_start[5]),
    .list_slot(list_slot[5*SLOT_W +: SLOT_W]),
    .list_cfg_apply(list_cfg_apply[5]),
    .cfg_take(tile_cfg_take[5]),
    .jet_valid(tile_jet_valid[5]),
    .jet_data(tile_jet_data[5*JET_W +: JET_W]),
    .jet_index(tile_jet_index[5*INDEX_W +: INDEX_W]),
    .jet_overflow(tile_jet_overflow[5]),
    .ring_i_valid(ring_hop_valid[6]),
    .ring_i_data(ring_hop_data[6]),
    .ring_o_valid(ring_hop_valid[7]),
    .ring_o_data(ring_hop_data[7]),
    .scan_en(scan_en),
    .scan_in({scan_ring[5], scan_in[11], scan_in[10]}),
    .scan_out({scan_ring[6], scan_out[11], scan_out[10]})
  );

  jet_tile u_tile6 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(tile_rst_n[6]),
    .ring_rst_n(tile_ring_rst_n[6]),
    .tile_id(3'd6),
    .list_valid(list_valid[6]),
    .list_data(list_data[6*LIST_W +: LIST_W]),
    .list_start(list_start[6]),
    .list_slot(list_slot[6*SLOT_W +: SLOT_W]),
    .list_cfg_apply(list_cfg_apply[6]),
    .cfg_take(tile_cfg_take[6]),
    .jet_valid(tile_jet_valid[6]),
    .jet_data(tile_jet_data[6*JET_W +: JET_W]),
    .jet_index(tile_jet_index[6*INDEX_W +: INDEX_W]),
    .jet_overflow(tile_jet_overflow[6]),
    .ring_i_valid(ring_hop_valid[5]),
    .ring_i_data(ring_hop_data[5]),
    .ring_o_valid(ring_hop_valid[6]),
    .ring_o_data(ring_hop_data[6]),
    .scan_en(scan_en),
    .scan_in({scan_ring[6], scan_in[13], scan_in[12]}),
    .scan_out({scan_ring[7], scan_out[13], scan_out[12]})
  );

  jet_tile u_tile7 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(tile_rst_n[7]),
    .ring_rst_n(tile_ring_rst_n[7]),
    .tile_id(3'd7),
    .list_valid(list_valid[7]),
    .list_data(list_data[7*LIST_W +: LIST_W]),
    .list_start(list_start[7]),
    .list_slot(list_slot[7*SLOT_W +: SLOT_W]),
    .list_cfg_apply(list_cfg_apply[7]),
    .cfg_take(tile_cfg_take[7]),
    .jet_valid(tile_jet_valid[7]),
    .jet_data(tile_jet_data[7*JET_W +: JET_W]),
    .jet_index(tile_jet_index[7*INDEX_W +: INDEX_W]),
    .jet_overflow(tile_jet_overflow[7]),
    .ring_i_valid(ring_hop_valid[4]),
    .ring_i_data(ring_hop_data[4]),
    .ring_o_valid(ring_hop_valid[5]),
    .ring_o_data(ring_hop_data[5]),
    .scan_en(scan_en),
    .scan_in({scan_ring[7], scan_in[15], scan_in[14]}),
    .scan_out({scan_ring[8], scan_out[15], scan_out[14]})
  );

endmodule
