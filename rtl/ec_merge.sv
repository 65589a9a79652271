// ============================================================
// ec_merge.sv   Two slices and responses onto one capsule stream
// ============================================================

module ec_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         a_valid,
  input  logic         a_last,
  input  logic         a_chan,
  input  logic [511:0] a_data,
  output logic         a_credit,

  input  logic         b_valid,
  input  logic         b_last,
  input  logic         b_chan,
  input  logic [511:0] b_data,
  output logic         b_credit,

  input  logic         rsp_valid,
  input  logic [160:0] rsp_beat,
  output logic         rsp_ready,

  output logic         out_valid,
  output logic         out_first,
  output logic         out_last,
  output logic [1:0]   out_chan,
  output logic [511:0] out_data,
  input  logic         out_ready
);

  localparam int CAP_CREDITS = 8;
  localparam int STORE_DEPTH = CAP_CREDITS - 1;

  // ============================================================
  // Egress buffers, one entry for each credit of the slice
  // ============================================================

  // Buffer 0 is slice a, buffer 1 slice b, each beat with its slice's
  // channel bit. The oldest beat of a buffer sits in a head register, so the
  // output multiplexer sees only the two heads. The other entries wait in a
  // store behind it.
  logic         in_valid   [2];
  logic [513:0] in_word    [2];
  logic         head_valid [2];
  logic [513:0] head_word  [2];
  logic         pop        [2];

  assign in_valid[0] = a_valid;
  assign in_valid[1] = b_valid;
  assign in_word[0]  = {a_chan, a_last, a_data};
  assign in_word[1]  = {b_chan, b_last, b_data};

  for (genvar c = 0; c < 2; c++) begin : g_chan
    logic [STORE_DEPTH-1:0] write_hot;
    logic [STORE_DEPTH-1:0] read_hot;
    logic [2:0]             store_count;
    logic                   store_any;
    logic                   to_head;
    logic                   to_store;
    logic                   from_store;
    logic                   head_load;
    logic [513:0]           store_word [STORE_DEPTH];
    logic [513:0]           store_head;
    logic                   head_full;
    logic [513:0]           head;

    assign head_valid[c] = head_full;
    assign head_word[c]  = head;

    assign store_any  = store_count != 3'd0;
    assign to_head    = in_valid[c] & (~head_valid[c] | (pop[c] & ~store_any));
    assign to_store   = in_valid[c] & ~to_head;
    assign from_store = pop[c] & store_any;
    assign head_load  = (pop[c] | ~head_valid[c]) & (in_valid[c] | store_any);

    // Store entries, each behind its own clock gate
    for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_entry
      logic         entry_clk;
      logic [513:0] entry;

      ec_clock_gate u_gate (
        .clk       (clk),
        .enable    (to_store & write_hot[i]),
        .test_mode (test_mode),
        .gclk      (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= in_word[c];
      end

      assign store_word[i] = entry;
    end

    // One-hot read select
    always_comb begin
      store_head = '0;
      for (int i = 0; i < STORE_DEPTH; i++) begin
        store_head = store_head | ({514{read_hot[i]}} & store_word[i]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_hot      <= STORE_DEPTH'(1);
        read_hot       <= STORE_DEPTH'(1);
        store_count    <= 3'd0;
        head_full      <= 1'b0;
      end else begin
        if (to_store) begin
          write_hot <= {write_hot[STORE_DEPTH-2:0], write_hot[STORE_DEPTH-1]};
        end
        if (from_store) begin
          read_hot <= {read_hot[STORE_DEPTH-2:0], read_hot[STORE_DEPTH-1]};
        end
        store_count   <= store_count + {2'd0, to_store} - {2'd0, from_store};
        head_full     <= (head_full & ~pop[c]) | store_any | in_valid[c];
      end
    end

    // Head register
    logic head_clk;

    ec_clock_gate u_gate_head (
      .clk       (clk),
      .enable    (head_load),
      .test_mode (test_mode),
      .gclk      (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head <= store_any ? store_head : in_word[c];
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

  // Stream channel 0 carries slice a's write data and the responses, whole
  // capsules each. The two slices alternate beat by beat when both have a
  // beat. A capsule is open on each of the four channels from its header to
  // its last beat.
  logic [1:0] a_mid;
  logic [1:0] b_mid;
  logic       chan0_rsp;
  logic       chan0_req;
  logic       chan1_req;
  logic       last_chan;
  logic       pick_chan1;
  logic       advance;
  logic       a_head_chan;
  logic       b_head_chan;

  assign a_head_chan = head_word[0][513];
  assign b_head_chan = head_word[1][513];

  assign chan0_rsp = r_full & ~a_mid[0];
  assign chan0_req = chan0_rsp | head_valid[0];
  assign chan1_req = head_valid[1];

  assign advance    = ~out_valid | out_ready;
  assign pick_chan1 = chan1_req & (~chan0_req | ~last_chan);

  assign r_pop  = advance & ~pick_chan1 & chan0_rsp;
  assign pop[0] = advance & ~pick_chan1 & ~chan0_rsp & head_valid[0];
  assign pop[1] = advance & pick_chan1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      a_mid     <= '0;
      b_mid     <= '0;
      last_chan <= 1'b0;
      a_credit  <= 1'b0;
      b_credit  <= 1'b0;
    end else begin
      a_credit <= pop[0];
      b_credit <= pop[1];
      if (advance) begin
        out_valid <= r_pop | pop[0] | pop[1];
      end
      if (pop[0]) begin
        a_mid[a_head_chan] <= ~head_word[0][512];
        last_chan          <= 1'b0;
      end
      if (r_pop) begin
        last_chan <= 1'b0;
      end
      if (pop[1]) begin
        b_mid[b_head_chan] <= ~head_word[1][512];
        last_chan          <= 1'b1;
      end
    end
  end

  // Output register
  logic out_clk;

  ec_clock_gate u_gate_out (
    .clk       (clk),
    .enable    (advance),
    .test_mode (test_mode),
    .gclk      (out_clk)
  );

  // With nothing to send, the flags are taken from the response slot, which
  // keeps them known from the reset on.
  always_ff @(posedge out_clk) begin
    if (pick_chan1) begin
      out_chan  <= {b_head_chan, 1'b1};
      out_first <= ~b_mid[b_head_chan];
      out_last  <= head_word[1][512];
      out_data  <= head_word[1][511:0];
    end else if (head_valid[0] && !chan0_rsp) begin
      out_chan  <= {a_head_chan, 1'b0};
      out_first <= ~a_mid[a_head_chan];
      out_last  <= head_word[0][512];
      out_data  <= head_word[0][511:0];
    end else begin
      out_chan  <= 2'd0;
      out_first <= 1'b1;
      out_last  <= 1'b1;
      out_data  <= {351'd0, r_beat};
    end
  end

endmodule
