Request filter and queue: synthesis and placement trials of the top
===================================================================

The 16-entry request tables of run 023 still lost a prefix whose only flagged update met a full table while the
list had room: forty listed paths asking in turn shut out 9 of 12 late /64 prefixes, and forty first requests on
adjacent cycles lost 10. They were replaced by a request filter that names every prefix each level has taken in
the epoch and a queue of 256 rows in a 256x64 macro (doc/plan.rst, Report requests). Each trial below was built by
``make place-top`` in the main checkout's build folder (top on 8 threads), on the slice of run 024, which did not
change. None of them was routed, and none is a release build.

Review
------

The new request path was reviewed as the requirements ask for an architecture change, by a reader who had only
the requirements and the specification. The review found four faults, now findings 23 to 26 of *lachute design
review*: the drain limit was reached by rows of one level each, because two inserts of one level took 3 cycles
each; a stale parent's table word given to another prefix let one prefix be taken many times and use up its
level's 64; the interface still let a stale prefix be split into a second word; and the queue is a 41st macro.
The first three were mended in the RTL and the documents before the last trial.

Trials
------

The first trial wrote each name through a data enable. Its synthesis read::

   lachute_request_filter   32370 cells   4738.5 um2
   lachute_request_queue                   938.4 um2
   [INFO IFP-0104] Effective utilization:                0.820
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   Automatically adjusting to uniform density 0.8300.

The names now shift in behind one clock gate a level, enabled by a register that holds the new name for a cycle,
so no entry needs an enable multiplexer. The second trial placed with a worst path from the list port's read
register through the insert decision into the queue's read pointer (-76.8 ps) and 1,632 stash flops failing
(TNS -83.4 ns at placement). The queue's front now takes a row only when it is empty, so the engine's pop reaches
no enable of the queue, and the stash's write bus takes the insert's word by default, so the insert's late decision
drives only the stash's enables.

.. list-table::
   :header-rows: 1
   :widths: 36 12 12 12 12 16

   * - Top, at placement (SS, placement parasitics)
     - Filter (um2)
     - Top cells, mapped
     - Cell area (um2)
     - Setup WNS (ps)
     - Setup TNS (ns)
   * - 16-entry tables (run 023, for comparison)
     - 3,100 (tables)
     - 78,023
     - 10,719.8
     - -82.3
     - -13.5
   * - filter with write enables
     - 4,738.5
     - 93,687
     - 13,518.2
     - -37.7
     - -23.8
   * - names shifted in, queue read on the pop
     - 3,819.2
     - 86,494
     - 12,707.0
     - -76.8
     - -83.4
   * - queue front and stash bus decoupled from the insert decision
     - 3,819.2
     - 86,810
     - 12,727.2
     - -45.1
     - -1.7
   * - new rows past the queue macro, list write data chosen by mode
     - 3,819.2
     - 87,603
     - 12,728.5
     - -40.6
     - -0.2

In the fourth trial the worst path is the one that run 024's timing ECO left at +2.7 ps, from a stash status flop
through the merge engine's ancestor search into its search sum (-45.1 ps at placement), and the request path has
no endpoint among the worst. The global placer set its density target to 0.77 (0.60 with the 16-entry tables).

The list unit bench then showed that the queue's one port, written in every cycle of a burst of new prefixes,
kept the engine idle until the burst ended, so 256 requests could wait at merge_start and a drain limit that
keeps the pause within 2,048 cycles dropped some of them on random sets (5 in one case at a limit of 580). A new
row now goes past the macro into the fetch register when that is free. The fifth trial placed with a worst path
from the list port's read register through the insert decision into the list macros' write data (-92.2 ps), since
the 128-bit data select followed the insert's decision; the data is now chosen by the mode. (The same change on
the stash's write bus was put back after the global route, as told below.) The last trial is the
fifth row's netlist, carried on by ``make route-top`` (8 threads): after the clock tree the flow's summary read::

   timing: stage 4_cts, setup_wns_ps 12.8, setup_tns_ps 0.0, hold_wns_ps 5.7, instances 96296, cell_area_um2 13502.3

Global route of the last trial
------------------------------

