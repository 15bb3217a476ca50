Spare cells: first build of both levels
=======================================

Both levels were built again with the spare cells of the specification's section *Spare cells*, to see what the
spares do to placement, the clock trees, timing and sign-off before release 1.1 is built from a clean checkout.
The slice was built by ``make views-slice`` in the main checkout with the flow files that commit b7bcac5 holds,
and the top and the sign-off runs by ``make -j3 signoff`` in a clone of commit b2fff93 on the same build folder,
whose stamps found the slice unchanged. The clone was moved forward to later commits while the build ran (see *What the
build read*), so this is a trial and not the release build.

Spare insertion
---------------

The spares are created in the global placement step's hook, after the scan stitch. The first slice run stopped
the spares' supply pins from being joined, because global_connect skips dont_touch instances::

   [WARNING ODB-0383] spare_command_0_and2x2_0 is marked do not touch and will be skipped in global connections.

The step now joins the supplies first and sets dont_touch afterwards, and the slice was built again from the
start (13:15 to 13:35 UTC, 4 threads, 4.8 GB at most). The clusters came out as follows::

   [INFO FLW-0990] spares: 10 clusters, 120 cells within 24 um of every register      (slice)
   [INFO FLW-0990] spares: 29 clusters, 725 cells within 45 um of every register      (top)

With the tie cells the slice has 130 spares and the top 754: six clusters over the lookup and split control, six
over the rest of the key path, thirteen over the list, three over the control registers and one at the ring
node. ``make spares`` on the routed slice found every spare in its place with its inputs tied and its output
open, and its farthest register 21.9 um (Manhattan) from a cluster centre against the 28 um allowed. Each of the
five damaged variants failed as it must (a spare moved by four sites, an input disconnected, an output driving a
scan input, a spare removed, every cluster but one removed from layout and table)::

   spares: spare_row0_1_and2x2_0 stands at ('40.986', '33.480', 'R0'), the table says ('40.770', '33.480', 'R0')
   spares: spare_row0_1_and2x2_0/A floats
   spares: spare_row0_1_and2x2_0 drives 1 loads
   spares: spare_row0_1_and2x2_0 is missing
   spares: rows\[0\].u_row/written_word\[6\]$_DFF_P_ lies 109.6 um from the nearest cluster

The floorplan and scan check of CI counted the spare flops as scan flops on no chain (``FAIL 10 scan flops are
on no chain``), as did the scan flush and the scan description. All three now leave flops named spare\_ out of
the count.

Slice
-----

``signoff run signoff/lachute_slice.toml`` passed 28 checks and failed the record check on the cell area
(1,053.8 um2 against 1,030.3 um2 recorded, 2.3% over). The spares add 130 cells, and the slice's cell area grew
by 23.5 um2. A second whole run with ``--record`` gave SIGNOFF PASS and wrote the slice's rows of
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Slice, sign-off figures
     - Run 018
     - With spares
   * - setup, SS
     - +86.3 ps
     - +89.9 ps
   * - hold, FF
     - +14.3 ps
     - +1.4 ps
   * - cell area
     - 1,030.3 um2
     - 1,053.8 um2
   * - utilisation (``make slice-utilisation``)
     - 52.82%
     - 53.19%
   * - clock latency, skew, port skew (SS)
     - 146.5, 22.6, 7.5 ps
     - 148.4, 41.9, 26.4 ps
   * - wire
     - 48,599 um
     - 49,089 um
   * - IR drop
     - 0.60%
     - 0.52%

The slice's worst hold path runs from scan_in[3] through four hold buffers to the scan input of
rows[3].u_row/result_write[2], whose leaf (clkbuf_leaf_15_clk, 22 sinks, one of them a spare flop) carries a
balancing load and takes 69 ps at FF against about 30 ps for the other leaves. The tree builder balanced the
slice differently with the ten spare flops among its sinks, and the skew of the slice's own sign-off figure rose
from 22.6 to 41.9 ps (budget 60 ps). This trial does not separate the spare flops' share of that change from the
rest of the new placement.

Top
---

Synthesis was not run again (its inputs had not changed). The stage figures, in the flow's own timing:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 018
     - With spares
   * - placement: setup, instances, cell area
     - -144.3 ps, 65,132, 8,344.3 um2
     - -53.9 ps, 65,882, 8,440.3 um2
   * - clock tree: setup, hold, instances
     - +18.6, +4.8 ps, 68,018
     - +18.7, +9.6 ps, 68,697
   * - global route with repair: setup, hold
     - -77.9, +8.4 ps
     - -74.4, +9.6 ps
   * - detailed route: violations by pass
     - 17,174, 2,183, 1,483, 60, 6, 6, 0
     - 17,715, 2,147, 1,677, 38, 3, 3, 0

