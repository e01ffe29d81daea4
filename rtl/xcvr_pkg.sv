// Sizes, bank numbers and register addresses
package xcvr_pkg;

  // sizing
  localparam int ECHO_LANES = 6;
  localparam int LANE_TAPS = 90;
  localparam int LANE_WORDS = LANE_TAPS / 2;
  localparam int FFE_TAPS = 32;
  localparam int DFE_TAPS = 128;
  localparam int PRE_TAPS = 128;
  localparam int TRACEBACK = 32;
  localparam int RX_LATENCY = 36;

  // frame timing, in cycles after the strobe's cycle at the pin
  localparam int Z_VALID_CYCLE = 12;
  localparam int TX_READY_CYCLE = 4;
  localparam int RX_VALID_CYCLE = 40;

  // bank numbers
  localparam int BANK_DFE0 = ECHO_LANES;
  localparam int BANK_DFE1 = ECHO_LANES + 1;
  localparam int BANK_PRE0 = ECHO_LANES + 2;
  localparam int BANK_PRE1 = ECHO_LANES + 3;
  localparam int BANK_VIT = ECHO_LANES + 4;
  localparam int BANKS = ECHO_LANES + 5;
  localparam int LOOP_BANKS = ECHO_LANES + 2;

  // phases
  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_ECHO = 2'd1;
  localparam logic [1:0] PHASE_EQUALIZE = 2'd2;
  localparam logic [1:0] PHASE_DATA = 2'd3;

  // data marker: Barker 13 under the outer code (+, +, -, +), bit k - 1 set
  // where element k is sent as -16
  localparam int MARKER_LENGTH = 52;
  localparam logic [MARKER_LENGTH-1:0] MARKER_NEGATIVE = 52'h5_3056_7D4C_0A60;
  localparam int MARKER_MISSES = 3;

  // register addresses
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_STEP = 16'h000C;
  localparam logic [15:0] ADDR_GUARD = 16'h0010;
  localparam logic [15:0] ADDR_TR_NOMINAL = 16'h0014;
  localparam logic [15:0] ADDR_TR_GAIN = 16'h0018;
  localparam logic [15:0] ADDR_ERROR_POWER = 16'h001C;
  localparam logic [15:0] ADDR_FRAMES = 16'h0020;
  localparam logic [15:0] ADDR_FFE_BASE = 16'h0100;
  localparam logic [15:0] ADDR_BANK_BASE = 16'h1000;

  // reset values
  localparam logic [31:0] ID_VALUE = 32'h4C58_0100;
  localparam logic [19:0] STEP_RESET = 20'hC8468;
  localparam logic [19:0] TR_NOMINAL_RESET = 20'h80000;
  localparam logic [4:0] TR_KP_RESET = 5'd16;
  localparam logic [4:0] TR_KI_RESET = 5'd20;

  // status bits
  localparam int STATUS_RX_EARLY = 0;
  localparam int STATUS_TX_EARLY = 1;
  localparam int STATUS_FIFO_EMPTY = 2;
  localparam int STATUS_FIFO_FULL = 3;
  localparam int STATUS_TX_IDLE = 4;
  localparam int STATUS_RX_DROP = 5;
`ifdef GUARD
  localparam int STATUS_IMPULSE = 6;
  localparam int STATUS_BITS = 7;
`else
  localparam int STATUS_BITS = 6;
`endif

endpackage
