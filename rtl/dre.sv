// ============================================================================
// dre.sv    Detail restoration engine top level
// ============================================================================

module dre #(
  parameter int ARRAY_PIXELS = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  input  logic        m_axis_tready
);

  localparam int P            = ARRAY_PIXELS;
  localparam int QUEUE_DEPTH  = 4;
  localparam int QUEUE_PIXELS = 6 * QUEUE_DEPTH;

  // ==========================================================================
  // Reset tree
  // ==========================================================================

  // rst_n is sampled here, copied once for each unit, and registered a third
  // time inside each unit, so control registers see it three cycles later.
  localparam int UNITS = 10;

  logic             reset_sampled;
  logic [UNITS-1:0] reset_unit;

  always_ff @(posedge clk) reset_sampled <= ~rst_n;

  always_ff @(posedge clk) reset_unit <= {UNITS{reset_sampled}};

  // The stream port registers close at the first edge that samples rst_n
  // low and stay closed until the unit reset has acted and ended: rst_n
  // itself and reset_sampled clear them here, and each port unit adds its
  // own copy and its own reset register.
  logic port_off;

  assign port_off = ~rst_n | reset_sampled;

  // Chains are stitched in the netlist
  assign scan_out = 8'd0;

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  // Input slice to parser
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        beat_take;

  // Parser to weight store and line buffer
  logic        weight_write;
  logic [7:0]  weight_address;
  logic [63:0] weight_data;
  logic        swap;
  logic        copy_busy;
  logic        input_write_request;
  logic [6:0]  input_write_column;
  logic [9:0]  input_write_pixel;
  logic [1:0]  input_luma_slot;
  logic [2:0]  input_skip_slot;
  logic        input_write_accept;

  // Stripe
  logic        geometry_valid;
  logic [7:0]  input_width;
  logic [13:0] rows_written;
  logic        stripe_start;
  logic        geometry_done;
  logic [13:0] schedules_done;
  logic        sequencer_idle;
  logic        output_idle;
  logic        residual_idle;
  logic        stream_empty;

  // Layer pass
  logic [3:0]  layer;
  logic [1:0]  row_slot;
  logic [2:0]  skip_slot;
  logic        first_output_row;
  logic [7:0]  output_width;

  // Fetch and window
  logic                 fetch_valid;
  logic [6:0]           fetch_column;
  logic [P-1:0]         fetch_slot;
  logic [2:0][63:0]     bus_words;
  logic [P-1:0][63:0]   tap_words;

  // Taps
  logic        tap_read;
  logic [7:0]  tap_address;
  logic        tap_valid;
  logic        tap_group_start;
  logic        tap_pass_start;
  logic        tap_group_end;
  logic [1:0]  tap_kx;
  logic [2:0]  tap_row;
  logic [7:0]  tap_channel;
  logic        tap_row_first;
  logic        tap_row_last;
  logic [63:0] weight_word;
  logic        word_load;
  logic [4:0]  word_index;

  // Sums and requantization
  logic [P-1:0][7:0][23:0] accumulators;
  logic                    sums_ready;
  logic                    sums_row_first;
  logic                    sums_row_last;
  logic [2:0][3:0]         row_write_enable;
  logic [6:0]              row_write_address;
  logic [63:0]             row_write_data;
  logic                    layer_done;

  // Residual and output
  logic        lookahead_valid;
  logic [6:0]  lookahead_x;
  logic        skip_read_request;
  logic [6:0]  skip_read_column;
  logic [59:0] skip_data;
  logic        pixel_valid;
  logic [7:0]  pixel_x;
  logic        pixel_row_end;
  logic [7:0]  residual;
  logic        row_done;
  logic        out_beat_valid;
  logic [59:0] out_beat_data;
  logic        out_beat_last;
  logic        out_beat_user;
  logic        out_beat_ready;
  logic        beat_sent;

  assign output_idle = residual_idle & stream_empty;

  // ==========================================================================
  // Units
  // ==========================================================================

  dre_stream_in u_stream_in (
    .clk           (clk),
    .scan_en       (scan_en),
    .reset_in      (reset_unit[0]),
    .port_off      (port_off),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_take     (beat_take),
    .geometry_done (geometry_done)
  );

  dre_parser u_parser (
    .clk                 (clk),
    .scan_en             (scan_en),
    .reset_in            (reset_unit[1]),
    .beat_valid          (beat_valid),
    .beat_data           (beat_data),
    .beat_last           (beat_last),
    .beat_take           (beat_take),
    .weight_write        (weight_write),
    .weight_address      (weight_address),
    .weight_data         (weight_data),
    .swap                (swap),
    .copy_busy           (copy_busy),
    .input_write_request (input_write_request),
    .input_write_column  (input_write_column),
    .input_write_pixel   (input_write_pixel),
    .input_luma_slot     (input_luma_slot),
    .input_skip_slot     (input_skip_slot),
    .input_write_accept  (input_write_accept),
    .geometry_valid      (geometry_valid),
    .input_width         (input_width),
    .rows_written        (rows_written),
    .stripe_start        (stripe_start),
    .geometry_done       (geometry_done),
    .schedules_done      (schedules_done),
    .sequencer_idle      (sequencer_idle),
    .output_idle         (output_idle)
  );

  dre_weight_store u_weight_store (
    .clk           (clk),
    .scan_en       (scan_en),
    .reset_in      (reset_unit[2]),
    .write_valid   (weight_write),
    .write_address (weight_address),
    .write_data    (weight_data),
    .swap          (swap),
    .copy_busy     (copy_busy),
    .word_load     (word_load),
    .word_index    (word_index),
    .tap_read      (tap_read),
    .tap_address   (tap_address),
    .weight_word   (weight_word)
  );

  dre_sequencer #(
    .ARRAY_PIXELS (P),
    .QUEUE_PIXELS (QUEUE_PIXELS)
  ) u_sequencer (
    .clk              (clk),
    .scan_en          (scan_en),
    .reset_in         (reset_unit[3]),
    .geometry_valid   (geometry_valid),
    .input_width      (input_width),
    .stripe_start     (stripe_start),
    .rows_written     (rows_written),
    .schedules_done   (schedules_done),
    .idle             (sequencer_idle),
    .layer_done       (layer_done),
    .row_done         (row_done),
    .beat_sent        (beat_sent),
    .layer            (layer),
    .row_slot         (row_slot),
    .skip_slot        (skip_slot),
    .first_output_row (first_output_row),
    .output_width     (output_width),
    .fetch_valid      (fetch_valid),
    .fetch_column     (fetch_column),
    .fetch_slot       (fetch_slot),
    .tap_read         (tap_read),
    .tap_address      (tap_address),
    .tap_valid        (tap_valid),
    .tap_group_start  (tap_group_start),
    .tap_pass_start   (tap_pass_start),
    .tap_group_end    (tap_group_end),
    .tap_kx           (tap_kx),
    .tap_row          (tap_row),
    .tap_channel      (tap_channel),
    .tap_row_first    (tap_row_first),
    .tap_row_last     (tap_row_last)
  );

  dre_line_buffer u_line_buffer (
    .clk                 (clk),
    .scan_en             (scan_en),
    .reset_in            (reset_unit[4]),
    .fetch_valid         (fetch_valid),
    .fetch_column        (fetch_column),
    .layer               (layer),
    .row_slot            (row_slot),
    .bus_words           (bus_words),
    .row_write_enable    (row_write_enable),
    .row_write_address   (row_write_address),
    .row_write_data      (row_write_data),
    .input_write_request (input_write_request),
    .input_write_column  (input_write_column),
    .input_write_pixel   (input_write_pixel),
    .input_luma_slot     (input_luma_slot),
    .input_skip_slot     (input_skip_slot),
    .input_write_accept  (input_write_accept),
    .skip_read_request   (skip_read_request),
    .skip_read_column    (skip_read_column),
    .skip_data           (skip_data),
    .input_width         (input_width)
  );

  dre_window #(
    .ARRAY_PIXELS (P)
  ) u_window (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset_in        (reset_unit[5]),
    .bus_words       (bus_words),
    .fetch_valid     (fetch_valid),
    .fetch_slot      (fetch_slot),
    .tap_valid       (tap_valid),
    .tap_group_start (tap_group_start),
    .tap_pass_start  (tap_pass_start),
    .tap_kx          (tap_kx),
    .tap_row         (tap_row),
    .tap_words       (tap_words)
  );

  dre_mac_array #(
    .ARRAY_PIXELS (P)
  ) u_mac_array (
    .clk            (clk),
    .scan_en        (scan_en),
    .reset_in       (reset_unit[6]),
    .tap_words      (tap_words),
    .weight_word    (weight_word),
    .tap_valid      (tap_valid),
    .tap_first      (tap_group_start),
    .tap_last       (tap_group_end),
    .tap_channel    (tap_channel),
    .tap_row_first  (tap_row_first),
    .tap_row_last   (tap_row_last),
    .layer_luma     (layer[0]),
    .layer_residual (layer[3]),
    .accumulators   (accumulators),
    .sums_ready     (sums_ready),
    .sums_row_first (sums_row_first),
    .sums_row_last  (sums_row_last)
  );

  dre_requant #(
    .ARRAY_PIXELS (P)
  ) u_requant (
    .clk               (clk),
    .scan_en           (scan_en),
    .reset_in          (reset_unit[7]),
    .accumulators      (accumulators),
    .sums_ready        (sums_ready),
    .sums_row_first    (sums_row_first),
    .sums_row_last     (sums_row_last),
    .word_data         (weight_word),
    .word_load         (word_load),
    .word_index        (word_index),
    .pass_layer        (layer),
    .row_slot          (row_slot),
    .output_width      (output_width),
    .row_write_enable  (row_write_enable),
    .row_write_address (row_write_address),
    .row_write_data    (row_write_data),
    .layer_done        (layer_done),
    .lookahead_valid   (lookahead_valid),
    .lookahead_x       (lookahead_x),
    .pixel_valid       (pixel_valid),
    .pixel_x           (pixel_x),
    .pixel_row_end     (pixel_row_end),
    .residual          (residual)
  );

  dre_residual #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_residual (
    .clk               (clk),
    .scan_en           (scan_en),
    .reset_in          (reset_unit[8]),
    .lookahead_valid   (lookahead_valid),
    .lookahead_x       (lookahead_x),
    .skip_read_request (skip_read_request),
    .skip_read_column  (skip_read_column),
    .skip_data         (skip_data),
    .skip_slot         (skip_slot),
    .first_output_row  (first_output_row),
    .output_width      (output_width),
    .pixel_valid       (pixel_valid),
    .pixel_x           (pixel_x),
    .pixel_row_end     (pixel_row_end),
    .residual          (residual),
    .row_done          (row_done),
    .beat_valid        (out_beat_valid),
    .beat_data         (out_beat_data),
    .beat_last         (out_beat_last),
    .beat_user         (out_beat_user),
    .beat_ready        (out_beat_ready),
    .beat_sent         (beat_sent),
    .idle              (residual_idle)
  );

  dre_stream_out u_stream_out (
    .clk           (clk),
    .scan_en       (scan_en),
    .reset_in      (reset_unit[9]),
    .port_off      (port_off),
    .beat_valid    (out_beat_valid),
    .beat_data     (out_beat_data),
    .beat_last     (out_beat_last),
    .beat_user     (out_beat_user),
    .beat_ready    (out_beat_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready),
    .empty         (stream_empty)
  );

endmodule
