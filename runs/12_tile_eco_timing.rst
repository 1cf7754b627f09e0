The tile's Vt ECO timed as sign-off times it
============================================

The tile's Vt ECO of release 1.1 judged its swaps in the layout tool, on the
tool's own extraction, in the flow's mode (``scan_en`` and ``test_mode``
free) with both corners in one session. The top's ECO had left that way of
timing in release 1.1 (runs/08_release_1_1.rst). The tile's ECO now runs as
the top's does, and ``make eco-timing`` compares both levels with their
post-ECO sign-off runs.

The gap before
--------------

The release 1.1 post-ECO tile (DEF ``e17ee7e0...``) was loaded as its ECO
loaded it and timed by path group, then compared with the post-ECO tile's
sign-off run of release 1.1 in the functional mode:

.. list-table::
   :header-rows: 1

   * - Group
     - Sign-off (ps)
     - Release 1.1 ECO session (ps)
     - Difference (ps)
   * - Setup at SS, input
     - +173.70
     - +172.17
     - -1.53
   * - Setup at SS, output
     - +131.62
     - +114.75
     - -16.87
   * - Setup at SS, register to register
     - +14.10
     - +10.01
     - -4.10
   * - Setup at SS, into clock gates
     - +26.40
     - +14.65
     - -11.74
   * - Hold at FF, input
     - +11.88
     - +11.49
     - -0.40
   * - Hold at FF, output
     - +54.75
     - +47.85
     - -6.90
   * - Hold at FF, register to register
     - +7.94
     - +8.03
     - +0.09
   * - Hold at FF, into clock gates
     - +83.58
     - +84.68
     - +1.09

The session was pessimistic on every setup group, so the ECO stopped about
4 ps short on register paths, and slightly optimistic on hold into registers
and clock gates. The output groups show the top's pattern (an output delay
counted from the reference register's arrival in the layout tool's own way),
and the clock gate group the extraction's, but neither was traced further on
the tile, because the fix replaces both.

The fix
-------

The tile's swaps are judged at SS in the functional mode, in an OpenROAD
session that loads the frozen tile as sign-off does: the frozen tile run's
SS parasitics read ahead of the constraints, and the kit's cells with the
clock gate condition dropped (``flow/rosehip_tile/vt_eco.tcl``). Fresh
sessions then check setup at SS and hold at FF in both modes on the swapped
layout (``flow/vt_eco_check.tcl``, now shared by both levels), and the
layout tool applies the swap list to a copy of the frozen database
(``flow/rosehip_tile/vt_eco_apply.tcl``). The margins stay the flow's, 10 ps
of setup and 6 ps of hold. The port cones keep their flavour as before, and
the full adders keep theirs as at the top, since OpenROAD's incremental
timing misreads a swapped adder's arc between its outputs. Spare cells
(``spare*``) are never candidates at either level. The tile's ECO now needs
the frozen tile's sign-off run, as the top's needs the frozen top's.

While the tile's margin test was moved to an OpenROAD session, the ECO's
limit check was found to be empty there: ``with_output_to_variable`` ran the
slew, capacitance and fanout report in a scope where the corner was
unknown and swallowed the error, so neither level's ECO had judged a limit
in its own sessions since release 1.1. Sign-off's electrical checks had
passed on both post-ECO levels. The check now reads the report directly.
With it, the top's swap session on the release 1.1 inputs wrote the same
swap list and swapped DEF as release 1.1 (sha256 ``7aa381a9...`` and
``b4326df9...``), its three check sessions passed (setup +15.0 ps, hold +7.7
and +7.8 ps), and the tile's ECO wrote the same swap list and final DEF as
without it.

Results
-------

The new post-ECO tile was built with ``make -o
build/flow/rosehip_tile/final.odb THREADS=4 tile-vt-eco`` on the release
1.1 frozen tile (DEF ``f1b2497f...``) and judged with ``signoff run
signoff/rosehip_tile_eco.toml -j 4``:

