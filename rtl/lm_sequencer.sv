module lm_sequencer (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic                      command_valid,
  input  lm_pkg::queue_command_t    command,
  output logic [3:0]                command_space,

  output logic                      update_valid,
  output lm_pkg::level_update_t     update,
  input  logic                      update_taken,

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

  output logic                      record_valid,
  output lm_pkg::queue_record_t     record,
  input  logic                      record_taken
);

  import lm_pkg::*;

  // A queued command keeps a fill's head in the slot field, a cancel's head
  // in the size field and a reject's reason in the size field. This saves 14
  // of 96 bits in each of the nine command registers.
  typedef struct packed {
    command_kind_t  kind;
    level_address_t level;
    logic [15:0]    time_stamp;
    logic [22:0]    order_high;
    logic [8:0]     slot;
    logic [8:0]     tail;
    logic           flag;
    logic [13:0]    size;
  } stored_command_t;

  typedef enum logic [3:0] {
    STEP_INSERT_ENTRY,
    STEP_INSERT_TAIL_READ,
    STEP_INSERT_TAIL_WRITE,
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
    result.tail = incoming.tail;
    result.flag = incoming.empty;
    result.size = incoming.size;
    case (incoming.kind)
      COMMAND_FILL: begin
        result.slot = incoming.head;
        result.flag = incoming.drain;
      end
      COMMAND_CANCEL: begin
        result.size = 14'(incoming.head);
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

  // record and update queues
  logic [2:0] record_count;
  logic [2:0] record_count_next;
  logic record_full;
  logic record_push;
  queue_record_t record_in;
  logic [1:0] update_count;
  logic [1:0] update_count_next;
  logic update_full;
  logic update_push;
  level_update_t update_in;

  // The request flags are registered, so that only the bank arbiter lies
  // between the flops and the grant. Room for the results of a read or mark
  // is held from its request, since the cycle after the grant cannot wait.
  logic request_pending;
  logic needs_record;
  logic needs_update;
  logic active_next;
  logic pending_next;
  logic needs_record_next;
  logic needs_update_next;
  logic write_next;
  logic mark_next;
  logic writing_new;

  assign pool_request = request_pending && !(needs_record && record_full) && !(needs_update && update_full) ? request_bank : 4'd0;
  assign pool_address = lm_pkg::pool_row(request_slot);
  assign data_bank = reading ? read_bank : 4'd0;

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
    record_push = 1'b0;
    update_push = 1'b0;
    clear_busy = 1'b0;
    clear_releasing = 1'b0;

    record_in.kind = OUT_ACK;
    record_in.reason = REASON_NONE;
    record_in.level = current.level;
    record_in.size = current.size;
    record_in.order_id = {current.order_high, current.slot};
    record_in.time_stamp = current.time_stamp;

    update_in.level = current.level;
    update_in.subtract = '0;
    update_in.head_valid = 1'b0;
    update_in.head = read_entry.next;
    update_in.tail_valid = 1'b0;
    update_in.tail = previous;

    if (reading) begin
      case (step)
        STEP_FILL_READ: begin
          record_push = 1'b1;
          record_in.kind = OUT_FILL;
          record_in.size = partial ? left : order_size;
          record_in.order_id = {read_entry.order_high, request_slot};
          clear_busy = !partial;
          update_push = partial || exact;
          update_in.head_valid = !current.flag;
          update_in.head = partial ? request_slot : read_entry.next;
          // a fill that ends on a used-up order takes one more cycle, to keep
          // the read data off the load of the next command
          if (partial) begin
            step_continue = STEP_FILL_WRITE;
          end else if (exact) begin
            step_continue = STEP_FINISH;
          end else begin
            slot_continue = read_entry.next;
            bank_continue = bank_select(read_entry.next);
            left_continue = left - order_size;
          end
        end

        STEP_CANCEL_READ: begin
          if (at_slot) begin
            record_push = 1'b1;
            record_in.kind = OUT_CANCELLED;
            record_in.size = order_size;
            update_push = 1'b1;
            update_in.subtract = order_size;
            update_in.head_valid = first && !at_tail;
            update_in.tail_valid = !first && at_tail;
            clear_busy = 1'b1;
            clear_releasing = 1'b1;
            if (first) begin
              done = 1'b1;
            end else begin
              step_continue = STEP_CANCEL_WRITE;
              slot_continue = previous;
              bank_continue = bank_select(previous);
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
            at_tail_continue = read_entry.next == current.tail;
          end
        end

        STEP_CANCEL_MISS: begin
          record_push = 1'b1;
          record_in.kind = OUT_REJECT;
          record_in.reason = REASON_NO_ORDER;
          record_in.size = '0;
          update_push = 1'b1;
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
            slot_continue = current.tail;
            bank_continue = bank_select(current.tail);
          end
        end
      endcase
    end else if (active) begin
      case (step)
        STEP_INSERT_ENTRY: begin
          if (pool_granted && current.flag) begin
            record_push = 1'b1;
            done = 1'b1;
          end else if (pool_granted) begin
            step_continue = STEP_INSERT_TAIL_WRITE;
            slot_continue = current.tail;
            bank_continue = bank_select(current.tail);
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

        STEP_INSERT_TAIL_WRITE: begin
          record_push = pool_granted;
          done = pool_granted;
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

  // the first step of the next command
  always_comb begin
    step_next = step_continue;
    reading_next = reading_continue;
    slot_next = slot_continue;
    bank_next = bank_continue;
    left_next = left_continue;
    first_next = first_continue;
    at_slot_next = at_slot_continue;
    at_tail_next = at_tail_continue;
    if (advance) begin
      reading_next = 1'b0;
      first_next = 1'b1;
      left_next = next_command.size;
      slot_next = next_command.slot;
      bank_next = bank_select(next_command.slot);
      at_slot_next = next_command.size[8:0] == next_command.slot;
      at_tail_next = next_command.size[8:0] == next_command.tail;
      case (next_command.kind)
        // An insert behind a tail reads the tail first and writes the new
        // entry in the cycle that the tail arrives, which saves a cycle.
        COMMAND_INSERT: begin
          if (next_command.flag) begin
            step_next = STEP_INSERT_ENTRY;
          end else begin
            step_next = STEP_INSERT_TAIL_READ;
            slot_next = next_command.tail;
            bank_next = bank_select(next_command.tail);
          end
        end
        COMMAND_FILL: begin
          step_next = STEP_FILL_READ;
        end
        COMMAND_CANCEL: begin
          if (next_command.flag) begin
            step_next = STEP_CANCEL_MISS;
          end else begin
            step_next = STEP_CANCEL_READ;
            slot_next = next_command.size[8:0];
            bank_next = bank_select(next_command.size[8:0]);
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
    pending_next = active_next && (!reading_next || step_next == STEP_INSERT_ENTRY) && step_next != STEP_REJECT && step_next != STEP_FINISH;
    write_next = step_next == STEP_INSERT_ENTRY || step_next == STEP_INSERT_TAIL_WRITE || step_next == STEP_FILL_WRITE || step_next == STEP_CANCEL_WRITE;
    mark_next = step_next == STEP_CANCEL_MISS || step_next == STEP_REJECT_MARK;
    needs_update_next = step_next == STEP_FILL_READ || step_next == STEP_CANCEL_READ || step_next == STEP_CANCEL_MISS;
    needs_record_next = needs_update_next || mark_next || step_next == STEP_INSERT_TAIL_WRITE;
    if (step_next == STEP_INSERT_ENTRY)
      needs_record_next = advance ? next_command.flag : current.flag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      reading <= 1'b0;
      request_pending <= 1'b0;
      needs_record <= 1'b0;
      needs_update <= 1'b0;
      pool_write <= 1'b0;
      pool_mark <= 1'b0;
      writing_new <= 1'b0;
      step <= STEP_REJECT;
      first <= 1'b0;
      at_slot <= 1'b0;
      at_tail <= 1'b0;
    end else begin
      active <= active_next;
      reading <= reading_next;
      request_pending <= pending_next;
      needs_record <= needs_record_next;
      needs_update <= needs_update_next;
      pool_write <= write_next;
      pool_mark <= mark_next;
      writing_new <= step_next == STEP_INSERT_ENTRY;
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
    left <= left_next;
    previous <= previous_next;
  end

  // entry to write: the new order, or the entry read with one field changed
  pool_entry_t write_entry;
  pool_entry_t entry_next;
  pool_entry_t new_entry;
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

  lm_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (reading),
    .test_enable (scan_en),
    .gated_clk   (entry_clock)
  );

  always_ff @(posedge entry_clock)
    write_entry <= entry_next;

  always_comb begin
    new_entry.unused = '0;
    new_entry.time_stamp = current.time_stamp;
    new_entry.order_high = current.order_high;
    new_entry.next = '0;
    new_entry.size = current.size;
  end

  assign pool_write_data = writing_new ? new_entry : write_entry;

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
      record_full <= 1'b0;
      record_write_index <= '0;
      record_read_index <= '0;
    end else begin
      record_count <= record_count_next;
      record_full <= record_count_next == 3'd4;
      if (record_push)
        record_write_index <= record_write_index + 2'd1;
      if (record_taken)
        record_read_index <= record_read_index + 2'd1;
    end
  end

  assign record_valid = record_count != 3'd0;
  assign record = records[record_read_index];

  // update queue
  level_update_t [1:0] updates;
  logic update_write_index;
  logic update_read_index;
  logic [1:0] update_clock;

  for (genvar entry = 0; entry < 2; entry++) begin : update_entries
    lm_clock_gate u_gate (
      .clk         (clk),
      .enable      (update_push && update_write_index == 1'(entry)),
      .test_enable (scan_en),
      .gated_clk   (update_clock[entry])
    );

    level_update_t stored;

    always_ff @(posedge update_clock[entry])
      stored <= update_in;

    assign updates[entry] = stored;
  end

  assign update_count_next = update_count + 2'(update_push) - 2'(update_taken);

  always_ff @(posedge clk) begin
    if (rst) begin
      update_count <= '0;
      update_full <= 1'b0;
      update_write_index <= 1'b0;
      update_read_index <= 1'b0;
    end else begin
      update_count <= update_count_next;
      update_full <= update_count_next == 2'd2;
      if (update_push)
        update_write_index <= !update_write_index;
      if (update_taken)
        update_read_index <= !update_read_index;
    end
  end

  assign update_valid = update_count != 2'd0;
  assign update = updates[update_read_index];

endmodule
