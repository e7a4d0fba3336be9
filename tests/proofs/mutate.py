#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutate.py  Mutated copies of RTL modules for the survivor proofs
# ----------------------------------------------------------------------------

import sys

# Survivors of the mutant check, and changes that must fail
SLOT_KEY_RESET = """    always_ff @(posedge clk_key or negedge rst_a_n) begin
      if (!rst_a_n) begin
        slot_key  <= '0;
        slot_view <= 1'b0;
        slot_edge <= 1'b0;
      end else begin
        slot_key  <= win_y0;
        slot_view <= win_view;
        slot_edge <= win_occupied && !win_view;
      end
    end
"""

SLOT_KEY_UNRESET = """    always_ff @(posedge clk_key or negedge rst_a_n) begin
      if (!rst_a_n) begin
        slot_view <= 1'b0;
        slot_edge <= 1'b0;
      end else begin
        slot_view <= win_view;
        slot_edge <= win_occupied && !win_view;
      end
    end

    if (s == 3) begin : g_unreset
      always_ff @(posedge clk_key) begin
        slot_key <= win_y0;
      end
    end else begin : g_reset
      always_ff @(posedge clk_key or negedge rst_a_n) begin
        if (!rst_a_n) begin
          slot_key <= '0;
        end else begin
          slot_key <= win_y0;
        end
      end
    end
"""

FORM_4_RESET = """  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      form_a_4 <= 1'b0;
      form_b_4 <= 1'b0;
    end else begin
      form_a_4 <= form_a_3;
      form_b_4 <= form_b_3;
    end
  end
"""

FORM_4_UNRESET = """  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      form_a_4 <= 1'b0;
    end else begin
      form_a_4 <= form_a_3;
    end
  end

  always_ff @(posedge clk) begin
    form_b_4 <= form_b_3;
  end
"""

MUTANTS = {
    "none": [],
    "settle_unready": [(
        "      swap_settle  <= swap_now & take_now & tbl_settle;\n",
        "      swap_settle  <= swap_now & frame_done & tbl_settle;\n",
    )],
    "rmw_unread": [(
        "        port_b_data[m] <= (read_8[m] && !sweep_write) ? sum_8[m] : '0;\n",
        "        port_b_data[m] <= sum_8[m];\n",
    )],
    "discard_0": [(
        "            tbl_settle     <= settle_mode && !discard && !swap_p;\n",
        "            tbl_settle     <= settle_mode && !1'b0 && !swap_p;\n",
    )],
    "frame_last_0": [(
        "      scan_start_p  <= (accept && !frame_last) || settle_now;\n",
        "      scan_start_p  <= (accept && !1'b0) || settle_now;\n",
    )],
    "form_b_4": [(FORM_4_RESET, FORM_4_UNRESET)],
    "slot_key": [(SLOT_KEY_RESET, SLOT_KEY_UNRESET)],
    "read_done": [(
        "    .en      (read_done),\n",
        "    .en      (1'b1),\n",
    )],
}

names, source, target = sys.argv[1:4]
text = open(source).read()
for name in names.split(","):
    for old, new in MUTANTS[name]:
        if text.count(old) != 1:
            sys.exit(f"mutate: the text of {name} is not found once in {source}")
        text = text.replace(old, new)
open(target, "w").write(text)
