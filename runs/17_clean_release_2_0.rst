Release 2.0: the clean run of the fixed flow
============================================

The clean run at a9ef1cd (``16_release_2_0.rst``) passed the sign-off
command on all six configurations but not every own script: ``make
check-spares`` found two top registers 49.8 um from a spare cluster, and the
integrator run read release 1.2's clock arrivals. Commits cd531f7 (spare
placement over macros), 2a0de5d (chain end), aa7043b (hold cells taken back
by the top's routed ECO), 4f64e9f (release 2.0's arrivals in the integration
notes) and ab3f836 (shared spare bins) followed, and were judged only on the
development build. This record is the clean run of that flow.

Clean run at 6a2e19a
--------------------

One ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit
6a2e19a with an empty ``build/`` ran from 22:22 to 01:13 on 15 cores,
followed by ``make -o tile-vt-eco -o tile-eco-views -o top-vt-eco release``
on the same builds, 01:13 to 02:00. Its log is
``runs/excerpts/clean_release_2_0.txt``; the record that ``--record`` wrote
is ``runs/signoff.csv``.

Beside it, a preview of the top on the development build decided nothing:
its frozen top run failed ``levels``, because that build's tile GDS was
newer than the tile run copied into it, and ``record``, and its Vt ECO
stopped on a stale ``start.odb`` that ``make -o`` had kept. It was not taken
further.

The tile's frozen and post-ECO DEFs are byte-identical to those of the
clean run at a9ef1cd, since no tile input changed. The top was laid out
again. SIGNOFF PASS on all six configurations:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Checks
     - Setup SS / hold FF
     - Power at TT
     - Leakage at TT
     - IR drop
   * - ``rosehip_tile_1200``
     - 27
     - +31.9 / +8.5 ps
     - 10.792 mW
     - 0.0526 mW
     - 0.55%
   * - ``rosehip_tile_1200_eco``
     - 28
     - +10.0 / +8.5 ps
     - 10.671 mW
     - 0.0355 mW (goal 0.041)
     - 0.55%
   * - ``rosehip_1200``
     - 29
     - +17.5 / +8.8 ps
     - 160.03 mW
     - 1.3760 mW
     - 1.04%
   * - ``rosehip_1200_eco``
     - 30
     - +15.0 / +8.5 ps
     - 158.78 mW
     - 1.3370 mW (goal 1.350)
     - 1.03%
   * - ``rosehip_tile_eco`` (889 ps)
     - 28
     - +66.0 / +8.5 ps
     - 10.003 mW
     - 0.0355 mW
     - 0.51%
   * - ``rosehip_eco`` (889 ps)
     - 30
     - +71.0 / +8.5 ps
     - 150.66 mW
     - 1.3371 mW
     - 0.96%

Every own script of the run passed, 30 steps in all (the sign-off
configurations among them): the tile unit bench (99 costs), ``eco-timing``
and its test, ``vt-report``, ``check-spares`` and its test, scan of the tile
and the top (36 chains shifted, 211 s), the four-state reset, both levels'
Vt checks, the floorplan check and its test, the checks' own tests,
``test-vt-eco``, ``flat-timing-eco``, ``clock-skew-eco``,
``test-timing-checks-eco``, ``views`` and ``test-views``, ``model-check``
and its test, and ``integrator-run`` and its test.

Figures of the own scripts on the 1.2 GHz post-ECO layouts:

* ``make check-spares``: 22 complete clusters at the top, every register
  within 35.7 um of one (``u_status_sync.first_stage[4]``, bound 40 um); the
  tile as at a9ef1cd.
* ``make vt-report``: tile 4.4% SLVT and 77.1% RVT after the ECO (13.9% and
  57.2% before), top 3.8% and 84.2% (21.3% and 66.9% before); leakage at TT
  on the workload 0.0526 to 0.0355 mW (tile) and 1.3760 to 1.3370 mW (top).
* ``make eco-timing``: every path group within 1 ps of sign-off at both
  levels.
