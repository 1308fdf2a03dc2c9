module lrf_seq
  import lrf_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst,
  output logic        seq_req,
  output logic        seq_write,
  output logic [3:0]  seq_hop,
  output logic [8:0]  seq_addr,
  output logic [15:0] seq_wdata,
  input  logic        seq_done,
  input  logic [15:0] seq_rdata,
  input  logic        seq_error,
  input  logic        seq_start,
  input  logic [7:0]  seq_mask,
  input  logic [15:0] seq_dwell,
  output logic        seq_busy,
  output logic        seq_finished,
  output logic        seq_failed
);

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_SCAN,
    SEQ_ARM,
    SEQ_CLEAR,
    SEQ_DWELL,
    SEQ_READ,
    SEQ_WRITE,
    SEQ_DISARM
  } seq_state_t;

  localparam int MAP_WORDS = 2 * (GROUPS + 1);
  localparam logic [15:0] CTRL_BOND_TEST = 16'h000C;

  seq_state_t  state;
  logic [2:0]  tile;
  logic [7:0]  mask;
  logic [4:0]  index;
  logic [15:0] dwell_count;
  logic [15:0] flags;
  logic        last_tile;
  logic        last_index;

  assign last_tile = (tile == 3'(GROUPS - 1));
  assign last_index = (index == 5'(MAP_WORDS - 1));

  // request to the root, held until done
  always_comb begin
    seq_req = 1'b0;
    seq_write = 1'b1;
    seq_addr = REG_CTRL;
    seq_wdata = '0;
    case (state)
      SEQ_ARM: begin
        seq_req = 1'b1;
        seq_wdata = CTRL_BOND_TEST;
      end
      SEQ_CLEAR: begin
        seq_req = 1'b1;
        seq_addr = REG_BT_FLAGS + 9'(index);
        seq_wdata = 16'hFFFF;
      end
      SEQ_READ: begin
        seq_req = 1'b1;
        seq_write = 1'b0;
        seq_addr = REG_BT_FLAGS + 9'(index);
      end
      SEQ_WRITE: begin
        seq_req = 1'b1;
        seq_addr = REG_RX_MAP + 9'(index);
        seq_wdata = flags;
      end
      SEQ_DISARM: begin
        seq_req = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign seq_hop = {1'b0, tile};

  // the mask is taken at start and the dwell at each tile
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state <= SEQ_IDLE;
      tile <= '0;
      mask <= '0;
      index <= '0;
      dwell_count <= '0;
      flags <= '0;
      seq_busy <= 1'b0;
      seq_finished <= 1'b0;
      seq_failed <= 1'b0;
    end else begin
      case (state)
        SEQ_IDLE: begin
          if (seq_start) begin
            tile <= '0;
            mask <= seq_mask;
            seq_busy <= 1'b1;
            seq_finished <= 1'b0;
            seq_failed <= 1'b0;
            state <= SEQ_SCAN;
          end
        end

        SEQ_SCAN: begin
          if (mask[tile]) begin
            state <= SEQ_ARM;
          end else if (last_tile) begin
            seq_busy <= 1'b0;
            seq_finished <= 1'b1;
            state <= SEQ_IDLE;
          end else begin
            tile <= tile + 3'd1;
          end
        end

        // an error leaves the tile, clearing its bond test if it was set
        SEQ_ARM: begin
          if (seq_done) begin
            index <= '0;
            if (seq_error) begin
              seq_failed <= 1'b1;
              mask[tile] <= 1'b0;
              state <= SEQ_SCAN;
            end else begin
              state <= SEQ_CLEAR;
            end
          end
        end

        SEQ_CLEAR: begin
          if (seq_done) begin
            index <= last_index ? 5'd0 : index + 5'd1;
            dwell_count <= seq_dwell;
            if (seq_error) begin
              seq_failed <= 1'b1;
              state <= SEQ_DISARM;
            end else if (last_index) begin
              state <= SEQ_DWELL;
            end
          end
        end

        SEQ_DWELL: begin
          dwell_count <= dwell_count - 16'd1;
          if (dwell_count <= 16'd1) begin
            state <= SEQ_READ;
          end
        end

        SEQ_READ: begin
          if (seq_done) begin
            flags <= seq_rdata;
            if (seq_error) begin
              seq_failed <= 1'b1;
              state <= SEQ_DISARM;
            end else begin
              state <= SEQ_WRITE;
            end
          end
        end

        SEQ_WRITE: begin
          if (seq_done) begin
            index <= index + 5'd1;
            if (seq_error) begin
              seq_failed <= 1'b1;
              state <= SEQ_DISARM;
            end else if (last_index) begin
              state <= SEQ_DISARM;
            end else begin
              state <= SEQ_READ;
            end
          end
        end

        SEQ_DISARM: begin
          if (seq_done) begin
            if (seq_error) begin
              seq_failed <= 1'b1;
            end
            mask[tile] <= 1'b0;
            state <= SEQ_SCAN;
          end
        end

        default: begin
          state <= SEQ_IDLE;
        end
      endcase
    end
  end

endmodule
