#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# replay_read_done.py  Testbench copy with the read_done replay run
# ----------------------------------------------------------------------------

# The copy adds one run to the design's testbench: a case (edges unless
# +replay_case names another), a core reset, one frame, and memory BIST
# started as soon as slot 0's record shows, so that slots 8 and up are cut
# before any read of the set 0 group 1 macros since the reset. Those macros
# still hold a word of the case's last readout, which only the mutant's
# read register passes on. The stimulus uses the ports alone. The held
# words are printed from inside the design for the record.

import sys

RUN = '''
  task automatic run_replay_read_done();
    int    first;
    string name;

    if (!$value$plusargs("replay_case=%s", name))
      name = "edges";
    wait_ready();
    run_case(name);
    wait_idle();
    core_wait(4000);
    $display("REPLAY held words s0_g1 %h %h, s1_g1 %h %h",
             dut.u_core.u_acc.u_sum_s0_g1_even.dout, dut.u_core.u_acc.u_sum_s0_g1_odd.dout,
             dut.u_core.u_acc.u_sum_s1_g1_even.dout, dut.u_core.u_acc.u_sum_s1_g1_odd.dout);

    scoreboard_on = 1'b0;
    core_reset(8);
    wait_ready("READY after core reset");
    first = taken_records.size();
    void'(queue_frame(300, 0, 8));
    record_shown(first, 0);
    cut_expected = 1'b1;
    reg_write(ADDR_CMD, CMD_MBIST_START);
    wait_records(first + N_STARS, 20000, "records of the cut readout");
    $display("REPLAY read registers s0_g1 %h %h after the cut readout",
             dut.u_core.u_acc.u_sum_s0_g1_even.rd_data, dut.u_core.u_acc.u_sum_s0_g1_odd.rd_data);
    mbist_wait("memory BIST");
    cut_expected = 1'b0;
  endtask
'''

source, target = sys.argv[1:3]
text = open(source).read()
edits = [
    ("  // Each position of the bist_cut case starts", RUN + "\n  // Each position of the bist_cut case starts"),
    ('      "reset_core": run_reset_core();\n',
     '      "reset_core": run_reset_core();\n      "replay_read_done": run_replay_read_done();\n'),
]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"replay_read_done: the text {old.strip()!r} is not found once in {source}")
    text = text.replace(old, new)
open(target, "w").write(text)
