// Subblock vector stepper

module rosehip_vector_stepper (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // First candidate of the next walk
  input  logic        walk_load,
  input  logic        walk_buffer,
  input  logic        walk_release,
  input  logic        six_parameter,
  input  logic [1:0]  width_code,
  input  logic [1:0]  height_code,
  input  logic [17:0] mv0_x,
  input  logic [17:0] mv0_y,
  input  logic [17:0] mv1_x,
  input  logic [17:0] mv1_y,
  input  logic [17:0] mv2_x,
  input  logic [17:0] mv2_y,
  input  logic [6:0]  origin_x [2],
  input  logic [6:0]  origin_y [2],

  // Subblock records for the feeder
  output logic        record_valid,
  input  logic        record_take,
  output logic [2:0]  record_first_x,
  output logic [2:0]  record_first_y,
  output logic [15:0] record_corner_x,
  output logic [15:0] record_corner_y,
  output logic [5:0]  record_index,
  output logic        record_buffer,
  output logic        record_walk_first,
  output logic        record_walk_last,
  output logic        record_release
);

  // Hold the next walk's candidate
  logic               pending_valid;
  logic               pending_buffer;
  logic               pending_release;
  logic               pending_six;
  logic [1:0]         pending_width;
  logic [1:0]         pending_height;
  logic signed [17:0] pending_mv0_x;
  logic signed [17:0] pending_mv0_y;
  logic signed [18:0] pending_horizontal;
  logic signed [18:0] pending_vertical;
  logic signed [18:0] pending_horizontal_bottom;
  logic signed [18:0] pending_vertical_bottom;
  logic               pending_clock;

  rosehip_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (walk_load),
    .test_enable (scan_en),
    .gated_clk   (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_buffer  <= walk_buffer;
    pending_release <= walk_release;
    pending_six     <= six_parameter;
    pending_width   <= width_code;
    pending_height  <= height_code;
    pending_mv0_x   <= mv0_x;
    pending_mv0_y   <= mv0_y;
    // Take the control-point differences on the way in
    pending_horizontal        <= 19'($signed(mv1_x)) - 19'($signed(mv0_x));
    pending_vertical          <= 19'($signed(mv1_y)) - 19'($signed(mv0_y));
    pending_horizontal_bottom <= 19'($signed(mv2_x)) - 19'($signed(mv0_x));
    pending_vertical_bottom   <= 19'($signed(mv2_y)) - 19'($signed(mv0_y));
  end

  typedef enum logic [2:0] {
    IDLE,
    DERIVE,
    START,
    ROUND,
    EMIT
  } stepper_state_t;

  stepper_state_t state;

  logic derive;
  logic start;
  logic round;
  logic emit;

  assign derive = state == DERIVE;
  assign start  = state == START;
  assign round  = state == ROUND;
  assign emit   = state == EMIT && (!record_valid || record_take);

  // Derive the slopes from the control points
  logic signed [29:0] horizontal;
  logic signed [29:0] vertical;
  logic signed [29:0] horizontal_bottom;
  logic signed [29:0] vertical_bottom;
  logic signed [29:0] slope_hor_x;
  logic signed [29:0] slope_ver_x;
  logic signed [29:0] slope_hor_y;
  logic signed [29:0] slope_ver_y;

  assign horizontal        = 30'(pending_horizontal);
  assign vertical          = 30'(pending_vertical);
  assign horizontal_bottom = 30'(pending_horizontal_bottom);
  assign vertical_bottom   = 30'(pending_vertical_bottom);

  always_comb begin
    unique case (pending_width)
      2'd0:    begin slope_hor_x = horizontal <<< 4; slope_ver_x = vertical <<< 4; end
      2'd1:    begin slope_hor_x = horizontal <<< 3; slope_ver_x = vertical <<< 3; end
      default: begin slope_hor_x = horizontal <<< 2; slope_ver_x = vertical <<< 2; end
    endcase
    if (pending_six) begin
      unique case (pending_height)
        2'd0:    begin slope_hor_y = horizontal_bottom <<< 4; slope_ver_y = vertical_bottom <<< 4; end
        2'd1:    begin slope_hor_y = horizontal_bottom <<< 3; slope_ver_y = vertical_bottom <<< 3; end
        default: begin slope_hor_y = horizontal_bottom <<< 2; slope_ver_y = vertical_bottom <<< 2; end
      endcase
    end else begin
      slope_hor_y = -slope_ver_x;
      slope_ver_y = slope_hor_x;
    end
  end

  // Stepping registers
  logic signed [29:0] column_step_x;
  logic signed [29:0] column_step_y;
  logic signed [29:0] row_step_x;
  logic signed [29:0] row_step_y;
  logic signed [29:0] vector_x;
  logic signed [29:0] vector_y;
  logic signed [29:0] line_x;
  logic signed [29:0] line_y;
  logic [2:0]         column;
  logic [2:0]         row;
  logic [2:0]         last_column;
  logic [2:0]         last_row;
  logic [5:0]         index;
  logic [6:0]         walk_origin_x;
  logic [6:0]         walk_origin_y;
  logic               walk_is_release;
  logic               walk_in_buffer;
  logic               line_end;
  logic               walk_end;

  assign line_end = column == last_column;
  assign walk_end = line_end && row == last_row;

  logic step_clock;

  rosehip_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (derive | start | emit),
    .test_enable (scan_en),
    .gated_clk   (step_clock)
  );

  always_ff @(posedge step_clock) begin
    if (derive) begin
      column_step_x   <= slope_hor_x <<< 2;
      column_step_y   <= slope_ver_x <<< 2;
      row_step_x      <= slope_hor_y <<< 2;
      row_step_y      <= slope_ver_y <<< 2;
      column          <= '0;
      row             <= '0;
      index           <= '0;
      last_column     <= {pending_width == 2'd2, pending_width != 2'd0, 1'b1};
      last_row        <= {pending_height == 2'd2, pending_height != 2'd0, 1'b1};
      walk_origin_x   <= origin_x[pending_buffer];
      walk_origin_y   <= origin_y[pending_buffer];
      walk_is_release <= pending_release;
      walk_in_buffer  <= pending_buffer;
    end else if (start) begin
      // Vector of subblock (0, 0) at xPos = yPos = 2, from the steps of 4
      vector_x <= (30'(pending_mv0_x) <<< 7) + (column_step_x >>> 1) + (row_step_x >>> 1);
      vector_y <= (30'(pending_mv0_y) <<< 7) + (column_step_y >>> 1) + (row_step_y >>> 1);
      line_x   <= (30'(pending_mv0_x) <<< 7) + (column_step_x >>> 1) + (row_step_x >>> 1);
      line_y   <= (30'(pending_mv0_y) <<< 7) + (column_step_y >>> 1) + (row_step_y >>> 1);
    end else if (line_end) begin
      vector_x <= line_x + row_step_x;
      vector_y <= line_y + row_step_y;
      line_x   <= line_x + row_step_x;
      line_y   <= line_y + row_step_y;
      column   <= '0;
      row      <= row + 3'd1;
      index    <= index + 6'd1;
    end else begin
      vector_x <= vector_x + column_step_x;
      vector_y <= vector_y + column_step_y;
      column   <= column + 3'd1;
      index    <= index + 6'd1;
    end
  end

  // Round, clip and take the integer part
  logic signed [22:0] rounded_x;
  logic signed [22:0] rounded_y;
  logic signed [13:0] integer_x;
  logic signed [13:0] integer_y;
  logic signed [13:0] first_x;
  logic signed [13:0] first_y;

  // Halves round toward zero
  assign rounded_x = 23'((vector_x + (vector_x < 0 ? 30'sd64 : 30'sd63)) >>> 7);
  assign rounded_y = 23'((vector_y + (vector_y < 0 ? 30'sd64 : 30'sd63)) >>> 7);

  always_comb begin
    if (rounded_x > 23'sd131071) begin
      integer_x = 14'sd8191;
    end else if (rounded_x < -23'sd131072) begin
      integer_x = -14'sd8192;
    end else begin
      integer_x = rounded_x[17:4];
    end
    if (rounded_y > 23'sd131071) begin
      integer_y = 14'sd8191;
    end else if (rounded_y < -23'sd131072) begin
      integer_y = -14'sd8192;
    end else begin
      integer_y = rounded_y[17:4];
    end
  end

  logic round_clock;

  rosehip_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (round),
    .test_enable (scan_en),
    .gated_clk   (round_clock)
  );

  always_ff @(posedge round_clock) begin
    first_x <= integer_x;
    first_y <= integer_y;
  end

  // Emit the subblock record
  // The region corner lies five samples above and left of the first
  // candidate's integer position.
  logic record_clock;

  rosehip_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (record_clock)
  );

  always_ff @(posedge record_clock) begin
    record_first_x    <= first_x[2:0];
    record_first_y    <= first_y[2:0];
    record_corner_x   <= 16'(walk_origin_x) + {11'd0, column, 2'd0} - 16'd5 + 16'(first_x);
    record_corner_y   <= 16'(walk_origin_y) + {11'd0, row, 2'd0} - 16'd5 + 16'(first_y);
    record_index      <= index;
    record_buffer     <= walk_in_buffer;
    record_walk_first <= index == 6'd0;
    record_walk_last  <= walk_end;
    record_release    <= walk_is_release;
  end

  // Sequence the walk
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state         <= IDLE;
      pending_valid <= 1'b0;
      record_valid  <= 1'b0;
    end else begin
      case (state)
        IDLE:   if (pending_valid) state <= DERIVE;
        DERIVE: state <= START;
        START:  state <= ROUND;
        ROUND:  state <= EMIT;
        EMIT:   if (emit) state <= walk_end ? IDLE : ROUND;
        default: state <= IDLE;
      endcase
      if (walk_load) begin
        pending_valid <= 1'b1;
      end else if (derive) begin
        pending_valid <= 1'b0;
      end
      if (emit) begin
        record_valid <= 1'b1;
      end else if (record_take) begin
        record_valid <= 1'b0;
      end
    end
  end

endmodule
