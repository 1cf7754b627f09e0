Rosehip-PROF interface
======================

Rosehip-PROF scores affine motion candidates for one encoder pipe. The
search controller sends candidates on the command port and takes one 32-bit
cost per candidate from the result port, in command order. The fetcher loads
each CU's reference window and original samples over the fetch port, and
software sets the CU geometry and tile enables over AHB-Lite. This page gives
what is seen at the ports and registers. The algorithm, the group rules and
the reset lengths are in the specification (Rosehip-PROF specification).

Every signal is active high unless its name ends in ``_n`` or is ``hresetn``.
All vectors are unsigned unless marked signed. Motion vectors are two's
complement in units of 1/16 luma sample.

Clocks and resets
-----------------

========== ========= ==================================================================
Port       Direction Description
========== ========= ==================================================================
clk        in        Compute clock, 1.2 GHz (833 ps) or 1.125 GHz (889 ps) by speed
                     grade
rst_n      in        Compute reset, active low, asserted asynchronously
hclk       in        Fabric clock for AHB-Lite, 500 MHz, asynchronous to ``clk``
hresetn    in        Fabric reset, active low, asserted asynchronously, released
                     synchronously to ``hclk`` as AHB requires
========== ========= ==================================================================

Command port (``clk``)
----------------------

A command is transferred in a cycle in which ``cmd_valid`` and ``cmd_ready``
are both high. ``cmd_valid`` must stay high and the fields stable until the
transfer.

=================== ========= ===============================================================
Port                Direction Description
=================== ========= ===============================================================
cmd_valid           in        A command is offered
cmd_ready           out       The command queue has room and ``clk`` logic is out of reset
cmd_id[7:0]         in        Tag returned with the cost; any value, repeats allowed
cmd_buffer          in        Buffer (0 or 1) whose CU the candidate is scored against
cmd_last            in        Last candidate of a search step; closes its group
cmd_release         in        Last candidate to use ``cmd_buffer``; closes its group and
                              frees the buffer after the group's walk
cmd_six_parameter   in        1: six-parameter model (three control points);
                              0: four-parameter model (``cmd_mv2_*`` unused)
cmd_mv0_x[17:0]     in        Top-left control-point vector, horizontal, signed
cmd_mv0_y[17:0]     in        Top-left control-point vector, vertical, signed
cmd_mv1_x[17:0]     in        Top-right control-point vector, horizontal, signed
cmd_mv1_y[17:0]     in        Top-right control-point vector, vertical, signed
cmd_mv2_x[17:0]     in        Bottom-left control-point vector, horizontal, signed
cmd_mv2_y[17:0]     in        Bottom-left control-point vector, vertical, signed
=================== ========= ===============================================================

Result port (``clk``)
---------------------

============== ========= ================================================================
Port           Direction Description
============== ========= ================================================================
res_valid      out       A cost is offered; stays high with stable fields until taken
res_ready      in        The controller takes the cost in a cycle with both high
res_id[7:0]    out       ``cmd_id`` of the candidate
res_cost[31:0] out       SATD cost of the candidate over the whole CU
============== ========= ================================================================

Costs leave in exactly the order in which their commands were accepted. With
``res_ready`` held low the block keeps accepting commands until the command
queue is full, and holds at most 16 costs.

Fetch port (``clk``)
--------------------

================= ========= ===============================================================
Port              Direction Description
================= ========= ===============================================================
fetch_valid       in        A beat is offered
fetch_ready       out       The two-entry input buffer has room and ``clk`` logic is out of
                            reset; a registered output
fetch_data[127:0] in        Beat data
fetch_buffer      in        Buffer (0 or 1) that the beat belongs to
fetch_last        in        Last beat of a load
================= ========= ===============================================================

A load of buffer ``b`` is a sequence of beats with ``fetch_buffer`` equal to
``b``, ending with ``fetch_last``. It has exactly 768 window beats followed by
two beats for each 4x4 subblock of the original CU:

* Window beat ``n`` (0 to 767) carries row ``n / 8`` and column group
  ``n mod 8`` of the 96 x 96 window: 12 samples, sample ``k`` (column
  ``12 * (n mod 8) + k``) in ``fetch_data[10k+9:10k]``. Bits 127:120 are
  ignored.
