/* Target netlist for tests/scripts/test_transplant_cones.py: r loads the
   same a & s in another form, ~(~a | ~s), whose ~a also feeds t; s drives
   a net of another name than in the donor */
module top(clk, a, q, p);
  input clk;
  input a;
  output q;
  output p;
  wire _3_;
  wire _5_;
  wire _6_;
  wire _7_;
  wire _8_;
  sg13g2_tiehi _9_ (
    .L_HI(_3_)
  );
  sg13g2_dfrbpq_2 \s$_DFF_P_  (
    .Q(_8_),
    .CLK(clk),
    .D(a),
    .RESET_B(_3_)
  );
  sg13g2_inv_1 _10_ (
    .A(a),
    .Y(_5_)
  );
  sg13g2_inv_1 _11_ (
    .A(_8_),
    .Y(_6_)
  );
  sg13g2_nor2_1 _12_ (
    .A(_5_),
    .B(_6_),
    .Y(_7_)
  );
  sg13g2_dfrbpq_1 \r$_DFF_P_  (
    .Q(q),
    .CLK(clk),
    .D(_7_),
    .RESET_B(_3_)
  );
  sg13g2_dfrbpq_1 \t$_DFF_P_  (
    .Q(p),
    .CLK(clk),
    .D(_5_),
    .RESET_B(_3_)
  );
endmodule
