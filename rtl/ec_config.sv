// ============================================================
// ec_config.sv   Configuration queue, slice register bus, responses
// ============================================================

module ec_config (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         req_valid,
  input  logic         req_write,
  input  logic [15:0]  req_tag,
  input  logic [7:0]   req_addr,
  input  logic [63:0]  req_data,
  output logic         req_done,

  input  logic         pll_locked,

  output logic         cfg_valid,
  output logic [7:0]   cfg_addr,
  output logic [63:0]  cfg_wdata,
  input  logic [63:0]  cfg_rdata,

  output logic         rsp_valid,
  output logic [160:0] rsp_beat,
  input  logic         rsp_ready
);

  localparam int QUEUE_DEPTH = 4;

  // Slice read data returns six cycles after cfg_addr leaves its flop: two
  // stations out, the slice address and data registers, two stations back.
  localparam int SLICE_WAIT = 6;

  localparam logic [63:0] ENGINE_ID       = 64'h0000_0000_4543_0100;
  localparam logic [3:0]  OP_CFG_RESPONSE = 4'd11;

  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_STATUS      = 8'h02;
  localparam logic [7:0] REG_COEF_LOAD   = 8'h0A;

  // ============================================================
  // Request queue
  // ============================================================

  logic        queue_write [QUEUE_DEPTH];
  logic [15:0] queue_tag   [QUEUE_DEPTH];
  logic [7:0]  queue_addr  [QUEUE_DEPTH];
  logic [63:0] queue_data  [QUEUE_DEPTH];
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic [2:0]  queue_count;
  logic        pop;

  always_ff @(posedge clk) begin
    if (req_valid) begin
      queue_write[write_ptr] <= req_write;
      queue_tag[write_ptr]   <= req_tag;
      queue_addr[write_ptr]  <= req_addr;
      queue_data[write_ptr]  <= req_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr   <= 2'd0;
      read_ptr    <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (req_valid) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      queue_count <= queue_count + {2'd0, req_valid} - {2'd0, pop};
    end
  end

  // ============================================================
  // Address classes
  // ============================================================

  logic        head_write;
  logic [15:0] head_tag;
  logic [7:0]  head_addr;
  logic [63:0] head_data;
  logic        head_spine;
  logic        head_slice;
  logic [63:0] spine_rdata;

  assign head_write = queue_write[read_ptr];
  assign head_tag   = queue_tag[read_ptr];
  assign head_addr  = queue_addr[read_ptr];
  assign head_data  = queue_data[read_ptr];

  assign head_spine = head_addr <= REG_COEF_LOAD;
  assign head_slice = (head_addr[7:6] == 2'b01) & (head_addr[3:0] <= 4'h2);

  // Ingress has already placed the value of its own registers in the data field
  always_comb begin
    case (head_addr)
      REG_ID:        spine_rdata = ENGINE_ID;
      REG_STATUS:    spine_rdata = {63'd0, pll_locked};
      8'h09, 8'h0A:  spine_rdata = 64'd0;
      default:       spine_rdata = head_data;
    endcase
  end

  // ============================================================
  // Sequencing
  // ============================================================

  logic       busy;
  logic [2:0] wait_count;
  logic       finish;
  logic       start;
  logic       start_slice;

  assign start       = (queue_count != 3'd0) & ~busy & ~rsp_valid;
  assign start_slice = start & head_slice;
  assign finish      = busy & (wait_count == 3'(SLICE_WAIT));
  assign pop         = (start & ~head_slice) | finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      wait_count <= 3'd0;
      cfg_valid  <= 1'b0;
      req_done   <= 1'b0;
    end else begin
      cfg_valid <= start_slice & head_write;
      req_done  <= pop;
      if (start_slice) begin
        busy       <= 1'b1;
        wait_count <= 3'd0;
      end else if (finish) begin
        busy <= 1'b0;
      end else if (busy) begin
        wait_count <= wait_count + 3'd1;
      end
    end
  end

  // cfg_addr stays put until the next slice access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_addr  <= 8'd0;
      cfg_wdata <= 64'd0;
    end else if (start_slice) begin
      cfg_addr  <= head_addr;
      cfg_wdata <= head_data;
    end
  end

  // ============================================================
  // Response
  // ============================================================

  logic        rsp_status;
  logic [63:0] rsp_data;

  assign rsp_status = ~head_spine & ~head_slice;

  always_comb begin
    if (head_write || rsp_status) begin
      rsp_data = 64'd0;
    end else if (head_slice) begin
      rsp_data = cfg_rdata;
    end else begin
      rsp_data = spine_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else if (pop) begin
      rsp_valid <= 1'b1;
    end else if (rsp_ready) begin
      rsp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      rsp_beat           <= 161'd0;
      rsp_beat[3:0]      <= OP_CFG_RESPONSE;
      rsp_beat[23:8]     <= head_tag;
      rsp_beat[95:88]    <= head_addr;
      rsp_beat[159:96]   <= rsp_data;
      rsp_beat[160]      <= rsp_status;
    end
  end

endmodule
