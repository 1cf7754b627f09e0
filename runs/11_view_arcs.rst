Release 1.2: the views' clock and scan arcs
===========================================

Release 1.1's hand-off models left three things open. The top's slow model
stated a minimum period of 890.4 ps on ``clk``, over the 889 ps clock that
the block meets at sign-off. No model had a ``scan_in`` setup arc, so the
shift mode could not be timed from the views. And ``make model-check``
failed on two pessimistic groups of the top's slow model (AHB-Lite early
clock-to-output, up to 14.10 ps, and the reset setup arcs, up to 10.52 ps).
This record finds one cause for the first and the third, adds shift-mode
models, and gives the figures on the release 1.1 layouts (DEF digests
``e17ee7e0...`` and ``3901437a...``), whose sign-off runs were not repeated.

The cause: gate inputs tied to one net
--------------------------------------

The layout tool's timer, which writes the models, was loaded as the view's
corner session loads it, with the view's own constraints, and asked for its
worst register path. It read -1.40 ps at 889 ps, so a minimum period of
890.40 ps, where OpenSTA on the same netlist, sign-off parasitics and
constraints read +15.02 ps (873.98 ps, sign-off's own figure). Clock
reconvergence credit was not the cause: both timers credit 36.2 ps on that
path. The path runs from ``g_set[0].g_bank[1].u_window_bank.u_sram`` to
``u_feeder.g_copy[1].samples[147]``, and the two timers part at
``_24481_`` (AO32x1), 96.21 against 82.63 ps. Synthesis tied its ``A2`` and
``A3`` to one net (``_11537_``). The layout tool's delay report shows the
difference as a term of its own, 12.96 ps on that arc (tools/logs/view_arcs.txt).

The layout tool times inputs of a gate that carry one signal as switching
together; OpenSTA, sign-off's timer, times each input on its own. The
writer's own setting, which the view hooks in tools/ apply, times them one by one. The two cells
behind release 1.1's misses have tied inputs too: ``_21063_`` (OA331x1, ``A2``
and ``A3`` on ``_04383_``, ``B2`` and ``B3`` on ``_04850_``), where switching
together made the parallel inputs 14.5 ps faster, and ``_33143_`` (OA222x2,
``A2`` and ``C1`` on ``net9097``, ``B2`` and ``C2`` on ``_08166_``), where it
made the stack slower. ``make timer-paths`` now runs the writer's timer a
third time with the views' hooks::

   paths: early clock-to-output of hrdata[2], fall: opensta _21063_/Y 47.80 arrival 347.73  layout _21063_/Y 34.08 arrival 334.05  views _21063_/Y 47.80 arrival 347.78
   paths: rst_n to the reset delay register: opensta _33143_/Y 69.71 arrival 152.81  layout _33143_/Y 79.16 arrival 162.89  views _33143_/Y 69.70 arrival 152.80

The first suspect, the functional mode's case analysis, does not apply to
the models: they are written from constraints that hold neither
``scan_en`` nor ``test_mode``. Loaded with the functional constraints (case
analysis held) the writer's timer read -4.39 ps on another path
(``u_corner_vectors.base_x[0]`` to ``corner_whole[91]``), which is the
effect that release 1.1 saw in its ECO sessions.

The fix is in the view scripts. ``flow/views/corner.tcl`` runs the views'
own hook ``timing_view`` after the parasitics are read, and
``tools/view_hooks.tcl`` sets the timer to time gate inputs one by one. The
hook file is kept apart from the layout hooks, whose content every layout
stage's stamp hashes, so that the views change without a rebuild of the
layouts. No Liberty file is edited after it is written.

Shift-mode models
-----------------

Each level now also has ``LEVEL_shift_slow.lib``, ``_typical`` and
``_fast``, written from the shift constraints (5 ns on both clocks, no setup
false paths on the chains) with ``scan_en`` and ``test_mode`` left free,
because under the shift mode's case analysis they would be constants and
get no arcs. The top's shift sessions read the tile's shift models. Separate
models were chosen over one model of both modes because the SoC-level timer
(OpenSTA) has no command that selects a Liberty cell mode, and the two
modes differ in period and exceptions. An SoC reads the functional models in
its functional mode and the shift models in its shift mode.

* ``checks/views.py`` checks the shift models as the functional ones, and
  requires setup and hold on every ``scan_in`` bit and on each test input
  that the functional model reads, and clock-to-output on every
  ``scan_out`` bit. The tile leaves ``test_mode`` unread, so it has none.
* ``make model-check`` compares every arc of the shift models with flat
  timing under the shift view constraints (twelve sessions, 39 minutes at
  four side by side), and holds each model's minimum period to sign-off's
  worst register path of its clock, read from the sign-off run's timing
  table of that mode and corner: 3 ps optimistic, 10 ps pessimistic, never
  over the clock.
* ``make integrator-run`` times the shift mode with the shift models and
  judges it as the functional mode (setup at SS, hold at FF), and judges the
  minimum period of the model against the clock in both modes.

Each new part was seen to fail once: a shift model without the setup arc of
``scan_in[2]`` (``make test-views``), a tile shift model with the
``scan_in[1]`` setup loosened by 20 ps, a tile model whose minimum period is
raised by 20 ps, and a sign-off folder without its timing table (``make
test-model-check``), and a shift model with the ``scan_in[33]`` setup raised
by 4 ns and a slow model whose minimum period is 890.4 ps (``make
test-integrator-run``).

