// ============================================================
// ec_capsule_builder.sv   Capsule headers, output arbitration and credits
// ============================================================

module ec_capsule_builder (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // New data from the write queue
  input  logic                  pt_valid,
  input  logic                  pt_last,
  input  logic [511:0]          pt_data,
  output logic                  pt_take,

  // Accepted writes
  input  logic                  wd_push,
  input  logic [15:0]           wd_tag,
  input  logic [31:0]           wd_stripe,
  input  logic [5:0]            wd_profile,
  input  logic [7:0]            wd_dmask,
  input  logic [3:0]            wd_pmask,
  input  logic                  wd_partial,
  input  logic                  wd_go,
  output logic                  wd_full,

  // Slots
  input  logic [1:0][15:0]      slot_tag,
  input  logic [1:0][31:0]      slot_stripe,
  input  logic [1:0][5:0]       slot_profile,
  input  logic [1:0][7:0]       slot_dmask,
  input  logic [1:0][3:0]       slot_pmask,
  input  logic [1:0]            rr_valid,
  input  logic [1:0][3:0]       rr_strip,
  output logic [1:0]            rr_take,
  input  logic [1:0]            dr_valid,
  input  logic [1:0][1:0]       dr_row,
  output logic [1:0]            dr_take,
  output logic [1:0]            dr_fin,

  // Parity bank drain
  output logic                  drain_start,
  output logic                  drain_slot,
  output logic [1:0]            drain_row,
  input  logic                  drain_valid,
  input  logic [511:0]          drain_data,
  input  logic                  drain_last,
  output logic                  drain_ready,
  input  logic                  drain_busy,

  // Capsule output
  output logic                  cap_valid,
  output logic                  cap_last,
  output logic                  cap_chan,
  output logic [511:0]          cap_data,
  input  logic                  cap_credit
);

  localparam int CAP_CREDITS = 8;

  localparam logic [3:0] OP_WRITE_DATA   = 4'd8;
  localparam logic [3:0] OP_WRITE_PARITY = 4'd9;
  localparam logic [3:0] OP_READ_REQUEST = 4'd10;

  function automatic logic [511:0] capsule_header(
    input logic [3:0]  opcode,
    input logic [15:0] tag,
    input logic [31:0] stripe,
    input logic [5:0]  profile,
    input logic [7:0]  dmask,
    input logic [3:0]  pmask,
    input logic [3:0]  strip
  );
    logic [511:0] header;

    header            = '0;
    header[3:0]       = opcode;
    header[23:8]      = tag;
    header[55:24]     = stripe;
    header[61:56]     = profile;
    header[71:64]     = dmask;
    header[75:72]     = pmask;
    header[79:76]     = strip;
    header[191:184]   = stripe[7:0] + 8'(strip);
    return header;
  endfunction

  // ============================================================
  // Accepted writes, in arrival order
  // ============================================================
  // A partial write may not send new data before its release, so its entry
  // is held back until then. Only the newest write can be unreleased.
  logic [1:0][15:0] write_tag;
  logic [1:0][31:0] write_stripe;
  logic [1:0][5:0]  write_profile;
  logic [1:0][7:0]  write_dmask;
  logic [1:0][3:0]  write_pmask;
  logic [1:0]       write_go;
  logic             write_in;
  logic             write_out;
  logic [1:0]       write_count;
  logic             write_pop;

  assign wd_full = write_count == 2'd2;

  always_ff @(posedge clk) begin
    if (wd_push) begin
      write_tag[write_in]     <= wd_tag;
      write_stripe[write_in]  <= wd_stripe;
      write_profile[write_in] <= wd_profile;
      write_dmask[write_in]   <= wd_dmask;
      write_pmask[write_in]   <= wd_pmask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_go    <= '0;
      write_in    <= 1'b0;
      write_out   <= 1'b0;
      write_count <= '0;
    end else begin
      if (wd_push) begin
        write_go[write_in] <= !wd_partial;
        write_in           <= ~write_in;
      end else if (wd_go) begin
        write_go[~write_in] <= 1'b1;
      end
      if (write_pop) begin
        write_out <= ~write_out;
      end
      write_count <= write_count + 2'(wd_push) - 2'(write_pop);
    end
  end

  // ============================================================
  // Channels
  // ============================================================
  // Channel 0 carries the write-data capsules, channel 1 the read requests
  // and parity capsules. Their beats share the credits and interleave on the
  // output, channel 0 first, so a write's parity drains while the next write's
  // data passes.
  typedef enum logic [1:0] {
    CAP_IDLE,
    CAP_WRITE_DATA,
    CAP_READ_REQUEST,
    CAP_WRITE_PARITY
  } cap_state_t;

  logic [3:0]   credits;
  logic         credit_in;
  logic         credit_ok;

  assign credit_ok = credits != '0;

  // ============================================================
  // Channel 0, write data
  // ============================================================
  // The header waits in its own stage register. New data goes from the
  // queue staging straight to the output flop.
  logic [511:0] data_stage;
  logic         data_stage_valid;
  logic         data_open;
  logic [5:0]   beat;
  logic [7:0]   strips_left;
  logic         write_started;

  logic [7:0]   head_left;
  logic [2:0]   head_strip;
  logic [7:0]   head_first;
  logic [7:0]   head_sum;
  logic         write_ok;
  logic         pick_write;
  logic         data_send_stage;
  logic         data_send_pass;
  logic         data_send;
  logic         data_want;
  logic         pass_end;
  logic         strip_end;
  logic         next_strip;
  logic         load_data_header;
  logic [511:0] data_header;

  assign head_left = write_started ? strips_left : write_dmask[write_out];

  // Stripe byte plus strip number of the write header, formed from the
  // lowest strip bit without the encoder in series with the adder
  assign head_first = (head_left == '0) ? 8'd1 : head_left & (~head_left + 8'd1);

  always_comb begin
    head_sum = '0;
    for (int k = 0; k < 8; k++) begin
      head_sum = head_sum | ({8{head_first[k]}} & (write_stripe[write_out][7:0] + 8'(k)));
    end
  end

  always_comb begin
    head_strip = '0;
    for (int i = 7; i >= 0; i--) begin
      if (head_left[i]) begin
        head_strip = 3'(i);
      end
    end
  end

  always_comb begin
    data_header = capsule_header(OP_WRITE_DATA,
                                 write_tag[write_out],
                                 write_stripe[write_out],
                                 write_profile[write_out],
                                 write_dmask[write_out],
                                 write_pmask[write_out],
                                 {1'b0, head_strip});
    data_header[191:184] = head_sum;
  end

  assign write_ok   = write_count != '0 && write_go[write_out];
  assign pick_write = !data_open && write_ok;

  assign data_send_stage = data_stage_valid && credit_ok;
  assign data_send_pass  = data_open && !data_stage_valid && pt_valid && credit_ok;
  assign data_send       = data_send_stage || data_send_pass;
  assign data_want       = data_stage_valid || (data_open && pt_valid);

  // Strip end
  // A last bit ends the write, early when its packet was aborted. The spine's
  // closing beat of a cut strip is sent as its last beat.
  assign pass_end   = beat == 6'd63 || pt_last;
  assign strip_end  = data_send_pass && pass_end;
  assign next_strip = strip_end && strips_left != '0 && !pt_last;
  assign write_pop  = strip_end && (strips_left == '0 || pt_last);

  assign pt_take          = data_send_pass;
  assign load_data_header = pick_write || next_strip;

  logic gclk_data_stage;

  ec_clock_gate u_gate_data_stage (
    .clk       (clk),
    .enable    (load_data_header),
    .test_mode (test_mode),
    .gclk      (gclk_data_stage)
  );

  always_ff @(posedge gclk_data_stage) begin
    data_stage <= data_header;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_stage_valid <= 1'b0;
      data_open        <= 1'b0;
      beat             <= '0;
      strips_left      <= '0;
      write_started    <= 1'b0;
    end else begin
      data_stage_valid <= load_data_header || (data_stage_valid && !data_send_stage);

      if (pick_write) begin
        data_open <= 1'b1;
      end else if (write_pop) begin
        data_open <= 1'b0;
      end

      if (strip_end) begin
        beat <= '0;
      end else if (data_send_pass) begin
        beat <= beat + 6'd1;
      end

      if (load_data_header) begin
        strips_left   <= head_left & ~(8'd1 << head_strip);
        write_started <= 1'b1;
      end
      if (write_pop) begin
        write_started <= 1'b0;
      end
    end
  end

  // ============================================================
  // Channel 1, read requests and parity
  // ============================================================
  // Headers and drained beats wait in a two-entry buffer. Its room is
  // registered, so the drain's ready comes straight from flops and not from
  // the output choice.
  cap_state_t   side_state;
  logic         request_ok;
  logic         parity_ok;
  logic         request_slot;
  logic         parity_slot;
  logic         pick_request;
  logic         pick_parity;
  logic         drain_owner;
  logic [511:0] side_header;

  logic [511:0] side_entry [2];
  logic [1:0]   side_entry_last;
  logic         side_write;
  logic         side_read;
  logic [1:0]   side_count;
  logic [1:0]   side_count_next;
  logic         side_room;
  logic         side_push;
  logic         side_send;
  logic         load_drain;
  logic [511:0] side_head;
  logic         side_head_last;

  assign request_ok   = rr_valid != '0;
  assign parity_ok    = dr_valid != '0 && !drain_busy;
  assign request_slot = !rr_valid[0];
  assign parity_slot  = !dr_valid[0];

  // Read requests go ahead of parity, because a partial write's release
  // waits for every one of them. A write asks at most twelve one-beat
  // requests, so a drain waits no longer than that.
  assign pick_request = side_state == CAP_IDLE && side_room && request_ok;
  assign pick_parity  = side_state == CAP_IDLE && side_room && !request_ok && parity_ok;

  always_comb begin
    if (pick_request) begin
      side_header = capsule_header(OP_READ_REQUEST,
                                   slot_tag[request_slot],
                                   slot_stripe[request_slot],
                                   slot_profile[request_slot],
                                   slot_dmask[request_slot],
                                   slot_pmask[request_slot],
                                   rr_strip[request_slot]);
    end else begin
      side_header = capsule_header(OP_WRITE_PARITY,
                                   slot_tag[parity_slot],
                                   slot_stripe[parity_slot],
                                   slot_profile[parity_slot],
                                   slot_dmask[parity_slot],
                                   slot_pmask[parity_slot],
                                   {2'b10, dr_row[parity_slot]});
    end
  end

  always_comb begin
    rr_take = '0;
    dr_take = '0;
    if (pick_request) begin
      rr_take[request_slot] = 1'b1;
    end
    if (pick_parity) begin
      dr_take[parity_slot] = 1'b1;
    end
  end

  assign drain_ready = side_state == CAP_WRITE_PARITY && side_room;
  assign load_drain  = drain_ready && drain_valid;
  assign side_push   = pick_request || pick_parity || load_drain;
  assign side_send   = side_count != '0 && credit_ok && !data_want;

  assign side_head      = side_entry[side_read];
  assign side_head_last = side_entry_last[side_read];

  assign side_count_next = side_count + 2'(side_push) - 2'(side_send);

  assign dr_fin[0] = side_state == CAP_WRITE_PARITY && side_send && side_head_last && !drain_owner;
  assign dr_fin[1] = side_state == CAP_WRITE_PARITY && side_send && side_head_last && drain_owner;

  // Drained beats load only in the parity state and headers never do, so the
  // state picks the source and the arbiter only opens the gate.
  for (genvar i = 0; i < 2; i++) begin : g_side
    logic         gclk;
    logic [511:0] entry;

    ec_clock_gate u_gate (
      .clk       (clk),
      .enable    (side_push && side_write == 1'(i)),
      .test_mode (test_mode),
      .gclk      (gclk)
    );

    always_ff @(posedge gclk) begin
      if (side_state == CAP_WRITE_PARITY) begin
        entry <= drain_data;
      end else begin
        entry <= side_header;
      end
    end

    assign side_entry[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_state      <= CAP_IDLE;
      side_entry_last <= '0;
      side_write      <= 1'b0;
      side_read       <= 1'b0;
      side_count      <= '0;
      side_room       <= 1'b1;
      drain_owner     <= 1'b0;
      drain_start     <= 1'b0;
      drain_slot      <= 1'b0;
      drain_row       <= '0;
    end else begin
      if (side_push) begin
        side_entry_last[side_write] <= load_drain ? drain_last : pick_request;
        side_write                  <= ~side_write;
      end
      if (side_send) begin
        side_read <= ~side_read;
      end
      side_count <= side_count_next;
      side_room  <= side_count_next != 2'd2;

      drain_start <= pick_parity;
      if (pick_parity) begin
        drain_slot  <= parity_slot;
        drain_row   <= dr_row[parity_slot];
        drain_owner <= parity_slot;
      end

      case (side_state)
        CAP_IDLE: begin
          if (pick_request) begin
            side_state <= CAP_READ_REQUEST;
          end else if (pick_parity) begin
            side_state <= CAP_WRITE_PARITY;
          end
        end
        CAP_READ_REQUEST: begin
          if (side_send) begin
            side_state <= CAP_IDLE;
          end
        end
        default: begin
          if (side_send && side_head_last) begin
            side_state <= CAP_IDLE;
          end
        end
      endcase
    end
  end

  // ============================================================
  // Credits and output flops
  // ============================================================
  logic send;

  assign send = data_send || side_send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits   <= 4'(CAP_CREDITS);
    end else begin
      credit_in <= cap_credit;
      credits   <= credits + 4'(credit_in) - 4'(send);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
      cap_last  <= 1'b0;
      cap_chan  <= 1'b0;
    end else begin
      cap_valid <= send;
      cap_chan  <= side_send;
      if (data_send_stage) begin
        cap_last <= 1'b0;
      end else if (data_send_pass) begin
        cap_last <= pass_end;
      end else begin
        cap_last <= side_head_last;
      end
    end
  end

  logic gclk_output;

  ec_clock_gate u_gate_output (
    .clk       (clk),
    .enable    (send),
    .test_mode (test_mode),
    .gclk      (gclk_output)
  );

  // The data channel's choice needs no credit term, because the flops load
  // only when a beat is sent.
  always_ff @(posedge gclk_output) begin
    if (data_stage_valid) begin
      cap_data <= data_stage;
    end else if (data_open && pt_valid) begin
      cap_data <= pt_data;
    end else begin
      cap_data <= side_head;
    end
  end

  // ============================================================
  // Assertions
  // ============================================================
  // Capsules leave whole on each channel. A header opens one, only its own
  // data follows, and a beat with last closes it.
  logic [1:0] capsule_open;
  cap_state_t side_kind;
  logic       side_head_header;
  logic [1:0] side_entry_header;
  logic       sent_last;

  assign side_head_header = side_entry_header[side_read];
  assign sent_last        = data_send_stage ? 1'b0 : data_send_pass ? pass_end : side_head_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capsule_open      <= '0;
      side_kind         <= CAP_IDLE;
      side_entry_header <= '0;
    end else begin
      if (side_push) begin
        side_entry_header[side_write] <= !load_drain;
      end
      if (data_send) begin
        capsule_open[0] <= !sent_last;
      end
      if (side_send) begin
        capsule_open[1] <= !sent_last;
      end
      if (side_send && side_head_header) begin
        side_kind <= side_state;
      end
    end
  end

  // Only one live write has a given tag and stripe, because the hazard
  // table holds back a second write to the stripe.
  logic request_left;

  always_comb begin
    request_left = 1'b0;
    for (int s = 0; s < 2; s++) begin
      if (rr_valid[s]
          && slot_tag[s] == write_tag[write_out]
          && slot_stripe[s] == write_stripe[write_out]) begin
        request_left = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (credits <= 4'(CAP_CREDITS))
        else $error("more capsule credits than buffer entries");
      assert (!(send && !credit_ok))
        else $error("capsule beat sent without a credit");
      assert (!(data_send && side_send))
        else $error("beats of both channels sent in one cycle");
      assert (!(data_send_stage && capsule_open[0]))
        else $error("write-data header inside an open capsule");
      assert (!(data_send_pass && !capsule_open[0]))
        else $error("new data outside a write-data capsule");
      assert (!(side_send && side_head_header && capsule_open[1]))
        else $error("capsule header inside an open capsule");
      assert (!(side_send && !side_head_header && !capsule_open[1]))
        else $error("parity data beat outside a capsule");
      assert (!(side_send && !side_head_header && side_kind != CAP_WRITE_PARITY))
        else $error("parity data inside a capsule of another kind");
      assert (!(side_push && side_count == 2'd2))
        else $error("channel 1 buffer overrun");
      assert (!(wd_push && wd_full))
        else $error("accepted write with no free entry");
      assert (!(wd_push && wd_go))
        else $error("release in the cycle of an accepted write");
      assert (!(pick_write && request_left))
        else $error("write-data capsule chosen before a read request of its write");
    end
  end

endmodule
