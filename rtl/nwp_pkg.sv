// Shared sizes and unit-to-unit records
package nwp_pkg;

  // command slots and staging blocks
  localparam int SLOTS = 128;
  localparam int SLOT_W = 7;
  localparam int BLOCKS = 128;
  localparam int BLOCK_W = 7;
  localparam int BEATS_PER_BLOCK = 16;
  localparam int BANKS = 8;
  localparam int BANK_W = 3;
  localparam int ROW_W = 8;

  // queues and namespaces
  localparam int QID_W = 7;
  localparam int QPTR_W = 8;
  localparam int COUNT_W = 8;
  localparam int NAMESPACES = 16;
  localparam int NS_W = 4;
  localparam int REGION_W = 6;
  localparam int REGIONS = 64;

  // completion status field values, (DNR << 14) | (SCT << 8) | SC
  localparam logic [14:0] STATUS_SUCCESS = 15'h0000;
  localparam logic [14:0] STATUS_INVALID_OPCODE = 15'h0001;
  localparam logic [14:0] STATUS_INVALID_FIELD = 15'h0002;
  localparam logic [14:0] STATUS_DATA_TRANSFER = 15'h0004;
  localparam logic [14:0] STATUS_FUSED_FAILED = 15'h0009;
  localparam logic [14:0] STATUS_MISSING_FUSED = 15'h000A;
  localparam logic [14:0] STATUS_INVALID_NS = 15'h000B;
  localparam logic [14:0] STATUS_NS_FENCED = 15'h4082;

  // command kinds carried with each accepted submission
  typedef enum logic [2:0] {
    KIND_DRAIN = 3'd0,
    KIND_PLAIN = 3'd1,
    KIND_FUA = 3'd2,
    KIND_COMPARE = 3'd3,
    KIND_FUSED_WRITE = 3'd4
  } kind_t;

  // completion request to the poster
  typedef struct packed {
    logic [QID_W-1:0] queue;
    logic [15:0] cid;
    logic [14:0] status;
  } completion_t;

  // data-order record, intake to write path, one per accepted submission
  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic [QID_W-1:0] queue;
    logic [15:0] cid;
    logic [NS_W-1:0] nsidx;
    logic [5:0] nlb;
    kind_t kind;
  } order_t;

  // slot record written at intake, held in the slot table
  typedef struct packed {
    logic [QID_W-1:0] queue;
    logic [NS_W-1:0] nsidx;
    kind_t kind;
    logic [SLOT_W-1:0] partner;
    logic [REGION_W-1:0] region;
    logic [3:0] span;
  } slot_info_t;

  // command context word, 128 bits over the two context macros
  typedef struct packed {
    logic [63:0] slba;
    logic [31:0] nsid;
    logic [15:0] cid;
    logic [QID_W-1:0] queue;
    logic [5:0] nlb;
    logic fua;
    logic [1:0] fuse;
  } context_t;

  // configuration held by the core, loaded from the ring node
  typedef struct packed {
    logic [3:0] qsize_log2;
    logic [2:0] retry_limit;
    logic [6:0] slot_limit;
  } control_t;

endpackage
