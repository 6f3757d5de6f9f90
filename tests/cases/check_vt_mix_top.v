module vt_mix_top (
  input  a,
  output y
);

  wire b;
  wire c;
  wire d;

  // two thirds of each block copy are SLVT, so the top with two copies holds half
  BUFx2_ASAP7_75t_R u_input (.A(a), .Y(b));
  vt_mix_block \blocks[0].u_block  (.a(b), .y(c));
  vt_mix_block \blocks[1].u_block  (.a(c), .y(d));
  BUFx2_ASAP7_75t_R u_output (.A(d), .Y(y));

endmodule
