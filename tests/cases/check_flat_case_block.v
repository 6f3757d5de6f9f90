module flat_case_block (
  input  clk,
  input  data_in,
  output data_out
);

  wire first_q;
  wire middle;
  wire second_q;

  DFFHQNx1_ASAP7_75t_R u_first (.CLK(clk), .D(data_in), .QN(first_q));
  BUFx2_ASAP7_75t_R u_middle (.A(first_q), .Y(middle));
  DFFHQNx1_ASAP7_75t_R u_second (.CLK(clk), .D(middle), .QN(second_q));
  BUFx2_ASAP7_75t_R u_out (.A(second_q), .Y(data_out));

endmodule
