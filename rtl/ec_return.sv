// ============================================================
// ec_return.sv   Return port registers, steering and credits
// ============================================================

module ec_return (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold_n,

  input  logic         rt_valid,
  input  logic         rt_first,
  input  logic         rt_last,
  input  logic [1:0]   rt_dest,
  input  logic [511:0] rt_data,
  output logic [3:0]   rt_ready,

  output logic [3:0]   slice_valid,
  output logic         slice_last,
  output logic [511:0] slice_data,
  input  logic [3:0]   slice_credit
);

  localparam int RTQ_DEPTH  = 8;
  localparam int OPEN_DELAY = 8;

  // ============================================================
  // Transfer side
  // ============================================================

  logic [3:0] dest_hot;
  logic [3:0] take;
  logic [3:0] ready_q;
  logic [3:0] port_in_packet;
  logic       abort_take;

  assign dest_hot = 4'b0001 << rt_dest;
  assign take     = {4{rt_valid}} & dest_hot & ready_q;

  // A header for a destination with an unfinished packet closes every ready for
  // one cycle, which leaves the port register free to insert a closing beat.
  assign abort_take = |(take & {4{rt_first}} & port_in_packet);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_in_packet <= 4'b0000;
    end else begin
      for (int d = 0; d < 4; d++) begin
        if (take[d]) begin
          port_in_packet[d] <= rt_first ? ~rt_last : (port_in_packet[d] & ~rt_last);
        end
      end
    end
  end

  // ============================================================
  // Port register
  // ============================================================

  logic         p_valid;
  logic         p_first;
  logic         p_last;
  logic [1:0]   p_dest;
  logic [511:0] p_data;
  logic         p_hold;
  logic [3:0]   p_hot;

  logic [3:0]   in_packet;
  logic [3:0]   credit_count [4];
  logic         p_close;
  logic         p_wait;
  logic         p_hold_next;
  logic         p_go;
  logic         p_forward;
  logic [3:0]   refund;
  logic [3:0]   extra;

  assign p_hot = 4'b0001 << p_dest;

  // An aborted packet gets a closing last beat, built from the aborting header, and
  // the header is presented again once a credit is free.
  assign p_close     = p_valid & ~p_hold & p_first & |(p_hot & in_packet);
  assign p_wait      = p_hold & (credit_count[p_dest] == 4'd0);
  assign p_hold_next = p_close | p_wait;
  assign p_go        = p_valid & ~p_close & ~p_wait;
  assign p_forward   = p_go & (p_first | |(p_hot & in_packet));
  assign refund      = {4{p_go & ~p_forward}} & p_hot;
  assign extra       = {4{p_hold & ~p_wait}} & p_hot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
      p_hold  <= 1'b0;
    end else begin
      p_hold <= p_hold_next;
      if (!p_hold_next) begin
        p_valid <= |take;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!p_hold_next) begin
      p_first <= rt_first;
      p_last  <= rt_last;
      p_dest  <= rt_dest;
      p_data  <= rt_data;
    end
  end

  // Packet state, resynchronized on the first header after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 4'b0000;
    end else begin
      for (int d = 0; d < 4; d++) begin
        if (p_close && p_hot[d]) begin
          in_packet[d] <= 1'b0;
        end else if (p_go && p_hot[d]) begin
          in_packet[d] <= p_first ? ~p_last : (in_packet[d] & ~p_last);
        end
      end
    end
  end

  // ============================================================
  // Credits and ready
  // ============================================================

  logic [3:0] credit_base [4];
  logic [3:0] credit_next [4];
  logic [3:0] credit_ok;
  logic [3:0] open_count;
  logic       opened;
  logic [3:0] ready_next;

  // The port inputs enter only at the last step, to keep the ready path short
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      credit_base[d] = credit_count[d] - {3'd0, extra[d]} + {3'd0, refund[d]} + {3'd0, slice_credit[d]};
      credit_next[d] = credit_base[d] - {3'd0, take[d]};
      credit_ok[d]   = take[d] ? (credit_base[d] > 4'd1) : (credit_base[d] != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < 4; d++) begin
        credit_count[d] <= 4'(RTQ_DEPTH);
      end
    end else begin
      for (int d = 0; d < 4; d++) begin
        credit_count[d] <= credit_next[d];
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
      ready_next[d] = hold_n & opened & ~abort_take & ~p_hold_next & credit_ok[d];
    end
  end

  // The port copy drives only the pin, the internal copy the transfer logic
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rt_ready  <= 4'b0000;
      ready_q <= 4'b0000;
    end else begin
      rt_ready  <= ready_next;
      ready_q <= ready_next;
    end
  end

  // ============================================================
  // Steering stage
  // ============================================================

  logic [3:0]   s_valid;
  logic         s_last;
  logic [511:0] s_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_valid <= 4'b0000;
    end else begin
      s_valid <= {4{p_forward | p_close}} & p_hot;
    end
  end

  always_ff @(posedge clk) begin
    s_last <= p_last | p_close;
    s_data <= p_data;
  end

  assign slice_valid = s_valid;
  assign slice_last  = s_last;
  assign slice_data  = s_data;

endmodule
