Clock trees and routing at both levels
======================================

Both levels were taken from placement to GDS with ``make tile-gds`` and
``make top-gds`` on 8 threads at commit 333c851. Figures are the layout
tool's own, after extraction, at SS with 5% OCV for setup and at FF for hold.

.. list-table::
   :header-rows: 1

   * - Level, stage
     - Cells
     - Util. (%)
     - WNS / TNS (ps)
     - Hold (ps)
     - Overflow
     - Router DRC
   * - Tile, clock tree
     - 27,818
     - 60.9
     - +25.3 / 0
     - +6.0
     - not run
     - not run
   * - Tile, routed and final
     - 28,290
     - 61.2
     - +23.5 / 0
     - +7.0
     - 0
     - 0
   * - Top, clock tree
     - 28,070
     - 15.6
     - +2.5 / 0
     - +4.8
     - not run
     - not run
   * - Top, global route before repair
     - 28,070
     - 15.6
     - -21.8 / -80
     - -4.1
     - 0
     - not run
   * - Top, routed and final
     - 31,271
     - 16.4
     - +24.6 / 0
     - +5.5
     - 0
     - 0

Clocks
------

The tile's tree inserts 258.5 ps at SS and 143.6 ps at FF, with 14 ps of
spread between its registers. Its views, written one corner a session, carry
249.0 ps and 139.2 ps. The top's tree brings the tile clock pins to 450 to
471 ps at SS, so the tiles' registers see about 699 to 720 ps. The top's own
registers and the SRAM clock pins lie between 674 and 742 ps at SS, so the
spread over all registers of both levels is about 68 ps against the 100 ps
target. Every SRAM clock pin has its own buffer and arrives no later than
the registers that drive its inputs. The 423 port registers see a mean
arrival of 729.3 ps at SS and 417.1 ps at FF, which the integration notes
give to the SoC.

Causes found and fixed
----------------------

* Repair against crosstalk, which no limit asks for, added about 8,000
  buffers to the top. It is off at both levels.
* The reset inputs counted from a register's clock arrival put about 820 ps
  of tree inside their one-period bound. They now count from the clock pin.
* Power via stacks from M5 to M8 with 20 rows of cuts made M6 pads wider than
  the rules' 0.64 um. They are limited to 8 rows.
* The stacked original banks stood too close for the router's spacing rule.
  They are now 0.096 um apart.

Open
----

* The top holds 4,834 hold cells against about 700 planned. About 3,600 sit
  on scan links between flops on different leaves of the 725 ps tree, where
  the 5% derates on the unshared branches open hold windows. About 210 sit
  on SRAM inputs. Stitching the chains by clock leaf after the tree would
  remove most of the scan ones.
* The fakeram macros have no GDS, so they are empty cells in the top's GDS.
* The tile's one-corner view reads 9 ps less insertion than a session with
  both corners, and the top's balance rests on the view.
