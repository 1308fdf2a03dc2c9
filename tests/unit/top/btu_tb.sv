module btu_tb;
  import lrf_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [MAP_BITS-1:0] prbs;
  logic [MAP_BITS-1:0] bond_q = '0;
  logic [MAP_BITS-1:0] check = '0;
  logic [MAP_BITS-1:0] flags;
  logic [MAP_BITS-1:0] flag_clear = '0;
  logic [16*(GROUPS+1)-1:0] counts;
  logic [GROUPS:0] count_clear = '0;
  logic [MAP_BITS-1:0] inject = '0;
  int failures = 0;

  lrf_btu dut (
    .clk(clk),
    .rst(rst),
    .test_enable(1'b0),
    .prbs(prbs),
    .bond_q(bond_q),
    .check(check),
    .flags(flags),
    .flag_clear(flag_clear),
    .counts(counts),
    .count_clear(count_clear)
  );

  always #1 clk = ~clk;

  // far die loop with the bond input register
  always_ff @(posedge clk) begin
    bond_q <= prbs ^ inject;
  end

  task automatic expect_equal(input string what, input logic [MAP_BITS-1:0] seen,
                              input logic [MAP_BITS-1:0] wanted);
    if (seen !== wanted) begin
      $display("BENCH FAIL %s: %h, expected %h", what, seen, wanted);
      failures++;
    end
  endtask

  // phases within a group differ
  task automatic check_phases();
    logic [63:0] history [MAP_BITS];
    for (int i = 0; i < MAP_BITS; i++) begin
      history[i] = '0;
    end
    for (int t = 0; t < 64; t++) begin
      @(posedge clk);
      for (int i = 0; i < MAP_BITS; i++) begin
        history[i] = {history[i][62:0], prbs[i]};
      end
    end
    for (int g = 0; g <= GROUPS; g++) begin
      for (int a = 0; a < ((g < GROUPS) ? BONDS : CTRL_BONDS); a++) begin
        for (int b = 0; b < a; b++) begin
          if (history[BONDS * g + a] == history[BONDS * g + b]) begin
            $display("BENCH FAIL group %0d bonds %0d and %0d carry one phase", g, a, b);
            failures++;
          end
        end
      end
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    check_phases();

    // clean pattern, then a raised check with its hold-off
    check <= '1;
    repeat (40) @(posedge clk);
    expect_equal("flags after a clean run", flags, '0);
    if (counts !== '0) begin
      $display("BENCH FAIL counts after a clean run");
      failures++;
    end

    // one broken cycle on bond 3 of group 2 and bond 7 of the control group
    inject[BONDS * 2 + 3] <= 1'b1;
    inject[BONDS * 8 + 7] <= 1'b1;
    @(posedge clk);
    inject <= '0;
    repeat (12) @(posedge clk);
    if (flags[BONDS * 2 + 3] !== 1'b1 || flags[BONDS * 8 + 7] !== 1'b1) begin
      $display("BENCH FAIL flags not set");
      failures++;
    end
    $display("count group 2 = %0d, control = %0d", counts[16*2 +: 16], counts[16*8 +: 16]);
    if (counts[16*2 +: 16] == 0 || counts[16*8 +: 16] == 0 || counts[16*3 +: 16] != 0) begin
      $display("BENCH FAIL counts");
      failures++;
    end

    // clears
    flag_clear <= '1;
    count_clear <= '1;
    @(posedge clk);
    flag_clear <= '0;
    count_clear <= '0;
    @(posedge clk);
    expect_equal("flags after clear", flags, '0);

    // a stuck bond with a fresh check: ignored for 8 cycles, then flagged
    check <= '0;
    repeat (3) @(posedge clk);
    force bond_q[5] = 1'b0;
    check[5] <= 1'b1;
    repeat (8) @(posedge clk);
    #0.5;
    if (flags[5] !== 1'b0) begin
      $display("BENCH FAIL error within the hold-off");
      failures++;
    end
    @(posedge clk);
    #0.5;
    if (flags[5] !== 1'b1) begin
      $display("BENCH FAIL stuck bond not flagged after the hold-off");
      failures++;
    end
    release bond_q[5];

    if (failures == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
