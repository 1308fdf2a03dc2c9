module lrf_regs
  import lrf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     acc_valid,
  input  logic                     acc_write,
  input  logic [8:0]               acc_addr,
  input  logic [15:0]              acc_wdata,
  output logic                     acc_done,
  output logic [15:0]              acc_rdata,
  output logic                     acc_error,
  output logic                     tx_enable,
  output logic                     rx_enable,
  output logic                     tx_bond_test,
  output logic                     rx_bond_test,
  output logic [MAP_BITS-1:0]      tx_map,
  output logic [MAP_BITS-1:0]      rx_map,
  input  logic [1:0]               tx_state,
  input  logic [2:0]               rx_state,
  input  logic [4:0]               tx_weight,
  input  logic [4:0]               rx_weight,
  input  logic [2*GROUPS-1:0]      tx_mode,
  input  logic [2*GROUPS-1:0]      rx_mode,
  input  logic [7:0]               tx_checksum,
  input  logic [7:0]               rx_checksum,
  input  logic                     ev_link_down,
  input  logic                     ev_checksum,
  input  logic                     ev_align,
  input  logic                     ev_overflow,
  input  logic                     ev_tx_drop,
  input  logic [MAP_BITS-1:0]      bt_flags,
  input  logic [16*(GROUPS+1)-1:0] bt_counts,
  output logic [MAP_BITS-1:0]      bt_flag_clear,
  output logic [GROUPS:0]          bt_count_clear
);

  localparam int MAP_WORDS = 2 * (GROUPS + 1);
  localparam int COUNT_WORDS = GROUPS + 1;

  // place of each map bit in the register words
  function automatic int map_word_of(input int b);
    if (b >= GROUPS * BONDS) begin
      return 2 * GROUPS;
    end
    return 2 * (b / BONDS) + ((b % BONDS) >= 16 ? 1 : 0);
  endfunction

  function automatic int map_bit_of(input int b);
    if (b >= GROUPS * BONDS) begin
      return b - GROUPS * BONDS;
    end
    return (b % BONDS) % 16;
  endfunction

  function automatic logic [MAP_WORDS-1:0][15:0] map_words(input logic [MAP_BITS-1:0] map);
    logic [MAP_WORDS-1:0][15:0] words;
    words = '0;
    for (int b = 0; b < MAP_BITS; b++) begin
      words[map_word_of(b)][map_bit_of(b)] = map[b];
    end
    return words;
  endfunction

  // address decode
  logic [3:0] region;
  logic [4:0] offset;
  logic       listed;
  logic       misc_region;
  logic       tx_map_region;
  logic       rx_map_region;
  logic       flags_region;
  logic       count_region;

  assign region = acc_addr[8:5];
  assign offset = acc_addr[4:0];
  assign misc_region = (region == REG_CTRL[8:5]);
  assign tx_map_region = (region == REG_TX_MAP[8:5]);
  assign rx_map_region = (region == REG_RX_MAP[8:5]);
  assign flags_region = (region == REG_BT_FLAGS[8:5]);
  assign count_region = (region == REG_BT_COUNT[8:5]);

  always_comb begin
    listed = 1'b0;
    if (misc_region) begin
      listed = (offset <= REG_RX_MODE[4:0]);
    end else if (tx_map_region || rx_map_region || flags_region) begin
      listed = (offset < 5'(MAP_WORDS));
    end else if (count_region) begin
      listed = (offset < 5'(COUNT_WORDS));
    end
  end

  // write decode and refusals
  logic       write;
  logic       ctrl_write;
  logic       sticky_write;
  logic       ctrl_refused;
  logic       tx_map_refused;
  logic       rx_map_refused;
  logic [3:0] ctrl_value;

  assign write = acc_valid && acc_write && listed;
  assign ctrl_write = write && misc_region && (offset == REG_CTRL[4:0]);
  assign sticky_write = write && misc_region && (offset == REG_STICKY[4:0]);
  assign ctrl_value = acc_wdata[3:0];

  always_comb begin
    ctrl_refused = 1'b0;
    if (ctrl_value[0] && ctrl_value[2]) begin
      ctrl_refused = 1'b1;
    end
    if (ctrl_value[1] && ctrl_value[3]) begin
      ctrl_refused = 1'b1;
    end
    if ((ctrl_value[2] && tx_enable) || (ctrl_value[0] && tx_bond_test)) begin
      ctrl_refused = 1'b1;
    end
    if ((ctrl_value[3] && rx_enable) || (ctrl_value[1] && rx_bond_test)) begin
      ctrl_refused = 1'b1;
    end
  end

  assign tx_map_refused = tx_enable || tx_bond_test;
  assign rx_map_refused = rx_enable;

  logic [MAP_BITS-1:0] map_select;
  logic [MAP_BITS-1:0] map_value;

  always_comb begin
    for (int b = 0; b < MAP_BITS; b++) begin
      map_select[b] = (offset == 5'(map_word_of(b)));
      map_value[b] = acc_wdata[map_bit_of(b)];
    end
  end

  // control and maps
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_enable <= 1'b0;
      rx_enable <= 1'b0;
      tx_bond_test <= 1'b0;
      rx_bond_test <= 1'b0;
      tx_map <= '0;
      rx_map <= '0;
    end else begin
      if (ctrl_write && !ctrl_refused) begin
        tx_enable <= ctrl_value[0];
        rx_enable <= ctrl_value[1];
        tx_bond_test <= ctrl_value[2];
        rx_bond_test <= ctrl_value[3];
      end
      if (write && tx_map_region && !tx_map_refused) begin
        tx_map <= (tx_map & ~map_select) | (map_value & map_select);
      end
      if (write && rx_map_region && !rx_map_refused) begin
        rx_map <= (rx_map & ~map_select) | (map_value & map_select);
      end
    end
  end

  // sticky events win over a clear in the same cycle
  logic [4:0] sticky;
  logic [4:0] sticky_events;
  logic [4:0] sticky_clear;

  assign sticky_events = {ev_tx_drop, ev_overflow, ev_align, ev_checksum, ev_link_down};
  assign sticky_clear = sticky_write ? acc_wdata[4:0] : 5'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      sticky <= '0;
    end else begin
      sticky <= sticky_events | (sticky & ~sticky_clear);
    end
  end

  // bond test clears
  always_ff @(posedge clk) begin
    if (rst) begin
      bt_flag_clear <= '0;
      bt_count_clear <= '0;
    end else begin
      bt_flag_clear <= (write && flags_region) ? (map_select & map_value) : '0;
      for (int g = 0; g < COUNT_WORDS; g++) begin
        bt_count_clear[g] <= write && count_region && (offset == 5'(g));
      end
    end
  end

  // read data
  logic [MAP_WORDS-1:0][15:0] tx_map_words;
  logic [MAP_WORDS-1:0][15:0] rx_map_words;
  logic [MAP_WORDS-1:0][15:0] flag_words;
  logic [15:0] misc_word;
  logic [15:0] read_word;

  assign tx_map_words = map_words(tx_map);
  assign rx_map_words = map_words(rx_map);
  assign flag_words = map_words(bt_flags);

  always_comb begin
    case (offset[2:0])
      REG_CTRL[2:0]: misc_word = {12'b0, rx_bond_test, tx_bond_test, rx_enable, tx_enable};
      REG_STATUS[2:0]: misc_word = {1'b0, rx_weight, tx_weight, rx_state, tx_state};
      REG_STICKY[2:0]: misc_word = {11'b0, sticky};
      REG_CHECKSUM[2:0]: misc_word = {rx_checksum, tx_checksum};
      REG_TX_MODE[2:0]: misc_word = tx_mode;
      REG_RX_MODE[2:0]: misc_word = rx_mode;
      default: misc_word = '0;
    endcase
  end

  always_comb begin
    read_word = '0;
    if (misc_region) begin
      read_word = misc_word;
    end else if (tx_map_region && listed) begin
      read_word = tx_map_words[offset];
    end else if (rx_map_region && listed) begin
      read_word = rx_map_words[offset];
    end else if (flags_region && listed) begin
      read_word = flag_words[offset];
    end else if (count_region && listed) begin
      read_word = bt_counts[16*offset[3:0] +: 16];
    end
  end

  // answer the cycle after the access
  always_ff @(posedge clk) begin
    if (rst) begin
      acc_done <= 1'b0;
      acc_rdata <= '0;
      acc_error <= 1'b0;
    end else begin
      acc_done <= acc_valid;
      if (acc_valid) begin
        acc_rdata <= read_word;
        acc_error <= !listed || (ctrl_write && ctrl_refused)
                     || (write && tx_map_region && tx_map_refused)
                     || (write && rx_map_region && rx_map_refused);
      end
    end
  end

endmodule
