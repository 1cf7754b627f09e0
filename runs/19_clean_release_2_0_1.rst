Release 2.0.1: spares covered after legalisation, and the clean run
===================================================================

The release 2.0.1 clean run at 02375be (runs/18_release_2_0_1.rst) gave
SIGNOFF PASS on all six configurations, but ``make check-spares`` failed at
the top: ``u_config_copy.holding[2]`` lay 44.2 um from the nearest complete
spare cluster, against the plan's 40 um, and the end of the run did not
finish within its session. This record covers the fix and one new clean run
of the whole flow.

The spare cover
---------------

The clusters were chosen at global placement alone. That run's global
placement left ``u_config_copy.holding[2]`` and ``holding[39]`` over a
tile, where no row lies; the cover counted them at the nearest bin with
rows, and legalisation then put ``holding[2]`` in the channel between tiles
1 and 2 at the north edge, 44.5 um from every cluster. No later stage moved
it more than 0.3 um.

6db4a1c judges the reach again in the placement stage, after detailed
placement, on the legal places. Where a register lies more than the reach
less 1 um from every cluster (39 um at the top, 19 um in the tile), it adds
clusters for those registers alone, chosen as at global placement and aimed
5 um (top) or 2.5 um (tile) inside the bound, and legalises again. The stage
stops if a register is still beyond the bound, or if the clusters would
need more than 1% of the standard-cell area. The cluster's creation is one
procedure for both steps, in the same order as before, so a layout that
needs no new cluster is unchanged.

``make test-spare-cover`` (85c343e) loads a placed top and runs the cover
without saving. It fails unless the cover adds nothing at the flow's 40 um
and stops the stage at 28 um, where the east edge's registers reach no bin
with rows. On the 02375be run's placed top it fails (the cover still adds
``spare_c23``); on the same global placement placed at 6db4a1c it passes
(``runs/excerpts/spare_cover_probe.txt``). Run by hand with 4 threads at a
reach of 34 um, the cover added five clusters (28 in all, 0.94% of the
area) and left every register within 32.8 um; it is not part of the probe.

Clean run at 6db4a1c
--------------------

One ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of 6db4a1c
with an empty ``build/`` started at 14:26 on 15 cores. Its parts, as the
run printed them, are in ``runs/excerpts/clean_release_2_0_1_6db4a1c.txt``;
the record that ``--record`` wrote is ``runs/signoff.csv``.

The release runs are ``make release``'s commands (signoff.mk,
``release_pair``), run by hand one configuration at a time in the same
clone, beside the sign-off lanes, so that they ended within the session:
``rosehip_tile_1200_eco`` from 15:58 (its verdict at 16:22),
``rosehip_tile_eco`` from 16:32 (17:08), ``rosehip_1200_eco`` from 18:04
(19:04) and ``rosehip_eco`` from 18:34 (19:34). Each top's release run
started after its configuration's sign-off run had written its record row.
The tiles' figures did not change, so their rows were the same before and
after ``--record``; ``rosehip_tile_eco``'s release run ended before its
sign-off run wrote that same row again at 17:28. From 18:04 the cores were
oversubscribed at times.

The tile's synthesized netlist, its DEFs at every stage and its post-ECO DEF
are byte-identical to those of 02375be: the tile's farthest register lies
18.2 um from a cluster after legalisation, inside its 19 um, so the cover
added nothing. Its three configurations read the same figures as before,
and ``--record`` left their rows in ``runs/signoff.csv`` unchanged.

At the top the cover added ``spare_c23`` at (153.0, 98.0) with no
displacement, and the farthest register lies 37.0 um from a cluster
(``u_command_queue.port_word[61]``). From the clock tree on the top's layout
differs from that of 02375be: the global-route repair took a different
course (4,217 cells resized and none removed, where 02375be's removed 584
buffers and inserted 230) and ended with 708 more placed cells, 343 of them
hold buffers at that stage. Setup at the layout tool's end of stage is
+20.8 ps (+26.2 ps at 02375be).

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
     - 10.41 mW
     - 0.0485 mW
     - 0.557%
   * - ``rosehip_1200``
     - SIGNOFF PASS, 29 checks
     - +25.6 / +5.9 ps (+26.3 / +5.8 at 02375be)
     - 157.53 mW (156.99)
     - 1.3946 mW (1.3680)
     - 0.847%
   * - ``rosehip_tile_1200_eco``
     - SIGNOFF PASS, 28 checks
     - +10.0 / +8.3 ps
     - 10.30 mW
     - 0.0340 mW (goal 0.041)
     - 0.556%
   * - ``rosehip_1200_eco``
     - SIGNOFF PASS, 30 checks
     - +15.0 / +5.9 ps (+15.0 / +5.8)
     - 156.26 mW (155.87)
     - 1.3384 mW (1.3317; goal 1.350)
     - 0.838%
   * - ``rosehip_tile_eco`` (889 ps)
     - SIGNOFF PASS, 28 checks
     - +66.0 / +8.3 ps
     - 9.66 mW
     - 0.0340 mW
     - 0.521%
   * - ``rosehip_eco`` (889 ps)
     - SIGNOFF PASS, 30 checks
     - +71.0 / +5.9 ps (+71.0 / +5.8)
     - 148.30 mW (147.93)
     - 1.3384 mW (1.3317)
     - 0.785%

The tile rows are those of 02375be to the digit.

