// Footprint capture

module rosehip_tile_capture #(
  parameter int LANES = 3
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic               row_valid,
  input  logic [3:0]         row_index,
  input  logic [159:0]       row,
  input  logic [39:0]        original,
  input  logic [2:0]         first_x,
  input  logic [2:0]         first_y,
  input  logic               subblock_accept,
  input  logic               subblock_first,
  input  logic               subblock_last,
  input  logic signed [17:0] subblock_vector_x,
  input  logic signed [17:0] subblock_vector_y,
  output logic               capturing,
  output logic [89:0]        footprint [2][9],
  output logic [39:0]        original_rows [2][4],
  output logic [3:0]         phase_x [2],
  output logic [3:0]         phase_y [2],
  output logic               horizontal_start,
  output logic               horizontal_half,
  output logic               horizontal_first,
  output logic               horizontal_last
);

  // Start filtering once a footprint that begins at region row 6 has stored its first LANES rows
  localparam logic [3:0] HORIZONTAL_START_ROW = 4'(6 + LANES);

  // Place the footprint in the region
  // A member's footprint lies within offsets 0..6, so the offset is taken
  // modulo 8 from the low three bits of both integer positions, and the
  // broadcast carries only those bits of the first candidate's. Modulo 8 the
  // assertion can see an offset of 7 only.
  logic [2:0] member_offset_x;
  logic [2:0] member_offset_y;

  always_comb begin
    member_offset_x = subblock_vector_x[6:4] - first_x + 3'd3;
    member_offset_y = subblock_vector_y[6:4] - first_y + 3'd3;
  end

  footprint_in_region : assert property (@(posedge clk) disable iff (!reset_n)
    subblock_accept |-> member_offset_x != 3'd7 && member_offset_y != 3'd7);

  // Hold the subblock's placement
  logic       subblock_clk;
  logic       half;
  logic [2:0] held_offset_x;
  logic [2:0] held_offset_y;
  logic       held_first;
  logic       held_last;

  rosehip_clock_gate u_subblock_gate (
    .clk         (clk),
    .enable      (subblock_accept),
    .test_enable (scan_en),
    .gated_clk   (subblock_clk)
  );

  always_ff @(posedge subblock_clk) begin
    held_offset_x <= member_offset_x;
    held_offset_y <= member_offset_y;
    held_first <= subblock_first;
    held_last <= subblock_last;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capturing <= 1'b0;
      half <= 1'b0;
    end else if (subblock_accept) begin
      capturing <= 1'b1;
      half <= ~half;
    end else if (row_valid && row_index == 4'd15) begin
      capturing <= 1'b0;
    end
  end

  // Select this row's part of the footprint
  logic       capture_row;
  logic       capture_half;
  logic [2:0] offset_x;
  logic [2:0] offset_y;
  logic [3:0] footprint_row;
  logic       footprint_write;
  logic [89:0] window;

  always_comb begin
    capture_row = subblock_accept || (capturing && row_valid);
    capture_half = subblock_accept ? ~half : half;
    offset_x = subblock_accept ? member_offset_x : held_offset_x;
    offset_y = subblock_accept ? member_offset_y : held_offset_y;
    footprint_row = row_index - 4'(offset_y);
    footprint_write = capture_row && row_index >= 4'(offset_y) && footprint_row <= 4'd8;
    window = 90'(row >> (10 * offset_x));
  end

  // Store footprint rows, originals and phases
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_half
    for (genvar line = 0; line < 9; line++) begin : g_footprint
      logic        line_clk;
      logic [89:0] stored;

      rosehip_clock_gate u_gate (
        .clk         (clk),
        .enable      (footprint_write && capture_half == 1'(buffer) && footprint_row == 4'(line)),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
      );

      always_ff @(posedge line_clk) begin
        stored <= window;
      end

      assign footprint[buffer][line] = stored;
    end

    for (genvar line = 0; line < 4; line++) begin : g_original
      logic        line_clk;
      logic [39:0] stored;

      rosehip_clock_gate u_gate (
        .clk         (clk),
        .enable      (capture_row && capture_half == 1'(buffer) && row_index == 4'(line)),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
      );

      always_ff @(posedge line_clk) begin
        stored <= original;
      end

      assign original_rows[buffer][line] = stored;
    end

    logic       phase_clk;
    logic [3:0] stored_phase_x;
    logic [3:0] stored_phase_y;

    rosehip_clock_gate u_phase_gate (
      .clk         (clk),
      .enable      (subblock_accept && capture_half == 1'(buffer)),
      .test_enable (scan_en),
      .gated_clk   (phase_clk)
    );

    always_ff @(posedge phase_clk) begin
      stored_phase_x <= subblock_vector_x[3:0];
      stored_phase_y <= subblock_vector_y[3:0];
    end

    assign phase_x[buffer] = stored_phase_x;
    assign phase_y[buffer] = stored_phase_y;
  end

  // Start the horizontal filter
  always_comb begin
    horizontal_start = capturing && row_valid && row_index == HORIZONTAL_START_ROW;
    horizontal_half = half;
    horizontal_first = held_first;
    horizontal_last = held_last;
  end

endmodule
