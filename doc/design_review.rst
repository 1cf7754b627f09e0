Design review
=============

The plan was reviewed before design work by working concrete cases through
it: ordinary operation, limits and mode changes, and budgets. A second
reading of the plan added cases R1 to R6. Each row gives the failing case,
its severity, the fix in the plan or the specification, and the test or run
that covers it. Bench runs are named by their plusargs (see the test plan
in ``tb/README.rst``).

Plan review
-----------

== ============================================ ======== ============================================ ===================================
No Failing case                                 Severity Fix                                          Test or run
== ============================================ ======== ============================================ ===================================
1  Admission by control-point vectors lets a     high     Admit by the rounded subblock vectors at the  ``test=review`` (16 x 32 case),
   footprint leave the 16 x 16 region: a                  four corner subblocks, within 46/16 of the    ``test=random`` (bound and mixed
   16 x 32 four-parameter CU with members one             first candidate; region five samples above    models); the tile's footprint
   sample off spreads 4.75 samples at the                 and left of the first candidate               assertion on every subblock;
   bottom                                                                                               model self-check
2  Candidates one a cycle make a dispatcher      high     ``cmd_last`` closes a group; a 16-entry       ``test=review`` (eight back to
   start 1 then 7; waiting hangs a step of                queue; tiles take the next candidate before   back within 8 cycles; a gap of 2
   five; costs held in tiles stall or lose a              the walk; a 16-entry collector, with room     cycles); ``test=backpressure``
   cost under ``res_ready`` low                           reserved at group start                       (5,000 cycles low)
3  Nothing frees a buffer; enables, geometry     medium   ``cmd_release`` frees a buffer after its      ``test=review`` (third load
   or ``hresetn`` can change a group in flight            group's walk; geometry copied at load end;    waits); ``test=enables``;
   and hang the result port                               enables read once per group                   ``test=resets`` (``hresetn`` and
                                                                                                        geometry writes mid-walk)
4  A synchronizer of scan flops keeps ready      medium   DFFASRHQNx1 synchronizers, the only           ``test=resets`` (``rst_n`` 0.2 ns
   outputs high for three edges after reset               non-scan flops, bypassed in test mode;        after an edge); the scan shift
   assertion, so commands are lost                        ready outputs gated by the domain reset       simulation; the four-state reset
                                                                                                        simulation
5  A waiting controller leaves about 40 idle     medium   Sustained rate per CU shape stated in the     ``test=workload`` figure
   cycles a step; 768-beat loads bound small              specification; throughput measured with the
   CUs                                                    queue never empty
6  The latency budget left 9 horizontal          low      Budget corrected to 23 cycles (29 with two    ``test=review`` latency case,
   outputs where a footprint in the last nine             lanes); a two-lane tile filters from its      ``test=workload`` figure
   rows leaves 12                                         input register
7  A 55 x 118 um tile holds 27,000 cells only    medium   Die about 790 x 131 um, tiles about           First tile synthesis and the
   at 0.139 um2 a cell                                    58 x 124 um, sized from the first             floorplan check
                                                          synthesis at 58%
8  The 2% top IR budget holds only with supply   medium   M9 feed on both long edges, at least 15% of   Top and tile IR runs (open)
   along both long edges and M8 straps at most            M9 a rail, M8 pitch at most 25 um over the
   25 um apart over the tiles                             tiles
9  A late SRAM clock pin leaves every SRAM       low      SRAM clock pins no later than their driving   FF hold report after the top's
   input short of its 50 ps hold at FF                    registers; about 700 hold cells budgeted      tree (open)
10 The kit's SRAM models merge writes, so a      low      Own SRAM models behind the wrappers           ``test=review`` refill case
   refilled buffer reads unknown data
== ============================================ ======== ============================================ ===================================

Second review
-------------

== ============================================ ======== ============================================ ===================================
No Failing case                                 Severity Fix                                          Test or run
== ============================================ ======== ============================================ ===================================
R1 Commands queued for a buffer's next CU pass   high     ``cmd_release`` closes its group and moves    ``test=random`` and
   admission against the old CU's geometry and            the buffer to released; later commands for    ``test=workload`` (commands for
   are scored against it after a refill                   it wait before admission until the next load  CU k+2 queued behind CU k's
                                                          and its geometry copy end                     release)
R2 An enable cleared between a group's closing   high     The enables are copied when a group takes     ``test=enables`` (clear between
   and its start leaves a member without a                its first member, and that copy closes,       closing and start)
   tile, and the result port hangs                        starts and runs the group
R3 An AHB address phase in the first cycle       medium   The address phase is captured by registers    ``test=resets`` (write in the
   after ``hresetn`` rises is accepted while the          not held in reset; its data phase waits with  first ``hclk`` cycle after
   register file is still in reset, and the               ``hreadyout`` low until the logic leaves      ``hresetn``, read back)
   write is lost                                          reset, then the access is performed
R4 The synchronizer output falls                 medium   Two ordinary flops follow the synchronizer;   Structure of
   asynchronously and reaches ready outputs               only their output resets registers and gates  ``rosehip_reset_sync``;
   and register inputs, so neighbours' flops              ready outputs; 2 cycles added to the          ``test=resets``
   can go metastable                                      minimum reset length
R5 Port delays have no stated clock reference,   medium   Port delays count from the mean arrival at    The timing check of port
   while the tree to the far tile is about                the port registers; the SoC clocks the        budgets in sign-off; the
   1.1 ns long                                            controller and fetcher at that arrival, which integration notes (figures open
                                                          the integration notes give per corner         until the tree is built)
R6 ``fetch_ready`` would depend on the offered   medium   A two-entry input buffer; ``fetch_ready``     ``test=review`` (third load
   beat's buffer field, 28 ps before it arrives           from its registered fullness; a beat for a    waits); the timing of
                                                          busy buffer waits at its head and blocks the  ``fetch_ready`` in sign-off
                                                          beats behind it
== ============================================ ======== ============================================ ===================================
