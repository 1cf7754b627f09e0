Release 2.0.1: three faults mended, both levels laid out again
==============================================================

Release 2.0.1 mends three faults of release 2.0 and lays out both levels
again in release 2.0's outline, floorplan, pins, power grid, IR split and
spare plan:

* The register file dropped a stale AHB-Lite phase at the end of its fifth
  cycle in reset, so ``hreadyout`` rose in the sixth, one past the bound of
  the specification (Resets). ``stale`` now reads bit 2 of a three-bit age
  (2e45c6b, 9570c17). The locked bench was copied again; its AHB-Lite model
  wants the fifth cycle. ``+test=error_resets +seed=9`` failed on the old
  register file::

      test=error_resets,seed=9     0.09 s  BENCH FAIL
          [731.902 ns] ERROR hreadyout 0 hresp 0, expected 1 0 (write of 0x006, address phase completed in reset, 4 cycles waited in reset)

  and all 12 runs of ``tb/run_bench.sh`` pass on the new one.
* ``bcast_first_x`` and ``bcast_first_y`` are 3 bits from the vector
  stepper's record to the tile's input register (e835073), where 14 bits
  crossed the strip and bits 13:3 fed a simulation assertion alone. The tile
  configurations lost their unread-input allowance on these ports. On
  release 2.0's tile floorplan netlist the structure check without that
  allowance lists 26 unread inputs, the 22 upper bits and the four scan
  inputs that the floorplan has not stitched yet; on the new one only the
  four scan inputs (``runs/excerpts/structure_bcast.txt``).
* The top configurations name the bits of each structure allowance
  (83517fc), and the layout tool's allowance for tile pins without a timing
  arc names ``cost_value[24]`` to ``cost_value[31]`` (1a049c4). On a copy of
  the new frozen top's DEF with ``fetch_data[50]`` left unread, the
  structure check fails with the new configuration and passes with release
  2.0's (``runs/excerpts/structure_top_bits.txt``).

The first clean run
-------------------

