// ============================================================
// ec_top_smoke_tb.sv   Spine smoke test: reset, configuration, writes
// ============================================================

`timescale 1ps/1ps

module ec_top_smoke_tb;

  localparam logic [3:0] OP_FULL_WRITE   = 4'd1;
  localparam logic [3:0] OP_CFG_WRITE    = 4'd3;
  localparam logic [3:0] OP_CFG_READ     = 4'd4;
  localparam logic [3:0] OP_COMPLETION   = 4'd6;
  localparam logic [3:0] OP_WRITE_DATA   = 4'd8;
  localparam logic [3:0] OP_WRITE_PARITY = 4'd9;
  localparam logic [3:0] OP_CFG_RESPONSE = 4'd11;
  localparam int         STRIP_BEATS     = 64;
  localparam int         LATENCY_LIMIT   = 14;

  // ============================================================
  // Ports
  // ============================================================

  logic         wr_valid = 1'b0;
  logic         wr_first = 1'b0;
  logic         wr_last  = 1'b0;
  logic [1:0]   wr_dest  = 2'd0;
  logic [511:0] wr_data  = '0;
  logic [3:0]   wr_ready;
  logic         rt_valid = 1'b0;
  logic         rt_first = 1'b0;
  logic         rt_last  = 1'b0;
  logic [1:0]   rt_dest  = 2'd0;
  logic [511:0] rt_data  = '0;
  logic [3:0]   rt_ready;
  logic         cap0_valid;
  logic         cap0_first;
  logic         cap0_last;
  logic         cap0_chan;
  logic [511:0] cap0_data;
  logic         cap0_ready = 1'b1;
  logic         cap1_valid;
  logic         cap1_first;
  logic         cap1_last;
  logic         cap1_chan;
  logic [511:0] cap1_data;
  logic         cap1_ready = 1'b1;
  logic         ref_clk    = 1'b0;
  logic         ref_rst_n  = 1'b0;
  logic [7:0]   pll_trim   = 8'h80;
  logic         rst_n      = 1'b0;
  logic         fe_clk;
  logic         tx_clk;
  logic         test_clk   = 1'b0;
  logic         test_mode  = 1'b0;
  logic         scan_en    = 1'b0;
  logic [15:0]  scan_in    = 16'd0;
  logic [15:0]  scan_out;

  ec_top dut (.*);

  always #3200 ref_clk = ~ref_clk;
  always #5000 test_clk = ~test_clk;

  logic clk;
  assign clk = fe_clk;

  int cycle = 0;
  int errors = 0;
  int checks = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  // ============================================================
  // Expectations
  // ============================================================

  typedef struct {
    logic [15:0] tag;
    logic [7:0]  addr;
    logic [63:0] data;
    logic        status;
  } response_t;

  typedef struct {
    logic [511:0] data;
    int           cycle;
  } beat_t;

  typedef struct {
    logic [511:0] header;
    logic [511:0] strip [STRIP_BEATS];
  } write_t;

  response_t    responses [$];
  beat_t        sent_beats [4][$];
  write_t       writes [4][$];
  logic [255:0] profile_table [64];
  int           max_latency [4] = '{0, 0, 0, 0};
  int           data_beats_seen = 0;
  int           parity_capsules_seen = 0;
  int           responses_seen = 0;
  bit           expect_parity = 1'b1;
  bit           measuring = 1'b1;

  // Credit loops, from the first beat that takes a credit to the cycle in which
  // the credit is back at the counter (-1 until measured)
  int           wr_loop_from [4] = '{-1, -1, -1, -1};
  int           rt_loop_from [4] = '{-1, -1, -1, -1};
  int           cap_loop_from [4] = '{-1, -1, -1, -1};
  int           wr_loop [4] = '{-1, -1, -1, -1};
  int           rt_loop [4] = '{-1, -1, -1, -1};
  int           cap_loop [4] = '{-1, -1, -1, -1};

  // ============================================================
  // GF(2^8)
  // ============================================================

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product = 8'd0;
    logic [7:0] x = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product ^= x;
      end
      x = x[7] ? ((x << 1) ^ 8'h1D) : (x << 1);
    end
    return product;
  endfunction

  // ============================================================
  // Write port drivers
  // ============================================================

  task automatic send_beat(input logic [1:0] dest, input bit first, input bit last,
                           input logic [511:0] data, output int transfer_cycle);
    @(negedge clk);
    wr_valid = 1'b1;
    wr_dest  = dest;
    wr_first = first;
    wr_last  = last;
    wr_data  = data;
    forever begin
      @(posedge clk);
      if (wr_ready[dest]) begin
        transfer_cycle = cycle;
        break;
      end
    end
  endtask

  task automatic return_beat(input logic [1:0] dest, input bit first, input bit last,
                             input logic [511:0] data);
    @(negedge clk);
    rt_valid = 1'b1;
    rt_dest  = dest;
    rt_first = first;
    rt_last  = last;
    rt_data  = data;
    forever begin
      @(posedge clk);
      if (rt_ready[dest]) begin
        if (rt_loop_from[dest] < 0) begin
          rt_loop_from[dest] = cycle;
        end
        break;
      end
    end
    @(negedge clk);
    rt_valid = 1'b0;
  endtask

  task automatic port_idle(input int cycles);
    @(negedge clk);
    wr_valid = 1'b0;
    wr_first = 1'b0;
    wr_last  = 1'b0;
    repeat (cycles) @(posedge clk);
  endtask

  function automatic logic [511:0] cfg_header(input logic [3:0] opcode, input logic [15:0] tag,
                                              input logic [7:0] addr, input logic [63:0] wdata);
    logic [511:0] header = '0;
    header[3:0]    = opcode;
    header[23:8]   = tag;
    header[95:88]  = addr;
    header[159:96] = wdata;
    return header;
  endfunction

  task automatic cfg_access(input bit write, input logic [15:0] tag, input logic [7:0] addr,
                            input logic [63:0] wdata, input logic [63:0] expected, input bit status);
    int        unused_cycle;
    response_t response;
    response.tag    = tag;
    response.addr   = addr;
    response.data   = write ? 64'd0 : expected;
    response.status = status;
    responses.push_back(response);
    send_beat(tag[1:0], 1'b1, 1'b1,
              cfg_header(write ? OP_CFG_WRITE : OP_CFG_READ, tag, addr, write ? wdata : 64'd0),
              unused_cycle);
  endtask

  task automatic full_write(input logic [1:0] dest, input logic [15:0] tag, input logic [31:0] stripe,
                            input logic [5:0] profile, input logic [7:0] dmask, input logic [3:0] pmask,
                            input bit expect_taken);
    write_t       write;
    int           transfer_cycle;
    beat_t        beat;
    logic [511:0] data;
    write.header          = '0;
    write.header[3:0]     = OP_FULL_WRITE;
    write.header[23:8]    = tag;
    write.header[55:24]   = stripe;
    write.header[61:56]   = profile;
    write.header[71:64]   = dmask;
    write.header[75:72]   = pmask;
    send_beat(dest, 1'b1, 1'b0, write.header, transfer_cycle);
    if (wr_loop_from[dest] < 0) begin
      wr_loop_from[dest] = transfer_cycle;
    end
    for (int k = 0; k < STRIP_BEATS; k++) begin
      for (int w = 0; w < 16; w++) begin
        data[32*w +: 32] = $urandom();
      end
      write.strip[k] = data;
      send_beat(dest, 1'b0, k == STRIP_BEATS - 1, data, transfer_cycle);
      if (expect_taken) begin
        beat.data  = data;
        beat.cycle = transfer_cycle;
        sent_beats[dest].push_back(beat);
      end
    end
    port_idle(1);
    if (expect_taken) begin
      writes[dest].push_back(write);
    end
  endtask

  // ============================================================
  // Interleaved write port source
  // ============================================================

  typedef struct {
    logic         first;
    logic         last;
    logic [511:0] data;
    bit           answered;
    response_t    response;
    bit           sampled;
  } queued_beat_t;

  queued_beat_t port_queue [4][$];
  int           full_run;

  function automatic queued_beat_t queued_beat(input logic first, input logic last, input logic [511:0] data);
    queued_beat_t beat;
    beat.first    = first;
    beat.last     = last;
    beat.data     = data;
    beat.answered = 1'b0;
    beat.sampled  = 1'b0;
    return beat;
  endfunction

  function automatic queued_beat_t queued_read(input logic [15:0] tag, input logic [7:0] addr,
                                               input logic [63:0] expected);
    queued_beat_t beat;
    beat                 = queued_beat(1'b1, 1'b1, cfg_header(OP_CFG_READ, tag, addr, 64'd0));
    beat.answered        = 1'b1;
    beat.response.tag    = tag;
    beat.response.addr   = addr;
    beat.response.data   = expected;
    beat.response.status = 1'b0;
    return beat;
  endfunction

  // Presents a ready destination when one has a beat, preferring destination 3
  // down to 0, and otherwise the first waiting beat with its ready at 0. Stops
  // when the queues are empty, after the cycle limit, or (until_full) once
  // wr_ready has been 4'b0011 for 20 cycles: destinations 2 and 3 closed by a
  // full configuration queue, 0 and 1 open in mid-packet.
  task automatic run_port(input int limit, input bit until_full);
    int           dest;
    bit           ready;
    queued_beat_t beat;
    beat_t        sent;
    full_run = 0;
    for (int n = 0; n < limit; n++) begin
      dest = -1;
      @(negedge clk);
      full_run = (wr_ready == 4'b0011) ? full_run + 1 : 0;
      if (until_full && full_run >= 20) begin
        break;
      end
      for (int d = 3; d >= 0; d--) begin
        if (dest < 0 && port_queue[d].size() != 0 && wr_ready[d]) begin
          dest = d;
        end
      end
      for (int d = 3; d >= 0; d--) begin
        if (dest < 0 && port_queue[d].size() != 0) begin
          dest = d;
        end
      end
      if (dest < 0) begin
        wr_valid = 1'b0;
        break;
      end
      ready    = wr_ready[dest];
      wr_valid = 1'b1;
      wr_dest  = 2'(dest);
      wr_first = port_queue[dest][0].first;
      wr_last  = port_queue[dest][0].last;
      wr_data  = port_queue[dest][0].data;
      @(posedge clk);
      if (ready) begin
        beat = port_queue[dest].pop_front();
        if (beat.answered) begin
          responses.push_back(beat.response);
        end
        if (beat.sampled) begin
          sent.data  = beat.data;
          sent.cycle = cycle;
          sent_beats[dest].push_back(sent);
        end
      end
    end
    port_idle(1);
  endtask

  // ============================================================
  // Capsule stream monitors
  // ============================================================

  beat_t capsule [4][$];
  bit    held [2];
  logic  [514:0] held_beat [2];

  task automatic finish_capsule(input int slice);
    logic [511:0] header = capsule[slice][0].data;
    logic [511:0] expected;
    write_t       write;
    case (header[3:0])
      OP_CFG_RESPONSE: begin
        response_t response;
        check(slice == 0, "configuration response outside stream 0 channel 0");
        check(capsule[slice].size() == 1, "configuration response longer than one beat");
        responses_seen++;
        if (responses.size() == 0) begin
          check(1'b0, "unexpected configuration response");
        end else begin
          response = responses.pop_front();
          expected          = '0;
          expected[3:0]     = OP_CFG_RESPONSE;
          expected[23:8]    = response.tag;
          expected[95:88]   = response.addr;
          expected[159:96]  = response.data;
          expected[160]     = response.status;
          check(header == expected,
                $sformatf("response tag %0d addr %02h: got data %h status %b, expected data %h status %b",
                          response.tag, response.addr, header[159:96], header[160],
                          response.data, response.status));
        end
      end
      OP_WRITE_DATA: begin
        check(writes[slice].size() != 0, "data capsule without a write");
        if (writes[slice].size() != 0) begin
          write = writes[slice][0];
          expected          = '0;
          expected[3:0]     = OP_WRITE_DATA;
          expected[75:8]    = write.header[75:8];
          expected[191:184] = write.header[31:24];
          check(header == expected, $sformatf("slice %0d data capsule header %h", slice, header[191:0]));
          check(capsule[slice].size() == STRIP_BEATS + 1, "data capsule length");
          for (int k = 1; k < capsule[slice].size() && k <= STRIP_BEATS; k++) begin
            check(capsule[slice][k].data == write.strip[k-1], $sformatf("slice %0d data beat %0d", slice, k - 1));
          end
          if (!expect_parity) begin
            void'(writes[slice].pop_front());
          end
        end
      end
      OP_WRITE_PARITY: begin
        parity_capsules_seen++;
        if (writes[slice].size() != 0) begin
          logic [1:0]   row;
          logic [255:0] coef;
          logic [511:0] parity;
          write = writes[slice].pop_front();
          row   = header[77:76];
          coef  = profile_table[write.header[61:56]];
          check(header[79:76] == {2'b10, row}, "parity capsule strip index");
          check(capsule[slice].size() == STRIP_BEATS + 1, "parity capsule length");
          for (int k = 1; k < capsule[slice].size() && k <= STRIP_BEATS; k++) begin
            for (int b = 0; b < 64; b++) begin
              parity[8*b +: 8] = gf_mul(coef[64*row +: 8], write.strip[k-1][8*b +: 8]);
            end
            check(capsule[slice][k].data == parity, $sformatf("slice %0d parity beat %0d", slice, k - 1));
          end
        end else begin
          check(1'b0, "parity capsule without a write");
        end
      end
      default: begin
        check(1'b0, $sformatf("unexpected capsule opcode %0d on slice %0d", header[3:0], slice));
      end
    endcase
    capsule[slice].delete();
  endtask

  task automatic stream_beat(input int stream, input logic valid, input logic ready, input logic first,
                             input logic last, input logic chan, input logic [511:0] data);
    int    slice = 2 * stream + int'(chan);
    beat_t beat;

    // An offered beat stays until it transfers
    if (held[stream]) begin
      check(valid && {first, last, chan, data} == held_beat[stream], "offered beat changed before transfer");
    end
    held[stream]      = valid & ~ready;
    held_beat[stream] = {first, last, chan, data};

    if (valid && ready) begin
      check(first == (capsule[slice].size() == 0), $sformatf("first flag on slice %0d", slice));
      beat.data  = data;
      beat.cycle = cycle;
      capsule[slice].push_back(beat);

      // Latency of new data, from the write port to the capsule port
      if (capsule[slice].size() > 1 && capsule[slice][0].data[3:0] == OP_WRITE_DATA
          && sent_beats[slice].size() != 0 && sent_beats[slice][0].data == data) begin
        int latency = cycle - sent_beats[slice][0].cycle;
        void'(sent_beats[slice].pop_front());
        data_beats_seen++;
        if (measuring && latency > max_latency[slice]) begin
          max_latency[slice] = latency;
        end
      end
      if (last) begin
        finish_capsule(slice);
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      stream_beat(0, cap0_valid, cap0_ready, cap0_first, cap0_last, cap0_chan, cap0_data);
      stream_beat(1, cap1_valid, cap1_ready, cap1_first, cap1_last, cap1_chan, cap1_data);
    end
  end

  // ============================================================
  // Credit loops
  // ============================================================

  logic [3:0] slice_cap_valid;

  assign slice_cap_valid = {dut.cap_valid_ne, dut.cap_valid_nw, dut.cap_valid_se, dut.cap_valid_sw};

  always @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (wr_loop_from[slice] >= 0 && wr_loop[slice] < 0 && dut.wr_credit[slice]) begin
        wr_loop[slice] = cycle - wr_loop_from[slice];
      end
      if (rt_loop_from[slice] >= 0 && rt_loop[slice] < 0 && dut.rt_credit[slice]) begin
        rt_loop[slice] = cycle - rt_loop_from[slice];
      end
      if (cap_loop_from[slice] < 0 && slice_cap_valid[slice]) begin
        cap_loop_from[slice] = cycle;
      end
      if (cap_loop_from[slice] >= 0 && cap_loop[slice] < 0 && dut.cap_credit_q[slice]) begin
        cap_loop[slice] = cycle - cap_loop_from[slice];
      end
    end
  end

  // ============================================================
  // Sequence
  // ============================================================

  int reset_release_cycle;
  int ready_cycle;
  int worst_latency = 0;

  initial begin
    logic [255:0] coef;
    if ($test$plusargs("no_parity")) begin
      expect_parity = 1'b0;
    end

    // Reference reset, then lock
    repeat (5) @(posedge ref_clk);
    ref_rst_n = 1'b1;
    wait (dut.pll_lock === 1'b1);

    // Core reset with the PLL locked
    repeat (24) begin
      @(posedge clk);
      #1;
      check(wr_ready == 4'd0 && rt_ready == 4'd0 && !cap0_valid && !cap1_valid,
            "ports open during core reset");
    end
    @(negedge clk);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    while (wr_ready !== 4'hF || rt_ready !== 4'hF) begin
      @(posedge clk);
      #1;
      check(cycle - reset_release_cycle < 100, "ports never opened after reset");
      if (cycle - reset_release_cycle >= 100) begin
        break;
      end
    end
    ready_cycle = cycle;
    check(ready_cycle - reset_release_cycle >= 8, "ports opened less than 8 cycles after reset");
    $display("ports open %0d cycles after the reset release", ready_cycle - reset_release_cycle);

    // Configuration in stream order
    coef = {64'h0B0A_0908_0706_0504, 64'h1716_1514_1312_1110, 64'h2F2E_2D2C_2B2A_2928, 64'h3D3C_3B3A_3938_3702};
    profile_table[5] = coef;
    cfg_access(1'b0, 16'd1,  8'h01, 64'd0, 64'd0, 1'b0);
    cfg_access(1'b1, 16'd2,  8'h01, 64'd1, 64'd0, 1'b0);
    cfg_access(1'b0, 16'd3,  8'h01, 64'd0, 64'd1, 1'b0);
    cfg_access(1'b1, 16'd4,  8'h04, 64'd5, 64'd0, 1'b0);
    for (int k = 0; k < 4; k++) begin
      cfg_access(1'b1, 16'(5 + k), 8'(5 + k), coef[64*k +: 64], 64'd0, 1'b0);
    end
    cfg_access(1'b1, 16'd9,  8'h09, 64'd0, 64'd0, 1'b0);
    cfg_access(1'b1, 16'd10, 8'h05, 64'hDEAD, 64'd0, 1'b0);
    cfg_access(1'b0, 16'd11, 8'h05, 64'd0, 64'hDEAD, 1'b0);
    cfg_access(1'b1, 16'd12, 8'h0A, 64'd0, 64'd0, 1'b0);
    for (int k = 0; k < 4; k++) begin
      cfg_access(1'b0, 16'(13 + k), 8'(5 + k), 64'd0, coef[64*k +: 64], 1'b0);
    end
    cfg_access(1'b0, 16'd17, 8'h00, 64'd0, 64'h4543_0100, 1'b0);
    cfg_access(1'b0, 16'd18, 8'h02, 64'd0, 64'd1, 1'b0);
    cfg_access(1'b0, 16'd19, 8'h04, 64'd0, 64'd5, 1'b0);
    cfg_access(1'b0, 16'd20, 8'h20, 64'd0, 64'd0, 1'b1);
    cfg_access(1'b0, 16'd21, 8'h45, 64'd0, 64'd0, 1'b1);
    cfg_access(1'b1, 16'd22, 8'h03, 64'd7, 64'd0, 1'b0);
    cfg_access(1'b0, 16'd23, 8'h03, 64'd0, 64'd0, 1'b0);

    // A commit right behind a load writes back what the load read, not the
    // staging word written before the load
    cfg_access(1'b1, 16'd25, 8'h05, 64'hBEEF, 64'd0, 1'b0);
    port_idle(4);
    cfg_access(1'b1, 16'd26, 8'h0A, 64'd0, 64'd0, 1'b0);
    cfg_access(1'b1, 16'd27, 8'h09, 64'd0, 64'd0, 1'b0);
    port_idle(4);
    cfg_access(1'b1, 16'd28, 8'h05, 64'hBEEF, 64'd0, 1'b0);
    cfg_access(1'b1, 16'd29, 8'h0A, 64'd0, 64'd0, 1'b0);
    cfg_access(1'b0, 16'd30, 8'h05, 64'd0, coef[63:0], 1'b0);
    port_idle(40);
    $display("configuration sent, cycle %0d", cycle);

    // One small full-stripe write to each slice, one at a time
    for (int slice = 0; slice < 4; slice++) begin
      full_write(2'(slice), 16'(100 + slice), 32'h0000_1230 + 32'(slice), 6'd5, 8'h01, 4'h1, 1'b1);
      $display("write to slice %0d sent, cycle %0d", slice, cycle);
      port_idle(200);
    end

    // A write whose destination differs from its stripe is dropped and counted
    full_write(2'd1, 16'd200, 32'h0000_2002, 6'd5, 8'h01, 4'h1, 1'b0);
    cfg_access(1'b0, 16'd24, 8'h03, 64'd0, 64'd1, 1'b0);

    // Back-pressure on both streams while writes pass
    wait (sent_beats[3].size() == 0);
    measuring = 1'b0;
    fork
      full_write(2'd3, 16'd300, 32'h0000_3003, 6'd5, 8'h01, 4'h1, 1'b1);
      begin
        repeat (150) begin
          @(negedge clk);
          cap1_ready = $urandom_range(0, 2) != 0;
        end
        cap1_ready = 1'b1;
      end
    join
    port_idle(300);
    fork
      full_write(2'd0, 16'd301, 32'h0000_3010, 6'd5, 8'h01, 4'h1, 1'b1);
      begin
        repeat (150) begin
          @(negedge clk);
          cap0_ready = $urandom_range(0, 2) != 0;
        end
        cap0_ready = 1'b1;
      end
    join
    port_idle(300);

    // Completions through the return port clear the writes, read back per slice
    if (expect_parity) begin
      logic [511:0] completion;
      for (int slice = 0; slice < 4; slice++) begin
        completion          = '0;
        completion[3:0]     = OP_COMPLETION;
        completion[23:8]    = 16'(100 + slice);
        completion[55:24]   = 32'h0000_1230 + 32'(slice);
        completion[83:80]   = 4'd2;
        return_beat(2'(slice), 1'b1, 1'b1, completion);
      end
      completion[23:8] = 16'd999;
      return_beat(2'd2, 1'b1, 1'b1, completion);

      // A header that aborts an unfinished return packet: the slice sees the
      // old packet closed, then the new one, and drops both
      completion[3:0] = 4'd7;
      return_beat(2'd1, 1'b1, 1'b0, completion);
      return_beat(2'd1, 1'b1, 1'b1, completion);
      port_idle(50);
      for (int slice = 0; slice < 4; slice++) begin
        cfg_access(1'b0, 16'(400 + slice), 8'(8'h40 + 16 * slice), 64'd0, 64'd1, 1'b0);
        cfg_access(1'b0, 16'(410 + slice), 8'(8'h41 + 16 * slice), 64'd0,
                   64'(slice == 2 ? 1 : slice == 1 ? 2 : 0), 1'b0);
      end
      port_idle(100);
    end

    // A configuration burst while a slice 0 capsule is open on stream 0. The
    // responses can't leave before that capsule ends, so destination 0 must
    // stay open for its data while the queue is full.
    begin
      write_t       write;
      logic [511:0] header;
      int           transfer_cycle;
      queued_beat_t beat;
      write.header        = '0;
      write.header[3:0]   = OP_FULL_WRITE;
      write.header[23:8]  = 16'd500;
      write.header[55:24] = 32'h0000_4040;
      write.header[61:56] = 6'd5;
      write.header[71:64] = 8'h01;
      write.header[75:72] = 4'h1;
      for (int k = 0; k < STRIP_BEATS; k++) begin
        for (int w = 0; w < 16; w++) begin
          write.strip[k][32*w +: 32] = $urandom();
        end
      end
      writes[0].push_back(write);

      // Slice 0 header and first data beat, then wait for the capsule to open
      send_beat(2'd0, 1'b1, 1'b0, write.header, transfer_cycle);
      send_beat(2'd0, 1'b0, 1'b0, write.strip[0], transfer_cycle);
      sent_beats[0].push_back('{data: write.strip[0], cycle: transfer_cycle});
      port_idle(1);
      for (int n = 0; n < 200 && capsule[0].size() < 2; n++) begin
        @(posedge clk);
      end
      check(capsule[0].size() >= 2, "slice 0 data capsule did not open");

      // Destination 1 stays in mid-packet in a packet that is dropped
      header          = '0;
      header[3:0]     = OP_FULL_WRITE;
      header[23:8]    = 16'd501;
      header[55:24]   = 32'h0000_4042;
      header[71:64]   = 8'h01;
      header[75:72]   = 4'h1;
      send_beat(2'd1, 1'b1, 1'b0, header, transfer_cycle);
      send_beat(2'd1, 1'b0, 1'b0, '0, transfer_cycle);
      port_idle(1);

      // Sixteen reads on destinations 2 and 3 fill the configuration queue
      for (int k = 0; k < 16; k++) begin
        case (k % 4)
          0: port_queue[2 + k % 2].push_back(queued_read(16'(510 + k), 8'h00, 64'h4543_0100));
          1: port_queue[2 + k % 2].push_back(queued_read(16'(510 + k), 8'h01, 64'd1));
          2: port_queue[2 + k % 2].push_back(queued_read(16'(510 + k), 8'h02, 64'd1));
          default: port_queue[2 + k % 2].push_back(queued_read(16'(510 + k), 8'h04, 64'd5));
        endcase
      end
      run_port(500, 1'b1);
      check(full_run >= 20, "full configuration queue did not leave destinations 0 and 1 open");

      // A read that aborts the destination 1 packet finds the queue full and
      // is dropped without a response
      port_queue[1].push_back(queued_beat(1'b1, 1'b1, cfg_header(OP_CFG_READ, 16'd530, 8'h00, 64'd0)));
      run_port(1, 1'b0);
      check(port_queue[1].size() == 0, "aborting read did not transfer on an open destination");

      // The rest of the slice 0 strip lets the capsule end and the responses out
      for (int k = 1; k < STRIP_BEATS; k++) begin
        beat         = queued_beat(1'b0, k == STRIP_BEATS - 1, write.strip[k]);
        beat.sampled = 1'b1;
        port_queue[0].push_back(beat);
      end
      run_port(3000, 1'b0);
      check(port_queue[0].size() + port_queue[2].size() + port_queue[3].size() == 0,
            "write port stalled during the configuration burst");
      port_idle(300);
      check(responses.size() == 0, "configuration burst responses missing");
      check(sent_beats[0].size() == 0, "slice 0 data missing after the configuration burst");

      // Dropped write and dropped read: DROPS goes from 1 to 3
      cfg_access(1'b0, 16'd531, 8'h03, 64'd0, 64'd3, 1'b0);
      port_idle(100);
      $display("configuration burst with an open slice 0 capsule done, cycle %0d", cycle);
    end

    // A new core reset closes the ports at the first edge
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    #1;
    check(wr_ready == 4'd0 && rt_ready == 4'd0, "ports still open one edge into the reset");
    repeat (20) @(posedge clk);

    // Results
    check(responses.size() == 0, $sformatf("%0d configuration responses missing", responses.size()));
    for (int slice = 0; slice < 4; slice++) begin
      check(sent_beats[slice].size() == 0, $sformatf("slice %0d: %0d data beats missing", slice, sent_beats[slice].size()));
      check(writes[slice].size() == 0, $sformatf("slice %0d: %0d writes incomplete", slice, writes[slice].size()));
    end
    for (int slice = 0; slice < 4; slice++) begin
      if (max_latency[slice] > worst_latency) begin
        worst_latency = max_latency[slice];
      end
      check(max_latency[slice] > 0, $sformatf("slice %0d: no data latency measured", slice));
      check(max_latency[slice] <= LATENCY_LIMIT, $sformatf("slice %0d: data latency %0d over the limit",
                                                           slice, max_latency[slice]));
      $display("slice %0d: data_latency_cycles = %0d, credit loops: write %0d, return %0d, capsule %0d",
               slice, max_latency[slice], wr_loop[slice], rt_loop[slice], cap_loop[slice]);
    end
    $display("data_latency_cycles = %0d", worst_latency);
    $display("data beats %0d, parity capsules %0d, configuration responses %0d",
             data_beats_seen, parity_capsules_seen, responses_seen);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "smoke test failed");
    end
    $finish;
  end

  initial begin
    #200_000_000;
    $fatal(1, "smoke test timed out");
  end

endmodule
