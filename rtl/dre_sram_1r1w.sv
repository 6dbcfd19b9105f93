// ============================================================================
// dre_sram_1r1w.sv    128x64 regfile macro with output register
// ============================================================================

module dre_sram_1r1w #(
  parameter int DATA_BITS = 64
) (
  input  logic                 clk,
  input  logic                 scan_en,

  input  logic                 read_enable,
  input  logic [6:0]           read_address,
  output logic [DATA_BITS-1:0] read_data,

  input  logic                 write_enable,
  input  logic [6:0]           write_address,
  input  logic [63:0]          write_data,
  input  logic [63:0]          write_mask
);

  logic [63:0] macro_data;
  logic        read_taken;
  logic        capture_clk;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  // Output capture
  always_ff @(posedge clk) read_taken <= read_enable;

  dre_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_taken),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) read_data <= macro_data[DATA_BITS-1:0];

endmodule
