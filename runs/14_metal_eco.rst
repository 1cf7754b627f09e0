Release 1.3: the ERROR response as a metal-only ECO
===================================================

Release 1.3 answers the AHB-Lite ERROR response to an unmapped word and to a
write of IDENTITY or STATUS (Rosehip-PROF specification, Release 1.3: ERROR
response). It is release 1.2's post-ECO tile with release 1.2's post-ECO top
changed in metal and vias up to M5, on the spare cells that release 1.2
placed. This record covers the development build of commit eab8c0b's
sources; the figures come from ``make metal-eco``, ``make metal-eco-timing``,
``make metal-eco-hclk`` and the sign-off runs named in each table.

The patch
---------

The RTL change is ``eco/rtl.patch`` (one register, ``response_second``,
and three equations in the register file), and ``eco/error_response.v``
writes the same change in the spares' types on the nets of release 1.2's
post-ECO top. A first plan put the ``hreadyout`` gates in cluster c12, 78 um
away across tile 0, whose obstructions cover M1 to M5. The review
(doc/design_review.rst, R13-1 to R13-3) found that those nets would run
about 130 um from weak spare gates and break the 320 ps slew limit at SS.
Two identities moved every logic gate into cluster c10, beside the
register file: ``first`` and ``response_second`` are never high together, so
``hresp`` is XNOR(``first``, QN) and ``hreadyout`` is one AOI22. The true
outputs of ``phase_active``, ``phase_write`` and ``hreset_n`` are taken from
existing inverters, which saves three spare inverters for delay.

The ECO script (``flow/metal_eco.tcl``) took the spares in patch order,
each the free spare of its type nearest to the nets that it joins:

.. list-table::
   :header-rows: 1

   * - Patch cell
     - Function
     - Spare
     - Distance (um)
   * - ``eco_select_read_only`` NAND2
     - IDENTITY or STATUS selected
     - ``spare_c10_nand2_3``
     - 6.40
   * - ``eco_select_low`` NAND2
     - TILE_ENABLE or GEOMETRY0 selected
     - ``spare_c10_nand2_1``
     - 6.61
   * - ``eco_select_none`` NOR2
     - none of the first four selected
     - ``spare_c10_nor2_1``
     - 0.32
   * - ``eco_decode`` AOI22
     - ``~bad``
     - ``spare_c10_aoi22_1``
     - 6.80
   * - ``eco_live`` NAND2
     - ``~(phase_active & hreset_n)``
     - ``spare_c10_nand2_2``
     - 9.45
   * - ``eco_error`` NOR2
     - ``error``
     - ``spare_c10_nor2_2``
     - 0.46
   * - ``eco_response`` SDFHx1
     - ``response_second``, on ``clknet_leaf_2_hclk``
     - ``spare_c10_flop_1``
     - 8.38
   * - ``eco_first_gate`` OAI22 (as NAND2)
     - ``~first``
     - ``spare_c10_oai22_1``
     - 11.24
   * - ``eco_first`` INV
     - ``first``
     - ``spare_c10_inv_3``
     - 1.22
   * - ``eco_first_delay_1``, ``_2`` INV
     - delay on D for hold
     - ``spare_c10_inv_4``, ``spare_c10_inv_1``
     - 0.16, 1.65
   * - ``eco_hresp`` XNOR2
     - ``hresp``, into port buffer ``_33281_``
     - ``spare_c10_xnor2_1``
     - 12.89
   * - ``eco_busy`` INV
     - ``~`` release 1.2 ``hreadyout``
     - ``spare_c10_inv_2``
     - 5.95
   * - ``eco_ready`` AOI22
     - ``hreadyout``, into port buffer ``output8911``
     - ``spare_c10_aoi22_2``
     - 4.85
   * - ``eco_scan_delay`` BUF
     - scan link in, first half
     - ``spare_c10_buf_1``
     - 1.61
   * - ``eco_scan_return`` BUF
     - scan link in, second half
     - ``spare_c12_buf_1``
     - 74.57

Sixteen spares are used, fifteen of the seventeen cells of c10 (all but its
ties) and c12's buffer. The first patch fed the flop's scan input through
c10's buffer alone and missed hold by 14.3 ps at FF (``make
metal-eco-timing``), since every spare of c10 then served the response. The
link now runs to c12's buffer and back, 126 and 131 um round tile 0, and has
82.5 ps of hold at FF.

