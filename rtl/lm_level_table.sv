module lm_level_table (
  input  logic                   clk,
  input  logic                   rst,

  input  lm_pkg::level_address_t probe_level,
  output logic                   level_bound,
  output logic                   level_open,
  output logic                   level_busy,
  output logic                   level_pending,
  output logic                   range_bound,
  output logic                   free_one,
  output logic                   free_two,

  input  logic                   claim,
  input  lm_pkg::level_address_t claim_level,
  input  logic                   claim_cancel,
  input  logic                   claim_step,
  input  logic                   claim_insert,
  output logic [2:0]             claim_entry,
  output logic                   claim_alone,
  output logic                   claim_open,

  input  logic [1:0]             opening_valid,
  input  logic [1:0][2:0]        opening_entry,

  input  logic                   release_valid,
  input  logic [2:0]             release_entry,
  input  logic                   settle_valid,
  input  logic                   settle_empty,
  input  logic [2:0]             sent_entry,
  input  logic                   sent_valid,
  output logic                   sent_before,
  output logic                   sent_empty,
  output logic [8:0]             sent_head,
  output logic [8:0]             sent_tail,

  input  logic                   completion_valid,
  input  lm_pkg::completion_t    completion,

  input  lm_pkg::level_address_t load_level,
  input  logic [2:0]             load_entry,
  output logic [1:0]             load_state,
  output logic [15:0]            load_ahead,
  input  logic                   second_write,
  input  logic                   second_open,
  input  logic [2:0]             second_entry,
  input  logic [15:0]            second_ahead,
  input  logic                   total_valid,
  input  logic [2:0]             total_entry,
  input  logic [13:0]            total_value,
  input  logic                   total_skip,
  input  logic                   total_write,
  input  lm_pkg::level_address_t stored_level,
  output logic                   stored_valid,
  output logic [13:0]            stored_total,
  input  logic                   update_done,
  input  logic [2:0]             update_done_entry,
  output logic [8:0]             done_head,
  output logic [8:0]             done_tail,
  output logic [15:0]            done_ahead,

  output logic                   update_valid,
  output logic [2:0]             update_entry,
  output lm_pkg::level_update_t  update,
  input  logic                   update_taken
);

  import lm_pkg::*;

  localparam int ENTRIES = 8;

  logic [ENTRIES-1:0]                   entry_valid;
  level_address_t [ENTRIES-1:0]         entry_level;
  logic [ENTRIES-1:0][4:0]              entry_count;
  logic [ENTRIES-1:0][4:0]              entry_cancels;
  logic [ENTRIES-1:0][13:0]             entry_subtract;
  logic [ENTRIES-1:0]                   entry_sent;
  logic [ENTRIES-1:0]                   entry_changed;
  logic [ENTRIES-1:0]                   entry_open;
  logic [ENTRIES-1:0]                   entry_empty;
  logic [ENTRIES-1:0][8:0]              entry_head;
  logic [ENTRIES-1:0][8:0]              entry_tail;
  logic [ENTRIES-1:0][1:0]              entry_second;
  logic [ENTRIES-1:0][15:0]             entry_ahead;
  logic [ENTRIES-1:0]                   entry_updating;
  logic [ENTRIES-1:0][13:0]             entry_total;
  logic [ENTRIES-1:0]                   entry_held;

  logic [ENTRIES-1:0]                   bound;
  logic [ENTRIES-1:0]                   write_back;
  logic [ENTRIES-1:0]                   wants_update;
  logic [ENTRIES-1:0][3:0]              entry_book;
  logic [3:0]                           probe_book;
  logic [ENTRIES-1:0]                   probe_hit;
  logic [ENTRIES-1:0][5:0]              entry_position;
  logic [5:0]                           probe_position;
  logic [ENTRIES-1:0]                   claim_mask;
  logic [ENTRIES-1:0]                   opening;
  logic [ENTRIES-1:0]                   opening_next;

  // An insert of open emptiness writes its second H only at its modify, and
  // the refunds ahead of it can make the sum exact in between. T stays a
  // bound meanwhile, so that a step or insert behind it does not take T as exact.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      opening[entry] = (opening_valid[0] && opening_entry[0] == 3'(entry)) || (opening_valid[1] && opening_entry[1] == 3'(entry));
    end
  end

  // T in the word is only an upper bound while a cancel's size is outstanding
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      bound[entry] = entry_valid[entry] && (entry_cancels[entry] != '0 || entry_subtract[entry] != '0 || entry_second[entry] != SECOND_NONE || opening[entry]);
      write_back[entry] = entry_changed[entry] && !entry_empty[entry];
    end
  end

  // An update waits for the entry's commands to finish, and for a claim in
  // the issue register, so that every fill sent against a bound T has
  // returned its refund before the returned sum is applied.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      wants_update[entry] = entry_valid[entry] && entry_count[entry] == '0 && !claim_mask[entry] && !entry_updating[entry]
          && (entry_subtract[entry] != '0 || write_back[entry] || entry_second[entry] != SECOND_NONE || entry_held[entry]);
    end
  end

  // Lookups, with positions counted along the walk. A trade checks the
  // levels from the start of the walk to just before P, since no cancel can
  // enter issue while its walk goes on, so the levels that it has passed
  // never block it.
  assign probe_position = probe_level.offset ^ {6{~probe_level.side}};
  assign probe_book = 4'b0001 << {probe_level.instrument, probe_level.side};

  always_comb begin
    level_bound = 1'b0;
    level_open = 1'b0;
    level_busy = 1'b0;
    level_pending = 1'b0;
    range_bound = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_book[entry] = 4'b0001 << {entry_level[entry].instrument, entry_level[entry].side};
      entry_position[entry] = entry_level[entry].offset ^ {6{~entry_level[entry].side}};
      probe_hit[entry] = entry_valid[entry] && entry_level[entry] == probe_level;
      if (probe_hit[entry] && bound[entry]) begin
        level_bound = 1'b1;
      end
      if (probe_hit[entry] && entry_open[entry]) begin
        level_open = 1'b1;
      end
      if (probe_hit[entry] && entry_count[entry] != '0) begin
        level_busy = 1'b1;
      end
      if (probe_hit[entry] && entry_second[entry] == SECOND_PENDING) begin
        level_pending = 1'b1;
      end
      if (bound[entry] && (entry_book[entry] & probe_book) != '0 && entry_position[entry] < probe_position) begin
        range_bound = 1'b1;
      end
    end
  end

  // free entries, one for the event at issue and one for a claim ahead of it
  logic [3:0] free_count;

  always_comb begin
    free_count = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      free_count = free_count + 4'(!entry_valid[entry]);
    end
  end

  assign free_one = free_count != '0;
  assign free_two = free_count > 4'd1;

  // A claim takes the entry of its level, or the lowest free entry. Claims
  // are made one cycle after issue, from the issue register, so that the
  // table stays off the walk search path.
  logic       claim_hit;
  logic [2:0] hit_entry;
  logic [2:0] free_entry;

  always_comb begin
    claim_hit = 1'b0;
    hit_entry = '0;
    free_entry = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        free_entry = 3'(entry);
      end
      if (entry_valid[entry] && entry_level[entry] == claim_level) begin
        claim_hit = 1'b1;
        hit_entry = 3'(entry);
      end
    end
  end

  assign claim_entry = claim_hit ? hit_entry : free_entry;

  // no other command of the level in flight, so its head and tail are known
  assign claim_alone = !claim_hit || entry_count[hit_entry] == '0;

  // an insert at this claim cannot know whether the level is empty
  assign claim_open = claim_hit && entry_open[hit_entry];

  assign sent_before = entry_sent[sent_entry];
  assign sent_empty = entry_empty[sent_entry];
  assign sent_head = entry_head[sent_entry];
  assign sent_tail = entry_tail[sent_entry];

  // lowest entry with an update to make
  always_comb begin
    update_valid = 1'b0;
    update_entry = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (wants_update[entry]) begin
        update_valid = 1'b1;
        update_entry = 3'(entry);
      end
    end
    update.level = entry_level[update_entry];
    update.subtract = entry_subtract[update_entry];
    update.total = entry_total[update_entry] - entry_subtract[update_entry];
    update.large_before = entry_total[update_entry][13:11] != '0;
    update.head_valid = write_back[update_entry];
    update.head = entry_head[update_entry];
    update.tail_valid = write_back[update_entry];
    update.tail = entry_tail[update_entry];
    update.ahead_valid = entry_second[update_entry] == SECOND_EMPTY;
  end

  // An entry takes no completion and no second H from the update's take to
  // its modify, since it has no command in flight at the take and the events
  // behind the update reach modify after it. Its values are read again there.
  assign done_head = entry_head[update_done_entry];
  assign done_tail = entry_tail[update_done_entry];
  assign done_ahead = entry_ahead[update_done_entry];

  // entry state
  logic [ENTRIES-1:0] allocate_mask;
  logic [ENTRIES-1:0] release_mask;
  logic [ENTRIES-1:0] settle_mask;
  logic [ENTRIES-1:0] opens;
  logic [ENTRIES-1:0] sent_mask;
  logic [ENTRIES-1:0] completion_mask;
  logic [ENTRIES-1:0] taken_mask;
  logic [ENTRIES-1:0][4:0] count_next;
  logic [ENTRIES-1:0][4:0] cancels_next;
  logic [ENTRIES-1:0][13:0] subtract_next;
  logic [ENTRIES-1:0] changed_next;
  logic [ENTRIES-1:0] open_next;
  logic [ENTRIES-1:0] empty_next;
  logic [ENTRIES-1:0] valid_next;
  logic [ENTRIES-1:0] second_mask;
  logic [ENTRIES-1:0] done_mask;
  logic [ENTRIES-1:0][1:0] second_next;
  logic [ENTRIES-1:0][15:0] ahead_next;
  logic [ENTRIES-1:0] updating_next;
  logic [ENTRIES-1:0] held_next;
  logic [ENTRIES-1:0] total_mask;
  logic [13:0] completion_size;

  // a refund enters the returned sum negated, less any excess that the fill took
  assign completion_size = completion.refund ? completion.excess - completion.subtract : completion.subtract;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      claim_mask[entry] = claim && claim_entry == 3'(entry);
      allocate_mask[entry] = claim_mask[entry] && !claim_hit;
      release_mask[entry] = release_valid && release_entry == 3'(entry);
      settle_mask[entry] = settle_valid && release_entry == 3'(entry);
      sent_mask[entry] = sent_valid && sent_entry == 3'(entry);
      completion_mask[entry] = completion_valid && completion.entry == 3'(entry);
      taken_mask[entry] = update_taken && update_entry == 3'(entry);
      second_mask[entry] = second_write && second_entry == 3'(entry);
      done_mask[entry] = update_done && update_done_entry == 3'(entry);
      total_mask[entry] = total_valid && total_entry == 3'(entry);

      // T held here and not in the macro, until an update takes it or the
      // entry's next event writes its word
      held_next[entry] = total_mask[entry] ? total_skip || (entry_held[entry] && !total_write) : entry_held[entry] && !taken_mask[entry];

      // The second H lasts from an insert of open emptiness to the update
      // that writes the right value into the word, so that T stays a bound
      // while a fill of two shares may still return its excess.
      second_next[entry] = entry_second[entry];
      if (completion_mask[entry] && completion.resolved) begin
        second_next[entry] = completion.found_empty ? SECOND_EMPTY : SECOND_FULL;
      end
      if (second_mask[entry] && second_open) begin
        second_next[entry] = SECOND_PENDING;
      end
      if (done_mask[entry] || (settle_mask[entry] && settle_empty)) begin
        second_next[entry] = SECOND_NONE;
      end
      ahead_next[entry] = second_mask[entry] ? second_ahead : entry_ahead[entry];
      updating_next[entry] = (entry_updating[entry] || taken_mask[entry]) && !done_mask[entry];

      // a cancel that is not alone, or a step against a bound T, may empty the level unseen
      opens[entry] = claim_mask[entry] && ((claim_cancel && !claim_alone) || (claim_step && bound[entry]));
      opening_next[entry] = (claim_mask[entry] && claim_insert && claim_open) || (opening_valid[0] && opening_entry[0] == 3'(entry));

      count_next[entry] = entry_count[entry] + 5'(claim_mask[entry]) - 5'(release_mask[entry]) - 5'(completion_mask[entry]);
      cancels_next[entry] = entry_cancels[entry] + 5'(claim_mask[entry] && claim_cancel) - 5'(settle_mask[entry]) - 5'(completion_mask[entry] && completion.cancel);
      // a settled cancel that leaves the level empty makes T exact at zero
      subtract_next[entry] = (taken_mask[entry] || (settle_mask[entry] && settle_empty) ? 14'd0 : entry_subtract[entry]) + (completion_mask[entry] ? completion_size : 14'd0);
      // head and tail of a level left empty have no meaning, and an insert
      // that finds T at zero writes its own order as both
      changed_next[entry] = ((entry_changed[entry] && !taken_mask[entry] && !allocate_mask[entry]) || (completion_mask[entry] && completion.changed)) && !(completion_mask[entry] && completion.empty);
      open_next[entry] = (cancels_next[entry] != '0 || subtract_next[entry] != '0 || second_next[entry] != SECOND_NONE || opening_next[entry]) && ((entry_open[entry] && !allocate_mask[entry]) || opens[entry]);
      empty_next[entry] = completion_mask[entry] ? completion.empty : entry_empty[entry];
      valid_next[entry] = (entry_valid[entry] || allocate_mask[entry]) && (count_next[entry] != '0 || subtract_next[entry] != '0 || (changed_next[entry] && !empty_next[entry])
          || second_next[entry] != SECOND_NONE || updating_next[entry] || held_next[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_count <= '0;
      entry_cancels <= '0;
      entry_subtract <= '0;
      entry_changed <= '0;
      entry_open <= '0;
      entry_second <= '0;
      entry_updating <= '0;
      entry_held <= '0;
    end else begin
      entry_valid <= valid_next;
      entry_count <= count_next;
      entry_cancels <= cancels_next;
      entry_subtract <= subtract_next;
      entry_changed <= changed_next;
      entry_open <= open_next;
      entry_second <= second_next;
      entry_updating <= updating_next;
      entry_held <= held_next;
    end
  end

  always_ff @(posedge clk) begin
    entry_ahead <= ahead_next;
  end

  // second H for the event in the read stage, as the entry will hold it
  // after this edge
  assign load_state = entry_valid[load_entry] && entry_level[load_entry] == load_level ? second_next[load_entry] : SECOND_NONE;
  assign load_ahead = ahead_next[load_entry];

  // T of the level as the last event that claimed the entry left it. Every
  // event that changes T claims the entry of its level, so an update takes
  // T from here and reads no word.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (total_valid && total_entry == 3'(entry)) begin
        entry_total[entry] <= total_value;
      end else if (taken_mask[entry]) begin
        entry_total[entry] <= update.total;
      end
    end
  end

  // T of a level that the macro does not hold, for the event in the read stage
  always_comb begin
    stored_valid = 1'b0;
    stored_total = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entry_valid[entry] && entry_held[entry] && entry_level[entry] == stored_level) begin
        stored_valid = 1'b1;
        stored_total = entry_total[entry];
      end
    end
  end

  // Free entries take the offered level in every cycle, so the late claim
  // only sets a valid bit.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (!entry_valid[entry]) begin
        entry_level[entry] <= claim_level;
      end
      if (allocate_mask[entry] || sent_mask[entry]) begin
        entry_sent[entry] <= !allocate_mask[entry];
      end
      if (completion_mask[entry]) begin
        entry_empty[entry] <= completion.empty;
        entry_head[entry] <= completion.head;
        entry_tail[entry] <= completion.tail;
      end
    end
  end

endmodule
