// ============================================================
// ec_top.sv   Doldrums-EC top: spine, PLL and four slices
// ============================================================

module ec_top (
  input  logic         wr_valid,
  input  logic         wr_first,
  input  logic         wr_last,
  input  logic [1:0]   wr_dest,
  input  logic [511:0] wr_data,
  output logic [3:0]   wr_ready,

  input  logic         rt_valid,
  input  logic         rt_first,
  input  logic         rt_last,
  input  logic [1:0]   rt_dest,
  input  logic [511:0] rt_data,
  output logic [3:0]   rt_ready,

  output logic         cap0_valid,
  output logic         cap0_first,
  output logic         cap0_last,
  output logic [1:0]   cap0_chan,
  output logic [511:0] cap0_data,
  input  logic         cap0_ready,

  output logic         cap1_valid,
  output logic         cap1_first,
  output logic         cap1_last,
  output logic [1:0]   cap1_chan,
  output logic [511:0] cap1_data,
  input  logic         cap1_ready,

  input  logic         ref_clk,
  input  logic         ref_rst_n,
  input  logic [7:0]   pll_trim,
  input  logic         rst_n,
  output logic         fe_clk,
  output logic         tx_clk,

  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ============================================================
  // PLL, clocks and resets
  // ============================================================

  logic       clk_core;
  logic       pll_clk;
  logic       pll_lock;
  logic       pll_reset;
  logic [7:0] pll_trim_q;
  logic       core_rst_n;
  logic       lock_core;

  ec_pll u_pll (
    .REF_CLK (ref_clk),
    .RESET   (pll_reset),
    .TRIM    (pll_trim_q),
    .CLK_OUT (pll_clk),
    .LOCK    (pll_lock)
  );

  ec_clocking u_clocking (
    .ref_clk    (ref_clk),
    .ref_rst_n  (ref_rst_n),
    .pll_trim   (pll_trim),
    .rst_n      (rst_n),
    .test_clk   (test_clk),
    .test_mode  (test_mode),
    .pll_clk    (pll_clk),
    .pll_lock   (pll_lock),
    .pll_reset  (pll_reset),
    .pll_trim_q (pll_trim_q),
    .clk_core   (clk_core),
    .fe_clk     (fe_clk),
    .tx_clk     (tx_clk),
    .core_rst_n (core_rst_n),
    .lock_core  (lock_core)
  );

  // Reset distribution tree
  logic rst_trunk_n;
  logic rst_south_n;
  logic rst_north_n;
  logic rst_sw_n;
  logic rst_se_n;
  logic rst_nw_n;
  logic rst_ne_n;

  always_ff @(posedge clk_core) begin
    rst_trunk_n <= core_rst_n;
    rst_south_n <= rst_trunk_n;
    rst_north_n <= rst_trunk_n;
    rst_sw_n    <= rst_south_n;
    rst_se_n    <= rst_south_n;
    rst_nw_n    <= rst_north_n;
    rst_ne_n    <= rst_north_n;
  end

  // ============================================================
  // Write path
  // ============================================================

  logic [3:0]   ingress_valid;
  logic         ingress_last;
  logic         ingress_abort;
  logic [511:0] ingress_data;
  logic [3:0]   wr_credit;
  logic [3:0]   wr_release;
  logic         cfg_req_valid;
  logic         cfg_req_write;
  logic [15:0]  cfg_req_tag;
  logic [7:0]   cfg_req_addr;
  logic [63:0]  cfg_req_data;
  logic         cfg_req_done;

  ec_ingress u_ingress (
    .clk           (clk_core),
    .rst_n         (rst_south_n),
    .hold_n        (core_rst_n),
    .test_mode     (test_mode),
    .wr_valid      (wr_valid),
    .wr_first      (wr_first),
    .wr_last       (wr_last),
    .wr_dest       (wr_dest),
    .wr_data       (wr_data),
    .wr_ready      (wr_ready),
    .slice_valid   (ingress_valid),
    .slice_last    (ingress_last),
    .slice_abort   (ingress_abort),
    .slice_data    (ingress_data),
    .slice_credit  (wr_credit),
    .slice_release (wr_release),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_write (cfg_req_write),
    .cfg_req_tag   (cfg_req_tag),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_data  (cfg_req_data),
    .cfg_req_done  (cfg_req_done)
  );

  logic         wr_valid_sw;
  logic         wr_last_sw;
  logic         wr_abort_sw;
  logic [511:0] wr_data_sw;
  logic         wr_valid_se;
  logic         wr_last_se;
  logic         wr_abort_se;
  logic [511:0] wr_data_se;
  logic [1:0]   wr_valid_n;
  logic         wr_last_n;
  logic         wr_abort_n;
  logic [511:0] wr_data_n;

  // Each south slice has a station of its own, placed at its pins, because one
  // register driving the pins of both slices across the spine missed setup.
  ec_station #(.WIDTH(515), .DEPTH(1), .CONTROL(1)) u_station_wr_sw (
    .clk   (clk_core),
    .rst_n (rst_south_n),
    .d     ({ingress_data, ingress_abort, ingress_last, ingress_valid[0]}),
    .q     ({wr_data_sw, wr_abort_sw, wr_last_sw, wr_valid_sw})
  );

  ec_station #(.WIDTH(515), .DEPTH(1), .CONTROL(1)) u_station_wr_se (
    .clk   (clk_core),
    .rst_n (rst_south_n),
    .d     ({ingress_data, ingress_abort, ingress_last, ingress_valid[1]}),
    .q     ({wr_data_se, wr_abort_se, wr_last_se, wr_valid_se})
  );

  // The north slices take their inputs near the north edge, about 450 um from
  // the ingress, so every path between them and the south spine has two stages.
  ec_station #(.WIDTH(516), .DEPTH(2), .CONTROL(2)) u_station_wr_n (
    .clk   (clk_core),
    .rst_n (rst_north_n),
    .d     ({ingress_data, ingress_abort, ingress_last, ingress_valid[3:2]}),
    .q     ({wr_data_n, wr_abort_n, wr_last_n, wr_valid_n})
  );

  // ============================================================
  // Return path
  // ============================================================

  logic [3:0]   return_valid;
  logic         return_last;
  logic         return_abort;
  logic [511:0] return_data;
  logic [3:0]   rt_credit;

  ec_return u_return (
    .clk          (clk_core),
    .rst_n        (rst_south_n),
    .hold_n       (core_rst_n),
    .test_mode    (test_mode),
    .rt_valid     (rt_valid),
    .rt_first     (rt_first),
    .rt_last      (rt_last),
    .rt_dest      (rt_dest),
    .rt_data      (rt_data),
    .rt_ready     (rt_ready),
    .slice_valid  (return_valid),
    .slice_last   (return_last),
    .slice_abort  (return_abort),
    .slice_data   (return_data),
    .slice_credit (rt_credit)
  );

  logic         rt_valid_sw;
  logic         rt_last_sw;
  logic         rt_abort_sw;
  logic [511:0] rt_data_sw;
  logic         rt_valid_se;
  logic         rt_last_se;
  logic         rt_abort_se;
  logic [511:0] rt_data_se;
  logic [1:0]   rt_valid_n;
  logic         rt_last_n;
  logic         rt_abort_n;
  logic [511:0] rt_data_n;

  ec_station #(.WIDTH(515), .DEPTH(1), .CONTROL(1)) u_station_rt_sw (
    .clk   (clk_core),
    .rst_n (rst_south_n),
    .d     ({return_data, return_abort, return_last, return_valid[0]}),
    .q     ({rt_data_sw, rt_abort_sw, rt_last_sw, rt_valid_sw})
  );

  ec_station #(.WIDTH(515), .DEPTH(1), .CONTROL(1)) u_station_rt_se (
    .clk   (clk_core),
    .rst_n (rst_south_n),
    .d     ({return_data, return_abort, return_last, return_valid[1]}),
    .q     ({rt_data_se, rt_abort_se, rt_last_se, rt_valid_se})
  );

  ec_station #(.WIDTH(516), .DEPTH(2), .CONTROL(2)) u_station_rt_n (
    .clk   (clk_core),
    .rst_n (rst_north_n),
    .d     ({return_data, return_abort, return_last, return_valid[3:2]}),
    .q     ({rt_data_n, rt_abort_n, rt_last_n, rt_valid_n})
  );

  // ============================================================
  // Configuration
  // ============================================================

  logic         cfg_valid;
  logic [7:0]   cfg_addr;
  logic [63:0]  cfg_wdata;
  logic [63:0]  cfg_rdata;
  logic         rsp_valid;
  logic [160:0] rsp_beat;
  logic         rsp_ready;

  ec_config u_config (
    .clk        (clk_core),
    .rst_n      (rst_south_n),
    .req_valid  (cfg_req_valid),
    .req_write  (cfg_req_write),
    .req_tag    (cfg_req_tag),
    .req_addr   (cfg_req_addr),
    .req_data   (cfg_req_data),
    .req_done   (cfg_req_done),
    .pll_locked (lock_core),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .rsp_valid  (rsp_valid),
    .rsp_beat   (rsp_beat),
    .rsp_ready  (rsp_ready)
  );

  logic        cfg_valid_sw;
  logic [7:0]  cfg_addr_sw;
  logic [63:0] cfg_wdata_sw;
  logic        cfg_valid_se;
  logic [7:0]  cfg_addr_se;
  logic [63:0] cfg_wdata_se;
  logic        cfg_valid_n;
  logic [7:0]  cfg_addr_n;
  logic [63:0] cfg_wdata_n;

  ec_station #(.WIDTH(73), .DEPTH(1), .CONTROL(1)) u_station_cfg_sw (
    .clk   (clk_core),
    .rst_n (rst_south_n),
    .d     ({cfg_wdata, cfg_addr, cfg_valid}),
    .q     ({cfg_wdata_sw, cfg_addr_sw, cfg_valid_sw})
  );

  ec_station #(.WIDTH(73), .DEPTH(1), .CONTROL(1)) u_station_cfg_se (
    .clk   (clk_core),
    .rst_n (rst_south_n),
    .d     ({cfg_wdata, cfg_addr, cfg_valid}),
    .q     ({cfg_wdata_se, cfg_addr_se, cfg_valid_se})
  );

  ec_station #(.WIDTH(73), .DEPTH(2), .CONTROL(1)) u_station_cfg_n (
    .clk   (clk_core),
    .rst_n (rst_north_n),
    .d     ({cfg_wdata, cfg_addr, cfg_valid}),
    .q     ({cfg_wdata_n, cfg_addr_n, cfg_valid_n})
  );

  logic [63:0] rdata_sw;
  logic [63:0] rdata_se;
  logic [63:0] rdata_nw;
  logic [63:0] rdata_ne;
  logic [63:0] rdata_sw_q;
  logic [63:0] rdata_se_q;
  logic [63:0] rdata_nw_q;
  logic [63:0] rdata_ne_q;

  ec_station #(.WIDTH(128), .DEPTH(1), .CONTROL(0)) u_station_rd_s (
    .clk   (clk_core),
    .rst_n (rst_south_n),
    .d     ({rdata_se, rdata_sw}),
    .q     ({rdata_se_q, rdata_sw_q})
  );

  ec_station #(.WIDTH(128), .DEPTH(2), .CONTROL(0)) u_station_rd_n (
    .clk   (clk_core),
    .rst_n (rst_north_n),
    .d     ({rdata_ne, rdata_nw}),
    .q     ({rdata_ne_q, rdata_nw_q})
  );

  // A slice reads 0 outside its own addresses
  assign cfg_rdata = rdata_sw_q | rdata_se_q | rdata_nw_q | rdata_ne_q;

  // ============================================================
  // Slice outputs
  // ============================================================

  logic         cap_valid_sw;
  logic         cap_last_sw;
  logic         cap_chan_sw;
  logic [511:0] cap_data_sw;
  logic         cap_valid_se;
  logic         cap_last_se;
  logic         cap_chan_se;
  logic [511:0] cap_data_se;
  logic         cap_valid_nw;
  logic         cap_last_nw;
  logic         cap_chan_nw;
  logic [511:0] cap_data_nw;
  logic         cap_valid_ne;
  logic         cap_last_ne;
  logic         cap_chan_ne;
  logic [511:0] cap_data_ne;

  logic         cap_valid_sw_q;
  logic         cap_last_sw_q;
  logic         cap_chan_sw_q;
  logic [511:0] cap_data_sw_q;
  logic         cap_valid_se_q;
  logic         cap_last_se_q;
  logic         cap_chan_se_q;
  logic [511:0] cap_data_se_q;
  logic         cap_valid_nw_q;
  logic         cap_last_nw_q;
  logic         cap_chan_nw_q;
  logic [511:0] cap_data_nw_q;
  logic         cap_valid_ne_q;
  logic         cap_last_ne_q;
  logic         cap_chan_ne_q;
  logic [511:0] cap_data_ne_q;

  // South capsules cross the die to the capsule ports on the north edge. Their
  // second stage also gives every slice the same data latency.
  ec_station #(.WIDTH(515), .DEPTH(2), .CONTROL(1)) u_station_cap_sw (
    .clk   (clk_core),
    .rst_n (rst_south_n),
    .d     ({cap_data_sw, cap_chan_sw, cap_last_sw, cap_valid_sw}),
    .q     ({cap_data_sw_q, cap_chan_sw_q, cap_last_sw_q, cap_valid_sw_q})
  );

  ec_station #(.WIDTH(515), .DEPTH(2), .CONTROL(1)) u_station_cap_se (
    .clk   (clk_core),
    .rst_n (rst_south_n),
    .d     ({cap_data_se, cap_chan_se, cap_last_se, cap_valid_se}),
    .q     ({cap_data_se_q, cap_chan_se_q, cap_last_se_q, cap_valid_se_q})
  );

  ec_station #(.WIDTH(515), .DEPTH(1), .CONTROL(1)) u_station_cap_nw (
    .clk   (clk_core),
    .rst_n (rst_north_n),
    .d     ({cap_data_nw, cap_chan_nw, cap_last_nw, cap_valid_nw}),
    .q     ({cap_data_nw_q, cap_chan_nw_q, cap_last_nw_q, cap_valid_nw_q})
  );

  ec_station #(.WIDTH(515), .DEPTH(1), .CONTROL(1)) u_station_cap_ne (
    .clk   (clk_core),
    .rst_n (rst_north_n),
    .d     ({cap_data_ne, cap_chan_ne, cap_last_ne, cap_valid_ne}),
    .q     ({cap_data_ne_q, cap_chan_ne_q, cap_last_ne_q, cap_valid_ne_q})
  );

  // Credit and release pulses, {rt_credit, wr_release, wr_credit} for each slice
  logic [2:0] pulse_sw;
  logic [2:0] pulse_se;
  logic [2:0] pulse_nw;
  logic [2:0] pulse_ne;
  logic [2:0] pulse_sw_q;
  logic [2:0] pulse_se_q;
  logic [2:0] pulse_nw_q;
  logic [2:0] pulse_ne_q;

  ec_station #(.WIDTH(6), .DEPTH(1), .CONTROL(6)) u_station_up_s (
    .clk   (clk_core),
    .rst_n (rst_south_n),
    .d     ({pulse_se, pulse_sw}),
    .q     ({pulse_se_q, pulse_sw_q})
  );

  ec_station #(.WIDTH(6), .DEPTH(2), .CONTROL(6)) u_station_up_n (
    .clk   (clk_core),
    .rst_n (rst_north_n),
    .d     ({pulse_ne, pulse_nw}),
    .q     ({pulse_ne_q, pulse_nw_q})
  );

  assign wr_credit  = {pulse_ne_q[0], pulse_nw_q[0], pulse_se_q[0], pulse_sw_q[0]};
  assign wr_release = {pulse_ne_q[1], pulse_nw_q[1], pulse_se_q[1], pulse_sw_q[1]};
  assign rt_credit  = {pulse_ne_q[2], pulse_nw_q[2], pulse_se_q[2], pulse_sw_q[2]};

  // ============================================================
  // Capsule streams
  // ============================================================

  logic         merge0_valid;
  logic         merge0_first;
  logic         merge0_last;
  logic [1:0]   merge0_chan;
  logic [511:0] merge0_data;
  logic         merge0_ready;
  logic         merge1_valid;
  logic         merge1_first;
  logic         merge1_last;
  logic [1:0]   merge1_chan;
  logic [511:0] merge1_data;
  logic         merge1_ready;
  logic [3:0]   cap_credit;
  logic [3:0]   cap_credit_q;

  ec_merge u_merge0 (
    .clk       (clk_core),
    .test_mode (test_mode),
    .rst_n     (rst_south_n),
    .a_valid   (cap_valid_sw_q),
    .a_last    (cap_last_sw_q),
    .a_chan    (cap_chan_sw_q),
    .a_data    (cap_data_sw_q),
    .a_credit  (cap_credit[0]),
    .b_valid   (cap_valid_se_q),
    .b_last    (cap_last_se_q),
    .b_chan    (cap_chan_se_q),
    .b_data    (cap_data_se_q),
    .b_credit  (cap_credit[1]),
    .rsp_valid (rsp_valid),
    .rsp_beat  (rsp_beat),
    .rsp_ready (rsp_ready),
    .out_valid (merge0_valid),
    .out_first (merge0_first),
    .out_last  (merge0_last),
    .out_chan  (merge0_chan),
    .out_data  (merge0_data),
    .out_ready (merge0_ready)
  );

  // Stream 1 carries no responses
  /* verilator lint_off UNUSEDSIGNAL */
  logic merge1_rsp_ready;
  /* verilator lint_on UNUSEDSIGNAL */

  ec_merge u_merge1 (
    .clk       (clk_core),
    .test_mode (test_mode),
    .rst_n     (rst_north_n),
    .a_valid   (cap_valid_nw_q),
    .a_last    (cap_last_nw_q),
    .a_chan    (cap_chan_nw_q),
    .a_data    (cap_data_nw_q),
    .a_credit  (cap_credit[2]),
    .b_valid   (cap_valid_ne_q),
    .b_last    (cap_last_ne_q),
    .b_chan    (cap_chan_ne_q),
    .b_data    (cap_data_ne_q),
    .b_credit  (cap_credit[3]),
    .rsp_valid (1'b0),
    .rsp_beat  (161'd0),
    .rsp_ready (merge1_rsp_ready),
    .out_valid (merge1_valid),
    .out_first (merge1_first),
    .out_last  (merge1_last),
    .out_chan  (merge1_chan),
    .out_data  (merge1_data),
    .out_ready (merge1_ready)
  );

  ec_station #(.WIDTH(2), .DEPTH(1), .CONTROL(2)) u_station_cc_s (
    .clk   (clk_core),
    .rst_n (rst_south_n),
    .d     (cap_credit[1:0]),
    .q     (cap_credit_q[1:0])
  );

  ec_station #(.WIDTH(2), .DEPTH(1), .CONTROL(2)) u_station_cc_n (
    .clk   (clk_core),
    .rst_n (rst_north_n),
    .d     (cap_credit[3:2]),
    .q     (cap_credit_q[3:2])
  );

  ec_cap_port u_cap_port0 (
    .clk       (clk_core),
    .test_mode (test_mode),
    .rst_n     (rst_north_n),
    .hold_n    (core_rst_n),
    .in_valid  (merge0_valid),
    .in_first  (merge0_first),
    .in_last   (merge0_last),
    .in_chan   (merge0_chan),
    .in_data   (merge0_data),
    .in_ready  (merge0_ready),
    .cap_valid (cap0_valid),
    .cap_first (cap0_first),
    .cap_last  (cap0_last),
    .cap_chan  (cap0_chan),
    .cap_data  (cap0_data),
    .cap_ready (cap0_ready)
  );

  ec_cap_port u_cap_port1 (
    .clk       (clk_core),
    .test_mode (test_mode),
    .rst_n     (rst_north_n),
    .hold_n    (core_rst_n),
    .in_valid  (merge1_valid),
    .in_first  (merge1_first),
    .in_last   (merge1_last),
    .in_chan   (merge1_chan),
    .in_data   (merge1_data),
    .in_ready  (merge1_ready),
    .cap_valid (cap1_valid),
    .cap_first (cap1_first),
    .cap_last  (cap1_last),
    .cap_chan  (cap1_chan),
    .cap_data  (cap1_data),
    .cap_ready (cap1_ready)
  );

  // ============================================================
  // Slices
  // ============================================================

  // Scan chains are stitched after synthesis. The slices are chained here only
  // to give their ports a source.
  logic [15:0] scan_sw_se;
  logic [15:0] scan_se_nw;
  logic [15:0] scan_nw_ne;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] scan_ne_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = 16'd0;

  ec_slice u_slice_sw (
    .clk        (clk_core),
    .rst_n      (rst_sw_n),
    .wr_valid   (wr_valid_sw),
    .wr_last    (wr_last_sw),
    .wr_abort   (wr_abort_sw),
    .wr_data    (wr_data_sw),
    .wr_credit  (pulse_sw[0]),
    .wr_release (pulse_sw[1]),
    .rt_valid   (rt_valid_sw),
    .rt_last    (rt_last_sw),
    .rt_abort   (rt_abort_sw),
    .rt_data    (rt_data_sw),
    .rt_credit  (pulse_sw[2]),
    .cap_valid  (cap_valid_sw),
    .cap_last   (cap_last_sw),
    .cap_chan   (cap_chan_sw),
    .cap_data   (cap_data_sw),
    .cap_credit (cap_credit_q[0]),
    .cfg_valid  (cfg_valid_sw),
    .cfg_addr   (cfg_addr_sw),
    .cfg_wdata  (cfg_wdata_sw),
    .cfg_rdata  (rdata_sw),
    .slice_id   (2'd0),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_sw_se)
  );

  ec_slice u_slice_se (
    .clk        (clk_core),
    .rst_n      (rst_se_n),
    .wr_valid   (wr_valid_se),
    .wr_last    (wr_last_se),
    .wr_abort   (wr_abort_se),
    .wr_data    (wr_data_se),
    .wr_credit  (pulse_se[0]),
    .wr_release (pulse_se[1]),
    .rt_valid   (rt_valid_se),
    .rt_last    (rt_last_se),
    .rt_abort   (rt_abort_se),
    .rt_data    (rt_data_se),
    .rt_credit  (pulse_se[2]),
    .cap_valid  (cap_valid_se),
    .cap_last   (cap_last_se),
    .cap_chan   (cap_chan_se),
    .cap_data   (cap_data_se),
    .cap_credit (cap_credit_q[1]),
    .cfg_valid  (cfg_valid_se),
    .cfg_addr   (cfg_addr_se),
    .cfg_wdata  (cfg_wdata_se),
    .cfg_rdata  (rdata_se),
    .slice_id   (2'd1),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_sw_se),
    .scan_out   (scan_se_nw)
  );

  ec_slice u_slice_nw (
    .clk        (clk_core),
    .rst_n      (rst_nw_n),
    .wr_valid   (wr_valid_n[0]),
    .wr_last    (wr_last_n),
    .wr_abort   (wr_abort_n),
    .wr_data    (wr_data_n),
    .wr_credit  (pulse_nw[0]),
    .wr_release (pulse_nw[1]),
    .rt_valid   (rt_valid_n[0]),
    .rt_last    (rt_last_n),
    .rt_abort   (rt_abort_n),
    .rt_data    (rt_data_n),
    .rt_credit  (pulse_nw[2]),
    .cap_valid  (cap_valid_nw),
    .cap_last   (cap_last_nw),
    .cap_chan   (cap_chan_nw),
    .cap_data   (cap_data_nw),
    .cap_credit (cap_credit_q[2]),
    .cfg_valid  (cfg_valid_n),
    .cfg_addr   (cfg_addr_n),
    .cfg_wdata  (cfg_wdata_n),
    .cfg_rdata  (rdata_nw),
    .slice_id   (2'd2),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_se_nw),
    .scan_out   (scan_nw_ne)
  );

  ec_slice u_slice_ne (
    .clk        (clk_core),
    .rst_n      (rst_ne_n),
    .wr_valid   (wr_valid_n[1]),
    .wr_last    (wr_last_n),
    .wr_abort   (wr_abort_n),
    .wr_data    (wr_data_n),
    .wr_credit  (pulse_ne[0]),
    .wr_release (pulse_ne[1]),
    .rt_valid   (rt_valid_n[1]),
    .rt_last    (rt_last_n),
    .rt_abort   (rt_abort_n),
    .rt_data    (rt_data_n),
    .rt_credit  (pulse_ne[2]),
    .cap_valid  (cap_valid_ne),
    .cap_last   (cap_last_ne),
    .cap_chan   (cap_chan_ne),
    .cap_data   (cap_data_ne),
    .cap_credit (cap_credit_q[3]),
    .cfg_valid  (cfg_valid_n),
    .cfg_addr   (cfg_addr_n),
    .cfg_wdata  (cfg_wdata_n),
    .cfg_rdata  (rdata_ne),
    .slice_id   (2'd3),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_nw_ne),
    .scan_out   (scan_ne_out)
  );

endmodule
