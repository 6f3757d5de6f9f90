module lm_level_memory (
  input  logic                   clk,
  input  logic                   read_enable,
  input  lm_pkg::level_address_t read_level,
  input  logic [1:0]             read_select,
  output lm_pkg::level_word_t    read_word,
  input  logic                   write_enable,
  input  lm_pkg::level_address_t write_level,
  input  lm_pkg::level_word_t    write_word
);

  logic [1:0][63:0] read_data;

  // the instrument bit picks the macro
  for (genvar instrument = 0; instrument < 2; instrument++) begin : bank
    logic macro_read;
    logic macro_write;

    assign macro_read = read_enable && read_level.instrument == 1'(instrument);
    assign macro_write = write_enable && write_level.instrument == 1'(instrument);

    fakeregfile_128x64 u_regfile (
      .rclk(clk),
      .ren_in(macro_read),
      .raddr_in({read_level.side, read_level.offset}),
      .rdata_out(read_data[instrument]),
      .wclk(clk),
      .wen_in(macro_write),
      .waddr_in({write_level.side, write_level.offset}),
      .wdata_in(write_word),
      .wmask_in({64{1'b1}})
    );
  end

  // read_select comes from a register loaded with the sampled address. Both
  // bits low give a zero word, which is how an unwritten level reads.
  assign read_word = (read_data[0] & {64{read_select[0]}}) | (read_data[1] & {64{read_select[1]}});

endmodule
