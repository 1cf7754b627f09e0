Closure: scan chains, clock trees and the clock-gate miss
========================================================

The first sign-off of both levels (commit acfa945) left more cells than planned at the
top, most of them hold cells, and a clock insertion of four fifths of a period at the
port registers. This record covers the changes that followed, each judged after the
clock tree and at the final stage before the whole sign-off runs. Figures marked
"router" are the layout tool's own at the final stage, on 8 threads. Figures from the
sign-off command name their run.

Hold cells on scan links
------------------------

The chains were stitched by location after the first global placement, before the
tree existed. At the top, 2,716 of the 4,293 hold cells sat on scan links, nearly all
between flops on different leaves of the tree, where the 5% derates on the unshared
branches open hold windows in the flow's shift timing. The tile showed the same, with
1,221 of its 1,586 hold cells on scan links.

Both levels now stitch their chains again right after the tree
(``restitch_by_clock`` in ``flow/scan.tcl``). Each clock's scan flops are taken in the
order of a walk down its tree from the clock pin, the flops of one leaf net together
and the branches of each net nearest first, and cut into chains of equal length. A link
then crosses leaves only where a leaf's flops end. No chain ends on a synchronizer's
first stage. The first build did end the fabric chain on
``u_config_copy.request_sync[0]``, which the sign-off command's crossing check found
(``stage 1 of 2 ... feeds scan_out[35]``), because the pattern did not match the
database's escaped name. Commit 0b39ea5 compares names without the escapes. The scan
shift check passes through all 36 chains on each build below.

Clock insertion
---------------

The top's tree reached the far tile's clock pin through nine RVT buffers about 80 um
apart (about 440 ps at SS), and balanced its own registers to that pin plus the tile's
258 ps of insertion, so the port registers saw 709 ps at SS and 404 ps at FF. The
stages were short and slow, and the tile's own tree added a third of the total.

The attempt was to build both trees from SLVT buffers and let the top's trunk and
branches take the strongest of them, up to BUFx24, at up to 150 um apart on M6 and M7
(``clock_root_buffer``, ``clock_buffers`` and ``clock_buffer_distance`` in
``flow/rosehip/setup.tcl``), with the clock wires estimated at the resistance of M6 and
M7 as before. It was judged after the tree by the port-register arrival at both
corners, the skew checks and the hold cells, and adopted.

The tile's first SLVT tree used BUFx16f leaves, and its sign-off run failed IR drop
(``fail drop/VDD: 1.0067 % (at most 1), 7.05 mV at clkbuf_leaf_32__05863_
(60.21, 14.31)``), at the east edge beyond the last VDD strap. With buffers up to
BUFx12f and leaf clusters of 20 flops the tile's power and IR checks read 0.505% on VDD
and 0.37% on VSS. The stock RVT tree with the new chains read 0.584%, so the IR miss came
from the large leaf buffer and its place, not from the threshold.

.. list-table:: Top, router's figures at the final stage
   :header-rows: 1

   * - Build
     - Port registers, SS (ps)
     - Port registers, FF (ps)
     - Hold cells
     - Placed cells
     - Setup WNS (ps)
   * - acfa945
     - 711.5
     - 400.2
     - 4,293
     - 30,432
     - +31.5
   * - 7bc3bf8 (restitched, SLVT top tree)
     - 545.1
     - 372.0
     - 1,270
     - 27,240
     - +63.8
   * - f0c5616 (SLVT tile tree too)
     - 457.2
     - 304.0
     - 1,563
     - 27,709
     - +44.1
   * - 3abe8b1 (tile leaves at BUFx12f, RTL change)
     - 468.3
     - 318.1
     - 1,308
     - 27,178
     - +45.9

.. list-table:: Tile, router's figures at the final stage
   :header-rows: 1

   * - Build
     - Mean register arrival, SS (ps)
     - Mean register arrival, FF (ps)
     - Hold cells
     - Placed cells
     - Setup WNS (ps)
   * - acfa945
     - 258.5
     - 143.6
     - 1,586
     - 28,290
     - +23.5
   * - f0c5616
     - 157.3
     - 101.7
     - 222
     - 26,764
     - +24.3
   * - 61c3c78
     - 163.2
     - 103.6
     - 187
     - 26,845
     - +32.9

The sign-off command's timing checks on the 7bc3bf8 top read +64.9 ps setup at SS and
+7.4 ps hold at FF, and its clocks check passed. The difference between the corners at
the port registers, which the SoC must track, fell from 307 ps to 150 ps.

Clock-gate miss
---------------

The testbench's new clock-gate check counts gated-clock edges while each unit is idle.
On the frozen RTL every run failed on the corner vectors (``corner vectors: 4 gated clock
edges 2 cycles after it was last busy``), whose four gates and the dispatcher's
decision gate took ``advance`` and so opened on every cycle with an empty decision
stage, an idle block included. Commit 3acabad gates each stage with the valid flag of
the stage before it. All nine runs pass with the check, and every run fails on the old
RTL. The specification's RTL freeze section records the change.

Hold cells by class
-------------------

Counted by ``make cell-classes-tile cell-classes-top`` on the final DEFs.

.. list-table::
   :header-rows: 1

   * - Class
     - Top, acfa945
     - Top, 3abe8b1
     - Tile, acfa945
     - Tile, 61c3c78
   * - Scan links
     - 2,716
     - 174
     - 1,221
     - 6
   * - SRAM inputs
     - 218
     - 43
     - 0
     - 0
   * - Tile inputs (at the tile, its own input ports)
     - 32
     - 0
     - 357
     - 180
   * - Other, from input ports
     - 643
     - 854
     - 0
     - 0
   * - Other, from registers
     - 454
     - 177
     - 6
     - 1
   * - Other, from logic
     - 230
     - 60
     - 2
     - 0
   * - All
     - 4,293
     - 1,308
     - 1,586
     - 187

Most of what is left at the top sits behind the input ports. Their budgets start at
0 ps from the mean port-register arrival, and the late derate on each register's own
branch of the tree asks for about 20 ps of hold at FF on every input bit, which takes
two hold cells a bit. Only a later minimum input delay in the interface would remove
them.
