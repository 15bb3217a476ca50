Release 1.1 build from a clean checkout
=======================================

Release 1.1 (spare cells in both levels, the clock trim in the timing ECO, and the corrected hand-off views) was
built by one ``make -j3 signoff`` from a fresh clone of commit c24afac into an empty build folder, and its views
were written and checked on that build in the same clone.

How it ran
----------

1. ``git clone`` of the repository at c24afac into /work/release11b (beside the locked limits, so that every
   sign-off run compares them), build linked to an empty folder under /var/cache, and ``make -j3 signoff`` under
   GNU time, from 04:25:04 UTC. A sampler summed the resident memory of every process of the invocation's session
   every 20 s, and read the machine's used memory beside it.
2. In the same clone, with no second make on the build folder, ``signoff run signoff/NAME.toml --release -j N
   --out build/signoff/release_NAME`` for each level once its layout was written. Each has a folder of its own,
   so the build's own sign-off runs (build/signoff/NAME) were not touched.
3. In the same clone, as each revision's layout and sign-off inputs were written: ``make views-base`` and
   ``make views-eco`` (with ``-o`` on the stage targets that they name, so that nothing but build/views is
   written), ``make views-stock-timing`` for each revision, ``make views-models views-models-damaged
   views-stock-timing-damaged``, ``make images`` and ``make vt-share TOP_ODB=build/lachute_eco/6_final.odb``.
   Of these, only ``make views-base`` (2.7 GB at most) and the base's stock-timing sessions ran beside the
   revision's detailed route.

A first attempt of this build, from a clone of commit fff1995, was cut off during the revision's detailed route
when its session ended. It had reached the same results as run 021's second trial at every stage that it
finished (the top's timing ECO with 82 cells added and 38 resized; SIGNOFF PASS for the slice with 28 checks and
for the top with 29 checks, the build's own runs in a clone without the locked limits beside it; the top's
project checks with exit status 0). Its record is this
paragraph only; no figure below comes from it. The two commits after fff1995 that this build includes, f208279
(the shift constraints leave the spare flops' SE out) and 4ac84c7 (the models' clock insertion from flat timing),
were found by writing the views of run 021's second-trial build; they are described under `Hand-off views`_.

Wall time and memory
--------------------

.. list-table::
   :header-rows: 1

   * - Invocation
     - Start and end (UTC)
     - Wall time
     - Peak, session sum (sampled)
     - Largest single process
   * - ``make -j3 signoff``
     - 04:25:04 to 09:24:39
     - 4 h 59 min 35 s
     - 28.3 GB
     - 28.5 GB (GNU time)

