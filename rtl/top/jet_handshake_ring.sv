// ring_clk side of the configuration take.
// An accepted commit is outstanding until its handshake has completed, and every commit
// seen at the entry meanwhile is rejected. When the accepted commit comes back round the
// request is raised; the synchronised acknowledge loads the status registers from the
// clk side's snapshot and drops the request, and the acknowledge seen low again ends the
// commit.
module jet_handshake_ring
  import jet_pkg::*;
(
  input logic ring_clk,
  input logic ring_rst_n,
  input logic commit_pass,
  input logic commit_return,
  input logic ack,
  input logic [STATUS_REGS-1:0][15:0] snapshot,
  output logic req,
  output logic reject,
  output logic [STATUS_REGS-1:0][15:0] status
);

  logic ack_seen;
  logic outstanding;
  logic acked;

  jet_sync2 u_ack_sync (
    .clk(ring_clk),
    .d(ack),
    .q(ack_seen)
  );

  // The commit accepted in the previous cycle is not yet outstanding, so it rejects too.
  assign reject = outstanding || commit_pass;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      outstanding <= 1'b0;
    end else if (commit_pass) begin
      outstanding <= 1'b1;
    end else if (acked && !ack_seen) begin
      outstanding <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      req <= 1'b0;
    end else if (req && ack_seen) begin
      req <= 1'b0;
    end else if (commit_return && outstanding && !acked) begin
      req <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      acked <= 1'b0;
    end else if (req && ack_seen) begin
      acked <= 1'b1;
    end else if (!ack_seen) begin
      acked <= 1'b0;
    end
  end

  // status registers, taken while the snapshot is held by the raised acknowledge
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status <= '0;
    end else if (req && ack_seen) begin
      status <= snapshot;
    end
  end

endmodule
