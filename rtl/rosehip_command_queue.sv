// Command queue

module rosehip_command_queue
  import rosehip_pkg::*;
(
  input  logic         clk,
  input  logic         port_reset_n,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         command_valid,
  output logic         command_ready,
  input  logic [119:0] command_word,
  input  logic [3:0]   read_index,
  output logic [119:0] read_word,
  input  logic         pop,
  output logic [3:0]   head_index,
  output logic [4:0]   tail,
  output logic         empty
);

  logic [4:0]   head;
  logic         port_valid;
  logic         port_ready;
  logic [119:0] port_word;
  logic         arrival;
  logic [4:0]   count;
  logic         ready_register;
  logic         ready_next;
  logic [119:0] entries [QUEUE_DEPTH];

  // Capture the port
  always_ff @(posedge clk) begin
    port_valid <= command_valid;
    port_ready <= command_ready;
    port_word  <= command_word;
  end

  assign arrival = port_valid & port_ready;

  // Write the arrived command at the tail
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic         entry_clock;
    logic [119:0] word;

    rosehip_clock_gate u_gate (
      .clk         (clk),
      .enable      (arrival && tail[3:0] == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= port_word;
    end

    assign entries[i] = word;
  end

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail <= '0;
      head <= '0;
    end else begin
      tail <= tail + 5'(arrival);
      head <= head + 5'(pop);
    end
  end

  assign count = tail - head;
  assign empty = (count == 5'd0) && !arrival;

  // Keep room for one more transfer
  // The port valid is seen only through its register, so a transfer is
  // assumed in every cycle in which ready is high.
  assign ready_next = (count + 5'(arrival) + 5'(ready_register) - 5'(pop)) < 5'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= ready_next;
    end
  end

  assign command_ready = ready_register & port_reset_n;

  assign head_index = head[3:0];
  assign read_word  = entries[read_index];

endmodule
