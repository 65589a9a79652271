// ============================================================
// ec_clock_mux.sv   Static clock select between PLL and test clock
// ============================================================

module ec_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  // The select is a mode pin that never changes while either clock runs, so a
  // plain mux is enough and no glitch filter is needed.
  assign clk_out = select_test ? clk_test : clk_func;

endmodule
