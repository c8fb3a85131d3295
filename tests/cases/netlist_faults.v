// a small netlist in the form of garwolin_bmt's, which the netlist check must
// refuse when run with --width 4 --chains 3 --longest 4

// bit 0 of the pass-through bus is correct, bit 1 has two stages, bit 2 has a
// gate between two stages, and the second stage of bit 3 is behind a clock gate

// chain 0 is too long, chain 1 holds a ring_clk flop, chain 2 runs into a
// spare flop, three flops are in no chain, and most cells are SLVT. The other
// spare flop stands outside the chains, as it should.
module garwolin_bmt(clk, ring_clk, scan_en, dlbus_in, dlbus_out, scan_in, scan_out);
  input clk;
  input ring_clk;
  input scan_en;
  input [3:0] dlbus_in;
  output [3:0] dlbus_out;
  input [2:0] scan_in;
  output [2:0] scan_out;
  wire n0a;
  wire n0b;
  wire n0c;
  wire n1a;
  wire n2a;
  wire n2b;
  wire n2c;
  wire n3a;
  wire n3b;
  wire gclk;
  wire ring_a;
  wire ring_b;
  wire ring_c;
  wire spare_00_low;

  SDFHx1_ASAP7_75t_SL s0_1 (.CLK(clk), .D(dlbus_in[0]), .QN(n0a), .SE(scan_en), .SI(scan_in[0]));
  BUFx2_ASAP7_75t_SL buffer0 (.A(n0a), .Y(n0b));
  SDFHx1_ASAP7_75t_SL s0_2 (.CLK(clk), .D(n0b), .QN(n0c), .SE(scan_en), .SI(n0a));
  SDFHx1_ASAP7_75t_SL s0_3 (.CLK(clk), .D(n0c), .QN(dlbus_out[0]), .SE(scan_en), .SI(n0c));

  SDFHx1_ASAP7_75t_SL s1_1 (.CLK(clk), .D(dlbus_in[1]), .QN(n1a), .SE(scan_en), .SI(dlbus_out[0]));
  SDFHx1_ASAP7_75t_SL s1_2 (.CLK(clk), .D(n1a), .QN(dlbus_out[1]), .SE(scan_en), .SI(n1a));
  BUFx2_ASAP7_75t_SL scan_buffer0 (.A(dlbus_out[1]), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_SL s2_1 (.CLK(clk), .D(dlbus_in[2]), .QN(n2a), .SE(scan_en), .SI(scan_in[1]));
  AND2x2_ASAP7_75t_SL gate2 (.A(n2a), .B(scan_en), .Y(n2b));
  SDFHx1_ASAP7_75t_SL s2_2 (.CLK(clk), .D(n2b), .QN(n2c), .SE(scan_en), .SI(n2a));
  SDFHx1_ASAP7_75t_L s2_3 (.CLK(clk), .D(n2c), .QN(dlbus_out[2]), .SE(scan_en), .SI(1'b0));
  SDFHx1_ASAP7_75t_SL r_1 (.CLK(ring_clk), .D(scan_en), .QN(ring_a), .SE(scan_en), .SI(n2c));

  ICGx1_ASAP7_75t_SL gate3 (.CLK(clk), .ENA(scan_en), .SE(scan_en), .GCLK(gclk));
  SDFHx1_ASAP7_75t_SL s3_1 (.CLK(clk), .D(dlbus_in[3]), .QN(n3a), .SE(scan_en), .SI(ring_a));
  SDFHx1_ASAP7_75t_SL s3_2 (.CLK(gclk), .D(n3a), .QN(n3b), .SE(scan_en), .SI(1'b0));
  SDFHx1_ASAP7_75t_L s3_3 (.CLK(clk), .D(n3b), .QN(dlbus_out[3]), .SE(scan_en), .SI(1'b0));
  BUFx2_ASAP7_75t_SL scan_buffer1 (.A(n3a), .Y(scan_out[1]));

  SDFHx1_ASAP7_75t_SL r_2 (.CLK(ring_clk), .D(ring_a), .QN(ring_b), .SE(scan_en), .SI(scan_in[2]));
  SDFHx1_ASAP7_75t_R spare_00_flop_0 (.CLK(spare_00_low), .D(spare_00_low), .QN(ring_c), .SE(spare_00_low),
    .SI(ring_b));
  BUFx2_ASAP7_75t_SL scan_buffer2 (.A(ring_c), .Y(scan_out[2]));

  TIELOx1_ASAP7_75t_R spare_00_tielo (.L(spare_00_low));
  SDFHx1_ASAP7_75t_R spare_00_flop_1 (.CLK(spare_00_low), .D(spare_00_low), .SE(spare_00_low), .SI(spare_00_low));
endmodule
