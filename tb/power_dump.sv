// ----------------------------------------------------------------------------
// power_dump.sv  Testbench with a switching dump of one window
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module power_dump;

  wce_tb bench ();

  real   from_ns;
  real   to_ns;
  string dump_file;

  initial begin
    if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)
        || !$value$plusargs("dump_file=%s", dump_file)) begin
      $display("POWER DUMP FAIL: +dump_from_ns, +dump_to_ns and +dump_file are needed");
      $fatal(1);
    end
    if (to_ns <= from_ns) begin
      $display("POWER DUMP FAIL: window %0.3f to %0.3f ns is empty", from_ns, to_ns);
      $fatal(1);
    end

    #(from_ns);
    $dumpfile(dump_file);
    $dumpvars(1, bench.dut);
`ifdef POWER_DUMP_CORE
    // The RTL keeps the shared core's nets one level down
    $dumpvars(1, bench.dut.u_core);
`endif
    $display("POWER DUMP from %0.3f ns", $realtime);

    // The run ends with the window. Once the dump has started, the
    // simulator runs the rest of the bench several times slower, even after
    // $dumpoff, and nothing after the window adds to the activity.
    #(to_ns - from_ns);
    $dumpflush;
    $display("POWER DUMP to %0.3f ns", $realtime);
    $finish;
  end

endmodule
