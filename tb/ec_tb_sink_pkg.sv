// ============================================================
// ec_tb_sink_pkg.sv   Capsule stream receiver and hold checks
// ============================================================

package ec_tb_sink_pkg;

  class capsule_sink;

    int stream;

    // Settings
    int ready_percent = 100;
    bit bursty        = 0;
    int burst_left    = 0;
    bit burst_state   = 1;

    // Port value for this cycle
    logic ready;

    bit           seen_valid;
    logic         seen_first;
    logic         seen_last;
    logic [1:0]   seen_chan;
    logic [511:0] seen_data;
    int           offer_cycle;
    bit           driven_ready;
    bit           held;

    int           errors;
    int           transfers;

    function new(input int n);
      stream       = n;
      ready        = 1'b0;
      driven_ready = 0;
      seen_valid   = 0;
      held         = 0;
      offer_cycle  = 0;
      errors       = 0;
      transfers    = 0;
    endfunction

    function void report(input int cycle, input string text);
      errors++;
      if (errors <= 10) $display("ERROR cycle %0d stream %0d: %s", cycle, stream, text);
    endfunction

    function int error_count();
      return errors;
    endfunction

    // Transfer at the edge that ended the last cycle
    function bit account(output logic b_first, output logic b_last, output logic [1:0] b_chan,
                         output logic [511:0] b_data, output int b_offer);
      bit moved;
      moved   = seen_valid && driven_ready;
      b_first = seen_first;
      b_last  = seen_last;
      b_chan  = seen_chan;
      b_data  = seen_data;
      b_offer = offer_cycle;
      if (moved) transfers++;
      held = seen_valid && !driven_ready;
      return moved;
    endfunction

    // A reset may withdraw an offered beat
    function void forget();
      held       = 0;
      seen_valid = 0;
    endfunction

    function void sample(input logic v, input logic f, input logic l, input logic [1:0] c,
                         input logic [511:0] d, input int cycle, input bit checking);
      if (checking && v !== 1'b0 && v !== 1'b1) report(cycle, "valid is unknown");
      if (checking && held) begin
        if (v !== 1'b1) report(cycle, "offered beat withdrawn before it transferred");
        else if (f !== seen_first || l !== seen_last || c !== seen_chan || d !== seen_data)
          report(cycle, "offered beat changed before it transferred");
      end
      if (v === 1'b1 && !held) offer_cycle = cycle;
      seen_valid = (v === 1'b1);
      seen_first = f;
      seen_last  = l;
      seen_chan  = c;
      seen_data  = d;
    endfunction

    function logic drive();
      bit r;
      if (bursty) begin
        if (burst_left == 0) begin
          burst_state = ($urandom % 100) < 32'(ready_percent);
          burst_left  = 1 + int'($urandom % 12);
        end
        burst_left--;
        r = burst_state;
      end else begin
        r = ($urandom % 100) < 32'(ready_percent);
      end
      driven_ready = r;
      ready        = r;
      return r;
    endfunction

  endclass

endpackage
