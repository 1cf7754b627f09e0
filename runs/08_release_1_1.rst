Release 1.1: the ECO timed as sign-off, the views checked against flat timing
==============================================================================

The ECO timer's gap
-------------------

Release 1.0's top ECO read its margins in the layout tool, in the flow's
mode (``scan_en`` and ``test_mode`` free), with both corners in one session
and the frozen top run's parasitics read after the constraints. On the
release 1.0 layout each way of timing was compared with a sign-off run of
that layout (``signoff run signoff/rosehip_eco.toml --only slack,clocks``),
group by group, at SS for setup and FF for hold in the functional mode:

.. list-table::
   :header-rows: 1

   * - Group
     - Sign-off (ps)
     - Release 1.0 ECO session (ps)
     - ECO sessions of 1.1 (ps)
   * - Setup, input
     - +44.29
     - +52.28
     - +44.29
   * - Setup, output
     - +42.98
     - +21.51
     - +42.98
   * - Setup, register to register
     - +15.01
     - +15.05
     - +15.01
   * - Setup, into the tiles
     - +16.32
     - +16.67
     - +16.32
   * - Setup, into the SRAMs
     - +190.31
     - +190.29
     - +190.31
   * - Hold, input
     - +14.24
     - +16.22
     - +14.24
   * - Hold, output
     - +24.21
     - +12.40
     - +24.21
   * - Hold, register to register
     - +7.74
     - +7.74
     - +7.74
   * - Hold, into the tiles
     - +73.81
     - +73.80
     - +73.81
   * - Hold, into the SRAMs
     - +13.83
     - +13.84
     - +13.83

The 1.0 record's +7.7 ps on ``fetch_data[101]`` was measured on an earlier
layout. On the release 1.0 layout the inputs had +44.3 ps at sign-off, and
the gap was 8.0 ps as reported. Four causes were found, each on a path of
this layout:

* Port delays count from the register nearest the mean clock arrival, which
  the constraints choose when they are read. The ECO session read them
  before the parasitics, so it chose ``u_vector_stepper.record_corner_y[0]``,
  whose clock arrives 8.0 ps before the register that sign-off chose on the
  same parasitics (``u_command_queue.g_entry[6].word[54]``). Every input
  path gained those 8.0 ps.
* With the parasitics read first, the session still chose one register for
  both corners (``u_result_collector.g_entry[6].cost[22]``), nearest the
  mean over SS and FF together, where sign-off chooses one at each corner.
  The inputs then read 3.3 ps below sign-off.
* The layout tool times an output delay against the reference register's
  early arrival with clock reconvergence credit, where sign-off takes its
  late arrival without credit. With sign-off's own register,
  ``fetch_ready`` still read +18.2 ps against +43.0 ps.
* Under the functional mode's case analysis the layout tool delays two
  state-dependent cells (``_30090_``, an ``AOI22xp33``, 56.6 ps against
  46.0 ps, and ``_30116_``, an ``OAI21xp5``, 25.0 ps against 18.6 ps) more
  than sign-off, so ``u_corner_vectors.corner_whole[179]`` read -0.22 ps
  against +17.31 ps. The flow's mode avoids case analysis, which is why the
  1.0 session matched on register paths.

The last two are the layout tool's timer, so the ECO's timing moved to
OpenROAD, whose timer sign-off runs. Each corner is loaded in a session of
its own as sign-off loads it: the frozen run's parasitics of that corner
read ahead of the constraints, the constraints read in the sign-off mode,
and the kit's cells with the clock gate condition dropped, as sign-off and
the flat timing read them (``flow/vt_eco.tcl``, ``vt_load_signoff``).
Swaps are judged at SS in the functional mode (``flow/rosehip/vt_eco.tcl``).
A raised threshold only slows a data path, so hold and the fast corner's
limits are judged after the swaps. Fresh sessions then load the swapped
layout and check setup at SS and hold at FF in each mode
(``vt_eco_check.tcl``), and the layout tool applies the swaps to a copy of
the frozen database (``vt_eco_apply.tcl``).

