module scan_chain_case (
  input        clk_core,
  input        clk_fabric,
  input        data_in,
  input        enable,
  input        scan_en,
  input  [1:0] scan_in,
  output [1:0] scan_out,
  output       data_out
);

  wire [3:0] state;
  wire       first_in;
  wire       third_in;
  wire       fourth_in;
  wire       next_data;
  wire       gated_clock;

  // chain 0 on clk_core, one flop behind a clock gate and an inverter between the second and third
  BUFx2_ASAP7_75t_R u_scan_in_buffer (.A(scan_in[0]), .Y(first_in));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk_core), .ENA(enable), .SE(scan_en), .GCLK(gated_clock));
  SDFHx1_ASAP7_75t_R u_first (.CLK(clk_core), .D(data_in), .SE(scan_en), .SI(first_in), .QN(state[0]));
  SDFHx1_ASAP7_75t_R u_second (.CLK(gated_clock), .D(state[0]), .SE(scan_en), .SI(data_in), .QN(state[1]));
  INVx1_ASAP7_75t_R u_turn (.A(state[1]), .Y(third_in));
  SDFHx1_ASAP7_75t_R u_third (.CLK(clk_core), .D(next_data), .SE(scan_en), .SI(third_in), .QN(state[2]));
  BUFx2_ASAP7_75t_R u_scan_out_buffer (.A(state[2]), .Y(scan_out[0]));
  NAND2xp5_ASAP7_75t_R u_logic (.A(state[1]), .B(data_in), .Y(next_data));

  // chain 1 on clk_fabric, entered through an inverter
  INVx1_ASAP7_75t_R u_scan_in_turn (.A(scan_in[1]), .Y(fourth_in));
  SDFHx1_ASAP7_75t_R u_fourth (.CLK(clk_fabric), .D(next_data), .SE(scan_en), .SI(fourth_in), .QN(state[3]));
  SDFHx1_ASAP7_75t_R u_fifth (.CLK(clk_fabric), .D(state[2]), .SE(scan_en), .SI(state[3]), .QN(scan_out[1]));
  INVx1_ASAP7_75t_R u_output (.A(state[3]), .Y(data_out));

endmodule
