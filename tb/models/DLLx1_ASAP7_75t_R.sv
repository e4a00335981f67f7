module DLLx1_ASAP7_75t_R (
  output logic Q,
  input  logic D,
  input  logic CLK
);

  logic held;

  always_latch begin
    if (!CLK) begin
      held = D;
    end
  end

  assign Q = held;

endmodule
