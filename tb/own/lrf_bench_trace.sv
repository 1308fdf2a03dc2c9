// Bound into the strip testbench, it prints what the ring case and the aligned count reads do
// across the two clocks, and changes nothing. Every line starts with TRACE.
module lrf_bench_trace;

  real clk_edge;
  real ring_edge;
  real release_ns;
  int release_ring_cycle;
  int release_cycle;
  int train_start;
  int phase_ps [$];

  // training cycle of tile 5's transmitter, while within 64 cycles of its last training start
  function automatic string training_of(int cycle);
    if (cycle - train_start >= 0 && cycle - train_start < 64)
      return $sformatf("t = %0d", cycle - train_start);
    return "out of training";
  endfunction

  // ps from the last clk rising edge
  function automatic int phase_of(real at);
    return int'((at - clk_edge) * 1000.0);
  endfunction

  always @(posedge lrf_strip_tb.clk)
    clk_edge = $realtime;

  // ring_clk rising edges against clk, the first 16 after start-up
  always @(posedge lrf_strip_tb.ring_clk) begin
    ring_edge = $realtime;
    if (lrf_strip_tb.ring_cycle >= 40 && lrf_strip_tb.ring_cycle < 56)
      phase_ps.push_back(phase_of($realtime));
    if (lrf_strip_tb.ring_cycle == 56) begin
      string line;
      line = "";
      foreach (phase_ps[i])
        line = {line, $sformatf(" %0d", phase_ps[i])};
      $display("TRACE period %0.4f ns, ring_clk rising edges at ps after clk:%s",
               lrf_strip_tb.period_ns, line);
    end
  end

  // the fabric clock held and released
  initial
    release_ns = -1000.0;

  always @(lrf_strip_tb.clock_held)
    if ($realtime == 0.0)
      ;
    else if (lrf_strip_tb.clock_held)
      $display("TRACE %0t clock held, fabric cycle %0d, ring cycle %0d", $time, lrf_strip_tb.cycle,
               lrf_strip_tb.ring_cycle);
    else begin
      release_ns = $realtime;
      release_ring_cycle = lrf_strip_tb.ring_cycle;
      release_cycle = lrf_strip_tb.cycle;
      $display("TRACE %0t clock released, fabric cycle %0d, ring cycle %0d, %0d ps after ring_clk rose",
               $time, lrf_strip_tb.cycle, lrf_strip_tb.ring_cycle, int'(($realtime - ring_edge) * 1000.0));
    end

  // tile 5: training, the handshake of its node and its CTRL writes
  // Fabric signals are sampled at the falling edge, so a value is the one that the next rising edge
  // (fabric cycle + 1) acts on.
  int tx_state_5;

  always @(negedge lrf_strip_tb.clk) begin
    if (lrf_strip_tb.dut.u_tile_5.tx_state != tx_state_5) begin
      if (lrf_strip_tb.dut.u_tile_5.tx_state == 1)
        train_start = lrf_strip_tb.cycle;
      $display("TRACE %0t tile 5 transmitter state %0d, fabric cycle %0d, %s", $time,
               lrf_strip_tb.dut.u_tile_5.tx_state, lrf_strip_tb.cycle, training_of(lrf_strip_tb.cycle));
    end
    tx_state_5 = lrf_strip_tb.dut.u_tile_5.tx_state;
    if (lrf_strip_tb.dut.u_tile_5.u_regs.ctrl_write)
      $display("TRACE %0t tile 5 CTRL write %h loads on fabric cycle %0d, %s, clk edge %0d and ring cycle %0d after the release",
               $time, lrf_strip_tb.dut.u_tile_5.acc_wdata, lrf_strip_tb.cycle + 1, training_of(lrf_strip_tb.cycle + 1),
               lrf_strip_tb.cycle + 1 - release_cycle, lrf_strip_tb.ring_cycle - release_ring_cycle);
  end

  always @(lrf_strip_tb.dut.u_tile_5.u_ring_node.request)
    if (lrf_strip_tb.clock_held || $realtime - release_ns < 100.0)
      $display("TRACE %0t tile 5 node request %0d, ring cycle %0d", $time,
             lrf_strip_tb.dut.u_tile_5.u_ring_node.request, lrf_strip_tb.ring_cycle);

  always @(lrf_strip_tb.dut.u_tile_5.u_ring_node.ack)
    if (lrf_strip_tb.clock_held || $realtime - release_ns < 100.0)
      $display("TRACE %0t tile 5 node acknowledge %0d, fabric cycle %0d", $time,
             lrf_strip_tb.dut.u_tile_5.u_ring_node.ack, lrf_strip_tb.cycle);

  always @(lrf_strip_tb.dut.u_tile_5.u_ring_node.state)
    if (lrf_strip_tb.clock_held || $realtime - release_ns < 100.0)
      $display("TRACE %0t tile 5 node state %0d, ring cycle %0d", $time,
               lrf_strip_tb.dut.u_tile_5.u_ring_node.state, lrf_strip_tb.ring_cycle);

  int far_state_5;

  always @(negedge lrf_strip_tb.clk) begin
    if (lrf_strip_tb.far_rx_state[5] != far_state_5)
      $display("TRACE %0t tile 5 far receiver state %0d, fabric cycle %0d, %s, link-downs %0d", $time,
               lrf_strip_tb.far_rx_state[5], lrf_strip_tb.cycle, training_of(lrf_strip_tb.cycle),
               lrf_strip_tb.far_rx_link_downs[5]);
    far_state_5 = lrf_strip_tb.far_rx_state[5];
  end

  // count reads of tiles 0 and 1: the ring_clk edge on which the host launches the read's header,
  // the node's request and the clk edge that loads the read data
  real header_ns;
  int header_phase;
  int header_cycle;
  int header_hop;

  int launch_phase;
  int previous_phase;
  int previous_cycle;

  always @(posedge lrf_strip_tb.ring_clk) begin
    if (lrf_strip_tb.ring_in_valid && lrf_strip_tb.ring_in_ready && lrf_strip_tb.u_host.phase == 1
        && lrf_strip_tb.ring_in_data[15:14] == 2'd1 && lrf_strip_tb.ring_in_data[13:11] == 3'd0
        && lrf_strip_tb.ring_in_data[8:5] == 4'h4) begin
      header_ns = $realtime;
      header_phase = phase_of($realtime);
      header_cycle = previous_cycle;
      header_hop = lrf_strip_tb.ring_in_data[10];
      launch_phase = previous_phase;
    end
    else if ($realtime - header_ns > 100.0)
      header_hop = -1;
    previous_phase = phase_of($realtime);
    previous_cycle = lrf_strip_tb.count_cycle;
  end

  always @(posedge lrf_strip_tb.dut.u_tile_0.u_ring_node.request)
    if (header_hop == 0)
      $display("TRACE %0t tile 0 node request rises %0d ps after clk, %0d ring cycles after the launch",
               $time, phase_of($realtime), int'(($realtime - header_ns) / 5.0) + 1);

  always @(posedge lrf_strip_tb.dut.u_tile_1.u_ring_node.request)
    if (header_hop == 1)
      $display("TRACE %0t tile 1 node request rises %0d ps after clk, %0d ring cycles after the launch",
               $time, phase_of($realtime), int'(($realtime - header_ns) / 5.0) + 1);

  always @(negedge lrf_strip_tb.clk) begin
    if (lrf_strip_tb.dut.u_tile_0.u_regs.acc_valid && !lrf_strip_tb.dut.u_tile_0.u_regs.acc_write
        && lrf_strip_tb.dut.u_tile_0.u_regs.count_region)
      $display("TRACE %0t tile 0 count read of group %0d launched %0d ps after clk loads on pin cycle %0d, %0d after the launch",
               $time, lrf_strip_tb.dut.u_tile_0.acc_addr[4:0], launch_phase, lrf_strip_tb.count_cycle + 1,
               lrf_strip_tb.count_cycle + 1 - header_cycle);
    if (lrf_strip_tb.dut.u_tile_1.u_regs.acc_valid && !lrf_strip_tb.dut.u_tile_1.u_regs.acc_write
        && lrf_strip_tb.dut.u_tile_1.u_regs.count_region)
      $display("TRACE %0t tile 1 count read of group %0d launched %0d ps after clk loads on pin cycle %0d, %0d after the launch",
               $time, lrf_strip_tb.dut.u_tile_1.acc_addr[4:0], launch_phase, lrf_strip_tb.count_cycle + 1,
               lrf_strip_tb.count_cycle + 1 - header_cycle);
  end

endmodule

bind lrf_strip_tb lrf_bench_trace u_trace ();
