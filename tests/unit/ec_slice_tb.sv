// ============================================================
// ec_slice_tb.sv   Slice smoke testbench at the slice ports
// ============================================================
`timescale 1ns/1ps

module ec_slice_tb #(
  parameter int LANES = 32
);

  localparam int          SLICE       = 1;
  localparam int          WRITES      = 8;
  localparam int          TIMEOUT     = 40000;
  localparam logic [3:0]  FULL_WRITE    = 4'd1;
  localparam logic [3:0]  PARTIAL_WRITE = 4'd2;
  localparam logic [3:0]  READ_DATA     = 4'd5;
  localparam logic [3:0]  COMPLETION    = 4'd6;
  localparam logic [3:0]  WRITE_DATA    = 4'd8;
  localparam logic [3:0]  WRITE_PARITY  = 4'd9;
  localparam logic [3:0]  READ_REQUEST  = 4'd10;
  localparam int          BEAT_CYCLES   = 64 / LANES;
  localparam int          RATE_WARMUP   = 2000;
  localparam int          RATE_CYCLES   = 30000;
  localparam real         RATE_TARGET   = 62.0;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         wr_valid = 1'b0;
  logic         wr_last = 1'b0;
  logic         wr_abort = 1'b0;
  logic [511:0] wr_data = '0;
  logic         wr_credit;
  logic         wr_release;
  logic         rt_valid = 1'b0;
  logic         rt_last = 1'b0;
  logic [511:0] rt_data = '0;
  logic         rt_credit;
  logic         cap_valid;
  logic         cap_last;
  logic         cap_chan;
  logic [511:0] cap_data;
  logic         cap_credit = 1'b0;
  logic         cfg_valid = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [63:0]  cfg_wdata = '0;
  logic [63:0]  cfg_rdata;
  logic [15:0]  scan_out;

  always #0.32 clk = ~clk;

  ec_slice #(
    .LANES (LANES)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .wr_valid   (wr_valid),
    .wr_last    (wr_last),
    .wr_abort   (wr_abort),
    .wr_data    (wr_data),
    .wr_credit  (wr_credit),
    .wr_release (wr_release),
    .rt_valid   (rt_valid),
    .rt_last    (rt_last),
    .rt_abort   (1'b0),
    .rt_data    (rt_data),
    .rt_credit  (rt_credit),
    .cap_valid  (cap_valid),
    .cap_last   (cap_last),
    .cap_chan   (cap_chan),
    .cap_data   (cap_data),
    .cap_credit (cap_credit),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .slice_id   (2'(SLICE)),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // ============================================================
  // Reference arithmetic
  // ============================================================
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] power;

    product = '0;
    power   = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ power;
      end
      power = {power[6:0], 1'b0} ^ (power[7] ? 8'h1d : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [511:0] gf_scale(input logic [7:0] c, input logic [511:0] beat);
    logic [511:0] result;

    for (int b = 0; b < 64; b++) begin
      result[8*b +: 8] = gf_mul(c, beat[8*b +: 8]);
    end
    return result;
  endfunction

  function automatic logic [511:0] random_beat();
    logic [511:0] beat;

    for (int i = 0; i < 16; i++) begin
      beat[32*i +: 32] = $urandom();
    end
    return beat;
  endfunction

  // ============================================================
  // Writes under test
  // ============================================================
  logic [15:0]  w_tag     [WRITES];
  logic [31:0]  w_stripe  [WRITES];
  logic [5:0]   w_profile [WRITES];
  logic [7:0]   w_dmask   [WRITES];
  logic [3:0]   w_pmask   [WRITES];
  logic         w_partial [WRITES];
  logic [255:0] w_coef    [WRITES];
  logic [511:0] w_new     [WRITES][8][64];
  logic [511:0] w_old     [WRITES][8][64];
  logic [511:0] w_oldp    [WRITES][4][64];
  logic [7:0]   w_seen_wd [WRITES];
  logic [3:0]   w_seen_wp [WRITES];
  logic [11:0]  w_seen_rr [WRITES];
  logic         w_aborted [WRITES];
  int           w_cut     [WRITES];
  int           w_capsules[WRITES];
  int           w_rr_order[WRITES][$];

  function automatic logic [7:0] coef_of(input int w, input int r, input int j);
    return w_coef[w][64*r + 8*j +: 8];
  endfunction

  function automatic logic [511:0] expected_parity(input int w, input int r, input int k);
    logic [511:0] parity;

    parity = w_partial[w] ? w_oldp[w][r][k] : '0;
    for (int j = 0; j < 8; j++) begin
      if (w_dmask[w][j]) begin
        if (w_partial[w]) begin
          parity = parity ^ gf_scale(coef_of(w, r, j), w_old[w][j][k] ^ w_new[w][j][k]);
        end else begin
          parity = parity ^ gf_scale(coef_of(w, r, j), w_new[w][j][k]);
        end
      end
    end
    return parity;
  endfunction

  function automatic logic [511:0] capsule_header(input int w, input logic [3:0] opcode,
                                                  input logic [3:0] strip);
    logic [511:0] header;

    header          = '0;
    header[3:0]     = opcode;
    header[23:8]    = w_tag[w];
    header[55:24]   = w_stripe[w];
    header[61:56]   = w_profile[w];
    header[71:64]   = w_dmask[w];
    header[75:72]   = w_pmask[w];
    header[79:76]   = strip;
    header[191:184] = w_stripe[w][7:0] + 8'(strip);
    return header;
  endfunction

  function automatic logic [511:0] write_header(input int w);
    logic [511:0] header;

    header            = '0;
    header[3:0]       = w_partial[w] ? PARTIAL_WRITE : FULL_WRITE;
    header[23:8]      = w_tag[w];
    header[55:24]     = w_stripe[w];
    header[61:56]     = w_profile[w];
    header[71:64]     = w_dmask[w];
    header[75:72]     = w_pmask[w];
    header[511:256]   = w_coef[w];
    return header;
  endfunction

  task automatic define_write(input int w, input logic [15:0] tag, input logic [31:0] stripe,
                              input logic [7:0] dmask, input logic [3:0] pmask, input logic partial);
    w_tag[w]     = tag;
    w_stripe[w]  = stripe;
    w_profile[w] = 6'($urandom_range(63));
    w_dmask[w]   = dmask;
    w_pmask[w]   = pmask;
    w_partial[w] = partial;
    for (int i = 0; i < 8; i++) begin
      w_coef[w][32*i +: 32] = $urandom();
    end
    for (int j = 0; j < 8; j++) begin
      for (int k = 0; k < 64; k++) begin
        w_new[w][j][k] = random_beat();
        w_old[w][j][k] = random_beat();
      end
    end
    for (int r = 0; r < 4; r++) begin
      for (int k = 0; k < 64; k++) begin
        w_oldp[w][r][k] = random_beat();
      end
    end
    w_seen_wd[w] = '0;
    w_seen_wp[w] = '0;
    w_seen_rr[w] = '0;
    w_aborted[w] = 1'b0;
    w_cut[w]     = 0;
    w_capsules[w] = 0;
    w_rr_order[w].delete();
  endtask

  // ============================================================
  // Write and return port drivers
  // ============================================================
  // Entries are {closing beat, data beat, last, beat}. Inputs change on the
  // falling edge.
  // The spine closes the write port for one cycle after every header and
  // after beat 63 of a strip that does not end its packet, so the driver
  // leaves those cycles empty too.
  logic [514:0] wr_queue [$];
  logic [512:0] rt_queue [$];
  int           wr_credits = 8;
  int           rt_credits = 8;
  int           gap_percent = 0;
  int           sent_cycle [logic [63:0]];
  bit           traffic_on = 1'b0;
  int           traffic_start = 0;
  int           first_data_cycle = -1;
  int           last_data_cycle = -1;
  int           releases = 0;

  bit wr_closed = 1'b0;
  int wr_strip_beat = 0;

  // Write port cycles of the throughput window, by what the port did
  bit throughput = 1'b0;
  int rate_start = 0;
  int rate_end = 0;
  int rate_beats = 0;
  int rate_headers = 0;
  int rate_no_credit = 0;
  int rate_closed = 0;
  int rate_empty = 0;
  int rate_credits = 0;
  int rate_slow = 0;
  int last_credit = -1;

  function automatic bit in_window();
    return throughput && cycle >= rate_start && cycle < rate_end;
  endfunction

  always @(negedge clk) begin
    logic [514:0] entry;

    if (!rst_n) begin
      wr_credits = 8;
    end else if (wr_credit) begin
      wr_credits++;
    end

    // Credits come back as the slice takes entries into the datapath, so a
    // wider spacing than one beat's cycles is a cycle that the datapath lost.
    if (in_window() && wr_credit) begin
      rate_credits++;
      if (last_credit >= 0 && cycle - last_credit > BEAT_CYCLES) begin
        rate_slow += cycle - last_credit - BEAT_CYCLES;
      end
    end
    if (wr_credit) begin
      last_credit = cycle;
    end
    wr_valid = 1'b0;
    if (traffic_on && cycle >= traffic_start && wr_queue.size() != 0 && wr_credits != 0
        && !wr_closed
        && $urandom_range(99) >= gap_percent) begin
      entry    = wr_queue.pop_front();
      wr_valid = 1'b1;
      wr_last  = entry[512];
      wr_abort = entry[514];
      wr_data  = entry[511:0];
      wr_credits--;
      if (entry[513]) begin
        sent_cycle[entry[63:0]] = cycle;
        if (first_data_cycle < 0) begin
          first_data_cycle = cycle;
        end
        last_data_cycle = cycle;
      end
    end
    if (in_window()) begin
      if (wr_valid && entry[513]) begin
        rate_beats++;
      end else if (wr_valid) begin
        rate_headers++;
      end else if (wr_queue.size() == 0) begin
        rate_empty++;
      end else if (wr_closed) begin
        rate_closed++;
      end else if (wr_credits == 0) begin
        rate_no_credit++;
      end
    end
    wr_closed = wr_valid && (!entry[513] || (wr_strip_beat == 63 && !entry[512]));
    if (wr_valid) begin
      wr_strip_beat = entry[513] ? (wr_strip_beat + 1) % 64 : 0;
    end
    if (wr_credits > 8) begin
      fail("write credits above the queue depth");
    end
  end

  always @(negedge clk) begin
    logic [512:0] entry;

    if (!rst_n) begin
      rt_credits = 8;
    end else if (rt_credit) begin
      rt_credits++;
    end
    rt_valid = 1'b0;
    if (traffic_on && cycle >= traffic_start && rt_queue.size() != 0 && rt_credits != 0
        && $urandom_range(99) >= gap_percent) begin
      entry    = rt_queue.pop_front();
      rt_valid = 1'b1;
      rt_last  = entry[512];
      rt_data  = entry[511:0];
      rt_credits--;
    end
    if (rt_credits > 8) begin
      fail("return credits above the queue depth");
    end
  end

  always @(negedge clk) begin
    if (wr_release) begin
      releases++;
    end
  end

  task automatic push_write_header(input int w);
    wr_queue.push_back({1'b0, 1'b0, 1'b0, write_header(w)});
  endtask

  task automatic push_write_data(input int w);
    int last_strip;

    last_strip = 0;
    for (int j = 0; j < 8; j++) begin
      if (w_dmask[w][j]) begin
        last_strip = j;
      end
    end
    for (int j = 0; j < 8; j++) begin
      if (w_dmask[w][j]) begin
        for (int k = 0; k < 64; k++) begin
          wr_queue.push_back({1'b0, 1'b1, 1'(j == last_strip && k == 63), w_new[w][j][k]});
        end
      end
    end
  endtask

  // With +corrupt_old_parity one bit of the first old parity beat is flipped
  // on the port only, and the parity check must fail.
  bit corrupt_old_parity = 1'b0;

  // An aborted packet: some data beats, then the closing beat with last and
  // abort that the spine adds.
  task automatic push_aborted_data(input int w, input int beats);
    int sent;

    sent = 0;
    w_aborted[w] = 1'b1;
    w_cut[w]     = beats;
    for (int j = 0; j < 8; j++) begin
      if (w_dmask[w][j]) begin
        for (int k = 0; k < 64; k++) begin
          if (sent < beats) begin
            wr_queue.push_back({1'b0, 1'b1, 1'b0, w_new[w][j][k]});
            sent++;
          end
        end
      end
    end
    wr_queue.push_back({1'b1, 1'b1, 1'b1, random_beat()});
  endtask

  task automatic push_read_data(input int w, input logic [3:0] strip, input logic [15:0] tag);
    logic [511:0] header;
    logic [511:0] beat;

    header        = '0;
    header[3:0]   = READ_DATA;
    header[23:8]  = tag;
    header[55:24] = w_stripe[w];
    header[79:76] = strip;
    rt_queue.push_back({1'b0, header});
    for (int k = 0; k < 64; k++) begin
      if (strip[3]) begin
        beat = w_oldp[w][strip[1:0]][k];
        if (corrupt_old_parity && k == 0) begin
          beat[0] = ~beat[0];
        end
        rt_queue.push_back({1'(k == 63), beat});
      end else begin
        rt_queue.push_back({1'(k == 63), w_old[w][strip[2:0]][k]});
      end
    end
  endtask

  task automatic push_completion(input int w, input logic [3:0] count, input logic [1:0] flip = 2'b00);
    logic [511:0] header;

    header        = '0;
    header[3:0]   = COMPLETION;
    header[23:8]  = w_tag[w];
    header[55:24] = w_stripe[w] ^ 32'(flip);
    header[83:80] = count;
    rt_queue.push_back({1'b1, header});
  endtask

  // ============================================================
  // Capsule port, credits back after a fixed lag, capsules checked whole
  // ============================================================
  // Beats are gathered on their channel, so a capsule is checked once its
  // last beat arrives whatever the other channel sent in between. Credits
  // due while credit_hold is set are returned once it clears.
  int           credit_lag = 3;
  bit           credit_hold = 1'b0;
  int           credit_due [$];
  logic [511:0] open_capsule [2][$];
  int           open_start [2];
  logic [511:0] capsule [$];
  int           capsules = 0;
  int           latency_min = 1000;
  int           latency_max = 0;
  int           latency_first = -1;
  int           capsule_start = 0;

  // Capsule port cycles of the throughput window
  int           out_headers = 0;
  int           out_data = 0;
  int           out_parity = 0;
  int           out_no_credit = 0;
  int           out_idle = 0;
  int           out_between = 0;

  always @(negedge clk) begin
    cap_credit = 1'b0;
    if (!credit_hold && credit_due.size() != 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      cap_credit = 1'b1;
    end
    if (cap_valid && $isunknown(cap_chan)) begin
      fail("capsule beat with an unknown channel");
    end
    if (in_window()) begin
      if (cap_valid && open_capsule[cap_chan].size() == 0) begin
        out_headers++;
      end else if (cap_valid && cap_chan) begin
        out_parity++;
      end else if (cap_valid) begin
        out_data++;
      end else if (credit_due.size() >= 8) begin
        out_no_credit++;
      end else begin
        out_idle++;
      end
      if (cap_valid && open_capsule[!cap_chan].size() != 0) begin
        out_between++;
      end
    end
    if (!rst_n) begin
      credit_due.delete();
      open_capsule[0].delete();
      open_capsule[1].delete();
    end else if (cap_valid) begin
      credit_due.push_back(cycle + credit_lag);
      if (open_capsule[cap_chan].size() == 0) begin
        open_start[cap_chan] = cycle;
      end
      open_capsule[cap_chan].push_back(cap_data);
      if (!cap_chan && open_capsule[0].size() > 1 && open_capsule[0][0][3:0] == WRITE_DATA
          && sent_cycle.exists(cap_data[63:0])) begin
        int latency;

        latency = cycle - sent_cycle[cap_data[63:0]];
        if (latency < latency_min) begin
          latency_min = latency;
        end
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency_first < 0) begin
          latency_first = latency;
        end
      end
      if (cap_last) begin
        capsule       = open_capsule[cap_chan];
        capsule_start = open_start[cap_chan];
        check_capsule(cap_chan);
        open_capsule[cap_chan].delete();
        capsules++;
      end
    end
  end

  // ============================================================
  // Completions of the throughput load
  // ============================================================
  // Entries are {due cycle, stripe, tag}, one for every write capsule.
  int            complete_lag = 3;
  logic [79:0]   complete_due [$];

  always @(negedge clk) begin
    logic [511:0] header;

    while (complete_due.size() != 0 && int'(complete_due[0][79:48]) <= cycle) begin
      header        = '0;
      header[3:0]   = COMPLETION;
      header[23:8]  = complete_due[0][15:0];
      header[55:24] = complete_due[0][47:16];
      header[83:80] = 4'd1;
      rt_queue.push_back({1'b1, header});
      void'(complete_due.pop_front());
    end
  end

  function automatic int write_of(input logic [15:0] tag);
    for (int w = 0; w < WRITES; w++) begin
      if (w_tag[w] == tag) begin
        return w;
      end
    end
    return -1;
  endfunction

  task automatic check_capsule(input logic channel);
    logic [3:0] opcode;
    logic [3:0] strip;
    int         w;

    opcode = capsule[0][3:0];
    strip  = capsule[0][79:76];
    w      = write_of(capsule[0][23:8]);
    if (w < 0) begin
      fail($sformatf("capsule with unknown tag %h", capsule[0][23:8]));
      return;
    end
    if (capsule[0] !== capsule_header(w, opcode, strip)) begin
      fail($sformatf("capsule header of write %0d opcode %0d strip %0d differs", w, opcode, strip));
    end
    w_capsules[w]++;
    if (channel != (opcode != WRITE_DATA)) begin
      fail($sformatf("capsule of opcode %0d on channel %0d", opcode, channel));
    end

    // Every read request of a partial write leaves before its new data.
    if (opcode == WRITE_DATA && w_partial[w] && w_seen_rr[w] != {w_pmask[w], w_dmask[w]}) begin
      fail($sformatf("write-data capsule of write %0d strip %0d before its read requests (%b of %b)",
                     w, strip, w_seen_rr[w], {w_pmask[w], w_dmask[w]}));
    end

    // An aborted write sends no parity, and its data up to the cut
    if (w_aborted[w] && opcode == WRITE_PARITY) begin
      fail($sformatf("parity capsule of aborted write %0d", w));
    end else if (w_aborted[w] && opcode == WRITE_DATA) begin
      check_cut_data(w, strip);
    end else begin
      check_contents(w, opcode, strip);
    end

    if (throughput && (opcode == WRITE_DATA || opcode == WRITE_PARITY)) begin
      complete_due.push_back({32'(cycle + complete_lag), w_stripe[w], w_tag[w]});
      trace_capsule(w, opcode);
    end
  endtask

  // Strips that arrived whole leave whole. The cut strip leaves its data
  // beats and the closing beat, of undefined content, so a strip cut after 63
  // beats gives 64 data beats. No strip after it starts.
  task automatic check_cut_data(input int w, input logic [3:0] strip);
    int order;
    int arrived;

    if (strip > 7 || !w_dmask[w][strip[2:0]]) begin
      fail($sformatf("write-data capsule for strip %0d outside dmask", strip));
      return;
    end
    if (w_seen_wd[w][strip[2:0]]) begin
      fail("write-data capsule sent twice");
    end
    w_seen_wd[w][strip[2:0]] = 1'b1;
    order = 0;
    for (int j = 0; j < int'(strip); j++) begin
      order += int'(w_dmask[w][j]);
    end
    arrived = w_cut[w] - 64 * order;
    if (arrived < 0) begin
      fail($sformatf("write-data capsule of write %0d strip %0d after its cut", w, strip));
    end else if (arrived >= 64 && capsule.size() != 65) begin
      fail($sformatf("write-data capsule of write %0d strip %0d of %0d beats before its cut, expected 65",
                     w, strip, capsule.size()));
    end else if (arrived < 64 && capsule.size() != arrived + 2) begin
      fail($sformatf("cut write-data capsule of write %0d strip %0d of %0d beats, expected %0d",
                     w, strip, capsule.size(), arrived + 2));
    end else begin
      for (int k = 0; k < 64 && k < arrived; k++) begin
        if (capsule[k+1] !== w_new[w][strip[2:0]][k]) begin
          fail($sformatf("write %0d strip %0d beat %0d data differs", w, strip, k));
          break;
        end
      end
    end
  endtask

  task automatic check_contents(input int w, input logic [3:0] opcode, input logic [3:0] strip);
    case (opcode)
      WRITE_DATA: begin
        if (capsule.size() != 65) begin
          fail($sformatf("write-data capsule of %0d beats", capsule.size()));
        end else if (strip > 7 || !w_dmask[w][strip[2:0]]) begin
          fail($sformatf("write-data capsule for strip %0d outside dmask", strip));
        end else begin
          if (w_seen_wd[w][strip[2:0]]) begin
            fail("write-data capsule sent twice");
          end
          w_seen_wd[w][strip[2:0]] = 1'b1;
          for (int k = 0; k < 64; k++) begin
            if (capsule[k+1] !== w_new[w][strip[2:0]][k]) begin
              fail($sformatf("write %0d strip %0d beat %0d data differs", w, strip, k));
              break;
            end
          end
        end
      end
      WRITE_PARITY: begin
        if (capsule.size() != 65) begin
          fail($sformatf("write-parity capsule of %0d beats", capsule.size()));
        end else if (strip < 8 || strip > 11 || !w_pmask[w][strip-8]) begin
          fail($sformatf("write-parity capsule for strip %0d outside pmask", strip));
        end else begin
          if (w_seen_wp[w][strip-8]) begin
            fail("write-parity capsule sent twice");
          end
          w_seen_wp[w][strip-8] = 1'b1;
          for (int k = 0; k < 64; k++) begin
            if (capsule[k+1] !== expected_parity(w, int'(strip) - 8, k)) begin
              fail($sformatf("write %0d parity row %0d beat %0d differs", w, strip - 8, k));
              break;
            end
          end
        end
      end
      READ_REQUEST: begin
        if (capsule.size() != 1) begin
          fail($sformatf("read-request capsule of %0d beats", capsule.size()));
        end
        w_seen_rr[w][strip] = 1'b1;
        w_rr_order[w].push_back(int'(strip));
      end
      default: begin
        fail($sformatf("capsule with opcode %0d", opcode));
      end
    endcase
  endtask

  // ============================================================
  // Throughput load
  // ============================================================
  int w_number      [WRITES];
  int w_data_first  [WRITES];
  int w_data_end    [WRITES];
  int w_parity_first[WRITES];
  int w_parity_end  [WRITES];

  function automatic bit write_done(input int w);
    return w_seen_wd[w] == w_dmask[w] && w_seen_wp[w] == w_pmask[w];
  endfunction

  function automatic int entered(input int w, input int j, input int k);
    return sent_cycle[w_new[w][j][k][63:0]];
  endfunction

  // One line a write once its capsules are all out: cycles its data beats
  // entered, the gap after the write before it, the span of each strip on
  // the write port, and the cycles its data and parity capsules left.
  task automatic trace_capsule(input int w, input logic [3:0] opcode);
    string spans;
    int    gap;

    if (opcode == WRITE_DATA) begin
      if (w_data_first[w] < 0) begin
        w_data_first[w] = capsule_start;
      end
      w_data_end[w] = cycle;
    end else begin
      if (w_parity_first[w] < 0) begin
        w_parity_first[w] = capsule_start;
      end
      w_parity_end[w] = cycle;
    end
    if (!write_done(w)) begin
      return;
    end

    gap = 0;
    if (w_number[w] > 0) begin
      gap = entered(w, 0, 0) - entered((w_number[w] - 1) % WRITES, 7, 63) - 1;
    end
    spans = "";
    for (int j = 0; j < 8; j++) begin
      spans = {spans, $sformatf(" %0d", entered(w, j, 63) - entered(w, j, 0) + 1)};
    end
    $display("  write %0d: in %0d..%0d (%0d, gap %0d), strips%s, data out %0d..%0d, parity out %0d..%0d",
             w_number[w], entered(w, 0, 0), entered(w, 7, 63), entered(w, 7, 63) - entered(w, 0, 0) + 1,
             gap, spans, w_data_first[w], w_data_end[w], w_parity_first[w], w_parity_end[w]);
  endtask

  // 8+4 full-stripe writes to consecutive stripes of the slice, with the
  // write port kept full, capsule credits back after three cycles and a
  // completion three cycles after every write capsule.
  task automatic run_throughput();
    int   count;
    int   w;
    real  rate;
    real  bytes;

    throughput  = 1'b1;
    gap_percent = 0;
    credit_lag  = 3;
    rate_start  = cycle + RATE_WARMUP;
    rate_end    = rate_start + RATE_CYCLES;
    count       = 0;
    while (cycle < rate_end) begin
      if (wr_queue.size() < 64) begin
        w = count % WRITES;
        if (count >= WRITES && !write_done(w)) begin
          fail($sformatf("write %0d still open when write %0d needs its slot", w_number[w], count));
        end
        define_write(w, 16'h8000 + 16'(count), 32'h0010_0000 + 32'(4 * count + SLICE), 8'hff, 4'hf, 1'b0);
        w_number[w]       = count;
        w_data_first[w]   = -1;
        w_parity_first[w] = -1;
        push_write_header(w);
        push_write_data(w);
        count++;
      end
      @(negedge clk);
    end

    for (int n = (count > WRITES ? count - WRITES : 0); n < count; n++) begin
      wait_until_done(n % WRITES, $sformatf("throughput write %0d", n));
    end
    while (complete_due.size() != 0) begin
      @(negedge clk);
    end
    wait_idle(40);
    expect_register(4'h0, 64'(count), "WRITES_DONE");
    expect_register(4'h2, 64'd0, "SLICE_STATUS");
    if (wr_credits != 8 || rt_credits != 8) begin
      fail($sformatf("credits not all returned: write %0d, return %0d", wr_credits, rt_credits));
    end

    rate  = real'(rate_beats) / real'(RATE_CYCLES);
    bytes = 4.0 * 64.0 * rate;
    $display("write port, cycles %0d to %0d: %0d data beats, %0d headers, %0d closed after a header or strip,",
             rate_start, rate_end - 1, rate_beats, rate_headers, rate_closed);
    $display("  %0d idle without a write credit, %0d idle with nothing to send",
             rate_no_credit, rate_empty);
    $display("write credits: %0d returned, %0d cycles lost beyond one a beat (%0d cycles)",
             rate_credits, rate_slow, BEAT_CYCLES);
    $display("capsule port: %0d header beats, %0d data beats, %0d parity beats, %0d idle with no credit, %0d idle,",
             out_headers, out_data, out_parity, out_no_credit, out_idle);
    $display("  %0d beats inside an open capsule of the other channel", out_between);
    $display("data latency pin to pin: min %0d, max %0d cycles", latency_min, latency_max);
    $display("throughput: %.4f data beats a cycle, %.2f B a cycle at four slices (%0d writes)",
             rate, bytes, count);
    if (bytes < RATE_TARGET) begin
      fail($sformatf("throughput %.2f B a cycle at four slices, below %.1f", bytes, RATE_TARGET));
    end
  endtask

  // ============================================================
  // Helpers
  // ============================================================
  // The settling time after the port queues drain grows with the cycles
  // that the datapath takes a beat.
  task automatic wait_until_done(input int w, input string what);
    int start;

    start = cycle;
    while (!(w_seen_wd[w] == w_dmask[w] && w_seen_wp[w] == w_pmask[w])) begin
      @(negedge clk);
      if (cycle - start > TIMEOUT) begin
        fail($sformatf("%s: capsules of write %0d missing (data %b of %b, parity %b of %b)",
                       what, w, w_seen_wd[w], w_dmask[w], w_seen_wp[w], w_pmask[w]));
        return;
      end
    end
  endtask

  task automatic wait_idle(input int cycles);
    int start;

    start = cycle;
    while (wr_queue.size() != 0 || rt_queue.size() != 0) begin
      @(negedge clk);
      if (cycle - start > TIMEOUT) begin
        fail("port queues never drained");
        return;
      end
    end
    repeat (cycles * BEAT_CYCLES / 2) @(negedge clk);
  endtask

  task automatic wait_return_idle(input int cycles);
    int start;

    start = cycle;
    while (rt_queue.size() != 0) begin
      @(negedge clk);
      if (cycle - start > TIMEOUT) begin
        fail("return queue never drained");
        return;
      end
    end
    repeat (cycles * BEAT_CYCLES / 2) @(negedge clk);
  endtask

  task automatic wait_requests(input int w, input int count);
    int start;

    start = cycle;
    while (w_rr_order[w].size() < count) begin
      @(negedge clk);
      if (cycle - start > TIMEOUT) begin
        fail($sformatf("read requests of write %0d missing", w));
        return;
      end
    end
  endtask

  task automatic wait_release(input int count);
    int start;

    start = cycle;
    while (releases < count) begin
      @(negedge clk);
      if (cycle - start > TIMEOUT) begin
        fail("release missing");
        return;
      end
    end
  endtask

  task automatic read_register(input logic [3:0] offset, input int slice, output logic [63:0] value);
    @(negedge clk);
    cfg_addr = 8'h40 + 8'(16 * slice) + 8'(offset);
    @(negedge clk);
    @(negedge clk);
    value = cfg_rdata;
    cfg_addr = '0;
  endtask

  task automatic expect_register(input logic [3:0] offset, input logic [63:0] expected, input string name);
    logic [63:0] value;

    read_register(offset, SLICE, value);
    if (value !== expected) begin
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
    end else begin
      $display("  %s = %h", name, value);
    end
  endtask

  // ============================================================
  // Tests
  // ============================================================
  logic [63:0] value;
  int          rr_expected [$];
  int          releases_before;

  initial begin
    #(TIMEOUT * 20);
    $display("ERROR: testbench timeout");
    $fatal(1, "timeout");
  end

  // The design's assertions hold from the end of the first reset, which
  // matters when it starts from a random state.
  initial begin
    corrupt_old_parity = $test$plusargs("corrupt_old_parity");
    $assertoff(0, dut);
    repeat (20) @(negedge clk);
    $asserton(0, dut);
    if (wr_credit !== 1'b0 || rt_credit !== 1'b0 || wr_release !== 1'b0 || cap_valid !== 1'b0
        || cfg_rdata !== 64'd0) begin
      fail("slice outputs not cleared by the reset");
    end
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
    traffic_on = 1'b1;

    if ($test$plusargs("throughput")) begin
      $display("test: throughput of 8+4 full-stripe writes");
      run_throughput();
      $display("capsules checked: %0d", capsules);
      if (errors != 0) begin
        $display("FAIL: %0d errors", errors);
        $fatal(1, "FAIL: %0d errors", errors);
      end
      $display("PASS");
      $finish;
    end

    // Registers after reset
    $display("test: registers after reset");
    expect_register(4'h0, 64'd0, "WRITES_DONE");
    expect_register(4'h1, 64'd0, "RETURN_DROPS");
    expect_register(4'h2, 64'd0, "SLICE_STATUS");
    read_register(4'h0, SLICE + 1, value);
    if (value !== 64'd0) begin
      fail("another slice's address answered");
    end

    // Full-stripe write on an idle slice
    $display("test: full-stripe write");
    define_write(0, 16'h1001, 32'h0001_2345, 8'b0000_0101, 4'b0011, 1'b0);
    push_write_header(0);
    push_write_data(0);
    wait_until_done(0, "full write");
    $display("  idle latency pin to pin: first beat %0d, min %0d, max %0d cycles",
             latency_first, latency_min, latency_max);
    if (latency_first != 4) begin
      fail($sformatf("idle latency %0d cycles, expected 4", latency_first));
    end
    expect_register(4'h2, 64'h0000_0000_0000_0100, "SLICE_STATUS");
    push_completion(0, 4'd4);
    wait_idle(20);
    expect_register(4'h0, 64'd1, "WRITES_DONE");
    expect_register(4'h2, 64'd0, "SLICE_STATUS");

    // Partial write, old parity before and after the new data, with gaps
    $display("test: partial write");
    gap_percent = 30;
    define_write(1, 16'h2002, 32'h0000_5679, 8'b0001_0010, 4'b0101, 1'b1);
    push_write_header(1);
    rr_expected = '{1, 4, 8, 10};
    wait_idle(40);
    if (w_rr_order[1] != rr_expected) begin
      fail($sformatf("read requests %p, expected %p", w_rr_order[1], rr_expected));
    end
    releases_before = releases;
    push_read_data(1, 4'd10, w_tag[1]);
    push_read_data(1, 4'd4, w_tag[1]);
    wait_idle(20);
    if (releases != releases_before) begin
      fail("write released before all old data");
    end
    push_read_data(1, 4'd1, w_tag[1]);
    wait_idle(20);
    if (releases != releases_before + 1) begin
      fail($sformatf("%0d releases after the old data, expected 1", releases - releases_before));
    end
    push_write_data(1);
    wait_idle(40);
    if (w_seen_wp[1] != '0) begin
      fail("parity sent before the old parity of every row");
    end
    push_read_data(1, 4'd8, w_tag[1]);
    wait_until_done(1, "partial write");
    push_completion(1, 4'd3);
    push_completion(1, 4'd1);
    wait_idle(20);
    expect_register(4'h0, 64'd2, "WRITES_DONE");

    // Return packets that match nothing
    $display("test: dropped return packets");
    push_read_data(1, 4'd1, 16'h7777);
    push_completion(0, 4'd1);
    rt_queue.push_back({1'b1, 508'd0, 4'd3});
    wait_idle(20);
    expect_register(4'h1, 64'd3, "RETURN_DROPS");

    // A second write to a stripe waits for the completions of the first
    $display("test: hazard on one stripe");
    define_write(2, 16'h3003, 32'h0009_ABCD, 8'b1000_0001, 4'b1000, 1'b0);
    define_write(3, 16'h3004, 32'h0009_ABCD, 8'b0100_0000, 4'b0001, 1'b0);
    push_write_header(2);
    push_write_data(2);
    wait_until_done(2, "first write");
    push_write_header(3);
    push_write_data(3);
    repeat (400) @(negedge clk);
    if (w_seen_wd[3] != '0 || w_seen_wp[3] != '0) begin
      fail("second write ran while the first held the entry");
    end
    expect_register(4'h2, 64'h0000_0000_0000_0100, "SLICE_STATUS");

    // A completion for another slice's stripe bits is dropped, a count of
    // zero changes nothing.
    push_completion(2, 4'd3, 2'b10);
    push_completion(2, 4'd0);
    wait_return_idle(20);
    expect_register(4'h1, 64'd4, "RETURN_DROPS");
    expect_register(4'h2, 64'h0000_0000_0000_0100, "SLICE_STATUS");
    push_completion(2, 4'd2);
    push_completion(2, 4'd1);
    wait_until_done(3, "second write");
    push_completion(3, 4'd2);
    wait_idle(20);
    expect_register(4'h0, 64'd4, "WRITES_DONE");
    expect_register(4'h1, 64'd4, "RETURN_DROPS");
    expect_register(4'h2, 64'd0, "SLICE_STATUS");

    // Eight strips and four rows with the write port kept full
    $display("test: eight strips, four rows");
    gap_percent = 0;
    define_write(0, 16'h4005, 32'h0012_3401, 8'hff, 4'hf, 1'b0);
    first_data_cycle = -1;
    push_write_header(0);
    push_write_data(0);
    wait_until_done(0, "eight-strip write");
    $display("  512 data beats entered in %0d cycles", last_data_cycle - first_data_cycle + 1);
    if (last_data_cycle - first_data_cycle + 1 > 512 * BEAT_CYCLES + 16) begin
      fail($sformatf("write port slower than one beat in %0d cycles", BEAT_CYCLES));
    end
    push_completion(0, 4'd8);
    push_completion(0, 4'd4);
    wait_idle(20);
    expect_register(4'h0, 64'd5, "WRITES_DONE");

    // Slow capsule credits, a partial write behind a full one, gaps
    $display("test: capsule back-pressure");
    credit_lag  = 40;
    gap_percent = 20;
    define_write(1, 16'h5006, 32'h0000_0F05, 8'b0110_0000, 4'b0110, 1'b1);
    define_write(2, 16'h5007, 32'h0000_1F09, 8'b0000_1111, 4'b0001, 1'b0);
    releases_before = releases;
    push_write_header(2);
    push_write_data(2);
    push_write_header(1);
    wait_requests(1, 4);
    push_read_data(1, 4'd9, w_tag[1]);
    push_read_data(1, 4'd5, w_tag[1]);
    push_read_data(1, 4'd6, w_tag[1]);
    wait_release(releases_before + 1);
    push_write_data(1);
    push_read_data(1, 4'd10, w_tag[1]);
    wait_until_done(2, "full write under back-pressure");
    push_completion(2, 4'd5);
    wait_until_done(1, "partial write under back-pressure");
    push_completion(1, 4'd4);
    wait_idle(60);
    credit_lag  = 3;
    gap_percent = 0;
    expect_register(4'h0, 64'd7, "WRITES_DONE");
    expect_register(4'h2, 64'd0, "SLICE_STATUS");

    // Old data in while parity read requests wait for capsule credits. The
    // eight credits take the data requests only, and the release must wait
    // for the parity requests.
    $display("test: old data ahead of the parity read requests");
    define_write(4, 16'h5008, 32'h0000_2E11, 8'hff, 4'hf, 1'b1);
    releases_before = releases;
    credit_hold = 1'b1;
    push_write_header(4);
    wait_requests(4, 8);
    for (int j = 7; j >= 0; j--) begin
      push_read_data(4, 4'(j), w_tag[4]);
    end
    wait_return_idle(40);
    if (w_rr_order[4].size() != 8) begin
      fail($sformatf("%0d read requests sent with no credit returned, expected 8", w_rr_order[4].size()));
    end
    if (releases != releases_before) begin
      fail("write released while its parity read requests wait");
    end
    credit_hold = 1'b0;
    wait_release(releases_before + 1);
    push_write_data(4);
    for (int r = 3; r >= 0; r--) begin
      push_read_data(4, 4'(8 + r), w_tag[4]);
    end
    wait_until_done(4, "partial write behind held credits");
    rr_expected = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11};
    if (w_rr_order[4] != rr_expected) begin
      fail($sformatf("read requests %p, expected %p", w_rr_order[4], rr_expected));
    end
    push_completion(4, 4'd8);
    push_completion(4, 4'd4);
    wait_idle(20);
    expect_register(4'h0, 64'd8, "WRITES_DONE");
    expect_register(4'h2, 64'd0, "SLICE_STATUS");

    // Reset in the middle of read data, old returns dropped after it
    $display("test: reset in mid-traffic");
    define_write(3, 16'h6008, 32'h0000_2A0D, 8'b0000_0011, 4'b0011, 1'b1);
    push_write_header(3);
    wait_requests(3, 4);
    push_read_data(3, 4'd0, w_tag[3]);
    repeat (30) @(negedge clk);
    traffic_on = 1'b0;
    rst_n      = 1'b0;
    wr_queue.delete();
    rt_queue.delete();
    repeat (16) @(negedge clk);

    // The slice takes beats from the second cycle after its reset rises, and
    // the first ones are sent in exactly that cycle. With +early_traffic they
    // come a cycle sooner, are lost, and the run must fail.
    define_write(0, 16'h6009, 32'h0000_2A0D, 8'b0000_0100, 4'b0010, 1'b0);
    push_write_header(0);
    push_write_data(0);
    push_read_data(3, 4'd1, w_tag[3]);
    push_completion(3, 4'd1);
    rst_n         = 1'b1;
    traffic_start = cycle + ($test$plusargs("early_traffic") ? 1 : 2);
    traffic_on    = 1'b1;
    wait_until_done(0, "write after reset");
    wait_return_idle(20);
    expect_register(4'h1, 64'd2, "RETURN_DROPS");
    push_completion(0, 4'd2);
    wait_idle(20);
    expect_register(4'h0, 64'd1, "WRITES_DONE");
    expect_register(4'h2, 64'd0, "SLICE_STATUS");

    // Abort of a write in flight: its capsule closes at the added last beat
    // and its slot is freed without parity. Its entry holds the next write
    // to the stripe until the target completes that capsule.
    $display("test: aborted write");
    define_write(4, 16'h7010, 32'h0000_3B11, 8'b0000_0011, 4'b0001, 1'b0);
    push_write_header(4);
    push_aborted_data(4, 20);
    define_write(5, 16'h7011, 32'h0000_3B11, 8'b0000_0001, 4'b0001, 1'b0);
    push_write_header(5);
    push_write_data(5);
    repeat (300) @(negedge clk);
    if (w_capsules[4] != 1) begin
      fail($sformatf("aborted write sent %0d capsules, expected 1", w_capsules[4]));
    end
    if (w_capsules[5] != 0) begin
      fail("write ran before the completion of the aborted one");
    end
    expect_register(4'h2, 64'h0000_0000_0000_0100, "SLICE_STATUS");
    push_completion(4, 4'd1);
    wait_until_done(5, "write after an aborted one");
    push_completion(5, 4'd2);
    wait_idle(20);
    expect_register(4'h0, 64'd2, "WRITES_DONE");
    expect_register(4'h2, 64'd0, "SLICE_STATUS");

    // Cut one beat before its final beat, the closing beat makes the count
    // whole, and only its abort bit tells the slice. The capsule carries 64
    // data beats, the last of undefined content.
    $display("test: write cut one beat short");
    define_write(6, 16'h7012, 32'h0000_3B15, 8'b0000_0100, 4'b0011, 1'b0);
    push_write_header(6);
    push_aborted_data(6, 63);
    define_write(7, 16'h7013, 32'h0000_3B15, 8'b0000_0001, 4'b0001, 1'b0);
    push_write_header(7);
    push_write_data(7);
    repeat (300) @(negedge clk);
    if (w_capsules[6] != 1) begin
      fail($sformatf("write cut one beat short sent %0d capsules, expected 1", w_capsules[6]));
    end
    if (w_capsules[7] != 0) begin
      fail("write ran before the completion of the one cut one beat short");
    end
    push_completion(6, 4'd1);
    wait_until_done(7, "write after one cut one beat short");
    push_completion(7, 4'd2);
    wait_idle(20);
    expect_register(4'h0, 64'd3, "WRITES_DONE");
    expect_register(4'h2, 64'd0, "SLICE_STATUS");

    // An aborted partial write with one old parity row still due. Its entry
    // waits for the completion and for that read data, which is discarded
    // and not counted as a drop.
    $display("test: aborted partial write with old parity due");
    define_write(4, 16'h7014, 32'h0000_6E1D, 8'b0000_0010, 4'b0011, 1'b1);
    define_write(5, 16'h7015, 32'h0000_6E1D, 8'b0000_0001, 4'b0001, 1'b0);
    releases_before = releases;
    push_write_header(4);
    wait_requests(4, 3);
    push_read_data(4, 4'd1, w_tag[4]);
    push_read_data(4, 4'd8, w_tag[4]);
    wait_release(releases_before + 1);
    push_aborted_data(4, 30);
    push_write_header(5);
    push_write_data(5);
    repeat (200) @(negedge clk);
    push_completion(4, 4'd1);
    repeat (300) @(negedge clk);
    if (w_capsules[4] != 4) begin
      fail($sformatf("aborted partial write sent %0d capsules, expected 4", w_capsules[4]));
    end
    if (w_capsules[5] != 0) begin
      fail("write ran before the old parity of the aborted partial write arrived");
    end
    push_read_data(4, 4'd9, w_tag[4]);
    wait_until_done(5, "write after an aborted partial write");
    push_completion(5, 4'd2);
    wait_idle(20);
    expect_register(4'h0, 64'd4, "WRITES_DONE");
    expect_register(4'h1, 64'd2, "RETURN_DROPS");
    expect_register(4'h2, 64'd0, "SLICE_STATUS");

    // Abort of a write that waits on the hazard table: the next header drops it
    $display("test: aborted waiting write");
    define_write(1, 16'h7020, 32'h0000_4C15, 8'b0000_0001, 4'b0001, 1'b0);
    define_write(2, 16'h7021, 32'h0000_4C15, 8'b0000_0011, 4'b0011, 1'b0);
    define_write(3, 16'h7022, 32'h0000_5D19, 8'b0010_0000, 4'b0100, 1'b0);
    push_write_header(1);
    push_write_data(1);
    wait_until_done(1, "write holding the entry");
    push_write_header(2);
    push_aborted_data(2, 3);
    push_write_header(3);
    push_write_data(3);
    wait_until_done(3, "write behind an aborted waiting one");
    if (w_capsules[2] != 0) begin
      fail($sformatf("aborted waiting write sent %0d capsules", w_capsules[2]));
    end
    push_completion(1, 4'd2);
    push_completion(3, 4'd2);
    wait_idle(40);
    if (w_capsules[2] != 0) begin
      fail("aborted waiting write ran after the entry cleared");
    end
    expect_register(4'h0, 64'd6, "WRITES_DONE");
    expect_register(4'h2, 64'd0, "SLICE_STATUS");

    if (wr_credits != 8 || rt_credits != 8) begin
      fail($sformatf("credits not all returned: write %0d, return %0d", wr_credits, rt_credits));
    end
    $display("capsules checked: %0d", capsules);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
