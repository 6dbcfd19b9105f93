// ============================================================================
// dre_stream_in.sv    West-edge input register slice
// ============================================================================

module dre_stream_in (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset_in,
  input  logic        port_off,

  // Input stream
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  // To the parser
  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic        beat_last,
  input  logic        beat_take,
  input  logic        geometry_done
);

  logic reset;

  always_ff @(posedge clk) reset <= reset_in;

  // Two entries, so the ready register depends only on the slice state
  logic        ready;
  logic        head_valid;
  logic [64:0] head;
  logic        skid_valid;
  logic [64:0] skid;
  logic        accept;
  logic        skid_fill;
  logic        head_valid_next;
  logic        skid_valid_next;
  logic        head_clk;
  logic        skid_clk;
  logic        head_gate_on;
  logic        skid_gate_on;
  logic        expect_header;
  logic        geometry_hold;
  logic        geometry_hold_next;

  assign accept    = s_axis_tvalid & ready;
  assign skid_fill = accept & head_valid & ~beat_take;

  // The data gates open on the registered ready in place of accept, so that
  // no clock gate enable depends on s_axis_tvalid: a gate's clock pin is
  // ahead of the registers it feeds. A load without a beat only writes a
  // register whose valid flag is clear in the next cycle.
  assign head_gate_on = (~head_valid | beat_take) & (skid_valid | ready);
  assign skid_gate_on = ready & head_valid & ~beat_take;

  always_comb begin
    head_valid_next = head_valid;
    skid_valid_next = skid_valid;
    if (~head_valid | beat_take) begin
      head_valid_next = skid_valid | accept;
      skid_valid_next = 1'b0;
    end
    if (skid_fill) begin
      skid_valid_next = 1'b1;
    end
  end

  // Packet boundaries are tracked here too, so that the ready register falls
  // right after a GEOMETRY header and no later beat is taken until the new
  // geometry and any bank swap are done.
  always_comb begin
    geometry_hold_next = geometry_hold;
    if (geometry_done) begin
      geometry_hold_next = 1'b0;
    end
    if (accept && expect_header && (s_axis_tdata[63:56] == 8'h01)) begin
      geometry_hold_next = 1'b1;
    end
  end

  // s_axis_tready is 0 after every edge that samples rst_n low and until the
  // reset has ended (port_off, then this unit's copy, then its register), so
  // no beat is taken while the logic behind the port is in reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      ready         <= 1'b0;
      head_valid    <= 1'b0;
      skid_valid    <= 1'b0;
      expect_header <= 1'b1;
      geometry_hold <= 1'b0;
    end else begin
      ready         <= ~skid_valid_next & ~geometry_hold_next & ~port_off & ~reset_in;
      head_valid    <= head_valid_next;
      skid_valid    <= skid_valid_next;
      geometry_hold <= geometry_hold_next;
      if (accept) begin
        expect_header <= s_axis_tlast;
      end
    end
  end

  dre_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_gate_on),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) head <= skid_valid ? skid : {s_axis_tlast, s_axis_tdata};

  dre_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_gate_on),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) skid <= {s_axis_tlast, s_axis_tdata};

  assign s_axis_tready = ready;
  assign beat_valid    = head_valid;
  assign beat_data     = head[63:0];
  assign beat_last     = head[64];

endmodule
