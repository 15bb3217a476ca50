Request tables: synthesis and placement trials of the top
=========================================================

The recent-request filter (four prefixes a level) and the one-entry insert queue of each level were replaced by a
request table per level, and the insert queue's level search was corrected to unsigned arithmetic. This record
gives the trials that chose the table's size and structure. Each was built by ``make synth-top`` and
``make place-top`` in the main checkout (top on 12 threads), on a slice built by ``make views-slice`` from the
unchanged slice RTL. None of them was routed, and none is a release build.

Signed level index
------------------

The queue searched for a waiting level with ``filled[2'(int'(start_level) + offset)]``. The size cast keeps the
signedness of its operand, so the values 2 and 3 became -2 and -1, which select outside the vector. An Icarus run
of the queue alone (``make queue-test`` at the commit of the fix) shows what a simulator that follows the
standard does with it::

   ERROR: request at level 2 never reached the head (head_valid 0, empty 1)
   ERROR: round 0: level 2 reached the head 0 times
   ERROR: round 0: level 3 reached the head 0 times
   BENCH FAIL: insert queue, 13 errors

With the index computed in two-bit unsigned arithmetic the same bench passes. Verilator and the Yosys netlist
read the index as unsigned, so neither the sign-off bench nor equivalence had seen it. No other index in the RTL
is computed in signed arithmetic and can leave its range. The request table keeps the corrected search, and
``make requests-test`` runs it in Icarus.

Trials
------

A table that holds every prefix of its level taken in the epoch, up to the list's capacity of 64, keeps every
repeat out and drops a request only beyond that capacity. It was built first. Its mapped synthesis and the
floorplan read::

   lachute_request_table   49923 cells   7275.1 um2
   standard cells 104650, flops 19430, clock gates 276
   [INFO IFP-0103] Total instances area:             47030.290 um^2
   [INFO IFP-0104] Effective utilization:                0.837
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   [INFO GPL-0042] Number of overflowed tiles: 79311 (45.11%)

The spine's 17,600 um2 of free area would have to take about 15,000 um2 of cells before growth, so the table was
cut to 16 entries used as a ring: the last 16 prefixes taken, those waiting and those served. The first ring had
one clock gate for each entry, and its global placement stopped at the scan stitch, because the chains stay
behind one clock gate each::

   Error: global_place.tcl, 78 scan: 78 chains for 84 clock branches

The entries now share one clock gate a level, enabled by the registered request, and the compare selects the
entry that is written. That placement met its density, and its worst path ran from a table's read pointer
through the 16-entry read multiplexer, the level multiplexer and the list hash into the insert engine's front
register (-89.9 ps). The list sets are now hashed as the request is stored and kept with it, so the head reaches
the front register without the hash.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 12 12

   * - Top, at placement (SS, placement parasitics)
     - Mapped cells
     - Instances placed
     - Cell area (um2)
     - Setup WNS (ps)
     - Setup TNS (ns)
   * - release 1.1 RTL (filter and queue)
     - 60,994
     - 65,838
     - 8,440.0
     - -26.6
     - -14.5
   * - 64-entry tables
     - 104,650
     - not placed
     - 0.837 of the core at floorplan
     -
     -
   * - 16-entry ring, a clock gate an entry
     - 67,496
     - stopped at scan
     - 0.741 of the core at floorplan
     -
     -
   * - 16-entry ring, a clock gate a level
     - 73,684
     - 78,832
     - 10,143.9
     - -89.9
     - -55.0
   * - the same, list sets stored with each prefix
     - 78,023
     - 82,784
     - 10,719.8
     - -82.3
     - -13.5

In the last trial the request table has no path among the worst. The worst path runs from the list port's read
register through the merge engine's ancestor search to its target register (-82.3 ps), with the read register
driving 18.6 fF at 180 ps of slew, a sizing that the later repair stages of the flow take up. The table takes
24,038 mapped cells and 3,100 um2, and the top grows by 17,029 mapped cells and about 2,280 um2 of placed cells.

Level order
-----------

The ring first served the waiting levels in strict turns. The list unit bench's burst (32 flows a level asking in
turn) then listed only 117 of its 128 prefixes: each level was served at a fixed period, and the flows taken into
the freed entries settled into a cycle of 20, so that 11 flows were never taken. The pseudo-random first level of
the insert queue was put back, and the same burst is listed in 24 rounds of 32 cycles::

   burst of 128 requests: 32 flows at four levels, one flow per cycle
     all 128 listed after 24 rounds of 32 cycles (768 cycles), 749 requests dropped and counted

Testbench
---------

The review run now ends with the case of a prefix whose only flagged key meets a busy queue: eight listed /64
prefixes ask in turn on every cycle, and twelve more under the same /48 reach the threshold with one flagged key
each. It is part of ``+test=review``, because the sign-off command allows twelve runs. On the RTL before the change
the run fails, with all twelve late prefixes missing and the /16 cases of the review failing too::

   review: 25 of 40 single-key /16s missed, 25 report requests dropped, 0 list losses counted
   ERROR [33297000] review: 9 of the first 16 /16s missed, although the table had room
   ERROR [63917000] late: /64 0dc56d99d4772bb8, flagged only by its key at cycle 797 of epoch 0, not reported

and on the request tables it passes::

   late: 12 of 12 late /64s reported with 200 units
   late: COUNTER[3] rose by 0 and COUNTER[6] by 0 over epoch 0

