// ============================================================================
// dre_requant.sv    Accumulator shadow, requantization and row write
// ============================================================================

module dre_requant #(
  parameter int ARRAY_PIXELS = 5
) (
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic                                reset_in,

  // Group sums
  input  logic [ARRAY_PIXELS-1:0][7:0][23:0]  accumulators,
  input  logic                                sums_ready,
  input  logic                                sums_row_first,
  input  logic                                sums_row_last,

  // Requantization word copy
  input  logic [63:0]                         word_data,
  input  logic                                word_load,
  input  logic [4:0]                          word_index,

  // Layer pass
  input  logic [3:0]                          pass_layer,
  input  logic [1:0]                          row_slot,
  input  logic [7:0]                          output_width,

  // Line buffer write
  output logic [2:0][3:0]                     row_write_enable,
  output logic [6:0]                          row_write_address,
  output logic [63:0]                         row_write_data,
  output logic                                layer_done,

  // Residual
  output logic                                lookahead_valid,
  output logic [6:0]                          lookahead_x,
  output logic                                pixel_valid,
  output logic [7:0]                          pixel_x,
  output logic                                pixel_row_end,
  output logic [7:0]                          residual
);

  localparam int P = ARRAY_PIXELS;

  logic       reset;
  logic [3:0] layer;

  always_ff @(posedge clk) reset <= reset_in;

  // Local copy of the static layer select, which fans out to every lane
  always_ff @(posedge clk) layer <= pass_layer;

  // ==========================================================================
  // Requantization words
  // ==========================================================================

  logic [24:0][23:0] bias_word;
  logic [24:0][15:0] multiplier_word;
  logic [24:0][4:0]  shift_word;
  logic              relu_word;

  for (genvar word = 0; word < 25; word++) begin : g_word
    logic        word_clk;
    logic [23:0] bias;
    logic [15:0] multiplier;
    logic [4:0]  shift;

    dre_clock_gate u_word_gate (
      .clk       (clk),
      .enable    (word_load & (word_index == 5'(word))),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      bias       <= word_data[23:0];
      multiplier <= word_data[39:24];
      shift      <= word_data[44:40];
    end

    assign bias_word[word]       = bias;
    assign multiplier_word[word] = multiplier;
    assign shift_word[word]      = shift;

    if (word == 24) begin : g_relu
      always_ff @(posedge word_clk) relu_word <= word_data[48];
    end
  end

  // ==========================================================================
  // Lane words
  // ==========================================================================

  // The words of each lane are static over a pass, so they are selected into
  // registers one cycle after the layer or a requantization word changes.
  // The first column of a pass reaches the bias stage P + 15 cycles after
  // that load at the earliest.
  logic             lane_load;
  logic             lane_clk;
  logic [7:0][23:0] bias_select;
  logic [7:0][15:0] multiplier_select;
  logic [7:0][4:0]  shift_select;
  logic [7:0][23:0] lane_bias;
  logic [7:0][15:0] lane_multiplier;
  logic [7:0][4:0]  lane_shift;
  logic [7:0]       lane_shift_zero;
  logic             lane_relu;
  logic             lane_residual;
  logic [7:0]       lane_active;

  always_ff @(posedge clk) lane_load <= (pass_layer != layer) | word_load;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      bias_select[lane]       = (bias_word[lane]       & {24{layer[0]}})
                              | (bias_word[lane+8]     & {24{layer[1]}})
                              | (bias_word[lane+16]    & {24{layer[2]}});
      multiplier_select[lane] = (multiplier_word[lane]    & {16{layer[0]}})
                              | (multiplier_word[lane+8]  & {16{layer[1]}})
                              | (multiplier_word[lane+16] & {16{layer[2]}});
      shift_select[lane]      = (shift_word[lane]    & {5{layer[0]}})
                              | (shift_word[lane+8]  & {5{layer[1]}})
                              | (shift_word[lane+16] & {5{layer[2]}});
    end
    bias_select[0]       = bias_select[0]       | (bias_word[24]       & {24{layer[3]}});
    multiplier_select[0] = multiplier_select[0] | (multiplier_word[24] & {16{layer[3]}});
    shift_select[0]      = shift_select[0]      | (shift_word[24]      & {5{layer[3]}});
  end

  dre_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (lane_load),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // The shift is held as s - 1, which is what the shift stage applies
  always_ff @(posedge lane_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_bias[lane]       <= bias_select[lane];
      lane_multiplier[lane] <= multiplier_select[lane];
      lane_shift[lane]      <= shift_select[lane] - 5'd1;
      lane_shift_zero[lane] <= (shift_select[lane] == 5'd0);
    end
    lane_relu     <= ~layer[3] | relu_word;
    lane_residual <= layer[3];
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_active[lane] = ~layer[3];
    end
    lane_active[0] = 1'b1;
  end

  // ==========================================================================
  // Shadow
  // ==========================================================================

  logic [P-1:0][7:0][23:0] shadow;

  for (genvar px = 0; px < P; px++) begin : g_shadow
    logic             shadow_clk;
    logic [7:0][23:0] stored;

    dre_clock_gate u_shadow_gate (
      .clk       (clk),
      .enable    (sums_ready),
      .scan_en   (scan_en),
      .gated_clk (shadow_clk)
    );

    always_ff @(posedge shadow_clk) stored <= accumulators[px];

    assign shadow[px] = stored;
  end

  // ==========================================================================
  // Drain, one pixel column a cycle
  // ==========================================================================

  logic         drain_active;
  logic [P-1:0] drain_select;
  logic [7:0]   drain_x;
  logic         drain_row_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_active   <= 1'b0;
      drain_select   <= '0;
      drain_x        <= '0;
      drain_row_last <= 1'b0;
    end else if (sums_ready) begin
      drain_active   <= 1'b1;
      drain_select   <= P'(1);
      drain_row_last <= sums_row_last;
      if (sums_row_first) begin
        drain_x <= '0;
      end
    end else if (drain_active) begin
      drain_select <= drain_select << 1;
      drain_x      <= drain_x + 8'd1;
      if (drain_select[P-1]) begin
        drain_active <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Stage 0 column values
  // ==========================================================================

  logic [7:0][23:0] value_next;
  logic [23:0]      value_terms [8][P];
  logic [7:0][23:0] value_0;
  logic             value_clk;
  logic             valid_0;
  logic             write_ok_0;
  logic             row_end_0;
  logic [7:0]       x_0;

  for (genvar lane = 0; lane < 8; lane++) begin : g_value
    for (genvar px = 0; px < P; px++) begin : g_term
      assign value_terms[lane][px] = shadow[px][lane] & {24{drain_select[px]}};
    end

    always_comb begin
      value_next[lane] = '0;
      for (int px = 0; px < P; px++) begin
        value_next[lane] = value_next[lane] | value_terms[lane][px];
      end
    end
  end

  dre_clock_gate u_value_gate (
    .clk       (clk),
    .enable    (drain_active),
    .scan_en   (scan_en),
    .gated_clk (value_clk)
  );

  always_ff @(posedge value_clk) value_0 <= value_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= drain_active;
    end
  end

  always_ff @(posedge clk) begin
    x_0        <= drain_x;
    write_ok_0 <= drain_x < output_width;
    row_end_0  <= drain_row_last & drain_select[P-1];
  end

  // ==========================================================================
  // Carry-save compression
  // ==========================================================================

  // Three words to a sum and a carry word. The multi-operand adds of the bias
  // and product stages are compressed here by hand, because the synthesis
  // mapping of such an add ripples carries between columns and takes most of
  // a cycle. Only the final add of two words is left to the mapping.
  function automatic logic [41:0] compress_sum(logic [41:0] a, logic [41:0] b, logic [41:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [41:0] compress_carry(logic [41:0] a, logic [41:0] b, logic [41:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Words left after each level of three-to-two compression
  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  localparam int SUM_ROWS       = 9;
  localparam int SUM_LEVELS     = 4;
  localparam int PRODUCT_ROWS   = 16;
  localparam int PRODUCT_LEVELS = 6;

  // ==========================================================================
  // Stage 1 bias and L4 lane sum
  // ==========================================================================

  // Lane 0 adds its bias and, in L4, the seven other lane values. The sum is
  // kept to 25 bits, which holds every biased value.
  logic [41:0]      sum_rows [SUM_ROWS];
  logic [7:0][24:0] biased_next;
  logic [7:0][24:0] biased_1;
  logic             valid_1;
  logic             write_ok_1;
  logic             row_end_1;
  logic [7:0]       x_1;

  assign sum_rows[0] = 42'(signed'(lane_bias[0]));
  assign sum_rows[1] = 42'(signed'(value_0[0]));

  for (genvar lane = 1; lane < 8; lane++) begin : g_sum_row
    assign sum_rows[lane+1] = 42'(signed'(value_0[lane] & {24{lane_residual}}));
  end

  for (genvar level = 0; level < SUM_LEVELS; level++) begin : g_sum_level
    localparam int ROWS   = rows_after(SUM_ROWS, level);
    localparam int GROUPS = ROWS / 3;

    logic [41:0] words [ROWS];
    logic [41:0] reduced [rows_after(SUM_ROWS, level + 1)];

    for (genvar row = 0; row < ROWS; row++) begin : g_word
      if (level == 0) begin : g_first
        assign words[row] = sum_rows[row];
      end else begin : g_next
        assign words[row] = g_sum_level[level-1].reduced[row];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      assign reduced[2*group]   = compress_sum(words[3*group], words[3*group+1], words[3*group+2]);
      assign reduced[2*group+1] = compress_carry(words[3*group], words[3*group+1], words[3*group+2]);
    end

    for (genvar row = 3 * GROUPS; row < ROWS; row++) begin : g_pass
      assign reduced[row-GROUPS] = words[row];
    end
  end

  always_comb begin
    biased_next[0] = g_sum_level[SUM_LEVELS-1].reduced[0][24:0] + g_sum_level[SUM_LEVELS-1].reduced[1][24:0];
    for (int lane = 1; lane < 8; lane++) begin
      biased_next[lane] = 25'(signed'(value_0[lane])) + 25'(signed'(lane_bias[lane]));
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_stage_1
    logic        stage_clk;
    logic [24:0] stored;

    dre_clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (valid_0 & lane_active[lane]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) stored <= biased_next[lane];

    assign biased_1[lane] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
    end
  end

  always_ff @(posedge clk) begin
    x_1        <= x_0;
    write_ok_1 <= write_ok_0;
    row_end_1  <= row_end_0;
  end

  // ==========================================================================
  // Stage 2 product in carry-save form
  // ==========================================================================

  // One row for each multiplier bit. The sign bit of each row is inverted
  // and the correction 2^41 + 2^40 + 2^24 is folded into row 0, so that no
  // row needs sign extension.
  logic [7:0][41:0] product_sum_2;
  logic [7:0][41:0] product_carry_2;
  logic             valid_2;
  logic             write_ok_2;
  logic             row_end_2;
  logic [7:0]       x_2;

  for (genvar lane = 0; lane < 8; lane++) begin : g_stage_2
    logic        stage_clk;
    logic [41:0] rows [PRODUCT_ROWS];
    logic [15:0] negative;
    logic [41:0] sum;
    logic [41:0] carry;

    for (genvar row = 0; row < PRODUCT_ROWS; row++) begin : g_product_row
      logic [23:0] magnitude;

      assign negative[row] = lane_multiplier[lane][row] & biased_1[lane][24];
      assign magnitude     = biased_1[lane][23:0] & {24{lane_multiplier[lane][row]}};

      if (row == 0) begin : g_corrected
        assign rows[row] = {2'b11, 14'd0, ~negative[row], negative[row], magnitude};
      end else begin : g_plain
        assign rows[row] = {17'd0, ~negative[row], magnitude} << row;
      end
    end

    for (genvar level = 0; level < PRODUCT_LEVELS; level++) begin : g_level
      localparam int ROWS   = rows_after(PRODUCT_ROWS, level);
      localparam int GROUPS = ROWS / 3;

      logic [41:0] words [ROWS];
      logic [41:0] reduced [rows_after(PRODUCT_ROWS, level + 1)];

      for (genvar row = 0; row < ROWS; row++) begin : g_word
        if (level == 0) begin : g_first
          assign words[row] = rows[row];
        end else begin : g_next
          assign words[row] = g_level[level-1].reduced[row];
        end
      end

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        assign reduced[2*group]   = compress_sum(words[3*group], words[3*group+1], words[3*group+2]);
        assign reduced[2*group+1] = compress_carry(words[3*group], words[3*group+1], words[3*group+2]);
      end

      for (genvar row = 3 * GROUPS; row < ROWS; row++) begin : g_pass
        assign reduced[row-GROUPS] = words[row];
      end
    end

    dre_clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (valid_1 & lane_active[lane]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      sum   <= g_level[PRODUCT_LEVELS-1].reduced[0];
      carry <= g_level[PRODUCT_LEVELS-1].reduced[1];
    end

    assign product_sum_2[lane]   = sum;
    assign product_carry_2[lane] = carry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    x_2        <= x_1;
    write_ok_2 <= write_ok_1;
    row_end_2  <= row_end_1;
  end

  // ==========================================================================
  // Stage 3 product
  // ==========================================================================

  logic [7:0][41:0] product_3;
  logic             valid_3;
  logic             write_ok_3;
  logic             row_end_3;
  logic [7:0]       x_3;

  for (genvar lane = 0; lane < 8; lane++) begin : g_stage_3
    logic        stage_clk;
    logic [41:0] stored;

    dre_clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (valid_2 & lane_active[lane]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) stored <= product_sum_2[lane] + product_carry_2[lane];

    assign product_3[lane] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    x_3        <= x_2;
    write_ok_3 <= write_ok_2;
    row_end_3  <= row_end_2;
  end

  // ==========================================================================
  // Stage 4 shift
  // ==========================================================================

  // Shifting by s - 1 here and halving with rounding in stage 5 gives
  // floor((p + 2^(s-1)) / 2^s). A shift of 0 doubles instead.
  logic [7:0][41:0] shifted_4;
  logic             valid_4;
  logic             write_ok_4;
  logic             row_end_4;
  logic [7:0]       x_4;

  for (genvar lane = 0; lane < 8; lane++) begin : g_stage_4
    logic               stage_clk;
    logic signed [41:0] shifted;
    logic        [41:0] stored;

    always_comb begin
      if (lane_shift_zero[lane]) begin
        shifted = signed'(product_3[lane]) <<< 1;
      end else begin
        shifted = signed'(product_3[lane]) >>> lane_shift[lane];
      end
    end

    dre_clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (valid_3 & lane_active[lane]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) stored <= shifted;

    assign shifted_4[lane] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    x_4        <= x_3;
    write_ok_4 <= write_ok_3;
    row_end_4  <= row_end_3;
  end

  // ==========================================================================
  // Stage 5 round, saturate and ReLU
  // ==========================================================================

  logic [7:0][7:0] result_5;
  logic            valid_5;
  logic            write_ok_5;
  logic            row_end_5;
  logic [7:0]      x_5;

  for (genvar lane = 0; lane < 8; lane++) begin : g_stage_5
    logic               stage_clk;
    logic signed [41:0] rounded;
    logic        [7:0]  result;
    logic        [7:0]  stored;

    assign rounded = (signed'(shifted_4[lane]) + 42'sd1) >>> 1;

    always_comb begin
      if (rounded > 42'sd127) begin
        result = 8'd127;
      end else if (rounded < -42'sd128) begin
        result = 8'h80;
      end else begin
        result = rounded[7:0];
      end
      if (lane_relu && result[7]) begin
        result = 8'd0;
      end
    end

    dre_clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (valid_4 & lane_active[lane]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) stored <= result;

    assign result_5[lane] = stored;
  end

  logic [3:0] write_slot;

  assign write_slot = {4{valid_4 & write_ok_4}} & (4'd1 << row_slot);

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_5          <= 1'b0;
      row_write_enable <= '0;
    end else begin
      valid_5          <= valid_4;
      row_write_enable <= {write_slot & {4{layer[2]}}, write_slot & {4{layer[1]}}, write_slot & {4{layer[0]}}};
    end
  end

  always_ff @(posedge clk) begin
    x_5        <= x_4;
    write_ok_5 <= write_ok_4;
    row_end_5  <= row_end_4;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks judge functional state. Scan shift (scan_en at 1) leaves the
  // registers holding scan data, so the checks are held off from the first
  // cycle of a shift until a reset has acted.
  logic check_off;

  always_ff @(posedge clk) check_off <= scan_en | (check_off & ~reset);

  // The lane words never reload while a column that reads them is in flight
  always_ff @(posedge clk) begin
    if (!reset && !scan_en && !check_off) begin
      assert (!(lane_load && (valid_0 || valid_1 || valid_2 || valid_3 || valid_4)));
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign row_write_address = x_5[6:0];
  assign row_write_data    = result_5;
  assign layer_done        = valid_5 & row_end_5 & ~layer[3];

  assign lookahead_valid   = valid_2 & write_ok_2 & layer[3];
  assign lookahead_x       = x_2[6:0];
  assign pixel_valid       = valid_5 & write_ok_5 & layer[3];
  assign pixel_x           = x_5;
  assign pixel_row_end     = valid_5 & row_end_5 & layer[3];
  assign residual          = result_5[0];

endmodule
