`timescale 1ns/1ps

// Second top beside mfib_tb, which dumps the nets of the block and of u_part0 over the busy and the
// idle window of the workload, as the FIGURE lines of a run without it gave them. It ends the run
// 1 ns after the idle window. The simulation runs several times slower with this module in, so the
// FIGURE lines come from a run of their own.
module power_dump;
  real busy_start_ns;
  real busy_end_ns;
  real idle_start_ns;
  real idle_end_ns;

  // samples 0.1 ns inside and outside the windows, which the FIGURE lines give to 0.1 ns
  function void expect_state(bit busy, bit keys, string where);
    if (mfib_tb.busy_window !== busy || (mfib_tb.key_valid != 0) !== keys)
      $fatal(1, "power_dump: %s, busy_window %b and key_valid %h at %0.1f ns, not the course of the FIGURE lines",
             where, mfib_tb.busy_window, mfib_tb.key_valid, $realtime);
  endfunction

  initial begin
    if (!$value$plusargs("busy_start_ns=%f", busy_start_ns) || !$value$plusargs("busy_end_ns=%f", busy_end_ns) ||
        !$value$plusargs("idle_start_ns=%f", idle_start_ns) || !$value$plusargs("idle_end_ns=%f", idle_end_ns))
      $fatal(1, "power_dump: give +busy_start_ns, +busy_end_ns, +idle_start_ns and +idle_end_ns");

    #(busy_start_ns - 1.0);
    $dumpfile("windows.vcd");
    $dumpvars(1, mfib_tb.dut);
    $dumpvars(1, mfib_tb.dut.u_part0);
    #1.1 expect_state(1, 1, "busy window start");
    #(busy_end_ns - busy_start_ns - 0.2) expect_state(1, 1, "busy window end");
    #0.2 expect_state(0, 1, "after the busy window");
    #0.9 $dumpoff;

    #(idle_start_ns - 1.0 - $realtime);
    $dumpon;
    expect_state(0, 0, "before the idle window");
    #(idle_end_ns + 0.1 - $realtime) expect_state(0, 0, "after the idle window");
    #0.9 $display("power_dump: busy window %0.1f to %0.1f ns and idle window %0.1f to %0.1f ns dumped",
                  busy_start_ns, busy_end_ns, idle_start_ns, idle_end_ns);
    $finish;
  end
endmodule
