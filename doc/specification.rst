Rosehip-PROF specification
==========================

Rosehip-PROF is the affine refinement engine of the encoder's motion search.
For each candidate it predicts a CU of up to 32 x 32 luma samples with the
H.266 affine motion model, refines the prediction with optical flow (PROF),
and returns the sum of 4x4 Hadamard SATDs against the original CU. Eight
hardened tiles (``rosehip_tile``) score eight candidates at a time. The top
(``rosehip``) holds the reference window and the original CU in ten SRAMs,
forms groups of candidates, broadcasts the reference rows to the tiles and
returns the costs in command order. The block is a hard macro on ASAP7, closed
at SS, 0.63 V, 100 C at two speed grades of the compute clock: 1.2 GHz (833 ps)
and 1.125 GHz (889 ps). One layout of each level serves both grades.

The ports and registers are given in Rosehip-PROF interface. This page gives
the arithmetic, the rules that decide what the block does, the timing that
the tiles and the top agree on, and the derivation of the main sizes.

Arithmetic
----------

All arithmetic is on integers of unbounded width unless a width is given.
``>>`` is an arithmetic shift (floor division by a power of two). The reference
is ITU-T H.266 (Versatile video coding), clause 8.5.5.9 (motion vector arrays
from affine control point motion vectors), 8.5.6.3 (fractional sample
interpolation), 8.5.6.4 (prediction refinement with optical flow) and 8.5.6.6
(weighted sample prediction), at a bit depth of 10, for uni-prediction. The
reference model (``model/rosehip_model.py``) implements this section and is
the arbiter of every cost.

CU and subblocks
~~~~~~~~~~~~~~~~

The CU is ``W`` x ``H`` samples with ``W = 8 << width_code`` and
``H = 8 << height_code`` (8, 16 or 32; a code of 3 acts as 2). It has
``W/4`` x ``H/4`` subblocks of 4 x 4, numbered in raster order
(``s = ySb * W/4 + xSb``). Its top-left sample lies at window column
``origin_x`` and row ``origin_y``.

Affine parameters
~~~~~~~~~~~~~~~~~

With control-point vectors ``mv0``, ``mv1`` and, for the six-parameter model,
``mv2`` (18-bit signed, 1/16 sample), ``log2W`` and ``log2H``::

    mvScaleHor = mv0.x << 7
    mvScaleVer = mv0.y << 7
    dHorX = (mv1.x - mv0.x) << (7 - log2W)
    dVerX = (mv1.y - mv0.y) << (7 - log2W)
    six-parameter:  dHorY = (mv2.x - mv0.x) << (7 - log2H)
                    dVerY = (mv2.y - mv0.y) << (7 - log2H)
    four-parameter: dHorY = -dVerX
                    dVerY =  dHorX

Subblock vector
~~~~~~~~~~~~~~~

For subblock ``(xSb, ySb)`` with ``xPos = 2 + 4*xSb`` and ``yPos = 2 + 4*ySb``::

    ux = mvScaleHor + dHorX * xPos + dHorY * yPos
    uy = mvScaleVer + dVerX * xPos + dVerY * yPos
    rx = round(ux, 7)
    ry = round(uy, 7)
    mvx = clip(-131072, 131071, rx)
    mvy = clip(-131072, 131071, ry)

where ``round(v, n) = (v + (1 << (n-1)) - (v >= 0)) >> n`` (halves round
toward zero, H.266 clause 8.5.2.14). The unclipped ``rx, ry`` are the rounded
vectors used by the admission test. The fallback mode of H.266 for wide affine
spreads is not implemented: every subblock uses its own vector. The controller
is expected not to send candidates that would trigger it. If it does, the
cost is that of this section.

The subblock's integer position and phase are::

    xInt = origin_x + 4*xSb + (mvx >> 4)      xFrac = mvx & 15
    yInt = origin_y + 4*ySb + (mvy >> 4)      yFrac = mvy & 15

Window sample fetch
~~~~~~~~~~~~~~~~~~~

``ref(x, y) = window[clip(0, 95, y)][clip(0, 95, x)]``, 10-bit unsigned. A
position outside the window takes the nearest edge sample.

Interpolation
~~~~~~~~~~~~~

The 6-tap affine luma filter ``f[p][0..5]`` applies to positions ``-2..+3``
around the integer sample (H.266 table for 4x4 affine luma blocks):

== ===================================
p  f[p][0..5]
== ===================================
0  0, 0, 64, 0, 0, 0
1  1, -3, 63, 4, -2, 1
2  1, -5, 62, 8, -3, 1
3  2, -8, 60, 13, -4, 1
4  3, -10, 58, 17, -5, 1
5  3, -11, 52, 26, -8, 2
6  2, -9, 47, 31, -10, 3
7  3, -11, 45, 34, -10, 3
8  3, -11, 40, 40, -11, 3
9  3, -10, 34, 45, -11, 3
10 3, -10, 31, 47, -9, 2
11 2, -8, 26, 52, -11, 3
12 1, -5, 17, 58, -10, 3
13 1, -4, 13, 60, -8, 2
14 1, -3, 8, 62, -5, 1
15 1, -2, 4, 63, -3, 1
== ===================================

For ``x, y`` in ``0..3`` the prediction sample ``P(x, y)`` (14-bit
intermediate precision) is separable, horizontal first::

    h(x, j) = (sum over i of f[xFrac][i] * ref(xInt + x - 2 + i, yInt + j)) >> 2,  j = -2..6
    P(x, y) = (sum over i of f[yFrac][i] * h(x, y - 2 + i)) >> 6

Phase 0 passes the sample through as ``ref << 4``, so this form is exact for
integer, horizontal-only and vertical-only vectors too. ``h`` lies in -5627..21994 and ``P`` in -15122..31488, so both fit in 16
bits signed.

The PROF border is taken from integer samples at the rounded position, not
filtered (H.266 clause 8.5.6.3.1)::

    P(x, y) = ref(xInt + (xFrac >> 3) + x, yInt + (yFrac >> 3) + y) << 4
    for x = -1 or 4 with y = 0..3, and for y = -1 or 4 with x = 0..3

