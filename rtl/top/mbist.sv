module mbist (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  output logic        running,
  output logic        done,
  output logic        fail,
  output logic [4:0]  fail_index,

  output logic        test_select,
  output logic [21:0] test_ce,
  output logic        test_we,
  output logic [7:0]  test_addr,
  output logic        test_value,
  output logic        test_compare,
  output logic        test_expect,
  input  logic [21:0] test_fail,

  output logic        clock_enable
);

  localparam logic [4:0] LAST_SRAM = 5'd21;

  // March C- runs w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down and r0 up
  localparam logic [2:0] ELEMENT_LAST = 3'd5;
  localparam logic [2:0] ELEMENT_TAIL = 3'd6;

  // A failing read shows at the engine four cycles after it was issued, so
  // each SRAM ends with five idle cycles before the next one starts.
  localparam logic [7:0] TAIL_CYCLES = 8'd5;

  logic [4:0] sram;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic       read_op;
  logic       write_op;
  logic       value;
  logic       last_op;
  logic       read_issued;
  logic       expect_issued;
  logic       fail_seen;

  // operation of the current cycle
  always_comb begin
    read_op = 1'b0;
    write_op = 1'b0;
    value = 1'b0;
    case (element)
      3'd0: begin
        write_op = 1'b1;
        value = 1'b0;
      end
      3'd1, 3'd3: begin
        read_op = !second;
        write_op = second;
        value = second;
      end
      3'd2, 3'd4: begin
        read_op = !second;
        write_op = second;
        value = !second;
      end
      3'd5: begin
        read_op = 1'b1;
        value = 1'b0;
      end
      default: begin
      end
    endcase
  end

  assign last_op = address == 8'hff && (element == 3'd0 || element == ELEMENT_LAST || second);

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      fail_index <= 5'd0;
      sram <= 5'd0;
      element <= 3'd0;
      address <= 8'd0;
      second <= 1'b0;
    end
    else if (start) begin
      running <= 1'b1;
      done <= 1'b0;
      fail <= 1'b0;
      fail_index <= 5'd0;
      sram <= 5'd0;
      element <= 3'd0;
      address <= 8'd0;
      second <= 1'b0;
    end
    else if (running) begin
      if (fail_seen) begin
        running <= 1'b0;
        done <= 1'b1;
        fail <= 1'b1;
        fail_index <= sram;
      end
      else if (element == ELEMENT_TAIL) begin
        if (address == TAIL_CYCLES - 8'd1) begin
          address <= 8'd0;
          element <= 3'd0;
          if (sram == LAST_SRAM) begin
            running <= 1'b0;
            done <= 1'b1;
          end
          else begin
            sram <= sram + 5'd1;
          end
        end
        else begin
          address <= address + 8'd1;
        end
      end
      else begin
        second <= (element == 3'd0 || element == ELEMENT_LAST) ? 1'b0 : !second;
        if (element == 3'd0 || element == ELEMENT_LAST || second) begin
          address <= address + 8'd1;
        end
        if (last_op) begin
          element <= element + 3'd1;
        end
      end
    end
  end

  // SRAM test ports, with the compare one cycle after each read
  always_ff @(posedge clk) begin
    if (rst) begin
      test_select <= 1'b0;
      test_ce <= 22'd0;
      test_we <= 1'b0;
      test_addr <= 8'd0;
      test_value <= 1'b0;
      read_issued <= 1'b0;
      expect_issued <= 1'b0;
      test_compare <= 1'b0;
      test_expect <= 1'b0;
      fail_seen <= 1'b0;
    end
    else begin
      test_select <= running && !fail_seen;
      test_ce <= (running && !fail_seen) ? 22'd1 << sram : 22'd0;
      test_we <= running && write_op;
      test_addr <= (element == 3'd3 || element == 3'd4) ? ~address : address;
      test_value <= value;
      read_issued <= running && read_op;
      expect_issued <= value;
      test_compare <= read_issued;
      test_expect <= expect_issued;
      fail_seen <= running && test_fail != 22'd0;
    end
  end

  assign clock_enable = running || start || test_select || test_compare;

endmodule
