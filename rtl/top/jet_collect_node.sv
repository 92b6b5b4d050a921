// Collection chain stage of one tile: its jet input register and the chain register.
// A jet waits in the input register while the chain brings a jet from further upstream, which
// always goes first because a chain register cannot stall. The input register is the only
// holding entry, so a tile's next jet must find it free. A tile sends at most one jet an
// iteration except for the two of its last iteration, and the chain has passed on the four jets
// of a row's iteration long before the next iteration closes, so it always does.
module jet_collect_node
  import jet_pkg::*;
#(
  parameter int DATA_W = JET_W - 1
) (
  input logic clk,
  input logic core_rst_n,
  input logic scan_en,
  input logic tile_valid,
  input logic [DATA_W-1:0] tile_data,
  input logic [INDEX_W-1:0] tile_index,
  input logic up_valid,
  input logic [DATA_W-1:0] up_data,
  input logic [INDEX_W-1:0] up_index,
  output logic chain_valid,
  output logic [DATA_W-1:0] chain_data,
  output logic [INDEX_W-1:0] chain_index
);

  logic held_valid;
  logic [DATA_W-1:0] held_data;
  logic [INDEX_W-1:0] held_index;
  logic held_clk;
  logic chain_clk;
  logic chain_load;

  // input register
  jet_clock_gate u_held_gate (
    .clk(clk),
    .enable(tile_valid),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= tile_valid | (held_valid & up_valid);
    end
  end

  always_ff @(posedge held_clk) begin
    held_data <= tile_data;
    held_index <= tile_index;
  end

  // chain register, upstream first
  assign chain_load = up_valid | held_valid;

  jet_clock_gate u_chain_gate (
    .clk(clk),
    .enable(chain_load),
    .scan_en(scan_en),
    .gated_clk(chain_clk)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      chain_valid <= 1'b0;
    end else begin
      chain_valid <= chain_load;
    end
  end

  always_ff @(posedge chain_clk) begin
    if (up_valid) begin
      chain_data <= up_data;
      chain_index <= up_index;
    end else begin
      chain_data <= held_data;
      chain_index <= held_index;
    end
  end

endmodule
