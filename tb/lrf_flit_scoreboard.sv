module lrf_flit_scoreboard (
  input  logic       clk,
  input  int         tile,
  input  bit         receive,
  input  bit         checking,
  input  bit [1:0]   push_valid,
  input  bit [127:0] push_data,
  input  int         push_epoch,
  input  bit [1:0]   pop_valid,
  input  bit [127:0] pop_data,
  input  int         pop_lag,
  input  bit         final_check,
  output int         pushed,
  output int         delivered,
  output int         lost,
  output int         pending,
  output int         latency_min,
  output int         latency_max,
  output int         errors
);

  localparam int DEPTH = 4096;

  bit [63:0] expected_data [DEPTH];
  int expected_epoch [DEPTH];
  int expected_cycle [DEPTH];
  bit expected_first [DEPTH];
  int head;
  int count;
  int last_epoch;
  int now;

  int push_count;
  int deliver_count;
  int lost_count;
  int shortest = 1 << 30;
  int longest;
  int error_count;

  task automatic report(string message);
    string direction;
    direction = receive ? "receive" : "transmit";
    error_count++;
    if (error_count <= 10)
      $display("BENCH FAIL %0t tile %0d %s flits: %s", $time, tile, direction, message);
  endtask

  task automatic take(bit [63:0] flit);
    int found;
    int latency;
    if (count == 0) begin
      report($sformatf("unexpected flit %016h", flit));
      return;
    end
    found = -1;
    if (expected_data[head] == flit)
      found = 0;
    else
      for (int i = 1; i < count; i++) begin
        int slot = (head + i) & (DEPTH - 1);
        if (expected_first[slot] && expected_epoch[slot] != expected_epoch[head]
            && expected_data[slot] == flit) begin
          found = i;
          break;
        end
      end
    if (found < 0) begin
      report($sformatf("flit %016h, expected %016h (flit %0d)", flit, expected_data[head],
                       deliver_count + lost_count));
      head = (head + 1) & (DEPTH - 1);
      count--;
      return;
    end

    // flits of an earlier link epoch that never arrived were dropped by the link-down
    lost_count += found;
    head = (head + found) & (DEPTH - 1);
    count -= found;
    latency = now - pop_lag - expected_cycle[head];
    if (latency < shortest)
      shortest = latency;
    if (latency > longest)
      longest = latency;
    head = (head + 1) & (DEPTH - 1);
    count--;
    deliver_count++;
  endtask

  initial
    last_epoch = -1;

  always @(posedge clk) begin
    now++;
    for (int n = 0; n < 2; n++)
      if (push_valid[n]) begin
        int slot;
        slot = (head + count) & (DEPTH - 1);
        if (count == DEPTH)
          report("expected queue full");
        else begin
          expected_data[slot] = push_data[64 * n +: 64];
          expected_epoch[slot] = push_epoch;
          expected_cycle[slot] = now - 1;
          expected_first[slot] = push_epoch != last_epoch;
          last_epoch = push_epoch;
          count++;
          push_count++;
        end
      end
    if (checking)
      for (int n = 0; n < 2; n++)
        if (pop_valid[n])
          take(pop_data[64 * n +: 64]);
    if (final_check && count != 0)
      report($sformatf("%0d flits never delivered, first %016h", count, expected_data[head]));

    pushed <= push_count;
    delivered <= deliver_count;
    lost <= lost_count;
    pending <= count;
    latency_min <= shortest;
    latency_max <= longest;
    errors <= error_count;
  end

endmodule
