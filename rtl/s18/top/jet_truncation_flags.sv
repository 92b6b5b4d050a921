// Truncation flags of each event, held for each of the four event slots.
// region_seen gathers the region overflows of the event on the lanes, and its load copies them
// into its slot's region flag. The load or an early end then clears region_seen for the next
// event. A dropped core jet sets the jet flag of the write slot, which belongs to the event whose
// jets the tiles are sending. The merge start copies its event's flags into the burst register.
module jet_truncation_flags #(
  parameter int OVERFLOW_W = 6
) (
  input logic clk,
  input logic core_rst_n,
  input logic load_start,
  input logic [1:0] load_slot,
  input logic early_end,
  input logic [OVERFLOW_W-1:0] region_overflow_inc,
  input logic [3:0] jets_dropped,
  input logic [1:0] write_slot,
  input logic merge_start,
  input logic [1:0] merge_slot,
  output logic [1:0] burst_flags
);

  logic region_seen;
  logic [3:0] region_flag;
  logic [3:0] jet_flag;

  // region overflows of the event on the lanes
  always_ff @(posedge clk) begin
    if (!core_rst_n || load_start || early_end) begin
      region_seen <= 1'b0;
    end else if (region_overflow_inc != '0) begin
      region_seen <= 1'b1;
    end
  end

  // flags of each slot
  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic loading;

    assign loading = load_start && load_slot == 2'(s);

    always_ff @(posedge clk) begin
      if (loading) begin
        region_flag[s] <= region_seen;
      end
    end

    always_ff @(posedge clk) begin
      if (!core_rst_n || loading) begin
        jet_flag[s] <= 1'b0;
      end else if (jets_dropped != '0 && write_slot == 2'(s)) begin
        jet_flag[s] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (merge_start) begin
      burst_flags <= {jet_flag[merge_slot], region_flag[merge_slot]};
    end
  end

endmodule
