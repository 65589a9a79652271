// ============================================================
// ec_clocking.sv   Core clock select, forwarded clocks and resets
// ============================================================

module ec_clocking (
  input  logic       ref_clk,
  input  logic       ref_rst_n,
  input  logic [7:0] pll_trim,
  input  logic       rst_n,
  input  logic       test_clk,
  input  logic       test_mode,
  input  logic       pll_clk,
  input  logic       pll_lock,
  output logic       pll_reset,
  output logic [7:0] pll_trim_q,
  output logic       clk_core,
  output logic       fe_clk,
  output logic       tx_clk,
  output logic       core_rst_n,
  output logic       lock_core
);

  // Core clock
  ec_clock_mux u_clock_mux (
    .clk_func    (pll_clk),
    .clk_test    (test_clk),
    .select_test (test_mode),
    .clk_out     (clk_core)
  );

  // Forwarded clocks
  assign fe_clk = clk_core;
  assign tx_clk = clk_core;

  // Reference domain
  ec_pll_ctrl u_pll_ctrl (
    .ref_clk   (ref_clk),
    .ref_rst_n (ref_rst_n),
    .pll_trim  (pll_trim),
    .pll_reset (pll_reset),
    .trim      (pll_trim_q)
  );

  // Core reset
  ec_reset_sync u_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .pll_lock   (pll_lock),
    .test_mode  (test_mode),
    .core_rst_n (core_rst_n)
  );

  // Lock for STATUS
  ec_sync u_lock_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (pll_lock),
    .q     (lock_core)
  );

endmodule
