Request tables: sign-off in the main build
==========================================

The request-table RTL (commit f8f87c5) was carried from run 023's routed trial through the timing ECO, final, a
whole sign-off run of the slice and of the base top, and the revised floorplan, in the main checkout's build
folder. This is not a release build: the build folder was not empty, and its stages ran over several make
invocations. A build from a clean checkout into an empty folder was started and stopped, as told under
`Clean checkout`_.

Clean checkout
--------------

A fresh clone of commit ea41c97, with build linked to an empty folder under /var/cache, ran ``make -j3 signoff``
from 03:19 UTC. It gave SIGNOFF PASS for the slice::

   SIGNOFF PASS lachute_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and was stopped at 05:37 during the top's global route, for three reasons found on the main build while it ran:

- At ea41c97 the timing ECO left the top at -37.1 ps of setup at SS on two scan input paths (run 023, Timing
  ECO). The mend (commit f3f9eac) was pulled into the clone before its ECO stage, but the ECO stamp had been
  computed at the start, so the stage would have run a script that its stamp did not name.
- runs/signoff.csv held release 1.1's figures, so the record check of the top and of the revision would have
  failed in that build (cell area 9,070 um2 recorded against about 11,500 um2 now, 60,977 synthesised cells
  against 78,023). The record has to be written from a build of the new RTL first.
- Beside the main build's ECO the clone's stages ran at about half of run 022's pace (the top's clock tree took
  31 minutes against 13, and its global route had not ended after 50 minutes against 34); at that pace it would have ended after the time left.

The release build from a clean checkout is still to be done.

Main build
----------

Stages, in the main checkout (top on 12 threads):

1. ``make eco-top final-top`` at ea41c97, stopped during the ECO's route once its setup repair had changed nothing
   (run 023, Timing ECO).
2. ``make eco-top final-top`` at f3f9eac: the ECO with the straightened scan input chains; its slew pass stopped
   twice on DRT-1231 and make stopped.
3. The slew pass's third run, by hand with make's own command; then ``touch build/lachute/eco.done`` and
   ``make final-top``. The recipe now makes the third run itself (commit c8273eb).
4. ``signoff run signoff/lachute_slice.toml -j 4`` beside steps 2 and 3 (the slice build is the one that run 022's
   figures came from, built again in this folder from the same files).
5. ``make eco-revision`` at c8273eb and, beside it, the top's project checks (``make vt-share slice-utilisation
   flat-timing scan-flush reset-xcheck spares``); ``make spares`` failed on release 1.1's spare table, so
   ``make spare-tables`` wrote it again and ``make spares`` passed (commit a8cf58e).
6. ``signoff run signoff/lachute.toml --record -j 8``, which wrote the top's rows of runs/signoff.csv.
7. A copy of the revision stage's script at 7c94fa9 that ends before its route, then ``make eco-revision`` at
   7c94fa9 beside step 6, with its OOM score raised. Its detailed route (30.7 GB) and the sign-off run's routing
   check (9.4 GB and 6.5 GB) left 350 MB of the machine's 47 GB free at 08:47, so the revision was stopped in its
   first routing pass. The Makefile's order under ``make signoff`` (the revision after the top's sign-off run)
   stands for this reason.

Timing ECO and final
--------------------

The ECO, its slew pass and their DRT-1231 stops are told in runs record *Request tables: synthesis and placement
trials of the top*, section Timing ECO. The slew pass's third run ended at +2.7 ps of setup at SS and +5.8 ps of
hold at FF in its own timing, with 0 router violations, and ``make final-top`` wrote the GDS.

Project checks on the base
--------------------------

