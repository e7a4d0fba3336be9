// ----------------------------------------------------------------------------
// faulty_sram_cores.sv  SRAM cores with one selectable fault
// ----------------------------------------------------------------------------

// The modules below replace the PDK's behavioural cores under the same names
// and ports, so the PDK's macro models instantiate them unchanged.

package faulty_sram_pkg;

  typedef enum {FAULT_NONE, FAULT_STUCK, FAULT_ADDRESS} fault_kind_t;

  typedef struct {
    fault_kind_t kind;
    logic        value;
    int          bit_index;
    int          word;
  } fault_t;

  // Faulty instances, and the BIST accesses that their fault changed
  int unsigned selected;
  int unsigned activations;
  string       selected_path;

  function automatic bit path_has(string path, string part);
    if (part.len() == 0)
      return 0;
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part)
        return 1;
    end
    return 0;
  endfunction

  // The fault goes on each core whose instance path contains +fault_macro
  // (u_cat_ram, u_sum_s1_g0_odd). +fault_kind is stuck0 or stuck1 on data
  // bit +fault_bit of word +fault_word (of every word if none is given), or
  // addr0 or addr1 on address bit +fault_bit.
  function automatic fault_t fault_setup(string path, int data_width, int addr_width, int words);
    fault_t fault;
    string  macro;
    string  kind;
    int     limit;

    fault.kind      = FAULT_NONE;
    fault.value     = 1'b0;
    fault.bit_index = 0;
    fault.word      = -1;
    if (!$value$plusargs("fault_macro=%s", macro) || !path_has(path, macro))
      return fault;

    if (!$value$plusargs("fault_kind=%s", kind))
      kind = "";
    case (kind)
      "stuck0": begin fault.kind = FAULT_STUCK;   fault.value = 1'b0; end
      "stuck1": begin fault.kind = FAULT_STUCK;   fault.value = 1'b1; end
      "addr0":  begin fault.kind = FAULT_ADDRESS; fault.value = 1'b0; end
      "addr1":  begin fault.kind = FAULT_ADDRESS; fault.value = 1'b1; end
      default: begin
        $error("fault: +fault_kind '%s' is not stuck0, stuck1, addr0 or addr1", kind);
        return fault;
      end
    endcase

    limit = (fault.kind == FAULT_STUCK) ? data_width : addr_width;
    if (!$value$plusargs("fault_bit=%d", fault.bit_index) || fault.bit_index < 0 || fault.bit_index >= limit) begin
      $error("fault: +fault_bit must lie in 0 to %0d for %s", limit - 1, path);
      fault.kind = FAULT_NONE;
      return fault;
    end
    if (fault.kind == FAULT_STUCK && $value$plusargs("fault_word=%d", fault.word)
        && (fault.word < 0 || fault.word >= words)) begin
      $error("fault: +fault_word must lie in 0 to %0d for %s", words - 1, path);
      fault.kind = FAULT_NONE;
      return fault;
    end

    selected++;
    selected_path = path;
    if (fault.kind == FAULT_STUCK && fault.word >= 0)
      $display("fault: %s, data bit %0d of word %0d stuck at %b", path, fault.bit_index, fault.word, fault.value);
    else if (fault.kind == FAULT_STUCK)
      $display("fault: %s, data bit %0d of every word stuck at %b", path, fault.bit_index, fault.value);
    else
      $display("fault: %s, address bit %0d stuck at %b", path, fault.bit_index, fault.value);
    return fault;
  endfunction

endpackage

// ----------------------------------------------------------------------------
// Single-port core
// ----------------------------------------------------------------------------

