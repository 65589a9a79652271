// ============================================================
// ec_stripe_seq.sv   Stripe sequencer, hazard table and parity slots
// ============================================================

module ec_stripe_seq (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_table_n,
  input  logic                  test_mode,
  input  logic                  phase,

  // Write header
  input  logic                  wh_valid,
  output logic                  wh_discard,
  input  logic                  wh_close,
  input  logic [3:0]            wh_opcode,
  input  logic [15:0]           wh_tag,
  input  logic [31:0]           wh_stripe,
  input  logic [7:0]            wh_index,
  input  logic [5:0]            wh_profile,
  input  logic [7:0]            wh_dmask,
  input  logic [3:0]            wh_pmask,
  input  logic [255:0]          wh_coef,

  // Return header
  input  logic                  rh_valid,
  input  logic [3:0]            rh_opcode,
  input  logic [15:0]           rh_tag,
  input  logic [31:0]           rh_stripe,
  input  logic [3:0]            rh_strip,
  input  logic [3:0]            rh_count,
  input  logic                  rh_last,
  output logic                  rh_pop,
  output logic                  rh_to_data,

  // Strip control
  output logic                  ws_valid,
  output logic                  ws_slot,
  output logic [3:0]            ws_rows,
  output logic [3:0]            ws_first,
  output logic [31:0]           ws_coef,
  output logic                  ws_slot_next,
  output logic [3:0]            ws_first_next,
  output logic [3:0]            ws_rows_next,
  input  logic                  ws_start,
  input  logic                  ws_done,
  input  logic                  ws_final,
  input  logic                  ws_short,
  output logic                  rs_valid,
  output logic                  rs_slot,
  output logic [3:0]            rs_rows,
  output logic [3:0]            rs_first,
  output logic [31:0]           rs_coef,
  output logic                  rs_slot_next,
  output logic [3:0]            rs_first_next,
  output logic [3:0]            rs_rows_next,
  input  logic                  rs_start,
  input  logic                  rs_done,
  input  logic                  rs_cut,

  output logic                  wr_release,

  // Write data capsules
  output logic                  wd_push,
  output logic [15:0]           wd_tag,
  output logic [31:0]           wd_stripe,
  output logic [5:0]            wd_profile,
  output logic [7:0]            wd_dmask,
  output logic [3:0]            wd_pmask,
  output logic                  wd_partial,
  output logic                  wd_go,
  input  logic                  wd_full,

  // Slot fields for read-request and parity capsules
  output logic [1:0][15:0]      slot_tag,
  output logic [1:0][31:0]      slot_stripe,
  output logic [1:0][5:0]       slot_profile,
  output logic [1:0][7:0]       slot_dmask,
  output logic [1:0][3:0]       slot_pmask,
  output logic [1:0]            rr_valid,
  output logic [1:0][3:0]       rr_strip,
  input  logic [1:0]            rr_take,
  output logic [1:0]            dr_valid,
  output logic [1:0][1:0]       dr_row,
  input  logic [1:0]            dr_take,
  input  logic [1:0]            dr_fin,

  // Registers
  output logic [31:0]           writes_done,
  output logic [31:0]           return_drops,
  output logic [1:0]            slot_busy,
  output logic [7:0]            live_entries
);

  localparam logic [3:0] OP_PARTIAL_WRITE = 4'd2;
  localparam logic [3:0] OP_READ_DATA     = 4'd5;
  localparam logic [3:0] OP_COMPLETION    = 4'd6;

  localparam int FLUSH_CYCLES = 12;

  // Table word of stripe bits [31:10] and [1:0], host tag, outstanding count,
  // the flag of an aborted write and its old parity rows still due
  localparam int TAG_BITS  = 24;
  localparam int WORD_BITS = 49;
  localparam int TAG_LSB   = 0;
  localparam int HOST_LSB  = 24;
  localparam int COUNT_LSB = 40;
  localparam int CUT_LSB   = 44;
  localparam int DUE_LSB   = 45;

  // ============================================================
  // Write header register
  // ============================================================
  // A header can follow one that was taken within a few cycles, when the
  // packet of the earlier write is aborted right after its header.
  logic         head_valid;
  logic         head_partial;
  logic [15:0]  head_tag;
  logic [31:0]  head_stripe;
  logic [5:0]   head_profile;
  logic [7:0]   head_dmask;
  logic [3:0]   head_pmask;
  logic [255:0] head_coef;
  logic         head_busy;
  logic [7:0]   head_index;
  logic         head_accept;
  logic         header_pending;
  logic         header_settle;
  logic         head_slot;

  logic [255:0] table_valid;
  logic [8:0]   live_count;

  logic gclk_head;

  ec_clock_gate u_gate_head (
    .clk       (clk),
    .enable    (wh_valid),
    .test_mode (test_mode),
    .gclk      (gclk_head)
  );

  always_ff @(posedge gclk_head) begin
    head_partial <= wh_opcode == OP_PARTIAL_WRITE;
    head_tag     <= wh_tag;
    head_stripe  <= wh_stripe;
    head_index   <= wh_index;
    head_profile <= wh_profile;
    head_dmask   <= wh_dmask;
    head_pmask   <= wh_pmask;
    head_coef    <= wh_coef;
  end

  // Valid bit of the header's entry, looked up while the header is still in
  // the input flop so that an idle write loses no cycle. The index comes from
  // copies of stripe bits [9:2] that drive nothing else. A taken header sets
  // its own valid bit about five cycles later, in stage 3 of the table, so the
  // next header counts as busy until then and is looked up again after.
  logic [7:0]  busy_index;
  logic [15:0] busy_row;
  logic [15:0] busy_column;
  logic [15:0] busy_hits;

  assign busy_index  = wh_valid ? wh_index : head_index;
  assign busy_row    = 16'd1 << busy_index[7:4];
  assign busy_column = 16'd1 << busy_index[3:0];

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      busy_hits[r] = busy_row[r] && (table_valid[r*16 +: 16] & busy_column) != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_busy <= 1'b0;
    end else begin
      head_busy <= busy_hits != '0 || header_settle;
    end
  end

  // ============================================================
  // Parity slots
  // ============================================================
  typedef enum logic [1:0] {
    SLOT_IDLE,
    SLOT_COLLECT,
    SLOT_FLUSH,
    SLOT_DRAIN
  } slot_state_t;

  slot_state_t [1:0]        state;
  logic [1:0]               partial;
  logic [1:0][255:0]        coef;
  logic [1:0][11:0]         request_todo;
  logic [1:0][11:0]         request_sent;
  logic [1:0][11:0]         received;
  logic [1:0][7:0]          old_data_done;
  logic [1:0][3:0]          old_parity_done;
  logic [1:0][7:0]          new_data_todo;
  logic [1:0][3:0]          started;
  logic [1:0][3:0]          flush_count;
  logic [1:0][3:0]          drain_todo;
  logic [1:0]               drain_active;
  logic [1:0]               released;
  logic [1:0]               aborted;
  logic [1:0]               read_cut;
  logic                     new_abort;
  logic                     cut_abort;
  logic                     return_busy;
  logic                     return_slot;
  logic                     return_discard;
  logic                     return_parity;
  logic [2:0]               return_index;
  logic [1:0]               complete;
  logic [1:0]               release_now;

  logic [1:0]               order_slot;
  logic                     order_read;
  logic                     order_write;
  logic [1:0]               order_count;

  assign head_slot   = state[0] != SLOT_IDLE;
  assign return_busy = rs_valid && !return_discard;

  // A new header or a closing beat while a header waits can only follow an
  // aborted packet.
  assign wh_discard = (wh_valid || wh_close) && head_valid && !head_accept;
  assign head_accept = head_valid
                    && !head_busy
                    && (state[0] == SLOT_IDLE || state[1] == SLOT_IDLE)
                    && !wd_full
                    && order_count != 2'd2
                    && !header_pending;

  for (genvar s = 0; s < 2; s++) begin : g_slot_flags
    assign slot_busy[s]   = state[s] != SLOT_IDLE;
    assign complete[s]    = state[s] == SLOT_COLLECT
                         && new_data_todo[s] == '0
                         && (aborted[s] ? !(return_busy && return_slot == 1'(s))
                                        : (!partial[s] || (old_data_done[s] == slot_dmask[s]
                                                           && old_parity_done[s] == slot_pmask[s])));
    // Release also waits until the builder has taken every read request.
    // The release lets the builder start the write's WRITE_DATA capsules,
    // and old data can arrive while parity requests still wait for credits.
    assign release_now[s] = state[s] == SLOT_COLLECT
                         && partial[s]
                         && !released[s]
                         && request_todo[s] == '0
                         && old_data_done[s] == slot_dmask[s];
    assign rr_valid[s]    = state[s] == SLOT_COLLECT && request_todo[s] != '0;
    assign dr_valid[s]    = state[s] == SLOT_DRAIN && drain_todo[s] != '0 && !drain_active[s];
  end

  // Lowest pending read request and parity row of each slot
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      rr_strip[s] = '0;
      for (int i = 11; i >= 0; i--) begin
        if (request_todo[s][i]) begin
          rr_strip[s] = 4'(i);
        end
      end
      dr_row[s] = '0;
      for (int i = 3; i >= 0; i--) begin
        if (drain_todo[s][i]) begin
          dr_row[s] = 2'(i);
        end
      end
    end
  end

  // ============================================================
  // New-data strips, in the order of the writes
  // ============================================================
  // Strips start and end on odd cycles only. Their events are registered
  // and applied in the even cycle after, which keeps the arbiter out of the
  // slot updates.
  logic        strip_slot;
  logic [7:0]  new_todo_next;
  logic [1:0][7:0] todo_now;
  logic [1:0][2:0] strip_now;
  logic [1:0][31:0] coef_now;
  logic [1:0][3:0] started_now;

  logic        event_ws_start;
  logic        event_ws_done;
  logic        event_ws_pop;
  logic        event_abort;
  logic        event_ws_slot;
  logic [3:0]  event_ws_rows;
  logic [7:0]  event_ws_todo;
  logic        event_rs_start;
  logic        event_rs_done;
  logic        event_rs_cut;

  // A write that took a cut READ_DATA ends like an aborted one, because the
  // cut strip's beats are already in its parity.
  assign new_abort = ws_done && ws_final && (ws_short || new_todo_next != '0 || read_cut[ws_slot]);

  // Strips of an aborted write that never started a capsule
  logic [2:0] strips_left;

  always_comb begin
    strips_left = '0;
    for (int i = 0; i < 8; i++) begin
      strips_left = strips_left + 3'(new_todo_next[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_ws_start <= 1'b0;
      event_ws_done  <= 1'b0;
      event_ws_pop   <= 1'b0;
      event_abort    <= 1'b0;
      event_rs_start <= 1'b0;
      event_rs_done  <= 1'b0;
    end else begin
      event_ws_start <= ws_start;
      event_ws_done  <= ws_done;
      event_ws_pop   <= ws_done && (ws_final || new_todo_next == '0);
      event_abort    <= new_abort;
      event_rs_start <= rs_start;
      event_rs_done  <= rs_done;
    end
  end

  always_ff @(posedge clk) begin
    event_ws_slot <= ws_slot;
    event_ws_rows <= ws_rows;
    event_ws_todo <= ws_final ? 8'd0 : new_todo_next;
    event_rs_cut  <= rs_cut;
  end

  // Slot state with the registered events applied
  always_comb begin
    started_now = started;
    if (event_ws_start) begin
      started_now[event_ws_slot] = started_now[event_ws_slot] | event_ws_rows;
    end
    if (event_rs_start && !return_discard) begin
      started_now[return_slot] = started_now[return_slot] | rs_rows;
    end
  end

  // Next strip and its coefficients of both slots, so that the write order
  // only picks between them
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      todo_now[s] = new_data_todo[s];
      if (event_ws_done && event_ws_slot == 1'(s)) begin
        todo_now[s] = event_ws_todo;
      end
      strip_now[s] = '0;
      for (int i = 7; i >= 0; i--) begin
        if (todo_now[s][i]) begin
          strip_now[s] = 3'(i);
        end
      end
      for (int r = 0; r < 4; r++) begin
        coef_now[s][r*8 +: 8] = coef[s][r*64 + 8*strip_now[s] +: 8];
      end
    end
  end

  assign strip_slot = order_slot[order_read ^ event_ws_pop];

  // The strip outputs are registered. The arbiter reads them on odd cycles
  // only, and the even cycle before sees every strip event. A header taken
  // on that even cycle with no write queued leaves ws_valid low for one
  // decision, which costs that write at most two cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ws_valid <= 1'b0;
    end else begin
      ws_valid <= order_count != 2'(event_ws_pop);
    end
  end

  assign ws_slot_next  = strip_slot;
  assign ws_rows_next  = slot_pmask[strip_slot];
  assign ws_first_next = ws_rows_next & ~started_now[strip_slot];

  always_ff @(posedge clk) begin
    ws_slot       <= ws_slot_next;
    ws_rows       <= ws_rows_next;
    ws_first      <= ws_first_next;
    new_todo_next <= todo_now[strip_slot] & ~(8'd1 << strip_now[strip_slot]);
    ws_coef       <= coef_now[strip_slot];
  end

  // ============================================================
  // Return headers
  // ============================================================
  // Matching is registered and acted on in the next cycle. A header that is
  // popped is never evaluated twice, because the flag drops with the pop.
  logic                eval_valid;
  logic [1:0]          eval_match;
  logic [1:0]          eval_take;
  logic [1:0]          collecting;
  logic [1:0]          rh_match;
  logic                rh_is_read;
  logic                rh_is_completion;
  logic                read_accept;
  logic                read_discard;
  logic                read_drop;
  logic                other_drop;
  logic                start_header;
  logic                start_completion;
  logic                start_read;
  logic                start_clear;
  logic [1:0]          clear_pending;
  logic [1:0]          clear_pending_next;
  logic [1:0]          clear_go;
  logic                strip_next;
  logic [1:0][2:0]     clear_left;
  logic                clear_ready;
  logic                clear_slot;
  logic [3:0]          clear_unread;
  logic [3:0]          clear_count;
  logic                discard_due;
  logic                discard_cut;
  logic                discard_busy;
  logic [15:0]         discard_host;
  logic [31:0]         discard_stripe;
  logic [3:0]          discard_row;

  assign rh_is_read       = rh_opcode == OP_READ_DATA;
  assign rh_is_completion = rh_opcode == OP_COMPLETION;

  for (genvar s = 0; s < 2; s++) begin : g_match
    assign rh_match[s] = state[s] == SLOT_COLLECT
                      && partial[s]
                      && rh_tag == slot_tag[s]
                      && rh_stripe == slot_stripe[s]
                      && rh_strip < 4'd12
                      && request_sent[s][rh_strip]
                      && !received[s][rh_strip];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eval_valid <= 1'b0;
      eval_match <= '0;
    end else begin
      eval_valid <= rh_valid && !rh_pop;
      eval_match <= rh_match;
    end
  end

  // The match is checked again against the slot state, because the slot may
  // have been aborted or freed in the cycle the match was registered.
  for (genvar s = 0; s < 2; s++) begin : g_collecting
    assign collecting[s] = state[s] == SLOT_COLLECT && !aborted[s];
  end

  assign eval_take = eval_match & collecting;

  assign cut_abort = event_rs_done && event_rs_cut && !return_discard && collecting[return_slot]
                  && new_data_todo[return_slot] == '0;

  // Read data that no slot takes passes the datapath as a strip of no rows,
  // because only the strip's end shows whether the packet arrived whole. Its
  // table event waits for that end, and the next such packet waits for the
  // event.
  assign discard_busy = discard_due || (event_rs_done && return_discard);

  assign read_accept  = eval_valid && rh_is_read && eval_take != '0 && !rh_last
                     && (!rs_valid || event_rs_done);
  assign read_discard = eval_valid && rh_is_read && eval_take == '0 && !rh_last
                     && (!rs_valid || event_rs_done) && !discard_busy;
  assign read_drop    = eval_valid && rh_is_read && rh_last;
  assign other_drop   = eval_valid && !rh_is_read && !rh_is_completion;

  // Table events start on even cycles, so their registers load on odd ones.
  // An aborted write's entry keeps a count of the capsules it started and of
  // the old parity it still has to receive, and the rows of that old parity.
  // A discarded read of a row still due counts one against the entry of an
  // aborted write once it has ended whole. A cut one counts zero, so it
  // leaves a hit entry as it was. Any other is dropped.
  assign start_header     = phase && header_pending;
  assign start_clear      = phase && !header_pending && clear_ready;
  assign start_read       = phase && !header_pending && !clear_ready && discard_due;
  assign start_completion = phase && !header_pending && !clear_ready && !discard_due
                         && eval_valid && rh_is_completion;

  assign rh_pop     = read_accept || read_discard || read_drop || other_drop || start_completion;
  assign rh_to_data = read_accept || read_discard;

  // Rows and coefficients of the read-data strip are registered from the
  // next return fields, so they follow an accepted header at once. The first
  // rows are read on odd cycles only, and strips start on no even cycle. A
  // discarded packet is a strip of no rows, in the slot that the next write
  // strip does not use.
  logic       return_slot_next;
  logic       return_discard_next;
  logic       return_parity_next;
  logic [1:0] return_index_next;
  logic [3:0] return_rows_next;

  assign return_slot_next    = read_accept ? eval_match[1] : (read_discard ? !ws_slot : return_slot);
  assign return_discard_next = read_discard || (return_discard && !read_accept);
  assign return_parity_next  = read_accept ? rh_strip[3] : return_parity;
  assign return_index_next   = read_accept ? rh_strip[1:0] : return_index[1:0];
  assign return_rows_next    = return_discard_next ? 4'd0
                             : return_parity_next  ? 4'(1 << return_index_next)
                                                   : slot_pmask[return_slot_next];

  assign rs_slot       = return_slot;
  assign rs_slot_next  = return_slot_next;
  assign rs_rows_next  = return_rows_next;
  assign rs_first_next = return_rows_next & ~started_now[return_slot_next];

  // The coefficients are formed from the waiting header alone and load with
  // its acceptance. They are read only while rs_valid holds, and the slot of
  // an accepted read is never allocated anew before it is done.
  logic [31:0] header_coef;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      if (rh_strip[3]) begin
        header_coef[r*8 +: 8] = 8'(rh_strip[1:0] == 2'(r));
      end else begin
        header_coef[r*8 +: 8] = coef[eval_match[1]][r*64 + 8*rh_strip[2:0] +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    rs_rows  <= return_rows_next;
    rs_first <= rs_first_next;
    if (read_accept) begin
      rs_coef <= header_coef;
    end
  end

  // Fields of a discarded packet for its table event
  always_ff @(posedge clk) begin
    if (read_discard) begin
      discard_host   <= rh_tag;
      discard_stripe <= rh_stripe;
      discard_row    <= rh_strip[3] ? 4'(1 << rh_strip[1:0]) : 4'd0;
    end
  end

  // ============================================================
  // Hazard table pipeline
  // ============================================================
  // Stage 0 (even cycle) reads the SRAM and the valid bit, stage 1 compares,
  // stage 2 computes the new count, stage 3 (odd cycle) writes. An event in
  // stage 1 takes the word that stage 3 writes in the same cycle.
  logic         e0_valid;
  logic         e0_completion;
  logic         e0_abort;
  logic         e0_read;
  logic [7:0]   e0_index;
  logic [23:0]  e0_tag;
  logic [15:0]  e0_host;
  logic [3:0]   e0_count;
  logic [3:0]   e0_rows;

  logic         e1_valid;
  logic         e1_completion;
  logic         e1_abort;
  logic         e1_read;
  logic [7:0]   e1_index;
  logic [23:0]  e1_tag;
  logic [15:0]  e1_host;
  logic [3:0]   e1_count;
  logic [3:0]   e1_rows;
  logic         e1_entry_valid;

  logic         e2_valid;
  logic         e2_completion;
  logic         e2_abort;
  logic         e2_read;
  logic         e2_cut;
  logic [7:0]   e2_index;
  logic [23:0]  e2_tag;
  logic [15:0]  e2_host;
  logic [3:0]   e2_count;
  logic [3:0]   e2_rows;
  logic         e2_match;
  logic [3:0]   e2_outstanding;
  logic [3:0]   e2_due;

  logic         e3_valid;
  logic         e3_write;
  logic         e3_set;
  logic         e3_clear;
  logic         e3_drop;
  logic         e3_done;
  logic [7:0]   e3_index;
  logic [WORD_BITS-1:0] e3_word;

  logic [7:0]   pending_index;
  logic [23:0]  pending_tag;
  logic [15:0]  pending_host;
  logic [3:0]   pending_count;

  // The table word has 15 spare bits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  table_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WORD_BITS-1:0] e1_word;
  logic         e1_valid_bit;
  logic         e1_bypass;
  logic         e1_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e0_valid      <= 1'b0;
      e0_completion <= 1'b0;
      e0_abort      <= 1'b0;
      e0_read       <= 1'b0;
      e0_index      <= '0;
      e0_tag        <= '0;
      e0_host       <= '0;
      e0_count      <= '0;
      e0_rows       <= '0;
    end else begin
      e0_valid      <= start_header || start_clear || start_completion || start_read;
      e0_completion <= start_clear || start_completion || start_read;
      e0_abort      <= start_clear;
      e0_read       <= start_read;
      if (start_header) begin
        e0_index <= pending_index;
        e0_tag   <= pending_tag;
        e0_host  <= pending_host;
        e0_count <= pending_count;
        e0_rows  <= '0;
      end else if (start_clear) begin
        e0_index <= slot_stripe[clear_slot][9:2];
        e0_tag   <= {slot_stripe[clear_slot][31:10], slot_stripe[clear_slot][1:0]};
        e0_host  <= slot_tag[clear_slot];
        e0_count <= clear_count;
        e0_rows  <= clear_unread;
      end else if (start_read) begin
        e0_index <= discard_stripe[9:2];
        e0_tag   <= {discard_stripe[31:10], discard_stripe[1:0]};
        e0_host  <= discard_host;
        e0_count <= discard_cut ? 4'd0 : 4'd1;
        e0_rows  <= discard_row;
      end else if (start_completion) begin
        e0_index <= rh_stripe[9:2];
        e0_tag   <= {rh_stripe[31:10], rh_stripe[1:0]};
        e0_host  <= rh_tag;
        e0_count <= rh_count;
        e0_rows  <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid       <= 1'b0;
      e1_completion  <= 1'b0;
      e1_abort       <= 1'b0;
      e1_read        <= 1'b0;
      e1_index       <= '0;
      e1_tag         <= '0;
      e1_host        <= '0;
      e1_count       <= '0;
      e1_rows        <= '0;
      e1_entry_valid <= 1'b0;
    end else begin
      e1_valid       <= e0_valid;
      e1_completion  <= e0_completion;
      e1_abort       <= e0_abort;
      e1_read        <= e0_read;
      e1_index       <= e0_index;
      e1_tag         <= e0_tag;
      e1_host        <= e0_host;
      e1_count       <= e0_count;
      e1_rows        <= e0_rows;
      e1_entry_valid <= table_valid[e0_index];
    end
  end

  assign e1_bypass    = e3_valid && e3_index == e1_index;
  assign e1_word      = (e1_bypass && e3_write) ? e3_word : table_rdata[WORD_BITS-1:0];
  assign e1_valid_bit = (e1_bypass && (e3_set || e3_clear)) ? e3_set : e1_entry_valid;
  assign e1_match     = e1_valid_bit
                     && e1_word[TAG_LSB +: TAG_BITS] == e1_tag
                     && e1_word[HOST_LSB +: 16] == e1_host;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_valid       <= 1'b0;
      e2_completion  <= 1'b0;
      e2_abort       <= 1'b0;
      e2_read        <= 1'b0;
      e2_cut         <= 1'b0;
      e2_index       <= '0;
      e2_tag         <= '0;
      e2_host        <= '0;
      e2_count       <= '0;
      e2_rows        <= '0;
      e2_match       <= 1'b0;
      e2_outstanding <= '0;
      e2_due         <= '0;
    end else begin
      e2_valid       <= e1_valid;
      e2_completion  <= e1_completion;
      e2_abort       <= e1_abort;
      e2_read        <= e1_read;
      e2_cut         <= e1_word[CUT_LSB];
      e2_index       <= e1_index;
      e2_tag         <= e1_tag;
      e2_host        <= e1_host;
      e2_count       <= e1_count;
      e2_rows        <= e1_rows;
      e2_match       <= e1_valid && e1_match;
      e2_outstanding <= e1_word[COUNT_LSB +: 4];
      e2_due         <= e1_word[DUE_LSB +: 4];
    end
  end

  // A count at or above what the entry still expects clears it. Read data
  // hits only the entry of an aborted write, and only for a row still due.
  // The clear event writes the rows due, and a whole strip takes its row off.
  logic       e2_hit;
  logic       e2_finish;
  logic [3:0] e2_remaining;
  logic [3:0] e2_due_next;

  assign e2_hit       = e2_match && (!e2_read || (e2_cut && (e2_due & e2_rows) != '0));
  assign e2_finish    = e2_count >= e2_outstanding;
  assign e2_remaining = e2_finish ? 4'd0 : e2_outstanding - e2_count;
  assign e2_due_next  = e2_abort ? e2_rows : (e2_count != '0 ? e2_due & ~e2_rows : e2_due);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e3_valid <= 1'b0;
      e3_write <= 1'b0;
      e3_set   <= 1'b0;
      e3_clear <= 1'b0;
      e3_drop  <= 1'b0;
      e3_done  <= 1'b0;
      e3_index <= '0;
      e3_word  <= '0;
    end else begin
      e3_valid <= e2_valid;
      e3_index <= e2_index;
      if (e2_completion) begin
        e3_write <= e2_valid && e2_hit;
        e3_set   <= 1'b0;
        e3_clear <= e2_valid && e2_hit && e2_finish;
        e3_drop  <= e2_valid && !e2_hit && !e2_abort;
        e3_done  <= e2_valid && e2_hit && e2_finish && !e2_abort && !e2_cut;
        e3_word  <= {e2_due_next, e2_abort || e2_cut, e2_remaining, e2_host, e2_tag};
      end else begin
        e3_write <= e2_valid;
        e3_set   <= e2_valid;
        e3_clear <= 1'b0;
        e3_drop  <= 1'b0;
        e3_done  <= 1'b0;
        e3_word  <= {4'd0, 1'b0, e2_count, e2_host, e2_tag};
      end
    end
  end

  logic       table_ce;
  logic       table_we;
  logic [7:0] table_addr;

  assign table_we   = e3_valid && e3_write;
  assign table_ce   = e0_valid || table_we;
  assign table_addr = table_we ? e3_index : e0_index;

  ec_sram_256x64 u_table (
    .clk   (clk),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata ({{(64 - WORD_BITS){1'b0}}, e3_word}),
    .rdata (table_rdata)
  );

  // Valid bits
  // The bit that stage 3 sets or clears is decoded in stage 2, as a row and
  // a column of the 16 by 16 array, to keep the 256 enables shallow.
  logic        e2_touch;
  logic [15:0] e3_row;
  logic [15:0] e3_column;

  assign e2_touch = e2_valid && (!e2_completion || (e2_hit && e2_finish));

  always_ff @(posedge clk) begin
    if (!rst_table_n) begin
      e3_row    <= '0;
      e3_column <= '0;
    end else begin
      e3_row    <= e2_touch ? 16'd1 << e2_index[7:4] : 16'd0;
      e3_column <= 16'd1 << e2_index[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_table_n) begin
      table_valid <= '0;
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (e3_row[i/16] && e3_column[i%16]) begin
          table_valid[i] <= e3_set;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_table_n) begin
      live_count <= '0;
    end else if (e3_valid && e3_set) begin
      live_count <= live_count + 9'd1;
    end else if (e3_valid && e3_clear) begin
      live_count <= live_count - 9'd1;
    end
  end

  assign live_entries = live_count[8] ? 8'hff : live_count[7:0];

  // ============================================================
  // Header acceptance and slot updates
  // ============================================================
  logic [3:0] dmask_ones;
  logic [3:0] pmask_ones;

  always_comb begin
    dmask_ones = '0;
    pmask_ones = '0;
    for (int i = 0; i < 8; i++) begin
      dmask_ones = dmask_ones + 4'(head_dmask[i]);
    end
    for (int i = 0; i < 4; i++) begin
      pmask_ones = pmask_ones + 4'(head_pmask[i]);
    end
  end

  // Clear events of aborted writes
  // Each slot has its own pending bit, because a write aborted by a cut
  // return strip and one aborted on the write side can both wait behind a
  // header's event. The fields are read from the slot when the event starts,
  // since an aborted slot is not allocated again before then. The event also
  // waits while a read strip of its slot is in progress, because that strip
  // is still due old parity if it ends cut.
  assign strip_next = read_accept || (return_busy && !event_rs_done);

  always_comb begin
    clear_pending_next = clear_pending;
    if (start_clear) begin
      clear_pending_next[clear_slot] = 1'b0;
    end
    if (event_abort) begin
      clear_pending_next[event_ws_slot] = 1'b1;
    end
    if (cut_abort) begin
      clear_pending_next[return_slot] = 1'b1;
    end
    for (int s = 0; s < 2; s++) begin
      clear_go[s] = clear_pending_next[s] && !(strip_next && return_slot_next == 1'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= '0;
      clear_ready   <= 1'b0;
      clear_slot    <= 1'b0;
      clear_left    <= '0;
    end else begin
      clear_pending <= clear_pending_next;
      clear_ready   <= clear_go != '0;
      clear_slot    <= !clear_go[0];
      if (new_abort) begin
        clear_left[ws_slot] <= strips_left;
      end
      if (cut_abort) begin
        clear_left[return_slot] <= '0;
      end
    end
  end

  // Count taken off an aborted write's entry: its parity capsules and the
  // strips it never started, less the old parity still due.
  assign clear_unread = slot_pmask[clear_slot]
                     & request_sent[clear_slot][11:8]
                     & ~received[clear_slot][11:8];

  always_comb begin
    clear_count = 4'(clear_left[clear_slot]);
    for (int r = 0; r < 4; r++) begin
      clear_count = clear_count + 4'(slot_pmask[clear_slot][r] && !clear_unread[r]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid     <= 1'b0;
      header_pending <= 1'b0;
      pending_index  <= '0;
      pending_tag    <= '0;
      pending_host   <= '0;
      pending_count  <= '0;
      header_settle  <= 1'b0;
    end else begin
      head_valid <= wh_valid || (head_valid && !head_accept && !wh_close);
      // The pending fields follow the header while none is pending, so that
      // the value kept is the one of the accepted header.
      if (!header_pending) begin
        pending_index <= head_stripe[9:2];
        pending_tag   <= {head_stripe[31:10], head_stripe[1:0]};
        pending_host  <= head_tag;
        pending_count <= dmask_ones + pmask_ones;
      end
      if (head_accept) begin
        header_pending <= 1'b1;
      end else if (start_header) begin
        header_pending <= 1'b0;
      end
      if (head_accept) begin
        header_settle <= 1'b1;
      end else if (e3_valid && e3_set) begin
        header_settle <= 1'b0;
      end
    end
  end

  // Slot fields are held until the next allocation, so the builder can still
  // read them after the slot is freed.
  for (genvar s = 0; s < 2; s++) begin : g_slot_fields
    logic         gclk;
    logic [15:0]  tag;
    logic [31:0]  stripe;
    logic [5:0]   profile;
    logic [7:0]   dmask;
    logic [3:0]   pmask;
    logic [255:0] slot_coef;

    ec_clock_gate u_gate (
      .clk       (clk),
      .enable    (head_accept && head_slot == 1'(s)),
      .test_mode (test_mode),
      .gclk      (gclk)
    );

    always_ff @(posedge gclk) begin
      tag       <= head_tag;
      stripe    <= head_stripe;
      profile   <= head_profile;
      dmask     <= head_dmask;
      pmask     <= head_pmask;
      slot_coef <= head_coef;
    end

    assign slot_tag[s]     = tag;
    assign slot_stripe[s]  = stripe;
    assign slot_profile[s] = profile;
    assign slot_dmask[s]   = dmask;
    assign slot_pmask[s]   = pmask;
    assign coef[s]         = slot_coef;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        state[s] <= SLOT_IDLE;
      end
      partial         <= '0;
      request_todo    <= '0;
      request_sent    <= '0;
      received        <= '0;
      old_data_done   <= '0;
      old_parity_done <= '0;
      new_data_todo   <= '0;
      started         <= '0;
      flush_count     <= '0;
      drain_todo      <= '0;
      drain_active    <= '0;
      released        <= '0;
      aborted         <= '0;
      read_cut        <= '0;
      rs_valid        <= 1'b0;
      return_slot     <= 1'b0;
      return_discard  <= 1'b0;
      discard_due     <= 1'b0;
      discard_cut     <= 1'b0;
      return_parity   <= 1'b0;
      return_index    <= '0;
      order_slot      <= '0;
      order_read      <= 1'b0;
      order_write     <= 1'b0;
      order_count     <= '0;
      wr_release      <= 1'b0;
      wd_go           <= 1'b0;
    end else begin
      wr_release <= release_now != '0;
      wd_go      <= release_now != '0;

      // New-data strips
      // A last bit before the final beat of the final strip marks an aborted
      // packet. Its slot is then freed without parity.
      if (event_ws_start) begin
        started[event_ws_slot] <= started[event_ws_slot] | event_ws_rows;
      end
      if (event_ws_done) begin
        new_data_todo[event_ws_slot] <= event_ws_todo;
      end
      if (event_ws_pop) begin
        order_read <= ~order_read;
      end
      if (event_abort) begin
        aborted[event_ws_slot] <= 1'b1;
      end
      order_count <= order_count + 2'(head_accept) - 2'(event_ws_pop);

      // Read data
      if (read_accept || read_discard) begin
        rs_valid       <= 1'b1;
        return_slot    <= return_slot_next;
        return_discard <= read_discard;
      end
      if (read_accept) begin
        return_parity <= rh_strip[3];
        return_index  <= rh_strip[2:0];
        received[eval_match[1]][rh_strip] <= 1'b1;
      end
      if (event_rs_start && !return_discard) begin
        started[return_slot] <= started[return_slot] | rs_rows;
      end
      if (event_rs_done && !read_accept && !read_discard) begin
        rs_valid <= 1'b0;
      end
      if (event_rs_done && return_discard) begin
        discard_due <= 1'b1;
        discard_cut <= event_rs_cut;
      end else if (start_read) begin
        discard_due <= 1'b0;
      end
      // A cut strip is not received, so the write waits for it whole. The
      // slot is marked, and a write whose new data has all ended already is
      // aborted at once.
      if (event_rs_done && !return_discard) begin
        if (event_rs_cut) begin
          received[return_slot][{return_parity, return_index}] <= 1'b0;
          read_cut[return_slot] <= 1'b1;
        end else if (return_parity) begin
          old_parity_done[return_slot][return_index[1:0]] <= 1'b1;
        end else begin
          old_data_done[return_slot][return_index] <= 1'b1;
        end
      end
      if (cut_abort) begin
        aborted[return_slot] <= 1'b1;
      end

      for (int s = 0; s < 2; s++) begin
        if (release_now[s]) begin
          released[s] <= 1'b1;
        end
        if (rr_take[s]) begin
          request_todo[s][rr_strip[s]] <= 1'b0;
          request_sent[s][rr_strip[s]] <= 1'b1;
        end

        // Collect, flush the bank pipeline, drain, free
        case (state[s])
          SLOT_COLLECT: begin
            if (complete[s]) begin
              state[s]       <= SLOT_FLUSH;
              flush_count[s] <= 4'(FLUSH_CYCLES - 1);
            end
          end
          SLOT_FLUSH: begin
            flush_count[s] <= flush_count[s] - 4'd1;
            if (flush_count[s] == '0) begin
              state[s]      <= aborted[s] ? SLOT_IDLE : SLOT_DRAIN;
              drain_todo[s] <= aborted[s] ? 4'd0 : slot_pmask[s];
            end
          end
          SLOT_DRAIN: begin
            if (dr_take[s]) begin
              drain_todo[s][dr_row[s]] <= 1'b0;
              drain_active[s]          <= 1'b1;
            end else if (dr_fin[s]) begin
              drain_active[s] <= 1'b0;
            end else if (drain_todo[s] == '0 && !drain_active[s]) begin
              state[s] <= SLOT_IDLE;
            end
          end
          default: begin
          end
        endcase
      end

      // Allocation
      // It comes last, so it wins over every strip event on the slot that it
      // takes. A discarded strip may start in that slot in the same cycle.
      if (head_accept) begin
        state[head_slot]           <= SLOT_COLLECT;
        partial[head_slot]         <= head_partial;
        request_todo[head_slot]    <= head_partial ? {head_pmask, head_dmask} : 12'd0;
        request_sent[head_slot]    <= '0;
        received[head_slot]        <= '0;
        old_data_done[head_slot]   <= '0;
        old_parity_done[head_slot] <= '0;
        new_data_todo[head_slot]   <= head_dmask;
        started[head_slot]         <= '0;
        released[head_slot]        <= 1'b0;
        aborted[head_slot]         <= 1'b0;
        read_cut[head_slot]        <= 1'b0;
        drain_active[head_slot]    <= 1'b0;
        order_slot[order_write]    <= head_slot;
        order_write                <= ~order_write;
      end
    end
  end

  assign wd_push    = head_accept;
  assign wd_tag     = head_tag;
  assign wd_stripe  = head_stripe;
  assign wd_profile = head_profile;
  assign wd_dmask   = head_dmask;
  assign wd_pmask   = head_pmask;
  assign wd_partial = head_partial;

  // ============================================================
  // Counters
  // ============================================================
  logic [1:0]  drop_step;
  logic [32:0] drop_sum;

  assign drop_step = 2'(e3_valid && e3_drop) + 2'(read_drop || other_drop);
  assign drop_sum  = {1'b0, return_drops} + 33'(drop_step);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writes_done  <= '0;
      return_drops <= '0;
    end else begin
      writes_done  <= writes_done + 32'(e3_valid && e3_done);
      return_drops <= drop_sum[32] ? 32'hffff_ffff : drop_sum[31:0];
    end
  end

  // ============================================================
  // Assertions
  // ============================================================
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(event_abort && clear_pending[event_ws_slot]) && !(cut_abort && clear_pending[return_slot]))
        else $error("slot aborted again before its entry's clear event");
      assert (!(event_abort && cut_abort))
        else $error("two writes aborted in one cycle");
      assert (!(start_clear && !aborted[clear_slot]))
        else $error("aborted write's slot allocated before its table event");
      assert (!(ws_done && !ws_final && new_todo_next == '0))
        else $error("write data ends without a last bit");
      assert (!(e0_valid && table_we))
        else $error("hazard table read and written in one cycle");
      assert (!(e0_valid && phase))
        else $error("hazard table event started on an odd cycle");
      assert (!(ws_start && rs_start))
        else $error("two strips started in one cycle");
      assert (!(ws_done && !ws_valid))
        else $error("new-data strip with no write");
      assert (!(rs_start && !rs_valid))
        else $error("read-data strip with no accepted header");
    end
  end

endmodule
