// Deliberate test fault for the threshold-flavour check: the second instance uses positional connections, which the netlist reader must refuse.
module vt_syntax (a, b, y);
  input a;
  input b;
  output y;
  wire n1;

  NAND2xp5_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R g2 (n1, y);
endmodule
