module lrf_ring_node
  import lrf_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [8:0]  acc_addr,
  output logic [15:0] acc_wdata,
  input  logic        acc_done,
  input  logic [15:0] acc_rdata,
  input  logic        acc_error
);

  typedef enum logic [2:0] {
    NODE_IDLE,
    NODE_TAKE,
    NODE_WAIT_ACK_LOW,
    NODE_REQUEST,
    NODE_RESPOND,
    NODE_RESPOND_DATA
  } node_state_t;

  // ring input register
  logic        in_valid;
  logic [15:0] in_data;
  logic        in_second;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_valid <= 1'b0;
      in_data <= '0;
      in_second <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
      in_data <= ring_in_data;
      in_second <= in_valid && !in_second;
    end
  end

  logic       in_header;
  logic       in_data_word;
  logic       in_request;
  logic       in_for_node;
  logic [1:0] in_kind;
  logic [3:0] in_hop;

  assign in_kind = in_data[15:14];
  assign in_hop = in_data[13:10];
  assign in_header = in_valid && !in_second;
  assign in_data_word = in_valid && in_second;
  assign in_request = !in_kind[1];
  assign in_for_node = in_header && in_request && (in_hop == 4'd0);

  // handshake signals between the two domains
  logic        request;
  logic        request_seen;
  logic        ack;
  logic        ack_seen;
  logic [15:0] ack_rdata;
  logic        ack_error;
  logic        fabric_reset_seen;
  logic        fabric_reset;

  lrf_sync #(.WIDTH(1)) u_ack_sync (
    .clk(ring_clk),
    .rst(ring_rst),
    .d(ack),
    .q(ack_seen)
  );

  lrf_sync #(.WIDTH(1)) u_fabric_reset_sync (
    .clk(ring_clk),
    .rst(ring_rst),
    .d(rst),
    .q(fabric_reset_seen)
  );

  lrf_sync #(.WIDTH(1)) u_request_sync (
    .clk(clk),
    .rst(rst),
    .d(request),
    .q(request_seen)
  );

  // ring side of the node
  node_state_t state;
  logic        take_write;
  logic [8:0]  take_addr;
  logic        take_tag;
  logic [15:0] take_wdata;
  logic        respond_error;
  logic [15:0] respond_data;
  logic        pass_data;
  logic        slot_free;
  logic        send_header;
  logic        send_data;
  logic        forward_header;
  logic        forward_data;

  assign slot_free = !in_valid && !in_second;
  assign send_header = (state == NODE_RESPOND) && slot_free;
  assign send_data = (state == NODE_RESPOND_DATA);

  // a word that arrives under the response's data word can only follow a
  // timed-out access, so its frame is dropped whole
  assign forward_header = in_header && !in_for_node && !send_data;
  assign forward_data = in_data_word && pass_data;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      fabric_reset <= 1'b0;
    end else begin
      fabric_reset <= fabric_reset_seen;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state <= NODE_IDLE;
      request <= 1'b0;
      take_write <= 1'b0;
      take_addr <= '0;
      take_tag <= 1'b0;
      take_wdata <= '0;
      respond_error <= 1'b0;
      respond_data <= '0;
    end else begin
      case (state)
        NODE_IDLE: begin
          if (in_for_node) begin
            take_write <= (in_kind == RING_WRITE);
            take_addr <= in_data[8:0];
            take_tag <= in_data[9];
            state <= NODE_TAKE;
          end
        end

        NODE_TAKE: begin
          take_wdata <= in_data;

          // error answer unless the handshake completes
          respond_error <= 1'b1;
          respond_data <= '0;
          if (!in_data_word) begin
            state <= NODE_IDLE;
          end else if (fabric_reset) begin
            state <= NODE_RESPOND;
          end else begin
            state <= NODE_WAIT_ACK_LOW;
          end
        end

        NODE_WAIT_ACK_LOW: begin
          if (fabric_reset) begin
            state <= NODE_RESPOND;
          end else if (!ack_seen) begin
            request <= 1'b1;
            state <= NODE_REQUEST;
          end
        end

        NODE_REQUEST: begin
          if (fabric_reset) begin
            request <= 1'b0;
            state <= NODE_RESPOND;
          end else if (ack_seen) begin
            request <= 1'b0;
            respond_error <= ack_error;
            respond_data <= (take_write || ack_error) ? 16'h0000 : ack_rdata;
            state <= NODE_RESPOND;
          end
        end

        NODE_RESPOND: begin
          if (slot_free) begin
            state <= NODE_RESPOND_DATA;
          end
        end

        default: begin
          state <= NODE_IDLE;
        end
      endcase
    end
  end

  // ring output register
  logic [15:0] forward_word;

  always_comb begin
    forward_word = in_data;
    if (in_request) begin
      forward_word[13:10] = in_hop - 4'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
      pass_data <= 1'b0;
    end else begin
      pass_data <= forward_header;
      ring_out_valid <= send_header || send_data || forward_header || forward_data;
      if (send_header) begin
        ring_out_data <= {respond_error ? RING_ERROR : RING_RESPONSE, 4'd0, take_tag, take_addr};
      end else if (send_data) begin
        ring_out_data <= respond_data;
      end else if (forward_header) begin
        ring_out_data <= forward_word;
      end else begin
        ring_out_data <= in_data;
      end
    end
  end

  // fabric side of the handshake
  logic busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      ack <= 1'b0;
      acc_valid <= 1'b0;
      acc_write <= 1'b0;
      acc_addr <= '0;
      acc_wdata <= '0;
      ack_rdata <= '0;
      ack_error <= 1'b0;
    end else begin
      acc_valid <= 1'b0;

      // address and data are stable while request is high
      if (request_seen && !busy && !ack) begin
        busy <= 1'b1;
        acc_valid <= 1'b1;
        acc_write <= take_write;
        acc_addr <= take_addr;
        acc_wdata <= take_wdata;
      end

      if (busy && acc_done) begin
        busy <= 1'b0;
        ack <= 1'b1;
        ack_rdata <= acc_rdata;
        ack_error <= acc_error;
      end

      if (ack && !request_seen) begin
        ack <= 1'b0;
      end
    end
  end

endmodule
