// Vertical filter

module rosehip_tile_vertical (
  input  logic               clk,
  input  logic               datapath_clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic               start_half,
  input  logic               start_first,
  input  logic               start_last,
  input  logic signed [15:0] filtered [9][4],
  input  logic [3:0]         phase_y [2],
  output logic signed [15:0] sample [4],
  output logic               sample_valid,
  output logic [1:0]         sample_row,
  output logic               sample_half,
  output logic               sample_first,
  output logic               sample_last,
  output logic               active
);

  // Count output rows
  logic       busy;
  logic [1:0] row;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      row <= '0;
    end else if (start) begin
      busy <= 1'b1;
      row <= '0;
    end else if (busy) begin
      busy <= row != 2'd3;
      row <= row + 2'd1;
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
    .phase (phase_y[start_half]),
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

  // Pick the six filtered rows of this output row
  logic signed [15:0] operand [4][6];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int tap = 0; tap < 6; tap++) begin
        case (row)
          2'd0:    operand[lane][tap] = filtered[tap][lane];
          2'd1:    operand[lane][tap] = filtered[tap + 1][lane];
          2'd2:    operand[lane][tap] = filtered[tap + 2][lane];
          default: operand[lane][tap] = filtered[tap + 3][lane];
        endcase
      end
    end
  end

  // Multiply by the tap magnitudes
  // Filtered samples lie in -5627..21994, which sets the product widths.
  logic               product_valid;
  logic [1:0]         product_row;
  logic signed [17:0] product0 [4];
  logic signed [18:0] product1 [4];
  logic signed [21:0] product2 [4];
  logic signed [21:0] product3 [4];
  logic signed [18:0] product4 [4];
  logic signed [17:0] product5 [4];

  always_ff @(posedge clk) begin
    if (!reset_n)
      product_valid <= 1'b0;
    else
      product_valid <= busy;
  end

  always_ff @(posedge datapath_clk) begin
    product_row <= row;
    for (int lane = 0; lane < 4; lane++) begin
      product0[lane] <= operand[lane][0] * $signed({1'b0, tap0});
      product1[lane] <= operand[lane][1] * $signed({1'b0, tap1});
      product2[lane] <= operand[lane][2] * $signed({1'b0, tap2});
      product3[lane] <= operand[lane][3] * $signed({1'b0, tap3});
      product4[lane] <= operand[lane][4] * $signed({1'b0, tap4});
      product5[lane] <= operand[lane][5] * $signed({1'b0, tap5});
    end
  end

  // Add the products
  // The sum lies in -967790..2015278, and the sample in -15122..31488.
  logic signed [21:0] lane_sum [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_sum[lane] = 22'(product0[lane]) - 22'(product1[lane]) + product2[lane] + product3[lane] - 22'(product4[lane]) + 22'(product5[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      sample_valid <= 1'b0;
    else
      sample_valid <= product_valid;
  end

  always_ff @(posedge datapath_clk) begin
    sample_row <= product_row;
    sample_half <= half;
    sample_first <= first;
    sample_last <= last;
    for (int lane = 0; lane < 4; lane++) begin
      sample[lane] <= 16'(lane_sum[lane] >>> 6);
    end
  end

  always_comb begin
    active = busy || product_valid;
  end

endmodule
