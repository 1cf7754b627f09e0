// Clock gate checks

`timescale 1ns/1ps

// Count the rising edges of one gated clock for its unit
module rosehip_tb_gate_probe (
  input logic GCLK
);

  import rosehip_tb_pkg::*;

  int unit = -1;

  initial begin
    unit = gate_unit($sformatf("%m"));
    gate_count[unit]++;
  end

  always @(posedge GCLK) begin
    if (unit >= 0)
      gate_edges[unit]++;
  end

endmodule

// Judge a tile's clock gates against the candidates that it holds
// A tile holds a candidate from its cand_load until its cost_valid rises.
module rosehip_tb_tile_gates (
  input logic clk,
  input logic rst_n,
  input logic cand_load,
  input logic cost_valid
);

  import rosehip_tb_pkg::*;

  int   tile = -1;
  int   held = 0;
  logic previous_cost_valid = 1'b0;

  initial begin
    tile = gate_unit($sformatf("%m"));
    if (tile >= 0 && tile < TILES)
      tile_checkers++;
  end

  always @(negedge clk) begin
    if (tile >= 0 && tile < TILES) begin
      if (rst_n !== 1'b1) begin
        held = 0;
      end else begin
        if (cand_load === 1'b1)
          held++;
        if (cost_valid === 1'b1 && previous_cost_valid !== 1'b1 && held > 0)
          held--;
      end
      previous_cost_valid = cost_valid;
      observe_unit(tile, rst_n !== 1'b1 || cand_load === 1'b1 || held > 0);
    end
  end

endmodule

// Judge the top's clock gates against the traffic at the ports
module rosehip_tb_block_gates (
  input logic       clk,
  input logic       rst_n,
  input logic       hclk,
  input logic       hresetn,
  input logic       cmd_valid,
  input logic       cmd_ready,
  input logic       fetch_valid,
  input logic       fetch_ready,
  input logic       res_valid,
  input logic       outstanding,
  input logic       hsel,
  input logic [1:0] htrans,
  input logic       hwrite,
  input logic       hready
);

  import rosehip_tb_pkg::*;

  logic block_busy;
  logic write_address = 1'b0;

  initial
    gate_checks_bound = 1'b1;

  // Compute units
  always @(negedge clk) begin
    block_busy = rst_n !== 1'b1 || outstanding || cmd_valid === 1'b1 || fetch_valid === 1'b1 || res_valid === 1'b1;
    observe_unit(UNIT_COMMAND_QUEUE, rst_n !== 1'b1 || (cmd_valid === 1'b1 && cmd_ready === 1'b1));
    observe_unit(UNIT_FETCH_BUFFER, rst_n !== 1'b1 || fetch_ready === 1'b1);
    observe_unit(UNIT_CORNER_VECTORS, block_busy);
    observe_unit(UNIT_DISPATCHER, block_busy);
    observe_unit(UNIT_VECTOR_STEPPER, block_busy);
    observe_unit(UNIT_FEEDER, block_busy);
    observe_unit(UNIT_RESULT_COLLECTOR, block_busy);
    observe_unit(UNIT_FETCH_WRITER, block_busy);
    observe_unit(UNIT_CONFIG_COPY, 1'b1);
  end

  // Register file: a write's data phase follows its address phase
  always @(negedge hclk) begin
    observe_unit(UNIT_REGISTER_FILE, hresetn !== 1'b1 || write_address);
    write_address = hsel === 1'b1 && htrans[1] === 1'b1 && hwrite === 1'b1 && hready === 1'b1;
  end

endmodule

bind rosehip_tb rosehip_tb_block_gates block_gates (
  .clk(clk),
  .rst_n(rst_n),
  .hclk(hclk),
  .hresetn(hresetn),
  .cmd_valid(cmd_valid),
  .cmd_ready(cmd_ready),
  .fetch_valid(fetch_valid),
  .fetch_ready(fetch_ready),
  .res_valid(res_valid),
  .outstanding(commands_accepted != results_taken),
  .hsel(hsel),
  .htrans(htrans),
  .hwrite(hwrite),
  .hready(hready)
);

bind rosehip_tile rosehip_tb_tile_gates tile_gates (
  .clk(clk),
  .rst_n(rst_n),
  .cand_load(cand_load),
  .cost_valid(cost_valid)
);

// Bind to the clock gate wrapper's cell, which also remains in flattened netlists
bind ICGx1_ASAP7_75t_R rosehip_tb_gate_probe gate_probe (.GCLK(GCLK));
