module flat_reset (
  input  clk,
  input  rst_n,
  input  data_in,
  output flag_out
);

  wire high;
  wire first_qn;
  wire first_q;
  wire reset_qn;
  wire state_qn;

  TIEHIx1_ASAP7_75t_R u_tie (.H(high));
  DFFASRHQNx1_ASAP7_75t_R u_sync_first (.CLK(clk), .D(high), .RESETN(rst_n), .SETN(high), .QN(first_qn));
  INVx1_ASAP7_75t_R u_sync_invert (.A(first_qn), .Y(first_q));
  DFFASRHQNx1_ASAP7_75t_R u_sync_second (.CLK(clk), .D(first_q), .RESETN(rst_n), .SETN(high), .QN(reset_qn));
  DFFHQNx1_ASAP7_75t_R u_state (.CLK(clk), .D(data_in), .QN(state_qn));
  NOR2x1_ASAP7_75t_R u_flag (.A(state_qn), .B(reset_qn), .Y(flag_out));

endmodule
