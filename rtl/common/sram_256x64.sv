module sram_256x64 (
  input  logic         clk,
  input  logic         rst,

  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata,

  input  logic         test_select,
  input  logic         test_ce,
  input  logic         test_we,
  input  logic [7:0]   test_addr,
  input  logic         test_value,
  input  logic         test_compare,
  input  logic         test_expect,
  output logic         test_fail
);

  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [63:0]  ram_wdata;
  logic         mismatch;

  // test multiplexers
  assign ram_ce = test_select ? test_ce : ce;
  assign ram_we = test_select ? test_we : we;
  assign ram_addr = test_select ? test_addr : addr;
  assign ram_wdata = test_select ? {64{test_value}} : wdata;

  fakeram_256x64 u_ram (
    .rd_out  (rdata),
    .addr_in (ram_addr),
    .we_in   (ram_we),
    .wd_in   (ram_wdata),
    .clk     (clk),
    .ce_in   (ram_ce)
  );

  // The word read in the previous cycle is compared here, next to the macro,
  // so only one fail bit runs back to the test engine.
  assign mismatch = test_expect ? !(&rdata) : |rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      test_fail <= 1'b0;
    end
    else begin
      test_fail <= test_compare && test_ce && mismatch;
    end
  end

endmodule
