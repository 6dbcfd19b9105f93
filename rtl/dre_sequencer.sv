// ============================================================================
// dre_sequencer.sv    Layer, row and group schedule
// ============================================================================

module dre_sequencer #(
  parameter int ARRAY_PIXELS = 5,
  parameter int QUEUE_PIXELS = 24
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    reset_in,

  // Stripe
  input  logic                    geometry_valid,
  input  logic [7:0]              input_width,
  input  logic                    stripe_start,
  input  logic [13:0]             rows_written,
  output logic [13:0]             schedules_done,
  output logic                    idle,

  // Completion
  input  logic                    layer_done,
  input  logic                    row_done,
  input  logic                    beat_sent,

  // Layer pass
  output logic [3:0]              layer,
  output logic [1:0]              row_slot,
  output logic [2:0]              skip_slot,
  output logic                    first_output_row,
  output logic [7:0]              output_width,

  // Column fetch
  output logic                    fetch_valid,
  output logic [6:0]              fetch_column,
  output logic [ARRAY_PIXELS-1:0] fetch_slot,

  // Tap issue
  output logic                    tap_read,
  output logic [7:0]              tap_address,

  // Tap control, stage 2
  output logic                    tap_valid,
  output logic                    tap_group_start,
  output logic                    tap_pass_start,
  output logic                    tap_group_end,
  output logic [1:0]              tap_kx,
  output logic [2:0]              tap_row,
  output logic [7:0]              tap_channel,
  output logic                    tap_row_first,
  output logic                    tap_row_last
);

  localparam int P = ARRAY_PIXELS;

  localparam logic [2:0] IDLE  = 3'd0;
  localparam logic [2:0] FILL  = 3'd1;
  localparam logic [2:0] READY = 3'd2;
  localparam logic [2:0] GROUP = 3'd3;
  localparam logic [2:0] DRAIN = 3'd4;

  logic reset;

  always_ff @(posedge clk) reset <= reset_in;

  // ==========================================================================
  // State
  // ==========================================================================

  logic [2:0]  state;
  logic [13:0] schedule;
  logic [2:0]  schedule_mod6;
  logic [1:0]  layer_index;
  logic [3:0]  fill_count;
  logic [6:0]  group_x;
  logic [1:0]  kx;
  logic [1:0]  ky;
  logic [2:0]  channel;
  logic [7:0]  address;
  logic [5:0]  credits;

  // ==========================================================================
  // Pass parameters
  // ==========================================================================

  logic [7:0] layer_input_width;
  logic [7:0] layer_output_width;
  logic [7:0] layer_base;
  logic       wide_layer;
  logic       last_layer;
  logic       more_layers;
  logic       row_last_group;
  logic [7:0] group_end_x;
  logic [5:0] group_pixels;
  logic       credit_ok;

  assign layer_input_width  = input_width - {5'd0, layer_index, 1'b0};
  assign layer_output_width = layer_input_width - 8'd2;
  assign wide_layer         = (layer_index == 2'd1) | (layer_index == 2'd2);
  assign last_layer         = (layer_index == 2'd3);
  assign more_layers        = ~last_layer & (schedule >= 14'({layer_index, 1'b0}) + 14'd4);
  assign group_end_x        = {1'b0, group_x} + 8'(P);
  assign row_last_group     = (group_end_x >= layer_output_width);
  assign group_pixels       = row_last_group ? 6'(layer_output_width - {1'b0, group_x}) : 6'(P);
  assign credit_ok          = ~last_layer | (credits >= group_pixels);

  always_comb begin
    case (layer_index)
      2'd0:    layer_base = 8'd0;
      2'd1:    layer_base = 8'd9;
      2'd2:    layer_base = 8'd81;
      default: layer_base = 8'd153;
    endcase
  end

  // ==========================================================================
  // Tap order
  // ==========================================================================

  // Kernel column outermost, then input channel, then kernel row. The weight
  // address steps by 3 inside a kernel column pass.
  logic issue;
  logic ky_last;
  logic channel_last;
  logic pass_last;
  logic group_last;
  logic first_tap;

  assign issue        = ((state == READY) & credit_ok) | (state == GROUP);
  assign ky_last      = (ky == 2'd2);
  assign channel_last = ~wide_layer | (channel == 3'd7);
  assign pass_last    = ky_last & channel_last;
  assign group_last   = pass_last & (kx == 2'd2);
  assign first_tap    = (channel == 3'd0) & (ky == 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      kx      <= '0;
      ky      <= '0;
      channel <= '0;
      address <= '0;
    end else if (state == FILL) begin
      address <= layer_base;
    end else if (issue) begin
      if (group_last) begin
        kx      <= '0;
        ky      <= '0;
        channel <= '0;
        address <= layer_base;
      end else if (pass_last) begin
        kx      <= kx + 2'd1;
        ky      <= '0;
        channel <= '0;
        address <= layer_base + 8'(kx) + 8'd1;
      end else if (ky_last) begin
        ky      <= '0;
        channel <= channel + 3'd1;
        address <= address + 8'd3;
      end else begin
        ky      <= ky + 2'd1;
        address <= address + 8'd3;
      end
    end
  end

  // ==========================================================================
  // Schedule and pass state machine
  // ==========================================================================

  logic       start_schedule;
  logic       pass_done;
  logic       schedule_step;
  logic       schedule_clk;
  logic       fetch_start;
  logic [6:0] fetch_start_column;

  assign start_schedule = (state == IDLE) & geometry_valid & (schedule < rows_written);
  assign pass_done      = (state == DRAIN) & (last_layer ? row_done : layer_done);
  assign schedule_step  = (start_schedule & (schedule < 14'd2)) | (pass_done & ~more_layers);

  // Schedules of rows 0 and 1 have no layer to run and finish at once
  dre_clock_gate u_schedule_gate (
    .clk       (clk),
    .enable    (reset | stripe_start | schedule_step),
    .scan_en   (scan_en),
    .gated_clk (schedule_clk)
  );

  always_ff @(posedge schedule_clk) begin
    if (reset || stripe_start) begin
      schedule      <= '0;
      schedule_mod6 <= '0;
    end else begin
      schedule      <= schedule + 14'd1;
      schedule_mod6 <= (schedule_mod6 == 3'd5) ? 3'd0 : schedule_mod6 + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state       <= IDLE;
      layer_index <= '0;
      fill_count  <= '0;
      group_x     <= '0;
    end else if (stripe_start) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start_schedule && (schedule >= 14'd2)) begin
            state       <= FILL;
            layer_index <= '0;
            fill_count  <= '0;
          end
        end
        FILL: begin
          fill_count <= fill_count + 4'd1;
          if (fill_count == 4'(P - 1)) begin
            state   <= READY;
            group_x <= '0;
          end
        end
        READY: begin
          if (issue) begin
            state <= GROUP;
          end
        end
        GROUP: begin
          if (group_last) begin
            if (row_last_group) begin
              state <= DRAIN;
            end else begin
              state   <= READY;
              group_x <= group_end_x[6:0];
            end
          end
        end
        default: begin
          if (pass_done) begin
            if (more_layers) begin
              state       <= FILL;
              layer_index <= layer_index + 2'd1;
              fill_count  <= '0;
            end else begin
              state <= IDLE;
            end
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Output queue credits
  // ==========================================================================

  // An L4 group starts only when the output queue has room for all of its
  // pixels, so the array never stalls inside a group.
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 6'(QUEUE_PIXELS);
    end else begin
      credits <= credits
               + (beat_sent ? 6'd6 : 6'd0)
               - ((state == READY && issue && last_layer) ? group_pixels : 6'd0);
    end
  end

  // ==========================================================================
  // Column fetch
  // ==========================================================================

  // The first P columns of a pass are fetched before its first tap. The P
  // columns of group g + 1 are fetched from the first tap of group g, so
  // each lands in staging before the window needs it. The last group still
  // fetches the two columns right of it, which its own last pixels read.
  logic         fetch_active;
  logic [6:0]   fetch_next_column;
  logic [P-1:0] fetch_next_slot;
  logic         fetch_now;
  logic [6:0]   fetch_now_column;
  logic [P-1:0] fetch_now_slot;
  logic         fetch_more;
  logic [7:0]   fetch_width;

  assign fetch_start_column = (state == READY) ? group_end_x[6:0] : 7'd0;
  assign fetch_start        = ((state == READY) & issue & (group_end_x < layer_input_width))
                            | (((state == IDLE) & start_schedule & (schedule >= 14'd2)) | (pass_done & more_layers));
  assign fetch_now          = fetch_start | fetch_active;
  assign fetch_now_column   = fetch_start ? fetch_start_column : fetch_next_column;
  assign fetch_now_slot     = fetch_start ? P'(1) : fetch_next_slot;
  assign fetch_more         = ~fetch_now_slot[P-1] & ({1'b0, fetch_now_column} + 8'd1 < fetch_width);

  // A pass started from IDLE or DRAIN reads the next layer's input width
  always_comb begin
    if (state == IDLE) begin
      fetch_width = input_width;
    end else if (state == DRAIN) begin
      fetch_width = layer_input_width - 8'd2;
    end else begin
      fetch_width = layer_input_width;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_active <= 1'b0;
      fetch_valid  <= 1'b0;
    end else begin
      fetch_active <= fetch_now & fetch_more;
      fetch_valid  <= fetch_now;
    end
  end

  always_ff @(posedge clk) begin
    fetch_next_column <= fetch_now_column + 7'd1;
    fetch_next_slot   <= fetch_now_slot << 1;
    fetch_column      <= fetch_now_column;
    fetch_slot        <= fetch_now_slot;
  end

  // ==========================================================================
  // Tap issue and control pipeline
  // ==========================================================================

  logic       valid_0;
  logic       group_start_0;
  logic       pass_start_0;
  logic       group_end_0;
  logic [1:0] kx_0;
  logic [2:0] row_0;
  logic [7:0] channel_0;
  logic       row_first_0;
  logic       row_last_0;
  logic       valid_1;
  logic       group_start_1;
  logic       pass_start_1;
  logic       group_end_1;
  logic [1:0] kx_1;
  logic [2:0] row_1;
  logic [7:0] channel_1;
  logic       row_first_1;
  logic       row_last_1;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_0   <= 1'b0;
      valid_1   <= 1'b0;
      tap_valid <= 1'b0;
    end else begin
      valid_0   <= issue;
      valid_1   <= valid_0;
      tap_valid <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    tap_address   <= address;
    group_start_0 <= first_tap & (kx == 2'd0);
    pass_start_0  <= first_tap & (kx != 2'd0);
    group_end_0   <= group_last;
    kx_0          <= kx;
    row_0         <= 3'(1) << ky;
    channel_0     <= 8'(1) << channel;
    row_first_0   <= (group_x == 7'd0);
    row_last_0    <= row_last_group;

    group_start_1 <= group_start_0;
    pass_start_1  <= pass_start_0;
    group_end_1   <= group_end_0;
    kx_1          <= kx_0;
    row_1         <= row_0;
    channel_1     <= channel_0;
    row_first_1   <= row_first_0;
    row_last_1    <= row_last_0;

    tap_group_start <= group_start_1;
    tap_pass_start  <= pass_start_1;
    tap_group_end   <= group_end_1;
    tap_kx          <= kx_1;
    tap_row         <= row_1;
    tap_channel     <= channel_1;
    tap_row_first   <= row_first_1;
    tap_row_last    <= row_last_1;
  end

  assign tap_read = valid_0;

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_comb begin
    case (layer_index)
      2'd0:    layer = 4'b0001;
      2'd1:    layer = 4'b0010;
      2'd2:    layer = 4'b0100;
      default: layer = 4'b1000;
    endcase
  end

  assign row_slot         = schedule[1:0] + {layer_index[0], 1'b0} + 2'd2;
  assign skip_slot        = (schedule_mod6 >= 3'd4) ? schedule_mod6 - 3'd4 : schedule_mod6 + 3'd2;
  assign first_output_row = (schedule == 14'd8);
  assign output_width     = layer_output_width;
  assign schedules_done   = schedule;
  assign idle             = (state == IDLE);

endmodule
