module level_read_case (
  input  clk,
  input  address_in,
  output leak
);

  wire [63:0] data;
  wire [63:0] pool_data;
  wire [6:0] address;
  wire [63:0] registered;
  wire buffered;

  fakeregfile_128x64 u_regfile (
    .rclk(clk),
    .wclk(clk),
    .ren_in(1'b1),
    .raddr_in(address),
    .rdata_out(data),
    .wen_in(1'b0),
    .waddr_in(7'd0),
    .wdata_in(64'd0),
    .wmask_in(64'd0)
  );

  fakeram7_128x64 u_pool (
    .clk(clk),
    .ce_in(1'b1),
    .we_in(1'b1),
    .addr_in(7'd0),
    .wd_in({63'd0, data[2]}),
    .rd_out(pool_data)
  );

  BUFx2_ASAP7_75t_R u_data_buffer (.A(data[0]), .Y(buffered));
  INVx1_ASAP7_75t_R u_leak (.A(data[1]), .Y(leak));
  BUFx2_ASAP7_75t_R u_address_buffer (.A(address_in), .Y(address[0]));
  BUFx2_ASAP7_75t_R u_pool_address (.A(pool_data[0]), .Y(address[1]));

  DFFHQNx1_ASAP7_75t_R u_read_0 (.CLK(clk), .D(buffered), .QN(registered[0]));
  DFFHQNx1_ASAP7_75t_R u_read_3 (.CLK(clk), .D(data[3]), .QN(registered[3]));
  DFFHQNx1_ASAP7_75t_R u_read_4 (.CLK(clk), .D(data[4]), .QN(registered[4]));
  DFFHQNx1_ASAP7_75t_R u_read_5 (.CLK(clk), .D(data[5]), .QN(registered[5]));
  DFFHQNx1_ASAP7_75t_R u_read_6 (.CLK(clk), .D(data[6]), .QN(registered[6]));
  DFFHQNx1_ASAP7_75t_R u_read_7 (.CLK(clk), .D(data[7]), .QN(registered[7]));
  DFFHQNx1_ASAP7_75t_R u_read_8 (.CLK(clk), .D(data[8]), .QN(registered[8]));
  DFFHQNx1_ASAP7_75t_R u_read_9 (.CLK(clk), .D(data[9]), .QN(registered[9]));
  DFFHQNx1_ASAP7_75t_R u_read_10 (.CLK(clk), .D(data[10]), .QN(registered[10]));
  DFFHQNx1_ASAP7_75t_R u_read_11 (.CLK(clk), .D(data[11]), .QN(registered[11]));
  DFFHQNx1_ASAP7_75t_R u_read_12 (.CLK(clk), .D(data[12]), .QN(registered[12]));
  DFFHQNx1_ASAP7_75t_R u_read_13 (.CLK(clk), .D(data[13]), .QN(registered[13]));
  DFFHQNx1_ASAP7_75t_R u_read_14 (.CLK(clk), .D(data[14]), .QN(registered[14]));
  DFFHQNx1_ASAP7_75t_R u_read_15 (.CLK(clk), .D(data[15]), .QN(registered[15]));
  DFFHQNx1_ASAP7_75t_R u_read_16 (.CLK(clk), .D(data[16]), .QN(registered[16]));
  DFFHQNx1_ASAP7_75t_R u_read_17 (.CLK(clk), .D(data[17]), .QN(registered[17]));
  DFFHQNx1_ASAP7_75t_R u_read_18 (.CLK(clk), .D(data[18]), .QN(registered[18]));
  DFFHQNx1_ASAP7_75t_R u_read_19 (.CLK(clk), .D(data[19]), .QN(registered[19]));
  DFFHQNx1_ASAP7_75t_R u_read_20 (.CLK(clk), .D(data[20]), .QN(registered[20]));
  DFFHQNx1_ASAP7_75t_R u_read_21 (.CLK(clk), .D(data[21]), .QN(registered[21]));
  DFFHQNx1_ASAP7_75t_R u_read_22 (.CLK(clk), .D(data[22]), .QN(registered[22]));
  DFFHQNx1_ASAP7_75t_R u_read_23 (.CLK(clk), .D(data[23]), .QN(registered[23]));
  DFFHQNx1_ASAP7_75t_R u_read_24 (.CLK(clk), .D(data[24]), .QN(registered[24]));
  DFFHQNx1_ASAP7_75t_R u_read_25 (.CLK(clk), .D(data[25]), .QN(registered[25]));
  DFFHQNx1_ASAP7_75t_R u_read_26 (.CLK(clk), .D(data[26]), .QN(registered[26]));
  DFFHQNx1_ASAP7_75t_R u_read_27 (.CLK(clk), .D(data[27]), .QN(registered[27]));
  DFFHQNx1_ASAP7_75t_R u_read_28 (.CLK(clk), .D(data[28]), .QN(registered[28]));
  DFFHQNx1_ASAP7_75t_R u_read_29 (.CLK(clk), .D(data[29]), .QN(registered[29]));
  DFFHQNx1_ASAP7_75t_R u_read_30 (.CLK(clk), .D(data[30]), .QN(registered[30]));
  DFFHQNx1_ASAP7_75t_R u_read_31 (.CLK(clk), .D(data[31]), .QN(registered[31]));
  DFFHQNx1_ASAP7_75t_R u_read_32 (.CLK(clk), .D(data[32]), .QN(registered[32]));
  DFFHQNx1_ASAP7_75t_R u_read_33 (.CLK(clk), .D(data[33]), .QN(registered[33]));
  DFFHQNx1_ASAP7_75t_R u_read_34 (.CLK(clk), .D(data[34]), .QN(registered[34]));
  DFFHQNx1_ASAP7_75t_R u_read_35 (.CLK(clk), .D(data[35]), .QN(registered[35]));
  DFFHQNx1_ASAP7_75t_R u_read_36 (.CLK(clk), .D(data[36]), .QN(registered[36]));
  DFFHQNx1_ASAP7_75t_R u_read_37 (.CLK(clk), .D(data[37]), .QN(registered[37]));
  DFFHQNx1_ASAP7_75t_R u_read_38 (.CLK(clk), .D(data[38]), .QN(registered[38]));
  DFFHQNx1_ASAP7_75t_R u_read_39 (.CLK(clk), .D(data[39]), .QN(registered[39]));
  DFFHQNx1_ASAP7_75t_R u_read_40 (.CLK(clk), .D(data[40]), .QN(registered[40]));
  DFFHQNx1_ASAP7_75t_R u_read_41 (.CLK(clk), .D(data[41]), .QN(registered[41]));
  DFFHQNx1_ASAP7_75t_R u_read_42 (.CLK(clk), .D(data[42]), .QN(registered[42]));
  DFFHQNx1_ASAP7_75t_R u_read_43 (.CLK(clk), .D(data[43]), .QN(registered[43]));
  DFFHQNx1_ASAP7_75t_R u_read_44 (.CLK(clk), .D(data[44]), .QN(registered[44]));
  DFFHQNx1_ASAP7_75t_R u_read_45 (.CLK(clk), .D(data[45]), .QN(registered[45]));
  DFFHQNx1_ASAP7_75t_R u_read_46 (.CLK(clk), .D(data[46]), .QN(registered[46]));
  DFFHQNx1_ASAP7_75t_R u_read_47 (.CLK(clk), .D(data[47]), .QN(registered[47]));
  DFFHQNx1_ASAP7_75t_R u_read_48 (.CLK(clk), .D(data[48]), .QN(registered[48]));
  DFFHQNx1_ASAP7_75t_R u_read_49 (.CLK(clk), .D(data[49]), .QN(registered[49]));
  DFFHQNx1_ASAP7_75t_R u_read_50 (.CLK(clk), .D(data[50]), .QN(registered[50]));
  DFFHQNx1_ASAP7_75t_R u_read_51 (.CLK(clk), .D(data[51]), .QN(registered[51]));
  DFFHQNx1_ASAP7_75t_R u_read_52 (.CLK(clk), .D(data[52]), .QN(registered[52]));
  DFFHQNx1_ASAP7_75t_R u_read_53 (.CLK(clk), .D(data[53]), .QN(registered[53]));
  DFFHQNx1_ASAP7_75t_R u_read_54 (.CLK(clk), .D(data[54]), .QN(registered[54]));
  DFFHQNx1_ASAP7_75t_R u_read_55 (.CLK(clk), .D(data[55]), .QN(registered[55]));
  DFFHQNx1_ASAP7_75t_R u_read_56 (.CLK(clk), .D(data[56]), .QN(registered[56]));
  DFFHQNx1_ASAP7_75t_R u_read_57 (.CLK(clk), .D(data[57]), .QN(registered[57]));
  DFFHQNx1_ASAP7_75t_R u_read_58 (.CLK(clk), .D(data[58]), .QN(registered[58]));
  DFFHQNx1_ASAP7_75t_R u_read_59 (.CLK(clk), .D(data[59]), .QN(registered[59]));
  DFFHQNx1_ASAP7_75t_R u_read_60 (.CLK(clk), .D(data[60]), .QN(registered[60]));
  DFFHQNx1_ASAP7_75t_R u_read_61 (.CLK(clk), .D(data[61]), .QN(registered[61]));
  ICGx1_ASAP7_75t_R u_read_62 (.CLK(clk), .ENA(data[62]), .SE(1'b0), .GCLK(registered[62]));
  ICGx1_ASAP7_75t_R u_read_63 (.CLK(data[63]), .ENA(1'b1), .SE(1'b0), .GCLK(registered[63]));
  DFFHQNx1_ASAP7_75t_R u_address_2 (.CLK(clk), .D(registered[2]), .QN(address[2]));
  DFFHQNx1_ASAP7_75t_R u_address_3 (.CLK(clk), .D(registered[3]), .QN(address[3]));
  DFFHQNx1_ASAP7_75t_R u_address_4 (.CLK(clk), .D(registered[4]), .QN(address[4]));
  DFFHQNx1_ASAP7_75t_R u_address_5 (.CLK(clk), .D(registered[5]), .QN(address[5]));
  DFFHQNx1_ASAP7_75t_R u_address_6 (.CLK(clk), .D(registered[6]), .QN(address[6]));

endmodule
