// ============================================================
// ec_review_tb.sv   Directed slice cases of aborted write packets
// ============================================================
`timescale 1ns/1ps

module ec_review_tb;

  localparam int          SLICE         = 1;
  localparam int          TIMEOUT       = 200000;
  localparam logic [3:0]  FULL_WRITE    = 4'd1;
  localparam logic [3:0]  PARTIAL_WRITE = 4'd2;
  localparam logic [3:0]  CFG_READ      = 4'd4;
  localparam logic [3:0]  READ_DATA     = 4'd5;
  localparam logic [3:0]  COMPLETION    = 4'd6;
  localparam logic [3:0]  WRITE_DATA    = 4'd8;
  localparam logic [3:0]  WRITE_PARITY  = 4'd9;
  localparam logic [3:0]  READ_REQUEST  = 4'd10;

  // Stripes 0x405, 0x805, 0xC05 and 0x100405 share table index 1, 0x809 has index 2,
  // 0xC0D index 3 and 0xD8F616B5 index 0xAD
  localparam logic [31:0] STRIPE_A      = 32'h0000_0405;
  localparam logic [31:0] STRIPE_B      = 32'h0000_0809;
  localparam logic [31:0] STRIPE_C      = 32'h0000_0C05;
  localparam logic [31:0] STRIPE_F      = 32'h0000_0C0D;
  localparam logic [31:0] STRIPE_D      = 32'h0000_0805;
  localparam logic [31:0] STRIPE_E      = 32'h0010_0405;
  localparam logic [31:0] STRIPE_R      = 32'hD8F6_16B5;
  localparam logic [255:0] COEF         = {8{32'h0102_0304}};
  localparam logic [255:0] PROFILE_8_4  = 256'hE38F1FC39E7BAC01_35653AF57B465C01_EBF887BBAC5CD901_0101010101010101;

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
  logic         rt_abort = 1'b0;
  logic [511:0] rt_data = '0;
  logic         rt_credit;
  logic         cap_valid;
  logic         cap_last;
  logic         cap_chan;
  logic [511:0] cap_data;
  logic         cap_credit = 1'b0;
  logic [63:0]  cfg_rdata;
  logic [15:0]  scan_out;

  always #0.32 clk = ~clk;

  ec_slice dut (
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
    .rt_abort   (rt_abort),
    .rt_data    (rt_data),
    .rt_credit  (rt_credit),
    .cap_valid  (cap_valid),
    .cap_last   (cap_last),
    .cap_chan   (cap_chan),
    .cap_data   (cap_data),
    .cap_credit (cap_credit),
    .cfg_valid  (1'b0),
    .cfg_addr   (8'd0),
    .cfg_wdata  (64'd0),
    .cfg_rdata  (cfg_rdata),
    .slice_id   (2'(SLICE)),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  int cycle = 0;
  int errors = 0;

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

  // ============================================================
  // Packets
  // ============================================================
  function automatic logic [511:0] header(input logic [3:0] opcode, input logic [15:0] tag,
                                          input logic [31:0] stripe);
    logic [511:0] beat;

    beat          = '0;
    beat[3:0]     = opcode;
    beat[23:8]    = tag;
    beat[55:24]   = stripe;
    beat[71:64]   = 8'h01;
    beat[75:72]   = 4'h1;
    beat[511:256] = COEF;
    return beat;
  endfunction

  function automatic logic [511:0] new_beat(input logic [15:0] tag, input int k);
    return {448'd0, tag, 16'hDA7A, 32'(k)};
  endfunction

  function automatic logic [511:0] old_beat(input logic [15:0] tag, input logic [3:0] strip, input int k);
    return {432'd0, tag, 28'hFEED0B0, strip, 32'(k)};
  endfunction

  // ============================================================
  // Write and return drivers
  // ============================================================
  // Write and return entries are {abort, last, data}. The beat after a write
  // header is never driven, as the spine leaves that cycle empty.
  logic [513:0] wr_queue [$];
  logic [513:0] rt_queue [$];
  int           wr_credits = 8;
  int           rt_credits = 8;
  bit           wr_after_header = 1'b0;
  bit           wr_in_packet = 1'b0;
  int           releases = 0;

  always @(negedge clk) begin
    logic [513:0] entry;

    if (rst_n && wr_credit) begin
      wr_credits++;
    end
    wr_valid = 1'b0;
    if (rst_n && wr_queue.size() != 0 && wr_credits != 0 && !wr_after_header) begin
      entry           = wr_queue.pop_front();
      wr_valid        = 1'b1;
      wr_abort        = entry[513];
      wr_last         = entry[512];
      wr_data         = entry[511:0];
      wr_credits--;
      wr_after_header = !wr_in_packet;
      wr_in_packet    = !entry[512];
    end else begin
      wr_after_header = 1'b0;
    end
  end

  always @(negedge clk) begin
    logic [513:0] entry;

    if (rst_n && rt_credit) begin
      rt_credits++;
    end
    rt_valid = 1'b0;
    if (rst_n && rt_queue.size() != 0 && rt_credits != 0) begin
      entry    = rt_queue.pop_front();
      rt_valid = 1'b1;
      rt_abort = entry[513];
      rt_last  = entry[512];
      rt_data  = entry[511:0];
      rt_credits--;
    end
  end

  always @(posedge clk) begin
    if (rst_n && wr_release) begin
      releases++;
    end
  end

  task automatic push_header(input logic [3:0] opcode, input logic [15:0] tag, input logic [31:0] stripe,
                             input bit last = 1'b0);
    wr_queue.push_back({1'b0, last, header(opcode, tag, stripe)});
  endtask

  task automatic push_data(input logic [15:0] tag, input int beats, input bit last);
    for (int k = 0; k < beats; k++) begin
      wr_queue.push_back({1'b0, 1'(last && k == beats - 1), new_beat(tag, k)});
    end
  endtask

  // The spine closes an aborted packet with a beat built from the aborting
  // header, then presents that header again.
  task automatic push_abort(input logic [3:0] opcode, input logic [15:0] tag, input logic [31:0] stripe);
    wr_queue.push_back({1'b1, 1'b1, header(opcode, tag, stripe)});
  endtask

  task automatic push_read_data(input logic [15:0] tag, input logic [31:0] stripe, input logic [3:0] strip);
    logic [511:0] beat;

    beat        = '0;
    beat[3:0]   = READ_DATA;
    beat[23:8]  = tag;
    beat[55:24] = stripe;
    beat[79:76] = strip;
    rt_queue.push_back({2'b00, beat});
    for (int k = 0; k < 64; k++) begin
      rt_queue.push_back({1'b0, 1'(k == 63), old_beat(tag, strip, k)});
    end
  endtask

  function automatic logic [511:0] completion(input logic [15:0] tag, input logic [31:0] stripe,
                                              input int count);
    logic [511:0] beat;

    beat        = '0;
    beat[3:0]   = COMPLETION;
    beat[23:8]  = tag;
    beat[55:24] = stripe;
    beat[83:80] = 4'(count);
    return beat;
  endfunction

  task automatic push_completion(input logic [15:0] tag, input logic [31:0] stripe, input int count);
    rt_queue.push_back({2'b01, completion(tag, stripe, count)});
  endtask

  // READ_DATA cut after some beats by a one-beat COMPLETION. The spine's
  // return path closes the packet with a beat built from that header, then
  // sends the header again.
  task automatic push_read_cut(input logic [15:0] tag, input logic [31:0] stripe, input logic [3:0] strip,
                               input int beats, input logic [15:0] other);
    logic [511:0] beat;

    beat        = '0;
    beat[3:0]   = READ_DATA;
    beat[23:8]  = tag;
    beat[55:24] = stripe;
    beat[79:76] = strip;
    rt_queue.push_back({2'b00, beat});
    for (int k = 0; k < beats; k++) begin
      rt_queue.push_back({2'b00, old_beat(tag, strip, k)});
    end
    rt_queue.push_back({2'b11, completion(other, stripe, 1)});
    rt_queue.push_back({2'b01, completion(other, stripe, 1)});
  endtask

  // ============================================================
  // Capsule sink
  // ============================================================
  // Always ready: one credit returns in the cycle after each beat. Beats of
  // the two channels interleave, so each channel keeps its open capsule.
  // The last beat of a cut WRITE_DATA capsule has undefined content, so a
  // foreign last beat is kept apart from the others.
  typedef struct {
    logic [3:0]   opcode;
    logic [15:0]  tag;
    logic [31:0]  stripe;
    logic [3:0]   strip;
    bit           channel;
    int           start;
    int           finish;
    int           beats;
    bit           foreign;
    bit           foreign_last;
    logic [511:0] last_beat;
  } capsule_t;

  capsule_t     capsules [$];
  logic [511:0] parity_beats [logic [15:0]][$];
  logic [511:0] row_beats [logic [19:0]][$];
  bit           cap_open [2] = '{1'b0, 1'b0};
  int           cap_index [2];
  bit           credit_due = 1'b0;

  always @(negedge clk) begin
    cap_credit = credit_due;
    credit_due = 1'b0;
  end

  always @(posedge clk) begin
    capsule_t current;
    int       channel;

    if (!rst_n) begin
      cap_open = '{1'b0, 1'b0};
    end else if (cap_valid) begin
      credit_due = 1'b1;
      channel    = int'(cap_chan);
      if (!cap_open[channel]) begin
        current.opcode       = cap_data[3:0];
        current.tag          = cap_data[23:8];
        current.stripe       = cap_data[55:24];
        current.strip        = cap_data[79:76];
        current.channel      = cap_chan;
        current.start        = cycle;
        current.finish       = cap_last ? cycle : -1;
        current.beats        = 0;
        current.foreign      = 1'b0;
        current.foreign_last = 1'b0;
        current.last_beat    = cap_data;
        capsules.push_back(current);
        cap_index[channel] = capsules.size() - 1;
        cap_open[channel]  = !cap_last;
        $display("cycle %0d capsule opcode %0d tag %h stripe %h strip %0d channel %0d", cycle, current.opcode,
                 current.tag, current.stripe, current.strip, channel);
        if (!(current.opcode inside {WRITE_DATA, WRITE_PARITY, READ_REQUEST})) begin
          fail($sformatf("capsule of opcode %0d on channel %0d", current.opcode, channel));
        end else if (channel != int'(current.opcode != WRITE_DATA)) begin
          fail($sformatf("opcode %0d capsule of tag %h on channel %0d", current.opcode, current.tag, channel));
        end
        if (current.opcode == WRITE_PARITY) begin
          parity_beats[current.tag] = {};
          row_beats[{current.tag, current.strip}] = {};
        end
      end else begin
        current = capsules[cap_index[channel]];
        current.beats++;
        current.last_beat = cap_data;
        if (current.opcode == WRITE_DATA && cap_data[63:32] != {current.tag, 16'hDA7A}) begin
          if (cap_last) begin
            current.foreign_last = 1'b1;
          end else begin
            current.foreign = 1'b1;
          end
        end
        if (current.opcode == WRITE_PARITY) begin
          parity_beats[current.tag].push_back(cap_data);
          row_beats[{current.tag, current.strip}].push_back(cap_data);
        end
        if (cap_last) begin
          current.finish = cycle;
          $display("cycle %0d   tag %h ends after %0d payload beats, last beat [63:0] %h", cycle, current.tag,
                   current.beats, cap_data[63:0]);
        end
        capsules[cap_index[channel]] = current;
        cap_open[channel] = !cap_last;
      end
    end
  end

  // Capsules of one opcode and tag that have started, or ended
  function automatic int started(input logic [3:0] opcode, input logic [15:0] tag);
    int count;

    count = 0;
    foreach (capsules[i]) begin
      if (capsules[i].opcode == opcode && capsules[i].tag == tag) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int ended(input logic [3:0] opcode, input logic [15:0] tag);
    int count;

    count = 0;
    foreach (capsules[i]) begin
      if (capsules[i].opcode == opcode && capsules[i].tag == tag && capsules[i].finish >= 0) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int first_of(input logic [3:0] opcode, input logic [15:0] tag, input int nth = 1);
    int seen;

    seen = 0;
    foreach (capsules[i]) begin
      if (capsules[i].opcode == opcode && capsules[i].tag == tag) begin
        seen++;
        if (seen == nth) begin
          return i;
        end
      end
    end
    return -1;
  endfunction

  task automatic wait_ended(input logic [3:0] opcode, input logic [15:0] tag, input int count,
                            input int limit, input string what);
    int waited;

    waited = 0;
    while (ended(opcode, tag) < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (ended(opcode, tag) < count) begin
      fail($sformatf("%s: no opcode %0d capsule of tag %h within %0d cycles", what, opcode, tag, limit));
    end
  endtask

  task automatic wait_release(input int seen, input int limit, input string what);
    int waited;

    waited = 0;
    while (releases == seen && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (releases == seen) begin
      fail($sformatf("%s: no release within %0d cycles", what, limit));
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Every capsule of a write that was not aborted is whole and carries its own data
  task automatic check_whole(input logic [15:0] tag, input string what);
    foreach (capsules[i]) begin
      if (capsules[i].tag == tag && capsules[i].opcode inside {WRITE_DATA, WRITE_PARITY}) begin
        if (capsules[i].beats != 64) begin
          fail($sformatf("%s: opcode %0d capsule of %0d payload beats", what, capsules[i].opcode,
                         capsules[i].beats));
        end
        if (capsules[i].foreign || capsules[i].foreign_last) begin
          fail($sformatf("%s: write-data capsule carries another write's data", what));
        end
      end
    end
  endtask

  // Parity row 0 of a one-strip partial write with coefficient c[0][0]
  task automatic check_partial_parity(input logic [15:0] tag, input string what);
    logic [511:0] expected;

    if (parity_beats[tag].size() != 64) begin
      fail($sformatf("%s: %0d parity beats", what, parity_beats[tag].size()));
      return;
    end
    for (int k = 0; k < 64; k++) begin
      expected = old_beat(tag, 4'd8, k) ^ gf_scale(COEF[7:0], old_beat(tag, 4'd0, k) ^ new_beat(tag, k));
      if (parity_beats[tag][k] !== expected) begin
        fail($sformatf("%s: parity beat %0d [79:0] %h, expected %h", what, k, parity_beats[tag][k][79:0],
                       expected[79:0]));
        return;
      end
    end
  endtask

  // Parity row 0 of a one-strip full write with coefficient c[0][0]
  task automatic check_full_parity(input logic [15:0] tag, input string what);
    logic [511:0] expected;

    if (parity_beats[tag].size() != 64) begin
      fail($sformatf("%s: %0d parity beats", what, parity_beats[tag].size()));
      return;
    end
    for (int k = 0; k < 64; k++) begin
      expected = gf_scale(COEF[7:0], new_beat(tag, k));
      if (parity_beats[tag][k] !== expected) begin
        fail($sformatf("%s: parity beat %0d [79:0] %h, expected %h", what, k, parity_beats[tag][k][79:0],
                       expected[79:0]));
        return;
      end
    end
  endtask

  // New data whose bytes differ by strip, beat and lane, so that every
  // coefficient of a row shows in its parity. Bits [63:0] are those of
  // new_beat, which the sink reads as the write's own data.
  function automatic logic [511:0] strip_beat(input logic [15:0] tag, input int strip, input int k);
    logic [511:0] beat;

    beat = new_beat(tag, k);
    for (int b = 8; b < 64; b++) begin
      beat[8*b +: 8] = 8'(b * 29 + strip * 71 + k * 5);
    end
    return beat;
  endfunction

  // Every parity row of an 8+4 write of strip_beat data. A full write covers
  // strips 0 to 7, a partial one strip 0 over its old data and old parity.
  task automatic check_rows(input logic [15:0] tag, input bit partial, input string what);
    logic [511:0] expected;
    logic [7:0]   c;
    logic [19:0]  key;

    for (int row = 0; row < 4; row++) begin
      key = {tag, 4'(8 + row)};
      if (!row_beats.exists(key) || row_beats[key].size() != 64) begin
        fail($sformatf("%s: %0d beats of parity row %0d", what, row_beats.exists(key) ? row_beats[key].size() : 0,
                       row));
        continue;
      end
      for (int k = 0; k < 64; k++) begin
        if (partial) begin
          c        = PROFILE_8_4[64*row +: 8];
          expected = old_beat(tag, 4'(8 + row), k) ^ gf_scale(c, old_beat(tag, 4'd0, k) ^ strip_beat(tag, 0, k));
        end else begin
          expected = '0;
          for (int s = 0; s < 8; s++) begin
            c        = PROFILE_8_4[64*row + 8*s +: 8];
            expected = expected ^ gf_scale(c, strip_beat(tag, s, k));
          end
        end
        if (row_beats[key][k] !== expected) begin
          fail($sformatf("%s: parity row %0d beat %0d [79:0] %h, expected %h", what, row, k,
                         row_beats[key][k][79:0], expected[79:0]));
          break;
        end
      end
    end
  endtask

  // ============================================================
  // Reset between cases
  // ============================================================
  task automatic restart();
    rst_n = 1'b0;
    wr_queue.delete();
    rt_queue.delete();
    capsules.delete();
    parity_beats.delete();
    row_beats.delete();
    wr_credits      = 8;
    rt_credits      = 8;
    wr_after_header = 1'b0;
    wr_in_packet    = 1'b0;
    releases        = 0;
    repeat (30) @(posedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
  endtask

  // ============================================================
  // Cases
  // ============================================================
  // Old parity of an aborted partial write E1 arrives after a delay. One
  // delay in the sweep puts it in the cycle in which E1's slot completes.
  task automatic case_stale(input int delay);
    int done;

    $display("old parity of E1 after %0d cycles", delay);
    push_header(PARTIAL_WRITE, 16'h00E1, STRIPE_A);
    wait_ended(READ_REQUEST, 16'h00E1, 2, 200, "read requests of E1");
    push_read_data(16'h00E1, STRIPE_A, 4'd0);
    wait_release(0, 400, "old data of E1");
    push_data(16'h00E1, 63, 1'b0);
    push_abort(FULL_WRITE, 16'h00F2, STRIPE_B);
    push_header(FULL_WRITE, 16'h00F2, STRIPE_B);
    push_data(16'h00F2, 64, 1'b1);
    push_header(PARTIAL_WRITE, 16'h0033, STRIPE_F);
    fork
      begin
        repeat (delay) @(posedge clk);
        push_read_data(16'h00E1, STRIPE_A, 4'd8);
        push_completion(16'h00E1, STRIPE_A, 1);
      end
      begin
        wait_ended(READ_REQUEST, 16'h0033, 2, 2000, "read requests of W3");
        push_read_data(16'h0033, STRIPE_F, 4'd0);
        wait_release(1, 400, "old data of W3");
        push_data(16'h0033, 64, 1'b1);
      end
    join
    wait_ended(WRITE_DATA, 16'h0033, 1, 600, "new data of W3");
    wait_cycles(400);

    // W3's old parity has not been sent, so no parity may leave
    done = started(WRITE_PARITY, 16'h0033);
    if (done != 0) begin
      fail($sformatf("W3 sent %0d parity capsules before its old parity arrived", done));
    end

    push_read_data(16'h0033, STRIPE_F, 4'd8);
    wait_ended(WRITE_PARITY, 16'h0033, 1, 600, "parity of W3");
    check_partial_parity(16'h0033, "W3");
    check_whole(16'h00F2, "F2");
    if (started(WRITE_PARITY, 16'h00E1) != 0) begin
      fail("aborted write E1 sent parity");
    end
  endtask

  // W1 is cut one beat short by its own retry W2 (same tag and stripe). W1's
  // entry holds W2 until W1's completion, and W2's entry holds W3 until both
  // of W2's completions.
  task automatic case_retry();
    push_header(FULL_WRITE, 16'h00A1, STRIPE_A);
    push_data(16'h00A1, 63, 1'b0);
    push_abort(FULL_WRITE, 16'h00A1, STRIPE_A);
    push_header(FULL_WRITE, 16'h00A1, STRIPE_A);
    push_data(16'h00A1, 64, 1'b1);
    wait_ended(WRITE_DATA, 16'h00A1, 1, 400, "capsule of W1");
    wait_cycles(300);
    if (started(WRITE_DATA, 16'h00A1) != 1) begin
      fail($sformatf("retry W2 ran at cycle %0d, before the completion of the aborted W1",
                     capsules[first_of(WRITE_DATA, 16'h00A1, 2)].start));
    end

    push_completion(16'h00A1, STRIPE_A, 1);
    wait_ended(WRITE_DATA, 16'h00A1, 2, 600, "data of W2");
    wait_ended(WRITE_PARITY, 16'h00A1, 1, 600, "parity of W2");

    push_completion(16'h00A1, STRIPE_A, 1);
    wait_cycles(60);
    push_header(FULL_WRITE, 16'h00B3, STRIPE_E);
    push_data(16'h00B3, 64, 1'b1);
    wait_cycles(300);
    if (started(WRITE_DATA, 16'h00B3) != 0) begin
      fail($sformatf("W3 ran at cycle %0d, while W2's parity completion was outstanding",
                     capsules[first_of(WRITE_DATA, 16'h00B3)].start));
    end

    push_completion(16'h00A1, STRIPE_A, 1);
    wait_ended(WRITE_PARITY, 16'h00B3, 1, 600, "W3 after W2's completions");
    check_whole(16'h00B3, "W3");
  endtask

  // W1 is cut one beat short by W2 on another index. Its capsule carries its
  // 63 beats and then the closing beat, and no parity leaves.
  task automatic case_cut();
    int index;

    push_header(FULL_WRITE, 16'h00C1, STRIPE_A);
    push_data(16'h00C1, 63, 1'b0);
    push_abort(FULL_WRITE, 16'h00C2, STRIPE_B);
    push_header(FULL_WRITE, 16'h00C2, STRIPE_B);
    push_data(16'h00C2, 64, 1'b1);
    wait_ended(WRITE_PARITY, 16'h00C2, 1, 800, "W2 after the cut W1");
    check_whole(16'h00C2, "W2");

    index = first_of(WRITE_DATA, 16'h00C1);
    if (index < 0) begin
      $display("cut W1 sent no write-data capsule");
    end else if (capsules[index].finish < 0) begin
      fail("capsule of the cut W1 never closed");
    end else if (capsules[index].beats != 64 || capsules[index].foreign) begin
      fail($sformatf("cut W1 left a capsule of %0d payload beats%s, expected its 63 and the closing beat",
                     capsules[index].beats, capsules[index].foreign ? " with a foreign beat" : ""));
    end
    if (started(WRITE_PARITY, 16'h00C1) != 0) begin
      fail("cut W1 sent parity");
    end
  endtask

  // Two-strip writes cut after 63 beats of strip 0 (G1) and of strip 1 (G2),
  // after a whole strip 0 (G3) and right after the header (G4). A strip cut
  // after 63 beats carries its own 63 beats and then the closing beat, 64 in
  // all. A cut on a strip boundary or after the header sends one beat for the
  // next strip. Each write's completions count its cut capsules, and G5 on
  // G1's table index runs only once they have returned.
  task automatic case_cut63();
    logic [511:0] beat;
    logic [15:0]  tags    [4] = '{16'h0061, 16'h0062, 16'h0063, 16'h0064};
    logic [31:0]  stripes [4] = '{32'h0000_0011, 32'h0000_0015, 32'h0000_0019, 32'h0000_001D};
    int           sent    [4] = '{63, 127, 64, 0};
    int           capsule_count [4] = '{1, 2, 2, 1};
    int           index;

    for (int w = 0; w < 4; w++) begin
      beat         = header(FULL_WRITE, tags[w], stripes[w]);
      beat[71:64]  = 8'h03;
      wr_queue.push_back({2'b00, beat});
      for (int k = 0; k < sent[w]; k++) begin
        wr_queue.push_back({2'b00, new_beat(tags[w], k % 64)});
      end
      push_abort(FULL_WRITE, 16'h0065, STRIPE_E);
      wait_cycles(400);
    end
    push_header(FULL_WRITE, 16'h0065, 32'h0000_0411);
    push_data(16'h0065, 64, 1'b1);
    wait_cycles(300);
    if (started(WRITE_DATA, 16'h0065) != 0) begin
      fail("G5 ran before the completions of the cut G1");
    end
    for (int w = 0; w < 4; w++) begin
      push_completion(tags[w], stripes[w], capsule_count[w]);
    end
    wait_ended(WRITE_PARITY, 16'h0065, 1, 800, "G5 after the completions of the cut writes");
    check_whole(16'h0065, "G5");

    // Payload beats expected in each write-data capsule of G1 to G4
    for (int w = 0; w < 4; w++) begin
      int expected [2];

      case (w)
        0: expected = '{64, -1};
        1: expected = '{64, 64};
        2: expected = '{64, 1};
        default: expected = '{1, -1};
      endcase
      for (int c = 0; c < 2; c++) begin
        index = first_of(WRITE_DATA, tags[w], c + 1);
        if (expected[c] < 0) begin
          if (index >= 0) begin
            fail($sformatf("cut G%0d sent a capsule for strip %0d", w + 1, capsules[index].strip));
          end
        end else if (index < 0) begin
          fail($sformatf("cut G%0d sent no capsule for strip %0d", w + 1, c));
        end else if (capsules[index].finish < 0) begin
          fail($sformatf("capsule of the cut G%0d for strip %0d never closed", w + 1, c));
        end else if (capsules[index].strip != 4'(c) || capsules[index].beats != expected[c]) begin
          fail($sformatf("cut G%0d sent strip %0d with %0d payload beats, expected strip %0d with %0d",
                         w + 1, capsules[index].strip, capsules[index].beats, c, expected[c]));
        end else if (expected[c] > 1 && capsules[index].foreign) begin
          fail($sformatf("capsule of the cut G%0d for strip %0d carries a foreign beat", w + 1, c));
        end
      end
      if (started(WRITE_PARITY, tags[w]) != 0) begin
        fail($sformatf("cut G%0d sent parity", w + 1));
      end
    end
  endtask

  // W1 waits on W0's entry with some data beats queued when W2's header
  // aborts it. W1's beats are discarded and W2 runs while W0 is live.
  task automatic case_waiting(input int beats);
    $display("W1 with %0d queued data beats", beats);
    push_header(FULL_WRITE, 16'h0010, STRIPE_A);
    push_data(16'h0010, 64, 1'b1);
    push_header(FULL_WRITE, 16'h0011, STRIPE_E);
    push_data(16'h0011, beats, 1'b0);
    push_abort(FULL_WRITE, 16'h0012, STRIPE_B);
    push_header(FULL_WRITE, 16'h0012, STRIPE_B);
    push_data(16'h0012, 64, 1'b1);
    wait_ended(WRITE_PARITY, 16'h0012, 1, 800, $sformatf("W2 behind W1 with %0d beats, W0 live", beats));

    push_completion(16'h0010, STRIPE_A, 2);
    wait_cycles(600);
    if (started(WRITE_DATA, 16'h0011) != 0) begin
      fail($sformatf("aborted waiting W1 with %0d beats sent a capsule at cycle %0d", beats,
                     capsules[first_of(WRITE_DATA, 16'h0011)].start));
    end
    check_whole(16'h0012, "W2");
  endtask

  // Ten queued beats hold every write credit (eight entries and two staging
  // registers), so the closing beat stays in the spine while W1 waits. W1 then
  // runs once W0's entry clears, and is cut.
  task automatic case_waiting_full(input int beats);
    int first;

    $display("W1 with %0d queued data beats, every write credit held", beats);
    push_header(FULL_WRITE, 16'h0010, STRIPE_A);
    push_data(16'h0010, 64, 1'b1);
    push_header(FULL_WRITE, 16'h0011, STRIPE_E);
    push_data(16'h0011, beats, 1'b0);
    push_abort(FULL_WRITE, 16'h0012, STRIPE_B);
    push_header(FULL_WRITE, 16'h0012, STRIPE_B);
    push_data(16'h0012, 64, 1'b1);
    wait_ended(WRITE_PARITY, 16'h0010, 1, 800, "W0");
    wait_cycles(200);
    if (started(WRITE_DATA, 16'h0011) != 0) begin
      fail($sformatf("W1 with %0d beats sent a capsule while W0's entry was live", beats));
    end

    push_completion(16'h0010, STRIPE_A, 2);
    wait_ended(WRITE_PARITY, 16'h0012, 1, 1200, $sformatf("W2 behind W1 cut after %0d beats", beats));
    if (started(WRITE_DATA, 16'h0011) != 1) begin
      fail($sformatf("W1 cut after %0d beats sent %0d WRITE_DATA capsules, expected 1", beats,
                     started(WRITE_DATA, 16'h0011)));
    end else begin
      first = first_of(WRITE_DATA, 16'h0011);
      if (capsules[first].beats < beats || capsules[first].beats > beats + 1) begin
        fail($sformatf("W1 cut after %0d beats left a capsule of %0d payload beats", beats,
                       capsules[first].beats));
      end
    end
    if (started(WRITE_PARITY, 16'h0011) != 0) begin
      fail($sformatf("W1 cut after %0d beats sent parity", beats));
    end
    check_whole(16'h0012, "W2");
  endtask

  // W4 is a one-beat FULL_WRITE packet, aborted by its own last bit. W5 on
  // the same index runs once W4's entry is cleared.
  task automatic case_onebeat();
    push_header(FULL_WRITE, 16'h00C4, STRIPE_D, 1'b1);
    push_header(FULL_WRITE, 16'h00D5, STRIPE_C);
    push_data(16'h00D5, 64, 1'b1);
    wait_cycles(300);
    push_completion(16'h00C4, STRIPE_D, 1);
    wait_ended(WRITE_PARITY, 16'h00D5, 1, 800, "W5 after the one-beat W4");
    check_whole(16'h00D5, "W5");
    foreach (capsules[i]) begin
      if (capsules[i].tag == 16'h00C4 && (capsules[i].foreign || capsules[i].foreign_last)) begin
        fail("capsule of W4 carries W5's data");
      end
    end
  endtask

  // W2 is aborted by its retry W3 to the same stripe after 0 to 2 data
  // beats, so W3's header follows W2's within a few cycles. W3 waits as a hit
  // until the completion of W2's cut capsule.
  task automatic case_hazard_window(input int beats);
    $display("W2 aborted after %0d data beats", beats);
    push_header(FULL_WRITE, 16'h0002, STRIPE_A);
    push_data(16'h0002, beats, 1'b0);
    push_abort(FULL_WRITE, 16'h0003, STRIPE_A);
    push_header(FULL_WRITE, 16'h0003, STRIPE_A);
    push_data(16'h0003, 64, 1'b1);
    wait_ended(WRITE_DATA, 16'h0002, 1, 400, "cut capsule of W2");
    wait_cycles(300);
    if (started(WRITE_DATA, 16'h0003) != 0) begin
      fail($sformatf("W3 ran at cycle %0d, before the completion of the aborted W2",
                     capsules[first_of(WRITE_DATA, 16'h0003)].start));
    end

    push_completion(16'h0002, STRIPE_A, 1);
    wait_ended(WRITE_PARITY, 16'h0003, 1, 800, "W3 after W2's completion");
    check_whole(16'h0003, "W3");
    if (started(WRITE_PARITY, 16'h0002) != 0) begin
      fail("aborted W2 sent parity");
    end
  endtask

  // W1 waits on W0's entry with some data beats queued when a header that
  // never reaches the slice, a configuration read, aborts it. Only the
  // closing beat arrives, and W1 is discarded with every credit returned.
  task automatic case_waiting_abort(input int beats);
    $display("W1 with %0d queued data beats, closed alone", beats);
    push_header(FULL_WRITE, 16'h0020, STRIPE_A);
    push_data(16'h0020, 64, 1'b1);
    push_header(FULL_WRITE, 16'h0021, STRIPE_E);
    push_data(16'h0021, beats, 1'b0);
    push_abort(CFG_READ, 16'h0022, 32'd0);
    wait_ended(WRITE_PARITY, 16'h0020, 1, 800, "W0");
    wait_cycles(200);

    push_completion(16'h0020, STRIPE_A, 2);
    wait_cycles(600);
    if (started(WRITE_DATA, 16'h0021) != 0) begin
      fail($sformatf("aborted waiting W1 with %0d beats sent a capsule at cycle %0d", beats,
                     capsules[first_of(WRITE_DATA, 16'h0021)].start));
    end
    if (wr_credits != 8) begin
      fail($sformatf("%0d of 8 write credits back at rest", wr_credits));
    end

    push_header(FULL_WRITE, 16'h0023, STRIPE_C);
    push_data(16'h0023, 64, 1'b1);
    wait_ended(WRITE_PARITY, 16'h0023, 1, 800, "W2 after the discarded W1");
    check_whole(16'h0023, "W2");
  endtask

  // W2, a partial write of strip 0 and parity row 0, has one of its READ_DATA
  // packets cut by an unrelated COMPLETION, before its release or, for old
  // parity, after its new data. The cut strip does not count as arrived, so
  // the port opens only on whole old data. W2 then ends without parity, and
  // its entry stays live until its WRITE_DATA completion and any old parity
  // still due have returned.
  task automatic case_cut_return(input int beats, input bit parity, input bit late);
    $display("W2's %s strip cut after %0d beats%s", parity ? "parity" : "data", beats,
             late ? ", after its new data" : "");
    push_header(PARTIAL_WRITE, 16'h0002, STRIPE_A);
    wait_ended(READ_REQUEST, 16'h0002, 2, 200, "read requests of W2");
    if (!parity) begin
      push_read_cut(16'h0002, STRIPE_A, 4'd0, beats, 16'h0003);
      push_read_data(16'h0002, STRIPE_A, 4'd8);
      wait_cycles(400);
      if (releases != 0) begin
        fail("W2 released on a cut strip of old data");
      end
      push_read_data(16'h0002, STRIPE_A, 4'd0);
    end else if (!late) begin
      push_read_cut(16'h0002, STRIPE_A, 4'd8, beats, 16'h0003);
      push_read_data(16'h0002, STRIPE_A, 4'd0);
    end else begin
      push_read_data(16'h0002, STRIPE_A, 4'd0);
    end
    wait_release(0, 600, "old data of W2");
    push_data(16'h0002, 64, 1'b1);
    wait_ended(WRITE_DATA, 16'h0002, 1, 600, "new data of W2");
    if (late) begin
      push_read_cut(16'h0002, STRIPE_A, 4'd8, beats, 16'h0003);
    end
    wait_cycles(400);
    if (started(WRITE_PARITY, 16'h0002) != 0) begin
      fail("W2 sent parity after a cut READ_DATA");
    end
    check_whole(16'h0002, "W2");

    // W3 on the same index waits for W2's entry
    push_header(FULL_WRITE, 16'h0004, STRIPE_E);
    push_data(16'h0004, 64, 1'b1);
    wait_cycles(300);
    if (started(WRITE_DATA, 16'h0004) != 0) begin
      fail("W3 ran before W2's WRITE_DATA completion");
    end
    push_completion(16'h0002, STRIPE_A, 1);
    if (parity) begin
      wait_cycles(300);
      if (started(WRITE_DATA, 16'h0004) != 0) begin
        fail("W3 ran while W2's cut old parity was due");
      end
      push_read_data(16'h0002, STRIPE_A, 4'd8);
    end
    wait_ended(WRITE_PARITY, 16'h0004, 1, 800, "W3 after W2's entry cleared");
    check_whole(16'h0004, "W3");
    if (dut.writes_done != 0 || dut.return_drops != 1) begin
      fail($sformatf("WRITES_DONE %0d and RETURN_DROPS %0d, expected 0 and 1", dut.writes_done,
                     dut.return_drops));
    end
  endtask

  // W2, a partial write of strip 0 and parity row 0, has taken the header and
  // 20 beats of its old parity when its new data is cut by a configuration
  // read. The old parity is cut only after that, so the strip has not arrived
  // and W2's entry waits for its resend as well as for the completion of the
  // cut capsule. W3 on the same index runs only once both have returned.
  task automatic case_cut_after_abort();
    logic [511:0] beat;

    push_header(PARTIAL_WRITE, 16'h0042, STRIPE_A);
    wait_ended(READ_REQUEST, 16'h0042, 2, 200, "read requests of W2");
    push_read_data(16'h0042, STRIPE_A, 4'd0);
    wait_release(0, 600, "old data of W2");

    beat        = '0;
    beat[3:0]   = READ_DATA;
    beat[23:8]  = 16'h0042;
    beat[55:24] = STRIPE_A;
    beat[79:76] = 4'd8;
    rt_queue.push_back({2'b00, beat});
    for (int k = 0; k < 20; k++) begin
      rt_queue.push_back({2'b00, old_beat(16'h0042, 4'd8, k)});
    end
    wait_cycles(100);

    push_data(16'h0042, 10, 1'b0);
    push_abort(CFG_READ, 16'h0043, 32'd0);
    wait_ended(WRITE_DATA, 16'h0042, 1, 400, "cut capsule of W2");
    wait_cycles(200);

    rt_queue.push_back({2'b11, completion(16'h0044, STRIPE_A, 1)});
    rt_queue.push_back({2'b01, completion(16'h0044, STRIPE_A, 1)});
    wait_cycles(200);

    push_header(FULL_WRITE, 16'h0045, STRIPE_E);
    push_data(16'h0045, 64, 1'b1);
    wait_cycles(300);
    if (started(WRITE_DATA, 16'h0045) != 0) begin
      fail("W3 ran before the completion of W2's cut capsule");
    end
    push_completion(16'h0042, STRIPE_A, 1);
    wait_cycles(300);
    if (started(WRITE_DATA, 16'h0045) != 0) begin
      fail($sformatf("W3 ran at cycle %0d, while W2's old parity, cut after its abort, was due",
                     capsules[first_of(WRITE_DATA, 16'h0045)].start));
    end
    push_read_data(16'h0042, STRIPE_A, 4'd8);
    wait_ended(WRITE_PARITY, 16'h0045, 1, 800, "W3 after W2's entry cleared");
    check_whole(16'h0045, "W3");
    if (started(WRITE_PARITY, 16'h0042) != 0) begin
      fail("aborted W2 sent parity");
    end
    if (dut.writes_done != 0 || dut.return_drops != 1) begin
      fail($sformatf("WRITES_DONE %0d and RETURN_DROPS %0d, expected 0 and 1", dut.writes_done,
                     dut.return_drops));
    end
  endtask

  // Y, a partial write whose new data has ended, has its old parity cut after
  // some beats, so it is aborted and its entry awaits a table event. X, a
  // full write cut right after its header, waits on P's entry on another
  // index until P's completion, which comes just ahead of the cut. X is
  // either discarded or taken and cut. Every entry must take its events, so
  // that W3 on Y's index and W4 on X's run once the completions and Y's
  // resent old parity are back.
  task automatic case_cut_meets_abort(input int delay, input int beats);
    int x_sent;

    $display("X's header %0d cycles after P's completion, Y's old parity cut after %0d beats", delay, beats);
    push_header(FULL_WRITE, 16'h0056, STRIPE_B);
    push_data(16'h0056, 64, 1'b1);
    wait_ended(WRITE_PARITY, 16'h0056, 1, 600, "P");
    push_header(PARTIAL_WRITE, 16'h0050, STRIPE_A);
    wait_ended(READ_REQUEST, 16'h0050, 2, 200, "read requests of Y");
    push_read_data(16'h0050, STRIPE_A, 4'd0);
    wait_release(0, 600, "old data of Y");
    push_data(16'h0050, 64, 1'b1);
    wait_ended(WRITE_DATA, 16'h0050, 1, 600, "new data of Y");
    wait_cycles(100);

    fork
      begin
        push_completion(16'h0056, STRIPE_B, 2);
        push_read_cut(16'h0050, STRIPE_A, 4'd8, beats, 16'h0053);
      end
      begin
        wait_cycles(delay);
        push_header(FULL_WRITE, 16'h0051, 32'h0000_0C09);
        push_abort(CFG_READ, 16'h0052, 32'd0);
      end
    join
    wait_cycles(300);
    x_sent = started(WRITE_DATA, 16'h0051);

    push_completion(16'h0050, STRIPE_A, 1);
    if (x_sent != 0) begin
      push_completion(16'h0051, 32'h0000_0C09, 1);
    end
    push_read_data(16'h0050, STRIPE_A, 4'd8);
    wait_cycles(200);
    push_header(FULL_WRITE, 16'h0054, STRIPE_E);
    push_data(16'h0054, 64, 1'b1);
    push_header(FULL_WRITE, 16'h0055, 32'h0010_0809);
    push_data(16'h0055, 64, 1'b1);
    wait_ended(WRITE_PARITY, 16'h0054, 1, 1000, $sformatf("W3 on Y's index, X %0s", x_sent ? "cut" : "discarded"));
    wait_ended(WRITE_PARITY, 16'h0055, 1, 1000, $sformatf("W4 on X's index, X %0s", x_sent ? "cut" : "discarded"));
    if (started(WRITE_PARITY, 16'h0050) != 0 || started(WRITE_PARITY, 16'h0051) != 0) begin
      fail("aborted Y or X sent parity");
    end
    if (dut.return_drops != 1) begin
      fail($sformatf("RETURN_DROPS %0d, expected 1", dut.return_drops));
    end
  endtask

  // W1 waits on W0's entry with three data beats queued. W0's completion and
  // W1's lone closing beat arrive close together, so W1 is either discarded or
  // taken and cut. Either way every credit comes back, a cut W1 holds its
  // index until its completion, and W2 after it runs whole.
  task automatic case_waiting_race(input int delay);
    int sent;
    int first;

    $display("W0's completion %0d cycles before W1's closing beat", delay);
    push_header(FULL_WRITE, 16'h0070, STRIPE_A);
    push_data(16'h0070, 64, 1'b1);
    push_header(FULL_WRITE, 16'h0071, STRIPE_E);
    push_data(16'h0071, 3, 1'b0);
    wait_ended(WRITE_PARITY, 16'h0070, 1, 800, "W0");
    wait_cycles(100);
    fork
      push_completion(16'h0070, STRIPE_A, 2);
      begin
        wait_cycles(delay);
        push_abort(CFG_READ, 16'h0072, 32'd0);
      end
    join
    wait_cycles(400);
    sent = started(WRITE_DATA, 16'h0071);
    if (delay <= 4 && sent != 0) begin
      fail("W1 sent a capsule although its closing beat came while it waited");
    end
    if (delay >= 14 && sent == 0) begin
      fail("W1 was discarded although it was taken before its closing beat");
    end
    if (sent > 1) begin
      fail($sformatf("W1 sent %0d WRITE_DATA capsules", sent));
    end else if (sent == 1) begin
      first = first_of(WRITE_DATA, 16'h0071);
      if (capsules[first].finish < 0 || capsules[first].beats < 3 || capsules[first].beats > 4) begin
        fail($sformatf("taken W1 left a capsule of %0d payload beats, closed %0d", capsules[first].beats,
                       capsules[first].finish >= 0));
      end
    end
    if (started(WRITE_PARITY, 16'h0071) != 0) begin
      fail("W1 sent parity");
    end
    if (wr_credits != 8) begin
      fail($sformatf("%0d of 8 write credits back at rest, W1 %0s", wr_credits, sent ? "taken" : "discarded"));
    end

    push_header(FULL_WRITE, 16'h0073, STRIPE_C);
    push_data(16'h0073, 64, 1'b1);
    wait_cycles(300);
    if (sent != 0 && started(WRITE_DATA, 16'h0073) != 0) begin
      fail("W2 ran before the completion of the cut W1");
    end
    if (sent != 0) begin
      push_completion(16'h0071, STRIPE_E, 1);
    end
    wait_ended(WRITE_PARITY, 16'h0073, 1, 800, $sformatf("W2 after W1 %0s", sent ? "taken" : "discarded"));
    check_whole(16'h0073, "W2");
    if (dut.return_drops != 0) begin
      fail($sformatf("RETURN_DROPS %0d, expected 0", dut.return_drops));
    end
  endtask

  // READ_DATA that matches no write is cut after some beats. It and the
  // aborting COMPLETION are both dropped and counted, every return credit
  // comes back, and a partial write after them builds exact parity.
  task automatic case_cut_nomatch(input int beats);
    $display("unmatched READ_DATA cut after %0d beats", beats);
    push_read_cut(16'h0099, STRIPE_A, 4'd0, beats, 16'h0098);
    wait_cycles(200);
    if (dut.return_drops != 2) begin
      fail($sformatf("RETURN_DROPS %0d after the cut unmatched packet, expected 2", dut.return_drops));
    end
    if (rt_credits != 8) begin
      fail($sformatf("%0d of 8 return credits back at rest", rt_credits));
    end
    push_header(PARTIAL_WRITE, 16'h0097, STRIPE_A);
    wait_ended(READ_REQUEST, 16'h0097, 2, 200, "read requests of W1");
    push_read_data(16'h0097, STRIPE_A, 4'd0);
    push_read_data(16'h0097, STRIPE_A, 4'd8);
    wait_release(0, 600, "old data of W1");
    push_data(16'h0097, 64, 1'b1);
    wait_ended(WRITE_PARITY, 16'h0097, 1, 800, "parity of W1");
    check_partial_parity(16'h0097, "W1");
    check_whole(16'h0097, "W1");
  endtask

  // W1's old data is cut twice, after 10 and after 40 beats, before it
  // arrives whole. The port opens only then, W1 ends without parity, and its
  // entry holds W2 until the completion of its WRITE_DATA capsule.
  task automatic case_cut_twice();
    push_header(PARTIAL_WRITE, 16'h0090, STRIPE_A);
    wait_ended(READ_REQUEST, 16'h0090, 2, 200, "read requests of W1");
    push_read_data(16'h0090, STRIPE_A, 4'd8);
    push_read_cut(16'h0090, STRIPE_A, 4'd0, 10, 16'h0091);
    wait_cycles(200);
    push_read_cut(16'h0090, STRIPE_A, 4'd0, 40, 16'h0091);
    wait_cycles(300);
    if (releases != 0) begin
      fail("W1 released on a strip of old data cut twice");
    end
    push_read_data(16'h0090, STRIPE_A, 4'd0);
    wait_release(0, 600, "whole old data of W1");
    push_data(16'h0090, 64, 1'b1);
    wait_ended(WRITE_DATA, 16'h0090, 1, 600, "new data of W1");
    wait_cycles(300);
    if (started(WRITE_PARITY, 16'h0090) != 0) begin
      fail("W1 sent parity after two cut READ_DATA");
    end
    check_whole(16'h0090, "W1");
    push_header(FULL_WRITE, 16'h0092, STRIPE_E);
    push_data(16'h0092, 64, 1'b1);
    wait_cycles(300);
    if (started(WRITE_DATA, 16'h0092) != 0) begin
      fail("W2 ran before W1's WRITE_DATA completion");
    end
    push_completion(16'h0090, STRIPE_A, 1);
    wait_ended(WRITE_PARITY, 16'h0092, 1, 800, "W2 after W1's entry cleared");
    check_whole(16'h0092, "W2");
    if (dut.writes_done != 0 || dut.return_drops != 2) begin
      fail($sformatf("WRITES_DONE %0d and RETURN_DROPS %0d, expected 0 and 2", dut.writes_done,
                     dut.return_drops));
    end
  endtask

  // W1's old parity is cut while its new data streams, between its release
  // and its last beat. W1 ends without parity, and its entry holds W2 until
  // its WRITE_DATA completion and its resent old parity are back.
  task automatic case_cut_midwrite(input int beats);
    logic [511:0] beat;

    $display("old parity cut after %0d beats while the new data streams", beats);
    push_header(PARTIAL_WRITE, 16'h0080, STRIPE_A);
    wait_ended(READ_REQUEST, 16'h0080, 2, 200, "read requests of W1");
    push_read_data(16'h0080, STRIPE_A, 4'd0);
    wait_release(0, 600, "old data of W1");
    push_data(16'h0080, 30, 1'b0);
    wait_cycles(20);
    push_read_cut(16'h0080, STRIPE_A, 4'd8, beats, 16'h0081);
    wait_cycles(150);
    for (int k = 30; k < 64; k++) begin
      wr_queue.push_back({1'b0, 1'(k == 63), new_beat(16'h0080, k)});
    end
    wait_ended(WRITE_DATA, 16'h0080, 1, 600, "new data of W1");
    wait_cycles(300);
    if (started(WRITE_PARITY, 16'h0080) != 0) begin
      fail("W1 sent parity after its old parity was cut");
    end
    check_whole(16'h0080, "W1");
    push_header(FULL_WRITE, 16'h0082, STRIPE_E);
    push_data(16'h0082, 64, 1'b1);
    push_completion(16'h0080, STRIPE_A, 1);
    wait_cycles(300);
    if (started(WRITE_DATA, 16'h0082) != 0) begin
      fail("W2 ran while W1's cut old parity was due");
    end
    push_read_data(16'h0080, STRIPE_A, 4'd8);
    wait_ended(WRITE_PARITY, 16'h0082, 1, 800, "W2 after W1's entry cleared");
    check_whole(16'h0082, "W2");
    if (dut.writes_done != 0 || dut.return_drops != 1) begin
      fail($sformatf("WRITES_DONE %0d and RETURN_DROPS %0d, expected 0 and 1", dut.writes_done,
                     dut.return_drops));
    end
  endtask

  // A second copy of W1's old parity is cut while W1's slot drains. It
  // matches no slot, so it is dropped with the aborting COMPLETION, and W1's
  // parity leaves whole and exact.
  task automatic case_cut_drain(input int delay);
    $display("second old parity cut %0d cycles after W1's last data beat", delay);
    push_header(PARTIAL_WRITE, 16'h0085, STRIPE_A);
    wait_ended(READ_REQUEST, 16'h0085, 2, 200, "read requests of W1");
    push_read_data(16'h0085, STRIPE_A, 4'd0);
    push_read_data(16'h0085, STRIPE_A, 4'd8);
    wait_release(0, 600, "old data of W1");
    push_data(16'h0085, 64, 1'b1);
    wait_ended(WRITE_DATA, 16'h0085, 1, 600, "new data of W1");
    wait_cycles(delay);
    push_read_cut(16'h0085, STRIPE_A, 4'd8, 20, 16'h0086);
    wait_ended(WRITE_PARITY, 16'h0085, 1, 800, "parity of W1");
    wait_cycles(200);
    check_partial_parity(16'h0085, "W1");
    check_whole(16'h0085, "W1");
    if (dut.return_drops != 2) begin
      fail($sformatf("RETURN_DROPS %0d, expected 2", dut.return_drops));
    end
    if (rt_credits != 8) begin
      fail($sformatf("%0d of 8 return credits back at rest", rt_credits));
    end
  endtask

  // W1's old data is cut after 20 beats and the core is reset a few cycles
  // after the closing beat. After the reset W2, a partial write to the same
  // stripe, runs as if nothing had come before it.
  task automatic case_cut_reset(input int delay);
    $display("reset %0d cycles after the cut of W1's old data", delay);
    push_header(PARTIAL_WRITE, 16'h00A5, STRIPE_A);
    wait_ended(READ_REQUEST, 16'h00A5, 2, 200, "read requests of W1");
    push_read_cut(16'h00A5, STRIPE_A, 4'd0, 20, 16'h00A6);
    while (rt_queue.size() != 0) begin
      @(posedge clk);
    end
    wait_cycles(delay);
    restart();

    push_header(PARTIAL_WRITE, 16'h00A7, STRIPE_A);
    wait_ended(READ_REQUEST, 16'h00A7, 2, 200, "read requests of W2");
    push_read_data(16'h00A7, STRIPE_A, 4'd0);
    push_read_data(16'h00A7, STRIPE_A, 4'd8);
    wait_release(0, 600, "old data of W2");
    push_data(16'h00A7, 64, 1'b1);
    wait_ended(WRITE_PARITY, 16'h00A7, 1, 800, "parity of W2");
    check_partial_parity(16'h00A7, "W2");
    check_whole(16'h00A7, "W2");
    push_completion(16'h00A7, STRIPE_A, 2);
    wait_cycles(100);
    if (dut.writes_done != 1 || dut.return_drops != 0) begin
      fail($sformatf("WRITES_DONE %0d and RETURN_DROPS %0d, expected 1 and 0", dut.writes_done,
                     dut.return_drops));
    end
  endtask

  // W1's header reaches the slice close to the completion that clears W0's
  // entry on the same index, so it meets the completion's table event in
  // flight, and W2 on that index follows right behind it. Each runs as a
  // miss only once the entry before it has cleared, and every entry clears
  // once its completions are back.
  task automatic case_window_race(input int delay, input bit aborted);
    int sent_at;

    $display("W1's header %0d cycles after W0's completion, W0 %0s", delay, aborted ? "cut" : "whole");
    push_header(FULL_WRITE, 16'h00B0, STRIPE_A);
    if (aborted) begin
      push_data(16'h00B0, 20, 1'b0);
      push_abort(CFG_READ, 16'h00BF, 32'd0);
      wait_ended(WRITE_DATA, 16'h00B0, 1, 600, "cut W0");
    end else begin
      push_data(16'h00B0, 64, 1'b1);
      wait_ended(WRITE_PARITY, 16'h00B0, 1, 600, "W0");
    end
    wait_cycles(100);
    fork
      begin
        push_completion(16'h00B0, STRIPE_A, aborted ? 1 : 2);
        while (rt_queue.size() != 0) begin
          @(posedge clk);
        end
        sent_at = cycle;
      end
      begin
        wait_cycles(delay);
        push_header(FULL_WRITE, 16'h00B1, STRIPE_E);
        push_data(16'h00B1, 64, 1'b1);
        push_header(FULL_WRITE, 16'h00B2, STRIPE_C);
        push_data(16'h00B2, 64, 1'b1);
      end
    join
    wait_ended(WRITE_PARITY, 16'h00B1, 1, 800, "W1 after W0's completion");
    if (capsules[first_of(WRITE_DATA, 16'h00B1)].start <= sent_at) begin
      fail($sformatf("W1 ran at cycle %0d, before W0's completion at cycle %0d",
                     capsules[first_of(WRITE_DATA, 16'h00B1)].start, sent_at));
    end
    wait_cycles(300);
    if (started(WRITE_DATA, 16'h00B2) != 0) begin
      fail("W2 ran while W1's entry was live");
    end
    push_completion(16'h00B1, STRIPE_E, 2);
    wait_ended(WRITE_PARITY, 16'h00B2, 1, 800, "W2 after W1's completions");
    push_completion(16'h00B2, STRIPE_C, 2);
    wait_cycles(100);
    check_whole(16'h00B1, "W1");
    check_whole(16'h00B2, "W2");
    if (dut.writes_done != (aborted ? 2 : 3) || dut.return_drops != 0 || dut.live_entries != 0) begin
      fail($sformatf("WRITES_DONE %0d, RETURN_DROPS %0d and %0d live entries, expected %0d, 0 and 0",
                     dut.writes_done, dut.return_drops, dut.live_entries, aborted ? 2 : 3));
    end
  endtask

  // W1, a partial write of strip 0 and parity rows 0 and 1, is cut after its
  // old data is in, with both rows of old parity still due. Row 0 then
  // arrives whole, or is cut and sent again, and matches no slot. Its copies
  // must count once against W1's entry, so W3 on that index runs only after
  // row 1 has been sent as well.
  task automatic case_recount(input int beats, input int cut);
    logic [511:0] beat;
    int           row1_at;
    int           first;

    case (cut)
      0: $display("W1's old parity row 0 whole");
      1: $display("W1's old parity row 0 cut after %0d beats by a COMPLETION, then sent whole", beats);
      default: $display("W1's old parity row 0 cut after %0d beats by its own resend", beats);
    endcase
    beat        = header(PARTIAL_WRITE, 16'h00B3, STRIPE_A);
    beat[75:72] = 4'h3;
    wr_queue.push_back({2'b00, beat});
    wait_ended(READ_REQUEST, 16'h00B3, 3, 200, "read requests of W1");
    push_read_data(16'h00B3, STRIPE_A, 4'd0);
    wait_release(0, 600, "old data of W1");
    push_data(16'h00B3, 10, 1'b0);
    push_abort(CFG_READ, 16'h00B4, 32'd0);
    wait_ended(WRITE_DATA, 16'h00B3, 1, 400, "cut capsule of W1");
    wait_cycles(200);

    push_header(FULL_WRITE, 16'h00B5, STRIPE_E);
    push_data(16'h00B5, 64, 1'b1);
    push_completion(16'h00B3, STRIPE_A, 1);
    wait_cycles(200);

    // Old parity row 0
    case (cut)
      0: push_read_data(16'h00B3, STRIPE_A, 4'd8);
      1: begin
        push_read_cut(16'h00B3, STRIPE_A, 4'd8, beats, 16'h00B6);
        push_read_data(16'h00B3, STRIPE_A, 4'd8);
      end
      default: begin
        beat        = '0;
        beat[3:0]   = READ_DATA;
        beat[23:8]  = 16'h00B3;
        beat[55:24] = STRIPE_A;
        beat[79:76] = 4'd8;
        rt_queue.push_back({2'b00, beat});
        for (int k = 0; k < beats; k++) begin
          rt_queue.push_back({2'b00, old_beat(16'h00B3, 4'd8, k)});
        end
        rt_queue.push_back({2'b11, beat});
        push_read_data(16'h00B3, STRIPE_A, 4'd8);
      end
    endcase
    wait_cycles(300);

    // Old parity row 1
    row1_at = cycle;
    push_read_data(16'h00B3, STRIPE_A, 4'd9);
    wait_ended(WRITE_PARITY, 16'h00B5, 1, 800, "W3 after W1's entry cleared");
    first = first_of(WRITE_DATA, 16'h00B5);
    if (first >= 0 && capsules[first].start < row1_at) begin
      fail($sformatf("W3 ran at cycle %0d, while W1's old parity row 1 was due until cycle %0d",
                     capsules[first].start, row1_at));
    end
    check_whole(16'h00B5, "W3");
    if (started(WRITE_PARITY, 16'h00B3) != 0) begin
      fail("aborted W1 sent parity");
    end
  endtask

  // W2, a partial write of strip 0 and parity rows 1 and 2 on the 8+4
  // profile, is cut after 16 new data beats, with both rows of old parity
  // still due. Row 1 (strip 9) is cut after some beats, by a COMPLETION of
  // another tag or by its own resend, and then arrives whole. Only the whole
  // copy counts against W2's entry, and neither copy is a drop, so W4 on W2's
  // stripe, queued before the cut or after the whole copy, runs only once
  // row 2 (strip 10) is back. W5 on another index can stream while the
  // copies pass, and its parity must stay exact.
  task automatic case_resend(input int beats, input bit own, input bit early, input bit beside);
    logic [511:0] beat;
    int           first;
    int           drops;

    $display("W2's old parity row 1 cut after %0d beats by %0s, W4 queued %0s%0s", beats,
             own ? "its own resend" : "a COMPLETION", early ? "before the cut" : "after the whole copy",
             beside ? ", W5 streaming" : "");
    beat          = header(PARTIAL_WRITE, 16'h0002, STRIPE_R);
    beat[75:72]   = 4'h6;
    beat[511:256] = PROFILE_8_4;
    wr_queue.push_back({2'b00, beat});
    wait_ended(READ_REQUEST, 16'h0002, 3, 200, "read requests of W2");
    push_read_data(16'h0002, STRIPE_R, 4'd0);
    wait_release(0, 600, "old data of W2");
    push_data(16'h0002, 16, 1'b0);
    push_abort(CFG_READ, 16'h0003, 32'd0);
    wait_ended(WRITE_DATA, 16'h0002, 1, 400, "cut capsule of W2");
    first = first_of(WRITE_DATA, 16'h0002);
    if (first >= 0 && (capsules[first].beats < 16 || capsules[first].beats > 17)) begin
      fail($sformatf("cut W2 left a capsule of %0d payload beats", capsules[first].beats));
    end
    push_completion(16'h0002, STRIPE_R, 1);
    wait_cycles(100);

    if (early) begin
      push_header(FULL_WRITE, 16'h0004, STRIPE_R);
      push_data(16'h0004, 64, 1'b1);
      wait_cycles(100);
    end
    if (beside) begin
      push_header(FULL_WRITE, 16'h0005, STRIPE_B);
      push_data(16'h0005, 64, 1'b1);
    end

    // Old parity row 1, cut and then whole
    if (own) begin
      beat        = '0;
      beat[3:0]   = READ_DATA;
      beat[23:8]  = 16'h0002;
      beat[55:24] = STRIPE_R;
      beat[79:76] = 4'd9;
      rt_queue.push_back({2'b00, beat});
      for (int k = 0; k < beats; k++) begin
        rt_queue.push_back({2'b00, old_beat(16'h0002, 4'd9, k)});
      end
      rt_queue.push_back({2'b11, beat});
      push_read_data(16'h0002, STRIPE_R, 4'd9);
    end else begin
      push_read_cut(16'h0002, STRIPE_R, 4'd9, beats, 16'h0007);
      while (rt_queue.size() != 0) begin
        @(posedge clk);
      end
      wait_cycles(50);
      push_read_data(16'h0002, STRIPE_R, 4'd9);
    end
    while (rt_queue.size() != 0) begin
      @(posedge clk);
    end
    wait_cycles(300);

    if (!early) begin
      push_header(FULL_WRITE, 16'h0004, STRIPE_R);
      push_data(16'h0004, 64, 1'b1);
      wait_cycles(300);
    end
    if (started(WRITE_DATA, 16'h0004) != 0) begin
      fail($sformatf("W4 ran at cycle %0d, while W2's old parity row 2 was due",
                     capsules[first_of(WRITE_DATA, 16'h0004)].start));
    end

    // Old parity row 2
    push_read_data(16'h0002, STRIPE_R, 4'd10);
    wait_ended(WRITE_PARITY, 16'h0004, 1, 800, "W4 after W2's entry cleared");
    check_whole(16'h0004, "W4");
    if (beside) begin
      check_whole(16'h0005, "W5");
      check_full_parity(16'h0005, "W5");
    end
    if (started(WRITE_PARITY, 16'h0002) != 0) begin
      fail("aborted W2 sent parity");
    end

    // Only the COMPLETION that cut row 1 is a drop
    push_completion(16'h0004, STRIPE_R, 2);
    if (beside) begin
      push_completion(16'h0005, STRIPE_B, 2);
    end
    wait_cycles(100);
    drops = own ? 0 : 1;
    if (dut.return_drops != drops || dut.writes_done != (beside ? 2 : 1) || dut.live_entries != 0) begin
      fail($sformatf("RETURN_DROPS %0d, WRITES_DONE %0d and %0d live entries, expected %0d, %0d and 0",
                     dut.return_drops, dut.writes_done, dut.live_entries, drops, beside ? 2 : 1));
    end
    if (rt_credits != 8) begin
      fail($sformatf("%0d of 8 return credits back at rest", rt_credits));
    end
  endtask

  // W1 to W3, full writes of one strip, leave slot 0 with W3's parity and its
  // rows marked. READ_DATA that no slot takes then passes the datapath in
  // slot 0 while W4's header takes that slot, the header some cycles before
  // or after the packet. W4's parity must hold its own data alone.
  task automatic case_discard_slot(input int delay, input bit partial);
    logic [511:0] beat;
    logic [31:0]  stripes [3] = '{STRIPE_A, STRIPE_B, STRIPE_F};

    $display("unmatched READ_DATA and W4's %0s header %0d cycles after it", partial ? "partial" : "full", delay);
    for (int w = 0; w < 3; w++) begin
      push_header(FULL_WRITE, 16'h0171 + 16'(w), stripes[w]);
      push_data(16'h0171 + 16'(w), 64, 1'b1);
    end
    wait_ended(WRITE_PARITY, 16'h0173, 1, 1200, "parity of W3");
    wait_cycles(100);

    beat        = '0;
    beat[3:0]   = READ_DATA;
    beat[23:8]  = 16'h0175;
    beat[55:24] = 32'hE4FF_E726;
    beat[79:76] = 4'd2;
    if (delay < 0) begin
      push_header(partial ? PARTIAL_WRITE : FULL_WRITE, 16'h0174, STRIPE_R);
      wait_cycles(-delay);
    end
    rt_queue.push_back({2'b00, beat});
    for (int k = 0; k < 64; k++) begin
      rt_queue.push_back({1'b0, 1'(k == 63), old_beat(16'h0175, 4'd2, k)});
    end
    if (delay >= 0) begin
      wait_cycles(delay);
      push_header(partial ? PARTIAL_WRITE : FULL_WRITE, 16'h0174, STRIPE_R);
    end
    if (partial) begin
      wait_ended(READ_REQUEST, 16'h0174, 2, 400, "read requests of W4");
      push_read_data(16'h0174, STRIPE_R, 4'd0);
      push_read_data(16'h0174, STRIPE_R, 4'd8);
      wait_release(0, 800, "old data of W4");
    end
    push_data(16'h0174, 64, 1'b1);
    wait_ended(WRITE_PARITY, 16'h0174, 1, 1200, "parity of W4");
    check_whole(16'h0174, "W4");
    if (partial) begin
      check_partial_parity(16'h0174, "W4");
    end else begin
      check_full_parity(16'h0174, "W4");
    end
    wait_cycles(100);
    if (dut.return_drops != 1) begin
      fail($sformatf("RETURN_DROPS %0d after the unmatched packet, expected 1", dut.return_drops));
    end
  endtask

  // Parity rows of a one-strip 8+4 full write of strip_beat data in strip j
  task automatic check_rows_one(input logic [15:0] tag, input int j, input string what);
    logic [511:0] expected;
    logic [19:0]  key;

    for (int row = 0; row < 4; row++) begin
      key = {tag, 4'(8 + row)};
      if (!row_beats.exists(key) || row_beats[key].size() != 64) begin
        fail($sformatf("%s: %0d beats of parity row %0d", what, row_beats.exists(key) ? row_beats[key].size() : 0,
                       row));
        continue;
      end
      for (int k = 0; k < 64; k++) begin
        expected = gf_scale(PROFILE_8_4[64*row + 8*j +: 8], strip_beat(tag, j, k));
        if (row_beats[key][k] !== expected) begin
          fail($sformatf("%s: parity row %0d beat %0d [79:0] %h, expected %h", what, row, k,
                         row_beats[key][k][79:0], expected[79:0]));
          break;
        end
      end
    end
  endtask

  // After one or more whole writes, a READ_DATA that no write takes stops
  // after some beats, unfinished, and W4's header comes some cycles after
  // its header (before it, at a negative delay). W4 is a one-strip 8+4 write
  // to the slot that the discarded strip uses. Every capsule of W4 must
  // leave while the packet stays unfinished. The targets' next return
  // packet then aborts it: W4's completion, or for a partial W4 its old
  // data. The packet is dropped and counted, and W5 on W4's stripe finds
  // the entry cleared.
  task automatic case_discard_join(input int writes, input int beats, input int delay, input bit partial);
    logic [511:0] beat;
    logic [511:0] read;
    logic [31:0]  stripes [3] = '{STRIPE_A, STRIPE_B, STRIPE_F};
    int           strip;
    int           capsules_due;

    strip        = partial ? 0 : 2;
    capsules_due = 5;
    $display("%0d writes, unmatched READ_DATA cut off after %0d beats, W4's %0s header %0d cycles after it",
             writes, beats, partial ? "partial" : "full", delay);
    for (int w = 0; w < writes; w++) begin
      push_header(FULL_WRITE, 16'h0181 + 16'(w), stripes[w]);
      push_data(16'h0181 + 16'(w), 64, 1'b1);
    end
    wait_ended(WRITE_PARITY, 16'h0181 + 16'(writes - 1), 1, 1200, "parity of the last whole write");
    wait_cycles(100);

    read        = '0;
    read[3:0]   = READ_DATA;
    read[23:8]  = 16'h0185;
    read[55:24] = 32'hAFF6_1E4E;
    read[79:76] = 4'd6;
    beat          = header(partial ? PARTIAL_WRITE : FULL_WRITE, 16'h0184, STRIPE_R);
    beat[71:64]   = 8'(1 << strip);
    beat[75:72]   = 4'hF;
    beat[511:256] = PROFILE_8_4;
    if (delay < 0) begin
      wr_queue.push_back({2'b00, beat});
      wait_cycles(-delay);
    end
    rt_queue.push_back({2'b00, read});
    for (int k = 0; k < beats; k++) begin
      rt_queue.push_back({2'b00, old_beat(16'h0185, 4'd6, k)});
    end
    if (delay >= 0) begin
      wait_cycles(delay);
      wr_queue.push_back({2'b00, beat});
    end
    if (partial) begin
      wait_ended(READ_REQUEST, 16'h0184, 5, 600, "read requests of W4");
      read        = '0;
      read[3:0]   = READ_DATA;
      read[23:8]  = 16'h0184;
      read[55:24] = STRIPE_R;
      rt_queue.push_back({2'b11, read});
      push_read_data(16'h0184, STRIPE_R, 4'd0);
      for (int row = 0; row < 4; row++) begin
        push_read_data(16'h0184, STRIPE_R, 4'(8 + row));
      end
      wait_release(0, 1200, "old data of W4");
    end
    for (int k = 0; k < 64; k++) begin
      wr_queue.push_back({1'b0, 1'(k == 63), strip_beat(16'h0184, strip, k)});
    end
    wait_ended(WRITE_DATA, 16'h0184, 1, 1200, "data capsule of W4");
    wait_ended(WRITE_PARITY, 16'h0184, 4, 1200, "parity capsules of W4");
    check_whole(16'h0184, "W4");
    if (partial) begin
      check_rows(16'h0184, 1'b1, "W4");
    end else begin
      check_rows_one(16'h0184, strip, "W4");
    end
    if (dut.return_drops != (partial ? 1 : 0)) begin
      fail($sformatf("RETURN_DROPS %0d once W4's capsules have left, expected %0d", dut.return_drops,
                     partial ? 1 : 0));
    end

    if (partial) begin
      push_completion(16'h0184, STRIPE_R, capsules_due);
    end else begin
      rt_queue.push_back({2'b11, completion(16'h0184, STRIPE_R, capsules_due)});
      push_completion(16'h0184, STRIPE_R, capsules_due);
    end
    wait_cycles(100);
    if (dut.return_drops != 1) begin
      fail($sformatf("RETURN_DROPS %0d after the unmatched packet was aborted, expected 1", dut.return_drops));
    end
    push_header(FULL_WRITE, 16'h0186, STRIPE_R);
    push_data(16'h0186, 64, 1'b1);
    wait_ended(WRITE_PARITY, 16'h0186, 1, 1200, "parity of W5 behind W4's completion");
  endtask

  // W2 is aborted after its old data and old parity have arrived, or ends
  // without parity after a cut copy of its old parity (kind 3), and the
  // completion of its WRITE_DATA capsule is held. A further whole READ_DATA
  // of W2 then arrives: its old parity again (kinds 0 and 3), its old data
  // again (kind 1) or a strip that it never requested (kind 2), or a cut
  // copy of such a strip (kind 4). The copy is not due, so it is dropped and
  // counted, and W4 on W2's stripe must wait for the held completion.
  task automatic case_abort_copy(input int kind);
    logic [511:0] beat;
    logic [3:0]   copy_strip [5] = '{4'd11, 4'd2, 4'd5, 4'd8, 4'd5};
    int           drops;

    $display("%0s copy of strip %0d after W2 %0s", kind == 4 ? "cut" : "whole", copy_strip[kind],
             kind == 3 ? "ended without parity after a cut READ_DATA" : "was aborted");
    beat = header(PARTIAL_WRITE, 16'h0002, STRIPE_R);
    if (kind != 3) begin
      beat[71:64] = 8'h04;
      beat[75:72] = 4'h8;
    end
    wr_queue.push_back({2'b00, beat});
    wait_ended(READ_REQUEST, 16'h0002, 2, 200, "read requests of W2");
    if (kind != 3) begin
      push_read_data(16'h0002, STRIPE_R, 4'd2);
      push_read_data(16'h0002, STRIPE_R, 4'd11);
      wait_release(0, 600, "old data of W2");
      push_data(16'h0002, 25, 1'b0);
      push_abort(CFG_READ, 16'h0003, 32'd0);
    end else begin
      push_read_data(16'h0002, STRIPE_R, 4'd0);
      push_read_cut(16'h0002, STRIPE_R, 4'd8, 20, 16'h0007);
      while (rt_queue.size() != 0) begin
        @(posedge clk);
      end
      wait_cycles(50);
      push_read_data(16'h0002, STRIPE_R, 4'd8);
      wait_release(0, 600, "old data of W2");
      push_data(16'h0002, 64, 1'b1);
    end
    wait_ended(WRITE_DATA, 16'h0002, 1, 600, "WRITE_DATA capsule of W2");
    while (rt_queue.size() != 0) begin
      @(posedge clk);
    end
    wait_cycles(200);

    if (kind == 4) begin
      push_read_cut(16'h0002, STRIPE_R, copy_strip[kind], 20, 16'h0007);
    end else begin
      push_read_data(16'h0002, STRIPE_R, copy_strip[kind]);
    end
    while (rt_queue.size() != 0) begin
      @(posedge clk);
    end
    wait_cycles(200);
    push_header(FULL_WRITE, 16'h0004, STRIPE_R);
    push_data(16'h0004, 64, 1'b1);
    wait_cycles(400);
    if (started(WRITE_DATA, 16'h0004) != 0) begin
      fail($sformatf("W4 ran at cycle %0d, while the completion of W2's WRITE_DATA capsule was held",
                     capsules[first_of(WRITE_DATA, 16'h0004)].start));
    end

    push_completion(16'h0002, STRIPE_R, 1);
    wait_ended(WRITE_PARITY, 16'h0004, 1, 800, "W4 after W2's entry cleared");
    check_whole(16'h0004, "W4");
    check_full_parity(16'h0004, "W4");
    if (started(WRITE_PARITY, 16'h0002) != 0) begin
      fail("W2 sent parity");
    end
    push_completion(16'h0004, STRIPE_R, 2);
    wait_cycles(100);
    drops = kind >= 3 ? 2 : 1;
    if (dut.return_drops != drops || dut.writes_done != 1 || dut.live_entries != 0) begin
      fail($sformatf("RETURN_DROPS %0d, WRITES_DONE %0d and %0d live entries, expected %0d, 1 and 0",
                     dut.return_drops, dut.writes_done, dut.live_entries, drops));
    end
    if (rt_credits != 8) begin
      fail($sformatf("%0d of 8 return credits back at rest", rt_credits));
    end
  endtask

  // W0, a full 8+4 write, drains its four parity capsules on channel 1 when
  // the header of W1, a partial write of strip 0 and every parity row, comes
  // in, right behind W0's data or some cycles after W0's first parity header.
  // W1's five read requests must leave together, each behind at most the
  // parity capsule already under way. W1 then runs to the end, and both
  // writes leave exact parity and clear their entries.
  task automatic case_request_first(input int delay);
    logic [511:0] beat;
    logic [15:0]  strips;
    int           waited;
    int           first;
    int           last;
    int           parity_before;

    if (delay < 0) begin
      $display("W1's header right behind W0's data");
    end else begin
      $display("W1's header %0d cycles after W0's first parity header", delay);
    end
    beat          = header(FULL_WRITE, 16'h00C0, STRIPE_B);
    beat[71:64]   = 8'hFF;
    beat[75:72]   = 4'hF;
    beat[511:256] = PROFILE_8_4;
    wr_queue.push_back({2'b00, beat});
    for (int s = 0; s < 8; s++) begin
      for (int k = 0; k < 64; k++) begin
        wr_queue.push_back({1'b0, 1'(s == 7 && k == 63), strip_beat(16'h00C0, s, k)});
      end
    end
    if (delay >= 0) begin
      waited = 0;
      while (started(WRITE_PARITY, 16'h00C0) == 0 && waited < 1200) begin
        @(posedge clk);
        waited++;
      end
      if (started(WRITE_PARITY, 16'h00C0) == 0) begin
        fail("W0: no parity capsule within 1200 cycles");
        return;
      end
      wait_cycles(delay);
    end

    beat          = header(PARTIAL_WRITE, 16'h00C1, STRIPE_A);
    beat[75:72]   = 4'hF;
    beat[511:256] = PROFILE_8_4;
    wr_queue.push_back({2'b00, beat});
    wait_ended(READ_REQUEST, 16'h00C1, 5, 1200, "read requests of W1");
    if (started(READ_REQUEST, 16'h00C1) != 5) begin
      fail($sformatf("W1 sent %0d read requests, expected 5", started(READ_REQUEST, 16'h00C1)));
      return;
    end

    // Order on channel 1
    first         = first_of(READ_REQUEST, 16'h00C1, 1);
    last          = first_of(READ_REQUEST, 16'h00C1, 5);
    parity_before = 0;
    foreach (capsules[i]) begin
      if (capsules[i].opcode == WRITE_PARITY && capsules[i].tag == 16'h00C0
          && capsules[i].start < capsules[first].start) begin
        parity_before++;
      end
    end
    $display("W1's read requests leave at cycles %0d to %0d, with %0d of W0's 4 parity capsules still to be sent",
             capsules[first].start, capsules[last].start, 4 - parity_before);
    if (parity_before >= 4) begin
      fail("every parity capsule of W0 had started before W1's first read request, so the order is untested");
    end
    for (int i = first + 1; i < last; i++) begin
      if (capsules[i].opcode == WRITE_PARITY && capsules[i].channel) begin
        fail($sformatf("parity row %0d of tag %h left at cycle %0d, between W1's read requests at %0d and %0d",
                       capsules[i].strip - 8, capsules[i].tag, capsules[i].start, capsules[first].start,
                       capsules[last].start));
      end
    end
    if (capsules[last].start - capsules[first].start > 80) begin
      fail($sformatf("W1's read requests span %0d cycles, more than 80",
                     capsules[last].start - capsules[first].start));
    end

    // Read requests name strip 0 and parity strips 8 to 11 of W1's stripe
    strips = '0;
    foreach (capsules[i]) begin
      if (capsules[i].opcode == READ_REQUEST && capsules[i].tag == 16'h00C1) begin
        if (capsules[i].stripe != STRIPE_A || capsules[i].finish != capsules[i].start) begin
          fail($sformatf("read request of strip %0d for stripe %h, %0d payload beats", capsules[i].strip,
                         capsules[i].stripe, capsules[i].beats));
        end
        strips[capsules[i].strip] = 1'b1;
      end
    end
    if (strips != 16'h0F01) begin
      fail($sformatf("W1's read requests name strips %b, expected 0 and 8 to 11", strips));
    end

    // W1 to the end
    push_read_data(16'h00C1, STRIPE_A, 4'd0);
    for (int row = 0; row < 4; row++) begin
      push_read_data(16'h00C1, STRIPE_A, 4'(8 + row));
    end
    wait_release(0, 1200, "old data of W1");
    for (int k = 0; k < 64; k++) begin
      wr_queue.push_back({1'b0, 1'(k == 63), strip_beat(16'h00C1, 0, k)});
    end
    wait_ended(WRITE_PARITY, 16'h00C0, 4, 1200, "parity of W0");
    wait_ended(WRITE_PARITY, 16'h00C1, 4, 1200, "parity of W1");
    if (started(WRITE_DATA, 16'h00C0) != 8 || started(WRITE_DATA, 16'h00C1) != 1) begin
      fail($sformatf("W0 and W1 sent %0d and %0d WRITE_DATA capsules, expected 8 and 1",
                     started(WRITE_DATA, 16'h00C0), started(WRITE_DATA, 16'h00C1)));
    end
    check_whole(16'h00C0, "W0");
    check_whole(16'h00C1, "W1");
    check_rows(16'h00C0, 1'b0, "W0");
    check_rows(16'h00C1, 1'b1, "W1");

    push_completion(16'h00C0, STRIPE_B, 12);
    push_completion(16'h00C1, STRIPE_A, 5);
    wait_cycles(100);
    if (dut.writes_done != 2 || dut.return_drops != 0 || dut.live_entries != 0) begin
      fail($sformatf("WRITES_DONE %0d, RETURN_DROPS %0d and %0d live entries, expected 2, 0 and 0",
                     dut.writes_done, dut.return_drops, dut.live_entries));
    end
    if (wr_credits != 8 || rt_credits != 8 || cap_open[0] || cap_open[1]) begin
      fail($sformatf("%0d write and %0d return credits of 8 back, capsules open %b at rest", wr_credits,
                     rt_credits, {cap_open[1], cap_open[0]}));
    end
  endtask

  // ============================================================
  // Sequence and verdict
  // ============================================================
  initial begin
    #(TIMEOUT * 1ns);
    $fatal(1, "FAIL: time-out at cycle %0d", cycle);
  end

  initial begin
    string names [$];
    string only;
    string failed;
    int    earlier;
    int    case_earlier;
    int    delay;
    int    beats;
    int    waiting_beats [] = '{0, 1, 3, 5, 7, 9};
    int    cut_beats []     = '{24, 63, 0, 24, 24, 63};
    bit    cut_parity []    = '{0, 0, 0, 1, 1, 1};
    bit    cut_late []      = '{0, 0, 0, 0, 1, 1};
    int    recount_beats [] = '{0, 20, 20, 0, 63};
    int    recount_cut []   = '{0, 1, 2, 2, 2};
    int    resend_beats []  = '{0, 1, 20, 63};
    int    request_delays [] = '{-1, 0, 10, 30, 50, 64, 70, 100, 130, 150};
    int    join_beats []     = '{0, 21, 44, 63};
    int    join_delays []    = '{-12, -4, 0, 2, 4, 12};

    names = '{"stale", "retry", "cut", "cut63", "waiting", "onebeat", "hazard_window",
             "waiting_abort", "cut_return", "cut_after_abort", "cut_meets_abort",
             "waiting_race", "cut_twice", "cut_nomatch", "cut_midwrite", "cut_drain", "cut_reset",
             "window_race", "b3_recount", "b3_resend", "request_first", "discard_slot", "abort_copy",
             "discard_join"};
    if ($value$plusargs("case=%s", only)) begin
      names = '{only};
    end
    failed = "";
    foreach (names[i]) begin
      $display("case %s", names[i]);
      restart();
      earlier = errors;
      case (names[i])
        "stale": begin
          if ($value$plusargs("delay=%d", delay)) begin
            case_stale(delay);
          end else begin
            for (delay = 120; delay <= 140; delay++) begin
              case_earlier = errors;
              case_stale(delay);
              if (errors != case_earlier) begin
                $display("stale old parity taken at delay %0d", delay);
              end
              if (delay != 140) begin
                restart();
              end
            end
          end
        end
        "retry":   case_retry();
        "cut":     case_cut();
        "cut63":   case_cut63();
        "waiting": begin
          if ($value$plusargs("beats=%d", beats)) begin
            if (beats < 10) begin
              case_waiting(beats);
            end else begin
              case_waiting_full(beats);
            end
          end else begin
            case_waiting(9);
            restart();
            case_waiting_full(10);
          end
        end
        "onebeat": case_onebeat();
        "cut_after_abort": case_cut_after_abort();
        "cut_twice": case_cut_twice();
        "b3_recount": begin
          foreach (recount_cut[k]) begin
            case_earlier = errors;
            case_recount(recount_beats[k], recount_cut[k]);
            if (errors != case_earlier) begin
              $display("discarded old parity counted twice, cut mode %0d after %0d beats", recount_cut[k],
                       recount_beats[k]);
            end
            restart();
          end
        end
        "b3_resend": begin
          for (int own = 0; own < 2; own++) begin
            for (int early = 0; early < 2; early++) begin
              foreach (resend_beats[k]) begin
                case_earlier = errors;
                case_resend(resend_beats[k], 1'(own), 1'(early), 1'b0);
                if (errors != case_earlier) begin
                  $display("cut old parity counted with its resend, after %0d beats, cut by %0s, W4 %0s",
                           resend_beats[k], own ? "its own resend" : "a COMPLETION", early ? "early" : "late");
                end
                restart();
              end
            end
          end
          for (int own = 0; own < 2; own++) begin
            case_earlier = errors;
            case_resend(own ? 63 : 20, 1'(own), 1'b0, 1'b1);
            if (errors != case_earlier) begin
              $display("cut old parity beside a streaming write mishandled, cut by %0s",
                       own ? "its own resend" : "a COMPLETION");
            end
            restart();
          end
        end
        "discard_slot": begin
          for (int partial = 0; partial < 2; partial++) begin
            for (delay = -8; delay <= 16; delay++) begin
              case_earlier = errors;
              case_discard_slot(delay, 1'(partial));
              if (errors != case_earlier) begin
                $display("discarded READ_DATA left its marks on W4's slot, %0s header after %0d cycles",
                         partial ? "partial" : "full", delay);
              end
              restart();
            end
          end
        end
        "discard_join": begin
          foreach (join_beats[b]) begin
            foreach (join_delays[d]) begin
              for (int writes = 2; writes <= 3; writes++) begin
                for (int partial = 0; partial < 2; partial++) begin
                  case_earlier = errors;
                  case_discard_join(writes, join_beats[b], join_delays[d], 1'(partial));
                  if (errors != case_earlier) begin
                    $display("W4 held behind unfinished unmatched READ_DATA: %0d writes, %0d beats, %0s header after %0d cycles",
                             writes, join_beats[b], partial ? "partial" : "full", join_delays[d]);
                  end
                  restart();
                end
              end
            end
          end
        end
        "abort_copy": begin
          for (int kind = 0; kind < 5; kind++) begin
            case_earlier = errors;
            case_abort_copy(kind);
            if (errors != case_earlier) begin
              $display("copy of strip kind %0d counted against W2's entry", kind);
            end
            restart();
          end
        end
        "request_first": begin
          if ($value$plusargs("delay=%d", delay)) begin
            case_request_first(delay);
          end else begin
            foreach (request_delays[k]) begin
              case_earlier = errors;
              case_request_first(request_delays[k]);
              if (errors != case_earlier) begin
                $display("read requests held behind parity with W1's header at delay %0d", request_delays[k]);
              end
              restart();
            end
          end
        end
        "window_race": begin
          for (int cut = 0; cut < 2; cut++) begin
            for (delay = 0; delay <= 16; delay++) begin
              case_earlier = errors;
              case_window_race(delay, 1'(cut));
              if (errors != case_earlier) begin
                $display("hazard window missed with W1's header after %0d cycles", delay);
              end
              restart();
            end
          end
        end
        "cut_reset": begin
          for (delay = 0; delay <= 8; delay++) begin
            case_cut_reset(delay);
            restart();
          end
        end
        "cut_midwrite": begin
          foreach (cut_beats[k]) begin
            case_earlier = errors;
            case_cut_midwrite(cut_beats[k]);
            restart();
          end
        end
        "cut_drain": begin
          for (delay = 0; delay <= 30; delay += 3) begin
            case_cut_drain(delay);
            restart();
          end
        end
        "cut_nomatch": begin
          foreach (cut_beats[k]) begin
            case_earlier = errors;
            case_cut_nomatch(cut_beats[k]);
            restart();
          end
        end
        "waiting_race": begin
          for (delay = 0; delay <= 24; delay++) begin
            case_earlier = errors;
            case_waiting_race(delay);
            if (errors != case_earlier) begin
              $display("waiting W1 mishandled with its closing beat %0d cycles after W0's completion", delay);
            end
            restart();
          end
        end
        "cut_meets_abort": begin
          if ($value$plusargs("delay=%d", delay) && $value$plusargs("beats=%d", beats)) begin
            case_cut_meets_abort(delay, beats);
          end else begin
            for (beats = 0; beats <= 6; beats++) begin
              for (delay = 0; delay <= 14; delay++) begin
                case_earlier = errors;
                case_cut_meets_abort(delay, beats);
                if (errors != case_earlier) begin
                  $display("entry events lost with X's header after %0d cycles and %0d cut beats", delay,
                           beats);
                end
                restart();
              end
            end
          end
        end
        "waiting_abort": begin
          foreach (waiting_beats[k]) begin
            case_earlier = errors;
            case_waiting_abort(waiting_beats[k]);
            if (errors != case_earlier) begin
              $display("waiting W1 with %0d beats not discarded", waiting_beats[k]);
            end
            restart();
          end
        end
        "cut_return": begin
          foreach (cut_beats[k]) begin
            case_earlier = errors;
            case_cut_return(cut_beats[k], cut_parity[k], cut_late[k]);
            if (errors != case_earlier) begin
              $display("cut READ_DATA after %0d beats mishandled", cut_beats[k]);
            end
            restart();
          end
        end
        "hazard_window": begin
          for (beats = 0; beats <= 2; beats++) begin
            case_earlier = errors;
            case_hazard_window(beats);
            if (errors != case_earlier) begin
              $display("W3 missed W2's entry with %0d data beats", beats);
            end
            if (beats != 2) begin
              restart();
            end
          end
        end
        default:   fail($sformatf("unknown case %s", names[i]));
      endcase
      if (errors == earlier) begin
        $display("case %s: PASS", names[i]);
      end else begin
        $display("case %s: FAIL", names[i]);
        failed = {failed, " ", names[i]};
      end
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors, cases failed:%s", errors, failed);
    end
    $display("PASS: every case");
    $finish;
  end

endmodule