The first build of this ECO kept +15.0 ps of setup while swapping, but its
post-ECO sign-off run read +3.8 ps, on ``u_corner_vectors.width_x[2]`` to
``corner_whole[80]``, and so did a fresh load of the swapped layout in the
ECO's own session. After a swap, OpenROAD's incremental timing misreads the
arc from the carry output to the sum output of a full adder
(``_30007_``, 18.3 ps where a fresh load reads 28.7 ps). The full and half
adders (``FAx1``, ``HAxp5``, the only cells of the kit with an arc that
starts at an output) now keep their flavour at the top, and the fresh
check sessions stop the build if the swaps miss a margin. The layout tool's
own end-of-stage checks on the applied layout leave out setup and hold,
which it reads as described above (``fetch_ready`` at -6.3 ps). ``make eco-timing`` runs the
ECO's own sessions on a post-ECO top and compares each group with that
top's sign-off run. On the release 1.0 layout every group of both modes at
SS and FF agreed within 0.005 ps (the last column above, from
``checks/eco_timing.py --compare-only`` on the tables of those sessions).
``make test-eco-timing`` shows the comparison failing on a slack moved by
1.5 ps, a group left out and a line it cannot read.

The tile's ECO is unchanged. It reads the layout tool's own extraction,
which reads the tile's setup slack below sign-off's, so its margin is
pessimistic there (runs/06_vt_eco.rst). Run again on the new
``flow/vt_eco.tcl``, it wrote a DEF identical to release 1.0's
(``e17ee7e0...``).

The views against flat timing
-----------------------------

``make model-check`` (``checks/model_compare.py``, ``timing/model_check.tcl``)
first ran on release 1.0's views, which the layout tool had timed on its own
extraction. The tile's views came within 3.4 ps of flat timing on the
sign-off parasitics, with one hold arc (``cand_mv2_x[12]``, 3.33 ps
optimistic) just over the bound at SS. The top's were up to 54.5 ps
optimistic and 61.3 ps pessimistic:

::

   tile SS 48 misses  cand_mv2_x[12] hold rise: view 49.68 ps, flat 53.01 ps, 3.33 ps optimistic
   top SS 20628 misses  command hold 28.56 ps optimistic, scan early 54.51 ps optimistic

On ``cmd_mv0_x[12]`` the net from ``input8828`` to ``hold13795`` is slower
on the layout tool's extraction, so the data reached the register 25.7 ps
later there (244.83 against 219.18 ps) and the view's hold was 28 ps loose.
Timed on the view's own SPEF, the tile agreed within 0.11 ps. The views and
the handed-off SPEF are now made from each level's sign-off run (the run
must have judged the same DEF), and the top's ECO and sign-off read the
tile's hand-off views, so the top times each tile through the model that
the SoC receives.

.. list-table::
   :header-rows: 1

   * - Model
     - Points over the bound, 1.0 views
     - Points over the bound, 1.1 views
     - Worst error of 1.1, optimistic / pessimistic (ps)
   * - Tile SS, TT, FF
     - 48, 0, 0
     - 0, 0, 0
     - 2.72 / 3.39
   * - Top SS
     - 20,628
     - 7,900
     - 21.18 / 24.59
   * - Top TT
     - 11,654
     - 5,001
     - 14.40 / 16.86
   * - Top FF
     - 6,066
     - 1,136
     - 10.72 / 12.50

The top's setup and hold constraints now agree within 0.5 ps. What is left
is in its clock-to-output arcs, which agree within 2.3 ps at zero port load
and drift with the load: the late arcs of ``scan_out``, the result outputs
and the AHB-Lite outputs are up to 24.6, 19.9 and 12.1 ps pessimistic at SS,
the early arcs of the AHB-Lite outputs 13.9 ps. The early arcs' optimism,
up to 21.2 ps, is inside 3% of those arcs. The cause was not found.
OpenSTA's own model writer, tried on the top at SS, writes constraints
without a slew index and one clock-to-output table for early and late, so
it was not taken. The ``rst_n`` and ``hresetn`` setup arcs are 10.5 ps
pessimistic at SS, over the 10 ps bound. Their constraints bound each reset
with the clock latency ignored, which flat timing compares by the view's
own formula, and the difference was not traced further. ``make
model-check`` therefore fails, and the misses are listed in the
integration notes (Checking the views) and the README.

The drift with load was later found on the flat side: OpenSTA 3.1.0 keeps
an output driver's delay from the load before once parasitics are read, so
every clock-to-output figure after the first load step of this check was
wrong. runs/09_model_check_loads.rst gives the cause, the fix and the
figures that replace those above.

The integrator's run
--------------------

