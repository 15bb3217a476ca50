Top rebuild: clock leaves by cluster, gate feeds on target, repair on the global routes
=====================================================================================

This run took the top from the committed RTL and the routed slice through the clock tree, global and detailed
routing with ``make route-top`` on a new machine (empty build folder). The slice was rebuilt first
(``make views-slice``, 4 threads, 17 minutes) and its whole sign-off run gave SIGNOFF PASS again (29 checks,
11 minutes wall time, ``signoff run signoff/lachute_slice.toml``; the record check found every recorded
figure unchanged). The top now runs on 12 threads (``TOP_CORES`` in the Makefile); its synthesis, placement
and first clock tree gave exactly the figures of run 009 (placed -55.3 ps, TNS -21,436.4 ps, 64,633 instances;
tree +19.4 ps, 67,307 instances), so the stages repeat.

Clock-pin slew below the stash gates
------------------------------------

``scripts/clock_slew.tcl`` reports the register clock pins over a limit by leaf net, at one corner, on the
placement estimate or on a SPEF. On the tree stage of this build before the change (the same database as run
009's) it found 120 pins over 60 ps at typical, worst 105.8 ps, on 11 leaf nets, all below stash clock gates::

   clock_slew: corner typical wires placement: 120 clock pins over 60.0 ps, worst 105.8 ps, 11 leaf nets
   clknet_3_5__leaf_.../g_level[2].g_entry[2].gated_clk  105.8 ps  driver ... (BUFx24_ASAP7_75t_L)  fanout 13  box 57.4 x 34.0 um
   clknet_3_4__leaf_.../g_level[2].g_entry[2].gated_clk  105.4 ps  driver ... (BUFx24_ASAP7_75t_L)  fanout 16  box 59.6 x 14.9 um

So the slew is in the tree's structure, not only in routing. Below a gate the tree builder splits the sinks by
count (an H-tree down to 15 sinks a leaf, ``Stop criterion found. Max number of sinks is 15``). Its log
announces 20 um clusters for these nets as for the register tree, but gives a clustered sink count only for
the register tree (7,938 sinks to 279), and the leaves below the gates show no 20 um bound. A stash entry's 80 to 128 flops lie spread over the list
engine (up to 72 x 60 um), so a leaf of 13 to 16 flops spans up to 60 x 34 um, and the tree builder reports
``Average sink wire length 78 um`` for these nets. A few leaves were compact but had their buffer left at
the H-tree's branch point up to 44 um away.

``flow/lachute/clock_leaves.tcl`` now clones, after the tree and before the gates are balanced, each leaf whose
sinks span more than 20 um into one copy of its buffer for each cluster of at most 14 um, fed from the net
that fed the buffer, so the level count stays the same; a leaf buffer more than 14 um from the middle of its
sinks moves there. 116 leaves were cloned into 430 buffers and 4 buffers moved. On the tree stage's estimate
the worst clock-pin slew at typical fell from 105.8 ps to 31.8 ps, with no pin over 60 ps.

The first version took the leaves in database order with their sinks listed up front. Where a mixed net (flops
and a buffer of the level below) was cloned after that buffer's own leaf, the copies of that buffer were left
on a destroyed net: the tree stage showed flops with no clock root and setup at -4,566.6 ps before repair,
and the run was stopped. Leaves are now taken from the root down with their sinks read again, and the step
fails if any flop no longer reaches a clock port.

Clock gate feeds
----------------

The gates are moved onto the register tree after the leaves, each fed through a buffer of its own so that its
flops come to the middle of the ungated flops' window. With the two tree taps that switch last before the
target and one buffer master (BUFx6f), the stash gates came 7 to 26 ps after their targets (every one on
``clknet_0_clk_regs``), and the clk flops spread from 359.4 to 451.9 ps. The feed now tries the last three taps,
each through BUFx6f, BUFx4f or BUFx2, and keeps the trial closest to the target (``FLW-0946`` lists every trial);
the stash gates came within 10 ps of their targets, all on ``clk_regs``::

   clock: .../g_level[2].g_entry[1].u_gate/u_icg trials: clk_regs/BUFx6f 203.4, clk_regs/BUFx4f 211.7,
     clk_regs/BUFx2 238.1, clknet_0_clk_regs/BUFx6f 236.2, ...
   clock: .../g_level[2].g_entry[1].u_gate/u_icg fed from clk_regs through BUFx4f_ASAP7_75t_L at 211.7 ps, target 210.1 ps
   clock: clk flops from 357.1 to 430.4 ps

The macro feeds try BUFx24, BUFx16f and BUFx12f the same way. Gating moves the gate's own clock earlier, which
costs its enable path: the worst setup endpoint after the repair on the global routes is a stash gate's ENA.

Tree stage
----------

=======================  =========  ===========  =========  ============  ===========
Stage                    setup ps   TNS ps       hold ps    instances     area um2
=======================  =========  ===========  =========  ============  ===========
placed (as run 009)      -55.3      -21,436.4    -0.2       64,633        8,256.4
tree, run 009            +19.4      0.0          +7.3       67,307        8,703.5
tree, this run           +15.9      0.0          -3.5       67,958        8,864.0
=======================  =========  ===========  =========  ============  ===========

The flow's estimates (``timing_4_cts``; setup at SS, hold at FF). Setup repair after the tree took 6.5 minutes
and hold repair 6.5 minutes, ending its own way with 2,086 hold buffers (1,727 in run 009); hold started at
-81.9 ps on 1,353 endpoints, worst at the key input registers ``u_keypath/u_intake/key[33]``.

Global route
------------

Holding back half of M2 from the global router over the whole die (``set_global_routing_layer_adjustment M2
0.5``) failed: after 30 extra iterations 476 edges still overflowed (386, 359, 219, 516 and 458 at every fifth
iteration), all below y = 20 um, in the 1.08 um strip under the south slices where the south pins' nets run::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

With the adjustment confined to the spine (``flow/lachute/grt_layers.tcl``, 1.08 to 245.8 um by 57.8 to
173.9 um), the route cleared its overflow in 13 extra iterations, at 24.8% of the resources (M2 38.2%, M3
35.6%, M7 2.2%).

The repair on the global routes (``flow/lachute/grt_repair.tcl``) starts from setup -139.3 ps (TNS
-100,611 ps) and hold -65.9 ps on the global-route estimate. Its first run stopped after the slew repair with
``[ERROR GRT-0232] Routing congestion too high``, raised by the resizer's own reroute of the nets that it had
changed, since ``-allow_congestion`` was given only at the end of the incremental session; it is now given at
its start. The second run repaired 59 slew misses with 76 buffers and setup in 36 minutes (260 buffers, 601
resized, 37 clones) to -39.5 ps, worst at the enable of the gate of stash entry g_level[3].g_entry[3]::

   [WARNING RSZ-0062] Unable to repair all setup violations.

Its hold repair (bounded at 2%) took TNS from -2,198 ps to -582 ps with 543 buffers and then added a buffer an
iteration at ``u_list/u_engine/read_word[24]`` (-36.7 ps) without gaining. It was stopped before the bound,
which ends the pass with RSZ-0060 and would have stopped the stage; the bound is now 1%, caught.

With the 1% bound the hold repair added 684 buffers and stopped at it (``[ERROR RSZ-0060] Max buffer count
reached``, caught). The incremental reroute left no overflow. The stage's own figures after the repair, on the
global-route estimate with scan_en free, are setup -123.5 ps (TNS -3,890 ps) and hold -37.9 ps; the stage
report on the placement estimate with scan_en held low (``timing_5_1_grt``) gives -74.5 ps (TNS -178 ps),
where every miss is a scan path (``u_slice32/scan_in[3]`` -74.5 ps, ``u_keypath/u_split/...[84]/SI``
-34.2 ps) and the worst functional endpoint has +27.5 ps (``u_merge/search_sum[8]``). The repair stage took
49 minutes, 36 of them in setup repair.

=============================  ==========  ============  ==========  ==========  =========
Global route                   setup ps    TNS ps        hold ps     instances   area um2
=============================  ==========  ============  ==========  ==========  =========
before repair (route est.)     -139.3      -100,611      -65.9       67,958      8,864.0
after repair (route est.)      -123.5      -3,890        -37.9       69,015      8,967.6
after repair (placement est.)  -74.5       -178.0        +1.3        69,015      8,967.6
=============================  ==========  ============  ==========  ==========  =========

Detailed route
--------------

The detailed route took 32 min 47 s on 12 threads with a peak of 25.7 GB (run 009: 2 h 18 min on 8 threads
beside other work, 23.7 GB). Its first pass left 18,154 violations (21,814 in run 009), of which 11,568 on M2
(14,689 in run 009), and it ended with one, again a metal spacing on M3 between a scan-input port wire and
u_slice48 at y = 1.86 um, now at another port::

   violation type: Metal Spacing
   	srcs: net:scan_in[82] inst:u_slice48
   	bbox = (77.9400, 1.8590) - (77.9580, 1.8760) on Layer M3

Both runs leave this marker at the same height inside the south-west slice's outline, on the wire from an M7
pin down to M3, so it is a systematic pin-access fault at the south edge over that slice, not chance.

Sign-off on the routed layout
-----------------------------

The final stage ran on a copy of the routed database (``5_route.odb`` before the ECO, do-finish and do-gds in a
folder of its own, 4 minutes), and ``signoff run signoff/lachute.toml --only
slack,clocks,electrical,ir,routing,placement -D top_final=<that folder>`` read it (12 minutes). The project's
scripts read its netlist and SPEF with the routed slice.

====================================  ==========================  ==========================
Item                                  run 009                     run 011, before the ECO
====================================  ==========================  ==========================
setup, SS                             -191.0 ps, 1,016 endpoints  -147.3 ps, 34 endpoints
setup, TT                             met                         -27.8 ps, 1 endpoint
hold, FF                              -28.7 ps, 72 endpoints      -24.4 ps, 26 endpoints
hold, TT                              -17.1 ps, 14 endpoints      -9.9 ps, 3 endpoints
pins over the slew limit, SS          186, worst 0.470 ns         108, worst 0.687 ns
clock-pin slew, TT (sign-off)         193.6 ps on 175 pins        every item passes
clock-pin slew, TT (clock_slew.tcl)   not measured                worst 44.1 ps on the SPEF
flat skew SS / TT / FF                116.8 / 110.6 / 107.5 ps    121.2 / 116.4 / 113.5 ps
flat insertion, SS                    311.0 to 427.8 ps           318.6 to 439.8 ps
router violations                     1                           1
IR drop VDD / VSS                     2.20% / 2.10%               2.20% / 2.10%
====================================  ==========================  ==========================

Setup. The three worst misses are scan inputs in func mode, which keep the locked port budget: from
``scan_in[19]`` (input delay 377 ps) a 60 fF port wire reaches a pair of BUFx16f wire buffers from the flow's
repair, and three hold buffers follow before the chain head (``hold10641``, ``hold8949``, ``hold8950``, 160 ps
between them); the capture flop is clocked at 1,267 ps, and the path misses by 147.3 ps. Hold repair in the
flow sees these ports with shift-mode hold and func-mode setup at once, since scan_en is free there. The
worst data paths, stash status flops into the merge engine's ``search_sum``, miss by 39.3 ps and 22.3 ps; the
1,016 data-path misses of run 009 are gone.

Clock slew. Every clock item passes, so the pending row goes. The flat skew did not improve: both ends moved.
The latest sinks are now the list engine's ``read_word`` registers (439.8 ps at SS, on the register tree next
to the list macros), and the earliest the status flops of stash entry g_level[3].g_entry[0] (318.6 ps). The
same ``read_word`` registers are where hold repair on the global routes stalled (-36.7 ps): their clock comes
about 60 ps after the list macros' clock pins (fed at 378 to 386 ps on the tree's estimate), so the macros'
read data meets a late capture clock. The cause of their late leaf is not yet traced.

