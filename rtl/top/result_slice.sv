module result_slice (
  input  logic        clk,
  input  logic        rst,

  input  logic        tile_valid,
  output logic        tile_ready,
  input  logic [63:0] tile_data,
  input  logic [2:0]  tile_index,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic [2:0]  res_index
);

  logic        skid_valid;
  logic [63:0] skid_data;
  logic [2:0]  skid_index;
  logic        accept;
  logic        advance;
  logic        skid_next;

  // The tile's word is always taken into a register, so neither handshake
  // passes through the slice in the same cycle. The skid entry holds a word
  // taken while the output register waits, and ready falls while it is full.
  assign accept = tile_valid && tile_ready;
  assign advance = !res_valid || res_ready;
  assign skid_next = !advance && (skid_valid || accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      skid_valid <= 1'b0;
      tile_ready <= 1'b0;
    end
    else begin
      if (advance) begin
        res_valid <= skid_valid || accept;
      end
      skid_valid <= skid_next;
      tile_ready <= !skid_next;
    end
  end

  // output word
  always_ff @(posedge clk) begin
    if (advance && skid_valid) begin
      res_data <= skid_data;
      res_index <= skid_index;
    end
    else if (advance && accept) begin
      res_data <= tile_data;
      res_index <= tile_index;
    end
  end

  // skid word
  always_ff @(posedge clk) begin
    if (accept && !advance) begin
      skid_data <= tile_data;
      skid_index <= tile_index;
    end
  end

endmodule
