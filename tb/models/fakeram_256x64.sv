module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [63:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [63:0] mem [0:255];

  // planted fault for the memory test run: +sram_fault=SUFFIX picks the
  // instance whose path ends in SUFFIX, and bit 3 of word 0x5a sticks at 0
  string fault_suffix;
  string own_path;
  bit    faulty;

  initial begin
    faulty = 1'b0;
    own_path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", fault_suffix)) begin
      if (fault_suffix.len() > 0 && fault_suffix.len() <= own_path.len()) begin
        if (own_path.substr(own_path.len() - fault_suffix.len(), own_path.len() - 1) == fault_suffix) begin
          faulty = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
      if (faulty && addr_in == 8'h5a) begin
        rd_out[3] <= 1'b0;
      end
    end
  end

endmodule
