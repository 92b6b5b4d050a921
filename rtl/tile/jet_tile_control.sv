// Event schedule of the tile: load window, then SLOTS iterations of seven stages
module jet_tile_control
  import jet_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic list_start,
  output logic load_window,
  output logic [ITERATION_CYCLES-1:0] stage,
  output logic last_iteration
);

  logic loading;
  logic [SLOT_W-1:0] load_count;
  logic [SLOT_W-1:0] iteration;
  logic start_loop;

  // beat window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
    end else if (list_start) begin
      loading <= 1'b1;
    end else if (start_loop) begin
      loading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (list_start) begin
      load_count <= SLOT_W'(1);
    end else if (loading) begin
      load_count <= load_count + SLOT_W'(1);
    end
  end

  assign load_window = list_start || loading;
  assign start_loop = loading && (load_count == SLOT_W'(SLOTS - 1));

  // iteration stages
  always_ff @(posedge clk) begin
    if (!rst_n || list_start) begin
      stage <= '0;
    end else if (start_loop) begin
      stage <= ITERATION_CYCLES'(1);
    end else if (stage[ITERATION_CYCLES-1]) begin
      stage <= last_iteration ? '0 : ITERATION_CYCLES'(1);
    end else begin
      stage <= stage << 1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_loop) begin
      iteration <= '0;
    end else if (stage[ITERATION_CYCLES-1]) begin
      iteration <= iteration + SLOT_W'(1);
    end
  end

  assign last_iteration = iteration == SLOT_W'(SLOTS - 1);

endmodule