In the tree step the ring_clk flops came out from 170.3 to 235.6 ps (run 018: 169.4 to 216.5 ps), with the ring
cluster's two spare flops on ring_clk, and the slice's tree latency in its model from 127.4 to 132.2 ps.

The top's detailed route was held stopped (SIGSTOP) from 14:35 to 15:29 UTC, while the trial of run 019 used
25 GB, so that the two routes did not overlap.

The timing ECO added 99 cells and resized 31 (run 018: 70 and 31), rerouted every net to 0 violations, and the
slew pass sized 17 drivers and rerouted 34 and 883 nets to 0 violations::

   [INFO FLW-0960] eco: after ECO, slow setup WNS 22.6 ps, TNS 0.0 ps, 0 endpoints
   [INFO FLW-0960] eco: after ECO, fast hold WNS 6.3 ps, TNS 0.0 ps, 0 endpoints
   [INFO FLW-0976] eco: slow corner, setup 21.1 ps, hold 10.4 ps
   [INFO FLW-0976] eco: fast corner, setup 224.8 ps, hold 5.3 ps

The routed top held every spare where the table written after placement puts it (``make spares``: 754 cells,
farthest register 41.5 um from a cluster centre against 50 um).

Project checks on the top
-------------------------

``make signoff`` ran the project's checks beside the top's sign-off run. SLVT share 17.43% of the top's cells
(11.33% with the slices), both spare checks, the scan flush of 96 chains with the scan description, and the
four-state reset check passed. The flat timing passed everything but the skew, at every corner::

   flat_timing: insertion delay 309.8 to 407.0 ps (earliest early arrival 263.4 ps) over 12661 sinks, limit 595 ps
   flat_timing: MISS skew 97.2 ps over the base limit of 90 ps
   flat_timing: MISS skew 94.4 ps over the base limit of 90 ps        (TT, 225.9 to 320.3 ps)
   flat_timing: MISS skew 96.4 ps over the base limit of 90 ps        (FF, 181.2 to 277.7 ps)

Run 018 had 76.7, 73.5 and 71.5 ps. The arrival of every sink at SS was written for both builds (flat timing
with FLAT_ARRIVALS, an option added for this reading) and grouped by gated branch and slice:

.. list-table::
   :header-rows: 1

   * - Sinks at SS (late arrival, ps)
     - Run 018
     - Run 020
   * - stash g_level[1].g_entry[1], 96 flops
     - 357.2 to 391.1
     - 357.8 to 407.0
   * - stash g_level[2].g_entry[1], 112 flops
     - 327.8 to 371.8
     - 309.8 to 352.2
   * - stash g_level[2].g_entry[3], 112 flops
     - 320.5 to 368.2
     - 331.9 to 382.2
   * - other top flops and macros
     - 320.9 to 397.2
     - 332.4 to 387.0
   * - spare flops on clk, 56
     -
     - 349.5 to 383.4
   * - each slice, 642 sinks
     - 39.5 ps of spread
     - 53.4 ps of spread
   * - the four slices' earliest sinks
     - 323.8 to 351.9
     - 323.1 to 347.6

Two changes add up to the miss. Inside the slice the sinks spread 14 ps more than in run 018, which is the
slice's own skew going from 22.6 to 41.9 ps with the spares. At the top, the stash branches behind two clock
gates moved about 16 ps later and 18 ps earlier as a whole, while their own spreads stayed near those of run 018
(42 to 50 ps in the widest branches in both builds). The tree step had put those two gates 23 ps apart (feeds at
225.7 and 202.6 ps against targets of 218.7 and 210.0 ps) on the placement estimate. The spare flops lie inside
the window and set neither extreme.

Read from each slice's earliest sink, the slices' clock pins arrive about 24.5 ps apart here and 28.1 ps apart in
run 018, against the specification's 10 ps
between the four slices (section Clocks). That budget was already missed in release 1.0 and no check reads it;
the flat skew target, which it serves, passed there.

Top sign-off
------------