Electrical. 108 pins at SS are over 0.32 ns, worst ``wire10892/A`` (0.687 ns) and ``wire10900/A``: wire buffers of
the flow's repair on long nets; why their input nets route slower than the global-route estimate was not
read.

IR drop. The figure is the one of run 009 to the digit, since the grid and the slice's power are unchanged.
The sign-off command reports one terminal for each slice, at its centre (u_slice48 at (59.796, 29.703) um),
and ``VDD.current.csv`` shows the slice's current concentrated near it: the M6-to-M7 crossings over u_slice48
carry 88.8 mA in all, the largest 3.15 mA at (60.53, 19.80) um against a median of 6.3 uA. Summing current
times resistance over the M7 segments (0.401 ohm a square, 0.64 um wide) of the strap at x = 60.70 um gives
14.5 mV between the feed row at y = 20 um and the slice's south edge, and 12.1 mV between y = 20 and 40 um;
the five straps nearest the centre carry most of the current (14.5 to 8.6 mV). So the drop builds up on the
few M7 straps over the slice's centre, and more straps elsewhere would not move it. The share of the V6 cuts
was not computed, since the current file does not give the cuts of each crossing.

On the same layout ``make vt-share`` gave SLVT 16.56% of the top's cells and 10.80% with the four slices
(limit 25%, PASS) and ``make scan-flush`` traced all 96 chains (12,810 flops, PASS).

