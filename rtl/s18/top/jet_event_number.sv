// Event number of the jet lane.
// Every event end takes the next number, an accepted one when its load starts and an early one
// when its count pulse, delayed to the same cycle, arrives. Each of the four event slots holds
// the number of the event loaded into it, and the merge start copies its event's number into
// the burst register, so a load never overwrites a number whose burst has not started.
module jet_event_number #(
  parameter int NUMBER_W = 8
) (
  input logic clk,
  input logic core_rst_n,
  input logic load_start,
  input logic [1:0] load_slot,
  input logic early_event,
  input logic merge_start,
  input logic [1:0] merge_slot,
  output logic [NUMBER_W-1:0] burst_number,
  output logic early_end
);

  // An accepted end at cycle t loads at t + 6, and early_event_inc marks an early end at
  // t + 1, so five more stages put both in end order.
  localparam int EARLY_DELAY = 5;

  logic [EARLY_DELAY-1:0] early_delay;
  logic [NUMBER_W-1:0] next_number;
  logic [3:0][NUMBER_W-1:0] slot_number;

  // numbering
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      early_delay <= '0;
      next_number <= '0;
    end else begin
      early_delay <= {early_delay[EARLY_DELAY-2:0], early_event};
      next_number <= next_number + NUMBER_W'(load_start | early_delay[EARLY_DELAY-1]);
    end
  end

  assign early_end = early_delay[EARLY_DELAY-1];

  // number of each loaded event, then of the burst
  for (genvar s = 0; s < 4; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (load_start && load_slot == 2'(s)) begin
        slot_number[s] <= next_number;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (merge_start) begin
      burst_number <= slot_number[merge_slot];
    end
  end

endmodule
