module rgd_tile_face_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        present,
  input  logic        port_valid,
  input  logic [1:0]  port_kind,
  input  logic [63:0] port_data,
  input  logic        consume,
  output logic        valid,
  output logic [1:0]  kind,
  output logic [63:0] data
);

  logic arrival;

  // A face without a neighbour takes nothing, so its data stays zero and
  // reserves no site.
  assign arrival = port_valid && present;

  // a message stays valid until the sequencer has used it
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
    end
    else if (arrival) begin
      valid <= 1'b1;
    end
    else if (consume) begin
      valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      kind <= 2'd0;
      data <= 64'd0;
    end
    else if (arrival) begin
      kind <= port_kind;
      data <= port_data;
    end
  end

endmodule
