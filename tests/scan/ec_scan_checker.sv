// ============================================================
// ec_scan_checker.sv   Scan stream source and chain output check
// ============================================================

`timescale 1ns/10ps

module ec_scan_checker #(
  parameter int      CHAINS = 16,
  parameter int      EXTRA  = 64,
  parameter realtime PERIOD = 10ns
) (
  output logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // Inputs change this long before each rising edge, and outputs are sampled this long
  // before the inputs change again, well after the lock-up latches have followed the
  // falling edge.
  localparam realtime SAMPLE_LEAD = 1ns;
  localparam int      REPORTS     = 5;
  localparam int      SEARCH      = 8;

  int   length [CHAINS];
  bit   parity [CHAINS];
  bit   stream [CHAINS][$];
  logic seen   [CHAINS][$];

  // Chain lengths from the trace
  task automatic read_chains();
    string path;
    int    file, index, flops, odd, count;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    count = 0;
    while ($fscanf(file, "%d %d %d", index, flops, odd) == 3) begin
      if (index < 0 || index >= CHAINS || flops < 1) begin
        $fatal(1, "bad line in %s: %0d %0d %0d", path, index, flops, odd);
      end
      length[index] = flops;
      parity[index] = odd[0];
      count++;
    end
    $fclose(file);
    if (count != CHAINS) begin
      $fatal(1, "%s lists %0d chains, not %0d", path, count, CHAINS);
    end
  endtask

  // Delay and parity at which a chain's output follows its input, or -1
  function automatic int matching_delay(int chain, int from, int to, output bit odd);
    for (int delay = from; delay <= to; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit alike = 1;
        for (int cycle = delay; cycle < seen[chain].size() && alike; cycle++) begin
          alike = seen[chain][cycle] === (stream[chain][cycle - delay] ^ flip[0]);
        end
        if (alike) begin
          odd = flip[0];
          return delay;
        end
      end
    end
    return -1;
  endfunction

  int longest, cycles, failures;

  initial begin
    read_chains();
    longest = 0;
    foreach (length[chain]) begin
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + EXTRA;
    clock = 1'b0;
    scan_in = '0;
    $display("scan: %0d chains, longest %0d, %0d shift cycles of %.1f ns", CHAINS, longest, cycles, PERIOD / 1ns);

    // Shift
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream[chain].push_back($urandom_range(1));
        scan_in[chain] = stream[chain][cycle];
      end
      #(SAMPLE_LEAD);
      clock = 1'b1;
      #(PERIOD / 2);
      clock = 1'b0;
      #(PERIOD / 2 - 2 * SAMPLE_LEAD);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
      end
      #(SAMPLE_LEAD);
    end

    // Compare
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int wrong = 0;
      automatic int unknown = 0;
      for (int cycle = length[chain] - 1; cycle < cycles; cycle++) begin
        automatic logic expected = stream[chain][cycle - length[chain] + 1] ^ parity[chain];
        if ($isunknown(seen[chain][cycle])) begin
          unknown++;
        end else if (seen[chain][cycle] !== expected) begin
          wrong++;
        end
        if ((seen[chain][cycle] !== expected) && wrong + unknown <= REPORTS) begin
          $display("FAULT chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, seen[chain][cycle],
                   expected);
        end
      end
      if (wrong + unknown > 0) begin
        bit odd;
        automatic int delay = matching_delay(chain, length[chain] > SEARCH ? length[chain] - 1 - SEARCH : 0,
                                   length[chain] - 1 + SEARCH, odd);
        failures++;
        if (delay >= 0) begin
          $display("FAULT chain %0d: %0d wrong, %0d unknown of %0d; output follows input after %0d cycles, parity %0d",
                   chain, wrong, unknown, cycles - length[chain] + 1, delay + 1, odd);
        end else begin
          $display("FAULT chain %0d: %0d wrong, %0d unknown of %0d; no delay within %0d of %0d fits",
                   chain, wrong, unknown, cycles - length[chain] + 1, SEARCH, length[chain]);
        end
      end else begin
        $display("scan: chain %0d length %0d parity %0d, %0d cycles compared", chain, length[chain],
                 parity[chain], cycles - length[chain] + 1);
      end
    end

    if (failures > 0) begin
      $display("SCAN SIM FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1, "scan shift mismatches");
    end
    $display("SCAN SIM PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
