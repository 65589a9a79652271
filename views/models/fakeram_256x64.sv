// ============================================================
// fakeram_256x64.sv   Simulation model of the 256 x 64 bit SRAM
// ============================================================

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [256];

  // An unknown enable, write enable or address spoils the whole array and
  // the read port, as the macro gives no guarantee then.
  always_ff @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && ($isunknown(we_in) || $isunknown(addr_in)))) begin
      for (int word = 0; word < 256; word++) begin
        mem[word] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
