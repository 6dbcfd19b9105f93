// ============================================================================
// dre_residual.sv    Skip add, clamp, beat packing and output queue
// ============================================================================

module dre_residual #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset_in,

  // Skip read, two cycles ahead of the pixel
  input  logic        lookahead_valid,
  input  logic [6:0]  lookahead_x,
  output logic        skip_read_request,
  output logic [6:0]  skip_read_column,
  input  logic [59:0] skip_data,

  // Pass
  input  logic [2:0]  skip_slot,
  input  logic        first_output_row,
  input  logic [7:0]  output_width,

  // Residual pixels
  input  logic        pixel_valid,
  input  logic [7:0]  pixel_x,
  input  logic        pixel_row_end,
  input  logic [7:0]  residual,
  output logic        row_done,

  // Beats to the output buffer
  output logic        beat_valid,
  output logic [59:0] beat_data,
  output logic        beat_last,
  output logic        beat_user,
  input  logic        beat_ready,
  output logic        beat_sent,
  output logic        idle
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  logic reset;

  always_ff @(posedge clk) reset <= reset_in;

  // ==========================================================================
  // Skip read
  // ==========================================================================

  assign skip_read_request = lookahead_valid;
  assign skip_read_column  = lookahead_x + 7'd4;

  // ==========================================================================
  // Add and clamp
  // ==========================================================================

  logic [9:0]         skip_pixel;
  logic signed [11:0] restored;
  logic [9:0]         clamped;
  logic               sum_valid;
  logic               sum_last;
  logic               sum_user;
  logic [9:0]         sum_pixel;
  logic               sum_clk;

  always_comb begin
    skip_pixel = '0;
    for (int slot = 0; slot < 6; slot++) begin
      skip_pixel = skip_pixel | (skip_data[10*slot +: 10] & {10{skip_slot == 3'(slot)}});
    end
  end

  assign restored = signed'({2'b00, skip_pixel}) + 12'(signed'(residual));

  always_comb begin
    if (restored < 12'sd0) begin
      clamped = 10'd0;
    end else if (restored > 12'sd1023) begin
      clamped = 10'd1023;
    end else begin
      clamped = restored[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
      row_done  <= 1'b0;
    end else begin
      sum_valid <= pixel_valid;
      row_done  <= pixel_row_end;
    end
  end

  dre_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (pixel_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_pixel <= clamped;
    sum_last  <= pixel_x == output_width - 8'd1;
    sum_user  <= first_output_row & (pixel_x == 8'd5);
  end

  // ==========================================================================
  // Beat packing
  // ==========================================================================

  logic [2:0]      pack_count;
  logic [4:0][9:0] pack_pixels;
  logic            push;

  assign push = sum_valid & (pack_count == 3'd5);

  always_ff @(posedge clk) begin
    if (reset) begin
      pack_count <= '0;
    end else if (sum_valid) begin
      if (pack_count == 3'd5) begin
        pack_count <= '0;
      end else begin
        pack_count <= pack_count + 3'd1;
      end
    end
  end

  for (genvar slot = 0; slot < 5; slot++) begin : g_pack
    logic       pack_clk;
    logic [9:0] stored;

    dre_clock_gate u_pack_gate (
      .clk       (clk),
      .enable    (sum_valid & (pack_count == 3'(slot))),
      .scan_en   (scan_en),
      .gated_clk (pack_clk)
    );

    always_ff @(posedge pack_clk) stored <= sum_pixel;

    assign pack_pixels[slot] = stored;
  end

  // ==========================================================================
  // Output queue
  // ==========================================================================

  logic [61:0]                  queue [QUEUE_DEPTH];
  logic [61:0]                  head;
  logic [POINTER_BITS-1:0]      write_pointer;
  logic [POINTER_BITS-1:0]      read_pointer;
  logic [POINTER_BITS:0]        count;
  logic                         pop;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic        entry_clk;
    logic [61:0] stored;

    dre_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push & (write_pointer == POINTER_BITS'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) stored <= {sum_user, sum_last, sum_pixel, pack_pixels};

    assign queue[entry] = stored;
  end

  assign beat_valid = (count != '0);
  assign pop        = beat_valid & beat_ready;
  assign beat_sent  = pop;
  assign head       = queue[read_pointer];
  assign beat_data  = head[59:0];
  assign beat_last  = head[60];
  assign beat_user  = head[61];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + POINTER_BITS'(1);
      end
      if (pop) begin
        read_pointer <= read_pointer + POINTER_BITS'(1);
      end
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

  assign idle = ~sum_valid & (pack_count == 3'd0) & (count == '0);

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks judge functional state. Scan shift (scan_en at 1) leaves the
  // registers holding scan data, so the checks are held off from the first
  // cycle of a shift until a reset has acted.
  logic check_off;

  always_ff @(posedge clk) check_off <= scan_en | (check_off & ~reset);

  always_ff @(posedge clk) begin
    if (!reset && !scan_en && !check_off) begin
      assert (!(push && (count == (POINTER_BITS+1)'(QUEUE_DEPTH))) || pop);
    end
  end

endmodule
