package lm_pkg;

  // replay record types
  localparam logic [3:0] REPLAY_IDLE  = 4'd0;
  localparam logic [3:0] REPLAY_DELTA = 4'd1;
  localparam logic [3:0] REPLAY_TRADE = 4'd2;

  // strategy record types
  localparam logic [3:0] ORDER_IDLE   = 4'd0;
  localparam logic [3:0] ORDER_INSERT = 4'd1;
  localparam logic [3:0] ORDER_CANCEL = 4'd2;

  // fill record types
  localparam logic [3:0] OUT_IDLE      = 4'd0;
  localparam logic [3:0] OUT_FILL      = 4'd1;
  localparam logic [3:0] OUT_ACK       = 4'd2;
  localparam logic [3:0] OUT_CANCELLED = 4'd3;
  localparam logic [3:0] OUT_REJECT    = 4'd4;

  // reject reasons
  localparam logic [2:0] REASON_NONE       = 3'd0;
  localparam logic [2:0] REASON_WINDOW     = 3'd1;
  localparam logic [2:0] REASON_BUSY       = 3'd2;
  localparam logic [2:0] REASON_NO_ORDER   = 3'd3;
  localparam logic [2:0] REASON_ZERO_SIZE  = 3'd4;
  localparam logic [2:0] REASON_TOTAL_FULL = 3'd5;

  localparam int unsigned TOTAL_MAX = 16383;
  localparam int unsigned SIZE_MAX = 65535;

  // word address inside a lane: instrument bit, side bit, tick offset
  typedef struct packed {
    logic       instrument;
    logic       side;
    logic [5:0] offset;
  } level_address_t;

  typedef struct packed {
    logic [8:0]  tail;
    logic [8:0]  head;
    logic [13:0] total;
    logic [15:0] ahead;
    logic [15:0] aggregate;
  } level_word_t;

  typedef struct packed {
    logic [1:0]  unused;
    logic [15:0] time_stamp;
    logic [22:0] order_high;
    logic [8:0]  next;
    logic [13:0] size;
  } pool_entry_t;

  typedef enum logic [2:0] {
    EVENT_DELTA  = 3'd0,
    EVENT_TRADE  = 3'd1,
    EVENT_INSERT = 3'd2,
    EVENT_CANCEL = 3'd3,
    EVENT_REJECT = 3'd4
  } event_kind_t;

  // dispatch to lane
  typedef struct packed {
    event_kind_t    kind;
    level_address_t level;
    logic           clamped;
    logic [15:0]    size;
    logic [8:0]     slot;
    logic [22:0]    order_high;
    logic [15:0]    time_stamp;
    logic [2:0]     reason;
  } lane_event_t;

  typedef enum logic [1:0] {
    COMMAND_INSERT = 2'd0,
    COMMAND_FILL   = 2'd1,
    COMMAND_CANCEL = 2'd2,
    COMMAND_REJECT = 2'd3
  } command_kind_t;

  // lane to sequencer
  typedef struct packed {
    command_kind_t  kind;
    level_address_t level;
    logic [13:0]    size;
    logic [8:0]     slot;
    logic [8:0]     head;
    logic [8:0]     tail;
    logic           empty;
    logic           drain;
    logic [22:0]    order_high;
    logic [15:0]    time_stamp;
    logic [2:0]     reason;
    logic           release_slot;
    logic           settled;
    logic [2:0]     entry;
    logic           fresh;
    logic           open;
  } queue_command_t;

  // Sequencer to lane, one for each insert, fill and cancel command. The
  // size is a cancelled open size, or a fill's refund where refund is set.
  // A fill of two shares returns the larger share less the smaller as
  // excess where it takes the larger, and an insert of open emptiness
  // returns whether it found the level empty.
  typedef struct packed {
    logic [2:0]     entry;
    logic           cancel;
    logic           refund;
    logic [13:0]    subtract;
    logic [13:0]    excess;
    logic           resolved;
    logic           found_empty;
    logic           changed;
    logic           empty;
    logic [8:0]     head;
    logic [8:0]     tail;
  } completion_t;

  // H of a level behind an insert whose emptiness was open: the lane keeps
  // a second value, taken if the level was empty at that insert
  typedef enum logic [1:0] {
    SECOND_NONE    = 2'd0,
    SECOND_PENDING = 2'd1,
    SECOND_EMPTY   = 2'd2,
    SECOND_FULL    = 2'd3
  } second_state_t;

  // level table to lane issue
  typedef struct packed {
    level_address_t level;
    logic [13:0]    subtract;
    logic [13:0]    total;
    logic           large_before;
    logic           head_valid;
    logic [8:0]     head;
    logic           tail_valid;
    logic [8:0]     tail;
    logic           ahead_valid;
  } level_update_t;

  // sequencer to fill merge
  typedef struct packed {
    logic [3:0]     kind;
    logic [2:0]     reason;
    level_address_t level;
    logic [13:0]    size;
    logic [31:0]    order_id;
    logic [15:0]    time_stamp;
  } queue_record_t;

  function automatic logic [1:0] pool_bank(input logic [8:0] slot);
    return slot[1:0] ^ slot[3:2] ^ slot[5:4] ^ slot[7:6];
  endfunction

  function automatic logic [6:0] pool_row(input logic [8:0] slot);
    return slot[8:2];
  endfunction

endpackage
