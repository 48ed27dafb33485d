// Shared widths, encodings and record types of the prefetch unit.
package l1pf_pkg;

  // WIDTHS
  localparam int VA_W   = 48;
  localparam int PC_W   = 36;
  localparam int LINE_W = 42;                   // VA[47:6]
  localparam int PAGE_W = 36;                   // VA[47:12]
  localparam int INDEX_W = 7;                   // 128 entries a table bank
  localparam int TAG_W  = 16;
  localparam int STRIDE_W = 20;
  localparam int STATUS_W = 6;

  // OBSERVATION STATUS BITS
  localparam int ST_MISS        = 0;            // demand miss
  localparam int ST_PF_HIT      = 1;            // first demand hit on a prefetched line
  localparam int ST_INFLIGHT    = 2;            // hit on an in-flight prefetch
  localparam int ST_STORE       = 3;
  localparam int ST_REPLAY      = 4;
  localparam int ST_UNCACHEABLE = 5;

  // ENGINES
  localparam logic [1:0] ENG_STREAM  = 2'd0;
  localparam logic [1:0] ENG_STRIDE  = 2'd1;
  localparam logic [1:0] ENG_SPATIAL = 2'd2;

  // ALLOCATION STATE (4 bits an engine)
  // 0: unidentified, 1 to 5: aggressive level 0 to 4, 8 to 15: blocked for 1 to 8 more epochs
  localparam logic [3:0] STATE_UNIDENTIFIED = 4'd0;
  localparam logic [3:0] STATE_AGGRESSIVE0  = 4'd1;
  localparam logic [3:0] STATE_AGGRESSIVE4  = 4'd5;
  localparam logic [3:0] STATE_BLOCKED1     = 4'd8;

  // CONFIGURATION (core domain, from l1pf_cfg_regs)
  typedef struct packed {
    logic [2:0]  engine_enable;                 // bit 0 stream, 1 stride, 2 spatial
    logic [3:0]  degree;                        // c, 1 to 10
    logic [7:0]  promote_threshold;             // PB in 1/256
    logic [7:0]  block_threshold;               // DB in 1/256
    logic [10:0] epoch_length;                  // loads an epoch, 64 to 1024
    logic [7:0]  dead_threshold;
    logic [3:0]  blocked_epochs;                // N, 1 to 8
  } cfg_t;

  // ONE OBSERVED LOAD AFTER THE INPUT REGISTER (S1)
  typedef struct packed {
    logic                valid;
    logic [VA_W-1:0]     vaddr;
    logic                bank;                  // PC hash
    logic [INDEX_W-1:0]  index;
    logic [TAG_W-1:0]    tag;
    logic [STATUS_W-1:0] status;
    logic                trains;                // part of a training event that was not dropped
  } load_t;

  // TRAINING EVENT OF ONE BANK (S1)
  typedef struct packed {
    logic                valid;
    logic [INDEX_W-1:0]  index;
    logic [TAG_W-1:0]    tag;
    logic                pair;                  // both channels, one PC
    logic                first_channel;         // channel of addr0 (0 unless only ld1 trains)
    logic [VA_W-1:0]     addr0;                 // older load
    logic [VA_W-1:0]     addr1;                 // younger load of a pair
    logic [STATUS_W-1:0] status0;
    logic [STATUS_W-1:0] status1;
  } event_t;

  // ALLOCATION RESULT OF ONE BANK (S3)
  typedef struct packed {
    logic               valid;
    logic [INDEX_W-1:0] index;
    logic [2:0]         enable;                 // per engine: enabled, not blocked
    logic [2:0]         level_stream;           // request level field: 0 unidentified, 1 + m aggressive m
    logic [2:0]         level_stride;
    logic [2:0]         level_spatial;
  } alloc_t;

  // GENERATOR TRIGGERS (S3)
  typedef struct packed {
    logic               valid;
    logic               full_window;            // newly identified: emit the whole window
    logic [VA_W-1:0]    base;                   // trigger address
    logic [STRIDE_W-1:0] stride;                // signed, bytes
    logic [2:0]         level;
    logic               pc_bank;
    logic [INDEX_W-1:0] pc_index;
  } stride_trigger_t;

  typedef struct packed {
    logic               valid;
    logic               full_window;
    logic [LINE_W-1:0]  line;                   // trigger line
    logic               descending;
    logic [2:0]         level;
    logic               pc_bank;
    logic [INDEX_W-1:0] pc_index;
  } stream_trigger_t;

  typedef struct packed {
    logic               valid;
    logic [PAGE_W-1:0]  page;
    logic [5:0]         offset;                 // trigger line within the region
    logic [63:0]        pattern;
    logic [2:0]         level;
    logic               pc_bank;
    logic [INDEX_W-1:0] pc_index;
  } spatial_trigger_t;

  // PREFETCH CANDIDATE (S4 to S6)
  typedef struct packed {
    logic               valid;
    logic [LINE_W-1:0]  line;
    logic [1:0]         engine;
    logic [2:0]         level;
    logic               first;                  // first line of its trigger
    logic               pc_bank;
    logic [INDEX_W-1:0] pc_index;
  } cand_t;

  // COUNTER INCREMENT TOWARD A TRAINING BANK
  typedef struct packed {
    logic               valid;
    logic               pc_bank;
    logic [INDEX_W-1:0] pc_index;
    logic [1:0]         engine;
  } increment_t;

  // FILTER CREDIT LOOKUP (S1)
  typedef struct packed {
    logic              valid;
    logic [LINE_W-1:0] line;
    logic              to_l1;                   // pf_hit or inflight_hit: credit an L1 entry
    logic              to_l2;                   // demand miss: credit an L2 entry
  } credit_t;

endpackage
