// Scan shift of a gate-level netlist: a pattern through every chain at once
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real SHIFT_PERIOD = 10.0;
  localparam int EXTRA = 96;

`ifdef JET_TOP
  localparam int CHAINS = 17;
`else
  localparam int CHAINS = 3;
`endif

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Both clocks at the shift period, in phase, as the tester gives them
  always #(SHIFT_PERIOD / 2) clk = ~clk;
  always #(SHIFT_PERIOD / 2) ring_clk = ~ring_clk;

  // Functional inputs idle, resets high
`ifdef JET_TOP
  jet_builder dut (
    .clk(clk),
    .rst_n(1'b1),
    .lane_tvalid(4'b0),
    .lane_tlast(4'b0),
    .lane_tdata(256'b0),
    .pv_valid(1'b0),
    .pv_z(10'b0),
    .jet_tvalid(),
    .jet_tlast(),
    .jet_tdata(),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_i_valid(1'b0),
    .ring_i_data(32'b0),
    .ring_o_valid(),
    .ring_o_data(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  jet_tile dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(1'b1),
    .ring_rst_n(1'b1),
    .tile_id(3'd5),
    .list_valid(1'b0),
    .list_data(36'b0),
    .list_start(1'b0),
    .list_slot(5'b0),
    .list_cfg_apply(1'b0),
    .cfg_take(1'b0),
    .jet_valid(),
    .jet_data(),
    .jet_index(),
    .jet_overflow(),
    .ring_i_valid(1'b0),
    .ring_i_data(32'b0),
    .ring_o_valid(),
    .ring_o_data(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // Chain lengths and inversions come from the netlist trace as plusargs.
  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][$];
  int first_known [CHAINS];
  int mismatches [CHAINS];
  int checked [CHAINS];

  initial begin
    int chains;
    int seed;
    int cycles;
    int failures;
    logic observed;

    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $display("scan shift: FAIL, +chains=%0d given for a netlist with %0d scan inputs", chains, CHAINS);
      $fatal(1);
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("scan shift: FAIL, no length for chain %0d", chain);
        $fatal(1);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        value = 0;
      end
      invert[chain] = value[0];
      first_known[chain] = -1;
      if (length[chain] + EXTRA > cycles) begin
        cycles = length[chain] + EXTRA;
      end
    end

    // A random pattern, led by a run of ones and zeros so that the head is unmistakable
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        if (bit_index < 8) begin
          pattern[chain].push_back(bit_index < 4);
        end else begin
          pattern[chain].push_back($urandom_range(1, 0));
        end
      end
    end

    // Drive at the falling edge, sample before the next drive. After rising edge n the
    // output holds the bit driven n - length cycles earlier, inverted once a flop.
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    for (int cycle = 1; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed = scan_out[chain];
        if (first_known[chain] < 0 && !$isunknown(observed)) begin
          first_known[chain] = cycle;
        end
        if (length[chain] >= 0 && cycle >= length[chain]) begin
          checked[chain]++;
          if (observed !== (pattern[chain][cycle - length[chain]] ^ invert[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("scan chain %0d: cycle %0d: scan_out %b, expected %b", chain, cycle, observed,
                       pattern[chain][cycle - length[chain]] ^ invert[chain]);
            end
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // From an unknown start the output must stay unknown until exactly the chain's length.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit good;
      if (length[chain] < 0) begin
        $display("scan chain %0d: not traced to its scan_out: FAIL", chain);
        failures++;
        continue;
      end
      good = mismatches[chain] == 0 && first_known[chain] == length[chain];
      $display("scan chain %0d: length %0d, inverted %0d, first known output after %0d edges, %0d of %0d bits wrong: %s",
               chain, length[chain], invert[chain], first_known[chain], mismatches[chain], checked[chain],
               good ? "ok" : "FAIL");
      if (!good) begin
        failures++;
      end
    end
    if (failures) begin
      $display("scan shift: FAIL, %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("scan shift: PASS, %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
