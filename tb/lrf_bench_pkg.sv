package lrf_bench_pkg;

  // link constants of the specification
  localparam int GROUPS = 8;
  localparam int BONDS = 18;
  localparam int CONTROL_GROUP = 8;
  localparam int CONTROL_BONDS = 10;
  localparam int MAP_BITS = 154;
  localparam int SKEW_LIMIT = 2;
  localparam int TRAIN_CYCLES = 32;
  localparam int TRAIN_MARKER = 8;
  localparam int DOWN_CYCLES_MIN = 16;
  localparam int CREDITS = 12;
  localparam int READY_LOW_MIN = 8;

  // group modes, also their weights
  localparam int MODE_DOWN = 0;
  localparam int MODE_FALLBACK = 1;
  localparam int MODE_HEALTHY = 2;

  // transmit states as in STATUS
  localparam int TX_DOWN = 0;
  localparam int TX_TRAIN = 1;
  localparam int TX_RUN = 2;
  localparam int TX_BOND_TEST = 3;

  // receive states as in STATUS
  localparam int RX_DISABLED = 0;
  localparam int RX_WAIT_DOWN = 1;
  localparam int RX_WAIT_MARKER = 2;
  localparam int RX_RUN = 3;
  localparam int RX_BOND_TEST = 4;

  // traffic of the mesh stop and the far transmitter
  localparam int TRAFFIC_IDLE = 0;
  localparam int TRAFFIC_RANDOM = 1;
  localparam int TRAFFIC_FULL = 2;
  localparam int TRAFFIC_VIRUS = 3;
  localparam int TRAFFIC_SINGLE = 4;

  // flits that the mesh stop sends while ready is low
  localparam int JUNK_NONE = 0;
  localparam int JUNK_AFTER_FALL = 1;
  localparam int JUNK_NOW = 2;

  localparam bit [63:0] VIRUS_FLIT = 64'hFFFF_0000_FFFF_0000;

  typedef bit [MAP_BITS-1:0] map_t;

  function automatic int group_width(int group);
    return group == CONTROL_GROUP ? CONTROL_BONDS : BONDS;
  endfunction

  function automatic int failed_bonds(map_t map, int group);
    int count = 0;
    for (int b = 0; b < group_width(group); b++)
      count += int'(map[BONDS * group + b]);
    return count;
  endfunction

  function automatic int control_lanes(map_t map);
    int surviving = CONTROL_BONDS - failed_bonds(map, CONTROL_GROUP);
    return surviving < 8 ? surviving : 8;
  endfunction

  function automatic bit fv_on_control(map_t map, int group);
    return group < control_lanes(map);
  endfunction

  function automatic int group_mode(map_t map, int group);
    int failed = failed_bonds(map, group);
    if (fv_on_control(map, group)) begin
      if (failed <= 2)
        return MODE_HEALTHY;
      if (failed <= 10)
        return MODE_FALLBACK;
      return MODE_DOWN;
    end
    return failed <= 9 ? MODE_FALLBACK : MODE_DOWN;
  endfunction

  function automatic int data_lanes(int mode);
    return mode == MODE_HEALTHY ? 16 : 8;
  endfunction

  function automatic int flit_beats(int mode);
    return mode == MODE_HEALTHY ? 4 : 8;
  endfunction

  // map bit of lane i: the i-th surviving bond of the group, or -1
  function automatic int lane_bond(map_t map, int group, int lane);
    int seen = 0;
    for (int b = 0; b < group_width(group); b++)
      if (!map[BONDS * group + b]) begin
        if (seen == lane)
          return BONDS * group + b;
        seen++;
      end
    return -1;
  endfunction

  // map bit of the frame-valid lane of a data group
  function automatic int fv_bond(map_t map, int group);
    if (fv_on_control(map, group))
      return lane_bond(map, CONTROL_GROUP, group);
    return lane_bond(map, group, 8);
  endfunction

  function automatic int schedule_weight(map_t map);
    int weight = 0;
    for (int g = 0; g < GROUPS; g++)
      weight += group_mode(map, g);
    return weight;
  endfunction

  function automatic int schedule_entry(map_t map, int index);
    int position = 0;
    for (int pass = 1; pass <= 2; pass++)
      for (int g = 0; g < GROUPS; g++)
        if (group_mode(map, g) >= pass) begin
          if (position == index)
            return g;
          position++;
        end
    return 0;
  endfunction

  // bonds that carry a lane; every other bond carries the bond test pattern
  function automatic map_t lane_bonds(map_t map);
    map_t used = '0;
    for (int j = 0; j < control_lanes(map); j++)
      used[lane_bond(map, CONTROL_GROUP, j)] = 1'b1;
    for (int g = 0; g < GROUPS; g++) begin
      int mode = group_mode(map, g);
      if (mode == MODE_DOWN)
        continue;
      for (int i = 0; i < data_lanes(mode); i++)
        used[lane_bond(map, g, i)] = 1'b1;
      used[fv_bond(map, g)] = 1'b1;
    end
    return used;
  endfunction

  function automatic bit [7:0] map_checksum(map_t map);
    bit [7:0] crc = 8'h00;
    for (int i = 0; i < MAP_BITS; i++) begin
      bit feedback = crc[7] ^ map[i];
      crc = {crc[6:0], 1'b0};
      if (feedback)
        crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  // register words of one group of a map
  function automatic bit [15:0] map_word(map_t map, int group, bit high);
    if (group == CONTROL_GROUP)
      return high ? 16'h0000 : {6'b0, map[BONDS * CONTROL_GROUP +: CONTROL_BONDS]};
    return high ? {14'b0, map[BONDS * group + 16 +: 2]} : map[BONDS * group +: 16];
  endfunction

  function automatic bit [15:0] mode_word(map_t map);
    bit [15:0] word = '0;
    for (int g = 0; g < GROUPS; g++)
      word[2 * g +: 2] = 2'(group_mode(map, g));
    return word;
  endfunction

endpackage
