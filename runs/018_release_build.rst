Release build from a clean checkout
===================================

Both levels and the revised floorplan were built from a fresh clone of the repository into an empty build
folder (a link to an empty folder under /var/cache), and signed off by ``make -j3 signoff``.

How it ran
----------

The build ran in two make invocations in the same clone, because the scripts of the ECO stages were still being
tried (run 017) when the build started:

1. At commit 88afe68: ``make -j2 views-slice route-top``, the slice to its routed views and the top through
   detailed routing. Nothing in the repository that these stages read changed after 88afe68.
2. The clone was fast-forwarded to commit 2b21933, which changed only the ECO stages' scripts, mk/top.mk,
   mk/eco.mk, signoff/pending and the run records, and ``make -j3 signoff`` went on from there. Its stamps found
   the slice and the top unchanged through detailed routing (no stage before the ECO ran again), and it ran the
   top's timing ECO with the new slew pass, the final step, the revision, the three sign-off runs and the
   project's own checks.

Each invocation ran under GNU time, and a sampler summed the resident memory of all processes of its session
every 20 s.

.. list-table::
   :header-rows: 1

   * - Invocation
     - Start and end (UTC)
     - Wall time
     - Peak, session sum (sampled)
     - Largest single process
   * - ``make -j2 views-slice route-top``
     - 02:05:26 to 04:08:49
     - 2:03:22
     - 25.8 GB (top detailed route)
     - 25.8 GB
   * - ``make -j3 signoff``
     - 04:13:54 to 06:43:27
     - 2:29:32
     - 43.2 GB at 05:45 (the revision's route beside the top's sign-off run)
     - 28.3 GB
   * - both
     -
     - 4:32:54
     -
     -

The machine has 47 GB. The revision's detailed route (about 26 GB) beside the top's whole sign-off run brought
the session to 43.2 GB, so ``make -j3 signoff`` is near the limit of this machine; with less memory, run it
with -j2 or without -j. During the first invocation the trials of run 017 ran beside it (their routers at about
25 GB were held off the build's detailed route), so its wall time is longer than the build alone would take.

Stage times (file times of the stage targets): slice to routed views 19 minutes (4 threads); top synthesis,
floorplan and placement 27 minutes; clock tree 17; global route with repair 40; detailed route 39 (17,174
violations after the first pass, 0 after seven); timing ECO with the slew pass 67; final 4 (12 threads);
revision 27; the sign-off runs of the slice 42 minutes (04:14 to 04:56, -j4, beside the timing ECO), of the top
46 minutes (05:27 to 06:12, -j6) and of the revision 42 minutes (05:54 to 06:36, -j6), by the times of their
reports.

The build repeated run 015 through detailed routing: synthesis 60,977 cells and 10,330 flops, the same
global-route slack (-77.9 ps setup, +8.4 ps hold, timing_5_1_grt) and the same router violation counts in every
pass (17,174, 2,183, 1,483, 60, 6, 6, 0). The timing ECO repeated run 015's (70 added, 31 resized; its reroute
17,089 to 0), and the slew pass repeated run 017's trial to the digit (12 drivers sized, 24 and 592 nets
rerouted, +5.9 ps setup at SS, +5.4 ps hold at FF in its own timing).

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

The record check passed at all three levels (16, 18 and 19 items): the base's figures lie within 2% of run
015's rows and the revision's within 2% of the rows written from run 017's trial.

Timing, worst path of each check (sign-off command, slack check):

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Revised floorplan
   * - setup, func, SS
     - +5.9 ps, read_word[112] to a stash status flop
     - +5.8 ps, the same path
   * - output setup, func, SS
     - +202.6 ps, report_data[13]
     - +45.7 ps, report_valid (519 ps budget)
   * - setup, func, TT / FF
     - +174.1 / +237.3 ps, report_ready to skid_data[84]
     - +117.6 / +154.4 ps, report_ready to skid_data[56]
   * - hold, func, FF
     - +5.2 ps, key_valid to the intake's valid flop
     - +5.4 ps, the same path
   * - hold, shift, FF
     - +5.2 ps, the same path
     - +3.9 ps, the same path
   * - setup, shift, SS
     - +389.9 ps, a status bank flop to the ring node
     - +389.9 ps
   * - slew, SS (limit 0.32 ns)
     - 0 pins over; worst scan_out_33_buffer/Y 0.3108 ns
     - 0 pins over; the same pin
   * - clock-pin slew, TT (limit 60 ps)
     - 43.1 ps
     - 43.1 ps