* Original beat ``2s`` carries rows 0 and 1, and beat ``2s + 1`` rows 2 and 3,
  of subblock ``s`` in raster order of the CU's subblocks. Sample ``(x, y)`` of
  the two rows (``y`` 0 or 1 within the beat) is in
  ``fetch_data[10m+9:10m]`` with ``m = 4y + x``. Bits 127:80 are ignored.

``fetch_ready`` depends only on the fullness of a two-entry input buffer, never
on the offered beat. A beat leaves the buffer when its window buffer is free.
A beat for a buffer that is not free waits at the head of the input buffer and
blocks every beat behind it, so the fetcher sees ``fetch_ready`` fall once two
beats wait. A buffer is free after reset, and again once the group that holds
its ``cmd_release`` command has read its last region row. The buffer is busy
from the ``fetch_last`` beat on. Loads of the two buffers may interleave. Each
buffer counts its own beats. A load that ends early leaves the rest of the
original CU as it was, and the costs against it are not defined.

AHB-Lite slave (``hclk``)
-------------------------

============ ========= ===========================================================================================================
Port         Direction Description
============ ========= ===========================================================================================================
hsel         in        Slave select
haddr[11:0]  in        Byte address; bits 1:0 are ignored
htrans[1:0]  in        Transfer type; NONSEQ and SEQ start a transfer
hwrite       in        1: write
hsize[2:0]   in        Ignored; every access is a 32-bit word access
hburst[2:0]  in        Ignored
hprot[3:0]   in        Ignored
hwdata[31:0] in        Write data, in the data phase
hready       in        Bus ready; an address phase completes when it is high
hreadyout    out       Slave ready; low only in the data phase of a transfer that waits for the fabric logic to leave reset, and in the first ERROR cycle
hrdata[31:0] out       Read data in the data phase
hresp        out       1 in the two cycles of an ERROR response, 0 (OKAY) otherwise. Release 1.2 drives 0 always
============ ========= ===========================================================================================================

The slave has no wait states in normal operation. An address phase that
completes while the fabric logic is still in reset (for example in the first
``hclk`` cycle after ``hresetn`` rises) is captured, its data phase is held
with ``hreadyout`` low, and the access is performed as soon as the logic
leaves reset. During reset ``hreadyout`` is high, as AHB requires, except in
such a data phase.

Registers
~~~~~~~~~

Reads of unmapped addresses, and bits that a register does not define, return
0. Writes to unmapped or read-only addresses are ignored. The response differs
by release:

=========== ==================================================================
Release     Response
=========== ==================================================================
1.2         OKAY to every access
1.3, 2.0    ERROR to a read or write of any word from 0x000 to 0xFFC that is
            not one of the five registers, and to a write to IDENTITY or
            STATUS. OKAY to every other access, reads of IDENTITY and STATUS
            included
=========== ==================================================================

The ERROR response takes two cycles: ``hresp`` high with ``hreadyout`` low,
then ``hresp`` high with ``hreadyout`` high, and the next address phase
completes in the second cycle. An erroneous access changes no register, and
``hrdata`` then shows the addressed register, or 0 for a word that is not a
register. An erroneous access whose address phase completes while the fabric
logic is in reset waits like any other and gets its ERROR once the logic
leaves reset. One that meets the assertion of ``hresetn`` and is dropped as
stale ends with OKAY, as every dropped access does. A reset that starts
during either ERROR cycle never cuts the response short. The specification
(section Release 1.3: ERROR response) gives the timing of each case.

====== ============ ====== ===========================================================
Offset Name         Access Description
====== ============ ====== ===========================================================
0x000  IDENTITY     RO     0x50524F46
0x004  TILE_ENABLE  RW     Bits 7:0, one enable a tile; reset 0xFF
0x008  STATUS       RO     Buffer and queue status, see below
0x010  GEOMETRY0    RW     CU geometry of buffer 0, see below
0x014  GEOMETRY1    RW     CU geometry of buffer 1, see below
====== ============ ====== ===========================================================

GEOMETRY0 and GEOMETRY1:

