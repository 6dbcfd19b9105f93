// ============================================================================
// dre_line_buffer.sv    Row macros, read buses and input row writes
// ============================================================================

module dre_line_buffer (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            reset_in,

  // Window column reads
  input  logic            fetch_valid,
  input  logic [6:0]      fetch_column,
  input  logic [3:0]      layer,
  input  logic [1:0]      row_slot,
  output logic [2:0][63:0] bus_words,

  // Layer output rows
  input  logic [2:0][3:0] row_write_enable,
  input  logic [6:0]      row_write_address,
  input  logic [63:0]     row_write_data,

  // Input luma rows
  input  logic            input_write_request,
  input  logic [6:0]      input_write_column,
  input  logic [9:0]      input_write_pixel,
  input  logic [1:0]      input_luma_slot,
  input  logic [2:0]      input_skip_slot,
  output logic            input_write_accept,

  // Skip reads
  input  logic            skip_read_request,
  input  logic [6:0]      skip_read_column,
  output logic [59:0]     skip_data,

  // Stripe width, for the address checks
  input  logic [7:0]      input_width
);

  logic reset;

  always_ff @(posedge clk) reset <= reset_in;

  // ==========================================================================
  // Read request registers
  // ==========================================================================

  logic [6:0]      read_address;
  logic            read_luma;
  logic [2:0][3:0] read_enable;
  logic [3:0]      slot_used;

  // Three of the four row slots hold the window rows
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_used[slot] = (2'(slot) != 2'(row_slot + 2'd3));
    end
  end

  always_ff @(posedge clk) read_address <= fetch_column;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_luma   <= 1'b0;
      read_enable <= '0;
    end else begin
      read_luma   <= fetch_valid & layer[0];
      read_enable <= {{4{fetch_valid & layer[3]}} & slot_used,
                      {4{fetch_valid & layer[2]}} & slot_used,
                      {4{fetch_valid & layer[1]}} & slot_used};
    end
  end

  // Bus select, static over a layer pass
  logic [3:0] bus_layer;
  logic [1:0] bus_slot;

  always_ff @(posedge clk) begin
    bus_layer <= layer;
    bus_slot  <= row_slot;
  end

  // ==========================================================================
  // Input row write registers
  // ==========================================================================

  // The luma and skip words hold several rows of one column, so an input
  // write meeting a read of the same column waits one cycle.
  logic        luma_read_conflict;
  logic        skip_read_conflict;
  logic        input_write;
  logic [6:0]  input_address;
  logic [9:0]  input_pixel;
  logic [3:0]  luma_field;
  logic [5:0]  skip_field;
  logic        input_clk;

  assign luma_read_conflict = fetch_valid & layer[0] & (fetch_column == input_write_column);
  assign skip_read_conflict = skip_read_request & (skip_read_column == input_write_column);
  assign input_write_accept = input_write_request & ~luma_read_conflict & ~skip_read_conflict;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_write <= 1'b0;
    end else begin
      input_write <= input_write_accept;
    end
  end

  dre_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (input_write_accept),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_address <= input_write_column;
    input_pixel   <= input_write_pixel;
    for (int slot = 0; slot < 4; slot++) begin
      luma_field[slot] <= (input_luma_slot == 2'(slot));
    end
    for (int slot = 0; slot < 6; slot++) begin
      skip_field[slot] <= (input_skip_slot == 3'(slot));
    end
  end

  logic [63:0] luma_write_data;
  logic [63:0] luma_write_mask;
  logic [63:0] skip_write_data;
  logic [63:0] skip_write_mask;

  always_comb begin
    luma_write_data = '0;
    luma_write_mask = '0;
    skip_write_data = '0;
    skip_write_mask = '0;
    for (int slot = 0; slot < 4; slot++) begin
      luma_write_data[10*slot +: 10] = input_pixel;
      luma_write_mask[10*slot +: 10] = {10{luma_field[slot]}};
    end
    for (int slot = 0; slot < 6; slot++) begin
      skip_write_data[10*slot +: 10] = input_pixel;
      skip_write_mask[10*slot +: 10] = {10{skip_field[slot]}};
    end
  end

  // ==========================================================================
  // Skip read registers
  // ==========================================================================

  logic       skip_read;
  logic [6:0] skip_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      skip_read <= 1'b0;
    end else begin
      skip_read <= skip_read_request;
    end
  end

  always_ff @(posedge clk) skip_address <= skip_read_column;

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [2:0][3:0][63:0] layer_data;
  logic [39:0]           luma_data;
  logic [63:0]           all_ones;

  assign all_ones = '1;

  dre_sram_1r1w #(.DATA_BITS(40)) u_luma (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_luma),
    .read_address  (read_address),
    .read_data     (luma_data),
    .write_enable  (input_write),
    .write_address (input_address),
    .write_data    (luma_write_data),
    .write_mask    (luma_write_mask)
  );

  dre_sram_1r1w #(.DATA_BITS(60)) u_skip (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (skip_read),
    .read_address  (skip_address),
    .read_data     (skip_data),
    .write_enable  (input_write),
    .write_address (input_address),
    .write_data    (skip_write_data),
    .write_mask    (skip_write_mask)
  );

  dre_sram_1r1w u_lbuf_l2_r0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[0][0]),
    .read_address  (read_address),
    .read_data     (layer_data[0][0]),
    .write_enable  (row_write_enable[0][0]),
    .write_address (row_write_address),
    .write_data    (row_write_data),
    .write_mask    (all_ones)
  );

  dre_sram_1r1w u_lbuf_l2_r1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[0][1]),
    .read_address  (read_address),
    .read_data     (layer_data[0][1]),
    .write_enable  (row_write_enable[0][1]),
    .write_address (row_write_address),
    .write_data    (row_write_data),
    .write_mask    (all_ones)
  );

  dre_sram_1r1w u_lbuf_l2_r2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[0][2]),
    .read_address  (read_address),
    .read_data     (layer_data[0][2]),
    .write_enable  (row_write_enable[0][2]),
    .write_address (row_write_address),
    .write_data    (row_write_data),
    .write_mask    (all_ones)
  );

  dre_sram_1r1w u_lbuf_l2_r3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[0][3]),
    .read_address  (read_address),
    .read_data     (layer_data[0][3]),
    .write_enable  (row_write_enable[0][3]),
    .write_address (row_write_address),
    .write_data    (row_write_data),
    .write_mask    (all_ones)
  );

  dre_sram_1r1w u_lbuf_l3_r0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[1][0]),
    .read_address  (read_address),
    .read_data     (layer_data[1][0]),
    .write_enable  (row_write_enable[1][0]),
    .write_address (row_write_address),
    .write_data    (row_write_data),
    .write_mask    (all_ones)
  );

  dre_sram_1r1w u_lbuf_l3_r1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[1][1]),
    .read_address  (read_address),
    .read_data     (layer_data[1][1]),
    .write_enable  (row_write_enable[1][1]),
    .write_address (row_write_address),
    .write_data    (row_write_data),
    .write_mask    (all_ones)
  );

  dre_sram_1r1w u_lbuf_l3_r2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[1][2]),
    .read_address  (read_address),
    .read_data     (layer_data[1][2]),
    .write_enable  (row_write_enable[1][2]),
    .write_address (row_write_address),
    .write_data    (row_write_data),
    .write_mask    (all_ones)
  );

  dre_sram_1r1w u_lbuf_l3_r3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[1][3]),
    .read_address  (read_address),
    .read_data     (layer_data[1][3]),
    .write_enable  (row_write_enable[1][3]),
    .write_address (row_write_address),
    .write_data    (row_write_data),
    .write_mask    (all_ones)
  );

  dre_sram_1r1w u_lbuf_l4_r0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[2][0]),
    .read_address  (read_address),
    .read_data     (layer_data[2][0]),
    .write_enable  (row_write_enable[2][0]),
    .write_address (row_write_address),
    .write_data    (row_write_data),
    .write_mask    (all_ones)
  );

  dre_sram_1r1w u_lbuf_l4_r1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[2][1]),
    .read_address  (read_address),
    .read_data     (layer_data[2][1]),
    .write_enable  (row_write_enable[2][1]),
    .write_address (row_write_address),
    .write_data    (row_write_data),
    .write_mask    (all_ones)
  );

  dre_sram_1r1w u_lbuf_l4_r2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[2][2]),
    .read_address  (read_address),
    .read_data     (layer_data[2][2]),
    .write_enable  (row_write_enable[2][2]),
    .write_address (row_write_address),
    .write_data    (row_write_data),
    .write_mask    (all_ones)
  );

  dre_sram_1r1w u_lbuf_l4_r3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[2][3]),
    .read_address  (read_address),
    .read_data     (layer_data[2][3]),
    .write_enable  (row_write_enable[2][3]),
    .write_address (row_write_address),
    .write_data    (row_write_data),
    .write_mask    (all_ones)
  );

  // ==========================================================================
  // Read buses
  // ==========================================================================

  // Each slot word joins the layer groups in an AND-OR, then each window row
  // takes its slot, rotated by the pass's first row.
  logic [3:0][63:0] slot_words;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot_word
    assign slot_words[slot] = {54'd0, luma_data[10*slot +: 10] & {10{bus_layer[0]}}}
                            | (layer_data[0][slot] & {64{bus_layer[1]}})
                            | (layer_data[1][slot] & {64{bus_layer[2]}})
                            | (layer_data[2][slot] & {64{bus_layer[3]}});
  end

  for (genvar row = 0; row < 3; row++) begin : g_bus_word
    logic [1:0] slot;

    assign slot = bus_slot + 2'(row);

    always_comb begin
      case (slot)
        2'd0:    bus_words[row] = slot_words[0];
        2'd1:    bus_words[row] = slot_words[1];
        2'd2:    bus_words[row] = slot_words[2];
        default: bus_words[row] = slot_words[3];
      endcase
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks judge functional state. Scan shift (scan_en at 1) leaves the
  // registers holding scan data, so the checks are held off from the first
  // cycle of a shift until a reset has acted.
  logic check_off;

  always_ff @(posedge clk) check_off <= scan_en | (check_off & ~reset);

  // An input row write never meets a read of the same word, and no write
  // reaches the width of the row it writes (W_in for luma and skip, and
  // W_in - 2, W_in - 4 and W_in - 6 for the layer buffers).
  always_ff @(posedge clk) begin
    if (!reset && !scan_en && !check_off) begin
      assert (!(input_write && read_luma && (input_address == read_address)));
      assert (!(input_write && skip_read && (input_address == skip_address)));
      assert (!input_write || ({1'b0, input_address} < input_width));
    end
  end

  for (genvar group = 0; group < 3; group++) begin : g_width_check
    logic [7:0] layer_width;

    assign layer_width = input_width - 8'(2 * (group + 1));

    always_ff @(posedge clk) begin
      if (!reset && !scan_en && !check_off) begin
        assert (!(|row_write_enable[group]) || ({1'b0, row_write_address} < layer_width));
      end
    end
  end

endmodule
