// Top ring node: entry stage in front of the tiles and return stage behind them.
// The ring_i pin registers feed a ring node for node 0, which holds the feeder's written
// and committed sets, answers the status registers and rejects a commit while another is
// outstanding. The return stage registers the packet from the last tile and flags the
// accepted commit (op commit, done clear) as it passes on to the ring_o pin registers.
module jet_ring_top
  import jet_pkg::*;
(
  input logic ring_clk,
  input logic node_rst_n,
  input logic return_rst_n,
  input logic ring_i_valid,
  input logic [RING_W-1:0] ring_i_data,
  output logic ring_o_valid,
  output logic [RING_W-1:0] ring_o_data,
  output logic tile_ring_i_valid,
  output logic [RING_W-1:0] tile_ring_i_data,
  input logic tile_ring_o_valid,
  input logic [RING_W-1:0] tile_ring_o_data,
  input logic reject,
  input logic [STATUS_REGS-1:0][15:0] status,
  output logic commit_pass,
  output logic commit_return,
  output feed_cfg_t committed
);

  logic pin_valid;
  logic [RING_W-1:0] pin_data;
  logic [STATUS_REGS*RING_DATA_W-1:0] status_regs;
  logic [FEED_REGS*RING_DATA_W-1:0] committed_regs;
  logic back_valid;
  logic [RING_W-1:0] back_data;
  logic [1:0] back_op;
  logic back_done;

  // The written set is read back over the ring only, inside the node.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [FEED_REGS*RING_DATA_W-1:0] written_regs;
  /* verilator lint_on UNUSEDSIGNAL */

  // ring_i pin registers
  always_ff @(posedge ring_clk) begin
    pin_valid <= ring_i_valid;
    pin_data <= ring_i_data;
  end

  // status registers, zero-extended to the ring data width
  for (genvar s = 0; s < STATUS_REGS; s++) begin : status_g
    assign status_regs[s*RING_DATA_W +: RING_DATA_W] = RING_DATA_W'(status[s]);
  end

  // entry stage
  jet_ring_node #(
    .REGS(FEED_REGS),
    .WIDTHS(FEED_REG_WIDTHS),
    .BROADCAST(1'b0),
    .STATUS(STATUS_REGS)
  ) u_node (
    .ring_clk(ring_clk),
    .ring_rst_n(node_rst_n),
    .node(NODE_TOP),
    .defaults(feed_cfg_to_regs(feed_cfg_default())),
    .status(status_regs),
    .reject(reject),
    .ring_i_valid(pin_valid),
    .ring_i_data(pin_data),
    .ring_o_valid(tile_ring_i_valid),
    .ring_o_data(tile_ring_i_data),
    .commit_pass(commit_pass),
    .written(written_regs),
    .committed(committed_regs)
  );

  assign committed = feed_cfg_from_regs(committed_regs);

  // return stage
  always_ff @(posedge ring_clk) begin
    if (!return_rst_n) begin
      back_valid <= 1'b0;
    end else begin
      back_valid <= tile_ring_o_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    back_data <= tile_ring_o_data;
  end

  assign back_op = back_data[RING_W-1 -: 2];
  assign back_done = back_data[RING_DATA_W];
  assign commit_return = back_valid && (back_op == OP_COMMIT) && !back_done;

  // ring_o pin registers
  always_ff @(posedge ring_clk) begin
    if (!return_rst_n) begin
      ring_o_valid <= 1'b0;
    end else begin
      ring_o_valid <= back_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_o_data <= back_data;
  end

endmodule