====== ============== ===== ==============================================================
Bits   Field          Reset Description
====== ============== ===== ==============================================================
1:0    width_code     2     CU width 8 << code (0: 8, 1: 16, 2: 32); code 3 acts as 2
3:2    height_code    2     CU height 8 << code; code 3 acts as 2
14:8   origin_x       32    Window column of the CU's top-left sample (0 to 127)
22:16  origin_y       32    Window row of the CU's top-left sample (0 to 127)
====== ============== ===== ==============================================================

A code of 3 reads back as 3.

STATUS (each bit passes through a two-stage synchronizer from ``clk``, so it
lags the compute side by up to three ``hclk`` cycles):

==== ============== ==============================================================
Bit  Field          Description
==== ============== ==============================================================
0    buffer0_free   Buffer 0 accepts fetch beats
1    buffer0_ready  Buffer 0 holds a loaded CU whose geometry has been copied
2    buffer1_free   Buffer 1 accepts fetch beats
3    buffer1_ready  Buffer 1 holds a loaded CU whose geometry has been copied
4    idle           Command queue empty, no group open or running, no cost held
==== ============== ==============================================================

Test ports
----------

============== ========= ===============================================================
Port           Direction Description
============== ========= ===============================================================
scan_en        in        Scan shift enable; also enables every clock gate
test_mode      in        Bypasses the reset synchronizers with the raw resets
scan_in[35:0]  in        Chain inputs: tile ``t`` owns bits ``4t+3`` to ``4t``, the
                         compute top bits 34 to 32, the fabric top bit 35
scan_out[35:0] out       Chain outputs, numbered as ``scan_in``
============== ========= ===============================================================

Requests that meet
------------------

=============================================== =================================================
Case                                            Outcome
=============================================== =================================================
Command names a buffer whose load has not ended  It waits at the head of the command queue, and
                                                 every command behind it waits too
Command for a buffer after that buffer's         It waits, before the admission test, until the
``cmd_release`` command                          buffer's next load and its geometry copy end
Fetch beat for a busy buffer                     It waits in the input buffer and blocks the beats
                                                 behind it; ``fetch_ready`` falls when two wait
Fetch beat for a buffer that is not free, sent   Forbidden. The block stops until ``rst_n``
ahead of a beat that an earlier command waits
for
GEOMETRY write while the buffer is loading       The value present when the load's geometry copy
                                                 is taken applies; the order of a write in the
                                                 same ``hclk`` cycle as the copy is free
GEOMETRY write while a group on that buffer      No effect on loaded CUs; it applies to the
runs                                             buffer's next load
TILE_ENABLE write while a group is open or runs  No effect on that group: the enables are taken
                                                 when a group takes its first member. The next
                                                 group uses the value whose copy has reached
                                                 ``clk`` by then
All tile enables clear                           No group opens; commands queue until the queue
                                                 is full
``res_ready`` held low                           Costs wait in the 16-entry result buffer; a group
                                                 starts only with room for all its costs, so the
                                                 command queue fills and ``cmd_ready`` falls
``rst_n`` alone                                  Queue, groups, tiles, costs and both buffers'
                                                 states are cleared. ``cmd_ready``,
                                                 ``fetch_ready`` and ``res_valid`` fall within 3
                                                 edges of the assertion, and a transfer before
                                                 that is cleared with the rest. Both buffers are free after
                                                 it. The registers keep their values, and the
                                                 next geometry copy takes them
``hresetn`` alone                                Registers return to their reset values. A copy
                                                 in flight is finished with either the old or the
                                                 reset values, and the compute side waits for it
=============================================== =================================================

Release 2.0
-----------

Release 2.0 adds, removes and moves no port. The ERROR response of release
1.3 is part of the register file's RTL, so ``hresp`` is driven by that logic
from ``hclk`` registers in every build, where release 1.3 drove it from a
metal-only patch and release 1.2 tied it low. Every port therefore behaves as
in release 1.3. ``clk`` runs at 833 ps in the 1.2 GHz grade and at 889 ps in
the 1.125 GHz grade. Every rule on this page is counted in clock cycles, so
it holds at both grades.

Release 2.0.1
-------------

Release 2.0.1 adds, removes and moves no port. One behaviour differs from
release 2.0: an AHB-Lite phase that was captured while the fabric logic is
in reset and has waited four cycles in reset is dropped as stale with
``hreadyout`` high in the fifth cycle in reset, where release 2.0 held it
low for one cycle more (specification, Resets).
