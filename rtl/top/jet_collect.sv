// Jet collection chain of one tile row, west to east, ending at the row's jet memory
module jet_collect
  import jet_pkg::*;
#(
  parameter int DATA_W = JET_W - 1
) (
  input logic clk,
  input logic core_rst_n,
  input logic scan_en,
  input logic [3:0] tile_valid,
  input logic [4*DATA_W-1:0] tile_data,
  input logic [4*INDEX_W-1:0] tile_index,
  output logic write_valid,
  output logic [DATA_W-1:0] write_data,
  output logic [INDEX_W-1:0] write_index
);

  logic [4:0] link_valid;
  logic [4:0][DATA_W-1:0] link_data;
  logic [4:0][INDEX_W-1:0] link_index;

  // nothing enters west of the first tile
  assign link_valid[0] = 1'b0;
  assign link_data[0] = '0;
  assign link_index[0] = '0;

  for (genvar k = 0; k < 4; k++) begin : g_node
    jet_collect_node #(
      .DATA_W(DATA_W)
    ) u_node (
      .clk(clk),
      .core_rst_n(core_rst_n),
      .scan_en(scan_en),
      .tile_valid(tile_valid[k]),
      .tile_data(tile_data[k*DATA_W +: DATA_W]),
      .tile_index(tile_index[k*INDEX_W +: INDEX_W]),
      .up_valid(link_valid[k]),
      .up_data(link_data[k]),
      .up_index(link_index[k]),
      .chain_valid(link_valid[k+1]),
      .chain_data(link_data[k+1]),
      .chain_index(link_index[k+1])
    );
  end

  assign write_valid = link_valid[4];
  assign write_data = link_data[4];
  assign write_index = link_index[4];

endmodule