module SRAM_1P_behavioral_bm_bist (
  A_ADDR, A_DIN, A_BM, A_MEN, A_WEN, A_REN, A_CLK, A_DLY, A_DOUT,
  A_BIST_EN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_CLK
);

  import faulty_sram_pkg::*;

  parameter P_DATA_WIDTH = 24;
  parameter P_ADDR_WIDTH = 14;

  localparam int WORDS = 2 ** P_ADDR_WIDTH;

  input  wire [P_ADDR_WIDTH-1:0] A_ADDR;
  input  wire [P_DATA_WIDTH-1:0] A_DIN;
  input  wire [P_DATA_WIDTH-1:0] A_BM;
  input  wire                    A_MEN;
  input  wire                    A_WEN;
  input  wire                    A_REN;
  input  wire                    A_CLK;
  input  wire                    A_DLY;
  output wire [P_DATA_WIDTH-1:0] A_DOUT;
  input  wire                    A_BIST_EN;
  input  wire [P_ADDR_WIDTH-1:0] A_BIST_ADDR;
  input  wire [P_DATA_WIDTH-1:0] A_BIST_DIN;
  input  wire [P_DATA_WIDTH-1:0] A_BIST_BM;
  input  wire                    A_BIST_MEN;
  input  wire                    A_BIST_WEN;
  input  wire                    A_BIST_REN;
  input  wire                    A_BIST_CLK;

  logic [P_DATA_WIDTH-1:0] memory [WORDS];
  logic [P_DATA_WIDTH-1:0] read_data;
  fault_t                  fault;

  initial
    fault = fault_setup($sformatf("%m"), P_DATA_WIDTH, P_ADDR_WIDTH, WORDS);

  // Fault
  function automatic logic [P_ADDR_WIDTH-1:0] decode(logic [P_ADDR_WIDTH-1:0] address);
    decode = address;
    if (fault.kind == FAULT_ADDRESS)
      decode[fault.bit_index] = fault.value;
  endfunction

  function automatic logic [P_DATA_WIDTH-1:0] sense(logic [P_ADDR_WIDTH-1:0] word, logic [P_DATA_WIDTH-1:0] data);
    sense = data;
    if (fault.kind == FAULT_STUCK && (fault.word < 0 || word == fault.word))
      sense[fault.bit_index] = fault.value;
  endfunction

  // BIST port select
  wire [P_ADDR_WIDTH-1:0] addr = (A_BIST_EN == 1'b1) ? A_BIST_ADDR : A_ADDR;
  wire [P_DATA_WIDTH-1:0] din  = (A_BIST_EN == 1'b1) ? A_BIST_DIN  : A_DIN;
  wire [P_DATA_WIDTH-1:0] bm   = (A_BIST_EN == 1'b1) ? A_BIST_BM   : A_BM;
  wire                    men  = (A_BIST_EN == 1'b1) ? A_BIST_MEN  : A_MEN;
  wire                    wen  = (A_BIST_EN == 1'b1) ? A_BIST_WEN  : A_WEN;
  wire                    ren  = (A_BIST_EN == 1'b1) ? A_BIST_REN  : A_REN;
  wire                    clk  = (A_BIST_EN == 1'b1) ? A_BIST_CLK  : A_CLK;

  // Array, with write-through on a read during a write
  always @(posedge clk) begin
    logic [P_ADDR_WIDTH-1:0] word;
    logic [P_DATA_WIDTH-1:0] data;
    word = decode(addr);
    if (men == 1'b1 && (wen == 1'b1 || ren == 1'b1) && A_BIST_EN === 1'b1 && word !== addr)
      activations++;
    if (men == 1'b1 && wen == 1'b1) begin
      data = (memory[word] & ~bm) | (din & bm);
      memory[word] <= data;
      if (ren == 1'b1)
        read_data <= sense(word, data);
    end else if (men == 1'b1 && ren == 1'b1) begin
      if (A_BIST_EN === 1'b1 && sense(word, memory[word]) !== memory[word])
        activations++;
      read_data <= sense(word, memory[word]);
    end
  end

  assign A_DOUT = read_data;

endmodule

// ----------------------------------------------------------------------------
// Two-port core
// ----------------------------------------------------------------------------

// Both ports share one address decoder here, so an address fault acts on
// reads and writes alike.
module SRAM_2P_behavioral_bm_bist (
  A_CLK, A_DLY, A_MEN, A_ADDR, A_DIN, A_BM, A_WEN, A_REN, A_DOUT,
  A_BIST_EN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_CLK,
  B_CLK, B_DLY, B_MEN, B_ADDR, B_DIN, B_BM, B_WEN, B_REN, B_DOUT,
  B_BIST_EN, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_CLK
);

  import faulty_sram_pkg::*;

  parameter P_DATA_WIDTH = 20;
  parameter P_ADDR_WIDTH = 9;

  localparam int WORDS = 2 ** P_ADDR_WIDTH;

  input  wire                    A_CLK;
  input  wire                    A_DLY;
  input  wire                    A_MEN;
  input  wire [P_ADDR_WIDTH-1:0] A_ADDR;
  input  wire [P_DATA_WIDTH-1:0] A_DIN;
  input  wire [P_DATA_WIDTH-1:0] A_BM;
  input  wire                    A_WEN;
  input  wire                    A_REN;
  output wire [P_DATA_WIDTH-1:0] A_DOUT;
  input  wire                    A_BIST_EN;
  input  wire [P_ADDR_WIDTH-1:0] A_BIST_ADDR;
  input  wire [P_DATA_WIDTH-1:0] A_BIST_DIN;
  input  wire [P_DATA_WIDTH-1:0] A_BIST_BM;
  input  wire                    A_BIST_MEN;
  input  wire                    A_BIST_WEN;
  input  wire                    A_BIST_REN;
  input  wire                    A_BIST_CLK;
  input  wire                    B_CLK;
  input  wire                    B_DLY;
  input  wire                    B_MEN;
  input  wire [P_ADDR_WIDTH-1:0] B_ADDR;
  input  wire [P_DATA_WIDTH-1:0] B_DIN;
  input  wire [P_DATA_WIDTH-1:0] B_BM;
  input  wire                    B_WEN;
  input  wire                    B_REN;
  output wire [P_DATA_WIDTH-1:0] B_DOUT;
  input  wire                    B_BIST_EN;
  input  wire [P_ADDR_WIDTH-1:0] B_BIST_ADDR;
  input  wire [P_DATA_WIDTH-1:0] B_BIST_DIN;
  input  wire [P_DATA_WIDTH-1:0] B_BIST_BM;
  input  wire                    B_BIST_MEN;
  input  wire                    B_BIST_WEN;
  input  wire                    B_BIST_REN;
  input  wire                    B_BIST_CLK;

  logic [P_DATA_WIDTH-1:0] memory [WORDS];
  logic [P_DATA_WIDTH-1:0] a_read_data;
  logic [P_DATA_WIDTH-1:0] b_read_data;
  fault_t                  fault;

  initial
    fault = fault_setup($sformatf("%m"), P_DATA_WIDTH, P_ADDR_WIDTH, WORDS);

  // Fault
  function automatic logic [P_ADDR_WIDTH-1:0] decode(logic [P_ADDR_WIDTH-1:0] address);
    decode = address;
    if (fault.kind == FAULT_ADDRESS)
      decode[fault.bit_index] = fault.value;
  endfunction

  function automatic logic [P_DATA_WIDTH-1:0] sense(logic [P_ADDR_WIDTH-1:0] word, logic [P_DATA_WIDTH-1:0] data);
    sense = data;
    if (fault.kind == FAULT_STUCK && (fault.word < 0 || word == fault.word))
      sense[fault.bit_index] = fault.value;
  endfunction

  // Port A
  wire [P_ADDR_WIDTH-1:0] a_addr = (A_BIST_EN == 1'b1) ? A_BIST_ADDR : A_ADDR;
  wire [P_DATA_WIDTH-1:0] a_din  = (A_BIST_EN == 1'b1) ? A_BIST_DIN  : A_DIN;
  wire [P_DATA_WIDTH-1:0] a_bm   = (A_BIST_EN == 1'b1) ? A_BIST_BM   : A_BM;
  wire                    a_men  = (A_BIST_EN == 1'b1) ? A_BIST_MEN  : A_MEN;
  wire                    a_wen  = (A_BIST_EN == 1'b1) ? A_BIST_WEN  : A_WEN;
  wire                    a_ren  = (A_BIST_EN == 1'b1) ? A_BIST_REN  : A_REN;
  wire                    a_clk  = (A_BIST_EN == 1'b1) ? A_BIST_CLK  : A_CLK;

  always @(posedge a_clk) begin
    logic [P_ADDR_WIDTH-1:0] word;
    logic [P_DATA_WIDTH-1:0] data;
    word = decode(a_addr);
    if (a_men == 1'b1 && (a_wen == 1'b1 || a_ren == 1'b1) && A_BIST_EN === 1'b1 && word !== a_addr)
      activations++;
    if (a_men == 1'b1 && a_wen == 1'b1) begin
      data = (memory[word] & ~a_bm) | (a_din & a_bm);
      memory[word] <= data;
      if (a_ren == 1'b1)
        a_read_data <= sense(word, data);
    end else if (a_men == 1'b1 && a_ren == 1'b1) begin
      if (A_BIST_EN === 1'b1 && sense(word, memory[word]) !== memory[word])
        activations++;
      a_read_data <= sense(word, memory[word]);
    end
  end

  // Port B
  wire [P_ADDR_WIDTH-1:0] b_addr = (B_BIST_EN == 1'b1) ? B_BIST_ADDR : B_ADDR;
  wire [P_DATA_WIDTH-1:0] b_din  = (B_BIST_EN == 1'b1) ? B_BIST_DIN  : B_DIN;
  wire [P_DATA_WIDTH-1:0] b_bm   = (B_BIST_EN == 1'b1) ? B_BIST_BM   : B_BM;
  wire                    b_men  = (B_BIST_EN == 1'b1) ? B_BIST_MEN  : B_MEN;
  wire                    b_wen  = (B_BIST_EN == 1'b1) ? B_BIST_WEN  : B_WEN;
  wire                    b_ren  = (B_BIST_EN == 1'b1) ? B_BIST_REN  : B_REN;
  wire                    b_clk  = (B_BIST_EN == 1'b1) ? B_BIST_CLK  : B_CLK;

  always @(posedge b_clk) begin
    logic [P_ADDR_WIDTH-1:0] word;
    logic [P_DATA_WIDTH-1:0] data;
    word = decode(b_addr);
    if (b_men == 1'b1 && (b_wen == 1'b1 || b_ren == 1'b1) && B_BIST_EN === 1'b1 && word !== b_addr)
      activations++;
    if (b_men == 1'b1 && b_wen == 1'b1) begin
      data = (memory[word] & ~b_bm) | (b_din & b_bm);
      memory[word] <= data;
      if (b_ren == 1'b1)
        b_read_data <= sense(word, data);
    end else if (b_men == 1'b1 && b_ren == 1'b1) begin
      if (B_BIST_EN === 1'b1 && sense(word, memory[word]) !== memory[word])
        activations++;
      b_read_data <= sense(word, memory[word]);
    end
  end

  assign A_DOUT = a_read_data;
  assign B_DOUT = b_read_data;

endmodule
