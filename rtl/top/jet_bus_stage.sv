// One register stage of the broadcast bus
module jet_bus_stage #(
  parameter int WIDTH = 1
) (
  input logic clk,
  input logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
