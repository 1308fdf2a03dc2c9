`timescale 1ns/1ps
module lrf_power_tb;

  int start_cycle;
  int window_cycles;
  string dump_file;

  lrf_strip_tb tb ();

  // The window runs from the falling edge after cycle start_cycle for window_cycles periods.
  // Only the cells of the strip and of tile 0 are written, the levels that power is read for.
  // Without +dump the bench runs to its own end.
  initial begin
    if (!$value$plusargs("window_start=%d", start_cycle))
      start_cycle = 0;
    if (!$value$plusargs("window_cycles=%d", window_cycles))
      window_cycles = 1000;
    if (!$value$plusargs("dump=%s", dump_file))
      wait (0);
    wait (tb.cycle >= start_cycle);
    @(negedge tb.clk);
    $dumpfile(dump_file);
    $dumpvars(2, tb.dut);
    $dumpvars(2, tb.dut.u_tile_0);
    repeat (window_cycles) @(negedge tb.clk);
    $dumpflush;
    $display("WINDOW %0d %0d", start_cycle, window_cycles);
    $finish;
  end

endmodule