Every sample that a subblock reads lies in columns ``xInt - 2 .. xInt + 6`` and
rows ``yInt - 2 .. yInt + 6``: the 9 x 9 footprint.

Optical-flow offsets
~~~~~~~~~~~~~~~~~~~~

The offsets depend on the candidate only, not on the subblock::

    posOffsetX = 6*dHorX + 6*dHorY
    posOffsetY = 6*dVerX + 6*dVerY
    dmx(x, y) = clip(-32, 31, round(x*(dHorX << 2) + y*(dHorY << 2) - posOffsetX, 8))
    dmy(x, y) = clip(-32, 31, round(x*(dVerX << 2) + y*(dVerY << 2) - posOffsetY, 8))

The limits -32 and 31 are those of H.266 clause 8.5.5.9 (``dmvLimit`` is 32 at
a bit depth of 10). Note that the reference software of H.266 clips to plus or
minus 31, so its costs can differ where an offset rounds to -32.

Correction and final sample
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For ``x, y`` in ``0..3``::

    gx = (P(x+1, y) >> 6) - (P(x-1, y) >> 6)
    gy = (P(x, y+1) >> 6) - (P(x, y-1) >> 6)
    dI = clip(-8192, 8191, gx * dmx(x, y) + gy * dmy(x, y))
    pred(x, y) = clip(0, 1023, (P(x, y) + dI + 8) >> 4)

SATD and cost
~~~~~~~~~~~~~

For each subblock, ``D = orig - pred`` (4 x 4, signed), ``T = M D M`` with
``M = [[1,1,1,1],[1,-1,1,-1],[1,1,-1,-1],[1,-1,-1,1]]``, and::

    satd = (sum of |T| over the 16 coefficients + 1) >> 1
    cost = sum of satd over the CU's subblocks

A subblock's ``satd`` fits in 18 bits and a 32 x 32 CU's cost in 24 bits; the
result port carries it zero-extended to 32 bits.

Memories and loads
------------------

Each of the two buffers holds one CU: a set of four window banks
(``fakeram_256x128``, set A for buffer 0 and set B for buffer 1) and one
original bank (``fakeram7_64x256``). The window is 96 x 96 samples in eight
column groups of 12. Column group ``g`` of row ``r`` is in bank ``g mod 4`` at
address ``2r + g div 4``, sample ``k`` of the group in bits ``10k+9:10k``. A
16-sample row segment spans at most three consecutive groups, which lie in
three different banks, so every region row is one read of the four banks of a
set. The original bank holds subblock ``s`` at address ``s``, sample
``(x, y)`` in bits ``10m+9:10m`` with ``m = 4y + x``. The fetch writer writes a
window beat to one bank word, and an original subblock word once its second
beat has arrived.

The SRAMs are wrapped (``rosehip_window_bank``, ``rosehip_original_bank``).
Simulation uses the project's own models of ``fakeram_256x128`` and
``fakeram7_64x256`` (``sim/``), because the kit's models merge a write into
the old contents (an OR) and return unknown data after a refill. The models
write and read as a plain synchronous RAM with one cycle of read latency.

Buffer states
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Leaves on
   * - free
     - Accepts fetch beats
     - Its ``fetch_last`` beat is written: loaded
   * - loaded
     - Load ended, waiting for the geometry copy
     - A geometry copy requested after the load ends completes: ready
   * - ready
     - Commands for the buffer may be admitted
     - A ``cmd_release`` command for it is admitted: released
   * - released
     - Commands for the buffer wait before admission
     - The walk of the group that holds the release command reads its last
       region row: free

Both buffers are free after ``rst_n``.

Fetch input buffer
~~~~~~~~~~~~~~~~~~

Beats enter a two-entry input buffer. ``fetch_ready`` is a register that is
high when the buffer holds at most one beat after this cycle and the compute
logic is out of reset, so it never depends on the beat offered. The head beat
is written when its buffer is free; otherwise it waits, and every beat behind
it waits too. A free buffer takes one beat a cycle.

Command queue and groups
------------------------

Accepted commands enter a 16-entry queue in order. The dispatcher takes
commands from the queue in order and forms groups, each of at most one
candidate per enabled tile, all scored against one buffer.

Admission
~~~~~~~~~

The first command of a group is admitted when its buffer is ready and at least
one tile enable is set. It fixes the group's buffer and takes a copy of the
tile enables, which the group uses to close, start and run. A later command
joins the group when it names the same buffer and passes the admission test
against the first candidate ``F``: at each of the CU's four corner subblocks
``(0, 0)``, ``(W/4-1, 0)``, ``(0, H/4-1)`` and ``(W/4-1, H/4-1)``::

    |rx(C) - rx(F)| <= 46  and  |ry(C) - ry(F)| <= 46

on the rounded, unclipped subblock vectors. A command that names a buffer
that is not ready waits before the admission test, and every command behind
it waits. This covers a command for a buffer whose load has not ended and a
command that follows the buffer's ``cmd_release`` (until the next load and its
geometry copy end).

Proof that every footprint lies in the region
  ``ux`` and ``uy`` are affine in ``(xSb, ySb)``, so the difference between
  two candidates is affine and takes its extremes at the corner subblocks.
  Rounding moves each vector by at most 1/2, so at the corners the unrounded
  difference is at most 46 + 1 = 47, everywhere inside it is at most 47, and
  the rounded difference at any subblock is at most 48. Clipping to 18 bits
  does not increase a difference. Two values within 48 (3 samples) have
  ``>> 4`` parts within 3 of each other, so every member's integer position
  lies within -3..+3 of the first candidate's at every subblock, in each
  component, for either model and for mixed models. Comparing control-point
  vectors alone is not enough: with the four-parameter model the vertical step
  is the horizontal one scaled by ``H/W`` (a 16 x 32 CU with control points one
  sample apart spreads by 4.75 samples at the bottom subblocks).

Closing
~~~~~~~

