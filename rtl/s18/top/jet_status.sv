// Status counters in clk and their snapshot for the ring.
// Increments from the feeder and the tiles' jet_overflow pulses are registered on arrival,
// then added into five saturating counters. A take copies all counters into the snapshot,
// which holds until the next take, so the ring side can read it as settled data.
module jet_status
  import jet_pkg::*;
#(
  parameter int OVERFLOW_W = 6,
  parameter int PROTOCOL_W = 3
) (
  input logic clk,
  input logic rst_n,
  input logic take,
  input logic [OVERFLOW_W-1:0] region_overflow_inc,
  input logic [REGIONS-1:0] jet_overflow,
  input logic [PROTOCOL_W-1:0] protocol_error_inc,
  input logic early_event_inc,
  input logic missing_vertex_inc,
  output logic [STATUS_REGS-1:0][15:0] snapshot,
  output logic [3:0] jets_dropped
);

  logic [OVERFLOW_W-1:0] overflow_q;
  logic [REGIONS-1:0] jet_overflow_q;
  logic [PROTOCOL_W-1:0] protocol_q;
  logic early_q;
  logic missing_q;
  logic [3:0] dropped;
  logic [3:0] dropped_q;
  logic [STATUS_REGS-1:0][15:0] count;

  // arrival registers
  always_ff @(posedge clk) begin
    overflow_q <= region_overflow_inc;
    jet_overflow_q <= jet_overflow;
    protocol_q <= protocol_error_inc;
    early_q <= early_event_inc;
    missing_q <= missing_vertex_inc;
  end

  // jets dropped this cycle, counted over the tiles
  always_comb begin
    dropped = '0;
    for (int k = 0; k < REGIONS; k++) begin
      dropped = dropped + 4'(jet_overflow_q[k]);
    end
  end

  always_ff @(posedge clk) begin
    dropped_q <= dropped;
  end

  assign jets_dropped = dropped_q;

  // counters in register order
  jet_status_counter #(
    .INC_W(OVERFLOW_W)
  ) u_overflow (
    .clk(clk),
    .rst_n(rst_n),
    .inc(overflow_q),
    .count(count[0])
  );

  jet_status_counter #(
    .INC_W(4)
  ) u_dropped (
    .clk(clk),
    .rst_n(rst_n),
    .inc(dropped_q),
    .count(count[1])
  );

  jet_status_counter #(
    .INC_W(PROTOCOL_W)
  ) u_protocol (
    .clk(clk),
    .rst_n(rst_n),
    .inc(protocol_q),
    .count(count[2])
  );

  jet_status_counter #(
    .INC_W(1)
  ) u_early (
    .clk(clk),
    .rst_n(rst_n),
    .inc(early_q),
    .count(count[3])
  );

  jet_status_counter #(
    .INC_W(1)
  ) u_missing (
    .clk(clk),
    .rst_n(rst_n),
    .inc(missing_q),
    .count(count[4])
  );

  // The snapshot has no reset: a core reset must not change it while the ring side may
  // be sampling it, and the ring side reads it only after a take has loaded it.
  always_ff @(posedge clk) begin
    if (take) begin
      snapshot <= count;
    end
  end

endmodule
