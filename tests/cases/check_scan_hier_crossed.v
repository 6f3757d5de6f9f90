module scan_hier_case (
  input        clk_core,
  input        clk_fabric,
  input        data_in,
  input        scan_en,
  input  [2:0] scan_in,
  output [2:0] scan_out,
  output       data_out
);

  wire       head_q;
  wire [1:0] block_scan_out;
  wire       block_data;
  wire       fabric_q;

  // the two chains enter and leave the block by the other segment
  SDFHx1_ASAP7_75t_R u_head (.CLK(clk_core), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(head_q));
  scan_case_block \blocks[0].u_block  (
    .clk(clk_core),
    .scan_en(scan_en),
    .scan_in({head_q, scan_in[1]}),
    .scan_out({block_scan_out[0], block_scan_out[1]}),
    .data_in(data_in),
    .data_out(block_data)
  );
  SDFHx1_ASAP7_75t_R u_tail (.CLK(clk_core), .D(block_data), .SE(scan_en), .SI(block_scan_out[0]), .QN(scan_out[0]));
  BUFx2_ASAP7_75t_R u_scan_out_buffer (.A(block_scan_out[1]), .Y(scan_out[1]));

  // chain 2 on clk_fabric, in the top alone
  SDFHx1_ASAP7_75t_R u_fabric (.CLK(clk_fabric), .D(data_in), .SE(scan_en), .SI(scan_in[2]), .QN(fabric_q));
  INVx1_ASAP7_75t_R u_scan_out_turn (.A(fabric_q), .Y(scan_out[2]));
  BUFx2_ASAP7_75t_R u_data_out (.A(fabric_q), .Y(data_out));

endmodule
