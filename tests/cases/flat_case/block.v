// Flat timing case, block

module flat_block (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire n1;
  wire n2;
  wire n3;
  wire q;

  INVx1_ASAP7_75t_L u_inv1 (.A(din), .Y(n1));
  INVx1_ASAP7_75t_L u_inv2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L u_inv3 (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n3), .QN(q));
  INVx1_ASAP7_75t_L u_inv4 (.A(q), .Y(dout));
endmodule
