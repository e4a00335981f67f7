module rgd_tile_control (
  input  logic clk,
  input  logic rst_in,
  input  logic start,
  input  logic ld_valid,
  input  logic scan_mode,
  input  logic busy,
  input  logic cube_end,
  output logic rst,
  output logic ld_valid_seen,
  output logic done,
  output logic gate_enable
);

  logic [2:0] reset_hold;

  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ld_valid_seen <= 1'b0;
    end
    else begin
      ld_valid_seen <= ld_valid;
    end
  end

  // start is taken straight into done, which the sequencer reads as the request
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b1;
    end
    else if (start) begin
      done <= 1'b0;
    end
    else if (cube_end) begin
      done <= 1'b1;
    end
  end

  // Gated registers reset synchronously, so the root gate stays open through
  // the reset and four cycles beyond it.
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_hold <= 3'd4;
    end
    else if (reset_hold != 3'd0) begin
      reset_hold <= reset_hold - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gate_enable <= 1'b1;
    end
    else begin
      gate_enable <= reset_hold != 3'd0 || !done || ld_valid_seen || busy || scan_mode;
    end
  end

endmodule
