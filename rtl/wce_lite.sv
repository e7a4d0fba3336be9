// ----------------------------------------------------------------------------
// wce_lite.sv  AXI4-Lite slave for the register bank
// ----------------------------------------------------------------------------

module wce_lite (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bank_ready,
  input  logic        test_en,

  // Word addresses only, the byte offset is not used
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        awvalid,
  output logic        awready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  input  logic        wvalid,
  output logic        wready,
  output logic [1:0]  bresp,
  output logic        bvalid,
  input  logic        bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        arvalid,
  output logic        arready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,
  output logic        rvalid,
  input  logic        rready,

  output logic        reg_wr,
  output logic [11:2] reg_waddr,
  output logic [31:0] reg_wdata,
  output logic [3:0]  reg_wstrb,
  input  logic        reg_wr_done,
  input  logic        reg_wr_err,
  output logic        reg_rd,
  output logic [11:2] reg_raddr,
  input  logic        reg_rd_done,
  input  logic        reg_rd_err,
  input  logic [31:0] reg_rdata
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    WRITE_RESP,
    READ,
    READ_RESP
  } state_t;

  state_t state;

  logic take_write;
  logic take_read;

  // Write first, and never while a response waits. The register bank leaves
  // its synchronous reset two cycles after this port, and no request is
  // taken before then.
  assign take_write = (state == IDLE) && bank_ready && awvalid && wvalid;
  assign take_read  = (state == IDLE) && bank_ready && arvalid && !(awvalid && wvalid);

  // --------------------------------------------------------------------------
  // Transaction state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take_write) begin
            state <= WRITE;
          end else if (take_read) begin
            state <= READ;
          end
        end
        WRITE: begin
          if (reg_wr_done) begin
            state <= WRITE_RESP;
          end
        end
        WRITE_RESP: begin
          if (bready) begin
            state <= IDLE;
          end
        end
        READ: begin
          if (reg_rd_done) begin
            state <= READ_RESP;
          end
        end
        READ_RESP: begin
          if (rready) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Address and data channels
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awready <= 1'b0;
      wready  <= 1'b0;
      arready <= 1'b0;
      reg_wr  <= 1'b0;
      reg_rd  <= 1'b0;
    end else begin
      awready <= take_write;
      wready  <= take_write;
      arready <= take_read;
      reg_wr  <= take_write;
      reg_rd  <= take_read;
    end
  end

  // The request fields are held from acceptance until the next one, so the
  // register bank can use them until it answers.
  logic clk_write_request;
  logic clk_read_request;

  wce_clock_gate u_gate_write_request (
    .clk     (clk),
    .en      (take_write),
    .test_en (test_en),
    .gclk    (clk_write_request)
  );

  wce_clock_gate u_gate_read_request (
    .clk     (clk),
    .en      (take_read),
    .test_en (test_en),
    .gclk    (clk_read_request)
  );

  always_ff @(posedge clk_write_request or negedge rst_n) begin
    if (!rst_n) begin
      reg_waddr <= '0;
      reg_wdata <= '0;
      reg_wstrb <= '0;
    end else begin
      reg_waddr <= awaddr[11:2];
      reg_wdata <= wdata;
      reg_wstrb <= wstrb;
    end
  end

  always_ff @(posedge clk_read_request or negedge rst_n) begin
    if (!rst_n) begin
      reg_raddr <= '0;
    end else begin
      reg_raddr <= araddr[11:2];
    end
  end

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------

  logic read_answer;
  logic clk_read_response;

  assign read_answer = (state == READ) && reg_rd_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bvalid <= 1'b0;
      bresp  <= RESP_OKAY;
      rvalid <= 1'b0;
    end else begin
      if (state == WRITE && reg_wr_done) begin
        bvalid <= 1'b1;
        bresp  <= reg_wr_err ? RESP_SLVERR : RESP_OKAY;
      end else if (bready) begin
        bvalid <= 1'b0;
      end

      if (read_answer) begin
        rvalid <= 1'b1;
      end else if (rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  // Read response fields
  wce_clock_gate u_gate_read_response (
    .clk     (clk),
    .en      (read_answer),
    .test_en (test_en),
    .gclk    (clk_read_response)
  );

  always_ff @(posedge clk_read_response or negedge rst_n) begin
    if (!rst_n) begin
      rresp <= RESP_OKAY;
      rdata <= '0;
    end else begin
      rresp <= reg_rd_err ? RESP_SLVERR : RESP_OKAY;
      rdata <= reg_rdata;
    end
  end

endmodule
