module lrf_rx_merge
  import lrf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          rx_enable,
  input  logic                          rx_bond_test,
  input  logic [4:0]                    weight,
  input  logic [3*SCHED_ENTRIES-1:0]    sched_table,
  input  logic [2*GROUPS-1:0]           mode,
  input  logic [3*GROUPS-1:0]           count,
  input  logic [FLIT_BITS*GROUPS-1:0]   head,
  input  logic [FLIT_BITS*GROUPS-1:0]   second,
  output logic [2*GROUPS-1:0]           pop,
  input  logic [GROUPS-1:0]             link_down,
  input  logic [GROUPS-1:0]             marked,
  input  logic [GROUPS-1:0]             trained,
  input  logic [GROUPS-1:0]             train_error,
  input  logic [GROUPS-1:0]             overflow,
  output logic [2:0]                    rx_state,
  output logic                          flush,
  output logic                          first_mark,
  output logic [1:0]                    flit_valid,
  output logic [2*FLIT_BITS-1:0]        flit_data,
  output logic                          ev_link_down,
  output logic                          ev_checksum,
  output logic                          ev_align,
  output logic                          ev_overflow
);

  function automatic logic [3:0] wrap(input logic [2:0] position, input logic [4:0] size);
    logic [4:0] value;
    value = {2'b00, position};
    for (int i = 0; i < 6; i++) begin
      if ((size != 5'd0) && (value >= size)) begin
        value = value - size;
      end
    end
    return value[3:0];
  endfunction

  function automatic logic [3:0] step(input logic [3:0] index, input logic [4:0] size);
    return ({1'b0, index} + 5'd1 >= size) ? 4'd0 : index + 4'd1;
  endfunction

  function automatic logic [2:0] entry_of(input logic [3:0] index, input logic [3*SCHED_ENTRIES-1:0] entries);
    return entries[3*index +: 3];
  endfunction

  // direction state
  logic [2:0] state;
  logic [2:0] state_next;
  logic all_trained;
  logic group_error;
  logic checksum_error;
  logic align_error;
  logic lost_link;

  assign first_mark = |marked;
  assign checksum_error = |(train_error & marked);
  assign align_error = |(train_error & ~marked);
  assign group_error = checksum_error | align_error | (|overflow);

  always_comb begin
    all_trained = 1'b1;
    for (int g = 0; g < GROUPS; g++) begin
      if ((mode[2*g +: 2] != MODE_DOWN) && !trained[g]) begin
        all_trained = 1'b0;
      end
    end
  end

  always_comb begin
    state_next = state;
    lost_link = 1'b0;
    if (!rx_enable) begin
      state_next = rx_bond_test ? RX_BOND_TEST : RX_DISABLED;
    end else begin
      case (state)
        RX_DISABLED,
        RX_BOND_TEST: begin
          state_next = RX_WAIT_DOWN;
        end
        RX_WAIT_DOWN: begin
          if (|link_down) begin
            state_next = RX_WAIT_MARK;
          end
        end
        RX_WAIT_MARK: begin
          // A group more than the skew limit late still shows the far
          // transmitter's first link-down after another group's marker, and
          // must fail on alignment instead.
          lost_link = |(link_down & marked);
          if (group_error | lost_link) begin
            state_next = RX_WAIT_DOWN;
          end else if (all_trained) begin
            state_next = RX_RUN;
          end
        end
        RX_RUN: begin
          lost_link = |link_down;
          if (group_error | lost_link) begin
            state_next = RX_WAIT_DOWN;
          end
        end
        default: begin
          state_next = RX_DISABLED;
        end
      endcase
    end
  end

  // Flush is held in every state that accepts no flits, so a group is
  // cleared for as long as it has nothing to do.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= RX_DISABLED;
      flush <= 1'b1;
      ev_link_down <= 1'b0;
      ev_checksum <= 1'b0;
      ev_align <= 1'b0;
      ev_overflow <= 1'b0;
    end else begin
      state <= state_next;
      flush <= (state_next != RX_WAIT_MARK) && (state_next != RX_RUN);
      ev_link_down <= (state == RX_RUN) & lost_link;
      ev_checksum <= (state == RX_WAIT_MARK) & checksum_error;
      ev_align <= (state == RX_WAIT_MARK) & align_error;
      ev_overflow <= ((state == RX_WAIT_MARK) | (state == RX_RUN)) & (|overflow);
    end
  end

  assign rx_state = state;

  // schedule window: groups of entries p to p+3 and the index of p+4
  logic [2:0] entry [4];
  logic [GROUPS-1:0] first_hot;
  logic [GROUPS-1:0] second_hot;
  logic same_group;
  logic [3:0] far_index;
  logic running;

  assign running = state == RX_RUN;

  // successors for one and two pops, built from registers only
  logic [3:0] far_index_one;
  logic [3:0] far_index_two;
  logic [2:0] far_entry;
  logic [2:0] far_entry_one;
  logic [GROUPS-1:0] entry2_hot;
  logic [GROUPS-1:0] entry3_hot;

  assign far_index_one = step(far_index, weight);
  assign far_index_two = step(far_index_one, weight);
  assign far_entry = entry_of(far_index, sched_table);
  assign far_entry_one = entry_of(far_index_one, sched_table);
  assign entry2_hot = GROUPS'(1) << entry[2];
  assign entry3_hot = GROUPS'(1) << entry[3];

  // pop decision, the loop that closes in one cycle
  logic [GROUPS-1:0] has_one;
  logic [GROUPS-1:0] has_two;
  logic take_first;
  logic take_second;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      has_one[g] = count[3*g +: 3] != 3'd0;
      has_two[g] = count[3*g +: 3] >= 3'd2;
    end
  end

  assign take_first = running & (|(first_hot & has_one));
  assign take_second = take_first & (same_group ? |(first_hot & has_two) : |(second_hot & has_one));

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      pop[2*g] = (take_first & first_hot[g]) ^ (take_second & second_hot[g]);
      pop[2*g+1] = take_second & same_group & first_hot[g];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 4; k++) begin
        entry[k] <= '0;
      end
      first_hot <= '0;
      second_hot <= '0;
      same_group <= 1'b0;
      far_index <= '0;
    end else if (!running || state_next != RX_RUN) begin
      for (int k = 0; k < 4; k++) begin
        entry[k] <= entry_of(wrap(3'(k), weight), sched_table);
      end
      first_hot <= GROUPS'(1) << entry_of(wrap(3'd0, weight), sched_table);
      second_hot <= GROUPS'(1) << entry_of(wrap(3'd1, weight), sched_table);
      same_group <= entry_of(wrap(3'd0, weight), sched_table) == entry_of(wrap(3'd1, weight), sched_table);
      far_index <= wrap(3'd4, weight);
    end else if (take_second) begin
      entry[0] <= entry[2];
      entry[1] <= entry[3];
      entry[2] <= far_entry;
      entry[3] <= far_entry_one;
      first_hot <= entry2_hot;
      second_hot <= entry3_hot;
      same_group <= entry[2] == entry[3];
      far_index <= far_index_two;
    end else if (take_first) begin
      entry[0] <= entry[1];
      entry[1] <= entry[2];
      entry[2] <= entry[3];
      entry[3] <= far_entry;
      first_hot <= second_hot;
      second_hot <= entry2_hot;
      same_group <= entry[1] == entry[2];
      far_index <= far_index_one;
    end
  end

  // tile output register, lane 0 the older flit
  logic [FLIT_BITS-1:0] first_head;
  logic [FLIT_BITS-1:0] first_second;
  logic [FLIT_BITS-1:0] second_head;

  always_comb begin
    first_head = '0;
    first_second = '0;
    second_head = '0;
    for (int g = 0; g < GROUPS; g++) begin
      first_head = first_head | (head[FLIT_BITS*g +: FLIT_BITS] & {FLIT_BITS{first_hot[g]}});
      first_second = first_second | (second[FLIT_BITS*g +: FLIT_BITS] & {FLIT_BITS{first_hot[g]}});
      second_head = second_head | (head[FLIT_BITS*g +: FLIT_BITS] & {FLIT_BITS{second_hot[g]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flit_valid <= '0;
      flit_data <= '0;
    end else begin
      flit_valid <= {take_second, take_first};
      flit_data <= {same_group ? first_second : second_head, first_head};
    end
  end

endmodule
