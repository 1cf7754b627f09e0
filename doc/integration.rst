Integration notes
=================

Rosehip-PROF is delivered as one hard macro, ``rosehip``, about 790 x 131 um,
with its long edges against the search controller (north) and the fetcher
(south). The SoC places two, one for each encoder pipe. This page lists what
the SoC must provide and what it can rely on.

Placement and pins
------------------

============== ===============================================================
Edge           Pins
============== ===============================================================
North, centre  ``cmd_*`` and ``res_*``
South, centre  ``fetch_*``
West           ``clk``, ``hclk``, ``rst_n``, ``hresetn``, AHB-Lite, ``scan_*``,
               ``test_mode``
============== ===============================================================

Signal pins are on M4 (west edge) and M5 (north and south edges). The macro
routes signals up to M7 and uses M8 and M9 for its power mesh only, so the
SoC must not route signals on M8 or M9 across it. The supply pins are the M9
straps, which end on both long edges.

Power
-----

The block takes one supply (``VDD``, ``VSS``) at 0.63 to 0.77 V. Feed it on M9
along both long edges. The IR-drop budget of 3% per rail is split as 2% for
the top and 1% inside each tile, and holds only with the feed on both long
edges. Fed from one long edge the top alone drops about 3.6%.

Clocks and resets
-----------------

``clk`` (1.125 GHz) and ``hclk`` (500 MHz) are asynchronous to each other.
Both must run while their reset is asserted. ``rst_n`` must be held low for at
least 8 ``clk`` cycles and ``hresetn`` for at least 8 ``hclk`` cycles. Either
reset may be asserted alone. ``hresetn`` must be released synchronously to
``hclk``, as AHB requires. ``rst_n`` may be released at any time.

Port timing counts from the mean clock arrival at the block's port
registers. Clock the controller's and the fetcher's registers at that
arrival. Aligning the ``clk`` pin itself with the neighbours' registers
leaves the insertion delay of the block's tree out of the budget.

========= ==============================================
Corner    Mean ``clk`` arrival at the port registers
========= ==============================================
SS        709 ps
FF        404 ps
TT        516 ps
========= ==============================================

The figures are sign-off's, on the routed top of the RTL freeze (commit
acfa945), and the port registers lie within 30 ps of that mean.

====================== ========================== =========
Interface              Budget outside the block   Clock
====================== ========================== =========
``cmd_*``, ``res_*``   356 ps                     ``clk``
``fetch_*``            445 ps                     ``clk``
AHB-Lite               900 ps                     ``hclk``
====================== ========================== =========

Test
----

``scan_en`` shifts every chain and enables every clock gate. ``test_mode``
bypasses both reset synchronizers with the raw resets, which makes the reset
controllable from the pins during capture. Shift runs at 200 MHz on both
clocks. There are 36 chains: four for each tile, three for the compute logic
of the top and one for its fabric logic. The synchronizer flops (four) are
the only registers off the chains.

Software
--------

1. Write TILE_ENABLE (reset 0xFF) and the GEOMETRY register of the buffer to
   be loaded.
2. Load the CU over the fetch port (768 window beats and two beats a
   subblock, ``fetch_last`` on the last).
3. Send commands naming the buffer. Set ``cmd_last`` on the last command of
   each search step and ``cmd_release`` on the last command of the CU.
4. Load the next CU into the other buffer while the first is searched. Write
   its GEOMETRY before the load ends.

A command may be sent before its buffer's load has ended. It waits in the
queue, and so do the commands behind it.
