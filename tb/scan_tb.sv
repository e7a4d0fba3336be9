// ----------------------------------------------------------------------------
// scan_tb.sv  Scan shift through every chain
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_tb;

  localparam int  CHAINS       = 8;
  localparam real PERIOD_NS    = 40.0;
  localparam int  MAX_ERRORS   = 20;
  localparam int  FLUSH_MARGIN = 16;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic        core_clk;
  logic        core_rst_n;
  logic        lite_clk;
  logic        lite_rst_n;
  logic        pix_valid;
  logic [23:0] pix_data;
  logic        pix_sof;
  logic        pix_eol;
  logic        cen_tvalid;
  logic        cen_tready;
  logic [63:0] cen_tdata;
  logic        cen_tlast;
  logic [11:0] lite_awaddr;
  logic        lite_awvalid;
  logic        lite_awready;
  logic [31:0] lite_wdata;
  logic [3:0]  lite_wstrb;
  logic        lite_wvalid;
  logic        lite_wready;
  logic [1:0]  lite_bresp;
  logic        lite_bvalid;
  logic        lite_bready;
  logic [11:0] lite_araddr;
  logic        lite_arvalid;
  logic        lite_arready;
  logic [31:0] lite_rdata;
  logic [1:0]  lite_rresp;
  logic        lite_rvalid;
  logic        lite_rready;
  logic        lite_irq;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  // Top of the level
`ifdef WCE_S16
  wce_s16 dut (.*);
`else
  wce dut (.*);
`endif

  // --------------------------------------------------------------------------
  // Shift clocks, both at 25 MHz in phase
  // --------------------------------------------------------------------------

  initial begin
    core_clk = 1'b0;
    lite_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = ~core_clk;
      lite_clk = ~lite_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Shift state
  // --------------------------------------------------------------------------

  int                errors;
  int                cycle;
  int                bound;
  int                flops;
  bit                checking;
  int                length [CHAINS];
  logic              steady [CHAINS];
  int                lfsr   [CHAINS];
  logic              driven [CHAINS][$];
  logic [CHAINS-1:0] sampled;

  function automatic void fail(string text);
    errors++;
    $error("SCAN FAIL cycle %0d: %s", cycle, text);
    if (errors >= MAX_ERRORS) begin
      $error("SCAN FAIL %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  // One shift cycle. scan_out is sampled at the falling edge, where it holds
  // the bit that the last rising edge shifted out, and scan_in is then set
  // for the next rising edge.
  task automatic shift(input logic [CHAINS-1:0] bits);
    @(negedge core_clk);
    sampled = scan_out;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(scan_out[chain]) && checking)
        fail($sformatf("chain %0d: scan_out is %b", chain, scan_out[chain]));
      else if (checking && scan_out[chain] !== (driven[chain][cycle - length[chain]] ^ steady[chain]))
        fail($sformatf("chain %0d: scan_out %b, expected %b, shifted in at cycle %0d", chain,
                       scan_out[chain], driven[chain][cycle - length[chain]] ^ steady[chain],
                       cycle - length[chain]));
      driven[chain].push_back(bits[chain]);
    end
    scan_in = bits;
    cycle++;
  endtask

  // Per-chain pseudo-random bit, so that a chain that ends on the wrong port
  // is told apart from its neighbour
  function automatic logic random_bit(input int chain);
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    int                longest;
    int                total;
    int                marker;
    int                found;
    logic [CHAINS-1:0] bits;

    errors   = 0;
    cycle    = 0;
    checking = 1'b0;
    flops    = -1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      lfsr[chain]   = 32'h1234_5677 + 32'h0101_0101 * chain;
    end

    bound = 4096;
    void'($value$plusargs("max_length=%d", bound));
    void'($value$plusargs("flops=%d", flops));

    // Shift mode, resets released, quiet functional inputs
    test_mode    = 1'b1;
    scan_en      = 1'b1;
    core_rst_n   = 1'b1;
    lite_rst_n   = 1'b1;
    scan_in      = '0;
    pix_valid    = 1'b0;
    pix_data     = '0;
    pix_sof      = 1'b0;
    pix_eol      = 1'b0;
    cen_tready   = 1'b0;
    lite_awaddr  = '0;
    lite_awvalid = 1'b0;
    lite_wdata   = '0;
    lite_wstrb   = '0;
    lite_wvalid  = 1'b0;
    lite_bready  = 1'b0;
    lite_araddr  = '0;
    lite_arvalid = 1'b0;
    lite_rready  = 1'b0;

    // Flush with zeros. Every register starts unknown, and some have no
    // reset, so only shifting clears them.
    repeat (bound + FLUSH_MARGIN + 1)
      shift('0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      steady[chain] = sampled[chain];
      if ($isunknown(steady[chain]))
        fail($sformatf("chain %0d: scan_out is %b after %0d zeros", chain, steady[chain], bound + FLUSH_MARGIN));
    end
    if (errors != 0) begin
      $error("SCAN FAIL %0d errors", errors);
      $finish;
    end

    // Marker: one 1 behind the zeros, counted until it leaves each chain
    marker = cycle;
    shift('1);
    found  = 0;
    for (int count = 0; count <= bound && found < CHAINS; count++) begin
      shift('0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0 && sampled[chain] !== steady[chain]) begin
          length[chain] = cycle - 1 - marker;
          found++;
        end
      end
    end

    longest = 0;
    total   = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0)
        fail($sformatf("chain %0d: the marker did not arrive within %0d cycles", chain, bound + 1));
      else begin
        $display("scan chain %0d: %0d flops, scan_out inverted %b", chain, length[chain], steady[chain]);
        longest = (length[chain] > longest) ? length[chain] : longest;
        total  += length[chain];
      end
    end
    $display("scan chains: %0d flops in %0d chains, longest %0d", total, CHAINS, longest);
    if (flops >= 0 && total != flops)
      fail($sformatf("%0d flops on the chains, %0d flops in the netlist", total, flops));
    if (errors != 0) begin
      $error("SCAN FAIL %0d errors", errors);
      $finish;
    end

    // Patterns, every bit checked at scan_out once it has passed the chain
    checking = 1'b1;

    // 0011 repeated, each chain shifted by its index
    for (int step = 0; step < 2 * longest; step++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        bits[chain] = ((step + chain) % 4) >= 2;
      shift(bits);
    end

    // Walking zero through ones
    repeat (longest)
      shift('1);
    shift('0);
    repeat (longest)
      shift('1);

    // Walking one through zeros
    repeat (longest)
      shift('0);
    shift('1);

    // Pseudo-random bits, different in every chain
    for (int step = 0; step < longest; step++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        bits[chain] = random_bit(chain);
      shift(bits);
    end

    // Drain
    repeat (longest + 1)
      shift('0);

    $display("scan shift: %0d cycles", cycle);
    if (errors == 0)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL %0d errors", errors);
    $finish;
  end

endmodule
