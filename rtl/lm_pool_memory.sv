module lm_pool_memory (
  input  logic                clk,
  input  logic                enable,
  input  logic                write,
  input  logic [6:0]          row,
  input  lm_pkg::pool_entry_t write_data,
  output lm_pkg::pool_entry_t read_data
);

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (row),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
