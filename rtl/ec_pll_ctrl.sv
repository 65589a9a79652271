// ============================================================
// ec_pll_ctrl.sv   Reference-domain PLL reset and trim register
// ============================================================

module ec_pll_ctrl (
  input  logic       ref_clk,
  input  logic       ref_rst_n,
  input  logic [7:0] pll_trim,
  output logic       pll_reset,
  output logic [7:0] trim
);

  logic [1:0] ref_stages;
  logic       ref_sync_n;

  // Reference reset synchronizer
  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      ref_stages <= 2'b00;
    end else begin
      ref_stages <= {ref_stages[0], 1'b1};
    end
  end

  assign ref_sync_n = ref_stages[1];
  assign pll_reset  = ~ref_sync_n;

  // Trim register
  always_ff @(posedge ref_clk) begin
    if (!ref_sync_n) begin
      trim <= 8'h00;
    end else begin
      trim <= pll_trim;
    end
  end

endmodule
