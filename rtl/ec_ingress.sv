// ============================================================
// ec_ingress.sv   Write port, header decode and coefficient lookup
// ============================================================

module ec_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold_n,
  input  logic         test_mode,

  input  logic         wr_valid,
  input  logic         wr_first,
  input  logic         wr_last,
  input  logic [1:0]   wr_dest,
  input  logic [511:0] wr_data,
  output logic [3:0]   wr_ready,

  output logic [3:0]   slice_valid,
  output logic         slice_last,
  output logic         slice_abort,
  output logic [511:0] slice_data,
  input  logic [3:0]   slice_credit,
  input  logic [3:0]   slice_release,

  output logic         cfg_req_valid,
  output logic         cfg_req_write,
  output logic [15:0]  cfg_req_tag,
  output logic [7:0]   cfg_req_addr,
  output logic [63:0]  cfg_req_data,
  input  logic         cfg_req_done
);

  localparam int WRQ_DEPTH  = 8;
  localparam int CFGQ_DEPTH = 4;
  localparam int OPEN_DELAY = 8;

  localparam logic [3:0] OP_FULL_WRITE    = 4'd1;
  localparam logic [3:0] OP_PARTIAL_WRITE = 4'd2;
  localparam logic [3:0] OP_CFG_WRITE     = 4'd3;
  localparam logic [3:0] OP_CFG_READ      = 4'd4;

  localparam logic [7:0] REG_CTRL        = 8'h01;
  localparam logic [7:0] REG_DROPS       = 8'h03;
  localparam logic [7:0] REG_COEF_SELECT = 8'h04;
  localparam logic [7:0] REG_COEF_DATA0  = 8'h05;
  localparam logic [7:0] REG_COEF_COMMIT = 8'h09;
  localparam logic [7:0] REG_COEF_LOAD   = 8'h0A;

  // ============================================================
  // Transfer side
  // ============================================================

  logic [3:0] dest_hot;
  logic [3:0] take;
  logic [3:0] ready_q;
  logic [3:0] header_take;
  logic [3:0] port_in_packet;
  logic [3:0] in_packet_next;
  logic       abort_take;

  assign dest_hot    = 4'b0001 << wr_dest;
  assign take        = {4{wr_valid}} & dest_hot & ready_q;
  assign header_take = take & {4{wr_first}};

  // A header for a destination with an unfinished packet closes every ready for
  // one cycle, which leaves the port register free to insert a closing beat.
  assign abort_take = |(header_take & port_in_packet);

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      in_packet_next[d] = take[d] ? (~wr_last & (wr_first | port_in_packet[d])) : port_in_packet[d];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_in_packet <= 4'b0000;
    end else begin
      port_in_packet <= in_packet_next;
    end
  end

  // Strip boundaries
  // A beat 63 that does not end its packet closes its destination for one
  // cycle, like a header. The slice sends the next strip's capsule header in
  // that gap, so a strip's first beat is not held behind it.
  logic [3:0]      strip_end_take;
  logic [3:0][5:0] strip_beat;
  logic [3:0]      strip_at_end;

  assign strip_end_take = take & ~{4{wr_first}} & ~{4{wr_last}} & strip_at_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strip_beat   <= '0;
      strip_at_end <= 4'b0000;
    end else begin
      for (int d = 0; d < 4; d++) begin
        if (header_take[d]) begin
          strip_beat[d]   <= '0;
          strip_at_end[d] <= 1'b0;
        end else if (take[d]) begin
          strip_beat[d]   <= strip_beat[d] + 6'd1;
          strip_at_end[d] <= strip_beat[d] == 6'd62;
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
  logic         p_cfg_full;
  logic         cfg_full_q;
  logic [1:0]   p_dest;
  logic [511:0] p_data;
  logic         p_hold;
  logic [3:0]   p_hot;

  logic [3:0]   forwarding;
  logic [3:0]   credit_count [4];
  logic         p_has_credit;
  logic         p_close;
  logic         p_wait;
  logic         p_hold_next;
  logic         p_go;
  logic         p_clk;
  logic         p_seen;
  logic [3:0]   ready_seen;
  logic         p_valid_kept;

  assign p_hot        = 4'b0001 << p_dest;
  assign p_has_credit = credit_count[p_dest] != 4'd0;

  // An aborted packet that was being forwarded gets a closing last beat, built from
  // the aborting header, and the header is presented again once a credit is free.
  // The closing beat is flagged, because a packet cut one beat before its end
  // then has exactly the length of its header.
  assign p_close     = p_valid & ~p_hold & p_first & |(p_hot & forwarding);
  assign p_wait      = p_hold & ~p_has_credit;
  assign p_hold_next = p_close | p_wait;
  assign p_go        = p_valid & ~p_close & ~p_wait;

  // Every port bit goes straight into a flop, because the port paths have no
  // room for logic once hold is met at FF. The beat register keeps its beat on
  // a gated clock while it is held, and the transfer is formed from the sampled
  // valid and the ready of that cycle. No beat transfers in a cycle that holds,
  // since every ready is then closed.
  ec_clock_gate u_gate_port (
    .clk       (clk),
    .enable    (~p_hold_next),
    .test_mode (test_mode),
    .gclk      (p_clk)
  );

  always_ff @(posedge p_clk) begin
    p_first    <= wr_first;
    p_last     <= wr_last;
    p_cfg_full <= cfg_full_q;
    p_dest     <= wr_dest;
    p_data     <= wr_data;
  end

  always_ff @(posedge clk) begin
    p_seen <= wr_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_hold       <= 1'b0;
      ready_seen   <= 4'b0000;
      p_valid_kept <= 1'b0;
    end else begin
      p_hold       <= p_hold_next;
      ready_seen   <= ready_q;
      p_valid_kept <= p_valid;
    end
  end

  assign p_valid = p_hold ? p_valid_kept : |({4{p_seen}} & p_hot & ready_seen);

  // ============================================================
  // Header decode
  // ============================================================

  logic [3:0]  opcode;
  logic [7:0]  reg_addr;
  logic        is_write;
  logic        is_partial;
  logic        is_cfg;
  logic        is_cfg_write;
  logic        stripe_ok;
  logic        masks_ok;
  logic        keep;
  logic        p_forward;
  logic        p_header;
  logic        p_cfg;
  logic        p_cfg_write;
  logic        p_drop;
  logic [3:0]  refund;
  logic [3:0]  extra;

  logic        enable;
  logic [5:0]  coef_select;
  logic [31:0] drops;

  assign opcode       = p_data[3:0];
  assign reg_addr     = p_data[95:88];
  assign is_write     = (opcode == OP_FULL_WRITE) | (opcode == OP_PARTIAL_WRITE);
  assign is_partial   = opcode == OP_PARTIAL_WRITE;
  assign is_cfg_write = opcode == OP_CFG_WRITE;
  assign is_cfg       = is_cfg_write | (opcode == OP_CFG_READ);
  assign stripe_ok    = p_data[25:24] == p_dest;
  assign masks_ok     = (|p_data[71:64]) & (|p_data[75:72]);
  // A write header with a last bit is a packet of one beat, dropped as malformed
  assign keep         = is_write & stripe_ok & masks_ok & enable & ~p_last;

  assign p_header    = p_go & p_first & keep;
  assign p_forward   = p_go & (p_first ? keep : |(p_hot & forwarding));
  assign p_cfg       = p_go & p_first & is_cfg & ~p_cfg_full;
  assign p_cfg_write = p_cfg & is_cfg_write;
  assign p_drop      = p_go & p_first & ~keep & ~p_cfg;
  assign refund      = {4{p_go & ~p_forward}} & p_hot;
  assign extra       = {4{p_hold & ~p_wait}} & p_hot;

  // Packet state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forwarding <= 4'b0000;
    end else begin
      for (int d = 0; d < 4; d++) begin
        if (p_close && p_hot[d]) begin
          forwarding[d] <= 1'b0;
        end else if (p_go && p_hot[d]) begin
          forwarding[d] <= p_first ? (keep & ~p_last) : (forwarding[d] & ~p_last);
        end
      end
    end
  end

  // Registers that act in stream order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable      <= 1'b0;
      coef_select <= 6'd0;
      drops       <= 32'd0;
    end else begin
      if (p_cfg_write && reg_addr == REG_CTRL) begin
        enable <= p_data[96];
      end
      if (p_cfg_write && reg_addr == REG_COEF_SELECT) begin
        coef_select <= p_data[101:96];
      end
      if (p_drop && drops != 32'hFFFF_FFFF) begin
        drops <= drops + 32'd1;
      end
    end
  end

  // ============================================================
  // Credits and ready
  // ============================================================

  logic [3:0] credit_base [4];
  logic [3:0] credit_next [4];
  logic [3:0] credit_ok;
  logic [3:0] partial_hold;
  logic [3:0] header_seen;
  logic [2:0] cfg_count;
  logic [2:0] cfg_count_next;
  logic       cfg_ok;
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
        credit_count[d] <= 4'(WRQ_DEPTH);
      end
    end else begin
      for (int d = 0; d < 4; d++) begin
        credit_count[d] <= credit_next[d];
      end
    end
  end

  // Partial writes keep their destination closed until the slice has the old data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_hold <= 4'b0000;
    end else begin
      partial_hold <= (partial_hold & ~slice_release) | ({4{p_header & is_partial}} & p_hot);
    end
  end

  // Configuration queue entries are counted from the port register until ec_config
  // frees them. A beat that transfers now may be one more, so two must be free.
  assign cfg_count_next = cfg_count + {2'd0, p_cfg} - {2'd0, cfg_req_done};
  assign cfg_ok         = cfg_count_next <= 3'(CFGQ_DEPTH - 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_count <= 3'd0;
    end else begin
      cfg_count <= cfg_count_next;
    end
  end

  // Ports stay closed for a while after the reset
  assign opened = open_count == 4'(OPEN_DELAY);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_count <= 4'd0;
    end else if (!opened) begin
      open_count <= open_count + 4'd1;
    end
  end

  assign header_seen = {4{p_valid & p_first}} & p_hot;

  // A full configuration queue closes only destinations between packets. One in
  // mid-packet stays open, because the slice 0 capsule that holds the responses
  // back may need its data. A configuration header that aborts such a packet
  // while the queue is full is dropped (p_cfg_full).
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      ready_next[d] = hold_n & opened & (cfg_ok | in_packet_next[d]) & ~abort_take & ~p_hold_next
                    & ~header_take[d] & ~header_seen[d] & ~partial_hold[d] & ~strip_end_take[d]
                    & credit_ok[d];
    end
  end

  // The port copy drives only the pin, the internal copy the transfer logic
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ready   <= 4'b0000;
      ready_q    <= 4'b0000;
      cfg_full_q <= 1'b0;
    end else begin
      wr_ready   <= ready_next;
      ready_q    <= ready_next;
      cfg_full_q <= ~cfg_ok;
    end
  end

  // ============================================================
  // Decode stage
  // ============================================================

  logic         d_valid;
  logic         d_last;
  logic         d_abort;
  logic         d_header;
  logic [1:0]   d_dest;
  logic [511:0] d_data;
  logic         d_cfg;
  logic         d_cfg_write;
  logic         d_coef_ce;
  logic         d_coef_we;
  logic [5:0]   d_coef_addr;
  logic [3:0]   d_stage_write;
  logic         d_stage_load;
  logic         d_read_stage;
  logic [1:0]   d_read_word;
  logic [511:0] d_data_next;

  // Reads of registers that change in stream order take their value here. The
  // select is decoded from the port register alone, since a beat that does not
  // go leaves the stage invalid.
  always_comb begin
    d_data_next = p_data;
    if (p_first && opcode == OP_CFG_READ) begin
      case (reg_addr)
        REG_CTRL:        d_data_next[159:96] = {63'd0, enable};
        REG_DROPS:       d_data_next[159:96] = {32'd0, drops};
        REG_COEF_SELECT: d_data_next[159:96] = {58'd0, coef_select};
        default:         d_data_next[159:96] = p_data[159:96];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid       <= 1'b0;
      d_header      <= 1'b0;
      d_cfg         <= 1'b0;
      d_coef_ce     <= 1'b0;
      d_coef_we     <= 1'b0;
      d_stage_write <= 4'b0000;
      d_stage_load  <= 1'b0;
      d_read_stage  <= 1'b0;
    end else begin
      d_valid   <= p_forward | p_close;
      d_header  <= p_header;
      d_cfg     <= p_cfg;
      d_coef_ce <= p_header
                 | (p_cfg_write & (reg_addr == REG_COEF_COMMIT | reg_addr == REG_COEF_LOAD));
      d_coef_we <= p_cfg_write & (reg_addr == REG_COEF_COMMIT);
      for (int k = 0; k < 4; k++) begin
        d_stage_write[k] <= p_cfg_write & (reg_addr == REG_COEF_DATA0 + 8'(k));
      end
      d_stage_load <= p_cfg_write & (reg_addr == REG_COEF_LOAD);
      d_read_stage <= p_cfg & ~is_cfg_write & (reg_addr >= REG_COEF_DATA0) & (reg_addr <= REG_COEF_DATA0 + 8'd3);
    end
  end

  always_ff @(posedge clk) begin
    d_last      <= p_last | p_close;
    d_abort     <= p_close;
    d_dest      <= p_dest;
    d_data      <= d_data_next;
    d_cfg_write <= is_cfg_write;
    d_coef_addr <= is_write ? p_data[61:56] : coef_select;
    d_read_word <= reg_addr[1:0] - REG_COEF_DATA0[1:0];
  end

  // ============================================================
  // Coefficient lookup stage
  // ============================================================

  logic         l_valid;
  logic         l_last;
  logic         l_abort;
  logic         l_header;
  logic [1:0]   l_dest;
  logic [511:0] l_data;
  logic         l_cfg;
  logic         l_cfg_write;
  logic         l_stage_load;
  logic         l_read_stage;
  logic [1:0]   l_read_word;
  logic [255:0] coef_rdata;
  logic [255:0] staging;
  logic [255:0] staging_next;

  // Staging words are written from the decode stage and loaded from the table
  // in the lookup stage, so a commit in the decode stage finds every earlier
  // change in the staging register and the table is written from flops. The
  // one change it can't see is a load just ahead of it, and that load read the
  // same entry, so that commit is dropped.
  always_comb begin
    staging_next = staging;
    if (l_stage_load) begin
      staging_next = coef_rdata;
    end
    for (int k = 0; k < 4; k++) begin
      if (d_stage_write[k]) begin
        staging_next[64*k +: 64] = d_data[159:96];
      end
    end
  end

  ec_sram_64x256 u_coef (
    .clk   (clk),
    .ce    (d_coef_ce),
    .we    (d_coef_we & ~l_stage_load),
    .addr  (d_coef_addr),
    .wdata (staging),
    .rdata (coef_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l_valid      <= 1'b0;
      l_header     <= 1'b0;
      l_cfg        <= 1'b0;
      l_stage_load <= 1'b0;
      l_read_stage <= 1'b0;
      staging      <= 256'd0;
    end else begin
      l_valid      <= d_valid;
      l_header     <= d_header;
      l_cfg        <= d_cfg;
      l_stage_load <= d_stage_load;
      l_read_stage <= d_read_stage;
      staging      <= staging_next;
    end
  end

  always_ff @(posedge clk) begin
    l_last      <= d_last;
    l_abort     <= d_abort;
    l_dest      <= d_dest;
    l_data      <= d_data;
    l_cfg_write <= d_cfg_write;
    l_read_word <= d_read_word;
  end

  // ============================================================
  // Coefficient merge stage
  // ============================================================

  logic [511:0] m_data_next;
  logic [3:0]   m_valid;
  logic         m_last;
  logic         m_abort;
  logic [511:0] m_data;
  logic         m_cfg;
  logic         m_cfg_write;

  always_comb begin
    m_data_next = l_data;
    if (l_header) begin
      m_data_next[511:256] = coef_rdata;
    end
    if (l_read_stage) begin
      m_data_next[159:96] = staging[64*l_read_word +: 64];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 4'b0000;
      m_cfg   <= 1'b0;
    end else begin
      m_valid <= {4{l_valid}} & (4'b0001 << l_dest);
      m_cfg   <= l_cfg;
    end
  end

  always_ff @(posedge clk) begin
    m_last      <= l_last;
    m_abort     <= l_abort;
    m_data      <= m_data_next;
    m_cfg_write <= l_cfg_write;
  end

  assign slice_valid   = m_valid;
  assign slice_last    = m_last;
  assign slice_abort   = m_abort;
  assign slice_data    = m_data;
  assign cfg_req_valid = m_cfg;
  assign cfg_req_write = m_cfg_write;
  assign cfg_req_tag   = m_data[23:8];
  assign cfg_req_addr  = m_data[95:88];
  assign cfg_req_data  = m_data[159:96];

endmodule