``make route-top`` carried the last trial into the global route. After the flow's 30 rounds it still had 25
gcells of overflow, all on scan and ring port nets that climb over the south slices from their pins, and no more
than 6 from round 25 on, so the stage stopped::

   Total          3357685       1138439           33.91%             3 /  3 / 25
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

With 60 rounds allowed (flow/lachute/grt_layers.tcl) the route cleared after 34 extra rounds, with 831,591 um of
wire against 713,034 um on the 16-entry tables' placement. The project's repair on the global routes then read::

   [INFO FLW-0960] grt repair: before repair (global-route parasitics)
   worst slack max -918.93
   worst slack min -89.06
   final |       0 |    1380 |      246 |     26 |   160 |    +0.1% | -108.861 |    -1814.2 |    -2577.8 |    171 | u_list/u_engine/u_merge/issue_set\[33\]$_DFFE_PP_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

so setup ended at -108.9 ps on the merge engine's issue_set register after 55 minutes of repair, and the hold
repair started with 1,439 endpoints below its margin, the worst at -89 ps on stash entries. The stash's write bus
took the insert's word by default in this netlist, which shortened the data path into stash entries whose gated
clocks arrive late; the bus select of run 024, which closed hold there, was put back, and the stage was stopped
before its hold repair ended. The setup miss is a path inside the merge engine, from candidate_read to issue_set,
whose launch clock arrived 85 ps after its capture clock after the tree (419.4 against 334.0 ps at SS), with
+53.0 ps on the placement estimate.

With the stash's bus put back (commit bcba5aa) the top was placed and its clock tree built again, and the build
folder holds that clock tree for the next stage::

   timing: stage 3_place, setup_wns_ps -42.3, setup_tns_ps -9563.4, hold_wns_ps -0.3, instances 92650, cell_area_um2 12758.2
   timing: stage 4_cts, setup_wns_ps 11.6, setup_tns_ps 0.0, hold_wns_ps 2.2, instances 96506, cell_area_um2 13519.3

Scan chains
-----------

The top keeps 78 core chains, and the request filter's names bring them to 62 to 288 flops, so the floorplan
check, which held them to a slice chain's 154 flops, failed on the placed top::

   check_floorplan: FAIL the longest chain holds 288 flops, more than a slice chain's 154

It now holds the top's chains to 300 flops (finding I37 of *lachute design review*) and passes on the same
placement.

Benches
-------

Against the RTL of the last trial:

- ``make requests-test`` (the filter and queue in Icarus, with a shadow set of taken prefixes and a model of the
  insert's give-back) passed on seeds 1 to 5, with 28,000 to 31,000 requests a seed; copies of the filter with
  the give-back ignored, the replaced check removed, the limit at 63, names kept after a replacing write, and a
  queue that serves a row twice, each failed it.
- ``make list-test`` passed. Over ten simulator seeds the longest pause was 1,949 cycles and the longest drain
  591 cycles; 225 requests waited at merge_start in the largest cases, random sets dropped nothing, and sets
  crowded on purpose dropped 55 to 78 requests at the limit, each counted.
- The top's testbench passed all twelve runs on seed 1 and the changed runs (review, pause, capacity,
  overflow) on seeds 1 to 5. On the 16-entry tables its review run failed with 43 errors, among them::

     ERROR paths: late /64 0fe419e90343b1e8 under path 3, flagged only by its key at cycle 939 of epoch 0, not reported
     ERROR paths: /48 0fe419e903430000 above late /64 0fe419e90343b1e8 reported with 201 units, expected no record
     ERROR first requests: /16 db7d000000000000 of epoch 0, taken at cycle 4122, not reported
     BENCH FAIL: review, 43 errors

- ``make bench-saturation`` and ``make bench-latency`` (7 cycles for every key) passed.
- ``make function-top`` passed bench and coverage (98.3% lines, 98.0% branches) and failed mutants: 23 of 30
  caught in the draw over all modules (85% needed), with 2 more proved equivalent; the control draw passed
  (80%). Five bench cases for the survivors (*lachute specification*, Verification) then gave 27 of 30 and 20 of
  20 in ``signoff run --only lock,design,bench,mutants``, and ``make function-top`` on commit bcba5aa passed every
  group it runs: bench 16 of 16, coverage 98.3% of lines and 98.0% of branches, mutants 90% and 100%.


