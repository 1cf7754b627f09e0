// Tile unit testbench

module rosehip_tile_unit_tb;

  parameter int HORIZONTAL_LANES = 3;
  parameter int LATENCY_LIMIT = 20;

  localparam int MAX_CYCLES = 1 << 18;
  localparam int MAX_COSTS = 4096;

  // Clock
  logic clk = 1'b0;

  always #5 clk = ~clk;

  // Tile ports
  logic         rst_n;
  logic         bcast_valid;
  logic [3:0]   bcast_row_index;
  logic [159:0] bcast_row;
  logic [39:0]  bcast_original;
  logic [13:0]  bcast_first_x;
  logic [13:0]  bcast_first_y;
  logic         bcast_walk_start;
  logic         cand_load;
  logic [3:0]   cand_tag;
  logic         cand_six_parameter;
  logic [1:0]   cand_width_code;
  logic [1:0]   cand_height_code;
  logic [17:0]  cand_mv0_x;
  logic [17:0]  cand_mv0_y;
  logic [17:0]  cand_mv1_x;
  logic [17:0]  cand_mv1_y;
  logic [17:0]  cand_mv2_x;
  logic [17:0]  cand_mv2_y;
  logic         cost_valid;
  logic [3:0]   cost_tag;
  logic [31:0]  cost_value;
  logic         cost_taken;
  logic [3:0]   scan_out;

  rosehip_tile #(
    .HORIZONTAL_LANES (HORIZONTAL_LANES)
  ) u_tile (
    .clk                (clk),
    .rst_n              (rst_n),
    .bcast_valid        (bcast_valid),
    .bcast_row_index    (bcast_row_index),
    .bcast_row          (bcast_row),
    .bcast_original     (bcast_original),
    .bcast_first_x      (bcast_first_x),
    .bcast_first_y      (bcast_first_y),
    .bcast_walk_start   (bcast_walk_start),
    .cand_load          (cand_load),
    .cand_tag           (cand_tag),
    .cand_six_parameter (cand_six_parameter),
    .cand_width_code    (cand_width_code),
    .cand_height_code   (cand_height_code),
    .cand_mv0_x         (cand_mv0_x),
    .cand_mv0_y         (cand_mv0_y),
    .cand_mv1_x         (cand_mv1_x),
    .cand_mv1_y         (cand_mv1_y),
    .cand_mv2_x         (cand_mv2_x),
    .cand_mv2_y         (cand_mv2_y),
    .cost_valid         (cost_valid),
    .cost_tag           (cost_tag),
    .cost_value         (cost_value),
    .cost_taken         (cost_taken),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (4'd0),
    .scan_out           (scan_out)
  );

  // Vectors
  logic [355:0] stimulus [MAX_CYCLES];
  logic [71:0]  expected [MAX_COSTS];
  logic [31:0]  counts [2];
  string        folder;
  int           seed;

  // Apply one cycle's inputs
  task automatic apply(input logic [355:0] line);
    rst_n = line[352];
    bcast_valid = line[351];
    bcast_walk_start = line[350];
    bcast_row_index = line[349:346];
    bcast_first_x = line[345:332];
    bcast_first_y = line[331:318];
    bcast_original = line[317:278];
    bcast_row = line[277:118];
    cand_load = line[117];
    cand_six_parameter = line[116];
    cand_width_code = line[115:114];
    cand_height_code = line[113:112];
    cand_tag = line[111:108];
    cand_mv0_x = line[107:90];
    cand_mv0_y = line[89:72];
    cand_mv1_x = line[71:54];
    cand_mv1_y = line[53:36];
    cand_mv2_x = line[35:18];
    cand_mv2_y = line[17:0];
  endtask

  // Run the vectors and check every cost
  int passed = 0;
  int failed = 0;
  int received = 0;
  int latency_worst = 0;
  int latency_best = 1 << 30;
  int take_delay = -1;
  int quiet_until = 0;
  logic waiting_fall = 1'b0;
  logic [3:0] held_tag;
  logic [31:0] held_value;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("ERROR: +vectors=FOLDER is missing");
      $fatal(1);
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/stimulus.hex"}, stimulus, 0, counts[0] - 1);
    if (counts[1] != 0)
      $readmemh({folder, "/expected.hex"}, expected, 0, counts[1] - 1);
    $display("unit: %0d lanes, %0d cycles, %0d costs expected", HORIZONTAL_LANES, counts[0], counts[1]);

    cost_taken = 1'b0;
    apply(stimulus[0]);
    for (int cycle = 1; cycle < int'(counts[0]); cycle++) begin
      @(negedge clk);
      apply(stimulus[cycle]);
      cost_taken = 1'b0;

      // Ignore the outputs until the tile's registered reset has cleared them
      if (!rst_n) begin
        quiet_until = cycle + 2;
        take_delay = -1;
        waiting_fall = 1'b0;
      end
      if (cycle <= quiet_until) begin
        if (cycle == quiet_until && cost_valid !== 1'b0) begin
          $display("ERROR: cycle %0d: cost_valid is %b after reset", cycle, cost_valid);
          failed++;
        end
        continue;
      end

      // Take the cost a few cycles after it is offered
      if (waiting_fall) begin
        if (!cost_valid)
          waiting_fall = 1'b0;
      end else if (cost_valid && take_delay < 0) begin
        check_cost(cycle);
        take_delay = $urandom_range(0, 3);
        held_tag = cost_tag;
        held_value = cost_value;
      end
      if (take_delay >= 0) begin
        if (cost_tag !== held_tag || cost_value !== held_value) begin
          $display("ERROR: cycle %0d: cost changed before it was taken", cycle);
          failed++;
        end
        if (take_delay == 0) begin
          cost_taken = 1'b1;
          waiting_fall = 1'b1;
        end
        take_delay--;
      end

      if (cycle % 20000 == 0)
        $display("unit: cycle %0d, %0d costs checked", cycle, received);
    end

    if (received != int'(counts[1])) begin
      $display("ERROR: %0d costs received, %0d expected", received, counts[1]);
      failed++;
    end
    $display("latency: %0d to %0d cycles from the last row to cost_valid, limit %0d", latency_best, latency_worst, LATENCY_LIMIT);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish;
  end

  // Compare one cost with the model
  task automatic check_cost(input int cycle);
    int latency;
    if (received >= int'(counts[1])) begin
      $display("ERROR: cycle %0d: cost %0d (tag %0d) was not expected", cycle, cost_value, cost_tag);
      failed++;
      received++;
      return;
    end
    latency = cycle - int'(expected[received][31:0]);
    if (latency > latency_worst)
      latency_worst = latency;
    if (latency < latency_best)
      latency_best = latency;
    if (cost_tag !== expected[received][67:64] || cost_value !== expected[received][63:32]) begin
      $display("ERROR: cycle %0d: cost %0d tag %0d, expected %0d tag %0d", cycle, cost_value, cost_tag,
               expected[received][63:32], expected[received][67:64]);
      failed++;
    end else if (latency > LATENCY_LIMIT) begin
      $display("ERROR: cycle %0d: latency %0d over %0d", cycle, latency, LATENCY_LIMIT);
      failed++;
    end else begin
      passed++;
    end
    received++;
  endtask

endmodule
