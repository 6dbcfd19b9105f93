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

  // Lane words for the current layer
  logic [7:0][23:0] lane_bias;
  logic [7:0][15:0] lane_multiplier;
  logic [7:0][4:0]  lane_shift;
  logic             lane_relu;
  logic [7:0]       lane_active;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_bias[lane]       = (bias_word[lane]       & {24{layer[0]}})
                            | (bias_word[lane+8]     & {24{layer[1]}})
                            | (bias_word[lane+16]    & {24{layer[2]}});
      lane_multiplier[lane] = (multiplier_word[lane]    & {16{layer[0]}})
                            | (multiplier_word[lane+8]  & {16{layer[1]}})
                            | (multiplier_word[lane+16] & {16{layer[2]}});
      lane_shift[lane]      = (shift_word[lane]    & {5{layer[0]}})
                            | (shift_word[lane+8]  & {5{layer[1]}})
                            | (shift_word[lane+16] & {5{layer[2]}});
      lane_active[lane]     = ~layer[3];
    end
    lane_bias[0]       = lane_bias[0]       | (bias_word[24]       & {24{layer[3]}});
    lane_multiplier[0] = lane_multiplier[0] | (multiplier_word[24] & {16{layer[3]}});
    lane_shift[0]      = lane_shift[0]      | (shift_word[24]      & {5{layer[3]}});
    lane_active[0]     = 1'b1;
    lane_relu          = ~layer[3] | relu_word;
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
  // Stage 1 bias and L4 lane sum
  // ==========================================================================

  logic signed [26:0] lane_sum;
  logic [7:0][24:0]   biased_next;
  logic [7:0][24:0]   biased_1;
  logic               valid_1;
  logic               write_ok_1;
  logic               row_end_1;
  logic [7:0]         x_1;

  always_comb begin
    lane_sum = '0;
    for (int lane = 0; lane < 8; lane++) begin
      lane_sum = lane_sum + 27'(signed'(value_0[lane]));
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      biased_next[lane] = 25'(signed'(value_0[lane])) + 25'(signed'(lane_bias[lane]));
    end
    if (layer[3]) begin
      biased_next[0] = 25'(lane_sum + 27'(signed'(lane_bias[0])));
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
  // Stage 2 partial products
  // ==========================================================================

  // The 25 x 16 product is split into two 25 x 8 products, added in stage 3.
  logic [7:0][32:0] high_product;
  logic [7:0][32:0] low_product;
  logic             valid_2;
  logic             write_ok_2;
  logic             row_end_2;
  logic [7:0]       x_2;

  for (genvar lane = 0; lane < 8; lane++) begin : g_stage_2
    logic        stage_clk;
    logic [32:0] high;
    logic [32:0] low;

    dre_clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (valid_1 & lane_active[lane]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      high <= signed'(biased_1[lane]) * signed'({1'b0, lane_multiplier[lane][15:8]});
      low  <= signed'(biased_1[lane]) * signed'({1'b0, lane_multiplier[lane][7:0]});
    end

    assign high_product[lane] = high;
    assign low_product[lane]  = low;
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
  // Stage 3 product and shift
  // ==========================================================================

  // Shifting by s - 1 here and halving with rounding in stage 4 gives
  // floor((p + 2^(s-1)) / 2^s). A shift of 0 doubles instead.
  logic [7:0][41:0] shifted_3;
  logic             valid_3;
  logic             write_ok_3;
  logic             row_end_3;
  logic [7:0]       x_3;

  for (genvar lane = 0; lane < 8; lane++) begin : g_stage_3
    logic               stage_clk;
    logic signed [41:0] product;
    logic signed [41:0] shifted;
    logic        [41:0] stored;

    assign product = 42'(signed'({high_product[lane], 8'd0})) + 42'(signed'(low_product[lane]));

    always_comb begin
      if (lane_shift[lane] == 5'd0) begin
        shifted = product <<< 1;
      end else begin
        shifted = product >>> (lane_shift[lane] - 5'd1);
      end
    end

    dre_clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (valid_2 & lane_active[lane]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) stored <= shifted;

    assign shifted_3[lane] = stored;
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
  // Stage 4 round, saturate and ReLU
  // ==========================================================================

  logic [7:0][7:0] result_4;
  logic            valid_4;
  logic            write_ok_4;
  logic            row_end_4;
  logic [7:0]      x_4;

  for (genvar lane = 0; lane < 8; lane++) begin : g_stage_4
    logic               stage_clk;
    logic signed [41:0] rounded;
    logic        [7:0]  result;
    logic        [7:0]  stored;

    assign rounded = (signed'(shifted_3[lane]) + 42'sd1) >>> 1;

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
      .enable    (valid_3 & lane_active[lane]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) stored <= result;

    assign result_4[lane] = stored;
  end

  logic [3:0] write_slot;

  assign write_slot = {4{valid_3 & write_ok_3}} & (4'd1 << row_slot);

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_4          <= 1'b0;
      row_write_enable <= '0;
    end else begin
      valid_4          <= valid_3;
      row_write_enable <= {write_slot & {4{layer[2]}}, write_slot & {4{layer[1]}}, write_slot & {4{layer[0]}}};
    end
  end

  always_ff @(posedge clk) begin
    x_4        <= x_3;
    write_ok_4 <= write_ok_3;
    row_end_4  <= row_end_3;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign row_write_address = x_4[6:0];
  assign row_write_data    = result_4;
  assign layer_done        = valid_4 & row_end_4 & ~layer[3];

  assign lookahead_valid   = valid_1 & write_ok_1 & layer[3];
  assign lookahead_x       = x_1[6:0];
  assign pixel_valid       = valid_4 & write_ok_4 & layer[3];
  assign pixel_x           = x_4;
  assign pixel_row_end     = valid_4 & row_end_4 & layer[3];
  assign residual          = result_4[0];

endmodule