A group closes when its newest member has ``cmd_last`` or ``cmd_release``, when
it holds one member per enabled tile of its copy, or when the next command
names the other buffer or fails the admission test (that command then opens
the next group). A command that names the other buffer closes the group at
once, whether or not that buffer is ready. An open group with no further
command stays open.

Start
~~~~~

A closed group starts when the group before it has started its walk and the
result collector has a free entry for each member, counting entries of costs
in flight and costs waiting at the result port. Member ``i`` goes to the
``i``-th enabled tile of the group's copy (lowest tile number first). The
dispatcher loads one member a cycle over the candidate bus and then starts
the walk at least 8 cycles after the last load, and not before the previous
walk has sent its last row. A tile that holds a candidate always finishes it.
The group's geometry is the buffer's copy, fixed since it became ready.

Region and broadcast
--------------------

For each subblock of the walk, in raster order, the feeder reads a region of
16 x 16 window samples whose top-left corner is at
``(xInt(F) - 5, yInt(F) - 5)``, with ``F`` the group's first candidate, one row
a cycle, and broadcasts each row to every tile. Each column and row index of
the region is clipped to the window as ``ref`` does. With the footprint of
each member inside columns and rows 0 to 14 of the region (by the proof
above), the tile captures it from the broadcast.

Broadcast timing (top to tile)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All ``bcast_*`` signals come from the top's broadcast register and reach the
tile's input register in the next cycle.

================== =================================================================
Signal             Meaning
================== =================================================================
bcast_valid        A region row is presented
bcast_row_index    Row of the region, 0 to 15
bcast_row          16 samples of the row, sample ``j`` (region column ``j``) in bits
                   ``10j+9:10j``
bcast_original     Row ``bcast_row_index`` of the original subblock, 4 samples, sample
                   ``x`` in bits ``10x+9:10x``; meaningful for row indices 0 to 3
bcast_first_x      Bits 2:0 of ``mvx(F) >> 4`` for the subblock, 3 bits
bcast_first_y      Bits 2:0 of ``mvy(F) >> 4`` for the subblock, 3 bits
bcast_walk_start   Row 0 of the walk's first subblock
================== =================================================================

The rows of a subblock are presented in 16 consecutive cycles. With three
horizontal lanes the next subblock follows at once (a period of 16 cycles);
with two lanes two idle cycles follow (a period of 18). Walks follow each
other at the same period when the next group has started. ``bcast_first_x``
and ``bcast_first_y`` are held for all rows of a subblock. The other
``bcast_`` fields are ignored while ``bcast_valid`` is low.

A tile in the group computes its footprint's place in the region from its own
vector: ``ox = (mvx >> 4) - bcast_first_x + 3`` modulo 8 and likewise ``oy``,
both in 0..6 by the proof above, and captures region rows ``oy`` to ``oy + 8``,
columns ``ox`` to ``ox + 8``. Because the offset lies in 0..6, its low three
bits need only the low three bits of each position. The tile's assertion,
checked on every subblock of every tile in every simulation, can see only an
offset of 7; an offset outside 0..6 by a multiple of 8 shows as a wrong cost.

Candidate bus (top to tile)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The candidate fields (``cand_tag`` for the collector entry, the model bit, the
geometry codes and six 18-bit vectors) are shared by all tiles, and
``cand_load`` strobes one tile for one cycle. A tile receives at most one
candidate between two walk starts, at least 8 cycles before the walk that
scores it. The walk that starts next after a tile's load is that candidate's
walk. A tile's candidate setup (affine parameters, first subblock vector and
the offset table) must be complete within those 8 cycles. The candidate fields
are ignored in a cycle without ``cand_load``.

Cost return (tile to top)
~~~~~~~~~~~~~~~~~~~~~~~~~

The tile raises ``cost_valid`` with ``cost_tag`` and ``cost_value`` from a
register and holds them until ``cost_taken``. The collector writes the cost
into its entry ``cost_tag`` and answers with a one-cycle ``cost_taken`` pulse.
The tile registers ``cost_taken`` first, so ``cost_valid`` falls two edges
after the pulse, and the collector must not take the same cost again while
it waits for the fall.

Result collector
~~~~~~~~~~~~~~~~

The collector has 16 entries in command order, allocated to a group's
members when the group starts and freed when the cost leaves the result port.
The head entry is offered on the result port once its cost has arrived.

Latency
~~~~~~~

The controller's next refinement step waits on one figure: from the cycle in
which the SRAM outputs carry a candidate's last region row to the cycle in
which its cost is first offered on the result port, at most 30 cycles when no
other cost is waiting. The budget for three lanes, with the footprint in the
last nine region rows (the latest footprint starts at row 6 and ends at
row 14, so the budget is one cycle pessimistic):

=========================================================== ====== =====
Step                                                        Cycles Total
=========================================================== ====== =====
Edge clamp, rotation, broadcast register                    1      1
Flight along the strip to the tile input register           1      2
Footprint capture                                           1      3
Horizontal backlog (12 of 36 outputs left) and two stages   6      9
Last vertical output row and two stages                     3      12
Gradient, correction, rounding and clipping                 4      16
Residual, Hadamard, absolute sum, accumulation              4      20
Tile cost register, flight to the collector                 2      22
Result register                                             1      23
=========================================================== ====== =====

The tile's share is at most 20 cycles from the last row at its ports to
``cost_valid``. Two lanes add six cycles of horizontal backlog (29), so a
two-lane tile filters straight from its input register. With two lanes the
tile's share is at most 26 cycles (29 in all).

Tile datapath
-------------

``HORIZONTAL_LANES`` (2 or 3) sets the horizontal filter's outputs per cycle.
A subblock needs 36 horizontal outputs (9 rows of 4) and 16 vertical outputs
(4 rows of 4, one row a cycle), so the subblock period is 16 cycles with
three lanes and 18 with two. The parameter is set from the first synthesis to
come nearest 27,000 cells a tile. The footprint is held in a ping-pong buffer,
so the filters of one subblock run while the next one is captured.

