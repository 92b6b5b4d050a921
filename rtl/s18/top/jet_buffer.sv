// One jet memory with a valid map for each of the four event slots, and its reader.
// Each jet written sets bit {tile, jet index} in the write slot's map, and while reads are
// open the lowest set bit of the read slot's map is read and cleared, one word a cycle. A word
// is therefore read at least one cycle after its write and never on the edge that writes it.
// A load clears its own slot's map only, because two events can be in the buffer at once.
module jet_buffer
  import jet_pkg::*;
#(
  parameter int DATA_W = JET_W - 1
) (
  input logic clk,
  input logic core_rst_n,
  input logic scan_en,
  input logic event_clear,
  input logic [1:0] clear_slot,
  input logic [1:0] write_slot,
  input logic read_close,
  input logic read_open,
  input logic write_valid,
  input logic [DATA_W-1:0] write_data,
  input logic [INDEX_W-1:0] write_index,
  output logic jet_valid,
  output logic [DATA_W-1:0] jet_data
);

  localparam int TILE_LSB = DATA_W - 2;
  localparam int WORD_BITS = 2 + INDEX_W;
  localparam int WORDS = 4 * JETS_KEPT;

  logic [WORD_BITS-1:0] write_word;
  logic [WORDS-1:0] write_bit;
  logic [3:0][WORDS-1:0] valid_map;
  logic [3:0] read_select;
  logic [1:0] read_slot;
  logic [WORDS-1:0] read_map;
  logic [WORD_BITS:0][WORDS-1:0] node_any;
  logic [WORD_BITS:0][WORDS-1:0][WORD_BITS-1:0] node_word;
  logic [WORDS-1:0] read_bit;
  logic [WORD_BITS-1:0] read_word;
  logic read_enable;
  logic read_issued;
  logic [DATA_W-1:0] ram_data;
  logic data_clk;

  // write address {slot, tile in the row, jet index}
  assign write_word = {write_data[TILE_LSB +: 2], write_index};

  // The address is unknown in simulation while no jet is written, so each bit is qualified
  // by the write itself rather than shifted, which would spread the unknown over the map.
  always_comb begin
    for (int i = 0; i < WORDS; i++) begin
      write_bit[i] = write_valid && (write_word == WORD_BITS'(i));
    end
  end

  // The read slot moves on at each read close, once its event is all read. It is held one-hot,
  // so that the choice of map costs one gate level on the way to the memory's read enable.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_select <= 4'b0001;
    end else if (read_close) begin
      read_select <= {read_select[2:0], read_select[3]};
    end
  end

  assign read_slot = {read_select[3] | read_select[2], read_select[3] | read_select[1]};

  always_comb begin
    read_map = '0;
    for (int s = 0; s < 4; s++) begin
      read_map = read_map | ({WORDS{read_select[s]}} & valid_map[s]);
    end
  end

  // Lowest written word of the read slot not yet read, by a binary tree. Level l holds one
  // node for every 2^l words, which names the lowest set word below it.
  always_comb begin
    node_any = '0;
    node_word = '0;
    node_any[0] = read_map;
    for (int l = 1; l <= WORD_BITS; l++) begin
      for (int j = 0; j < (WORDS >> l); j++) begin
        node_any[l][j] = node_any[l-1][2*j] | node_any[l-1][2*j+1];
        if (node_any[l-1][2*j]) begin
          node_word[l][j] = node_word[l-1][2*j];
        end else begin
          node_word[l][j] = node_word[l-1][2*j+1] | WORD_BITS'(1 << (l - 1));
        end
      end
    end
  end

  assign read_word = node_word[WORD_BITS][0];
  assign read_enable = read_open & node_any[WORD_BITS][0];

  always_comb begin
    for (int i = 0; i < WORDS; i++) begin
      read_bit[i] = read_enable && (read_word == WORD_BITS'(i));
    end
  end

  // valid maps
  for (genvar s = 0; s < 4; s++) begin : g_map
    always_ff @(posedge clk) begin
      if (!core_rst_n || (event_clear && clear_slot == 2'(s))) begin
        valid_map[s] <= '0;
      end else begin
        valid_map[s] <= (valid_map[s] & ~({WORDS{read_select[s]}} & read_bit))
            | (write_slot == 2'(s) ? write_bit : '0);
      end
    end
  end

  jet_buffer_ram #(
    .DATA_W(DATA_W)
  ) u_ram (
    .clk(clk),
    .read_enable(read_enable),
    .read_address({read_slot, read_word}),
    .read_data(ram_data),
    .write_enable(write_valid),
    .write_address({write_slot, write_word}),
    .write_data(write_data)
  );

  // read data register
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_issued <= 1'b0;
      jet_valid <= 1'b0;
    end else begin
      read_issued <= read_enable;
      jet_valid <= read_issued;
    end
  end

  jet_clock_gate u_data_gate (
    .clk(clk),
    .enable(read_issued),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    jet_data <= ram_data;
  end

endmodule
