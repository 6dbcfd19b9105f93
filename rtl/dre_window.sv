// ============================================================================
// dre_window.sv    Three-row window and staging columns
// ============================================================================

module dre_window #(
  parameter int ARRAY_PIXELS = 5
) (
  input  logic                           clk,
  input  logic                           scan_en,
  input  logic                           reset_in,

  // Column fill from the read buses
  input  logic [2:0][63:0]               bus_words,
  input  logic                           fetch_valid,
  input  logic [ARRAY_PIXELS-1:0]        fetch_slot,

  // Tap control, stage 2
  input  logic                           tap_valid,
  input  logic                           tap_group_start,
  input  logic                           tap_pass_start,
  input  logic [1:0]                     tap_kx,
  input  logic [2:0]                     tap_row,

  // Words for the operand stage
  output logic [ARRAY_PIXELS-1:0][63:0]  tap_words
);

  localparam int P = ARRAY_PIXELS;

  logic reset;

  always_ff @(posedge clk) reset <= reset_in;

  // ==========================================================================
  // Fetch alignment
  // ==========================================================================

  // A fetch request reaches the buses three cycles after the sequencer issues
  // it, through the read address register, the macro and its output register.
  logic [2:0]         fill_valid;
  logic [2:0][P-1:0]  fill_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid <= '0;
    end else begin
      fill_valid <= {fill_valid[1:0], fetch_valid};
    end
  end

  always_ff @(posedge clk) begin
    fill_slot <= {fill_slot[1:0], fetch_slot};
  end

  // ==========================================================================
  // Staging columns
  // ==========================================================================

  logic [P-1:0][2:0][63:0] staging;

  for (genvar slot = 0; slot < P; slot++) begin : g_staging
    logic             staging_clk;
    logic [2:0][63:0] stored;

    dre_clock_gate u_staging_gate (
      .clk       (clk),
      .enable    (fill_valid[2] & fill_slot[2][slot]),
      .scan_en   (scan_en),
      .gated_clk (staging_clk)
    );

    always_ff @(posedge staging_clk) stored <= bus_words;

    assign staging[slot] = stored;
  end

  // ==========================================================================
  // Window
  // ==========================================================================

  // The window loads the staged group at the first tap and shifts one column
  // left at the first tap of the second and third kernel columns, taking the
  // next group's first and second columns from staging.
  logic [P-1:0][2:0][63:0] window;
  logic [P-1:0][2:0][63:0] window_next;
  logic                    window_clk;

  for (genvar px = 0; px < P - 1; px++) begin : g_window_next
    assign window_next[px] = tap_group_start ? staging[px] : window[px+1];
  end

  always_comb begin
    if (tap_group_start) begin
      window_next[P-1] = staging[P-1];
    end else if (tap_kx == 2'd1) begin
      window_next[P-1] = staging[0];
    end else begin
      window_next[P-1] = staging[1];
    end
  end

  dre_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (tap_valid & (tap_group_start | tap_pass_start)),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) window <= window_next;

  // ==========================================================================
  // Kernel row select
  // ==========================================================================

  for (genvar px = 0; px < P; px++) begin : g_row_select
    logic [2:0] row_select;

    always_ff @(posedge clk) row_select <= tap_row;

    assign tap_words[px] = (window[px][0] & {64{row_select[0]}})
                         | (window[px][1] & {64{row_select[1]}})
                         | (window[px][2] & {64{row_select[2]}});
  end

endmodule
