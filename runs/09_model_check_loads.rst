Release 1.1: the model check's loads, and what the top's models still miss
===========================================================================

The release 1.1 clean run (commit e8538a8, runs/08_release_1_1.rst) left
``make model-check`` failing on the top's clock-to-output arcs, which
agreed with flat timing at zero port load and drifted with the load, with
the cause not found. This record finds it, fixes the check, and gives the
figures of a clean run at commit fefd3fc on layouts equal to those of
release 1.1.

The cause: the flat session's loads
-----------------------------------

The flat session of the model check reads the sign-off parasitics once and
then, point by point, sets the clock slew, the data slews and the output
loads and reads every port. A small case shows that OpenSTA 3.1.0 does not
time an output port's driver again for a new ``set_load`` once parasitics
are read: one register drives an output through a buffer and a net of two
400 ohm segments and 12 fF (the case is in ``tests/test_model_check.py``).
Timed at 0 fF and then at 23.04 fF in one session, the late rise arrival at
the port read 208.31 ps; a session that reads only 23.04 fF reads 258.29 ps.
In other orders the second load kept the first load's figure. Changing the
data or clock slew was followed correctly. The layout tool's timer,
timed the same way, followed each load. A public OpenSTA issue
("Output-port external load changes don't invalidate the driver delay",
parallaxsw/OpenSTA) describes the same fault. Asking the timer to find all
delays again did not mend it; reading the SPEF again after the new loads
did, and gave a fresh session's figures at every load of the case.

So every clock-to-output figure after the first load step of the release
1.1 check was wrong, and the drift with load was the flat side's, not the
models'. With the fix the tile's clock-to-output errors fell from up to
3.39 ps to 0.57 ps, and the top's from up to 24.59 ps to the figures below.

The fix (commit fefd3fc):

* ``timing/model_check.tcl`` reads the SPEF again before each point whose
  loads changed, and records it. Output arcs bring the timer's search up to
  date before reading arrivals.
* ``checks/model_compare.py`` orders the plan with the clock slew changing
  fastest, so that the loads change once a step (eight or nine readings a
  session instead of 81), and fails when a point that changed the loads has
  no such record.
* ``make test-model-check`` adds three tests: the small case in one session
  against fresh sessions (equal within 0.01 ps), the same case with the
  reading taken out (seen to be wrong: 208.31 against 258.29 ps), and the
  real figures with one record removed (seen to fail).

The sessions now take about 10 minutes each instead of 4. The project's
flat timing and clock skew sessions set port loads once, from the
constraints, before the first timing, which the small case reads
correctly; the integrator run reads no parasitics. A session that changes
port loads later must read the parasitics again.

Figures before and after
------------------------

The same views (the layouts are equal, DEF digests ``e17ee7e0...`` and
``3901437a...``), judged by the check of e8538a8 and of fefd3fc. Worst
errors are optimistic / pessimistic in ps.

.. list-table::
   :header-rows: 1

   * - Model
     - Points over the bound, e8538a8
     - Points over the bound, fefd3fc
     - Clock-to-output, e8538a8
     - Clock-to-output, fefd3fc
     - Setup and hold, fefd3fc
   * - Tile SS
     - 0
     - 0
     - 2.72 / 3.39
     - 0.09 / 0.57
     - 0.21 / 0.10
   * - Tile TT
     - 0
     - 0
     - 2.16 / 2.72
     - 0.04 / 0.45
     - 0.10 / 0.17
   * - Tile FF
     - 0
     - 0
     - 1.96 / 2.42
     - 0.09 / 0.39
     - 0.10 / 0.18
   * - Top SS
     - 7,900
     - 916
     - 21.18 / 24.59
     - 0.73 / 14.10
     - 0.50 / 10.52
   * - Top TT
     - 5,001
     - 0
     - 14.40 / 16.86
     - 0.75 / 9.90
     - 0.50 / 6.80
   * - Top FF
     - 1,136
     - 0
     - 10.72 / 12.50
     - 0.58 / 7.42
     - 0.36 / 5.00

From ``build/models/report/report.txt`` of the fefd3fc run, top at SS::

   rosehip slow: 129276 figures (82881 at index points, 46395 between them), 369 drivers without parasitics, 31 inputs that reach no endpoint, parasitics read again at 8 load steps
   AHB         clock-to-output early  25     4050    0.11                   14.10                   3.24             810 over
   reset       setup                  2      324     0.00                   10.52                   7.75             106 over
   result      clock-to-output late   33     5346    0.41                   1.05                    0.49             within
   scan        clock-to-output late   36     5832    0.02                   2.73                    1.08             within

What the top's slow model still misses
--------------------------------------

