// Lane of the flat timing case: one register behind a chain of twelve clock buffers
module rcmc_lane (clk, d, q);
  input clk;
  input d;
  output q;

  wire clock_1;
  wire clock_2;
  wire clock_3;
  wire clock_4;
  wire clock_5;
  wire clock_6;
  wire clock_7;
  wire clock_8;
  wire clock_9;
  wire clock_10;
  wire clock_11;
  wire clock_12;
  wire one;

  sg13g2_buf_1 u_clock_1 (.A(clk), .X(clock_1));
  sg13g2_buf_1 u_clock_2 (.A(clock_1), .X(clock_2));
  sg13g2_buf_1 u_clock_3 (.A(clock_2), .X(clock_3));
  sg13g2_buf_1 u_clock_4 (.A(clock_3), .X(clock_4));
  sg13g2_buf_1 u_clock_5 (.A(clock_4), .X(clock_5));
  sg13g2_buf_1 u_clock_6 (.A(clock_5), .X(clock_6));
  sg13g2_buf_1 u_clock_7 (.A(clock_6), .X(clock_7));
  sg13g2_buf_1 u_clock_8 (.A(clock_7), .X(clock_8));
  sg13g2_buf_1 u_clock_9 (.A(clock_8), .X(clock_9));
  sg13g2_buf_1 u_clock_10 (.A(clock_9), .X(clock_10));
  sg13g2_buf_1 u_clock_11 (.A(clock_10), .X(clock_11));
  sg13g2_buf_1 u_clock_12 (.A(clock_11), .X(clock_12));
  sg13g2_tiehi u_tie (.L_HI(one));
  sg13g2_dfrbpq_1 u_reg (.CLK(clock_12), .D(d), .RESET_B(one), .Q(q));
endmodule
