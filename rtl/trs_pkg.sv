package trs_pkg;

  // sizing
  localparam int LANES = 2;
  localparam int ANTENNAS = 4;
  localparam int MAX_LAGS = 8;
  localparam int MAX_RB = 273;
  localparam int SAMPLE_BITS = 12;
  localparam int LANE_ACC_BITS = 36;

  // packet header
  localparam logic [3:0] PKT_TRS = 4'h1;
  localparam logic [3:0] PKT_CFG_WRITE = 4'h2;
  localparam logic [3:0] PKT_CFG_READ = 4'h3;
  localparam logic [3:0] PKT_TABLE_LOAD = 4'h4;

  // configuration registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_NUM_RB = 8'h01;
  localparam logic [7:0] REG_NUM_LAGS = 8'h02;
  localparam logic [7:0] REG_TRS_POS = 8'h03;
  localparam logic [7:0] REG_CLASS_SEP = 8'h04;
  localparam logic [7:0] REG_ALPHA = 8'h05;
  localparam logic [7:0] REG_POWER_MIN = 8'h06;
  localparam logic [7:0] REG_NOISE_FLOOR = 8'h07;
  localparam logic [7:0] REG_TARGET_START = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_BURST_COUNT = 8'h11;
  localparam logic [7:0] REG_DROPPED = 8'h12;
  localparam logic [7:0] REG_SEQUENCE_ERRORS = 8'h13;
  localparam logic [7:0] REG_CLAMP_COUNT = 8'h14;
  localparam logic [7:0] REG_LOW_POWER_COUNT = 8'h15;
  localparam logic [7:0] REG_SYMBOL_CYCLES = 8'h16;
  localparam logic [7:0] REG_FILTER_CYCLES = 8'h17;
  localparam logic [7:0] REG_SPREAD = 8'h18;
  localparam logic [7:0] REG_DOPPLER_NOISE = 8'h19;

  // reset values of the writable registers
  localparam logic [15:0] ID_CODE = 16'h4854;
  localparam logic [7:0] ID_VERSION = 8'h01;
  localparam logic [8:0] DEFAULT_NUM_RB = 9'd273;
  localparam logic [3:0] DEFAULT_NUM_LAGS = 4'd8;
  localparam logic [31:0] DEFAULT_TRS_POS = 32'h16_12_08_04;
  localparam logic [31:0] DEFAULT_CLASS_SEP = 32'h12_0E_0A_04;
  localparam logic [8:0] DEFAULT_ALPHA = 9'd64;
  localparam logic [31:0] DEFAULT_POWER_MIN = 32'h0000_1000;
  localparam logic [15:0] DEFAULT_NOISE_FLOOR = 16'h0040;
  localparam logic [4:0] DEFAULT_TARGET_START = 5'd0;

  // fixed minimum diagonal load and pivot, Q1.15
  localparam logic [15:0] MIN_LOAD = 16'h0020;

  // report packets
  localparam logic [7:0] RPT_BURST = 8'h01;
  localparam logic [7:0] RPT_READBACK = 8'h02;

  localparam int FLAG_DESIGNED = 0;
  localparam int FLAG_LOW_POWER = 1;
  localparam int FLAG_CANCELLED = 2;
  localparam int FLAG_TABLE_INVALID = 3;
  localparam int FLAG_CLAMPED = 4;

  // model tables in the table RAM
  localparam int TIME_TABLE_BASE = 0;
  localparam int FREQ_TABLE_BASE = 128;
  localparam int TABLE_ENTRIES = 128;

  // accumulator and history word map
  localparam int WORD_FREQ = 0;
  localparam int WORD_TIME = 32;
  localparam int WORD_RE_POWER = 48;
  localparam int WORD_RB_POWER = 52;
  localparam int ACC_WORDS = 56;

  // coefficient bank
  localparam int COEF_WORDS = 48;
  localparam int FREQ_TAPS = 10;
  localparam int FREQ_PHASES = 4;
  localparam int TIME_TAPS = 4;
  localparam int TIME_TARGETS = 14;

  // working matrix entries: complex, 23-bit signed Q2.20 parts
  localparam int MATRIX_BITS = 23;

endpackage
