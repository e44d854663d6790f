// AXI4-Lite slave with the registers, the predictor SRAM and the set loader.
// The slave serves one transfer at a time, and the loader has priority on the
// SRAM: no transfer is accepted while a load is wanted or running. Strobes for
// the core (FLUSH, W1C, bank words) last one aclk cycle, and the core
// qualifies them with its phase flop, which follows aclk_toggle.
module det_axi_regs #(
  parameter int  NCTX = 4,
  localparam int INDEX_W = $clog2(2 * NCTX)
) (
  input  logic        aclk,
  input  logic        s_axi_aresetn,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Core status, clk domain
  input  logic        core_reset,
  input  logic        core_busy,
  input  logic [4:0]  core_errors,
  input  logic [15:0] drop_count,
  input  logic [15:0] sector_count,

  // Control
  output logic        ctrl_en,
  output logic [1:0]  ctrl_lane,
  output logic [3:0]  ctrl_set,
  output logic        flush_pulse,
  output logic        w1c_pulse,
  output logic [4:0]  w1c_mask,
  output logic        aclk_toggle,

  // Set loader
  input  logic        load_req,
  input  logic        load_bank,
  input  logic [3:0]  load_set,
  output logic        load_done,
  output logic        load_done_bank,
  output logic        word_we,
  output logic        word_bank,
  output logic [INDEX_W-1:0] word_index,
  output logic [29:0] word_data
);

  localparam logic [31:0] ID_VALUE = 32'h4D44_5431;
  localparam logic [31:0] CONFIG_VALUE = {19'd0, 5'd16, 3'd0, 5'(NCTX)};
  localparam int WORDS = 2 * NCTX;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // The AXI reset is used as it comes, with no register, so that the first
  // transfer can be accepted in the first aclk cycle after the reset ends.
  logic axi_rst;

  assign axi_rst = !s_axi_aresetn;

  // Phase toggle for the core's strobe qualifier
  always_ff @(posedge aclk) begin
    if (axi_rst)
      aclk_toggle <= 1'b0;
    else
      aclk_toggle <= !aclk_toggle;
  end

  // Set loader
  logic               loading;
  logic               reads_done;
  logic [INDEX_W-1:0] read_index;
  logic [INDEX_W-1:0] read_index_q;
  logic               read_q;
  logic [3:0]         loader_set;
  logic               load_wanted;
  logic               load_read;
  logic [7:0]         load_addr;
  logic [31:0]        sram_rd_data;

  assign load_wanted = load_req && !load_done && !loading;
  assign load_read = loading && !reads_done;
  assign load_addr = 8'(loader_set * WORDS) + 8'(read_index);

  always_ff @(posedge aclk) begin
    if (axi_rst) begin
      loading <= 1'b0;
      read_q <= 1'b0;
      word_we <= 1'b0;
      load_done <= 1'b0;
    end else if (!load_req) begin
      // A low request aborts the load or ends its handshake
      loading <= 1'b0;
      read_q <= 1'b0;
      word_we <= 1'b0;
      load_done <= 1'b0;
    end else begin
      read_q <= load_read;
      word_we <= read_q;
      if (load_wanted) begin
        loading <= 1'b1;
        reads_done <= 1'b0;
        read_index <= '0;
        loader_set <= load_set;
        word_bank <= load_bank;
      end else if (load_read) begin
        read_index <= read_index + 1'b1;
        if (read_index == INDEX_W'(WORDS - 1))
          reads_done <= 1'b1;
      end else if (loading && !read_q && !word_we) begin
        loading <= 1'b0;
        load_done <= 1'b1;
      end
    end

    if (load_read)
      read_index_q <= read_index;
    if (read_q) begin
      word_index <= read_index_q;
      word_data <= sram_rd_data[29:0];
    end
  end

  assign load_done_bank = word_bank;

  // Transfer state
  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    WRITE_RESPONSE,
    READ_ACCEPT,
    READ_SRAM,
    READ_RESPONSE
  } transfer_state_t;

  transfer_state_t state;
  logic [9:0]  addr_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic        accept;

  assign accept = state == IDLE && !loading && !load_wanted && !axi_rst;

  // Decode
  logic is_pred;
  logic is_listed;
  logic pred_write_ok;

  assign is_pred = addr_q[9:8] == 2'b01;
  assign is_listed = is_pred || addr_q <= 10'd5;
  assign pred_write_ok = is_pred && &wstrb_q;

  always_ff @(posedge aclk) begin
    if (axi_rst) begin
      state <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept && s_axi_awvalid && s_axi_wvalid) begin
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
            state <= WRITE_ACCEPT;
          end else if (accept && s_axi_arvalid) begin
            s_axi_arready <= 1'b1;
            state <= READ_ACCEPT;
          end
        end
        WRITE_ACCEPT: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          s_axi_bvalid <= 1'b1;
          state <= WRITE_RESPONSE;
        end
        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state <= IDLE;
          end
        end
        READ_ACCEPT: begin
          s_axi_arready <= 1'b0;
          if (is_pred) begin
            state <= READ_SRAM;
          end else begin
            s_axi_rvalid <= 1'b1;
            state <= READ_RESPONSE;
          end
        end
        READ_SRAM: begin
          s_axi_rvalid <= 1'b1;
          state <= READ_RESPONSE;
        end
        READ_RESPONSE: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Transfer data
  logic [31:0] read_mux;

  always_comb begin
    case (addr_q)
      10'd0: read_mux = ID_VALUE;
      10'd1: read_mux = CONFIG_VALUE;
      10'd2: read_mux = {20'd0, ctrl_set, 2'd0, ctrl_lane, 3'd0, ctrl_en};
      10'd3: read_mux = {19'd0, core_errors, 6'd0, core_busy, core_reset};
      10'd4: read_mux = {16'd0, drop_count};
      10'd5: read_mux = {16'd0, sector_count};
      default: read_mux = '0;
    endcase
  end

  always_ff @(posedge aclk) begin
    if (state == IDLE && accept) begin
      if (s_axi_awvalid && s_axi_wvalid) begin
        addr_q <= s_axi_awaddr[11:2];
        wdata_q <= s_axi_wdata;
        wstrb_q <= s_axi_wstrb;
      end else begin
        addr_q <= s_axi_araddr[11:2];
      end
    end

    if (axi_rst)
      s_axi_bresp <= OKAY;
    else if (state == WRITE_ACCEPT)
      s_axi_bresp <= (is_listed && (!is_pred || pred_write_ok)) ? OKAY : SLVERR;

    if (axi_rst)
      s_axi_rresp <= OKAY;
    else if (state == READ_ACCEPT)
      s_axi_rresp <= is_listed ? OKAY : SLVERR;

    if (state == READ_ACCEPT) begin
      s_axi_rdata <= read_mux;
    end else if (state == READ_SRAM) begin
      s_axi_rdata <= sram_rd_data;
    end
  end

  // Registers and strobes
  always_ff @(posedge aclk) begin
    if (axi_rst) begin
      ctrl_en <= 1'b0;
      ctrl_lane <= '0;
      ctrl_set <= '0;
      flush_pulse <= 1'b0;
      w1c_pulse <= 1'b0;
    end else begin
      flush_pulse <= 1'b0;
      w1c_pulse <= 1'b0;
      if (state == WRITE_ACCEPT && addr_q == 10'd2) begin
        if (wstrb_q[0]) begin
          ctrl_en <= wdata_q[0];
          ctrl_lane <= wdata_q[5:4];
        end
        if (wstrb_q[1])
          ctrl_set <= wdata_q[11:8];
        if (wstrb_q[2] && wdata_q[16])
          flush_pulse <= 1'b1;
      end
      if (state == WRITE_ACCEPT && addr_q == 10'd3 && wstrb_q[1]) begin
        w1c_pulse <= 1'b1;
        w1c_mask <= wdata_q[12:8];
      end
    end
  end

  // Predictor SRAM
  det_sram_256x32 u_pred (
    .clk       (aclk),
    .rst       (axi_rst),
    .load_req  (load_read),
    .load_addr (load_addr),
    // A transfer cut by the AXI reset leaves the SRAM as it was
    .axi_req   (!axi_rst && ((state == WRITE_ACCEPT && pred_write_ok) || (state == READ_ACCEPT && is_pred))),
    .axi_we    (state == WRITE_ACCEPT),
    .axi_addr  (addr_q[7:0]),
    .axi_data  (wdata_q),
    .rd_data   (sram_rd_data)
  );

endmodule
