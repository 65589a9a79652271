// ============================================================
// ec_tb_model_pkg.sv   Engine model, target model and capsule checks
// ============================================================

package ec_tb_model_pkg;

  import ec_tb_pkg::*;
  import ec_tb_source_pkg::*;

  class engine_model;

    port_source front_end;
    port_source targets;

    localparam int MAX_WRITES = 8192;
    localparam int MAX_CAPS   = 24;

    // Packet state on an input port destination
    localparam int PK_IDLE     = 0;
    localparam int PK_WRITE    = 1;
    localparam int PK_DISCARD  = 2;
    localparam int PK_READ     = 3;
    localparam int PK_CUT_READ = 4;

    // ------------------------------------------------------------
    // Errors
    // ------------------------------------------------------------

    int errors;

    function void report(input int cycle, input string text);
      errors++;
      if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    function int error_count();
      return errors;
    endfunction

    // ------------------------------------------------------------
    // Writes
    // ------------------------------------------------------------

    int           write_count;
    int           w_op        [MAX_WRITES];
    int           w_tag       [MAX_WRITES];
    logic [31:0]  w_stripe    [MAX_WRITES];
    int           w_profile   [MAX_WRITES];
    int           w_dmask     [MAX_WRITES];
    int           w_pmask     [MAX_WRITES];
    int unsigned  w_seed      [MAX_WRITES];
    int           w_state     [MAX_WRITES];
    int           w_epoch     [MAX_WRITES];
    int           w_seq_op    [MAX_WRITES][MAX_CAPS];
    int           w_seq_strip [MAX_WRITES][MAX_CAPS];
    int           w_seq_len   [MAX_WRITES];
    int           w_seq_pos   [MAX_WRITES];
    bit           w_seq_done  [MAX_WRITES][MAX_CAPS];
    bit           w_order_reported [MAX_WRITES];
    int           w_remaining [MAX_WRITES];
    bit           w_requested [MAX_WRITES][12];
    bit           w_received  [MAX_WRITES][12];
    bit           w_copy_cut  [MAX_WRITES][12];
    int           w_old_left  [MAX_WRITES];
    int           w_old_done  [MAX_WRITES];
    int           w_clear     [MAX_WRITES];
    int           w_blocker   [MAX_WRITES];
    int           w_header    [MAX_WRITES];
    bit           w_hold      [MAX_WRITES];
    bit           w_measure   [MAX_WRITES];
    bit           w_timed     [MAX_WRITES];
    int           w_latency_worst [MAX_WRITES];
    int           w_latency_beat  [MAX_WRITES];
    int           w_beat_cycle    [MAX_WRITES];
    int           w_gap_low       [MAX_WRITES];
    int           w_gap_high      [MAX_WRITES];
    int           w_pause_low     [MAX_WRITES];
    int           w_caps_in   [MAX_WRITES];
    int           w_started   [MAX_WRITES];
    int           w_first_offer [MAX_WRITES];
    int           w_completed [MAX_WRITES];
    bit           w_settled   [MAX_WRITES];
    int           w_prev_owner [MAX_WRITES];
    int           w_cut_beats [MAX_WRITES];
    bit           w_waited    [MAX_WRITES];
    bit           w_read_cut  [MAX_WRITES];
    bit           w_data_end  [MAX_WRITES];
    bit           w_short     [MAX_WRITES];
    int           tag_owner   [65536];
    int           next_tag;
    int           epoch;

    int           last_writer [4][256];
    logic [511:0] golden      [longint];
    logic [511:0] target      [longint];
    logic [511:0] parity      [longint];
    int           beat_cycle  [longint];

    // ------------------------------------------------------------
    // Engine registers as the specification defines them
    // ------------------------------------------------------------

    bit           enable;
    logic [5:0]   coef_select;
    logic [63:0]  staging       [4];
    bit           staging_known [4];
    logic [255:0] profile_table [64];
    bit           profile_known [64];
    longint       drops_low;
    longint       drops_high;
    longint       return_drops_low  [4];
    longint       return_drops_high [4];
    int unsigned  writes_done [4];

    typedef struct packed {
      int          tag;
      int          addr;
      logic [63:0] data;
      logic        status;
      int          mode;
      longint      low;
      longint      high;
    } response_t;

    response_t    responses [$];
    int           last_commit_cycle;
    int           cfg_mode  [int];
    logic [63:0]  cfg_value [int];
    int           responses_seen;
    int           cfg_serial;
    int           cfg_queued;
    int           cfg_taken;

    // ------------------------------------------------------------
    // Port packet state
    // ------------------------------------------------------------

    int           wp_kind   [4];
    int           wp_write  [4];
    int           wp_beats  [4];
    int           wp_header [4];
    int           release_wait [4];
    int           rp_kind   [4];
    int           rp_write  [4];
    int           rp_strip  [4];
    int           rp_opcode [4];
    int           rp_beats  [4];

    bit           cap_active [8];
    bit           cap_valid  [8];
    bit           cap_cut    [8];
    int           cap_write  [8];
    int           cap_op     [8];
    int           cap_strip  [8];
    int           cap_beat   [8];
    logic [31:0]  cap_stripe [8];
    logic [511:0] cap_buffer [8][64];

    // ------------------------------------------------------------
    // Target model
    // ------------------------------------------------------------

    typedef struct packed {
      int          due;
      int          kind;
      int          tag;
      logic [31:0] stripe;
      int          strip;
      int          count;
      int          opcode;
      int          beats;
      int          serial;
    } return_t;

    return_t      pending [4][$];
    int           return_serial;
    int           read_latency_min       = 64;
    int           read_latency_max       = 64;
    int           parity_latency_min     = 64;
    int           parity_latency_max     = 64;
    int           completion_latency_min = 64;
    int           completion_latency_max = 64;

    // ------------------------------------------------------------
    // Measurements
    // ------------------------------------------------------------

    longint       write_data_beats;
    longint       read_data_beats;
    int           first_readback;
    int           latency_worst;
    int           latency_samples;
    int           timed_samples;
    int           latency_bound = -1;
    bit           forget_done   = 0;
    int           r3_checks;
    int           hazard_checks;
    int           cut_writes;
    int           cut_capsules;
    int           cut_completions;
    int           cut_reads;
    int           cut_hazard_checks;
    int           cut_read_strips;
    int           waited_aborts;

    // ------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------

    function int slice_of(input logic [31:0] stripe);
      return int'(stripe[1:0]);
    endfunction

    function int strip_of_beat(input int dmask, input int n);
      int seen;
      seen = 0;
      for (int j = 0; j < 8; j++) begin
        if ((dmask >> j) & 1) begin
          if (seen == n) return j;
          seen++;
        end
      end
      return -1;
    endfunction

    function logic [511:0] golden_beat(input logic [31:0] stripe, input int strip, input int beat);
      longint key;
      key = store_key(stripe, strip, beat);
      if (golden.exists(key)) return golden[key];
      return initial_beat(stripe, strip, beat);
    endfunction

    function logic [511:0] target_beat(input logic [31:0] stripe, input int strip, input int beat);
      longint key;
      key = store_key(stripe, strip, beat);
      if (target.exists(key)) return target[key];
      return initial_beat(stripe, strip, beat);
    endfunction

    function longint parity_key(input int id, input int row, input int beat);
      return longint'(id) * 1024 + longint'(row) * 64 + longint'(beat);
    endfunction

    function longint beat_key(input int id, input int strip, input int beat);
      return longint'(id) * 1024 + longint'(strip) * 64 + longint'(beat);
    endfunction

    function bit write_open(input int id);
      return w_state[id] == W_LIVE;
    endfunction

    // Completions and READ_DATA that a cut write still waits for
    function int cut_outstanding(input int id);
      int n;
      n = w_started[id] - w_completed[id];
      if (n < 0) n = 0;
      for (int s = 0; s < 12; s++) if (w_requested[id][s] && !w_received[id][s]) n++;
      return n;
    endfunction

    // A cut write keeps its table entry until a later write on the entry has started, which the
    // bench takes as proof that the engine released it
    function bit cut_held(input int id);
      return w_state[id] == W_CUT && !w_settled[id] && w_epoch[id] == epoch;
    endfunction

    // Payload beats of a cut write's WRITE_DATA capsule for one strip, and how many of them carry data.
    // Strips that arrived whole leave whole. The strip that was cut leaves with the beats that arrived
    // and the closing beat of undefined content. A cut on a strip boundary or right after the header
    // leaves that one beat for the next strip, and a cut after 63 beats leaves 64. A packet that the
    // front end ends early has no closing beat of the spine behind its last data beat, so its last
    // capsule ends on that beat. Later strips leave nothing (high of -1).
    function void cut_capsule_limits(input int id, input int strip, output int low, output int high, output int checked);
      int position;
      int whole;
      int part;
      position = -1;
      if (strip >= 0 && strip < 8 && ((w_dmask[id] >> strip) & 1)) begin
        position = 0;
        for (int j = 0; j < strip; j++) position += (w_dmask[id] >> j) & 1;
      end
      whole = w_cut_beats[id] / STRIP_BEATS;
      part  = w_cut_beats[id] % STRIP_BEATS;
      if (position >= 0 && position < whole) begin
        low     = STRIP_BEATS;
        high    = STRIP_BEATS;
        checked = STRIP_BEATS;
      end else if (position == whole) begin
        checked = part;
        low     = (w_short[id] && part > 0) ? part : part + 1;
        high    = low;
      end else begin
        low     = -1;
        high    = -1;
        checked = 0;
      end
    endfunction

    function bit entry_live(input int id);
      return w_state[id] == W_LIVE || cut_held(id);
    endfunction

    // A retry may reuse the tag of the write it replaces, so packets go to the oldest write with
    // that tag and stripe whose entry is still held
    function int owner_of(input int tag, input logic [31:0] stripe);
      int pick;
      pick = -1;
      for (int id = tag_owner[tag]; id >= 0; id = w_prev_owner[id])
        if (w_stripe[id] == stripe && entry_live(id)) pick = id;
      return (pick >= 0) ? pick : tag_owner[tag];
    endfunction

    // A capsule header also names the profile and masks of its write, which tell a retry from the
    // cut write it replaces
    function int capsule_owner(input logic [511:0] h);
      for (int id = tag_owner[hdr_tag(h)]; id >= 0; id = w_prev_owner[id])
        if (w_stripe[id] == hdr_stripe(h) && entry_live(id) && w_profile[id] == hdr_profile(h) &&
            w_dmask[id] == hdr_dmask(h) && w_pmask[id] == hdr_pmask(h)) return id;
      return owner_of(hdr_tag(h), hdr_stripe(h));
    endfunction

    // ------------------------------------------------------------
    // Creation of a write by a test sequence
    // ------------------------------------------------------------

    function int new_write(input int op, input logic [31:0] stripe, input int profile,
                           input int dmask, input int pmask, input int tag = -1);
      int id;
      id = write_count;
      write_count++;
      if (id >= MAX_WRITES) begin
        report(0, "testbench write table full");
        return 0;
      end
      w_op[id]        = op;
      if (tag >= 0) begin
        w_tag[id] = tag;
      end else begin
        w_tag[id] = next_tag;
        next_tag  = (next_tag % 16'hBFFF) + 1;
      end
      w_prev_owner[id]     = tag_owner[w_tag[id]];
      tag_owner[w_tag[id]] = id;
      w_stripe[id]    = stripe;
      w_profile[id]   = profile;
      w_dmask[id]     = dmask;
      w_pmask[id]     = pmask;
      w_seed[id]      = $urandom;
      w_state[id]     = W_NEW;
      w_seq_len[id]   = 0;
      w_seq_pos[id]   = 0;
      w_blocker[id]   = -1;
      w_header[id]    = -1;
      w_clear[id]     = -1;
      w_old_done[id]  = -1;
      w_hold[id]      = 0;
      w_measure[id]   = 0;
      w_timed[id]     = 0;
      w_latency_worst[id] = -1;
      w_latency_beat[id]  = -1;
      w_beat_cycle[id]    = -1;
      w_gap_low[id]       = 1 << 30;
      w_gap_high[id]      = 0;
      w_pause_low[id]     = 1 << 30;
      w_caps_in[id]   = 0;
      w_started[id]   = 0;
      w_first_offer[id] = -1;
      w_completed[id] = 0;
      w_settled[id]   = 0;
      w_cut_beats[id] = 0;
      w_waited[id]    = 0;
      w_read_cut[id]  = 0;
      w_data_end[id]  = 0;
      w_short[id]     = 0;
      for (int s = 0; s < 12; s++) begin
        w_requested[id][s] = 0;
        w_received[id][s]  = 0;
        w_copy_cut[id][s]  = 0;
      end
      return id;
    endfunction

    function logic [511:0] write_header(input int id);
      return make_header(w_op[id], w_tag[id], w_stripe[id], w_profile[id], w_dmask[id], w_pmask[id], 0, 0);
    endfunction

    function logic [511:0] write_beat(input int id, input int strip, input int beat);
      return pattern_beat(w_seed[id], strip, beat);
    endfunction

    function logic [511:0] capsule_header(input int id, input int op, input int strip);
      logic [511:0] h;
      h = make_header(op, w_tag[id], w_stripe[id], w_profile[id], w_dmask[id], w_pmask[id], strip, 0);
      h[191:184] = w_stripe[id][7:0] + 8'(strip);
      return h;
    endfunction

    function int live_entries(input int s);
      int n;
      n = 0;
      for (int id = 0; id < write_count; id++)
        if (slice_of(w_stripe[id]) == s && (w_state[id] == W_LIVE || (cut_held(id) && cut_outstanding(id) > 0))) n++;
      return n;
    endfunction

    function int open_writes();
      int n;
      n = 0;
      for (int id = 0; id < write_count; id++) if (w_state[id] == W_LIVE) n++;
      return n;
    endfunction

    function string describe_open();
      for (int id = 0; id < write_count; id++) begin
        if (w_state[id] == W_LIVE)
          return $sformatf("first open write: tag %h stripe %h opcode %0d dmask %h pmask %h, %0d of %0d capsules seen, %0d completions missing, %0d old strips missing",
                           w_tag[id], w_stripe[id], w_op[id], w_dmask[id], w_pmask[id], w_seq_pos[id], w_seq_len[id],
                           w_remaining[id], w_old_left[id]);
      end
      return "no open write";
    endfunction

    function bit config_idle();
      return cfg_taken == cfg_queued && responses.size() == 0;
    endfunction

    function int pending_returns();
      return pending[0].size() + pending[1].size() + pending[2].size() + pending[3].size();
    endfunction

    function bit quiet();
      if (open_writes() != 0 || responses.size() != 0 || pending_returns() != 0) return 0;
      for (int ch = 0; ch < 8; ch++) if (cap_active[ch]) return 0;
      return 1;
    endfunction

    // ------------------------------------------------------------
    // Expected capsules and parity at the header's transfer
    // ------------------------------------------------------------

    function void accept_write(input int id, input int cycle);
      int           n;
      int           s;
      int           index;
      logic [255:0] coef;
      logic [511:0] acc [4];
      logic [511:0] power [8];
      logic [511:0] fresh;
      logic [511:0] delta;
      longint       key;

      s     = slice_of(w_stripe[id]);
      index = int'(w_stripe[id][9:2]);
      if (!profile_known[w_profile[id]]) report(cycle, $sformatf("testbench uses profile %0d before writing it", w_profile[id]));
      coef        = profile_table[w_profile[id]];
      w_state[id] = W_LIVE;
      w_epoch[id] = epoch;
      w_header[id] = cycle;
      w_remaining[id] = popcount8(w_dmask[id]) + popcount8(w_pmask[id]);

      // Capsule order within the write
      n = 0;
      if (w_op[id] == OP_PARTIAL_WRITE) begin
        for (int j = 0; j < 8; j++) if ((w_dmask[id] >> j) & 1) begin
          w_seq_op[id][n] = OP_READ_REQUEST; w_seq_strip[id][n] = j; n++;
        end
        for (int r = 0; r < 4; r++) if ((w_pmask[id] >> r) & 1) begin
          w_seq_op[id][n] = OP_READ_REQUEST; w_seq_strip[id][n] = 8 + r; n++;
        end
      end
      for (int j = 0; j < 8; j++) if ((w_dmask[id] >> j) & 1) begin
        w_seq_op[id][n] = OP_WRITE_DATA; w_seq_strip[id][n] = j; n++;
      end
      for (int r = 0; r < 4; r++) if ((w_pmask[id] >> r) & 1) begin
        w_seq_op[id][n] = OP_WRITE_PARITY; w_seq_strip[id][n] = 8 + r; n++;
      end
      w_seq_len[id] = n;
      w_seq_pos[id] = 0;
      for (int k = 0; k < MAX_CAPS; k++) w_seq_done[id][k] = 0;
      w_order_reported[id] = 0;
      w_old_left[id] = (w_op[id] == OP_PARTIAL_WRITE) ? popcount8(w_dmask[id]) : 0;

      // Hazard on the table index
      w_blocker[id] = -1;
      if (last_writer[s][index] >= 0 && entry_live(last_writer[s][index])) w_blocker[id] = last_writer[s][index];
      last_writer[s][index] = id;

      // Parity over GF(2^8)
      for (int k = 0; k < STRIP_BEATS; k++) begin
        for (int r = 0; r < 4; r++)
          acc[r] = (w_op[id] == OP_PARTIAL_WRITE) ? golden_beat(w_stripe[id], 8 + r, k) : '0;
        for (int j = 0; j < 8; j++) begin
          if ((w_dmask[id] >> j) & 1) begin
            fresh = write_beat(id, j, k);
            delta = (w_op[id] == OP_PARTIAL_WRITE) ? (golden_beat(w_stripe[id], j, k) ^ fresh) : fresh;
            power[0] = delta;
            for (int i = 1; i < 8; i++) power[i] = gf_xtime(power[i-1]);
            for (int r = 0; r < 4; r++) begin
              logic [7:0] c;
              c = coef_of(coef, r, j);
              for (int i = 0; i < 8; i++) if (c[i]) acc[r] ^= power[i];
            end
            key = store_key(w_stripe[id], j, k);
            golden[key] = fresh;
          end
        end
        for (int r = 0; r < 4; r++) begin
          if ((w_pmask[id] >> r) & 1) begin
            parity[parity_key(id, r, k)] = acc[r];
            key = store_key(w_stripe[id], 8 + r, k);
            golden[key] = acc[r];
          end
        end
      end
    endfunction

    // ------------------------------------------------------------
    // Configuration model
    // ------------------------------------------------------------

    function void config_packet(input logic [511:0] h, input int cycle);
      response_t   e;
      int          op;
      int          addr;
      logic [63:0] wdata;
      int          mode;
      op    = hdr_opcode(h);
      addr  = hdr_addr(h);
      wdata = hdr_wdata(h);
      mode  = cfg_mode.exists(hdr_tag(h)) ? cfg_mode[hdr_tag(h)] : CHECK_MODEL;

      e.tag    = hdr_tag(h);
      e.addr   = addr;
      e.data   = '0;
      e.status = 1'b0;
      e.mode   = CHECK_VALUE;
      e.low    = 0;
      e.high   = 0;

      if (addr >= REG_SLICE_BASE && addr < REG_SLICE_BASE + 64 && ((addr - REG_SLICE_BASE) % 16) <= 2) begin
        int s;
        s = (addr - REG_SLICE_BASE) / 16;
        if (op == OP_CFG_READ) begin
          case ((addr - REG_SLICE_BASE) % 16)
            0: begin
              e.data = 64'(writes_done[s]);
            end
            1: begin
              e.mode = CHECK_MODEL;
              e.low  = return_drops_low[s];
              e.high = return_drops_high[s];
            end
            default: e.data = 64'((live_entries(s) > 255) ? 255 : live_entries(s)) << 8;
          endcase
        end
      end else begin
        case (addr)
          REG_ID:
            if (op == OP_CFG_READ) e.data = ENGINE_ID;
          REG_CTRL:
            if (op == OP_CFG_READ) e.data = 64'(enable);
            else enable = wdata[0];
          REG_STATUS:
            if (op == OP_CFG_READ) e.data = 64'd1;
          REG_DROPS:
            if (op == OP_CFG_READ) begin
              e.mode = CHECK_MODEL;
              e.low  = drops_low;
              e.high = drops_high;
            end
          REG_COEF_SELECT:
            if (op == OP_CFG_READ) e.data = 64'(coef_select);
            else coef_select = wdata[5:0];
          REG_COEF_DATA0, REG_COEF_DATA0 + 1, REG_COEF_DATA0 + 2, REG_COEF_DATA0 + 3: begin
            int w;
            w = addr - REG_COEF_DATA0;
            if (op == OP_CFG_READ) begin
              e.data = staging[w];
              if (!staging_known[w]) e.mode = CHECK_NONE;
            end else begin
              staging[w]       = wdata;
              staging_known[w] = 1;
            end
          end
          REG_COEF_COMMIT:
            if (op == OP_CFG_WRITE) begin
              last_commit_cycle = cycle;
              profile_table[coef_select] = {staging[3], staging[2], staging[1], staging[0]};
              profile_known[coef_select] = staging_known[0] && staging_known[1] && staging_known[2] && staging_known[3];
            end
          REG_COEF_LOAD:
            if (op == OP_CFG_WRITE) begin
              for (int w = 0; w < 4; w++) begin
                staging[w]       = profile_table[coef_select][64*w +: 64];
                staging_known[w] = profile_known[coef_select];
              end
            end
          default:
            e.status = 1'b1;
        endcase
      end

      // Counters move while traffic runs, so the test chooses how to compare them
      if (mode == CHECK_NONE) begin
        e.mode = CHECK_NONE;
      end else if (mode == CHECK_VALUE) begin
        e.mode = CHECK_VALUE;
        e.data = cfg_value[hdr_tag(h)];
      end
      responses.push_back(e);
    endfunction

    function void check_response(input logic [511:0] data, input int cycle);
      response_t    e;
      logic [511:0] expect_fields;
      logic [511:0] mask;
      responses_seen++;
      if (responses.size() == 0) begin
        report(cycle, $sformatf("configuration response with no request pending (tag %h)", hdr_tag(data)));
        return;
      end
      e = responses.pop_front();
      if (hdr_tag(data) != e.tag || hdr_addr(data) != e.addr) begin
        report(cycle, $sformatf("configuration response out of order: tag %h addr %h, expected tag %h addr %h",
                                hdr_tag(data), hdr_addr(data), e.tag, e.addr));
        return;
      end
      if (data[160] !== e.status)
        report(cycle, $sformatf("configuration response status %b at address %h, expected %b", data[160], e.addr, e.status));
      mask           = '1;
      mask[159:96]   = '0;
      expect_fields  = make_cfg_header(OP_CFG_RESPONSE, e.tag, e.addr, 64'd0);
      expect_fields[160] = e.status;
      if ((data & mask) !== (expect_fields & mask))
        report(cycle, $sformatf("configuration response fields other than data differ at address %h: got %h", e.addr, data[255:0]));
      case (e.mode)
        CHECK_VALUE:
          if (hdr_wdata(data) !== e.data)
            report(cycle, $sformatf("register %h read %h, expected %h", e.addr, hdr_wdata(data), e.data));
        CHECK_MODEL:
          if ($isunknown(hdr_wdata(data)) || longint'(hdr_wdata(data)) < e.low || longint'(hdr_wdata(data)) > e.high)
            report(cycle, $sformatf("counter %h read %0d, expected %0d to %0d", e.addr, hdr_wdata(data), e.low, e.high));
        default: if ($isunknown(hdr_wdata(data)))
          report(cycle, $sformatf("register %h read data is unknown", e.addr));
      endcase
    endfunction

    // ------------------------------------------------------------
    // Write port
    // ------------------------------------------------------------

    function void on_write_beat(input beat_t b, input int cycle);
      int d;
      int op;
      d = b.dest;
      if (b.first) begin
        if (wp_kind[d] == PK_WRITE && w_state[wp_write[d]] == W_LIVE) cut_write(wp_write[d], cycle);
        wp_header[d] = cycle;
        wp_kind[d]   = PK_IDLE;
        op           = hdr_opcode(b.data);
        if (op == OP_CFG_WRITE || op == OP_CFG_READ) begin
          if (b.packet == -2) cfg_taken++;
          config_packet(b.data, cycle);
        end else if (op == OP_FULL_WRITE || op == OP_PARTIAL_WRITE) begin
          int id;
          logic [31:0] stripe;
          id     = (b.packet >= 0) ? b.packet : tag_owner[hdr_tag(b.data)];
          stripe = hdr_stripe(b.data);
          if (id < 0 || w_state[id] != W_NEW) begin
            report(cycle, "testbench sent a write header twice");
          end else if (d != slice_of(stripe) || hdr_dmask(b.data) == 0 || hdr_pmask(b.data) == 0 || !enable ||
                       b.last) begin
            w_state[id] = W_DROPPED;
            drops_low++;
            drops_high++;
            wp_kind[d] = PK_DISCARD;
          end else begin
            accept_write(id, cycle);
            wp_kind[d]  = PK_WRITE;
            wp_write[d] = id;
            wp_beats[d] = 0;
            if (op == OP_PARTIAL_WRITE) release_wait[d] = id;
          end
        end else begin
          drops_low++;
          drops_high++;
          wp_kind[d] = PK_DISCARD;
        end
      end else begin
        case (wp_kind[d])
          PK_IDLE: begin
            // Rest of a packet cut by a reset: the engine may or may not count it
            drops_high++;
            wp_kind[d] = PK_DISCARD;
          end
          PK_WRITE: begin
            int id;
            int strip;
            id    = wp_write[d];
            strip = strip_of_beat(w_dmask[id], wp_beats[d] / STRIP_BEATS);
            if ((w_measure[id] && b.paced) || w_timed[id]) beat_cycle[beat_key(id, strip, wp_beats[d] % STRIP_BEATS)] = cycle;
            if (w_timed[id] && w_beat_cycle[id] >= 0) begin
              int gap;
              gap = cycle - w_beat_cycle[id];
              if (wp_beats[d] % STRIP_BEATS == STRIP_BEATS - 1) begin
                if (gap < w_pause_low[id]) w_pause_low[id] = gap;
              end else if (wp_beats[d] % STRIP_BEATS != 0) begin
                if (gap < w_gap_low[id]) w_gap_low[id] = gap;
                if (gap > w_gap_high[id]) w_gap_high[id] = gap;
              end
            end
            w_beat_cycle[id] = cycle;
            wp_beats[d]++;
            write_data_beats++;
            if (b.last && wp_beats[d] < STRIP_BEATS * popcount8(w_dmask[id])) w_short[id] = 1;
            if (b.last) w_data_end[id] = 1;
            if (b.last && (w_short[id] || w_read_cut[id])) cut_write(id, cycle);
          end
          default: ;
        endcase
      end
      if (b.last) wp_kind[d] = PK_IDLE;
    endfunction

    // A write packet cut by a header for its destination, or ended early by its last bit, leaves its
    // stripe undefined. Its strips that arrived whole leave as whole capsules, and the strip that was cut
    // leaves short (cut_capsule_limits). A write still waiting on the hazard table sends nothing. A write
    // whose old data was cut on the return port ends here too, after all its data. The targets complete
    // every capsule, and the entry is held until those completions and the outstanding READ_DATA are back.
    // Stored strips and expected parity of a finished write to a stripe that no later write uses,
    // dropped to bound the memory of long runs
    function void forget_write(input int id);
      for (int strip = 0; strip < 12; strip++) begin
        for (int k = 0; k < STRIP_BEATS; k++) begin
          golden.delete(store_key(w_stripe[id], strip, k));
          target.delete(store_key(w_stripe[id], strip, k));
          if (strip < 4) parity.delete(parity_key(id, strip, k));
        end
      end
    endfunction

    function void cut_write(input int id, input int cycle);
      int d;
      int b;
      d           = slice_of(w_stripe[id]);
      b           = w_blocker[id];
      w_cut_beats[id] = (wp_kind[d] == PK_WRITE && wp_write[d] == id) ? wp_beats[d] : 0;
      w_waited[id]    = w_seq_pos[id] == 0 && w_started[id] == 0 && b >= 0 &&
                        (w_state[b] == W_LIVE || (w_state[b] == W_CUT && cut_held(b) && cut_outstanding(b) > 0));
      if (w_waited[id]) waited_aborts++;
      w_state[id] = W_CUT;
      w_clear[id] = cycle;
      cut_writes++;
      drops_high++;
      if (release_wait[d] == id) release_wait[d] = -1;
      for (int strip = 0; strip < 12; strip++)
        for (int k = 0; k < STRIP_BEATS; k++) golden.delete(store_key(w_stripe[id], strip, k));
    endfunction

    // ------------------------------------------------------------
    // Return port
    // ------------------------------------------------------------

    function void on_return_beat(input beat_t b, input int cycle);
      int d;
      int op;
      d = b.dest;
      if (b.first) begin
        int          id;
        logic [31:0] stripe;
        int          strip;
        // READ_DATA cut by this header is not an arrived strip: the write waits for it whole, and the
        // beats already accumulated leave it to end without parity
        if (rp_kind[d] == PK_READ && write_open(rp_write[d])) begin
          w_received[rp_write[d]][rp_strip[d]] = 0;
          w_read_cut[rp_write[d]] = 1;
          cut_read_strips++;
          // Old parity cut after the write's last data beat ends the write at once, and every strip of
          // its data has arrived whole
          if (w_data_end[rp_write[d]]) begin
            cut_write(rp_write[d], cycle);
            w_cut_beats[rp_write[d]] = STRIP_BEATS * popcount8(w_dmask[rp_write[d]]);
          end
        end else if ((rp_kind[d] == PK_READ || rp_kind[d] == PK_CUT_READ) && cut_held(rp_write[d])) begin
          // Nor is it for an aborted write, whose entry still waits for the strip. Whether
          // RETURN_DROPS counts the cut copy is not stated.
          w_received[rp_write[d]][rp_strip[d]] = 0;
          w_copy_cut[rp_write[d]][rp_strip[d]] = 1;
          if (rp_kind[d] == PK_CUT_READ) cut_reads--;
          cut_read_strips++;
          return_drops_high[d]++;
        end
        op     = hdr_opcode(b.data);
        stripe = hdr_stripe(b.data);
        id     = owner_of(hdr_tag(b.data), stripe);
        strip  = hdr_strip(b.data);
        rp_beats[d]  = 0;
        rp_kind[d]   = PK_DISCARD;
        rp_opcode[d] = op;
        if (id >= 0 && cut_held(id) && w_stripe[id] == stripe && slice_of(stripe) == d &&
            (op == OP_COMPLETION || (op == OP_READ_DATA && strip < 12 && w_requested[id][strip] && !w_received[id][strip]))) begin
          // Read data of a cut write is consumed without effect and not counted. It counts from its
          // header, and no longer if the packet is cut.
          if (op == OP_READ_DATA) begin
            // Taken as a copy of a strip that has arrived, the whole copy behind a cut one would be
            // dropped and counted, so the count may be one higher
            if (w_copy_cut[id][strip]) return_drops_high[d]++;
            w_received[id][strip] = 1;
            cut_reads++;
            rp_kind[d]  = PK_CUT_READ;
            rp_write[d] = id;
            rp_strip[d] = strip;
          end else begin
            w_completed[id] += hdr_count(b.data);
            cut_completions += hdr_count(b.data);
          end
          w_clear[id] = cycle;
        end else if (op == OP_READ_DATA) begin
          if (id >= 0 && write_open(id) && w_op[id] == OP_PARTIAL_WRITE && w_stripe[id] == stripe &&
              slice_of(stripe) == d && strip < 12 && w_requested[id][strip] && !w_received[id][strip]) begin
            rp_kind[d]  = PK_READ;
            rp_write[d] = id;
            rp_strip[d] = strip;
            w_received[id][strip] = 1;
          end else begin
            return_drops_low[d]++;
            return_drops_high[d]++;
          end
        end else if (op == OP_COMPLETION) begin
          if (id >= 0 && write_open(id) && w_stripe[id] == stripe && slice_of(stripe) == d) begin
            w_remaining[id] -= hdr_count(b.data);
            w_completed[id] += hdr_count(b.data);
            if (w_remaining[id] <= 0) begin
              w_state[id] = W_DONE;
              w_clear[id] = cycle;
              writes_done[d]++;
              if (forget_done) forget_write(id);
            end
          end else begin
            return_drops_low[d]++;
            return_drops_high[d]++;
          end
        end else begin
          return_drops_low[d]++;
          return_drops_high[d]++;
        end
      end else begin
        if (rp_kind[d] == PK_IDLE) begin
          return_drops_high[d]++;
          rp_kind[d]   = PK_DISCARD;
          rp_opcode[d] = -1;
        end
      end
      if (!b.first && rp_opcode[d] == OP_READ_DATA) read_data_beats++;
      if (!b.first) rp_beats[d]++;
      if (b.last) begin
        if (rp_kind[d] == PK_READ) begin
          int id;
          id = rp_write[d];
          if (rp_strip[d] < 8 && write_open(id)) begin
            w_old_left[id]--;
            if (w_old_left[id] == 0) begin
              w_old_done[id] = cycle;
              if (release_wait[d] == id) release_wait[d] = -1;
            end
          end
          if (first_readback < 0) first_readback = cycle;
        end
        rp_kind[d] = PK_IDLE;
      end
    endfunction

    // ------------------------------------------------------------
    // Ready rules of the write port
    // ------------------------------------------------------------

    function void check_ready(input logic [3:0] ready, input int cycle);
      for (int d = 0; d < 4; d++) begin
        if (ready[d] === 1'b1 && wp_header[d] == cycle - 1)
          report(cycle, $sformatf("wr_ready[%0d] is 1 in the cycle after a header transferred", d));
        if (ready[d] === 1'b1 && release_wait[d] >= 0)
          report(cycle, $sformatf("wr_ready[%0d] is 1 before all old data of the partial write with tag %h was returned",
                                  d, w_tag[release_wait[d]]));
      end
    endfunction

    // ------------------------------------------------------------
    // Capsule streams
    // ------------------------------------------------------------

    // A stream carries four channels: bit 0 of capN_chan names the slice, bit 1 its WRITE_DATA channel (0) or
    // its READ_REQUEST and WRITE_PARITY channel (1). Capsule state is kept for each channel, index ch.
    function void on_capsule_beat(input int stream, input logic first, input logic last, input logic [1:0] chan,
                                   input logic [511:0] data, input int offer, input int cycle);
      int s;
      int ch;
      int lane;
      if ($isunknown(chan)) begin
        report(cycle, $sformatf("stream %0d channel is unknown", stream));
        return;
      end
      s    = 2 * stream + int'(chan[0]);
      lane = int'(chan[1]);
      ch   = 2 * s + lane;
      if (first === 1'b1 && stream == 0 && chan == 2'd0 && hdr_opcode(data) == OP_CFG_RESPONSE) begin
        if (cap_active[0]) report(cycle, "configuration response placed inside a WRITE_DATA capsule of slice 0");
        if (last !== 1'b1) report(cycle, "configuration response is longer than one beat");
        check_response(data, cycle);
        return;
      end
      if (first === 1'b1) begin
        int           id;
        int           op;
        int           want_op;
        int           want_strip;
        int           next;
        logic [511:0] want;
        if (cap_active[ch]) report(cycle, $sformatf("slice %0d started a capsule inside another on channel %0d", s, lane));
        cap_active[ch] = 0;
        op = hdr_opcode(data);
        id = capsule_owner(data);
        if (op == OP_CFG_RESPONSE) begin
          report(cycle, $sformatf("configuration response on channel %0d of slice %0d", lane, s));
          return;
        end
        if (op != OP_WRITE_DATA && op != OP_WRITE_PARITY && op != OP_READ_REQUEST) begin
          report(cycle, $sformatf("slice %0d capsule with opcode %0d", s, op));
          return;
        end
        if ((op == OP_WRITE_DATA) != (lane == 0))
          report(cycle, $sformatf("slice %0d sent opcode %0d on channel %0d", s, op, lane));
        cap_active[ch] = (op != OP_READ_REQUEST) && (last !== 1'b1);
        cap_valid[ch]  = 0;
        cap_op[ch]     = op;
        cap_strip[ch]  = hdr_strip(data);
        cap_stripe[ch] = hdr_stripe(data);
        cap_beat[ch]   = 0;
        cap_write[ch]  = id;
        cap_cut[ch]    = 0;
        if (id >= 0 && w_stripe[id] == hdr_stripe(data) && op != OP_READ_REQUEST) w_started[id]++;
        if (id >= 0 && w_stripe[id] == hdr_stripe(data) && w_first_offer[id] < 0) w_first_offer[id] = offer;
        if (id >= 0 && w_state[id] == W_CUT && w_stripe[id] == hdr_stripe(data)) begin
          cap_cut[ch]    = 1;
          cut_capsules++;
          if (slice_of(w_stripe[id]) != s)
            report(cycle, $sformatf("capsule of stripe %h on the channel of slice %0d", w_stripe[id], s));
          if (!cut_held(id))
            report(cycle, $sformatf("slice %0d capsule for tag %h of a cut write after its table entry was released", s,
                                    hdr_tag(data)));
          if (w_waited[id]) begin
            report(cycle, $sformatf("slice %0d sent opcode %0d strip %0d of tag %h, a write aborted while it waited on the hazard table",
                                    s, op, hdr_strip(data), hdr_tag(data)));
          end else if (op == OP_WRITE_DATA) begin
            int low;
            int high;
            int checked;
            cut_capsule_limits(id, hdr_strip(data), low, high, checked);
            if (high < 0)
              report(cycle, $sformatf("slice %0d tag %h sent WRITE_DATA strip %0d, which its cut packet never reached",
                                      s, hdr_tag(data), hdr_strip(data)));
            else if (last === 1'b1)
              report(cycle, $sformatf("slice %0d tag %h cut WRITE_DATA strip %0d ends at its header", s, hdr_tag(data),
                                      hdr_strip(data)));
          end
          // Parity leaves only after the last data beat, which a cut write never delivers
          if (op == OP_WRITE_PARITY)
            report(cycle, $sformatf("slice %0d sent parity row %0d of tag %h, a write whose packet was cut", s,
                                    hdr_strip(data) - 8, hdr_tag(data)));
          if (op != OP_READ_REQUEST && last === 1'b1) complete_capsule(ch, cycle);
        end else if (id < 0 || w_state[id] == W_NEW || w_state[id] == W_DROPPED) begin
          report(cycle, $sformatf("slice %0d capsule for tag %h that names no accepted write", s, hdr_tag(data)));
        end else if (w_state[id] == W_ABORTED || w_epoch[id] != epoch) begin
          report(cycle, $sformatf("slice %0d capsule for tag %h of a write cut by a core reset", s, hdr_tag(data)));
        end else if (slice_of(w_stripe[id]) != s) begin
          report(cycle, $sformatf("capsule of stripe %h on the channel of slice %0d", w_stripe[id], s));
        end else if (w_seq_pos[id] >= w_seq_len[id]) begin
          report(cycle, $sformatf("slice %0d sent more capsules than expected for tag %h", s, w_tag[id]));
        end else begin
          int found;

          // Order holds within each channel. A capsule out of order is reported once and then checked
          // where it belongs.
          next = -1;
          for (int k = w_seq_pos[id]; k < w_seq_len[id] && next < 0; k++)
            if (!w_seq_done[id][k] && (w_seq_op[id][k] == OP_WRITE_DATA) == (op == OP_WRITE_DATA)) next = k;
          want_op    = (next >= 0) ? w_seq_op[id][next] : -1;
          want_strip = (next >= 0) ? w_seq_strip[id][next] : -1;
          found = -1;
          for (int k = w_seq_pos[id]; k < w_seq_len[id] && found < 0; k++)
            if (!w_seq_done[id][k] && w_seq_op[id][k] == op && w_seq_strip[id][k] == hdr_strip(data)) found = k;
          if (found != next && !w_order_reported[id]) begin
            w_order_reported[id] = 1;
            report(cycle, $sformatf("slice %0d tag %h capsule on channel %0d is opcode %0d strip %0d, expected opcode %0d strip %0d",
                                    s, w_tag[id], lane, op, hdr_strip(data), want_op, want_strip));
          end
          if (found < 0)
            report(cycle, $sformatf("slice %0d tag %h capsule opcode %0d strip %0d is not one the write needs",
                                    s, w_tag[id], op, hdr_strip(data)));
          if (found >= 0) begin
            want = capsule_header(id, op, hdr_strip(data));
            if (data !== want)
              report(cycle, $sformatf("slice %0d tag %h capsule header differs: got %h expected %h",
                                      s, w_tag[id], data[191:0], want[191:0]));
            cap_valid[ch] = 1;
            w_seq_done[id][found] = 1;
            while (w_seq_pos[id] < w_seq_len[id] && w_seq_done[id][w_seq_pos[id]]) w_seq_pos[id]++;
          end

          // Writes to one table index run one after the other. A cut write in the way holds the entry
          // until its own returns are back, and the write it waited on still holds it too.
          if (w_blocker[id] >= 0) hazard_checks++;
          for (int b = w_blocker[id]; b >= 0; b = (w_state[b] == W_CUT) ? w_blocker[b] : -1) begin
            if (w_state[b] == W_CUT) begin
              cut_hazard_checks++;
              if (cut_outstanding(b) != 0 || offer <= w_clear[b])
                report(cycle, $sformatf("slice %0d tag %h sent a capsule before the completions and read data of the cut write (tag %h) to its table entry were back (%0d still due)",
                                        s, w_tag[id], w_tag[b], cut_outstanding(b)));
              w_settled[b] = 1;
            end else if (w_state[b] != W_DONE || offer <= w_clear[b]) begin
              report(cycle, $sformatf("slice %0d tag %h sent a capsule before the earlier write (tag %h) to its table entry cleared",
                                      s, w_tag[id], w_tag[b]));
            end
          end

          // New data of a partial write only after all old data is in
          if (op == OP_WRITE_DATA && w_op[id] == OP_PARTIAL_WRITE) begin
            r3_checks++;
            if (w_old_left[id] != 0 || offer <= w_old_done[id])
              report(cycle, $sformatf("slice %0d tag %h WRITE_DATA left before all old data was returned", s, w_tag[id]));
          end
        end
        if (op == OP_READ_REQUEST) begin
          if (last !== 1'b1) report(cycle, $sformatf("slice %0d READ_REQUEST is longer than one beat", s));
          if (id >= 0 && hdr_strip(data) < 12) w_requested[id][hdr_strip(data)] = 1;
          schedule_read(s, hdr_tag(data), hdr_stripe(data), hdr_strip(data), cycle);
        end else if (last === 1'b1 && !cap_cut[ch]) begin
          report(cycle, $sformatf("slice %0d capsule ends at its header", s));
        end
        return;
      end

      // Payload beat
      if (!cap_active[ch]) begin
        report(cycle, $sformatf("slice %0d payload beat outside a capsule", s));
        return;
      end
      begin
        int           id;
        int           k;
        logic [511:0] want;
        id = cap_write[ch];
        k  = cap_beat[ch];
        if (cap_cut[ch] || (id >= 0 && w_state[id] == W_CUT)) begin
          int low;
          int high;
          int checked;
          low  = -1;
          high = -1;
          if (cap_op[ch] == OP_WRITE_DATA && id >= 0 && w_state[id] == W_CUT && !w_waited[id]) begin
            cut_capsule_limits(id, cap_strip[ch], low, high, checked);
            want = write_beat(id, cap_strip[ch], k);
            if (k < checked && data !== want)
              report(cycle, $sformatf("slice %0d tag %h cut write data strip %0d beat %0d differs: got %h expected %h", s,
                                      w_tag[id], cap_strip[ch], k, data[127:0], want[127:0]));
          end
          cap_beat[ch]++;
          if (last === 1'b1 || k == STRIP_BEATS - 1) begin
            if (high >= 0 && (k + 1 < low || k + 1 > high))
              report(cycle, $sformatf("slice %0d tag %h cut WRITE_DATA strip %0d has %0d payload beats, expected %0d to %0d",
                                      s, w_tag[id], cap_strip[ch], k + 1, low, high));
            if (last !== 1'b1) report(cycle, $sformatf("slice %0d capsule runs past 64 payload beats", s));
            cap_active[ch] = 0;
            complete_capsule(ch, cycle);
          end
          return;
        end
        cap_buffer[ch][k] = data;
        if (cap_valid[ch]) begin
          if (cap_op[ch] == OP_WRITE_DATA) want = write_beat(id, cap_strip[ch], k);
          else                            want = parity[parity_key(id, cap_strip[ch] - 8, k)];
          if (data !== want)
            report(cycle, $sformatf("slice %0d tag %h %s strip %0d beat %0d differs: got %h expected %h", s, w_tag[id],
                                    cap_op[ch] == OP_WRITE_DATA ? "data" : "parity", cap_strip[ch], k, data[127:0], want[127:0]));
          if (cap_op[ch] == OP_WRITE_DATA && (w_measure[id] || w_timed[id])) begin
            longint key;
            key = beat_key(id, cap_strip[ch], k);
            if (beat_cycle.exists(key)) begin
              int latency;
              latency = offer - beat_cycle[key];
              beat_cycle.delete(key);
              if (w_measure[id]) begin
                latency_samples++;
                if (latency > latency_worst) latency_worst = latency;
                front_end.release_pace(s, cycle + 2 + int'($urandom % 2));
              end
              if (w_timed[id]) begin
                timed_samples++;
                // One report a write, at its first beat beyond the bound
                if (latency_bound >= 0 && latency > latency_bound && w_latency_worst[id] <= latency_bound)
                  report(cycle, $sformatf("slice %0d tag %h data strip %0d beat %0d first offered %0d cycles after it transferred, bound %0d",
                                          s, w_tag[id], cap_strip[ch], k, latency, latency_bound));
                if (latency > w_latency_worst[id]) begin
                  w_latency_worst[id] = latency;
                  w_latency_beat[id]  = STRIP_BEATS * cap_strip[ch] + k;
                end
              end
            end
          end
        end
        cap_beat[ch]++;
        if (k == STRIP_BEATS - 1) begin
          if (last !== 1'b1) report(cycle, $sformatf("slice %0d capsule runs past 64 payload beats", s));
          cap_active[ch] = 0;
          if (cap_valid[ch]) w_caps_in[id]++;
          write_to_target(ch, cycle);
        end else if (last === 1'b1) begin
          report(cycle, $sformatf("slice %0d capsule ended after %0d payload beats", s, k + 1));
          cap_active[ch] = 0;
        end
      end
    endfunction

    // ------------------------------------------------------------
    // Target model
    // ------------------------------------------------------------

    function int pick_latency(input int low, input int high);
      if (high <= low) return low;
      return low + int'($urandom % 32'(high - low + 1));
    endfunction

    function void add_return(input int d, input return_t r);
      int i;
      i = pending[d].size();
      while (i > 0 && pending[d][i-1].due > r.due) i--;
      pending[d].insert(i, r);
    endfunction

    function void schedule_read(input int s, input int tag, input logic [31:0] stripe, input int strip, input int cycle);
      return_t r;
      r.kind   = RET_READ;
      r.tag    = tag;
      r.stripe = stripe;
      r.strip  = strip;
      r.count  = 0;
      r.opcode = OP_READ_DATA;
      r.beats  = STRIP_BEATS;
      r.serial = return_serial++;
      r.due    = cycle + (strip >= 8 ? pick_latency(parity_latency_min, parity_latency_max)
                                     : pick_latency(read_latency_min, read_latency_max));
      add_return(s, r);
    endfunction

    function void write_to_target(input int ch, input int cycle);
      for (int k = 0; k < STRIP_BEATS; k++) target[store_key(cap_stripe[ch], cap_strip[ch], k)] = cap_buffer[ch][k];
      complete_capsule(ch, cycle);
    endfunction

    // Targets complete every capsule that ended, a cut one too
    function void complete_capsule(input int ch, input int cycle);
      return_t r;
      int      id;
      id = cap_write[ch];
      if (id >= 0 && w_hold[id]) return;
      r.kind   = RET_COMPLETION;
      r.tag    = (id >= 0) ? w_tag[id] : 0;
      r.stripe = cap_stripe[ch];
      r.strip  = 0;
      r.count  = 1;
      r.opcode = OP_COMPLETION;
      r.beats  = 0;
      r.serial = return_serial++;
      r.due    = cycle + pick_latency(completion_latency_min, completion_latency_max);
      add_return(ch / 2, r);
    endfunction

    // A packet built by a test sequence: a completion with a chosen count, or any raw packet
    function void send_return(input int d, input int kind, input int opcode, input int tag, input logic [31:0] stripe,
                               input int strip, input int count, input int beats, input int due);
      return_t r;
      r.kind   = kind;
      r.tag    = tag;
      r.stripe = stripe;
      r.strip  = strip;
      r.count  = count;
      r.opcode = opcode;
      r.beats  = beats;
      r.serial = return_serial++;
      r.due    = due;
      add_return(d, r);
    endfunction

    // A READ_DATA answer already scheduled, moved to a cycle that a test sequence chooses
    function bit reschedule_read(input int d, input int tag, input int strip, input int due);
      for (int i = 0; i < pending[d].size(); i++) begin
        if (pending[d][i].kind == RET_READ && pending[d][i].tag == tag && pending[d][i].strip == strip) begin
          return_t r;
          r = pending[d][i];
          pending[d].delete(i);
          r.due = due;
          add_return(d, r);
          return 1;
        end
      end
      return 0;
    endfunction

    // A READ_DATA answer already scheduled that a test sequence sends by other means
    function bit cancel_read(input int d, input int tag, input int strip);
      for (int i = 0; i < pending[d].size(); i++) begin
        if (pending[d][i].kind == RET_READ && pending[d][i].tag == tag && pending[d][i].strip == strip) begin
          pending[d].delete(i);
          return 1;
        end
      end
      return 0;
    endfunction

    // Packets that are due go to the return-port source while it holds little for that destination
    function void target_step(input int cycle);
      for (int d = 0; d < 4; d++) begin
        if (pending[d].size() > 0 && pending[d][0].due <= cycle && targets.depth(d) <= 1) begin
          return_t      r;
          beat_t        b;
          r = pending[d].pop_front();
          if (r.kind == RET_COMPLETION && r.count < 8) begin
            int i;
            i = 0;
            while (i < pending[d].size() && r.count < 8) begin
              if (pending[d][i].kind == RET_COMPLETION && pending[d][i].due <= cycle &&
                  pending[d][i].tag == r.tag && pending[d][i].stripe == r.stripe &&
                  r.count + pending[d][i].count <= 8) begin
                r.count += pending[d][i].count;
                pending[d].delete(i);
              end else begin
                i++;
              end
            end
          end
          b            = '0;
          b.dest       = 2'(d);
          b.packet     = r.serial;
          b.not_before = r.due;
          b.first      = 1'b1;
          b.last       = (r.beats == 0);
          b.data       = make_header(r.opcode, r.tag, r.stripe, 0, 0, 0, r.strip, r.count);
          targets.push(b);
          for (int k = 0; k < r.beats; k++) begin
            b.first = 1'b0;
            b.last  = (k == r.beats - 1);
            b.index = k + 1;
            if (r.kind == RET_READ) b.data = target_beat(r.stripe, r.strip, k);
            else                    b.data = pattern_beat(32'(r.serial), r.strip, k);
            targets.push(b);
          end
        end
      end
    endfunction

    // ------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------

    function void core_reset(input int cycle);
      epoch++;
      for (int id = 0; id < write_count; id++) begin
        if (w_state[id] == W_LIVE) begin
          w_state[id] = W_ABORTED;
          // The targets hold whatever capsules completed before the reset
          for (int strip = 0; strip < 12; strip++) begin
            for (int k = 0; k < STRIP_BEATS; k++) begin
              longint key;
              key = store_key(w_stripe[id], strip, k);
              if (target.exists(key)) golden[key] = target[key];
              else if (golden.exists(key)) golden.delete(key);
            end
          end
        end
      end
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < 256; i++) last_writer[s][i] = -1;
        cap_active[2 * s]     = 0;
        cap_active[2 * s + 1] = 0;
        wp_kind[s]           = PK_IDLE;
        rp_kind[s]           = PK_IDLE;
        rp_opcode[s]         = -1;
        release_wait[s]      = -1;
        wp_header[s]         = -10;
        writes_done[s]       = 0;
        return_drops_low[s]  = 0;
        return_drops_high[s] = 0;
      end
      responses.delete();
      enable      = 0;
      coef_select = 0;
      for (int w = 0; w < 4; w++) begin
        staging[w]       = '0;
        staging_known[w] = 1;
      end
      drops_low  = 0;
      drops_high = 0;
    endfunction

    // ------------------------------------------------------------
    // Packets queued at the front end
    // ------------------------------------------------------------

    function int issue_write(input int op, input logic [31:0] stripe, input int profile, input int dmask,
                             input int pmask, input int paced, input int not_before, input int tag = -1);
      int    id;
      int    count;
      int    n;
      beat_t b;
      id = new_write(op, stripe, profile, dmask, pmask, tag);
      if (paced > 0) w_measure[id] = 1;
      count        = STRIP_BEATS * popcount8(dmask);
      b            = '0;
      b.dest       = stripe[1:0];
      b.packet     = id;
      b.first      = 1'b1;
      b.last       = (count == 0);
      b.not_before = not_before;
      b.paced      = 1'b0;
      b.data       = write_header(id);
      front_end.push(b);
      n = 0;
      for (int j = 0; j < 8; j++) begin
        if ((dmask >> j) & 1) begin
          for (int k = 0; k < STRIP_BEATS; k++) begin
            n++;
            b.first      = 1'b0;
            b.last       = (n == count);
            b.index      = n;
            b.not_before = 0;
            b.paced      = (k < paced);
            b.data       = write_beat(id, j, k);
            front_end.push(b);
          end
        end
      end
      return id;
    endfunction

    // A write whose data beats transfer pace cycles apart, with pause cycles more before the last beat
    // of each strip. Every data beat is timed from its transfer to its first offer.
    function int issue_spaced(input int op, input logic [31:0] stripe, input int profile, input int dmask,
                              input int pmask, input int pace, input int pause);
      int    id;
      int    count;
      int    n;
      beat_t b;
      id           = new_write(op, stripe, profile, dmask, pmask);
      w_timed[id]  = 1;
      count        = STRIP_BEATS * popcount8(dmask);
      b            = '0;
      b.dest       = stripe[1:0];
      b.packet     = id;
      b.first      = 1'b1;
      b.data       = write_header(id);
      front_end.push(b);
      n = 0;
      for (int j = 0; j < 8; j++) begin
        if ((dmask >> j) & 1) begin
          for (int k = 0; k < STRIP_BEATS; k++) begin
            n++;
            b.first   = 1'b0;
            b.last    = (n == count);
            b.index   = n;
            b.spacing = (k == STRIP_BEATS - 1) ? pace + pause : pace;
            b.data    = write_beat(id, j, k);
            front_end.push(b);
          end
        end
      end
      return id;
    endfunction

    // A full-stripe write sent to a destination other than its stripe's slice
    function void issue_misrouted(input logic [31:0] stripe, input int dest, input int dmask);
      int    id;
      int    count;
      beat_t b;
      id       = new_write(OP_FULL_WRITE, stripe, 0, dmask, 4'h1);
      count    = STRIP_BEATS * popcount8(dmask);
      b        = '0;
      b.dest   = 2'(dest);
      b.packet = id;
      b.first  = 1'b1;
      b.last   = (count == 0);
      b.data   = write_header(id);
      front_end.push(b);
      for (int k = 0; k < count; k++) begin
        b.first = 1'b0;
        b.last  = (k == count - 1);
        b.index = k + 1;
        b.data  = pattern_beat(32'(id), 0, k);
        front_end.push(b);
      end
    endfunction

    // A write header that carries wr_last, with no data beats behind it
    function int issue_one_beat(input int op, input logic [31:0] stripe, input int profile, input int dmask,
                                input int pmask);
      int    id;
      beat_t b;
      id       = new_write(op, stripe, profile, dmask, pmask);
      b        = '0;
      b.dest   = stripe[1:0];
      b.packet = id;
      b.first  = 1'b1;
      b.last   = 1'b1;
      b.data   = write_header(id);
      front_end.push(b);
      return id;
    endfunction

    // A write packet that the front end ends early, with the last bit on data beat number beats
    function int issue_short(input int op, input logic [31:0] stripe, input int profile, input int dmask,
                             input int pmask, input int beats);
      int    id;
      beat_t b;
      id       = new_write(op, stripe, profile, dmask, pmask);
      b        = '0;
      b.dest   = stripe[1:0];
      b.packet = id;
      b.first  = 1'b1;
      b.data   = write_header(id);
      front_end.push(b);
      for (int n = 0; n < beats; n++) begin
        b.first = 1'b0;
        b.last  = (n == beats - 1);
        b.index = n + 1;
        b.data  = write_beat(id, strip_of_beat(dmask, n / STRIP_BEATS), n % STRIP_BEATS);
        front_end.push(b);
      end
      return id;
    endfunction

    // A write packet left open after beats of its data, for the next header on its destination to abort
    function int issue_open(input int op, input logic [31:0] stripe, input int profile, input int dmask,
                            input int pmask, input int beats, input int tag = -1);
      int    id;
      beat_t b;
      id       = new_write(op, stripe, profile, dmask, pmask, tag);
      b        = '0;
      b.dest   = stripe[1:0];
      b.packet = id;
      b.first  = 1'b1;
      b.data   = write_header(id);
      front_end.push(b);
      for (int n = 0; n < beats; n++) begin
        b.first = 1'b0;
        b.index = n + 1;
        b.data  = write_beat(id, strip_of_beat(dmask, n / STRIP_BEATS), n % STRIP_BEATS);
        front_end.push(b);
      end
      return id;
    endfunction

    // A packet with any opcode and length
    function void issue_raw(input int dest, input int opcode, input int beats);
      beat_t b;
      b        = '0;
      b.dest   = 2'(dest);
      b.packet = -3;
      b.first  = 1'b1;
      b.last   = (beats == 1);
      b.data   = make_header(opcode, 16'hFFF0, 32'(dest), 0, 8'h01, 4'h1, 0, 0);
      front_end.push(b);
      for (int k = 1; k < beats; k++) begin
        b.first = 1'b0;
        b.last  = (k == beats - 1);
        b.index = k;
        b.data  = pattern_beat(32'(opcode), 0, k);
        front_end.push(b);
      end
    endfunction

    function void cfg_send(input int op, input int dest, input int addr, input logic [63:0] wdata,
                           input int mode, input logic [63:0] value, input int not_before, input bit at_front);
      beat_t b;
      int    tag;
      tag = 16'hC000 + (cfg_serial % 16'h3FF0);
      cfg_serial++;
      cfg_queued++;
      cfg_mode[tag]  = mode;
      cfg_value[tag] = value;
      b            = '0;
      b.first      = 1'b1;
      b.last       = 1'b1;
      b.dest       = 2'(dest);
      b.packet     = -2;
      b.not_before = not_before;
      b.data       = make_cfg_header(op, tag, addr, wdata);
      if (at_front) front_end.push_front(b);
      else front_end.push(b);
    endfunction

    function new(input port_source front_end_source, input port_source target_source);
      front_end      = front_end_source;
      targets        = target_source;
      cfg_serial     = 0;
      cfg_queued     = 0;
      cfg_taken      = 0;
      errors         = 0;
      write_count    = 0;
      next_tag       = 1;
      epoch          = 0;
      return_serial  = 0;
      first_readback = -1;
      latency_worst  = 0;
      for (int t = 0; t < 65536; t++) tag_owner[t] = -1;
      for (int p = 0; p < 64; p++) profile_known[p] = 0;
      core_reset(0);
      epoch = 0;
    endfunction

  endclass

endpackage
