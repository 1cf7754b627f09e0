// AHB-Lite master and bus checks

`timescale 1ns/1ps

module rosehip_tb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  import rosehip_tb_pkg::*;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  // The fabric logic leaves reset this many edges after hresetn rises
  localparam int RESET_EDGES = 4;
  localparam int CAPTURED_WAIT_LIMIT = 8;

  bit checking = 1'b0;
  bit locked = 1'b0;
  bit extend_address = 1'b0;
  bit data_phase = 1'b0;
  bit data_phase_captured = 1'b0;
  int unsigned edges_since_release = 0;
  int unsigned accesses = 0;

  // Pipelined sequences, filled by the caller of run_pipeline
  bit          pipe_write [32];
  logic [11:0] pipe_address [32];
  logic [1:0]  pipe_trans [32];
  logic [31:0] pipe_wdata [32];
  logic [31:0] pipe_rdata [32];

  // Let another slave extend the address phase when asked
  assign hready = extend_address ? 1'b0 : hreadyout;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = '0;
    hprot = '0;
    hwdata = '0;
  end

  // Count edges since the fabric reset was released
  always @(posedge hclk) begin
    if (!hresetn)
      edges_since_release <= 0;
    else if (edges_since_release < 1000)
      edges_since_release <= edges_since_release + 1;
  end

  // Check the slave's responses
  always @(posedge hclk) begin
    if (checking) begin
      if ($isunknown({hreadyout, hresp}))
        fail("hreadyout or hresp is unknown");
      if (hresp !== 1'b0)
        fail("hresp is not OKAY");
      if (!hreadyout && !(data_phase && data_phase_captured))
        fail("hreadyout low outside the data phase of a transfer taken during reset");
    end
  end

  task automatic lock();
    while (locked)
      @(posedge hclk);
    locked = 1'b1;
  endtask

  task automatic unlock();
    locked = 1'b0;
  endtask

  // Drive an idle bus with random don't-care fields
  task automatic drive_idle();
    hsel = 1'($urandom);
    htrans = IDLE;
    haddr = 12'($urandom);
    hwrite = 1'($urandom);
    hburst = 3'($urandom);
    hprot = 4'($urandom);
  endtask

  task automatic drive_address(bit write, logic [11:0] address, logic [1:0] trans);
    hsel = 1'b1;
    haddr = address;
    htrans = trans;
    hwrite = write;
    hsize = 3'd2;
    hburst = 3'($urandom);
    hprot = 4'($urandom);
  endtask

  // Run one transfer. With now set the caller is at a falling edge already.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, input bit now = 1'b0);
    bit captured;
    int waits;
    if (!now)
      @(negedge hclk);
    drive_address(write, address, NONSEQ);
    do
      @(posedge hclk);
    while (!hready);
    captured = !hresetn || (edges_since_release < RESET_EDGES);
    data_phase = 1'b1;
    data_phase_captured = captured;

    @(negedge hclk);
    drive_idle();
    hwdata = write ? wdata : $urandom;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (hreadyout)
        break;
      waits++;
      if (waits > CAPTURED_WAIT_LIMIT)
        fail($sformatf("data phase at 0x%03h held for more than %0d cycles", address, CAPTURED_WAIT_LIMIT));
    end
    rdata = hrdata;
    data_phase = 1'b0;
    accesses++;
    if (!captured && waits != 0)
      fail($sformatf("wait state on a transfer to 0x%03h outside reset", address));
    if (!write && $isunknown(rdata))
      fail($sformatf("read of 0x%03h returned unknown bits", address));
  endtask

  // Run pipe entries 0 to count-1 back to back, each address phase in the
  // previous transfer's data phase
  task automatic run_pipeline(input int count);
    @(negedge hclk);
    drive_address(pipe_write[0], pipe_address[0], pipe_trans[0]);
    for (int i = 0; i <= count; i++) begin
      @(posedge hclk);
      if (!hready)
        fail("wait state inside a pipelined sequence");
      if (i > 0) begin
        pipe_rdata[i - 1] = hrdata;
        data_phase = 1'b0;
      end
      if (i == count)
        break;
      data_phase = 1'b1;
      data_phase_captured = 1'b0;
      @(negedge hclk);
      hwdata = pipe_write[i] ? pipe_wdata[i] : $urandom;
      if (i + 1 < count)
        drive_address(pipe_write[i + 1], pipe_address[i + 1], pipe_trans[i + 1]);
      else
        drive_idle();
    end
    accesses += count;
  endtask

  // Hold hready low for some cycles of a write's address phase, as another
  // slave's wait states would. Garbage on hwdata meanwhile must not be taken.
  task automatic write_extended(input logic [11:0] address, input logic [31:0] wdata, input int cycles);
    @(negedge hclk);
    drive_address(1'b1, address, NONSEQ);
    extend_address = 1'b1;
    repeat (cycles) begin
      hwdata = $urandom;
      @(posedge hclk);
      @(negedge hclk);
    end
    extend_address = 1'b0;
    @(posedge hclk);
    data_phase = 1'b1;
    data_phase_captured = 1'b0;
    @(negedge hclk);
    drive_idle();
    hwdata = wdata;
    @(posedge hclk);
    if (!hreadyout)
      fail("wait state after an extended address phase");
    data_phase = 1'b0;
    accesses++;
  endtask

  // Offer a transfer that must be ignored: hsel low, or htrans IDLE
  task automatic write_ignored(input logic [11:0] address, input logic [31:0] wdata, input bit selected);
    @(negedge hclk);
    drive_address(1'b1, address, selected ? IDLE : NONSEQ);
    hsel = selected;
    @(posedge hclk);
    @(negedge hclk);
    drive_idle();
    hwdata = wdata;
    @(posedge hclk);
  endtask

endmodule
