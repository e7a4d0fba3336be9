// ----------------------------------------------------------------------------
// wce_bridge.sv  Command and event toggles at the core
// ----------------------------------------------------------------------------

module wce_bridge (
  input  logic       clk,
  input  logic       rst_a_n,
  input  logic       rst_s_n,
  input  logic       lite_rst_seen_n,

  input  logic       commit_tgl,
  input  logic       mbist_tgl,
  input  logic       catld_tgl,
  input  logic       cat_req_tgl,
  output logic       commit_p,
  output logic       mbist_start_p,
  output logic       cat_loaded_p,
  output logic       cat_req_p,

  input  logic       cat_ack_p,
  output logic       cat_ack_tgl,
  input  logic [6:0] event_p,
  output logic [6:0] event_tgl
);

  // --------------------------------------------------------------------------
  // Command toggles
  // --------------------------------------------------------------------------

  logic [3:0] toggle_in;
  logic [3:0] toggle_seen;
  logic       quiet;

  assign toggle_in = {cat_req_tgl, catld_tgl, mbist_tgl, commit_tgl};
  assign quiet     = !rst_s_n || !lite_rst_seen_n;

  // The stored copies follow the toggles in every cycle. While either reset
  // is seen, a change is taken in without a pulse.
  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      toggle_seen <= '0;
    end else begin
      toggle_seen <= toggle_in;
    end
  end

  logic       commit_now;
  logic       commit_next;
  logic       mbist_now;

  // Commands of one CMD write act in the order CAT_LOADED, MBIST_START,
  // COMMIT. MBIST_START is delayed by one cycle and COMMIT by two, so the
  // catalog valid flag and the BIST busy flag are settled when they arrive.
  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      cat_loaded_p  <= 1'b0;
      cat_req_p     <= 1'b0;
      mbist_now     <= 1'b0;
      mbist_start_p <= 1'b0;
      commit_now    <= 1'b0;
      commit_next   <= 1'b0;
      commit_p      <= 1'b0;
    end else if (quiet) begin
      cat_loaded_p  <= 1'b0;
      cat_req_p     <= 1'b0;
      mbist_now     <= 1'b0;
      mbist_start_p <= 1'b0;
      commit_now    <= 1'b0;
      commit_next   <= 1'b0;
      commit_p      <= 1'b0;
    end else begin
      cat_loaded_p  <= toggle_in[2] ^ toggle_seen[2];
      cat_req_p     <= toggle_in[3] ^ toggle_seen[3];
      mbist_now     <= toggle_in[1] ^ toggle_seen[1];
      mbist_start_p <= mbist_now;
      commit_now    <= toggle_in[0] ^ toggle_seen[0];
      commit_next   <= commit_now;
      commit_p      <= commit_next;
    end
  end

  // --------------------------------------------------------------------------
  // Response and event toggles
  // --------------------------------------------------------------------------

  // The lite domain samples the toggles once in two core cycles, so a toggle
  // changes at most once in two cycles. An event in the cycle after a change
  // waits one cycle and changes it then.
  logic [6:0] event_held;
  logic [6:0] event_flip;
  logic [6:0] event_flipped;

  assign event_flip = (event_p | event_held) & ~event_flipped;

  always_ff @(posedge clk) begin
    if (!rst_s_n) begin
      cat_ack_tgl   <= 1'b0;
      event_tgl     <= '0;
      event_held    <= '0;
      event_flipped <= '0;
    end else begin
      cat_ack_tgl   <= cat_ack_tgl ^ cat_ack_p;
      event_tgl     <= event_tgl ^ event_flip;
      event_held    <= (event_p | event_held) & event_flipped;
      event_flipped <= event_flip;
    end
  end

endmodule
