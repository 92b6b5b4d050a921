// Register ring, configuration take and resets of the top.
// Both reset pins are synchronised in their own domain and fanned out through registers
// to the top's blocks and to every tile. The top ring node holds the feeder's sets and the
// status registers, and an accepted commit that has gone round the ring starts a
// four-phase handshake into clk, whose take loads the feeder's pending set, strobes
// cfg_take at the feeder and the tiles and snapshots the status counters.
module jet_config
  import jet_pkg::*;
#(
  parameter int OVERFLOW_W = 6,
  parameter int PROTOCOL_W = 3
) (
  input logic clk,
  input logic rst_n,
  input logic ring_clk,
  input logic ring_rst_n,

  // ring pins
  input logic ring_i_valid,
  input logic [RING_W-1:0] ring_i_data,
  output logic ring_o_valid,
  output logic [RING_W-1:0] ring_o_data,

  // ring through the tiles
  output logic tile_ring_i_valid,
  output logic [RING_W-1:0] tile_ring_i_data,
  input logic tile_ring_o_valid,
  input logic [RING_W-1:0] tile_ring_o_data,

  // resets
  output logic feed_rst_n,
  output logic merge_rst_n,
  output logic [REGIONS-1:0] tile_rst_n,
  output logic [REGIONS-1:0] tile_ring_rst_n,

  // take
  input logic take_allowed,
  output logic cfg_take,
  output logic [REGIONS-1:0] tile_cfg_take,
  output feed_cfg_t feed_pending,

  // status increments
  input logic [OVERFLOW_W-1:0] region_overflow_inc,
  input logic [REGIONS-1:0] tile_jet_overflow,
  input logic [PROTOCOL_W-1:0] protocol_error_inc,
  input logic early_event_inc,
  input logic missing_vertex_inc,
  output logic [3:0] jets_dropped
);

  // The take logic drops with the synchroniser but comes up with the feeder and the tiles'
  // ports, so the first cfg_take finds both out of reset.
  localparam int TAKE_RELEASE = 1;

  // The top node and the ring side of the handshake drop with the synchroniser, so the
  // request is down before a ring reset of the minimum length can be seen released in clk.
  // They come up two cycles after the tiles' ports, so that the first packet taken finds
  // every node behind the entry running.
  localparam int RING_RELEASE = 3;

  logic status_rst_n;
  logic take_rst_n;
  logic ring_block_n;
  logic ring_node_rst_n;
  logic req;
  logic ack;
  logic reject;
  logic take;
  logic commit_pass;
  logic commit_return;
  feed_cfg_t committed;
  logic [STATUS_REGS-1:0][15:0] snapshot;
  logic [STATUS_REGS-1:0][15:0] status;

  // core reset: feeder, merge and status counters
  jet_reset_sync #(
    .TILES(REGIONS),
    .BLOCKS(3),
    .RELEASE(TAKE_RELEASE)
  ) u_core_reset (
    .clk(clk),
    .pin_n(rst_n),
    .block_n({status_rst_n, merge_rst_n, feed_rst_n}),
    .tile_n(tile_rst_n),
    .release_n(take_rst_n)
  );

  // ring reset: return stage
  jet_reset_sync #(
    .TILES(REGIONS),
    .BLOCKS(1),
    .RELEASE(RING_RELEASE)
  ) u_ring_reset (
    .clk(ring_clk),
    .pin_n(ring_rst_n),
    .block_n(ring_block_n),
    .tile_n(tile_ring_rst_n),
    .release_n(ring_node_rst_n)
  );

  // top ring node
  jet_ring_top u_ring (
    .ring_clk(ring_clk),
    .node_rst_n(ring_node_rst_n),
    .return_rst_n(ring_block_n),
    .ring_i_valid(ring_i_valid),
    .ring_i_data(ring_i_data),
    .ring_o_valid(ring_o_valid),
    .ring_o_data(ring_o_data),
    .tile_ring_i_valid(tile_ring_i_valid),
    .tile_ring_i_data(tile_ring_i_data),
    .tile_ring_o_valid(tile_ring_o_valid),
    .tile_ring_o_data(tile_ring_o_data),
    .reject(reject),
    .status(status),
    .commit_pass(commit_pass),
    .commit_return(commit_return),
    .committed(committed)
  );

  // handshake, ring side
  jet_handshake_ring u_handshake_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_node_rst_n),
    .commit_pass(commit_pass),
    .commit_return(commit_return),
    .ack(ack),
    .snapshot(snapshot),
    .req(req),
    .reject(reject),
    .status(status)
  );

  // handshake, clk side
  jet_handshake_core #(
    .TILES(REGIONS)
  ) u_handshake_core (
    .clk(clk),
    .rst_n(take_rst_n),
    .req(req),
    .ring_rst_n(ring_rst_n),
    .take_allowed(take_allowed),
    .committed(committed),
    .ack(ack),
    .take(take),
    .cfg_take(cfg_take),
    .tile_cfg_take(tile_cfg_take),
    .feed_pending(feed_pending)
  );

  // status counters
  jet_status #(
    .OVERFLOW_W(OVERFLOW_W),
    .PROTOCOL_W(PROTOCOL_W)
  ) u_status (
    .clk(clk),
    .rst_n(status_rst_n),
    .take(take),
    .region_overflow_inc(region_overflow_inc),
    .jet_overflow(tile_jet_overflow),
    .protocol_error_inc(protocol_error_inc),
    .early_event_inc(early_event_inc),
    .missing_vertex_inc(missing_vertex_inc),
    .snapshot(snapshot),
    .jets_dropped(jets_dropped)
  );

endmodule