``signoff run signoff/lachute.toml --only lvs`` on the same final layout passed (7 of 7 items, 3 minutes);
DRC was not run.

The timing ECO on the routed database
-------------------------------------

``make final-top`` runs the ECO stage of run 008 on the routed database and then the final stage. On this
layout, in its own timing (SPEF of the routed database, scan_en free), the routed top had setup -133.6 ps at
SS on 33 endpoints and hold -24.4 ps at FF on 26. Setup repair (sizing) stopped with RSZ-0074 at 5 endpoints
left; two hold rounds added 117 delay cells and cleared hold at both corners (FF +8.0 ps), while setup at SS
went to -133.6 ps on 11 endpoints, since the hold cells sit on the same scan-input paths. 247 nets were
rerouted.

Its detailed route stopped once with DRT-1231 on a pin whose net was not touched::

   [ERROR DRT-1231] Pin u_list/u_engine/u_stash/g_level\[0\].g_entry\[0\].status\[28\]$_DFF_P_/D does not have access point
   [ERROR FLW-0964] eco: detailed route failed: DRT-1231

This OpenROAD names the pin, not the net, and only the code reached the stage's caught message, so the retry
of run 008 found no net to reroute. The stage now reads the pin from its own log, looks up its net, removes
that net's wires, puts its guides back and routes again (once a net). On the second run the retry rerouted
``net11032`` and the route went on: 1,244 violations after its first pass, then 546, 541 and 531, and 531
again in each of the next five passes, when it was stopped (35 minutes after the stage started, 28.3 GB
peak). The last pass left, by layer::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     M7
   CutSpcTbl            0      0      0      0      4      0      6      0      1      0      0
   EOL                  0      2      0      5      0      3      0      0      0      0      0
   Metal Spacing       76    128      0     13      0      1      0      1      0      0      1
   Short                0     21      6     47      0     66      3     11      0     52      0
   eolKeepOut           0     21      0     36      0     27      0      0      0      0      0

The router writes its marker file only at its end, so where these lie is not known. 76 M1 spacing markers
cannot come from wires on the 247 rerouted nets alone (no signal routes on M1), which points at the placement
of the 117 new cells or at pins next to them; that is the next thing to read. The ECO's database was not
written, so the final layout read by sign-off above is the one before the ECO.

Not done
--------

- The ECO's routed result, and sign-off on it.
- The scan-input setup misses in func mode and the hold buffers on those ports; the remaining data paths
  (-39.3 ps); the 108 slew misses at wire buffers.
- The flat skew (read_word registers late, by about 60 ps on the list macros' clock).
- The IR grid change that the current file calls for (spreading a slice's current over more straps), and the
  V6 share.
- The router marker at the south scan ports over u_slice48.
- DRC on the new layout; the top's whole sign-off run; the revised floorplan on the new base.
