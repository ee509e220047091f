// Input of the kit update's synthesized-netlist mapping (flow/eco/synth_update.py):
// two banned cells, one escaped instance name and one allowed SLVT cell.
module tiny (a, b, clk, q);
  input a;
  input b;
  input clk;
  output q;
  wire n1;
  wire n2;
  AND2x2_ASAP7_75t_SL _1_ (
    .A(a),
    .B(b),
    .Y(n1)
  );
  NAND2x1_ASAP7_75t_SL \u_keep.kept$_x_  (
    .A(n1),
    .B(b),
    .Y(n2)
  );
  DFFHQNx1_ASAP7_75t_SL \q_reg$_DFF_P_  (
    .CLK(clk),
    .D(n2),
    .QN(q)
  );
endmodule
