// clk side of the configuration take.
// The ring's request and the raw ring reset are synchronised into clk. A take is made in
// the one cycle in which the request is seen, no ring reset is seen, the feeder allows it
// and no acknowledge is out: the feeder's pending set is loaded from the top's committed
// set, which the ring holds still while the request is high, and cfg_take goes to the
// feeder and every tile one cycle later. The acknowledge then stays up until the request
// is seen low.
module jet_handshake_core
  import jet_pkg::*;
#(
  parameter int TILES = 8
) (
  input logic clk,
  input logic rst_n,
  input logic req,
  input logic ring_rst_n,
  input logic take_allowed,
  input feed_cfg_t committed,
  output logic ack,
  output logic take,
  output logic cfg_take,
  output logic [TILES-1:0] tile_cfg_take,
  output feed_cfg_t feed_pending
);

  logic req_seen;
  logic ring_running;
  logic take_allowed_q;

  jet_sync2 u_req_sync (
    .clk(clk),
    .d(req),
    .q(req_seen)
  );

  jet_sync2 u_ring_reset_sync (
    .clk(clk),
    .d(ring_rst_n),
    .q(ring_running)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_allowed_q <= 1'b0;
    end else begin
      take_allowed_q <= take_allowed;
    end
  end

  // take decision
  assign take = rst_n && req_seen && !ack && ring_running && take_allowed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (take) begin
      ack <= 1'b1;
    end else if (!req_seen) begin
      ack <= 1'b0;
    end
  end

  // take strobes, one register each so every tile port sees the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_take <= 1'b0;
      tile_cfg_take <= '0;
    end else begin
      cfg_take <= take;
      tile_cfg_take <= {TILES{take}};
    end
  end

  // feeder pending set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_pending <= feed_cfg_default();
    end else if (take) begin
      feed_pending <= committed;
    end
  end

endmodule
