// a netlist that reads well but holds no flip-flop, which make inverter-report
// INVERTER_NETLIST=tests/cases/flop_inverters_no_flops.v must refuse
module garwolin_bmt(d, q);
  input [1:0] d;
  output [1:0] q;
  INVx1_ASAP7_75t_L _000001_  (
    .A(d[0]),
    .Y(q[0])
  );
  BUFx2_ASAP7_75t_L _000002_  (
    .A(d[1]),
    .Y(q[1])
  );
endmodule
