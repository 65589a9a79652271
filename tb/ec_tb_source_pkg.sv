// ============================================================
// ec_tb_source_pkg.sv   Beat source with one queue per destination
// ============================================================

package ec_tb_source_pkg;

  import ec_tb_pkg::*;

  class port_source;

    // Settings, changed by the test sequences
    int hole_percent    = 0;
    int unready_percent = 50;
    bit no_holes        = 0;
    bit random_pick     = 0;
    bit dest_enabled [4];

    // Port values for this cycle
    logic         valid;
    logic         first;
    logic         last;
    logic [1:0]   dest;
    logic [511:0] data;

    beat_t queue [4][$];
    int    last_transfer [4];
    int    pace_allow   [4];
    bit    pace_pending [4];
    bit    in_packet    [4];
    int    last_dest;
    bit    presented;
    bit    presented_ready;
    int    presented_dest;
    int    presented_cycle;
    int    transfers;

    // Random picks from a generator of the source's own, seeded for each measured window
    bit          own_picks;
    int unsigned pick_state;

    function new();
      for (int d = 0; d < 4; d++) begin
        dest_enabled[d] = 1;
        pace_allow[d]   = 0;
        pace_pending[d] = 0;
        in_packet[d]    = 0;
        last_transfer[d] = -1000;
      end
      own_picks = 0;
      pick_state = 1;
      last_dest = 0;
      presented = 0;
      transfers = 0;
      valid     = 1'b0;
      first     = 1'b0;
      last      = 1'b0;
      dest      = 2'd0;
      data      = '0;
    endfunction

    function void seed_picks(input int unsigned value);
      own_picks  = 1;
      pick_state = mix32(value) | 1;
    endfunction

    function int unsigned next_pick();
      if (!own_picks) return $urandom;
      pick_state ^= pick_state << 13;
      pick_state ^= pick_state >> 17;
      pick_state ^= pick_state << 5;
      return pick_state;
    endfunction

    function void push(input beat_t b);
      queue[b.dest].push_back(b);
    endfunction

    function void push_front(input beat_t b);
      queue[b.dest].push_front(b);
    endfunction

    function int depth(input int d);
      return queue[d].size();
    endfunction

    function int total_depth();
      return queue[0].size() + queue[1].size() + queue[2].size() + queue[3].size();
    endfunction

    function bit mid_packet(input int d);
      return in_packet[d];
    endfunction

    // Drop the rest of a packet whose first beats have transferred
    function void abandon_packet(input int d);
      while (queue[d].size() > 0 && !queue[d][0].first) void'(queue[d].pop_front());
      in_packet[d] = 0;
    endfunction

    function void release_pace(input int d, input int allow);
      pace_pending[d] = 0;
      pace_allow[d]   = allow;
    endfunction

    // Transfer at the edge that ended the last cycle
    function bit account(output beat_t b);
      b = '0;
      if (presented && presented_ready) begin
        b = queue[presented_dest].pop_front();
        transfers++;
        in_packet[presented_dest] = !b.last;
        last_transfer[presented_dest] = presented_cycle;
        if (b.paced) pace_pending[presented_dest] = 1;
        presented = 0;
        return 1;
      end
      presented = 0;
      return 0;
    endfunction

    function bit eligible(input int d, input int cycle);
      if (!dest_enabled[d] || queue[d].size() == 0) return 0;
      if (queue[d][0].not_before > cycle) return 0;
      if (cycle - last_transfer[d] < queue[d][0].spacing) return 0;
      if (queue[d][0].paced && (pace_pending[d] || pace_allow[d] > cycle)) return 0;
      return 1;
    endfunction

    // A ready destination is always served before an idle or unready beat is shown. Ready destinations
    // are served in turn after the last one served, or with random_pick at random among them.
    function void drive(input logic [3:0] ready, input int cycle, output logic out_valid, output logic out_first,
                        output logic out_last, output logic [1:0] out_dest, output logic [511:0] out_data);
      int pick;
      int fallback;
      int choices [$];
      pick     = -1;
      fallback = -1;
      if ((no_holes || ($urandom % 100) >= 32'(hole_percent))) begin
        for (int i = 1; i <= 4; i++) begin
          int d;
          d = (last_dest + i) % 4;
          if (eligible(d, cycle)) begin
            if (ready[d] === 1'b1) choices.push_back(d);
            else if (fallback < 0) fallback = d;
          end
        end
        if (choices.size() > 0) pick = random_pick ? choices[next_pick() % choices.size()] : choices[0];
        if (pick < 0 && fallback >= 0 && ($urandom % 100) < 32'(unready_percent)) pick = fallback;
      end

      if (pick >= 0) begin
        valid           = 1'b1;
        first           = queue[pick][0].first;
        last            = queue[pick][0].last;
        dest            = 2'(pick);
        data            = queue[pick][0].data;
        presented       = 1;
        presented_dest  = pick;
        presented_cycle = cycle;
        presented_ready = (ready[pick] === 1'b1);
        if (presented_ready) last_dest = pick;
      end else begin
        valid = 1'b0;
        first = 1'($urandom);
        last  = 1'($urandom);
        dest  = 2'($urandom);
        for (int w = 0; w < 16; w++) data[32*w +: 32] = $urandom;
        presented = 0;
      end
      out_valid = valid;
      out_first = first;
      out_last  = last;
      out_dest  = dest;
      out_data  = data;
    endfunction

  endclass

endpackage
