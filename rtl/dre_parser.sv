// ============================================================================
// dre_parser.sv    Packet parser, geometry and weight set control
// ============================================================================

module dre_parser (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset_in,

  // Input beats
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        beat_last,
  output logic        beat_take,

  // Next weight set
  output logic        weight_write,
  output logic [7:0]  weight_address,
  output logic [63:0] weight_data,
  output logic        swap,
  input  logic        copy_busy,

  // Input rows
  output logic        input_write_request,
  output logic [6:0]  input_write_column,
  output logic [9:0]  input_write_pixel,
  output logic [1:0]  input_luma_slot,
  output logic [2:0]  input_skip_slot,
  input  logic        input_write_accept,

  // Stripe
  output logic        geometry_valid,
  output logic [7:0]  input_width,
  output logic [13:0] rows_written,
  output logic        stripe_start,
  output logic        geometry_done,
  input  logic [13:0] schedules_done,
  input  logic        sequencer_idle,
  input  logic        output_idle
);

  localparam logic [7:0] TAG_GEOMETRY = 8'h01;
  localparam logic [7:0] TAG_SCALES   = 8'h02;
  localparam logic [7:0] TAG_WEIGHTS  = 8'h03;
  localparam logic [7:0] TAG_ROW      = 8'h04;

  localparam logic [7:0] SCALES_BASE  = 8'd162;

  localparam logic [2:0] HEADER    = 3'd0;
  localparam logic [2:0] DROP      = 3'd1;
  localparam logic [2:0] WEIGHTS   = 3'd2;
  localparam logic [2:0] SCALES    = 3'd3;
  localparam logic [2:0] ROW_WAIT  = 3'd4;
  localparam logic [2:0] ROW_WRITE = 3'd5;
  localparam logic [2:0] GEOMETRY  = 3'd6;
  localparam logic [2:0] SWAP      = 3'd7;

  logic reset;

  always_ff @(posedge clk) reset <= reset_in;

  // ==========================================================================
  // State
  // ==========================================================================

  logic [2:0]  state;
  logic [7:0]  tag;
  logic        packet_more;

  // Geometry, pending and active
  logic        pending_valid;
  logic        pending_frame;
  logic [4:0]  pending_beats;
  logic [13:0] pending_rows;
  logic [13:0] input_rows;

  // Weight sets
  logic        active_set;
  logic        next_complete;
  logic [7:0]  write_address;
  logic        write_past_end;
  logic [4:0]  scales_count;

  // Row
  logic [2:0]  rows_mod6;
  logic [6:0]  column;
  logic [2:0]  pixel_lane;
  logic        beat_held;
  logic        row_ended;
  logic [59:0] row_pixels;

  assign tag = beat_data[63:56];

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic header_taken;
  logic row_accepted;
  logic row_may_start;
  logic row_beat_taken;
  logic row_column_done;
  logic row_complete;
  logic geometry_ready;
  logic apply;
  logic payload_taken;

  assign header_taken    = (state == HEADER) & beat_valid;
  assign row_accepted    = geometry_valid & active_set & (rows_written < input_rows);
  assign row_may_start   = ({1'b0, rows_written} <= {1'b0, schedules_done} + 15'd1);
  assign row_beat_taken  = (state == ROW_WRITE) & ~beat_held & ~row_ended & beat_valid;
  assign row_column_done = (state == ROW_WRITE) & input_write_accept;
  assign row_complete    = row_column_done & ({1'b0, column} == input_width - 8'd1);
  assign geometry_ready  = sequencer_idle & (schedules_done == rows_written) & output_idle;
  assign apply           = (state == GEOMETRY) & geometry_ready;
  assign payload_taken   = ((state == DROP) | (state == WEIGHTS) | (state == SCALES)) & beat_valid;

  assign beat_take = header_taken | payload_taken | row_beat_taken;

  // ==========================================================================
  // Packet state machine
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= HEADER;
    end else begin
      case (state)
        HEADER: begin
          if (beat_valid) begin
            if (tag == TAG_GEOMETRY) begin
              state <= GEOMETRY;
            end else if (tag == TAG_ROW && row_accepted) begin
              state <= ROW_WAIT;
            end else if (beat_last) begin
              state <= HEADER;
            end else if (tag == TAG_SCALES) begin
              state <= SCALES;
            end else if (tag == TAG_WEIGHTS) begin
              state <= WEIGHTS;
            end else begin
              state <= DROP;
            end
          end
        end
        DROP, WEIGHTS, SCALES: begin
          if (beat_valid && beat_last) begin
            state <= HEADER;
          end
        end
        ROW_WAIT: begin
          if (row_may_start) begin
            state <= ROW_WRITE;
          end
        end
        ROW_WRITE: begin
          if (row_complete) begin
            state <= row_ended ? HEADER : DROP;
          end
        end
        GEOMETRY: begin
          if (apply) begin
            if (swap) begin
              state <= SWAP;
            end else begin
              state <= packet_more ? DROP : HEADER;
            end
          end
        end
        default: begin
          if (!copy_busy) begin
            state <= packet_more ? DROP : HEADER;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_more <= 1'b0;
    end else if (header_taken) begin
      packet_more <= ~beat_last;
    end
  end

  // ==========================================================================
  // Geometry
  // ==========================================================================

  // Both groups hold reset registers, so their gates open during reset
  logic pending_clk;
  logic geometry_clk;

  dre_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (reset | (header_taken & (tag == TAG_GEOMETRY))),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
      pending_frame <= 1'b0;
      pending_beats <= '0;
      pending_rows  <= '0;
    end else begin
      pending_valid <= (beat_data[4:0] != 5'd0) & (beat_data[4:0] <= 5'd20) & (beat_data[29:16] >= 14'd9);
      pending_frame <= beat_data[32];
      pending_beats <= beat_data[4:0];
      pending_rows  <= beat_data[29:16];
    end
  end

  dre_clock_gate u_geometry_gate (
    .clk       (clk),
    .enable    (reset | apply),
    .scan_en   (scan_en),
    .gated_clk (geometry_clk)
  );

  always_ff @(posedge geometry_clk) begin
    if (reset) begin
      geometry_valid <= 1'b0;
      input_width    <= '0;
      input_rows     <= '0;
    end else begin
      geometry_valid <= pending_valid;
      input_width    <= 8'({pending_beats, 2'b00}) + 8'({pending_beats, 1'b0}) + 8'd8;
      input_rows     <= pending_rows;
    end
  end

  assign stripe_start  = apply;
  assign geometry_done = (apply & ~swap) | ((state == SWAP) & ~copy_busy);

  // ==========================================================================
  // Weight sets
  // ==========================================================================

  assign swap = apply & pending_valid & pending_frame & next_complete;

  always_ff @(posedge clk) begin
    if (reset) begin
      active_set    <= 1'b0;
      next_complete <= 1'b0;
    end else if (swap) begin
      active_set    <= 1'b1;
      next_complete <= 1'b0;
    end else if ((state == SCALES) && beat_valid && beat_last && (scales_count >= 5'd24)) begin
      next_complete <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_address  <= '0;
      write_past_end <= 1'b0;
      scales_count   <= '0;
    end else if (header_taken) begin
      write_address  <= beat_data[7:0];
      write_past_end <= (beat_data[7:0] >= SCALES_BASE);
      scales_count   <= '0;
    end else if ((state == WEIGHTS) && beat_valid) begin
      write_address  <= write_address + 8'd1;
      write_past_end <= write_past_end | (write_address == SCALES_BASE - 8'd1);
    end else if ((state == SCALES) && beat_valid && (scales_count != 5'd25)) begin
      scales_count <= scales_count + 5'd1;
    end
  end

  assign weight_write   = beat_valid & (((state == WEIGHTS) & ~write_past_end) | ((state == SCALES) & (scales_count != 5'd25)));
  assign weight_address = (state == SCALES) ? SCALES_BASE + 8'(scales_count) : write_address;
  assign weight_data    = beat_data;

  // ==========================================================================
  // Input rows
  // ==========================================================================

  logic count_clk;

  dre_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (reset | apply | row_complete),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset || apply) begin
      rows_written <= '0;
      rows_mod6    <= '0;
    end else begin
      rows_written <= rows_written + 14'd1;
      rows_mod6    <= (rows_mod6 == 3'd5) ? 3'd0 : rows_mod6 + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      column     <= '0;
      pixel_lane <= '0;
      beat_held  <= 1'b0;
      row_ended  <= 1'b0;
    end else if (header_taken) begin
      column     <= '0;
      pixel_lane <= '0;
      beat_held  <= 1'b0;
      row_ended  <= beat_last;
    end else if (row_beat_taken) begin
      pixel_lane <= '0;
      beat_held  <= 1'b1;
      row_ended  <= beat_last;
    end else if (row_column_done) begin
      column <= column + 7'd1;
      if (beat_held) begin
        pixel_lane <= pixel_lane + 3'd1;
        if (pixel_lane == 3'd5) begin
          beat_held <= 1'b0;
        end
      end
    end
  end

  logic row_clk;

  dre_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (row_beat_taken),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) row_pixels <= beat_data[59:0];

  // A ROW that ended early is completed with zero pixels
  always_comb begin
    input_write_pixel = '0;
    for (int lane = 0; lane < 6; lane++) begin
      input_write_pixel = input_write_pixel | (row_pixels[10*lane +: 10] & {10{beat_held && (pixel_lane == 3'(lane))}});
    end
  end

  assign input_write_request = (state == ROW_WRITE) & (beat_held | row_ended);
  assign input_write_column  = column;
  assign input_luma_slot     = rows_written[1:0];
  assign input_skip_slot     = rows_mod6;

endmodule
