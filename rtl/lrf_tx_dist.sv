module lrf_tx_dist
  import lrf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic [1:0]                 flit_valid,
  input  logic [2*FLIT_BITS-1:0]     flit_data,
  output logic [1:0]                 flit_credit,
  output logic                       flit_ready,
  input  logic                       tx_enable,
  input  logic                       tx_bond_test,
  input  logic [4:0]                 weight,
  input  logic [3*SCHED_ENTRIES-1:0] sched_table,
  input  logic [2*GROUPS-1:0]        room,
  output logic                       deal0_valid,
  output logic [2:0]                 deal0_group,
  output logic [FLIT_BITS-1:0]       deal0_data,
  output logic                       deal1_valid,
  output logic [2:0]                 deal1_group,
  output logic [FLIT_BITS-1:0]       deal1_data,
  output logic [1:0]                 tx_state,
  output logic [4:0]                 train_count,
  output logic                       tx_drop
);

  function automatic logic [3:0] step(input logic [3:0] entry, input logic [4:0] entries);
    return (5'(entry) + 5'd1 == entries) ? 4'd0 : entry + 4'd1;
  endfunction

  function automatic logic [QUEUE_DEPTH-1:0] rotate(input logic [QUEUE_DEPTH-1:0] hot, input int places);
    return (hot << places) | (hot >> (QUEUE_DEPTH - places));
  endfunction

  // link state
  // Down lasts at least DOWN_CYCLES cycles, so that every receive group sees
  // the link-down before any group sees a marker. Training starts in the
  // second cycle of tx_enable, because the group clocks start with tx_enable
  // and the groups take two of their cycles to register the mask and the
  // lane-to-bond selects after a map change.
  localparam int DOWN_CYCLES = 16;

  logic [1:0] state;
  logic [1:0] state_next;
  logic [4:0] train_cycle;
  logic [3:0] down_cycle;
  logic down_done;
  logic enable_held;

  assign down_done = down_cycle == 4'(DOWN_CYCLES - 1);

  always_comb begin
    state_next = state;
    case (state)
      TX_DOWN: begin
        if (down_done && tx_bond_test && !tx_enable) begin
          state_next = TX_BOND_TEST;
        end else if (down_done && tx_enable && enable_held && !tx_bond_test && weight != 5'd0) begin
          state_next = TX_TRAIN;
        end
      end
      TX_TRAIN: begin
        if (!tx_enable || weight == 5'd0) begin
          state_next = TX_DOWN;
        end else if (train_cycle == 5'(TRAIN_CYCLES - 1)) begin
          state_next = TX_RUN;
        end
      end
      TX_RUN: begin
        if (!tx_enable || weight == 5'd0) begin
          state_next = TX_DOWN;
        end
      end
      default: begin
        if (!tx_bond_test || tx_enable) begin
          state_next = TX_DOWN;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= TX_DOWN;
      train_cycle <= '0;
      down_cycle <= '0;
      enable_held <= 1'b0;
    end else begin
      state <= state_next;
      train_cycle <= (state == TX_TRAIN) ? train_cycle + 5'd1 : 5'd0;
      if (state != TX_DOWN) begin
        down_cycle <= '0;
      end else if (!down_done) begin
        down_cycle <= down_cycle + 4'd1;
      end
      enable_held <= tx_enable;
    end
  end

  assign tx_state = state;
  assign train_count = train_cycle;

  // tile input register
  logic [1:0] input_valid;
  logic [FLIT_BITS-1:0] input_lane0;
  logic [FLIT_BITS-1:0] input_lane1;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= '0;
      input_lane0 <= '0;
      input_lane1 <= '0;
    end else begin
      input_valid <= flit_valid;
      input_lane0 <= flit_data[FLIT_BITS-1:0];
      input_lane1 <= flit_data[2*FLIT_BITS-1:FLIT_BITS];
    end
  end

  logic take0;
  logic take1;
  logic [FLIT_BITS-1:0] input_first;

  assign take0 = flit_ready && input_valid[0];
  assign take1 = flit_ready && input_valid[1];
  assign input_first = input_valid[0] ? input_lane0 : input_lane1;
  assign tx_drop = !flit_ready && (input_valid != 2'b00);

  // queue
  // Accepted flits are always written at the tail, even when they are dealt
  // in the same cycle, so that only the head pointer and count wait for the deal.
  logic [FLIT_BITS-1:0] queue [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] head;
  logic [QUEUE_DEPTH-1:0] tail;
  logic [3:0] count;
  logic [3:0] count_in;
  logic [QUEUE_DEPTH-1:0] load_lane0;
  logic [QUEUE_DEPTH-1:0] load_lane1;

  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      load_lane0[e] = take0 && tail[e];
      load_lane1[e] = take1 && (take0 ? tail[(e + QUEUE_DEPTH - 1) % QUEUE_DEPTH] : tail[e]);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (rst) begin
        queue[e] <= '0;
      end else if (load_lane0[e]) begin
        queue[e] <= input_lane0;
      end else if (load_lane1[e]) begin
        queue[e] <= input_lane1;
      end
    end
  end

  logic [FLIT_BITS-1:0] queue_first;
  logic [FLIT_BITS-1:0] queue_second;

  always_comb begin
    queue_first = '0;
    queue_second = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      queue_first = queue_first | ({FLIT_BITS{head[e]}} & queue[e]);
      queue_second = queue_second | ({FLIT_BITS{head[e]}} & queue[(e + 1) % QUEUE_DEPTH]);
    end
  end

  logic queue_one;
  logic queue_two;
  logic offered_one;
  logic offered_two;

  assign queue_one = count != 4'd0;
  assign queue_two = count > 4'd1;
  assign offered_one = queue_one || take0 || take1;
  assign offered_two = queue_two || (queue_one && (take0 || take1)) || (take0 && take1);
  assign count_in = count + 4'(take0) + 4'(take1);

  // bypass when empty
  assign deal0_data = queue_one ? queue_first : input_first;
  assign deal1_data = queue_two ? queue_second : (queue_one ? input_first : input_lane1);

  // schedule window
  logic [2:0] group0;
  logic [2:0] group1;
  logic [3:0] entry2;
  logic [3:0] entry3;
  logic [3:0] entry4;
  logic [3:0] entry5;
  logic [2:0] group2;
  logic [2:0] group3;
  logic [3:0] start1;
  logic [3:0] start2;
  logic [3:0] start3;

  assign entry4 = step(entry3, weight);
  assign entry5 = step(entry4, weight);
  assign group2 = sched_table[3*entry2 +: 3];
  assign group3 = sched_table[3*entry3 +: 3];
  assign start1 = step(4'd0, weight);
  assign start2 = step(start1, weight);
  assign start3 = step(start2, weight);

  // deal decision
  logic [GROUPS-1:0] room_one;
  logic [GROUPS-1:0] room_two;
  logic [GROUPS-1:0] first_hot;
  logic [GROUPS-1:0] second_hot;
  logic first_room;
  logic second_room;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      room_one[g] = room[2*g +: 2] != 2'd0;
      room_two[g] = room[2*g+1];
    end
  end

  assign first_hot = GROUPS'(1) << group0;
  assign second_hot = GROUPS'(1) << group1;
  assign first_room = (first_hot & room_one) != '0;
  assign second_room = (group0 == group1) ? ((first_hot & room_two) != '0) : ((second_hot & room_one) != '0);

  assign deal0_valid = flit_ready && offered_one && first_room;
  assign deal1_valid = deal0_valid && offered_two && second_room;
  assign deal0_group = group0;
  assign deal1_group = group1;

  // the deal only selects among precomputed successors
  always_ff @(posedge clk) begin
    if (rst) begin
      group0 <= '0;
      group1 <= '0;
      entry2 <= '0;
      entry3 <= '0;
    end else if (!flit_ready) begin
      group0 <= sched_table[2:0];
      group1 <= sched_table[3*start1 +: 3];
      entry2 <= start2;
      entry3 <= start3;
    end else if (deal1_valid) begin
      group0 <= group2;
      group1 <= group3;
      entry2 <= entry4;
      entry3 <= entry5;
    end else if (deal0_valid) begin
      group0 <= group1;
      group1 <= group2;
      entry2 <= entry3;
      entry3 <= entry4;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= QUEUE_DEPTH'(1);
      tail <= QUEUE_DEPTH'(1);
      count <= '0;
    end else if (!flit_ready) begin
      head <= QUEUE_DEPTH'(1);
      tail <= QUEUE_DEPTH'(1);
      count <= '0;
    end else begin
      if (take0 && take1) begin
        tail <= rotate(tail, 2);
      end else if (take0 || take1) begin
        tail <= rotate(tail, 1);
      end
      if (deal1_valid) begin
        head <= rotate(head, 2);
        count <= count_in - 4'd2;
      end else if (deal0_valid) begin
        head <= rotate(head, 1);
        count <= count_in - 4'd1;
      end else begin
        count <= count_in;
      end
    end
  end

  // ready and credits
  // The first twelve credits go out two a cycle from the cycle in which
  // ready rises; after that each flit leaving the queue returns one.
  logic [3:0] pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      flit_ready <= 1'b0;
      flit_credit <= 2'b00;
      pending <= '0;
    end else if (state_next != TX_RUN) begin
      flit_ready <= 1'b0;
      flit_credit <= 2'b00;
      pending <= '0;
    end else if (!flit_ready) begin
      flit_ready <= 1'b1;
      flit_credit <= 2'b11;
      pending <= 4'(QUEUE_DEPTH - 2);
    end else if (deal1_valid) begin
      flit_credit <= 2'b11;
    end else if (deal0_valid) begin
      flit_credit <= (pending != 4'd0) ? 2'b11 : 2'b01;
      pending <= (pending != 4'd0) ? pending - 4'd1 : 4'd0;
    end else begin
      flit_credit <= (pending > 4'd1) ? 2'b11 : {1'b0, pending[0]};
      pending <= (pending > 4'd1) ? pending - 4'd2 : 4'd0;
    end
  end

endmodule
