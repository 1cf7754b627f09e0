// AHB-Lite master and bus checks

`timescale 1ns/1ps

module rosehip_tb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        test_mode,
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
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  // A data phase that has waited this many cycles in reset is stale, and
  // hreadyout rises in its next cycle in reset at the latest.
  localparam int STALE_WAITS = 4;
  localparam int CAPTURED_WAIT_LIMIT = 8;

  typedef enum {PHASE_NONE, PHASE_WAIT, PHASE_SECOND} phase_state_t;

  bit checking = 1'b0;
  bit locked = 1'b0;
  bit extend_address = 1'b0;
  bit random_size = 1'b0;
  bit response_error = 1'b0;
  int unsigned accesses = 0;

  // Pipelined sequences, filled by the caller of run_pipeline
  bit          pipe_write [32];
  logic [11:0] pipe_address [32];
  logic [1:0]  pipe_trans [32];
  logic [31:0] pipe_wdata [32];
  logic [31:0] pipe_rdata [32];
  bit          pipe_error [32];

  // Model of the fabric reset: two synchronizer flops cleared by hresetn,
  // then two delay flops whose output is high once the logic is out of reset
  logic sync_first;
  logic sync_second;
  logic delay_first;
  logic delayed_reset_n;
  bit   previous_hresetn = 1'b1;

  // Model of the register file
  bit          registers_known = 1'b0;
  logic [31:0] model_enable;
  logic [31:0] model_geometry [2];

  // The transfer in its data phase, as the documents predict it
  phase_state_t phase_state = PHASE_NONE;
  logic [11:0]  phase_address;
  bit           phase_write;
  bit           phase_bad;
  int           phase_reset_waits;
  string        phase_origin;
  bit           previous_first_error = 1'b0;

  // Cases seen by the checks, by name, and the unmapped words answered with
  // ERROR in each direction
  int unsigned seen [string];
  bit          error_word [2][1024];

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

  // Register decode

  function automatic bit register_word(logic [11:0] address);
    case (address[11:2])
      10'd0, 10'd1, 10'd2, 10'd4, 10'd5: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit read_only_word(logic [11:0] address);
    return address[11:2] == 10'd0 || address[11:2] == 10'd2;
  endfunction

  function automatic bit erroneous(bit write, logic [11:0] address);
    return !register_word(address) || (write && read_only_word(address));
  endfunction

  function automatic string word_kind(logic [11:0] address);
    if (address[11:2] == 10'd3)
      return "the hole at 0x00C";
    if (!register_word(address))
      return "a word from 0x018";
    if (address[11:2] == 10'd0)
      return "IDENTITY";
    if (address[11:2] == 10'd2)
      return "STATUS";
    return "a read-write register";
  endfunction

  // Pick between two texts; a conditional between literals of different
  // lengths would pad the shorter one
  function automatic string choice(bit condition, string chosen, string other);
    return condition ? chosen : other;
  endfunction

  function automatic void note(string name);
    if (seen.exists(name))
      seen[name]++;
    else
      seen[name] = 1;
  endfunction

  function automatic int unsigned seen_count(string name);
    return seen.exists(name) ? seen[name] : 0;
  endfunction

  // Fail unless every named case has been seen
  function automatic void require_seen(string names [$]);
    foreach (names[i])
      if (seen_count(names[i]) == 0)
        fail($sformatf("bus case never seen: %s", names[i]));
  endfunction

  function automatic void report_seen();
    foreach (seen[name])
      $display("bus case: %s: %0d", name, seen[name]);
  endfunction

  function automatic logic [31:0] model_value(logic [11:0] address);
    case (address[11:2])
      10'd0: return IDENTITY_VALUE;
      10'd1: return model_enable;
      10'd4: return model_geometry[0];
      10'd5: return model_geometry[1];
      default: return '0;
    endcase
  endfunction

  // Judge the cycle that ends at this edge against the prediction, then
  // take the address phase that completes here
  function automatic void observe_cycle();
    bit running;
    bit expect_ready;
    bit expect_error;
    bit ends;
    bit performed;
    bit dropped;
    string ending;
    string transfer;
    running = delayed_reset_n;
    expect_ready = 1'b1;
    expect_error = 1'b0;
    ends = 1'b0;
    performed = 1'b0;
    dropped = 1'b0;

    // Predict the data phase
    case (phase_state)
      PHASE_SECOND: begin
        expect_error = 1'b1;
        ends = 1'b1;
      end
      PHASE_WAIT: begin
        if (running && phase_bad) begin
          expect_ready = 1'b0;
          expect_error = 1'b1;
        end else if (running) begin
          ends = 1'b1;
          performed = 1'b1;
        end else if (phase_reset_waits >= STALE_WAITS) begin
          ends = 1'b1;
          dropped = 1'b1;
        end else begin
          expect_ready = 1'b0;
          phase_reset_waits++;
        end
      end
      default: ;
    endcase

    if ($isunknown({hreadyout, hresp}))
      fail("hreadyout or hresp is unknown");
    if (hresp && !hreadyout && !expect_error)
      fail("hresp high with hreadyout low outside the first cycle of an ERROR response");
    if (hresp && hreadyout && !previous_first_error)
      fail("hresp high with hreadyout high without a first ERROR cycle before it");
    if (previous_first_error && !(hresp && hreadyout))
      fail($sformatf("first ERROR cycle followed by hresp %b hreadyout %b", hresp, hreadyout));
    if (hreadyout !== expect_ready || hresp !== expect_error)
      fail($sformatf("hreadyout %b hresp %b, expected %b %b (%s)", hreadyout, hresp, expect_ready, expect_error,
                     phase_state == PHASE_NONE ? string'("no transfer in its data phase") :
                     $sformatf("%s of 0x%03h, address phase completed %s, %0d cycles waited in reset",
                               choice(phase_write, "write", "read"), phase_address,
                               choice(phase_origin == "", "on an idle bus", phase_origin), phase_reset_waits)));
    previous_first_error = hresp && !hreadyout;

    // Check the data of a transfer that ends here
    if (ends && !dropped) begin
      if (!register_word(phase_address) || phase_address[11:2] == 10'd0) begin
        if (hrdata !== model_value(phase_address))
          fail($sformatf("%s of 0x%03h ends with hrdata 0x%08h, expected 0x%08h", choice(phase_write, "write", "read"),
                         phase_address, hrdata, model_value(phase_address)));
      end else if (!phase_write && registers_known && phase_address[11:2] != 10'd2) begin
        if (hrdata !== model_value(phase_address))
          fail($sformatf("read of 0x%03h returned 0x%08h, the register holds 0x%08h", phase_address, hrdata,
                         model_value(phase_address)));
      end
    end

    // Note the cases
    if (ends) begin
      transfer = {choice(phase_write, "write to ", "read of "), word_kind(phase_address)};
      if (dropped)
        note($sformatf("%s phase dropped as stale in its cycle %0d in reset", choice(phase_bad, "erroneous", "OKAY"),
                       phase_reset_waits + 1));
      else
        note({choice(phase_bad, "ERROR to a ", "OKAY to a "), transfer});
      if (phase_origin != "")
        note({choice(dropped, "dropped", choice(phase_bad, "ERROR", "OKAY")), " after completing ", phase_origin});
      if (phase_bad && !dropped && !register_word(phase_address))
        error_word[phase_write][phase_address[11:2]] = 1'b1;
    end
    if (phase_state == PHASE_SECOND && !running)
      note("second ERROR cycle with the logic in reset");
    if (!hresetn && previous_hresetn && phase_state == PHASE_SECOND)
      note("hresetn asserted in the second ERROR cycle");
    if (!hresetn && previous_hresetn && phase_state == PHASE_WAIT && expect_error)
      note("hresetn asserted in the first ERROR cycle");

    // Update the register model
    if (!running) begin
      registers_known = 1'b1;
      model_enable = TILE_ENABLE_RESET;
      model_geometry = '{GEOMETRY_RESET, GEOMETRY_RESET};
    end else if (performed && phase_write) begin
      case (phase_address[11:2])
        10'd1: model_enable = hwdata & 32'hFF;
        10'd4: model_geometry[0] = hwdata & GEOMETRY_MASK;
        10'd5: model_geometry[1] = hwdata & GEOMETRY_MASK;
        default: ;
      endcase
    end

    // Name the cycle in which the next address phase completes
    if (!running)
      ending = choice(hresetn && !previous_hresetn, "in the first cycle after hresetn rose", "in reset");
    else if (ends && expect_error)
      ending = "in the second ERROR cycle";
    else if (ends && !dropped)
      ending = choice(phase_write, "in the data phase of an OKAY write", "in the data phase of an OKAY read");
    else
      ending = "";

    // Move the predicted phase on
    if (ends)
      phase_state = PHASE_NONE;
    else if (phase_state == PHASE_WAIT && expect_error)
      phase_state = PHASE_SECOND;

    // Take the next address phase
    if (hready && phase_state != PHASE_NONE)
      fail("hready high while a transfer is still in its data phase");
    if (hready && hsel && htrans[1]) begin
      phase_state = PHASE_WAIT;
      phase_address = haddr;
      phase_write = hwrite;
      phase_bad = erroneous(hwrite, haddr);
      phase_reset_waits = 0;
      phase_origin = ending;
      if (ending != "")
        note({choice(phase_bad, "erroneous ", "OKAY "), choice(hwrite, "write", "read"), " completed ", ending});
    end else if (hready && hsel && ending != "") begin
      note({choice(htrans == BUSY, "BUSY", "IDLE"), " completed ", ending});
    end
  endfunction

  always @(negedge hresetn) begin
    sync_first = 1'b0;
    sync_second = 1'b0;
  end

  always @(posedge hclk) begin
    if (checking && !$isunknown(delayed_reset_n))
      observe_cycle();
    else
      phase_state = PHASE_NONE;

    // Advance the reset model; test_mode bypasses the synchronizer
    delayed_reset_n = delay_first;
    delay_first = test_mode ? hresetn : sync_second;
    sync_second = hresetn ? sync_first : 1'b0;
    sync_first = hresetn;
    previous_hresetn = hresetn;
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
    hsize = random_size ? 3'($urandom_range(2, 0)) : 3'd2;
    hburst = 3'($urandom);
    hprot = 4'($urandom);
  endtask

  // Run one transfer. With now set the caller is at a falling edge already.
  // The bus checks above judge its response and data.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, input bit now = 1'b0);
    int waits;
    if (!now)
      @(negedge hclk);
    drive_address(write, address, NONSEQ);
    do
      @(posedge hclk);
    while (!hready);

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
    response_error = hresp;
    accesses++;
    if (!write && $isunknown(rdata))
      fail($sformatf("read of 0x%03h returned unknown bits", address));
  endtask

  // Run pipe entries 0 to count-1 back to back, each address phase in the
  // previous transfer's data phase and held through its wait states
  task automatic run_pipeline(input int count);
    int waits;
    @(negedge hclk);
    drive_address(pipe_write[0], pipe_address[0], pipe_trans[0]);
    for (int i = 0; i <= count; i++) begin
      waits = 0;
      forever begin
        @(posedge hclk);
        if (hready)
          break;
        waits++;
        if (waits > CAPTURED_WAIT_LIMIT)
          fail($sformatf("pipelined entry %0d held for more than %0d cycles", i, CAPTURED_WAIT_LIMIT));
      end
      if (i > 0) begin
        pipe_rdata[i - 1] = hrdata;
        pipe_error[i - 1] = hresp;
      end
      if (i == count)
        break;
      @(negedge hclk);
      hwdata = pipe_write[i] ? pipe_wdata[i] : $urandom;
      if (i + 1 < count)
        drive_address(pipe_write[i + 1], pipe_address[i + 1], pipe_trans[i + 1]);
      else
        drive_idle();
    end
    for (int i = 0; i < count; i++)
      if (pipe_trans[i][1])
        accesses++;
  endtask

  // Hold hready low for some cycles of a write's address phase, as another
  // slave's wait states would. Garbage on hwdata meanwhile must not be taken.
  task automatic write_extended(input logic [11:0] address, input logic [31:0] wdata, input int cycles);
    int waits;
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
    @(negedge hclk);
    drive_idle();
    hwdata = wdata;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (hreadyout)
        break;
      waits++;
      if (waits > CAPTURED_WAIT_LIMIT)
        fail($sformatf("data phase at 0x%03h held for more than %0d cycles", address, CAPTURED_WAIT_LIMIT));
    end
    response_error = hresp;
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
