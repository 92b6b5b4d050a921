// Feeder filter and region mask for one lane
module jet_filter
  import jet_pkg::*;
#(
  parameter int FIELD_W = 47
) (
  input logic valid,
  input logic [FIELD_W-1:0] fields,
  input logic [COORD_W-1:0] vertex,
  input feed_cfg_t cfg,
  output list_word_t list_word,
  output logic [REGIONS-1:0] region_mask
);

  pt_t pt;
  coord_t eta;
  coord_t phi;
  coord_t z0;
  logic charged;
  logic signed [COORD_W+1:0] z_window;
  logic signed [COORD_W+1:0] z_vertex;
  logic signed [COORD_W+1:0] z_track;
  logic signed [COORD_W+1:0] z_above;
  logic signed [COORD_W+1:0] z_below;
  logic z_inside;
  logic kept;

  // fields
  assign pt = fields[15:0];
  assign eta = fields[25:16];
  assign phi = fields[35:26];
  assign z0 = fields[45:36];
  assign charged = fields[46];

  // z window around the vertex, as two sign tests instead of a magnitude
  assign z_window = signed'((COORD_W+2)'(cfg.z_window));
  assign z_vertex = (COORD_W+2)'(signed'(vertex));
  assign z_track = (COORD_W+2)'(z0);
  assign z_above = z_window + z_vertex - z_track;
  assign z_below = z_window - z_vertex + z_track;
  assign z_inside = !z_above[COORD_W+1] && !z_below[COORD_W+1];

  // kept word
  assign kept = valid && (pt != '0) && (pt >= cfg.pt_threshold) && (!charged || z_inside);

  // extended boxes, bounds inclusive
  always_comb begin
    for (int k = 0; k < REGIONS; k++) begin
      region_mask[k] = kept
        && (eta >= cfg.box[k].eta_lo) && (eta <= cfg.box[k].eta_hi)
        && (phi >= cfg.box[k].phi_lo) && (phi <= cfg.box[k].phi_hi);
    end
  end

  assign list_word = fields[LIST_W-1:0];

endmodule
