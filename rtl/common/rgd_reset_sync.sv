module rgd_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic released;

  // the synchronizer has no reset of its own
  rgd_sync u_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (reset_n),
    .q   (released)
  );

  // test mode takes the port reset straight through
  assign reset = scan_mode ? !reset_n : !released;

endmodule
