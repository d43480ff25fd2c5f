// Shared sizes, record layout and register map of the admission bank.
package ab_pkg;

  // SIZES
  localparam int POOLS = 8;               // shared buffer pools, set from the first synthesis
  localparam int POOL_ID_W = 5;           // record field, fits 8 to 24 pools
  localparam int LANES = 2;
  localparam int QUEUE_W = 8;             // local queue {port[4:0], class[2:0]}
  localparam int CELLS_W = 7;             // cells per event, 1 to 127
  localparam int OCC_W = 20;              // occupancy, minimum and limit
  localparam int SHIFT_W = 4;
  localparam int TOTAL_W = 29;            // 512 queues x (2^20 - 1) cells
  localparam int ROW_W = 7;               // 128 rows a bank
  localparam int LOG_ENTRIES = 256;
  localparam int LOG_COUNT_W = 9;         // 0 to 256
  localparam int DELTA_W = 8;             // signed occupancy change, -127 to +127
  localparam int TIMEOUT_RESET = 2048;    // core cycles

  // QUEUE RECORD
  localparam int REC_OCC_LSB = 0;
  localparam int REC_MIN_LSB = 20;
  localparam int REC_SHIFT_LSB = 40;
  localparam int REC_POOL_LSB = 44;

  typedef struct packed {
    logic [POOL_ID_W-1:0] pool;
    logic [SHIFT_W-1:0] shift;
    logic [OCC_W-1:0] minimum;
  } profile_t;

  typedef struct packed {
    logic [14:0] zero;
    profile_t profile;
    logic [OCC_W-1:0] occupancy;
  } record_t;

  // LOG ENTRY (one half of a log word)
  typedef struct packed {
    logic [15:0] zero;
    logic [DELTA_W-1:0] delta;
    logic [QUEUE_W-1:0] queue;
  } log_entry_t;

  // SEQUENCER PHASES
  typedef enum logic [2:0] {
    PHASE_IDLE = 3'd0,
    PHASE_INIT = 3'd1,
    PHASE_COPY = 3'd2,
    PHASE_REPLAY = 3'd3,
    PHASE_DRAIN = 3'd4
  } phase_t;

  // MIGRATION RESULT
  typedef enum logic [2:0] {
    RESULT_NONE = 3'd0,
    RESULT_SWAP = 3'd1,
    RESULT_OVERFLOW = 3'd2,
    RESULT_TIMEOUT = 3'd3,
    RESULT_SOFTWARE = 3'd4
  } result_t;

  // REGISTER MAP (word addresses)
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_TIMEOUT = 16'h0003;
  localparam logic [15:0] ADDR_ERRORS = 16'h0004;
  localparam logic [15:0] ADDR_LOG_HIGH = 16'h0005;
  localparam logic [15:0] ADDR_MIG_CYCLES = 16'h0006;
  localparam logic [15:0] ADDR_STAGING = 16'h0010;     // 0x0010 to 0x0017, one a class
  localparam logic [7:0] ADDR_POOL_PAGE = 8'h01;       // 0x01ss: {set, pool[4:0], field[1:0]}
  localparam logic [31:0] ID_VALUE = 32'h4142_0200 | POOLS;

endpackage
