module scan_case_block (
  input        clk,
  input        scan_en,
  input  [1:0] scan_in,
  output [1:0] scan_out,
  input        data_in,
  output       data_out
);

  wire first_q;
  wire second_q;
  wire third_q;

  // segment 0 of two flops, segment 1 of one, its output joined by an assignment
  SDFHx1_ASAP7_75t_R u_first (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(first_q));
  SDFHx1_ASAP7_75t_R u_second (.CLK(clk), .D(first_q), .SE(scan_en), .SI(first_q), .QN(second_q));
  BUFx2_ASAP7_75t_R u_scan_out_buffer (.A(second_q), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_R u_third (.CLK(clk), .D(second_q), .SE(scan_en), .SI(scan_in[1]), .QN(third_q));
  assign scan_out[1] = third_q;
  INVx1_ASAP7_75t_R u_data_out (.A(third_q), .Y(data_out));

endmodule
