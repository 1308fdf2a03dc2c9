package lrf_pkg;

  // bond link
  localparam int GROUPS = 8;
  localparam int LANES = 16;
  localparam int BONDS = 18;
  localparam int CTRL_BONDS = 10;
  localparam int CTRL_LANES = 8;
  localparam int MAP_BITS = GROUPS * BONDS + CTRL_BONDS;
  localparam int FLIT_BITS = 64;
  localparam int SCHED_ENTRIES = 16;

  // transmit queue and training
  localparam int QUEUE_DEPTH = 12;
  localparam int TRAIN_CYCLES = 32;
  localparam int TRAIN_MARK = 8;
  localparam int READY_LOW_MIN = 8;

  // group modes
  localparam logic [1:0] MODE_DOWN = 2'd0;
  localparam logic [1:0] MODE_FALLBACK = 2'd1;
  localparam logic [1:0] MODE_HEALTHY = 2'd2;

  // transmit states
  localparam logic [1:0] TX_DOWN = 2'd0;
  localparam logic [1:0] TX_TRAIN = 2'd1;
  localparam logic [1:0] TX_RUN = 2'd2;
  localparam logic [1:0] TX_BOND_TEST = 2'd3;

  // receive states
  localparam logic [2:0] RX_DISABLED = 3'd0;
  localparam logic [2:0] RX_WAIT_DOWN = 3'd1;
  localparam logic [2:0] RX_WAIT_MARK = 3'd2;
  localparam logic [2:0] RX_RUN = 3'd3;
  localparam logic [2:0] RX_BOND_TEST = 3'd4;

  // ring frames
  localparam logic [1:0] RING_WRITE = 2'd0;
  localparam logic [1:0] RING_READ = 2'd1;
  localparam logic [1:0] RING_RESPONSE = 2'd2;
  localparam logic [1:0] RING_ERROR = 2'd3;
  localparam logic [3:0] RING_HOP_ROOT = 4'd15;
  localparam int RING_TIMEOUT = 256;
  localparam int RING_START_HOLD = 16;

  // tile registers
  localparam logic [8:0] REG_CTRL = 9'h000;
  localparam logic [8:0] REG_STATUS = 9'h001;
  localparam logic [8:0] REG_STICKY = 9'h002;
  localparam logic [8:0] REG_CHECKSUM = 9'h003;
  localparam logic [8:0] REG_TX_MODE = 9'h004;
  localparam logic [8:0] REG_RX_MODE = 9'h005;
  localparam logic [8:0] REG_TX_MAP = 9'h020;
  localparam logic [8:0] REG_RX_MAP = 9'h040;
  localparam logic [8:0] REG_BT_FLAGS = 9'h060;
  localparam logic [8:0] REG_BT_COUNT = 9'h080;

  // strip registers
  localparam logic [8:0] REG_SEQ_CTRL = 9'h000;
  localparam logic [8:0] REG_SEQ_STATUS = 9'h001;
  localparam logic [8:0] REG_SEQ_DWELL = 9'h002;

endpackage