Register file and configuration copy
------------------------------------

The registers live on ``hclk``. The compute side keeps a copy of
``TILE_ENABLE`` and of each buffer's geometry, renewed by a four-phase
handshake that runs continuously: the compute side raises a request, the
fabric side captures all three registers into a holding register and raises
an acknowledge, the compute side copies the holding register once the
synchronized acknowledge is high and drops the request, and the fabric side
drops the acknowledge. A request is raised again only after the acknowledge
has been seen low. The holding register has no reset and changes only while
the request is high and the acknowledge low, so it is stable whenever the
compute side reads it. The enables copy is renewed on every round. A buffer's
geometry copy is taken from the first round whose request rises after the
buffer's load ended, which moves the buffer from loaded to ready. A round
takes about 8 ``hclk`` cycles and 6 ``clk`` cycles. STATUS bits pass to
``hclk`` through two-stage synchronizers.

Resets
------

Each clock domain has its own reset. It is asserted asynchronously and
released through a two-stage synchronizer of DFFASRHQNx1 flops, followed by
two ordinary flops. Only the output of the second ordinary flop resets the
domain's registers (synchronously) and gates its ready outputs, so that every
output changes only with its clock, also when the reset is asserted. In
``test_mode`` the synchronizers are bypassed by the raw reset. The
synchronizer flops are the only registers off the scan chains.

=================== ============================== ============================================
Reset               Minimum assertion              Effect
=================== ============================== ============================================
``rst_n``           8 ``clk`` cycles, ``clk``      Clears the command queue, groups, tiles,
                    running                        collector, fetch input buffer and both
                                                   buffers' states (free). ``cmd_ready``,
                                                   ``fetch_ready`` and ``res_valid`` go low 3
                                                   edges after the assertion at the latest, and
                                                   the readies rise 5 edges after the release.
                                                   A transfer in the edges
                                                   before they fall is accepted by logic that
                                                   is still running and is then cleared with
                                                   the queue. SRAM contents are kept but no
                                                   longer counted as loaded.
``hresetn``         8 ``hclk`` cycles, ``hclk``    Returns the registers to their reset values.
                    running                        The compute side keeps its copies, and a
                                                   copy round in flight ends with either the
                                                   old or the reset values.
=================== ============================== ============================================

The minimum length covers the synchronizer and delay flops (4 edges), the
reset distribution register to the tiles and the tiles' own input register
(2 edges), and two cycles of margin. The four-phase handshake recovers from a
reset of either side alone, because each side waits for the other's signal
to return low before it starts a new round.

An AHB address phase that completes while the fabric logic is in reset (for
example in the first ``hclk`` cycle after ``hresetn`` rises, when the bus
``hready`` is high) is captured by registers that are not held in reset, and
its data phase waits with ``hreadyout`` low until the logic leaves reset. The
access is then performed. Such a phase waits at most three ``hclk`` cycles
with the logic in reset, so a captured phase that has waited four cycles in
reset is stale from before the reset and is dropped, and ``hreadyout``
rises in the fifth cycle in reset at the latest. The master may complete the
address phase that it presents when ``hresetn`` falls, and starts no transfer
after it until ``hresetn`` rises, as AHB requires. For phases captured before
the reset, ``hreadyout`` is then high for the rest of the reset, as AHB
requires, from the eighth ``hclk`` edge of the reset at the latest, whatever
state the registers started in. A phase captured later in the reset waits
as above. The capture logic reads only
the delayed reset, never the synchronizer's own output, which falls
asynchronously.

Clocks and port timing
----------------------

``clk`` enters at the west edge and runs a trunk along the strip. Its tree
balances the eight tile clock pins (allowing for the tile's own insertion
delay from its timing view), the top's registers and the SRAM clock pins
within 100 ps. The SRAM clock pins must be no later than the registers that
drive them, because the SRAM view has a flat 50 ps hold on every input.

The port delays count from the mean clock arrival at the port registers, not
from the ``clk`` pin. The SoC must clock the controller's and the fetcher's
registers at the block's mean port-register arrival, which is reported for
each corner in the integration notes once the tree is built. An SoC that
aligns the ``clk`` pin itself with its neighbours' registers misses the port
budgets by the insertion delay.

Throughput
----------

With the command queue never empty, each tile scores 16 samples every 16
cycles, so eight tiles score eight samples a cycle (7.1 with two lanes).
A controller that waits for every cost of a step before sending the next one
leaves the block idle between steps: the dispatch pipeline, the eight
candidate loads and the setup take about 36 cycles before a walk starts, and
the last cost leaves 23 cycles after the walk's last row. The waiting run of
the testbench measures 60 cycles a step besides the walk on 32 x 32. With
eight candidates a step and those 60 cycles:

====== ========= ============= ==========================
CU     Subblocks Walk (cycles) Samples a cycle, waiting
====== ========= ============= ==========================
32x32  64        1024          7.6 (7.55 measured)
32x16  32        512           7.2
16x16  16        256           6.5
16x8   8         128           5.4
8x8    4         64            4.1
====== ========= ============= ==========================

A window load takes at least 768 + 2 x (subblocks) beats, which bounds the
rate for small CUs with few steps: an 8 x 8 CU needs at least seven steps to
hide the next CU's load.

Threshold voltage
-----------------

Synthesis maps to RVT and LVT cells, timing repair may use SLVT, and both
clock trees are built from SLVT buffers. The SoC's leakage budget bounds the
mix at each level: SLVT at most 25% and RVT at least 30% of the level's
cells, counting neither taps, fill nor macros. The frozen databases already
meet the bounds, so the ECO at each level swaps cells one flavour up (SLVT to
LVT to RVT) wherever setup at SS and hold at FF keep the flow's margins, and
recovers leakage. The Vt report gives the counts, the leakage at SS and TT,
the power and the slack before and after the ECO (``make vt-report``).

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a functional fix
found after tape-out can be made by changing metal and vias alone. Spares are
grouped in clusters. Each cluster holds enough to build a 2:1 mux, an
equality bit, an AND-OR term and a register with an enable at the same time,
and to join that register to a scan chain:

