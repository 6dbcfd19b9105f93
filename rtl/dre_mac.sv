// ============================================================================
// dre_mac.sv    INT8 multiply and 24-bit accumulate
// ============================================================================

module dre_mac (
  input  logic               product_clk,
  input  logic               accumulator_clk,
  input  logic signed [7:0]  weight,
  input  logic        [9:0]  activation,
  input  logic               first,
  output logic signed [23:0] accumulator
);

  logic signed [17:0] product;
  logic signed [23:0] addend;

  // Multiply
  always_ff @(posedge product_clk) product <= weight * $signed({1'b0, activation});

  // Accumulate
  assign addend = {{6{product[17]}}, product};

  always_ff @(posedge accumulator_clk) accumulator <= first ? addend : accumulator + addend;

endmodule
