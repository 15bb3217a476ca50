Slew pass after the timing ECO, and the split of the report streamer's enable
=============================================================================

Two trials on the layouts of run 015, each for one miss that run 015 and run 016 left open. Both changes
landed in the same commit and went into the release build of run 018.

Base: one slew pin after the timing ECO
---------------------------------------

Cause
~~~~~

The timing ECO repairs slew on the extraction of the routed database (``repair_design`` with a 10% margin),
then routes every signal net again. The whole sign-off run of run 015 found one pin over the limit::

   u_keypath/u_epoch/_0699_/Y   INVx2   0.3308 ns at SS (limit 0.32 ns), func and shift

Read on the extraction of the routed database before the ECO, the same pin was at 0.3169 ns, inside the
repair's margin, yet the repair did not size it; the net (``slice_split_threshold[29]``) is one of the
configuration words that an inverter in the epoch block drives to all four slices' pins over about 36 fF of
wire. Its wire grew from 34.2 fF to 35.8 fF in the ECO's reroute.

Fix
~~~

A third session of the ECO stage (``flow/lachute/route_slew.tcl``) reads the ECO's database with the ECO's own
extraction, lists every signal net with a pin over 90% of the slew limit at either corner, and sizes up the
net's driver within its family (same function and threshold voltage, allowed cells only) until the net's
worst pin is below 90%. A net's wire and extraction stay the same while its driver is sized, so each step is
timed on the real wire. The resized cells are legalised alone and their nets, with the signal nets whose
M1-to-M3 global route passes within 1 um, are routed again (the revision's reroute, now shared in
``eco_lib.tcl``), then the result is extracted and timed.

Trial
~~~~~

On a copy of run 015's ECO result (12 threads, beside the release build's placement)::

   [INFO FLW-0990] eco: 14 nets with a pin over 288000.0 ps
   [WARNING FLW-0991] eco: scan_in[30] has no cell driver, 304496.2 ps left
   [INFO FLW-0992] eco: slice_split_threshold\[29\] driver u_keypath/u_epoch/_0699_ INVx2_ASAP7_75t_R -> INVx3_ASAP7_75t_R, 359156.3 ps -> 265024.8 ps
   [INFO FLW-0962] eco: 0 cells added, 12 resized, 0 removed, 24 nets to reroute
   [INFO FLW-0985] eco: wires of 24 touched and 592 nearby nets removed, 30 clock nets near the edits kept
   [INFO FLW-0968] eco: 0 routing violations
   [INFO FLW-0969] eco: 1563 s to the routed result
   [INFO FLW-0976] eco: slow corner, setup 5.9 ps, hold 19.3 ps
   [INFO FLW-0976] eco: fast corner, setup 223.0 ps, hold 5.4 ps

The trial's script multiplied the library's picoseconds by 1000 in its messages (288000.0 ps stands for
288.0 ps); the messages were corrected before the commit. The session's slew measure is higher
than the sign-off command's on this net (359 against 331 ps), so it is on the safe side. Sizing left no net
over the limit; the two scan input ports over 90% are driven by their pins and stay below the limit. The
router went from 927 violations in its first pass to 0 in five passes. The session holds about 25 GB, as a
full detailed route of the top does, so it must not run beside another top-level route.

The trial's database went through the flow's final step (4 threads), and ``signoff run signoff/lachute.toml
--only electrical,slack -D top_final=<trial> -j 4`` read it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 015 final
     - Trial
   * - electrical
     - FAIL, 1 pin (0.3308 ns)
     - all 14 items pass (it printed FAIL only for the then-pending row)
   * - setup slack, SS
     - +6.3 ps
     - +5.9 ps
   * - hold slack, FF
     - +5.5 ps
     - +5.2 ps

Revision: report_ready to the skid registers
--------------------------------------------

Cause
~~~~~

Run 016 missed report_ready's 490 ps budget by 15.2 ps at SS (-8.8 ps in the stage's own extraction). The
data arrival at ``report_data[78]`` was the same on the placement estimate and on the extraction (1212.8 and
1212.7 ps); the required time was 30 ps earlier on the extraction (1203.9 against 1234.1 ps), which the
setup repair's 25 ps margin did not cover. On that path the streamer's enable, an OR2x6, drove 99 skid-register
muxes (OA211x2) over an area of 10 by 32 um: 57 ps with a 96 ps slew, after which each mux took 106 ps. The
repair's clone move left that gate whole.

Fix
~~~

The revision now splits each gate on report_ready's inner net that drives more than 32 loads: its loads are
ordered by height and cut into bands, the gate keeps the band nearest to it, and a copy of it (reading the same
nets) stands beside each other band and drives it. The setup repair's margin goes from 25 to 55 ps, the 25 ps
that it had plus the 30 ps that run 016 measured.

Trial
~~~~~

``make eco-revision ECO=build/eco_test`` on run 015's final layout (12 threads; its router was held stopped
for ten minutes while the slew trial's router ran, since both need about 25 GB)::

   [INFO FLW-0988] eco: u_list/u_out/_0982_ (OR2x6_ASAP7_75t_SL) drove 99 loads, now 4 bands of about 24
   [INFO FLW-0977] eco: setup repair added 9 cells, resized 8, removed 0
   [INFO FLW-0985] eco: wires of 225 touched and 2549 nearby nets removed, 36 clock nets near the edits kept
   [INFO DRT-0199]   Number of violations = 3381.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0968] eco: 0 routing violations
   [INFO FLW-0976] eco: slow corner, setup 6.0 ps, hold 18.7 ps
   [INFO FLW-0976] eco: fast corner, setup 172.6 ps, hold 5.2 ps

.. list-table::
   :header-rows: 1

   * - Figure (stage's own extraction, SS)
     - Run 016
     - Trial
   * - report_ready to the skid registers, worst
     - -8.8 ps (report_data[78])
     - +46.3 ps (skid_data[56])
   * - report_valid output
     - +69.6 ps
     - +18.3 ps
   * - worst setup, any path
     - -8.8 ps
     - +6.0 ps (the base's stash path)

``signoff run signoff/lachute_eco.toml --only slack,electrical -D eco_final=build/eco_test -j 4``: slack passed
(+6.0 ps setup, +5.2 ps hold; it printed FAIL only for the then-pending row), and electrical failed on the base
pin of run 015 (0.3326 ns), which this trial's base still had.

Weakness found: the copies read the streamer's other input, the report_valid register's QN, so that flop
(SDFHx1) now drives 14.8 fF and takes 140.5 ps from its clock, and the report_valid output's slack fell from
69.6 to 18.3 ps in the stage's own timing. It still meets its budget; a buffer in front of the copies' second
inputs would give most of it back, and was not tried, since no router slot was free beside the release build.

The revision's record row
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/lachute_eco.toml --only bench,size,placement,routing,power,slack,constrained,exceptions,goals
--record -D eco_final=build/eco_test -j 6`` wrote the revision's rows of runs/signoff.csv from this trial. The
release run of run 018 compares its own figures with them.