=================== ===== =================================================
Cell (RVT)          Count Serves as
=================== ===== =================================================
``INVx1``           4     select and output inversion, ``QN`` to ``Q``
``BUFx2``           1     a repeater or a delay
``NAND2xp5``        3     an AND-OR term as NAND-NAND
``NOR2xp33``        2     OR terms, a reset gate
``AOI22xp5``        2     a 2:1 mux with two inverters, one a register's
                          enable mux
``OAI22xp5``        1     an OR-AND term
``XNOR2xp5``        1     an equality bit
``SDFHx1``          1     a register, the design's own scan flop
``TIELOx1``         1     ties the inputs of the cluster
``TIEHIx1``         1     ties the NAND2 and OAI22 inputs high
=================== ===== =================================================

A cluster is 1.385 um2. Every spare is RVT, so that spares never count
against the SLVT share, and the ECO leaves them at that flavour.

The spares take between 0.5% and 1% of each level's standard-cell area,
counting the spares and leaving out taps, fill, SRAMs and tiles. Every
register of the tile lies within 20 um (Manhattan) of a complete cluster,
and every register of the top's own logic within 40 um, so that a patch in
any pipeline stage reaches its spares over a short wire. A cluster's centre
is the mean of its cells' centres.

The clusters are placed after global placement and scan stitching, in the
design's own whitespace. The placement script cuts the core into square
bins (4 um in the tile, 5 um at the top, half a channel between tiles), and
takes as candidates the bins that are mostly free rows and below the
global placement's target density. It covers the registers from the one
that the fewest candidates reach, aiming 2.5 um (tile) or 5 um (top) inside
the bound to leave room for legalisation and repair, and then spreads more
clusters, farthest first, up to 0.75% of the area. A register that global
placement leaves over a macro counts at the nearest bin with rows. The
detailed placer legalises the clusters with the rest of the design. The
placement script then judges the reach again on the legal places: where a
register lies more than 19 um (tile) or 39 um (top) from every cluster, it
adds clusters as before, for those registers alone, and legalises again.
It stops the flow if a register is still beyond the bound, or if the
clusters would need more than 1% of the area. The clusters are then fixed
in place.

Every spare is named ``spare_cNN_TYPE_N``, its ties ``spare_cNN_tie_lo`` and
``spare_cNN_tie_hi``. Every input is tied through a tie cell of its own
cluster, and every output is left open. The gates, ties and tie nets are
``dont_touch``. The spare flop is left free, because a fixed flop stops the
clock tree builder, but its clock, data, scan input and scan enable are
tied low, so it is off the clock tree and off the scan chains. The spares
add no port or pin.

``make check-spares`` judges each level's frozen and post-ECO layouts:
spares by type and flavour, their share of the cell area, the tie of every
input, open outputs, ``dont_touch`` as the layout session lists it, and the
largest distance from a register to a complete cluster.

Release 1.3: ERROR response
---------------------------

Release 1.3 added the AHB-Lite ERROR response to an access that the
register file cannot perform, so that the SoC's bus fabric sees no OKAY for
an access that did nothing. Release 1.3 made the change in metal and vias up
to M5 alone, on the spare cells of release 1.2's post-ECO top (Metal-only
patch below). Release 2.0 has the same response in the register file's RTL,
so every release 2.0 build answers as this section says. Release 1.2 answers
OKAY to every access. Releases 1.2 and 1.3 rebuild from commit 7e8d76d.

An access is erroneous when its address phase completes (``hready`` high)
with ``hsel`` high and ``htrans`` NONSEQ or SEQ, and either its word
(``haddr[11:2]``) is not one of the five registers, or it is a write to
IDENTITY or STATUS. Every other access is answered as in release 1.2. The
ERROR response takes two data-phase cycles:

======= ========= ============= ===================================================
Cycle   ``hresp`` ``hreadyout`` Meaning
======= ========= ============= ===================================================
First   1         0             ERROR, the transfer is extended
Second  1         1             ERROR, the transfer ends; the next address phase
                                completes in this cycle
======= ========= ============= ===================================================

An erroneous access changes no register. ``hrdata`` follows the rule of
every data phase: it shows the addressed register (IDENTITY or STATUS for a
write to either), or 0 for a word that is not a register, and the master
ignores it on ERROR. ``hsize``, ``hburst``, ``hprot`` and ``haddr[1:0]`` play
no part, and IDLE and BUSY transfers get no response, as before. The
response is unchanged with ``test_mode`` high. No transfer is served while
``scan_en`` is high, because every register then shifts.

Resets meet the response as follows:

=============================================== ===================================================
Case                                            Outcome
=============================================== ===================================================
Erroneous address phase completes while the     Its data phase waits with ``hreadyout`` low and
fabric logic is in reset (for example in the    ``hresp`` low, as for any access, and the two ERROR
first ``hclk`` cycle after ``hresetn`` rises)   cycles follow once the logic leaves reset
``hresetn`` asserted in the cycle in which the  Both ERROR cycles are given. The delayed reset
erroneous address phase completes               falls at the start of the second cycle, which
                                                the new register alone then drives
Erroneous address phase that has waited four    Dropped as stale, as any such phase, so its data
cycles in reset                                 phase ends with OKAY and ``hreadyout`` stays high
                                                for the rest of the reset
``hresetn`` asserted during the first or the    The response completes in both cycles. The logic
second ERROR cycle                              reads the delayed reset, which falls two edges
                                                after ``hresetn`` at the earliest, and the second
                                                cycle follows the first whatever the reset
Address phase that completes in the second      Taken as any address phase, also when the
ERROR cycle                                     delayed reset falls at the end of that cycle (it
                                                then waits in reset as above)
=============================================== ===================================================

The response takes one register, ``response_second``, which is high in
the second cycle. It has no reset, because it loads zero on every edge at
which the delayed reset is low. From any start state, ``hresp`` is low from
the third ``hclk`` edge of a reset, and ``hreadyout`` follows the rules
of Resets.

