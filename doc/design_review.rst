Design review
=============

The plan was reviewed before design work by working concrete cases through
it: ordinary operation, limits and mode changes, and budgets. A second
reading of the plan added cases R1 to R6. Each row gives the failing case,
its severity, the fix in the plan or the specification, and the test or run
that covers it. Bench runs are named by their plusargs (the test plan is in
``tb/README.rst``). A row marked open has no result yet.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Admission by control-point vectors lets a footprint leave the 16 x 16 region: a 16 x 32 four-parameter CU with members one sample off spreads 4.75 samples at the bottom subblocks.
     - high
     - Admit by the rounded subblock vectors at the four corner subblocks, within 46/16 samples of the first candidate's. The region lies five samples above and left of the first candidate.
     - ``test=review`` (the 16 x 32 case), ``test=random`` (members at the bound, mixed models), the tile's footprint assertion on every subblock, and the model's exhaustive self-check.
   * - 2
     - Candidates arrive one a cycle, so a dispatcher that starts on the first sends 1 and then 7. Waiting instead hangs a step of five. Costs held in the tiles stall or lose a cost under ``res_ready`` low.
     - high
     - ``cmd_last`` closes a group. The queue holds 16 commands, tiles take their next candidate before the walk, and the 16-entry collector reserves room at group start.
     - ``test=review`` (eight back to back within 8 cycles, a gap of two cycles), ``test=backpressure`` (``res_ready`` low for 5,000 cycles).
   * - 3
     - Nothing frees a buffer. Enables, geometry or ``hresetn`` can change a group in flight and hang the result port.
     - medium
     - ``cmd_release`` frees a buffer after its group's walk. Geometry is copied at load end and enables are read once per group.
     - ``test=review`` (a third load waits), ``test=enables``, ``test=resets`` (``hresetn`` and geometry writes mid-walk).
   * - 4
     - A synchronizer of scan flops keeps the ready outputs high for three edges after reset assertion, so commands are lost.
     - medium
     - DFFASRHQNx1 synchronizers, the only non-scan flops, bypassed in test mode. Ready outputs are gated by the domain's reset.
     - ``test=resets`` (``rst_n`` 0.2 ns after an edge). Since R4 up to two handshakes complete while the logic still runs and are cleared with the queue; none completes once the logic is in reset. The scan shift simulation (every chain at both levels, only the four synchronizer flops off-chain) and the four-state reset check pass.
   * - 5
     - A waiting controller leaves about 40 idle cycles a step, and 768-beat loads bound small CUs.
     - medium
     - The specification states the rate for each CU shape with a waiting controller. Throughput is measured with the queue never empty.
     - ``test=workload`` (7,984 samples per 1,000 cycles), ``test=waiting`` (60 cycles a step measured, 7.55 samples a cycle on 32 x 32).
   * - 6
     - The latency budget left 9 horizontal outputs where a footprint in the last nine rows leaves 12.
     - low
     - Budget corrected to 23 cycles (29 with two lanes). A two-lane tile filters from its input register.
     - ``test=review`` (latency of the candidate whose footprint starts at region row 6, the latest possible) and the workload's latency figure (22 cycles).
   * - 7
     - A 55 x 118 um tile holds 27,000 cells only at 0.139 um2 a cell.
     - medium
     - Die about 6:1, tiles sized from the first synthesis at 58%.
     - First tile synthesis and placement (62.26 x 124.2 um at 58.0%), the CI floorplan check.
   * - 8
     - The 2% top IR budget holds only with supply along both long edges and M8 straps at most 25 um apart over the tiles.
     - medium
     - M9 feed on both long edges, at least 15% of M9 for each rail, M8 pitch at most 25 um over the tiles, tile analysed with sources at the M8 crossings.
     - Sign-off's IR check: the top drops 1.09% fed along both long edges on M9, the tile 0.54% with point sources at the M8 crossings (sign-off runs of commit acfa945 and d073e7e). A first top grid with 0.12 um M5 straps dropped 2.64% and was widened.
   * - 9
     - A late SRAM clock pin leaves every SRAM input short of its 50 ps hold at FF.
     - low
     - SRAM clock pins no later than their driving registers, about 700 hold cells budgeted.
     - Sign-off's slack check: hold +5.5 ps at FF at the top, every SRAM clock pin no later than its driving registers. The top needed 4,834 hold cells against the 700 budgeted, most on scan links between leaves of its 725 ps tree (runs/03_route.rst).
   * - 10
     - The kit's SRAM models merge writes, so a refilled buffer reads unknown or merged data.
     - low
     - The project's own SRAM models behind the wrappers.
     - ``test=review`` (a refill read back against the model).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Commands queued for a buffer's next CU pass admission against the old CU's geometry and are scored against it after a refill.
     - high
     - ``cmd_release`` closes its group and moves the buffer to released. Later commands for it wait before admission until the next load and its geometry copy end.
     - ``test=workload`` and ``test=random`` (commands for CU k+2 queued behind CU k's release).
   * - R2
     - An enable cleared between a group's closing and its start leaves a member without a tile, and the result port hangs.
     - high
     - The enables are copied when a group takes its first member, and that copy closes, starts and runs the group.
     - ``test=enables`` (a clear between closing and start).
   * - R3
     - An AHB address phase in the first cycle after ``hresetn`` rises is accepted while the register file is in reset, and the write is lost.
     - medium
     - The address phase is captured by registers that are not held in reset. Its data phase waits with ``hreadyout`` low until the logic leaves reset, and the access is then performed.
     - ``test=resets`` (a write in the first ``hclk`` cycle after ``hresetn``, read back). Sign-off's crossing check later found the first capture logic reading the synchronizer's own output; it now reads only the delayed reset.
   * - R4
     - The synchronizer output falls asynchronously and reaches ready outputs and register inputs, so neighbours' flops can go metastable.
     - medium
     - Two ordinary flops follow the synchronizer. Only their output resets registers and gates ready outputs, and the minimum reset length allows for them.
     - The structure of the reset synchronizer wrapper, ``test=resets``.
   * - R5
     - Port delays have no stated clock reference, while the tree to the far tile is about 1.1 ns long.
     - medium
     - Port delays count from the mean arrival at the port registers. The SoC clocks the controller and fetcher at that arrival, which the integration notes give for each corner.
     - Sign-off's sdc and clocks checks (port registers within 30 ps of their mean), and the integration notes, which give the mean arrival at each corner.
   * - R6
     - ``fetch_ready`` would depend on the offered beat's buffer field, 28 ps before that field arrives.
     - medium
     - A two-entry input buffer, with ``fetch_ready`` from its registered fullness. A beat for a busy buffer waits at the head and blocks those behind it.
     - ``test=review`` (a load waits for its buffer), sign-off timing of ``fetch_ready``.

Closure
-------

These items came from reading the first signed-off layouts, from the
testbench's clock-gate check and from comparing the ECO and the hand-off
views with sign-off and flat timing. Each changed the design or the flow.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Finding
     - Severity
     - Fix
     - Test or run
   * - C1
     - The top held 4,293 hold cells against about 700 planned, 2,716 of them on scan links between flops on different leaves of the tree, and the tile 1,221 of its 1,586.
     - medium
     - Both levels stitch their chains again after the tree, along a walk of each clock's tree, and no chain ends on a synchronizer's first stage.
     - The closure run record (hold cells by class), ``make check-scan-tile`` and ``check-scan-top``, and sign-off's crossing check.
   * - C2
     - The port registers saw 709 ps of clock at SS and 404 ps at FF, and the SoC had to track the 305 ps between the corners.
     - medium
     - Both trees are built from SLVT buffers, the top's trunk from buffers up to BUFx24 at up to 150 um apart, and the tile's leaves from clusters of 20 flops on buffers up to BUFx12f.
     - The closure run record (arrival at both corners, hold cells), sign-off's clocks and IR checks, ``make clock-skew``.
   * - C3
     - The corner-vector stages and the dispatcher's decision stage were clocked on every cycle with an empty decision stage, an idle block included.
     - low
     - Each of these gates opens only when a command enters its stage.
     - The testbench's clock-gate check (every run), which fails on the old RTL.
   * - C4
     - ``scan_en`` and ``test_mode`` have five cycles in the layout constraints, a multicycle inside one clock with no check behind it.
     - low
     - The scan shift simulation sets both one shift period ahead and asserts at every edge that they have held that long. The integration notes give the tester the rule.
     - ``make check-scan-tile``, ``check-scan-top`` and ``test_late_scan_enable`` in ``make test-checks``.
   * - C5
     - The top's ECO read input paths 8.0 ps better and output paths 21.5 ps worse than sign-off, because it chose the port reference register before reading the parasitics and timed with the layout tool's timer.
     - medium
     - The top's ECO judges its swaps in sessions that load each corner and mode as sign-off does, keeps the full and half adders, and checks the swapped layout afresh.
     - ``make eco-timing`` (every group of both modes within 1 ps of sign-off) and ``make test-eco-timing``.
   * - C6
     - The hand-off timing models were made on the layout tool's own extraction, and the top's were up to 61 ps off flat timing on the sign-off parasitics. The notes' clock arrivals included the constraints' clock driver.
     - medium
     - The views and the handed-off SPEF come from each level's sign-off run, and the top reads the tile's hand-off views. The notes give the arrivals from the clock pin and say how to time the models.
     - ``make model-check`` (after the check's own load fault was fixed, the top's slow model still misses the bound on two pessimistic groups, runs/09_model_check_loads.rst), ``make integrator-run``, and their tests.

Release 1.3 ERROR response
--------------------------

The change was reviewed twice before any RTL was written. The plan's own
review gave rows 11 to 15. A second review worked cases through the
specification section (Release 1.3: ERROR response) and the planned
gate-level patch, against the release 1.2 post-ECO netlist and layout, with
an exhaustive comparison of the gates against the RTL equations, a cycle
model of the register file over 400 seeds, and small timing decks at SS and
FF without extracted wiring. It gave rows R13-1 to R13-19, of which those
marked "no fault" record a case that holds. Bench runs are named in
``tb/README.rst`` (Release 1.3 runs).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 11
     - The tile is tested where it stands, with the top's RTL and bench. With only the unpatched tile runs, the metal-ECO top fails ``levels``.
     - high
     - A tile configuration on the release 1.2 post-ECO tile GDS whose bench takes the patched RTL and testbench, and the ECO top's tile macro points at its run. Six configurations in the clean run.
     - Sign-off ``levels`` of the ECO top (passed in the development run, runs/14_metal_eco.rst).
   * - 12
     - A response flop on a gated ``hclk`` leaf (TILE_ENABLE, GEOMETRY, configuration copy) sees no edge during an ERROR, so the first ERROR cycle repeats and the bus hangs. Shift mode opens the gates and hides it.
     - high
     - The flop is clocked from ``clknet_leaf_2_hclk``, the ungated leaf of the phase registers (hclk, four buffers, no gate). The record gives its arrival against the AHB port registers.
     - ``make check-gate-bench`` (``test=errors``, ``error_bursts`` and ``error_resets`` on the ECO netlist), sign-off ``equiv`` and ``clocks`` of the ECO top, ``make metal-eco-hclk`` (the flop's clock arrival).
   * - 13
     - A self-loop through two spare gates is about 46 ps at FF and a scan link about 32 ps, against 60 ps of ``hclk`` hold uncertainty.
     - high
     - The patch holds an inverter pair on the flop's D input and a buffer on its scan input, sized at FF before the ECO's goals were set (R13-4 to R13-6).
     - ``make metal-eco-timing`` (worst hold through the patch +22.8 ps at FF; the first patch's scan link missed by 14.3 ps), sign-off hold at FF in both modes, the patch table in runs/14_metal_eco.rst.
   * - 14
     - A response flop off the chains leaves a functional register and the ERROR cone behind it out of full scan.
     - medium
     - The flop is appended to the fabric chain by rewiring, and the scan check and integration notes give the chain's new length and inversion.
     - ``make check-scan-top-metal-eco`` (every chain of the ECO top shifts; the fabric chain has 115 registers and inverts).
   * - 15
     - An ECO configuration that CI runs without coverage and mutants lets a broken ERROR test land.
     - medium
     - CI applies the patches and runs bench, coverage and mutants on both release 1.3 configurations.
     - CI on each landing (``bench-tile-metal-eco`` and ``bench-top-metal-eco``).
   * - R13-1
     - The next cluster (c12) is 78 um from the register file centre to centre, but tile 0's obstructions cover M1 to M5 between them and V5 and above are frozen, so a net to it runs about 129 um.
     - high
     - The patch keeps every gate in cluster c10 (R13-2). The ECO script reports each spare's distance, and the record gives the routed length of every rerouted net.
     - The ECO's spare table and rerouted-net list in the run record.
   * - R13-2
     - With the ``hreadyout`` pair in c12, weak spares drive three 129 um nets: about 520 ps of slew at SS against the 320 ps limit, and a NAND2 at its 23 fF load limit.
     - high
     - ``hresp`` becomes XNOR(first, QN) and ``hreadyout`` one AOI22, which hold because first and response_second are never high together, and ``phase_active``, ``phase_write`` and ``hreset_n`` are taken in true polarity from existing nets. Every gate then fits c10.
     - Sign-off electrical (slew, capacitance) at SS and FF on the ECO top.
   * - R13-3
     - The same detour would leave ``hreadyout`` about 30 ps of setup at SS, against 696 ps today.
     - high
     - As R13-2: no net leaves the west column.
     - Sign-off setup at SS of the ECO top, flat timing.
   * - R13-4
     - The flop's loop (QN, inverter, AOI22, D) comes to 44.8 ps at FF against 59.1 ps, 14.3 ps short.
     - medium
     - An inverter pair on D after ``first``, which also covers the paths from the delayed reset and the other leaves.
     - Sign-off hold at FF, both modes.
   * - R13-5
     - A new scan link into the middle of the chain misses hold by about 22 ps at each end, and every existing link already carries a hold cell.
     - medium
     - The flop is appended at the chain's tail. The old last flop feeds its scan input through a buffer, and its QN drives ``scan_out[35]`` over a path like today's. The chain grows from 114 to 115 registers and becomes inverting.
     - Sign-off hold at FF in shift mode, ``make check-scan-top-metal-eco``.
   * - R13-6
     - The section claimed 30 to 50 ps on the ``hresp`` path. The path is about 96 ps with 36 ps of hold slack.
     - low
     - No delay cell on ``hresp``. Section corrected.
     - Sign-off output hold of ``hresp`` at FF.
   * - R13-7
     - Gate plan against the RTL: every tapped QN is the complement of its register, ``net8911`` is release 1.2's ``hreadyout``, and the OAI22 and AOI22 need their unused inputs moved to the other tie.
     - no fault
     - The ECO script connects the ties that the patch names.
     - Sign-off ``equiv`` and ``rtl`` of the ECO top.
   * - R13-8
     - ``hreadyout`` of the gates against the RTL in every state, including the XNOR identity.
     - no fault
     - None.
     - Sign-off ``equiv`` and ``make check-gate-bench``.
   * - R13-9
     - Protocol cases: the hole at 0x00C, words up to 0xFFC, writes to the read-only registers, back-to-back errors, IDLE, BUSY, ``hsel`` low and a master that cancels after the first cycle.
     - no fault
     - None.
     - ``test=errors`` and ``test=error_bursts``.
   * - R13-10
     - The only reset timing that the second-cycle register alone decides is ``hresetn`` asserted in the erroneous address phase's own cycle: the delayed reset then falls at the start of the second ERROR cycle. A mutant with ``hresp = error`` passes every other listed case.
     - medium
     - A row in the section's reset table and a bench case for it.
     - ``test=error_resets`` (``hresetn`` from the address phase), which fails on the testbench's mutants that hold the second-cycle register at 0 or gate the second cycle by the delayed reset (tb/README.rst). Planted by hand in a patched copy, the ``hresp = error`` mutant fails ``test=error_resets`` ("first ERROR cycle followed by hresp 0 hreadyout 1") and passes ``test=errors`` and ``test=error_bursts``. Sign-off's mutant draw placed none in the ERROR logic.
   * - R13-11
     - From an unknown state ``hresp`` can be high in the first two cycles of a reset.
     - low
     - The section gives the bound (low from the third edge), and the bench judges ``hresp`` only from then.
     - Sign-off ``gatesim`` of the ECO top, ``make check-reset-x-metal-eco``.
   * - R13-12
     - "The same in shift mode" is wrong: with ``scan_en`` high every register shifts and no transfer is served.
     - low
     - Reworded: unchanged with ``test_mode`` high, no transfer while ``scan_en`` is high.
     - Section text.
   * - R13-13
     - The tie behind ``hresp`` feeds eight port buffers, not three.
     - low
     - Plan text corrected. Seven stay tied.
     - Sign-off ``structure``.
   * - R13-14
     - The release 1.2 configuration allows ``hresp`` as a constant output. A release 1.3 configuration that kept it would hide a patch that left ``hresp`` tied.
     - low
     - ``hresp`` is off that allowance in the ECO top's configuration, and the views give it an arc.
     - Sign-off ``structure``, ``make model-check`` and ``make integrator-run`` on the release 1.3 views.
   * - R13-15
     - Clock leaf of the flop (row 12).
     - no fault
     - ``clknet_leaf_2_hclk`` has no gate upstream.
     - As row 12.
   * - R13-16
     - Row 11 was not yet in the section or the plan.
     - medium
     - The tile configuration is part of the plan (row 11).
     - As row 11.
   * - R13-17
     - Row 13 was stated but not sized against what c10 holds.
     - medium
     - Sized in R13-4 to R13-6.
     - As row 13.
   * - R13-18
     - Row 14: the link to rewire was open.
     - no fault
     - The tail (R13-5).
     - As row 14.
   * - R13-19
     - Row 15 was not in the plan.
     - medium
     - CI runs the release 1.3 configurations' function checks.
     - As row 15.

Release 2.0 at 1.2 GHz
----------------------

The plan for the 1.2 GHz grade was reviewed before the new base was laid
out, which gave rows 16 to 19. A second review worked cases through the
specification section (Release 2.0: the 1.2 GHz grade), the constraints, the
six sign-off configurations, the design descriptions, the locked bench and
the tile unit bench, against the first frozen 1.2 GHz layouts of the
development build of commit 4917445: the frozen tile's sign-off run
(``build/signoff/rosehip_tile_1200``) and the sign-off slack probe of the
frozen top after its hold repair kept the setup margin
(``build/probe/top_1200_b``). It gave rows R20-1 to R20-9. Figures marked as
estimates were computed from the committed release 1.2 figures and were not
measured.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 16
     - The Vt ECO starts only from a frozen level that keeps the flow's setup margin at SS as sign-off times it (+10 ps tile, +15 ps top). At 833 ps release 1.2's frozen tile reads about -13.2 ps and its top +9.1 ps, so the tile must find about 23 ps and the top about 6 ps, not 13 ps and none. The tile's ECO leakage goal of 0.036 mW lies 0.001 mW above its 889 ps result and fails at 833 ps if carried over.
     - high
     - The frozen 1.2 GHz targets are the ECO start margins. The tile's choice between repair and a pipeline stage is made from its placed report. Both ECO leakage goals are derived again for 833 ps before the first ECO run (R20-2).
     - Setup at SS of ``rosehip_tile_1200`` and ``rosehip_1200``, the start-margin line of each ECO log, ``make vt-report``. On the first new base the frozen tile read +33.4 ps and the frozen top +16.1 ps (the two runs named above), which R20-1 replaces.
   * - 17
     - The locked bench runs ``clk`` at 889 ps unless ``+period_ns`` is given, and the power check fails a workload more than 1% slower than the mode's clock, so every 1.2 GHz run failed power. 833 ps everywhere failed the 1.125 GHz runs instead. Both constraint files and the top's reset and crossing bounds held 889 ps, and a top's ``levels`` check could take the other grade's tile run on the same GDS.
     - medium
     - One period for each grade, read by both constraint files and every bound derived from it. Each grade's design description gives its bench and power workload that period. Each top names the tile run of its own grade.
     - The power items of both grades' post-ECO runs, whose period items show each workload at its own grade's period (their power ratio is corrected in R20-4), and ``levels`` of each top. The frozen tile's power item passed at 0.833 ns.
   * - 18
     - The locked bench fixes more than the 30-cycle latency. A stage between a reset and the ready gating moves ``cmd_ready`` and ``fetch_ready`` from the sixth to the seventh edge after ``rst_n`` rises. A clock gate in a new top module lies in no unit that the gate checks know. A second tile stage breaks the tile unit bench's 20-cycle share, and that bench ran nowhere.
     - medium
     - Stages only inside existing units, none on a path from a reset to a ready output, at most one in the tile. The tile unit bench runs in ``make signoff`` and CI.
     - ``tb/run_bench.sh`` (the locked bench with its gate checks) and ``make tile-unit`` on every retimed RTL before layout. No stage has been added. The tile unit bench measured 19 cycles against 20 with three lanes (``build/tile_rtl/unit_lanes3/run.log``).
   * - 19
     - With the ERROR response in the RTL, ``hresp`` is no longer constant, and the top configurations still allowed it as a constant output, so the structure check fails on an allowance that matches no finding.
     - low
     - ``hresp`` left the allowance of every top configuration. The interface and integration notes give the new base's fabric chain (115 registers, inverting).
     - Structure check of the first release 2.0 top run: passed in every top configuration of the clean runs at a9ef1cd and 6a2e19a.
   * - R20-1
     - The section keeps release 1.2's outline, but the tile floorplan sizes its core from each synthesis at 58%. The 833 ps synthesis came to 4,361.3 um2 with scan flops, so the tile grew to 1,132 sites and 62.208 x 124.2 um (7,726.2 um2), and the frozen tile run failed its locked outline goal ("fail die_area_um2: 7726.2 (at most 7700)"). The top die follows the tile to 817.776 x 131.22 um (``build/logs/top_route_1.log``), 107,309 um2 against the top's goal of 107,000. All six configurations carry one of the two goals, and each top's ``levels`` check then fails on its tile run.
     - high
     - The tile holds release 1.2's core of 1,126 sites (die 61.884 x 124.2 um), which puts the same cells at 58.3%, inside the floorplan check's 55 to 62%. No wider core fits, because 1,127 sites already take the top to 107,025 um2. Every figure taken from the first frozen layouts (slack, SLVT counts, leakage, spare clusters) is taken again from the rebuilt ones, in the section, the ECO goals and the integration notes.
     - Goals of ``rosehip_tile_1200`` and ``rosehip_1200``, ``make floorplan-top`` and the CI floorplan check.
   * - R20-2
     - The four ECO configurations kept release 1.2's leakage goals, set from 889 ps builds (the tile's 0.036 mW from commit b60014b, the top's 1.335 mW from commit 3849da1), which is the case of row 16. The first frozen 1.2 GHz top holds 5,799 SLVT cells (20.8%, from the development build's DEF) against the 5,038 of release 1.2's frozen top, and keeps 1.1 ps of setup above its start margin.
     - medium
     - Each goal is derived again from the frozen 1.2 GHz layout that its ECO starts from (its leakage on the 833 ps workload and its SLVT share), before the first ECO run, with the derivation beside the goal. Both grades' configurations of a level take the same bound, because leakage does not depend on the clock.
     - Goals of the four ECO runs, ``make vt-report``.
   * - R20-3
     - The frozen targets ask only that hold at FF is met. The ECO's check sessions stop unless hold at FF keeps the flow's hold margin in both modes (+6 ps in the tile, +5 ps at the top), and the swaps are not aimed at hold. A frozen tile at +3 ps meets the targets and stops its ECO unless a swap happens to slow that path. The first frozen runs kept +8.3 ps (tile) and +6.6 ps (top).
     - low
     - The targets give hold at FF of at least +6 ps in the tile and +5 ps at the top, in both modes, as sign-off times it.
     - Hold at FF of ``rosehip_tile_1200`` and ``rosehip_1200``, the check sessions of both ECOs.
   * - R20-4
     - The power estimate of 158 mW and the expected ratio of 1.067 between the two post-ECO tops scale the SRAMs' 28 mW from the limits (3 mW for each 256x128, 2 mW for each 64x256), which the power check adds to each SRAM whatever the clock. Release 1.2's 148.47 mW holds 9.92 mW of own cells, 78.19 mW of tiles and 60.37 mW of SRAMs, of which 28 mW is that allowance and 1.29 mW leakage. Scaling the rest by 889/833 gives about 156.5 mW and a ratio of about 1.054 (estimate).
     - low
     - The section gives about 156 mW and a ratio of about 1.054, and says that the IR estimates are high for the same reason. The period items of both power checks, not the ratio, show that each workload ran at its own grade's period.
     - Power of ``rosehip_1200_eco`` and ``rosehip_eco``.
   * - R20-5
     - The section's Port budgets says that the 27 ps of setup uncertainty comes out of the block's 388 ps on a fetch input, which leaves 361 ps for the path. Sign-off counts the input delay from one port register's late clock arrival and times the capture register at its early arrival, with no credit for the 38.6 ps of OCV on their common tree. On ``fetch_data[60]`` the capture clock is 65.9 ps earlier, which with the uncertainty and 34.4 ps of setup leaves 260.7 ps. Two hold cells for the 0 ps minimum input delay take 161.9 ps of that, and the path keeps +16.1 ps (``build/probe/top_1200_b``, functional mode, SS).
     - low
     - The section derives the room of a compute-port path as sign-off times it (share, uncertainty, OCV of the common tree, the register's offset from the mean arrival, setup) and names the fetch inputs as the top's tightest paths at 833 ps, so that hold repair on them is judged against setup.
     - Setup at SS of ``rosehip_1200`` on the ``fetch_`` inputs.
   * - R20-6
     - The tile's choice between repair and a pipeline stage is to be made from its placed report against 23 ps, a deficit projected from release 1.2's layout. The first frozen 1.2 GHz tile placed at +18.9 ps (``build/logs/tile_route_1.log``) and signed off at +33.4 ps with 11.1% SLVT, so its placed slack read against 23 ps asks for a stage that is not needed.
     - low
     - The choice compares the frozen tile's own setup at SS, as sign-off times it, with the +10 ps start margin. The section records the measured frozen figures of the rebuilt layouts and that no stage was needed.
     - Setup at SS of ``rosehip_tile_1200``, the start-margin line of the tile ECO's log.
   * - R20-7
     - ``runs/signoff.csv`` has no rows for the four 1.2 GHz configurations, so the frozen tile run fails its record item ("runs/signoff.csv has no row for rosehip_tile_1200"). The rows of ``rosehip_eco`` and ``rosehip_tile_eco`` are release 1.2's. The new post-ECO levels stop at their setup margin at 833 ps, so at 889 ps they read about 56 ps more than the +15.0 and +10.1 ps recorded, against 2% of the period (17.8 ps), and the release bars fail too.
     - low
     - The six configurations are recorded from the first clean release 2.0 run (``SIGNOFF_FLAGS=--record``) and ``runs/signoff.csv`` is committed. The rows of configurations that left the main line stay with release 1.3's commit.
     - The record item of the six runs, ``make release``.
   * - R20-8
     - One layout serves both grades, but ``make views`` writes the hand-off constraints of the 1.2 GHz grade only. An SoC that takes the 1.125 GHz grade is told to change four figures by hand (integration notes, Release 2.0), so its constraint files are neither built nor checked.
     - low
     - The view step writes the constraint files of both grades from the one post-ECO database, the 1.125 GHz set under names of its own, with the grade given to the constraint writer alone.
     - ``make views`` and ``make test-views``, which checks that the two sets differ only in the figures that follow the period.
   * - R20-9
     - The port-budget comment of both 1.2 GHz tile configurations still says that the broadcast leaves 550 ps of the 889 ps cycle. At 833 ps the tile keeps 256 ps for its input paths after uncertainty, not 312 ps.
     - low
     - The comment gives the 550 ps against the period of each grade.
     - None (a comment).

Release 2.0.1
-------------

Three faults of the delivered release 2.0 and three of the flow that the
release 2.0.1 clean runs showed. Each row's run is the release 2.0.1 clean run
at commit 02375be unless it names another.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 20
     - A phase that waits in the fabric reset was dropped at the end of its fifth cycle in reset, so ``hreadyout`` rose in the sixth, one cycle past the bound of Resets and of AHB-Lite's ``HREADYOUT`` high in reset: the age register's bit 3 is set only after four cycles waited.
     - medium
     - ``stale`` reads bit 2 of a three-bit age, so the edge that ends the fourth cycle waited drops the phase.
     - ``test=error_resets +seed=9`` of the locked bench, which failed on release 2.0's register file (write of 0x006, 4 cycles waited in reset, ``hreadyout`` 0 where 1 is expected) and passes; bench and gatesim of the top configurations.
   * - 21
     - ``bcast_first_x`` and ``bcast_first_y`` crossed the strip at 14 bits, through the vector stepper's record, the feeder and both broadcast copies, to every tile, which reads bits 2:0 alone; bits 13:3 fed a simulation assertion (22 bits, about 110 top registers and their repeaters).
     - low
     - The fields are 3 bits from the stepper's record to the tile's input register. The tile takes the footprint offset modulo 8, and its assertion sees an offset of 7 only.
     - The tile's structure check with no unread-input allowance on those ports: it lists the 22 upper bits on release 2.0's floorplan netlist (``runs/excerpts/structure_bcast.txt``) and passes in the tile configurations; costs bit-exact in bench and gatesim, and the tile unit bench.
   * - 22
     - The top configurations allowed constant outputs and unread inputs by bus name (``hrdata``, ``res_cost``, ``fetch_data``, ``haddr``, ``htrans``, ``hwdata``), which the structure check reads as every bit, so a tied ``res_cost[3]`` or an unconnected ``fetch_data[50]`` passed. The layout tool's allowance for tile pins without a timing arc matched every ``cost_value`` pin.
     - low
     - Each allowance names the bits that its reason gives; ``hsize``, ``hburst`` and ``hprot`` stay whole. The layout tool's allowance names ``cost_value[24]`` to ``cost_value[31]``.
     - The top's structure check on a copy of the frozen top's DEF with ``fetch_data[50]`` left unread fails with the new configuration and passes with release 2.0's (``runs/excerpts/structure_top_bits.txt``); the structure check of every configuration, whose ``listed`` item fails on a name that matches no finding.
   * - 23
     - The top's chain restitch compared each flop with synchronizer first-stage patterns whose escaped brackets Tcl's list parsing removed, so ``request_sync[0]`` and ``acknowledge_sync[0]`` of the configuration copy were never recognised. On the first release 2.0.1 layout the fabric chain ended on ``request_sync[0]``, whose first stage then fed ``scan_out[35]``, and sign-off's crossings check failed.
     - medium
     - The patterns are braced list elements, and the clock-tree stage stops where a pattern matches no scan flop.
     - Crossings of every top configuration; the new stop fails on the old list and passes on the new one, which matches all seven first stages (placed top of commit f0502ef).
   * - 24
     - The spare clusters were chosen at global placement alone. A register that global placement left over a tile counted at the nearest bin with rows, and legalisation put ``u_config_copy.holding[2]`` 44.5 um from every cluster, beyond the top's 40 um.
     - low
     - After legalisation the placement stage judges the reach again on the legal places, adds clusters where a register lies over 39 um (19 um in the tile) from every cluster, legalises again, and stops the flow if a register is still beyond the bound.
     - The spare check of the frozen and post-ECO top, which failed on the 02375be run at 44.2 um; ``make test-spare-cover``, which fails on that run's placed top and passes on the same global placement placed at commit 6db4a1c (``runs/excerpts/spare_cover_probe.txt``).
   * - 25
     - Since the layout tool's allowance named each ``cost_value`` bit (row 22), the top's layout flags held commas, and the view rules expanded them inside an ``eval``, so each comma split their inner calls into more arguments. The top's abstract session got a command line with an unmatched quote, and ``make views`` failed, with the model check and the integrator run behind it. CI builds no top view.
     - medium
     - The top's flags reach the view rules by name and expand in the recipes alone.
     - ``make views`` failed in the clean run at 6db4a1c (``unexpected EOF while looking for matching``) and passed on the same builds at 7b0bdcd, as did ``test-views``, the model check, the integrator run and their tests at 30562f9 (``runs/excerpts/clean_release_2_0_1_6db4a1c.txt``).
