// a netlist cut off inside an instance, which make inverter-report
// INVERTER_NETLIST=tests/cases/flop_inverters_cut.v must refuse
module garwolin_bmt(clk, d, q);
  input clk;
  input [1:0] d;
  output [1:0] q;
  wire n0;
  wire n1;
  DFFHQNx1_ASAP7_75t_L \u_dlbus.stage1_n[0]$_DFF_P_  (
    .QN(n0),
    .CLK(clk),
    .D(d[0])
  );
  INVx1_ASAP7_75t_L _000001_  (
    .A(n0),
    .Y(q[0])
  );
  DFFHQNx1_ASAP7_75t_L \u_dlbus.stage1_n[1]$_DFF_P_  (
    .QN(n1),
    .CLK(clk),
