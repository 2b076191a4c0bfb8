// Shared parameters, field positions and record types of Carbon-LRC.
package carbon_lrc_pkg;

  // SIZES
  parameter int SACK_INTERVALS = 4;      // stored SACK intervals per flow, 3 or 4
  parameter int PARTITIONS = 4;
  parameter int SETS = 256;
  parameter int DESC_CREDITS = 6;        // partition FIFO slots
  parameter int EVENT_CREDITS = 4;       // top event queue entries per partition
  parameter int EVENT_BUFFER_DEPTH = 64;
  parameter int RESET_CYCLES = 16;       // partition reset phase of power-up
  parameter int CLEAR_CYCLES = 256;      // table and counter clear
  parameter int PART_CHAINS = 2;         // scan chains per partition
  parameter int TOP_CLK_CHAINS = 3;
  parameter int SCAN_CHAINS = PARTITIONS * PART_CHAINS + TOP_CLK_CHAINS + 1;

  // DESCRIPTOR LAYOUT (384 bits on desc_data)
  parameter int D_HASH = 0;              // flow_hash[31:0]
  parameter int D_DIR = 32;
  parameter int D_SEQ = 33;
  parameter int D_ACK = 65;
  parameter int D_LEN = 97;              // length[15:0]
  parameter int D_TS = 113;              // timestamp[31:0], microseconds
  parameter int D_FLAGS = 145;           // flags[8:0], TCP header order, FIN in bit 0
  parameter int D_SACK_COUNT = 154;      // sack_count[2:0]
  parameter int D_SERVICE = 157;         // service[7:0]
  parameter int D_SACK = 165;            // block i: left at 165+48i, right at 189+48i
  parameter int D_SACK_SKIP = 357;       // skip[3:0]: block i is not merged
  parameter int DESC_BITS = 384;

  parameter int FLAG_FIN = 0;
  parameter int FLAG_SYN = 1;
  parameter int FLAG_RST = 2;

  parameter int TS_BITS = 22;            // stored part of the timestamp
  parameter int OFFSET_BITS = 24;

  typedef struct packed {
    logic [23:0] right;
    logic [23:0] left;
  } sack_block_t;

  // What a partition receives: the descriptor without hash bits 1:0, the
  // timestamp's top bits, the unused flags and the reserved bits
  typedef struct packed {
    logic [3:0]        sack_skip;
    sack_block_t [3:0] sack;
    logic [7:0]        service;
    logic [2:0]        sack_count;
    logic [2:0]        flags;            // RST, SYN, FIN
    logic [TS_BITS-1:0] timestamp;
    logic [15:0]       length;
    logic [31:0]       ack;
    logic [31:0]       seq;
    logic              direction;
    logic [31:2]       hash;
  } part_desc_t;

  parameter int PART_DESC_BITS = $bits(part_desc_t);

  // FLOW ENTRY (one 64-bit word per way)
  typedef enum logic [1:0] {
    FLOW_INVALID  = 2'd0,
    FLOW_OPEN     = 2'd1,
    FLOW_RECOVERY = 2'd2,
    FLOW_LOSS     = 2'd3
  } flow_state_t;

  typedef struct packed {
    logic [14:0]        rto_est;         // 64 us units
    logic               acked;           // an acknowledgment has been seen
    logic [TS_BITS-1:0] last_ack_time;
    logic [1:0]         dupack;
    flow_state_t        state;
    logic [21:0]        tag;             // hash[31:10]
  } flow_entry_t;

  // SCOREBOARD (256 bits per way, low half in the first 256x128 macro)
  typedef struct packed {
    logic [23:0] right;
    logic [23:0] left;
  } interval_t;

  typedef struct packed {
    interval_t [3:0] interval;           // offsets from cum_ack, sorted, empties last
    logic [31:0]     high_seq;
    logic [31:0]     cum_ack;
  } scoreboard_t;

  // EVENT RECORD (64 bits on evt_data)
  typedef enum logic [1:0] {
    CLASS_NONE     = 2'd0,
    CLASS_FAST     = 2'd1,
    CLASS_TIMEOUT  = 2'd2,
    CLASS_SPURIOUS = 2'd3
  } retx_class_t;

  typedef struct packed {
    logic [19:0] elapsed;                // microseconds since ACK progress, saturating
    logic [31:0] hash;
    logic [7:0]  service;
    logic [1:0]  dupack;
    retx_class_t kind;
  } event_t;

  // What a partition sends: the event without hash bits 1:0
  typedef struct packed {
    logic [19:0] elapsed;
    logic [31:2] hash;
    logic [7:0]  service;
    logic [1:0]  dupack;
    retx_class_t kind;
  } part_event_t;

  parameter int PART_EVENT_BITS = $bits(part_event_t);

endpackage
