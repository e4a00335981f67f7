module rgd_tile_result (
  input  logic             clk,
  input  logic             rst,
  input  logic             first,
  input  logic [4:0][63:0] words,
  input  logic             res_ready,
  output logic             res_valid,
  output logic [63:0]      res_data,
  output logic [2:0]       res_index,
  output logic             last_taken
);

  logic        more;
  logic        last;
  logic        took;
  logic        advance;
  logic [2:0]  second_index;
  logic [2:0]  third_index;
  logic [63:0] second_word;
  logic [63:0] third_word;
  logic [63:0] following;
  logic [63:0] after_next;

  // The ready input arrives late, so it selects only between registers.
  // The two words after the one shown are fetched every cycle from the
  // index as it was, and the one after a move is the later of the two.
  assign advance = res_ready && more;
  assign last_taken = res_ready && last;

  assign second_index = res_index + 3'd1;
  assign third_index = first ? 3'd1 : res_index + 3'd2;

  always_comb begin
    case (second_index)
      3'd1: second_word = words[1];
      3'd2: second_word = words[2];
      3'd3: second_word = words[3];
      3'd4: second_word = words[4];
      default: second_word = words[0];
    endcase
  end

  always_comb begin
    case (third_index)
      3'd1: third_word = words[1];
      3'd2: third_word = words[2];
      3'd3: third_word = words[3];
      3'd4: third_word = words[4];
      default: third_word = words[0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      following <= 64'd0;
      after_next <= 64'd0;
    end
    else if (first || res_valid) begin
      following <= second_word;
      after_next <= third_word;
    end
  end

  // shown word
  always_ff @(posedge clk) begin
    if (rst) begin
      res_data <= 64'd0;
      res_index <= 3'd0;
    end
    else if (first) begin
      res_data <= words[0];
      res_index <= 3'd0;
    end
    else if (advance) begin
      res_data <= took ? after_next : following;
      res_index <= second_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      more <= 1'b0;
      last <= 1'b0;
      took <= 1'b0;
    end
    else begin
      took <= first || advance;
      if (first) begin
        res_valid <= 1'b1;
        more <= 1'b1;
        last <= 1'b0;
      end
      else if (advance) begin
        more <= second_index != 3'd4;
        last <= second_index == 3'd4;
      end
      else if (last_taken) begin
        res_valid <= 1'b0;
        last <= 1'b0;
      end
    end
  end

endmodule
