module lrf_mesh_stop
  import lrf_bench_pkg::*;
(
  input  logic       clk,
  input  int         tile,
  input  bit         checking,
  input  logic       ready,
  input  logic [1:0] credit,
  output bit [1:0]   flit_valid,
  output bit [127:0] flit_data,
  input  logic [1:0] rx_valid,
  input  int         traffic,
  input  int         offer_percent,
  input  bit         lone_upper,
  input  bit         withhold,
  input  int         junk,
  input  bit         send_one,
  output bit [1:0]   push_valid,
  output bit [127:0] push_data,
  output int         epoch,
  output int         credits,
  output bit         ready_seen,
  output int         junk_sent,
  output int         ready_falls,
  output int         errors
);

  int credit_count;
  int epoch_count;
  bit was_ready;
  bit fell;
  int low_cycles;
  int pause_cycles;
  int singles;
  int flit_index;
  int junk_count;
  int fall_count;
  int error_count;

  task automatic report(string message);
    error_count++;
    if (error_count <= 10)
      $display("BENCH FAIL %0t mesh stop %0d: %s", $time, tile, message);
  endtask

  always @(posedge clk) begin
    bit is_ready;
    int want;
    int sending;
    bit [1:0] valid;
    bit [127:0] data;

    if (checking && $isunknown({ready, credit, rx_valid}))
      report("unknown value on ready, credit or receive valid");
    if (checking && rx_valid === 2'b10)
      report("receive valid reads 10");
    is_ready = ready === 1'b1;
    if (send_one)
      singles++;

    // ready and credits
    if (!is_ready) begin
      if (was_ready) begin
        epoch_count++;
        fall_count++;
        fell = 1'b1;
        low_cycles = 0;
      end
      low_cycles++;
      credit_count = 0;
    end
    else begin
      if (!was_ready && fell && checking && low_cycles < READY_LOW_MIN)
        report($sformatf("ready low for %0d cycles", low_cycles));
      credit_count += int'(credit[0] === 1'b1) + int'(credit[1] === 1'b1);
      if (checking && credit_count > CREDITS)
        report($sformatf("%0d credits held", credit_count));
    end
    was_ready = is_ready;

    // offered flits
    want = 0;
    if (withhold && pause_cycles == 0 && $urandom_range(99) < 3)
      pause_cycles = $urandom_range(60, 10);
    if (pause_cycles > 0)
      pause_cycles--;
    else
      case (traffic)
        TRAFFIC_RANDOM:
          want = int'($urandom_range(99) < offer_percent) + int'($urandom_range(99) < offer_percent);
        TRAFFIC_FULL, TRAFFIC_VIRUS:
          want = 2;
        TRAFFIC_SINGLE:
          want = singles > 0 ? 1 : 0;
        default:
          want = 0;
      endcase

    valid = 2'b00;
    data = '0;
    if (is_ready) begin
      sending = want < credit_count ? want : credit_count;
      for (int n = 0; n < sending; n++) begin
        bit [63:0] flit;
        if (traffic == TRAFFIC_VIRUS)
          flit = flit_index[1] ? ~VIRUS_FLIT : VIRUS_FLIT;
        else
          flit = {$urandom, $urandom};
        flit_index++;
        valid[n] = 1'b1;
        data[64 * n +: 64] = flit;
      end
      credit_count -= sending;
      if (traffic == TRAFFIC_SINGLE)
        singles -= sending;

      // a lone flit on lane 1
      if (sending == 1 && lone_upper && $urandom_range(1) == 1) begin
        valid = 2'b10;
        data = {data[63:0], 64'h0};
      end
    end
    else if (junk == JUNK_NOW || junk == JUNK_AFTER_FALL && fell && low_cycles <= 3) begin
      // sent while ready is low and well before it can rise again, so the tile must drop both
      valid = 2'b11;
      data = {32'hDEAD_0000 | 32'(junk_count), $urandom, 32'hBAD0_0000 | 32'(tile), $urandom};
      junk_count += 2;
    end

    flit_valid <= valid;
    flit_data <= data;
    push_valid <= is_ready ? valid : 2'b00;
    push_data <= data;
    epoch <= epoch_count;
    credits <= credit_count;
    ready_seen <= is_ready;
    junk_sent <= junk_count;
    ready_falls <= fall_count;
    errors <= error_count;
  end

endmodule
