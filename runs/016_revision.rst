Revised floorplan on the base of run 015
========================================

This run made the revised floorplan again, with ``make eco-revision`` (12 threads), on the final layout of run
015. The stage is the one of run 014 with a new reroute.

Reroute near the edits
----------------------

In run 014 the stage rerouted every signal net, so wires that the revision did not touch moved: one ring-clock
register's arrival changed by 5.6 ps, a config buffer's wire came out longer (0.3209 ns slew) and a port wire
kept a spacing marker. The stage now removes the wires of the touched nets and of every other signal net with
a global route on M1 to M3 within 1 um (``ECO_REROUTE_MARGIN``) of a new or resized cell or a moved pin, and
keeps the clock nets' wires and all others as the base routed them.

A trial on the base of run 013 (4 threads) removed the wires of 224 touched and 2,419 nearby nets and kept 39
clock nets near the edits. The router went from 2,957 violations after its first pass to 380 after the second,
and then stopped with::

   [ERROR DRT-1231] Pin u_keypath/u_epoch/active_split_threshold\[11\]$_SDFF_PN0_/SE does not have access point

The flop was not edited, and its scan-enable net (``net8085``) had kept its wire (read from a database written
just before the route). As the ECO round in the sign-off command's notes advises, the stage now reads the pin
from its own log, removes that net's wire and routes again, up to three times. The retry was not needed in the
run below, so it is still untried.

Stage
-----

::

   [INFO FLW-0972] eco: 102 port buffers removed
   [INFO FLW-0974] eco: 303 repeaters added on 101 report nets
   [INFO FLW-0977] eco: setup repair added 7 cells, resized 9, removed 0
   [INFO FLW-0985] eco: wires of 218 touched and 2526 nearby nets removed, 36 clock nets near the edits kept
   [INFO DRT-0199]   Number of violations = 3555.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0968] eco: 0 routing violations
   [INFO FLW-0976] eco: slow corner, setup -8.8 ps, hold 18.7 ps
   [INFO FLW-0976] eco: fast corner, setup 130.1 ps, hold 5.2 ps

The router reached 0 violations after five passes, and the whole stage took 27 minutes with its GDS (49 in run
014). The setup repair from report_ready took the placement estimate from -57.5 ps to +21.3 ps (margin 25 ps),
but after the route the same path missed::

      385.4  clock network delay (propagated)
      490.0  input external delay
       57.3  u_list/u_out/_0982_/Y (OR2x6_ASAP7_75t_SL), 99 loads, 61.1 fF
      105.9  u_list/u_out/_1050_/Y (OA211x2_ASAP7_75t_SL)
       -8.8  slack at report_data[78] in the stage's own extraction (+21.3 ps on the placement estimate)

So the placement estimate of this path was about 30 ps kinder than the extraction, where run 014 found 3 ps.
The repair's margin does not cover that.

Results
-------

The whole ``signoff run signoff/lachute_eco.toml -j 8`` (35 minutes to its last check, beside the base's whole
run for most of it, build/signoff/lachute_eco) passed 27 checks: frozen, placement, lvs, drc, routing (0 router
violations), clocks (43.1 ps at TT), ir (1.92% VDD, 1.88% VSS), equiv, gatesim, bench, coverage, mutants (26 of
30, 17 of 20), levels and goals (419 touched cells against 2,709). It ended ``SIGNOFF FAIL``:

- slack (open): setup -15.2 ps at SS in func mode from report_ready to ``u_list/u_out/report_data[78]``, 7
  endpoints missing by 48.9 ps in all; hold +5.4 ps;
- electrical (open): the base's pin ``u_keypath/u_epoch/_0699_/Y`` at 0.3333 ns (0.3308 ns in the base);
- rtl: the check itself passes, and the item that failed is the pending row for rtl, which the run read before
  the base's run showed rtl passing; the row is removed;
- record (open): no row for the revision.

The project's checks (``make eco-checks``) all pass:

===============================  ===========================================================================
Check                            Result
===============================  ===========================================================================
touched instances                418 of 69,004 (0.61%, at most 2,760): 310 added, 102 removed, 6 resized
clock arrival, slow corner       10,341 sinks, largest change 3.04 ps at ``u_list/u_out/skid_data[38]``
clock arrival, fast corner       the same register, 2.49 ps
slices                           views, slice GDS and the slice cell in both top GDS equal
flat timing                      insertion 320.4 to 397.3 ps at SS, skew 76.9 ps SS, 73.6 ps TT, 71.6 ps FF
===============================  ===========================================================================

Compared with run 014, the clock arrivals now stay within 5 ps (5.57 ps before), the route is clean (one marker
before) and the config buffer of run 014 is gone with the new base. ``make vt-share`` and ``make views`` were not
run on this revision.

Open
----

- Repair setup from report_ready on the extraction of the routed revision, or take the repair's margin from the
  30 ps found here, then rerun the stage and its whole sign-off run.
- The base's slew pin (run 015) carries over; its fix in the timing ECO will carry over too.
- The DRT-1231 retry has not run yet.
