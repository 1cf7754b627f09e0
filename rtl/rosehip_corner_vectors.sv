// Corner subblock vectors

module rosehip_corner_vectors (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             advance,
  input  logic             flush,
  input  logic             issue,
  input  logic [4:0]       issue_pointer,
  input  logic [111:0]     issue_command,
  input  logic [1:0]       width_code [2],
  input  logic [1:0]       height_code [2],
  input  logic [1:0]       buffer_ready,
  output logic             corner_valid,
  output logic [4:0]       corner_pointer,
  output logic             corner_buffer,
  output logic             corner_last,
  output logic             corner_release,
  output logic             corner_geometry_valid,
  output logic [7:0][22:0] corner_whole,
  output logic [7:0]       corner_half
);

  logic read_clock;
  logic slope_clock;
  logic sum_clock;
  logic corner_clock;

  // Clock each stage only when a command enters it
  // The stage registers hold their last command while the stage is empty,
  // which its valid flag already marks.
  rosehip_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  rosehip_clock_gate u_slope_gate (
    .clk         (clk),
    .enable      (advance & read_valid),
    .test_enable (scan_en),
    .gated_clk   (slope_clock)
  );

  rosehip_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (advance & slope_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  rosehip_clock_gate u_corner_gate (
    .clk         (clk),
    .enable      (advance & sum_valid),
    .test_enable (scan_en),
    .gated_clk   (corner_clock)
  );

  // Track stage occupancy
  logic read_valid;
  logic slope_valid;
  logic sum_valid;

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      read_valid   <= 1'b0;
      slope_valid  <= 1'b0;
      sum_valid    <= 1'b0;
      corner_valid <= 1'b0;
    end else if (advance) begin
      read_valid   <= issue;
      slope_valid  <= read_valid;
      sum_valid    <= slope_valid;
      corner_valid <= sum_valid;
    end
  end

  // Register the command read from the queue
  logic               read_buffer;
  logic               read_last;
  logic               read_release;
  logic               read_six;
  logic [4:0]         read_pointer;
  logic signed [17:0] mv0_x;
  logic signed [17:0] mv0_y;
  logic signed [17:0] mv1_x;
  logic signed [17:0] mv1_y;
  logic signed [17:0] mv2_x;
  logic signed [17:0] mv2_y;

  always_ff @(posedge read_clock) begin
    read_pointer <= issue_pointer;
    {read_buffer, read_last, read_release, read_six,
     mv0_x, mv0_y, mv1_x, mv1_y, mv2_x, mv2_y} <= issue_command;
  end

  // Take control-point differences and scale them to affine slopes
  // The slopes are dHorX = (mv1.x - mv0.x) << (7 - log2W) and the like. The
  // four-parameter model has dHorY = -dVerX and dVerY = dHorX, and its
  // height steps need dVerX and dHorX times H.
  logic [1:0]         width;
  logic [1:0]         height;
  logic signed [18:0] horizontal;
  logic signed [18:0] vertical;
  logic signed [18:0] horizontal_bottom;
  logic signed [18:0] vertical_bottom;
  logic signed [27:0] slope_hor_x;
  logic signed [27:0] slope_ver_x;
  logic signed [27:0] slope_hor_y;
  logic signed [27:0] slope_ver_y;
  logic signed [27:0] tall_hor_x;
  logic signed [27:0] tall_ver_x;

  assign width             = width_code[read_buffer];
  assign height            = height_code[read_buffer];
  assign horizontal        = 19'(mv1_x) - 19'(mv0_x);
  assign vertical          = 19'(mv1_y) - 19'(mv0_y);
  assign horizontal_bottom = 19'(mv2_x) - 19'(mv0_x);
  assign vertical_bottom   = 19'(mv2_y) - 19'(mv0_y);

  always_comb begin
    unique case (width)
      2'd0:    begin slope_hor_x = 28'(horizontal) <<< 4; slope_ver_x = 28'(vertical) <<< 4; end
      2'd1:    begin slope_hor_x = 28'(horizontal) <<< 3; slope_ver_x = 28'(vertical) <<< 3; end
      default: begin slope_hor_x = 28'(horizontal) <<< 2; slope_ver_x = 28'(vertical) <<< 2; end
    endcase
    unique case (height)
      2'd0:    begin slope_hor_y = 28'(horizontal_bottom) <<< 4; slope_ver_y = 28'(vertical_bottom) <<< 4; end
      2'd1:    begin slope_hor_y = 28'(horizontal_bottom) <<< 3; slope_ver_y = 28'(vertical_bottom) <<< 3; end
      default: begin slope_hor_y = 28'(horizontal_bottom) <<< 2; slope_ver_y = 28'(vertical_bottom) <<< 2; end
    endcase
    // Shift by 7 - log2W + log2H in one step
    unique case (3'(height) + 3'd2 - 3'(width))
      3'd0:    begin tall_hor_x = 28'(horizontal) <<< 5; tall_ver_x = 28'(vertical) <<< 5; end
      3'd1:    begin tall_hor_x = 28'(horizontal) <<< 6; tall_ver_x = 28'(vertical) <<< 6; end
      3'd2:    begin tall_hor_x = 28'(horizontal) <<< 7; tall_ver_x = 28'(vertical) <<< 7; end
      3'd3:    begin tall_hor_x = 28'(horizontal) <<< 8; tall_ver_x = 28'(vertical) <<< 8; end
      default: begin tall_hor_x = 28'(horizontal) <<< 9; tall_ver_x = 28'(vertical) <<< 9; end
    endcase
  end

  // Slope stage
  // Per axis it keeps the column slope, the row slope and H times the row
  // slope. For the four-parameter model the x row slope is kept as +dVerX and
  // subtracted in the next stage.
  logic               slope_buffer;
  logic               slope_last;
  logic               slope_release;
  logic               slope_geometry_valid;
  logic               slope_six;
  logic [4:0]         slope_pointer;
  logic signed [17:0] slope_mv0_x;
  logic signed [17:0] slope_mv0_y;
  logic signed [18:0] slope_horizontal;
  logic signed [18:0] slope_vertical;
  logic signed [27:0] column_x;
  logic signed [27:0] column_y;
  logic signed [27:0] row_x;
  logic signed [27:0] row_y;
  logic signed [27:0] tall_x;
  logic signed [27:0] tall_y;

  // A command whose buffer is not ready yet is computed with whatever
  // geometry is present and marked, so that the dispatcher replays it.
  always_ff @(posedge slope_clock) begin
    slope_pointer        <= read_pointer;
    slope_buffer         <= read_buffer;
    slope_last           <= read_last;
    slope_release        <= read_release;
    slope_geometry_valid <= buffer_ready[read_buffer];
    slope_six            <= read_six;
    slope_mv0_x          <= mv0_x;
    slope_mv0_y          <= mv0_y;
    slope_horizontal     <= horizontal;
    slope_vertical       <= vertical;
    column_x             <= slope_hor_x;
    column_y             <= slope_ver_x;
    row_x                <= read_six ? slope_hor_y : slope_ver_x;
    row_y                <= read_six ? slope_ver_y : slope_hor_x;
    tall_x               <= read_six ? 28'(horizontal_bottom) <<< 7 : tall_ver_x;
    tall_y               <= read_six ? 28'(vertical_bottom) <<< 7 : tall_hor_x;
  end

  // Sum the corner (0, 0) vector and the steps to the other corners
  // The base carries +64 so that the rounding needs no second adder. It
  // costs nothing, because mv0 << 7 has zeros in those bits.
  logic signed [29:0] scale_x;
  logic signed [29:0] scale_y;
  logic signed [29:0] column_x_wide;
  logic signed [29:0] column_y_wide;
  logic signed [29:0] row_x_wide;
  logic signed [29:0] row_y_wide;
  logic signed [29:0] tall_x_wide;
  logic signed [29:0] tall_y_wide;
  logic signed [29:0] step_width_x;
  logic signed [29:0] step_width_y;
  logic signed [29:0] step_height_x;
  logic signed [29:0] step_height_y;

  assign scale_x       = {23'(slope_mv0_x), 7'd64};
  assign scale_y       = {23'(slope_mv0_y), 7'd64};
  assign column_x_wide = 30'(column_x);
  assign column_y_wide = 30'(column_y);
  assign row_x_wide    = 30'(row_x);
  assign row_y_wide    = 30'(row_y);
  assign tall_x_wide   = 30'(tall_x);
  assign tall_y_wide   = 30'(tall_y);

  // (W - 4) dHorX and (W - 4) dVerX
  assign step_width_x = (30'(slope_horizontal) <<< 7) - (column_x_wide <<< 2);
  assign step_width_y = (30'(slope_vertical) <<< 7) - (column_y_wide <<< 2);

  // (H - 4) dHorY and (H - 4) dVerY
  assign step_height_x = slope_six ? tall_x_wide - (row_x_wide <<< 2) : (row_x_wide <<< 2) - tall_x_wide;
  assign step_height_y = tall_y_wide - (row_y_wide <<< 2);

  logic               sum_buffer;
  logic               sum_last;
  logic               sum_release;
  logic               sum_geometry_valid;
  logic [4:0]         sum_pointer;
  logic signed [29:0] base_x;
  logic signed [29:0] base_y;
  logic signed [29:0] width_x;
  logic signed [29:0] width_y;
  logic signed [29:0] height_x;
  logic signed [29:0] height_y;

  always_ff @(posedge sum_clock) begin
    sum_pointer        <= slope_pointer;
    sum_buffer         <= slope_buffer;
    sum_last           <= slope_last;
    sum_release        <= slope_release;
    sum_geometry_valid <= slope_geometry_valid;
    width_x            <= step_width_x;
    width_y            <= step_width_y;
    height_x           <= step_height_x;
    height_y           <= step_height_y;
    if (slope_six) begin
      base_x <= scale_x + (column_x_wide <<< 1) + (row_x_wide <<< 1);
    end else begin
      base_x <= scale_x + (column_x_wide <<< 1) - (row_x_wide <<< 1);
    end
    base_y <= scale_y + (column_y_wide <<< 1) + (row_y_wide <<< 1);
  end

  // Add the steps for the four corners
  // Corner order: x00, x10, x01, x11, y00, y10, y01, y11.
  logic signed [29:0] corner_sum [8];

  assign corner_sum[0] = base_x;
  assign corner_sum[1] = base_x + width_x;
  assign corner_sum[2] = base_x + height_x;
  assign corner_sum[3] = base_x + width_x + height_x;
  assign corner_sum[4] = base_y;
  assign corner_sum[5] = base_y + width_y;
  assign corner_sum[6] = base_y + height_y;
  assign corner_sum[7] = base_y + width_y + height_y;

  always_ff @(posedge corner_clock) begin
    corner_pointer        <= sum_pointer;
    corner_buffer         <= sum_buffer;
    corner_last           <= sum_last;
    corner_release        <= sum_release;
    corner_geometry_valid <= sum_geometry_valid;
    for (int i = 0; i < 8; i++) begin
      corner_whole[i] <= corner_sum[i][29:7];
      corner_half[i]  <= corner_sum[i][6:0] == 7'd0;
    end
  end

endmodule
