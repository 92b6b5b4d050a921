// Sorted list of the 16 leading jets of one tile row.
// The entries stay packed from entry 0 in order of pT sum, highest first. A new jet goes in
// ahead of the first entry that it beats or that is empty, the entries from there on move down
// by one, and the last one falls out. A pop moves every entry up by one for the output merge.
module jet_insert_list
  import jet_pkg::*;
#(
  parameter int DATA_W = JET_W - 1
) (
  input logic clk,
  input logic core_rst_n,
  input logic scan_en,
  input logic insert_valid,
  input logic [DATA_W-1:0] insert_data,
  input logic pop,
  input logic clear,
  output logic head_valid,
  output logic [DATA_W-1:0] head_data
);

  localparam int ENTRIES = 16;
  localparam int TILE_LSB = DATA_W - 2;
  localparam int KEY_W = PT_W + 2;

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0][DATA_W-1:0] entry_data;
  logic [ENTRIES-1:0] goes_before;
  logic [ENTRIES-1:0] above_before;
  logic [ENTRIES-1:0] above_valid;
  logic [ENTRIES-1:0][DATA_W-1:0] above_data;
  logic [ENTRIES-1:0] below_valid;
  logic [ENTRIES-1:0][DATA_W-1:0] below_data;
  logic [KEY_W-1:0] insert_key;

  // On an equal pT sum the lower tile goes first, by the inverted tile bits in the key. Two
  // jets of one tile with equal keys keep their arrival order, which is their jet-index order.
  assign insert_key = {insert_data[PT_W-1:0], ~insert_data[TILE_LSB +: 2]};

  // neighbours of each entry
  assign above_before = {goes_before[ENTRIES-2:0], 1'b0};
  assign above_valid = {entry_valid[ENTRIES-2:0], 1'b1};
  assign above_data = {entry_data[ENTRIES-2:0], insert_data};
  assign below_valid = {1'b0, entry_valid[ENTRIES-1:1]};
  assign below_data = {entry_data[ENTRIES-1], entry_data[ENTRIES-1:1]};

  // entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic [KEY_W-1:0] entry_key;
    logic entry_load;
    logic entry_clk;
    logic [DATA_W-1:0] stored;

    assign entry_key = {entry_data[i][PT_W-1:0], ~entry_data[i][TILE_LSB +: 2]};
    assign goes_before[i] = ~entry_valid[i] | (insert_key > entry_key);
    assign entry_load = pop | (insert_valid & goes_before[i]);

    jet_clock_gate u_gate (
      .clk(clk),
      .enable(entry_load),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (pop) begin
        stored <= below_data[i];
      end else if (above_before[i]) begin
        stored <= above_data[i];
      end else begin
        stored <= insert_data;
      end
    end

    assign entry_data[i] = stored;
  end

  // occupancy, packed from entry 0
  always_ff @(posedge clk) begin
    if (!core_rst_n || clear) begin
      entry_valid <= '0;
    end else if (pop) begin
      entry_valid <= below_valid;
    end else if (insert_valid) begin
      entry_valid <= above_valid;
    end
  end

  assign head_valid = entry_valid[0];
  assign head_data = entry_data[0];

endmodule
