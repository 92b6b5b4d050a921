// Reset synchroniser and pipelined reset fan-out for one clock domain.
// The pin is taken through a two-flop synchroniser, so both edges of the reset are
// synchronous, and then registered once for every tile and once for each of the top's
// blocks. release_n follows the synchroniser down at once but comes up RELEASE cycles
// later, so the logic on it starts only after everything behind it has left reset.
module jet_reset_sync #(
  parameter int TILES = 8,
  parameter int BLOCKS = 1,
  parameter int RELEASE = 1
) (
  input logic clk,
  input logic pin_n,
  output logic [BLOCKS-1:0] block_n,
  output logic [TILES-1:0] tile_n,
  output logic release_n
);

  logic sync_n;
  logic [RELEASE-1:0] delay_n;

  jet_sync2 u_sync (
    .clk(clk),
    .d(pin_n),
    .q(sync_n)
  );

  // One register for each tile and block, so each can be placed beside what it resets.
  always_ff @(posedge clk) begin
    tile_n <= {TILES{sync_n}};
    block_n <= {BLOCKS{sync_n}};
  end

  // release delay
  always_ff @(posedge clk) begin
    delay_n[0] <= sync_n;
  end

  for (genvar i = 1; i < RELEASE; i++) begin : delay_g
    always_ff @(posedge clk) begin
      delay_n[i] <= delay_n[i-1];
    end
  end

  assign release_n = sync_n & delay_n[RELEASE-1];

endmodule
