Release 2.0: the new base at 833 ps
===================================

Release 2.0 lays the design out again at the 1.2 GHz grade (Rosehip-PROF
specification, Release 2.0: the 1.2 GHz grade), with release 1.3's ERROR
response in the RTL. These runs built the new base in the development tree
and decided its flow settings before the clean run. Each layout figure is
the layout tool's end-of-stage report (``build/flow/LEVEL/*.summary``), and
each sign-off figure a run of ``signoff run --only slack,electrical`` on that
layout (``build/probe/``) or the whole frozen tile run.

First layout at 833 ps
----------------------

With only the period changed (commit 77898b5), both levels closed their own
timing at once. The tile routed at +26.7 ps in the layout tool and read
+33.4 ps setup at SS and +8.3 ps hold at FF at sign-off, with 11.1% SLVT.
No class of tile path asked for a pipeline stage: the frozen tile of release
1.2 would have read about -13 ps at 833 ps, but repair at the new period
found the difference with fewer SLVT cells than release 1.2's 13.2%.

The top routed at +9.3 ps and read +4.8 ps at sign-off, 10 ps short of the
Vt ECO's +15 ps start margin. Only four endpoints lay under +20 ps, all
fetch inputs into the fetch buffer::

    u_fetch_buffer.g_slot[0].word[68]$_DFF_P_/D   1251.63  1246.83   4.80 (MET)
    u_fetch_buffer.g_slot[1].word[68]$_DFF_P_/D   1252.04  1246.81   5.24 (MET)
    u_fetch_buffer.g_slot[0].word[47]$_DFF_P_/D   1256.65  1237.81  18.84 (MET)
    u_fetch_buffer.g_slot[0].word[102]$_DFF_P_/D  1251.87  1232.79  19.08 (MET)

The worst path ran through the port's ``BUFx2`` (16.6 fF, 134 ps of slew,
75 ps) and two hold cells, ``HB4xp67`` (135 ps) and ``HB1xp67`` (41 ps),
into a capture register clocked 68 ps before the mean port-register
arrival. Setup repair at the route stage had left the path above its margin,
and the hold repair that followed took it to +9.3 ps, because it was not
told to keep the setup margin. The top's clock tree and hold repair then
received ``-setup_margin`` as well (commit 4917445). The top routed at
+18.4 ps and read +16.1 ps setup and +6.6 ps hold at sign-off.

Outline
-------

The whole sign-off run of that frozen tile passed 26 checks and failed two:
its record (no row yet for the new configuration) and a goal::

    FAIL  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 7726.2 (at most 7700)

The tile floorplan sized the core from each synthesis at 58%, and the
833 ps synthesis came to 4,361.3 um2 with scan flops against release 1.2's
4,338.3, which gave 1,132 sites in place of 1,126. The top die followed to
817.8 um. Release 2.0 keeps release 1.2's outline, so the tile now holds
1,126 sites (61.884 x 124.2 um), which puts the same cells at 58.3%
(commit 5b2f6ef). The independent review of the 1.2 GHz section found the
same fault (doc/design_review.rst, R20-1).

With the narrower tile, the top's spare placement stopped after global
placement::

    Error: global_place.tcl, 24 spares: no bin with rows lies within 35 um of the register at 42.812 125.508

Nine registers lay over a tile macro when global placement ended, where no
row lies and legalisation decides their place. The spare placement now
leaves such registers out and names them, and ``make check-spares`` judges
every register's reach on the final layout.

Rebuilt base
------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Route WNS (layout tool)
     - Sign-off setup SS / hold FF
     - SLVT
     - Cells
   * - Tile, first (1,132 sites)
     - +26.7 ps
     - +33.4 / +8.3 ps
     - 11.1%
     - 27,295
   * - Top, first
     - +9.3 ps
     - +4.8 / +6.6 ps
     - not counted
     - 27,731
   * - Top, hold repair keeps the setup margin
     - +18.4 ps
     - +16.1 / +6.6 ps
     - 20.8%
     - 27,832
   * - Tile, 1,126 sites (commit 5b2f6ef)
     - +23.8 ps
     - +31.9 / +8.5 ps
     - 13.9%
     - 27,133
   * - Top on that tile (commit 5b2f6ef)
     - +42.7 ps
     - +50.5 / +6.1 ps
     - 19.9%
     - 27,647

Both frozen levels of the rebuilt base keep the Vt ECO's start margins
(+10 ps tile, +15 ps top at SS, hold at least +6 and +5 ps at FF), inside
the SLVT ceiling of 25%, with repair alone. The ECOs' leakage goals were then
planned from these layouts before any ECO ran (the comments beside the goals
in ``signoff/rosehip_tile_1200_eco.toml`` and ``signoff/rosehip_1200_eco.toml``):
0.041 mW for the tile and 1.350 mW for the top, SRAMs included.

Clean run at a9ef1cd
--------------------

One ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit
a9ef1cd with an empty ``build/`` ran from 17:55 to 20:38 on 15 cores. It
rebuilt both levels to the same DEF as the development build and gave
SIGNOFF PASS on all six configurations:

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
     - +50.5 / +6.1 ps
     - 159.77 mW
     - 1.3665 mW
     - 0.88%
   * - ``rosehip_1200_eco``
     - 30
     - +15.0 / +6.1 ps
     - 158.55 mW
     - 1.3291 mW (goal 1.350)
     - 0.87%
   * - ``rosehip_tile_eco`` (889 ps)
     - 28
     - +66.0 / +8.5 ps
     - 10.003 mW
     - 0.0355 mW
     - 0.51%
   * - ``rosehip_eco`` (889 ps)
     - 30
     - +71.0 / +6.1 ps
     - 150.45 mW
     - 1.3291 mW
     - 0.81%

