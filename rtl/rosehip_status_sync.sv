// Status synchronizer

module rosehip_status_sync (
  input  logic       clk,
  input  logic       hclk,
  input  logic [1:0] buffer_free,
  input  logic [1:0] buffer_ready,
  input  logic       idle,
  output logic [4:0] status
);

  logic [4:0] source;
  logic [4:0] first_stage;

  // Register the status in the compute domain
  always_ff @(posedge clk) begin
    source <= {idle, buffer_ready[1], buffer_free[1], buffer_ready[0], buffer_free[0]};
  end

  // Pass each bit through two fabric flops
  always_ff @(posedge hclk) begin
    first_stage <= source;
    status      <= first_stage;
  end

endmodule
