// Load schedule and configuration apply of the feeder.
// An accepted end on the bus starts the bank reads of its slot two cycles later, S beats
// in lockstep for every region, and each beat reaches the tiles from the bank's output one
// cycle after its read.
// A take loads the feeder's active set once no event is open and then waits for the next
// accepted load, whose start beat carries list_cfg_apply, or for an idle block, where
// list_cfg_apply goes out alone.
module jet_feed_control
  import jet_pkg::*;
(
  input logic clk,
  input logic core_rst_n,
  input logic scan_en,

  // take
  input logic cfg_take,
  input feed_cfg_t feed_pending,
  output logic take_allowed,
  output feed_cfg_t feed_active,

  // events at the pin stage, accepted end on the bus
  input logic event_open,
  input logic event_end,
  input logic event_accept,
  input logic bus_accept,

  // banks
  output logic [1:0] slot,
  output logic read_active,
  output logic [1:0] read_slot,
  output logic [$clog2(SLOTS)-1:0] read_beat,

  // tile list control
  output logic list_start,
  output logic [SLOT_W-1:0] list_slot,
  output logic list_cfg_apply
);

  localparam int BEAT_W = $clog2(SLOTS);
  localparam int WINDOW = 8 * SLOTS + 4;
  localparam int BUSY_W = $clog2(WINDOW + 1);

  logic read_arm;
  logic [BEAT_W-1:0] beat_out;
  logic start_read;
  logic feed_wait;
  logic tile_wait;
  logic load_apply;
  logic load_waiting;
  logic [BUSY_W-1:0] busy;
  logic feed_request;
  logic feed_apply;
  logic idle;
  logic idle_apply;
  logic load_take;
  logic active_clk;

  // slot of the event being written, and the reads of the last accepted one
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slot <= '0;
      read_arm <= 1'b0;
      read_active <= 1'b0;
      read_beat <= '0;
    end else begin
      read_arm <= bus_accept;
      if (bus_accept) begin
        slot <= slot + 1'b1;
      end
      if (read_arm) begin
        read_active <= 1'b1;
        read_beat <= '0;
      end else if (read_active) begin
        read_beat <= read_beat + 1'b1;
        if (read_beat == BEAT_W'(SLOTS - 1)) begin
          read_active <= 1'b0;
        end
      end
    end
  end

  assign read_slot = slot - 1'b1;

  // the start beat is read now and at the tiles next cycle
  assign start_read = read_active && (read_beat == '0);

  // feeder apply, held while an event is open
  assign feed_request = cfg_take || feed_wait;
  assign feed_apply = feed_request && (!event_open || event_end);

  // tile apply: with the next accepted load, or alone once the tiles are done
  assign load_take = tile_wait && event_accept;
  assign idle = !event_open && !load_waiting && (busy == '0);
  assign idle_apply = (tile_wait || feed_apply) && idle;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      feed_wait <= 1'b0;
      tile_wait <= 1'b0;
      load_apply <= 1'b0;
      load_waiting <= 1'b0;
      busy <= '0;
    end else begin
      feed_wait <= feed_request && !feed_apply;
      tile_wait <= (tile_wait || feed_apply) && !load_take && !idle_apply;
      if (load_take) begin
        load_apply <= 1'b1;
      end else if (start_read) begin
        load_apply <= 1'b0;
      end
      if (event_accept) begin
        load_waiting <= 1'b1;
      end else if (start_read) begin
        load_waiting <= 1'b0;
      end
      if (start_read) begin
        busy <= BUSY_W'(WINDOW);
      end else if (busy != '0) begin
        busy <= busy - 1'b1;
      end
    end
  end

  assign take_allowed = !(feed_wait || tile_wait || load_apply);

  // list control registers, shared by every tile
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      list_start <= 1'b0;
      beat_out <= '0;
      list_cfg_apply <= 1'b0;
    end else begin
      list_start <= start_read;
      beat_out <= read_active ? read_beat : '0;
      list_cfg_apply <= (start_read && load_apply) || idle_apply;
    end
  end

  assign list_slot = SLOT_W'(beat_out);

  // The active set is loaded from feed_pending in reset as well, which holds the default
  // set for as long as the core reset is low.
  jet_clock_gate u_active_gate (
    .clk(clk),
    .enable(!core_rst_n || feed_apply),
    .scan_en(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    feed_active <= feed_pending;
  end

endmodule
