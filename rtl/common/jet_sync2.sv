// Two-flop synchroniser for single-bit signals from another clock or a pin
module jet_sync2 (
  input logic clk,
  input logic d,
  output logic q
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk) begin
    meta_q <= d;
    sync_q <= meta_q;
  end

  assign q = sync_q;

endmodule
