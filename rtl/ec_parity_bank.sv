// ============================================================
// ec_parity_bank.sv   Parity accumulate and drain over sixteen SRAM banks
// ============================================================

module ec_parity_bank #(
  parameter  int LANES     = 32,
  localparam int PART_BITS = $clog2(64 / LANES)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  input  logic                   acc_valid,
  input  logic [4*LANES*8-1:0]   acc_product,
  input  logic [PART_BITS+5:0]   acc_beat,
  input  logic                   acc_slot,
  input  logic [3:0]             acc_rows,
  input  logic [3:0]             acc_first,

  input  logic                   drain_start,
  input  logic                   drain_slot,
  input  logic [1:0]             drain_row,
  output logic                   drain_valid,
  output logic [511:0]           drain_data,
  output logic                   drain_last,
  input  logic                   drain_ready,
  output logic                   drain_busy
);

  localparam int ROWS         = 4;
  localparam int SLOTS        = 2;
  localparam int BEAT_BITS    = LANES * 8;
  localparam int BANK_BITS    = 256;
  localparam int DRAIN_BITS   = 2 * BANK_BITS;
  localparam int DRAIN_STAGES = 5;
  localparam int SKID_DEPTH   = DRAIN_STAGES + 1;
  localparam int SKID_BITS    = $clog2(SKID_DEPTH);

  // ============================================================
  // Accumulate pipeline control
  // ============================================================
  // The banks are read while a beat is in stage 1, its old parity sits in
  // the read data register while it is in stage 3, and the write takes place
  // in the cycle after stage 3.
  logic [ROWS-1:0] row_valid1;
  logic [ROWS-1:0] row_valid2;
  logic [ROWS-1:0] row_valid3;
  logic [ROWS-1:0] first1;
  logic [ROWS-1:0] first2;
  logic [ROWS-1:0] first3;
  logic [5:0]      word1;
  logic [5:0]      word2;
  logic [5:0]      word3;
  logic            slot1;
  logic            slot2;
  logic            slot3;
  logic            parity1;
  logic            parity2;
  logic            parity3;
  logic [5:0]      acc_word;

  // Bank word of a part
  // A 16-byte part q of beat k goes to bank q[0], word {q[1], k[5:1]}, half
  // k[0]. The two halves of a word then belong to beats at least four cycles
  // apart, so a word is never read again before its write.
  if (LANES == 32) begin : g_word_whole
    assign acc_word = acc_beat[6:1];
  end else begin : g_word_half
    assign acc_word = {acc_beat[1], acc_beat[7:3]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid1 <= '0;
      row_valid2 <= '0;
      row_valid3 <= '0;
      first1     <= '0;
      first2     <= '0;
      first3     <= '0;
      word1      <= '0;
      word2      <= '0;
      word3      <= '0;
      slot1      <= 1'b0;
      slot2      <= 1'b0;
      slot3      <= 1'b0;
      parity1    <= 1'b0;
      parity2    <= 1'b0;
      parity3    <= 1'b0;
    end else begin
      row_valid1 <= acc_valid ? acc_rows : '0;
      row_valid2 <= row_valid1;
      row_valid3 <= row_valid2;
      first1     <= acc_first;
      first2     <= first1;
      first3     <= first2;
      word1      <= acc_word;
      word2      <= word1;
      word3      <= word2;
      slot1      <= acc_slot;
      slot2      <= slot1;
      slot3      <= slot2;
      parity1    <= acc_beat[0];
      parity2    <= parity1;
      parity3    <= parity2;
    end
  end

  // ============================================================
  // Drain sequencing
  // ============================================================
  logic                    drain_busy_q;
  logic                    drain_issuing;
  logic                    drain_slot_q;
  logic [1:0]              drain_row_q;
  logic [5:0]              drain_word;
  logic [SKID_BITS:0]      drain_credit_used;
  logic                    drain_pending_write;
  logic                    drain_issue;
  logic                    drain_pop;
  logic [DRAIN_STAGES:1]   drain_valid_stage;
  logic [DRAIN_STAGES:1]   drain_last_stage;
  logic                    drain_slot_next;
  logic [1:0]              drain_row_next;
  logic                    drain_later_q;
  logic [ROWS-1:0]         drain_rows_q;
  logic [ROWS*SLOTS-1:0]   drain_banks_q;
  logic [5:0]              drain_address;

  assign drain_busy = drain_busy_q;
  assign drain_pop  = drain_valid & drain_ready;

  // Reads of the drained row wait for accumulate writes still in flight to it.
  // Writes in stages 2 and 3 are matched a cycle ahead, against the row and
  // slot that the drain will have then, and only a new beat is matched here.
  assign drain_slot_next = drain_start ? drain_slot : drain_slot_q;
  assign drain_row_next  = drain_start ? drain_row : drain_row_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_later_q <= 1'b0;
      drain_rows_q  <= '0;
      drain_banks_q <= '0;
    end else begin
      drain_later_q <= (acc_valid && acc_rows[drain_row_next] && acc_slot == drain_slot_next)
                    || (row_valid1[drain_row_next] && slot1 == drain_slot_next)
                    || (row_valid2[drain_row_next] && slot2 == drain_slot_next);
      if (drain_start) begin
        drain_rows_q  <= ROWS'(1) << drain_row;
        drain_banks_q <= (ROWS*SLOTS)'(1) << {drain_row, drain_slot};
      end
    end
  end

  // Drain word of a read
  // With halves, reads 2m and 2m+1 of a drain take words {0,m} and {1,m}.
  if (LANES == 32) begin : g_drain_whole
    assign drain_address = drain_word;
  end else begin : g_drain_pair
    assign drain_address = {drain_word[0], drain_word[5:1]};
  end

  assign drain_pending_write = drain_later_q
                            || (acc_valid && (acc_rows & drain_rows_q) != '0 && acc_slot == drain_slot_q);

  // Every read holds a skid entry from issue to pop, so a stalled consumer
  // never loses data. A pop in the same cycle frees its entry at once. The
  // depth covers the whole read pipeline, so a drain with drain_ready held
  // high runs without bubbles.
  assign drain_issue = drain_issuing
                     && !drain_pending_write
                     && (drain_credit_used < (SKID_BITS+1)'(SKID_DEPTH) || drain_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_busy_q      <= 1'b0;
      drain_issuing     <= 1'b0;
      drain_slot_q      <= 1'b0;
      drain_row_q       <= '0;
      drain_word        <= '0;
      drain_credit_used <= '0;
      drain_valid_stage <= '0;
      drain_last_stage  <= '0;
    end else begin
      if (drain_start) begin
        drain_busy_q  <= 1'b1;
        drain_issuing <= 1'b1;
        drain_slot_q  <= drain_slot;
        drain_row_q   <= drain_row;
        drain_word    <= '0;
      end else begin
        if (drain_pop && drain_last) begin
          drain_busy_q <= 1'b0;
        end
        if (drain_issue) begin
          drain_word <= drain_word + 6'd1;
          if (drain_word == 6'd63) begin
            drain_issuing <= 1'b0;
          end
        end
      end
      drain_credit_used <= drain_credit_used + (SKID_BITS+1)'(drain_issue) - (SKID_BITS+1)'(drain_pop);
      drain_valid_stage <= {drain_valid_stage[DRAIN_STAGES-1:1], drain_issue};
      drain_last_stage  <= {drain_last_stage[DRAIN_STAGES-1:1], drain_issue && drain_word == 6'd63};
    end
  end

  // ============================================================
  // Banks, accumulate and row drain registers
  // ============================================================
  // Every SRAM input comes straight from a flop: the access for the next
  // cycle is decided here and registered.
  logic                   bank_ce     [ROWS][SLOTS][2];
  logic                   bank_we     [ROWS][SLOTS][2];
  logic [5:0]             bank_addr   [ROWS][SLOTS][2];
  logic                   bank_read   [ROWS][SLOTS][2];
  logic [BANK_BITS-1:0]   bank_rdata  [ROWS][SLOTS][2];
  logic [BANK_BITS-1:0]   read_q      [ROWS][SLOTS][2];
  logic [BANK_BITS-1:0]   wdata_q     [ROWS][SLOTS];
  logic [DRAIN_BITS-1:0]  row_drain_q [ROWS];

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    // Product delay
    logic                 gclk_product1;
    logic                 gclk_product2;
    logic                 gclk_product3;
    logic [BEAT_BITS-1:0] product1;
    logic [BEAT_BITS-1:0] product2;
    logic [BEAT_BITS-1:0] product3;

    ec_clock_gate u_gate_product1 (
      .clk       (clk),
      .enable    (acc_valid && acc_rows[row]),
      .test_mode (test_mode),
      .gclk      (gclk_product1)
    );

    ec_clock_gate u_gate_product2 (
      .clk       (clk),
      .enable    (row_valid1[row]),
      .test_mode (test_mode),
      .gclk      (gclk_product2)
    );

    ec_clock_gate u_gate_product3 (
      .clk       (clk),
      .enable    (row_valid2[row]),
      .test_mode (test_mode),
      .gclk      (gclk_product3)
    );

    always_ff @(posedge gclk_product1) begin
      product1 <= acc_product[row*BEAT_BITS +: BEAT_BITS];
    end

    always_ff @(posedge gclk_product2) begin
      product2 <= product1;
    end

    always_ff @(posedge gclk_product3) begin
      product3 <= product2;
    end

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      for (genvar parity = 0; parity < 2; parity++) begin : g_parity
        logic                 acc_read;
        logic                 acc_write;
        logic                 drain_read;
        logic                 gclk_read;
        logic [BANK_BITS-1:0] read_data;

        logic                 acc_write_q;

        // Bank of the stage 3 write, decoded while the beat is in stage 2
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            acc_write_q <= 1'b0;
          end else begin
            acc_write_q <= row_valid2[row] && slot2 == slot && parity2 == parity;
          end
        end

        assign acc_read   = acc_valid && acc_rows[row] && acc_slot == slot && acc_beat[0] == parity;
        assign acc_write  = acc_write_q;
        assign drain_read = drain_issue && drain_banks_q[row*SLOTS + slot];

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            bank_ce[row][slot][parity]   <= 1'b0;
            bank_we[row][slot][parity]   <= 1'b0;
            bank_read[row][slot][parity] <= 1'b0;
          end else begin
            bank_ce[row][slot][parity]   <= acc_read || acc_write || drain_read;
            bank_we[row][slot][parity]   <= acc_write;
            bank_read[row][slot][parity] <= bank_ce[row][slot][parity] && !bank_we[row][slot][parity];
          end
        end

        // The address loads with every enabled access and needs no reset.
        always_ff @(posedge clk) begin
          if (acc_write) begin
            bank_addr[row][slot][parity] <= word3;
          end else if (acc_read) begin
            bank_addr[row][slot][parity] <= acc_word;
          end else if (drain_read) begin
            bank_addr[row][slot][parity] <= drain_address;
          end
        end

        ec_sram_64x256 u_bank (
          .clk   (clk),
          .ce    (bank_ce[row][slot][parity]),
          .we    (bank_we[row][slot][parity]),
          .addr  (bank_addr[row][slot][parity]),
          .wdata (wdata_q[row][slot]),
          .rdata (bank_rdata[row][slot][parity])
        );

        // Read data register, clocked only in the cycle after a read
        ec_clock_gate u_gate_read (
          .clk       (clk),
          .enable    (bank_read[row][slot][parity]),
          .test_mode (test_mode),
          .gclk      (gclk_read)
        );

        always_ff @(posedge gclk_read) begin
          read_data <= bank_rdata[row][slot][parity];
        end

        assign read_q[row][slot][parity] = read_data;

        // A bank never reads and writes in one cycle, and a drain never
        // meets an accumulate on the same bank.
        always_ff @(posedge clk) begin
          if (rst_n) begin
            assert (!(acc_write && (acc_read || drain_read)))
              else $error("bank %0d/%0d/%0d read and written in one cycle", row, slot, parity);
            assert (!(acc_read && drain_read))
              else $error("bank %0d/%0d/%0d accumulated while drained", row, slot, parity);
          end
        end
      end

      // Accumulate, one slot
      // Each slot has its own read select, XOR and write data register, so
      // the path stays in the channel between the slot's two banks.
      logic                 gclk_wdata;
      logic [BEAT_BITS-1:0] old_part;
      logic [BEAT_BITS-1:0] old_parity;
      logic [BANK_BITS-1:0] wdata_next;
      logic [BANK_BITS-1:0] wdata;

      ec_clock_gate u_gate_wdata (
        .clk       (clk),
        .enable    (row_valid3[row] && slot3 == slot),
        .test_mode (test_mode),
        .gclk      (gclk_wdata)
      );

      // A word of two halves is written whole, so the half of the other beat
      // is written back as it was read.
      if (LANES == 32) begin : g_whole
        assign old_part   = read_q[row][slot][parity3];
        assign wdata_next = product3 ^ old_parity;
      end else begin : g_half
        logic                 half1;
        logic                 half2;
        logic                 half3;
        logic [BANK_BITS-1:0] old_word;

        always_ff @(posedge clk) begin
          half1 <= acc_beat[2];
          half2 <= half1;
          half3 <= half2;
        end

        assign old_word   = read_q[row][slot][parity3];
        assign old_part   = half3 ? old_word[2*BEAT_BITS-1:BEAT_BITS] : old_word[BEAT_BITS-1:0];
        assign wdata_next = half3 ? {product3 ^ old_parity, old_word[BEAT_BITS-1:0]}
                                  : {old_word[2*BEAT_BITS-1:BEAT_BITS], product3 ^ old_parity};
      end

      // The first contribution to a row of a slot ignores the stale bank word.
      always_comb begin
        old_parity = old_part;
        if (first3[row]) begin
          old_parity = '0;
        end
      end

      always_ff @(posedge gclk_wdata) begin
        wdata <= wdata_next;
      end

      assign wdata_q[row][slot] = wdata;
    end

    // Drain register, one row
    logic                   gclk_drain;
    logic [DRAIN_BITS-1:0]  drain_pair;

    ec_clock_gate u_gate_drain (
      .clk       (clk),
      .enable    (drain_valid_stage[3] && drain_row_q == row),
      .test_mode (test_mode),
      .gclk      (gclk_drain)
    );

    always_ff @(posedge gclk_drain) begin
      drain_pair <= {read_q[row][drain_slot_q][1], read_q[row][drain_slot_q][0]};
    end

    assign row_drain_q[row] = drain_pair;
  end

  // ============================================================
  // Drain data path
  // ============================================================
  // A drain read is issued at c and the banks are read in c+1. The read
  // registers load at the end of c+2, the row register at the end of c+3,
  // the collect register at the end of c+4, and the output register or a
  // skid entry at the end of c+5.
  localparam int SKID_ENTRIES = SKID_DEPTH - 1;
  localparam int FILL_COPIES  = 8;
  localparam int FILL_BITS    = DRAIN_BITS / FILL_COPIES;

  logic                   gclk_collect;
  logic                   collect_load;
  logic [DRAIN_BITS-1:0]  collect_next;
  logic [DRAIN_BITS-1:0]  collect_data;
  logic                   collect_valid;
  logic                   collect_valid_next;
  logic                   collect_last;

  // Beat pairs
  // With halves, the reads of words {0,m} and {1,m} hold beats 2m and 2m+1.
  // The first read waits in the pair register, the even beat is collected
  // with the second read and the odd beat in the cycle after. Reads and
  // collected beats still match one to one, so the skid credits hold.
  if (LANES == 32) begin : g_collect_whole
    assign collect_load       = drain_valid_stage[4];
    assign collect_next       = row_drain_q[drain_row_q];
    assign collect_valid      = drain_valid_stage[DRAIN_STAGES];
    assign collect_valid_next = drain_valid_stage[DRAIN_STAGES-1];
    assign collect_last       = drain_last_stage[DRAIN_STAGES];
  end else begin : g_collect_pair
    logic                  gclk_pair;
    logic [DRAIN_BITS-1:0] drained;
    logic [DRAIN_BITS-1:0] pair_data;
    logic [DRAIN_BITS-1:0] even_beat;
    logic [DRAIN_BITS-1:0] odd_beat;
    logic                  pair_second;
    logic                  second5;
    logic                  even_ready;
    logic                  odd_ready;
    logic                  odd_last;

    // Bank 0 holds parts 0 and 2, bank 1 parts 1 and 3, each word with the
    // even beat in its low half.
    assign drained   = row_drain_q[drain_row_q];
    assign even_beat = {drained[3*BEAT_BITS-1:2*BEAT_BITS], drained[BEAT_BITS-1:0],
                        pair_data[3*BEAT_BITS-1:2*BEAT_BITS], pair_data[BEAT_BITS-1:0]};
    assign odd_beat  = {drained[4*BEAT_BITS-1:3*BEAT_BITS], drained[2*BEAT_BITS-1:BEAT_BITS],
                        pair_data[4*BEAT_BITS-1:3*BEAT_BITS], pair_data[2*BEAT_BITS-1:BEAT_BITS]};

    ec_clock_gate u_gate_pair (
      .clk       (clk),
      .enable    (drain_valid_stage[4]),
      .test_mode (test_mode),
      .gclk      (gclk_pair)
    );

    always_ff @(posedge gclk_pair) begin
      pair_data <= pair_second ? odd_beat : drained;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_second <= 1'b0;
        odd_ready   <= 1'b0;
      end else begin
        if (drain_start) begin
          pair_second <= 1'b0;
        end else if (drain_valid_stage[4]) begin
          pair_second <= !pair_second;
        end
        odd_ready <= even_ready;
      end
      second5  <= pair_second;
      odd_last <= drain_last_stage[DRAIN_STAGES];
    end

    assign even_ready = drain_valid_stage[DRAIN_STAGES] && second5;

    assign collect_load       = (drain_valid_stage[4] && pair_second) || even_ready;
    assign collect_next       = even_ready ? pair_data : even_beat;
    assign collect_valid      = even_ready || odd_ready;
    assign collect_valid_next = collect_load;
    assign collect_last       = odd_ready && odd_last;
  end

  ec_clock_gate u_gate_collect (
    .clk       (clk),
    .enable    (collect_load),
    .test_mode (test_mode),
    .gclk      (gclk_collect)
  );

  always_ff @(posedge gclk_collect) begin
    collect_data <= collect_next;
  end

  // Skid buffer
  // The output register is loaded from the oldest skid entry, or straight
  // from the collect register when the skid buffer is empty, so drain_data
  // comes from a flop. The fill state is kept in flops of its own beside
  // the count: one copy for each 64 head bits, because a single flag that
  // selects the source of all 512 bits was built as a chain of inverters.
  logic [DRAIN_BITS-1:0]   skid_data [SKID_ENTRIES];
  logic [SKID_ENTRIES-1:0] skid_last;
  logic [SKID_BITS-1:0]    skid_write;
  logic [SKID_BITS-1:0]    skid_read;
  logic [SKID_BITS-1:0]    skid_count;
  logic [SKID_BITS-1:0]    skid_count_next;
  logic                    skid_filled;
  logic [FILL_COPIES-1:0]  skid_filled_copy;
  logic                    skid_empty;
  logic                    head_valid;
  logic                    head_last;
  logic                    head_load;
  logic                    head_from_skid;
  logic                    skid_push;
  logic [FILL_COPIES-1:0]  head_valid_copy;
  logic [FILL_COPIES-1:0]  collect_valid_copy;
  logic [FILL_COPIES-1:0]  head_load_copy;
  logic [DRAIN_BITS-1:0]   head_data;

  assign skid_empty     = !skid_filled;
  assign head_load      = (!head_valid || drain_pop) && (!skid_empty || collect_valid);
  assign head_from_skid = !skid_empty;
  assign skid_push      = collect_valid && !(head_load && skid_empty);

  assign skid_count_next = skid_count + SKID_BITS'(skid_push) - SKID_BITS'(head_load && head_from_skid);

  for (genvar entry = 0; entry < SKID_ENTRIES; entry++) begin : g_skid
    logic                   gclk_skid;
    logic [DRAIN_BITS-1:0]  data;

    ec_clock_gate u_gate_skid (
      .clk       (clk),
      .enable    (skid_push && skid_write == entry),
      .test_mode (test_mode),
      .gclk      (gclk_skid)
    );

    always_ff @(posedge gclk_skid) begin
      data <= collect_data;
    end

    assign skid_data[entry] = data;
  end

  // Each 64-bit part of the head register has its own gate, enabled from copies of the flags
  // beside it, so that the enable reaches a few gates and not the whole bank field.
  for (genvar part = 0; part < FILL_COPIES; part++) begin : g_head
    logic                 gclk_head;
    logic [FILL_BITS-1:0] data;

    assign head_load_copy[part] = (!head_valid_copy[part] || drain_pop)
                               && (skid_filled_copy[part] || collect_valid_copy[part]);

    ec_clock_gate u_gate_head (
      .clk       (clk),
      .enable    (head_load_copy[part]),
      .test_mode (test_mode),
      .gclk      (gclk_head)
    );

    always_ff @(posedge gclk_head) begin
      data <= skid_filled_copy[part] ? skid_data[skid_read][part*FILL_BITS +: FILL_BITS]
                                     : collect_data[part*FILL_BITS +: FILL_BITS];
    end

    assign head_data[part*FILL_BITS +: FILL_BITS] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_last          <= '0;
      skid_write         <= '0;
      skid_read          <= '0;
      skid_count         <= '0;
      skid_filled        <= 1'b0;
      skid_filled_copy   <= '0;
      collect_valid_copy <= '0;
      head_valid         <= 1'b0;
      head_valid_copy    <= '0;
      head_last          <= 1'b0;
    end else begin
      if (skid_push) begin
        skid_last[skid_write] <= collect_last;
        skid_write            <= skid_write == SKID_BITS'(SKID_ENTRIES - 1) ? '0 : skid_write + 1'b1;
      end
      if (head_load && head_from_skid) begin
        skid_read <= skid_read == SKID_BITS'(SKID_ENTRIES - 1) ? '0 : skid_read + 1'b1;
      end
      skid_count         <= skid_count_next;
      skid_filled        <= skid_count_next != '0;
      skid_filled_copy   <= {FILL_COPIES{skid_count_next != '0}};
      collect_valid_copy <= {FILL_COPIES{collect_valid_next}};
      if (head_load) begin
        head_valid      <= 1'b1;
        head_valid_copy <= '1;
        head_last       <= head_from_skid ? skid_last[skid_read] : collect_last;
      end else if (drain_pop) begin
        head_valid      <= 1'b0;
        head_valid_copy <= '0;
      end
    end
  end

  assign drain_valid = head_valid;
  assign drain_data  = head_data;
  assign drain_last  = head_last;

  // Caller rules
  logic drain_reading;

  assign drain_reading = drain_busy_q && (drain_word != 6'd0 || !drain_issuing);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(drain_start && drain_busy_q))
        else $error("drain started while a drain is running");
      assert (!(drain_reading && acc_valid && acc_rows[drain_row_q] && acc_slot == drain_slot_q))
        else $error("accumulate into the row and slot being drained");
      assert (skid_filled == (skid_count != '0))
        else $error("skid fill flag disagrees with the skid count");
      assert (skid_filled_copy == {FILL_COPIES{skid_filled}})
        else $error("a copy of the skid fill flag disagrees with the flag");
      assert (head_valid_copy == {FILL_COPIES{head_valid}} && collect_valid_copy == {FILL_COPIES{collect_valid}})
        else $error("a copy of the head or collect valid flag disagrees with the flag");
    end
  end

endmodule
