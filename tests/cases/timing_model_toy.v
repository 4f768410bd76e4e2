// Three registered outputs behind zero, one and two buffers, on one clock buffer.
module toy (clk, d, q1, q2, q3);
  input clk;
  input d;
  output q1;
  output q2;
  output q3;
  wire ck;
  wire n2;
  wire n3;
  wire n4;

  sg13g2_buf_8 cb (.A(clk), .X(ck));
  sg13g2_dfrbpq_1 f1 (.CLK(ck), .D(d), .RESET_B(1'b1), .Q(q1));
  sg13g2_dfrbpq_1 f2 (.CLK(ck), .D(d), .RESET_B(1'b1), .Q(n2));
  sg13g2_buf_1 b1 (.A(n2), .X(q2));
  sg13g2_dfrbpq_1 f3 (.CLK(ck), .D(d), .RESET_B(1'b1), .Q(n3));
  sg13g2_buf_1 b2 (.A(n3), .X(n4));
  sg13g2_buf_1 b3 (.A(n4), .X(q3));
endmodule
