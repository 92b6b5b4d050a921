// Output merge of the two row lists onto the jet lane, with the lane's pin registers.
// From a start pulse it sends exactly 16 beats: each beat takes the higher of the two list
// heads and pops that list, and a beat with both lists empty is an all-zero word. The north row
// holds the lower tile numbers, so it wins an equal pT sum, and the list a beat comes from gives
// the high bit of its tile number back. Every beat carries the event's number and flags from the
// burst registers, which the merge start loaded. The last beat clears both lists.
module jet_output_merge
  import jet_pkg::*;
#(
  parameter int DATA_W = JET_W - 1,
  parameter int NUMBER_W = 8
) (
  input logic clk,
  input logic core_rst_n,
  input logic scan_en,
  input logic merge_start,
  input logic [NUMBER_W-1:0] event_number,
  input logic [1:0] event_flags,
  input logic north_valid,
  input logic [DATA_W-1:0] north_data,
  input logic south_valid,
  input logic [DATA_W-1:0] south_data,
  output logic north_pop,
  output logic south_pop,
  output logic merge_done,
  output logic jet_tvalid,
  output logic jet_tlast,
  output logic [63:0] jet_tdata
);

  logic merging;
  logic [3:0] beat;
  logic beat_live;
  logic last_beat;
  logic north_first;
  logic [DATA_W-1:0] beat_data;
  logic lane_row;
  logic [DATA_W-1:0] lane_data;
  logic [NUMBER_W-1:0] lane_number;
  logic [1:0] lane_flags;
  logic lane_load;
  logic lane_clk;

  // burst sequencer
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      merging <= 1'b0;
    end else begin
      merging <= merge_start | (merging & ~last_beat);
    end
  end

  always_ff @(posedge clk) begin
    beat <= merging ? beat + 4'd1 : 4'd0;
  end

  assign beat_live = merging & core_rst_n;
  assign last_beat = beat_live & (&beat);
  assign merge_done = last_beat;

  // beat selection
  assign north_first = north_valid & (~south_valid | (north_data[PT_W-1:0] >= south_data[PT_W-1:0]));
  assign north_pop = beat_live & north_first;
  assign south_pop = beat_live & south_valid & ~north_first;
  assign beat_data = ({DATA_W{north_pop}} & north_data) | ({DATA_W{south_pop}} & south_data);

  // jet lane pin registers, all zero between bursts
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      jet_tvalid <= 1'b0;
      jet_tlast <= 1'b0;
    end else begin
      jet_tvalid <= beat_live;
      jet_tlast <= last_beat;
    end
  end

  assign lane_load = beat_live | jet_tvalid | ~core_rst_n;

  jet_clock_gate u_lane_gate (
    .clk(clk),
    .enable(lane_load),
    .scan_en(scan_en),
    .gated_clk(lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_row <= south_pop;
    lane_data <= beat_data;
    lane_number <= beat_live ? event_number : '0;
    lane_flags <= beat_live ? event_flags : '0;
  end

  assign jet_tdata = {{(64 - 2 - NUMBER_W - 1 - DATA_W){1'b0}}, lane_flags, lane_number, lane_row, lane_data};

endmodule
