// Candidate setup and subblock vectors

module rosehip_tile_setup (
  input  logic               clk,
  input  logic               datapath_clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic               candidate_load,
  input  logic [3:0]         candidate_tag,
  input  logic               candidate_six_parameter,
  input  logic [1:0]         candidate_width_code,
  input  logic [1:0]         candidate_height_code,
  input  logic signed [17:0] candidate_mv0_x,
  input  logic signed [17:0] candidate_mv0_y,
  input  logic signed [17:0] candidate_mv1_x,
  input  logic signed [17:0] candidate_mv1_y,
  input  logic signed [17:0] candidate_mv2_x,
  input  logic signed [17:0] candidate_mv2_y,
  input  logic               row_valid,
  input  logic [3:0]         row_index,
  input  logic               walk_start,
  output logic               pending,
  output logic               walk_active,
  output logic               subblock_accept,
  output logic               subblock_first,
  output logic               subblock_last,
  output logic signed [17:0] subblock_vector_x,
  output logic signed [17:0] subblock_vector_y,
  output logic [3:0]         walk_tag,
  output logic signed [6:0]  walk_offset_x [2][4],
  output logic signed [6:0]  walk_offset_y [2][4]
);

  // Scale the sums
  // A delta is a 19-bit difference shifted left by 2 to 4, so its two low
  // bits are always 0 and it is held divided by 4. The vector sums (mv0 << 7
  // plus two products of up to 34 x 2^22) are held divided by 8, and the
  // offset sums divided by 4, for the same reason.
  localparam int DELTA_BITS = 21;
  localparam int ACCUMULATOR_BITS = 27;
  localparam int OFFSET_SUM_BITS = 24;

  // Delta shift, 5 - log2 of the CU size
  function automatic logic [1:0] size_shift(input logic [1:0] code);
    case (code)
      2'd0:    return 2'd2;
      2'd1:    return 2'd1;
      default: return 2'd0;
    endcase
  endfunction

  // Index of the last subblock in a CU dimension
  function automatic logic [2:0] last_index(input logic [1:0] code);
    case (code)
      2'd0:    return 3'd1;
      2'd1:    return 3'd3;
      default: return 3'd7;
    endcase
  endfunction

  // Round to a vector and clip to 18 bits
  // Rounding a sum held divided by 8 by 4 bits equals rounding the sum by 7.
  function automatic logic signed [17:0] vector_round(input logic signed [ACCUMULATOR_BITS-1:0] value);
    logic signed [ACCUMULATOR_BITS-1:0] bias;
    logic signed [ACCUMULATOR_BITS-1:0] rounded;
    bias = value[ACCUMULATOR_BITS-1] ? ACCUMULATOR_BITS'(8) : ACCUMULATOR_BITS'(7);
    rounded = (value + bias) >>> 4;
    if (rounded > ACCUMULATOR_BITS'(131071))
      return 18'sd131071;
    else if (rounded < -ACCUMULATOR_BITS'(131072))
      return -18'sd131072;
    else
      return 18'(rounded);
  endfunction

  // Round an offset sum and clip to -32..32
  // The specification rounds 2((2x-3)d1 + (2y-3)d2) by 8 bits, which equals
  // rounding the same sum held divided by 4 by 5 bits. Clipping to +-32
  // keeps the table odd-symmetric, and the correction clips 32 to 31.
  function automatic logic signed [6:0] offset_round(input logic signed [OFFSET_SUM_BITS-1:0] value);
    logic signed [OFFSET_SUM_BITS-1:0] bias;
    logic signed [OFFSET_SUM_BITS-1:0] rounded;
    bias = value[OFFSET_SUM_BITS-1] ? OFFSET_SUM_BITS'(16) : OFFSET_SUM_BITS'(15);
    rounded = (value + bias) >>> 5;
    if (rounded > OFFSET_SUM_BITS'(32))
      return 7'sd32;
    else if (rounded < -OFFSET_SUM_BITS'(32))
      return -7'sd32;
    else
      return 7'(rounded);
  endfunction

  // Affine parameters of a loaded candidate
  logic [1:0]                   width_shift;
  logic [1:0]                   height_shift;
  logic signed [18:0]           difference_hor_x;
  logic signed [18:0]           difference_ver_x;
  logic signed [18:0]           difference_hor_y;
  logic signed [18:0]           difference_ver_y;
  logic signed [DELTA_BITS-1:0] load_delta_hor_x;
  logic signed [DELTA_BITS-1:0] load_delta_ver_x;
  logic signed [DELTA_BITS-1:0] load_delta_hor_y;
  logic signed [DELTA_BITS-1:0] load_delta_ver_y;

  always_comb begin
    width_shift = size_shift(candidate_width_code);
    height_shift = size_shift(candidate_height_code);
    difference_hor_x = 19'(candidate_mv1_x) - 19'(candidate_mv0_x);
    difference_ver_x = 19'(candidate_mv1_y) - 19'(candidate_mv0_y);
    difference_hor_y = 19'(candidate_mv2_x) - 19'(candidate_mv0_x);
    difference_ver_y = 19'(candidate_mv2_y) - 19'(candidate_mv0_y);
    load_delta_hor_x = DELTA_BITS'(difference_hor_x) <<< width_shift;
    load_delta_ver_x = DELTA_BITS'(difference_ver_x) <<< width_shift;
    if (candidate_six_parameter) begin
      load_delta_hor_y = DELTA_BITS'(difference_hor_y) <<< height_shift;
      load_delta_ver_y = DELTA_BITS'(difference_ver_y) <<< height_shift;
    end else begin
      load_delta_hor_y = -load_delta_ver_x;
      load_delta_ver_y = load_delta_hor_x;
    end
  end

  // Hold the next candidate
  logic                         next_clk;
  logic [3:0]                   next_tag;
  logic [1:0]                   next_width_code;
  logic [1:0]                   next_height_code;
  logic signed [17:0]           next_mv0_x;
  logic signed [17:0]           next_mv0_y;
  logic signed [DELTA_BITS-1:0] next_delta_hor_x;
  logic signed [DELTA_BITS-1:0] next_delta_ver_x;
  logic signed [DELTA_BITS-1:0] next_delta_hor_y;
  logic signed [DELTA_BITS-1:0] next_delta_ver_y;

  rosehip_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (candidate_load),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_tag <= candidate_tag;
    next_width_code <= candidate_width_code;
    next_height_code <= candidate_height_code;
    next_mv0_x <= candidate_mv0_x;
    next_mv0_y <= candidate_mv0_y;
    next_delta_hor_x <= load_delta_hor_x;
    next_delta_ver_x <= load_delta_ver_x;
    next_delta_hor_y <= load_delta_hor_y;
    next_delta_ver_y <= load_delta_ver_y;
  end

  // Count setup steps
  // Step 1 forms the first vector's sum and the offset sums of column 0.
  // Steps 2 to 5 shift the offset columns 0 to 3 into the table, which is
  // complete 7 cycles after cand_load is at the port, within the 8 cycles
  // that the dispatcher leaves before the walk.
  logic [2:0] setup_step;

  always_ff @(posedge clk) begin
    if (!reset_n)
      setup_step <= '0;
    else if (candidate_load)
      setup_step <= 3'd1;
    else if (setup_step == 3'd5)
      setup_step <= '0;
    else if (setup_step != '0)
      setup_step <= setup_step + 3'd1;
  end

  // Form the first vector and the offset table
  logic                               setup_clk;
  logic signed [ACCUMULATOR_BITS-1:0] origin_x;
  logic signed [ACCUMULATOR_BITS-1:0] origin_y;
  logic signed [17:0]                 first_vector_x;
  logic signed [17:0]                 first_vector_y;
  logic signed [OFFSET_SUM_BITS-1:0]  offset_sum_x [2];
  logic signed [OFFSET_SUM_BITS-1:0]  offset_sum_y [2];
  logic signed [6:0]                  setup_offset_x [2][4];
  logic signed [6:0]                  setup_offset_y [2][4];

  rosehip_clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (setup_step != '0),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    origin_x <= (ACCUMULATOR_BITS'(next_mv0_x) <<< 4) + ACCUMULATOR_BITS'(next_delta_hor_x) + ACCUMULATOR_BITS'(next_delta_hor_y);
    origin_y <= (ACCUMULATOR_BITS'(next_mv0_y) <<< 4) + ACCUMULATOR_BITS'(next_delta_ver_x) + ACCUMULATOR_BITS'(next_delta_ver_y);
    first_vector_x <= vector_round(origin_x);
    first_vector_y <= vector_round(origin_y);
    if (setup_step == 3'd1) begin
      offset_sum_x[0] <= -(OFFSET_SUM_BITS'(next_delta_hor_x) * 3) - OFFSET_SUM_BITS'(next_delta_hor_y) * 3;
      offset_sum_x[1] <= -(OFFSET_SUM_BITS'(next_delta_hor_x) * 3) - OFFSET_SUM_BITS'(next_delta_hor_y);
      offset_sum_y[0] <= -(OFFSET_SUM_BITS'(next_delta_ver_x) * 3) - OFFSET_SUM_BITS'(next_delta_ver_y) * 3;
      offset_sum_y[1] <= -(OFFSET_SUM_BITS'(next_delta_ver_x) * 3) - OFFSET_SUM_BITS'(next_delta_ver_y);
    end else begin
      for (int row = 0; row < 2; row++) begin
        offset_sum_x[row] <= offset_sum_x[row] + (OFFSET_SUM_BITS'(next_delta_hor_x) <<< 1);
        offset_sum_y[row] <= offset_sum_y[row] + (OFFSET_SUM_BITS'(next_delta_ver_x) <<< 1);
      end
    end
    for (int row = 0; row < 2; row++) begin
      setup_offset_x[row][3] <= offset_round(offset_sum_x[row]);
      setup_offset_y[row][3] <= offset_round(offset_sum_y[row]);
      for (int column = 0; column < 3; column++) begin
        setup_offset_x[row][column] <= setup_offset_x[row][column + 1];
        setup_offset_y[row][column] <= setup_offset_y[row][column + 1];
      end
    end
  end

  // Recognize walks and subblocks
  logic       walk_row;
  logic       walk_begin;
  logic [2:0] following_column;
  logic [2:0] following_row;
  logic [1:0] walk_width_code;
  logic [1:0] walk_height_code;
  logic [2:0] walk_last_column;
  logic [2:0] accept_column;
  logic [2:0] accept_row;
  logic [2:0] last_column;
  logic [2:0] last_row;

  always_comb begin
    walk_row = row_valid && row_index == 4'd0 && walk_start;
    walk_begin = walk_row && pending;
    subblock_accept = row_valid && row_index == 4'd0 && (walk_start ? pending : walk_active);
    walk_last_column = last_index(walk_width_code);
    accept_column = walk_start ? 3'd0 : following_column;
    accept_row = walk_start ? 3'd0 : following_row;
    last_column = walk_start ? last_index(next_width_code) : walk_last_column;
    last_row = walk_start ? last_index(next_height_code) : last_index(walk_height_code);
    subblock_first = walk_start;
    subblock_last = accept_column == last_column && accept_row == last_row;
  end

  // Track the candidate and its walk
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= 1'b0;
      walk_active <= 1'b0;
    end else begin
      if (candidate_load)
        pending <= 1'b1;
      else if (walk_row)
        pending <= 1'b0;
      if (walk_row)
        walk_active <= pending;
      else if (subblock_accept && subblock_last)
        walk_active <= 1'b0;
    end
  end

  // Copy the candidate for its walk
  logic                         walk_clk;
  logic signed [DELTA_BITS-1:0] walk_delta_hor_x;
  logic signed [DELTA_BITS-1:0] walk_delta_ver_x;
  logic signed [DELTA_BITS-1:0] walk_delta_hor_y;
  logic signed [DELTA_BITS-1:0] walk_delta_ver_y;

  rosehip_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (walk_begin),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    walk_tag <= next_tag;
    walk_width_code <= next_width_code;
    walk_height_code <= next_height_code;
    walk_delta_hor_x <= next_delta_hor_x;
    walk_delta_ver_x <= next_delta_ver_x;
    walk_delta_hor_y <= next_delta_hor_y;
    walk_delta_ver_y <= next_delta_ver_y;
    walk_offset_x <= setup_offset_x;
    walk_offset_y <= setup_offset_y;
  end

  // Count the following subblock
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      following_column <= '0;
      following_row <= '0;
    end else if (subblock_accept) begin
      if (walk_start) begin
        following_column <= 3'd1;
        following_row <= 3'd0;
      end else if (following_column == walk_last_column) begin
        following_column <= 3'd0;
        following_row <= following_row + 3'd1;
      end else begin
        following_column <= following_column + 3'd1;
      end
    end
  end

  // Step the following subblock's vector
  // xPos and yPos grow by 4 a subblock, so each step adds four deltas, which
  // is twice a delta in the scaled sums.
  logic                               step_clk;
  logic signed [ACCUMULATOR_BITS-1:0] row_start_x;
  logic signed [ACCUMULATOR_BITS-1:0] row_start_y;
  logic signed [ACCUMULATOR_BITS-1:0] column_x;
  logic signed [ACCUMULATOR_BITS-1:0] column_y;
  logic signed [ACCUMULATOR_BITS-1:0] next_row_start_x;
  logic signed [ACCUMULATOR_BITS-1:0] next_row_start_y;
  logic signed [17:0]                 following_vector_x;
  logic signed [17:0]                 following_vector_y;

  rosehip_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (subblock_accept),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_comb begin
    next_row_start_x = row_start_x + (ACCUMULATOR_BITS'(walk_delta_hor_y) <<< 1);
    next_row_start_y = row_start_y + (ACCUMULATOR_BITS'(walk_delta_ver_y) <<< 1);
  end

  always_ff @(posedge step_clk) begin
    if (walk_start) begin
      row_start_x <= origin_x;
      row_start_y <= origin_y;
      column_x <= origin_x + (ACCUMULATOR_BITS'(next_delta_hor_x) <<< 1);
      column_y <= origin_y + (ACCUMULATOR_BITS'(next_delta_ver_x) <<< 1);
    end else if (following_column == walk_last_column) begin
      row_start_x <= next_row_start_x;
      row_start_y <= next_row_start_y;
      column_x <= next_row_start_x;
      column_y <= next_row_start_y;
    end else begin
      column_x <= column_x + (ACCUMULATOR_BITS'(walk_delta_hor_x) <<< 1);
      column_y <= column_y + (ACCUMULATOR_BITS'(walk_delta_ver_x) <<< 1);
    end
  end

  always_ff @(posedge datapath_clk) begin
    following_vector_x <= vector_round(column_x);
    following_vector_y <= vector_round(column_y);
  end

  // Select the accepted subblock's vector
  always_comb begin
    subblock_vector_x = walk_start ? first_vector_x : following_vector_x;
    subblock_vector_y = walk_start ? first_vector_y : following_vector_y;
  end

  // Check the setup time
  setup_done_at_walk : assert property (@(posedge clk) disable iff (!reset_n) walk_begin |-> setup_step == '0);

endmodule
