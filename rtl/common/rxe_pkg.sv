// Durance-RXE shared definitions

package rxe_pkg;

  // unit header
  localparam logic [7:0] HEADER_MARKER_0 = 8'h52;
  localparam logic [7:0] HEADER_MARKER_1 = 8'h58;
  localparam int unsigned MAX_COMPRESSED_LENGTH = 12288;
  localparam int unsigned MAX_UNIT_LENGTH = 8192;

  localparam logic FORMAT_SNAPPY = 1'b0;
  localparam logic FORMAT_LZ4 = 1'b1;

  // unit status codes
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_HEADER_ERROR = 4'd1;
  localparam logic [3:0] STATUS_FRAMING_ERROR = 4'd2;
  localparam logic [3:0] STATUS_DECODE_ERROR = 4'd3;
  localparam logic [3:0] STATUS_NOT_OPEN = 4'd4;

  // top verdict on in_error
  localparam logic [1:0] WORD_OK = 2'd0;
  localparam logic [1:0] WORD_HEADER_ERROR = 2'd1;
  localparam logic [1:0] WORD_FRAMING_ERROR = 2'd2;

  // record kinds
  localparam logic [1:0] RECORD_MATCH = 2'b01;
  localparam logic [1:0] RECORD_STATUS = 2'b10;

  // ring commands
  localparam logic [3:0] RING_NONE = 4'd0;
  localparam logic [3:0] RING_POST_WRITE = 4'd1;
  localparam logic [3:0] RING_POST_READ = 4'd2;
  localparam logic [3:0] RING_FETCH = 4'd3;
  localparam logic [3:0] RING_BROADCAST = 4'd15;
  localparam int unsigned RING_FRAME_BYTES = 8;

  // register access status
  localparam logic [2:0] ACCESS_OK = 3'd0;
  localparam logic [2:0] ACCESS_REFUSED = 3'd1;
  localparam logic [2:0] ACCESS_IN_RESET = 3'd2;
  localparam logic [2:0] ACCESS_NO_REGISTER = 3'd3;

  // engine registers
  localparam logic [15:0] REG_CONTROL = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0001;
  localparam logic [15:0] REG_UNITS = 16'h0002;
  localparam logic [15:0] REG_MATCHES = 16'h0003;
  localparam logic [15:0] REG_ERRORS = 16'h0004;
  localparam logic [15:0] REG_POSITION_BASE = 16'h0400;
  localparam logic [15:0] REG_LINK_BASE = 16'h0200;
  localparam logic [15:0] REG_COUNT_BASE = 16'h0300;
  localparam logic [15:0] REG_MASK_BASE = 16'h1000;

  // top registers
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_HEADER_ERRORS = 16'h0001;
  localparam logic [15:0] REG_FRAMING_ERRORS = 16'h0002;
  localparam logic [15:0] REG_UNITS_IN = 16'h0003;
  localparam logic [31:0] BLOCK_ID = 32'h52584531;

  // automaton sizes
  localparam int unsigned LINKS = 16;
  localparam int unsigned COUNTERS = 4;
  localparam int unsigned COUNT_BITS = 64;
  localparam int unsigned STREAMS = 64;

  // queue depths
  localparam int unsigned INPUT_QUEUE_WORDS = 16;
  localparam int unsigned BYTE_QUEUE_ENTRIES = 32;
  localparam int unsigned RECORD_QUEUE_ENTRIES = 8;
  localparam int unsigned STATION_BEATS = 6;
  localparam int unsigned STATION_RECORDS = 4;
  localparam int unsigned ROOM_BEATS = 4;

endpackage
