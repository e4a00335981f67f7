module rgd_tile_load (
  input  logic        clk,
  input  logic        rst,
  input  logic        ld_valid,
  input  logic [63:0] ld_data,
  input  logic        ld_last,
  input  logic        ld_valid_seen,
  input  logic        cube_active,
  input  logic        begin_cube,
  output logic        ld_ready,
  output logic [7:0]  load_row,
  output logic [63:0] load_data,
  output logic        write_pending,
  output logic        busy
);

  logic       accept;
  logic       wanted;
  logic [2:0] count;
  logic [2:0] row;
  logic       row_last;
  logic       full;

  assign accept = ld_valid && ld_ready;

  // input beat
  always_ff @(posedge clk) begin
    if (rst) begin
      load_data <= 64'd0;
      row <= 3'd0;
      row_last <= 1'b0;
    end
    else if (accept) begin
      load_data <= ld_data;
      row <= count;
      row_last <= ld_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
      count <= 3'd0;
    end
    else begin
      write_pending <= accept;
      if (accept) begin
        count <= ld_last ? 3'd0 : count + 3'd1;
      end
    end
  end

  // back map write, one layer a beat
  always_comb begin
    load_row = 8'd0;
    load_row[row] = write_pending;
  end

  // the back map is full from its last beat until the cube starts
  always_ff @(posedge clk) begin
    if (rst) begin
      full <= 1'b0;
    end
    else if (begin_cube) begin
      full <= 1'b0;
    end
    else if (write_pending && row_last) begin
      full <= 1'b1;
    end
  end

  // Ready is held while a load or a cube is under way, and otherwise follows
  // the registered valid. It falls before the root gate can close, and it
  // rises only on a gated edge.
  assign wanted = ld_valid_seen || cube_active || count != 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      ld_ready <= 1'b0;
    end
    else begin
      ld_ready <= wanted && !full && !(write_pending && row_last) && !(accept && ld_last);
    end
  end

  assign busy = ld_ready || write_pending || full || count != 3'd0;

endmodule
