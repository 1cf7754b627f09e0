// Rosehip-PROF top

module rosehip
  import rosehip_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [7:0]   cmd_id,
  input  logic         cmd_buffer,
  input  logic         cmd_last,
  input  logic         cmd_release,
  input  logic         cmd_six_parameter,
  input  logic [17:0]  cmd_mv0_x,
  input  logic [17:0]  cmd_mv0_y,
  input  logic [17:0]  cmd_mv1_x,
  input  logic [17:0]  cmd_mv1_y,
  input  logic [17:0]  cmd_mv2_x,
  input  logic [17:0]  cmd_mv2_y,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [7:0]   res_id,
  output logic [31:0]  res_cost,

  input  logic         fetch_valid,
  output logic         fetch_ready,
  input  logic [127:0] fetch_data,
  input  logic         fetch_buffer,
  input  logic         fetch_last,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // Resets
  logic port_reset_n;
  logic reset_n;
  logic hreset_n;
  logic unused_sync_reset_n;

  rosehip_reset_sync u_clk_reset (
    .clk           (clk),
    .reset_n       (rst_n),
    .test_mode     (test_mode),
    .sync_reset_n  (unused_sync_reset_n),
    .logic_reset_n (port_reset_n)
  );

  rosehip_reset_sync u_hclk_reset (
    .clk           (hclk),
    .reset_n       (hresetn),
    .test_mode     (test_mode),
    .sync_reset_n  (),
    .logic_reset_n (hreset_n)
  );

  // Distribute the compute reset
  // The synchronizer output gates the ready outputs and loads the ready
  // registers only, so that its path to the ports stays short. The units and
  // the tiles take registered copies, one edge later, which the minimum
  // reset length covers.
  logic tile_reset_west_n;
  logic tile_reset_east_n;

  always_ff @(posedge clk) begin
    reset_n           <= port_reset_n;
    tile_reset_west_n <= port_reset_n;
    tile_reset_east_n <= port_reset_n;
  end

  // Fetch path
  logic         fetch_head_valid;
  logic [121:0] fetch_head_word;
  logic         fetch_head_take;
  logic [1:0]   buffer_free;
  logic [1:0]   buffer_loaded;
  logic [1:0]   buffer_ready;
  logic [1:0]   load_end;
  logic [7:0]   window_write_enable;
  logic [7:0]   window_write_address;
  logic [119:0] write_data;
  logic [1:0]   original_write_enable;
  logic [5:0]   original_write_address;
  logic [79:0]  original_first_half [2];

  rosehip_fetch_buffer u_fetch_buffer (
    .clk          (clk),
    .port_reset_n (port_reset_n),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .fetch_valid  (fetch_valid),
    .fetch_ready  (fetch_ready),
    .fetch_word   ({fetch_buffer, fetch_last, fetch_data[119:0]}),
    .head_valid   (fetch_head_valid),
    .head_word    (fetch_head_word),
    .head_take    (fetch_head_take)
  );

  rosehip_fetch_writer u_fetch_writer (
    .clk                    (clk),
    .reset_n                (reset_n),
    .scan_en                (scan_en),
    .head_valid             (fetch_head_valid),
    .head_word              (fetch_head_word),
    .head_take              (fetch_head_take),
    .buffer_free            (buffer_free),
    .load_end               (load_end),
    .window_write_enable    (window_write_enable),
    .window_write_address   (window_write_address),
    .write_data             (write_data),
    .original_write_enable  (original_write_enable),
    .original_write_address (original_write_address),
    .original_first_half    (original_first_half)
  );

  // Buffer states
  logic [1:0] copy_done;
  logic [1:0] release_admitted;
  logic [1:0] walk_freed;

  rosehip_buffer_state u_buffer_state (
    .clk              (clk),
    .reset_n          (reset_n),
    .load_end         (load_end),
    .copy_done        (copy_done),
    .release_admitted (release_admitted),
    .walk_freed       (walk_freed),
    .buffer_free      (buffer_free),
    .buffer_loaded    (buffer_loaded),
    .buffer_ready     (buffer_ready)
  );

  // Memories
  logic [1:0]        window_read_enable;
  logic [7:0]        window_read_address [4];
  logic [1:0]        original_read_enable;
  logic [5:0]        original_read_address;
  logic [7:0][127:0] window_read_data;
  logic [1:0][255:0] original_read_data;

  for (genvar s = 0; s < 2; s++) begin : g_set
    for (genvar b = 0; b < 4; b++) begin : g_bank
      rosehip_window_bank u_window_bank (
        .clk           (clk),
        .read_enable   (window_read_enable[s]),
        .read_address  (window_read_address[b]),
        .write_enable  (window_write_enable[4*s + b]),
        .write_address (window_write_address),
        .write_data    ({8'd0, write_data}),
        .read_data     (window_read_data[4*s + b])
      );
    end

    rosehip_original_bank u_original_bank (
      .clk           (clk),
      .read_enable   (original_read_enable[s]),
      .read_address  (original_read_address),
      .write_enable  (original_write_enable[s]),
      .write_address (original_write_address),
      .write_data    ({96'd0, write_data[79:0], original_first_half[s]}),
      .read_data     (original_read_data[s])
    );
  end

  // Register file and configuration copy
  logic [7:0]  tile_enable;
  logic [17:0] geometry [2];
  logic [4:0]  status;
  logic [7:0]  enable_copy;
  logic [1:0]  width_code [2];
  logic [1:0]  height_code [2];
  logic [6:0]  origin_x [2];
  logic [6:0]  origin_y [2];

  rosehip_register_file u_register_file (
    .hclk          (hclk),
    .hreset_n      (hreset_n),
    .scan_en       (scan_en),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .status        (status),
    .tile_enable   (tile_enable),
    .geometry      (geometry)
  );

  rosehip_config_copy u_config_copy (
    .clk           (clk),
    .reset_n       (reset_n),
    .hclk          (hclk),
    .hreset_n      (hreset_n),
    .scan_en       (scan_en),
    .tile_enable   (tile_enable),
    .geometry      (geometry),
    .buffer_loaded (buffer_loaded),
    .copy_done     (copy_done),
    .enable_copy   (enable_copy),
    .width_code    (width_code),
    .height_code   (height_code),
    .origin_x      (origin_x),
    .origin_y      (origin_y)
  );

  // Command queue
  logic [3:0]   read_index;
  logic [119:0] read_word;
  logic         queue_pop;
  logic [3:0]   queue_head;
  logic [4:0]   queue_tail;
  logic         queue_empty;

  rosehip_command_queue u_command_queue (
    .clk           (clk),
    .port_reset_n  (port_reset_n),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .command_valid (cmd_valid),
    .command_ready (cmd_ready),
    .command_word  ({cmd_id, cmd_buffer, cmd_last, cmd_release, cmd_six_parameter,
                     cmd_mv0_x, cmd_mv0_y, cmd_mv1_x, cmd_mv1_y, cmd_mv2_x, cmd_mv2_y}),
    .read_index    (read_index),
    .read_word     (read_word),
    .pop           (queue_pop),
    .head_index    (queue_head),
    .tail          (queue_tail),
    .empty         (queue_empty)
  );

  // Admission
  logic             advance;
  logic             flush;
  logic             issue;
  logic [4:0]       issue_pointer;
  logic             corner_valid;
  logic [4:0]       corner_pointer;
  logic             corner_buffer;
  logic             corner_last;
  logic             corner_release;
  logic             corner_geometry_valid;
  logic [7:0][22:0] corner_whole;
  logic [7:0]       corner_half;

  rosehip_corner_vectors u_corner_vectors (
    .clk                   (clk),
    .reset_n               (reset_n),
    .scan_en               (scan_en),
    .advance               (advance),
    .flush                 (flush),
    .issue                 (issue),
    .issue_pointer         (issue_pointer),
    .issue_command         (read_word[111:0]),
    .width_code            (width_code),
    .height_code           (height_code),
    .buffer_ready          (buffer_ready),
    .corner_valid          (corner_valid),
    .corner_pointer        (corner_pointer),
    .corner_buffer         (corner_buffer),
    .corner_last           (corner_last),
    .corner_release        (corner_release),
    .corner_geometry_valid (corner_geometry_valid),
    .corner_whole          (corner_whole),
    .corner_half           (corner_half)
  );

  // Dispatcher and candidate bus
  logic [4:0]       free_count;
  logic             reserve;
  logic [3:0]       reserve_size;
  logic             allocate;
  logic [7:0]       allocate_id;
  logic [3:0]       allocate_tag;
  logic [TILES-1:0] cand_load;
  logic [3:0]       cand_tag;
  logic             cand_six_parameter;
  logic [1:0]       cand_width_code;
  logic [1:0]       cand_height_code;
  logic [17:0]      cand_mv0_x;
  logic [17:0]      cand_mv0_y;
  logic [17:0]      cand_mv1_x;
  logic [17:0]      cand_mv1_y;
  logic [17:0]      cand_mv2_x;
  logic [17:0]      cand_mv2_y;
  logic             walk_load;
  logic             walk_buffer;
  logic             walk_release;
  logic             walk_permit;
  logic             walk_started;
  logic             dispatch_idle;

  rosehip_dispatcher u_dispatcher (
    .clk                   (clk),
    .reset_n               (reset_n),
    .scan_en               (scan_en),
    .read_index            (read_index),
    .read_id               (read_word[119:112]),
    .read_buffer           (read_word[111]),
    .read_six_parameter    (read_word[108]),
    .read_vectors          (read_word[107:0]),
    .pop                   (queue_pop),
    .head                  (queue_head),
    .tail                  (queue_tail),
    .advance               (advance),
    .flush                 (flush),
    .issue                 (issue),
    .issue_pointer         (issue_pointer),
    .corner_valid          (corner_valid),
    .corner_pointer        (corner_pointer),
    .corner_buffer         (corner_buffer),
    .corner_last           (corner_last),
    .corner_release        (corner_release),
    .corner_geometry_valid (corner_geometry_valid),
    .corner_whole          (corner_whole),
    .corner_half           (corner_half),
    .buffer_ready          (buffer_ready),
    .release_admitted      (release_admitted),
    .enable_copy           (enable_copy),
    .width_code            (width_code),
    .height_code           (height_code),
    .free_count            (free_count),
    .reserve               (reserve),
    .reserve_size          (reserve_size),
    .allocate              (allocate),
    .allocate_id           (allocate_id),
    .allocate_tag          (allocate_tag),
    .cand_load             (cand_load),
    .cand_tag              (cand_tag),
    .cand_six_parameter    (cand_six_parameter),
    .cand_width_code       (cand_width_code),
    .cand_height_code      (cand_height_code),
    .cand_mv0_x            (cand_mv0_x),
    .cand_mv0_y            (cand_mv0_y),
    .cand_mv1_x            (cand_mv1_x),
    .cand_mv1_y            (cand_mv1_y),
    .cand_mv2_x            (cand_mv2_x),
    .cand_mv2_y            (cand_mv2_y),
    .walk_load             (walk_load),
    .walk_buffer           (walk_buffer),
    .walk_release          (walk_release),
    .walk_permit           (walk_permit),
    .walk_started          (walk_started),
    .dispatch_idle         (dispatch_idle)
  );

  // Walk of the first candidate's subblock vectors
  logic        record_valid;
  logic        record_take;
  logic [2:0]  record_first_x;
  logic [2:0]  record_first_y;
  logic [15:0] record_corner_x;
  logic [15:0] record_corner_y;
  logic [5:0]  record_index;
  logic        record_buffer;
  logic        record_walk_first;
  logic        record_walk_last;
  logic        record_release;

  rosehip_vector_stepper u_vector_stepper (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .walk_load         (walk_load),
    .walk_buffer       (walk_buffer),
    .walk_release      (walk_release),
    .six_parameter     (cand_six_parameter),
    .width_code        (cand_width_code),
    .height_code       (cand_height_code),
    .mv0_x             (cand_mv0_x),
    .mv0_y             (cand_mv0_y),
    .mv1_x             (cand_mv1_x),
    .mv1_y             (cand_mv1_y),
    .mv2_x             (cand_mv2_x),
    .mv2_y             (cand_mv2_y),
    .origin_x          (origin_x),
    .origin_y          (origin_y),
    .record_valid      (record_valid),
    .record_take       (record_take),
    .record_first_x    (record_first_x),
    .record_first_y    (record_first_y),
    .record_corner_x   (record_corner_x),
    .record_corner_y   (record_corner_y),
    .record_index      (record_index),
    .record_buffer     (record_buffer),
    .record_walk_first (record_walk_first),
    .record_walk_last  (record_walk_last),
    .record_release    (record_release)
  );

  // Feeder and broadcast
  logic [1:0]        bcast_valid;
  logic [1:0][3:0]   bcast_row_index;
  logic [1:0][159:0] bcast_row;
  logic [1:0][39:0]  bcast_original;
  logic [1:0][2:0]   bcast_first_x;
  logic [1:0][2:0]   bcast_first_y;
  logic [1:0]        bcast_walk_start;

  rosehip_feeder u_feeder (
    .clk                   (clk),
    .reset_n               (reset_n),
    .scan_en               (scan_en),
    .record_valid          (record_valid),
    .record_take           (record_take),
    .record_first_x        (record_first_x),
    .record_first_y        (record_first_y),
    .record_corner_x       (record_corner_x),
    .record_corner_y       (record_corner_y),
    .record_index          (record_index),
    .record_buffer         (record_buffer),
    .record_walk_first     (record_walk_first),
    .record_walk_last      (record_walk_last),
    .record_release        (record_release),
    .walk_permit           (walk_permit),
    .walk_started          (walk_started),
    .walk_freed            (walk_freed),
    .window_read_enable    (window_read_enable),
    .window_read_address   (window_read_address),
    .original_read_enable  (original_read_enable),
    .original_read_address (original_read_address),
    .window_read_data      (window_read_data),
    .original_read_data    (original_read_data),
    .bcast_valid           (bcast_valid),
    .bcast_row_index       (bcast_row_index),
    .bcast_row             (bcast_row),
    .bcast_original        (bcast_original),
    .bcast_first_x         (bcast_first_x),
    .bcast_first_y         (bcast_first_y),
    .bcast_walk_start      (bcast_walk_start)
  );

  // Tiles: 0 to 3 take the west copy, 4 to 7 the east copy
  logic [TILES-1:0]       cost_valid;
  logic [TILES-1:0][3:0]  cost_tag;
  logic [TILES-1:0][31:0] cost_value;
  logic [TILES-1:0][23:0] cost_low;
  logic [TILES-1:0]       cost_taken;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    localparam int HALF = t / 4;

    rosehip_tile u_tile (
      .clk                (clk),
      .rst_n              (HALF == 0 ? tile_reset_west_n : tile_reset_east_n),
      .bcast_valid        (bcast_valid[HALF]),
      .bcast_row_index    (bcast_row_index[HALF]),
      .bcast_row          (bcast_row[HALF]),
      .bcast_original     (bcast_original[HALF]),
      .bcast_first_x      (bcast_first_x[HALF]),
      .bcast_first_y      (bcast_first_y[HALF]),
      .bcast_walk_start   (bcast_walk_start[HALF]),
      .cand_load          (cand_load[t]),
      .cand_tag           (cand_tag),
      .cand_six_parameter (cand_six_parameter),
      .cand_width_code    (cand_width_code),
      .cand_height_code   (cand_height_code),
      .cand_mv0_x         (cand_mv0_x),
      .cand_mv0_y         (cand_mv0_y),
      .cand_mv1_x         (cand_mv1_x),
      .cand_mv1_y         (cand_mv1_y),
      .cand_mv2_x         (cand_mv2_x),
      .cand_mv2_y         (cand_mv2_y),
      .cost_valid         (cost_valid[t]),
      .cost_tag           (cost_tag[t]),
      .cost_value         (cost_value[t]),
      .cost_taken         (cost_taken[t]),
      .scan_en            (scan_en),
      .test_mode          (test_mode),
      .scan_in            (scan_in[4*t +: 4]),
      .scan_out           (scan_out[4*t +: 4])
    );

    // A CU's cost fits in 24 bits
    assign cost_low[t] = cost_value[t][23:0];
  end

  // Result collector
  logic        collector_empty;
  logic [23:0] result_cost;

  rosehip_result_collector u_result_collector (
    .clk             (clk),
    .port_reset_n    (port_reset_n),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .cost_valid      (cost_valid),
    .cost_tag        (cost_tag),
    .cost_value      (cost_low),
    .cost_taken      (cost_taken),
    .reserve         (reserve),
    .reserve_size    (reserve_size),
    .allocate        (allocate),
    .allocate_id     (allocate_id),
    .allocate_tag    (allocate_tag),
    .free_count      (free_count),
    .collector_empty (collector_empty),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_id          (res_id),
    .res_cost        (result_cost)
  );

  assign res_cost = {8'd0, result_cost};

  // Status
  rosehip_status_sync u_status_sync (
    .clk          (clk),
    .hclk         (hclk),
    .buffer_free  (buffer_free),
    .buffer_ready (buffer_ready),
    .idle         (queue_empty & dispatch_idle & collector_empty),
    .status       (status)
  );

  // The top's own chains are stitched after placement
  assign scan_out[35:32] = scan_in[35:32];

endmodule