Global route
------------

A global route of the placed databases, with the flow's layers and its M2 adjustment in the spine but before the
clock tree (openroad, 3 threads), ended without overflow on the first trial and on the 16-entry tables' placement
of the clean checkout of run 024::

   first trial      Total          3358759        985941           29.35%             0 /  0 /  0
   16-entry tables  Total          3430245        991051           28.89%             0 /  0 /  0

Global route of bcba5aa
-----------------------

On the clock tree of bcba5aa the global route with 60 rounds (main build, 12 threads) did not clear its
overflow::

   M4                   646634        276965           42.83%             1 /  0 /  1
   M6                   509734        110151           21.61%             1 /  0 /  1
   Total                3357718       1135857           33.83%             3 /  3 / 16
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Every overflowing gcell was short of one horizontal track. Five lay at the mouth of the 10 um channel between
the south slices (x 114.6 to 116.9 um, y 0 to 1.71 um), in the 1.08 um band below the core and the gcell row
above it, where scan and ring port nets from pins over u_slice48 turn east along the band; one lay in the spine
beside the list engine (x 173.9, y 162.5 um). A region adjustment over the band was tried and stopped in its
first minutes: it kept back more tracks, not fewer (the derated M2 fell from 319,297 to 310,686 tracks and every
other layer fell too), and on M7 it left the resources corrupt::

   M7         Vertical       505607       3813920        -654.33%

with 6,786 gcells over the slices at a capacity of 0 by round 30. M4 and M6 carry no cell pins and used 43% and
22% of their derated tracks, so they now keep back 15% of their tracks in place of the platform's 25%
(flow/lachute/grt_layers.tcl, commit 7ae2a8a). The route then had no overflow after 12 extra rounds, and the
project's repair on the global routes gave::

   M4         Horizontal     868695        720770          17.03%
   M6         Horizontal     753077        582674          22.63%
   Total          3504794       1080302           30.82%             0 /  0 /  0
   [INFO FLW-0960] grt repair: before repair (global-route parasitics)
   worst slack max -163.05
   tns max -170283.44
   worst slack min -57.29
   final |       0 |     654 |      128 |      7 |    46 |    +0.0% |   43.365 |        0.0 |        0.0 |      9 | u_slice64/scan_in[1]
   final |       0 |      22 |            0 |    +0.2% | -22.106 | -28.053 | u_list/u_engine/u_stash/g_level[1].g_entry[2].prefix[17]$_DFF_P_/SI
   [INFO FLW-0960] grt repair: after repair
   worst slack max 18.46
   tns max 0.00
   worst slack min -21.76
   timing: stage 5_1_grt, setup_wns_ps 38.3, setup_tns_ps 0.0, hold_wns_ps 6.0, instances 97745, cell_area_um2 13622.2

A fresh clone of commit 705f85b into an empty build folder (``make -j3 views-slice cts-top``), pulled to commit
7ae2a8a before ``make grt-top``, repeated the clock tree and this stage to the last figure of both lines.

Setup repair took 12 minutes and hold repair 27. The stage does not list its worst paths; in a separate global
route of the same clock tree (30 rounds with congestion allowed, 3 threads, not a flow stage) the worst setup
path before repair, at -98.7 ps, ran from the list engine's read_word registers, on late leaves of the register
tree (439 ps at SS), into a stash entry behind its clock gate (354 ps), 85 ps of adverse skew, as the merge path of
the first trial did. The hold repair left a shift
path into one stash entry's scan input at -22.1 ps (scan_en free, as the flow leaves it); the stage's own report
holds scan_en low, which gives +6.0 ps. Those misses go to the timing ECO on the routed database.

Detailed route, timing ECO and slew pass
----------------------------------------

From here on the stages ran only in the fresh clone (commit 7ae2a8a, 12 threads; ``make route-top``, then
``make -j3 signoff``). Stage targets finished (UTC): slice views 17:15, top synthesis 16:56, floorplan 17:17,
placement 17:24, clock tree 17:36, global route 18:46 (started about 18:05, after the pull), detailed route 19:32,
timing ECO with its slew pass 21:09, final 21:14.

