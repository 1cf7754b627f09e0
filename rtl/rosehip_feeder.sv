// Region feeder

module rosehip_feeder
  import rosehip_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  // Subblock records
  input  logic                 record_valid,
  output logic                 record_take,
  input  logic [2:0]           record_first_x,
  input  logic [2:0]           record_first_y,
  input  logic [15:0]          record_corner_x,
  input  logic [15:0]          record_corner_y,
  input  logic [5:0]           record_index,
  input  logic                 record_buffer,
  input  logic                 record_walk_first,
  input  logic                 record_walk_last,
  input  logic                 record_release,

  // Walk control
  input  logic                 walk_permit,
  output logic                 walk_started,
  output logic [1:0]           walk_freed,

  // Bank reads
  output logic [1:0]           window_read_enable,
  output logic [7:0]           window_read_address [4],
  output logic [1:0]           original_read_enable,
  output logic [5:0]           original_read_address,
  input  logic [7:0][127:0]    window_read_data,
  input  logic [1:0][255:0]    original_read_data,

  // Broadcast to the west and east tiles
  output logic [1:0]           bcast_valid,
  output logic [1:0][3:0]      bcast_row_index,
  output logic [1:0][159:0]    bcast_row,
  output logic [1:0][39:0]     bcast_original,
  output logic [1:0][2:0]      bcast_first_x,
  output logic [1:0][2:0]      bcast_first_y,
  output logic [1:0]           bcast_walk_start
);

  // Place the region on the window
  // Column x of the window is sample x mod 48 of the four bank words once
  // each bank reads the group that the region needs, so one rotation by
  // the region corner mod 48 lines the row up. Columns outside the window
  // are replaced by the edge sample afterwards.
  logic signed [15:0] corner_x;
  logic [6:0]         clipped_x;
  logic [2:0]         start_group;
  logic [3:0]         bank_odd;
  logic [7:0]         corner_low;
  logic [7:0]         rotation;
  logic [1:0]         coarse;
  logic [3:0]         fine;
  logic [4:0]         left_count;
  logic [4:0]         right_start;

  assign corner_x   = record_corner_x;
  assign corner_low = record_corner_x[7:0];

  always_comb begin
    if (corner_x < 16'sd0) begin
      clipped_x = 7'd0;
    end else if (corner_x > 16'sd95) begin
      clipped_x = 7'd95;
    end else begin
      clipped_x = corner_x[6:0];
    end

    start_group = 3'd0;
    for (int g = 1; g < 8; g++) begin
      if (clipped_x >= 7'(12 * g)) begin
        start_group = 3'(g);
      end
    end

    // Each bank reads the next group of the region at or after the start
    for (int b = 0; b < 4; b++) begin
      bank_odd[b] = start_group[2] | (2'(b) < start_group[1:0]);
    end

    if (corner_x < 16'sd0) begin
      rotation = corner_low + 8'd48;
    end else if (corner_x >= 16'sd48) begin
      rotation = corner_low - 8'd48;
    end else begin
      rotation = corner_low;
    end

    if (rotation >= 8'd36) begin
      coarse = 2'd3;
    end else if (rotation >= 8'd24) begin
      coarse = 2'd2;
    end else if (rotation >= 8'd12) begin
      coarse = 2'd1;
    end else begin
      coarse = 2'd0;
    end
    fine = 4'(rotation - 8'd12 * 8'(coarse));

    if (corner_x <= -16'sd16) begin
      left_count = 5'd16;
    end else if (corner_x < 16'sd0) begin
      left_count = 5'(-corner_x);
    end else begin
      left_count = 5'd0;
    end

    if (corner_x >= 16'sd96) begin
      right_start = 5'd0;
    end else if (corner_x > 16'sd80) begin
      right_start = 5'(16'sd96 - corner_x);
    end else begin
      right_start = 5'd16;
    end
  end

  // Current subblock
  logic               current_valid;
  logic [4:0]         row;
  logic signed [15:0] row_position;
  logic [3:0]         current_bank_odd;
  logic               current_buffer;
  logic [5:0]         current_index;
  logic               current_walk_first;
  logic               current_walk_last;
  logic               current_release;
  logic [1:0]         current_coarse;
  logic [3:0]         current_fine;
  logic [4:0]         current_left;
  logic [4:0]         current_right;
  logic [2:0]         current_first_x;
  logic [2:0]         current_first_y;

  logic boundary;
  logic take;
  logic issuing;

  // Start the next subblock at the end of the period
  // The first subblock of a walk also waits for the dispatcher's permit.
  assign boundary    = !current_valid || row == 5'(SUBBLOCK_PERIOD - 1);
  assign take        = boundary && record_valid && (!record_walk_first || walk_permit);
  assign record_take = take;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current_valid <= 1'b0;
      row           <= '0;
    end else if (boundary) begin
      current_valid <= take;
      row           <= '0;
    end else begin
      row           <= row + 5'd1;
    end
  end

  logic current_clock;

  rosehip_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (current_clock)
  );

  always_ff @(posedge current_clock) begin
    current_bank_odd   <= bank_odd;
    current_buffer     <= record_buffer;
    current_index      <= record_index;
    current_walk_first <= record_walk_first;
    current_walk_last  <= record_walk_last;
    current_release    <= record_release;
    current_coarse     <= coarse;
    current_fine       <= fine;
    current_left       <= left_count;
    current_right      <= right_start;
    current_first_x    <= record_first_x;
    current_first_y    <= record_first_y;
  end

  // Step the window row
  always_ff @(posedge clk) begin
    if (take) begin
      row_position <= record_corner_y;
    end else begin
      row_position <= row_position + 16'sd1;
    end
  end

  // Read the four banks of the set for each region row
  logic [6:0] window_row;

  assign issuing = current_valid && row < 5'd16;

  always_comb begin
    if (row_position < 16'sd0) begin
      window_row = 7'd0;
    end else if (row_position > 16'sd95) begin
      window_row = 7'd95;
    end else begin
      window_row = row_position[6:0];
    end
  end

  always_comb begin
    window_read_enable   = '0;
    original_read_enable = '0;
    walk_freed           = '0;
    window_read_enable[current_buffer]   = issuing;
    original_read_enable[current_buffer] = issuing && row < 5'd4;
    walk_freed[current_buffer]           = issuing && row == 5'd15 && current_walk_last
                                           && current_release;
    for (int b = 0; b < 4; b++) begin
      window_read_address[b] = {window_row, current_bank_odd[b]};
    end
  end

  assign original_read_address = current_index;

  // Follow the read through the SRAM
  logic       read_valid;
  logic [3:0] read_row;
  logic       read_walk_start;
  logic       output_valid;
  logic [3:0] output_row;
  logic       output_walk_start;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid        <= 1'b0;
      read_walk_start   <= 1'b0;
      output_valid      <= 1'b0;
      output_walk_start <= 1'b0;
    end else begin
      read_valid        <= issuing;
      read_walk_start   <= issuing && row == 5'd0 && current_walk_first;
      output_valid      <= read_valid;
      output_walk_start <= read_walk_start;
    end
  end

  always_ff @(posedge clk) begin
    read_row   <= row[3:0];
    output_row <= read_row;
  end

  // Report the walk start as it enters the broadcast register
  // The next group's candidates then reach every tile after this walk start.
  assign walk_started = output_walk_start;

  // Keep the subblock's placement for the output cycle
  // The current subblock still holds row 0's values when that row reaches
  // the read stage, so one copy suffices.
  logic        output_buffer;
  logic [1:0]  output_coarse;
  logic [3:0]  output_fine;
  logic [4:0]  output_left;
  logic [4:0]  output_right;
  logic [2:0]  output_first_x;
  logic [2:0]  output_first_y;
  logic        output_clock;

  rosehip_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read_valid && read_row == 4'd0),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    output_buffer  <= current_buffer;
    output_coarse  <= current_coarse;
    output_fine    <= current_fine;
    output_left    <= current_left;
    output_right   <= current_right;
    output_first_x <= current_first_x;
    output_first_y <= current_first_y;
  end

  // Rotate the bank words into the region row
  logic [119:0] word [4];
  logic [269:0] line;
  logic [269:0] shift_one;
  logic [269:0] shift_two;
  logic [269:0] shift_four;
  logic [269:0] shift_eight;
  logic [159:0] row_samples;
  logic [9:0]   left_edge;
  logic [9:0]   right_edge;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      word[b] = window_read_data[{output_buffer, 2'(b)}][119:0];
    end
  end

  assign line = {word[2'(output_coarse + 2'd2)][29:0],
                 word[2'(output_coarse + 2'd1)],
                 word[output_coarse]};

  assign shift_one   = output_fine[0] ? line >> 10 : line;
  assign shift_two   = output_fine[1] ? shift_one >> 20 : shift_one;
  assign shift_four  = output_fine[2] ? shift_two >> 40 : shift_two;
  assign shift_eight = output_fine[3] ? shift_four >> 80 : shift_four;

  // Replace columns outside the window by its edge samples
  assign left_edge  = word[0][9:0];
  assign right_edge = word[3][119:110];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      if (5'(j) < output_left) begin
        row_samples[10*j +: 10] = left_edge;
      end else if (5'(j) >= output_right) begin
        row_samples[10*j +: 10] = right_edge;
      end else begin
        row_samples[10*j +: 10] = shift_eight[10*j +: 10];
      end
    end
  end

  // Select the original row
  logic [159:0] original_word;
  logic [39:0]  original_row;

  assign original_word = original_read_data[output_buffer][159:0];
  assign original_row  = original_word[40*output_row[1:0] +: 40];

  // Load the two broadcast copies
  for (genvar c = 0; c < 2; c++) begin : g_copy
    logic         row_clock;
    logic         original_clock;
    logic         vector_clock;
    logic [3:0]   index;
    logic [159:0] samples;
    logic [39:0]  original;
    logic [2:0]   first_x;
    logic [2:0]   first_y;

    rosehip_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (output_valid),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    rosehip_clock_gate u_original_gate (
      .clk         (clk),
      .enable      (output_valid && output_row < 4'd4),
      .test_enable (scan_en),
      .gated_clk   (original_clock)
    );

    rosehip_clock_gate u_vector_gate (
      .clk         (clk),
      .enable      (output_valid && output_row == 4'd0),
      .test_enable (scan_en),
      .gated_clk   (vector_clock)
    );

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        bcast_valid[c]      <= 1'b0;
        bcast_walk_start[c] <= 1'b0;
      end else begin
        bcast_valid[c]      <= output_valid;
        bcast_walk_start[c] <= output_walk_start;
      end
    end

    always_ff @(posedge row_clock) begin
      index   <= output_row;
      samples <= row_samples;
    end

    always_ff @(posedge original_clock) begin
      original <= original_row;
    end

    always_ff @(posedge vector_clock) begin
      first_x <= output_first_x;
      first_y <= output_first_y;
    end

    assign bcast_row_index[c] = index;
    assign bcast_row[c]       = samples;
    assign bcast_original[c]  = original;
    assign bcast_first_x[c]   = first_x;
    assign bcast_first_y[c]   = first_y;
  end

endmodule