The two grades' post-ECO tops differ in power by 1.054, as the corrected
estimate expected, and every power check's period item passed at its own
grade's period. The layout tool's own end-of-stage setup reads +23.8 ps
(tile) and +41.8 ps (top) on the frozen layouts and -1.0 and -0.9 ps on the
applied ECOs, where sign-off reads +31.9, +50.5, +10.0 and +15.0 ps. The
ECOs' own sessions matched sign-off group by group within 1 ps (``make
eco-timing``). The post-ECO top holds 1,140 hold cells (1,114 in release
1.2), 559 of them behind input ports, 160 on SRAM inputs and 145 on scan
links (cell class report of ``build/flow/rosehip_eco/final.def``).

Every own script passed but three. ``make check-spares`` found two top
registers 49.8 um from a complete cluster::

    spares: miss: 2 registers lie over 40.0 um from a complete cluster, the farthest u_fetch_buffer.g_slot[1].word[93]$_DFF_P_ at 49.8 um

Both were among the nine that global placement had left over a macro, which
the spare placement had left out; legalisation put them beside a tile, far
from every cluster. ``make integrator-run`` missed hold at FF on the
AHB-Lite inputs from the top's views::

    integrator: miss: func fast: AHB-Lite inputs hold slack -5.3 ps at hwdata[2]
    integrator: miss: shift fast: AHB-Lite inputs hold slack -5.3 ps at hwdata[2]

Sign-off's own hold at FF on the same top is +6.1 ps and ``make
model-check`` passed. The run clocks the neighbours at the arrivals of the
integration notes' clock table, which still gave release 1.2's figures
(``hclk`` 92.8 ps at FF), while the release 2.0 tree reaches the AHB-Lite
registers at 124.5 ps (the views' clock report), so every AHB-Lite input
was launched about 32 ps early. Three of the nine tests of ``make
test-integrator-run`` expect the run to pass on the good views, and failed
with it. With the table taken from the views' clock reports, the run passes
on the clean run's views (AHB-Lite input hold +26.4 ps at FF, smallest
setup +18.9 ps at ``fetch_ready``), and so do all nine tests. The run's record is ``runs/signoff.csv`` (the six
configurations' rows) and its excerpts ``runs/excerpts/release_2_0.txt``.

``make release`` then ran on the same builds, 20:38 to 21:23, with the
release bars and that record compared, and gave SIGNOFF PASS on the four
post-ECO configurations: ``rosehip_tile_1200_eco`` (29 checks),
``rosehip_tile_eco`` (29), ``rosehip_1200_eco`` (31) and ``rosehip_eco``
(31).

After the run
-------------

Commit cd531f7 counts a register left over a macro at the nearest bin with
rows. On the development build the top's farthest register then lies
35.7 um from a cluster, and the top read +23.6 ps setup and +6.7 ps hold at
sign-off, but the first whole sign-off run of that frozen top failed
``crossings``::

    fail synchroniser/u_config_copy.request: u_status_sync.source[3] to u_status_sync.first_stage[3]: stage 1 of 2 (u_status_sync.first_stage[3]) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[35], u_status_sync.status[3]

Two synchronizer first stages now lay side by side at the end of the fabric
chain, and the restitch moved the last one a place earlier, which put the
other at the end. Commit 2a0de5d ends the last chain on its last flop that
is not a first stage. Rebuilt, the top passes ``crossings``, ``structure``,
``slack`` and ``electrical``, but reads +13.3 ps setup at SS on
``fetch_data[81]``, a fetch input with hold cells as in the first top, so it
is under the Vt ECO's +15 ps start margin and was not taken further. Its
path holds four hold cells (``HB3xp67``, ``HB2xp67`` and two ``HB1xp67``,
216 ps at SS) behind the port's buffer, yet the layout tool's own final
timing and OpenSTA on sign-off's FF parasitics both read +48 ps of hold on
it, against a hold margin of 5 ps. Two of the cells were placed by the
clock-tree stage's hold repair on placement estimates and two by the
global-route stage's repair (their names in ``cts.def`` and ``route.def``),
so both estimates read this path's hold about 40 ps short of what the routed
layout gives, and no later stage takes back hold cells that a path no
longer needs, so the setup of such a path pays for them. Commit aa7043b therefore has the top's routed ECO
take back hold cells: on each chain of hold cells whose end misses the setup
margin, the largest go while the end keeps the hold margin and 10 ps, with
a cell's fast delay taken as 0.45 of its slow one, and the ECO then repairs
and reroutes as before. On the development build it took back two cells,
placed or resized 141 and rerouted 278 nets, and the frozen top then read
+17.5 ps setup at SS and +8.8 ps hold at FF, with ``structure``,
``crossings``, ``routing``, ``slack``, ``electrical`` and ``make
check-spares`` (35.7 um) passing. A whole sign-off run of that frozen top (``rosehip_1200``, development build) then passed 29 checks and failed only ``record``, because its setup slack differs from the clean run's recorded +50.5 ps::

    fail setup_slack_ns: 0.017487, recorded as 0.050496 (within 0.0167)
    SIGNOFF FAIL rosehip_1200 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The next clean run writes the record again. The
released layouts stay those of a9ef1cd until a clean run of the fixed flow
passes; ``signoff/pending`` lists the spare miss.
