package rcmc_pkg;

  // Data path
  localparam int FFT_WIDTH = 12;
  localparam int POWER_WIDTH = 2 * FFT_WIDTH;

  // Cycles from the lane's start_valid to its first out_valid
  localparam int LANE_LATENCY = 282;

  // Beam link packet types, bits 127:124 of a packet's first word
  localparam logic [3:0] PACKET_BEAMS = 4'd1;
  localparam logic [3:0] PACKET_GRID = 4'd2;
  localparam logic [3:0] PACKET_COEFFICIENTS = 4'd3;
  localparam logic [3:0] PACKET_LOOK_LIMIT = 4'd4;
  localparam logic [3:0] PACKET_FLUSH = 4'd5;

  localparam int SAMPLES_PER_BEAM = 128;
  localparam int GATES = 256;
  localparam int SLOTS = 64;
  localparam int BANKS = 8;
  localparam int LANES = 4;

  // Scheduler events, in link order
  typedef enum logic [2:0] {
    EVENT_BEAM = 3'd0,
    EVENT_NEW_BURST = 3'd1,
    EVENT_FLUSH = 3'd2,
    EVENT_CONFIG = 3'd3,
    EVENT_LOOK_LIMIT = 3'd4
  } event_kind_t;

  // Trailer close reasons
  localparam logic [2:0] CLOSE_LIMIT = 3'd0;
  localparam logic [2:0] CLOSE_FOOTPRINT = 3'd1;
  localparam logic [2:0] CLOSE_SLOT = 3'd2;
  localparam logic [2:0] CLOSE_FLUSH = 3'd3;
  localparam logic [2:0] CLOSE_CONFIG = 3'd4;

  // Stack framing
  localparam int STACK_WORDS = 130;
  localparam logic [7:0] HEADER_MARKER = 8'h5A;
  localparam logic [7:0] TRAILER_MARKER = 8'hA5;

  // Configuration after reset
  localparam logic [7:0] RESET_LOOK_LIMIT = 8'd64;
  localparam logic [3:0] RESET_STEP = 4'd1;

  localparam int FFT_LATENCY = 267;
endpackage
