// ============================================================
// ec_datapath_tb.sv   Unit testbench of the GF array and parity bank
// ============================================================
`timescale 1ns/1ps

module ec_datapath_tb;

  localparam int LANES        = 32;
  localparam int BEAT_BITS    = LANES * 8;
  localparam int STRIPES      = 8;
  localparam int SKID_ENTRIES = 5;

  // ============================================================
  // Clock, reset and counters
  // ============================================================
  logic clk       = 1'b0;
  logic rst_n     = 1'b0;
  logic test_mode = 1'b0;
  int   cycle     = 0;
  int   passed    = 0;
  int   failed    = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ============================================================
  // Device under test
  // ============================================================
  logic                   in_valid = 1'b0;
  logic [BEAT_BITS-1:0]   in_data  = '0;
  logic [6:0]             in_beat  = '0;
  logic                   in_slot  = 1'b0;
  logic [3:0]             in_rows  = '0;
  logic [3:0]             in_first = '0;
  logic [31:0]            in_coef  = '0;

  logic                   acc_valid;
  logic [4*BEAT_BITS-1:0] acc_product;
  logic [6:0]             acc_beat;
  logic                   acc_slot;
  logic [3:0]             acc_rows;
  logic [3:0]             acc_first;

  logic                   drain_start = 1'b0;
  logic                   drain_slot  = 1'b0;
  logic [1:0]             drain_row   = '0;
  logic                   drain_ready = 1'b0;
  logic                   drain_valid;
  logic [2*BEAT_BITS-1:0] drain_data;
  logic                   drain_last;
  logic                   drain_busy;

  ec_gf_array #(.LANES(LANES)) u_gf (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_beat     (in_beat),
    .in_slot     (in_slot),
    .in_rows     (in_rows),
    .in_first    (in_first),
    .in_coef     (in_coef),
    .out_valid   (acc_valid),
    .out_product (acc_product),
    .out_beat    (acc_beat),
    .out_slot    (acc_slot),
    .out_rows    (acc_rows),
    .out_first   (acc_first)
  );

  ec_parity_bank #(.LANES(LANES)) u_banks (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .acc_valid   (acc_valid),
    .acc_product (acc_product),
    .acc_beat    (acc_beat),
    .acc_slot    (acc_slot),
    .acc_rows    (acc_rows),
    .acc_first   (acc_first),
    .drain_start (drain_start),
    .drain_slot  (drain_slot),
    .drain_row   (drain_row),
    .drain_valid (drain_valid),
    .drain_data  (drain_data),
    .drain_last  (drain_last),
    .drain_ready (drain_ready),
    .drain_busy  (drain_busy)
  );

  // SRAM wrappers on their own
  logic         table_ce    = 1'b0;
  logic         table_we    = 1'b0;
  logic [7:0]   table_addr  = '0;
  logic [63:0]  table_wdata = '0;
  logic [63:0]  table_rdata;
  logic         word_ce     = 1'b0;
  logic         word_we     = 1'b0;
  logic [5:0]   word_addr   = '0;
  logic [255:0] word_wdata  = '0;
  logic [255:0] word_rdata;

  ec_sram_256x64 u_table (
    .clk   (clk),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  ec_sram_64x256 u_word (
    .clk   (clk),
    .ce    (word_ce),
    .we    (word_we),
    .addr  (word_addr),
    .wdata (word_wdata),
    .rdata (word_rdata)
  );

  // ============================================================
  // Reference arithmetic
  // ============================================================
  // Bit-serial multiply, most significant multiplier bit first
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] p;

    p = 8'h00;
    for (int i = 7; i >= 0; i--) begin
      p = {p[6:0], 1'b0} ^ (p[7] ? 8'h1d : 8'h00);
      if (b[i]) begin
        p = p ^ a;
      end
    end
    return p;
  endfunction

  function automatic logic [BEAT_BITS-1:0] beat_mul(input logic [7:0] c, input logic [BEAT_BITS-1:0] d);
    logic [BEAT_BITS-1:0] p;

    for (int lane = 0; lane < LANES; lane++) begin
      p[lane*8 +: 8] = gf_mul(c, d[lane*8 +: 8]);
    end
    return p;
  endfunction

  function automatic logic [BEAT_BITS-1:0] random_beat();
    logic [BEAT_BITS-1:0] d;

    for (int word = 0; word < BEAT_BITS / 32; word++) begin
      d[word*32 +: 32] = $urandom;
    end
    return d;
  endfunction

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $error("%s", what);
    end
  endtask

  // Field check: x generates all 255 nonzero elements, and x^8 = 0x1d
  task automatic check_field();
    logic [7:0] power;
    int         order;

    check(gf_mul(8'h02, 8'h80) == 8'h1d, "x * x^7 is not 0x1d");
    check(gf_mul(8'h8e, 8'h02) == 8'h01, "0x8e is not the inverse of x");
    power = 8'h01;
    order = 0;
    do begin
      power = gf_mul(power, 8'h02);
      order++;
    end while (power != 8'h01 && order < 300);
    check(order == 255, $sformatf("x has order %0d, not 255", order));
  endtask

  // One access on both SRAMs; the read data is checked after the edge.
  task automatic sram_access(input bit we, input int addr, input logic [255:0] data, input bit check_read,
                             input logic [255:0] expect_data, input string what);
    @(posedge clk);
    table_ce    <= 1'b1;
    table_we    <= we;
    table_addr  <= 8'(addr);
    table_wdata <= data[63:0];
    word_ce     <= 1'b1;
    word_we     <= we;
    word_addr   <= 6'(addr);
    word_wdata  <= data;
    @(posedge clk);
    table_ce <= 1'b0;
    word_ce  <= 1'b0;
    @(negedge clk);
    if (check_read) begin
      check(table_rdata === expect_data[63:0], $sformatf("256x64 SRAM: %s", what));
      check(word_rdata === expect_data, $sformatf("64x256 SRAM: %s", what));
    end
  endtask

  // Read after write, read before write, whole-word write, output held
  task automatic check_srams();
    logic [255:0] first_word;
    logic [255:0] second_word;

    first_word  = random_beat();
    second_word = ~first_word;
    sram_access(1'b1, 37, first_word, 1'b0, '0, "");
    sram_access(1'b0, 37, '0, 1'b1, first_word, "read after write");
    sram_access(1'b1, 37, second_word, 1'b1, first_word, "read before write");
    sram_access(1'b0, 37, '0, 1'b1, second_word, "second write");
    sram_access(1'b1, 37, '0, 1'b1, second_word, "read before zero write");
    sram_access(1'b0, 37, '0, 1'b1, '0, "write is not merged");
    repeat (3) @(posedge clk);
    @(negedge clk);
    check(word_rdata === '0 && table_rdata === '0, "SRAM read data not held while idle");
  endtask

  // ============================================================
  // GF array monitor
  // ============================================================
  // Outputs at an edge answer the inputs sampled two edges before.
  typedef struct packed {
    logic                 valid;
    logic [BEAT_BITS-1:0] data;
    logic [6:0]           beat;
    logic                 slot;
    logic [3:0]           rows;
    logic [3:0]           first;
    logic [31:0]          coef;
  } gf_input_t;

  gf_input_t gf_history [2];

  always @(posedge clk) begin
    if (rst_n && cycle > 4) begin
      check(acc_valid == gf_history[1].valid, "GF array valid out of step");
      if (gf_history[1].valid) begin
        check(acc_beat == gf_history[1].beat && acc_slot == gf_history[1].slot
              && acc_rows == gf_history[1].rows && acc_first == gf_history[1].first,
              "GF array sideband out of step");
        for (int row = 0; row < 4; row++) begin
          check(acc_product[row*BEAT_BITS +: BEAT_BITS]
                == beat_mul(gf_history[1].coef[row*8 +: 8], gf_history[1].data),
                $sformatf("GF product wrong, row %0d beat %0d", row, gf_history[1].beat));
        end
      end
    end
    gf_history[1] <= gf_history[0];
    gf_history[0] <= '{in_valid, in_data, in_beat, in_slot, in_rows, in_first, in_coef};
  end

  // ============================================================
  // Parity reference
  // ============================================================
  logic [BEAT_BITS-1:0] parity_ref   [2][4][128];
  bit                   parity_known [2][4];
  bit                   row_started  [2][4];

  // ============================================================
  // Accumulate driver
  // ============================================================
  // Beat pairs start on even cycles, with gaps of an even number of cycles,
  // unless a one-cycle gap is asked for to show the bank hazard.
  bit bad_gap = 1'b0;

  task automatic idle_until_even();
    while (cycle % 2 != 0) begin
      @(posedge clk);
      in_valid <= 1'b0;
    end
  endtask

  task automatic send_strip(input bit slot, input logic [3:0] rows, input logic [31:0] coef, input int gap_pct);
    logic [3:0]           first;
    logic [BEAT_BITS-1:0] data;

    for (int row = 0; row < 4; row++) begin
      first[row] = rows[row] && !row_started[slot][row];
      if (rows[row]) begin
        row_started[slot][row]  = 1'b1;
        parity_known[slot][row] = 1'b1;
      end
    end

    for (int pair = 0; pair < 64; pair++) begin
      if ($urandom_range(99) < gap_pct) begin
        repeat (2 * $urandom_range(1, 3)) begin
          @(posedge clk);
          in_valid <= 1'b0;
        end
      end
      if (bad_gap && pair == 20) begin
        @(posedge clk);
        in_valid <= 1'b0;
      end
      if (!bad_gap) begin
        idle_until_even();
      end
      for (int half = 0; half < 2; half++) begin
        data = random_beat();
        @(posedge clk);
        in_valid <= 1'b1;
        in_data  <= data;
        in_beat  <= 7'(2 * pair + half);
        in_slot  <= slot;
        in_rows  <= rows;
        in_first <= first;
        in_coef  <= coef;
        for (int row = 0; row < 4; row++) begin
          if (rows[row]) begin
            if (first[row]) begin
              parity_ref[slot][row][2*pair+half] = beat_mul(coef[row*8 +: 8], data);
            end else begin
              parity_ref[slot][row][2*pair+half] ^= beat_mul(coef[row*8 +: 8], data);
            end
          end
        end
      end
    end
    @(posedge clk);
    in_valid <= 1'b0;
    in_data  <= random_beat();
    in_coef  <= $urandom;
  endtask

  // One stripe: data strips on every row of the mask, old parity on its
  // own row with coefficient 1, in random order.
  task automatic send_stripe(input bit slot, input logic [3:0] pmask, input int strips, input bit old_parity,
                             input int gap_pct);
    int         order [$];
    logic [31:0] coef;

    for (int row = 0; row < 4; row++) begin
      row_started[slot][row] = 1'b0;
    end
    for (int strip = 0; strip < strips; strip++) begin
      order.push_back(strip);
    end
    if (old_parity) begin
      for (int row = 0; row < 4; row++) begin
        if (pmask[row]) begin
          order.push_back(100 + row);
        end
      end
    end
    order.shuffle();

    foreach (order[i]) begin
      if (order[i] >= 100) begin
        coef = $urandom;
        coef[(order[i]-100)*8 +: 8] = 8'h01;
        send_strip(slot, 4'b0001 << (order[i] - 100), coef, gap_pct);
      end else begin
        send_strip(slot, pmask, $urandom, gap_pct);
      end
    end
  endtask

  // ============================================================
  // Drain driver and monitor
  // ============================================================
  int  ready_pct    = 100;
  bit  drain_slot_d = 1'b0;
  int  drain_row_d  = 0;
  int  drain_beats  = 0;
  int  drain_first  = -1;
  int  drain_final  = -1;
  int  start_cycle  = 0;

  always @(posedge clk) begin
    drain_ready <= $urandom_range(99) < ready_pct;
  end

  always @(posedge clk) begin
    if (drain_start) begin
      start_cycle = cycle;
    end
    if (rst_n && drain_valid && drain_ready) begin
      if (drain_beats == 0) begin
        drain_first = cycle;
      end
      drain_final = cycle;
      check(drain_last == (drain_beats == 63), $sformatf("drain_last wrong on beat %0d", drain_beats));
      if (parity_known[drain_slot_d][drain_row_d]) begin
        check(drain_data == {parity_ref[drain_slot_d][drain_row_d][2*drain_beats+1],
                             parity_ref[drain_slot_d][drain_row_d][2*drain_beats]},
              $sformatf("parity wrong, slot %0d row %0d beat %0d", drain_slot_d, drain_row_d, drain_beats));
      end
      drain_beats++;
    end
  end

  task automatic drain_one(input bit slot, input int row, output int latency, output int span);
    @(posedge clk);
    drain_start  <= 1'b1;
    drain_slot   <= slot;
    drain_row    <= 2'(row);
    drain_slot_d = slot;
    drain_row_d  = row;
    drain_beats  = 0;
    @(posedge clk);
    drain_start <= 1'b0;
    @(posedge clk);
    while (drain_busy) begin
      @(posedge clk);
    end
    check(drain_beats == 64, $sformatf("drain gave %0d beats", drain_beats));
    latency = drain_first - start_cycle;
    span    = drain_final - drain_first + 1;
  endtask

  task automatic drain_slot_rows(input bit slot, output int latency, output int span);
    int row_latency;
    int row_span;

    latency = 0;
    span    = 0;
    for (int row = 0; row < 4; row++) begin
      drain_one(slot, row, row_latency, row_span);
      latency = row_latency;
      span    = row_span > span ? row_span : span;
    end
  endtask

  // ============================================================
  // Skid buffer peak and the latency from acc_valid to the write of bank 0/0/0
  // ============================================================
  int acc_cycle   = -1;
  int write_cycle = -1;

  int skid_peak = 0;

  always @(posedge clk) begin
    if (rst_n && int'(u_banks.skid_count) > skid_peak) begin
      skid_peak = int'(u_banks.skid_count);
    end
    if (rst_n && acc_valid && acc_rows[0] && !acc_slot && acc_beat == 7'd0 && acc_cycle < 0) begin
      acc_cycle = cycle;
    end
    if (rst_n && u_banks.g_row[0].g_slot[0].g_parity[0].u_bank.ce
        && u_banks.g_row[0].g_slot[0].g_parity[0].u_bank.we && write_cycle < 0) begin
      write_cycle = cycle;
    end
  end

  // ============================================================
  // Test sequence
  // ============================================================
  initial begin
    logic [3:0] pmask;
    int         strips;
    int         latency;
    int         span;
    int         full_rate_span;
    bit         slot;

    bad_gap = $test$plusargs("bad_gap");
    check_field();
    check_srams();

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // First stripe into slot 0, alone
    pmask = 4'b1111;
    send_stripe(1'b0, pmask, 3, 1'b0, 0);
    if (bad_gap) begin
      repeat (10) @(posedge clk);
    end

    // Each slot is drained while the next stripe accumulates in the other
    full_rate_span = 0;
    slot = 1'b0;
    for (int stripe = 1; stripe <= STRIPES; stripe++) begin
      pmask  = 4'($urandom_range(1, 15));
      strips = $urandom_range(1, 4);
      ready_pct = stripe == 1 ? 100 : $urandom_range(30, 100);
      fork
        begin
          drain_slot_rows(slot, latency, span);
          if (stripe == 1) begin
            full_rate_span = span;
            $display("drain: first beat %0d cycles after drain_start, 64 beats in %0d cycles", latency, span);
          end
        end
        begin
          send_stripe(!slot, pmask, strips, stripe % 2 == 0, stripe < 3 ? 0 : 30);
        end
      join
      slot = !slot;
    end

    ready_pct = 70;
    drain_slot_rows(slot, latency, span);

    $display("accumulate: acc_valid to SRAM write %0d cycles", write_cycle - acc_cycle);
    check(write_cycle - acc_cycle == 4, "acc_valid to SRAM write is not 4 cycles");
    check(full_rate_span == 64, "drain with drain_ready held high has bubbles");
    check(skid_peak == SKID_ENTRIES,
          $sformatf("skid buffer peaked at %0d entries, not %0d", skid_peak, SKID_ENTRIES));

    $display("datapath: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "datapath testbench failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "datapath testbench timed out");
  end

endmodule
