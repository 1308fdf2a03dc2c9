module sched_tb;
  import lrf_pkg::*;

  logic clk;
  logic rst;
  logic [MAP_BITS-1:0] map;
  logic [2*GROUPS-1:0] mode;
  logic [GROUPS-1:0] fv_on_ctrl;
  logic [3:0] ctrl_lanes;
  logic [4:0] weight;
  logic [3*SCHED_ENTRIES-1:0] sched_table;
  logic [7:0] checksum;

  lrf_sched dut (
    .clk,
    .rst,
    .map,
    .mode,
    .fv_on_ctrl,
    .ctrl_lanes,
    .weight,
    .sched_table,
    .checksum
  );

  always #1 clk = ~clk;

  initial begin
    string path;
    int file;
    int count;
    clk = 1'b0;
    rst = 1'b1;
    map = '0;
    if (!$value$plusargs("maps=%s", path)) begin
      $display("BENCH FAIL no +maps= file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
    end
    repeat (2) @(posedge clk);
    rst <= 1'b0;

    // each map is held for the two stages, then every output is printed
    count = 0;
    while ($fscanf(file, "%h\n", map) == 1) begin
      repeat (2) @(posedge clk);
      #0.5;
      $display("%h %h %h %h %h %h %h", map, mode, fv_on_ctrl, ctrl_lanes, weight, sched_table, checksum);
      count++;
    end
    $fclose(file);
    $display("maps %0d", count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
