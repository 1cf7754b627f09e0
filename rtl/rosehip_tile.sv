// Rosehip tile

module rosehip_tile #(
  parameter int HORIZONTAL_LANES = rosehip_pkg::HORIZONTAL_LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bcast_valid,
  input  logic [3:0]   bcast_row_index,
  input  logic [159:0] bcast_row,
  input  logic [39:0]  bcast_original,
  input  logic [2:0]   bcast_first_x,
  input  logic [2:0]   bcast_first_y,
  input  logic         bcast_walk_start,
  input  logic         cand_load,
  input  logic [3:0]   cand_tag,
  input  logic         cand_six_parameter,
  input  logic [1:0]   cand_width_code,
  input  logic [1:0]   cand_height_code,
  input  logic [17:0]  cand_mv0_x,
  input  logic [17:0]  cand_mv0_y,
  input  logic [17:0]  cand_mv1_x,
  input  logic [17:0]  cand_mv1_y,
  input  logic [17:0]  cand_mv2_x,
  input  logic [17:0]  cand_mv2_y,
  output logic         cost_valid,
  output logic [3:0]   cost_tag,
  output logic [31:0]  cost_value,
  input  logic         cost_taken,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Register the reset
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Register the control inputs
  logic       row_valid;
  logic [3:0] row_index;
  logic       walk_start;
  logic       candidate_load;
  logic       cost_taken_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_valid <= 1'b0;
      walk_start <= 1'b0;
      candidate_load <= 1'b0;
      cost_taken_seen <= 1'b0;
    end else begin
      row_valid <= bcast_valid;
      walk_start <= bcast_walk_start;
      candidate_load <= cand_load;
      cost_taken_seen <= cost_taken;
    end
  end

  always_ff @(posedge clk) begin
    row_index <= bcast_row_index;
  end

  // Register the candidate bus
  // The fields are valid only in the cycle of cand_load, so they are taken
  // every cycle.
  logic [3:0]         candidate_tag;
  logic               candidate_six_parameter;
  logic [1:0]         candidate_width_code;
  logic [1:0]         candidate_height_code;
  logic signed [17:0] candidate_mv0_x;
  logic signed [17:0] candidate_mv0_y;
  logic signed [17:0] candidate_mv1_x;
  logic signed [17:0] candidate_mv1_y;
  logic signed [17:0] candidate_mv2_x;
  logic signed [17:0] candidate_mv2_y;

  always_ff @(posedge clk) begin
    candidate_tag <= cand_tag;
    candidate_six_parameter <= cand_six_parameter;
    candidate_width_code <= cand_width_code;
    candidate_height_code <= cand_height_code;
    candidate_mv0_x <= cand_mv0_x;
    candidate_mv0_y <= cand_mv0_y;
    candidate_mv1_x <= cand_mv1_x;
    candidate_mv1_y <= cand_mv1_y;
    candidate_mv2_x <= cand_mv2_x;
    candidate_mv2_y <= cand_mv2_y;
  end

  // Gate the datapath while the tile has no candidate
  logic pending;
  logic walk_active;
  logic capturing;
  logic horizontal_active;
  logic vertical_active;
  logic correction_active;
  logic satd_active;
  logic datapath_enable;
  logic datapath_clk;

  always_comb begin
    datapath_enable = candidate_load || pending || walk_active || capturing || horizontal_active || vertical_active || correction_active || satd_active;
  end

  rosehip_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Register the broadcast row
  logic [159:0]       row;
  logic [39:0]        original;
  logic [2:0]         first_x;
  logic [2:0]         first_y;

  always_ff @(posedge datapath_clk) begin
    row <= bcast_row;
    original <= bcast_original;
    first_x <= bcast_first_x;
    first_y <= bcast_first_y;
  end

  // Set up the candidate
  logic               subblock_accept;
  logic               subblock_first;
  logic               subblock_last;
  logic signed [17:0] subblock_vector_x;
  logic signed [17:0] subblock_vector_y;
  logic [3:0]         walk_tag;
  logic signed [6:0]  walk_offset_x [2][4];
  logic signed [6:0]  walk_offset_y [2][4];

  rosehip_tile_setup u_setup (
    .clk                     (clk),
    .datapath_clk            (datapath_clk),
    .reset_n                 (reset_n),
    .scan_en                 (scan_en),
    .candidate_load          (candidate_load),
    .candidate_tag           (candidate_tag),
    .candidate_six_parameter (candidate_six_parameter),
    .candidate_width_code    (candidate_width_code),
    .candidate_height_code   (candidate_height_code),
    .candidate_mv0_x         (candidate_mv0_x),
    .candidate_mv0_y         (candidate_mv0_y),
    .candidate_mv1_x         (candidate_mv1_x),
    .candidate_mv1_y         (candidate_mv1_y),
    .candidate_mv2_x         (candidate_mv2_x),
    .candidate_mv2_y         (candidate_mv2_y),
    .row_valid               (row_valid),
    .row_index               (row_index),
    .walk_start              (walk_start),
    .pending                 (pending),
    .walk_active             (walk_active),
    .subblock_accept         (subblock_accept),
    .subblock_first          (subblock_first),
    .subblock_last           (subblock_last),
    .subblock_vector_x       (subblock_vector_x),
    .subblock_vector_y       (subblock_vector_y),
    .walk_tag                (walk_tag),
    .walk_offset_x           (walk_offset_x),
    .walk_offset_y           (walk_offset_y)
  );

  // Capture the footprint
  logic [89:0] footprint [2][9];
  logic [39:0] original_rows [2][4];
  logic [3:0]  phase_x [2];
  logic [3:0]  phase_y [2];
  logic        horizontal_start;
  logic        horizontal_half;
  logic        horizontal_first;
  logic        horizontal_last;

  rosehip_tile_capture #(
    .LANES (HORIZONTAL_LANES)
  ) u_capture (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .row_valid         (row_valid),
    .row_index         (row_index),
    .row               (row),
    .original          (original),
    .first_x           (first_x),
    .first_y           (first_y),
    .subblock_accept   (subblock_accept),
    .subblock_first    (subblock_first),
    .subblock_last     (subblock_last),
    .subblock_vector_x (subblock_vector_x),
    .subblock_vector_y (subblock_vector_y),
    .capturing         (capturing),
    .footprint         (footprint),
    .original_rows     (original_rows),
    .phase_x           (phase_x),
    .phase_y           (phase_y),
    .horizontal_start  (horizontal_start),
    .horizontal_half   (horizontal_half),
    .horizontal_first  (horizontal_first),
    .horizontal_last   (horizontal_last)
  );

  // Filter horizontally
  logic signed [15:0] filtered [9][4];
  logic               vertical_start;
  logic               vertical_half;
  logic               vertical_first;
  logic               vertical_last;

  rosehip_tile_horizontal #(
    .LANES (HORIZONTAL_LANES)
  ) u_horizontal (
    .clk            (clk),
    .datapath_clk   (datapath_clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .start          (horizontal_start),
    .start_half     (horizontal_half),
    .start_first    (horizontal_first),
    .start_last     (horizontal_last),
    .footprint      (footprint),
    .phase_x        (phase_x),
    .filtered       (filtered),
    .vertical_start (vertical_start),
    .vertical_half  (vertical_half),
    .vertical_first (vertical_first),
    .vertical_last  (vertical_last),
    .active         (horizontal_active)
  );

  // Filter vertically
  logic signed [15:0] sample [4];
  logic               sample_valid;
  logic [1:0]         sample_row;
  logic               sample_half;
  logic               sample_first;
  logic               sample_last;

  rosehip_tile_vertical u_vertical (
    .clk          (clk),
    .datapath_clk (datapath_clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .start        (vertical_start),
    .start_half   (vertical_half),
    .start_first  (vertical_first),
    .start_last   (vertical_last),
    .filtered     (filtered),
    .phase_y      (phase_y),
    .sample       (sample),
    .sample_valid (sample_valid),
    .sample_row   (sample_row),
    .sample_half  (sample_half),
    .sample_first (sample_first),
    .sample_last  (sample_last),
    .active       (vertical_active)
  );

  // Correct by optical flow
  logic [9:0] prediction [4];
  logic       prediction_valid;
  logic [1:0] prediction_row;
  logic       prediction_half;
  logic       prediction_first;
  logic       prediction_last;
  logic [3:0] candidate_tag_corrected;

  rosehip_tile_correction u_correction (
    .clk              (clk),
    .datapath_clk     (datapath_clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .sample           (sample),
    .sample_valid     (sample_valid),
    .sample_row       (sample_row),
    .sample_half      (sample_half),
    .sample_first     (sample_first),
    .sample_last      (sample_last),
    .footprint        (footprint),
    .phase_x          (phase_x),
    .phase_y          (phase_y),
    .walk_tag         (walk_tag),
    .walk_offset_x    (walk_offset_x),
    .walk_offset_y    (walk_offset_y),
    .prediction       (prediction),
    .prediction_valid (prediction_valid),
    .prediction_row   (prediction_row),
    .prediction_half  (prediction_half),
    .prediction_first (prediction_first),
    .prediction_last  (prediction_last),
    .candidate_tag    (candidate_tag_corrected),
    .active           (correction_active)
  );

  // Accumulate the SATD
  logic [23:0] cost;

  rosehip_tile_satd u_satd (
    .clk              (clk),
    .datapath_clk     (datapath_clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .prediction       (prediction),
    .prediction_valid (prediction_valid),
    .prediction_row   (prediction_row),
    .prediction_half  (prediction_half),
    .prediction_first (prediction_first),
    .prediction_last  (prediction_last),
    .original_rows    (original_rows),
    .candidate_tag    (candidate_tag_corrected),
    .cost_taken       (cost_taken_seen),
    .cost_valid       (cost_valid),
    .cost_tag         (cost_tag),
    .cost_value       (cost),
    .active           (satd_active)
  );

  assign cost_value = {8'd0, cost};

  // Leave the scan chains to the layout flow
  assign scan_out = '0;

endmodule
