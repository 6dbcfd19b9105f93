// ============================================================================
// dre_sram_sp.sv    256x64 single-port macro with output register
// ============================================================================

module dre_sram_sp (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;
  logic        read_taken;
  logic        capture_clk;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // Output capture
  always_ff @(posedge clk) read_taken <= chip_enable & ~write_enable;

  dre_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_taken),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) read_data <= macro_data;

endmodule
