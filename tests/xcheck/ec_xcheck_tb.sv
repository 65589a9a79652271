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
  localparam int RESPONSES         = 8;
  localparam int PROFILE           = 5;
  localparam int REPORT_LIMIT      = 20;
  localparam int DRIVE_DELAY       = 10;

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

  // ============================================================
  // State of the run
  // ============================================================

  bit locked          = 1'b0;
  bit released        = 1'b0;
  bit back_press      = 1'b0;
  int cycle           = 0;
  int release_cycle;
  int samples         = 0;
  int checks          = 0;
  int errors          = 0;
  int unknown_outputs = 0;
  int closed_faults   = 0;
  int header_faults   = 0;
  int payload_faults  = 0;
  int other_faults    = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fault(inout int counter, input string message);
    counter++;
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("FAULT cycle %0d (%0t ps): %s", cycle, $time, message);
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
  // Capsule streams
  // ============================================================

  logic [511:0] write_header;
  int           write_slice;
  int           header_cycle         = -1;
  int           first_data_cycle     = -1;
  int           capsule_header_cycle = -1;
  int           first_payload_cycle  = -1;
  int           responses_seen       = 0;
  int           data_capsules        = 0;
  int           parity_capsules      = 0;
  int           beats_left [4]       = '{0, 0, 0, 0};
  logic [3:0]   capsule_kind [4];
  logic [63:0]  ctrl_read_data;
  bit           ctrl_read_seen       = 1'b0;

  task automatic capsule_beat(input int stream, input logic valid, input logic ready, input logic first,
                              input logic last, input logic chan, input logic [511:0] data);
    int    slice;
    string prefix = $sformatf("cap%0d", stream);

    if (valid !== 1'b1) begin
      return;
    end
    expect_true(!$isunknown(chan), unknown_outputs, {prefix, "_chan unknown while valid"});
    if ($isunknown({first, last, chan})) begin
      return;
    end
    slice = 2 * stream + int'(chan);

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
      expect_true(beats_left[slice] == 0, other_faults,
                  $sformatf("%s slice %0d new capsule inside an unfinished one", prefix, slice));
      capsule_kind[slice] = data[3:0];
      case (data[3:0])
        OP_CFG_RESPONSE: begin
          expect_true(slice == 0 && last, other_faults, "configuration response outside stream 0 channel 0");
          responses_seen++;
          if (data[95:88] == REG_CTRL && data[23:8] == 16'd1) begin
            ctrl_read_seen = 1'b1;
            ctrl_read_data = data[159:96];
          end
        end
        OP_WRITE_DATA, OP_WRITE_PARITY: begin
          expect_true(slice == write_slice && data[23:8] == write_header[23:8], other_faults,
                      $sformatf("%s capsule on slice %0d with tag %h", prefix, slice, data[23:8]));
          if (capsule_header_cycle < 0) begin
            capsule_header_cycle = cycle;
          end
          beats_left[slice] = STRIP_BEATS;
        end
        default: begin
          fault(other_faults, $sformatf("%s slice %0d capsule opcode %0d", prefix, slice, data[3:0]));
        end
      endcase
    end else begin
      expect_true(beats_left[slice] != 0, other_faults,
                  $sformatf("%s slice %0d beat outside a capsule", prefix, slice));
      if (beats_left[slice] != 0) begin
        beats_left[slice]--;
      end
      if (beats_left[slice] == 0) begin
        expect_true(last, other_faults, $sformatf("%s slice %0d capsule longer than a strip", prefix, slice));
        if (capsule_kind[slice] == OP_WRITE_DATA) begin
          data_capsules++;
        end else if (capsule_kind[slice] == OP_WRITE_PARITY) begin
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

  always @(negedge clk) begin
    if (locked) begin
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

      // Ports closed from the first core edge of the reset until 8 cycles after its release
      if (!released || cycle < release_cycle + CLOSED_CYCLES) begin
        expect_true(wr_ready === 4'd0 && rt_ready === 4'd0 && cap0_valid === 1'b0 && cap1_valid === 1'b0,
                    closed_faults,
                    $sformatf("ports open in reset: wr_ready %b rt_ready %b cap0_valid %b cap1_valid %b",
                              wr_ready, rt_ready, cap0_valid, cap1_valid));
      end

      // Write port transfer in this cycle
      wr_taken = wr_valid === 1'b1 && wr_ready[wr_dest] === 1'b1;
      if (wr_taken && wr_first && wr_data[3:0] == OP_FULL_WRITE) begin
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

  // A destination that stays closed ends the traffic, so that the summary still runs
  task automatic send_beat(input logic [1:0] dest, input bit first, input bit last, input logic [511:0] data);
    int waited = 0;
    if (port_stuck) begin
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
    end while (!wr_taken && waited < DRAIN_LIMIT);
    if (!wr_taken) begin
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
  // Sequence
  // ============================================================

  initial begin
    logic [255:0] coef;
    logic [511:0] beat;
    logic [31:0]  stripe;

    // Reference reset, four reference cycles
    repeat (REF_RESET_CYCLES) @(posedge ref_clk);
    @(negedge ref_clk);
    ref_rst_n = 1'b1;

    // PLL lock
    wait (dut.pll_lock === 1'b1);
    locked = 1'b1;
    $display("PLL locked at %0t ps", $time);

    // Before the first core edge, flops and the profile table must still be unknown,
    // or the run does not start from the power-up state it is meant to check.
    expect_true($isunknown(wr_ready) && $isunknown(cap0_valid)
                && $isunknown(dut.u_ingress.u_coef.u_ram.mem[PROFILE]), other_faults,
                "flops or profile table known before the first core edge");

    // Core reset, 16 core cycles with the PLL locked
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #DRIVE_DELAY;
    rst_n         = 1'b1;
    released      = 1'b1;
    release_cycle = cycle;
    $display("core reset released in cycle %0d", release_cycle);

    // Idle window after the reset
    idle(IDLE_CYCLES);

    // CTRL read, then profile and enable
    coef = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    cfg_access(OP_CFG_READ,  16'd1, REG_CTRL,        64'd0);
    cfg_access(OP_CFG_WRITE, 16'd2, REG_COEF_SELECT, 64'(PROFILE));
    for (int k = 0; k < 4; k++) begin
      cfg_access(OP_CFG_WRITE, 16'(3 + k), REG_COEF_DATA0 + 8'(k), coef[64*k +: 64]);
    end
    cfg_access(OP_CFG_WRITE, 16'd7, REG_COEF_COMMIT, 64'd0);
    cfg_access(OP_CFG_WRITE, 16'd8, REG_CTRL,        64'd1);
    for (int wait_cycles = 0; wait_cycles < DRAIN_LIMIT && responses_seen < RESPONSES; wait_cycles++) begin
      next_cycle();
    end
    idle(10);

    // One full-stripe write of one data strip and one parity row
    write_slice = $urandom_range(0, 3);
    void'($value$plusargs("slice=%d", write_slice));
    stripe      = {30'($urandom()), 2'(write_slice)};
    write_header          = '0;
    write_header[3:0]     = OP_FULL_WRITE;
    write_header[23:8]    = 16'h0100;
    write_header[55:24]   = stripe;
    write_header[61:56]   = 6'(PROFILE);
    write_header[71:64]   = 8'h01;
    write_header[75:72]   = 4'h1;
    $display("write to slice %0d, stripe %h, cycle %0d", write_slice, stripe, cycle);
    send_beat(2'(write_slice), 1'b1, 1'b0, write_header);
    for (int k = 0; k < STRIP_BEATS; k++) begin
      for (int w = 0; w < 16; w++) begin
        beat[32*w +: 32] = $urandom();
      end
      send_beat(2'(write_slice), 1'b0, k == STRIP_BEATS - 1, beat);
    end

    // Drain with back-pressure, then a quiet tail
    for (int wait_cycles = 0; wait_cycles < DRAIN_LIMIT && parity_capsules == 0; wait_cycles++) begin
      back_press = first_payload_cycle >= 0;
      next_cycle();
    end
    back_press = 1'b0;
    cap0_ready = 1'b1;
    cap1_ready = 1'b1;
    idle(TAIL_CYCLES);
    finish_run();
  end

  // ============================================================
  // Results
  // ============================================================

  task automatic finish_run();
    int header_wait;
    int latency;

    header_wait = (capsule_header_cycle >= 0 && header_cycle >= 0) ? capsule_header_cycle - header_cycle : -1;
    latency     = (first_payload_cycle >= 0) ? first_payload_cycle - first_data_cycle : -1;

    expect_true(responses_seen == RESPONSES, other_faults,
                $sformatf("%0d of %0d configuration responses", responses_seen, RESPONSES));
    expect_true(ctrl_read_seen && ctrl_read_data === 64'd0, other_faults,
                $sformatf("CTRL read after reset gave %h", ctrl_read_data));
    expect_true(header_wait >= 0, other_faults, "first write header after reset gave no capsule");
    expect_true(latency >= 0 && latency <= LATENCY_LIMIT, other_faults,
                latency < 0 ? "first data beat never reached its capsule port"
                            : $sformatf("first data beat reached its capsule port after %0d cycles", latency));
    expect_true(data_capsules == 1 && parity_capsules == 1, other_faults,
                $sformatf("%0d data and %0d parity capsules, 1 and 1 expected", data_capsules, parity_capsules));

    $display("xcheck: cycles %0d, samples %0d, checks %0d, unknown outputs %0d, ports open in reset %0d, unknown header fields %0d, unknown payload %0d, other %0d",
             cycle, samples, checks, unknown_outputs, closed_faults, header_faults, payload_faults, other_faults);
    $display("xcheck: responses %0d, data capsules %0d, parity capsules %0d, header to capsule %0d cycles, data latency %0d cycles",
             responses_seen, data_capsules, parity_capsules, header_wait, latency);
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
    #5_000_000;
    $display("XCHECK FAIL");
    $fatal(1, "time-out at cycle %0d", cycle);
  end

endmodule
