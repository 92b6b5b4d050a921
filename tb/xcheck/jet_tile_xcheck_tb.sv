// Four-state reset run of the tile: from an unknown start, both resets at their minimum length
module jet_tile_xcheck_tb;

  timeunit 1ns;
  timeprecision 100fs;

  localparam real CLK_PERIOD = 0.943;
  localparam real RING_PERIOD = 20.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam int CORE_IDLE_EDGE = 2;
  localparam int RING_IDLE_EDGE = 4;
  localparam int CORE_RUN_CYCLES = 400;
  localparam int RING_RUN_CYCLES = 24;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic jet_valid;
  logic [43:0] jet_data;
  logic [2:0] jet_index;
  logic jet_overflow;
  logic ring_o_valid;
  logic [31:0] ring_o_data;
  logic [2:0] scan_out;
  real ring_phase;
  string view;

  // Clocks at their function periods, ring_clk at an arbitrary phase
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    if (!$value$plusargs("ring_phase=%f", ring_phase)) begin
      ring_phase = 7.3;
    end
    #(ring_phase);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  // Inputs idle
  jet_tile dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .tile_id(3'd2),
    .list_valid(1'b0),
    .list_data(36'b0),
    .list_start(1'b0),
    .list_slot(5'b0),
    .list_cfg_apply(1'b0),
    .cfg_take(1'b0),
    .jet_valid(jet_valid),
    .jet_data(jet_data),
    .jet_index(jet_index),
    .jet_overflow(jet_overflow),
    .ring_i_valid(1'b0),
    .ring_i_data(32'b0),
    .ring_o_valid(ring_o_valid),
    .ring_o_data(ring_o_data),
    .scan_en(1'b0),
    .scan_in(3'b0),
    .scan_out(scan_out)
  );

  // Both resets come synchronised from the top, so each changes just after an edge of its clock.
  int core_edges;
  int ring_edges;
  int core_release = -1;
  int ring_release = -1;

  always @(posedge clk) begin
    core_edges++;
    if (core_edges == CORE_RESET_CYCLES) begin
      rst_n <= #0.1 1'b1;
      core_release = core_edges;
    end
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_edges == RING_RESET_CYCLES) begin
      ring_rst_n <= #0.1 1'b1;
      ring_release = ring_edges;
    end
  end

  // Each control output is sampled at the falling edge, so the value seen after rising edge n
  // counts as the cycle after edge n.
  int core_samples;
  int ring_samples;
  int failures;

  task automatic judge(string name, logic value, int edge_number, int from_edge);
    if (edge_number > from_edge && value !== 1'b0) begin
      failures++;
      if (failures <= 10) begin
        $display("xcheck jet_tile: %s is %b in the cycle after edge %0d (known low from the cycle after edge %0d)",
                 name, value, edge_number, from_edge);
      end
    end
  endtask

  always @(negedge clk) begin
    judge("jet_valid", jet_valid, core_edges, CORE_IDLE_EDGE);
    judge("jet_overflow", jet_overflow, core_edges, CORE_IDLE_EDGE);
    if (core_edges > CORE_IDLE_EDGE) begin
      core_samples++;
    end
  end

  always @(negedge ring_clk) begin
    judge("ring_o_valid", ring_o_valid, ring_edges, RING_IDLE_EDGE);
    if (ring_edges > RING_IDLE_EDGE) begin
      ring_samples++;
    end
  end

  // Verdict
  initial begin
    if (!$value$plusargs("view=%s", view)) begin
      view = "rtl";
    end
    wait (core_release > 0 && ring_release > 0);
    fork
      repeat (CORE_RUN_CYCLES) @(posedge clk);
      repeat (RING_RUN_CYCLES) @(posedge ring_clk);
    join
    @(negedge clk);
    $display("xcheck jet_tile %s: data outputs at the end: jet_data %0d, jet_index %0d, ring_o_data %0d unknown bits",
             view, count_unknown(jet_data), count_unknown(jet_index), count_unknown(ring_o_data));
    if (failures) begin
      $display("XCHECK FAIL jet_tile %s: %0d unknown or high control samples after reset", view, failures);
      $fatal(1);
    end
    $display("XCHECK PASS jet_tile %s: jet_valid and jet_overflow known low in %0d clk cycles from the cycle after edge %0d, ring_o_valid in %0d ring_clk cycles after edge %0d",
             view, core_samples, CORE_IDLE_EDGE, ring_samples, RING_IDLE_EDGE);
    $finish;
  end

  function automatic int count_unknown(logic [63:0] value);
    int count = 0;
    for (int index = 0; index < 64; index++) begin
      if ($isunknown(value[index])) begin
        count++;
      end
    end
    return count;
  endfunction

endmodule
