// Flat timing case, top

module flat_top (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire q0;
  wire a;
  wire b;
  wire c;

  DFFHQNx1_ASAP7_75t_L u_launch (.CLK(clk), .D(din), .QN(q0));
  flat_block u_block0 (.clk(clk), .din(q0), .dout(a));
  flat_block u_block1 (.clk(clk), .din(a), .dout(b));
  DFFHQNx1_ASAP7_75t_L u_capture (.CLK(clk), .D(b), .QN(c));
  INVx1_ASAP7_75t_L u_out (.A(c), .Y(dout));
endmodule
