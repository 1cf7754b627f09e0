// SATD accumulator

module rosehip_tile_satd (
  input  logic        clk,
  input  logic        datapath_clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [9:0]  prediction [4],
  input  logic        prediction_valid,
  input  logic [1:0]  prediction_row,
  input  logic        prediction_half,
  input  logic        prediction_first,
  input  logic        prediction_last,
  input  logic [39:0] original_rows [2][4],
  input  logic [3:0]  candidate_tag,
  input  logic        cost_taken,
  output logic        cost_valid,
  output logic [3:0]  cost_tag,
  output logic [23:0] cost_value,
  output logic        active
);

  // Subtract and transform the row
  logic [39:0]        original_row;
  logic signed [10:0] difference [4];
  logic signed [12:0] row_transform [4];

  always_comb begin
    original_row = original_rows[prediction_half][prediction_row];
    for (int column = 0; column < 4; column++) begin
      difference[column] = 11'(original_row[10 * column +: 10]) - 11'(prediction[column]);
    end
    row_transform[0] = 13'(difference[0]) + 13'(difference[1]) + 13'(difference[2]) + 13'(difference[3]);
    row_transform[1] = 13'(difference[0]) - 13'(difference[1]) + 13'(difference[2]) - 13'(difference[3]);
    row_transform[2] = 13'(difference[0]) + 13'(difference[1]) - 13'(difference[2]) - 13'(difference[3]);
    row_transform[3] = 13'(difference[0]) - 13'(difference[1]) - 13'(difference[2]) + 13'(difference[3]);
  end

  logic               residual_valid;
  logic [1:0]         residual_row;
  logic               residual_first;
  logic               residual_last;
  logic signed [12:0] residual [4];
  logic signed [12:0] earlier [3][4];

  always_ff @(posedge clk) begin
    if (!reset_n)
      residual_valid <= 1'b0;
    else
      residual_valid <= prediction_valid;
  end

  // Keep the three rows before the newest
  always_ff @(posedge datapath_clk) begin
    residual_row <= prediction_row;
    residual_first <= prediction_first;
    residual_last <= prediction_last;
    residual <= row_transform;
    earlier[0] <= residual;
    earlier[1] <= earlier[0];
    earlier[2] <= earlier[1];
  end

  // Transform the columns
  logic signed [14:0] column_transform [4][4];

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      column_transform[0][column] = 15'(earlier[2][column]) + 15'(earlier[1][column]) + 15'(earlier[0][column]) + 15'(residual[column]);
      column_transform[1][column] = 15'(earlier[2][column]) - 15'(earlier[1][column]) + 15'(earlier[0][column]) - 15'(residual[column]);
      column_transform[2][column] = 15'(earlier[2][column]) + 15'(earlier[1][column]) - 15'(earlier[0][column]) - 15'(residual[column]);
      column_transform[3][column] = 15'(earlier[2][column]) - 15'(earlier[1][column]) - 15'(earlier[0][column]) + 15'(residual[column]);
    end
  end

  // Keep one parity bit for all coefficients
  // Every coefficient has the parity of the residual's sum.
  logic               transform_valid;
  logic               transform_first;
  logic               transform_last;
  logic               transform_parity;
  logic signed [13:0] coefficient_upper [4][4];

  always_ff @(posedge clk) begin
    if (!reset_n)
      transform_valid <= 1'b0;
    else
      transform_valid <= residual_valid && residual_row == 2'd3;
  end

  always_ff @(posedge datapath_clk) begin
    transform_first <= residual_first;
    transform_last <= residual_last;
    transform_parity <= column_transform[0][0][0];
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 4; column++) begin
        coefficient_upper[row][column] <= column_transform[row][column][14:1];
      end
    end
  end

  // Add the magnitudes in two halves
  // The coefficients share their parity, so each half of eight magnitudes is
  // even, halves exactly, and the rounding term of (sum + 1) >> 1 falls
  // away. A magnitude is taken as (T ^ s) + s for the sign s, so that the
  // sign bits enter the adder tree as single bits.
  logic signed [14:0] coefficient [4][4];
  logic [13:0]        inverted [4][4];
  logic [16:0]        half_sum [2];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      half_sum[half] = '0;
      for (int row = 2 * half; row < 2 * half + 2; row++) begin
        for (int column = 0; column < 4; column++) begin
          coefficient[row][column] = {coefficient_upper[row][column], transform_parity};
          inverted[row][column] = coefficient[row][column][13:0] ^ {14{coefficient[row][column][14]}};
          half_sum[half] = half_sum[half] + 17'(inverted[row][column]) + 17'(coefficient[row][column][14]);
        end
      end
    end
  end

  logic        sum_valid;
  logic        sum_first;
  logic        sum_last;
  logic [15:0] half_satd [2];

  always_ff @(posedge clk) begin
    if (!reset_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= transform_valid;
  end

  always_ff @(posedge datapath_clk) begin
    sum_first <= transform_first;
    sum_last <= transform_last;
    for (int half = 0; half < 2; half++) begin
      half_satd[half] <= 16'(half_sum[half] >> 1);
    end
  end

  // Accumulate the candidate's cost
  // A 32 x 32 CU's cost stays under 2^24.
  logic        accumulate_clk;
  logic        result_clk;
  logic [23:0] cost_sum;
  logic [23:0] accumulated;

  always_comb begin
    accumulated = (sum_first ? 24'd0 : cost_sum) + 24'(half_satd[0]) + 24'(half_satd[1]);
  end

  rosehip_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    cost_sum <= accumulated;
  end

  // Offer the cost
  rosehip_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (sum_valid && sum_last),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    cost_value <= accumulated;
    cost_tag <= candidate_tag;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      cost_valid <= 1'b0;
    else if (sum_valid && sum_last)
      cost_valid <= 1'b1;
    else if (cost_taken)
      cost_valid <= 1'b0;
  end

  cost_taken_before_next : assert property (@(posedge clk) disable iff (!reset_n)
    sum_valid && sum_last |-> !cost_valid || cost_taken);

  always_comb begin
    active = prediction_valid || residual_valid || transform_valid;
  end

endmodule