Nets and masks
--------------

The ECO routes again exactly the 32 nets whose pins change: the 16 new nets,
the five phase-select outputs, ``phase_write`` and ``phase_active`` (true
polarity), ``hreset_n``, release 1.2's ``hreadyout`` (``net8911``), the
chain's old last output (``_04263_``), ``clknet_leaf_2_hclk``, the fabric
scan enable (``net5712``), the tie that fed ``hresp`` (``net9262``) and the
tie nets of c10 and c12. Sign-off's ``nets_rerouted`` reads 32 against the
goal of 32 derived from the patch. The new wiring is 11 um on M2, 11 um on
M3, 250 um on M4 and 243 um on M5, with 560 vias, and nothing on M6 or
above. The other 30,028 nets keep their wiring byte for byte (the ECO
script's own check), and sign-off's frozen check holds base layers, ports,
pins, outline, the clock tree (except the used spare flop) and every layer
from V5 up. The masks that change are V1 to M5, and M1 through the landing
pads of new V1 vias alone (a frozen check that also held M1 failed on those
31 pads, so M1 is left out of the held layers).

The fabric chain (``scan_in[35]``) gains the response register at its tail:
``u_config_copy.holding[32]`` feeds its scan input through the two
buffers, and its QN drives ``scan_out[35]`` through the port buffer that the
old last flop drove. The chain grows from 114 to 115 registers and becomes
inverting.

Timing
------

``make metal-eco-timing`` times every path through the patch at FF in both
modes on OpenROAD's own extraction of the routed wires (an estimate, before
sign-off extracts them):

=============================================== ============ ============
Path                                            Hold FF (ps) Setup (ps)
=============================================== ============ ============
Worst into the flop's D (``phase_select[4]``)   +22.8
Scan link into the flop                         +82.5        +1,849.8
Flop to ``scan_out[35]``                        +23.7
Flop to ``hresp``                               +37.5
Flop to ``hreadyout``                           +52.4
Worst setup through the patch, at FF                         +819.6
=============================================== ============ ============

``make metal-eco-hclk`` times ``hclk``'s path group of each post-ECO top on
its own sign-off run's parasitics:

========= ====== ================ ================ =================================
Corner    Check  Release 1.2 (ps) Release 1.3 (ps) Worst path
========= ====== ================ ================ =================================
SS func   setup  +414.3           +418.8           ``hready`` to ``phase_active``
FF func   hold   +9.2             +9.2             ``holding[42]`` to ``holding[43]``
                                                   scan input
SS shift  setup  +3,414.3         +3,418.8         as func
FF shift  hold   +9.2             +9.2             as func
========= ====== ================ ================ =================================

The new register's clock arrives at 192.3 ps at SS and 127.5 ps at FF, against
188.9 to 192.1 ps and 125.3 to 127.3 ps at the seven AHB-Lite phase
registers, so the port budgets that count from their mean arrival are
unchanged. Sign-off's worst figures of the whole top are release 1.2's:
setup +15.02 ps at SS and hold +7.48 ps at FF, both on ``clk``.

Sign-off
--------

Both release 1.3 configurations were run on the development build, each
with ``--record`` (runs/excerpts/release_1_3_dev.txt):

* ``rosehip_tile_metal_eco`` (the release 1.2 post-ECO tile under the
  patched RTL and bench): SIGNOFF PASS, 28 checks. Its figures equal the
  post-ECO tile's (setup +10.07 ps at SS, hold +6.29 ps at FF).
* ``rosehip_metal_eco``: SIGNOFF PASS, 30 checks, among them frozen (14
  items), equiv and rtl against the patched RTL, bench (12 runs), coverage,
  mutants (100% and 95%), gatesim, drc, lvs, levels and the goals (cells
  added, removed, resized and moved 0, nets rerouted 32 of 32).

The release bars (``signoff run --release``, the pair as ``make release``
runs it) on the same build, with the record compared, gave SIGNOFF PASS
``rosehip_tile_metal_eco`` (29 checks) and SIGNOFF PASS ``rosehip_metal_eco``
(31 checks).

