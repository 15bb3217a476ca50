Top: timing ECO on the routed database
======================================

The ECO stage (``flow/lachute/route_eco.tcl``, ``make eco-top``) mends the last setup and hold misses of the
routed top on a copy of its database, and the final stage now reads its result. It was run on the routed top
of runs/006 (``routed_base.odb`` and ``5_route.sdc`` of that build) with 3 threads. This record covers why the
first hold ECO crashed, what the stage does now, and how far it got.

The first hold ECO
------------------

The earlier stage put 1,116 delay cells in front of the hold misses and rerouted the touched nets. Its
detailed route assigned tracks to every net of the design, not only to the touched ones, and then broke rules
all over the die until it crashed::

   [INFO FLW-0963] eco: 1116 delay cells added
   [INFO DRT-0184] Done with 284608 vertical wires in 9 frboxes and 204268 horizontal wires in 9 frboxes.
       Completing 30% with 837473 violations.
       Completing 100% with 2208256 violations.
       elapsed time = 00:36:41, memory = 26833.16 (MB).
   Error2: bp.y() >= ep.y()( 120573 109503 ) ( 120573 109503 )
   Error: u_list/u_engine/stash_word\[614\] 2 pin not visited #guides = 32
   Error: checkConnectivity break, net net817
   make[1]: *** [/opt/orfs/flow/Makefile:839: run] Error 139

The first detailed route of this design assigned 281,630 vertical wires, so the ECO rerouted everything over
the old wires. Two causes were found, each on the routed slice with the same steps:

- Every routed net keeps its guides from the first global route, and the detailed router routes each net that
  has guides. With the guides of the routed nets cleared and 20 delay cells added, only the 40 touched nets
  were assigned tracks (145 vertical wires) and the first pass ended with 107 violations.
- An extraction in the same session spoils the routed wires for the router. With 818 delay cells and the
  guides cleared, but extraction in the session, the first pass went to 235,832 violations, with
  ``checkConnectivity`` errors on untouched nets (``row_count[9]``, ``scan_in[2]``). With extraction in a
  session of its own, it ended at 3,443 and fell to 1,158 within the second pass.

The stage
---------

The stage runs in two sessions. The first extracts the routed database with the platform's rules and writes
its SPEF. The second reads the SPEF for each corner and then:

1. removes the fillers and opens an incremental global route,
2. repairs setup with Vt swaps, sizing and pin swaps, the scan-input paths left out (placement is to buffer
   those wires), held to the worst 5% of the misses and 100 moves with a 10 ps margin,
3. puts an HB delay cell (RVT, 12 to 36 ps at FF) in front of every endpoint under 8 ps of hold slack whose
   setup can pay for it, in up to three rounds,
4. legalises the new and resized cells with every other cell locked, and finds the nets whose pins changed or
   moved (a Vt swap with the same pin shapes keeps its wires),
5. removes those nets' wires, closes the incremental global route, and sets aside the guides of every net that
   still has wires,
6. runs the detailed route, and on DRT-1231 removes the named nets' wires, puts their guides back and runs it
   again (at most three times),
7. checks antennas, fills, connects the supplies, puts the guides back and writes ``5_route.odb``, which the
   final stage reads, and times the result after extracting it again.

Several orders of these steps were tried before this one, each stopping in the tool:

================================================  =====================================================
Order                                             Outcome
================================================  =====================================================
repair after the incremental global route opens   buffering builds trees from the partial global
                                                  routes and stops with RSZ-0074
repair with no incremental global route           the first resized cell crashes the global router's
                                                  callback (signal 11 in ``addDirtyNet``)
placement estimates under the SPEF                the resizer and ``insert_buffer`` stop with EST-0104
                                                  (inconsistent parasitics state), seen on the slice
================================================  =====================================================

Without buffering, setup repair still stops with RSZ-0074 after about 110 moves. The stage keeps what the
repair has done up to that point and prints the error as a warning.

Results
-------

The figures are the stage's own timing with the flow's constraints (scan_en free), before any wire of the
changes is routed, so the new cells' wires are not yet in them. The routed figures agree with sign-off's
slack check on the same database (``signoff run signoff/lachute.toml --only slack``, 3 min 43 s): setup SS
-208.7 ps with 1,797 endpoints, hold SS -45.5 ps (123), TT -56.6 ps (267), FF -60.5 ps (587).

=========================  ===========================  ===========================
Figure                     routed                       after the edits, unrouted
=========================  ===========================  ===========================
setup, SS                  -198.9 ps, -71,078 ps, 1,791  -198.9 ps, -3,681 ps, 148
setup of data paths, SS    -110.2 ps, 1,878 endpoints   -27.5 ps
hold, SS                   -45.5 ps, -1,535 ps, 124      +11.3 ps, 0
setup, FF                  -54.8 ps, -148 ps, 5          -54.8 ps, -148 ps, 5
hold, FF                   -60.5 ps, -6,816 ps, 591      +8.0 ps, 0
=========================  ===========================  ===========================

Each cell gives WNS, TNS and the number of failing endpoints. The data-path row is the repair's own figure with
the scan inputs left out and the 10 ps margin counted (endpoints under 10 ps). The worst setup paths left start
at scan inputs (``scan_in[59]``), and the FF setup misses are the same scan-input paths.

The edits added 1,191 delay cells (1,162 endpoints in the first round, 29 in the second) and resized 68 cells,
which leaves 2,437 nets to reroute. Extraction took 1 minute (1.0 GB), and the second session took about 18
minutes and 3.3 GB up to the detailed route, whose pin access took another 17 minutes.

The detailed route of the top started on the changed nets alone. It read 16,836 guides, against 625,109 in
the first hold ECO, and assigned tracks to 7,541 vertical and 5,585 horizontal wires::

   [INFO DRT-0267] cpu time = 00:50:15, elapsed time = 00:16:48, memory = 4605.83 (MB), peak = 4628.80 (MB)
   [INFO DRT-0157] Number of guides:     16836
   [INFO DRT-0184] Done with 7541 vertical wires in 9 frboxes and 5585 horizontal wires in 9 frboxes.

It was stopped in its first pass, at 8.9 GB, when the machine ran short of memory for other work. An earlier
run of the stage failed with a Tcl parse error because the script was edited while it ran: OpenROAD reads the
script one command at a time, so the file must not change during a run.

Not done
--------

The detailed route of the top has not run to its end, so the routed result, its violations, the timing after
routing, the stage's full run time and peak memory, the final stage and sign-off on the ECO's database are not
measured. The DRT-1231 retry has not been met, so it is untried. The slice trial of the route was stopped in
its second pass. The scan-input setup misses remain for placement to mend.