With ``bad`` for an erroneous captured phase:

.. code-block:: text

   bad            = ~|phase_select | phase_write & (select IDENTITY | select STATUS)
   error          = phase_active & logic out of reset & bad
   hresp          = error | response_second
   hreadyout      = (~(phase_active & logic in reset) & ~error) | response_second
   next response_second = error & ~response_second

The phase registers hold through the first cycle because ``hready`` is low,
so ``error`` stays high in the second, and ``response_second`` clears after
it. Every term is read from a register of the address phase or the delayed
reset, so no output of the response depends on an input port in the same
cycle.

Metal-only patch
~~~~~~~~~~~~~~~~

This subsection records how release 1.3 made the change. Release 2.0 does
not use the patch. Its register is an ordinary scan flop of the register
file, placed and stitched by location like every other register.

Release 1.3 made the change on release 1.2's post-ECO top as a gate-level
patch of spare cells, with the RTL and testbench changes kept as patches in
``eco/`` at commit 7e8d76d. The patch takes the phase registers' outputs,
the delayed fabric reset and the release 1.2 ``hreadyout`` ahead of its port
buffer, and its register is the spare ``SDFHx1``, whose ``QN`` gives
``~response_second``. Because ``first`` (the next state) and
``response_second`` are never high together, ``hresp`` is the XNOR of
``first`` and ``QN``, and ``hreadyout`` is one AOI22 of ``first``, the
inverted release 1.2 ``hreadyout`` and ``QN``. The whole response then fits
the cluster beside the register file. The next cluster lies 78 um away
across tile 0, whose obstructions cover M1 to M5, so a net to it runs about
130 um, which only a buffer drives within the slew limit.

The flop's clock is the ungated ``hclk`` leaf that clocks the phase
registers. A leaf behind a clock gate (TILE_ENABLE, GEOMETRY or the
configuration copy) would give the flop no edge while ``hreadyout`` is low,
so the first ERROR cycle would repeat and the bus would hang. Shift mode
opens every gate and would hide such a fault, so the bench runs the ERROR
cases in functional mode.

``hclk`` carries 60 ps of hold uncertainty. The flop's loop through two
gates comes to about 45 ps at FF and a scan link over 12 um to about 38 ps,
so the patch puts an inverter pair on the flop's D input. Its scan input
runs through the next cluster's buffer and back, because every other spare
of the first cluster serves the response and a buffer beside the flop alone
left the link 14.3 ps short at FF. The path to ``hresp`` is long enough as
it is. The flop is
appended to the fabric chain (``scan_in[35]``): the chain's last register
now feeds its scan input, and its ``QN`` drives ``scan_out[35]``, so the
chain grows from 114 to 115 registers and becomes inverting. ``hresp`` keeps
its port buffer, whose input moves from the tie cell to the patch.

Only the nets whose pins changed were routed again, on M2 to M5, and every
other wire and via stayed as it was. The metal ECO's own sign-off
configuration held the base layers, ports, pins, outline, clock tree (but for
the used spare flop) and every layer from V5 up to those of release 1.2.

Release 2.0: the 1.2 GHz grade
------------------------------

Release 2.0 closes the same design at the SoC's faster speed grade, with
``clk`` at 1.2 GHz (833 ps), on a new base in release 1.2's outline,
floorplan, pins, power grid, IR split and spare plan. Every mask changes, so
release 1.3's ERROR response is part of the RTL and the testbench, and the
metal-only patch is not used. The post-ECO tile and top are signed off
against the limits of both grades, so the one layout serves both. Every
figure of this specification that the section does not name is the same at
both grades. Latency and throughput are counted in ``clk`` cycles, so their
limits do not change.

Clocks
~~~~~~

=================================== ====================== ======================
Item                                1.2 GHz grade          1.125 GHz grade
=================================== ====================== ======================
``clk`` period, functional mode     833 ps                 889 ps
``clk`` uncertainty                 27 ps setup, 8 ps hold 27 ps setup, 8 ps hold
``clk`` skew across tiles and top   at most 100 ps         at most 100 ps
``hclk`` period and uncertainty     2 ns, 60 ps            2 ns, 60 ps
Scan shift period, both clocks      5 ns                   5 ns
=================================== ====================== ======================

The period is one figure for each grade. ``constraints/grade.tcl`` gives it
from ``GRADE`` (1200 or 1125), and both constraint files read it, as do the
bounds derived from it. These are the top's ``rst_n`` bound and the two
bounds of the clock-domain crossing, each one compute period in every mode,
and in the layout flow the five-period bound from ``scan_en`` and
``test_mode`` to the fabric registers. Each sign-off configuration sets the
grade in its modes, and make runs the layout flow at the 1.2 GHz grade.

Port budgets
~~~~~~~~~~~~

The port delays stay as they are in picoseconds. The block's share of each
compute-port path is counted from the mean port-register arrival and is the
period less the port delay, so it falls by 56 ps at 833 ps. The 27 ps of
setup uncertainty comes out of that share.

================== ========== ===================== =====================
Port               Port delay Block share at 889 ps Block share at 833 ps
================== ========== ===================== =====================
``cmd_``, ``res_`` 356 ps     533 ps                477 ps
``fetch_``         445 ps     444 ps                388 ps
================== ========== ===================== =====================

The AHB-Lite ports run on ``hclk``, whose period and 900 ps port delay do
not change.

The fetch inputs are the top's tightest paths at 833 ps. Their capture
registers sit behind the fetch buffer's clock gates and are clocked up to
66 ps before the mean port-register arrival at SS, OCV on the shared tree
included, so a fetch input keeps about 388 - 27 - 66 - 34 (setup) = 261 ps
for the input buffer, the wire and any hold cell. Hold repair therefore keeps
the setup margin on these paths (runs/16_release_2_0.rst).

Flights inside the top
~~~~~~~~~~~~~~~~~~~~~~

