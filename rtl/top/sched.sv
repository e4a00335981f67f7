module sched (
  input  logic        clk,
  input  logic        rst,

  input  logic        window_valid,
  input  logic [5:0]  window_slot,
  input  logic        window_half,
  input  logic        window_first,

  input  logic        carry_done_valid,
  input  logic [5:0]  carry_done_slot,
  output logic [63:0] carry_pending,

  output logic        load_start,
  output logic [5:0]  load_slot,
  output logic        load_half,
  output logic        load_first,
  input  logic        load_done,

  input  logic [7:0]  tile_done,
  input  logic [2:0]  ctrl_radius,
  input  logic        collect_busy,
  output logic        tile_start,
  output logic [2:0]  tile_radius,
  output logic [5:0]  start_slot,
  output logic        start_half,
  output logic        start_first,
  output logic [2:0]  start_sequence,

  output logic        idle,
  output logic        clock_enable
);

  typedef enum logic [1:0] {
    BACK_EMPTY,
    BACK_LOADING,
    BACK_FULL
  } back_t;

  logic [7:0]  queue [64];
  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic [6:0]  stored;
  logic        refill;

  logic        head_valid;
  logic [5:0]  head_slot;
  logic        head_half;
  logic        head_first;
  logic        dequeue;

  back_t       back;
  logic [7:0]  tiles_done;
  logic        start_now;
  logic [2:0]  sequence_number;

  // queue of complete windows, at most one per slot
  always_ff @(posedge clk) begin
    if (window_valid) begin
      queue[write_pointer] <= {window_first, window_half, window_slot};
    end
  end

  assign refill = (!head_valid || dequeue) && stored != 7'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      stored <= 7'd0;
    end
    else begin
      if (window_valid) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (refill) begin
        read_pointer <= read_pointer + 6'd1;
      end
      stored <= stored + 7'(window_valid) - 7'(refill);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end
    else if (refill) begin
      head_valid <= 1'b1;
    end
    else if (dequeue) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      {head_first, head_half, head_slot} <= queue[read_pointer];
    end
  end

  // the head waits for the carry of its slot's previous window
  assign dequeue = head_valid && !carry_pending[head_slot] && back == BACK_EMPTY;

  for (genvar s = 0; s < 64; s++) begin : g_carry
    always_ff @(posedge clk) begin
      if (rst) begin
        carry_pending[s] <= 1'b0;
      end
      else if (dequeue && head_slot == 6'(s)) begin
        carry_pending[s] <= 1'b1;
      end
      else if (carry_done_valid && carry_done_slot == 6'(s)) begin
        carry_pending[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_start <= 1'b0;
    end
    else begin
      load_start <= dequeue;
    end
  end

  always_ff @(posedge clk) begin
    if (dequeue) begin
      load_slot <= head_slot;
      load_half <= head_half;
      load_first <= head_first;
    end
  end

  // back buffers of the tiles
  always_ff @(posedge clk) begin
    tiles_done <= tile_done;
  end

  assign start_now = back == BACK_FULL && tiles_done == 8'hff && !collect_busy && !tile_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      back <= BACK_EMPTY;
      tile_start <= 1'b0;
      sequence_number <= 3'd0;
    end
    else begin
      tile_start <= start_now;
      if (dequeue) begin
        back <= BACK_LOADING;
      end
      else if (load_done) begin
        back <= BACK_FULL;
      end
      else if (start_now) begin
        back <= BACK_EMPTY;
      end
      if (start_now) begin
        sequence_number <= sequence_number + 3'd1;
      end
    end
  end

  // radius and window taken at the start
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_radius <= 3'd0;
    end
    else if (start_now) begin
      tile_radius <= ctrl_radius;
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      start_slot <= load_slot;
      start_half <= load_half;
      start_first <= load_first;
      start_sequence <= sequence_number;
    end
  end

  assign idle = stored == 7'd0 && !head_valid && back == BACK_EMPTY && !load_start && !tile_start;

  assign clock_enable = !idle || window_valid || carry_done_valid;

endmodule