``signoff run signoff/lachute.toml`` (from ``make signoff``, 17:17 to 18:00 UTC) passed 29 checks and failed the
record check on one figure::

   FAIL  record       17 of 18 items passed, 0 s
           fail exceptions: 16, recorded as 15 (within 0.02)
   SIGNOFF FAIL lachute (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The sixteenth exception is the shift mode's disabled SE check of the clock gates, which the new shift
constraints bring. Every other check passed, slack, electrical, clocks, drc, lvs, rtl and equiv among them, and
the levels check read the slice's passing run.

.. list-table::
   :header-rows: 1

   * - Top, sign-off figures
     - Run 018
     - Run 020
   * - setup, func, SS
     - +5.9 ps
     - +19.1 ps
   * - hold, FF
     - +5.2 ps
     - +5.3 ps
   * - setup, shift, SS
     - +389.9 ps
     - +381.0 ps
   * - cell area, placed cells
     - 9,003.8 um2
     - 9,070.7 um2, 63,271
   * - wire
     - 474,687 um
     - 474,324 um
   * - power, IR drop
     - 299.94 mW, 1.918%
     - 300.24 mW, 1.920%
   * - clock-pin slew at TT
     - 43.1 ps
     - 36.8 ps
   * - timed endpoints, exceptions
     - 43,792, 15
     - 43,796, 16

``signoff run signoff/lachute.toml --only exceptions --record`` then renewed that check's figures in
runs/signoff.csv.

Revision
--------

So that the revision could be seen in this session, it was started by hand beside the top's sign-off run (the
pairing of run 018, which ``make signoff`` no longer makes): ``make eco-revision`` in the clone, with the top's
stages held by ``make -o`` so that the clone's newer shift constraints could not rebuild the top. Its first
route met DRT-1231 on a pin that the router was not asked to reach, and the new stop-and-rerun handled it::

   [ERROR DRT-1231] Pin u_list/u_engine/u_merge/search_prefix\[19\]$_DFFE_PP_/SI does not have access point
   [ERROR FLW-0986] eco: DRT-1231 on pins of u_list/u_engine/u_merge/_02188_, listed in .../eco_revision_drc_unreached.txt; run the stage again to route them from their global routes
   eco: the route stopped on DRT-1231, running the stage again
   [INFO FLW-0989] eco: wires of 1 of 1 nets listed in .../eco_revision_drc_unreached.txt removed
   [INFO DRT-0199]   Number of violations = 3892.
   [INFO FLW-0968] eco: 0 routing violations
   [INFO FLW-0976] eco: slow corner, setup 23.5 ps, hold 10.5 ps
   [INFO FLW-0976] eco: fast corner, setup 148.9 ps, hold 1.8 ps

This is the first time that the error met a route of the top without being forced, and the second run routed
clean (17:17 to 18:06 UTC for both runs, 28.7 GB at most). The enable split found 76 loads on the streamer's
gate this time and made three bands. The stage's own hold at FF is +1.8 ps (run 018: +5.2 ps), thinner than any
figure so far.

The session's own make, held stopped (SIGSTOP) while the revision ran by hand, started the revision a second time
when it was let go, because it had already found the stage's stamp newer than its marker. It was ended, and the
marker of the finished revision put back by hand. Two make invocations on one build folder are not safe, and the
release build must not be run that way.

The exceptions check alone with ``--record`` (18:02 to 18:23 UTC) passed and wrote the top's new exception count
to runs/signoff.csv. The revision's rows were not renewed, because its whole sign-off did not run in this trial.

On the revision, ``signoff run signoff/lachute_eco.toml --only slack,electrical,clocks,frozen`` passed all four
(setup +19.0 ps at SS, hold +6.6 ps at FF, shift hold +6.6 ps), and ``make eco-checks`` gave: 429 of 69,392 top
instances touched (0.62%), largest clock-arrival change 3.96 ps at SS and 3.99 ps at FF, slices equal (the new
comparison of what each revision holds), spares in place, scan flush of 96 chains passed. Its flat skew was 95.3,
91.3 and 93.2 ps. The check held the revision to the base's 90 ps, although the specification allows the
revision the whole 100 ps requirement, and it now uses 100 ps for the revision.

What the build read
-------------------

The slice and the top's stages through the final step ran from the flow files of b2fff93 (the clone's stamps
were computed when the build started). The clone was moved forward during the build to take the checks and the
shift constraints of the later commits, so the sign-off runs read the new shift constraints, and the project's
checks and the revision ran from the later scripts (the DRT-1231 rerun among them). The shift constraints are an
input of the top's synthesis stamp, so a release build from a clean checkout builds everything again.

Not run: the revision's whole sign-off, ``make views`` and the view checks on this build, and any build from a
clean checkout.
