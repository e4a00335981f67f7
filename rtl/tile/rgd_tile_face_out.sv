module rgd_tile_face_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        send,
  input  logic [1:0]  send_kind,
  input  logic [63:0] send_data,
  output logic        valid,
  output logic [1:0]  kind,
  output logic [63:0] data
);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
    end
    else begin
      valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      kind <= 2'd0;
      data <= 64'd0;
    end
    else if (send) begin
      kind <= send_kind;
      data <= send_data;
    end
  end

endmodule
