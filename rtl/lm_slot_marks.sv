module lm_slot_marks (
  input  logic            clk,
  input  logic            rst,

  input  logic            busy_set_valid,
  input  logic [8:0]      busy_set_slot,
  input  logic            releasing_set_valid,
  input  logic [8:0]      releasing_set_slot,

  // one clear port for each pool bank, addressed by row
  input  logic [3:0]      clear_busy,
  input  logic [3:0]      clear_releasing,
  input  logic [3:0][6:0] clear_row,

  output logic [511:0]    slot_busy,
  output logic [511:0]    slot_releasing
);

  import lm_pkg::*;

  logic [511:0] busy_set;
  logic [511:0] releasing_set;
  logic [3:0][127:0] row_hit;
  logic [511:0] busy_next;
  logic [511:0] releasing_next;

  assign busy_set = busy_set_valid ? 512'(1) << busy_set_slot : '0;
  assign releasing_set = releasing_set_valid ? 512'(1) << releasing_set_slot : '0;

  for (genvar bank = 0; bank < 4; bank++) begin : bank_rows
    assign row_hit[bank] = 128'(1) << clear_row[bank];
  end

  // a slot is cleared only through the port of its own bank
  for (genvar slot = 0; slot < 512; slot++) begin : slots
    localparam logic [1:0] BANK = pool_bank(9'(slot));
    localparam logic [6:0] ROW = pool_row(9'(slot));
    assign busy_next[slot] = busy_set[slot] || (slot_busy[slot] && !(clear_busy[BANK] && row_hit[BANK][ROW]));
    assign releasing_next[slot] = releasing_set[slot] || (slot_releasing[slot] && !(clear_releasing[BANK] && row_hit[BANK][ROW]));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy <= '0;
      slot_releasing <= '0;
    end else begin
      slot_busy <= busy_next;
      slot_releasing <= releasing_next;
    end
  end

endmodule