The broadcast, candidate and cost buses each cross the strip in one cycle,
so a shorter period takes the full 56 ps from their margin. The release 1.2
frozen top (commit 970e08e) kept the setup margins below at SS, read from
the timing table of its sign-off run, with the tiles timed by their timing
views. The same layout at 833 ps would keep 56 ps less.

=========== ====================================================== ============= =============
Flight      Worst path on the release 1.2 frozen top               At 889 ps     At 833 ps
=========== ====================================================== ============= =============
Broadcast   ``u_feeder`` copy 1 to ``bcast_row[113]`` of tile 7    +174.0 ps     +118.0 ps
Candidate   ``u_dispatcher`` to ``cand_tag[2]`` of tile 7          +165.6 ps     +109.6 ps
Cost        ``cost_value[3]`` of tile 0 to ``u_result_collector``  +194.5 ps     +138.5 ps
=========== ====================================================== ============= =============

The release 2.0 plan expected 85, 108 and 88 ps at 833 ps, from the 141,
164 and 144 ps that the flat timing of the first whole sign-off gave at
889 ps (commit acfa945, before closure). The release 1.2 base leaves more on
every bus. The Vt ECO spends these margins down to its own setup margin (the release 1.2
post-ECO top kept +81.2, +17.3 and +42.1 ps), so they bound the frozen
layout only.

Frozen targets
~~~~~~~~~~~~~~

The Vt ECO of each level starts only from a frozen layout that keeps the
flow's setup margin at SS as sign-off times it. The frozen 1.2 GHz layouts
must therefore meet:

===== =============== ==============================================
Level Setup at SS     Hold at FF
===== =============== ==============================================
Tile  at least +10 ps at least +6 ps, in the functional and shift modes
Top   at least +15 ps at least +5 ps, in the functional and shift modes
===== =============== ==============================================

SLVT ceiling
~~~~~~~~~~~~

At 889 ps the frozen levels of release 1.2 closed well inside the SLVT
ceiling of 25%. The same layouts at 833 ps would lose 56 ps of setup, so the
tile would be about 23 ps short of its start margin and the top about 6 ps.
Both must be found without passing the ceiling, so the ceiling, not the
leakage goal of the Vt ECO, decides how far repair can go.

===== ========================= =================== ================ ==========================
Level Frozen at 889 ps          Same layout, 833 ps Start margin     To find inside the ceiling
===== ========================= =================== ================ ==========================
Tile  +42.8 ps with 13.2% SLVT  about -13.2 ps      +10 ps           about 23 ps
Top   +65.1 ps with 18.3% SLVT  about +9.1 ps       +15 ps           about 6 ps
===== ========================= =================== ================ ==========================

The 889 ps figures are those of the release 1.2 clean run (commit 970e08e),
which the release 1.3 clean run (commit 7e8d76d) gave again. The choice in
the tile between repair and a pipeline stage is made from the frozen tile's
setup at SS as sign-off times it, against the +10 ps start margin. The new
base met both start margins with repair alone (runs/16_release_2_0.rst), so
no stage was added. The leakage goals of the 1.2 GHz ECO
configurations are derived again for 833 ps before the first ECO run, and
never from a build that failed them.

Power and IR drop
~~~~~~~~~~~~~~~~~

Dynamic power scales with the clock frequency, and static IR drop with the
current, so both figures of release 1.2 are scaled by 889 / 833 = 1.067:

========================== ======================= ======================= ======
Figure                     Release 1.2 at 889 ps   Estimate at 833 ps      Limit
========================== ======================= ======================= ======
Top power at TT, workload  148.47 mW               148.47 x 1.067 = 158 mW none
Top static IR drop (VDD)   0.795%                  0.795 x 1.067 = 0.85%   2%
Tile static IR drop (VDD)  0.520%                  0.520 x 1.067 = 0.55%   1%
========================== ======================= ======================= ======

The release 1.2 figures come from the post-ECO sign-off runs of the release
1.3 clean run (commit 7e8d76d). The power figure includes the SRAMs' fixed
28 mW of the specification and 1.33 mW of leakage, which do not scale with
the clock. Scaling only the rest gives about 156.5 mW and a ratio of about
1.054 between the two grades' post-ECO tops, so the estimates in the table
are high by that much. They stand until the 833 ps sign-off runs give the
figures, and the power check's period item shows that each workload ran at
its grade's clock.

Pipeline stages
~~~~~~~~~~~~~~~

No pipeline stage has been added for release 2.0, so the budget of Latency
holds: 23 cycles at most, 22 measured by the testbench, against the
specification's 30. If a class of path cannot close inside the SLVT ceiling,
a stage may be added only inside an existing unit, never between a reset and
the ready outputs, and at most one inside the tile. The locked testbench
expects ``cmd_ready`` and ``fetch_ready`` high at the sixth ``clk`` edge
after ``rst_n`` is released and knows the clock gates by their units, and
the tile unit bench holds the tile's share at 20 cycles. Each such stage
needs the placed timing report that asks for it.

Sign-off configurations
~~~~~~~~~~~~~~~~~~~~~~~

========================== ============== ===============
Configuration              Layout         Limits
========================== ============== ===============
``rosehip_tile_1200``      frozen tile    1.2 GHz grade
``rosehip_1200``           frozen top     1.2 GHz grade
``rosehip_tile_1200_eco``  post-ECO tile  1.2 GHz grade
``rosehip_1200_eco``       post-ECO top   1.2 GHz grade
``rosehip_tile_eco``       post-ECO tile  1.125 GHz grade
``rosehip_eco``            post-ECO top   1.125 GHz grade
========================== ============== ===============

The frozen layouts are judged at 1.2 GHz only, because a layout that meets
setup at 833 ps meets it at 889 ps. Each top reads the tile run of its own
grade in its ``levels`` check. Every bench and power workload runs ``clk``
at its own grade's period, because the power check compares the workload's
clock with the mode's, so the power of the two post-ECO tops should differ
by about the ratio of the periods, less the fixed SRAM and leakage share (about 1.054). The project's own scripts (flat timing,
clock skew, scan, reset, Vt, spares, views, the model check and the
integrator run) judge the 1.2 GHz post-ECO layouts at 833 ps.

