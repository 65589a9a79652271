// ============================================================
// ec_gf_array.sv   GF(2^8) multiply array, byte lanes by four rows
// ============================================================

module ec_gf_array #(
  parameter  int LANES     = 32,
  localparam int PART_BITS = $clog2(64 / LANES)
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   in_valid,
  input  logic [LANES*8-1:0]     in_data,
  input  logic [PART_BITS+5:0]   in_beat,
  input  logic                   in_slot,
  input  logic [3:0]             in_rows,
  input  logic [3:0]             in_first,
  input  logic [31:0]            in_coef,

  output logic                   out_valid,
  output logic [4*LANES*8-1:0]   out_product,
  output logic [PART_BITS+5:0]   out_beat,
  output logic                   out_slot,
  output logic [3:0]             out_rows,
  output logic [3:0]             out_first
);

  localparam int ROWS      = 4;
  localparam int BEAT_BITS = LANES * 8;

  // Multiplication matrices
  // Column i of the matrix for coefficient c is c * x^i reduced by 0x11D. The
  // matrix is stored transposed, so matrix[r][j] selects the data bits that
  // feed product bit j of row r.
  logic [ROWS-1:0][7:0][7:0] matrix;

  always_comb begin
    logic [7:0] column;

    for (int row = 0; row < ROWS; row++) begin
      column = in_coef[row*8 +: 8];
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++) begin
          matrix[row][j][i] = column[j];
        end
        column = {column[6:0], 1'b0} ^ (column[7] ? 8'h1d : 8'h00);
      end
    end
  end

  // Fan-out stage and multipliers, one row
  // Every row registers its own copy of the beat next to its matrix, so
  // each row's multipliers form a local group placed towards its bank row.
  // The four copies hold equal values, and synthesis must keep them apart.
  // They are held between valid beats, so the multipliers stay still when
  // idle.
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic [BEAT_BITS-1:0] data_q;
    logic [7:0][7:0]      matrix_q;
    logic [BEAT_BITS-1:0] product;
    logic [BEAT_BITS-1:0] product_q;

    always_ff @(posedge clk) begin
      if (in_valid) begin
        data_q   <= in_data;
        matrix_q <= matrix[row];
      end
    end

    // Every product bit is one AND level and an eight-input XOR, which
    // synthesis builds as a three-level tree.
    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int j = 0; j < 8; j++) begin
          product[lane*8 + j] = ^(matrix_q[j] & data_q[lane*8 +: 8]);
        end
      end
    end

    always_ff @(posedge clk) begin
      product_q <= product;
    end

    assign out_product[row*BEAT_BITS +: BEAT_BITS] = product_q;
  end

  // Sideband
  logic                 valid_q;
  logic [PART_BITS+5:0] beat_q;
  logic                 slot_q;
  logic [3:0]           rows_q;
  logic [3:0]           first_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      beat_q  <= '0;
      slot_q  <= 1'b0;
      rows_q  <= '0;
      first_q <= '0;
    end else begin
      valid_q <= in_valid;
      beat_q  <= in_beat;
      slot_q  <= in_slot;
      rows_q  <= in_rows;
      first_q <= in_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_beat  <= '0;
      out_slot  <= 1'b0;
      out_rows  <= '0;
      out_first <= '0;
    end else begin
      out_valid <= valid_q;
      out_beat  <= beat_q;
      out_slot  <= slot_q;
      out_rows  <= rows_q;
      out_first <= first_q;
    end
  end

endmodule