Clock insertion and skew from the clk pin (``make flat-timing``, ``make eco-flat-timing``, every driver
annotated, each slice's SPEF read with -path):

.. list-table::
   :header-rows: 1

   * - Corner
     - Base insertion, skew
     - Revision insertion, skew
   * - SS
     - 320.5 to 397.2 ps, 76.7 ps
     - 320.8 to 397.8 ps, 77.0 ps
   * - TT
     - 234.9 to 308.5 ps, 73.5 ps
     - 237.0 to 308.8 ps, 71.7 ps
   * - FF
     - 189.9 to 261.4 ps, 71.5 ps
     - 192.2 to 261.6 ps, 69.4 ps

IR drop (both revisions, the same grid): VDD 1.9183% (13.4 mV) at u_slice48 (59.796, 29.703), VSS 1.8823%
(13.2 mV) at u_slice64 (187.14, 29.187), limit 2.0%.

The project's checks on the base: SLVT 17.19% of the top's cells and 11.21% with the slices, 0.12% in the slice
(limit 25%); slice utilisation 52.82% (52% to 54%); scan flush of 96 chains and 12,793 flops; the four-state
reset check. On the revision: SLVT 17.16% and 11.20% with the slices (``make vt-share
TOP_ODB=build/lachute_eco/6_final.odb``, run by hand after the build); touched 423 of 69,004 top instances (0.61%, at most 4%); largest clock-arrival
change 2.79 ps at SS and 2.84 ps at FF (at most 5 ps); slice LEF, Liberty and GDS equal to the base's.

Figures: top cell area 9,003.8 um2 (revision 9,042.7), wire 474,687 um (488,275), power 299.94 mW (299.96),
mutants 26 of 30 (86.7%) and 17 of 20 (85%) at the top, coverage 99.4% lines and 98.6% branches.

The revision's stage in this build::

   [INFO FLW-0972] eco: 102 port buffers removed
   [INFO FLW-0974] eco: 303 repeaters added on 101 report nets
   [INFO FLW-0988] eco: u_list/u_out/_0982_ (OR2x6_ASAP7_75t_SL) drove 99 loads, now 4 bands of about 24
   [INFO FLW-0977] eco: setup repair added 9 cells, resized 8, removed 0
   [INFO FLW-0985] eco: wires of 225 touched and 2549 nearby nets removed, 36 clock nets near the edits kept
   [INFO DRT-0199]   Number of violations = 3477.
   [INFO FLW-0968] eco: 0 routing violations
   [INFO FLW-0976] eco: slow corner, setup 5.8 ps, hold 19.5 ps
   [INFO FLW-0976] eco: fast corner, setup 170.6 ps, hold 5.2 ps

In its own timing report_valid came out at +38.1 ps and report_ready's worst path at +47.8 ps (run 017's trial:
+18.3 and +46.3 ps). The revision's DRT-1231 retry was not needed in this build either, so it is still untried.

The layout pictures in doc/images were drawn from this build's final layouts with ``make images``; the slice
pictures and the top's placed picture came out byte for byte equal to the committed ones.

Hand-off views
--------------

``make views`` in the same clone after the build (4 threads, 06:47 to 07:01 UTC, 13 min 25 s, largest process
3.2 GB) wrote the views of both revisions into build/views/base and build/views/eco: the top's GDS, LEF,
netlist, Liberty and SPEF at the slow, typical and fast corners and the SDC of each mode, with the slice's LEF,
netlist, Liberty and SPEF beside them. The top's GDS is 111.5 MB (base) and 111.9 MB (revision), its LEF 79,755
and 80,003 bytes. The views are built, not committed.

Release run
-----------

On the same build, in the clone at 2b21933 with a clean tree, ``signoff run signoff/NAME.toml --release -j 4
--out build/signoff/release_NAME`` for the three configurations side by side (06:48 to 07:39 UTC)::

   SIGNOFF PASS lachute_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (1,216 s)
   SIGNOFF PASS lachute: 30 passed; not applicable: frozen, antenna, rebuilt, faults                (2,915 s)
   SIGNOFF PASS lachute_eco: 31 passed; not applicable: antenna, rebuilt, faults                    (3,043 s)

Each report.json gives the verdict PASS with the release flag set. Its figures equal those of ``make signoff``
above (top setup +5.9 ps, hold +5.2 ps; revision setup +5.8 ps, hold +3.9 ps; the record check passes at all
three levels). The release is tagged v1.0 on the commit that lands this record; the commits after 2b21933 change
only the run records, the README, the integration guide, the design review table and the layout pictures.
