Integration notes
=================

Rosehip-PROF is delivered as one hard macro, ``rosehip``, 815.2 x 131.2 um,
with its long edges against the search controller (north) and the fetcher
(south). The SoC places two, one for each encoder pipe. The macro holds eight
hardened tiles (``rosehip_tile``, 61.9 x 124.2 um) and ten SRAMs. This page
lists the views that you receive, what the SoC must provide and what it can
rely on.

Hand-off views
--------------

``make views`` builds the views of both levels from their routed databases
into ``build/views/rosehip_tile`` and ``build/views/rosehip`` (``make
tile-handoff`` and ``make top-handoff`` build one level). By default it reads
the post-ECO builds in ``build/flow/rosehip_tile_eco`` and
``build/flow/rosehip_eco``. Set ``TILE_VIEW_BUILD`` and ``TOP_VIEW_BUILD`` to
take the views from other builds, for example the frozen ones in
``build/flow/rosehip_tile`` and ``build/flow/rosehip``. The top's views are
made with the tile's views from the same run, and its GDS contains the tile's
hand-off GDS. Views are built and never committed.

Each file is named after its level (``rosehip`` or ``rosehip_tile``, shown as
``LEVEL`` below).

.. list-table::
   :header-rows: 1
   :widths: 20 28 52

   * - View
     - Corner or mode
     - Contents
   * - ``LEVEL.gds``
     - none
     - Merged layout with the standard cells. The top contains the tile's
       layout as a cell. The SRAMs are empty cells, because the kit's SRAM
       models have no layout.
   * - ``LEVEL.lef``
     - none
     - Abstract. Every routing layer that the level uses is blocked over the
       whole macro, so route over it only on the layers above.
   * - ``LEVEL.v``
     - none
     - Routed netlist without taps, decaps and fillers, which have no timing
       views
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
     - Timing model of the routed level for the functional mode, one corner
       a session, timed on the level's sign-off parasitics, with the kit's
       operating conditions of that corner
   * - ``LEVEL_shift_slow.lib``, ``LEVEL_shift_typical.lib``,
       ``LEVEL_shift_fast.lib``
     - SS, TT, FF
     - Timing model of the routed level for the scan shift mode at 200 MHz,
       made as the functional one
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - SS, TT, FF
     - Parasitics of the routed level, as the level's sign-off run extracted
       them. ASAP7 has one set of extraction rules, so the three files hold
       the same values.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - functional, scan shift
     - Constraints of the mode with every figure resolved. They source no
       file, and are read with the level's netlist.

Read the functional models in your functional mode and the shift models in
your shift mode. The functional models are written from the layout flow's
constraints (833 ps on ``clk``, the 1.2 GHz grade), which cut the setup of
the chains, so they have no setup arc on ``scan_in``. The shift models are
written from the shift constraints (5 ns on both clocks), and have setup and
hold arcs on ``scan_in``, ``scan_en`` and (at the top) ``test_mode``, and
clock-to-output arcs on ``scan_out``. Both are written with ``scan_en`` and ``test_mode``
free, so each also holds the other mode's paths at its own clock, and
without the driving cells, because a driving cell on the clock port is
counted into every arc of a model. Hold ``scan_en`` and ``test_mode`` at 0
for functional timing and at 1 for shift timing, or leave them free in the
shift mode to time their own arcs. A model leaves out the exceptions that
name ``-through`` or ``-to`` points, such as the setup false paths to
``scan_out``, so it is tighter than the level's own timing on those paths.

Each model's minimum period is the worst register path of its own clock,
SRAMs and tiles included, as sign-off reads it (on the release 1.1 layouts
873.9 ps on ``clk`` at SS for the top and 874.9 ps for the tile). The top's
figure leaves out the paths inside the tiles, whose minimum period stands in
the tile's model. The models time gate inputs tied to one net as
switching one at a time, as sign-off does.

Time the models with propagated clocks and an ideal edge at the ``clk`` and
``hclk`` pins. With ideal clocks the timer takes the model's clock tree path
arcs off every arc, which counts the block's internal latency twice (a
``cmd_valid`` setup of -164.8 ps at SS where propagated clocks give +20.8
ps). The setup and hold tables include the 5% derates of the constraints,
and the clock-to-output tables do not, so derate the macro's delay arcs in
your own constraints and not its checks. Uncertainty is left out of the
models.

