`timescale 1ns/1ps
module lrf_power_tb;

  int stop_cycle;
  real start_ns;
  real stop_ns;

  lrf_strip_tb tb ();

  // The simulator counts activity from the time that it is given to the end of the run, so a run
  // that stops at a window's end writes that window. +stop_cycle stops at the falling clock edge
  // within cycle stop_cycle, +stop_ns at that time. Without either the bench runs to its own end.
  initial begin
    if ($value$plusargs("stop_cycle=%d", stop_cycle)) begin
      wait (tb.cycle >= stop_cycle);
      @(negedge tb.clk);
    end
    else if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
    end
    else begin
      wait (0);
    end
    $display("STOP cycle %0d ps %0d", tb.cycle, $realtime * 1000.0);
    $finish;
  end

  // the cycle in which a window given in time starts
  initial begin
    if ($value$plusargs("start_ns=%f", start_ns)) begin
      #(start_ns);
      $display("START cycle %0d ps %0d", tb.cycle, $realtime * 1000.0);
    end
  end

endmodule