* ``make flat-timing-eco``: +10.0 ps setup at SS and +8.5 ps hold at FF
  between registers. With the ports, hold at FF reads -0.9 ps on one input,
  ``fetch_last`` into ``u_fetch_buffer.g_slot[1].word[120]``: the flat
  session takes the input delays from the register nearest the mean
  arrival of all 53,146 registers, tiles included (the input launches at
  291.2 ps at FF there), where
  the top's constraints at sign-off take them from the top's own registers
  (the top's sign-off hold at FF, ports included, is +8.5 ps). The check
  judges the paths between registers, so it passed.
* ``make clock-skew-eco``: 60.4 ps at SS and 54.3 ps at FF across tiles and
  top (46.9 and 37.7 ps at a9ef1cd), against 100 ps. The top's registers
  now average 478.5 ps at SS, 16 to 36 ps after the tiles'.
* ``make views`` wrote both levels' views of both modes, with the
  1.125 GHz constraints beside them; ``make model-check`` held every arc at
  SS, TT and FF, and the minimum period of ``clk`` at SS is 823.06 ps on the
  tile's model and 818.04 ps on the top's (sign-off 822.99 and 817.98 ps).
* ``make integrator-run`` passed in both modes with the neighbours clocked at
  the integration notes' arrivals, which were still those of the a9ef1cd
  layout (smallest setup +29.1 ps at ``fetch_ready``, AHB-Lite input hold
  +33.4 ps at FF). The views of this run give other arrivals (``clk``
  464.8 ps at SS against 448.6, ``hclk`` 114.4 ps at FF against 124.5).
  Commit 5bda941 puts them into the notes and has the run fail where the
  notes lie over 1 ps from the views' clock reports; on this run's views it
  failed on the old table and passes on the new one (smallest setup
  +44.2 ps at the command and fetch inputs, AHB-Lite input hold +23.2 ps at
  FF), and its ten tests pass, the new one planting a 10 ps error.

Hold cells
----------

The post-ECO top holds 1,561 hold cells, 1,017 of them behind input ports
(``checks/cell_classes.py`` on ``build/flow/rosehip_eco/final.def``),
against 1,140 and 559 at a9ef1cd and about 700 planned. Counted by name in
each stage's DEF:

.. list-table::
   :header-rows: 1

   * - Stage
     - a9ef1cd
     - 6a2e19a
   * - Clock tree
     - 852
     - 893
   * - Routed (global-route repair)
     - 1,140
     - 1,422
   * - Frozen top after its routed ECO
     - 1,140
     - 1,561

Two causes are seen in the logs. At the global-route stage, the hold repair
that follows the sizing of all cells found one or two endpoints failing and
inserted 495 hold buffers (289 at a9ef1cd) to bring every endpoint to the
5 ps hold margin; the sizing had swapped 1,929 cells' Vt (2,399 at a9ef1cd).
The difference between the two runs was not traced further than that. In the
routed ECO, aa7043b took back 2 hold cells, and the repair that then runs
found no hold violation but padded 296 endpoints with 141 buffers, because
the layout tool counts their hold slack too small for crosstalk and
variation: a margin of its own on top of the project's 5 ps, which its log
says it leaves out only when the hold margin given is just under zero
(``build/flow/rosehip/final.log``). At a9ef1cd the routed ECO
had nothing to repair and did not run that repair. Sign-off's hold at FF is
+8.5 ps on the post-ECO top, so both are costs in area and power (the top's
own cells draw 10.99 mW of the 158.78 mW), not misses.

The layout tool's post-ECO setup gap
------------------------------------

The layout tool's own end-of-stage report on each applied ECO reads setup
below sign-off: -1.0 ps on the tile and +0.6 ps on the top, where sign-off
reads +10.0 and +15.0 ps (-1.0 and -0.9 ps at a9ef1cd). The ECOs' own
timing sessions agree with sign-off within 1 ps, so the report was left out
of the judgement. Two probes now trace the gap (commits 661e027 and
a077abb), run on this clean run's builds (``runs/excerpts/stage_gap.txt``):

``make stage-gap`` loads each post-ECO level in the layout tool with the
post-ECO sign-off parasitics, and reports setup at SS as the layout tool
times by default and again with the view sessions' hook, which times gate
inputs tied to one net one by one, as sign-off's timer does:

.. list-table::
   :header-rows: 1

   * - Level and paths
     - Default
     - Inputs one by one
     - Sign-off
   * - Tile, into registers
     - -0.99 ps
     - +9.94 ps
     - +10.0 ps
   * - Top, into registers
     - +0.55 ps
     - +14.96 ps
     - +15.0 ps
   * - Top, ``fetch_ready``
     - +11.64 ps
     - +11.64 ps
     - +42.5 ps

On register paths the whole gap is the tied inputs. The tile's worst path
in the default session runs through ``_30905_``, an ``OA33x2`` whose
``A1``, ``A2`` and ``A3`` synthesis tied to one net (105.75 ps), the effect
that release 1.2 found in the views (``11_view_arcs.rst``).

The output port is a second effect. ``make timer-ports`` times
``fetch_ready`` in OpenSTA and in the layout tool on the model check's flat
inputs, with the output delay taken from one register's clock pin, which
OpenSTA chooses as the constraints do::

    ports: fetch_ready against the clock of u_command_queue.g_entry[11].word[20]$_DFF_P_/CLK, at SS (ps)
    ports: opensta: data arrival 770.59, reference clock arrival 1327.89, reconvergence credit 0.00, slack 85.31
    ports: layout: data arrival 770.46, reference clock arrival 1267.72, reconvergence credit 29.57, slack 54.83

The data arrive at the same time in both. OpenSTA adds the reference
register's clock arrival at the late derate with no reconvergence credit;
the layout tool takes it at the early derate and credits the common clock
path, 30.5 ps less in all, which matches the 30.9 ps between the layout
tool's +11.64 ps and sign-off's +42.5 ps on the same port. The layout tool
therefore repairs output ports against a tighter budget than sign-off
judges. Input ports were probed once for hold at FF, in a session of the
same kind on the a9ef1cd builds that is not kept in the repository: with
both the ``-max`` and the ``-min`` input delay taken from the register, the
two timers agreed within 0.03 ps (+25.56 and +25.59 ps on
``fetch_data[81]``). With only the ``-min`` delay naming the register, the
layout tool left the register's clock out (-273.8 ps); the top's
constraints name it in both.

Not changed: the layout flow still times with the layout tool's default, so
its repair works against the tied-input and output-port pessimism during
every stage. Setting the hook in the layout sessions would change every
layout and needs a clean run of its own.

Make release
------------

``make release`` ran the sign-off command with ``--release`` on the four
post-ECO configurations of the same builds, with the release bars and the
record compared, from 01:13 to 02:00::

    SIGNOFF PASS rosehip_tile_1200_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rosehip_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rosehip_1200_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rosehip_eco: 31 passed; not applicable: antenna, rebuilt, faults

Release 2.0 is therefore signed off at both grades on the layouts of
6a2e19a: ``signoff/pending`` and ``tb/pending`` are empty, and the spare
miss of the a9ef1cd run is closed.

CI (``.ci/run`` with an empty HOME in a fresh clone of a077abb) passed 14 of
14 steps in 707 s beside the release runs, and a fresh clone of 85eaba2,
the commit that records this run, in 724 s.