The setup arcs of ``rst_n`` and ``hresetn`` subtract the block's clock
latency, where the block's own constraints bound each reset with the
latency ignored. Constrain the resets with that difference in mind.

The standalone constraints are written by the layout tool after it reads the
constraints of the mode. Port delays count from the register nearest the mean
clock arrival (``-reference_pin``), chosen at both sign-off corners. Each file
is read back in a fresh session with the netlist alone and written again, and
its clocks, port delays and exceptions must come back unchanged
(``work/LEVEL_MODE_readback.sdc``).

``checks/views.py`` checks every view as part of each target: the abstract's
macro name, size, pins and directions against the DEF, each timing model's
library name, operating conditions and ports, each SPEF's design name and
nets, the netlist's ports, the GDS top cell and size, and that each SDC holds
only resolved constraint commands and reads in OpenSTA without an error or a
warning. ``make test-views`` shows the check failing on damaged copies of the
tile's views.

The following figures rest on the typical-only SRAM views or on the empty
SRAM cells, and are estimates:

* every timing arc and clock figure of the top that passes an SRAM, at every
  corner, because the SRAM views are typical and are derated by 10% either
  way in the constraints;
* DRC, LVS and density of the top's GDS over the SRAMs, whose cells are empty.

Checking the views
------------------

``make model-check`` compares each timing model with static timing of the
level's post-ECO netlist on its sign-off parasitics, with the constraints
that the model was written from, in both modes. For every input it compares
the setup and hold constraint at each point of the model's 8 x 8 table of
clock and data slew, and for every output the early and late
clock-to-output at each point of the table of clock slew and port load,
plus one point between the index points (clock slew 30 ps, data slew 60 ps,
a load midway between the second and third index). The bound is 3 ps or 3%
of the arc, whichever is larger, on the optimistic side (a shorter delay or
a looser check than flat timing) and 10 ps on the pessimistic side. The top's
flat sessions read the tile's models of the same mode. Each model's minimum
period is held to sign-off's worst register path of the same clock, mode
and corner, read from the sign-off run's timing table, within 3 ps
optimistic and 10 ps pessimistic, and never over the clock. Before each
point whose port loads changed, the flat session reads the parasitics
again, because OpenSTA 3.1.0 keeps an output driver's delay from the load
before once parasitics are read (runs/09_model_check_loads.rst). ``make
test-model-check`` shows the check failing on a copy of the tile's model
with one setup arc loosened by 20 ps, on a shift model with the setup of
``scan_in[1]`` loosened by 20 ps, on a minimum period raised by 20 ps, on a
sign-off run without its timing table, and on a missing reading of the
parasitics. Worst errors on the release 1.1 layouts (runs/11_view_arcs.rst):

.. list-table::
   :header-rows: 1

   * - Model
     - Setup and hold, optimistic / pessimistic (ps)
     - Clock-to-output, optimistic / pessimistic (ps)
     - Minimum period on ``clk``, model / sign-off (ps)
   * - Tile, SS
     - 0.21 / 0.21
     - 0.09 / 0.57
     - 874.88 / 874.90
   * - Tile, TT
     - 0.10 / 0.20
     - 0.04 / 0.45
     - 628.75 / 628.67
   * - Tile, FF
     - 0.10 / 0.18
     - 0.09 / 0.39
     - 497.43 / 497.42
   * - Top, SS
     - 0.55 / 0.47
     - 0.73 / 2.73
     - 873.93 / 873.98
   * - Top, TT
     - 0.50 / 0.66
     - 0.75 / 2.31
     - 716.15 / 716.11
   * - Top, FF
     - 0.36 / 0.39
     - 0.58 / 1.26
     - 628.06 / 628.08

Each row holds the worse of the functional and the shift model. Every
point of every model is within the bound. The top's minimum period on
``hclk`` is within 0.25 ps of sign-off at each corner.