The detailed route ended clean after seven passes (28,544, 3,661, 2,953, 87, 9, 6, 6 and 0 violations; 956,245
vias). On the extracted routed database the timing ECO read::

   eco: routed, slow setup WNS 13.6 ps, TNS 0.0 ps, 0 endpoints
   eco: routed, fast hold WNS -17.1 ps, TNS -26.8 ps, 2 endpoints
   clock trim: clk, 21 buffers sized, every sink from 334.7 to 458.5 ps (123.8 ps)
   eco: setup repaired, slow setup WNS 17.9 ps, TNS 0.0 ps, 0 endpoints
   eco: hold round 1, 83 endpoints below 8 ps
   eco: hold repaired, slow setup WNS 2.5 ps, TNS 0.0 ps, 0 endpoints
   eco: hold repaired, fast hold WNS 8.0 ps, TNS 0.0 ps, 0 endpoints
   eco: 125 cells added, 54 resized, 0 removed, 348 nets to reroute
   eco: 0 routing violations
   eco: after ECO, slow setup WNS -34.4 ps, TNS -57.3 ps, 2 endpoints
   eco: after ECO, fast hold WNS -1.2 ps, TNS -1.2 ps, 1 endpoints

Its detailed route (passes 28,007 to 0) took 43 minutes of the stage's 3,227 s (peak 33.5 GB). The two setup misses are pins of list
macro g_way[1] (wd_in[123] -34.4 ps, wd_in[118] -22.9 ps). A timing session on the ECO's database traced
wd_in[123]: from writeback_pointer[1] of the merge engine through its fan-out buffers and the write-data mux
into an HB1xp67 that the hold round had set on the macro pin, which took 69.9 ps at SS driving the pin (5.2 fF,
88.7 ps of slew), while the pin's hold slack at FF came out at +33.7 ps. The rule of that round picked a cell by
the hold need alone and kept it where setup was at least three times the need plus 30 ps, which a delay cell
on a macro pin costs more than. The slew pass then sized 27 drivers and added 4 buffers on 29 nets with a pin
over 288 ps (slice_split_threshold nets up to 463 ps, scan port nets), rerouted clean, and ended at::

   eco: slow corner, setup -32.7 ps, hold 11.2 ps
   eco: fast corner, setup 267.3 ps, hold -0.5 ps

Commit 662a37d changes the hold round: each miss tries BUFx2 and then HB1 to HB4 on one inserted cell and keeps
the first that brings its hold slack at FF to the margin while its setup slack at SS stays at least 10 ps, or
takes the cell out. A probe session ran the changed script to the end of its hold round on this routed database
(not routed; it read the main build's older 5_route.sdc, so its figures are near but not equal to the stage's):
hold +8.0 ps at FF with 114 cells, setup +17.9 ps at SS after the cells, and wd_in[123] with a BUFx2 at +25.9 ps
of setup before the route. The ECO stage has not been run again with it.

The clock pins of registers on the routed database before the ECO (extracted, timing session) saw at most 37.8 ps
of slew at SS (stash entry g_level[2].g_entry[0]); the clock gates' own clock inputs, fed through the balancing
buffers, saw up to 111.9 ps (u_filter g_level[2]).

