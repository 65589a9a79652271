// ============================================================
// ec_slice.sv   Erasure-coding slice, one quarter of the stripes
// ============================================================

module ec_slice #(
  parameter  int LANES     = 32,
  localparam int PART_BITS = $clog2(64 / LANES)
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         wr_valid,
  input  logic         wr_last,
  input  logic         wr_abort,
  input  logic [511:0] wr_data,
  output logic         wr_credit,
  output logic         wr_release,

  input  logic         rt_valid,
  input  logic         rt_last,
  input  logic         rt_abort,
  input  logic [511:0] rt_data,
  output logic         rt_credit,

  output logic         cap_valid,
  output logic         cap_last,
  output logic         cap_chan,
  output logic [511:0] cap_data,
  input  logic         cap_credit,

  // Slice registers are read-only, so writes are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         cfg_valid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]   cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [63:0]  cfg_rdata,

  input  logic [1:0]   slice_id,

  // Scan chains are stitched after synthesis.
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam logic [3:0] CFG_WRITES_DONE  = 4'h0;
  localparam logic [3:0] CFG_RETURN_DROPS = 4'h1;
  localparam logic [3:0] CFG_SLICE_STATUS = 4'h2;

  assign scan_out = '0;

  // A 512-bit beat splits into two or four parts.
  if (LANES != 16 && LANES != 32) begin : g_lanes
    $error("LANES must be 16 or 32");
  end

  // ============================================================
  // Reset distribution
  // ============================================================
  // Two registered stages, the second one copied for each unit. The hazard
  // table and the slice registers get copies of their own, to split the
  // sequencer's reset net.
  localparam int UNITS = 6;

  logic             reset_stage;
  logic [UNITS-1:0] reset_unit;
  logic             rst_ingress_n;
  logic             rst_seq_n;
  logic             rst_builder_n;
  logic             rst_datapath_n;
  logic             rst_table_n;
  logic             rst_config_n;

  always_ff @(posedge clk) begin
    reset_stage <= rst_n;
    reset_unit  <= {UNITS{reset_stage}};
  end

  assign rst_ingress_n  = reset_unit[0];
  assign rst_seq_n      = reset_unit[1];
  assign rst_builder_n  = reset_unit[2];
  assign rst_datapath_n = reset_unit[3];
  assign rst_table_n    = reset_unit[4];
  assign rst_config_n   = reset_unit[5];

  // ============================================================
  // Units
  // ============================================================
  logic                 phase;

  logic                 wh_valid;
  logic                 wh_discard;
  logic                 wh_close;
  logic [3:0]           wh_opcode;
  logic [15:0]          wh_tag;
  logic [31:0]          wh_stripe;
  logic [7:0]           wh_index;
  logic [5:0]           wh_profile;
  logic [7:0]           wh_dmask;
  logic [3:0]           wh_pmask;
  logic [255:0]         wh_coef;

  logic                 rh_valid;
  logic [3:0]           rh_opcode;
  logic [15:0]          rh_tag;
  logic [31:0]          rh_stripe;
  logic [3:0]           rh_strip;
  logic [3:0]           rh_count;
  logic                 rh_last;
  logic                 rh_pop;
  logic                 rh_to_data;

  logic                 pt_valid;
  logic                 pt_last;
  logic [511:0]         pt_data;
  logic                 pt_take;

  logic                 ws_valid;
  logic                 ws_slot;
  logic [3:0]           ws_rows;
  logic [3:0]           ws_first;
  logic [31:0]          ws_coef;
  logic                 ws_slot_next;
  logic [3:0]           ws_first_next;
  logic [3:0]           ws_rows_next;
  logic                 ws_start;
  logic                 ws_done;
  logic                 ws_final;
  logic                 ws_short;
  logic                 rs_valid;
  logic                 rs_slot;
  logic [3:0]           rs_rows;
  logic [3:0]           rs_first;
  logic [31:0]          rs_coef;
  logic                 rs_slot_next;
  logic [3:0]           rs_first_next;
  logic [3:0]           rs_rows_next;
  logic                 rs_start;
  logic                 rs_done;
  logic                 rs_cut;

  logic                 gf_valid;
  logic [LANES*8-1:0]   gf_data;
  logic [PART_BITS+5:0] gf_beat;
  logic                 gf_slot;
  logic [3:0]           gf_rows;
  logic [3:0]           gf_first;
  logic [31:0]          gf_coef;

  logic                 acc_valid;
  logic [4*LANES*8-1:0] acc_product;
  logic [PART_BITS+5:0] acc_beat;
  logic                 acc_slot;
  logic [3:0]           acc_rows;
  logic [3:0]           acc_first;

  logic                 wd_push;
  logic [15:0]          wd_tag;
  logic [31:0]          wd_stripe;
  logic [5:0]           wd_profile;
  logic [7:0]           wd_dmask;
  logic [3:0]           wd_pmask;
  logic                 wd_partial;
  logic                 wd_go;
  logic                 wd_full;

  logic [1:0][15:0]     slot_tag;
  logic [1:0][31:0]     slot_stripe;
  logic [1:0][5:0]      slot_profile;
  logic [1:0][7:0]      slot_dmask;
  logic [1:0][3:0]      slot_pmask;
  logic [1:0]           rr_valid;
  logic [1:0][3:0]      rr_strip;
  logic [1:0]           rr_take;
  logic [1:0]           dr_valid;
  logic [1:0][1:0]      dr_row;
  logic [1:0]           dr_take;
  logic [1:0]           dr_fin;

  logic                 drain_start;
  logic                 drain_slot;
  logic [1:0]           drain_row;
  logic                 drain_valid;
  logic [511:0]         drain_data;
  logic                 drain_last;
  logic                 drain_ready;
  logic                 drain_busy;

  logic [31:0]          writes_done;
  logic [31:0]          return_drops;
  logic [1:0]           slot_busy;
  logic [7:0]           live_entries;

  ec_slice_ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk        (clk),
    .rst_n      (rst_ingress_n),
    .test_mode  (test_mode),
    .wr_valid   (wr_valid),
    .wr_last    (wr_last),
    .wr_abort   (wr_abort),
    .wr_data    (wr_data),
    .wr_credit  (wr_credit),
    .rt_valid   (rt_valid),
    .rt_last    (rt_last),
    .rt_abort   (rt_abort),
    .rt_data    (rt_data),
    .rt_credit  (rt_credit),
    .phase      (phase),
    .wh_valid   (wh_valid),
    .wh_discard (wh_discard),
    .wh_close   (wh_close),
    .wh_opcode  (wh_opcode),
    .wh_tag     (wh_tag),
    .wh_stripe  (wh_stripe),
    .wh_index   (wh_index),
    .wh_profile (wh_profile),
    .wh_dmask   (wh_dmask),
    .wh_pmask   (wh_pmask),
    .wh_coef    (wh_coef),
    .rh_valid   (rh_valid),
    .rh_opcode  (rh_opcode),
    .rh_tag     (rh_tag),
    .rh_stripe  (rh_stripe),
    .rh_strip   (rh_strip),
    .rh_count   (rh_count),
    .rh_last    (rh_last),
    .rh_pop     (rh_pop),
    .rh_to_data (rh_to_data),
    .pt_valid   (pt_valid),
    .pt_last    (pt_last),
    .pt_data    (pt_data),
    .pt_take    (pt_take),
    .ws_valid   (ws_valid),
    .ws_slot    (ws_slot),
    .ws_rows    (ws_rows),
    .ws_first   (ws_first),
    .ws_coef    (ws_coef),
    .ws_slot_next  (ws_slot_next),
    .ws_first_next (ws_first_next),
    .ws_rows_next  (ws_rows_next),
    .ws_start   (ws_start),
    .ws_done    (ws_done),
    .ws_final   (ws_final),
    .ws_short   (ws_short),
    .rs_valid   (rs_valid),
    .rs_slot    (rs_slot),
    .rs_rows    (rs_rows),
    .rs_first   (rs_first),
    .rs_coef    (rs_coef),
    .rs_slot_next  (rs_slot_next),
    .rs_first_next (rs_first_next),
    .rs_rows_next  (rs_rows_next),
    .rs_start   (rs_start),
    .rs_done    (rs_done),
    .rs_cut     (rs_cut),
    .gf_valid   (gf_valid),
    .gf_data    (gf_data),
    .gf_beat    (gf_beat),
    .gf_slot    (gf_slot),
    .gf_rows    (gf_rows),
    .gf_first   (gf_first),
    .gf_coef    (gf_coef)
  );

  ec_stripe_seq u_seq (
    .clk          (clk),
    .rst_n        (rst_seq_n),
    .rst_table_n  (rst_table_n),
    .test_mode    (test_mode),
    .phase        (phase),
    .wh_valid     (wh_valid),
    .wh_discard   (wh_discard),
    .wh_close     (wh_close),
    .wh_opcode    (wh_opcode),
    .wh_tag       (wh_tag),
    .wh_stripe    (wh_stripe),
    .wh_index     (wh_index),
    .wh_profile   (wh_profile),
    .wh_dmask     (wh_dmask),
    .wh_pmask     (wh_pmask),
    .wh_coef      (wh_coef),
    .rh_valid     (rh_valid),
    .rh_opcode    (rh_opcode),
    .rh_tag       (rh_tag),
    .rh_stripe    (rh_stripe),
    .rh_strip     (rh_strip),
    .rh_count     (rh_count),
    .rh_last      (rh_last),
    .rh_pop       (rh_pop),
    .rh_to_data   (rh_to_data),
    .ws_valid     (ws_valid),
    .ws_slot      (ws_slot),
    .ws_rows      (ws_rows),
    .ws_first     (ws_first),
    .ws_coef      (ws_coef),
    .ws_slot_next  (ws_slot_next),
    .ws_first_next (ws_first_next),
    .ws_rows_next  (ws_rows_next),
    .ws_start     (ws_start),
    .ws_done      (ws_done),
    .ws_final     (ws_final),
    .ws_short     (ws_short),
    .rs_valid     (rs_valid),
    .rs_slot      (rs_slot),
    .rs_rows      (rs_rows),
    .rs_first     (rs_first),
    .rs_coef      (rs_coef),
    .rs_slot_next  (rs_slot_next),
    .rs_first_next (rs_first_next),
    .rs_rows_next  (rs_rows_next),
    .rs_start     (rs_start),
    .rs_done      (rs_done),
    .rs_cut       (rs_cut),
    .wr_release   (wr_release),
    .wd_push      (wd_push),
    .wd_tag       (wd_tag),
    .wd_stripe    (wd_stripe),
    .wd_profile   (wd_profile),
    .wd_dmask     (wd_dmask),
    .wd_pmask     (wd_pmask),
    .wd_partial   (wd_partial),
    .wd_go        (wd_go),
    .wd_full      (wd_full),
    .slot_tag     (slot_tag),
    .slot_stripe  (slot_stripe),
    .slot_profile (slot_profile),
    .slot_dmask   (slot_dmask),
    .slot_pmask   (slot_pmask),
    .rr_valid     (rr_valid),
    .rr_strip     (rr_strip),
    .rr_take      (rr_take),
    .dr_valid     (dr_valid),
    .dr_row       (dr_row),
    .dr_take      (dr_take),
    .dr_fin       (dr_fin),
    .writes_done  (writes_done),
    .return_drops (return_drops),
    .slot_busy    (slot_busy),
    .live_entries (live_entries)
  );

  ec_gf_array #(
    .LANES (LANES)
  ) u_gf (
    .clk         (clk),
    .rst_n       (rst_datapath_n),
    .in_valid    (gf_valid),
    .in_data     (gf_data),
    .in_beat     (gf_beat),
    .in_slot     (gf_slot),
    .in_rows     (gf_rows),
    .in_first    (gf_first),
    .in_coef     (gf_coef),
    .out_valid   (acc_valid),
    .out_product (acc_product),
    .out_beat    (acc_beat),
    .out_slot    (acc_slot),
    .out_rows    (acc_rows),
    .out_first   (acc_first)
  );

  ec_parity_bank #(
    .LANES (LANES)
  ) u_banks (
    .clk         (clk),
    .rst_n       (rst_datapath_n),
    .test_mode   (test_mode),
    .acc_valid   (acc_valid),
    .acc_product (acc_product),
    .acc_beat    (acc_beat),
    .acc_slot    (acc_slot),
    .acc_rows    (acc_rows),
    .acc_first   (acc_first),
    .drain_start (drain_start),
    .drain_slot  (drain_slot),
    .drain_row   (drain_row),
    .drain_valid (drain_valid),
    .drain_data  (drain_data),
    .drain_last  (drain_last),
    .drain_ready (drain_ready),
    .drain_busy  (drain_busy)
  );

  ec_capsule_builder u_builder (
    .clk          (clk),
    .rst_n        (rst_builder_n),
    .test_mode    (test_mode),
    .pt_valid     (pt_valid),
    .pt_last      (pt_last),
    .pt_data      (pt_data),
    .pt_take      (pt_take),
    .wd_push      (wd_push),
    .wd_tag       (wd_tag),
    .wd_stripe    (wd_stripe),
    .wd_profile   (wd_profile),
    .wd_dmask     (wd_dmask),
    .wd_pmask     (wd_pmask),
    .wd_partial   (wd_partial),
    .wd_go        (wd_go),
    .wd_full      (wd_full),
    .slot_tag     (slot_tag),
    .slot_stripe  (slot_stripe),
    .slot_profile (slot_profile),
    .slot_dmask   (slot_dmask),
    .slot_pmask   (slot_pmask),
    .rr_valid     (rr_valid),
    .rr_strip     (rr_strip),
    .rr_take      (rr_take),
    .dr_valid     (dr_valid),
    .dr_row       (dr_row),
    .dr_take      (dr_take),
    .dr_fin       (dr_fin),
    .drain_start  (drain_start),
    .drain_slot   (drain_slot),
    .drain_row    (drain_row),
    .drain_valid  (drain_valid),
    .drain_data   (drain_data),
    .drain_last   (drain_last),
    .drain_ready  (drain_ready),
    .drain_busy   (drain_busy),
    .cap_valid    (cap_valid),
    .cap_last     (cap_last),
    .cap_chan     (cap_chan),
    .cap_data     (cap_data),
    .cap_credit   (cap_credit)
  );

  // ============================================================
  // Slice registers
  // ============================================================
  logic [63:0] status_word;

  assign status_word = {48'd0, live_entries, 6'd0, slot_busy};

  // The address is registered at the pin, because the decode does not fit the slice's share of the cycle
  logic [7:0] cfg_addr_q;
  logic [1:0] slice_id_q;

  // The slice number is a tie-off at the top, but it reaches the pin as late
  // as any data input, so it is registered there as well.
  always_ff @(posedge clk) begin
    cfg_addr_q <= cfg_addr;
    slice_id_q <= slice_id;
  end

  always_ff @(posedge clk) begin
    if (!rst_config_n) begin
      cfg_rdata <= '0;
    end else if (cfg_addr_q[7:4] == {2'b01, slice_id_q}) begin
      case (cfg_addr_q[3:0])
        CFG_WRITES_DONE:  cfg_rdata <= {32'd0, writes_done};
        CFG_RETURN_DROPS: cfg_rdata <= {32'd0, return_drops};
        CFG_SLICE_STATUS: cfg_rdata <= status_word;
        default:          cfg_rdata <= '0;
      endcase
    end else begin
      cfg_rdata <= '0;
    end
  end

endmodule
