// ============================================================
// ec_station.sv   Pipeline station of any width and depth
// ============================================================

module ec_station #(
  parameter int WIDTH   = 1,
  parameter int DEPTH   = 1,
  parameter int CONTROL = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Bits below CONTROL are valids and strobes and are cleared in reset
  function automatic logic [WIDTH-1:0] keep_mask();
    logic [WIDTH-1:0] mask;
    for (int b = 0; b < WIDTH; b++) begin
      mask[b] = b >= CONTROL;
    end
    return mask;
  endfunction

  localparam logic [WIDTH-1:0] KEEP_MASK = keep_mask();

  logic [WIDTH-1:0] stage [DEPTH+1];

  assign stage[0] = d;

  for (genvar s = 0; s < DEPTH; s++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage[s+1] <= stage[s] & KEEP_MASK;
      end else begin
        stage[s+1] <= stage[s];
      end
    end
  end

  assign q = stage[DEPTH];

endmodule
