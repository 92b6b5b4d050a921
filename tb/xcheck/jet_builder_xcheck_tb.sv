// Four-state reset run of the jet builder: from an unknown start, both resets at their minimum length
module jet_builder_xcheck_tb;

  timeunit 1ns;
  timeprecision 100fs;

  localparam real CLK_PERIOD = 0.943;
  localparam real RING_PERIOD = 20.0;
  localparam int CORE_RESET_CLK_CYCLES = 16;
  localparam int CORE_RESET_RING_CYCLES = 3;
  localparam int RING_RESET_CYCLES = 4;
  localparam int CORE_IDLE_EDGE = 4;
  localparam int RING_IDLE_EDGE = 4;
  localparam int CORE_RUN_CYCLES = 400;
  localparam int RING_RUN_CYCLES = 24;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic jet_tvalid;
  logic jet_tlast;
  logic [63:0] jet_tdata;
  logic ring_o_valid;
  logic [31:0] ring_o_data;
  logic [16:0] scan_out;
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
  jet_builder dut (
    .clk(clk),
    .rst_n(rst_n),
    .lane_tvalid(4'b0),
    .lane_tlast(4'b0),
    .lane_tdata(256'b0),
    .pv_valid(1'b0),
    .pv_z(10'b0),
    .jet_tvalid(jet_tvalid),
    .jet_tlast(jet_tlast),
    .jet_tdata(jet_tdata),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_i_valid(1'b0),
    .ring_i_data(32'b0),
    .ring_o_valid(ring_o_valid),
    .ring_o_data(ring_o_data),
    .scan_en(1'b0),
    .scan_in(17'b0),
    .scan_out(scan_out)
  );

  // Both resets are asynchronous at the pins and fall together at time 0. Each rises once it
  // has been low for its minimum length in time, away from any clock edge.
  localparam real CORE_RESET_TIME = CORE_RESET_CLK_CYCLES * CLK_PERIOD > CORE_RESET_RING_CYCLES * RING_PERIOD ?
                                    CORE_RESET_CLK_CYCLES * CLK_PERIOD : CORE_RESET_RING_CYCLES * RING_PERIOD;
  localparam real RING_RESET_TIME = RING_RESET_CYCLES * RING_PERIOD;

  initial begin
    #(CORE_RESET_TIME);
    rst_n = 1'b1;
  end

  initial begin
    #(RING_RESET_TIME);
    ring_rst_n = 1'b1;
  end

  // Edges are counted from the fall, edge 1 being the first rising edge after it. Each control
  // output is sampled at the falling edge, so the value seen after rising edge n counts as the
  // cycle after edge n.
  int core_edges;
  int ring_edges;
  int core_low_edges;
  int ring_low_edges;
  int core_samples;
  int ring_samples;
  int failures;

  always @(posedge clk) begin
    core_edges++;
    if (!rst_n) begin
      core_low_edges++;
    end
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    if (!ring_rst_n) begin
      ring_low_edges++;
    end
  end

  task automatic judge(string name, logic value, int edge_number, int from_edge);
    if (edge_number > from_edge && value !== 1'b0) begin
      failures++;
      if (failures <= 10) begin
        $display("xcheck jet_builder: %s is %b in the cycle after edge %0d (known low from the cycle after edge %0d)",
                 name, value, edge_number, from_edge);
      end
    end
  endtask

  always @(negedge clk) begin
    judge("jet_tvalid", jet_tvalid, core_edges, CORE_IDLE_EDGE);
    judge("jet_tlast", jet_tlast, core_edges, CORE_IDLE_EDGE);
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
    wait (rst_n && ring_rst_n);
    fork
      repeat (CORE_RUN_CYCLES) @(posedge clk);
      repeat (RING_RUN_CYCLES) @(posedge ring_clk);
    join
    @(negedge clk);
    if (core_low_edges < CORE_RESET_CLK_CYCLES || ring_low_edges < RING_RESET_CYCLES) begin
      $display("XCHECK FAIL jet_builder %s: the resets saw %0d clk and %0d ring_clk edges low", view,
               core_low_edges, ring_low_edges);
      $fatal(1);
    end
    $display("xcheck jet_builder %s: rst_n low %.1f ns (%0d clk edges), ring_rst_n low %.1f ns (%0d ring_clk edges)",
             view, CORE_RESET_TIME, core_low_edges, RING_RESET_TIME, ring_low_edges);
    $display("xcheck jet_builder %s: data outputs at the end: jet_tdata %0d, ring_o_data %0d, scan_out %0d unknown bits",
             view, count_unknown(jet_tdata), count_unknown(ring_o_data), count_unknown(scan_out));
    if (failures) begin
      $display("XCHECK FAIL jet_builder %s: %0d unknown or high control samples after reset", view, failures);
      $fatal(1);
    end
    $display("XCHECK PASS jet_builder %s: jet_tvalid and jet_tlast known low in %0d clk cycles from the cycle after edge %0d, ring_o_valid in %0d ring_clk cycles after edge %0d",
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
