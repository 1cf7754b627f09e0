// Horizontal filter

module rosehip_tile_horizontal #(
  parameter int LANES = 3
) (
  input  logic               clk,
  input  logic               datapath_clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic               start_half,
  input  logic               start_first,
  input  logic               start_last,
  input  logic [89:0]        footprint [2][9],
  input  logic [3:0]         phase_x [2],
  output logic signed [15:0] filtered [9][4],
  output logic               vertical_start,
  output logic               vertical_half,
  output logic               vertical_first,
  output logic               vertical_last,
  output logic               active
);

  // Schedule the lanes
  // Output k (row k / 4, column k mod 4) is filtered by lane k mod LANES in
  // lane cycle k / LANES. The lanes take their rows from LANES row registers
  // that are loaded every four cycles, one group of LANES rows at a time.
  localparam int LANE_CYCLES = (36 + LANES - 1) / LANES;
  localparam int GROUPS = (9 + LANES - 1) / LANES;

  // Cycles from the first load to the vertical filter's first row
  // Filtered row r is stored 3 + (4r + 3) / LANES cycles after the first
  // load, and vertical output row y needs rows up to y + 5.
  function automatic int vertical_offset(input int lanes);
    int offset;
    offset = 0;
    for (int output_row = 0; output_row < 4; output_row++) begin
      if (3 + (4 * output_row + 23) / lanes - output_row > offset)
        offset = 3 + (4 * output_row + 23) / lanes - output_row;
    end
    return offset;
  endfunction

  localparam logic [4:0] VERTICAL_START_COUNT = 5'(vertical_offset(LANES) - 2);

  // Footprint row of a lane register in a group
  function automatic int source_row(input int group, input int lane);
    if (group * LANES + lane > 8)
      return 8;
    else
      return group * LANES + lane;
  endfunction

  // Count lane cycles
  logic       busy;
  logic [4:0] count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      count <= '0;
    end else if (start) begin
      busy <= 1'b1;
      count <= '0;
    end else if (busy) begin
      busy <= count != 5'(LANE_CYCLES - 1);
      count <= count + 5'd1;
    end
  end

  // Hold the subblock's phase and flags
  logic       subblock_clk;
  logic       half;
  logic       first;
  logic       last;
  logic [1:0] tap0;
  logic [3:0] tap1;
  logic [6:0] tap2;
  logic [5:0] tap3;
  logic [3:0] tap4;
  logic [1:0] tap5;
  logic [1:0] start_tap0;
  logic [3:0] start_tap1;
  logic [6:0] start_tap2;
  logic [5:0] start_tap3;
  logic [3:0] start_tap4;
  logic [1:0] start_tap5;

  rosehip_tile_filter_taps u_taps (
    .phase (phase_x[start_half]),
    .tap0  (start_tap0),
    .tap1  (start_tap1),
    .tap2  (start_tap2),
    .tap3  (start_tap3),
    .tap4  (start_tap4),
    .tap5  (start_tap5)
  );

  rosehip_clock_gate u_subblock_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (subblock_clk)
  );

  always_ff @(posedge subblock_clk) begin
    half <= start_half;
    first <= start_first;
    last <= start_last;
    tap0 <= start_tap0;
    tap1 <= start_tap1;
    tap2 <= start_tap2;
    tap3 <= start_tap3;
    tap4 <= start_tap4;
    tap5 <= start_tap5;
  end

  // Load the lane rows
  logic        load;
  logic [2:0]  load_group;
  logic        load_half;
  logic        load_clk;
  logic [89:0] load_row [LANES];
  logic [89:0] lane_row [LANES];

  always_comb begin
    load = start || (busy && count[1:0] == 2'd3 && count[4:2] < 3'(GROUPS - 1));
    load_group = start ? 3'd0 : count[4:2] + 3'd1;
    load_half = start ? start_half : half;
    for (int lane = 0; lane < LANES; lane++) begin
      load_row[lane] = footprint[load_half][lane];
      for (int group = 1; group < GROUPS; group++) begin
        if (load_group == 3'(group))
          load_row[lane] = footprint[load_half][source_row(group, lane)];
      end
    end
  end

  rosehip_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    lane_row <= load_row;
  end

  // Pick each lane's six samples
  logic [59:0] window [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      window[lane] = '0;
      for (int step = 0; step < 4; step++) begin
        if (count[1:0] == 2'(step))
          window[lane] = lane_row[(LANES * step + lane) / 4][10 * ((LANES * step + lane) % 4) +: 60];
      end
    end
  end

  // Multiply by the tap magnitudes
  logic        product_valid;
  logic [4:0]  product_count;
  logic [11:0] product0 [LANES];
  logic [13:0] product1 [LANES];
  logic [16:0] product2 [LANES];
  logic [15:0] product3 [LANES];
  logic [13:0] product4 [LANES];
  logic [11:0] product5 [LANES];

  always_ff @(posedge clk) begin
    if (!reset_n)
      product_valid <= 1'b0;
    else
      product_valid <= busy;
  end

  always_ff @(posedge datapath_clk) begin
    product_count <= count;
    for (int lane = 0; lane < LANES; lane++) begin
      product0[lane] <= window[lane][9:0] * tap0;
      product1[lane] <= window[lane][19:10] * tap1;
      product2[lane] <= window[lane][29:20] * tap2;
      product3[lane] <= window[lane][39:30] * tap3;
      product4[lane] <= window[lane][49:40] * tap4;
      product5[lane] <= window[lane][59:50] * tap5;
    end
  end

  // Add the products
  // The sum lies in -22506..87978, so 18 bits hold it with its sign.
  logic signed [17:0] lane_sum [LANES];
  logic signed [15:0] lane_result [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_sum[lane] = 18'(product0[lane]) - 18'(product1[lane]) + 18'(product2[lane]) + 18'(product3[lane]) - 18'(product4[lane]) + 18'(product5[lane]);
      lane_result[lane] = lane_sum[lane][17:2];
    end
  end

  // Store the filtered rows
  // Each row is written in two lane cycles, so it has one gate for each.
  for (genvar line = 0; line < 9; line++) begin : g_filtered
    localparam int FIRST_CYCLE = (4 * line) / LANES;
    localparam int SECOND_CYCLE = (4 * line + 3) / LANES;

    logic [1:0] part_clk;

    rosehip_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (product_valid && product_count == 5'(FIRST_CYCLE)),
      .test_enable (scan_en),
      .gated_clk   (part_clk[0])
    );

    rosehip_clock_gate u_second_gate (
      .clk         (clk),
      .enable      (product_valid && product_count == 5'(SECOND_CYCLE)),
      .test_enable (scan_en),
      .gated_clk   (part_clk[1])
    );

    for (genvar column = 0; column < 4; column++) begin : g_column
      localparam int OUTPUT = 4 * line + column;
      localparam int PART = (OUTPUT / LANES == FIRST_CYCLE) ? 0 : 1;

      logic signed [15:0] stored;

      always_ff @(posedge part_clk[PART]) begin
        stored <= lane_result[OUTPUT % LANES];
      end

      assign filtered[line][column] = stored;
    end
  end

  // Start the vertical filter
  always_comb begin
    vertical_start = busy && count == VERTICAL_START_COUNT;
    vertical_half = half;
    vertical_first = first;
    vertical_last = last;
    active = busy || product_valid;
  end

endmodule
