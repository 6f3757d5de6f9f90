module flat_case (
  input  clk,
  input  data_in,
  output data_out
);

  wire clock_tree;
  wire launch_q;
  wire [1:0] block_out;
  wire capture_in;
  wire capture_q;

  BUFx4_ASAP7_75t_R u_clock_buffer (.A(clk), .Y(clock_tree));
  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clock_tree), .D(data_in), .QN(launch_q));
  flat_case_block \blocks[0].u_block  (.clk(clock_tree), .data_in(launch_q), .data_out(block_out[0]));
  flat_case_block \blocks[1].u_block  (.clk(clock_tree), .data_in(block_out[0]), .data_out(block_out[1]));
  BUFx2_ASAP7_75t_R u_capture_buffer (.A(block_out[1]), .Y(capture_in));
  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(clock_tree), .D(capture_in), .QN(capture_q));
  INVx1_ASAP7_75t_R u_output (.A(capture_q), .Y(data_out));

endmodule
