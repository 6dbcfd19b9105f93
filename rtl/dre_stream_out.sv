// ============================================================================
// dre_stream_out.sv    East-edge output skid buffer
// ============================================================================

module dre_stream_out (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset_in,
  input  logic        port_off,

  // From the output queue
  input  logic        beat_valid,
  input  logic [59:0] beat_data,
  input  logic        beat_last,
  input  logic        beat_user,
  output logic        beat_ready,

  // Output stream
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  input  logic        m_axis_tready,

  output logic        empty
);

  logic reset;

  always_ff @(posedge clk) reset <= reset_in;

  // m_axis_tready reaches only the D inputs of registers clocked like the
  // rest of the tree: no clock gate enable depends on a port, since a gate's
  // clock pin is ahead of the registers it feeds. The queue sees beat_ready,
  // which is the skid register's own state.
  logic        out_valid;
  logic [59:0] out_data;
  logic        out_last;
  logic        out_user;
  logic        skid_valid;
  logic [59:0] skid_data;
  logic        skid_last;
  logic        skid_user;
  logic        beat_take;
  logic        out_load;
  logic        out_fill;
  logic        skid_fill;
  logic        out_clk;
  logic        skid_clk;
  logic        out_gate_on;

  assign beat_ready = ~skid_valid;
  assign beat_take  = beat_valid & ~skid_valid;
  assign out_load   = ~out_valid | m_axis_tready;
  assign out_fill   = out_load & (skid_valid | beat_take);
  assign skid_fill  = beat_take & ~out_load;

  // The output data gate opens whenever a beat could be loaded; the load
  // itself waits for out_load. The skid data register may take every
  // accepted beat, since its content counts only while skid_valid is set,
  // and a beat is accepted only while skid_valid is clear.
  assign out_gate_on = skid_valid | beat_take;

  // m_axis_tvalid is 0 after every edge that samples rst_n low and until the
  // reset has ended (port_off, then this unit's copy, then its register): the
  // beat on the port is dropped there and the row in progress is cut.
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid  <= 1'b0;
      out_last   <= 1'b0;
      out_user   <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (port_off | reset_in) begin
        out_valid <= 1'b0;
      end else if (out_load) begin
        out_valid <= skid_valid | beat_take;
      end
      if (out_fill) begin
        out_last <= skid_valid ? skid_last : beat_last;
        out_user <= skid_valid ? skid_user : beat_user;
      end
      if (skid_fill) begin
        skid_valid <= 1'b1;
      end else if (out_load) begin
        skid_valid <= 1'b0;
      end
    end
  end

  dre_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_gate_on),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (out_load) begin
      out_data <= skid_valid ? skid_data : beat_data;
    end
  end

  dre_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (beat_take),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= beat_data;
    skid_last <= beat_last;
    skid_user <= beat_user;
  end

  assign m_axis_tdata  = {4'd0, out_data};
  assign m_axis_tvalid = out_valid;
  assign m_axis_tlast  = out_last;
  assign m_axis_tuser  = out_user;
  assign empty         = ~out_valid & ~skid_valid;

endmodule
