// ============================================================
// ec_slice_scan_tb.sv   Scan shift testbench of the slice netlist
// ============================================================

`timescale 1ns/10ps

module ec_slice_scan_tb;

  logic        clock;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  ec_scan_checker #(.CHAINS(16)) scan (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift mode, functional inputs held at 0
  ec_slice dut (
    .clk        (clock),
    .rst_n      (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .slice_id   (2'd0),
    .wr_valid   (1'b0),
    .wr_last    (1'b0),
    .wr_abort   (1'b0),
    .wr_data    (512'd0),
    .wr_credit  (),
    .wr_release (),
    .rt_valid   (1'b0),
    .rt_last    (1'b0),
    .rt_abort   (1'b0),
    .rt_data    (512'd0),
    .rt_credit  (),
    .cap_credit (1'b0),
    .cap_valid  (),
    .cap_last   (),
    .cap_chan   (),
    .cap_data   (),
    .cfg_valid  (1'b0),
    .cfg_addr   (8'd0),
    .cfg_wdata  (64'd0),
    .cfg_rdata  ()
  );

endmodule
