module lrf_far_receiver
  import lrf_bench_pkg::*;
(
  input  logic       clk,
  input  int         tile,
  input  bit [153:0] bonds,
  input  bit [153:0] map,
  input  bit         enable,
  input  bit         bond_test,
  input  bit         flags_clear,
  output bit [1:0]   deliver_valid,
  output bit [127:0] deliver_data,
  output int         state,
  output bit [153:0] flags,
  output int         link_downs,
  output int         align_failures,
  output int         checksum_failures,
  output int         errors
);

  localparam int HISTORY = 8;
  localparam int QUEUE_DEPTH = 32;
  localparam int FAULT_WINDOW = 16;

  // decoded receive map
  map_t decoded_map;
  bit decoded;
  int mode [GROUPS];
  int lane_index [GROUPS][16];
  int fv_index [GROUPS];
  int schedule [16];
  int weight;
  bit [7:0] checksum;
  bit [153:0] unused_bonds;

  int link_state;
  int now;

  // lanes of each group, newest first
  bit [15:0] data_history [GROUPS][HISTORY];
  bit fv_history [GROUPS][HISTORY];

  // training
  bit first_seen;
  int first_mark;
  bit data_found [GROUPS];
  bit fv_found [GROUPS];
  int data_time [GROUPS];
  int fv_time [GROUPS];
  bit marked [GROUPS];
  int mark_time [GROUPS];
  int data_delay [GROUPS];
  int fv_delay [GROUPS];
  bit [7:0] received_checksum [GROUPS];
  bit trained [GROUPS];

  // deserializers, deskew queues and merger
  bit in_flit [GROUPS];
  int beat [GROUPS];
  bit [63:0] assembled [GROUPS];
  bit [63:0] queue [GROUPS][QUEUE_DEPTH];
  int queue_head [GROUPS];
  int queue_count [GROUPS];
  int merge_index;

  // bond test checkers
  bit [153:0] sample_history [7];
  bit [153:0] checked_history [HISTORY];

  // faults held until a link-down excuses them
  int fault_timer;
  string fault_message;
  int quiet_cycles;

  int error_count;
  int link_down_count;
  int align_count;
  int checksum_count;
  bit [153:0] flag_bits;

  task automatic report(string message);
    error_count++;
    if (error_count <= 10)
      $display("BENCH FAIL %0t far receiver %0d: %s", $time, tile, message);
  endtask

  task automatic decode();
    decoded_map = map;
    decoded = 1'b1;
    weight = schedule_weight(map);
    checksum = map_checksum(map);
    unused_bonds = ~lane_bonds(map) & ~map;
    for (int i = 0; i < 16; i++)
      schedule[i] = schedule_entry(map, i);
    for (int g = 0; g < GROUPS; g++) begin
      mode[g] = group_mode(map, g);
      fv_index[g] = fv_bond(map, g);
      for (int i = 0; i < 16; i++)
        lane_index[g][i] = lane_bond(map, g, i);
    end
  endtask

  task automatic restart_training();
    first_seen = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      data_found[g] = 1'b0;
      fv_found[g] = 1'b0;
      marked[g] = 1'b0;
      trained[g] = 1'b0;
      in_flit[g] = 1'b0;
      data_delay[g] = 0;
      fv_delay[g] = 0;
    end
  endtask

  task automatic flush();
    restart_training();
    merge_index = 0;
    for (int g = 0; g < GROUPS; g++) begin
      queue_head[g] = 0;
      queue_count[g] = 0;
    end
  endtask

  task automatic hold_fault(string message);
    if (fault_timer == 0) begin
      fault_timer = FAULT_WINDOW;
      fault_message = message;
    end
  endtask

  function automatic void note_marker();
    if (!first_seen) begin
      first_seen = 1'b1;
      first_mark = now;
    end
  endfunction

  function automatic bit [15:0] lane_ones(int g);
    return mode[g] == MODE_HEALTHY ? 16'hFFFF : 16'h00FF;
  endfunction

  // marker search and checksum of one group; returns 1 on a training failure
  function automatic bit train_group(int g);
    bit [15:0] ones = lane_ones(g);
    if (!marked[g]) begin
      if (!data_found[g] && data_history[g][0] == ones && data_history[g][1] == 16'h0000) begin
        data_found[g] = 1'b1;
        data_time[g] = now;
        note_marker();
      end
      if (!fv_found[g] && fv_history[g][0] && !fv_history[g][1]) begin
        fv_found[g] = 1'b1;
        fv_time[g] = now;
        note_marker();
      end
      if (data_found[g] && fv_found[g]) begin
        int offset = data_time[g] - fv_time[g];
        if (offset > SKEW_LIMIT || offset < -SKEW_LIMIT) begin
          align_count++;
          return 1'b1;
        end
        marked[g] = 1'b1;
        mark_time[g] = offset > 0 ? data_time[g] : fv_time[g];
        fv_delay[g] = offset > 0 ? offset : 0;
        data_delay[g] = offset < 0 ? -offset : 0;
      end
      else if (first_seen && now - first_mark >= SKEW_LIMIT) begin
        align_count++;
        return 1'b1;
      end
    end
    else if (!trained[g]) begin
      int step = now - mark_time[g];
      if (step >= 2 && step <= 16 && step % 2 == 0)
        received_checksum[g][(step - 2) / 2] = fv_history[g][fv_delay[g]];
      if (step == 16) begin
        if (received_checksum[g] != checksum) begin
          checksum_count++;
          return 1'b1;
        end
        trained[g] = 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // one aligned beat of a trained group
  task automatic deserialize(int g);
    bit fv = fv_history[g][fv_delay[g]];
    bit [15:0] lanes = data_history[g][data_delay[g]];
    if (!in_flit[g]) begin
      if (fv) begin
        in_flit[g] = 1'b1;
        beat[g] = 0;
      end
      else if ((lanes & lane_ones(g)) != 16'h0000)
        hold_fault($sformatf("group %0d idle lanes 0x%04x", g, lanes));
    end
    else if (fv) begin
      // only a transmitter going down mid-flit raises frame-valid here, so the flit is dropped
      hold_fault($sformatf("group %0d frame-valid on beat %0d", g, beat[g]));
      in_flit[g] = 1'b0;
      return;
    end
    if (in_flit[g]) begin
      if (mode[g] == MODE_HEALTHY)
        assembled[g][16 * beat[g] +: 16] = lanes;
      else
        assembled[g][8 * beat[g] +: 8] = lanes[7:0];
      beat[g]++;
      if (beat[g] == flit_beats(mode[g])) begin
        in_flit[g] = 1'b0;
        if (queue_count[g] == QUEUE_DEPTH)
          report($sformatf("group %0d deskew queue overflow", g));
        else begin
          queue[g][(queue_head[g] + queue_count[g]) & (QUEUE_DEPTH - 1)] = assembled[g];
          queue_count[g]++;
        end
      end
    end
  endtask

  always @(posedge clk) begin
    bit [153:0] sample;
    bit raw_down;
    bit aligned_down;
    bit [1:0] delivered;
    bit [127:0] delivered_data;
    bit [153:0] pattern_error;
    bit [153:0] checked;
    bit [153:0] armed;

    now++;
    sample = bonds;
    if (!decoded || map != decoded_map)
      decode();

    // steering
    for (int g = 0; g < GROUPS; g++) begin
      bit [15:0] lanes;
      if (mode[g] == MODE_DOWN)
        continue;
      lanes = '0;
      for (int i = 0; i < data_lanes(mode[g]); i++)
        lanes[i] = sample[lane_index[g][i]];
      for (int h = HISTORY - 1; h > 0; h--) begin
        data_history[g][h] = data_history[g][h - 1];
        fv_history[g][h] = fv_history[g][h - 1];
      end
      data_history[g][0] = lanes;
      fv_history[g][0] = sample[fv_index[g]];
    end

    // link-down, raw and after alignment
    raw_down = 1'b0;
    aligned_down = 1'b0;
    for (int g = 0; g < GROUPS; g++)
      if (mode[g] != MODE_DOWN) begin
        raw_down |= fv_history[g][0] & fv_history[g][1];
        if (trained[g])
          aligned_down |= fv_history[g][fv_delay[g]] & fv_history[g][fv_delay[g] + 1];
      end

    delivered = 2'b00;
    delivered_data = '0;
    case (link_state)
      RX_DISABLED: begin
        flush();
        if (bond_test && !enable)
          link_state = RX_BOND_TEST;
        else if (enable && !bond_test)
          link_state = RX_WAIT_DOWN;
      end
      RX_BOND_TEST:
        if (!bond_test || enable)
          link_state = RX_DISABLED;
      RX_WAIT_DOWN:
        if (!enable)
          link_state = RX_DISABLED;
        else if (raw_down && weight > 0) begin
          flush();
          link_state = RX_WAIT_MARKER;
        end
      RX_WAIT_MARKER:
        if (!enable)
          link_state = RX_DISABLED;
        else if (raw_down)
          flush();
        else begin
          bit failed;
          bit all_trained;
          failed = 1'b0;
          all_trained = 1'b1;
          for (int g = 0; g < GROUPS; g++)
            if (mode[g] != MODE_DOWN) begin
              if (trained[g])
                deserialize(g);
              else if (train_group(g))
                failed = 1'b1;
              all_trained &= trained[g];
            end
          if (failed) begin
            flush();
            link_state = RX_WAIT_DOWN;
          end
          else if (all_trained)
            link_state = RX_RUN;
        end
      default:
        if (!enable)
          link_state = RX_DISABLED;
        else if (aligned_down || raw_down) begin
          link_down_count++;
          fault_timer = 0;
          flush();
          link_state = RX_WAIT_DOWN;
        end
        else begin
          for (int g = 0; g < GROUPS; g++)
            if (mode[g] != MODE_DOWN)
              deserialize(g);
          for (int n = 0; n < 2; n++) begin
            int g;
            g = schedule[merge_index];
            if (queue_count[g] == 0)
              break;
            delivered[n] = 1'b1;
            delivered_data[64 * n +: 64] = queue[g][queue_head[g]];
            queue_head[g] = (queue_head[g] + 1) & (QUEUE_DEPTH - 1);
            queue_count[g]--;
            merge_index = merge_index + 1 == weight ? 0 : merge_index + 1;
          end
        end
    endcase
    if (raw_down)
      fault_timer = 0;

    // the control lane of a group that is down stays low in training and traffic
    quiet_cycles = raw_down ? 0 : quiet_cycles + 1;
    if ((link_state == RX_WAIT_MARKER || link_state == RX_RUN) && quiet_cycles > HISTORY)
      for (int g = 0; g < control_lanes(decoded_map); g++)
        if (mode[g] == MODE_DOWN && sample[lane_bond(decoded_map, CONTROL_GROUP, g)])
          hold_fault($sformatf("control lane %0d of group %0d, which is down, is high", g, g));

    // bond test pattern on every checked bond
    pattern_error = (sample ^ sample_history[5] ^ sample_history[6])
                  | ~(sample | sample_history[0] | sample_history[1] | sample_history[2]
                      | sample_history[3] | sample_history[4] | sample_history[5]);
    for (int h = 6; h > 0; h--)
      sample_history[h] = sample_history[h - 1];
    sample_history[0] = sample;
    if (link_state == RX_BOND_TEST)
      checked = '1;
    else if (link_state == RX_RUN)
      checked = unused_bonds;
    else
      checked = '0;
    armed = checked;
    for (int h = 0; h < HISTORY; h++)
      armed &= checked_history[h];
    for (int h = HISTORY - 1; h > 0; h--)
      checked_history[h] = checked_history[h - 1];
    checked_history[0] = checked;
    if (flags_clear)
      flag_bits = '0;
    if (link_state == RX_BOND_TEST)
      flag_bits |= pattern_error & armed;
    else if ((pattern_error & armed) != '0)
      hold_fault($sformatf("bond test pattern broken on bonds %h", pattern_error & armed));

    if (fault_timer > 0) begin
      fault_timer--;
      if (fault_timer == 0)
        report(fault_message);
    end

    deliver_valid <= delivered;
    deliver_data <= delivered_data;
    state <= link_state;
    flags <= flag_bits;
    link_downs <= link_down_count;
    align_failures <= align_count;
    checksum_failures <= checksum_count;
    errors <= error_count;
  end

endmodule
