module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);
endmodule

module TIEHIx1_ASAP7_75t_L (
  output H
);
endmodule

module TIELOx1_ASAP7_75t_L (
  output L
);
endmodule
