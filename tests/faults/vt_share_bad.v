// Deliberate test fault for the threshold-flavour check: SLVT share over 35%, an SLVT flop, an LVT clock buffer found by tracing and an SLVT one found by its CTS name.
module vt_fault (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire clk_leaf;
  wire q;
  wire n1;
  wire n2;
  wire [63:0] read_data;

  BUFx4_ASAP7_75t_L rebuffer_7 (.A(clk), .Y(clk_leaf));
  BUFx2_ASAP7_75t_SL clkbuf_0_clk (.A(clk), .Y());
  DFFHQNx1_ASAP7_75t_SL state_reg (.CLK(clk_leaf), .D(n2), .QN(q));
  DFFHQNx1_ASAP7_75t_R spare_reg (.CLK(clk_leaf), .D(n1), .QN());
  NAND2xp5_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
  NOR2xp33_ASAP7_75t_SL g2 (.A(n1), .B(q), .Y(n2));
  INVx1_ASAP7_75t_SL g3 (.A(n2), .Y(y));
  fakeram_256x64 u_macro (.clk(clk), .ce_in(1'b0), .we_in(1'b0), .addr_in(8'h00), .wd_in(64'h0), .rd_out(read_data));
  TAPCELL_ASAP7_75t_R tap_1 ();
  FILLERxp5_ASAP7_75t_R fill_1 ();
  DECAPx1_ASAP7_75t_R decap_1 ();
endmodule