``make integrator-run`` (``timing/integrator_netlist.py``,
``timing/run_integrator.py``, ``timing/integrator.tcl``) times a small SoC
netlist around one top instance from the hand-off views alone. Its first
runs showed three things that the integration notes then stated wrongly:

* The notes' clock table gave sign-off's arrivals, which include the BUFx2
  on the clock pins (23.9 ps at SS on ``clk``), while telling the SoC to
  clock its registers after an ideal edge at the pin. The table now gives
  the arrivals from the pin, as the hand-off build writes them.
* With ideal clocks the timer takes the models' clock tree path arcs off
  every arc and counts the block's latency twice (``cmd_valid`` setup at SS
  -164.8 ps, where propagated clocks give +20.8 ps). The notes now say to
  time the models with propagated clocks.
* ``scan_in`` has no setup arc in the models, which are written under the
  functional constraints, and the slow model's minimum period is over the
  clock (906.1 ps on the 1.0 views, 890.4 ps on the 1.1 views, where the
  block meets 889 ps with 15.0 ps to spare). With clock reconvergence credit
  turned off, the top's flat timing at SS misses by 40.4 ps, so the figure
  appears to leave out that credit. Both are in the notes.

Every group meets setup at SS and hold at FF with the stated budgets, with
the smallest margins on ``fetch_ready`` setup (+39.8 ps) and the AHB-Lite
inputs' hold (+22.8 ps). The table and the largest delays met are in the
integration notes.

Clean-checkout sign-off of release 1.1
--------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
e8538a8, with ``build/`` linked to an empty folder, from 16:33 to 19:02 (149
minutes, of which the top's new ECO took about 15). It rebuilt both levels,
both ECOs and the views, and gave SIGNOFF PASS on all four configurations.
Every own script passed except ``make model-check``, which fails on the
top's clock-to-output and reset arcs as described above. The post-ECO
layouts equal those that the same commit built in the working tree (DEF
digests ``e17ee7e0...`` for the tile and ``3901437a...`` for the top).
Excerpts are in ``runs/excerpts/release_1_1.txt``.

::

   signoff: signoff-tiles PASS at 16:54:54 (SIGNOFF PASS rosehip_tile_eco: 28 passed; ...)
   signoff: signoff-top PASS at 17:32:48 (SIGNOFF PASS rosehip: 29 passed; ...)
   signoff: signoff-top-eco PASS at 18:26:13 (SIGNOFF PASS rosehip_eco: 30 passed; ...)
   signoff: eco-timing PASS at 18:26:55 (ECO TIMING PASS)
   signoff: model-check FAIL at 19:00:47 (make[1]: *** [models.mk:34: model-check] Error 1)
   signoff: integrator-run PASS at 19:01:15 (integrator: INTEGRATOR RUN PASS)
   signoff: not signed off, open: model-check

.. list-table::
   :header-rows: 1

   * - Figure, post-ECO top
     - Release 1.0
     - Release 1.1
   * - Cells swapped by the ECO
     - 6,540
     - 6,371
   * - SLVT / RVT share
     - 2.6% / 87.0%
     - 2.9% / 87.0%
   * - Setup WNS at SS, sign-off (ps)
     - +15.01
     - +15.02
   * - Setup WNS of input paths at SS, sign-off (ps)
     - +44.29
     - +44.29
   * - Setup WNS of output paths at SS, sign-off (ps)
     - +42.98
     - +36.62
   * - Hold WNS at FF, sign-off (ps)
     - +7.74
     - +7.74
   * - Leakage at TT on the workload (mW)
     - 1.3298
     - 1.3305
   * - Total power at TT on the workload (mW)
     - 147.726
     - 147.725

The tile and the frozen levels are unchanged. Flat setup at SS (+14.1 ps)
and hold at FF (+7.7 ps) and the cross-level skew are as in release 1.0.
The record (``runs/signoff.csv``) changed in two rows, the post-ECO top's
setup slack and power.

``make release`` then ran its two sign-off runs on the same builds, with the
release bars and the record compared (``make -o tile-vt-eco -o
tile-eco-views -o top-vt-eco release``, begun beside the end of the
sign-off run):

::

   SIGNOFF PASS rosehip_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rosehip_eco: 31 passed; not applicable: antenna, rebuilt, faults

CI (``.ci/run`` in another clone of e8538a8) passed 13 steps, 0 failed, in
14 min 53 s, beside the sign-off run.
