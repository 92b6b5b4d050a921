// Candidate slots, loaded from the list beats and freed as the iterations take them
module jet_slot_array
  import jet_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic list_start,
  input logic load_window,
  input logic list_valid,
  input list_word_t list_data,
  input logic [SLOT_W-1:0] list_slot,
  input logic [SLOTS-1:0] take,
  output logic [SLOTS-1:0] free,
  output pt_t [SLOTS-1:0] pt,
  output coord_t [SLOTS-1:0] eta,
  output coord_t [SLOTS-1:0] phi,
  output logic [SLOTS-1:0][LEAD_W-1:0] lead
);

  logic [LEAD_W-1:0] list_lead;
  logic list_nonzero;

  // leading bit of the arriving pt
  always_comb begin
    list_lead = '0;
    for (int b = 0; b < PT_W; b++) begin
      if (list_data.pt[b]) begin
        list_lead = LEAD_W'(b);
      end
    end
  end

  assign list_nonzero = list_data.pt != '0;

  for (genvar k = 0; k < SLOTS; k++) begin : slot_g
    logic write;
    logic slot_clk;
    pt_t pt_q;
    coord_t eta_q;
    coord_t phi_q;
    logic [LEAD_W-1:0] lead_q;
    logic free_q;

    assign write = load_window && list_valid && (list_slot == SLOT_W'(k));

    jet_clock_gate u_gate (
      .clk(clk),
      .enable(write),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      pt_q <= list_data.pt;
      eta_q <= list_data.eta;
      phi_q <= list_data.phi;
      lead_q <= list_lead;
    end

    // empty words are never candidates
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_q <= 1'b0;
      end else if (write) begin
        free_q <= list_nonzero;
      end else if (list_start || take[k]) begin
        free_q <= 1'b0;
      end
    end

    assign pt[k] = pt_q;
    assign eta[k] = eta_q;
    assign phi[k] = phi_q;
    assign lead[k] = lead_q;
    assign free[k] = free_q;
  end

endmodule