``make integrator-run`` times the top as the SoC sees it, from the
hand-off views alone. It builds a small netlist around one ``rosehip``
instance with a register for every data port (the controller's at the
north edge, the fetcher's at the south, an AHB-Lite master's at the west,
a tester's at the scan ports), clocks those registers at the arrivals of
the clock table below, and times it with the top's models and standalone
constraints of each mode at each corner, with propagated clocks and an
ideal edge at the block's clock pins. Each budget is placed on the
neighbour's register as one delay: the launch register's clock-to-output is
the full budget for setup and 0 ps for hold, and the capture register's
setup and hold checks carry the output budgets. It passes when every group
meets setup at SS and hold at FF in both modes, and each model's minimum
period is within the clock. ``make test-integrator-run`` shows it failing on
a model with one setup arc raised by 200 ps, on a shift model with the
``scan_in[33]`` setup raised by 4 ns, on a minimum period over the clock, on
a budget 1 ps over what is met, and on unreadable inputs. Worst margins on
the release 1.1 views at 889 ps, in ps:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Setup at SS
     - Hold at FF
     - Largest delay met at SS
   * - Command inputs and ``res_ready``
     - 356
     - +53.4
     - +44.9
     - 409.4
   * - Result outputs and ``cmd_ready``
     - 356
     - +112.3
     - +59.3
     - 468.3
   * - Fetch inputs
     - 445
     - +78.9
     - +55.2
     - 523.9
   * - ``fetch_ready``
     - 445
     - +39.8
     - +115.9
     - 484.8
   * - AHB-Lite inputs
     - 900
     - +556.0
     - +22.8
     - 1,456.0
   * - AHB-Lite outputs
     - 900
     - +550.0
     - +33.1
     - 1,450.0
   * - ``scan_in`` (shift mode)
     - 1,000
     - +2,936.5
     - +36.6
     - 3,936.5
   * - ``scan_out`` (shift mode)
     - 1,000
     - +2,831.7
     - +29.4
     - 3,831.7

The first six rows are the functional mode. In the shift mode the same
groups have over 3.5 ns of setup and the same hold. The worst setup pins
are ``res_ready``, ``res_valid``, ``fetch_data[44]``, ``fetch_ready``,
``hready``, ``hrdata[2]``, ``scan_in[25]`` and ``scan_out[29]``. The ports
without an arc (``fetch_data[127:120]``, unread AHB-Lite bits,
``res_cost[31:24]``, and ``hresp`` before release 1.3) are left out. On
those views the models' minimum period on ``clk`` (873.9 ps at SS) was
within the 889 ps clock with 15.1 ps to spare, as the block was at
sign-off.

Release 2.0.1
-------------

Release 2.0.1 is a new layout of both levels in release 2.0's outline,
floorplan, pins, power grid, IR split and spare plan, with the same set of
view files for both speed grades. For an SoC that holds release 2.0, it
changes:

* Masks: every mask changes.
* Ports: none is added, removed or moved. An AHB-Lite phase that has waited
  four cycles with the fabric logic in reset is dropped with ``hreadyout``
  high in the fifth cycle in reset, one cycle earlier than in release 2.0
  (the interface, Release 2.0.1).
* Tile views: the tile's ``bcast_first_x`` and ``bcast_first_y`` pins are
  3 bits wide, where they were 14.
* Scan: the top's compute chains hold 2,009, 2,010 and 2,010 flops and
  invert on bit 32 only, where release 2.0's held 2,046, 2,046 and 2,047 and
  inverted on bit 34; the fabric chain holds 114 and does not invert, where
  release 2.0's held 115 and inverted (Test). The tile chains are unchanged.
* Timing: the mean clock arrival at the port registers moves to 505.6,
  409.4 and 358.2 ps on ``clk`` and 152.6, 119.0 and 101.3 ps on ``hclk``
  (SS, TT, FF; Clocks), from release 2.0's 464.8, 373.9 and 326.6 ps and
  170.4, 133.7 and 114.4 ps. Clock the neighbours' registers at the new
  figures.

Release 2.0
-----------

Release 2.0 is a new base of both levels, laid out again for the SoC's
1.2 GHz speed grade in release 1.2's outline, floorplan, pins, power grid and
spare plan. The same post-ECO tile and top are signed off against the limits
of both speed grades, so one set of views serves both. For an SoC that holds
release 1.3, it changes:

* Masks: every mask changes.
* Ports: none is added, removed or moved. The ERROR response is part of the
  RTL, so ``hresp`` is driven from ``hclk`` registers of the register file
  and has clock-to-output arcs from ``hclk``, as in release 1.3.
* Scan: the response register is an ordinary register of the fabric chain,
  stitched by location with the others. The chain held 115 registers and
  inverted.
* Spares: the new base carries its own spares, and none is used (Spare
  cells).
* Timing: the port budgets are unchanged in picoseconds, so at 833 ps the
  block keeps 56 ps less of each compute-port path. The new clock tree moves
  the mean clock arrival at the port registers (Clocks).

``make views`` writes the views of the 1.2 GHz grade, and the constraints of
the 1.125 GHz grade beside them as ``DESIGN_1125_MODE.sdc``. The GDS, LEF,
netlist, SPEF and timing models serve the 1.125 GHz grade unchanged, because
the models hold delays and checks but no period. Only the figures of the
constraints that follow the period differ, and the view check holds every
other line of the two grades' files equal:

.. list-table::
   :header-rows: 1

   * - File
     - 1.2 GHz grade
     - 1.125 GHz grade
   * - ``rosehip_func.sdc``
     - ``clk`` at 833 ps, the ``rst_n`` bound and both crossing bounds at
       833 ps
     - the same four figures at 889 ps
   * - ``rosehip_shift.sdc``
     - the ``rst_n`` bound and both crossing bounds at 833 ps, both clocks
       at 5 ns
     - the three bounds at 889 ps
   * - ``rosehip_tile_func.sdc``
     - ``clk`` at 833 ps
     - ``clk`` at 889 ps
   * - ``rosehip_tile_shift.sdc``
     - ``clk`` at 5 ns
     - unchanged

The model check and the integrator run judge the views at 833 ps, and a
minimum period within 833 ps is within 889 ps too.

Release 1.3
-----------

Release 1.3 is release 1.2's post-ECO tile and a top changed by a metal-only
ECO that adds the AHB-Lite ERROR response (the interface, Registers, and the
specification, Release 1.3: ERROR response). It rebuilds from commit 7e8d76d,
where ``make top-handoff-metal-eco`` builds its views into
``build/views/rosehip_metal_eco`` with the same file names, and the tile's
views are release 1.2's. For an SoC that holds release 1.2, it changes:

* Masks: V1 to M5 change, and M1 only by the landing pads of new V1 vias.
  The base layers (every cell and its place) and every layer from V5 up are
  release 1.2's.
* Ports: none is added or moved. ``hresp`` was tied low and is now driven
  from ``hclk`` registers through its port buffer, so the Liberty views give
  it clock-to-output arcs from ``hclk``. ``hreadyout`` is low in the first
  cycle of an ERROR response.
* Scan: the fabric chain (``scan_in[35]``) holds 115 registers and inverts.
* Timing: the port budgets and the mean clock arrival at the AHB-Lite port
  registers are unchanged (the new register's clock arrives within 3.4 ps of
  them).

Placement and pins
------------------

The table below gives the top's pins by edge and layer, with the range of
their positions along the edge (from the west end, or from the south end on
the west edge). It was generated by ``flow/views/pin_table.py`` from the
post-ECO top of the clean-checkout run at commit 10025ad. Run it on
``final.def`` of a new build to refresh it.

.. list-table::
   :header-rows: 1
   :widths: 12 8 8 16 56

   * - Edge
     - Layer
     - Pins
     - From, to (um)
     - Signals
   * - North
     - M5
     - 164
     - 321.5 to 450.8
     - ``cmd_buffer``, ``cmd_id[7:0]``, ``cmd_last``, ``cmd_mv0_x[17:0]``, ``cmd_mv0_y[17:0]``, ``cmd_mv1_x[17:0]``, ``cmd_mv1_y[17:0]``, ``cmd_mv2_x[17:0]``, ``cmd_mv2_y[17:0]``, ``cmd_ready``, ``cmd_release``, ``cmd_six_parameter``, ``cmd_valid``, ``res_cost[31:0]``, ``res_id[7:0]``, ``res_ready``, ``res_valid``
   * - South
     - M5
     - 132
     - 301.5 to 399.9
     - ``fetch_buffer``, ``fetch_data[127:0]``, ``fetch_last``, ``fetch_ready``, ``fetch_valid``
   * - West
     - M4
     - 171
     - 2.0 to 129.1
     - ``clk``, ``haddr[11:0]``, ``hburst[2:0]``, ``hclk``, ``hprot[3:0]``, ``hrdata[31:0]``, ``hready``, ``hreadyout``, ``hresetn``, ``hresp``, ``hsel``, ``hsize[2:0]``, ``htrans[1:0]``, ``hwdata[31:0]``, ``hwrite``, ``rst_n``, ``scan_en``, ``scan_in[35:0]``, ``scan_out[35:0]``, ``test_mode``
   * - Both long edges
     - M9
     - 1
     - straps
     - ``VDD``
   * - Both long edges
     - M9
     - 1
     - straps
     - ``VSS``

The macro routes signals up to M7 and uses M8 and M9 for its power mesh only,
so the SoC must not route signals on M8 or M9 across it. The supply pins are
the M9 straps, which end on both long edges.

Power
-----

The block takes one supply (``VDD``, ``VSS``) at 0.63 to 0.77 V. Feed it on M9
along both long edges. The IR-drop budget of 3% per rail is split as 2% for
the top and 1% inside each tile, and holds only with the feed on both long
edges. Fed from one long edge the top alone drops about 3.6%. Power and IR
drop rise with the clock, and the specification (Release 2.0, Power and IR
drop) estimates both at 833 ps.

Clocks
------

``clk`` (833 ps in the 1.2 GHz grade, 889 ps in the 1.125 GHz grade) and
``hclk`` (500 MHz) are asynchronous to each other. Both must run while their
reset is asserted.

Port timing counts from the mean clock arrival at the block's port
registers. Clock the controller's and the fetcher's registers at the ``clk``
arrival below after the edge at the block's ``clk`` pin, and the AHB-Lite
master's at the ``hclk`` arrival after the edge at ``hclk``. Aligning the
clock pin itself with the neighbours' registers leaves the insertion delay
of the block's tree out of the budget.

The arrivals below are release 2.0.1's, at both grades, because the two
grades share the layout.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, command, result and fetch registers
     - ``hclk``, AHB-Lite registers
   * - SS
     - 505.6 ps
     - 152.6 ps
   * - TT
     - 409.4 ps
     - 119.0 ps
   * - FF
     - 358.2 ps
     - 101.3 ps

The figures are the mean arrival at the port registers for an ideal edge at
the clock pin, as the hand-off build writes them into
``build/views/rosehip/rosehip_CORNER_clock.rpt`` (424 ``clk`` and 61
``hclk`` port registers, from 459.4 to 517.7 ps and from 151.6 to 153.3 ps
at SS), from the post-ECO top of the release 2.0.1 clean run at commit
6db4a1c, written by the view rules of commit 7b0bdcd. Sign-off drives the
clock pins through the specified BUFx2 cell from an ideal source, and there
counts the budgets from the register nearest the mean arrival at each
corner; the ECO's clock report of the same build gives that mean as
526.6 ps on ``clk`` at SS and 367.2 ps at FF. ``make
integrator-run`` reads this table and fails where it lies more than 1 ps
from the views' clock reports. Release 2.0's arrivals were 464.8, 373.9 and
326.6 ps on ``clk`` and 170.4, 133.7 and 114.4 ps on ``hclk`` (SS, TT, FF).

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block
     - Clock
   * - ``cmd_*``, ``res_*``
     - 356 ps
     - ``clk``
   * - ``fetch_*``
     - 445 ps
     - ``clk``
   * - AHB-Lite
     - 900 ps
     - ``hclk``

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer. Either reset may be asserted alone, and no port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - Release
   * - ``rst_n``
     - 8 ``clk`` cycles, ``clk`` running
     - At any time
   * - ``hresetn``
     - 8 ``hclk`` cycles, ``hclk`` running
     - Synchronous to ``hclk``, as AHB requires

``cmd_ready`` and ``fetch_ready`` rise 5 ``clk`` edges after ``rst_n`` is
released. ``hreadyout`` is high from the eighth ``hclk`` edge of a reset at
the latest.

Test
----

There are 36 scan chains, all muxed-D with rising-edge flops. ``scan_en``
shifts every chain and enables every clock gate. ``test_mode`` bypasses both
reset synchronizers with the raw resets, which makes the resets controllable
from the pins during capture. The four synchronizer flops and the spare
flops (see Spare cells) are the only registers off the chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - ``scan_in`` and ``scan_out`` bits
     - Clock
     - Flops
     - Inverting
   * - Tile ``t`` (0 to 7)
     - ``4t`` to ``4t+3``
     - ``clk``
     - 1,465, and 1,466 on bit ``4t+3``
     - all but bit ``4t+3``
   * - Top compute
     - 32 to 34
     - ``clk``
     - 2,009, 2,010, 2,010
     - bit 32 only
   * - Top fabric
     - 35
     - ``hclk``
     - 114
     - no

The lengths are release 2.0.1's, as the scan stitch of its layouts
reported them after the clock tree in the clean run at commit 6db4a1c, and
``make check-scan-top`` shifts every chain of the final netlists at
sign-off. Each chain is stitched along its clock tree after the tree is
built, and none ends on a synchronizer's first stage. The ECO swaps
threshold flavours only and leaves the chains as they are. A chain inverts
when it holds an odd number of flops, because each flop drives the next one
from its inverting output.

Shift runs at 200 MHz on both clocks: ``clk`` and ``hclk`` at a 5 ns period,
which is what the shift-mode constraints and sign-off time. The tester must
set ``scan_en`` and ``test_mode`` to their shift value at least one full
shift period (5 ns) before the first clock edge that uses them, and hold them
for the whole shift. The layout gives the paths from these two inputs five
``clk`` cycles (a multicycle of 5 for setup and 4 for hold), because they
fan out across the strip and through every tile's own tree. The scan shift
simulation asserts at every clock edge that its own stimulus keeps this rule.

Spare cells
-----------

Both levels hold spare cells in their base layers, so that a functional fix
after tape-out needs new metal and via masks only. They sit in clusters of
17 RVT cells (four inverters, a buffer, three NAND2, two NOR2, two AOI22, an
OAI22, an XNOR2, an ``SDFHx1`` scan flop and a low and a high tie cell),
named ``spare_cNN_*``. Release 2.0.1 holds 29 clusters in each tile, so
that every tile register lies within 18.2 um of one (the plan gives 20 um),
and 23 at the top, within 37.0 um of every register of its own logic (the
plan gives 40 um). The placement script sizes the set for each layout, so
the count changes with the base. The specification's section on spare cells
gives the plan and its reasons.
The pictures below mark the clusters of the release 2.0.1 post-ECO builds in
yellow.

.. image:: images/rosehip_tile_spares.png
   :width: 25%

.. image:: images/rosehip_spares.png

The spares add no port and no pin, and appear in the hand-off netlists and
the GDS like any other cell. Every input is tied through its cluster's own
tie cell and every output is open, so the spares switch nothing, carry no
timing path and draw leakage only (included in the power figures). The
spare flops' clock, scan input and scan enable are tied low, so they are
off the clock tree and off the scan chains. Treat the spares as part of the
macro: do not remove them, and expect them in LVS and in the netlists. A
later metal-only release that uses spares will say which cells it uses,
and will give new views. Release 1.3 used 16 spares of release 1.2's top.
Release 2.0 is a new base, and none of its spares is used.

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
queue, and so do the commands behind it. Send the loads in the order in which
the commands use the CUs.

What was not checked
--------------------

* The views were checked for form and against the DEF, the constraints by
  reading back, the timing models of both modes against flat timing at
  every index point and their minimum periods against sign-off, and the
  top's models in an SoC-level run of both modes (Checking the views). The
  models' pulse width and clock tree path groups were not compared.
* Sign-off and the models time gate inputs tied to one net one at a time.
  Timed as switching together on the release 1.1 layouts, the top's worst
  register path at SS missed the 889 ps clock by 1.4 ps, and the early
  clock-to-output of the AHB-Lite outputs was up to 14 ps shorter
  (runs/11_view_arcs.rst). The release 2.0 layouts have not been timed that
  way.
* The integrator run's SoC wires are ideal, and its neighbour registers
  drive the pins from a DFFHQNx2, not from the BUFx2 of the constraints.
* The SRAM views are typical only and the SRAM cells are empty, so SRAM
  timing is an estimate and the GDS cannot be checked over the SRAMs (see
  Hand-off views). No port path of the top ends or starts at an SRAM (the
  post-ECO top's sign-off run lists none), so the models' port arcs, the
  model check and the integrator run do not rest on the SRAM views. The
  top's minimum period does, because its worst internal setup path at SS
  starts at an SRAM's read data.
* The timing models have no power or noise data.
* No ATPG was run, so the fault coverage of the chains is unknown. The chains
  are proven to shift, not to capture.
* The IR-drop split holds for the feed on both long edges only. A package
  or bump plan was not analysed.
