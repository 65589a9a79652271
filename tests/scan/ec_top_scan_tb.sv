// ============================================================
// ec_top_scan_tb.sv   Scan shift testbench of the top netlist
// ============================================================

`timescale 1ns/10ps

module ec_top_scan_tb;

  logic        test_clk;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  ec_scan_checker #(.CHAINS(16)) scan (
    .clock    (test_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift mode. The reference reset is held, so the PLL stays in reset and its
  // output low behind the clock mux.
  ec_top dut (
    .test_clk   (test_clk),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .ref_clk    (1'b0),
    .ref_rst_n  (1'b0),
    .pll_trim   (8'd0),
    .rst_n      (1'b1),
    .fe_clk     (),
    .tx_clk     (),
    .wr_valid   (1'b0),
    .wr_first   (1'b0),
    .wr_last    (1'b0),
    .wr_dest    (2'd0),
    .wr_data    (512'd0),
    .wr_ready   (),
    .rt_valid   (1'b0),
    .rt_first   (1'b0),
    .rt_last    (1'b0),
    .rt_dest    (2'd0),
    .rt_data    (512'd0),
    .rt_ready   (),
    .cap0_valid (),
    .cap0_first (),
    .cap0_last  (),
    .cap0_chan  (),
    .cap0_data  (),
    .cap0_ready (1'b0),
    .cap1_valid (),
    .cap1_first (),
    .cap1_last  (),
    .cap1_chan  (),
    .cap1_data  (),
    .cap1_ready (1'b0)
  );

endmodule
