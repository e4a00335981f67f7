module win_stage #(
  parameter logic [3:0] LOW_INDEX = 4'd0,
  parameter bit         WEST = 1'b1
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         request_valid_in,
  input  logic         request_write_in,
  input  logic         request_tag_in,
  input  logic [3:0]   request_index_in,
  input  logic [7:0]   request_addr_in,
  input  logic [127:0] request_data_in,
  output logic         request_valid,
  output logic         request_write,
  output logic         request_tag,
  output logic [3:0]   request_index,
  output logic [7:0]   request_addr,
  output logic [127:0] request_data,

  output logic         ram_ce_low,
  output logic         ram_ce_high,
  input  logic [127:0] ram_rdata_low,
  input  logic [127:0] ram_rdata_high,

  input  logic         return_valid_in,
  input  logic         return_tag_in,
  input  logic [127:0] return_data_in,
  output logic         return_valid,
  output logic         return_tag,
  output logic [127:0] return_data
);

  localparam logic [3:0] HIGH_INDEX = LOW_INDEX | 4'd1;

  logic hit_low;
  logic hit_high;
  logic beyond;
  logic read_low;
  logic read_high;
  logic read_tag;

  assign hit_low = request_index_in == LOW_INDEX;
  assign hit_high = request_index_in == HIGH_INDEX;

  // west stages count down from the middle, east stages count up, and the
  // outermost stage passes nothing on
  if (WEST && LOW_INDEX == 4'd0 || !WEST && HIGH_INDEX == 4'd15) begin : g_outer
    assign beyond = 1'b0;
    assign request_valid = 1'b0;
  end
  else begin : g_inner
    if (WEST) begin : g_west
      assign beyond = request_index_in < LOW_INDEX;
    end
    else begin : g_east
      assign beyond = request_index_in > HIGH_INDEX;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        request_valid <= 1'b0;
      end
      else begin
        request_valid <= request_valid_in && beyond;
      end
    end
  end

  // request register, which also drives the pair
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce_low <= 1'b0;
      ram_ce_high <= 1'b0;
    end
    else begin
      ram_ce_low <= request_valid_in && hit_low;
      ram_ce_high <= request_valid_in && hit_high;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid_in && (beyond || hit_low || hit_high)) begin
      request_write <= request_write_in;
      request_tag <= request_tag_in;
      request_index <= request_index_in;
      request_addr <= request_addr_in;
      request_data <= request_data_in;
    end
  end

  // return select
  always_ff @(posedge clk) begin
    if (rst) begin
      read_low <= 1'b0;
      read_high <= 1'b0;
      return_valid <= 1'b0;
    end
    else begin
      read_low <= ram_ce_low && !request_write;
      read_high <= ram_ce_high && !request_write;
      return_valid <= read_low || read_high || return_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    read_tag <= request_tag;
  end

  // at most one of the three is valid
  always_ff @(posedge clk) begin
    if (read_low || read_high || return_valid_in) begin
      return_tag <= (read_tag && (read_low || read_high)) || (return_tag_in && return_valid_in);
      return_data <= ({128{read_low}} & ram_rdata_low) | ({128{read_high}} & ram_rdata_high)
                   | ({128{return_valid_in}} & return_data_in);
    end
  end

endmodule
