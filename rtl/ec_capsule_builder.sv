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
  input  logic                  pt_ahead,
  input  logic                  pt_closing,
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
  // Capsule choice
  // ============================================================
  typedef enum logic [1:0] {
    CAP_IDLE,
    CAP_WRITE_DATA,
    CAP_READ_REQUEST,
    CAP_WRITE_PARITY
  } cap_state_t;

  cap_state_t   state;
  cap_state_t   last_kind;
  logic [3:0]   credits;
  logic         credit_in;
  logic         credit_ok;

  logic [511:0] stage;
  logic         stage_valid;
  logic         stage_last;
  logic [5:0]   beat;
  logic         beat_look;
  logic         closing_skip;
  logic [7:0]   strips_left;
  logic         write_started;
  logic         drain_owner;

  logic [7:0]   head_left;
  logic [2:0]   head_strip;
  logic [7:0]   head_first;
  logic [7:0]   head_sum;
  logic         write_ok;
  logic         request_ok;
  logic         parity_ok;
  logic         request_slot;
  logic         parity_slot;
  logic         pick_write;
  logic         pick_request;
  logic         pick_parity;
  logic         choose;
  logic         send_stage;
  logic         send_pass;
  logic         send;
  logic         pass_wait;
  logic         pass_cut;
  logic         pass_end;
  logic         pass_final;
  logic         strip_end;
  logic         next_strip;
  logic         load_header;
  logic         load_drain;
  logic [511:0] header;

  assign credit_ok = credits != '0;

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

  assign write_ok     = write_count != '0 && write_go[write_out];
  assign request_ok   = rr_valid != '0;
  assign parity_ok    = dr_valid != '0 && !drain_busy;
  assign request_slot = !rr_valid[0];
  assign parity_slot  = !dr_valid[0];

  // Round robin over the three kinds, starting after the last one served
  always_comb begin
    pick_write   = 1'b0;
    pick_request = 1'b0;
    pick_parity  = 1'b0;
    if (state == CAP_IDLE) begin
      case (last_kind)
        CAP_WRITE_DATA: begin
          pick_request = request_ok;
          pick_parity  = !request_ok && parity_ok;
          pick_write   = !request_ok && !parity_ok && write_ok;
        end
        CAP_READ_REQUEST: begin
          pick_parity  = parity_ok;
          pick_write   = !parity_ok && write_ok;
          pick_request = !parity_ok && !write_ok && request_ok;
        end
        default: begin
          pick_write   = write_ok;
          pick_request = !write_ok && request_ok;
          pick_parity  = !write_ok && !request_ok && parity_ok;
        end
      endcase
    end
  end

  assign choose = pick_write || pick_request || pick_parity;

  // ============================================================
  // Beat selection
  // ============================================================
  // The stage register holds a header or a drained parity beat. New data
  // goes from the queue staging straight to the output flop.
  assign send_stage = stage_valid && credit_ok;
  assign send_pass  = state == CAP_WRITE_DATA && !stage_valid && pt_valid && credit_ok && !pass_wait;
  assign send       = send_stage || send_pass;

  // Strip end
  // A last bit ends the write, early when its packet was aborted. Beat 62
  // waits until the beat behind it has arrived. A closing beat there would
  // make a cut strip look whole, so beat 62 ends the capsule instead and the
  // closing beat is taken once staged, without being sent.
  assign pass_wait  = beat_look && !pt_last && !pt_ahead;
  assign pass_cut   = beat_look && !pt_last && pt_closing;
  assign pass_final = pt_last || pass_cut;
  assign pass_end   = beat == 6'd63 || pass_final;
  assign strip_end  = send_pass && pass_end;
  assign next_strip = strip_end && strips_left != '0 && !pass_final;
  assign write_pop  = strip_end && (strips_left == '0 || pass_final);

  assign pt_take     = send_pass || (closing_skip && pt_valid);
  assign drain_ready = state == CAP_WRITE_PARITY && (!stage_valid || credit_ok);
  assign load_drain  = drain_ready && drain_valid;
  assign load_header = choose || next_strip;

  always_comb begin
    if (pick_request) begin
      header = capsule_header(OP_READ_REQUEST,
                              slot_tag[request_slot],
                              slot_stripe[request_slot],
                              slot_profile[request_slot],
                              slot_dmask[request_slot],
                              slot_pmask[request_slot],
                              rr_strip[request_slot]);
    end else if (pick_parity) begin
      header = capsule_header(OP_WRITE_PARITY,
                              slot_tag[parity_slot],
                              slot_stripe[parity_slot],
                              slot_profile[parity_slot],
                              slot_dmask[parity_slot],
                              slot_pmask[parity_slot],
                              {2'b10, dr_row[parity_slot]});
    end else begin
      header = capsule_header(OP_WRITE_DATA,
                              write_tag[write_out],
                              write_stripe[write_out],
                              write_profile[write_out],
                              write_dmask[write_out],
                              write_pmask[write_out],
                              {1'b0, head_strip});
      header[191:184] = head_sum;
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

  assign dr_fin[0] = state == CAP_WRITE_PARITY && send_stage && stage_last && !drain_owner;
  assign dr_fin[1] = state == CAP_WRITE_PARITY && send_stage && stage_last && drain_owner;

  logic gclk_stage;

  ec_clock_gate u_gate_stage (
    .clk       (clk),
    .enable    (load_header || load_drain),
    .test_mode (test_mode),
    .gclk      (gclk_stage)
  );

  // Drained beats load only in the parity state and headers never do, so the
  // state picks the source and the arbiter only opens the gate.
  always_ff @(posedge gclk_stage) begin
    if (state == CAP_WRITE_PARITY) begin
      stage <= drain_data;
    end else begin
      stage <= header;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= CAP_IDLE;
      last_kind     <= CAP_IDLE;
      stage_valid   <= 1'b0;
      stage_last    <= 1'b0;
      beat          <= '0;
      beat_look     <= 1'b0;
      closing_skip  <= 1'b0;
      strips_left   <= '0;
      write_started <= 1'b0;
      drain_owner   <= 1'b0;
      drain_start   <= 1'b0;
      drain_slot    <= 1'b0;
      drain_row     <= '0;
    end else begin
      stage_valid <= load_header || load_drain || (stage_valid && !send_stage);
      if (load_header) begin
        stage_last <= pick_request;
      end else if (load_drain) begin
        stage_last <= drain_last;
      end

      if (strip_end) begin
        beat      <= '0;
        beat_look <= 1'b0;
      end else if (send_pass) begin
        beat      <= beat + 6'd1;
        beat_look <= beat == 6'd61;
      end
      closing_skip <= (closing_skip && !pt_valid) || (send_pass && pass_cut);

      drain_start <= pick_parity;
      if (pick_parity) begin
        drain_slot  <= parity_slot;
        drain_row   <= dr_row[parity_slot];
        drain_owner <= parity_slot;
      end

      if (pick_write || next_strip) begin
        strips_left   <= head_left & ~(8'd1 << head_strip);
        write_started <= 1'b1;
      end
      if (write_pop) begin
        write_started <= 1'b0;
      end

      case (state)
        CAP_IDLE: begin
          if (pick_write) begin
            state     <= CAP_WRITE_DATA;
            last_kind <= CAP_WRITE_DATA;
          end else if (pick_request) begin
            state     <= CAP_READ_REQUEST;
            last_kind <= CAP_READ_REQUEST;
          end else if (pick_parity) begin
            state     <= CAP_WRITE_PARITY;
            last_kind <= CAP_WRITE_PARITY;
          end
        end
        CAP_WRITE_DATA: begin
          if (write_pop) begin
            state <= CAP_IDLE;
          end
        end
        CAP_READ_REQUEST: begin
          if (send_stage) begin
            state <= CAP_IDLE;
          end
        end
        default: begin
          if (send_stage && stage_last) begin
            state <= CAP_IDLE;
          end
        end
      endcase
    end
  end

  // ============================================================
  // Credits and output flops
  // ============================================================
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
    end else begin
      cap_valid <= send;
      cap_last  <= send_pass ? pass_end : stage_last;
    end
  end

  logic gclk_output;

  ec_clock_gate u_gate_output (
    .clk       (clk),
    .enable    (send),
    .test_mode (test_mode),
    .gclk      (gclk_output)
  );

  // A sent beat comes from the stage register whenever it holds one, so the
  // wide select uses that flop and not the longer send_pass terms.
  always_ff @(posedge gclk_output) begin
    if (!stage_valid) begin
      cap_data <= pt_data;
    end else begin
      cap_data <= stage;
    end
  end

  // ============================================================
  // Assertions
  // ============================================================
  // Capsules leave whole. A header opens one, only its own data follows,
  // and a beat with last closes it.
  logic       capsule_open;
  cap_state_t capsule_kind;
  logic       stage_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capsule_open <= 1'b0;
      capsule_kind <= CAP_IDLE;
      stage_header <= 1'b0;
    end else begin
      if (load_header) begin
        stage_header <= 1'b1;
      end else if (load_drain) begin
        stage_header <= 1'b0;
      end
      if (send) begin
        capsule_open <= !(send_pass ? pass_end : stage_last);
      end
      if (send_stage && stage_header) begin
        capsule_kind <= state;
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
      assert (!(send_stage && stage_header && capsule_open))
        else $error("capsule header inside an open capsule");
      assert (!(send && !(send_stage && stage_header) && !capsule_open))
        else $error("capsule data beat outside a capsule");
      assert (!(send_pass && capsule_kind != CAP_WRITE_DATA))
        else $error("new data inside a capsule of another kind");
      assert (!(send_stage && !stage_header && capsule_kind != CAP_WRITE_PARITY))
        else $error("parity data inside a capsule of another kind");
      assert (!(closing_skip && pt_valid && !pt_last))
        else $error("cut strip without its closing beat behind it");
      assert (!(closing_skip && send_pass))
        else $error("new data sent before the closing beat of a cut strip");
      assert (!(wd_push && wd_full))
        else $error("accepted write with no free entry");
      assert (!(wd_push && wd_go))
        else $error("release in the cycle of an accepted write");
      assert (!(pick_write && request_left))
        else $error("write-data capsule chosen before a read request of its write");
    end
  end

endmodule
