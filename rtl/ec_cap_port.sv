// ============================================================
// ec_cap_port.sv   Capsule port output flops with skid buffer
// ============================================================

module ec_cap_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold_n,
  input  logic         test_mode,

  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [1:0]   in_chan,
  input  logic [511:0] in_data,
  output logic         in_ready,

  output logic         cap_valid,
  output logic         cap_first,
  output logic         cap_last,
  output logic [1:0]   cap_chan,
  output logic [511:0] cap_data,
  input  logic         cap_ready
);

  logic         out_valid;
  logic         skid_valid;
  logic [515:0] skid_beat;
  logic         in_take;
  logic         pending;
  logic         out_load;

  assign in_take = in_valid & in_ready;
  assign pending = skid_valid | in_take;

  // cap_ready reaches only the four control flops and the output clock gate.
  // The ready toward the merge comes from a flop, and the skid entry catches
  // the beat that is already on its way when the transport stops.
  always_ff @(posedge clk) begin
    if (!rst_n || !hold_n) begin
      cap_valid  <= 1'b0;
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else if (cap_ready || !out_valid) begin
      cap_valid  <= pending;
      out_valid  <= pending;
      skid_valid <= 1'b0;
      in_ready   <= 1'b1;
    end else begin
      skid_valid <= pending;
      in_ready   <= ~pending;
    end
  end

  // Skid entry
  logic skid_clk;

  ec_clock_gate u_gate_skid (
    .clk       (clk),
    .enable    (~skid_valid),
    .test_mode (test_mode),
    .gclk      (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= {in_first, in_last, in_chan, in_data};
  end

  // Output flops. They load only while the port can advance, so an offered
  // beat stays unchanged until it transfers.
  logic out_clk;

  assign out_load = cap_ready | ~out_valid | ~hold_n;

  ec_clock_gate u_gate_out (
    .clk       (clk),
    .enable    (out_load),
    .test_mode (test_mode),
    .gclk      (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!hold_n) begin
      cap_first <= 1'b0;
      cap_last  <= 1'b0;
    end else if (skid_valid) begin
      {cap_first, cap_last, cap_chan, cap_data} <= skid_beat;
    end else begin
      {cap_first, cap_last, cap_chan, cap_data} <= {in_first, in_last, in_chan, in_data};
    end
  end

endmodule
