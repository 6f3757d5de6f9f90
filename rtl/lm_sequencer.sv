module lm_sequencer (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic                      command_valid,
  input  lm_pkg::queue_command_t    command,
  output logic [3:0]                command_space,

  output logic                      completion_valid,
  output lm_pkg::completion_t       completion,

  output logic [3:0]                pool_request,
  output logic                      pool_write,
  output logic                      pool_mark,
  output logic [6:0]                pool_address,
  output lm_pkg::pool_entry_t       pool_write_data,
  input  logic                      pool_granted,
  input  lm_pkg::pool_entry_t [3:0] pool_read_data,

  // mark clears, in the cycle after a read or mark grant
  output logic [3:0]                data_bank,
  output logic                      clear_busy,
  output logic                      clear_releasing,
  output logic [6:0]                clear_row,

  output logic                      record_valid,
  output lm_pkg::queue_record_t     record,
  input  logic                      record_taken
);

  import lm_pkg::*;

  // A queued command keeps a reject's reason in the size field, and the
  // flag is a fill's drain flag, an insert's or cancel's empty flag or a
  // reject's release flag.
  typedef struct packed {
    command_kind_t  kind;
    level_address_t level;
    logic [15:0]    time_stamp;
    logic [22:0]    order_high;
    logic [8:0]     slot;
    logic [8:0]     head;
    logic [8:0]     tail;
    logic           flag;
    logic [13:0]    size;
    logic           settled;
    logic [2:0]     entry;
    logic           fresh;
    logic           open;
  } stored_command_t;

  typedef enum logic [3:0] {
    STEP_INSERT_ENTRY,
    STEP_INSERT_TAIL_READ,
    STEP_INSERT_TAIL_WRITE,
    STEP_FILL_PREPARE,
    STEP_FILL_HIT,
    STEP_FILL_READ,
    STEP_FILL_WRITE,
    STEP_CANCEL_READ,
    STEP_CANCEL_WRITE,
    STEP_CANCEL_MISS,
    STEP_REJECT_MARK,
    STEP_REJECT,
    STEP_FINISH
  } step_t;

  function automatic stored_command_t pack(queue_command_t incoming);
    stored_command_t result;
    result.kind = incoming.kind;
    result.level = incoming.level;
    result.time_stamp = incoming.time_stamp;
    result.order_high = incoming.order_high;
    result.slot = incoming.slot;
    result.head = incoming.head;
    result.tail = incoming.tail;
    result.flag = incoming.empty;
    result.size = incoming.size;
    result.settled = incoming.settled;
    result.entry = incoming.entry;
    result.fresh = incoming.fresh;
    result.open = incoming.open;
    case (incoming.kind)
      COMMAND_FILL: begin
        result.flag = incoming.drain;
      end
      COMMAND_REJECT: begin
        result.flag = incoming.release_slot;
        result.size = 14'(incoming.reason);
      end
      default: begin
      end
    endcase
    return result;
  endfunction

  function automatic logic [3:0] bank_select(input logic [8:0] slot);
    return 4'b0001 << pool_bank(slot);
  endfunction

  // command queue
  stored_command_t arriving;
  stored_command_t [7:0] queue;
  logic [2:0] queue_write_index;
  logic [2:0] queue_read_index;
  logic queue_empty;
  logic [7:0] queue_clock;

  assign arriving = pack(command);
  assign queue_empty = command_space == 4'd8;

  // an arriving command is written even when it falls through, so that the
  // gate enables depend on registers only
  for (genvar entry = 0; entry < 8; entry++) begin : queue_entries
    lm_clock_gate u_gate (
      .clk         (clk),
      .enable      (command_valid && queue_write_index == 3'(entry)),
      .test_enable (scan_en),
      .gated_clk   (queue_clock[entry])
    );

    stored_command_t stored;

    always_ff @(posedge queue_clock[entry])
      stored <= arriving;

    assign queue[entry] = stored;
  end

  // current command
  logic active;
  logic done;
  logic available;
  logic advance;
  logic push;
  logic pop;
  stored_command_t next_command;
  stored_command_t current;
  logic current_clock;

  assign next_command = queue_empty ? arriving : queue[queue_read_index];
  assign available = command_valid || !queue_empty;
  assign advance = (!active || done) && available;
  assign pop = advance && !queue_empty;
  assign push = command_valid && !(advance && queue_empty);

  always_ff @(posedge clk) begin
    if (rst) begin
      command_space <= 4'd8;
      queue_write_index <= '0;
      queue_read_index <= '0;
    end else begin
      command_space <= command_space - 4'(push) + 4'(pop);
      if (push)
        queue_write_index <= queue_write_index + 3'd1;
      if (pop)
        queue_read_index <= queue_read_index + 3'd1;
    end
  end

  lm_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (current_clock)
  );

  always_ff @(posedge current_clock)
    current <= next_command;

  // step state
  step_t step;
  step_t step_next;
  logic reading;
  logic reading_next;
  logic [8:0] request_slot;
  logic [8:0] slot_next;
  logic [3:0] request_bank;
  logic [3:0] bank_next;
  logic [3:0] read_bank;
  logic [8:0] read_slot;
  logic [13:0] left;
  logic [13:0] left_next;
  logic [8:0] previous;
  logic [8:0] previous_next;
  logic first;
  logic first_next;
  logic at_slot;
  logic at_slot_next;
  logic at_tail;
  logic at_tail_next;
  step_t step_continue;
  logic reading_continue;
  logic [8:0] slot_continue;
  logic [3:0] bank_continue;
  logic [13:0] left_continue;
  logic first_continue;
  logic at_slot_continue;
  logic at_tail_continue;
  logic hit_clear;
  logic hit_clear_next;

  // the level's head, tail and empty flag while the command runs
  logic [8:0] work_head;
  logic [8:0] work_tail;
  logic work_empty;
  logic work_changed;
  logic [13:0] work_subtract;
  logic [8:0] work_head_continue;
  logic [8:0] work_tail_continue;
  logic work_empty_continue;
  logic work_changed_continue;
  logic [13:0] work_subtract_continue;
  logic [8:0] final_head;
  logic [8:0] final_tail;
  logic final_empty;
  logic final_changed;
  logic [13:0] final_subtract;
  logic fill_at_tail;
  logic hit_at_tail;

  // held head order
  logic cache_valid;
  logic [8:0] cache_slot;
  pool_entry_t cache_entry;
  logic hit_partial;
  logic hit_exact;
  logic cache_load;
  logic cache_drop;
  logic cache_valid_after;

  // record queue
  logic [2:0] record_count;
  logic [2:0] record_count_next;
  logic record_full;
  logic record_low;
  logic record_push;
  queue_record_t record_in;

  // The request flags are registered, so that only the bank arbiter lies
  // between the flops and the grant. Room for the records of an access is
  // held from its request, since the cycle after the grant cannot wait. An
  // access asks only while two entries are free, one for its own record and
  // one for the record of the read before it, which lands a cycle after its
  // grant, so the room is judged from the count alone and not from the grant.
  logic request_pending;
  logic needs_record;
  logic active_next;
  logic pending_next;
  logic needs_record_next;
  logic write_next;
  logic mark_next;
  logic writing_new;

  assign pool_request = request_pending && !(needs_record && !record_low) ? request_bank : 4'd0;
  assign pool_address = lm_pkg::pool_row(request_slot);
  assign data_bank = reading || hit_clear ? read_bank : 4'd0;
  assign clear_row = lm_pkg::pool_row(read_slot);

  // read data and fill arithmetic
  pool_entry_t read_entry;
  logic [13:0] order_size;
  logic partial;
  logic exact;

  always_comb begin
    read_entry = '0;
    for (int bank = 0; bank < 4; bank++)
      read_entry = read_entry | (pool_read_data[bank] & {64{read_bank[bank]}});
  end

  assign order_size = read_entry.size;
  assign partial = order_size > left;
  assign exact = order_size == left;

  assign hit_partial = cache_entry.size > left;
  assign hit_exact = cache_entry.size == left;

  // A fill against a bound T can hold a share larger than the queue, so it
  // ends at the tail and returns the rest as a refund.
  assign fill_at_tail = request_slot == work_tail;
  assign hit_at_tail = cache_slot == work_tail;

  // steps
  always_comb begin
    done = 1'b0;
    step_continue = step;
    reading_continue = 1'b0;
    slot_continue = request_slot;
    bank_continue = request_bank;
    left_continue = left;
    previous_next = previous;
    first_continue = first;
    at_slot_continue = at_slot;
    at_tail_continue = at_tail;
    work_head_continue = work_head;
    work_tail_continue = work_tail;
    work_empty_continue = work_empty;
    work_changed_continue = work_changed;
    work_subtract_continue = work_subtract;
    final_head = work_head;
    final_tail = work_tail;
    final_empty = work_empty;
    final_changed = work_changed;
    final_subtract = work_subtract;
    hit_clear_next = 1'b0;
    cache_load = 1'b0;
    cache_drop = 1'b0;
    record_push = 1'b0;
    clear_busy = hit_clear;
    clear_releasing = 1'b0;

    record_in.kind = OUT_ACK;
    record_in.reason = REASON_NONE;
    record_in.level = current.level;
    record_in.size = current.size;
    record_in.order_id = {current.order_high, current.slot};
    record_in.time_stamp = current.time_stamp;

    if (reading) begin
      case (step)
        STEP_FILL_READ: begin
          record_push = 1'b1;
          record_in.kind = OUT_FILL;
          record_in.size = partial ? left : order_size;
          record_in.order_id = {read_entry.order_high, request_slot};
          clear_busy = !partial;
          // a fill that ends on a used-up order takes one more cycle, to keep
          // the read data off the load of the next command
          if (partial) begin
            step_continue = STEP_FILL_WRITE;
            cache_load = 1'b1;
          end else begin
            work_head_continue = read_entry.next;
            work_changed_continue = 1'b1;
            if (exact || fill_at_tail) begin
              step_continue = STEP_FINISH;
              work_empty_continue = fill_at_tail;
              work_subtract_continue = left - order_size;
            end else begin
              slot_continue = read_entry.next;
              bank_continue = bank_select(read_entry.next);
              left_continue = left - order_size;
            end
          end
        end

        STEP_CANCEL_READ: begin
          if (at_slot) begin
            record_push = 1'b1;
            record_in.kind = OUT_CANCELLED;
            record_in.size = order_size;
            work_subtract_continue = order_size;
            work_changed_continue = 1'b1;
            clear_busy = 1'b1;
            clear_releasing = 1'b1;
            if (first) begin
              step_continue = STEP_FINISH;
              if (at_tail) begin
                work_empty_continue = 1'b1;
              end else begin
                work_head_continue = read_entry.next;
              end
            end else begin
              step_continue = STEP_CANCEL_WRITE;
              slot_continue = previous;
              bank_continue = bank_select(previous);
              if (at_tail) begin
                work_tail_continue = previous;
              end
            end
          end else if (at_tail) begin
            step_continue = STEP_CANCEL_MISS;
            slot_continue = current.slot;
            bank_continue = bank_select(current.slot);
          end else begin
            slot_continue = read_entry.next;
            bank_continue = bank_select(read_entry.next);
            previous_next = request_slot;
            first_continue = 1'b0;
            at_slot_continue = read_entry.next == current.slot;
            at_tail_continue = read_entry.next == work_tail;
          end
        end

        STEP_CANCEL_MISS: begin
          record_push = 1'b1;
          record_in.kind = OUT_REJECT;
          record_in.reason = REASON_NO_ORDER;
          record_in.size = '0;
          clear_releasing = 1'b1;
          done = 1'b1;
        end

        STEP_REJECT_MARK: begin
          record_push = 1'b1;
          record_in.kind = OUT_REJECT;
          record_in.reason = current.size[2:0];
          record_in.size = '0;
          clear_busy = 1'b1;
          done = 1'b1;
        end

        // tail of an insert, read while the new entry is written
        default: begin
          if (pool_granted) begin
            step_continue = STEP_INSERT_TAIL_WRITE;
            slot_continue = work_tail;
            bank_continue = bank_select(work_tail);
          end
        end
      endcase
    end else if (active) begin
      case (step)
        STEP_INSERT_ENTRY: begin
          if (pool_granted && work_empty) begin
            record_push = 1'b1;
            done = 1'b1;
            final_head = current.slot;
            final_tail = current.slot;
            final_empty = 1'b0;
            final_changed = !current.flag;
          end else if (pool_granted) begin
            step_continue = STEP_INSERT_TAIL_WRITE;
            slot_continue = work_tail;
            bank_continue = bank_select(work_tail);
          end
        end

        STEP_INSERT_TAIL_READ: begin
          if (pool_granted) begin
            step_continue = STEP_INSERT_ENTRY;
            reading_continue = 1'b1;
            slot_continue = current.slot;
            bank_continue = bank_select(current.slot);
          end
        end

        // the lane has written the new tail into the level word itself
        STEP_INSERT_TAIL_WRITE: begin
          record_push = pool_granted;
          done = pool_granted;
          final_tail = current.slot;
        end

        // the held head order, written without a read
        STEP_FILL_HIT: begin
          if (pool_granted) begin
            record_push = 1'b1;
            record_in.kind = OUT_FILL;
            record_in.size = hit_partial ? left : cache_entry.size;
            record_in.order_id = {cache_entry.order_high, cache_slot};
            if (hit_partial) begin
              done = 1'b1;
            end else begin
              hit_clear_next = 1'b1;
              cache_drop = 1'b1;
              work_head_continue = cache_entry.next;
              work_changed_continue = 1'b1;
              if (hit_exact || hit_at_tail) begin
                done = 1'b1;
                final_head = cache_entry.next;
                final_empty = hit_at_tail;
                final_changed = 1'b1;
                final_subtract = left - cache_entry.size;
              end else begin
                step_continue = STEP_FILL_READ;
                slot_continue = cache_entry.next;
                bank_continue = bank_select(cache_entry.next);
                left_continue = left - cache_entry.size;
              end
            end
          end
        end

        STEP_FILL_PREPARE: begin
          step_continue = STEP_FILL_HIT;
        end

        STEP_FILL_WRITE, STEP_CANCEL_WRITE: begin
          done = pool_granted;
        end

        STEP_FINISH: begin
          done = 1'b1;
        end

        STEP_REJECT: begin
          record_push = !record_full;
          record_in.kind = OUT_REJECT;
          record_in.reason = current.size[2:0];
          record_in.size = '0;
          done = !record_full;
        end

        default: begin
          reading_continue = pool_granted;
        end
      endcase
    end
  end

  // level state for the next command: its own values when fresh, else those
  // that the command before it on the entry leaves
  logic        follows;
  logic [8:0]  start_head;
  logic [8:0]  start_tail;
  logic        start_empty;
  logic [7:0][8:0] table_head;
  logic [7:0][8:0] table_tail;
  logic [7:0]  table_empty;

  assign follows = done && current.kind != COMMAND_REJECT && current.entry == next_command.entry;

  always_comb begin
    if (next_command.fresh) begin
      start_head = next_command.head;
      start_tail = next_command.tail;
      start_empty = next_command.kind != COMMAND_FILL && next_command.flag;
    end else if (follows) begin
      start_head = final_head;
      start_tail = final_tail;
      start_empty = final_empty;
    end else begin
      start_head = table_head[next_command.entry];
      start_tail = table_tail[next_command.entry];
      start_empty = table_empty[next_command.entry];
    end
  end

  assign cache_valid_after = cache_valid && !cache_drop;

  // A fill sent behind an insert of open emptiness carries two shares, and
  // the sequencer takes the one for what that insert found. The lane took
  // the smaller from T, so the larger returns its excess.
  logic [7:0]  open_empty;
  logic [13:0] share;
  logic        share_second;
  logic        took_second;
  logic [13:0] excess;

  assign share_second = next_command.kind == COMMAND_FILL && next_command.open && open_empty[next_command.entry];
  assign share = share_second ? next_command.order_high[13:0] : next_command.size;

  always_ff @(posedge clk) begin
    if (advance && next_command.kind == COMMAND_INSERT && next_command.open) begin
      open_empty[next_command.entry] <= start_empty;
    end
    if (advance) begin
      took_second <= share_second;
    end
  end

  // formed from the current command's own registers as it ends
  assign excess = current.kind == COMMAND_FILL && current.open && !took_second ? current.size - current.order_high[13:0] : 14'd0;

  // the first step of the next command
  logic [8:0] work_head_next;
  logic [8:0] work_tail_next;
  logic work_empty_next;
  logic work_changed_next;
  logic [13:0] work_subtract_next;

  always_comb begin
    step_next = step_continue;
    reading_next = reading_continue;
    slot_next = slot_continue;
    bank_next = bank_continue;
    left_next = left_continue;
    first_next = first_continue;
    at_slot_next = at_slot_continue;
    at_tail_next = at_tail_continue;
    work_head_next = work_head_continue;
    work_tail_next = work_tail_continue;
    work_empty_next = work_empty_continue;
    work_changed_next = work_changed_continue;
    work_subtract_next = work_subtract_continue;
    if (advance) begin
      reading_next = 1'b0;
      first_next = 1'b1;
      left_next = share;
      slot_next = next_command.slot;
      bank_next = bank_select(next_command.slot);
      at_slot_next = start_head == next_command.slot;
      at_tail_next = start_head == start_tail;
      work_head_next = start_head;
      work_tail_next = start_tail;
      work_empty_next = start_empty;
      work_changed_next = 1'b0;
      work_subtract_next = '0;
      case (next_command.kind)
        // An insert behind a tail reads the tail first and writes the new
        // entry in the cycle that the tail arrives, which saves a cycle.
        COMMAND_INSERT: begin
          if (start_empty) begin
            step_next = STEP_INSERT_ENTRY;
          end else begin
            step_next = STEP_INSERT_TAIL_READ;
            slot_next = start_tail;
            bank_next = bank_select(start_tail);
          end
        end
        // A fill that falls through an empty queue forms the held order's
        // write a cycle later, from its own registers, since the command
        // arrives late from the lane.
        COMMAND_FILL: begin
          if (start_empty || (share_second && next_command.order_high[22])) begin
            step_next = STEP_FINISH;
            work_subtract_next = share;
          end else if (cache_valid_after && cache_slot == start_head) begin
            // a fill of two shares also prepares, so that the held order's
            // write is formed from the share that it took
            step_next = queue_empty || next_command.open ? STEP_FILL_PREPARE : STEP_FILL_HIT;
          end else begin
            step_next = STEP_FILL_READ;
          end
          slot_next = start_head;
          bank_next = bank_select(start_head);
        end
        COMMAND_CANCEL: begin
          if (start_empty) begin
            step_next = STEP_CANCEL_MISS;
          end else begin
            step_next = STEP_CANCEL_READ;
            slot_next = start_head;
            bank_next = bank_select(start_head);
          end
        end
        default: begin
          step_next = next_command.flag ? STEP_REJECT_MARK : STEP_REJECT;
        end
      endcase
    end
  end

  always_comb begin
    active_next = !active || done ? available : 1'b1;
    pending_next = active_next && (!reading_next || step_next == STEP_INSERT_ENTRY) && step_next != STEP_REJECT && step_next != STEP_FINISH && step_next != STEP_FILL_PREPARE;
    write_next = step_next == STEP_INSERT_ENTRY || step_next == STEP_INSERT_TAIL_WRITE || step_next == STEP_FILL_HIT || step_next == STEP_FILL_WRITE || step_next == STEP_CANCEL_WRITE;
    mark_next = step_next == STEP_CANCEL_MISS || step_next == STEP_REJECT_MARK;
    needs_record_next = step_next == STEP_FILL_READ || step_next == STEP_FILL_HIT || step_next == STEP_CANCEL_READ || mark_next || step_next == STEP_INSERT_TAIL_WRITE;
    if (step_next == STEP_INSERT_ENTRY)
      needs_record_next = work_empty_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      reading <= 1'b0;
      request_pending <= 1'b0;
      needs_record <= 1'b0;
      pool_write <= 1'b0;
      pool_mark <= 1'b0;
      writing_new <= 1'b0;
      hit_clear <= 1'b0;
      step <= STEP_REJECT;
      first <= 1'b0;
      at_slot <= 1'b0;
      at_tail <= 1'b0;
    end else begin
      active <= active_next;
      reading <= reading_next;
      request_pending <= pending_next;
      needs_record <= needs_record_next;
      pool_write <= write_next;
      pool_mark <= mark_next;
      writing_new <= step_next == STEP_INSERT_ENTRY;
      hit_clear <= hit_clear_next;
      step <= step_next;
      first <= first_next;
      at_slot <= at_slot_next;
      at_tail <= at_tail_next;
    end
  end

  always_ff @(posedge clk) begin
    request_slot <= slot_next;
    request_bank <= bank_next;
    read_bank <= request_bank;
    read_slot <= request_slot;
    left <= left_next;
    previous <= previous_next;
    work_head <= work_head_next;
    work_tail <= work_tail_next;
    work_empty <= work_empty_next;
    work_changed <= work_changed_next;
    work_subtract <= work_subtract_next;
  end

  // level table, written as each command ends
  always_ff @(posedge clk) begin
    if (done && current.kind != COMMAND_REJECT) begin
      table_head[current.entry] <= final_head;
      table_tail[current.entry] <= final_tail;
      table_empty[current.entry] <= final_empty;
    end
  end

  // one completion for each insert, fill and cancel
  always_ff @(posedge clk) begin
    if (rst) begin
      completion_valid <= 1'b0;
    end else begin
      completion_valid <= done && current.kind != COMMAND_REJECT;
    end
  end

  always_ff @(posedge clk) begin
    if (done) begin
      completion.entry <= current.entry;
      completion.cancel <= current.kind == COMMAND_CANCEL && !current.settled;
      completion.refund <= current.kind == COMMAND_FILL;
      completion.subtract <= current.settled ? 14'd0 : final_subtract;
      completion.excess <= excess;
      completion.resolved <= current.kind == COMMAND_INSERT && current.open;
      completion.found_empty <= current.open && open_empty[current.entry];
      completion.changed <= final_changed;
      completion.empty <= final_empty;
      completion.head <= final_head;
      completion.tail <= final_tail;
    end
  end

  // entry to write: the new order, or the entry read with one field changed
  pool_entry_t write_entry;
  pool_entry_t entry_next;
  pool_entry_t new_entry;
  pool_entry_t hit_entry;
  logic entry_clock;

  always_comb begin
    entry_next = read_entry;
    if (step == STEP_CANCEL_READ && at_slot) begin
      entry_next = write_entry;
      entry_next.next = read_entry.next;
    end
    if (step == STEP_INSERT_ENTRY)
      entry_next.next = current.slot;
    if (step == STEP_FILL_READ)
      entry_next.size = order_size - left;
  end

  // The write of the held order is formed as its fill starts, from the held
  // entry as the command ending in that cycle leaves it, so that no
  // arithmetic lies between the flops and the macro. An order used up is
  // written with size zero, only to take the bank cycle that clears its busy
  // mark.
  logic hit_load;
  logic [13:0] held_size;
  logic [8:0] held_next;

  logic preparing;
  logic [13:0] hit_share;

  assign preparing = active && step == STEP_FILL_PREPARE;
  assign hit_load = (advance && step_next == STEP_FILL_HIT) || preparing;
  assign held_size = active && step == STEP_FILL_HIT && pool_granted && hit_partial ? cache_entry.size - left : cache_entry.size;
  assign held_next = active && step == STEP_INSERT_TAIL_WRITE && pool_granted && cache_slot == work_tail ? current.slot : cache_entry.next;
  assign hit_share = preparing ? left : next_command.size;

  always_comb begin
    hit_entry = cache_entry;
    hit_entry.next = held_next;
    hit_entry.size = held_size > hit_share ? held_size - hit_share : '0;
  end

  lm_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (reading || hit_load),
    .test_enable (scan_en),
    .gated_clk   (entry_clock)
  );

  always_ff @(posedge entry_clock)
    write_entry <= hit_load ? hit_entry : entry_next;

  always_comb begin
    new_entry.unused = '0;
    new_entry.time_stamp = current.time_stamp;
    new_entry.order_high = current.order_high;
    new_entry.next = '0;
    new_entry.size = current.size;
  end

  assign pool_write_data = writing_new ? new_entry : write_entry;

  // The held head order. Every change to it is also written to the pool, so
  // the pool is never stale, and a cancel drops it.
  always_ff @(posedge clk) begin
    if (rst) begin
      cache_valid <= 1'b0;
    end else if (advance && next_command.kind == COMMAND_CANCEL) begin
      cache_valid <= 1'b0;
    end else if (cache_load) begin
      cache_valid <= 1'b1;
    end else if (cache_drop) begin
      cache_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cache_load) begin
      cache_slot <= request_slot;
      cache_entry <= entry_next;
    end else if (active && step == STEP_FILL_HIT && pool_granted && hit_partial) begin
      cache_entry.size <= cache_entry.size - left;
    end else if (active && step == STEP_INSERT_TAIL_WRITE && pool_granted && cache_slot == work_tail) begin
      cache_entry.next <= current.slot;
    end
  end

  // record queue
  queue_record_t [3:0] records;
  logic [1:0] record_write_index;
  logic [1:0] record_read_index;
  logic [3:0] record_clock;

  for (genvar entry = 0; entry < 4; entry++) begin : record_entries
    lm_clock_gate u_gate (
      .clk         (clk),
      .enable      (record_push && record_write_index == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (record_clock[entry])
    );

    queue_record_t stored;

    always_ff @(posedge record_clock[entry])
      stored <= record_in;

    assign records[entry] = stored;
  end

  assign record_count_next = record_count + 3'(record_push) - 3'(record_taken);

  always_ff @(posedge clk) begin
    if (rst) begin
      record_count <= '0;
      record_write_index <= '0;
      record_read_index <= '0;
    end else begin
      record_count <= record_count_next;
      if (record_push)
        record_write_index <= record_write_index + 2'd1;
      if (record_taken)
        record_read_index <= record_read_index + 2'd1;
    end
  end

  assign record_full = record_count == 3'd4;
  assign record_low = record_count < 3'd3;
  assign record_valid = record_count != 3'd0;
  assign record = records[record_read_index];

endmodule
