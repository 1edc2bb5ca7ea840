// Ring message definitions

package rms_pkg;

  // Flit widths
  localparam int FLIT_WIDTH = 288;
  localparam int DATA_WIDTH = 256;

  // Stops and lanes
  localparam logic [3:0] BRIDGE_STOP = 4'd8;
  localparam logic LANE_SOUTH = 1'b0;
  localparam logic LANE_NORTH = 1'b1;

  // Message classes
  localparam logic [1:0] CLASS_REQ = 2'd0;
  localparam logic [1:0] CLASS_RSP = 2'd1;
  localparam logic [1:0] CLASS_SNP = 2'd2;
  localparam logic [1:0] CLASS_SRSP = 2'd3;

  // REQ opcodes
  localparam logic [3:0] OP_READ = 4'd0;
  localparam logic [3:0] OP_READ_NC = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd2;
  localparam logic [3:0] OP_EVICT = 4'd3;

  // RSP opcodes
  localparam logic [3:0] OP_DATA = 4'd0;
  localparam logic [3:0] OP_DONE = 4'd1;
  localparam logic [3:0] OP_RETRY = 4'd2;

  // SNP opcodes
  localparam logic [3:0] OP_SNOOP_SHARED = 4'd0;
  localparam logic [3:0] OP_SNOOP_INVALIDATE = 4'd1;
  localparam logic [3:0] OP_BACK_INVALIDATE = 4'd2;

  // SRSP opcodes
  localparam logic [3:0] OP_CLEAN = 4'd0;
  localparam logic [3:0] OP_DIRTY = 4'd1;
  localparam logic [3:0] OP_NOT_PRESENT = 4'd2;
  localparam logic [3:0] OP_COMPLETE = 4'd3;

  // Reservation field, header bits 6:0
  typedef struct packed {
    logic       present;
    logic [3:0] owner;
    logic       lane;
    logic       spare;
  } reservation_t;

  // Header, flit bits 287:256
  typedef struct packed {
    logic         valid;
    logic [1:0]   message_class;
    logic [3:0]   source;
    logic [7:0]   destination;
    logic [5:0]   tag;
    logic [3:0]   opcode;
    reservation_t reservation;
  } header_t;

  typedef struct packed {
    header_t               header;
    logic [DATA_WIDTH-1:0] data;
  } flit_t;

endpackage
