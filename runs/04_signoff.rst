First whole sign-off runs
=========================

The sign-off command was run whole on the routed tile and the routed top,
both modes at SS, TT and FF, with its default output folders. The tile's
views and GDS feed the top. Each run's last line and the figures below come
from its ``report.json``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Verdict
     - What failed
   * - Tile 1
     - 333c851
     - FAIL, 24 passed
     - ``structure``: tied cost bits and first-candidate bits read only by
       an assertion, not listed; ``electrical``: four inputs with no
       buffer; ``record``: no row yet
   * - Tile 2, 3
     - d073e7e
     - PASS, 26 passed (run 3 with ``--record``)
     - nothing
   * - Top 1
     - d073e7e
     - stopped after 11 minutes
     - ``structure`` (ignored port bits), ``crossings`` (unlisted
       configuration copy; the register file's capture read the
       synchronizer's own output), ``sdc`` (scan ports in the functional
       mode), ``gatesim`` (a tile assertion judged the state before reset)
   * - Top 2
     - af0f3c8
     - stopped after 12 minutes
     - ``structure`` (``hresp``). IR passed with the wider M5 straps
   * - Top 3
     - acfa945
     - FAIL, 28 passed (with ``--record``)
     - ``levels``: the tile's passing run predates the register-file change,
       which its bench includes
   * - Tile 4
     - acfa945
     - PASS, 26 passed (with ``--record``)
     - nothing
   * - Top 4
     - acfa945
     - PASS, 29 passed (with ``--record``)
     - nothing

A ``make signoff`` from a clean checkout of commit 8ac7aac rebuilt both
levels and repeated both verdicts: SIGNOFF PASS for the tile (27 checks,
with its record now compared) and for the top (30 checks), followed by
passing scan shift, reset, Vt and floorplan scripts.

Figures of tile run 4 and top run 4 (the top's equal those of run 3):

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Setup slack at SS (ps)
     - +30.3
     - +28.7
   * - Hold slack at FF (ps)
     - +6.7
     - +5.5
   * - Clock skew of the level's own registers (ps)
     - 14.2
     - 60.3
   * - Clock latency at SS (ps)
     - 256.8
     - 708.6
   * - Static IR drop (% of the supply)
     - 0.54 (limit 1.0)
     - 1.09 (limit 2.0)
   * - Power (mW)
     - 9.8
     - 150.7 (138.5 in tiles and SRAMs)
   * - Router violations, DRC violations
     - 0, 0
     - 0, 0
   * - Placed cells, utilization
     - 28,290, 61.2%
     - 30,432 of its own
   * - Mutants caught (all, control)
     - 96.7%, 85%
     - 100%, 95%
   * - Lines, branches covered
     - 100%, 100%
     - 99.4%, 98.9%

Causes and fixes
----------------

The tile's four unbuffered inputs (``bcast_valid``, ``bcast_walk_start``,
``cand_load``, ``cost_taken``) fed several cells straight from the port. The
flow now buffers every port at placement.

The top's crossing check found the AHB capture flag of the register file
reading the synchronizer's output, which falls asynchronously with
``hresetn``, as a second review case had warned. The capture now reads only
the delayed reset. The four-state bench then showed ``hreadyout`` unknown
through reset, because the capture's age counter could not settle from an
unknown start, so the age became a shift register.

The top's VDD dropped 2.64% against its 2% share at a cell below the banks
in the centre, fed over 0.12 um M5 straps that also carry the banks'
current. At the tile's 0.312 um width the drop is 1.09%.

Gate-level runs from all ones failed on a tile assertion before the resets
reached the registers. The bench now holds the design's assertions until
both resets have acted.

The tile's IR drop is judged with point sources at the 66 (VDD) and 84 (VSS)
crossings of the top's M8 straps with its M5 straps, as the IR split
assumes. Top DRC ran on 36 of the die's windows, the command's sample.

Flat timing and skew
--------------------

``make flat-timing clock-skew`` read both levels' final netlists with
parasitics extracted from their final DEFs, at commit acfa945.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Clock spread over all 53,029 ``clk`` registers (ps)
   * - func SS
     - +30.3
     - +14.8
     - 66.3 (675.4 to 741.7)
   * - func FF
     - +277.7
     - +5.5
     - 50.7 (373.1 to 423.8)
   * - shift SS
     - +228.9
     - +14.8
     - 66.3
   * - shift FF
     - +577.8
     - +5.5
     - 50.7

The worst paths across the tile boundary at SS keep 141 ps (broadcast),
164 ps (candidate) and 144 ps (cost). Hold inside a tile reads the same
flat as in the tile's own run. Every SRAM clock pin arrives before the
registers that drive its inputs. Port paths are reported but do not decide
the flat verdict, because flat the SDC's mean arrival includes the tiles'
registers; the top's own sign-off judges the port budgets.
