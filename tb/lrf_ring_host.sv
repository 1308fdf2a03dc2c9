module lrf_ring_host (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  bit          checking,
  output bit          in_valid,
  output bit [15:0]   in_data,
  input  logic        in_ready,
  input  logic        out_valid,
  input  logic [15:0] out_data,
  output int          errors
);

  localparam int KIND_WRITE = 0;
  localparam int KIND_READ = 1;
  localparam int KIND_RESPONSE = 2;
  localparam int KIND_ERROR = 3;
  localparam int KIND_DROPPED = -1;
  localparam int KIND_TIMEOUT = -2;
  localparam int RESPONSE_TIMEOUT = 600;
  localparam int READY_HOLD = 16;

  localparam int PHASE_IDLE = 0;
  localparam int PHASE_HEADER = 1;
  localparam int PHASE_DATA = 2;
  localparam int PHASE_WAIT = 3;

  // request from the access task
  bit request;
  bit [15:0] request_header;
  bit [15:0] request_data;
  bit done;
  int result_kind;
  int result_data;

  int phase;
  int wait_cycles;
  bit tag;
  bit frame_half;
  bit [15:0] frame_header;
  int reset_cycles;
  int release_cycles;
  int grace;
  bit reset_seen;
  int error_count;

  task automatic report(string message);
    error_count++;
    if (error_count <= 10)
      $display("BENCH FAIL %0t ring host: %s", $time, message);
  endtask

  // one access of a request kind; kind returns the response kind, or dropped or timed out
  task automatic access(input int request_kind, input int hop, input int address, input int value,
                        output int kind, output int data);
    request_header = {2'(request_kind), 4'(hop), tag, 9'(address)};
    request_data = 16'(value);
    tag = ~tag;
    done = 1'b0;
    request = 1'b1;
    do
      @(posedge ring_clk);
    while (!done);
    kind = result_kind;
    data = result_data;
  endtask

  // The request port idles from time zero. From a random start state it would otherwise hold a
  // random frame until the first access, which the root takes once its start-up hold ends.
  initial begin
    in_valid <= 1'b0;
    in_data <= '0;
  end

  always @(posedge ring_clk) begin
    bit is_ready;
    bit waiting;

    if (checking && $isunknown({in_ready, out_valid}))
      report("unknown value on ring_in_ready or ring_out_valid");
    is_ready = in_ready === 1'b1;

    // ready through a ring reset
    if (!ring_rst_n) begin
      reset_cycles++;
      release_cycles = 0;
      reset_seen = 1'b1;
      if (checking && reset_cycles > 5 && is_ready)
        report($sformatf("ring_in_ready high %0d cycles into the ring reset", reset_cycles));
    end
    else begin
      if (reset_cycles > 0)
        release_cycles = 0;
      reset_cycles = 0;
      release_cycles++;
      if (checking && reset_seen && release_cycles <= READY_HOLD && is_ready)
        report($sformatf("ring_in_ready high %0d cycles after the ring reset", release_cycles));
    end

    // a ring reset drops the access in flight; one not yet taken waits for ready
    if (!ring_rst_n) begin
      grace = 6;
      frame_half = 1'b0;
      if (phase == PHASE_DATA || phase == PHASE_WAIT) begin
        phase = PHASE_IDLE;
        result_kind = KIND_DROPPED;
        result_data = 0;
        done = 1'b1;
        in_valid <= 1'b0;
      end
    end
    else if (grace > 0)
      grace--;

    waiting = phase == PHASE_WAIT;
    case (phase)
      PHASE_IDLE:
        if (request) begin
          request = 1'b0;
          phase = PHASE_HEADER;
          in_valid <= 1'b1;
          in_data <= request_header;
          wait_cycles = 0;
        end
      PHASE_HEADER:
        if (is_ready) begin
          phase = PHASE_DATA;
          in_data <= request_data;
        end
      PHASE_DATA:
        if (is_ready) begin
          phase = PHASE_WAIT;
          in_valid <= 1'b0;
        end
      default:
        ;
    endcase
    if (phase != PHASE_IDLE) begin
      wait_cycles++;
      if (wait_cycles > RESPONSE_TIMEOUT) begin
        phase = PHASE_IDLE;
        result_kind = KIND_TIMEOUT;
        result_data = 0;
        done = 1'b1;
        in_valid <= 1'b0;
      end
    end

    // response frames
    if (ring_rst_n && out_valid === 1'b1) begin
      if (!frame_half) begin
        frame_header = out_data;
        frame_half = 1'b1;
      end
      else begin
        frame_half = 1'b0;
        if (phase != PHASE_WAIT) begin
          if (grace == 0 && checking)
            report($sformatf("response %04x %04x with no access pending", frame_header, out_data));
        end
        else begin
          if (frame_header[15:14] < 2'd2 || frame_header[13:10] != 4'd0
              || frame_header[9:0] != request_header[9:0])
            report($sformatf("response header %04x to request %04x", frame_header, request_header));
          if ((frame_header[15:14] == 2'd3 || request_header[15:14] == 2'd0) && out_data != 16'h0000)
            report($sformatf("response %04x to request %04x carries data %04x", frame_header,
                             request_header, out_data));
          phase = PHASE_IDLE;
          result_kind = int'(frame_header[15:14]);
          result_data = int'(out_data);
          done = 1'b1;
        end
      end
    end

    // the root takes no word from the data word until the last word of its response
    if (waiting && phase == PHASE_WAIT && checking && is_ready && ring_rst_n)
      report("ring_in_ready high while a response is pending");

    errors <= error_count;
  end

endmodule
