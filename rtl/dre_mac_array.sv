// ============================================================================
// dre_mac_array.sv    Eight lanes by ARRAY_PIXELS multiply-accumulates
// ============================================================================

module dre_mac_array #(
  parameter int ARRAY_PIXELS = 5
) (
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic                                 reset_in,

  // Operands
  input  logic [ARRAY_PIXELS-1:0][63:0]        tap_words,
  input  logic [63:0]                          weight_word,

  // Tap control, stage 2
  input  logic                                 tap_valid,
  input  logic                                 tap_first,
  input  logic                                 tap_last,
  input  logic [7:0]                           tap_channel,
  input  logic                                 tap_row_first,
  input  logic                                 tap_row_last,
  input  logic                                 layer_luma,
  input  logic                                 layer_residual,

  // Group sums
  output logic [ARRAY_PIXELS-1:0][7:0][23:0]   accumulators,
  output logic                                 sums_ready,
  output logic                                 sums_row_first,
  output logic                                 sums_row_last
);

  localparam int P = ARRAY_PIXELS;

  logic reset;

  always_ff @(posedge clk) reset <= reset_in;

  // ==========================================================================
  // Stage 3 control
  // ==========================================================================

  logic                   valid_3;
  logic                   first_3;
  logic                   last_3;
  logic                   row_first_3;
  logic                   row_last_3;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= tap_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_3     <= tap_first;
    last_3      <= tap_last;
    row_first_3 <= tap_row_first;
    row_last_3  <= tap_row_last;
  end

  // ==========================================================================
  // Stage 4 operands
  // ==========================================================================

  logic                   weight_clk;
  logic [7:0][7:0]        lane_weight;
  logic [P-1:0][7:0][9:0] activation;
  logic [P-1:0]           valid_4;
  logic [P-1:0]           first_4;
  logic                   last_4;
  logic                   row_first_4;
  logic                   row_last_4;

  dre_clock_gate u_weight_gate (
    .clk       (clk),
    .enable    (valid_3),
    .scan_en   (scan_en),
    .gated_clk (weight_clk)
  );

  always_ff @(posedge weight_clk) lane_weight <= weight_word;

  // Activation formation, with its own select copies in each pixel column to
  // keep the fan-out local
  for (genvar px = 0; px < P; px++) begin : g_operand
    logic [63:0]     word;
    logic [7:0]      channel;
    logic            luma;
    logic            residual;
    logic [7:0]      channel_byte;
    logic [9:0]      shared;
    logic [7:0][9:0] activation_next;
    logic            activation_clk;
    logic [7:0][9:0] stored;

    always_ff @(posedge clk) begin
      channel  <= tap_channel;
      luma     <= layer_luma;
      residual <= layer_residual;
    end

    assign word = tap_words[px];

    always_comb begin
      channel_byte = 8'd0;
      for (int ci = 0; ci < 8; ci++) begin
        channel_byte = channel_byte | (word[8*ci +: 8] & {8{channel[ci]}});
      end
    end

    assign shared = luma ? word[9:0] : {2'b00, channel_byte};

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      assign activation_next[lane] = residual ? {2'b00, word[8*lane +: 8]} : shared;
    end

    dre_clock_gate u_activation_gate (
      .clk       (clk),
      .enable    (valid_3),
      .scan_en   (scan_en),
      .gated_clk (activation_clk)
    );

    always_ff @(posedge activation_clk) stored <= activation_next;

    assign activation[px] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_4 <= '0;
    end else begin
      valid_4 <= {P{valid_3}};
    end
  end

  always_ff @(posedge clk) begin
    first_4     <= {P{first_3}};
    last_4      <= last_3;
    row_first_4 <= row_first_3;
    row_last_4  <= row_last_3;
  end

  // ==========================================================================
  // Product and accumulator stages
  // ==========================================================================

  logic [P-1:0] valid_5;
  logic [P-1:0] first_5;
  logic         last_5;
  logic         row_first_5;
  logic         row_last_5;
  logic         valid_6;
  logic         last_6;
  logic         row_first_6;
  logic         row_last_6;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_5 <= '0;
      valid_6 <= 1'b0;
    end else begin
      valid_5 <= valid_4;
      valid_6 <= valid_5[0];
    end
  end

  always_ff @(posedge clk) begin
    first_5     <= first_4;
    last_5      <= last_4;
    row_first_5 <= row_first_4;
    row_last_5  <= row_last_4;
    last_6      <= last_5;
    row_first_6 <= row_first_5;
    row_last_6  <= row_last_5;
  end

  for (genvar px = 0; px < P; px++) begin : g_column
    logic product_clk;
    logic accumulator_clk;

    dre_clock_gate u_product_gate (
      .clk       (clk),
      .enable    (valid_4[px]),
      .scan_en   (scan_en),
      .gated_clk (product_clk)
    );

    dre_clock_gate u_accumulator_gate (
      .clk       (clk),
      .enable    (valid_5[px]),
      .scan_en   (scan_en),
      .gated_clk (accumulator_clk)
    );

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      dre_mac u_mac (
        .product_clk     (product_clk),
        .accumulator_clk (accumulator_clk),
        .weight          (lane_weight[lane]),
        .activation      (activation[px][lane]),
        .first           (first_5[px]),
        .accumulator     (accumulators[px][lane])
      );
    end
  end

  assign sums_ready     = valid_6 & last_6;
  assign sums_row_first = row_first_6;
  assign sums_row_last  = row_last_6;

endmodule
