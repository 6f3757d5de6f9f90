module lm_shadow_unit #(
  parameter int LANES = 8
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  input  logic [LANES-1:0]                   command_valid,
  input  lm_pkg::queue_command_t [LANES-1:0] command,
  output logic [LANES-1:0][3:0]              command_space,

  output logic [LANES-1:0]                   completion_valid,
  output lm_pkg::completion_t [LANES-1:0]    completion,

  input  logic                               busy_set_valid,
  input  logic [8:0]                         busy_set_slot,
  input  logic                               releasing_set_valid,
  input  logic [8:0]                         releasing_set_slot,
  output logic [511:0]                       slot_busy,
  output logic [511:0]                       slot_releasing,

  output logic [LANES-1:0]                   record_valid,
  output lm_pkg::queue_record_t [LANES-1:0]  record,
  input  logic [LANES-1:0]                   record_taken
);

  import lm_pkg::*;

  // sequencer side of the pool
  logic [LANES-1:0][3:0] pool_request;
  logic [LANES-1:0] pool_write;
  logic [LANES-1:0] pool_mark;
  logic [LANES-1:0][6:0] pool_address;
  pool_entry_t [LANES-1:0] pool_write_data;
  logic [LANES-1:0] pool_granted;
  pool_entry_t [3:0] bank_read_data;
  logic [LANES-1:0][3:0] data_bank;
  logic [LANES-1:0] clear_busy;
  logic [LANES-1:0] clear_releasing;
  logic [LANES-1:0][6:0] clear_row;

  for (genvar lane = 0; lane < LANES; lane++) begin : sequencers
    lm_sequencer u_sequencer (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .command_valid   (command_valid[lane]),
      .command         (command[lane]),
      .command_space   (command_space[lane]),
      .completion_valid (completion_valid[lane]),
      .completion      (completion[lane]),
      .pool_request    (pool_request[lane]),
      .pool_write      (pool_write[lane]),
      .pool_mark       (pool_mark[lane]),
      .pool_address    (pool_address[lane]),
      .pool_write_data (pool_write_data[lane]),
      .pool_granted    (pool_granted[lane]),
      .pool_read_data  (bank_read_data),
      .data_bank       (data_bank[lane]),
      .clear_busy      (clear_busy[lane]),
      .clear_releasing (clear_releasing[lane]),
      .clear_row       (clear_row[lane]),
      .record_valid    (record_valid[lane]),
      .record          (record[lane]),
      .record_taken    (record_taken[lane])
    );
  end

  // banks
  logic [3:0][LANES-1:0] bank_grant;

  for (genvar bank = 0; bank < 4; bank++) begin : banks
    logic [LANES-1:0] request;
    logic access;
    logic access_write;
    logic [6:0] access_row;
    pool_entry_t access_data;

    for (genvar lane = 0; lane < LANES; lane++) begin : requests
      assign request[lane] = pool_request[lane][bank];
    end

    lm_bank_arbiter #(
      .LANES (LANES)
    ) u_arbiter (
      .clk           (clk),
      .rst           (rst),
      .request       (request),
      .request_write (pool_write),
      .request_mark  (pool_mark),
      .request_row   (pool_address),
      .request_data  (pool_write_data),
      .grant         (bank_grant[bank]),
      .access        (access),
      .access_write  (access_write),
      .access_row    (access_row),
      .access_data   (access_data)
    );

    lm_pool_memory u_memory (
      .clk        (clk),
      .enable     (access),
      .write      (access_write),
      .row        (access_row),
      .write_data (access_data),
      .read_data  (bank_read_data[bank])
    );
  end

  always_comb begin
    pool_granted = '0;
    for (int bank = 0; bank < 4; bank++)
      pool_granted = pool_granted | bank_grant[bank];
  end

  // Mark clears ride on the bank grant, so each bank carries at most one a
  // cycle. They are registered once more to keep the read data off the
  // 1024 mark flops.
  logic [3:0] bank_clear_busy;
  logic [3:0] bank_clear_releasing;
  logic [3:0][6:0] bank_clear_row;

  always_comb begin
    bank_clear_busy = '0;
    bank_clear_releasing = '0;
    bank_clear_row = '0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (data_bank[lane][bank]) begin
          bank_clear_busy[bank] = bank_clear_busy[bank] | clear_busy[lane];
          bank_clear_releasing[bank] = bank_clear_releasing[bank] | clear_releasing[lane];
          bank_clear_row[bank] = bank_clear_row[bank] | clear_row[lane];
        end
      end
    end
  end

  logic [3:0] marks_clear_busy;
  logic [3:0] marks_clear_releasing;
  logic [3:0][6:0] marks_clear_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      marks_clear_busy <= '0;
      marks_clear_releasing <= '0;
    end else begin
      marks_clear_busy <= bank_clear_busy;
      marks_clear_releasing <= bank_clear_releasing;
    end
  end

  always_ff @(posedge clk)
    marks_clear_row <= bank_clear_row;

  lm_slot_marks u_marks (
    .clk                 (clk),
    .rst                 (rst),
    .busy_set_valid      (busy_set_valid),
    .busy_set_slot       (busy_set_slot),
    .releasing_set_valid (releasing_set_valid),
    .releasing_set_slot  (releasing_set_slot),
    .clear_busy          (marks_clear_busy),
    .clear_releasing     (marks_clear_releasing),
    .clear_row           (marks_clear_row),
    .slot_busy           (slot_busy),
    .slot_releasing      (slot_releasing)
  );

endmodule
