// Fetch writer

module rosehip_fetch_writer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         head_valid,
  input  logic [121:0] head_word,
  output logic         head_take,
  input  logic [1:0]   buffer_free,
  output logic [1:0]   load_end,
  output logic [7:0]   window_write_enable,
  output logic [7:0]   window_write_address,
  output logic [119:0] write_data,
  output logic [1:0]   original_write_enable,
  output logic [5:0]   original_write_address,
  output logic [79:0]  original_first_half [2]
);

  logic         head_buffer;
  logic         head_last;
  logic [119:0] head_data;
  logic [9:0]   beat_count [2];
  logic [9:0]   beat;
  logic         original_phase;
  logic         second_half;
  logic         write_clock;

  assign {head_buffer, head_last, head_data} = head_word;

  // Take the head beat once its buffer is free
  assign head_take = head_valid & buffer_free[head_buffer];

  // Decode the beat number
  // Beats 0 to 767 fill the window row by row, and beat 768 + 2s + h holds
  // half h of original subblock s.
  assign beat           = beat_count[head_buffer];
  assign original_phase = beat[9:8] == 2'b11;
  assign second_half    = beat[0];

  always_comb begin
    window_write_enable = '0;
    window_write_enable[{head_buffer, beat[1:0]}] = head_take & ~original_phase;
  end

  assign window_write_address = {beat[9:3], beat[2]};

  always_comb begin
    original_write_enable = '0;
    original_write_enable[head_buffer] = head_take & original_phase & second_half;
  end

  assign original_write_address = beat[6:1];

  // Hold the written word for the SRAM write cycle
  rosehip_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (head_take & (~original_phase | second_half)),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data <= head_data;
  end

  // Keep the first half of each original subblock
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic        half_clock;
    logic [79:0] first_half;

    rosehip_clock_gate u_half_gate (
      .clk         (clk),
      .enable      (head_take && head_buffer == 1'(b) && original_phase && !second_half),
      .test_enable (scan_en),
      .gated_clk   (half_clock)
    );

    always_ff @(posedge half_clock) begin
      first_half <= head_data[79:0];
    end

    assign original_first_half[b] = first_half;

    // Count beats of the buffer's load
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        beat_count[b] <= '0;
      end else if (head_take && head_buffer == 1'(b)) begin
        beat_count[b] <= head_last ? 10'd0 : beat_count[b] + 10'd1;
      end
    end

    assign load_end[b] = head_take && head_buffer == 1'(b) && head_last;
  end

endmodule