::

   flow: vt 8088 candidates; kept 476 clock tree cells, 950 port cone cells, 29389 taps, ties and fill,
     0 spare cells, 15727 RVT cells, 1603 cells of fixed masters
   flow: vt check_func_slow keeps its margins, setup 10.0 ps, hold not judged
   flow: vt check_func_fast keeps its margins, setup not judged, hold 7.9 ps
   PASS  frozen       16 of 16 items passed, 101 s
   PASS  slack        30 of 30 items passed, 485 s
   SIGNOFF PASS rosehip_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 tile
     - New post-ECO tile
   * - Final DEF (sha256)
     - ``e17ee7e0...``
     - ``551b7d8e...``
   * - Cells swapped (SLVT to LVT / SLVT to RVT / LVT to RVT)
     - 6,074 (995 / 744 / 4,335)
     - 5,948 (777 / 933 / 4,238)
   * - RVT / LVT / SLVT cells
     - 21,631 / 4,384 / 830 (80.6 / 16.3 / 3.1 %)
     - 21,723 / 4,263 / 859 (80.9 / 15.9 / 3.2 %)
   * - Setup WNS at SS, sign-off (ps)
     - +14.10
     - +10.01
   * - Hold WNS at FF, sign-off (ps)
     - +7.94
     - +7.88
   * - Leakage at TT on the workload (mW)
     - 0.0331
     - 0.0330
   * - Total power at TT on the workload (mW)
     - 9.671
     - 9.684
   * - Largest gap between the ECO's timing and sign-off (ps)
     - 16.87 (output setup at SS)
     - 0.001

The frozen tile reads +39.74 ps of setup, +7.96 ps of hold and 0.0439 mW of
leakage at sign-off. Sign-off's worst setup path of the new tile is
``u_horizontal.count[1]`` to ``u_horizontal.product2[2][16]`` at +10.01 ps,
the ECO's own margin, where release 1.1 kept 4 ps more than it meant to. The
swaps that the full adders no longer take were made up elsewhere, so the
leakage is about the same.

``make eco-timing`` ran its two checks with ``ECO_TIMING_JOBS=2``. The
tile's sessions on the new post-ECO tile:

::

   func  SS setup register       10.01     10.01   +0.00 ok
   func  SS setup clock_gate     12.09     12.09   +0.00 ok
   func  FF hold  input          11.88     11.88   +0.00 ok
   func  FF hold  register        7.88      7.88   +0.00 ok
   ECO TIMING PASS rosehip_tile

Every group of both modes at SS and FF (input, output, register to register
and clock gate enables) agreed within 0.001 ps. The top's check, run on the
release 1.1 top with the new clock gate group (+77.35 ps setup, +36.27 ps
hold), agreed as closely in all 24 groups. ``make test-eco-timing`` (7
tests) and ``make test-vt-eco`` (7 tests) passed. The tile's Vt report
meets its bounds.

What failed or was not checked
------------------------------

* The layout tool's end-of-stage report on the applied tile reads -4.6 ps
  of setup on ``u_horizontal.tap2[1]`` to ``u_horizontal.product2[2][16]``
  (``vt_applied.summary``), on the frozen run's parasitics in the flow's
  mode, where the ECO's sessions and sign-off read +10.0 ps on that
  endpoint. As at the top, that report leaves out setup and hold, and the
  difference was not traced.
* The top was not rebuilt on the new tile. The tile's hand-off views, the
  top's ECO and sign-off, flat timing, clock skew, the model check and the
  integrator run were not run on it, and the top's figures in the README
  are those of release 1.1. ``make eco-timing`` and ``make vt-report`` were
  not run as targets, because they build the top's ECO first.
* ``make signoff`` runs the frozen tile's and the post-ECO tile's sign-off
  side by side, and the tile's ECO now needs the frozen tile's run first,
  so that order must change before a clean ``make signoff`` can pass.
* The tile's clock gate enables now have +12.1 ps of setup at SS, against
  +26.4 ps in release 1.1. The 1,603 full adders below RVT were not tried.
* ``runs/signoff.csv`` was not written again. The record check passed
  within its tolerance (setup 10.0 against the recorded 14.1 ps).