Release 2.0.1
-------------

Release 2.0.1 is the design of release 2.0 with three faults mended: the
register file drops a stale AHB-Lite phase in the time that Resets gives,
the broadcast carries only the bits of ``bcast_first_x`` and
``bcast_first_y`` that a tile reads (Broadcast timing), and each structure
allowance of the six sign-off configurations names its bits. Both levels are
laid out again in release 2.0's outline, floorplan, pins, power grid, IR
split and spare plan, the Vt ECO runs on both, and the six configurations
of Release 2.0 sign them off. The layouts of the clean run at commit 6db4a1c
hold:

==================================== ============================ ==================================================
Figure                               Tile                         Top
==================================== ============================ ==================================================
Placed cells (spares)                27,224 (493)                 27,966 (391)
Registers (spare flops)              5,861 (29)                   6,147 (23)
Hold cells                           not counted                  1,086, of which 569 behind input ports
Scan chains                          1,465, 1,465, 1,465, 1,466   2,009, 2,010, 2,010 on ``clk``; 114 on ``hclk``
Frozen, setup SS / hold FF           +29.3 / +8.4 ps              +25.6 / +5.9 ps
Post-ECO, setup SS / hold FF         +10.0 / +8.3 ps              +15.0 / +5.9 ps
Post-ECO at 889 ps, setup SS         +66.0 ps                     +71.0 ps
Leakage at TT, frozen to post-ECO    0.0485 to 0.0340 mW          1.3946 to 1.3384 mW
Power at TT, post-ECO, 833 ps        10.30 mW                     156.26 mW
Static IR drop, post-ECO             0.556%                       0.838%
==================================== ============================ ==================================================

The block holds 245,758 placed cells (8 x 27,224 + 27,966). The top's hold
cells are counted by ``checks/cell_classes.py`` on its post-ECO DEF.

Sizes and margins
-----------------

============================ ===================================================================
Item                         Derivation
============================ ===================================================================
Tile outline                 Cell area of the first synthesis, with scan, over 0.58
Die                          Eight tiles, seven channels of 10 um, a centre of about 230 um and
                             a west column of about 14 um: about 790 x 131 um
Broadcast flight             Feeder to the farthest tile pin about 320 um, about 490 ps at SS
                             with OCV, inside one cycle of either grade (833 ps at 1.2 GHz)
                             with repeaters in the channels
IR drop                      3% per rail shared as 1% inside a tile and 2% at the top
Hold cells                   About 700 at the top for the 672 SRAM input nets (50 ps hold
                             against 37 to 45 ps of clock-to-output at FF), planned
============================ ===================================================================

The plan gave about 27,000 cells a tile and about 14,000 of the top's own,
about 230,000 as placed. The layout holds 26,845 cells in each tile and
27,178 in the top, 241,938 in all (the closure run record, commit 3abe8b1),
which is 5% over the plan. Taps, fill and macros are not counted. The tile
is on its estimate (24,922 cells synthesized). The top is twice its own, for
these reasons:

* Its registers (6,257) hold 16 command-queue entries (2,053), the result
  collector's 16 entries and eight capture registers (824), the
  corner-vector pipeline (763), the dispatcher (688) and the feeder's two
  region copies (605). With their logic and 81 clock gates they make 17,905
  cells, 28% over the estimate.
* The broadcast, candidate and cost buses cross up to 330 um of the strip,
  which takes 3,328 repeaters in the channels.
* Timing and design repair add 3,028 buffers and rebuild 477 gates, and the
  ports take 411 buffers and 287 ties.
* 1,308 hold cells remain, against about 700 planned. Of these 854 sit
  behind input ports, because the port budgets start at 0 ps from the mean
  port-register arrival and each register's own late branch asks about 20 ps
  of hold at FF. The SRAM inputs take only 43, because the SRAMs are clocked
  ahead of their registers.

The planned size is therefore about 27,000 cells for the top and about
242,000 as placed. Tile placement density is 59.8% routed.

.. list-table:: Top cells as placed, by class (commit 3abe8b1)
   :header-rows: 1

   * - Class
     - Cells
     - Cell area (um2)
   * - Logic (synthesized), and gates rebuilt by repair
     - 11,567 and 477
     - 1,204 and 48
   * - Registers
     - 6,257
     - 2,287
   * - Clock gates
     - 81
     - 43
   * - Clock tree
     - 434
     - 108
   * - Repeaters on the broadcast, candidate and cost buses
     - 1,419, 1,082 and 827
     - 104, 80 and 57
   * - Other repair buffers
     - 3,028
     - 226
   * - Hold cells
     - 1,308
     - 94
   * - Port buffers
     - 411
     - 25
   * - Ties
     - 287
     - 13
   * - Placed cells
     - 27,178
     - 4,288
   * - Taps and end caps (not counted above)
     - 13,140
     - 383

RTL freeze
----------

The RTL was frozen at commit acfa945, after the first whole sign-off runs of
both levels. From then on an RTL change needs a reason from a report, a
review or a failing test.

One change was made during closure. The testbench's clock-gate check failed
every run on the corner-vector stages and the dispatcher's decision stage,
whose gates opened on every cycle in which the decision stage was empty, an
idle block included. Each of these gates now opens only when a command
enters its stage (the stage before it is valid). The stage registers hold
their last command while the stage is empty, which its valid flag already
marks, so the costs are unchanged. The RTL is frozen again at the commit that
made this change. Release 1.3 kept that RTL and made its ERROR response as
a patch in ``eco/``, which its metal ECO flow applied to a copy.

For release 2.0 the RTL is frozen again at the release 2.0 freeze, with
release 1.3's ERROR response applied in place in the register file and the
top. Before that freeze an RTL change for timing at 833 ps is a retiming or
a pipeline stage under the rules of Release 2.0, Pipeline stages, each with
the placed timing report that asks for it. From the freeze on, a change again needs a
reason from a report, a review or a failing test.
