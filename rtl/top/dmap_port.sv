module dmap_port (
  input  logic        clk,
  input  logic        rst,

  input  logic        write_valid,
  input  logic [7:0]  write_addr,
  input  logic [63:0] write_data,
  output logic        write_grant,

  input  logic        coarse_valid,
  input  logic [7:0]  coarse_addr,
  input  logic        frame_valid,
  input  logic [7:0]  frame_addr,

  output logic        ram_ce,
  output logic        ram_we,
  output logic [7:0]  ram_addr,
  output logic [63:0] ram_wdata,
  input  logic [63:0] ram_rdata,

  output logic        coarse_return,
  output logic        frame_return,
  output logic [63:0] rdata
);

  logic coarse_read;
  logic frame_read;
  logic coarse_issued;
  logic frame_issued;
  logic coarse_output;
  logic frame_output;

  // coarse and frame work on windows of opposite parity, so only the
  // collect write ever waits
  assign frame_read = frame_valid;
  assign coarse_read = coarse_valid && !frame_valid;
  assign write_grant = write_valid && !coarse_valid && !frame_valid;

  // macro inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end
    else begin
      ram_ce <= frame_read || coarse_read || write_grant;
      ram_we <= write_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_read) begin
      ram_addr <= frame_addr;
    end
    else if (coarse_read) begin
      ram_addr <= coarse_addr;
    end
    else if (write_grant) begin
      ram_addr <= write_addr;
      ram_wdata <= write_data;
    end
  end

  // macro output
  always_ff @(posedge clk) begin
    if (rst) begin
      coarse_issued <= 1'b0;
      frame_issued <= 1'b0;
      coarse_output <= 1'b0;
      frame_output <= 1'b0;
      coarse_return <= 1'b0;
      frame_return <= 1'b0;
    end
    else begin
      coarse_issued <= coarse_read;
      frame_issued <= frame_read;
      coarse_output <= coarse_issued;
      frame_output <= frame_issued;
      coarse_return <= coarse_output;
      frame_return <= frame_output;
    end
  end

  always_ff @(posedge clk) begin
    if (coarse_output || frame_output) begin
      rdata <= ram_rdata;
    end
  end

endmodule
