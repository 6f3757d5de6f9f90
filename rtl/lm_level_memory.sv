module lm_level_memory (
  input  logic                   clk,
  input  logic                   read_enable,
  input  lm_pkg::level_address_t read_level,
  input  logic [1:0]             read_select,
  output lm_pkg::level_word_t    read_word,
  input  logic                   write_enable,
  input  lm_pkg::level_address_t write_level,
  input  lm_pkg::level_word_t    write_word,
  input  logic                   update_write_enable,
  input  lm_pkg::level_address_t update_write_level,
  input  lm_pkg::level_word_t    update_write_word,
  input  lm_pkg::level_word_t    update_write_mask
);

  logic [1:0][63:0] read_data;

  // The instrument bit picks the macro. An update writes only the fields
  // that it changes, at an edge at which no event writes its macro.
  for (genvar instrument = 0; instrument < 2; instrument++) begin : bank
    logic event_write;
    logic macro_read;
    logic macro_write;
    lm_pkg::level_address_t macro_write_level;
    lm_pkg::level_word_t    macro_write_word;
    lm_pkg::level_word_t    macro_write_mask;

    assign macro_read = read_enable && read_level.instrument == 1'(instrument);
    assign event_write = write_enable && write_level.instrument == 1'(instrument);
    assign macro_write = event_write || (update_write_enable && update_write_level.instrument == 1'(instrument));
    assign macro_write_level = event_write ? write_level : update_write_level;
    assign macro_write_word = event_write ? write_word : update_write_word;
    assign macro_write_mask = event_write ? '1 : update_write_mask;

    fakeregfile_128x64 u_regfile (
      .rclk(clk),
      .ren_in(macro_read),
      .raddr_in({read_level.side, read_level.offset}),
      .rdata_out(read_data[instrument]),
      .wclk(clk),
      .wen_in(macro_write),
      .waddr_in({macro_write_level.side, macro_write_level.offset}),
      .wdata_in(macro_write_word),
      .wmask_in(macro_write_mask)
    );
  end

  // The selects come from registers loaded with the sampled address. Both
  // bits low give a zero word, which is how an unwritten level reads.
  assign read_word = (read_data[0] & {64{read_select[0]}}) | (read_data[1] & {64{read_select[1]}});

endmodule
