module flat_shift_gate (
  input  clk,
  input  scan_en,
  input  scan_in,
  input  enable,
  input  data_in,
  output scan_out
);

  wire gated_clk;
  wire first_q;
  wire second_q;

  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R u_first (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in), .QN(first_q));
  SDFHx1_ASAP7_75t_R u_second (.CLK(gated_clk), .D(data_in), .SE(scan_en), .SI(first_q), .QN(second_q));
  INVx1_ASAP7_75t_R u_output (.A(second_q), .Y(scan_out));

endmodule
