// ============================================================
// ec_return.sv   Return port registers, steering and credits
// ============================================================

module ec_return (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold_n,
  input  logic         test_mode,

  input  logic         rt_valid,
  input  logic         rt_first,
  input  logic         rt_last,
  input  logic [1:0]   rt_dest,
  input  logic [511:0] rt_data,
  output logic [3:0]   rt_ready,

  output logic [3:0]   slice_valid,
  output logic         slice_last,
  output logic         slice_abort,
  output logic [511:0] slice_data,
  input  logic [3:0]   slice_credit
);

  localparam int RTQ_DEPTH  = 8;
  localparam int OPEN_DELAY = 8;

  // ============================================================
  // Port register
  // ============================================================

  logic [3:0]   take;
  logic [3:0]   ready_q;
  logic         p_valid;
  logic         p_first;
  logic         p_last;
  logic [1:0]   p_dest;
  logic [511:0] p_data;
  logic [3:0]   p_hot;
  logic         again;
  logic         p_clk;
  logic         p_seen;
  logic [3:0]   ready_seen;
  logic         again_seen;
  logic         p_valid_kept;

  // Every port bit goes straight into a flop, because the port paths have no
  // room for logic once hold is met at FF. The beat register keeps its beat on
  // a gated clock while the steering stage sends a header again, and the
  // transfer is formed from the sampled valid and the ready of that cycle.
  ec_clock_gate u_gate_port (
    .clk       (clk),
    .enable    (~again),
    .test_mode (test_mode),
    .gclk      (p_clk)
  );

  always_ff @(posedge p_clk) begin
    p_first <= rt_first;
    p_last  <= rt_last;
    p_dest  <= rt_dest;
    p_data  <= rt_data;
  end

  always_ff @(posedge clk) begin
    p_seen <= rt_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen   <= 4'b0000;
      again_seen   <= 1'b0;
      p_valid_kept <= 1'b0;
    end else begin
      ready_seen   <= ready_q;
      again_seen   <= again;
      p_valid_kept <= p_valid;
    end
  end

  // The port is closed while a header is sent again, so no beat transfers in
  // those cycles and the beat register holds its header.
  assign p_hot   = 4'b0001 << p_dest;
  assign take    = {4{p_seen}} & p_hot & ready_seen;
  assign p_valid = again_seen ? p_valid_kept : |take;

  // ============================================================
  // Packet state
  // ============================================================

  logic [3:0] in_packet;
  logic       p_go;
  logic       p_close;
  logic       p_forward;
  logic [3:0] refund;

  // A header for a destination with an unfinished packet is sent twice: first
  // with last set, which closes the old packet, then as the header of the new one.
  assign p_go      = p_valid & ~again;
  assign p_close   = p_go & p_first & |(p_hot & in_packet);
  assign p_forward = p_go & (p_first | |(p_hot & in_packet));
  assign refund    = {4{p_go & ~p_forward}} & p_hot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 4'b0000;
    end else begin
      for (int d = 0; d < 4; d++) begin
        if (p_go && p_hot[d]) begin
          in_packet[d] <= p_first ? ~p_last : (in_packet[d] & ~p_last);
        end
      end
    end
  end

  // ============================================================
  // Credits and ready
  // ============================================================

  logic [3:0] credit_count [4];
  logic [3:0] credit_left  [4];
  logic [3:0] credit_base  [4];
  logic [3:0] credit_ok;
  logic [3:0] again_hot;
  logic       again_last;
  logic       again_go;
  logic       again_next;
  logic [3:0] extra;
  logic [3:0] open_count;
  logic       opened;
  logic [3:0] ready_next;

  // A transfer is counted in the cycle after it, from the port's flops, so
  // that no credit path starts at an input port. credit_left takes it off at once.
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      credit_left[d] = credit_count[d] - {3'd0, take[d]};
    end
  end

  // The header sent again needs a credit of its own
  assign again_go   = again & |(again_hot & {credit_left[3] != 4'd0, credit_left[2] != 4'd0,
                                             credit_left[1] != 4'd0, credit_left[0] != 4'd0});
  assign again_next = p_close | (again & ~again_go);
  assign extra      = {4{again_go}} & again_hot;

  // The ready is taken from registered state only. It asks for two credits,
  // since a beat may transfer in this cycle, which leaves one queue entry of
  // each slice unused.
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      credit_base[d] = credit_left[d] - {3'd0, extra[d]} + {3'd0, refund[d]} + {3'd0, slice_credit[d]};
      credit_ok[d]   = credit_base[d] > 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < 4; d++) begin
        credit_count[d] <= 4'(RTQ_DEPTH);
      end
    end else begin
      for (int d = 0; d < 4; d++) begin
        credit_count[d] <= credit_base[d];
      end
    end
  end

  assign opened = open_count == 4'(OPEN_DELAY);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_count <= 4'd0;
    end else if (!opened) begin
      open_count <= open_count + 4'd1;
    end
  end

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      ready_next[d] = hold_n & opened & ~again_next & credit_ok[d];
    end
  end

  // The port copy drives only the pin, the internal copy the transfer logic
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rt_ready <= 4'b0000;
      ready_q  <= 4'b0000;
    end else begin
      rt_ready <= ready_next;
      ready_q  <= ready_next;
    end
  end

  // ============================================================
  // Steering stage
  // ============================================================

  logic [3:0]   s_valid;
  logic         s_last;
  logic         s_abort;
  logic [511:0] s_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      again     <= 1'b0;
      again_hot <= 4'b0000;
      s_valid   <= 4'b0000;
    end else begin
      again <= again_next;
      if (p_close) begin
        again_hot <= p_hot;
      end
      if (again) begin
        s_valid <= extra;
      end else begin
        s_valid <= {4{p_forward}} & p_hot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (p_close) begin
      again_last <= p_last;
    end
    if (again) begin
      s_last <= again_last;
    end else begin
      s_last <= p_last | p_close;
    end
    s_abort <= p_close;
  end

  // The header stays in the data register while it is sent again
  logic s_clk;

  ec_clock_gate u_gate_data (
    .clk       (clk),
    .enable    (~again),
    .test_mode (test_mode),
    .gclk      (s_clk)
  );

  always_ff @(posedge s_clk) begin
    s_data <= p_data;
  end

  assign slice_valid = s_valid;
  assign slice_last  = s_last;
  assign slice_abort = s_abort;
  assign slice_data  = s_data;

endmodule
