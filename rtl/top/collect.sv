module collect (
  input  logic             clk,
  input  logic             rst,

  input  logic             start,
  input  logic [5:0]       start_slot,
  input  logic             start_half,
  input  logic             start_first,
  input  logic [2:0]       start_sequence,
  output logic             busy,

  input  logic [7:0]       res_valid,
  input  logic [7:0][63:0] res_data,
  input  logic [7:0][2:0]  res_index,
  output logic [7:0]       res_ready,

  output logic             write_valid,
  output logic [1:0]       write_sram,
  output logic [7:0]       write_addr,
  output logic [63:0]      write_data,
  input  logic             write_grant,

  output logic             coarse_valid,
  output logic [5:0]       coarse_slot,
  output logic             coarse_half,
  output logic             coarse_first,
  output logic [2:0]       coarse_sequence,
  input  logic             coarse_accept,

  output logic             latency_valid,
  output logic [7:0]       latency,

  output logic             clock_enable
);

  logic [5:0]  buffer_word [2];
  logic [63:0] buffer_data [2];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  buffer_count;
  logic [2:0]  ready_count;

  logic        taking;
  logic [2:0]  tile;
  logic        last_word;
  logic        transfer;
  logic        taking_next;
  logic [2:0]  tile_next;
  logic        allow_next;
  logic [5:0]  written;
  logic [7:0]  elapsed;

  // words in tile order within each index, one tile at a time
  assign transfer = taking && res_valid[tile] && res_ready[tile];
  assign last_word = tile == 3'd7 && res_index[tile] == 3'd4;
  assign taking_next = taking && !(transfer && last_word);
  assign tile_next = transfer ? tile + 3'd1 : tile;

  // same skid rule as the syndrome input, so the writes may be held off
  assign ready_count = 3'(buffer_count) + 3'(res_ready != 8'd0) - 3'(write_grant);
  assign allow_next = taking_next && ready_count <= 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      taking <= 1'b0;
      tile <= 3'd0;
      res_ready <= 8'd0;
    end
    else if (start) begin
      busy <= 1'b1;
      taking <= 1'b1;
      tile <= 3'd0;
      res_ready <= 8'd1;
    end
    else begin
      if (coarse_valid && coarse_accept) begin
        busy <= 1'b0;
      end
      taking <= taking_next;
      tile <= tile_next;
      res_ready <= allow_next ? 8'd1 << tile_next : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      coarse_slot <= start_slot;
      coarse_half <= start_half;
      coarse_first <= start_first;
      coarse_sequence <= start_sequence;
    end
  end

  // write buffer
  always_ff @(posedge clk) begin
    if (transfer) begin
      buffer_word[write_pointer] <= {res_index[tile], tile};
      buffer_data[write_pointer] <= res_data[tile];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      buffer_count <= 2'd0;
      written <= 6'd0;
    end
    else begin
      if (transfer) begin
        write_pointer <= !write_pointer;
      end
      if (write_grant) begin
        read_pointer <= !read_pointer;
      end
      buffer_count <= buffer_count + 2'(transfer) - 2'(write_grant);
      if (start) begin
        written <= 6'd0;
      end
      else if (write_grant) begin
        written <= written + 6'd1;
      end
    end
  end

  // tile i word k goes to record word 8k + i of the sequence parity's SRAM
  assign write_valid = buffer_count != 2'd0;
  assign write_sram = coarse_sequence[0] ? 2'b10 : 2'b01;
  assign write_addr = {coarse_sequence[2:1], buffer_word[read_pointer]};
  assign write_data = buffer_data[read_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      coarse_valid <= 1'b0;
    end
    else if (coarse_valid && coarse_accept) begin
      coarse_valid <= 1'b0;
    end
    else if (busy && !taking && written == 6'd40) begin
      coarse_valid <= 1'b1;
    end
  end

  // cycles from start to the last result word
  always_ff @(posedge clk) begin
    if (rst) begin
      elapsed <= 8'd0;
      latency_valid <= 1'b0;
    end
    else begin
      if (start) begin
        elapsed <= 8'd1;
      end
      else if (taking && elapsed != 8'hff) begin
        elapsed <= elapsed + 8'd1;
      end
      latency_valid <= transfer && last_word;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer && last_word) begin
      latency <= elapsed;
    end
  end

  assign clock_enable = busy || start || latency_valid;

endmodule
