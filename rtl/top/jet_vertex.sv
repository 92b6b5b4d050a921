// Vertex pin register with its pending and current vertex.
// A vertex word waits as pending and becomes current at the next event's first word, which
// is filtered against it, as is a vertex word that arrives in that same cycle. Between
// events the filter already sees the vertex that the next event will take.
module jet_vertex
  import jet_pkg::*;
(
  input logic clk,
  input logic core_rst_n,
  input logic run,
  input logic pv_valid,
  input logic [COORD_W-1:0] pv_z,
  input logic in_event,
  input logic first_word,
  output logic [COORD_W-1:0] vertex,
  output logic missing_vertex,
  output logic extra_vertex
);

  logic pv_valid_q;
  logic [COORD_W-1:0] pv_z_q;
  logic pending_valid;
  logic [COORD_W-1:0] pending;
  logic [COORD_W-1:0] current;
  logic arrived;
  logic [COORD_W-1:0] next_vertex;

  // pin registers
  always_ff @(posedge clk) begin
    pv_valid_q <= pv_valid;
    pv_z_q <= pv_z;
  end

  assign arrived = pv_valid_q && run;

  // Vertex for an event starting now. A word is taken only while run is high, so the
  // vertex can leave run out and stay off the framing path.
  always_comb begin
    next_vertex = current;
    if (pending_valid) begin
      next_vertex = pending;
    end
    if (pv_valid_q) begin
      next_vertex = pv_z_q;
    end
  end

  assign vertex = in_event ? current : next_vertex;

  // pending and current
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pending_valid <= 1'b0;
    end else if (first_word) begin
      pending_valid <= 1'b0;
    end else if (arrived) begin
      pending_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (arrived) begin
      pending <= pv_z_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      current <= '0;
    end else if (first_word) begin
      current <= next_vertex;
    end
  end

  // counts
  assign missing_vertex = first_word && !pending_valid && !arrived;
  assign extra_vertex = arrived && pending_valid;

endmodule