The layouts
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile (unchanged)
     - Top (02375be in brackets)
   * - Placed cells (spares)
     - 27,224 (493)
     - 27,966 (391) (27,258 (374))
   * - Registers (spare flops)
     - 5,861 (29)
     - 6,147 (23) (6,147 (22))
   * - Spare clusters, farthest register
     - 29, 18.2 um
     - 23, 37.0 um (22, 44.2 um)
   * - Scan chains
     - 1,465, 1,465, 1,465, 1,466
     - 2,009, 2,010, 2,010 on ``clk``, inverting on bit 32 only; 114 on ``hclk``, not inverting (unchanged)
   * - Hold cells (``checks/cell_classes.py``)
     - not counted
     - 720 after the clock tree, 1,086 routed and final (636 and 1,016); 569 behind input ports (605)
   * - Repair buffers
     -
     - 3,717
   * - Port-register clock arrival (ECO's report)
     -
     - 526.6 ps at SS, 367.2 ps at FF (526.5 and 366.2)
   * - Vt after the ECO (before)
     - 4.3% SLVT, 76.5% RVT (13.0%, 57.7%)
     - 4.2% SLVT, 84.0% RVT (26.9%, 61.7%); 02375be 3.3% and 85.2% (20.8%, 64.3%)

The block holds 245,758 placed cells (8 x 27,224 + 27,966). The frozen top
holds 26.9% SLVT, over the 25% bound: ``make check-vt-top`` reports it and,
as for every frozen level, does not enforce it, and the Vt ECO brings the
released top to 4.2% (``make vt-report``, enforced). The routed ECO of the
top added no hold cell.

Own scripts
-----------

The 1.2 GHz lane's own scripts, in the order of ``make signoff`` (the
parts' lines are in the excerpt):

Passed in the run: ``tile-unit`` (99 costs), ``eco-timing`` (every path
group within 1 ps of sign-off at both levels) and its test, ``vt-report``,
``check-spares`` (tile 18.2 um, top 37.0 um) and ``test-spares`` (the
mended test of 6135c97, now inside a clean run), ``check-scan-tile``,
``check-scan-top`` (36 chains traced and shifted, 368 s; 255 spare flops and
the four reset synchronizer flops off the chains), ``check-reset-x``,
``check-vt-tile``, ``check-vt-top`` (reports the frozen top's 26.9% SLVT,
not enforced), ``floorplan-top`` and its test, ``test-checks``,
``test-vt-eco``, ``flat-timing-eco`` (between registers +10.0 ps setup at SS
and +5.9 ps hold at FF; across the strip +16.5 ps on the broadcast, +16.0 ps
on the candidates and +71.0 ps on the costs at SS), ``clock-skew-eco``
(63.9 ps at SS, 59.1 ps at FF across tiles and top),
``test-timing-checks-eco`` and ``test-views``.

Failed in the run: ``views``, and with it ``model-check``,
``test-model-check``, ``integrator-run`` and ``test-integrator-run``. The
top's layout flags hold commas since 1a049c4 (one allowance a
``cost_value`` bit), and ``views.mk`` expanded them inside an ``eval``, so
each comma split the view rules' inner calls into more arguments and the
top's abstract session got a command line with an unmatched quote
(``unexpected EOF while looking for matching``). ``make ci`` builds no
top view, so nothing had run those rules since. 7b0bdcd passes the flags to
the rules by name. The model check then found no top model, and the
integrator run, whose dependencies built the top's views with the fixed
rules once the clone had been fast-forwarded to 7b0bdcd at 19:05, failed
on the integration notes' clock table, which still gave release 2.0's
arrivals: ``slow clk arrival 464.8 ps, but the views' clock report gives
505.6 ps (tolerance 1.0 ps)``.

Run again: the clone was fast-forwarded to 7b0bdcd (the view rules) and
then to 30562f9 (the integration notes' Clocks table from the views' clock
reports, and the specification's figures); between 6db4a1c and 30562f9 no
input of a layout or sign-off stage changed, only ``views.mk``, the
documents, the spare cover probe and its make target, and run records.
The lane's parts from ``views`` on then ran with ``signoff_part``'s
command (``make TILE_CHECK_STAGE=final TOP_CHECK_STAGE=final PART``) on the
same builds, from 19:12: ``views`` at 7b0bdcd (VIEWS PASS), then at
30562f9 ``test-views`` (OK) and ``model-check``, and, beside the model
check to end within the session, ``integrator-run`` (INTEGRATOR RUN PASS)
and ``test-integrator-run`` (OK). The integrator run met every budget in
both modes: the smallest setup margin is +20.1 ps on the result outputs at
SS (+44.2 ps in release 2.0), the smallest hold margin +19.6 ps on the
AHB-Lite inputs at FF (+23.2 ps), and the top model's minimum period on
``clk`` is 818.1 ps at SS. ``model-check`` passed at 20:13 (TIMING VIEWS PASS: every arc of both
levels' models of both modes within its bound at SS, TT and FF; minimum
period on ``clk`` at SS 823.12 ps against sign-off's 822.99 ps in the tile
and 818.07 against 817.99 ps at the top), and ``test-model-check`` after
it; the lane's order then ran ``integrator-run`` and its test once more.

What stays open
---------------

* The run did not pass in one piece: the views and what follows them ran
  again on its builds at 7b0bdcd and 30562f9, which changed no layout or
  sign-off input. One ``make signoff`` of the landed tree from an empty
  ``build/`` has not been run.
* No CI step builds the top's views, so a fault in their rules shows only in
  a full run, as this one did.
* Flat timing with the ports reads -13.8 ps of hold at FF
  (``fetch_data[92]``) and -14.2 ps of setup at SS (``res_valid``,
  ``fetch_ready``), since the flat session takes the port delays from the
  mean arrival of all registers, tiles included (313.8 ps at FF), and the
  top's port registers now sit 53 ps later. The check judges paths between
  registers, and the ports are judged by the top's sign-off and the
  integrator run.
* The top's hold cells (1,086) stay above the 700 planned.