The session's peak came in its two reroutes: the top's timing ECO (28.3 GB at 07:13) and the revision's detailed
route (28.2 GB at 08:33). The revision ran after the top's sign-off run (17.2 GB at most with the project's
checks beside it, 07:26 to 08:11), as the Makefile orders it under ``make signoff``; in release 1.0's build the
two ran side by side and the session reached 43.2 GB. The runs of steps 2 and 3 were
not in the invocation's session; with them the machine's used memory reached 34.4 GB at 08:20 (the revision's
route, the top's ``--release`` run at its end and ``make views-base``).

Stage times, by the file times of the stage targets:

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished (UTC)
     - Time
   * - slice: synthesis to routed views (4 threads)
     - 04:47
     - 22 min
   * - slice: sign-off run (-j4), beside the top's stages
     - 05:24
     - 37 min
   * - top: synthesis, floorplan, placement
     - 04:54
     - 29 min (floorplan after the slice's views)
   * - top: clock tree
     - 05:07
     - 13 min
   * - top: global route with the project's repair
     - 05:41
     - 34 min
   * - top: detailed route
     - 06:19
     - 38 min
   * - top: timing ECO with the clock trim and the slew pass
     - 07:22
     - 63 min
   * - top: final
     - 07:26
     - 4 min
   * - top: project's checks, beside the sign-off run
     - 07:31
     - 5 min
   * - top: sign-off run (-j6)
     - 08:11
     - 45 min
   * - revision: ECO stage and final
     - 08:36
     - 25 min
   * - revision: sign-off run (-j6) and the revision's checks
     - 09:25
     -

Build
-----

Every figure that this record compares with run 020 (synthesis, global route) and with run 021's second trial
(the timing ECO, the slew pass, the revision, sign-off and the project's checks) came out the same. Synthesis gave 60,977 cells and 10,330 flops at the top and 6,788 cells
and 616 flops in the slice. The spares went in after global placement::

   [INFO FLW-0990] spares: 10 clusters, 120 cells within 24 um of every register          (slice)
   [INFO FLW-0990] spares: 29 clusters, 725 cells within 45 um of every register          (top)

(the counts leave out the tie cells: 130 and 754 with them). The slice's detailed route went
from 2,991 violations to 0 in five passes. At the top, global route left no overflow and an estimated -74.4 ps of setup
(TNS -91.3 ps) and +9.6 ps of hold after the project's repair (timing_5_1_grt), and the detailed route went from
17,715 violations to 0 in seven passes. The timing ECO on the routed top::

   [INFO FLW-0960] eco: routed, slow setup WNS 22.6 ps, TNS 0.0 ps, 0 endpoints
   [INFO FLW-0960] eco: routed, fast hold WNS 2.0 ps, TNS 0.0 ps, 0 endpoints
   [INFO FLW-0954] clock trim: clk, 7 buffers sized, every sink from 326.0 to 395.8 ps (69.8 ps)
   [INFO FLW-0954] clock trim: ring_clk, 1 buffers sized, every sink from 162.9 to 206.1 ps (43.2 ps)
   [INFO FLW-0962] eco: 82 cells added, 38 resized, 0 removed, 237 nets to reroute
   [INFO FLW-0996] eco: u_list/u_filter/net6181, 323.0 ps, split by a buffer at (89.9, 137.1) for 37 loads
   [INFO FLW-0962] eco: 1 cells added, 15 resized, 0 removed, 31 nets to reroute
   [INFO FLW-0968] eco: 0 routing violations
   [INFO FLW-0976] eco: slow corner, setup 13.8 ps, hold 27.9 ps
   [INFO FLW-0976] eco: fast corner, setup 224.1 ps, hold 5.7 ps

The second block of lines is the slew pass, which in run 021's second trial was run once by hand; here make ran
it. The revision on this base::

   [INFO FLW-0972] eco: 101 port buffers removed
   [INFO FLW-0974] eco: 303 repeaters added on 101 report nets
   [INFO FLW-0988] eco: u_list/u_out/_0982_ (OR2x6_ASAP7_75t_SL) drove 76 loads, now 3 bands of about 25
   [INFO FLW-0977] eco: setup repair added 11 cells, resized 14, removed 0
   [INFO FLW-0985] eco: wires of 228 touched and 2489 nearby nets removed, 35 clock nets near the edits kept
   [INFO DRT-0199]   Number of violations = 3688.
   [INFO FLW-0968] eco: 0 routing violations
   [INFO FLW-0976] eco: slow corner, setup 13.3 ps, hold 25.0 ps
   [INFO FLW-0976] eco: fast corner, setup 147.1 ps, hold 2.0 ps

The revision's route met no DRT-1231 in this build, so its stop and rerun did not run.

Results
-------

::

   SIGNOFF PASS lachute_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lachute: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lachute_eco: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: lachute_slice exit status 0
   signoff: lachute exit status 0
   signoff: checks exit status 0
   signoff: lachute_eco exit status 0
   signoff: eco-checks exit status 0

The ``--release`` runs on the same build (step 2)::

   SIGNOFF PASS lachute_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (1,814 s, -j2)
   SIGNOFF PASS lachute: 30 passed; not applicable: frozen, antenna, rebuilt, faults                (3,260 s, -j4)
   SIGNOFF PASS lachute_eco: 31 passed; not applicable: antenna, rebuilt, faults                    (3,045 s, -j4)

Each report.json of these runs gives the verdict PASS with the release flag set. Their figures equal those of the
build's own runs. The record check passed at all three levels (16, 18 and 19 items) against the rows of
runs/signoff.csv then committed, which held release 1.0's figures with the revision's exceptions figure renewed in
run 021: every figure of 1.1 lies within the check's bounds of 1.0's (setup +13.8 ps against +6.3 ps within
18.9 ps, cell area 9,070.0 against 9,003.6 um2 within 180 um2). The signoff command refuses ``--record`` together
with ``--release``, so runs/signoff.csv was written again from this build by one more whole run of each level
with ``--record`` alone (see `Record`_).

Timing, worst path of each check (sign-off command, slack check):

.. list-table::
   :header-rows: 1

   * - Check
     - Slice
     - Base
     - Revised floorplan
   * - setup, func, SS
     - +89.9 ps, rows[2] read_entry to result_count[18]
     - +13.8 ps, a stash prefix flop to the merge engine's search_estimate[1]
     - +13.3 ps, the same path
   * - output setup, func, SS
     - +183.6 ps, est_value[8]
     - +184.5 ps, report_data[15]
     - +47.1 ps, report_valid (519 ps budget)
   * - hold, func, FF
     - +1.4 ps, scan_in[3] to rows[3] result_write[2]/SI
     - +5.7 ps, u_keypath/u_split/req_estimate[107] to [104]/SI
     - +5.6 ps, u_list/u_engine/u_merge/narrow_prefix[0][28] to [3][28]/SI
   * - setup, shift, SS
     - +4,230 ps
     - +380.9 ps, u_status/bank[59] to the ring node
     - +380.9 ps, the same path
   * - hold, shift, FF
     - +1.4 ps, the same path as in func
     - +5.7 ps, the same path as in func
     - +5.6 ps, the same path as in func
   * - slew, limit 0.32 ns
     - 0 pins over; worst 0.2830 ns at FF (rows[1] result_word[2]/SE)
     - 0 pins over; worst scan_in_72_buffer/A 0.2891 ns at SS
     - 0 pins over; the same pin, 0.2891 ns
   * - clock-pin slew, TT (limit 60 ps)
     - 23.8 ps
     - 37.0 ps
     - 36.9 ps
   * - IR drop, VDD and VSS (limits 1.0% slice, 2.0% top)
     - 0.355%, 0.521%
     - 1.920%, 1.884%
     - 1.920%, 1.884%
   * - cell area, wire, power at TT
     - 1,053.8 um2, 49,089 um, 60.2 mW
     - 9,070.0 um2, 474,382 um, 300.2 mW
     - 9,109.2 um2, 487,976 um, 300.2 mW
   * - mutants (all, control), coverage (lines, branches)
     - 90%, 90%; 98.6%, 97.9%
     - 86.7%, 85%; 99.3%, 98.2%
     - the same RTL: 86.7%, 85%; 99.3%, 98.2%

The top's coverage at release counts the project's own bench only (99.3% lines, 98.2% branches); the
non-release run of ``make test`` counts 99.4% and 98.6%.

The project's checks on the base (exit status 0)::

   vt_share: lachute_slice: SLVT 0.26%, within the limit of 25%
   vt_share: lachute: SLVT 17.43%, within the limit of 25%
   vt_share: lachute with 4 x lachute_slice: SLVT 11.33%, within the limit of 25%
   slice_utilisation: utilisation 53.19% against 52% to 54%
   flat_timing: insertion delay 326.4 to 404.8 ps (earliest early arrival 277.4 ps) over 12661 sinks, limit 595 ps
   flat_timing: skew 78.4 ps, limit 90 ps (requirement 100 ps less 10 ps kept for the ECO)
   flat_timing: slice clock pins from 228.7 to 236.0 ps (7.4 ps apart), limits 300 ps and 10 ps apart
   flat_timing: ring_clk skew 42.4 ps, limit 90 ps
   flat_timing: skew 82.6 ps, limit 90 ps (requirement 100 ps less 10 ps kept for the ECO)          (TT)
   flat_timing: skew 84.1 ps, limit 90 ps (requirement 100 ps less 10 ps kept for the ECO)          (FF)
   flat_timing: slice clock pins from 149.4 to 152.5 ps (3.2 ps apart), limits 300 ps and 10 ps apart
   scan_flush: 96 chains traced, 12793 flops in all
   scan_flush: 98 spare flops left out of the chains
   scan_flush: PASS 96 chains of lachute
   reset_xcheck: key_ready rose 265 clk edges after the release of rst_n
   reset_xcheck: PASS
   spares: 130 spare cells in the layout, 130 in the table
   spares: 10 clusters; farthest of 616 registers is rows\[0\].u_row/read_entry$_DFF_P_, 21.9 um from row0_0 (Manhattan, at most 28 um)
   spares: 754 spare cells in the layout, 754 in the table
   spares: 29 clusters; farthest of 10329 registers is u_list/u_engine/read_word\[27\]$_DFFE_PP_, 41.5 um from list_1 (Manhattan, at most 50 um)

The revision's checks (``make eco-checks``, exit status 0)::

   eco_touched: 428 of 69376 top instances touched (0.62%, at most 4%, 2775 instances)
   eco_clock_arrival: slow corner, 10399 sinks, largest change 3.01 ps at u_list/u_engine/u_stash/g_level[2].g_entry[0].prefix[16]$_DFF_P_/CLK (at most 5 ps)
   eco_clock_arrival: fast corner, 10399 sinks, largest change 2.20 ps at u_list/u_engine/u_stash/g_level[2].g_entry[1].status[32]$_DFF_P_/CLK (at most 5 ps)
   eco_slices: slice master, base database against revision database: equal (450 lines)
   eco_slices: lachute_slice in the top GDS: equal (118 cells, 34 layers)
   eco_slices: PASS
   flat_timing: insertion delay 324.4 to 405.1 ps (earliest early arrival 276.0 ps) over 12661 sinks, limit 595 ps
   flat_timing: skew 80.7 ps, limit 100 ps (requirement 100 ps less 0 ps kept for the ECO)
   flat_timing: skew 84.7 ps, limit 100 ps (requirement 100 ps less 0 ps kept for the ECO)            (TT)
   flat_timing: skew 85.3 ps, limit 100 ps (requirement 100 ps less 0 ps kept for the ECO)            (FF)
   spares: 754 spare cells in the layout, 754 in the table
   spares: PASS
   scan_flush: PASS 96 chains of lachute

``make vt-share TOP_ODB=build/lachute_eco/6_final.odb``: SLVT 17.40% of the revision's top cells and 11.33% with
the slices.

Clock insertion and skew from the clk pin (flat, every driver annotated, each slice's SPEF read with -path):

.. list-table::
   :header-rows: 1

   * - Corner
     - Base insertion, skew
     - Revision insertion, skew
     - Slice clock pins apart, base / revision
     - ring_clk skew, base / revision
   * - SS
     - 326.4 to 404.8 ps, 78.4 ps
     - 324.4 to 405.1 ps, 80.7 ps
     - 7.4 / 5.8 ps
     - 42.4 / 42.4 ps
   * - TT
     - 235.9 to 318.5 ps, 82.6 ps
     - 234.0 to 318.7 ps, 84.7 ps
     - 4.2 / 2.5 ps
     - 31.4 / 31.4 ps
   * - FF
     - 188.5 to 272.6 ps, 84.1 ps
     - 186.5 to 271.7 ps, 85.3 ps
     - 3.2 / 1.5 ps
     - 24.9 / 24.9 ps

The limits are 90 ps of skew in the base (100 ps less 10 ps kept for the revision) and 100 ps in the revision,
595 ps of insertion, and slice clock pins within 10 ps of each other.

Hand-off views
--------------

Two faults found before this build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views of run 021's second-trial build, the first build with spares whose views were written, were made with
the scripts of fff1995 in that trial's clone (``make views views-stock-timing views-models``, stage targets held
by ``-o``). Two of the view checks failed there:

1. ``make views-stock-timing`` failed in shift mode at every corner of both revisions. OpenSTA's check_setup
   warned (1521) that the case value 1 on spare_control_0_sdfhx1_0/SE conflicts with the logic value 0 of its
   tie cell, and the check fails on every check_setup line. Cause: the shift constraints held SE at 1 on every
   SDFH flop, and the unused spare flops are SDFH flops whose SE is tied low. Fix (commit f208279): the shift
   constraints hold SE at 1 only on scan flops whose names do not begin with spare\_.
2. ``make views-models`` failed at every corner: the top's late clk insertion was 8.4 to 14.8 ps short of flat
   timing (396.4 ps against 404.8 ps, rising, at SS) and the slice's about 1 ps short. Cause: with the clock
   trim and the spares the latest sink of both levels is a memory's write clock in a slice
   (u_slice48/rows[3].u_row/banks[1].u_bank/u_regfile/wclk at the top, 404.8 ps at SS); the corner session's
   latency report leaves the write clock pins out, and at the top it takes the slices' insertion from the flow's
   slice models, which are short (doc/design_review.rst I32). Fix (commit 4ac84c7): scripts/views_insertion.tcl
   times each level flat at each corner after the corner session (the routed netlists and parasitics, the
   signed-off constraints with port drivers and derates, every flop and memory clock pin a sink) and writes the
   two figures into the model.

.. list-table::
   :header-rows: 1

   * - Check
     - Scripts of fff1995, run 021's build
     - Scripts of 4ac84c7, run 021's build
     - c24afac, this build
   * - views-stock-timing, shift, both revisions, 3 corners
     - FAIL (warning 1521 at every session)
     - PASS; base setup 380.90 ps at SS, hold 5.74 ps at FF
     - PASS; base 380.90 / 5.74 ps, revision 380.91 / 5.57 ps
   * - views-stock-timing, func
     - PASS
     - PASS; base setup 13.81 ps at SS, hold 5.74 ps at FF
     - PASS; base 13.81 / 5.74 ps, revision 13.32 / 5.57 ps
   * - views-models, top, clk rising late insertion at SS
     - FAIL, 396.4 ps against 404.8 ps flat
     - PASS
     - PASS, 404.80 ps model and flat
   * - views-models, slice
     - FAIL, about 1 ps short
     - PASS
     - PASS, equal to flat timing to 0.01 ps
   * - views-models-damaged, views-stock-timing-damaged
     - not run
     - both fail as they must (2,183 registers unclocked in the damaged stock session)
     - both fail as they must (2,183 registers, 2,544 pins and ports unclocked or unconstrained in the damaged stock session)

On this build
~~~~~~~~~~~~~

In the same clone, beside the build's last steps (step 3; ``make -o`` on the stage targets, which writes only
build/views and build/scripts):

.. list-table::
   :header-rows: 1

   * - Target
     - Start and end (UTC)
     - Result
   * - ``make views-base`` (4 threads)
     - 08:11:21 to 08:23:29
     - written; largest process 2.7 GB
   * - ``make views-stock-timing STOCK_REVISIONS=base``
     - to 08:26:55
     - PASS, 6 sessions
   * - ``make views-eco`` (4 threads)
     - 08:36:55 to 08:48:26
     - written; largest process 3.2 GB
   * - ``make views-stock-timing STOCK_REVISIONS=eco``
     - to 08:51:42
     - PASS, 6 sessions
   * - ``make views-models``
     - to 08:58:12
     - PASS, 9 sessions (slice, base, revision at three corners)
   * - ``make views-models-damaged``, ``make views-stock-timing-damaged``
     - to 08:59:45
     - both fail on their damaged inputs, as they must

The stock sessions' figures, every register clocked and every endpoint constrained in each::

   views_stock_timing: PASS base func slow: setup 13.81 ps, hold 27.93 ps
   views_stock_timing: PASS base func fast: setup 222.79 ps, hold 5.74 ps
   views_stock_timing: PASS base shift slow: setup 380.90 ps, hold 27.93 ps
   views_stock_timing: PASS base shift fast: setup 661.50 ps, hold 5.74 ps
   views_stock_timing: PASS eco func slow: setup 13.32 ps, hold 27.93 ps
   views_stock_timing: PASS eco func fast: setup 120.43 ps, hold 5.57 ps
   views_stock_timing: PASS eco shift slow: setup 380.91 ps, hold 27.93 ps
   views_stock_timing: PASS eco shift fast: setup 661.50 ps, hold 5.57 ps

The models' clock insertion, early to late in ps; in ``make views-models`` all 72 figures equal flat timing to
the printed 0.01 ps (the slice's models are the same files in both revisions, compared byte for byte):

.. list-table::
   :header-rows: 1

   * - Model
     - Corner
     - clk rising
     - clk falling
     - ring_clk rising
     - ring_clk falling
   * - base
     - SS
     - 277.4 to 404.8
     - 278.8 to 430.4
     - 141.2 to 205.3
     - 159.6 to 216.3
   * - base
     - FF
     - 161.8 to 272.6
     - 170.3 to 291.7
     - 87.6 to 125.5
     - 90.2 to 129.7
   * - revision
     - SS
     - 276.0 to 405.1
     - 277.4 to 430.7
     - 141.1 to 205.1
     - 159.5 to 216.2
   * - revision
     - FF
     - 160.2 to 271.7
     - 168.6 to 291.9
     - 87.5 to 125.4
     - 90.2 to 129.5
   * - slice
     - SS
     - 125.6 to 199.9
     - 133.2 to 210.7
     -
     -
   * - slice
     - FF
     - 75.7 to 135.6
     - 78.2 to 145.0
     -
     -

The typical models are in doc/integration.rst. ``make images`` drew the layout pictures from this build; the
slice pictures and the top's placed picture came out byte for byte equal to the committed ones of run 020.

Record
------

runs/signoff.csv was written again from this build by ``signoff run signoff/NAME.toml --record -j N --out
build/signoff/record_NAME``, the three levels side by side after the build (09:32 to 10:23 UTC; the revision's
from a second clone of c24afac with build linked to the same folder, so that no two runs wrote the file at
once, and its rows then joined with the others)::

   SIGNOFF PASS lachute_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record   (2,212 s, -j3)
   SIGNOFF PASS lachute: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record                (3,043 s, -j5)
   SIGNOFF PASS lachute_eco: 30 passed; not applicable: antenna, rebuilt, faults, record                    (3,052 s, -j5)

A run that writes the record does not judge it, so each passed one check fewer than the ``--release`` runs. The
rows changed from release 1.0's: the top's setup slack 0.006342 to 0.013807 ns, hold 0.005453 to 0.005735 ns,
cell area 9,003.59 to 9,070.03 um2, power 299.94 to 300.225 mW, wire 474,686 to 474,382 um, timed endpoints
43,792 to 43,796; the revision's setup 0.006027 to 0.013321 ns, hold 0.005204 to 0.005572 ns, cell area 9,042.52
to 9,109.25 um2, touched cells 429 to 432, power 299.956 to 300.245 mW, wire 488,317 to 487,976 um. The slice's
rows were already those of run 020 and did not change.