``+test=capacity`` passed on all of seeds 1 to 400, and every sign-off run passed on seeds 1 to 20. In a variant
of the late case with 20 listed /64 prefixes asking in turn in place of eight, 6 of the 12 late prefixes were
missed, each of them counted, because more listed prefixes keep asking than a table remembers. ``make list-test`` measured the longest
pause with 132 candidates a level and the tables full at merge_start at 1,985 cycles.

Clock tree and global route
---------------------------

The last trial was carried on by ``make final-top`` in the same build folder (12 threads). The flow's own
summaries, with its estimated parasitics, read::

   timing: stage 4_cts, setup_wns_ps 19.6, setup_tns_ps 0.0, hold_wns_ps 4.5, instances 86076, cell_area_um2 11359.2
   timing: stage 5_1_grt, setup_wns_ps 23.4, setup_tns_ps 0.0, hold_wns_ps 9.3, instances 86833, cell_area_um2 11432.5

and global routing ended with no overflow (30.6% of the routing resource used, 755,484 um of wire). The
repairs after placement took up the placement's -82.3 ps, as they did for release 1.1's RTL. The clock
balancing put the list macros' feeds at 396.2 and 399.7 ps against a target of 389.4 ps at SS.

Detailed routing ended clean in 1 h 8 min 37 s on 12 threads, from 13,667 violations after the first pass, with
a peak of 28.4 GB::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 10:01:44, elapsed time = 01:08:37, memory = 24139.96 (MB), peak = 28447.79 (MB)
   Design area 44560 um^2 79% utilization.

Timing ECO
----------

``make eco-top final-top`` carried the same build on (12 threads). The first ECO, at commit ea41c97, read the
routed database at -29.4 ps of setup at SS; the clock trim took it to -37.1 ps on two endpoints, and its setup
repair reported no violation and changed nothing::

   [INFO FLW-0960] eco: routed, slow setup WNS -29.4 ps, TNS -29.4 ps, 1 endpoints
   [INFO FLW-0960] eco: clock trimmed, slow setup WNS -37.1 ps, TNS -42.3 ps, 2 endpoints
   [INFO RSZ-0098] No setup violations found
   [INFO FLW-0960] eco: setup repaired, slow setup WNS -37.1 ps, TNS -42.3 ps, 2 endpoints

Both misses were scan input paths in functional mode, which the repair leaves out: scan_in[23] and scan_in[29] to
the SI pins of two split stage flops of the key path. A timing session on the routed database showed the first
running from the pin through two port buffers and five buffers that the hold repairs before routing had set far
apart (one BUFx2 at (121.6, 26.7) um driving 24.5 fF to the next at (50.9, 60.5) um), about 400 um of wire for a
route of 93 um, with 196 ps of hold slack at FF. The ECO was stopped during its route. The straightening of scan
input chains, which served only chains into slices, now also takes a chain into a spine flop whose path misses
the setup margin at SS (commit f3f9eac). The ECO run again::

   [INFO FLW-0987] eco: scan_in[23] chain of 7 buffers to u_keypath/u_split/stage_key\[3\]\[29\]$_DFF_P_/SI set along its route, 405 um to 93 um
   [INFO FLW-0987] eco: scan_in[29] chain of 7 buffers to u_keypath/u_split/address10\[10\]$_DFF_P_/SI set along its route, 422 um to 129 um
   [INFO FLW-0962] eco: 74 cells added, 51 resized, 0 removed, 243 nets to reroute
   [INFO FLW-0968] eco: 0 routing violations
   [INFO FLW-0969] eco: 4759 s to the routed result
   [INFO FLW-0960] eco: after ECO, slow setup WNS 3.4 ps, TNS 0.0 ps, 0 endpoints
   [INFO FLW-0960] eco: after ECO, fast hold WNS 6.0 ps, TNS 0.0 ps, 0 endpoints

The worst setup path after the ECO ends at the merge engine's search target (u_list/u_engine/u_merge/search_target[1],
+3.4 ps); the next endpoints have 28 ps and more. The ECO's route ran beside a clean-checkout build on 12 more
threads, which is why it took 79 minutes.

The slew pass then read the ECO's extraction and found 36 nets with a pin over 90% of the slew limit (288.0 ps),
most of them a string of placement buffers (place9726 to place9792, up to 415.9 ps) and the scan ports::

   [INFO FLW-0990] eco: 36 nets with a pin over 288.0 ps
   [INFO FLW-0962] eco: 6 cells added, 32 resized, 0 removed, 74 nets to reroute

Its route stopped on DRT-1231 at a request table flop's D pin (net u_list/u_requests/_05900_), and the one rerun
that make allowed, with that net's wires removed, stopped on a stash flop's SI pin (net
u_list/u_engine/u_stash/_1247_). The list of unreached nets already accumulates across runs, so a third run,
started by hand with make's own command, removed the wires of both and routed clean::

   [INFO FLW-0989] eco: wires of 2 of 2 nets listed in .../route_slew_drc_unreached.txt removed
   [INFO FLW-0968] eco: 0 routing violations
   [INFO FLW-0976] eco: slow corner, setup 2.7 ps, hold 24.7 ps
   [INFO FLW-0976] eco: fast corner, setup 239.3 ps, hold 5.8 ps

No pin was over the slew or capacitance limit in that session's report. The recipe now reruns the slew pass and
the revision's route while the list grows, up to three more times (commit c8273eb). The worst setup endpoint is
still the merge engine's search target (+2.7 ps).

What was not run here
---------------------

Final, the revised floorplan and sign-off of this build are in runs record *Request tables: sign-off in the main
build*. None of this record's builds is a release.
