// Optical-flow correction

module rosehip_tile_correction (
  input  logic               clk,
  input  logic               datapath_clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic signed [15:0] sample [4],
  input  logic               sample_valid,
  input  logic [1:0]         sample_row,
  input  logic               sample_half,
  input  logic               sample_first,
  input  logic               sample_last,
  input  logic [89:0]        footprint [2][9],
  input  logic [3:0]         phase_x [2],
  input  logic [3:0]         phase_y [2],
  input  logic [3:0]         walk_tag,
  input  logic signed [6:0]  walk_offset_x [2][4],
  input  logic signed [6:0]  walk_offset_y [2][4],
  output logic [9:0]         prediction [4],
  output logic               prediction_valid,
  output logic [1:0]         prediction_row,
  output logic               prediction_half,
  output logic               prediction_first,
  output logic               prediction_last,
  output logic [3:0]         candidate_tag,
  output logic               active
);

  // Copy the candidate's offsets
  // The copy is taken as the first subblock of a walk reaches this stage,
  // because the next walk may replace the walk copy while the last
  // subblocks of this one are still being corrected.
  logic              candidate_clk;
  logic signed [6:0] offset_table_x [2][4];
  logic signed [6:0] offset_table_y [2][4];

  rosehip_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (sample_valid && sample_row == 2'd0 && sample_first),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    offset_table_x <= walk_offset_x;
    offset_table_y <= walk_offset_y;
    candidate_tag <= walk_tag;
  end

  // Delay the row by one for the vertical gradient
  // The row above is the one that the gradient stage holds at the same time.
  logic               center_valid;
  logic [1:0]         center_row;
  logic               center_half;
  logic               center_first;
  logic               center_last;
  logic signed [15:0] center [4];
  logic signed [15:0] gradient_center [4];

  always_ff @(posedge clk) begin
    if (!reset_n)
      center_valid <= 1'b0;
    else
      center_valid <= sample_valid;
  end

  always_ff @(posedge datapath_clk) begin
    center_row <= sample_row;
    center_half <= sample_half;
    center_first <= sample_first;
    center_last <= sample_last;
    center <= sample;
  end

  // Fetch the border samples at the rounded position
  logic        border_x;
  logic        border_y;
  logic [89:0] side_line;
  logic [89:0] top_line;
  logic [89:0] bottom_line;
  logic [9:0]  left_sample;
  logic [9:0]  right_sample;
  logic [9:0]  top_sample [4];
  logic [9:0]  bottom_sample [4];

  always_comb begin
    border_x = phase_x[center_half][3];
    border_y = phase_y[center_half][3];
    side_line = footprint[center_half][4'd2 + 4'(border_y) + 4'(center_row)];
    top_line = footprint[center_half][4'd1 + 4'(border_y)];
    bottom_line = footprint[center_half][4'd6 + 4'(border_y)];
    left_sample = side_line[10 * (1 + 32'(border_x)) +: 10];
    right_sample = side_line[10 * (6 + 32'(border_x)) +: 10];
    for (int column = 0; column < 4; column++) begin
      top_sample[column] = top_line[10 * (2 + column + 32'(border_x)) +: 10];
      bottom_sample[column] = bottom_line[10 * (2 + column + 32'(border_x)) +: 10];
    end
  end

  // Take the gradients and offsets
  // Samples shifted down by 6 lie in -237..492, and border samples shifted
  // down by 2 in 0..255, so 10 bits hold every gradient operand.
  logic signed [9:0]  neighbor [6];
  logic signed [9:0]  below [4];
  logic signed [9:0]  upper [4];
  logic               table_row;
  logic [1:0]         table_column [4];
  logic signed [6:0]  mirrored_x [4];
  logic signed [6:0]  mirrored_y [4];
  logic signed [10:0] gradient_x [4];
  logic signed [10:0] gradient_y [4];
  logic signed [5:0]  offset_x [4];
  logic signed [5:0]  offset_y [4];

  always_comb begin
    neighbor[0] = 10'(left_sample >> 2);
    neighbor[5] = 10'(right_sample >> 2);
    for (int column = 0; column < 4; column++) begin
      neighbor[column + 1] = 10'(center[column] >>> 6);
    end
    table_row = center_row[1] ^ center_row[0];
    for (int column = 0; column < 4; column++) begin
      below[column] = (center_row == 2'd3) ? 10'(bottom_sample[column] >> 2) : 10'(sample[column] >>> 6);
      upper[column] = (center_row == 2'd0) ? 10'(top_sample[column] >> 2) : 10'(gradient_center[column] >>> 6);
      gradient_x[column] = 11'(neighbor[column + 2]) - 11'(neighbor[column]);
      gradient_y[column] = 11'(below[column]) - 11'(upper[column]);
      table_column[column] = center_row[1] ? 2'(3 - column) : 2'(column);
      mirrored_x[column] = center_row[1] ? -offset_table_x[table_row][table_column[column]] : offset_table_x[table_row][table_column[column]];
      mirrored_y[column] = center_row[1] ? -offset_table_y[table_row][table_column[column]] : offset_table_y[table_row][table_column[column]];
      offset_x[column] = (mirrored_x[column] == 7'sd32) ? 6'sd31 : 6'(mirrored_x[column]);
      offset_y[column] = (mirrored_y[column] == 7'sd32) ? 6'sd31 : 6'(mirrored_y[column]);
    end
  end

  logic               gradient_valid;
  logic [1:0]         gradient_row;
  logic               gradient_half;
  logic               gradient_first;
  logic               gradient_last;
  logic signed [10:0] stage_gradient_x [4];
  logic signed [10:0] stage_gradient_y [4];
  logic signed [5:0]  stage_offset_x [4];
  logic signed [5:0]  stage_offset_y [4];

  always_ff @(posedge clk) begin
    if (!reset_n)
      gradient_valid <= 1'b0;
    else
      gradient_valid <= center_valid;
  end

  always_ff @(posedge datapath_clk) begin
    gradient_row <= center_row;
    gradient_half <= center_half;
    gradient_first <= center_first;
    gradient_last <= center_last;
    gradient_center <= center;
    stage_gradient_x <= gradient_x;
    stage_gradient_y <= gradient_y;
    stage_offset_x <= offset_x;
    stage_offset_y <= offset_y;
  end

  // Multiply the gradients by the offsets
  // Each product lies within +-23328, so the sum fits in 17 bits.
  logic               correction_valid;
  logic [1:0]         correction_row;
  logic               correction_half;
  logic               correction_first;
  logic               correction_last;
  logic signed [15:0] correction_center [4];
  logic signed [16:0] correction_raw [4];

  always_ff @(posedge clk) begin
    if (!reset_n)
      correction_valid <= 1'b0;
    else
      correction_valid <= gradient_valid;
  end

  always_ff @(posedge datapath_clk) begin
    correction_row <= gradient_row;
    correction_half <= gradient_half;
    correction_first <= gradient_first;
    correction_last <= gradient_last;
    correction_center <= gradient_center;
    for (int column = 0; column < 4; column++) begin
      correction_raw[column] <= stage_gradient_x[column] * stage_offset_x[column] + stage_gradient_y[column] * stage_offset_y[column];
    end
  end

  // Clip, add, round and clip the sample
  logic signed [13:0] correction [4];
  logic signed [16:0] corrected [4];
  logic signed [12:0] rounded [4];
  logic [9:0]         final_sample [4];

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      if (correction_raw[column] > 17'sd8191)
        correction[column] = 14'sd8191;
      else if (correction_raw[column] < -17'sd8192)
        correction[column] = -14'sd8192;
      else
        correction[column] = 14'(correction_raw[column]);
      corrected[column] = 17'(correction_center[column]) + 17'(correction[column]) + 17'sd8;
      rounded[column] = 13'(corrected[column] >>> 4);
      if (rounded[column] < 13'sd0)
        final_sample[column] = 10'd0;
      else if (rounded[column] > 13'sd1023)
        final_sample[column] = 10'd1023;
      else
        final_sample[column] = 10'(rounded[column]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      prediction_valid <= 1'b0;
    else
      prediction_valid <= correction_valid;
  end

  always_ff @(posedge datapath_clk) begin
    prediction_row <= correction_row;
    prediction_half <= correction_half;
    prediction_first <= correction_first;
    prediction_last <= correction_last;
    prediction <= final_sample;
  end

  always_comb begin
    active = sample_valid || center_valid || gradient_valid || correction_valid;
  end

endmodule
