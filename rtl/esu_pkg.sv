package esu_pkg;

  // sizes
  localparam int TARGETS = 5;
  localparam int BEAMS = 8;
  localparam int SCAN_CHAINS = 4;

  // latencies in core_clk cycles
  localparam int L_SEED = 64;
  localparam int T_BC = 8;
  localparam int P_LAT = 80;
  localparam int RESTART = 4;
  localparam int LOOP_DELAY = 9;

  // limits
  localparam int D_MAX_SIXTEENTHS = 28672;
  localparam int GAP_MIN_LOW = 8;
  localparam int GAP_MIN_HIGH = 32;

  // register reset values
  localparam logic [5:0] GAP_MIN_RESET = 6'd8;
  localparam logic [15:0] CHIRP_MIN_RESET = 16'd256;
  localparam logic [3:0] GP_RESET = 4'd4;
  localparam logic [4:0] GF_RESET = 5'd10;
  localparam logic [4:0] GK_RESET = 5'd18;

  // lock detector
  localparam int LOCK_GOOD_THRESHOLD = 256;
  localparam int LOCK_BAD_THRESHOLD = 1024;
  localparam int LOCK_GOOD_COUNT = 64;
  localparam int LOCK_BAD_COUNT = 256;
  localparam int ACQUIRE_DIFFERENCES = 16;

  // broadcast command types
  localparam logic [1:0] CMD_LIST_LOW = 2'd0;
  localparam logic [1:0] CMD_LIST_HIGH = 2'd1;
  localparam logic [1:0] CMD_REG_WRITE = 2'd2;
  localparam logic [1:0] CMD_CHIRP = 2'd3;

  // partition registers
  localparam logic [7:0] PREG_BIN = 8'd0;
  localparam logic [7:0] PREG_ENABLE = 8'd1;
  localparam logic [7:0] PREG_GAIN = 8'd2;
  localparam logic [7:0] PREG_COMMIT = 8'd3;
  localparam logic [7:0] PREG_CLEAR = 8'd4;

  // chirp words
  localparam logic [7:0] CHIRP_F0_LOW = 8'd0;
  localparam logic [7:0] CHIRP_MIXED = 8'd1;
  localparam logic [7:0] CHIRP_K_HIGH = 8'd2;
  localparam logic [7:0] CHIRP_LENGTH = 8'd3;

  // link opcodes
  localparam logic [7:0] OP_LIST_WRITE = 8'h01;
  localparam logic [7:0] OP_COMMIT = 8'h02;
  localparam logic [7:0] OP_CONFIG_WRITE = 8'h03;
  localparam logic [7:0] OP_CONFIG_READ = 8'h04;
  localparam logic [7:0] OP_STATUS_READ = 8'h05;
  localparam logic [7:0] OP_ERROR = 8'hFF;

  localparam logic [7:0] ERR_OPCODE = 8'd1;
  localparam logic [7:0] ERR_LENGTH = 8'd2;
  localparam logic [7:0] ERR_ADDRESS = 8'd3;
  localparam logic [7:0] ERR_ABORTED = 8'd4;

endpackage
