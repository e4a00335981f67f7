module corr_out (
  input  logic         clk,
  input  logic         rst,

  input  logic [5:0]   frame_slot,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_last,
  output logic         space,

  output logic         corr_valid,
  output logic [127:0] corr_data,
  output logic [5:0]   corr_slot,
  output logic         corr_last,
  input  logic         corr_ready,

  output logic         frame_sent,
  output logic         empty,
  output logic         clock_enable
);

  // One whole frame, taken only when the buffer is empty, so backpressure
  // never stops the frame stage midway and all entries share one slot.
  logic [127:0] buffer_data [8];
  logic [5:0]   buffer_slot;
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   count;
  logic         advance;

  assign space = count == 4'd0;
  assign advance = count != 4'd0 && (!corr_valid || corr_ready);

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      buffer_data[write_pointer] <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && write_pointer == 3'd0) begin
      buffer_slot <= frame_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end
    else begin
      if (beat_valid) begin
        write_pointer <= beat_last ? 3'd0 : write_pointer + 3'd1;
      end
      if (advance) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + 4'(beat_valid) - 4'(advance);
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      corr_valid <= 1'b0;
      corr_data <= 128'd0;
      corr_slot <= 6'd0;
      corr_last <= 1'b0;
    end
    else if (advance) begin
      corr_valid <= 1'b1;
      corr_data <= buffer_data[read_pointer];
      corr_slot <= buffer_slot;
      corr_last <= read_pointer == 3'd7;
    end
    else if (corr_ready) begin
      corr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_sent <= 1'b0;
    end
    else begin
      frame_sent <= corr_valid && corr_ready && corr_last;
    end
  end

  assign empty = count == 4'd0 && !corr_valid;

  assign clock_enable = !empty || beat_valid || frame_sent;

endmodule
