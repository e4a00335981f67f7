module win_arbiter (
  input  logic         clk,
  input  logic         rst,

  input  logic         input_valid,
  input  logic [3:0]   input_index,
  input  logic [7:0]   input_addr,
  input  logic [127:0] input_data,

  input  logic         carry_write_valid,
  input  logic [3:0]   carry_write_index,
  input  logic [7:0]   carry_write_addr,
  input  logic [127:0] carry_write_data,
  output logic         carry_write_grant,

  input  logic         carry_read_valid,
  input  logic [3:0]   carry_read_index,
  input  logic [7:0]   carry_read_addr,
  output logic         carry_read_grant,

  input  logic         load_read_valid,
  input  logic [3:0]   load_read_index,
  input  logic [7:0]   load_read_addr,
  output logic         load_read_grant,

  output logic         bus_valid,
  output logic         bus_write,
  output logic         bus_tag,
  output logic [3:0]   bus_index,
  output logic [7:0]   bus_addr,
  output logic [127:0] bus_data,

  input  logic         west_valid,
  input  logic         west_tag,
  input  logic [127:0] west_data,
  input  logic         east_valid,
  input  logic         east_tag,
  input  logic [127:0] east_data,

  output logic         load_return_valid,
  output logic         carry_return_valid,
  output logic [127:0] return_data,

  output logic         busy
);

  localparam logic TAG_LOAD = 1'b0;
  localparam logic TAG_CARRY = 1'b1;

  logic [3:0] last_return;
  logic [3:0] flight;
  logic       carry_read_fits;
  logic       load_read_fits;
  logic       read_grant;
  logic [2:0] read_pair;
  logic       return_valid;
  logic       return_tag;

  // A read of the pair k stages out returns 5 + 2k cycles after its grant.
  // A read is granted only if it returns after every read before it, so
  // returns keep their order and never meet on the way in.
  function automatic logic [3:0] return_delay(input logic [2:0] pair);
    logic [1:0] stage;
    stage = pair[2] ? pair[1:0] : ~pair[1:0];
    return 4'd5 + {1'b0, stage, 1'b0};
  endfunction

  assign carry_read_fits = return_delay(carry_read_index[3:1]) > last_return;
  assign load_read_fits = return_delay(load_read_index[3:1]) > last_return;

  // input write, then carry write, then reads
  assign carry_write_grant = carry_write_valid && !input_valid;
  assign carry_read_grant = carry_read_valid && carry_read_fits && !input_valid && !carry_write_valid;
  assign load_read_grant = load_read_valid && load_read_fits && !input_valid && !carry_write_valid && !carry_read_grant;
  assign read_grant = carry_read_grant || load_read_grant;
  assign read_pair = carry_read_grant ? carry_read_index[3:1] : load_read_index[3:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_valid <= 1'b0;
    end
    else begin
      bus_valid <= input_valid || carry_write_grant || read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid) begin
      bus_write <= 1'b1;
      bus_tag <= TAG_LOAD;
      bus_index <= input_index;
      bus_addr <= input_addr;
      bus_data <= input_data;
    end
    else if (carry_write_grant) begin
      bus_write <= 1'b1;
      bus_tag <= TAG_CARRY;
      bus_index <= carry_write_index;
      bus_addr <= carry_write_addr;
      bus_data <= carry_write_data;
    end
    else if (carry_read_grant) begin
      bus_write <= 1'b0;
      bus_tag <= TAG_CARRY;
      bus_index <= carry_read_index;
      bus_addr <= carry_read_addr;
    end
    else if (load_read_grant) begin
      bus_write <= 1'b0;
      bus_tag <= TAG_LOAD;
      bus_index <= load_read_index;
      bus_addr <= load_read_addr;
    end
  end

  // cycles until the last granted read is back
  always_ff @(posedge clk) begin
    if (rst) begin
      last_return <= 4'd0;
    end
    else if (read_grant) begin
      last_return <= return_delay(read_pair) - 4'd1;
    end
    else if (last_return != 4'd0) begin
      last_return <= last_return - 4'd1;
    end
  end

  // the chain clock runs until the farthest request has passed
  always_ff @(posedge clk) begin
    if (rst) begin
      flight <= 4'd0;
    end
    else if (input_valid || carry_write_grant || read_grant) begin
      flight <= 4'd12;
    end
    else if (flight != 4'd0) begin
      flight <= flight - 4'd1;
    end
  end

  assign busy = input_valid || carry_write_valid || carry_read_valid || load_read_valid || flight != 4'd0;

  // returns from both halves
  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 1'b0;
    end
    else begin
      return_valid <= west_valid || east_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (west_valid) begin
      return_tag <= west_tag;
      return_data <= west_data;
    end
    else if (east_valid) begin
      return_tag <= east_tag;
      return_data <= east_data;
    end
  end

  assign load_return_valid = return_valid && return_tag == TAG_LOAD;
  assign carry_return_valid = return_valid && return_tag == TAG_CARRY;

endmodule
