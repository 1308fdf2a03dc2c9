module lrf_ring_root
  import lrf_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        host_in_valid,
  input  logic [15:0] host_in_data,
  output logic        host_in_ready,
  output logic        host_out_valid,
  output logic [15:0] host_out_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  input  logic        seq_req,
  input  logic        seq_write,
  input  logic [3:0]  seq_hop,
  input  logic [8:0]  seq_addr,
  input  logic [15:0] seq_wdata,
  output logic        seq_done,
  output logic [15:0] seq_rdata,
  output logic        seq_error,
  output logic        seq_start,
  output logic [7:0]  seq_mask,
  output logic [15:0] seq_dwell,
  input  logic        seq_busy,
  input  logic        seq_finished,
  input  logic        seq_failed
);

  typedef enum logic [2:0] {
    ROOT_IDLE,
    ROOT_LOCAL,
    ROOT_ISSUE_HEADER,
    ROOT_ISSUE_DATA,
    ROOT_WAIT,
    ROOT_FINISH,
    ROOT_REPLY_DATA
  } root_state_t;

  // start-up hold after ring reset
  logic [4:0] hold_count;
  logic       hold_done;

  assign hold_done = hold_count[4];

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      hold_count <= '0;
    end else if (!hold_done) begin
      hold_count <= hold_count + 5'd1;
    end
  end

  // host request frame
  logic        host_second;
  logic        host_pending;
  logic [15:0] host_header;
  logic [15:0] host_data;
  logic        host_accept;

  assign host_in_ready = hold_done && !host_pending;
  assign host_accept = host_in_valid && host_in_ready;

  root_state_t state;
  logic        reply_sent;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      host_second <= 1'b0;
      host_pending <= 1'b0;
      host_header <= '0;
      host_data <= '0;
    end else begin
      if (host_accept && !host_second) begin
        host_header <= host_in_data;
        host_second <= 1'b1;
      end
      if (host_accept && host_second) begin
        host_data <= host_in_data;
        host_second <= 1'b0;
        host_pending <= 1'b1;
      end
      if (reply_sent) begin
        host_pending <= 1'b0;
      end
    end
  end

  // frames returning from the last tile
  logic        in_valid;
  logic [15:0] in_data;
  logic        in_second;
  logic [1:0]  in_kind;
  logic        in_tag;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_valid <= 1'b0;
      in_data <= '0;
      in_second <= 1'b0;
      in_kind <= '0;
      in_tag <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
      in_data <= ring_in_data;
      in_second <= in_valid && !in_second;
      if (in_valid && !in_second) begin
        in_kind <= in_data[15:14];
        in_tag <= in_data[9];
      end
    end
  end

  // arbitration, one access at a time
  logic        owner_host;
  logic        grant_host;
  logic        grant_seq;
  logic [15:0] grant_header;
  logic [15:0] grant_data;

  // The host wins a tie, yet the two alternate: after its reply the host
  // needs two cycles for its next frame, so the sequencer takes the idle cycle.
  assign grant_host = (state == ROOT_IDLE) && hold_done && host_pending;
  assign grant_seq = (state == ROOT_IDLE) && hold_done && !host_pending && seq_req;

  always_comb begin
    if (grant_host) begin
      grant_header = host_header;
      grant_data = host_data;
    end else begin
      grant_header = {seq_write ? RING_WRITE : RING_READ, seq_hop, 1'b0, seq_addr};
      grant_data = seq_wdata;
    end
  end

  // access engine
  logic [1:0]  access_kind;
  logic [3:0]  access_hop;
  logic        access_tag;
  logic [8:0]  access_addr;
  logic [15:0] access_data;
  logic        ring_tag;
  logic [7:0]  wait_count;
  logic        result_error;
  logic [15:0] result_data;
  logic        grant_local;
  logic        returned;
  logic        timed_out;
  logic        local_listed;
  logic        local_read;
  logic [15:0] local_word;

  // a host header of a response kind is answered locally with an error
  assign grant_local = (grant_header[13:10] == RING_HOP_ROOT) || grant_header[15];
  assign returned = (state == ROOT_WAIT) && in_valid && in_second && (in_tag == ring_tag);
  assign timed_out = (state == ROOT_WAIT) && (wait_count == 8'(RING_TIMEOUT - 1));
  assign reply_sent = (state == ROOT_REPLY_DATA);
  assign local_read = (access_kind == RING_READ);

  always_comb begin
    local_listed = 1'b1;
    case (access_addr)
      REG_SEQ_CTRL: local_word = {seq_mask, 8'b0};
      REG_SEQ_STATUS: local_word = {13'b0, seq_failed, seq_finished, seq_busy};
      REG_SEQ_DWELL: local_word = seq_dwell;
      default: begin
        local_word = '0;
        local_listed = 1'b0;
      end
    endcase
    if (access_kind[1]) begin
      local_listed = 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state <= ROOT_IDLE;
      owner_host <= 1'b0;
      access_kind <= '0;
      access_hop <= '0;
      access_tag <= 1'b0;
      access_addr <= '0;
      access_data <= '0;
      ring_tag <= 1'b0;
      wait_count <= '0;
      result_error <= 1'b0;
      result_data <= '0;
      seq_start <= 1'b0;
      seq_mask <= 8'hFF;
      seq_dwell <= 16'd256;
    end else begin
      seq_start <= 1'b0;

      case (state)
        ROOT_IDLE: begin
          if (grant_host || grant_seq) begin
            owner_host <= grant_host;
            access_kind <= grant_header[15:14];
            access_hop <= grant_header[13:10];
            access_tag <= grant_header[9];
            access_addr <= grant_header[8:0];
            access_data <= grant_data;
            if (grant_local) begin
              state <= ROOT_LOCAL;
            end else begin
              ring_tag <= !ring_tag;
              state <= ROOT_ISSUE_HEADER;
            end
          end
        end

        ROOT_LOCAL: begin
          result_error <= !local_listed;
          result_data <= (local_listed && local_read) ? local_word : 16'h0000;
          if (local_listed && !local_read) begin
            if (access_addr == REG_SEQ_CTRL) begin
              seq_mask <= access_data[15:8];
              seq_start <= access_data[0];
            end
            if (access_addr == REG_SEQ_DWELL) begin
              seq_dwell <= access_data;
            end
          end
          state <= ROOT_FINISH;
        end

        ROOT_ISSUE_HEADER: begin
          state <= ROOT_ISSUE_DATA;
        end

        ROOT_ISSUE_DATA: begin
          wait_count <= '0;
          state <= ROOT_WAIT;
        end

        ROOT_WAIT: begin
          wait_count <= wait_count + 8'd1;

          // a request that comes back was taken by no tile
          if (returned) begin
            result_error <= (in_kind != RING_RESPONSE);
            result_data <= (in_kind == RING_RESPONSE) ? in_data : 16'h0000;
            state <= ROOT_FINISH;
          end else if (timed_out) begin
            result_error <= 1'b1;
            result_data <= '0;
            state <= ROOT_FINISH;
          end
        end

        ROOT_FINISH: begin
          state <= owner_host ? ROOT_REPLY_DATA : ROOT_IDLE;
        end

        default: begin
          state <= ROOT_IDLE;
        end
      endcase
    end
  end

  // ring output register
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= (state == ROOT_ISSUE_HEADER) || (state == ROOT_ISSUE_DATA);
      if (state == ROOT_ISSUE_HEADER) begin
        ring_out_data <= {access_kind, access_hop, ring_tag, access_addr};
      end else begin
        ring_out_data <= access_data;
      end
    end
  end

  // host response register
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      host_out_valid <= 1'b0;
      host_out_data <= '0;
    end else begin
      host_out_valid <= (state == ROOT_FINISH && owner_host) || (state == ROOT_REPLY_DATA);
      if (state == ROOT_FINISH) begin
        host_out_data <= {result_error ? RING_ERROR : RING_RESPONSE, 4'd0, access_tag, access_addr};
      end else begin
        host_out_data <= result_data;
      end
    end
  end

  // sequencer answer, in the cycle before the root takes a new request
  assign seq_done = (state == ROOT_FINISH) && !owner_host;
  assign seq_rdata = result_data;
  assign seq_error = result_error;

endmodule
