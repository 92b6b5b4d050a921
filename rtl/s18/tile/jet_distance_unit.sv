// One distance unit: the candidate's saturated differences to the axis as sign and magnitude,
// then dR^2 and whether the candidate lies inside R. The select tree forms the keys, because
// its first level compares the distances and the pts of two units alongside the R test.
module jet_distance_unit
  import jet_pkg::*;
(
  input logic clk,
  input logic scan_en,
  input logic broadcast,
  input logic square,
  input logic free,
  input logic jet_open,
  input coord_t eta,
  input coord_t phi,
  input coord_t axis_eta,
  input coord_t axis_phi,
  input logic [R2_W-1:0] r2,
  output logic near,
  output logic [R2_W-1:0] distance,
  output logic [DIFF_W-1:0] d_eta,
  output logic [DIFF_W-1:0] d_phi
);

  logic difference_clk;
  logic distance_clk;
  logic [2*MAGNITUDE_W-1:0] eta_square;
  logic [2*MAGNITUDE_W-1:0] phi_square;

  // sign and saturated magnitude of x - axis
  function automatic logic [DIFF_W-1:0] difference(input coord_t x, input coord_t axis);
    logic [COORD_W:0] up;
    logic [COORD_W:0] down;
    logic [COORD_W:0] magnitude;
    up = {x[COORD_W-1], x} - {axis[COORD_W-1], axis};
    down = {axis[COORD_W-1], axis} - {x[COORD_W-1], x};
    magnitude = up[COORD_W] ? down : up;
    if (magnitude > (COORD_W + 1)'(DIFF_MAX)) begin
      return {up[COORD_W], MAGNITUDE_W'(DIFF_MAX)};
    end
    return {up[COORD_W], magnitude[MAGNITUDE_W-1:0]};
  endfunction

  // stage 1: differences
  jet_clock_gate u_difference_gate (
    .clk(clk),
    .enable(broadcast && free && jet_open),
    .scan_en(scan_en),
    .gated_clk(difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    d_eta <= difference(eta, axis_eta);
    d_phi <= difference(phi, axis_phi);
  end

  // stage 2: squared distance
  jet_clock_gate u_distance_gate (
    .clk(clk),
    .enable(square && free && jet_open),
    .scan_en(scan_en),
    .gated_clk(distance_clk)
  );

  assign eta_square = d_eta[MAGNITUDE_W-1:0] * d_eta[MAGNITUDE_W-1:0];
  assign phi_square = d_phi[MAGNITUDE_W-1:0] * d_phi[MAGNITUDE_W-1:0];

  always_ff @(posedge distance_clk) begin
    distance <= R2_W'(eta_square) + R2_W'(phi_square);
  end

  // stage 3: inside R
  assign near = free && jet_open && (distance <= r2);

endmodule
