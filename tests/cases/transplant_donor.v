/* Donor netlist for tests/scripts/test_transplant_cones.py: r loads a & s */
module top(clk, a, q, p);
  input clk;
  input a;
  output q;
  output p;
  wire _1_;
  wire _3_;
  wire \s ;
  sg13g2_tiehi _9_ (
    .L_HI(_3_)
  );
  sg13g2_dfrbpq_1 \s$_DFF_P_  (
    .Q(\s ),
    .CLK(clk),
    .D(a),
    .RESET_B(_3_)
  );
  sg13g2_and2_1 _4_ (
    .A(a),
    .B(\s ),
    .X(_1_)
  );
  sg13g2_dfrbpq_1 \r$_DFF_P_  (
    .Q(q),
    .CLK(clk),
    .D(_1_),
    .RESET_B(_3_)
  );
  sg13g2_dfrbpq_1 \t$_DFF_P_  (
    .Q(p),
    .CLK(clk),
    .D(\s ),
    .RESET_B(_3_)
  );
endmodule
