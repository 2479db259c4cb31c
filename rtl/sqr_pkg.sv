package sqr_pkg;

  // sizes
  localparam int SECTORS = 4;
  localparam int SAMPLE_W = 16;
  localparam int INDEX_W = 32;
  localparam int CHIP_ENERGY_W = 19;
  localparam int AMP_W = 19;
  localparam int RING_SAMPLES = 2048;
  localparam int RING_INDEX_W = 11;
  localparam int RING_WORDS = 512;
  localparam int RING_ADDR_W = 9;
  localparam int RING_LATENCY = 5;

  // message timing, in samples and chips
  localparam int CHIP_SAMPLES = 5;
  localparam int PREAMBLE_CHIPS = 16;
  localparam int PREAMBLE_SAMPLES = 80;
  localparam int SHORT_BITS = 56;
  localparam int LONG_BITS = 112;
  localparam int SHORT_LAST_CHIP = 127;
  localparam int LONG_LAST_CHIP = 239;
  localparam int CHIP_W = 8;
  localparam int POSITION_W = 7;
  localparam int FLAGS = 5;

  // empty bits among bits 0 to 55 that mark a slot of no message
  localparam int EMPTY_LIMIT = 36;
  localparam int EMPTY_W = 6;

  // a detection this many samples after a young slot of its sector can take the slot over
  localparam int TAKEOVER_WINDOW = 10;

  // engine lag, in samples behind the newest sample
  localparam int BASE_LAG = 120;
  localparam int LAG_STEP = 15;
  localparam int MAX_EXTRA_LAG = 255;
  localparam int LAG_W = 8;

  // store and output FIFO
  localparam int STORE_BUFFERS = 64;
  localparam int BUFFER_W = 6;
  localparam int RECORD_WORDS = 8;
  localparam int FIFO_RECORDS = 32;
  localparam int FIFO_RECORD_W = 5;

  // CRC-24 of Mode S, generator x^24 + x^23 + ... (0xFFF409)
  localparam logic [23:0] CRC_POLY = 24'hFFF409;

  // register map (byte addresses)
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_SLOT_OPEN = 12'h010;
  localparam logic [11:0] REG_SLOT_SHADOW = 12'h014;
  localparam logic [11:0] REG_DET_RATIO = 12'h020;
  localparam logic [11:0] REG_DET_MIN = 12'h024;
  localparam logic [11:0] REG_FLAG_FRACTION = 12'h028;
  localparam logic [11:0] REG_DUP_WINDOW = 12'h02C;
  localparam logic [11:0] REG_CLEAR = 12'h030;
  localparam logic [11:0] REG_COUNTER_BASE = 12'h040;
  localparam logic [11:0] REG_STICKY = 12'h080;
  localparam logic [11:0] REG_ROUND_MAX = 12'h084;
  localparam logic [11:0] REG_TIMESTAMP = 12'h088;
  localparam logic [11:0] REG_NOISE_BASE = 12'h090;

  localparam logic [31:0] ID_VALUE = 32'h5351_5201;

  // control register defaults
  localparam logic [7:0] DET_RATIO_DEFAULT = 8'd12;
  localparam logic [CHIP_ENERGY_W-1:0] DET_MIN_DEFAULT = 19'd400;
  localparam logic [3:0] FLAG_FRACTION_DEFAULT = 4'd4;
  localparam logic [3:0] DUP_WINDOW_DEFAULT = 4'd4;

  // event counters, in register order
  localparam int EV_SAMPLES = 0;
  localparam int EV_DETECTIONS = 1;
  localparam int EV_DUPLICATES = 2;
  localparam int EV_SHADOWS = 3;
  localparam int EV_NO_SLOT = 4;
  localparam int EV_LAG_REJECTS = 5;
  localparam int EV_RELEASED = 6;
  localparam int EV_STORE_DROPS = 7;
  localparam int EV_RECORDS_OK = 8;
  localparam int EV_RECORDS_CORRECTED = 9;
  localparam int EV_RECORDS_FAILED = 10;
  localparam int EV_FIFO_WAIT = 11;
  localparam int EVENTS = 12;

  // sticky status bits
  localparam int STICKY_STORE_FULL = 0;
  localparam int STICKY_FIFO_FULL = 1;
  localparam int STICKY_NO_SLOT = 2;
  localparam int STICKY_LAG_REJECT = 3;
  localparam int STICKIES = 4;

endpackage