``make ci`` in the development tree at f0502ef passed 14 of 14 steps (the
command's bench, coverage and mutants of both 1.2 GHz levels among them)
before the clean run started.

A ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of f0502ef
with an empty ``build/`` ran from 08:40 and was stopped by hand at 09:50
(``runs/excerpts/clean_release_2_0_1_stopped.txt``). The frozen tile passed
(27 checks, +29.3 ps setup at SS, +8.4 ps hold at FF). The frozen top failed
sign-off's crossings check: the fabric chain ended on
``u_config_copy.request_sync[0]``, a synchronizer's first stage, which then
fed ``scan_out[35]``. The restitch after the clock tree keeps first stages
off a chain's end by name, but the top's patterns were one braced Tcl
string, and list parsing took the backslashes before ``[0]``, so
``request_sync[0]*`` became a pattern with a character class that no flop
name matches; only ``u_status_sync.first_stage*`` had ever been recognised.
The release 2.0 layouts ended their fabric chains elsewhere by chance.
02375be braces each pattern as a list element and adds a stop to the clock
tree stage where a pattern matches no scan flop. On that run's placed top
the old list stops it (``scan: no scan flop matches the synchronizer first
stage u_config_copy.request_sync[0]*``) and the new list passes, matching
all seven first stages. 9570c17 also narrows the register file's phase age
to the three bits that are read; synthesis had already removed the fourth
flop, and the top's synthesized netlist is byte-identical to that of
f0502ef.

Clean run at 02375be
--------------------

One ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of 02375be
with an empty ``build/`` started at 09:51 on 15 cores. Its parts, as the run
printed them, are in ``runs/excerpts/clean_release_2_0_1.txt``; the record
that ``--record`` wrote is ``runs/signoff.csv``. The tile's frozen DEF is
byte-identical to that of the stopped run. To reach the release runs within
the session, ``make -o tile-vt-eco -o tile-eco-views -o top-vt-eco
release-1200`` started at 12:27 on the same builds, once the post-ECO tile's
record row existed, and ``release-1125`` at 12:47, beside the sign-off
lanes; the cores were oversubscribed from then on, which lengthened every
part but changes no result.

The sign-off command on the six configurations:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup SS / hold FF
     - Power at TT
     - Leakage at TT
     - IR drop
   * - ``rosehip_tile_1200``
     - SIGNOFF PASS, 27 checks
     - +29.3 / +8.4 ps
     - 10.407 mW
     - 0.0485 mW
     - 0.557%
   * - ``rosehip_1200``
     - SIGNOFF PASS, 29 checks
     - +26.3 / +5.8 ps
     - 156.99 mW
     - 1.3680 mW
     - 0.847%
   * - ``rosehip_tile_1200_eco``
     - SIGNOFF PASS, 28 checks
     - +10.0 / +8.3 ps
     - 10.302 mW
     - 0.0340 mW (goal 0.041)
     - 0.556%
   * - ``rosehip_1200_eco``
     - SIGNOFF PASS, 30 checks
     - +15.0 / +5.8 ps
     - 155.87 mW
     - 1.3317 mW (goal 1.350)
     - 0.838%
   * - ``rosehip_tile_eco`` (889 ps)
     - SIGNOFF PASS, 28 checks
     - +66.0 / +8.3 ps
     - 9.657 mW
     - 0.0340 mW
     - 0.521%
   * - ``rosehip_eco`` (889 ps)
     - SIGNOFF PASS, 30 checks
     - +71.0 / +5.8 ps
     - 147.93 mW
     - 1.3317 mW
     - 0.785%

Every configuration's structure check passed with the allowances named by
bit, and the tile configurations without any allowance on the broadcast
ports. Crossings passed at every top. Bench, gatesim and mutants passed in
every configuration; the command's mutant draw left 1 of 30 and 3 of 20
tile mutants and 1 of 20 top control mutants alive, each named in its run's
notes, within the bars (85% and 70%).

The layouts
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Synthesized cells
     - 24,984 (24,862 at 6bbdc90)
     - 18,599
   * - Placed cells (spares)
     - 27,224 (493)
     - 27,258 (374)
   * - Registers
     - 5,861
     - 6,147 (6,257 in release 2.0)
   * - Scan chains
     - 1,465, 1,465, 1,465, 1,466 (unchanged)
     - 2,009, 2,010, 2,010 on ``clk`` (2,046, 2,046, 2,047); 114 on ``hclk`` (115), ending on ``u_config_copy.acknowledge``
   * - Hold cells (``checks/cell_classes.py``)
     - not counted
     - 636 after the clock tree, 1,016 routed and final (1,561 in release 2.0); 605 behind input ports
   * - Broadcast, candidate and cost repeaters
     - none
     - 1,254, 1,113 and 774
   * - Port-register clock arrival (ECO's report)
     -
     - 526.5 ps at SS, 366.2 ps at FF (478.3 and 333.0 in release 2.0)
   * - Vt after the ECO (before)
     - 4.3% SLVT, 76.5% RVT (13.0%, 57.7%)
     - 3.3% SLVT, 85.2% RVT (20.8%, 64.3%)

The global-route repair added 380 hold cells to the top (495 in release 2.0)
and its routed ECO none. The frozen top keeps +5.8 ps of hold at FF against
the Vt ECO's start target of +5 ps.

Own scripts
-----------

The 1.2 GHz lane's own scripts, in the order of ``make signoff``, as far as
they had run when the session ended (the parts' lines are in the excerpt):

Passed: ``tile-unit`` (99 costs), ``eco-timing`` (every path group within
1 ps of sign-off at both levels) and its test, ``vt-report``,
``check-scan-tile``, ``check-scan-top`` (36 chains traced and shifted, 442 s;
chains as in the table above, 254 spare flops off the chains),
``check-reset-x``, ``check-vt-tile``, ``check-vt-top``, ``floorplan-top``
and its test, ``test-checks`` and ``test-vt-eco``. Failed: ``check-spares``
and ``test-spares`` (below). ``flat-timing-eco`` was running when the session
ended, and ``clock-skew-eco``, ``test-timing-checks-eco``, ``views``,
``test-views``, ``model-check`` and its test and ``integrator-run`` and its
test had not started, so release 2.0.1 has no flat timing, flat skew,
hand-off views, model check or integrator run yet.

``make check-spares`` failed at the top: ``u_config_copy.holding[2]`` lies
44.2 um from the nearest complete cluster, against the plan's 40 um (the
tile's registers lie within 18.2 um). The clusters are placed at global
placement; this register ended in the channel between tiles 1 and 2 at the
north edge. ``make test-spares`` failed too: its damaged layout removed only
the cluster nearest to the tile's farthest register, and on this tile a
second cluster lay 19.8 um from it, inside the 20 um bound, so the damaged
layout passed. The test now removes every cluster within 1.5 times the
bound of that register; on this run's tile it removes six, the check fails
as it must, and the three tests pass (commit 6135c97, run by hand on the
clean build, not yet in a clean run).

Release runs
------------

``make release-1200`` and ``make release-1125`` passed both post-ECO tiles
with the release bars and the record compared (``rosehip_tile_1200_eco`` and
``rosehip_tile_eco``, SIGNOFF PASS, 29 checks each). The two post-ECO tops'
release runs had passed 27 and 26 of their 31 checks, with DRC among those
left, when the session ended, so they have no verdict.

What stays open
---------------

* The top's spare reach (44.2 um against 40 um) needs a spare placement
  that judges the detailed placement and a new layout.
* The rest of the run: flat timing and skew, the hand-off views and their
  tests, the model check and the integrator run, and the release runs of the
  two post-ECO tops. The integration notes' clock table still gives release
  2.0's arrivals until the views are written.
* ``make test-spares`` with the mended test has run by hand on this build
  only, not inside a clean run.
