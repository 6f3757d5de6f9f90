module lm_pending_table (
  input  logic                   clk,
  input  logic                   rst,
  input  lm_pkg::level_address_t probe_level,
  input  logic                   range_started,
  input  logic [5:0]             range_previous,
  output logic                   level_hit,
  output logic                   range_hit,
  output logic                   free_valid,
  output logic [2:0]             free_entry,
  input  logic                   allocate,
  input  lm_pkg::level_address_t allocate_level,
  input  logic                   update_clear,
  input  lm_pkg::level_address_t update_level,
  input  logic                   step_clear,
  input  logic [2:0]             step_entry
);

  localparam int ENTRIES = 8;

  logic [ENTRIES-1:0]                        entry_valid;
  lm_pkg::level_address_t [ENTRIES-1:0]      entry_level;
  logic [ENTRIES-1:0]                        same_book;
  logic [ENTRIES-1:0][5:0]                   entry_position;
  logic [5:0]                                probe_position;
  logic [ENTRIES-1:0]                        allocate_mask;
  logic [ENTRIES-1:0]                        clear_mask;

  // positions count along the walk, so bid offsets are inverted
  assign probe_position = probe_level.offset ^ {6{~probe_level.side}};

  // lookups
  always_comb begin
    level_hit = 1'b0;
    range_hit = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      same_book[entry] = entry_valid[entry] && entry_level[entry].instrument == probe_level.instrument && entry_level[entry].side == probe_level.side;
      entry_position[entry] = entry_level[entry].offset ^ {6{~probe_level.side}};
      level_hit = level_hit || (same_book[entry] && entry_level[entry].offset == probe_level.offset);
      range_hit = range_hit || (same_book[entry] && (!range_started || entry_position[entry] > range_previous) && entry_position[entry] <= probe_position);
    end
  end

  // lowest free entry
  always_comb begin
    free_valid = !(&entry_valid);
    free_entry = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        free_entry = 3'(entry);
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      allocate_mask[entry] = allocate && free_entry == 3'(entry);
      clear_mask[entry] = (update_clear && entry_level[entry] == update_level) || (step_clear && step_entry == 3'(entry));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~clear_mask) | allocate_mask;
    end
  end

  // free entries take the offered level in every cycle, so the late allocate only sets a valid bit
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (!entry_valid[entry]) begin
        entry_level[entry] <= allocate_level;
      end
    end
  end

endmodule
