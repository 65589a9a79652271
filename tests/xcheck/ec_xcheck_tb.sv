// ============================================================
// ec_xcheck_tb.sv   Four-state reset check of ec_top outputs
// ============================================================

`timescale 1ps/1ps

module ec_xcheck_tb;

  localparam logic [3:0] OP_FULL_WRITE   = 4'd1;
  localparam logic [3:0] OP_CFG_WRITE    = 4'd3;
  localparam logic [3:0] OP_CFG_READ     = 4'd4;
  localparam logic [3:0] OP_WRITE_DATA   = 4'd8;
  localparam logic [3:0] OP_WRITE_PARITY = 4'd9;
  localparam logic [3:0] OP_CFG_RESPONSE = 4'd11;

  localparam logic [7:0] REG_CTRL        = 8'h01;
  localparam logic [7:0] REG_COEF_SELECT = 8'h04;
  localparam logic [7:0] REG_COEF_DATA0  = 8'h05;
  localparam logic [7:0] REG_COEF_COMMIT = 8'h09;

  localparam int REF_RESET_CYCLES  = 4;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CLOSED_CYCLES     = 8;
  localparam int IDLE_CYCLES       = 300;
  localparam int TAIL_CYCLES       = 100;
  localparam int DRAIN_LIMIT       = 1000;
  localparam int STRIP_BEATS       = 64;
  localparam int LATENCY_LIMIT     = 14;
  localparam int PROFILE           = 5;
  localparam int REPORT_LIMIT      = 20;
  localparam int DRIVE_DELAY       = 10;
  localparam int PHASES            = 4;

  // ============================================================
  // Ports
  // ============================================================

  logic         wr_valid   = 1'b0;
  logic         wr_first   = 1'b0;
  logic         wr_last    = 1'b0;
  logic [1:0]   wr_dest    = 2'd0;
  logic [511:0] wr_data    = 'x;
  logic [3:0]   wr_ready;
  logic         rt_valid   = 1'b0;
  logic         rt_first   = 1'b0;
  logic         rt_last    = 1'b0;
  logic [1:0]   rt_dest    = 2'd0;
  logic [511:0] rt_data    = 'x;
  logic [3:0]   rt_ready;
  logic         cap0_valid;
  logic         cap0_first;
  logic         cap0_last;
  logic [1:0]   cap0_chan;
  logic [511:0] cap0_data;
  logic         cap0_ready = 1'b1;
  logic         cap1_valid;
  logic         cap1_first;
  logic         cap1_last;
  logic [1:0]   cap1_chan;
  logic [511:0] cap1_data;
  logic         cap1_ready = 1'b1;
  logic         ref_clk    = 1'b0;
  logic         ref_rst_n;
  logic [7:0]   pll_trim   = 8'h80;
  logic         rst_n;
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

  // Reset applied at power-up: both, ref (rst_n never low) or core (ref_rst_n never low)
  string start_reset;

  initial begin
    if (!$value$plusargs("start=%s", start_reset)) start_reset = "both";
    ref_rst_n = start_reset == "core";
    rst_n     = start_reset == "ref";
  end

  // ============================================================
  // State of the run
  // ============================================================

  bit    locked          = 1'b0;
  bit    back_press      = 1'b0;
  bit    closed          = 1'b1;
  bit    settled         = 1'b0;
  int    open_cycle      = 0;
  int    cycle           = 0;
  int    samples         = 0;
  int    state_samples   = 0;
  int    checks          = 0;
  int    errors          = 0;
  int    unknown_outputs = 0;
  int    unknown_state   = 0;
  int    closed_faults   = 0;
  int    header_faults   = 0;
  int    payload_faults  = 0;
  int    other_faults    = 0;
  int    phase           = 0;
  string phase_names [PHASES] = '{"power-up", "core reset", "reference reset", "both resets"};

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int reported = 0;

  task automatic fault(inout int counter, input string message);
    counter++;
    errors++;
    reported++;
    if (reported <= REPORT_LIMIT) begin
      $display("FAULT cycle %0d (%0t ps, %s): %s", cycle, $time, phase_names[phase], message);
    end
  endtask

  task automatic expect_true(input bit condition, inout int counter, input string message);
    checks++;
    if (!condition) begin
      fault(counter, message);
    end
  endtask

  // ============================================================
  // Forwarded clocks, checked at every change once locked
  // ============================================================

  always @(fe_clk or tx_clk) begin
    if (locked && $isunknown({fe_clk, tx_clk})) begin
      fault(unknown_outputs, $sformatf("forwarded clocks fe_clk %b tx_clk %b", fe_clk, tx_clk));
    end
  end

  // ============================================================
  // Header fields
  // ============================================================

  typedef struct {
    string name;
    int    low;
    int    width;
  } field_t;

  localparam int FIELDS = 17;

  field_t header_fields [FIELDS] = '{
    '{"opcode",   0,   4}, '{"reserved", 4,   4}, '{"tag",      8,  16},
    '{"stripe",   24, 32}, '{"profile",  56,  6}, '{"reserved", 62,  2},
    '{"dmask",    64,  8}, '{"pmask",    72,  4}, '{"strip",    76,  4},
    '{"count",    80,  4}, '{"reserved", 84,  4}, '{"addr",     88,  8},
    '{"wdata",    96, 64}, '{"status",   160, 1}, '{"reserved", 161, 23},
    '{"target",   184, 8}, '{"reserved", 192, 320}
  };

  function automatic string unknown_fields(input logic [511:0] beat);
    string names = "";
    for (int f = 0; f < FIELDS; f++) begin
      logic [511:0] mask = ((512'd1 << header_fields[f].width) - 512'd1) << header_fields[f].low;
      if ($isunknown(beat & mask)) begin
        names = {names, names == "" ? "" : " ", header_fields[f].name,
                 $sformatf("[%0d:%0d]", header_fields[f].low + header_fields[f].width - 1, header_fields[f].low)};
      end
    end
    return names;
  endfunction

  // ============================================================
  // Credits, valid bits and packet state inside the engine
  // ============================================================
  // Sampled once the reset has reached every unit, until the next reset starts.

  int unknown_names [string];

  // Each signal is reported at its first unknown sample only
  task automatic state_known(input logic [511:0] value, input string name);
    checks++;
    if ($isunknown(value)) begin
      if (!unknown_names.exists(name)) begin
        unknown_names[name] = 0;
        fault(unknown_state, $sformatf("%s is %0h after the reset", name, value));
      end else begin
        unknown_state++;
        errors++;
      end
      unknown_names[name]++;
    end
  endtask

  `define XCHECK_SLICE(inst) \
    state_known(dut.inst.u_seq.table_valid, `"inst hazard-table valid bits`"); \
    state_known(dut.inst.u_seq.live_count, `"inst live entries`"); \
    state_known(dut.inst.u_seq.head_valid, `"inst header valid`"); \
    state_known(dut.inst.u_seq.head_busy, `"inst header busy`"); \
    state_known({dut.inst.u_seq.header_pending, dut.inst.u_seq.clear_pending}, `"inst table events pending`"); \
    state_known({dut.inst.u_seq.state, dut.inst.u_seq.order_count}, `"inst parity slots`"); \
    state_known(dut.inst.u_ingress.wr_owed_total, `"inst owed write credits`"); \
    state_known(dut.inst.u_ingress.rq_count, `"inst return queue count`"); \
    state_known({dut.inst.u_ingress.wr_credit, dut.inst.u_ingress.rt_credit, dut.inst.wr_release}, \
                `"inst credit and release pulses`"); \
    state_known(dut.inst.u_builder.credits, `"inst capsule credits`"); \
    state_known(dut.inst.u_banks.drain_credit_used, `"inst drain credits`")

  task automatic check_state();
    state_samples++;
    for (int d = 0; d < 4; d++) begin
      state_known(dut.u_ingress.credit_count[d], $sformatf("write credits of destination %0d", d));
      state_known(dut.u_return.credit_count[d], $sformatf("return credits of destination %0d", d));
    end
    state_known({dut.u_ingress.forwarding, dut.u_ingress.port_in_packet, dut.u_ingress.p_valid, dut.u_ingress.p_hold},
                "write port packet state");
    state_known({dut.u_return.in_packet, dut.u_return.again, dut.u_return.s_valid}, "return port packet state");
    state_known({dut.wr_credit, dut.rt_credit, dut.cap_credit, dut.cap_credit_q}, "credit pulses at the spine");
    state_known(dut.u_config.queue_count, "configuration queue count");
    `XCHECK_SLICE(u_slice_sw);
    `XCHECK_SLICE(u_slice_se);
    `XCHECK_SLICE(u_slice_nw);
    `XCHECK_SLICE(u_slice_ne);
  endtask

  `undef XCHECK_SLICE

  // ============================================================
  // Capsule streams
  // ============================================================

  logic [511:0] write_header;
  logic [15:0]  write_tags [$];
  int           write_slice;
  int           header_cycle;
  int           first_data_cycle;
  int           capsule_header_cycle;
  int           first_payload_cycle;
  int           responses_seen;
  int           data_capsules;
  int           parity_capsules;
  int           beats_left [8]       = '{0, 0, 0, 0, 0, 0, 0, 0};
  logic [3:0]   capsule_kind [8];
  logic [63:0]  ctrl_read_data;
  bit           ctrl_read_seen;

  task automatic capsule_beat(input int stream, input logic valid, input logic ready, input logic first,
                              input logic last, input logic [1:0] chan, input logic [511:0] data);
    int    slice;
    int    channel;
    string prefix = $sformatf("cap%0d", stream);

    if (valid !== 1'b1) begin
      return;
    end
    expect_true(!$isunknown(chan), unknown_outputs, {prefix, "_chan unknown while valid"});
    if ($isunknown({first, last, chan})) begin
      return;
    end
    slice   = 2 * stream + int'(chan[0]);
    channel = 4 * stream + int'(chan);

    // Every offered beat, transferred or not
    if (first) begin
      string names = unknown_fields(data);
      expect_true(names == "", header_faults,
                  $sformatf("%s header beat of slice %0d has unknown fields: %s", prefix, slice, names));
    end else begin
      expect_true(!$isunknown(data), payload_faults,
                  $sformatf("%s payload beat of slice %0d has unknown bits", prefix, slice));
    end

    if (ready !== 1'b1) begin
      return;
    end

    // Transferred beats
    if (first) begin
      expect_true(beats_left[channel] == 0, other_faults,
                  $sformatf("%s slice %0d new capsule inside an unfinished one", prefix, slice));
      capsule_kind[channel] = data[3:0];
      case (data[3:0])
        OP_CFG_RESPONSE: begin
          expect_true(channel == 0 && last, other_faults, "configuration response outside stream 0 channel 0");
          responses_seen++;
          if (data[95:88] == REG_CTRL && data[23:8] == 16'd1) begin
            ctrl_read_seen = 1'b1;
            ctrl_read_data = data[159:96];
          end
        end
        OP_WRITE_DATA, OP_WRITE_PARITY: begin
          expect_true(slice == write_slice && data[23:8] inside {write_tags}, other_faults,
                      $sformatf("%s capsule on slice %0d with tag %h", prefix, slice, data[23:8]));
          if (capsule_header_cycle < 0 && data[23:8] == write_header[23:8]) begin
            capsule_header_cycle = cycle;
          end
          beats_left[channel] = STRIP_BEATS;
        end
        default: begin
          fault(other_faults, $sformatf("%s slice %0d capsule opcode %0d", prefix, slice, data[3:0]));
        end
      endcase
    end else begin
      expect_true(beats_left[channel] != 0, other_faults,
                  $sformatf("%s slice %0d beat outside a capsule", prefix, slice));
      if (beats_left[channel] != 0) begin
        beats_left[channel]--;
      end
      if (beats_left[channel] == 0) begin
        expect_true(last, other_faults, $sformatf("%s slice %0d capsule longer than a strip", prefix, slice));
        if (capsule_kind[channel] == OP_WRITE_DATA) begin
          data_capsules++;
        end else if (capsule_kind[channel] == OP_WRITE_PARITY) begin
          parity_capsules++;
        end
      end
    end
  endtask

  bit           wr_taken;
  logic [511:0] first_data_beat;

  // First offer of the first data beat, for the wait of the first header after reset
  task automatic first_payload(input logic valid, input logic first, input logic [511:0] data);
    if (first_payload_cycle < 0 && first_data_cycle >= 0 && valid === 1'b1 && first === 1'b0
        && data === first_data_beat) begin
      first_payload_cycle = cycle;
    end
  endtask

  // ============================================================
  // Sampling, in the middle of every core cycle
  // ============================================================

  // The falling edge that the loss of lock cuts out of the clock is not a cycle
  always @(negedge clk) begin
    if (locked && dut.pll_lock === 1'b1) begin
      samples++;

      // Every control output known
      expect_true(!$isunknown(wr_ready), unknown_outputs, $sformatf("wr_ready is %b", wr_ready));
      expect_true(!$isunknown(rt_ready), unknown_outputs, $sformatf("rt_ready is %b", rt_ready));
      expect_true(!$isunknown({cap0_valid, cap0_first, cap0_last}), unknown_outputs,
                  $sformatf("cap0 valid %b first %b last %b", cap0_valid, cap0_first, cap0_last));
      expect_true(!$isunknown({cap1_valid, cap1_first, cap1_last}), unknown_outputs,
                  $sformatf("cap1 valid %b first %b last %b", cap1_valid, cap1_first, cap1_last));
      expect_true(!$isunknown(scan_out), unknown_outputs, $sformatf("scan_out is %h", scan_out));
      expect_true(!$isunknown({fe_clk, tx_clk}), unknown_outputs,
                  $sformatf("fe_clk %b tx_clk %b", fe_clk, tx_clk));

      // Ports closed from the first core edge of a reset until 8 cycles after its release
      if (closed || cycle < open_cycle) begin
        expect_true(wr_ready === 4'd0 && rt_ready === 4'd0 && cap0_valid === 1'b0 && cap1_valid === 1'b0,
                    closed_faults,
                    $sformatf("ports open in reset: wr_ready %b rt_ready %b cap0_valid %b cap1_valid %b",
                              wr_ready, rt_ready, cap0_valid, cap1_valid));
      end
      if (settled && cycle >= open_cycle) begin
        check_state();
      end

      // Write port transfer in this cycle
      wr_taken = wr_valid === 1'b1 && wr_ready[wr_dest] === 1'b1;
      if (wr_taken && wr_first && wr_data[3:0] == OP_FULL_WRITE && wr_data[23:8] == write_header[23:8]) begin
        header_cycle = cycle;
      end
      if (wr_taken && !wr_first && header_cycle >= 0 && first_data_cycle < 0) begin
        first_data_cycle = cycle;
        first_data_beat  = wr_data;
      end

      first_payload(cap0_valid, cap0_first, cap0_data);
      first_payload(cap1_valid, cap1_first, cap1_data);
      capsule_beat(0, cap0_valid, cap0_ready, cap0_first, cap0_last, cap0_chan, cap0_data);
      capsule_beat(1, cap1_valid, cap1_ready, cap1_first, cap1_last, cap1_chan, cap1_data);
    end
  end

  // ============================================================
  // Write port driver, acting just after each core edge
  // ============================================================

  task automatic next_cycle();
    @(posedge clk);
    #DRIVE_DELAY;
    if (back_press) begin
      cap0_ready = $urandom_range(0, 3) != 0;
      cap1_ready = $urandom_range(0, 3) != 0;
    end
  endtask

  bit port_stuck = 1'b0;
  bit may_stall  = 1'b0;
  bit stalled    = 1'b0;

  // A destination that stays closed ends the traffic, so that the summary still runs. A write that
  // a reset is about to cut may stall on its table entry instead, which ends only that write.
  task automatic send_beat(input logic [1:0] dest, input bit first, input bit last, input logic [511:0] data);
    int waited = 0;
    if (port_stuck || stalled) begin
      return;
    end
    wr_valid = 1'b1;
    wr_dest  = dest;
    wr_first = first;
    wr_last  = last;
    wr_data  = data;
    do begin
      next_cycle();
      waited++;
    end while (!wr_taken && waited < (may_stall ? IDLE_CYCLES : DRAIN_LIMIT));
    if (!wr_taken && may_stall) begin
      stalled = 1'b1;
    end else if (!wr_taken) begin
      port_stuck = 1'b1;
      fault(other_faults, $sformatf("wr_ready[%0d] stayed 0 for %0d cycles", dest, waited));
    end
    wr_valid = 1'b0;
    wr_first = 1'b0;
    wr_last  = 1'b0;
    wr_data  = 'x;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      next_cycle();
    end
  endtask

  task automatic cfg_access(input logic [3:0] opcode, input logic [15:0] tag, input logic [7:0] addr,
                            input logic [63:0] wdata);
    logic [511:0] header = '0;
    header[3:0]    = opcode;
    header[23:8]   = tag;
    header[95:88]  = addr;
    header[159:96] = wdata;
    send_beat(tag[1:0], 1'b1, 1'b1, header);
  endtask

  // ============================================================
  // Resets
  // ============================================================

  bit entry_live [PHASES];

  // Valid bit of the written stripe's table entry, in the slice that takes the write
  function automatic logic entry_valid();
    case (write_slice)
      0:       return dut.u_slice_sw.u_seq.table_valid[stripe[9:2]];
      1:       return dut.u_slice_se.u_seq.table_valid[stripe[9:2]];
      2:       return dut.u_slice_nw.u_seq.table_valid[stripe[9:2]];
      default: return dut.u_slice_ne.u_seq.table_valid[stripe[9:2]];
    endcase
  endfunction

  // Closes the ports from the next core edge, and stops the state checks
  task automatic reset_starts();
    entry_live[phase] = entry_valid() === 1'b1;
    closed            = 1'b1;
    settled           = 1'b0;
    for (int c = 0; c < 8; c++) begin
      beats_left[c] = 0;
    end
  endtask

  // The ports may open 8 cycles after the core clock runs again with the reset released
  task automatic reset_ends();
    closed     = 1'b0;
    open_cycle = cycle + CLOSED_CYCLES;
    settled    = 1'b1;
    $display("%s released in cycle %0d", phase_names[phase], cycle);
  endtask

  task automatic core_reset();
    @(posedge clk);
    #DRIVE_DELAY;
    rst_n = 1'b0;
    @(posedge clk);
    reset_starts();
    repeat (CORE_RESET_CYCLES - 1) @(posedge clk);
    #DRIVE_DELAY;
    rst_n = 1'b1;
    reset_ends();
  endtask

  // The PLL's reset drops lock at once, which stops the core clock and resets the core. The clock
  // restarts with lock, 32 reference cycles after the release.
  task automatic reference_reset(input bit with_core);
    @(posedge ref_clk);
    #DRIVE_DELAY;
    ref_rst_n = 1'b0;
    if (with_core) begin
      rst_n = 1'b0;
    end
    wait (dut.pll_lock === 1'b0);
    reset_starts();
    repeat (REF_RESET_CYCLES) @(posedge ref_clk);
    @(negedge ref_clk);
    ref_rst_n = 1'b1;
    wait (dut.pll_lock === 1'b1);
    if (with_core) begin
      repeat (CORE_RESET_CYCLES) @(posedge clk);
    end else begin
      @(posedge clk);
    end
    #DRIVE_DELAY;
    rst_n = 1'b1;
    reset_ends();
  endtask

  // ============================================================
  // Phases
  // ============================================================

  logic [255:0] coef;
  logic [31:0]  stripe;
  int           header_waits    [PHASES];
  int           latencies       [PHASES];
  int           phase_responses [PHASES];
  int           phase_data      [PHASES];
  int           phase_parity    [PHASES];
  bit           ctrl_zero       [PHASES];

  task automatic new_phase(input int number);
    phase                = number;
    responses_seen       = 0;
    data_capsules        = 0;
    parity_capsules      = 0;
    ctrl_read_seen       = 1'b0;
    ctrl_read_data       = 'x;
  endtask

  // One full-stripe write of two data strips and one parity row, stopped after a number of data beats
  task automatic write_stripe(input logic [15:0] tag, input int stop_after);
    logic [511:0] beat;
    header_cycle         = -1;
    first_data_cycle     = -1;
    capsule_header_cycle = -1;
    first_payload_cycle  = -1;
    write_header        = '0;
    write_header[3:0]   = OP_FULL_WRITE;
    write_header[23:8]  = tag;
    write_header[55:24] = stripe;
    write_header[61:56] = 6'(PROFILE);
    write_header[71:64] = 8'h11;
    write_header[75:72] = 4'h1;
    write_tags.push_back(tag);
    $display("write %h to slice %0d, stripe %h, cycle %0d", tag, write_slice, stripe, cycle);
    send_beat(2'(write_slice), 1'b1, 1'b0, write_header);
    for (int k = 0; k < 2 * STRIP_BEATS && k < stop_after; k++) begin
      for (int w = 0; w < 16; w++) begin
        beat[32*w +: 32] = $urandom();
      end
      send_beat(2'(write_slice), 1'b0, k == 2 * STRIP_BEATS - 1, beat);
    end
  endtask

  // CTRL read, enable, then a whole write to the stripe of the write that the reset cut
  task automatic after_reset(input bit load_profile);
    int responses;
    for (int wait_cycles = 0; wait_cycles < DRAIN_LIMIT && wr_ready !== 4'hF; wait_cycles++) begin
      next_cycle();
    end
    idle(IDLE_CYCLES);
    responses = 2;
    cfg_access(OP_CFG_READ, 16'd1, REG_CTRL, 64'd0);
    if (load_profile) begin
      cfg_access(OP_CFG_WRITE, 16'd2, REG_COEF_SELECT, 64'(PROFILE));
      for (int k = 0; k < 4; k++) begin
        cfg_access(OP_CFG_WRITE, 16'(3 + k), REG_COEF_DATA0 + 8'(k), coef[64*k +: 64]);
      end
      cfg_access(OP_CFG_WRITE, 16'd7, REG_COEF_COMMIT, 64'd0);
      responses = 8;
    end
    cfg_access(OP_CFG_WRITE, 16'd8, REG_CTRL, 64'd1);
    for (int wait_cycles = 0; wait_cycles < DRAIN_LIMIT && responses_seen < responses; wait_cycles++) begin
      next_cycle();
    end
    idle(10);
    expect_true(responses_seen == responses, other_faults,
                $sformatf("%0d of %0d configuration responses", responses_seen, responses));
    expect_true(ctrl_read_seen && ctrl_read_data === 64'd0, other_faults,
                $sformatf("CTRL read after reset gave %h", ctrl_read_data));

    write_stripe(16'h0100 + 16'(2 * phase), 2 * STRIP_BEATS);

    // Drain with back-pressure, then a quiet tail
    for (int wait_cycles = 0; wait_cycles < DRAIN_LIMIT && parity_capsules == 0; wait_cycles++) begin
      back_press = first_payload_cycle >= 0;
      next_cycle();
    end
    back_press = 1'b0;
    cap0_ready = 1'b1;
    cap1_ready = 1'b1;
    idle(TAIL_CYCLES);

    header_waits[phase]    = (capsule_header_cycle >= 0 && header_cycle >= 0) ? capsule_header_cycle - header_cycle : -1;
    latencies[phase]       = (first_payload_cycle >= 0) ? first_payload_cycle - first_data_cycle : -1;
    phase_responses[phase] = responses_seen;
    phase_data[phase]      = data_capsules;
    phase_parity[phase]    = parity_capsules;
    ctrl_zero[phase]       = ctrl_read_seen && ctrl_read_data === 64'd0;
    expect_true(header_waits[phase] >= 0, other_faults, "first write header after reset gave no capsule");
    expect_true(latencies[phase] >= 0 && latencies[phase] <= LATENCY_LIMIT, other_faults,
                latencies[phase] < 0 ? "first data beat never reached its capsule port"
                                     : $sformatf("first data beat reached its capsule port after %0d cycles",
                                                 latencies[phase]));
    expect_true(data_capsules == 2 && parity_capsules == 1, other_faults,
                $sformatf("%0d data and %0d parity capsules, 2 and 1 expected", data_capsules, parity_capsules));
    expect_true(phase == 0 || entry_live[phase], other_faults, "the reset did not meet a live table entry");
  endtask

  // ============================================================
  // Sequence
  // ============================================================

  initial begin
    int cut;

    // Power-up reset, four reference cycles of ref_rst_n and 16 core cycles of rst_n as the run asks
    if (start_reset != "core") begin
      repeat (REF_RESET_CYCLES) @(posedge ref_clk);
      @(negedge ref_clk);
      ref_rst_n = 1'b1;
    end

    // PLL lock
    wait (dut.pll_lock === 1'b1);
    locked = 1'b1;
    $display("reset at power-up: %s; PLL locked at %0t ps", start_reset, $time);

    // Before the first core edge, flops and the profile table must still be unknown,
    // or the run does not start from the power-up state it is meant to check.
    expect_true($isunknown(wr_ready) && $isunknown(cap0_valid)
                && $isunknown(dut.u_ingress.u_coef.u_ram.mem[PROFILE])
                && $isunknown(dut.u_slice_sw.u_seq.table_valid), other_faults,
                "flops or profile table known before the first core edge");

    new_phase(0);
    if (start_reset != "ref") begin
      repeat (CORE_RESET_CYCLES) @(posedge clk);
      #DRIVE_DELAY;
      rst_n = 1'b1;
    end else begin
      @(posedge clk);
      #DRIVE_DELAY;
    end
    reset_ends();

    coef        = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    write_slice = $urandom_range(0, 3);
    void'($value$plusargs("slice=%d", write_slice));
    stripe      = {30'($urandom()), 2'(write_slice)};
    after_reset(1'b1);

    // Each reset in turn cuts a write to the same stripe, whose table entry is then live
    for (int p = 1; p < PHASES; p++) begin
      new_phase(p);
      cut       = $urandom_range(1, 2 * STRIP_BEATS - 2);
      may_stall = 1'b1;
      write_stripe(16'h0101 + 16'(2 * p), cut);
      may_stall = 1'b0;
      stalled   = 1'b0;
      case (p)
        1:       core_reset();
        2:       reference_reset(1'b0);
        default: reference_reset(1'b1);
      endcase
      after_reset(1'b0);
    end
    finish_run();
  end

  // ============================================================
  // Results
  // ============================================================

  task automatic finish_run();
    $display("xcheck: cycles %0d, samples %0d, state samples %0d, checks %0d, unknown outputs %0d, unknown state %0d, ports open in reset %0d, unknown header fields %0d, unknown payload %0d, other %0d",
             cycle, samples, state_samples, checks, unknown_outputs, unknown_state, closed_faults, header_faults,
             payload_faults, other_faults);
    for (int p = 0; p < PHASES; p++) begin
      $display("xcheck: %s: entry live at the reset %0d, responses %0d, CTRL read 0 %0d, data capsules %0d, parity capsules %0d, header to capsule %0d cycles, data latency %0d cycles",
               phase_names[p], entry_live[p], phase_responses[p], ctrl_zero[p], phase_data[p], phase_parity[p],
               header_waits[p], latencies[p]);
    end
    expect_true(state_samples > 0, other_faults, "engine state was never sampled");
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
      $error("%0d faults", errors);
    end
    $finish;
  endtask

  initial begin
    #20_000_000;
    $display("XCHECK FAIL");
    $fatal(1, "time-out at cycle %0d", cycle);
  end

endmodule