Figures before and after
------------------------

``make views``, ``make model-check``, ``make integrator-run`` and ``make
timer-paths`` were run in the working tree on the release 1.1 builds, after
the commits of this record. The sign-off figure is the period less the worst
setup slack between registers (SRAMs and tiles included) of one clock in
the post-ECO sign-off run of the functional mode; the shift mode's figures
are the same within 0.01 ps.

.. list-table:: Minimum period on ``clk`` (ps)
   :header-rows: 1

   * - Model
     - Release 1.1
     - Now, functional
     - Now, shift
     - Sign-off
   * - Tile SS
     - 874.88
     - 874.88
     - 874.88
     - 874.90
   * - Tile TT
     - 628.76
     - 628.75
     - 628.75
     - 628.67
   * - Tile FF
     - 497.44
     - 497.43
     - 497.43
     - 497.42
   * - Top SS
     - 890.40
     - 873.93
     - 873.93
     - 873.98
   * - Top TT
     - 716.14
     - 716.14
     - 716.15
     - 716.11
   * - Top FF
     - 628.25
     - 628.06
     - 628.06
     - 628.08

The top's minimum period on ``hclk`` is 744.13, 532.37 and 416.36 ps at SS,
TT and FF, against 743.89, 532.29 and 416.18 ps at sign-off, unchanged from
release 1.1.

.. list-table:: Worst error against flat timing, optimistic / pessimistic (ps)
   :header-rows: 1

   * - Model
     - Setup and hold, 1.1
     - Setup and hold, now
     - Clock-to-output, 1.1
     - Clock-to-output, now
     - Points over the bound, 1.1 / now
   * - Top SS
     - 0.50 / 10.52
     - 0.50 / 0.47
     - 0.73 / 14.10
     - 0.73 / 2.73
     - 916 / 0
   * - Top TT
     - 0.50 / 6.80
     - 0.50 / 0.66
     - 0.75 / 9.90
     - 0.75 / 2.31
     - 0 / 0
   * - Top FF
     - 0.36 / 5.00
     - 0.36 / 0.19
     - 0.58 / 7.42
     - 0.58 / 1.26
     - 0 / 0
   * - Top shift SS, TT, FF
     - no model
     - 0.55 / 0.66
     - no model
     - 0.75 / 2.73
     - 0
   * - Tile, both modes
     - 0.21 / 0.18
     - 0.21 / 0.21
     - 0.09 / 0.57
     - 0.09 / 0.57
     - 0 / 0

From ``build/models/report/report.txt``::

   rosehip func slow: 129276 figures (82881 at index points, 46395 between them), 369 drivers without parasitics, 31 inputs that reach no endpoint, parasitics read again at 8 load steps
   AHB         clock-to-output early  25     4050    0.15                   0.47                    0.09             within
   reset       setup                  2      324     0.03                   0.11                    0.01             within
     minimum period clk: view 873.93 ps, sign-off 873.98 ps (g_set[0].g_bank[0].u_window_bank.u_sram/rd_out[40] to u_feeder.g_copy[1].samples[140]$_DFF_P_/D), within
   rosehip shift slow: 135108 figures (87473 at index points, 47635 between them), 369 drivers without parasitics, 31 inputs that reach no endpoint, parasitics read again at 8 load steps
   scan        setup                  38     6480    0.55                   0.47                    0.04             within
   views: TIMING VIEWS PASS

The integrator run passed in both modes. In the functional mode the
AHB-Lite outputs' hold at FF rose from +27.9 to +33.1 ps with the longer
early clock-to-output arcs, and the other margins moved by 0.6 ps at most
(``res_ready`` setup +53.4 ps, was +52.8 ps). In the shift
mode the smallest setup margins at SS are ``scan_out[29]`` (+2,831.7 ps) and
``scan_in[25]`` (+2,936.5 ps) with the 1 ns budgets, and hold at FF is as in
the functional mode::

   func slow: u_rosehip/clk minimum period of the model 873.9 ps against 889.0 ps, slack 15.1 ps
   shift slow: u_rosehip/clk minimum period of the model 873.9 ps against 5000.0 ps, slack 4126.1 ps
   integrator: INTEGRATOR RUN PASS

What failed or was not checked
------------------------------

* Sign-off was not run again. The sign-off runs of release 1.1 judged the
  top with the tile's release 1.1 models, which differ from the new
  functional ones by at most 0.01 ps in any table. A ``make signoff`` will
  rebuild the top's ECO on the new tile models.
* The models, like sign-off, time gate inputs tied to one net one by one.
  Timed as switching together, as the layout tool does by default, the
  top's worst register path at SS misses 889 ps by 1.4 ps and the early
  clock-to-output of ``hrdata[2]`` is 14 ps shorter. Neither sign-off nor
  the views cover this effect.
* The top's minimum period covers its own register paths. The tile's own
  (874.88 ps at SS) stands in the tile's model, not the top's, and is
  0.95 ps over the top's figure at SS.
* The frozen tile's views (``flow/rosehip_tile/timing_view.tcl``), which the
  frozen top reads, are still written with inputs timed as switching
  together.
* The shift models hold the functional paths too, because the test inputs
  are free. Their ``scan_en`` and ``test_mode`` arcs are timed at 5 ns
  without the five-cycle allowance of the layout flow.
* The integrator run reports no minimum period on ``hclk``, and the models'
  pulse width and clock tree path groups were not compared.
