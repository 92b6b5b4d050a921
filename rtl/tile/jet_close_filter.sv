// Core-box filter and jet output registers: the first eight core jets of an event leave
// with their closing order as jet_index, and every later core jet pulses jet_overflow.
module jet_close_filter
  import jet_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic list_start,
  input logic [TILE_W-1:0] tile_id,
  input coord_t eta_lo,
  input coord_t eta_hi,
  input coord_t phi_lo,
  input coord_t phi_hi,
  input logic close_valid,
  input pt_t close_pt,
  input coord_t close_eta,
  input coord_t close_phi,
  input logic [COUNT_W-1:0] close_count,
  output logic jet_valid,
  output jet_word_t jet_data,
  output logic [INDEX_W-1:0] jet_index,
  output logic jet_overflow
);

  logic core;
  logic full;
  logic keep;
  logic [INDEX_W:0] kept;
  logic jet_clk;

  assign core = (close_eta >= eta_lo) && (close_eta <= eta_hi) && (close_phi >= phi_lo) && (close_phi <= phi_hi);
  assign full = kept[INDEX_W];
  assign keep = close_valid && core && !full;

  always_ff @(posedge clk) begin
    if (!rst_n || list_start) begin
      kept <= '0;
    end else if (keep) begin
      kept <= kept + (INDEX_W + 1)'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jet_valid <= 1'b0;
      jet_overflow <= 1'b0;
    end else begin
      jet_valid <= keep;
      jet_overflow <= close_valid && core && full;
    end
  end

  // jet registers
  jet_clock_gate u_jet_gate (
    .clk(clk),
    .enable(keep),
    .scan_en(scan_en),
    .gated_clk(jet_clk)
  );

  always_ff @(posedge jet_clk) begin
    jet_data.pt <= close_pt;
    jet_data.eta <= close_eta;
    jet_data.phi <= close_phi;
    jet_data.count <= close_count;
    jet_data.tile <= tile_id;
    jet_index <= kept[INDEX_W-1:0];
  end

endmodule