``make vt-share slice-utilisation flat-timing scan-flush reset-xcheck spares`` passed but for the spares, which
failed on release 1.1's table (1,040 findings) and passed on the table written again from this layout::

   vt_share: lachute: SLVT 19.52%, within the limit of 25%
   vt_share: lachute with 4 x lachute_slice: SLVT 13.72%, within the limit of 25%
   slice_utilisation: utilisation 53.19% against 52% to 54%
   flat_timing: insertion delay 338.9 to 420.7 ps (earliest early arrival 288.4 ps) over 14938 sinks, limit 595 ps
   flat_timing: skew 81.8 ps, limit 90 ps (requirement 100 ps less 10 ps kept for the ECO)
   flat_timing: slice clock pins from 242.4 to 248.1 ps (5.7 ps apart), limits 300 ps and 10 ps apart
   flat_timing: ring_clk skew 40.8 ps, limit 90 ps
   scan_flush: PASS 96 chains of lachute
   reset_xcheck: PASS
   spares: 39 clusters; farthest of 12586 registers is u_list/u_engine/u_insert/homeless\[96\]$_DFFE_PP_, 31.4 um from list_8 (Manhattan, at most 50 um)

(slow corner; the skew was 81.6 ps at TT and 81.4 ps at FF, the slice clock pins 1.7 ps apart at both). Flat
timing's worst setup path is the ECO's (+2.7 ps to u_list/u_engine/u_merge/search_target[1]); its worst hold
path at SS is +24.7 ps.

Sign-off
--------

The slice's run in this build gave the same figures as the clean checkout's, but for the bench's run time::

   SIGNOFF PASS lachute_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The base top's run (``--record -j 8``, from 08:14 UTC) failed the clocks check::

   FAIL  clocks       14 of 16 items passed, 3099 s
           fail slew/func/TT: 61.249 ps (at most 60), u_list/u_engine/u_stash/g_level[2].g_entry[0].prefix[15]$_DFF_P_/CLK; 5 of 12664 pins over
           fail slew/shift/TT: 61.249 ps (at most 60), u_list/u_engine/u_stash/g_level[2].g_entry[0].prefix[15]$_DFF_P_/CLK; 5 of 12664 pins over

and passed placement, size, grid, structure, design, equiv, parasitics, electrical, slack, corners, lvs,
crossings, power, coverage, bench, routing, macros, ir, gatesim, exceptions, constrained, sdc and drc before this
record was written; mutants, rtl, goals and levels had not reported. The branch behind that stash entry's clock
gate was not traced. The clock trim sizes the gates' feed buffers on the routed wires for arrival and does not
check the slew at the sinks below them.

Revised floorplan
-----------------

At c8273eb the revision routed clean (the stage's own timing: setup -55.2 ps and hold +24.6 ps at SS, setup
+131.9 ps and hold +6.0 ps at FF) but report_valid missed its budget. A timing session on its database showed the
report_valid register (SDFHx1) driving 7 loads, 18.6 fF, at 236 ps of slew and 159.4 ps from its clock: the
setup repair from report_ready had cloned three of the enable gates that read the register (clone15098,
clone15099, clone15103), and the repair does not see register paths. Commit 7c94fa9 puts every load of the
register but its port path's inverter behind a BUFx4f ahead of the repair. Run to the placed repair, that
stage printed::

   [INFO FLW-0998] eco: u_list/u_out/_0876_ keeps report_valid's register, 3 loads moved behind eco_valid_buffer15096
   [INFO FLW-0977] eco: setup repair added 11 cells, resized 75, removed 0

and on the placement estimate report_valid had +55.3 ps (-54.3 ps before the change, which the route then
matched at -55.2 ps), the register driving 4.0 fF at 83.6 ps from its clock; the worst setup endpoint of clk was
+26.1 ps. Its routed run was stopped for memory (step 7), so the revision is neither routed with the change nor
signed off, and runs/signoff.csv keeps release 1.1's rows for lachute_eco.

What is left
------------

The base's clock slew at TT, the revision's route and sign-off with commit 7c94fa9, the record of the revision,
the release build from a clean checkout into an empty folder, the hand-off views and the integration guide.
