module rgd_top #(
  parameter int CUBE_EDGE = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         syn_valid,
  output logic         syn_ready,
  input  logic [127:0] syn_data,
  input  logic [5:0]   syn_slot,
  input  logic         syn_last,

  output logic         corr_valid,
  input  logic         corr_ready,
  output logic [127:0] corr_data,
  output logic [5:0]   corr_slot,
  output logic         corr_last,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int L = CUBE_EDGE;
  localparam int X_EDGES = L * 4 * L;
  localparam int Y_EDGES = 2 * L * 2 * L;
  localparam int EAST_EDGES = (L / 2 + 1) / 2;

  // An odd edge gives coarse blocks of unequal size at the tile walls and 9
  // needs more checks than a round carries, so elaboration stops on a module
  // that does not exist.
  if (CUBE_EDGE != 6 && CUBE_EDGE != 8) begin : g_edge_check
    rgd_top_cube_edge_must_be_6_or_8 u_unsupported_cube_edge ();
  end

  // clocks and resets
  logic                  clk_always;
  logic                  clk_input;
  logic                  clk_load;
  logic                  clk_sched;
  logic                  clk_collect;
  logic                  clk_coarse;
  logic                  clk_frame;
  logic                  clk_output;
  logic                  clk_chain;
  logic                  clk_record;
  logic                  clk_test;
  logic                  reset_input;
  logic                  reset_load;
  logic                  reset_sched;
  logic                  reset_collect;
  logic                  reset_coarse;
  logic                  reset_frame;
  logic                  reset_output;
  logic                  reset_chain;
  logic                  reset_record;
  logic                  reset_test;
  logic                  reset_bank;
  logic                  reset_memory;
  logic [7:0]            tile_reset;
  logic                  core_reset_state;
  logic                  apb_reset;

  logic                  input_enable;
  logic                  load_enable;
  logic                  sched_enable;
  logic                  collect_enable;
  logic                  coarse_enable;
  logic                  frame_enable;
  logic                  output_enable;
  logic                  chain_enable;
  logic                  test_clock_enable;

  // configuration
  logic                  request;
  logic                  request_write;
  logic [9:0]            request_addr;
  logic [31:0]           request_wdata;
  logic                  acknowledge;
  logic [31:0]           response_rdata;
  logic                  response_error;
  logic [63:0]           slot_live;
  logic [63:0]           slot_start;
  logic [63:0]           slot_busy;
  logic [63:0]           input_busy;
  logic [63:0]           carry_pending;
  logic [63:0]           frame_holding;
  logic [2:0]            ctrl_radius;
  logic                  pipeline_empty;
  logic                  test_start;
  logic                  test_running;
  logic                  test_done;
  logic                  test_failed;
  logic [4:0]            test_index;

  // input
  logic                  storing;
  logic                  dropped;
  logic                  malformed;
  logic                  window_valid;
  logic [5:0]            window_slot;
  logic                  window_half;
  logic                  window_first;
  logic                  input_write_valid;
  logic [3:0]            input_write_index;
  logic [7:0]            input_write_addr;
  logic [127:0]          input_write_data;

  // load
  logic                  load_start;
  logic [5:0]            load_slot;
  logic                  load_half;
  logic                  load_first;
  logic                  load_busy;
  logic                  load_done;
  logic                  load_read_valid;
  logic [3:0]            load_read_index;
  logic [7:0]            load_read_addr;
  logic                  load_read_grant;
  logic                  load_return_valid;
  logic                  loaded_valid;
  logic [5:0]            loaded_slot;
  logic                  loaded_half;
  logic                  sched_idle;

  // tiles
  logic [7:0]            ld_valid;
  logic [7:0]            ld_ready;
  logic [7:0][63:0]      ld_data;
  logic                  ld_last;
  logic                  tile_start;
  logic [2:0]            tile_radius;
  logic [7:0]            tile_done;
  logic [7:0]            tile_res_valid;
  logic [7:0]            tile_res_ready;
  logic [7:0][63:0]      tile_res_data;
  logic [7:0][2:0]       tile_res_index;
  logic [7:0]            res_valid;
  logic [7:0]            res_ready;
  logic [7:0][63:0]      res_data;
  logic [7:0][2:0]       res_index;
  logic [7:0]            face_e_o_valid;
  logic [7:0][1:0]       face_e_o_kind;
  logic [7:0][63:0]      face_e_o_data;
  logic [7:0]            face_e_i_valid;
  logic [7:0][1:0]       face_e_i_kind;
  logic [7:0][63:0]      face_e_i_data;
  logic [7:0]            face_w_o_valid;
  logic [7:0][1:0]       face_w_o_kind;
  logic [7:0][63:0]      face_w_o_data;
  logic [7:0]            face_w_i_valid;
  logic [7:0][1:0]       face_w_i_kind;
  logic [7:0][63:0]      face_w_i_data;
  logic [7:0]            face_s_o_valid;
  logic [7:0][1:0]       face_s_o_kind;
  logic [7:0][63:0]      face_s_o_data;
  logic [7:0]            face_s_i_valid;
  logic [7:0][1:0]       face_s_i_kind;
  logic [7:0][63:0]      face_s_i_data;
  logic [7:0][7:0]       tile_scan_in;
  logic [7:0][7:0]       tile_scan_out;

  // window record
  logic [5:0]            start_slot;
  logic                  start_half;
  logic                  start_first;
  logic [2:0]            start_sequence;
  logic                  collect_busy;
  logic                  collect_write_valid;
  logic [1:0]            collect_write_sram;
  logic [7:0]            collect_write_addr;
  logic [63:0]           collect_write_data;
  logic [1:0]            collect_write_grant;
  logic                  latency_valid;
  logic [7:0]            latency;
  logic                  coarse_valid;
  logic [5:0]            coarse_slot;
  logic                  coarse_half;
  logic                  coarse_first;
  logic [2:0]            coarse_sequence;
  logic                  coarse_accept;
  logic                  coarse_busy;
  logic [1:0]            coarse_read_valid;
  logic [7:0]            coarse_read_addr;
  logic [1:0]            frame_read_valid;
  logic [7:0]            frame_read_addr;
  logic [1:0]            dmap_ce;
  logic [1:0]            dmap_we;
  logic [1:0][7:0]       dmap_addr;
  logic [1:0][63:0]      dmap_wdata;
  logic [1:0][63:0]      dmap_rdata;
  logic [1:0]            coarse_return;
  logic [1:0]            frame_return;
  logic [1:0][63:0]      record_data;

  // frame
  logic                  frame_valid;
  logic [5:0]            frame_slot;
  logic                  frame_half;
  logic                  frame_first;
  logic [2:0]            frame_sequence;
  logic [X_EDGES-1:0]    coarse_x_edges;
  logic [Y_EDGES-1:0]    coarse_y_edges;
  logic [EAST_EDGES-1:0] coarse_east_edges;
  logic                  frame_accept;
  logic                  frame_busy;
  logic                  carry_read_valid;
  logic [3:0]            carry_index;
  logic [7:0]            carry_read_addr;
  logic                  carry_read_grant;
  logic                  carry_write_valid;
  logic [7:0]            carry_write_addr;
  logic [127:0]          carry_write_data;
  logic                  carry_write_grant;
  logic                  carry_return_valid;
  logic [127:0]          chain_return_data;
  logic                  carry_done_valid;
  logic [5:0]            carry_done_slot;
  logic [3:0]            frame_ce;
  logic                  frame_we;
  logic [7:0]            frame_addr;
  logic [63:0]           frame_wdata;
  logic [3:0][63:0]      frame_rdata;
  logic [5:0]            update_slot;
  logic                  output_space;

  // output
  logic                  beat_valid;
  logic [127:0]          beat_data;
  logic                  beat_last;
  logic                  frame_sent;
  logic                  output_empty;

  // window SRAM chain, index 0 next to the middle
  logic                  bus_valid;
  logic                  bus_write;
  logic                  bus_tag;
  logic [3:0]            bus_index;
  logic [7:0]            bus_addr;
  logic [127:0]          bus_data;
  logic [4:0]            west_request_valid;
  logic [4:0]            west_request_write;
  logic [4:0]            west_request_tag;
  logic [4:0][3:0]       west_request_index;
  logic [4:0][7:0]       west_request_addr;
  logic [4:0][127:0]     west_request_data;
  logic [4:0]            west_return_valid;
  logic [4:0]            west_return_tag;
  logic [4:0][127:0]     west_return_data;
  logic [4:0]            east_request_valid;
  logic [4:0]            east_request_write;
  logic [4:0]            east_request_tag;
  logic [4:0][3:0]       east_request_index;
  logic [4:0][7:0]       east_request_addr;
  logic [4:0][127:0]     east_request_data;
  logic [4:0]            east_return_valid;
  logic [4:0]            east_return_tag;
  logic [4:0][127:0]     east_return_data;
  logic [15:0]           win_ce;
  logic [7:0]            pair_write;
  logic [7:0][7:0]       pair_addr;
  logic [7:0][127:0]     pair_data;
  logic [15:0][127:0]    win_rdata;

  // memory test
  logic                  test_select;
  logic [21:0]           test_ce;
  logic                  test_we;
  logic [7:0]            test_addr;
  logic                  test_value;
  logic                  test_compare;
  logic                  test_expect;
  logic [21:0]           test_fail;

  clk_rst u_clk_rst (
    .clk                (clk),
    .pclk               (pclk),
    .rst_n              (rst_n),
    .presetn            (presetn),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .input_enable       (input_enable),
    .load_enable        (load_enable),
    .sched_enable       (sched_enable),
    .collect_enable     (collect_enable),
    .coarse_enable      (coarse_enable),
    .frame_enable       (frame_enable),
    .output_enable      (output_enable),
    .chain_enable       (chain_enable),
    .record_enable      (collect_enable || coarse_enable || frame_enable),
    .memory_test_enable (test_clock_enable),
    .clk_always         (clk_always),
    .clk_input          (clk_input),
    .clk_load           (clk_load),
    .clk_sched          (clk_sched),
    .clk_collect        (clk_collect),
    .clk_coarse         (clk_coarse),
    .clk_frame          (clk_frame),
    .clk_output         (clk_output),
    .clk_chain          (clk_chain),
    .clk_record         (clk_record),
    .clk_test           (clk_test),
    .reset_input        (reset_input),
    .reset_load         (reset_load),
    .reset_sched        (reset_sched),
    .reset_collect      (reset_collect),
    .reset_coarse       (reset_coarse),
    .reset_frame        (reset_frame),
    .reset_output       (reset_output),
    .reset_chain        (reset_chain),
    .reset_record       (reset_record),
    .reset_test         (reset_test),
    .reset_bank         (reset_bank),
    .reset_memory       (reset_memory),
    .tile_reset         (tile_reset),
    .core_reset_state   (core_reset_state),
    .apb_reset          (apb_reset)
  );

  // configuration
  apb_if u_apb_if (
    .pclk           (pclk),
    .rst            (apb_reset),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .paddr          (apb_paddr),
    .pwdata         (apb_pwdata),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .core_reset     (core_reset_state)
  );

  assign pipeline_empty = !storing && sched_idle && !load_busy && !collect_busy && !coarse_busy && !frame_busy && output_empty;

  // A slot is busy from its open round until its last window has left the
  // frame stage, through the pending load, the pending carry and the frame
  // stage itself.
  assign frame_holding = frame_busy ? 64'd1 << update_slot : 64'd0;
  assign slot_busy = input_busy | carry_pending | frame_holding;

  reg_bank #(
    .CUBE_EDGE (CUBE_EDGE)
  ) u_reg_bank (
    .clk            (clk_always),
    .rst            (reset_bank),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .slot_live      (slot_live),
    .slot_start     (slot_start),
    .slot_busy      (slot_busy),
    .radius         (ctrl_radius),
    .pipeline_empty (pipeline_empty),
    .dropped        (dropped),
    .malformed      (malformed),
    .frame_sent     (frame_sent),
    .latency_valid  (latency_valid),
    .latency        (latency),
    .test_start     (test_start),
    .test_running   (test_running),
    .test_done      (test_done),
    .test_fail      (test_failed),
    .test_index     (test_index)
  );

  // input
  syn_in u_syn_in (
    .clk_always     (clk_always),
    .clk            (clk_input),
    .rst            (reset_input),
    .syn_valid      (syn_valid),
    .syn_ready      (syn_ready),
    .syn_data       (syn_data),
    .syn_slot       (syn_slot),
    .syn_last       (syn_last),
    .slot_live      (slot_live),
    .slot_start     (slot_start),
    .test_running   (test_running),
    .loaded_valid   (loaded_valid),
    .loaded_slot    (loaded_slot),
    .loaded_half    (loaded_half),
    .window_valid   (window_valid),
    .window_slot    (window_slot),
    .window_half    (window_half),
    .window_first   (window_first),
    .write_valid    (input_write_valid),
    .write_index    (input_write_index),
    .write_addr     (input_write_addr),
    .write_data     (input_write_data),
    .slot_busy      (input_busy),
    .storing        (storing),
    .dropped        (dropped),
    .malformed      (malformed),
    .clock_enable   (input_enable)
  );

  // scheduler and load
  sched u_sched (
    .clk              (clk_sched),
    .rst              (reset_sched),
    .window_valid     (window_valid),
    .window_slot      (window_slot),
    .window_half      (window_half),
    .window_first     (window_first),
    .carry_done_valid (carry_done_valid),
    .carry_done_slot  (carry_done_slot),
    .carry_pending    (carry_pending),
    .load_start       (load_start),
    .load_slot        (load_slot),
    .load_half        (load_half),
    .load_first       (load_first),
    .load_done        (load_done),
    .tile_done        (tile_done),
    .ctrl_radius      (ctrl_radius),
    .collect_busy     (collect_busy),
    .tile_start       (tile_start),
    .tile_radius      (tile_radius),
    .start_slot       (start_slot),
    .start_half       (start_half),
    .start_first      (start_first),
    .start_sequence   (start_sequence),
    .idle             (sched_idle),
    .clock_enable     (sched_enable)
  );

  loader #(
    .CUBE_EDGE (CUBE_EDGE)
  ) u_loader (
    .clk          (clk_load),
    .rst          (reset_load),
    .start        (load_start),
    .start_slot   (load_slot),
    .start_half   (load_half),
    .start_first  (load_first),
    .busy         (load_busy),
    .done         (load_done),
    .read_valid   (load_read_valid),
    .read_index   (load_read_index),
    .read_addr    (load_read_addr),
    .read_grant   (load_read_grant),
    .return_valid (load_return_valid),
    .return_data  (chain_return_data),
    .loaded_valid (loaded_valid),
    .loaded_slot  (loaded_slot),
    .loaded_half  (loaded_half),
    .ld_valid     (ld_valid),
    .ld_data      (ld_data),
    .ld_last      (ld_last),
    .ld_ready     (ld_ready),
    .clock_enable (load_enable)
  );

  // window SRAM request chain
  win_arbiter u_win_arbiter (
    .clk                (clk_chain),
    .rst                (reset_chain),
    .input_valid        (input_write_valid),
    .input_index        (input_write_index),
    .input_addr         (input_write_addr),
    .input_data         (input_write_data),
    .carry_write_valid  (carry_write_valid),
    .carry_write_index  (carry_index),
    .carry_write_addr   (carry_write_addr),
    .carry_write_data   (carry_write_data),
    .carry_write_grant  (carry_write_grant),
    .carry_read_valid   (carry_read_valid),
    .carry_read_index   (carry_index),
    .carry_read_addr    (carry_read_addr),
    .carry_read_grant   (carry_read_grant),
    .load_read_valid    (load_read_valid),
    .load_read_index    (load_read_index),
    .load_read_addr     (load_read_addr),
    .load_read_grant    (load_read_grant),
    .bus_valid          (bus_valid),
    .bus_write          (bus_write),
    .bus_tag            (bus_tag),
    .bus_index          (bus_index),
    .bus_addr           (bus_addr),
    .bus_data           (bus_data),
    .west_valid         (west_return_valid[0]),
    .west_tag           (west_return_tag[0]),
    .west_data          (west_return_data[0]),
    .east_valid         (east_return_valid[0]),
    .east_tag           (east_return_tag[0]),
    .east_data          (east_return_data[0]),
    .load_return_valid  (load_return_valid),
    .carry_return_valid (carry_return_valid),
    .return_data        (chain_return_data),
    .busy               (chain_enable)
  );

  assign west_request_valid[0] = bus_valid;
  assign west_request_write[0] = bus_write;
  assign west_request_tag[0] = bus_tag;
  assign west_request_index[0] = bus_index;
  assign west_request_addr[0] = bus_addr;
  assign west_request_data[0] = bus_data;
  assign east_request_valid[0] = bus_valid;
  assign east_request_write[0] = bus_write;
  assign east_request_tag[0] = bus_tag;
  assign east_request_index[0] = bus_index;
  assign east_request_addr[0] = bus_addr;
  assign east_request_data[0] = bus_data;
  assign west_return_valid[4] = 1'b0;
  assign west_return_tag[4] = 1'b0;
  assign west_return_data[4] = '0;
  assign east_return_valid[4] = 1'b0;
  assign east_return_tag[4] = 1'b0;
  assign east_return_data[4] = '0;

  // stage j serves the pair u_win_(6-2j), u_win_(7-2j) to the west and the
  // pair u_win_(8+2j), u_win_(9+2j) to the east
  for (genvar j = 0; j < 4; j++) begin : g_chain
    localparam int WEST_PAIR = 3 - j;
    localparam int EAST_PAIR = 4 + j;

    win_stage #(
      .LOW_INDEX (4'(2 * WEST_PAIR)),
      .WEST      (1'b1)
    ) u_west_stage (
      .clk              (clk_chain),
      .rst              (reset_chain),
      .request_valid_in (west_request_valid[j]),
      .request_write_in (west_request_write[j]),
      .request_tag_in   (west_request_tag[j]),
      .request_index_in (west_request_index[j]),
      .request_addr_in  (west_request_addr[j]),
      .request_data_in  (west_request_data[j]),
      .request_valid    (west_request_valid[j+1]),
      .request_write    (west_request_write[j+1]),
      .request_tag      (west_request_tag[j+1]),
      .request_index    (west_request_index[j+1]),
      .request_addr     (west_request_addr[j+1]),
      .request_data     (west_request_data[j+1]),
      .ram_ce_low       (win_ce[2*WEST_PAIR]),
      .ram_ce_high      (win_ce[2*WEST_PAIR+1]),
      .ram_rdata_low    (win_rdata[2*WEST_PAIR]),
      .ram_rdata_high   (win_rdata[2*WEST_PAIR+1]),
      .return_valid_in  (west_return_valid[j+1]),
      .return_tag_in    (west_return_tag[j+1]),
      .return_data_in   (west_return_data[j+1]),
      .return_valid     (west_return_valid[j]),
      .return_tag       (west_return_tag[j]),
      .return_data      (west_return_data[j])
    );

    win_stage #(
      .LOW_INDEX (4'(2 * EAST_PAIR)),
      .WEST      (1'b0)
    ) u_east_stage (
      .clk              (clk_chain),
      .rst              (reset_chain),
      .request_valid_in (east_request_valid[j]),
      .request_write_in (east_request_write[j]),
      .request_tag_in   (east_request_tag[j]),
      .request_index_in (east_request_index[j]),
      .request_addr_in  (east_request_addr[j]),
      .request_data_in  (east_request_data[j]),
      .request_valid    (east_request_valid[j+1]),
      .request_write    (east_request_write[j+1]),
      .request_tag      (east_request_tag[j+1]),
      .request_index    (east_request_index[j+1]),
      .request_addr     (east_request_addr[j+1]),
      .request_data     (east_request_data[j+1]),
      .ram_ce_low       (win_ce[2*EAST_PAIR]),
      .ram_ce_high      (win_ce[2*EAST_PAIR+1]),
      .ram_rdata_low    (win_rdata[2*EAST_PAIR]),
      .ram_rdata_high   (win_rdata[2*EAST_PAIR+1]),
      .return_valid_in  (east_return_valid[j+1]),
      .return_tag_in    (east_return_tag[j+1]),
      .return_data_in   (east_return_data[j+1]),
      .return_valid     (east_return_valid[j]),
      .return_tag       (east_return_tag[j]),
      .return_data      (east_return_data[j])
    );

    assign pair_write[WEST_PAIR] = west_request_write[j+1];
    assign pair_addr[WEST_PAIR] = west_request_addr[j+1];
    assign pair_data[WEST_PAIR] = west_request_data[j+1];
    assign pair_write[EAST_PAIR] = east_request_write[j+1];
    assign pair_addr[EAST_PAIR] = east_request_addr[j+1];
    assign pair_data[EAST_PAIR] = east_request_data[j+1];
  end

  // window SRAMs, west to east
  sram_256x128 u_win_0 (
    .clk          (clk_always),
    .rst          (reset_memory),
    .ce           (win_ce[0]),
    .we           (pair_write[0]),
    .addr         (pair_addr[0]),
    .wdata        (pair_data[0]),
    .rdata        (win_rdata[0]),
    .test_select  (test_select),
    .test_ce      (test_ce[0]),
    .test_we      (test_we),
    .test_addr    (test_addr),
    .test_value   (test_value),
    .test_compare (test_compare),
    .test_expect  (test_expect),
    .test_fail    (test_fail[0])
  );

  sram_256x128 u_win_1 (
    .clk          (clk_always),
    .rst          (reset_memory),
    .ce           (win_ce[1]),
    .we           (pair_write[0]),
    .addr         (pair_addr[0]),
    .wdata        (pair_data[0]),
    .rdata        (win_rdata[1]),
    .test_select  (test_select),
    .test_ce      (test_ce[1]),
    .test_we      (test_we),
    .test_addr    (test_addr),
    .test_value   (test_value),
    .test_compare (test_compare),
    .test_expect  (test_expect),
    .test_fail    (test_fail[1])
  );

  sram_256x128 u_win_2 (
    .clk          (clk_always),
    .rst          (reset_memory),
    .ce           (win_ce[2]),
    .we           (pair_write[1]),
    .addr         (pair_addr[1]),
    .wdata        (pair_data[1]),
    .rdata        (win_rdata[2]),
    .test_select  (test_select),
    .test_ce      (test_ce[2]),
    .test_we      (test_we),
    .test_addr    (test_addr),
    .test_value   (test_value),
    .test_compare (test_compare),
    .test_expect  (test_expect),
    .test_fail    (test_fail[2])
  );

  sram_256x128 u_win_3 (
    .clk          (clk_always),
    .rst          (reset_memory),
    .ce           (win_ce[3]),
    .we           (pair_write[1]),
    .addr         (pair_addr[1]),
    .wdata        (pair_data[1]),
    .rdata        (win_rdata[3]),
    .test_select  (test_select),
    .test_ce      (test_ce[3]),
    .test_we      (test_we),
    .test_addr    (test_addr),
    .test_value   (test_value),
    .test_compare (test_compare),
    .test_expect  (test_expect),
    .test_fail    (test_fail[3])
  );

  sram_256x128 u_win_4 (
    .clk          (clk_always),
    .rst          (reset_memory),
    .ce           (win_ce[4]),
    .we           (pair_write[2]),
    .addr         (pair_addr[2]),
    .wdata        (pair_data[2]),
    .rdata        (win_rdata[4]),
    .test_select  (test_select),
    .test_ce      (test_ce[4]),
    .test_we      (test_we),
    .test_addr    (test_addr),
    .test_value   (test_value),
    .test_compare (test_compare),
    .test_expect  (test_expect),
    .test_fail    (test_fail[4])
  );

  sram_256x128 u_win_5 (
    .clk          (clk_always),
    .rst          (reset_memory),
    .ce           (win_ce[5]),
    .we           (pair_write[2]),
    .addr         (pair_addr[2]),
    .wdata        (pair_data[2]),
    .rdata        (win_rdata[5]),
    .test_select  (test_select),
    .test_ce      (test_ce[5]),
    .test_we      (test_we),
    .test_addr    (test_addr),
    .test_value   (test_value),
    .test_compare (test_compare),
    .test_expect  (test_expect),
    .test_fail    (test_fail[5])
  );

  sram_256x128 u_win_6 (
    .clk          (clk_always),
    .rst          (reset_memory),
    .ce           (win_ce[6]),
    .we           (pair_write[3]),
    .addr         (pair_addr[3]),
    .wdata        (pair_data[3]),
    .rdata        (win_rdata[6]),
    .test_select  (test_select),
    .test_ce      (test_ce[6]),
    .test_we      (test_we),
    .test_addr    (test_addr),
    .test_value   (test_value),
    .test_compare (test_compare),
    .test_expect  (test_expect),
    .test_fail    (test_fail[6])
  );

  sram_256x128 u_win_7 (
    .clk          (clk_always),
    .rst          (reset_memory),
    .ce           (win_ce[7]),
    .we           (pair_write[3]),
    .addr         (pair_addr[3]),
    .wdata        (pair_data[3]),
    .rdata        (win_rdata[7]),
    .test_select  (test_select),
    .test_ce      (test_ce[7]),
    .test_we      (test_we),
    .test_addr    (test_addr),
    .test_value   (test_value),
    .test_compare (test_compare),
    .test_expect  (test_expect),
    .test_fail    (test_fail[7])
  );

  sram_256x128 u_win_8 (
    .clk          (clk_always),
    .rst          (reset_memory),
    .ce           (win_ce[8]),
    .we           (pair_write[4]),
    .addr         (pair_addr[4]),
    .wdata        (pair_data[4]),
    .rdata        (win_rdata[8]),
    .test_select  (test_select),
    .test_ce      (test_ce[8]),
    .test_we      (test_we),
    .test_addr    (test_addr),
    .test_value   (test_value),
    .test_compare (test_compare),
    .test_expect  (test_expect),
    .test_fail    (test_fail[8])
  );

  sram_256x128 u_win_9 (
    .clk          (clk_always),
    .rst          (reset_memory),
    .ce           (win_ce[9]),
    .we           (pair_write[4]),
    .addr         (pair_addr[4]),
    .wdata        (pair_data[4]),
    .rdata        (win_rdata[9]),
    .test_select  (test_select),
    .test_ce      (test_ce[9]),
    .test_we      (test_we),
    .test_addr    (test_addr),
    .test_value   (test_value),
    .test_compare (test_compare),
    .test_expect  (test_expect),
    .test_fail    (test_fail[9])
  );

  sram_256x128 u_win_10 (
    .clk          (clk_always),
    .rst          (reset_memory),
    .ce           (win_ce[10]),
    .we           (pair_write[5]),
    .addr         (pair_addr[5]),
    .wdata        (pair_data[5]),
    .rdata        (win_rdata[10]),
    .test_select  (test_select),
    .test_ce      (test_ce[10]),
    .test_we      (test_we),
    .test_addr    (test_addr),
    .test_value   (test_value),
    .test_compare (test_compare),
    .test_expect  (test_expect),
    .test_fail    (test_fail[10])
  );

  sram_256x128 u_win_11 (
    .clk          (clk_always),
    .rst          (reset_memory),
    .ce           (win_ce[11]),
    .we           (pair_write[5]),
    .addr         (pair_addr[5]),
    .wdata        (pair_data[5]),
    .rdata        (win_rdata[11]),
    .test_select  (test_select),
    .test_ce      (test_ce[11]),
    .test_we      (test_we),
    .test_addr    (test_addr),
    .test_value   (test_value),
    .test_compare (test_compare),
    .test_expect  (test_expect),
    .test_fail    (test_fail[11])
  );

  sram_256x128 u_win_12 (
    .clk          (clk_always),
    .rst          (reset_memory),
    .ce           (win_ce[12]),
    .we           (pair_write[6]),
    .addr         (pair_addr[6]),
    .wdata        (pair_data[6]),
    .rdata        (win_rdata[12]),
    .test_select  (test_select),
    .test_ce      (test_ce[12]),
    .test_we      (test_we),
    .test_addr    (test_addr),
    .test_value   (test_value),
    .test_compare (test_compare),
    .test_expect  (test_expect),
    .test_fail    (test_fail[12])
  );

  sram_256x128 u_win_13 (
    .clk          (clk_always),
    .rst          (reset_memory),
    .ce           (win_ce[13]),
    .we           (pair_write[6]),
    .addr         (pair_addr[6]),
    .wdata        (pair_data[6]),
    .rdata        (win_rdata[13]),
    .test_select  (test_select),
    .test_ce      (test_ce[13]),
    .test_we      (test_we),
    .test_addr    (test_addr),
    .test_value   (test_value),
    .test_compare (test_compare),
    .test_expect  (test_expect),
    .test_fail    (test_fail[13])
  );

  sram_256x128 u_win_14 (
    .clk          (clk_always),
    .rst          (reset_memory),
    .ce           (win_ce[14]),
    .we           (pair_write[7]),
    .addr         (pair_addr[7]),
    .wdata        (pair_data[7]),
    .rdata        (win_rdata[14]),
    .test_select  (test_select),
    .test_ce      (test_ce[14]),
    .test_we      (test_we),
    .test_addr    (test_addr),
    .test_value   (test_value),
    .test_compare (test_compare),
    .test_expect  (test_expect),
    .test_fail    (test_fail[14])
  );

  sram_256x128 u_win_15 (
    .clk          (clk_always),
    .rst          (reset_memory),
    .ce           (win_ce[15]),
    .we           (pair_write[7]),
    .addr         (pair_addr[7]),
    .wdata        (pair_data[7]),
    .rdata        (win_rdata[15]),
    .test_select  (test_select),
    .test_ce      (test_ce[15]),
    .test_we      (test_we),
    .test_addr    (test_addr),
    .test_value   (test_value),
    .test_compare (test_compare),
    .test_expect  (test_expect),
    .test_fail    (test_fail[15])
  );

  // window records and frames
  sram_256x64 u_dmap_0 (
    .clk          (clk_always),
    .rst          (reset_memory),
    .ce           (dmap_ce[0]),
    .we           (dmap_we[0]),
    .addr         (dmap_addr[0]),
    .wdata        (dmap_wdata[0]),
    .rdata        (dmap_rdata[0]),
    .test_select  (test_select),
    .test_ce      (test_ce[16]),
    .test_we      (test_we),
    .test_addr    (test_addr),
    .test_value   (test_value),
    .test_compare (test_compare),
    .test_expect  (test_expect),
    .test_fail    (test_fail[16])
  );

  sram_256x64 u_dmap_1 (
    .clk          (clk_always),
    .rst          (reset_memory),
    .ce           (dmap_ce[1]),
    .we           (dmap_we[1]),
    .addr         (dmap_addr[1]),
    .wdata        (dmap_wdata[1]),
    .rdata        (dmap_rdata[1]),
    .test_select  (test_select),
    .test_ce      (test_ce[17]),
    .test_we      (test_we),
    .test_addr    (test_addr),
    .test_value   (test_value),
    .test_compare (test_compare),
    .test_expect  (test_expect),
    .test_fail    (test_fail[17])
  );

  sram_256x64 u_frame_0 (
    .clk          (clk_always),
    .rst          (reset_memory),
    .ce           (frame_ce[0]),
    .we           (frame_we),
    .addr         (frame_addr),
    .wdata        (frame_wdata),
    .rdata        (frame_rdata[0]),
    .test_select  (test_select),
    .test_ce      (test_ce[18]),
    .test_we      (test_we),
    .test_addr    (test_addr),
    .test_value   (test_value),
    .test_compare (test_compare),
    .test_expect  (test_expect),
    .test_fail    (test_fail[18])
  );

  sram_256x64 u_frame_1 (
    .clk          (clk_always),
    .rst          (reset_memory),
    .ce           (frame_ce[1]),
    .we           (frame_we),
    .addr         (frame_addr),
    .wdata        (frame_wdata),
    .rdata        (frame_rdata[1]),
    .test_select  (test_select),
    .test_ce      (test_ce[19]),
    .test_we      (test_we),
    .test_addr    (test_addr),
    .test_value   (test_value),
    .test_compare (test_compare),
    .test_expect  (test_expect),
    .test_fail    (test_fail[19])
  );

  sram_256x64 u_frame_2 (
    .clk          (clk_always),
    .rst          (reset_memory),
    .ce           (frame_ce[2]),
    .we           (frame_we),
    .addr         (frame_addr),
    .wdata        (frame_wdata),
    .rdata        (frame_rdata[2]),
    .test_select  (test_select),
    .test_ce      (test_ce[20]),
    .test_we      (test_we),
    .test_addr    (test_addr),
    .test_value   (test_value),
    .test_compare (test_compare),
    .test_expect  (test_expect),
    .test_fail    (test_fail[20])
  );

  sram_256x64 u_frame_3 (
    .clk          (clk_always),
    .rst          (reset_memory),
    .ce           (frame_ce[3]),
    .we           (frame_we),
    .addr         (frame_addr),
    .wdata        (frame_wdata),
    .rdata        (frame_rdata[3]),
    .test_select  (test_select),
    .test_ce      (test_ce[21]),
    .test_we      (test_we),
    .test_addr    (test_addr),
    .test_value   (test_value),
    .test_compare (test_compare),
    .test_expect  (test_expect),
    .test_fail    (test_fail[21])
  );

  // tiles, i = 4r + c with r = 1 in the north row
  for (genvar i = 0; i < 8; i++) begin : g_face
    if (i % 4 == 3) begin : g_east_edge
      assign face_e_i_valid[i] = 1'b0;
      assign face_e_i_kind[i] = 2'd0;
      assign face_e_i_data[i] = 64'd0;
    end
    else begin : g_east_neighbour
      assign face_e_i_valid[i] = face_w_o_valid[i+1];
      assign face_e_i_kind[i] = face_w_o_kind[i+1];
      assign face_e_i_data[i] = face_w_o_data[i+1];
    end

    if (i % 4 == 0) begin : g_west_edge
      assign face_w_i_valid[i] = 1'b0;
      assign face_w_i_kind[i] = 2'd0;
      assign face_w_i_data[i] = 64'd0;
    end
    else begin : g_west_neighbour
      assign face_w_i_valid[i] = face_e_o_valid[i-1];
      assign face_w_i_kind[i] = face_e_o_kind[i-1];
      assign face_w_i_data[i] = face_e_o_data[i-1];
    end

    assign face_s_i_valid[i] = face_s_o_valid[i^4];
    assign face_s_i_kind[i] = face_s_o_kind[i^4];
    assign face_s_i_data[i] = face_s_o_data[i^4];
  end

  // The tiles are hardened with their own CUBE_EDGE default, which must
  // equal this one, so they take no parameter here.
  rgd_tile u_tile_0 (
    .clk            (clk),
    .rst            (tile_reset[0]),
    .pos_row        (1'b0),
    .pos_col        (2'd0),
    .radius         (tile_radius),
    .ld_valid       (ld_valid[0]),
    .ld_ready       (ld_ready[0]),
    .ld_data        (ld_data[0]),
    .ld_last        (ld_last),
    .start          (tile_start),
    .done           (tile_done[0]),
    .res_valid      (tile_res_valid[0]),
    .res_ready      (tile_res_ready[0]),
    .res_data       (tile_res_data[0]),
    .res_index      (tile_res_index[0]),
    .face_e_o_valid (face_e_o_valid[0]),
    .face_e_o_kind  (face_e_o_kind[0]),
    .face_e_o_data  (face_e_o_data[0]),
    .face_e_i_valid (face_e_i_valid[0]),
    .face_e_i_kind  (face_e_i_kind[0]),
    .face_e_i_data  (face_e_i_data[0]),
    .face_w_o_valid (face_w_o_valid[0]),
    .face_w_o_kind  (face_w_o_kind[0]),
    .face_w_o_data  (face_w_o_data[0]),
    .face_w_i_valid (face_w_i_valid[0]),
    .face_w_i_kind  (face_w_i_kind[0]),
    .face_w_i_data  (face_w_i_data[0]),
    .face_s_o_valid (face_s_o_valid[0]),
    .face_s_o_kind  (face_s_o_kind[0]),
    .face_s_o_data  (face_s_o_data[0]),
    .face_s_i_valid (face_s_i_valid[0]),
    .face_s_i_kind  (face_s_i_kind[0]),
    .face_s_i_data  (face_s_i_data[0]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_in[0]),
    .scan_out       (tile_scan_out[0])
  );

  rgd_tile u_tile_1 (
    .clk            (clk),
    .rst            (tile_reset[1]),
    .pos_row        (1'b0),
    .pos_col        (2'd1),
    .radius         (tile_radius),
    .ld_valid       (ld_valid[1]),
    .ld_ready       (ld_ready[1]),
    .ld_data        (ld_data[1]),
    .ld_last        (ld_last),
    .start          (tile_start),
    .done           (tile_done[1]),
    .res_valid      (tile_res_valid[1]),
    .res_ready      (tile_res_ready[1]),
    .res_data       (tile_res_data[1]),
    .res_index      (tile_res_index[1]),
    .face_e_o_valid (face_e_o_valid[1]),
    .face_e_o_kind  (face_e_o_kind[1]),
    .face_e_o_data  (face_e_o_data[1]),
    .face_e_i_valid (face_e_i_valid[1]),
    .face_e_i_kind  (face_e_i_kind[1]),
    .face_e_i_data  (face_e_i_data[1]),
    .face_w_o_valid (face_w_o_valid[1]),
    .face_w_o_kind  (face_w_o_kind[1]),
    .face_w_o_data  (face_w_o_data[1]),
    .face_w_i_valid (face_w_i_valid[1]),
    .face_w_i_kind  (face_w_i_kind[1]),
    .face_w_i_data  (face_w_i_data[1]),
    .face_s_o_valid (face_s_o_valid[1]),
    .face_s_o_kind  (face_s_o_kind[1]),
    .face_s_o_data  (face_s_o_data[1]),
    .face_s_i_valid (face_s_i_valid[1]),
    .face_s_i_kind  (face_s_i_kind[1]),
    .face_s_i_data  (face_s_i_data[1]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_in[1]),
    .scan_out       (tile_scan_out[1])
  );

  rgd_tile u_tile_2 (
    .clk            (clk),
    .rst            (tile_reset[2]),
    .pos_row        (1'b0),
    .pos_col        (2'd2),
    .radius         (tile_radius),
    .ld_valid       (ld_valid[2]),
    .ld_ready       (ld_ready[2]),
    .ld_data        (ld_data[2]),
    .ld_last        (ld_last),
    .start          (tile_start),
    .done           (tile_done[2]),
    .res_valid      (tile_res_valid[2]),
    .res_ready      (tile_res_ready[2]),
    .res_data       (tile_res_data[2]),
    .res_index      (tile_res_index[2]),
    .face_e_o_valid (face_e_o_valid[2]),
    .face_e_o_kind  (face_e_o_kind[2]),
    .face_e_o_data  (face_e_o_data[2]),
    .face_e_i_valid (face_e_i_valid[2]),
    .face_e_i_kind  (face_e_i_kind[2]),
    .face_e_i_data  (face_e_i_data[2]),
    .face_w_o_valid (face_w_o_valid[2]),
    .face_w_o_kind  (face_w_o_kind[2]),
    .face_w_o_data  (face_w_o_data[2]),
    .face_w_i_valid (face_w_i_valid[2]),
    .face_w_i_kind  (face_w_i_kind[2]),
    .face_w_i_data  (face_w_i_data[2]),
    .face_s_o_valid (face_s_o_valid[2]),
    .face_s_o_kind  (face_s_o_kind[2]),
    .face_s_o_data  (face_s_o_data[2]),
    .face_s_i_valid (face_s_i_valid[2]),
    .face_s_i_kind  (face_s_i_kind[2]),
    .face_s_i_data  (face_s_i_data[2]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_in[2]),
    .scan_out       (tile_scan_out[2])
  );

  rgd_tile u_tile_3 (
    .clk            (clk),
    .rst            (tile_reset[3]),
    .pos_row        (1'b0),
    .pos_col        (2'd3),
    .radius         (tile_radius),
    .ld_valid       (ld_valid[3]),
    .ld_ready       (ld_ready[3]),
    .ld_data        (ld_data[3]),
    .ld_last        (ld_last),
    .start          (tile_start),
    .done           (tile_done[3]),
    .res_valid      (tile_res_valid[3]),
    .res_ready      (tile_res_ready[3]),
    .res_data       (tile_res_data[3]),
    .res_index      (tile_res_index[3]),
    .face_e_o_valid (face_e_o_valid[3]),
    .face_e_o_kind  (face_e_o_kind[3]),
    .face_e_o_data  (face_e_o_data[3]),
    .face_e_i_valid (face_e_i_valid[3]),
    .face_e_i_kind  (face_e_i_kind[3]),
    .face_e_i_data  (face_e_i_data[3]),
    .face_w_o_valid (face_w_o_valid[3]),
    .face_w_o_kind  (face_w_o_kind[3]),
    .face_w_o_data  (face_w_o_data[3]),
    .face_w_i_valid (face_w_i_valid[3]),
    .face_w_i_kind  (face_w_i_kind[3]),
    .face_w_i_data  (face_w_i_data[3]),
    .face_s_o_valid (face_s_o_valid[3]),
    .face_s_o_kind  (face_s_o_kind[3]),
    .face_s_o_data  (face_s_o_data[3]),
    .face_s_i_valid (face_s_i_valid[3]),
    .face_s_i_kind  (face_s_i_kind[3]),
    .face_s_i_data  (face_s_i_data[3]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_in[3]),
    .scan_out       (tile_scan_out[3])
  );

  rgd_tile u_tile_4 (
    .clk            (clk),
    .rst            (tile_reset[4]),
    .pos_row        (1'b1),
    .pos_col        (2'd0),
    .radius         (tile_radius),
    .ld_valid       (ld_valid[4]),
    .ld_ready       (ld_ready[4]),
    .ld_data        (ld_data[4]),
    .ld_last        (ld_last),
    .start          (tile_start),
    .done           (tile_done[4]),
    .res_valid      (tile_res_valid[4]),
    .res_ready      (tile_res_ready[4]),
    .res_data       (tile_res_data[4]),
    .res_index      (tile_res_index[4]),
    .face_e_o_valid (face_e_o_valid[4]),
    .face_e_o_kind  (face_e_o_kind[4]),
    .face_e_o_data  (face_e_o_data[4]),
    .face_e_i_valid (face_e_i_valid[4]),
    .face_e_i_kind  (face_e_i_kind[4]),
    .face_e_i_data  (face_e_i_data[4]),
    .face_w_o_valid (face_w_o_valid[4]),
    .face_w_o_kind  (face_w_o_kind[4]),
    .face_w_o_data  (face_w_o_data[4]),
    .face_w_i_valid (face_w_i_valid[4]),
    .face_w_i_kind  (face_w_i_kind[4]),
    .face_w_i_data  (face_w_i_data[4]),
    .face_s_o_valid (face_s_o_valid[4]),
    .face_s_o_kind  (face_s_o_kind[4]),
    .face_s_o_data  (face_s_o_data[4]),
    .face_s_i_valid (face_s_i_valid[4]),
    .face_s_i_kind  (face_s_i_kind[4]),
    .face_s_i_data  (face_s_i_data[4]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_in[4]),
    .scan_out       (tile_scan_out[4])
  );

  rgd_tile u_tile_5 (
    .clk            (clk),
    .rst            (tile_reset[5]),
    .pos_row        (1'b1),
    .pos_col        (2'd1),
    .radius         (tile_radius),
    .ld_valid       (ld_valid[5]),
    .ld_ready       (ld_ready[5]),
    .ld_data        (ld_data[5]),
    .ld_last        (ld_last),
    .start          (tile_start),
    .done           (tile_done[5]),
    .res_valid      (tile_res_valid[5]),
    .res_ready      (tile_res_ready[5]),
    .res_data       (tile_res_data[5]),
    .res_index      (tile_res_index[5]),
    .face_e_o_valid (face_e_o_valid[5]),
    .face_e_o_kind  (face_e_o_kind[5]),
    .face_e_o_data  (face_e_o_data[5]),
    .face_e_i_valid (face_e_i_valid[5]),
    .face_e_i_kind  (face_e_i_kind[5]),
    .face_e_i_data  (face_e_i_data[5]),
    .face_w_o_valid (face_w_o_valid[5]),
    .face_w_o_kind  (face_w_o_kind[5]),
    .face_w_o_data  (face_w_o_data[5]),
    .face_w_i_valid (face_w_i_valid[5]),
    .face_w_i_kind  (face_w_i_kind[5]),
    .face_w_i_data  (face_w_i_data[5]),
    .face_s_o_valid (face_s_o_valid[5]),
    .face_s_o_kind  (face_s_o_kind[5]),
    .face_s_o_data  (face_s_o_data[5]),
    .face_s_i_valid (face_s_i_valid[5]),
    .face_s_i_kind  (face_s_i_kind[5]),
    .face_s_i_data  (face_s_i_data[5]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_in[5]),
    .scan_out       (tile_scan_out[5])
  );

  rgd_tile u_tile_6 (
    .clk            (clk),
    .rst            (tile_reset[6]),
    .pos_row        (1'b1),
    .pos_col        (2'd2),
    .radius         (tile_radius),
    .ld_valid       (ld_valid[6]),
    .ld_ready       (ld_ready[6]),
    .ld_data        (ld_data[6]),
    .ld_last        (ld_last),
    .start          (tile_start),
    .done           (tile_done[6]),
    .res_valid      (tile_res_valid[6]),
    .res_ready      (tile_res_ready[6]),
    .res_data       (tile_res_data[6]),
    .res_index      (tile_res_index[6]),
    .face_e_o_valid (face_e_o_valid[6]),
    .face_e_o_kind  (face_e_o_kind[6]),
    .face_e_o_data  (face_e_o_data[6]),
    .face_e_i_valid (face_e_i_valid[6]),
    .face_e_i_kind  (face_e_i_kind[6]),
    .face_e_i_data  (face_e_i_data[6]),
    .face_w_o_valid (face_w_o_valid[6]),
    .face_w_o_kind  (face_w_o_kind[6]),
    .face_w_o_data  (face_w_o_data[6]),
    .face_w_i_valid (face_w_i_valid[6]),
    .face_w_i_kind  (face_w_i_kind[6]),
    .face_w_i_data  (face_w_i_data[6]),
    .face_s_o_valid (face_s_o_valid[6]),
    .face_s_o_kind  (face_s_o_kind[6]),
    .face_s_o_data  (face_s_o_data[6]),
    .face_s_i_valid (face_s_i_valid[6]),
    .face_s_i_kind  (face_s_i_kind[6]),
    .face_s_i_data  (face_s_i_data[6]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_in[6]),
    .scan_out       (tile_scan_out[6])
  );

  rgd_tile u_tile_7 (
    .clk            (clk),
    .rst            (tile_reset[7]),
    .pos_row        (1'b1),
    .pos_col        (2'd3),
    .radius         (tile_radius),
    .ld_valid       (ld_valid[7]),
    .ld_ready       (ld_ready[7]),
    .ld_data        (ld_data[7]),
    .ld_last        (ld_last),
    .start          (tile_start),
    .done           (tile_done[7]),
    .res_valid      (tile_res_valid[7]),
    .res_ready      (tile_res_ready[7]),
    .res_data       (tile_res_data[7]),
    .res_index      (tile_res_index[7]),
    .face_e_o_valid (face_e_o_valid[7]),
    .face_e_o_kind  (face_e_o_kind[7]),
    .face_e_o_data  (face_e_o_data[7]),
    .face_e_i_valid (face_e_i_valid[7]),
    .face_e_i_kind  (face_e_i_kind[7]),
    .face_e_i_data  (face_e_i_data[7]),
    .face_w_o_valid (face_w_o_valid[7]),
    .face_w_o_kind  (face_w_o_kind[7]),
    .face_w_o_data  (face_w_o_data[7]),
    .face_w_i_valid (face_w_i_valid[7]),
    .face_w_i_kind  (face_w_i_kind[7]),
    .face_w_i_data  (face_w_i_data[7]),
    .face_s_o_valid (face_s_o_valid[7]),
    .face_s_o_kind  (face_s_o_kind[7]),
    .face_s_o_data  (face_s_o_data[7]),
    .face_s_i_valid (face_s_i_valid[7]),
    .face_s_i_kind  (face_s_i_kind[7]),
    .face_s_i_data  (face_s_i_data[7]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (tile_scan_in[7]),
    .scan_out       (tile_scan_out[7])
  );

  // Result words are registered beside each tile, because the path from
  // a corner tile through collect to its ready register misses the clock.
  result_slice u_result_slice_0 (
    .clk        (clk_collect),
    .rst        (reset_collect),
    .tile_valid (tile_res_valid[0]),
    .tile_ready (tile_res_ready[0]),
    .tile_data  (tile_res_data[0]),
    .tile_index (tile_res_index[0]),
    .res_valid  (res_valid[0]),
    .res_ready  (res_ready[0]),
    .res_data   (res_data[0]),
    .res_index  (res_index[0])
  );

  result_slice u_result_slice_1 (
    .clk        (clk_collect),
    .rst        (reset_collect),
    .tile_valid (tile_res_valid[1]),
    .tile_ready (tile_res_ready[1]),
    .tile_data  (tile_res_data[1]),
    .tile_index (tile_res_index[1]),
    .res_valid  (res_valid[1]),
    .res_ready  (res_ready[1]),
    .res_data   (res_data[1]),
    .res_index  (res_index[1])
  );

  result_slice u_result_slice_2 (
    .clk        (clk_collect),
    .rst        (reset_collect),
    .tile_valid (tile_res_valid[2]),
    .tile_ready (tile_res_ready[2]),
    .tile_data  (tile_res_data[2]),
    .tile_index (tile_res_index[2]),
    .res_valid  (res_valid[2]),
    .res_ready  (res_ready[2]),
    .res_data   (res_data[2]),
    .res_index  (res_index[2])
  );

  result_slice u_result_slice_3 (
    .clk        (clk_collect),
    .rst        (reset_collect),
    .tile_valid (tile_res_valid[3]),
    .tile_ready (tile_res_ready[3]),
    .tile_data  (tile_res_data[3]),
    .tile_index (tile_res_index[3]),
    .res_valid  (res_valid[3]),
    .res_ready  (res_ready[3]),
    .res_data   (res_data[3]),
    .res_index  (res_index[3])
  );

  result_slice u_result_slice_4 (
    .clk        (clk_collect),
    .rst        (reset_collect),
    .tile_valid (tile_res_valid[4]),
    .tile_ready (tile_res_ready[4]),
    .tile_data  (tile_res_data[4]),
    .tile_index (tile_res_index[4]),
    .res_valid  (res_valid[4]),
    .res_ready  (res_ready[4]),
    .res_data   (res_data[4]),
    .res_index  (res_index[4])
  );

  result_slice u_result_slice_5 (
    .clk        (clk_collect),
    .rst        (reset_collect),
    .tile_valid (tile_res_valid[5]),
    .tile_ready (tile_res_ready[5]),
    .tile_data  (tile_res_data[5]),
    .tile_index (tile_res_index[5]),
    .res_valid  (res_valid[5]),
    .res_ready  (res_ready[5]),
    .res_data   (res_data[5]),
    .res_index  (res_index[5])
  );

  result_slice u_result_slice_6 (
    .clk        (clk_collect),
    .rst        (reset_collect),
    .tile_valid (tile_res_valid[6]),
    .tile_ready (tile_res_ready[6]),
    .tile_data  (tile_res_data[6]),
    .tile_index (tile_res_index[6]),
    .res_valid  (res_valid[6]),
    .res_ready  (res_ready[6]),
    .res_data   (res_data[6]),
    .res_index  (res_index[6])
  );

  result_slice u_result_slice_7 (
    .clk        (clk_collect),
    .rst        (reset_collect),
    .tile_valid (tile_res_valid[7]),
    .tile_ready (tile_res_ready[7]),
    .tile_data  (tile_res_data[7]),
    .tile_index (tile_res_index[7]),
    .res_valid  (res_valid[7]),
    .res_ready  (res_ready[7]),
    .res_data   (res_data[7]),
    .res_index  (res_index[7])
  );

  // scan chains through the tiles
  rgd_lockup u_lockup_0_0 (.clk (clk), .d (scan_in[0]), .q (tile_scan_in[0][0]));
  rgd_lockup u_lockup_0_1 (.clk (clk), .d (tile_scan_out[0][0]), .q (tile_scan_in[0][1]));
  rgd_lockup u_lockup_0_2 (.clk (clk), .d (tile_scan_out[0][1]), .q (tile_scan_in[0][2]));
  rgd_lockup u_lockup_0_3 (.clk (clk), .d (tile_scan_out[0][2]), .q (tile_scan_in[0][3]));
  rgd_lockup u_lockup_0_4 (.clk (clk), .d (tile_scan_out[0][3]), .q (tile_scan_in[0][4]));
  rgd_lockup u_lockup_0_5 (.clk (clk), .d (tile_scan_out[0][4]), .q (tile_scan_in[0][5]));
  rgd_lockup u_lockup_0_6 (.clk (clk), .d (tile_scan_out[0][5]), .q (tile_scan_in[0][6]));
  rgd_lockup u_lockup_0_7 (.clk (clk), .d (tile_scan_out[0][6]), .q (tile_scan_in[0][7]));
  rgd_lockup u_lockup_0_8 (.clk (clk), .d (tile_scan_out[0][7]), .q (scan_out[0]));

  rgd_lockup u_lockup_1_0 (.clk (clk), .d (scan_in[1]), .q (tile_scan_in[1][0]));
  rgd_lockup u_lockup_1_1 (.clk (clk), .d (tile_scan_out[1][0]), .q (tile_scan_in[1][1]));
  rgd_lockup u_lockup_1_2 (.clk (clk), .d (tile_scan_out[1][1]), .q (tile_scan_in[1][2]));
  rgd_lockup u_lockup_1_3 (.clk (clk), .d (tile_scan_out[1][2]), .q (tile_scan_in[1][3]));
  rgd_lockup u_lockup_1_4 (.clk (clk), .d (tile_scan_out[1][3]), .q (tile_scan_in[1][4]));
  rgd_lockup u_lockup_1_5 (.clk (clk), .d (tile_scan_out[1][4]), .q (tile_scan_in[1][5]));
  rgd_lockup u_lockup_1_6 (.clk (clk), .d (tile_scan_out[1][5]), .q (tile_scan_in[1][6]));
  rgd_lockup u_lockup_1_7 (.clk (clk), .d (tile_scan_out[1][6]), .q (tile_scan_in[1][7]));
  rgd_lockup u_lockup_1_8 (.clk (clk), .d (tile_scan_out[1][7]), .q (scan_out[1]));

  rgd_lockup u_lockup_2_0 (.clk (clk), .d (scan_in[2]), .q (tile_scan_in[2][0]));
  rgd_lockup u_lockup_2_1 (.clk (clk), .d (tile_scan_out[2][0]), .q (tile_scan_in[2][1]));
  rgd_lockup u_lockup_2_2 (.clk (clk), .d (tile_scan_out[2][1]), .q (tile_scan_in[2][2]));
  rgd_lockup u_lockup_2_3 (.clk (clk), .d (tile_scan_out[2][2]), .q (tile_scan_in[2][3]));
  rgd_lockup u_lockup_2_4 (.clk (clk), .d (tile_scan_out[2][3]), .q (tile_scan_in[2][4]));
  rgd_lockup u_lockup_2_5 (.clk (clk), .d (tile_scan_out[2][4]), .q (tile_scan_in[2][5]));
  rgd_lockup u_lockup_2_6 (.clk (clk), .d (tile_scan_out[2][5]), .q (tile_scan_in[2][6]));
  rgd_lockup u_lockup_2_7 (.clk (clk), .d (tile_scan_out[2][6]), .q (tile_scan_in[2][7]));
  rgd_lockup u_lockup_2_8 (.clk (clk), .d (tile_scan_out[2][7]), .q (scan_out[2]));

  rgd_lockup u_lockup_3_0 (.clk (clk), .d (scan_in[3]), .q (tile_scan_in[3][0]));
  rgd_lockup u_lockup_3_1 (.clk (clk), .d (tile_scan_out[3][0]), .q (tile_scan_in[3][1]));
  rgd_lockup u_lockup_3_2 (.clk (clk), .d (tile_scan_out[3][1]), .q (tile_scan_in[3][2]));
  rgd_lockup u_lockup_3_3 (.clk (clk), .d (tile_scan_out[3][2]), .q (tile_scan_in[3][3]));
  rgd_lockup u_lockup_3_4 (.clk (clk), .d (tile_scan_out[3][3]), .q (tile_scan_in[3][4]));
  rgd_lockup u_lockup_3_5 (.clk (clk), .d (tile_scan_out[3][4]), .q (tile_scan_in[3][5]));
  rgd_lockup u_lockup_3_6 (.clk (clk), .d (tile_scan_out[3][5]), .q (tile_scan_in[3][6]));
  rgd_lockup u_lockup_3_7 (.clk (clk), .d (tile_scan_out[3][6]), .q (tile_scan_in[3][7]));
  rgd_lockup u_lockup_3_8 (.clk (clk), .d (tile_scan_out[3][7]), .q (scan_out[3]));

  rgd_lockup u_lockup_4_0 (.clk (clk), .d (scan_in[4]), .q (tile_scan_in[4][0]));
  rgd_lockup u_lockup_4_1 (.clk (clk), .d (tile_scan_out[4][0]), .q (tile_scan_in[4][1]));
  rgd_lockup u_lockup_4_2 (.clk (clk), .d (tile_scan_out[4][1]), .q (tile_scan_in[4][2]));
  rgd_lockup u_lockup_4_3 (.clk (clk), .d (tile_scan_out[4][2]), .q (tile_scan_in[4][3]));
  rgd_lockup u_lockup_4_4 (.clk (clk), .d (tile_scan_out[4][3]), .q (tile_scan_in[4][4]));
  rgd_lockup u_lockup_4_5 (.clk (clk), .d (tile_scan_out[4][4]), .q (tile_scan_in[4][5]));
  rgd_lockup u_lockup_4_6 (.clk (clk), .d (tile_scan_out[4][5]), .q (tile_scan_in[4][6]));
  rgd_lockup u_lockup_4_7 (.clk (clk), .d (tile_scan_out[4][6]), .q (tile_scan_in[4][7]));
  rgd_lockup u_lockup_4_8 (.clk (clk), .d (tile_scan_out[4][7]), .q (scan_out[4]));

  rgd_lockup u_lockup_5_0 (.clk (clk), .d (scan_in[5]), .q (tile_scan_in[5][0]));
  rgd_lockup u_lockup_5_1 (.clk (clk), .d (tile_scan_out[5][0]), .q (tile_scan_in[5][1]));
  rgd_lockup u_lockup_5_2 (.clk (clk), .d (tile_scan_out[5][1]), .q (tile_scan_in[5][2]));
  rgd_lockup u_lockup_5_3 (.clk (clk), .d (tile_scan_out[5][2]), .q (tile_scan_in[5][3]));
  rgd_lockup u_lockup_5_4 (.clk (clk), .d (tile_scan_out[5][3]), .q (tile_scan_in[5][4]));
  rgd_lockup u_lockup_5_5 (.clk (clk), .d (tile_scan_out[5][4]), .q (tile_scan_in[5][5]));
  rgd_lockup u_lockup_5_6 (.clk (clk), .d (tile_scan_out[5][5]), .q (tile_scan_in[5][6]));
  rgd_lockup u_lockup_5_7 (.clk (clk), .d (tile_scan_out[5][6]), .q (tile_scan_in[5][7]));
  rgd_lockup u_lockup_5_8 (.clk (clk), .d (tile_scan_out[5][7]), .q (scan_out[5]));

  rgd_lockup u_lockup_6_0 (.clk (clk), .d (scan_in[6]), .q (tile_scan_in[6][0]));
  rgd_lockup u_lockup_6_1 (.clk (clk), .d (tile_scan_out[6][0]), .q (tile_scan_in[6][1]));
  rgd_lockup u_lockup_6_2 (.clk (clk), .d (tile_scan_out[6][1]), .q (tile_scan_in[6][2]));
  rgd_lockup u_lockup_6_3 (.clk (clk), .d (tile_scan_out[6][2]), .q (tile_scan_in[6][3]));
  rgd_lockup u_lockup_6_4 (.clk (clk), .d (tile_scan_out[6][3]), .q (tile_scan_in[6][4]));
  rgd_lockup u_lockup_6_5 (.clk (clk), .d (tile_scan_out[6][4]), .q (tile_scan_in[6][5]));
  rgd_lockup u_lockup_6_6 (.clk (clk), .d (tile_scan_out[6][5]), .q (tile_scan_in[6][6]));
  rgd_lockup u_lockup_6_7 (.clk (clk), .d (tile_scan_out[6][6]), .q (tile_scan_in[6][7]));
  rgd_lockup u_lockup_6_8 (.clk (clk), .d (tile_scan_out[6][7]), .q (scan_out[6]));

  rgd_lockup u_lockup_7_0 (.clk (clk), .d (scan_in[7]), .q (tile_scan_in[7][0]));
  rgd_lockup u_lockup_7_1 (.clk (clk), .d (tile_scan_out[7][0]), .q (tile_scan_in[7][1]));
  rgd_lockup u_lockup_7_2 (.clk (clk), .d (tile_scan_out[7][1]), .q (tile_scan_in[7][2]));
  rgd_lockup u_lockup_7_3 (.clk (clk), .d (tile_scan_out[7][2]), .q (tile_scan_in[7][3]));
  rgd_lockup u_lockup_7_4 (.clk (clk), .d (tile_scan_out[7][3]), .q (tile_scan_in[7][4]));
  rgd_lockup u_lockup_7_5 (.clk (clk), .d (tile_scan_out[7][4]), .q (tile_scan_in[7][5]));
  rgd_lockup u_lockup_7_6 (.clk (clk), .d (tile_scan_out[7][5]), .q (tile_scan_in[7][6]));
  rgd_lockup u_lockup_7_7 (.clk (clk), .d (tile_scan_out[7][6]), .q (tile_scan_in[7][7]));
  rgd_lockup u_lockup_7_8 (.clk (clk), .d (tile_scan_out[7][7]), .q (scan_out[7]));

  // window record
  collect u_collect (
    .clk             (clk_collect),
    .rst             (reset_collect),
    .start           (tile_start),
    .start_slot      (start_slot),
    .start_half      (start_half),
    .start_first     (start_first),
    .start_sequence  (start_sequence),
    .busy            (collect_busy),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_index       (res_index),
    .res_ready       (res_ready),
    .write_valid     (collect_write_valid),
    .write_sram      (collect_write_sram),
    .write_addr      (collect_write_addr),
    .write_data      (collect_write_data),
    .write_grant     (collect_write_grant != 2'b00),
    .coarse_valid    (coarse_valid),
    .coarse_slot     (coarse_slot),
    .coarse_half     (coarse_half),
    .coarse_first    (coarse_first),
    .coarse_sequence (coarse_sequence),
    .coarse_accept   (coarse_accept),
    .latency_valid   (latency_valid),
    .latency         (latency),
    .clock_enable    (collect_enable)
  );

  for (genvar p = 0; p < 2; p++) begin : g_record
    dmap_port u_port (
      .clk           (clk_record),
      .rst           (reset_record),
      .write_valid   (collect_write_valid && collect_write_sram[p]),
      .write_addr    (collect_write_addr),
      .write_data    (collect_write_data),
      .write_grant   (collect_write_grant[p]),
      .coarse_valid  (coarse_read_valid[p]),
      .coarse_addr   (coarse_read_addr),
      .frame_valid   (frame_read_valid[p]),
      .frame_addr    (frame_read_addr),
      .ram_ce        (dmap_ce[p]),
      .ram_we        (dmap_we[p]),
      .ram_addr      (dmap_addr[p]),
      .ram_wdata     (dmap_wdata[p]),
      .ram_rdata     (dmap_rdata[p]),
      .coarse_return (coarse_return[p]),
      .frame_return  (frame_return[p]),
      .rdata         (record_data[p])
    );
  end

  coarse #(
    .CUBE_EDGE (CUBE_EDGE)
  ) u_coarse (
    .clk            (clk_coarse),
    .rst            (reset_coarse),
    .start          (coarse_valid),
    .start_slot     (coarse_slot),
    .start_half     (coarse_half),
    .start_first    (coarse_first),
    .start_sequence (coarse_sequence),
    .start_accept   (coarse_accept),
    .read_valid     (coarse_read_valid),
    .read_addr      (coarse_read_addr),
    .read_return    (coarse_return),
    .read_data      (record_data),
    .frame_valid    (frame_valid),
    .frame_slot     (frame_slot),
    .frame_half     (frame_half),
    .frame_first    (frame_first),
    .frame_sequence (frame_sequence),
    .x_edges        (coarse_x_edges),
    .y_edges        (coarse_y_edges),
    .east_edges     (coarse_east_edges),
    .frame_accept   (frame_accept),
    .busy           (coarse_busy),
    .clock_enable   (coarse_enable)
  );

  // frame update and output
  frame #(
    .CUBE_EDGE (CUBE_EDGE)
  ) u_frame (
    .clk                (clk_frame),
    .rst                (reset_frame),
    .start              (frame_valid),
    .start_slot         (frame_slot),
    .start_half         (frame_half),
    .start_first        (frame_first),
    .start_sequence     (frame_sequence),
    .start_x_edges      (coarse_x_edges),
    .start_y_edges      (coarse_y_edges),
    .start_east_edges   (coarse_east_edges),
    .start_accept       (frame_accept),
    .read_valid         (frame_read_valid),
    .read_addr          (frame_read_addr),
    .read_return        (frame_return),
    .read_data          (record_data),
    .carry_read_valid   (carry_read_valid),
    .carry_index        (carry_index),
    .carry_read_addr    (carry_read_addr),
    .carry_read_grant   (carry_read_grant),
    .carry_write_valid  (carry_write_valid),
    .carry_write_addr   (carry_write_addr),
    .carry_write_data   (carry_write_data),
    .carry_write_grant  (carry_write_grant),
    .carry_return_valid (carry_return_valid),
    .carry_return_data  (chain_return_data),
    .carry_done_valid   (carry_done_valid),
    .carry_done_slot    (carry_done_slot),
    .frame_ce           (frame_ce),
    .frame_we           (frame_we),
    .frame_addr         (frame_addr),
    .frame_wdata        (frame_wdata),
    .frame_rdata        (frame_rdata),
    .output_space       (output_space),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_last          (beat_last),
    .slot               (update_slot),
    .busy               (frame_busy),
    .clock_enable       (frame_enable)
  );

  corr_out u_corr_out (
    .clk          (clk_output),
    .rst          (reset_output),
    .frame_slot   (update_slot),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .space        (output_space),
    .corr_valid   (corr_valid),
    .corr_data    (corr_data),
    .corr_slot    (corr_slot),
    .corr_last    (corr_last),
    .corr_ready   (corr_ready),
    .frame_sent   (frame_sent),
    .empty        (output_empty),
    .clock_enable (output_enable)
  );

  // memory test
  mbist u_mbist (
    .clk          (clk_test),
    .rst          (reset_test),
    .start        (test_start),
    .running      (test_running),
    .done         (test_done),
    .fail         (test_failed),
    .fail_index   (test_index),
    .test_select  (test_select),
    .test_ce      (test_ce),
    .test_we      (test_we),
    .test_addr    (test_addr),
    .test_value   (test_value),
    .test_compare (test_compare),
    .test_expect  (test_expect),
    .test_fail    (test_fail),
    .clock_enable (test_clock_enable)
  );

endmodule
