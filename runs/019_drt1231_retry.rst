DRT-1231 in the revision's reroute
==================================

The revision's reroute (``eco_reroute_near`` in flow/lachute/eco_lib.tcl) keeps the wires of every net that
does not pass the edits. A detailed route with kept wires can stop with DRT-1231 on a pin whose net was not
touched, as a trial of the revision on the base of run 013 did. For that case the stage read the pin from its
log, removed the wire of the pin's net and routed again in the same session. No route met the error after that
code was written, so this run made it happen on purpose, first on the slice and then on a trial of the top
revision, and replaced the retry.

Cause
-----

The router raises DRT-1231 while it sets up a worker, a box of 7 by 7 global-route cells (3.99 um here) whose
origin moves between passes. The worker takes each pin that a kept wire of the pin's own net touches inside
its box, and it stops when none of that pin's access points lies in the same box. A kept wire normally ends on
an access point, so the error needs a wire that no longer ends on one, with a worker boundary between the two.
That is rare, which is why only one trial of the revision met it.

To force it, a scratch script added one via to a kept wire, on a pin of the wire's own net, 9 nm on the far
side of a first-pass worker boundary from every access point of that pin. The access points came from a
``pin_access`` run on a copy of the same layout. On the slice the via (VIA12) went on ``_262_/A`` (net
``_042_``). On the top it went, as a VIA23, on the scan input of ``u_keypath/u_intake/key[33]`` (net
``u_keypath/u_intake/_041_``), 4 um from the west edge and far from every edit of the revision. Both routes
stopped in their first pass::

   [ERROR DRT-1231] Pin _262_/A does not have access point
   [ERROR DRT-1231] Pin u_keypath/u_intake/key\[33\]$_DFF_P_/SI does not have access point

The router went on after the message and gave up only at a later point of the pass. On the top, the first
pass had reached 40% and 1,130 violations by then (7 min 29 s into the pass).

The retry
---------

The slice's final layout with the via went through the reroute alone in an ORFS session (4 threads, no
edits). The top trial ran the whole revision stage as ``make eco-revision`` does, on a copy of the release
1.0 base with the via, with 4 threads from 14:10 to 15:29 UTC. Its edits were those of the release build (225
touched and 2,549 nearby nets). In both, the retry read the pin from the log, found the net, removed its wire
and routed again::

   [WARNING FLW-0986] eco: DRT-1231 on a pin of _042_, its wire removed, routing again
   [WARNING FLW-0986] eco: DRT-1231 on a pin of u_keypath/u_intake/_041_, its wire removed, routing again

The second ``detailed_route`` did not read the design again. Its log has no ``Reading tech and libs`` and
``Reading design`` lines, and it started from the state that the stopped pass had left. The router keeps the
design that it read for every later route of the session, and nothing tells it that a wire was removed from
the database, so neither route came out clean:

- The slice ended with 11 violations after its last pass. Three of them (an M1 spacing, an M2 short with
  ``_040_`` and an M2 minimum area) lie on the added via, which the database no longer held. The other eight
  are clock-to-rail spacings that the same reroute of the same layout without the via cleared in its fourth
  pass.
- The top went from 4,607 violations after the first pass to 1,487, 1,306 and 1,131 in the next three, then
  stayed at 1,130 from the fifth pass to the 65th, each of these taking 3 s or less. Every one lies east of x
  = 75 um, 1,037 of them in the north part of the spine east of x = 95 um, where the report nets and the
  rerouted nets run, and none on ``_041_``. The stage still wrote its layout and timed it (setup +5.8 ps at
  SS, hold +5.2 ps at FF, as in the release build), since the violation count is only reported::

     [INFO FLW-0968] eco: 1130 routing violations

Making the net anew (``dbNet_destroy`` and ``dbNet_create`` with its connections and global route, which the
router follows through its callbacks) was also tried on the slice. It left the same 19 violations after two
passes and then crashed the router with signal 11.

Fix
---

A second route in the same session cannot forget a wire, and a second session beside the first would need
another 25 GB on the top. The retry is therefore gone. On DRT-1231 the stage writes the nets of the named pins
to a list beside its DRC report (``eco_revision_drc_unreached.txt`` for the revision) and stops. Its next run
removes the wires of the listed nets before the router reads the design. On the slice, with the same layout::

   [ERROR FLW-0986] eco: DRT-1231 on pins of _042_, listed in .../reroute_fix_drc_unreached.txt; run the stage again to route them from their global routes
   [INFO FLW-0989] eco: wires of 1 of 1 nets listed in .../reroute_fix_drc_unreached.txt removed
   [INFO FLW-0968] eco: 0 routing violations

The second run routed ``_042_`` as the base had it, without the added via, and its violations went from 8 to
0 in four passes, as in the route without the via.

.. list-table::
   :header-rows: 1

   * - Route (4 threads)
     - Outcome
     - Violations
     - Wall time
     - Peak memory
   * - Slice without the via
     - routed
     - 8, then 0 in the fourth pass
     - 5 min 33 s
     - 4.9 GB
   * - Slice with the via, retry in the session
     - DRT-1231, retried
     - 19, then 11 to the end
     - 8 min 39 s
     - 4.9 GB
   * - Slice with the via, net made anew
     - DRT-1231, router crashed
     - 19 after two passes
     - 8 min 31 s
     - 5.0 GB
   * - Top revision with the via, retry in the session
     - DRT-1231, retried
     - 4,607, then 1,130 to the end
     - 1 h 18 min 41 s (whole stage)
     - 25.4 GB (router 24.8 GB)
   * - Slice with the via, new code, first run
     - DRT-1231, net listed, FLW-0986
     - none reported
     - 2 min 55 s
     - 4.7 GB
   * - Slice with the via, new code, second run
     - routed
     - 8, then 0 in the fourth pass
     - 5 min 51 s
     - 5.0 GB

For comparison, the release build's revision (run 018, 12 threads, no DRT-1231) went from 3,477 violations to
0 in five passes in 21 minutes of detailed route, with a router peak of 27.7 GB. In the top trial the two
pin-access runs took 5 min 48 s and 6 min 12 s, and the first two passes of the second route 22 minutes each.

Not checked
-----------

- The new code's second run was tried on the slice only. On the top it is an ordinary run of the stage with a
  few more wires removed, which was not repeated here because a second top-level route did not fit beside the
  other work on the machine.
- make does not rerun the stage by itself: after FLW-0986, ``make eco-revision`` must be run once more.
- A pin of a port (which the router names ``PIN/name``) is not read from the log, so DRT-1231 on a port still
  ends the stage with FLW-0964.
- The added via stands in for a kept wire that no longer ends on an access point. It is not a layout that
  the flow makes, and the trial layouts were not signed off.