Two groups at SS stay over the 10 ps pessimistic bound. Both are
pessimistic (the model asks more of the SoC than flat timing does), and
both come from the same source: the layout tool's timer, which writes the
models, reads two cells with several state-dependent arcs differently from
OpenSTA, which times flat and signs off. ``make timer-paths``
(``timing/timer_paths.py``, ``timing/timer_paths.tcl``) times both paths in
both timers on the model check's own netlist, sign-off SPEF and flat
constraints of the top at SS; on the fefd3fc build it printed::

   paths: early clock-to-output of hrdata[2], fall: opensta _21063_/Y 47.80 arrival 347.73  layout _21063_/Y 34.08 arrival 334.05
   paths: rst_n to the reset delay register: opensta _33143_/Y 69.71 arrival 152.81  layout _33143_/Y 79.16 arrival 162.89
   paths: opensta lists 7 tables of _21063_ from A2 rising to Y rising, the fastest 50.31 ps before derating
   paths: layout lists 7 tables of _21063_ from A2 rising to Y rising, the fastest 50.32 ps before derating

It fails when a timer does not run or a report line is missing (seen with
a timer that does not exist).

* AHB-Lite early clock-to-output, 810 points, up to 14.10 ps: on
  ``hrdata[2]`` at a clock slew of 20 ps and 1.17 fF, the early path runs
  from ``u_register_file.tile_enable[2]`` through ``_21063_``
  (OA331x1_ASAP7_75t_R). OpenSTA gives that cell's ``A2`` to ``Y`` rise
  47.80 ps and the path 347.73 ps; the layout tool's timer gives 34.08 ps
  and 334.05 ps, and the model 333.63 ps. Both timers' delay reports list
  seven state-dependent tables for that arc, the fastest 50.31 ps before
  derating (47.80 ps after), so the layout tool's figure in the path is
  below every table that it reports; why was not found. The same
  arcs are 9.90 ps off at TT and 7.42 ps at FF, inside the bound.
* ``rst_n`` and ``hresetn`` setup, 106 points, up to 10.52 ps: the path from
  ``rst_n`` to ``u_clk_reset.delay1`` passes ``_33143_`` (OA222x2_ASAP7_75t_R),
  whose rise the layout tool's timer reads as 79.16 ps and OpenSTA as
  69.71 ps; the arrival at the register is 162.89 against 152.81 ps. The
  ``hresetn`` paths were not traced.

Neither was fixed in the view scripts: the only other model writer on the
machine, OpenSTA's, writes no slew index and one clock-to-output table for
early and late (runs/08_release_1_1.rst), and the state-dependent arcs
cannot be changed without changing the frozen netlist. Both stay listed
misses, and ``make model-check`` fails on them.

Clean-checkout sign-off at fefd3fc
----------------------------------

``make signoff`` ran in a fresh clone of commit fefd3fc, with ``build/``
linked to an empty folder and the record compared, from 20:00 to 22:42
(162 minutes). The layouts equal those of release 1.1. All four
configurations gave SIGNOFF PASS, and every own script passed except
``make model-check``, which failed on the two groups above. The sign-off
command now counts its record check as passed, so the counts are one
higher than in the release 1.1 run, which wrote the record. Excerpts are in
``runs/excerpts/model_check_fefd3fc.txt``.

::

   signoff: signoff-tiles PASS at 20:21:15 (SIGNOFF PASS rosehip_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults)
   signoff: signoff-top PASS at 20:57:50 (SIGNOFF PASS rosehip: 30 passed; not applicable: frozen, antenna, rebuilt, faults)
   signoff: signoff-top-eco PASS at 21:44:52 (SIGNOFF PASS rosehip_eco: 31 passed; not applicable: antenna, rebuilt, faults)
   signoff: model-check FAIL at 22:41:20 (make[1]: *** [models.mk:34: model-check] Error 1)
   signoff: test-model-check PASS at 22:41:29 (OK)
   signoff: integrator-run PASS at 22:41:49 (integrator: INTEGRATOR RUN PASS)
   signoff: not signed off, open: model-check

``make release`` then ran its two sign-off runs on the same builds, with the
release bars and the record compared (``make -o tile-vt-eco -o
tile-eco-views -o top-vt-eco release``, 22:47 to 23:37)::

   SIGNOFF PASS rosehip_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rosehip_eco: 31 passed; not applicable: antenna, rebuilt, faults

CI (``.ci/run`` with an empty HOME): 13 passed, 0 failed, 12 min 29 s at
fefd3fc, and 12 min 50 s at 87ee6a8, which adds ``make timer-paths`` and
``signoff/pending``.