The slice in the fresh clone: ``make signoff-slice-run`` (before the top's ECO) gave::

   SIGNOFF PASS lachute_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Project checks and flat skew of the fresh clone
-----------------------------------------------

``make -j3 signoff`` ran the project's checks beside the top's sign-off run. vt-share passed (SLVT 15.13% of the
top's cells, 11.03% with the slices) and slice-utilisation passed (53.19%). The spare check failed: the layout holds
1,066 spare cells in 41 clusters (farthest register 43.7 um from its cluster, within 50 um), and the committed
table, written from run 024's base, lists 1,014 others (1,170 findings, names missing or not listed). The checks'
make then stopped: scan-flush and reset-xcheck did not run. Flat timing missed the skew::

   flat_timing: insertion delay 335.1 to 460.7 ps (earliest early arrival 291.1 ps) over 18868 sinks, limit 595 ps
   flat_timing: MISS skew 125.6 ps over the limit of 90 ps
   flat_timing: slice clock pins from 263.8 to 272.5 ps (8.7 ps apart), limits 300 ps and 10 ps apart
   flat_timing: MISS skew 104.8 ps over the limit of 90 ps        (typical)
   flat_timing: MISS skew 101.3 ps over the limit of 90 ps        (fast)

A timing session on the final database (its 6_final.spef, SS) grouped the register flops by the buffers above
them. The register tree's 7,335 ungated flops split at clkbuf_0_clk_regs into 2,691 below clkbuf_1_0_0 (335.1 to
386.1 ps) and 4,644 below clkbuf_1_1_0 (362.2 to 447.2 ps); below clkbuf_3_7_0 the flops of clkbuf_5_31_0 came at
421.0 to 447.2 ps and those of clkbuf_5_28_0 at 389.9 to 417.8 ps, while clones hung directly on clkbuf_3_7_0's
net came at 382.8 to 411.0 ps. The leaf cloning after the tree (clock_clone_leaves 20 14) had taken 13 mixed nets
of the register tree (clknet_5_*, which drive the next level's buffers as well as flops) for leaves and replaced
each buffer by 2 to 6 clones on the net above, which loads that net and takes the tree builder's balance away.
Commit b0621f9 leaves such nets alone. The main build's clock tree stage on the same placement then printed
(placement estimate; before the change in brackets)::

   clock: 102 clock leaves cloned into 381 buffers, 8 leaf buffers moved      (118 into 448)
   clock: clk flops from 361.2 to 418.9 ps                                    (368.6 to 439.4)
   clock: clk flops from 337.2 to 429.0 ps                                    (344.1 to 441.8, after gates and macros)

The window narrows by 13 ps on the ungated flops and by 6 ps over all flops on the estimate, which read 70.8 ps
where the routed base read 112 ps, so this change alone may not bring the routed skew to 90 ps. It has not been
routed.

What was not run
----------------

The top's sign-off run in the fresh clone (``make -j3 signoff``, started 21:15 UTC, without ``--record``) ended
at about 22:35 UTC::

   SIGNOFF FAIL lachute (not signed off): 9 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, electrical, levels, goals; open: slack, clocks, record; not applicable: frozen, rebuilt, faults

Each check named as failed failed only on its pending row, which covered nothing ("nothing fails under the
pending row"); their own items passed (antenna: the kit has no antenna rules). lock, size, design, coverage, bench
(16 of 16), mutants (90.0% and 90.0% by the design's own bench), exceptions, constrained and sdc passed. Open on
their pending rows: slack, on the misses above::

   fail setup/func/SS: -0.032746 ns (at least 0), u_list/u_engine/u_merge/writeback_pointer[1]$_SDFFE_PP0P_/QN to u_list/g_way[1].u_ram/u_ram/wd_in[123]; 2 of 34141 endpoints miss
   fail hold/func/FF: -0.000488 ns (at least 0), u_list/u_filter/row_key[39]$_DFFE_PP_/QN to u_list/u_queue/u_ram/u_ram/wd_in[39]; 1 of 34039 endpoints miss

clocks, on the port skew from the same tree imbalance::

   fail port_skew/func/SS/clk: 0.051594 ns (at most 0.04715), u_list/u_engine/u_stash/g_level[3].g_entry[3].status[11]$_DFF_P_/CLK at 0.4081, mean 0.3565; 2 of 358 port registers over

and record, on figures that the new RTL moves (cell area 13,663 against 9,070 um2, 87,605 synthesised cells
against 60,977, power 306.36 against 300.23 mW, setup -32.7 against +13.8 ps). signoff/pending now holds rows only
for these three checks of the top and for the revision.

The revision, its sign-off and checks, the spare table of the new
base, ``--record`` rows, scan-flush and reset-xcheck on the new base, the hand-off views and the integration guide
were not run. The timing ECO with the changed hold round (662a37d) and the clock tree with the changed leaf
cloning (b0621f9) have not been routed. A global route of the latter in the main build (same grt_layers.tcl,
12 threads) had no overflow, and before its repair read::

   worst slack max -86.06
   tns max -58294.02
   worst slack min -19.69

against -163.05, -170,283.44 and -57.29 ps on the clock tree before the change; its setup repair ended in 783 s
and its hold repair had not ended at the stop.
