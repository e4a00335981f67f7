module rgd_lockup (
  input  logic clk,
  input  logic d,
  output logic q
);

  // transparent while clk is low
  DLLx1_ASAP7_75t_R u_cell (
    .Q   (q),
    .D   (d),
    .CLK (clk)
  );

endmodule
