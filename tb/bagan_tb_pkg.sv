// Testbench constants
package bagan_tb_pkg;

  // case sizes
  localparam int MAX_BEATS = 65536;
  localparam int MAX_FRAMES = 256;

  // source gap patterns
  localparam int GAP_NONE = 0;
  localparam int GAP_RANDOM = 1;
  localparam int GAP_PERIODIC = 2;
  localparam int GAP_ROW_START = 3;
  localparam int GAP_LONG = 4;
  localparam int GAP_PATTERNS = 5;

  // sink ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_DROPS = 2;
  localparam int READY_TOGGLE = 3;
  localparam int READY_LONG_HOLD = 4;
  localparam int READY_WAIT_VALID = 5;
  localparam int READY_ROW_END = 6;
  localparam int READY_ALIGNED = 7;
  localparam int READY_NEVER = 8;
  localparam int READY_PATTERNS = 9;

  // host transfer outcomes
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int CUT = 2;
  localparam int HUNG = 3;
  localparam int OKAY_OR_ERROR = 4;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  // shared bus targets
  localparam int TARGET_BLOCK = 0;
  localparam int TARGET_OTHER = 1;
  localparam int TARGET_NONE = 2;

  // event bits, as in EVENTS
  localparam int SOF = 0;
  localparam int ERR_SOF = 1;
  localparam int ERR_ROW = 2;
  localparam int ERR_NARROW = 3;
  localparam int ERR_SHORT = 4;

endpackage
