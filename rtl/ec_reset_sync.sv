// ============================================================
// ec_reset_sync.sv   Core reset synchronizer with PLL lock qualifier
// ============================================================

module ec_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic pll_lock,
  input  logic test_mode,
  output logic core_rst_n
);

  // The release waits 16 edges, longer than the deepest reset tree (spine, stations and slice), so every
  // level is held in reset together after the clock restarts and no unit sees traffic from one not yet reset
  localparam int STAGES = 16;

  logic              clear_n;
  logic [STAGES-1:0] stages;

  // The PLL is bypassed in test mode, so its lock must not hold the core in reset there
  assign clear_n = rst_n & (pll_lock | test_mode);

  // Asserted asynchronously because the core clock stops while the PLL is unlocked
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stages <= '0;
    end else begin
      stages <= {stages[STAGES-2:0], 1'b1};
    end
  end

  assign core_rst_n = stages[STAGES-1];

endmodule
