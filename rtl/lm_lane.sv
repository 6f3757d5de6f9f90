module lm_lane (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic [1:0]                scan_in,
  output logic [1:0]                scan_out,
  input  logic [2:0]                event_valid,
  input  lm_pkg::lane_event_t [2:0] event_data,
  output logic                      event_taken,
  output logic                      command_valid,
  output lm_pkg::queue_command_t    command,
  input  logic [3:0]                command_space,
  input  logic                      completion_valid,
  input  lm_pkg::completion_t       completion
);

  import lm_pkg::*;

  // codes 0 to 4 equal event_kind_t, so an event keeps its code in the pipeline
  typedef enum logic [2:0] {
    STAGE_DELTA  = 3'd0,
    STAGE_STEP   = 3'd1,
    STAGE_INSERT = 3'd2,
    STAGE_CANCEL = 3'd3,
    STAGE_REJECT = 3'd4
  } stage_kind_t;

  typedef struct packed {
    stage_kind_t    kind;
    level_address_t level;
    logic           first;
    logic           at_price;
    logic           alone;
    logic           open;
    logic           quiet;
    logic [2:0]     entry;
    logic [15:0]    size;
    logic [8:0]     slot;
    logic [22:0]    order_high;
    logic [15:0]    time_stamp;
    logic [2:0]     reason;
  } stage_t;

  // a trade's fields that its later walk steps need, since dispatch sends
  // trades with slot, order and reason at zero
  typedef struct packed {
    level_address_t level;
    logic           clamped;
    logic [15:0]    size;
    logic [15:0]    time_stamp;
  } walk_event_t;

  typedef struct packed {
    level_address_t level;
    logic [13:0]    total;
    logic           large_before;
    logic           head_valid;
    logic           tail_valid;
    logic           ahead_valid;
    logic           defer;
  } update_stage_t;

  // the fields that an update writes, and which of them it writes
  typedef struct packed {
    logic [8:0]  tail;
    logic [8:0]  head;
    logic [13:0] total;
    logic [15:0] ahead;
  } update_fields_t;

  typedef struct packed {
    logic whole;
    logic tail;
    logic head;
    logic ahead;
  } update_mask_t;

  function automatic level_word_t update_word(input update_fields_t fields, input update_mask_t mask);
    return '{tail: fields.tail & {9{mask.whole || mask.tail}}, head: fields.head & {9{mask.whole || mask.head}}, total: fields.total,
        ahead: fields.ahead & {16{mask.whole || mask.ahead}}, aggregate: '0};
  endfunction

  function automatic level_word_t update_bits(input update_mask_t mask);
    return '{tail: {9{mask.whole || mask.tail}}, head: {9{mask.whole || mask.head}}, total: '1, ahead: {16{mask.whole || mask.ahead}},
        aggregate: {16{mask.whole}}};
  endfunction

  function automatic logic sends_command(input stage_kind_t kind);
    return kind == STAGE_STEP || kind == STAGE_INSERT || kind == STAGE_CANCEL || kind == STAGE_REJECT;
  endfunction

  logic                     credit_held;
  logic                     head_valid;
  lane_event_t              head;
  logic                     head_quiet;
  logic                     head_guess;
  logic                     head_take;
  logic                     walk_price_shadow;
  logic                     guess_go;
  logic                     squash;
  logic                     head_is_delta;
  logic                     head_is_trade;
  logic                     head_is_insert;
  logic                     head_is_cancel;
  logic                     head_is_reject;
  logic                     head_ready;
  logic                     head_go;
  logic                     head_done;
  logic                     head_passes;
  logic [5:0]               head_position;
  logic [1:0]               head_book;

  logic [255:0]             written;
  logic [255:0]             shadow;
  logic [3:0][63:0]         walk_rows;
  logic [63:0]              issue_insert_row;
  logic                     issue_insert_here;
  logic [5:0]               modify_position;
  logic                     emptied_here;
  logic [5:0]               update_position;
  logic                     update_emptied_here;
  logic [63:0]              head_levels;
  logic                     head_found;
  logic [5:0]               head_step;
  logic                     head_more;
  logic                     head_before;
  level_address_t           head_step_level;

  logic                     walk_valid;
  walk_event_t              walk_event;
  logic [1:0]               walk_book;
  logic [5:0]               walk_last;
  logic [5:0]               walk_previous;
  logic                     walk_found;
  logic [5:0]               walk_position;
  level_address_t           walk_level;
  logic                     walk_start;
  logic                     walk_known;
  logic                     walk_spent;
  logic                     walk_finish;
  logic                     walk_busy;
  logic                     walk_ready;
  logic                     walk_go;
  logic [2:0]               walk_own;
  logic                     walk_carried;
  logic                     walk_handover;
  logic                     walk_next_guess;
  walk_event_t              guess_event;
  logic [5:0]               guess_previous;
  logic                     guess_passes;
  logic                     first_known;
  logic [13:0]              first_total;
  logic                     first_short;
  logic                     early_valid;
  logic [15:0]              early_size;
  logic [13:0]              early_total;
  logic [13:0]              modify_total;
  logic                     early_spent;

  logic                     table_level_bound;
  logic                     table_level_open;
  logic                     table_level_busy;
  logic                     table_level_pending;
  logic                     table_range_bound;
  logic                     table_free_one;
  logic                     table_free_two;
  logic                     table_claim;
  logic [2:0]               claim_entry;
  logic                     claim_alone;
  logic                     claim_open;
  logic                     pending_ahead;
  logic [1:0]               load_state;
  logic [15:0]              load_ahead;
  logic                     second_write;
  logic                     second_open;
  logic [15:0]              second_value;
  logic                     update_done;
  logic                     issue_claims;
  logic                     issue_here;
  logic                     issue_cancel_level;
  logic                     issue_cancel_range;
  logic [5:0]               issue_position;
  logic                     insert_open;
  logic                     insert_bound;
  logic                     insert_large;
  logic                     large_ahead;
  logic [3:0][6:0]          large_levels;
  logic [3:0][6:0]          large_next;
  logic                     trade_bound;
  logic                     entry_room;
  logic                     table_release;
  logic                     table_settle;
  logic                     table_sent;
  logic                     sent_before;
  logic                     sent_empty;
  logic [8:0]               sent_head;
  logic [8:0]               sent_tail;

  logic                     update_valid;
  logic [2:0]               update_entry;
  level_update_t            update;
  logic                     update_load;
  logic                     update_blocked;
  logic                     update_defer;
  logic                     defer_in_flight;
  logic                     update_read_clock;
  logic                     update_read_valid;
  update_stage_t            update_read;
  logic [2:0]               update_read_entry;
  logic                     update_modify_clock;
  logic                     update_modify_valid;
  update_stage_t            update_modify;
  logic [8:0]               update_head;
  logic [8:0]               update_tail;
  logic [15:0]              update_ahead;
  logic [2:0]               update_modify_entry;
  update_fields_t           update_result;
  update_mask_t             update_mask;
  logic                     update_write_clock;
  logic                     update_write_valid;
  logic                     update_write_fresh;
  logic                     update_write_defer;
  logic                     update_write_free;
  logic                     update_write_drop;
  logic                     update_write_hold;
  logic                     update_write_go;
  level_address_t           update_write_level;
  update_fields_t           update_write_word;
  update_mask_t             update_write_mask;
  logic [1:0]               update_book;
  logic                     update_large_before;
  logic                     update_large_after;
  logic [2:0]               commands_in_flight;
  logic                     command_room;

  logic                     issue_load;
  logic                     issue_clock;
  logic                     issue_valid;
  logic                     issue_guess;
  logic                     issue_walk;
  stage_t                   issue_next;
  stage_t                   issue;

  logic                     read_clock;
  logic                     read_valid;
  logic                     read_ghost;
  stage_t                   read_stage;
  logic [1:0]               read_select;
  level_word_t              memory_word;
  logic                     live_hit;
  logic [1:0]               chain_hit;
  logic [2:0]               update_hit;
  logic [6:0]               bypass_next;
  logic [6:0]               bypass_select;
  logic                     update_last_clock;
  update_fields_t           update_last_word;
  update_mask_t             update_last_mask;
  level_word_t              overlay_word;
  level_word_t              overlay_mask;
  level_word_t              bypass_word;

  logic                     modify_clock;
  logic                     modify_valid;
  logic                     modify_ghost;
  stage_t                   modify;
  level_word_t              current;
  logic [1:0]               modify_second;
  logic [15:0]              modify_second_ahead;
  logic                     level_empty;

  logic [15:0]              trade_size;
  logic [15:0]              carry;
  logic [15:0]              carry_next;
  logic [15:0]              price_ahead;
  logic [13:0]              size_less_ahead;
  logic [16:0]              ahead_less_size;
  logic [17:0]              size_less_both;
  logic [13:0]              both_less_size;
  logic                     within_ahead;
  logic                     covers_both;
  logic                     step_live;
  logic                     step_fill;
  logic                     step_drain;
  logic                     step_skip;
  logic                     stored_valid;
  logic [13:0]              stored_total;
  logic                     stored_use;
  level_word_t              bypass_merged;
  logic [13:0]              fill_size;
  logic [13:0]              step_total;
  logic [15:0]              step_ahead;
  logic [15:0]              step_remaining;
  logic [15:0]              delta_ahead;
  logic                     second_live;
  logic                     second_step;
  logic [16:0]              second_less_size;
  logic [17:0]              size_less_second;
  logic                     second_within;
  logic                     second_covers;
  logic [13:0]              second_fill;
  logic [13:0]              second_total;
  logic [15:0]              second_after;
  logic                     insert_open_here;
  logic [13:0]              insert_total;
  logic                     insert_full;
  logic                     update_empty;
  logic                     insert_behind;
  logic                     shadow_clear;
  logic                     update_clear;
  logic                     update_behind;
  logic [8:0]               known_head;
  logic [8:0]               known_tail;
  logic                     known_empty;
  logic                     cancel_settled;
  logic                     cancel_empties;
  logic                     large_before;
  logic                     large_after;
  logic [1:0]               modify_book;

  level_word_t              result;
  logic                     result_write;
  logic                     chain_load;
  logic                     chain_clock;
  logic [1:0]               chain_valid;
  level_address_t [1:0]     chain_level;
  logic [1:0]               chain_valid_next;
  level_address_t [1:0]     chain_level_next;
  level_word_t [1:0]        chain_word;
  logic                     write_valid;

  logic                     command_send;
  logic                     command_clock;
  queue_command_t           command_next;

  // input FIFO
  lm_lane_fifo u_fifo (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .write_valid(event_valid),
    .write_data(event_data),
    .head_valid(head_valid),
    .head_data(head),
    .head_taken(head_done),
    .head_back(squash)
  );

  // The credit return is registered here because the eastern lanes sit far
  // from dispatch. Credits come back one cycle later, which only delays them.
  // An event that goes back to the head has returned its credit, so the
  // next event taken returns none.
  always_ff @(posedge clk) begin
    if (rst) begin
      event_taken <= 1'b0;
      credit_held <= 1'b0;
    end else begin
      event_taken <= head_done && !credit_held;
      if (squash) begin
        credit_held <= 1'b1;
      end else if (head_done) begin
        credit_held <= 1'b0;
      end
    end
  end

  // walk search, with rows in walk order: bid levels from offset 63 down, ask levels from 0 up
  always_comb begin
    for (int book = 0; book < 4; book++) begin
      for (int position = 0; position < 64; position++) begin
        walk_rows[book][position] = book[0] ? shadow[64*book + position] : shadow[64*book + 63 - position];
      end
    end
  end

  // A trade at the head searches from the start of its walk. An insert in
  // the issue register sets its bit only as it leaves, so the search sees it
  // here, and a level that the step in modify empties is left out, since its
  // bit clears only at the next edge.
  assign head_book = {head.level.instrument, head.level.side};
  assign head_position = head.level.offset ^ {6{~head.level.side}};
  assign issue_position = issue.level.offset ^ {6{~issue.level.side}};
  assign modify_position = modify.level.offset ^ {6{~modify.level.side}};
  assign issue_insert_row = 64'(1) << issue_position;
  assign issue_insert_here = issue_valid && issue.kind == STAGE_INSERT && issue.level.instrument == head.level.instrument && issue.level.side == head.level.side;
  assign update_position = update_modify.level.offset ^ {6{~update_modify.level.side}};
  assign emptied_here = shadow_clear && modify.level.instrument == head.level.instrument && modify.level.side == head.level.side;
  assign update_emptied_here = update_clear && update_modify.level.instrument == head.level.instrument && update_modify.level.side == head.level.side;
  assign head_levels = (walk_rows[head_book] | (issue_insert_row & {64{issue_insert_here}})) & ~((64'(1) << modify_position) & {64{emptied_here}})
      & ~((64'(1) << update_position) & {64{update_emptied_here}});

  lm_walk_search u_head_search (
    .levels(head_levels),
    .started(1'b0),
    .previous(6'd0),
    .last(head_position),
    .found(head_found),
    .position(head_step),
    .more(head_more),
    .before_last(head_before)
  );

  assign head_step_level = '{instrument: head.level.instrument, side: head.level.side, offset: head_step ^ {6{~head.level.side}}};

  // A trade with levels left after its first step leaves the FIFO and goes
  // on from here, so that the events behind it that it cannot affect issue
  // while its carry comes back from modify.
  assign walk_book = {walk_event.level.instrument, walk_event.level.side};
  assign walk_last = walk_event.level.offset ^ {6{~walk_event.level.side}};

  lm_walk_search u_walk_search (
    .levels(walk_rows[walk_book]),
    .started(1'b1),
    .previous(walk_previous),
    .last(walk_last),
    .found(walk_found),
    .position(walk_position),
    .more(),
    .before_last()
  );

  assign walk_level = '{instrument: walk_event.level.instrument, side: walk_event.level.side, offset: walk_position ^ {6{~walk_event.level.side}}};

  // level table
  lm_level_table u_table (
    .clk              (clk),
    .rst              (rst),
    .probe_level      (head.level),
    .level_bound      (table_level_bound),
    .level_open       (table_level_open),
    .level_busy       (table_level_busy),
    .level_pending    (table_level_pending),
    .range_bound      (table_range_bound),
    .free_one         (table_free_one),
    .free_two         (table_free_two),
    .claim            (table_claim),
    .claim_level      (issue.level),
    .claim_cancel     (issue.kind == STAGE_CANCEL),
    .claim_step       (issue.kind == STAGE_STEP),
    .claim_insert     (issue.kind == STAGE_INSERT),
    .claim_entry      (claim_entry),
    .claim_alone      (claim_alone),
    .claim_open       (claim_open),
    .opening_valid    ({modify_valid && modify.kind == STAGE_INSERT && modify.open, read_valid && read_stage.kind == STAGE_INSERT && read_stage.open}),
    .opening_entry    ({modify.entry, read_stage.entry}),
    .release_valid    (table_release),
    .release_entry    (modify.entry),
    .settle_valid     (table_settle),
    .settle_empty     (cancel_empties && !modify_ghost),
    .sent_entry       (modify.entry),
    .sent_valid       (table_sent),
    .sent_before      (sent_before),
    .sent_empty       (sent_empty),
    .sent_head        (sent_head),
    .sent_tail        (sent_tail),
    .completion_valid (completion_valid),
    .completion       (completion),
    .load_level       (read_stage.level),
    .load_entry       (read_stage.entry),
    .load_state       (load_state),
    .load_ahead       (load_ahead),
    .second_write     (second_write),
    .second_open      (second_open),
    .second_entry     (modify.entry),
    .second_ahead     (second_value),
    .total_valid      (modify_valid && !modify_ghost && (modify.kind == STAGE_STEP || modify.kind == STAGE_INSERT || modify.kind == STAGE_CANCEL)),
    .total_entry      (modify.entry),
    .total_value      (result.total),
    .total_skip       (step_skip),
    .total_write      (result_write),
    .stored_level     (read_stage.level),
    .stored_valid     (stored_valid),
    .stored_total     (stored_total),
    .update_done      (update_done),
    .update_done_entry (update_modify_entry),
    .done_head        (update_head),
    .done_tail        (update_tail),
    .done_ahead       (update_ahead),
    .update_valid     (update_valid),
    .update_entry     (update_entry),
    .update           (update),
    .update_taken     (update_load)
  );

  // issue
  assign commands_in_flight = 3'(issue_valid && sends_command(issue.kind)) + 3'(read_valid && sends_command(read_stage.kind)) + 3'(modify_valid && sends_command(modify.kind)) + 3'(command_valid);
  assign command_room = command_space > {1'b0, commands_in_flight};

  assign head_is_delta = head.kind == EVENT_DELTA;
  assign head_is_trade = head.kind == EVENT_TRADE;
  assign head_is_insert = head.kind == EVENT_INSERT;
  assign head_is_cancel = head.kind == EVENT_CANCEL;
  assign head_is_reject = head.kind == EVENT_REJECT;

  // An event claims its table entry from the issue register, a cycle after
  // it was chosen, so issue keeps a free entry for it and one for the claim
  // ahead of it, even where its level already holds an entry. The claim in
  // the issue register has not been counted yet, so it is checked here.
  assign issue_claims = issue_valid && (issue.kind == STAGE_STEP || issue.kind == STAGE_INSERT || issue.kind == STAGE_CANCEL);
  assign issue_here = issue_valid && issue.level == head.level;
  assign issue_cancel_level = issue_here && issue.kind == STAGE_CANCEL;
  assign issue_cancel_range = issue_valid && issue.kind == STAGE_CANCEL && issue.level.instrument == head.level.instrument && issue.level.side == head.level.side && issue_position < head_position;
  assign entry_room = issue_claims ? table_free_two : table_free_one;

  // An insert behind a cancel or fill of unknown effect goes on, and the
  // lane keeps a second H for the case that the level was empty. Only one
  // such insert per level can be open, so a second one waits until the
  // sequencer has answered the first.
  assign insert_open = table_level_open || (issue_cancel_level && table_level_busy) || (issue_here && issue.kind == STAGE_STEP && table_level_bound);
  assign pending_ahead = (issue_here && issue.kind == STAGE_INSERT && claim_open) || (read_valid && read_stage.kind == STAGE_INSERT && read_stage.open && read_stage.level == head.level) || (modify_valid && modify.kind == STAGE_INSERT && modify.open && modify.level == head.level);

  // While T is a bound an insert goes ahead only where the total cannot
  // overflow: every level of the book below 2,048, and this insert and the
  // three that the count may not have seen yet below 2,048 each.
  assign large_ahead = (issue_valid && issue.kind == STAGE_INSERT && issue.size[15:11] != '0) || (read_valid && read_stage.kind == STAGE_INSERT && read_stage.size[15:11] != '0) || (modify_valid && modify.kind == STAGE_INSERT && modify.size[15:11] != '0);
  assign insert_bound = table_level_bound || issue_cancel_level;
  assign insert_large = head.size[15:11] != '0 || large_levels[head_book] != '0 || large_ahead;

  // A bound level before P matters only where the walk finds a shadow level
  // short of P, since a level without its shadow bit holds no order. Levels
  // of the book take no new bound while the trade's walk goes on.
  assign trade_bound = (table_range_bound || issue_cancel_range) && head_before;

  assign head_ready = head_is_delta || (command_room && (head_is_reject || (head_is_insert && !(insert_open && (table_level_pending || pending_ahead)) && !(insert_bound && insert_large) && entry_room) || (head_is_cancel && entry_room) || (head_is_trade && !trade_bound && entry_room)));

  // The walk goes on while its carry is unknown or above zero. Its steps
  // take the cycles that events of the other instrument, deltas away from P
  // or on levels without shadow orders and trades that find no level leave,
  // and every cycle once modify has reported the carry of each step issued.
  // A step issued before the carry was known is cancelled at modify where
  // the trade is spent.
  assign walk_known = walk_own == '0;
  assign walk_spent = walk_carried && carry == '0;
  assign walk_finish = walk_valid && (walk_spent || early_spent || !walk_found);

  // A trade that guessed behind a walk with levels left of its own takes
  // the walk register over where that walk ends at the step ahead of it.
  assign walk_handover = walk_finish && issue_valid && issue_walk;

  // A step in read spends the trade where T of the word it reads covers its
  // trade size (the trade's own for the first step, else the carry of the
  // step before it, from modify or from the carry register), so the walk
  // ends before its carry is reported.
  assign early_valid = walk_valid && read_valid && read_stage.kind == STAGE_STEP && walk_own[1];
  assign early_size = read_stage.first ? read_stage.size : walk_own[2] ? carry_next : carry;
  assign early_total = stored_use ? stored_total
      : (modify_total & {14{bypass_select[0]}}) | (update_result.total & {14{bypass_select[1]}})
      | (update_write_word.total & {14{bypass_select[2]}}) | (chain_word[0].total & {14{bypass_select[3]}})
      | (update_last_word.total & {14{bypass_select[4]}}) | (chain_word[1].total & {14{bypass_select[5]}})
      | (memory_word.total & {14{bypass_select[6]}} & ~overlay_mask.total);
  assign early_spent = early_valid && early_size[15:14] == '0 && early_size[13:0] <= early_total;
  assign walk_busy = walk_valid && (!walk_finish || (issue_valid && issue_walk));
  assign walk_ready = command_room && entry_room;

  // A delta at P passes where P holds no shadow order, which the walk's own
  // bit tells early. A level that modify empties counts as set here.
  assign head_quiet = head_is_delta && !head_levels[head_position];
  assign walk_price_shadow = shadow[8'(walk_event.level)] || (issue_valid && issue.kind == STAGE_INSERT && issue.level == walk_event.level);
  assign head_passes = walk_handover ? guess_passes
      : head_is_delta ? head.level != walk_event.level || !walk_price_shadow : head.level.instrument != walk_event.level.instrument;
  assign guess_passes = head_is_delta ? head.level != guess_event.level || !shadow[8'(guess_event.level)] : head.level.instrument != guess_event.level.instrument;

  // A step is known to spend the trade only in the cycle after it issues.
  // An event that the walk could affect takes that cycle all the same, as a
  // guess that the walk ends at that step. Where the walk goes on, the guess
  // goes back to the FIFO head and passes down the pipeline as a ghost,
  // which changes nothing and returns its claims. A trade with levels left
  // after its first step keeps its walk in the guess register until then.
  assign head_guess = (walk_own[0] || walk_handover) && walk_ready && !first_short;

  // No event guesses behind a first step away from P whose word, still in
  // the pipeline, shows that T falls short of the trade, so that the walk
  // issues its next step in that cycle. A word in the macro is not known
  // until the step reads it.
  always_comb begin
    first_known = 1'b0;
    first_total = '0;
    if (live_hit || update_hit[0] || update_hit[1]) begin
      first_known = 1'b0;
    end else if (chain_hit[0]) begin
      first_known = 1'b1;
      first_total = chain_load ? modify_total : chain_word[0].total;
    end else if (!update_hit[2] && chain_hit[1]) begin
      first_known = 1'b1;
      first_total = chain_load ? chain_word[0].total : chain_word[1].total;
    end
  end

  assign first_short = issue_valid && issue.kind == STAGE_STEP && issue.first && !issue.at_price && first_known
      && (issue.size[15:14] != '0 || issue.size[13:0] > first_total);
  assign head_take = head_valid && head_ready && (head_is_trade ? head_found && head_guess : head_passes || head_guess);
  assign squash = issue_valid && issue_guess && !walk_finish;
  assign guess_go = walk_busy && head_go && (head_is_trade || !head_passes);

  // A walk step and an event beside it never both issue, and the walk takes
  // every cycle that the head leaves, so issue loads in every such cycle
  // while the walk has room. A guess needs that room too, so without it only
  // an event that passes the walk issues.
  // The walk that takes over issues no step in the cycle of the handover.
  assign walk_go = walk_busy && walk_ready && !walk_handover && (walk_known || squash || !head_take);
  assign head_go = walk_busy ? head_take && !squash && !walk_go : head_valid && head_ready && (!head_is_trade || head_found);
  assign issue_load = walk_busy ? (walk_ready && (!walk_handover || head_take)) || (head_valid && head_ready && !head_is_trade && head_passes && !squash)
      : head_go;

  // a trade that finds no shadow level has no effect and leaves at once
  assign head_done = (head_go || (head_valid && head_is_trade && !head_found)) && !squash;
  assign walk_start = head_go && head_is_trade && head_more && !walk_busy;
  assign walk_next_guess = head_go && head_is_trade && head_more && walk_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_valid <= 1'b0;
    end else if (walk_start) begin
      walk_valid <= 1'b1;
    end else if (walk_finish && !walk_handover) begin
      walk_valid <= 1'b0;
    end
  end

  // Outside a walk the register takes the head in every cycle, so the late
  // start only sets the valid bit.
  always_ff @(posedge clk) begin
    if (walk_handover) begin
      walk_event <= guess_event;
      walk_previous <= guess_previous;
    end else if (!walk_busy) begin
      walk_event <= '{level: head.level, clamped: head.clamped, size: head.size, time_stamp: head.time_stamp};
      walk_previous <= head_step;
    end else if (walk_go) begin
      walk_previous <= walk_position;
    end
  end

  // the head during a walk, for a trade that guesses behind it
  always_ff @(posedge clk) begin
    if (walk_valid) begin
      guess_event <= '{level: head.level, clamped: head.clamped, size: head.size, time_stamp: head.time_stamp};
      guess_previous <= head_step;
    end
  end

  // Steps of the walk are marked through issue, read and modify. Marks of a
  // walk that ends are dropped at once, so a step in flight never stops the
  // walk that follows it.
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_own <= '0;
      walk_carried <= 1'b0;
      issue_guess <= 1'b0;
      issue_walk <= 1'b0;
    end else begin
      issue_guess <= guess_go;
      issue_walk <= walk_next_guess;
      walk_own <= {walk_own[1] && !walk_finish, (walk_own[0] && !walk_finish) || walk_handover, walk_start || walk_go};
      walk_carried <= !walk_finish && (walk_carried || walk_own[2]);
    end
  end

  assign table_claim = issue_claims;

  always_comb begin
    issue_next.kind = stage_kind_t'(head.kind);
    issue_next.level = head_is_trade ? head_step_level : head.level;
    issue_next.first = 1'b1;
    issue_next.at_price = !head.clamped && head_step == head_position;
    issue_next.alone = 1'b0;
    issue_next.open = 1'b0;
    issue_next.quiet = head_quiet;
    issue_next.entry = '0;
    issue_next.size = head.size;
    issue_next.slot = head.slot;
    issue_next.order_high = head.order_high;
    issue_next.time_stamp = head.time_stamp;
    issue_next.reason = head.reason;
    if (walk_go) begin
      issue_next.kind = STAGE_STEP;
      issue_next.level = walk_level;
      issue_next.first = 1'b0;
      issue_next.quiet = 1'b0;
      issue_next.at_price = !walk_event.clamped && walk_position == walk_last;
      issue_next.size = walk_event.size;
      issue_next.slot = '0;
      issue_next.order_high = '0;
      issue_next.time_stamp = walk_event.time_stamp;
      issue_next.reason = '0;
    end
  end

  // The issue register loads whenever an event or a walk waits, and its
  // valid bit says whether one issued, which keeps the late issue decision
  // off the clock gate.
  lm_clock_gate u_issue_gate (
    .clk(clk),
    .enable(head_valid || walk_valid),
    .test_enable(scan_en),
    .gated_clk(issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    issue <= issue_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue_load;
    end
  end

  // An update reads no word. It takes T from its table entry and writes
  // only the fields that it changes, so an event of its level that reads
  // the macro before the update has written takes those fields over the
  // word that it reads. It waits while an event of its level that was
  // chosen before it still has to write the word. Beside an event of its
  // own instrument, which may write the macro at the edge of the update's
  // own write, the update is deferred: it holds in its write register until
  // an edge at which no event writes its macro, and no other update is
  // taken meanwhile.
  assign update_defer = issue_valid && issue.kind != STAGE_REJECT && issue.level.instrument == update.level.instrument;
  assign defer_in_flight = (update_read_valid && update_read.defer) || (update_modify_valid && update_modify.defer) || (update_write_valid && update_write_defer);
  assign update_blocked = (issue_valid && issue.kind != STAGE_REJECT && issue.level == update.level)
      || defer_in_flight
      || (read_valid && read_stage.kind != STAGE_REJECT && read_stage.level == update.level)
      || (modify_valid && modify.kind != STAGE_REJECT && modify.level == update.level)
      || (write_valid && chain_level[0] == update.level);
  assign update_load = update_valid && !update_blocked;

  lm_clock_gate u_update_read_gate (
    .clk(clk),
    .enable(update_load),
    .test_enable(scan_en),
    .gated_clk(update_read_clock)
  );

  always_ff @(posedge update_read_clock) begin
    update_read <= '{level: update.level, total: update.total, large_before: update.large_before, head_valid: update.head_valid, tail_valid: update.tail_valid, ahead_valid: update.ahead_valid, defer: update_defer};
    update_read_entry <= update_entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update_read_valid <= 1'b0;
      update_modify_valid <= 1'b0;
      update_write_valid <= 1'b0;
      update_write_fresh <= 1'b0;
    end else begin
      update_read_valid <= update_load;
      update_modify_valid <= update_read_valid;
      update_write_valid <= update_modify_valid || update_write_hold;
      update_write_fresh <= update_modify_valid;
    end
  end

  lm_clock_gate u_update_modify_gate (
    .clk(clk),
    .enable(update_read_valid),
    .test_enable(scan_en),
    .gated_clk(update_modify_clock)
  );

  always_ff @(posedge update_modify_clock) begin
    update_modify <= update_read;
    update_modify_entry <= update_read_entry;
  end

  // T falls by the returned sum, head and tail take the sequencer's newest
  // values, and H the second H where the sequencer found the level empty.
  // A level that was never written is written whole, with zeros elsewhere.
  always_comb begin
    update_result = '{tail: update_tail, head: update_head, total: update_modify.total, ahead: update_ahead};
    update_mask = '{whole: !written[8'(update_modify.level)], tail: update_modify.tail_valid, head: update_modify.head_valid,
        ahead: update_modify.ahead_valid};
  end

  assign update_empty = update_modify.total == '0;
  assign update_done = update_modify_valid;
  assign update_behind = (issue_valid && issue.kind == STAGE_INSERT && issue.level == update_modify.level) || (read_valid && read_stage.kind == STAGE_INSERT && read_stage.level == update_modify.level);
  assign update_clear = update_modify_valid && update_empty && !update_behind;

  lm_clock_gate u_update_write_gate (
    .clk(clk),
    .enable(update_modify_valid),
    .test_enable(scan_en),
    .gated_clk(update_write_clock)
  );

  always_ff @(posedge update_write_clock) begin
    update_write_level <= update_modify.level;
    update_write_word <= update_result;
    update_write_mask <= update_mask;
    update_write_defer <= update_modify.defer;
  end

  // A deferred update writes once no event writes its macro. An event of its
  // level that writes first took the update's fields through the bypass, so
  // the update is then dropped.
  assign update_write_free = !(write_valid && chain_level[0].instrument == update_write_level.instrument);
  assign update_write_drop = update_write_defer && write_valid && chain_level[0] == update_write_level;
  assign update_write_go = update_write_valid && (!update_write_defer || (update_write_free && !update_write_drop));
  assign update_write_hold = update_write_valid && update_write_defer && !update_write_free && !update_write_drop;

  lm_clock_gate u_update_last_gate (
    .clk(clk),
    .enable(update_write_valid),
    .test_enable(scan_en),
    .gated_clk(update_last_clock)
  );

  always_ff @(posedge update_last_clock) begin
    update_last_word <= update_write_word;
    update_last_mask <= update_write_mask;
  end

  // read
  lm_level_memory u_memory (
    .clk(clk),
    .read_enable(issue_valid && issue.kind != STAGE_REJECT && !issue.quiet),
    .read_level(issue.level),
    .read_select(read_select),
    .read_word(memory_word),
    .write_enable(write_valid),
    .write_level(chain_level[0]),
    .write_word(chain_word[0]),
    .update_write_enable(update_write_go),
    .update_write_level(update_write_level),
    .update_write_word(update_word(update_write_word, update_write_mask)),
    .update_write_mask(update_bits(update_write_mask))
  );

  lm_clock_gate u_read_gate (
    .clk(clk),
    .enable(issue_valid),
    .test_enable(scan_en),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_stage <= issue;
    read_stage.entry <= claim_entry;
    read_stage.alone <= claim_alone;
    read_stage.open <= claim_open;
    read_ghost <= squash;
    read_select <= {2{written[8'(issue.level)] && issue.kind != STAGE_REJECT && !issue.quiet}} & {issue.level.instrument, !issue.level.instrument};
    bypass_select <= bypass_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  // The read register takes the newest copy of its word: the result that
  // modify forms in that cycle, then the two results before it, then the macro.
  // Older results have reached the macro by the edge at which it was read. The
  // choice is made while the event is in issue, against the stages and the
  // chain as they will stand a cycle later.
  // An update in modify, in its write register or writing at the edge of the
  // read lays its fields over the macro's word, since no event of its level
  // was in flight when it was taken. An update and an event of one level are
  // never in the same stage, and the chain drops its older copies as an
  // update enters its write register, so the order below is by age. A
  // deferred update that waits there is newer than the macro and older than
  // the chain's copies of its level, and leaves the bypass as it is dropped.
  assign live_hit = read_valid && read_stage.kind != STAGE_REJECT && !read_ghost && read_stage.level == issue.level;
  assign chain_hit[0] = chain_valid_next[0] && chain_level_next[0] == issue.level;
  assign chain_hit[1] = chain_valid_next[1] && chain_level_next[1] == issue.level;
  assign update_hit[0] = update_read_valid && update_read.level == issue.level;
  assign update_hit[1] = update_modify_valid && update_modify.level == issue.level;
  assign update_hit[2] = update_write_valid && !update_write_drop && update_write_level == issue.level;

  always_comb begin
    bypass_next = '0;
    if (live_hit) begin
      bypass_next[0] = 1'b1;
    end else if (update_hit[0]) begin
      bypass_next[1] = 1'b1;
      bypass_next[6] = 1'b1;
    end else if (update_hit[1]) begin
      bypass_next[2] = 1'b1;
      bypass_next[6] = 1'b1;
    end else if (chain_hit[0]) begin
      bypass_next[3] = 1'b1;
    end else if (update_hit[2]) begin
      bypass_next[4] = 1'b1;
      bypass_next[6] = 1'b1;
    end else if (chain_hit[1]) begin
      bypass_next[5] = 1'b1;
    end else begin
      bypass_next[6] = 1'b1;
    end
  end

  assign overlay_word = (update_word(update_result, update_mask) & {64{bypass_select[1]}})
      | (update_word(update_write_word, update_write_mask) & {64{bypass_select[2]}})
      | (update_word(update_last_word, update_last_mask) & {64{bypass_select[4]}});
  assign overlay_mask = (update_bits(update_mask) & {64{bypass_select[1]}}) | (update_bits(update_write_mask) & {64{bypass_select[2]}})
      | (update_bits(update_last_mask) & {64{bypass_select[4]}});
  assign bypass_merged = (result & {64{bypass_select[0]}}) | (chain_word[0] & {64{bypass_select[3]}}) | (chain_word[1] & {64{bypass_select[5]}})
      | (memory_word & {64{bypass_select[6]}} & ~overlay_mask) | overlay_word;

  // T that the level table holds for the level is newer than the macro's
  // and than an update's, and older than any result in the chain.
  assign stored_use = bypass_select[6] && stored_valid;

  always_comb begin
    bypass_word = bypass_merged;
    if (stored_use) begin
      bypass_word.total = stored_total;
    end
  end

  lm_clock_gate u_modify_gate (
    .clk(clk),
    .enable(read_valid),
    .test_enable(scan_en),
    .gated_clk(modify_clock)
  );

  always_ff @(posedge modify_clock) begin
    modify <= read_stage;
    modify_ghost <= read_ghost;
    current <= bypass_word;
    modify_second <= load_state;
    modify_second_ahead <= load_ahead;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      modify_valid <= 1'b0;
    end else begin
      modify_valid <= read_valid;
    end
  end

  // modify
  assign level_empty = current.total == '0;

  // Walk step. Only P has size ahead to consume, so every level is worked as P
  // with the size ahead taken as zero elsewhere, and all differences are formed
  // at once from the registered word.
  assign trade_size = modify.first ? modify.size : carry;
  assign price_ahead = modify.at_price ? current.ahead : '0;
  assign size_less_ahead = 14'(trade_size - price_ahead);
  assign ahead_less_size = {1'b0, price_ahead} - {1'b0, trade_size};
  assign size_less_both = {2'b0, trade_size} - {2'b0, price_ahead} - 18'(current.total);
  assign both_less_size = 14'(price_ahead + 16'(current.total) - trade_size);
  assign within_ahead = !ahead_less_size[16];
  assign covers_both = size_less_both[17:16] == 2'b00;

  always_comb begin
    if (within_ahead) begin
      step_ahead = ahead_less_size[15:0];
      fill_size = '0;
      step_total = current.total;
      step_remaining = '0;
    end else if (covers_both) begin
      step_ahead = '0;
      fill_size = current.total;
      step_total = '0;
      step_remaining = size_less_both[15:0];
    end else begin
      step_ahead = '0;
      fill_size = size_less_ahead;
      step_total = both_less_size;
      step_remaining = '0;
    end
    if (!modify.at_price || level_empty) begin
      step_ahead = current.ahead;
    end
  end

  // a level found empty, or a step after the trade is spent, changes nothing
  assign step_live = !level_empty && trade_size != '0;
  assign carry_next = step_live ? step_remaining : trade_size;
  assign step_fill = step_live && !within_ahead;
  assign step_drain = covers_both;

  // The same step at P with the second H. Since the second H is never below
  // the first, its share is never larger, and T falls by this share until the
  // fill's completion returns the excess.
  assign second_live = modify_second != SECOND_NONE;
  assign second_step = modify.kind == STAGE_STEP && modify.at_price && second_live && step_live;
  assign second_less_size = {1'b0, modify_second_ahead} - {1'b0, trade_size};
  assign size_less_second = {2'b0, trade_size} - {2'b0, modify_second_ahead} - 18'(current.total);
  assign second_within = !second_less_size[16];
  assign second_covers = size_less_second[17:16] == 2'b00;

  always_comb begin
    if (second_within) begin
      second_fill = '0;
      second_total = current.total;
      second_after = second_less_size[15:0];
    end else if (second_covers) begin
      second_fill = current.total;
      second_total = '0;
      second_after = '0;
    end else begin
      second_fill = 14'(trade_size - modify_second_ahead);
      second_total = 14'(modify_second_ahead + 16'(current.total) - trade_size);
      second_after = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (modify_valid && modify.kind == STAGE_STEP && !modify_ghost) begin
      carry <= carry_next;
    end
  end

  // The effect of a cancel that was alone at its claim is known here. Its
  // head, tail and empty flag are the word's for a fresh command, else those
  // of the table entry, since no other command of the level was in flight.
  assign known_head = sent_before ? sent_head : current.head;
  assign known_tail = sent_before ? sent_tail : current.tail;
  assign known_empty = sent_before ? sent_empty : level_empty;
  assign cancel_settled = modify.alone && (known_empty || known_head == known_tail);
  assign cancel_empties = cancel_settled && (known_empty || known_head == modify.slot);

  // A step or insert that sends no command returns its claim, and a settled
  // cancel its cancel count. A ghost returns both.
  assign table_release = modify_valid && ((modify.kind == STAGE_STEP && !step_fill) || (modify.kind == STAGE_INSERT && insert_full)
      || (modify_ghost && (modify.kind == STAGE_STEP || modify.kind == STAGE_INSERT || modify.kind == STAGE_CANCEL)));
  assign table_settle = modify_valid && modify.kind == STAGE_CANCEL && (cancel_settled || modify_ghost);
  assign table_sent = modify_valid && !modify_ghost && ((modify.kind == STAGE_STEP && step_fill) || (modify.kind == STAGE_INSERT && !insert_full) || modify.kind == STAGE_CANCEL);

  // Delta and insert. H is only read while T is above zero, and an
  // insert into an empty level sets H to A, so a delta needs no case for T of zero.
  // Head and tail belong to the sequencer while the level has commands in
  // flight. An insert writes its own order as the tail, and the head too
  // where the level is known to be empty, so that only fills and cancels
  // leave head and tail for an update.
  assign delta_ahead = modify.size < current.ahead ? modify.size : current.ahead;
  assign insert_open_here = modify.open && !level_empty;
  assign insert_total = current.total + modify.size[13:0];
  assign insert_full = modify.size[15:14] != '0 || modify.size[13:0] > ~current.total;

  // result is the word after the event, and equals the read word where nothing changes
  always_comb begin
    result = current;
    case (modify.kind)
      STAGE_DELTA: begin
        result.aggregate = modify.size;
        result.ahead = delta_ahead;
      end
      STAGE_STEP: begin
        result.ahead = step_ahead;
        result.total = second_step ? second_total : step_total;
      end
      STAGE_INSERT: begin
        if (!insert_full) begin
          result.total = insert_total;
          result.tail = modify.slot;
          if (level_empty) begin
            result.ahead = current.aggregate;
            result.head = modify.slot;
          end else if (insert_open_here && modify_second == SECOND_EMPTY) begin
            result.ahead = modify_second_ahead;
          end
        end
      end
      STAGE_CANCEL: begin
        if (cancel_empties) begin
          result.total = '0;
        end
      end
      default: begin
      end
    endcase
    if (modify_ghost) begin
      result = current;
    end
  end

  // T that the result holds, for a walk step in read
  assign modify_total = modify_ghost ? current.total
      : modify.kind == STAGE_STEP ? (second_step ? second_total : step_total)
      : modify.kind == STAGE_INSERT && !insert_full ? insert_total
      : modify.kind == STAGE_CANCEL && cancel_empties ? '0 : current.total;

  // second H, kept in the level table
  always_comb begin
    second_write = 1'b0;
    second_open = 1'b0;
    second_value = modify_second_ahead;
    if (modify_valid && !modify_ghost) begin
      case (modify.kind)
        STAGE_DELTA: begin
          second_write = second_live;
          second_value = modify.size < modify_second_ahead ? modify.size : modify_second_ahead;
        end
        STAGE_STEP: begin
          second_write = second_step;
          second_value = second_after;
        end
        STAGE_INSERT: begin
          second_write = !insert_full && (insert_open_here || (level_empty && second_live));
          second_open = !insert_full && insert_open_here;
          second_value = current.aggregate;
        end
        default: begin
        end
      endcase
    end
  end

  // A fill step that changes only T, and leaves orders at the level, writes
  // no word. Its table entry holds T until an update writes it, which the
  // fill's completion brings where head or tail change, so the write port
  // is free at that edge for an update that waits.
  assign step_skip = modify_valid && !modify_ghost && modify.kind == STAGE_STEP && step_fill && (!modify.at_price || current.ahead == '0)
      && result.total != '0;
  assign result_write = modify_valid && !modify_ghost && (modify.kind == STAGE_DELTA || (modify.kind == STAGE_STEP && step_live && !step_skip)
      || (modify.kind == STAGE_INSERT && !insert_full) || (modify.kind == STAGE_CANCEL && cancel_empties));

  // Levels of each book whose T is 2,048 or more. The event and the update
  // in modify can change one book's count at the same edge, so each book's
  // next count takes both changes at once. An update only lowers T.
  assign modify_book = {modify.level.instrument, modify.level.side};
  assign large_before = current.total[13:11] != '0;
  assign large_after = result.total[13:11] != '0;
  assign update_book = {update_modify.level.instrument, update_modify.level.side};
  assign update_large_before = update_modify.large_before;
  assign update_large_after = update_result.total[13:11] != '0;

  always_comb begin
    for (int book = 0; book < 4; book++) begin
      large_next[book] = large_levels[book];
      if (result_write && large_before != large_after && modify_book == 2'(book)) begin
        large_next[book] = large_after ? large_next[book] + 7'd1 : large_next[book] - 7'd1;
      end
      if (update_modify_valid && update_large_before && !update_large_after && update_book == 2'(book)) begin
        large_next[book] = large_next[book] - 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      large_levels <= '0;
    end else begin
      large_levels <= large_next;
    end
  end

  // An insert in issue or read has already set the bit for its own order, so
  // a level that empties ahead of it keeps its bit.
  assign insert_behind = (issue_valid && issue.kind == STAGE_INSERT && issue.level == modify.level) || (read_valid && read_stage.kind == STAGE_INSERT && read_stage.level == modify.level);
  assign shadow_clear = modify_valid && !modify_ghost && !insert_behind && ((modify.kind == STAGE_STEP && (level_empty || (step_fill && (second_step ? second_covers : step_drain)))) || (modify.kind == STAGE_CANCEL && cancel_empties));

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow <= '0;
    end else begin
      if (shadow_clear) begin
        shadow[8'(modify.level)] <= 1'b0;
      end
      if (update_clear) begin
        shadow[8'(update_modify.level)] <= 1'b0;
      end
      if (issue_valid && issue.kind == STAGE_INSERT && !squash) begin
        shadow[8'(issue.level)] <= 1'b1;
      end
    end
  end

  // Write and bypass chain. Every event that read a word passes its result
  // down the chain, changed or not, so that the chain enable is early. Only a
  // changed word is written. A ghost passes nothing, since a delta on a level
  // without shadow orders read no word.
  assign chain_load = modify_valid && modify.kind != STAGE_REJECT && !modify_ghost;

  lm_clock_gate u_chain_gate (
    .clk(clk),
    .enable(chain_load),
    .test_enable(scan_en),
    .gated_clk(chain_clock)
  );

  always_ff @(posedge chain_clock) begin
    chain_level <= chain_level_next;
    chain_word <= {chain_word[0], result};
  end

  // An update writes the macro without passing down the chain, so an older
  // chain copy of its level, which the chain may hold for many cycles while
  // no event reads a word, is dropped as the update writes. The result that
  // enters from modify in that cycle is newer than the update.
  assign chain_level_next = chain_load ? {chain_level[0], modify.level} : chain_level;

  always_comb begin
    chain_valid_next = chain_load ? {chain_valid[0], 1'b1} : chain_valid;
    for (int position = 0; position < 2; position++) begin
      if (update_write_fresh && update_write_valid && chain_level_next[position] == update_write_level && !(chain_load && position == 0)) begin
        chain_valid_next[position] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chain_valid <= '0;
      write_valid <= 1'b0;
    end else begin
      chain_valid <= chain_valid_next;
      write_valid <= result_write;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      written <= '0;
    end else begin
      if (write_valid) begin
        written[8'(chain_level[0])] <= 1'b1;
      end
      if (update_write_go) begin
        written[8'(update_write_level)] <= 1'b1;
      end
    end
  end

  // command
  always_comb begin
    command_next.kind = COMMAND_REJECT;
    command_next.level = modify.level;
    command_next.size = modify.size[13:0];
    command_next.slot = modify.slot;
    command_next.head = current.head;
    command_next.tail = current.tail;
    command_next.empty = level_empty;
    command_next.drain = 1'b0;
    command_next.order_high = modify.order_high;
    command_next.time_stamp = modify.time_stamp;
    command_next.reason = modify.reason;
    command_next.release_slot = 1'b0;
    command_next.settled = 1'b0;
    command_next.entry = modify.entry;
    command_next.fresh = !sent_before;
    command_next.open = 1'b0;
    case (modify.kind)
      STAGE_STEP: begin
        command_next.kind = COMMAND_FILL;
        command_next.size = fill_size;
        command_next.drain = step_drain;
        // A fill takes its orders' IDs from the pool, so the ID field carries
        // the second share, and in its top bit whether that share is zero.
        command_next.open = second_step;
        command_next.order_high = {second_fill == '0, 8'd0, second_fill};
      end
      STAGE_INSERT: begin
        if (insert_full) begin
          command_next.reason = REASON_TOTAL_FULL;
          command_next.release_slot = 1'b1;
        end else begin
          command_next.kind = COMMAND_INSERT;
          command_next.open = insert_open_here;
        end
      end
      STAGE_CANCEL: begin
        command_next.kind = COMMAND_CANCEL;
        command_next.settled = cancel_settled;
      end
      default: begin
      end
    endcase
  end

  assign command_send = modify_valid && !modify_ghost && (modify.kind == STAGE_STEP ? step_fill : sends_command(modify.kind));

  lm_clock_gate u_command_gate (
    .clk(clk),
    .enable(modify_valid && sends_command(modify.kind)),
    .test_enable(scan_en),
    .gated_clk(command_clock)
  );

  always_ff @(posedge command_clock) begin
    command <= command_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= command_send;
    end
  end

  // the chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
