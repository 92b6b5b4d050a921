// Ring node: one ring_clk register stage holding a written and a committed register set.
// A write packet addressed to the node (or to every tile, when BROADCAST is set) lands in
// the written set at once, and a read is answered from either set or from the status inputs.
// A commit packet that is not marked rejected copies the written set into the committed set
// as it passes; with reject high a commit is marked rejected here and copies nothing.
module jet_ring_node
  import jet_pkg::*;
#(
  parameter int REGS = TILE_REGS,
  parameter logic [REGS-1:0][4:0] WIDTHS = TILE_REG_WIDTHS,
  parameter bit BROADCAST = 1'b1,
  parameter int STATUS = 0,
  localparam int STATUS_PORT = (STATUS > 0) ? STATUS : 1
) (
  input logic ring_clk,
  input logic ring_rst_n,
  input logic [NODE_W-1:0] node,
  // padding above each register's width and an absent status port are left unread
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [REGS*RING_DATA_W-1:0] defaults,
  input logic [STATUS_PORT*RING_DATA_W-1:0] status,
  /* verilator lint_on UNUSEDSIGNAL */
  input logic reject,
  input logic ring_i_valid,
  input logic [RING_W-1:0] ring_i_data,
  output logic ring_o_valid,
  output logic [RING_W-1:0] ring_o_data,
  output logic commit_pass,
  output logic [REGS*RING_DATA_W-1:0] written,
  output logic [REGS*RING_DATA_W-1:0] committed
);

  ring_packet_t packet;
  ring_packet_t answer;
  logic own;
  logic is_write;
  logic is_read;
  logic is_commit;
  logic take_write;
  logic take_commit;
  logic [RING_ADDR_W-1:0] offset;
  logic in_committed;
  logic [REGS-1:0][RING_DATA_W-1:0] written_regs;
  logic [REGS-1:0][RING_DATA_W-1:0] committed_regs;
  logic [RING_DATA_W-1:0] read_data;

  assign packet = ring_i_data;

  // decode
  assign is_write = ring_i_valid && (packet.op == OP_WRITE);
  assign is_read = ring_i_valid && (packet.op == OP_READ);
  assign is_commit = ring_i_valid && (packet.op == OP_COMMIT) && !packet.done;
  assign own = (packet.node == node) || (BROADCAST && is_write && (packet.node == NODE_ALL));
  assign in_committed = packet.addr >= COMMITTED_BASE;
  assign offset = in_committed ? packet.addr - COMMITTED_BASE : packet.addr;
  assign take_write = is_write && own && !in_committed && (offset < RING_ADDR_W'(REGS));
  assign take_commit = is_commit && !reject;

  // register sets
  for (genvar r = 0; r < REGS; r++) begin : reg_g
    localparam int W = int'(WIDTHS[r]);

    logic [W-1:0] written_q;
    logic [W-1:0] committed_q;

    always_ff @(posedge ring_clk) begin
      if (!ring_rst_n) begin
        written_q <= defaults[r*RING_DATA_W +: W];
      end else if (take_write && (offset == RING_ADDR_W'(r))) begin
        written_q <= packet.data[W-1:0];
      end
    end

    always_ff @(posedge ring_clk) begin
      if (!ring_rst_n) begin
        committed_q <= defaults[r*RING_DATA_W +: W];
      end else if (take_commit) begin
        committed_q <= written_q;
      end
    end

    assign written_regs[r] = RING_DATA_W'(written_q);
    assign committed_regs[r] = RING_DATA_W'(committed_q);
  end

  assign written = written_regs;
  assign committed = committed_regs;

  // read answer, zero for unknown addresses
  always_comb begin
    read_data = '0;
    for (int r = 0; r < REGS; r++) begin
      if (offset == RING_ADDR_W'(r)) begin
        read_data = in_committed ? committed_regs[r] : written_regs[r];
      end
    end
    for (int s = 0; s < STATUS; s++) begin
      if (packet.addr == STATUS_BASE + RING_ADDR_W'(s)) begin
        read_data = status[s*RING_DATA_W +: RING_DATA_W];
      end
    end
  end

  // outgoing packet
  always_comb begin
    answer = packet;
    if (is_read && own) begin
      answer.data = read_data;
      answer.done = 1'b1;
    end
    if (take_write) begin
      answer.done = 1'b1;
    end
    if (is_commit && reject) begin
      answer.done = 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_o_valid <= 1'b0;
      commit_pass <= 1'b0;
    end else begin
      ring_o_valid <= ring_i_valid;
      commit_pass <= take_commit;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_i_valid) begin
      ring_o_data <= answer;
    end
  end

endmodule
