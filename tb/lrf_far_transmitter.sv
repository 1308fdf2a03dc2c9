module lrf_far_transmitter
  import lrf_bench_pkg::*;
(
  input  logic       clk,
  input  bit [153:0] map,
  input  bit         enable,
  input  bit         bond_test,
  input  int         traffic,
  input  int         offer_percent,
  input  bit         pause,
  input  bit         send_one,
  output bit [153:0] bonds,
  output int         state,
  output bit [1:0]   push_valid,
  output bit [127:0] push_data,
  output int         epoch,
  output int         dealt
);

  localparam int SOURCE_DEPTH = 64;

  // decoded transmit map
  map_t decoded_map;
  bit decoded;
  int mode [GROUPS];
  int lane_index [GROUPS][16];
  int fv_index [GROUPS];
  int control_index [GROUPS];
  int schedule [16];
  int weight;
  bit [7:0] checksum;

  // link state and training
  int link_state;
  int down_cycles;
  int train_cycle;
  int epoch_count;
  int dealt_count;

  // pattern generator, one m-sequence phase on each bond
  bit [153:0] prbs_history [7];
  bit [153:0] prbs;

  // source, group buffers and serializers
  bit [63:0] source [SOURCE_DEPTH];
  int source_head;
  int source_count;
  bit [63:0] buffer [GROUPS][2];
  int buffer_count [GROUPS];
  bit busy [GROUPS];
  int beat [GROUPS];
  bit [63:0] current [GROUPS];
  int deal_index;
  int flit_index;

  initial begin
    for (int i = 0; i < 7; i++)
      prbs_history[i] = {$urandom, $urandom, $urandom, $urandom, $urandom};
    for (int b = 0; b < MAP_BITS; b++)
      prbs_history[0][b] = 1'b1;
  end

  task automatic decode();
    decoded_map = map;
    decoded = 1'b1;
    weight = schedule_weight(map);
    checksum = map_checksum(map);
    for (int i = 0; i < 16; i++)
      schedule[i] = schedule_entry(map, i);
    for (int g = 0; g < GROUPS; g++) begin
      mode[g] = group_mode(map, g);
      fv_index[g] = fv_bond(map, g);
      control_index[g] = fv_on_control(map, g) ? lane_bond(map, CONTROL_GROUP, g) : -1;
      for (int i = 0; i < 16; i++)
        lane_index[g][i] = lane_bond(map, g, i);
    end
  endtask

  task automatic go_down();
    if (link_state == TX_TRAIN || link_state == TX_RUN)
      epoch_count++;
    link_state = TX_DOWN;
    down_cycles = 0;
    source_count = 0;
    deal_index = 0;
    flit_index = 0;
    for (int g = 0; g < GROUPS; g++) begin
      buffer_count[g] = 0;
      busy[g] = 1'b0;
    end
  endtask

  function automatic bit [63:0] random_flit();
    return {$urandom, $urandom};
  endfunction

  task automatic add_source(bit [63:0] flit);
    if (source_count < SOURCE_DEPTH) begin
      source[(source_head + source_count) & (SOURCE_DEPTH - 1)] = flit;
      source_count++;
    end
  endtask

  always @(posedge clk) begin
    bit [153:0] out;
    bit [1:0] pushed;
    bit [127:0] pushed_data;

    if (!decoded || map != decoded_map)
      decode();

    prbs = prbs_history[5] ^ prbs_history[6];
    for (int i = 6; i > 0; i--)
      prbs_history[i] = prbs_history[i - 1];
    prbs_history[0] = prbs;

    // link state
    case (link_state)
      TX_DOWN:
        if (down_cycles < DOWN_CYCLES_MIN)
          down_cycles++;
        else if (bond_test && !enable)
          link_state = TX_BOND_TEST;
        else if (enable && !bond_test && weight > 0) begin
          link_state = TX_TRAIN;
          train_cycle = 0;
        end
      TX_TRAIN:
        if (!enable || bond_test || weight == 0)
          go_down();
        else if (train_cycle == TRAIN_CYCLES - 1)
          link_state = TX_RUN;
        else
          train_cycle++;
      TX_RUN:
        if (!enable || bond_test || weight == 0)
          go_down();
      default:
        if (!bond_test || enable) begin
          link_state = TX_DOWN;
          down_cycles = 0;
        end
    endcase

    // source
    pushed = 2'b00;
    pushed_data = '0;
    if (link_state == TX_RUN) begin
      if (traffic == TRAFFIC_RANDOM && !pause)
        for (int n = 0; n < 2; n++)
          if ($urandom_range(99) < offer_percent)
            add_source(random_flit());
      if (send_one)
        add_source(random_flit());

      // deal in schedule order, at most two a cycle
      for (int n = 0; n < 2; n++) begin
        bit [63:0] flit;
        int g;
        if ((traffic == TRAFFIC_FULL || traffic == TRAFFIC_VIRUS) && pause)
          break;
        if (traffic != TRAFFIC_FULL && traffic != TRAFFIC_VIRUS && source_count == 0)
          break;
        g = schedule[deal_index];
        if (buffer_count[g] == 2)
          break;
        if (traffic == TRAFFIC_FULL)
          flit = random_flit();
        else if (traffic == TRAFFIC_VIRUS)
          flit = flit_index[1] ? ~VIRUS_FLIT : VIRUS_FLIT;
        else begin
          flit = source[source_head];
          source_head = (source_head + 1) & (SOURCE_DEPTH - 1);
          source_count--;
        end
        buffer[g][buffer_count[g]] = flit;
        buffer_count[g]++;
        flit_index++;
        dealt_count++;
        pushed[n] = 1'b1;
        pushed_data[64 * n +: 64] = flit;
        deal_index = deal_index + 1 == weight ? 0 : deal_index + 1;
      end

      // serializers
      for (int g = 0; g < GROUPS; g++) begin
        if (mode[g] == MODE_DOWN)
          continue;
        if (busy[g] && beat[g] < flit_beats(mode[g]) - 1)
          beat[g]++;
        else if (buffer_count[g] > 0) begin
          current[g] = buffer[g][0];
          buffer[g][0] = buffer[g][1];
          buffer_count[g]--;
          busy[g] = 1'b1;
          beat[g] = 0;
        end
        else
          busy[g] = 1'b0;
      end
    end

    // bonds
    if (link_state == TX_DOWN)
      out = '1;
    else begin
      out = prbs;
      if (link_state != TX_BOND_TEST)
        for (int g = 0; g < GROUPS; g++) begin
          bit [15:0] lanes;
          bit fv;
          if (mode[g] == MODE_DOWN) begin
            if (control_index[g] >= 0)
              out[control_index[g]] = 1'b0;
            continue;
          end
          lanes = '0;
          fv = 1'b0;
          if (link_state == TX_TRAIN) begin
            if (train_cycle == TRAIN_MARKER) begin
              lanes = '1;
              fv = 1'b1;
            end
            else if (train_cycle >= 10 && train_cycle <= 24 && train_cycle % 2 == 0)
              fv = checksum[(train_cycle - 10) / 2];
          end
          else if (busy[g]) begin
            if (mode[g] == MODE_HEALTHY)
              lanes = current[g][16 * beat[g] +: 16];
            else
              lanes = {8'h00, current[g][8 * beat[g] +: 8]};
            fv = beat[g] == 0;
          end
          for (int i = 0; i < data_lanes(mode[g]); i++)
            out[lane_index[g][i]] = lanes[i];
          out[fv_index[g]] = fv;
        end
    end

    bonds <= out;
    state <= link_state;
    push_valid <= pushed;
    push_data <= pushed_data;
    epoch <= epoch_count;
    dealt <= dealt_count;
  end

endmodule
