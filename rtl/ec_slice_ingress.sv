// ============================================================
// ec_slice_ingress.sv   Slice input queues, strip arbiter and beat split
// ============================================================

module ec_slice_ingress #(
  parameter  int LANES     = 32,
  localparam int PART_BITS = $clog2(64 / LANES)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  input  logic                 wr_valid,
  input  logic                 wr_last,
  input  logic                 wr_abort,
  input  logic [511:0]         wr_data,
  output logic                 wr_credit,

  input  logic                 rt_valid,
  input  logic                 rt_last,
  input  logic                 rt_abort,
  input  logic [511:0]         rt_data,
  output logic                 rt_credit,

  output logic                 phase,

  // Write header, valid for the cycle it sits in the input flop
  output logic                 wh_valid,
  input  logic                 wh_discard,
  output logic                 wh_close,
  output logic [3:0]           wh_opcode,
  output logic [15:0]          wh_tag,
  output logic [31:0]          wh_stripe,
  output logic [7:0]           wh_index,
  output logic [5:0]           wh_profile,
  output logic [7:0]           wh_dmask,
  output logic [3:0]           wh_pmask,
  output logic [255:0]         wh_coef,

  // Return header at the head of the return queue
  output logic                 rh_valid,
  output logic [3:0]           rh_opcode,
  output logic [15:0]          rh_tag,
  output logic [31:0]          rh_stripe,
  output logic [3:0]           rh_strip,
  output logic [3:0]           rh_count,
  output logic                 rh_last,
  input  logic                 rh_pop,
  input  logic                 rh_to_data,

  // New data to the capsule builder
  output logic                 pt_valid,
  output logic                 pt_last,
  output logic [511:0]         pt_data,
  input  logic                 pt_take,

  // Strip control from the sequencer
  input  logic                 ws_valid,
  input  logic                 ws_slot,
  input  logic [3:0]           ws_rows,
  input  logic [3:0]           ws_first,
  input  logic [31:0]          ws_coef,
  input  logic                 ws_slot_next,
  input  logic [3:0]           ws_first_next,
  input  logic [3:0]           ws_rows_next,
  output logic                 ws_start,
  output logic                 ws_done,
  output logic                 ws_final,
  output logic                 ws_short,
  input  logic                 rs_valid,
  input  logic                 rs_slot,
  input  logic [3:0]           rs_rows,
  input  logic [3:0]           rs_first,
  input  logic [31:0]          rs_coef,
  input  logic                 rs_slot_next,
  input  logic [3:0]           rs_first_next,
  input  logic [3:0]           rs_rows_next,
  output logic                 rs_start,
  output logic                 rs_done,
  output logic                 rs_cut,

  // Parity datapath
  output logic                 gf_valid,
  output logic [LANES*8-1:0]   gf_data,
  output logic [PART_BITS+5:0] gf_beat,
  output logic                 gf_slot,
  output logic [3:0]           gf_rows,
  output logic [3:0]           gf_first,
  output logic [31:0]          gf_coef
);

  localparam int WRQ_DEPTH = 8;
  localparam int RTQ_DEPTH = 8;
  localparam int BEAT_BITS = LANES * 8;
  localparam int PARTS     = 64 / LANES;

  // ============================================================
  // Input flops
  // ============================================================
  logic         wr_valid_q;
  logic         wr_last_q;
  logic         wr_abort_q;
  logic [511:0] wr_data_q;
  logic         rt_valid_q;
  logic         rt_last_q;
  logic         rt_abort_q;
  logic [511:0] rt_data_q;
  logic [7:0]   wr_index_q;

  // The stripe's table index gets a flop of its own, because the copy in
  // wr_data_q also feeds every write queue entry.
  always_ff @(posedge clk) begin
    wr_last_q  <= wr_last;
    wr_abort_q <= wr_abort;
    wr_data_q  <= wr_data;
    wr_index_q <= wr_data[33:26];
    rt_last_q <= rt_last;
    rt_abort_q <= rt_abort;
    rt_data_q <= rt_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid_q <= 1'b0;
      rt_valid_q <= 1'b0;
    end else begin
      wr_valid_q <= wr_valid;
      rt_valid_q <= rt_valid;
    end
  end

  // Free-running beat phase, 0 on even cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // ============================================================
  // Write packets
  // ============================================================
  logic wr_header_next;
  logic wr_header;
  logic wq_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_header_next <= 1'b1;
    end else if (wr_valid_q) begin
      wr_header_next <= wr_last_q;
    end
  end

  // A write header with a last bit is a packet of one beat, which the spine
  // drops. It is ignored here too, and only its credit is returned.
  assign wr_header  = wr_valid_q && wr_header_next;
  assign wh_valid   = wr_header && !wr_last_q;
  assign wh_opcode  = wr_data_q[3:0];
  assign wh_tag     = wr_data_q[23:8];
  assign wh_stripe  = wr_data_q[55:24];
  assign wh_index   = wr_index_q;
  assign wh_profile = wr_data_q[61:56];
  assign wh_dmask   = wr_data_q[71:64];
  assign wh_pmask   = wr_data_q[75:72];
  assign wh_coef    = wr_data_q[511:256];

  assign wq_push = wr_valid_q && !wr_header_next;

  // The spine's closing beat of an aborted packet, flagged in the cycle after
  // it is pushed so that it lies inside the discard window. A header that
  // still waits then is discarded with every beat of its packet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wh_close <= 1'b0;
    end else begin
      wh_close <= wq_push && wr_abort_q;
    end
  end

  // ============================================================
  // Write queue
  // ============================================================
  // Data beats with their last and abort bits, loaded through clock gates
  // because the cells have no enable. Each reader keeps an even and an odd
  // staging register, so every read is a 4:1 mux.
  logic [513:0] wq_data [WRQ_DEPTH];
  logic [3:0]   wq_write;
  logic [3:0]   wq_pass;
  logic [3:0]   wq_parity;
  logic [3:0]   wq_free_ptr;
  logic         wq_free;

  for (genvar i = 0; i < WRQ_DEPTH; i++) begin : g_wq
    logic         gclk;
    logic [513:0] entry;

    ec_clock_gate u_gate (
      .clk       (clk),
      .enable    (wq_push && wq_write[2:0] == 3'(i)),
      .test_mode (test_mode),
      .gclk      (gclk)
    );

    always_ff @(posedge gclk) begin
      entry <= {wr_abort_q, wr_last_q, wr_data_q};
    end

    assign wq_data[i] = entry;
  end

  // Discarded beats
  // A header or a closing beat that arrives while a header still waits on
  // the hazard table means that the waiting write was aborted. Its beats are
  // the last ones pushed, from discard_from on, and both readers drop them
  // unseen.
  // The count of beats since the last header is kept as a counter, and each
  // entry flags whether its beat came after that header. A waiting write
  // holds far fewer than 16 beats, so the flags match the numbered window.
  logic [3:0]           discard_from;
  logic [3:0]           discard_count;
  logic [WRQ_DEPTH-1:0] wq_window;
  logic [WRQ_DEPTH-1:0] wq_discard;

  function automatic logic discarded(input logic [3:0] number, input logic [3:0] first,
                                     input logic [3:0] count);
    return 4'(number - first) < count;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_from  <= '0;
      discard_count <= '0;
      wq_window     <= '0;
      wq_discard    <= '0;
    end else begin
      if (wh_valid) begin
        discard_from  <= wq_write;
        discard_count <= '0;
        wq_window     <= '0;
      end else if (wq_push) begin
        discard_count <= discard_count + 4'd1;
      end
      for (int i = 0; i < WRQ_DEPTH; i++) begin
        if (wq_push && wq_write[2:0] == 3'(i)) begin
          wq_window[i]  <= 1'b1;
          wq_discard[i] <= 1'b0;
        end else if (wh_discard && wq_window[i]) begin
          wq_discard[i] <= 1'b1;
        end
      end
    end
  end

  // Pass-through staging
  logic [512:0] pass_buf [2];
  logic [1:0]   pass_full;
  logic [1:0]   pass_drop;
  logic [1:0][3:0] pass_number;
  logic         pass_head;
  logic         pass_load;
  logic         pass_next;
  logic         pass_skip;

  assign pass_skip = pass_full[pass_head] && pass_drop[pass_head];
  assign pass_next = pt_take || pass_skip;
  assign pass_load = (wq_pass != wq_write)
                  && (!pass_full[wq_pass[0]] || (pass_next && pass_head == wq_pass[0]));

  for (genvar i = 0; i < 2; i++) begin : g_pass
    logic         gclk;
    logic [512:0] entry;

    ec_clock_gate u_gate (
      .clk       (clk),
      .enable    (pass_load && wq_pass[0] == 1'(i)),
      .test_mode (test_mode),
      .gclk      (gclk)
    );

    // Own one-hot copy of the read pointer for the wide select
    logic [3:0]   pointer;
    logic [1:0]   pointer_next;
    logic [512:0] source;

    assign pointer_next = wq_pass[2:1] + 2'(pass_load && wq_pass[0]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer <= 4'd1;
      end else begin
        pointer <= 4'd1 << pointer_next;
      end
    end

    always_comb begin
      source = '0;
      for (int k = 0; k < 4; k++) begin
        source = source | ({513{pointer[k]}} & wq_data[2*k + i][512:0]);
      end
    end

    always_ff @(posedge gclk) begin
      entry <= source;
    end

    assign pass_buf[i] = entry;
  end

  assign pt_valid = pass_full[pass_head] && !pass_drop[pass_head];
  assign pt_last  = pass_buf[pass_head][512];
  assign pt_data  = pass_buf[pass_head][511:0];

  // Parity staging
  logic [513:0] parity_buf [2];
  logic [1:0]   parity_full;
  logic [1:0]   parity_drop;
  logic [1:0][3:0] parity_number;
  logic         parity_head;
  logic         parity_load;
  logic         parity_take;
  logic         parity_next;
  logic         parity_skip;

  assign parity_skip = parity_full[parity_head] && parity_drop[parity_head];
  assign parity_next = parity_take || parity_skip;
  assign parity_load = (wq_parity != wq_write)
                    && (!parity_full[wq_parity[0]] || (parity_next && parity_head == wq_parity[0]));

  for (genvar i = 0; i < 2; i++) begin : g_parity
    logic         gclk;
    logic [513:0] entry;

    ec_clock_gate u_gate (
      .clk       (clk),
      .enable    (parity_load && wq_parity[0] == 1'(i)),
      .test_mode (test_mode),
      .gclk      (gclk)
    );

    // Own one-hot copy of the read pointer for the wide select
    logic [3:0]   pointer;
    logic [1:0]   pointer_next;
    logic [513:0] source;

    assign pointer_next = wq_parity[2:1] + 2'(parity_load && wq_parity[0]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer <= 4'd1;
      end else begin
        pointer <= 4'd1 << pointer_next;
      end
    end

    always_comb begin
      source = '0;
      for (int k = 0; k < 4; k++) begin
        source = source | ({514{pointer[k]}} & wq_data[2*k + i]);
      end
    end

    always_ff @(posedge gclk) begin
      entry <= source;
    end

    assign parity_buf[i] = entry;
  end

  // An entry is freed once both readers have staged it.
  assign wq_free = (wq_free_ptr != wq_pass) && (wq_free_ptr != wq_parity);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wq_write      <= '0;
      wq_pass       <= '0;
      wq_parity     <= '0;
      wq_free_ptr   <= '0;
      pass_full     <= '0;
      pass_drop     <= '0;
      pass_number   <= '0;
      pass_head     <= 1'b0;
      parity_full   <= '0;
      parity_drop   <= '0;
      parity_number <= '0;
      parity_head   <= 1'b0;
    end else begin
      wq_write    <= wq_write + 4'(wq_push);
      wq_pass     <= wq_pass + 4'(pass_load);
      wq_parity   <= wq_parity + 4'(parity_load);
      wq_free_ptr <= wq_free_ptr + 4'(wq_free);
      pass_head   <= pass_head ^ pass_next;
      parity_head <= parity_head ^ parity_next;
      for (int i = 0; i < 2; i++) begin
        pass_full[i]   <= (pass_full[i] && !(pass_next && pass_head == 1'(i)))
                       || (pass_load && wq_pass[0] == 1'(i));
        parity_full[i] <= (parity_full[i] && !(parity_next && parity_head == 1'(i)))
                       || (parity_load && wq_parity[0] == 1'(i));
        if (pass_load && wq_pass[0] == 1'(i)) begin
          pass_number[i] <= wq_pass;
          pass_drop[i]   <= wq_discard[{wq_pass[2:1], 1'(i)}]
                         || (wh_discard && discarded(wq_pass, discard_from, discard_count));
        end else if (wh_discard && discarded(pass_number[i], discard_from, discard_count)) begin
          pass_drop[i] <= 1'b1;
        end
        if (parity_load && wq_parity[0] == 1'(i)) begin
          parity_number[i] <= wq_parity;
          parity_drop[i]   <= wq_discard[{wq_parity[2:1], 1'(i)}]
                           || (wh_discard && discarded(wq_parity, discard_from, discard_count));
        end else if (wh_discard && discarded(parity_number[i], discard_from, discard_count)) begin
          parity_drop[i] <= 1'b1;
        end
      end
    end
  end

  // Write credits
  // A header never enters the queue, and its credit is owed from the cycle
  // the sequencer takes it. It can meet a freed entry, so credits are counted.
  logic [3:0] wr_owed;
  logic [3:0] wr_owed_total;

  assign wr_owed_total = wr_owed + 4'(wr_header) + 4'(wq_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_owed   <= '0;
      wr_credit <= 1'b0;
    end else begin
      wr_credit <= wr_owed_total != '0;
      wr_owed   <= wr_owed_total - 4'(wr_owed_total != '0);
    end
  end

  // ============================================================
  // Return queue
  // ============================================================
  // A shift queue, so the head is always entry 0 and needs no read mux.
  // Entries hold the beat with its last and abort bits.
  typedef enum logic [1:0] {
    RQ_HEADER,
    RQ_DATA,
    RQ_DRAIN
  } rq_mode_t;

  logic         beat_valid;
  logic         beat_half;
  logic         beat_source;
  logic         data_source;
  logic [5:0]   beat_index;
  logic [513:0] rq_entry [RTQ_DEPTH];
  logic [3:0]   rq_count;
  logic         rq_pop;
  logic         rq_push;
  logic         rq_drain_pop;
  logic         rq_data_pop;
  rq_mode_t     rq_mode;

  assign rq_push = rt_valid_q;

  // Input select of each entry, decoded from the next count. With a pop,
  // entry rq_count - 1 takes the input and entry rq_count falls out of the
  // queue, so both take it, whether a beat arrives or not. Neither holds a
  // queued beat then, so the push and the pop only open the gates.
  logic [3:0]           rq_count_next;
  logic [RTQ_DEPTH-1:0] rq_take;

  assign rq_count_next = rq_count + 4'(rq_push) - 4'(rq_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_take <= RTQ_DEPTH'(1);
    end else begin
      for (int i = 0; i < RTQ_DEPTH; i++) begin
        rq_take[i] <= rq_count_next == 4'(i) || rq_count_next == 4'(i + 1);
      end
    end
  end

  for (genvar i = 0; i < RTQ_DEPTH; i++) begin : g_rq
    logic         gclk;
    logic         take_input;
    logic [513:0] shift_in;
    logic [513:0] entry;

    if (i == RTQ_DEPTH - 1) begin : g_tail
      assign shift_in = {rt_abort_q, rt_last_q, rt_data_q};
    end else begin : g_body
      assign shift_in = rq_entry[i+1];
    end

    assign take_input = rq_take[i];

    ec_clock_gate u_gate (
      .clk       (clk),
      .enable    (rq_pop || (rq_push && rq_count == 4'(i))),
      .test_mode (test_mode),
      .gclk      (gclk)
    );

    always_ff @(posedge gclk) begin
      if (take_input) begin
        entry <= {rt_abort_q, rt_last_q, rt_data_q};
      end else begin
        entry <= shift_in;
      end
    end

    assign rq_entry[i] = entry;
  end

  assign rh_valid  = rq_mode == RQ_HEADER && rq_count != '0;
  assign rh_opcode = rq_entry[0][3:0];
  assign rh_tag    = rq_entry[0][23:8];
  assign rh_stripe = rq_entry[0][55:24];
  assign rh_strip  = rq_entry[0][79:76];
  assign rh_count  = rq_entry[0][83:80];
  assign rh_last   = rq_entry[0][512];

  assign rq_drain_pop = rq_mode == RQ_DRAIN && rq_count != '0;
  assign rq_pop       = rh_pop || rq_drain_pop || rq_data_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_count  <= '0;
      rq_mode   <= RQ_HEADER;
      rt_credit <= 1'b0;
    end else begin
      rq_count  <= rq_count_next;
      rt_credit <= rq_pop;
      if (rh_pop) begin
        if (rh_to_data) begin
          rq_mode <= RQ_DATA;
        end else if (!rh_last) begin
          rq_mode <= RQ_DRAIN;
        end
      end else if (rq_drain_pop && rq_entry[0][512]) begin
        rq_mode <= RQ_HEADER;
      end else if (rq_data_pop && (beat_index == 6'd63 || rq_entry[0][512])) begin
        rq_mode <= RQ_HEADER;
      end
    end
  end

  // ============================================================
  // Strip arbiter and beat split
  // ============================================================
  // The write and the return queue each have a strip context, and the two
  // strips share the datapath beat by beat. A strip joins one of the same
  // slot only if neither is a first contribution or one of them has no rows,
  // because a first strip ignores the bank data and would overwrite a strip
  // running ahead of it, while a strip of no rows writes no bank.
  // A beat never follows one of the same slot and index, whose bank write
  // is still due. Decisions are taken on odd cycles, so the low half of
  // every 512-bit beat enters the datapath on an even cycle. A beat of four
  // parts holds the datapath for four cycles, and the odd cycle of its
  // second part takes no decision.
  logic                 write_active;
  logic [5:0]           write_beat;
  logic                 write_slot;
  logic [3:0]           write_rows;
  logic [3:0]           write_first;
  logic [31:0]          write_coef;
  logic                 return_active;
  logic [5:0]           return_beat;
  logic                 return_slot;
  logic [3:0]           return_rows;
  logic [3:0]           return_first;
  logic [31:0]          return_coef;
  logic                 last_source;

  logic                 beat_slot;
  logic [3:0]           beat_rows;
  logic [3:0]           beat_first;
  logic [31:0]          beat_coef;

  logic [BEAT_BITS-1:0] parity_half;
  logic [BEAT_BITS-1:0] parity_part;
  logic [BEAT_BITS-1:0] return_part;

  logic                 beat_step;
  logic                 beat_upper;
  logic                 parity_step;

  logic                 wq_ready;
  logic                 rq_ready;
  logic                 write_join;
  logic                 return_join;
  logic                 write_clear;
  logic                 return_clear;
  logic                 write_next_slot;
  logic                 return_next_slot;
  logic [5:0]           write_next_beat;
  logic [5:0]           return_next_beat;
  logic                 write_can;
  logic                 return_can;
  logic                 pick_write;
  logic                 pick_return;
  logic                 beat_go;
  logic                 go_source;
  logic [5:0]           go_beat;
  logic                 write_end;
  logic                 return_end;
  logic                 rq_next_last;

  assign wq_ready = parity_full[parity_head] && !parity_drop[parity_head];

  assign write_next_slot  = write_active ? write_slot : ws_slot;
  assign return_next_slot = return_active ? return_slot : rs_slot;
  assign write_next_beat  = write_active ? write_beat : 6'd0;
  assign return_next_beat = return_active ? return_beat : 6'd0;

  // Decision terms
  // The join rule, the check against the beat in the datapath and the return
  // queue level are registered in the even cycle before each decision. The
  // beat and the contexts change on odd cycles only, and the sequencer gives
  // the strip values that its registers take at the same edge. These
  // registers are read on odd cycles alone.
  always_ff @(posedge clk) begin
    write_join   <= !return_active || ws_slot_next != return_slot
                 || ws_rows_next == '0 || return_rows == '0
                 || (ws_first_next == '0 && return_first == '0);
    return_join  <= !write_active || rs_slot_next != write_slot
                 || rs_rows_next == '0 || write_rows == '0
                 || (rs_first_next == '0 && write_first == '0);
    write_clear  <= !(beat_valid
                      && beat_slot == (write_active ? write_slot : ws_slot_next)
                      && beat_index == write_next_beat);
    return_clear <= !(beat_valid
                      && beat_slot == (return_active ? return_slot : rs_slot_next)
                      && beat_index == return_next_beat);
    // The head of the return queue is still the previous beat while its high
    // half is in the datapath.
    rq_ready     <= (beat_valid && beat_source) ? (rq_count_next >= 4'd2) : (rq_count_next != '0);
  end

  assign write_can  = wq_ready && (write_active || (ws_valid && write_join)) && write_clear;
  assign return_can = rq_ready && (return_active || (rs_valid && rq_mode == RQ_DATA && return_join))
                   && return_clear;

  assign pick_write  = beat_step && write_can && (!return_can || last_source);
  assign pick_return = beat_step && return_can && (!write_can || !last_source);
  assign beat_go     = pick_write || pick_return;

  assign go_source = pick_return;
  assign go_beat   = pick_return ? return_next_beat : write_next_beat;
  // A strip also ends at a last bit, which an aborted packet can carry early.
  assign rq_next_last = (beat_valid && beat_source) ? rq_entry[1][512] : rq_entry[0][512];
  assign write_end    = write_next_beat == 6'd63 || parity_buf[parity_head][512];
  assign return_end   = return_next_beat == 6'd63 || rq_next_last;

  assign ws_start = pick_write && !write_active;
  assign rs_start = pick_return && !return_active;
  assign ws_done  = pick_write && write_end;
  assign ws_final = parity_buf[parity_head][512];
  // The spine's closing beat of an aborted packet counts as short even where
  // it makes the beat count whole.
  assign ws_short = write_next_beat != 6'd63 || parity_buf[parity_head][513];
  assign rs_done  = pick_return && return_end;
  // The return port's closing beat of an aborted packet marks the strip cut,
  // whatever its beat count.
  assign rs_cut   = (beat_valid && beat_source) ? rq_entry[1][513] : rq_entry[0][513];

  // A write beat stages its next part in every cycle but its last, and frees
  // the staging entry once its last part is staged.
  assign parity_step = !beat_step && beat_valid && !beat_source;
  assign parity_take = parity_step && (PARTS == 2 || beat_upper);
  assign rq_data_pop = beat_step && beat_valid && beat_source;

  // Strip contexts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_active  <= 1'b0;
      write_beat    <= '0;
      return_active <= 1'b0;
      return_beat   <= '0;
    end else begin
      if (pick_write) begin
        write_active <= !write_end;
        write_beat   <= write_next_beat + 6'd1;
      end
      if (pick_return) begin
        return_active <= !return_end;
        return_beat   <= return_next_beat + 6'd1;
      end
    end
  end

  // An idle context follows the sequencer's strip every cycle, so that a start
  // needs no enable. The value taken on the start cycle is the one kept, and
  // none is read before a start, so these registers need no reset.
  always_ff @(posedge clk) begin
    if (!write_active) begin
      write_slot  <= ws_slot;
      write_rows  <= ws_rows;
      write_first <= ws_first;
      write_coef  <= ws_coef;
    end
    if (!return_active) begin
      return_slot  <= rs_slot;
      return_rows  <= rs_rows;
      return_first <= rs_first;
      return_coef  <= rs_coef;
    end
  end

  // Beat in the datapath
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_source <= 1'b0;
      beat_valid  <= 1'b0;
      beat_half   <= 1'b0;
      beat_source <= 1'b0;
      data_source <= 1'b0;
      beat_index  <= '0;
    end else if (beat_step) begin
      if (beat_go) begin
        last_source <= go_source;
      end
      beat_valid  <= beat_go;
      beat_half   <= 1'b0;
      beat_source <= go_source;
      data_source <= go_source;
      beat_index  <= go_beat;
    end else begin
      beat_half <= PARTS == 2 || !phase;
    end
  end

  // Part of a beat: beat_half on two parts, {beat_upper, beat_half} on four
  if (PARTS == 2) begin : g_two_parts
    assign beat_step  = phase;
    assign beat_upper = 1'b0;
  end else begin : g_four_parts
    logic upper;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        upper <= 1'b0;
      end else if (beat_step) begin
        upper <= 1'b0;
      end else if (phase) begin
        upper <= 1'b1;
      end
    end

    assign beat_step  = phase && (!beat_valid || upper);
    assign beat_upper = upper;
  end

  // Strip fields of the beat, read only while it is valid
  always_ff @(posedge clk) begin
    if (phase) begin
      if (pick_write) begin
        beat_slot  <= write_next_slot;
        beat_rows  <= write_active ? write_rows : ws_rows;
        beat_first <= write_active ? write_first : ws_first;
        beat_coef  <= write_active ? write_coef : ws_coef;
      end
      if (pick_return) begin
        beat_slot  <= return_next_slot;
        beat_rows  <= return_active ? return_rows : rs_rows;
        beat_first <= return_active ? return_first : rs_first;
        beat_coef  <= return_active ? return_coef : rs_coef;
      end
    end
  end

  // The low half of the staged beat is loaded on every odd cycle that has
  // one, picked or not, which keeps the arbiter off this wide load. An
  // unpicked half is never read, because a return beat or none follows.
  logic half_phase;
  logic gclk_half;

  // Copy of the phase for the half select alone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_phase <= 1'b0;
    end else begin
      half_phase <= ~half_phase;
    end
  end

  ec_clock_gate u_gate_half (
    .clk       (clk),
    .enable    ((beat_step && wq_ready) || parity_step),
    .test_mode (test_mode),
    .gclk      (gclk_half)
  );

  // Part selects
  // With four parts, the copy of the upper select is set for the loads of
  // parts 2 and 3.
  if (PARTS == 2) begin : g_two_selects
    always_comb begin
      if (half_phase) begin
        parity_part = parity_buf[parity_head][BEAT_BITS-1:0];
      end else begin
        parity_part = parity_buf[parity_head][2*BEAT_BITS-1:BEAT_BITS];
      end
    end

    assign return_part = beat_half ? rq_entry[0][2*BEAT_BITS-1:BEAT_BITS] : rq_entry[0][BEAT_BITS-1:0];
    assign gf_beat     = {beat_index, beat_half};
  end else begin : g_four_selects
    logic upper_load;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        upper_load <= 1'b0;
      end else if (phase) begin
        upper_load <= !beat_step;
      end else begin
        upper_load <= beat_valid && !beat_upper;
      end
    end

    assign parity_part = parity_buf[parity_head][{upper_load, !half_phase}*BEAT_BITS +: BEAT_BITS];
    assign return_part = rq_entry[0][{beat_upper, beat_half}*BEAT_BITS +: BEAT_BITS];
    assign gf_beat     = {beat_index, beat_upper, beat_half};
  end

  always_ff @(posedge gclk_half) begin
    parity_half <= parity_part;
  end

  assign gf_valid = beat_valid;
  assign gf_slot  = beat_slot;
  assign gf_rows  = beat_rows;
  assign gf_first = beat_first;
  assign gf_coef  = beat_coef;

  always_comb begin
    if (!data_source) begin
      gf_data = parity_half;
    end else begin
      gf_data = return_part;
    end
  end

  // ============================================================
  // Assertions
  // ============================================================
  logic [3:0] wq_used;

  assign wq_used = wq_write - wq_free_ptr;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(wq_push && wq_used == 4'(WRQ_DEPTH)))
        else $error("write beat with no free queue entry");
      assert (!(rq_push && !rq_pop && rq_count == 4'(RTQ_DEPTH)))
        else $error("return beat with no free queue entry");
      assert (32'(rh_pop) + 32'(rq_drain_pop) + 32'(rq_data_pop) <= 1)
        else $error("two return queue pops in one cycle");
      assert (!(beat_valid && !beat_half && phase))
        else $error("low half of a beat on an odd cycle");
      assert (!(beat_valid && beat_half && !phase))
        else $error("high half of a beat on an even cycle");
      assert (!(rq_data_pop && rq_mode != RQ_DATA))
        else $error("return data taken outside a read-data packet");
    end
  end

endmodule
