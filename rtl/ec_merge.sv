// ============================================================
// ec_merge.sv   Two slices and responses onto one capsule stream
// ============================================================

module ec_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         a_valid,
  input  logic         a_last,
  input  logic [511:0] a_data,
  output logic         a_credit,

  input  logic         b_valid,
  input  logic         b_last,
  input  logic [511:0] b_data,
  output logic         b_credit,

  input  logic         rsp_valid,
  input  logic [160:0] rsp_beat,
  output logic         rsp_ready,

  output logic         out_valid,
  output logic         out_first,
  output logic         out_last,
  output logic         out_chan,
  output logic [511:0] out_data,
  input  logic         out_ready
);

  localparam int CAP_CREDITS = 8;

  // ============================================================
  // Egress buffers, one entry for each credit of the slice
  // ============================================================

  logic [512:0] a_entry [CAP_CREDITS];
  logic [512:0] b_entry [CAP_CREDITS];
  logic [2:0]   a_write_ptr;
  logic [2:0]   a_read_ptr;
  logic [3:0]   a_count;
  logic [2:0]   b_write_ptr;
  logic [2:0]   b_read_ptr;
  logic [3:0]   b_count;
  logic         a_pop;
  logic         b_pop;

  // Each entry has its own clock gate, which saves a hold multiplexer on every bit
  for (genvar i = 0; i < CAP_CREDITS; i++) begin : g_entry
    logic         a_clk;
    logic         b_clk;
    logic [512:0] a_word;
    logic [512:0] b_word;

    ec_clock_gate u_gate_a (
      .clk       (clk),
      .enable    (a_valid && a_write_ptr == 3'(i)),
      .test_mode (test_mode),
      .gclk      (a_clk)
    );

    ec_clock_gate u_gate_b (
      .clk       (clk),
      .enable    (b_valid && b_write_ptr == 3'(i)),
      .test_mode (test_mode),
      .gclk      (b_clk)
    );

    always_ff @(posedge a_clk) begin
      a_word <= {a_last, a_data};
    end

    always_ff @(posedge b_clk) begin
      b_word <= {b_last, b_data};
    end

    assign a_entry[i] = a_word;
    assign b_entry[i] = b_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_write_ptr <= 3'd0;
      a_read_ptr  <= 3'd0;
      a_count     <= 4'd0;
      b_write_ptr <= 3'd0;
      b_read_ptr  <= 3'd0;
      b_count     <= 4'd0;
    end else begin
      if (a_valid) begin
        a_write_ptr <= a_write_ptr + 3'd1;
      end
      if (a_pop) begin
        a_read_ptr <= a_read_ptr + 3'd1;
      end
      a_count <= a_count + {3'd0, a_valid} - {3'd0, a_pop};
      if (b_valid) begin
        b_write_ptr <= b_write_ptr + 3'd1;
      end
      if (b_pop) begin
        b_read_ptr <= b_read_ptr + 3'd1;
      end
      b_count <= b_count + {3'd0, b_valid} - {3'd0, b_pop};
    end
  end

  // ============================================================
  // Response slot
  // ============================================================

  logic         r_full;
  logic [160:0] r_beat;
  logic         r_pop;

  assign rsp_ready = ~r_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_full <= 1'b0;
    end else if (rsp_valid && !r_full) begin
      r_full <= 1'b1;
    end else if (r_pop) begin
      r_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!r_full) begin
      r_beat <= rsp_beat;
    end
  end

  // ============================================================
  // Arbitration
  // ============================================================

  // Channel 0 carries slice a and the responses, whole capsules each. The two
  // channels alternate beat by beat when both have a beat.
  logic [512:0] a_head;
  logic [512:0] b_head;
  logic         a_mid;
  logic         b_mid;
  logic         a_ready;
  logic         b_ready;
  logic         chan0_rsp;
  logic         chan0_req;
  logic         chan1_req;
  logic         last_chan;
  logic         pick_chan1;
  logic         advance;

  assign a_head = a_entry[a_read_ptr];
  assign b_head = b_entry[b_read_ptr];

  assign a_ready   = a_count != 4'd0;
  assign b_ready   = b_count != 4'd0;
  assign chan0_rsp = r_full & ~a_mid;
  assign chan0_req = chan0_rsp | a_ready;
  assign chan1_req = b_ready;

  assign advance    = ~out_valid | out_ready;
  assign pick_chan1 = chan1_req & (~chan0_req | ~last_chan);

  assign r_pop = advance & ~pick_chan1 & chan0_rsp;
  assign a_pop = advance & ~pick_chan1 & ~chan0_rsp & a_ready;
  assign b_pop = advance & pick_chan1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      a_mid     <= 1'b0;
      b_mid     <= 1'b0;
      last_chan <= 1'b0;
      a_credit  <= 1'b0;
      b_credit  <= 1'b0;
    end else begin
      a_credit <= a_pop;
      b_credit <= b_pop;
      if (advance) begin
        out_valid <= r_pop | a_pop | b_pop;
      end
      if (a_pop) begin
        a_mid     <= ~a_head[512];
        last_chan <= 1'b0;
      end
      if (r_pop) begin
        last_chan <= 1'b0;
      end
      if (b_pop) begin
        b_mid     <= ~b_head[512];
        last_chan <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (b_pop) begin
        out_first <= ~b_mid;
        out_last  <= b_head[512];
        out_chan  <= 1'b1;
        out_data  <= b_head[511:0];
      end else if (a_pop) begin
        out_first <= ~a_mid;
        out_last  <= a_head[512];
        out_chan  <= 1'b0;
        out_data  <= a_head[511:0];
      end else begin
        out_first <= 1'b1;
        out_last  <= 1'b1;
        out_chan  <= 1'b0;
        out_data  <= {351'd0, r_beat};
      end
    end
  end

endmodule