A first run of the top, started beside the tile's first run, failed power,
IR drop and levels because the tile's report did not exist yet, and record
because neither configuration had a row. The tile's first run failed record
alone. Both were run again in order. Before these, a tile run stopped at
the design check, because the testbench patch then listed 14 runs and the
sign-off command takes at most 12 (``bench/runs: 14 runs (at most 12)``);
``error_bursts`` and ``error_resets`` now run with one seed each.

========================== ================ ================
Figure (sign-off)          Release 1.2      Release 1.3
========================== ================ ================
Setup at SS (worst, clk)   +15.02 ps        +15.02 ps
Hold at FF (worst, clk)    +7.48 ps         +7.48 ps
Static IR drop             0.795%           0.795%
Power at TT, workload      148.474 mW       148.475 mW
Leakage at TT              1.3283 mW        1.3283 mW
Logic cells                18,585           18,737
Wire on M2 to M5           298,242 um       298,624 um
Wire on M6 and M7          394,070 um       394,070 um
========================== ================ ================

The logic cell count follows the reference netlist (``files.synth``): the
patched RTL synthesises to 151 more cells than release 1.2's, while the
layout adds none (cells added 0).

Own checks
----------

Every own script that judges the top also judges the metal-ECO top
(``make metal-eco-checks``), and each passed on this DEF (sha256
``ed4667f3...``): the scan shift (36 chains, the fabric chain 115 registers,
inverting, the used spare flop 115th), the four-state reset on the
netlists, the Vt report (counts and leakage equal to release 1.2's), the
spare check (16 in use, every other spare still tied, reach 38.2 um), flat
timing (+10.1 ps setup at SS, +7.5 ps hold at FF), clock skew (55.1 and
51.1 ps), the views, the model check (``hresp`` now has arcs; minimum
period 874.07 ps against sign-off's 873.98 ps) and the integrator run
(``hresp`` budgeted, +583.2 ps setup at SS, +57.6 ps hold at FF). ``make
check-gate-bench`` runs the ERROR runs on the ECO netlist with every tile's
netlist, and each passed; on release 1.2's netlist each fails at its first
erroneous access.

The top's hold cells were counted again: release 1.2's post-ECO top holds
1,114 (520 HB1, 104 HB2, 347 HB3, 140 HB4 and 3 BUFx2), against 1,308 in
release 1.1, and the metal ECO adds none.

What is not covered
-------------------

* These are development runs. The one clean ``make signoff`` of all six
  configurations at a single commit, with every own script in the same run,
  and ``make release`` after it ran later, at commit 7e8d76d
  (runs/15_clean_release_1_3.rst), and gave the same layouts and figures.
* The sign-off command's mutant draw placed none of its 50 mutants in the
  ERROR logic. Eleven hand-made mutants of the patched register file were
  each caught by the new runs (tb/README.rst, Release 1.3 runs); none is
  planted by the command.
* The reset check on the netlists holds ``hready`` high while ``hresetn``
  is asserted. Without it, release 1.2's own netlist stays unknown at
  ``hreadyout``, because the unknown loops from ``hreadyout`` through the
  bench's ``hready`` and back, where the RTL resolves it.
* The integrator run's worst AHB output, ``hrdata[2]``, moved from +521.4 to
  +503.5 ps of setup at SS, and its hold from +53.5 to +56.0 ps. ``make
  metal-eco-hclk`` traces the port in both builds on their sign-off
  parasitics (run on the development build after commit 7e8d76d, func SS):
  the path starts at ``u_register_file.phase_select[4]`` (GEOMETRY1), whose
  QN net gains the patch's select-decode input as a third load (1.6 to
  2.7 fF). Its clock-to-output grows from 90.3 to 101.1 ps and its slew from
  41.9 to 54.2 ps, which costs the inverter after it 4.8 ps more; the port
  arrives at 725.1 ps against 706.9 ps (slack +507.3 against +524.9 ps in
  the top's own timing). Every later stage is unchanged within 1.5 ps.
* The spare check reads the ``dont_touch`` flags from release 1.2's listing,
  because the ECO writes no listing of its own.
* With ``make ci`` carrying the release 1.3 configurations' bench, coverage
  and mutants, CI takes longer than its 20-minute aim (see README).
