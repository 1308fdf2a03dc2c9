module lrf_tx_group
  import lrf_pkg::*;
#(
  parameter int CONTROL = 0
)
(
  input  logic                                      clk,
  input  logic                                      rst,
  // each variant leaves the other's ports unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                                group,
  input  logic                                      deal0_valid,
  input  logic [2:0]                                deal0_group,
  input  logic [FLIT_BITS-1:0]                      deal0_data,
  input  logic                                      deal1_valid,
  input  logic [2:0]                                deal1_group,
  input  logic [FLIT_BITS-1:0]                      deal1_data,
  input  logic [(CONTROL != 0 ? CTRL_BONDS : BONDS)-1:0] mask,
  input  logic [1:0]                                mode,
  input  logic                                      fv_on_ctrl,
  input  logic [3:0]                                ctrl_lanes,
  input  logic [CTRL_LANES-1:0]                     fv_in,
  input  logic [1:0]                                tx_state,
  input  logic [4:0]                                train_count,
  input  logic [7:0]                                checksum,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [(CONTROL != 0 ? CTRL_BONDS : BONDS)-1:0] prbs,
  output logic [(CONTROL != 0 ? CTRL_BONDS : BONDS)-1:0] bond,
  output logic [1:0]                                room,
  output logic                                      fv_next
);

  localparam int WIDTH = (CONTROL != 0) ? CTRL_BONDS : BONDS;
  localparam int LANE_COUNT = (CONTROL != 0) ? CTRL_LANES : LANES;
  localparam int FALLBACK_LANES = LANES / 2;

  // reach of the steering: lane b-k on bond b for offsets k up to OFFSET_MAX,
  // beyond SHIFT_MAX only for the gearbox lanes below GEAR_LANES
  localparam int OFFSET_MAX = (CONTROL != 0) ? CTRL_BONDS - 1 : BONDS - FALLBACK_LANES;
  localparam int SHIFT_MAX = (CONTROL != 0) ? CTRL_BONDS - 1 : 2;
  localparam int GEAR_LANES = (CONTROL != 0) ? CTRL_LANES : FALLBACK_LANES + 1;

  function automatic bit pair_exists(input int bond_index, input int offset);
    return offset <= bond_index && offset <= OFFSET_MAX && bond_index - offset < LANE_COUNT
      && (offset <= SHIFT_MAX || bond_index - offset < GEAR_LANES);
  endfunction

  function automatic int pair_index(input int bond_index, input int offset);
    int total;
    total = 0;
    for (int b = 0; b < bond_index; b++) begin
      for (int k = 0; k <= OFFSET_MAX; k++) begin
        total = total + int'(pair_exists(b, k));
      end
    end
    for (int k = 0; k < offset; k++) begin
      total = total + int'(pair_exists(bond_index, k));
    end
    return total;
  endfunction

  localparam int PAIRS = pair_index(WIDTH, 0);

  logic down;
  logic bond_test;

  assign down = tx_state == TX_DOWN;
  assign bond_test = tx_state == TX_BOND_TEST;

  logic [LANE_COUNT-1:0] lane;
  logic [4:0] lane_limit;

  if (CONTROL == 0) begin : data

    logic healthy;
    logic training;
    logic running;

    assign healthy = mode == MODE_HEALTHY;
    assign training = tx_state == TX_TRAIN;
    assign running = tx_state == TX_RUN;

    // training pattern
    logic marker;
    logic fv_pattern;

    assign marker = train_count == 5'(TRAIN_MARK);

    always_comb begin
      fv_pattern = marker;
      for (int i = 0; i < 8; i++) begin
        if (train_count == 5'(TRAIN_MARK + 2 + 2 * i)) begin
          fv_pattern = checksum[i];
        end
      end
    end

    always_comb begin
      case (mode)
        MODE_HEALTHY: lane_limit = 5'(LANES);
        MODE_FALLBACK: lane_limit = fv_on_ctrl ? 5'(FALLBACK_LANES) : 5'(FALLBACK_LANES + 1);
        default: lane_limit = 5'd0;
      endcase
    end

    // two-flit buffer
    logic [FLIT_BITS-1:0] slot [2];
    logic head;
    logic tail;
    logic occupied;
    logic match0;
    logic match1;
    logic take0;
    logic take1;

    assign occupied = !room[1];
    assign tail = head ^ room[0];
    assign match0 = deal0_group == group;
    assign match1 = deal1_group == group;
    assign take0 = deal0_valid && match0;
    assign take1 = deal1_valid && match1;

    // A free slot loads whatever is dealt to this group's entries, valid or
    // not, so the late deal valids reach only the room and head registers.
    // A deal1 into this group is only valid with a deal0.
    logic [1:0] load;

    assign load[0] = tail ? (room == 2'd2 && match0 && match1) : (room != 2'd0 && (match0 || match1));
    assign load[1] = tail ? (room != 2'd0 && (match0 || match1)) : (room == 2'd2 && match0 && match1);

    always_ff @(posedge clk) begin
      for (int s = 0; s < 2; s++) begin
        if (rst) begin
          slot[s] <= '0;
        end else if (load[s]) begin
          slot[s] <= ((tail == 1'(s)) && match0) ? deal0_data : deal1_data;
        end
      end
    end

    // serializer
    logic [7:0] position;
    logic sending;
    logic last;
    logic pop;
    logic [1:0] room_after;

    assign sending = running && occupied;
    assign last = healthy ? position[6] : position[7];
    assign pop = sending && last;
    assign room_after = room + 2'(pop);
    // A group that is down trains with no frame-valid lane, so its control lane stays low.
    assign fv_next = (sending && position[0]) || (training && fv_pattern && mode != MODE_DOWN);

    always_ff @(posedge clk) begin
      if (rst) begin
        head <= 1'b0;
        position <= 8'd1;
        room <= 2'd2;
      end else if (!running) begin
        head <= 1'b0;
        position <= 8'd1;
        room <= 2'd2;
      end else begin
        head <= head ^ pop;
        if (sending) begin
          position <= last ? 8'd1 : (healthy ? position << 2 : position << 1);
        end
        case ({take0, take1})
          2'b00: room <= room_after;
          2'b11: room <= room_after - 2'd2;
          default: room <= room_after - 2'd1;
        endcase
      end
    end

    // beat select
    logic [FLIT_BITS-1:0] flit;
    logic [7:0] beat;
    logic [LANES-1:0] beat_bits;

    assign flit = head ? slot[1] : slot[0];
    assign beat = sending ? position : 8'd0;

    always_comb begin
      for (int i = 0; i < LANES; i++) begin
        beat_bits[i] = 1'b0;
        for (int p = 0; p < 8; p++) begin
          if (i < FALLBACK_LANES || p % 2 == 0) begin
            beat_bits[i] = beat_bits[i] | (beat[p] & flit[8*p+i]);
          end
        end
      end
    end

    // lane 8 is the frame-valid lane of a group in fallback without a control lane
    always_comb begin
      for (int i = 0; i < LANES; i++) begin
        lane[i] = beat_bits[i] || (training && marker);
      end
      if (!healthy) begin
        lane[FALLBACK_LANES] = fv_next;
      end
    end

  end else begin : control

    // The data groups drive their frame-valid lanes on fv_in in train and run
    // and hold them low otherwise. Lane j has a surviving bond exactly when
    // j < ctrl_lanes, so ctrl_lanes is not needed.
    assign lane_limit = 5'(CTRL_LANES);
    assign lane = fv_in;
    assign room = 2'd0;
    assign fv_next = 1'b0;

  end

  // static lane-to-bond selects
  // The mask is registered here because counting the failed bonds below each
  // bond takes most of a cycle. The selects follow a map change in two cycles.
  logic [WIDTH-1:0] failed;

  always_ff @(posedge clk) begin
    if (rst) begin
      failed <= '0;
    end else begin
      failed <= mask;
    end
  end

  // bit k of failed_below[b] is set when at least k bonds below b have failed
  logic [WIDTH-1:0][OFFSET_MAX+1:0] failed_below;

  always_comb begin
    logic [OFFSET_MAX+1:0] total;
    total = (OFFSET_MAX + 2)'(1);
    for (int b = 0; b < WIDTH; b++) begin
      failed_below[b] = total;
      total = total | (failed[b] ? {total[OFFSET_MAX:0], 1'b0} : '0);
    end
  end

  wire [PAIRS-1:0] select_next;
  logic [PAIRS-1:0] select;
  logic [WIDTH-1:0] steered;
  logic [WIDTH-1:0] carried;

  for (genvar b = 0; b < WIDTH; b++) begin : steer
    wire [OFFSET_MAX:0] picked;
    wire [OFFSET_MAX:0] used;
    for (genvar k = 0; k <= OFFSET_MAX; k++) begin : offset
      if (pair_exists(b, k)) begin : pair
        localparam int INDEX = pair_index(b, k);
        assign select_next[INDEX] = !failed[b] && failed_below[b][k] && !failed_below[b][k+1]
          && 5'(b - k) < lane_limit;
        assign picked[k] = select[INDEX] && lane[b-k];
        assign used[k] = select[INDEX];
      end else begin : none
        assign picked[k] = 1'b0;
        assign used[k] = 1'b0;
      end
    end
    assign steered[b] = picked != '0;
    assign carried[b] = used != '0;
  end

  // bond register
  always_ff @(posedge clk) begin
    if (rst) begin
      select <= '0;
      bond <= '1;
    end else begin
      select <= select_next;
      bond <= {WIDTH{down}} | (prbs & ({WIDTH{bond_test}} | ~carried)) | steered;
    end
  end

endmodule
