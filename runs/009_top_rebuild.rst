Top rebuild: denser M7 grid, scan chains by clock branch, tighter clock clusters
================================================================================

This build took the top from the committed RTL (with the simulation-only guard added after the freeze) and the
routed slice's views through synthesis, floorplan, placement, clock tree, global and detailed routing and GDS
with ``make final-top NUM_CORES=8``. It answers the misses of run 006 class by class. Two attempts at a timing
repair on the global routes failed in the global-route stage and are recorded below.

IR drop
-------

The 4.6% drop of run 006 sat at the two south slices. The sign-off command treats each slice as one instance
whose current (about 79 mA, mostly its eight banks at their Liberty clock-pin power plus the specified 1.2 mW)
enters the top's grid at the slice's M6 supply pins, so the top's share of the drop is the path from the chip's
M8 feed rows down the M7 straps to those pins. The M7 straps were 0.544 um wide at a 10 um pitch, about
0.74 ohm per um of strap, with feed rows at y = 20, 60, 100, 140, 180 and 220 um. A south slice spans y = 1 to
58 um and its banks stand along the south edge, so its current runs along up to 19 um of strap below the first
feed row with no feed beyond it. The north slices (y = 174 to 231 um) have feed rows at 180 and 220 um across
their bank rows, which is why the north pair dropped less (3.8% and 3.7% against 4.6% and 4.5%).

The grid's resistance in M7 was the cause, and M7 carried 2.4% of the signal routing. The straps are now
0.64 um wide (the M7.W.2 maximum) every 3.333 um, 3.5 times the conductance per um of die width, which also
triples the V6 crossings into each slice. At a 2.5 um pitch the 298 south-edge pins no longer fitted between
the straps (266 slots over the whole edge); at 3.333 um there are 391. The feed points were regenerated from
the new floorplan (``scripts/ir_sources.py``, 73 straps by 6 rows per net). The slice's own IR configuration
keeps its feed points at the old 10 um crossings, a subset of the new ones.

Scan inputs and scan-shift hold
-------------------------------

In run 006 each scan-input buffer was placed at the nearest core point to its pin, which on the south edge lies
inside a slice, and legalisation moved all of them into the 10 um south channel. The wire from a pin at
x = 80 um then climbed over the slice on M7, ran along the spine and came down the channel, and the buffer
drove the chain head from there (75 fF, 1.128 ns of slew). Each scan port buffer now stands at the first point
inward from its pin that clears every block and its halo, that is at the spine edge above the slice
(``scan_move_port_buffers`` in ``flow/lachute/scan_ports.tcl``), and the repair of the placement stage buffers
the wire from there to the chain.

Scan shift missed hold in run 006 where a chain crossed from one clock-gate branch to another. Of the 10,046
flops on clk, 7,938 are free and 2,108 sit behind 19 gates (16 stash entries of 80 to 128 flops, the status
bank with 288, the configuration copy with 94 and the epoch configuration with 62). The 78 core chains are now
shared out by branch size, at least one a branch, and no chain crosses a branch (``scan_stitch_by_branch`` in
``flow/lachute/scan_chains.tcl``): 58 chains of 136 or 137 free flops, two of 144 behind the status gate and
one for each other gate. No lockup latch
was needed. Chains are paired with ports from west to east and start at the end nearest to their scan-in
buffer. The two ring chains are stitched as before.

Hold repair after the tree found 1,065 endpoints (2,464 in run 006) and finished with 1,727 buffers, within its
5% bound (3,303 buffers, stopped at the bound, in run 006).

Clock slew below the stash gates
--------------------------------

The 89 clock pins over 60 ps at TT in run 006 were leaves of the gate of stash entry g_level[2].g_entry[0],
whose flops are spread over the list engine: one leaf net of 16 flops covered 52 x 45 um. The tree builder
now clusters sinks within 20 um (``-sink_clustering_max_diameter 20``).

Data paths after extraction
---------------------------

The worst data paths of run 006 were compared on the routed database under three parasitic models (the 200
worst endpoints of each path group at SS, scan inputs left out, 348 endpoints in all):

=================================  =============================  ==================================
Model                              median against extraction      median on the 57 paths below -50 ps
=================================  =============================  ==================================
placement estimate                 -7.0 ps                        -88.9 ps
global-route estimate              +1.0 ps                        -18.3 ps
=================================  =============================  ==================================

The misses are concentrated on a few long nets: the read word registers of the list engine
(``read_word[211]``, ``read_word[82]``) into the stash entries and the list macros' write data. On the worst
path (``read_word[82]`` to ``u_list/g_way[1].u_ram/u_ram/wd_in[55]``) the placement estimate gave +9.2 ps and
extraction -110.2 ps; the register's output net grew from 6.5 fF to 16.9 fF, the macro input net from
16.8 fF to 30.0 fF and its wire delay from 22.6 ps to 75.7 ps. The global-route estimate gave -80.5 ps on the
same path. Cell delays change only through the larger loads and slews, and the clock arrivals moved by up to
30 ps on these paths.

Timing is therefore to be repaired on the global routes with a margin of 50 ps, which covers the 18 ps median
gap and most of the spread. Both attempts failed in the global-route stage:

- with resistance-aware layer assignment (``ENABLE_RESISTANCE_AWARE``), the incremental reroute after the
  repair stopped with ``[ERROR GRT-0183] Net net10598: heap underflow during 3D maze routing`` on a net that
  the repair had added;
- without it, the repair added 5 buffers and the incremental reroute stopped with ``[ERROR GRT-0232] Routing
  congestion too high``. The full global route needs about 20 extra iterations to clear its overflow, and the
  incremental reroute runs none.

This build therefore repaired setup after the tree only, with a 20 ps margin, and leaves the rest to the ECO
on the routed database.

The build
---------

The stages ran on 8 threads beside other work (load 13 to 28 on 15 cores during placement, the tree and the
first routing pass).

=======================  =========  ===========  =========  ============  ===========
Stage                    setup ps   TNS ps       hold ps    instances     area um2
=======================  =========  ===========  =========  ============  ===========
placed                   -55.3      -21,436.4    -0.2       64,633        8,256.4
clock tree and repair    +19.4      0.0          +7.3       67,307        8,703.5
=======================  =========  ===========  =========  ============  ===========

These are the flow's estimates (setup at SS, hold at FF, ``timing_3_place`` and ``timing_4_cts``). The
placement started 31 ps worse than run 006, mostly scan-input and list-engine paths before the repair. Setup
repair after the tree, with its 20 ps margin, took 36 minutes (14 in run 006) and ended at +19.4 ps; hold repair
found 1,065 endpoints and ended at +7.3 ps with 1,727 buffers (10 ps margin). The stash gates came 26 to 36 ps
after their targets on the register tree, and the slices up to 33 ps after theirs::

   [INFO FLW-0945] clock: 20 clock gates moved onto the register tree, 9 idle buffers removed
   [INFO FLW-0940] clock: clk flops from 334.1 to 412.3 ps
   [INFO FLW-0941] clock: u_slice32 fed from clknet_1_1_0_clk_regs at 279.2 ps, target 245.8 ps

Global routing ended without overflow after 15 extra iterations (23 in run 006), at 22.5% of the resources,
M2 32.9%, M3 36.1% and M7 1.8%. The first pass of detailed routing left 21,814 violations (20,765 in run 006)
and took about an hour under the load above.

Detailed routing took 2 h 18 min on 8 threads and 23.7 GB (1 h 48 min and 24.6 GB in run 006, on a quieter
machine). It ended with one violation after 60 passes, a metal spacing on M3 between the port wire of
``scan_in[69]`` and u_slice48 at (93.24, 1.86) um, in the 1.08 um strip between the die edge and the slice::

   violation type: Metal Spacing
   	srcs: net:scan_in[69] inst:u_slice48
   	bbox = (93.2400, 1.8590) - (93.2580, 1.8760) on Layer M3

The final stage then wrote the GDS, and a copy of the layout (build/lachute/pre_eco) was read by sign-off. The
ECO stage of run 008 was not run on this layout in this session.

Sign-off on the routed layout
-----------------------------

``signoff run signoff/lachute.toml --only slack,clocks,electrical,ir,placement,routing`` read the routed database
(``5_route.odb``, copied to build/lachute/routed), and ``--only ir,clocks,electrical,routing`` the final layout
(build/lachute/pre_eco). The project's scripts read the final netlist and SPEF with the routed slices.

====================================  ==========================  ==========================
Item                                  run 006                     run 009
====================================  ==========================  ==========================
setup, SS                             -208.7 ps, 1,797 endpoints  -191.0 ps, 1,016 endpoints
setup, TT and FF                      -113.9 and -60.7 ps         met
hold, FF (scan shift)                 -60.5 ps, 587 endpoints     -28.7 ps, 72 endpoints
pins over the slew limit, SS          209, worst 1.128 ns         186, worst 0.470 ns
clock-pin slew, TT                    123 ps on 89 pins           193.6 ps on 175 pins
flat skew SS / TT / FF                97.2 / 87.5 / 83.9 ps       116.8 / 110.6 / 107.5 ps
flat insertion, SS                    332.4 to 429.6 ps           311.0 to 427.8 ps
router violations                     0                           1
IR drop VDD / VSS                     4.60% / 4.47%               2.20% / 2.10%
SLVT share (top, with slices)         16.58%, 10.83%              16.43%, 10.61%
scan flush                            96 chains pass              96 chains pass
====================================  ==========================  ==========================

The denser M7 grid halved the drop but did not reach 2.0%: 15.4 mV (2.20%) at u_slice48 on VDD and 14.7 mV
(2.10%) at u_slice64 on VSS, both still at the south slices. 3.5 times the M7 conductance gave 2.1 times less
drop, so about a third of the remaining drop lies outside the M7 straps (the V6 cuts into the slice pins and
the pins themselves); that split was not measured.

The scan fixes worked as intended: the scan inputs are no longer the worst setup paths, the worst scan-input
pin slew fell from 1.128 ns to 0.450 ns (``scan_in_57_buffer/A``, still over 0.32 ns), and scan-shift hold
fell to 72 endpoints, all inside the stash branch g_level[2].g_entry[1], with half the hold buffers.

The worst setup path now runs from a stash status flop into the merge engine's search estimate. A placement
buffer with 33 loads drives one of them through 296 ps of wire::

      33   43.6816    0.0598    0.0467    0.9999 v u_list/u_engine/u_merge/place6213/Y (BUFx5_ASAP7_75t_L)
       1    0.5977    0.0349    0.2964    1.2963 v u_list/u_engine/u_merge/_32344_/Y (OA211x2_ASAP7_75t_R)
                                         -0.1910   slack (VIOLATED)

Clock-pin slew and the flat skew got worse. Both extremes of the flat skew are stash gate branches (the status
flops of g_level[2].g_entry[0] at 311.0 ps, the prefix flops of g_level[2].g_entry[1] at 427.8 ps), and the
worst clock pin is in g_level[2].g_entry[2]. The gates are fed where the tree model of the flow puts them on
their targets (within 9 ps for these three), so the spread arises below the gates after routing; the 20 um
clusters did not cure the slew. The cause was not analysed in this run.

Where the router's early violations sit
---------------------------------------

The detailed route of the top ran on the clock-tree placement with a report after every pass.
Pass 0 ended with 21,814 violations (the previous routed top had 20,765). This OpenROAD writes the per-pass
report from pass 1 onwards, so the markers of pass 0 are known only by type and layer from the router's log.
Pass 1 left 2,999 markers and pass 2 left 2,083, and both were mapped with ``make drc-map`` (scripts/drc_layout.py on
``4_cts.odb``, then scripts/drc_map.py on ``5_route_drc.rpt-1.rpt`` and ``-2.rpt``). A marker is placed by the centre of its
box, and the regions take precedence in the order of the table.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21814.
   Viol/Layer          M1     M2     V2     M3     V3     M4
   EOL                  0   1246      0    282      0    102
   Metal Spacing       30    473      0   1083      0    148
   Recheck             16   3837      0   2445      0    546
   Short                0   1969     71    437     14    141
   eolKeepOut           0   7164      0    830      0    398

=============================================  ========  ======  =====  ===========  ======
Region                                         Area um2  Pass 1  Share  Per 100 um2  Pass 2
=============================================  ========  ======  =====  ===========  ======
Pin rows (south, north, west), 3 um deep          2,158       3   0.1%         0.14       1
Macro pin edges, 8 spine macros, 3 um             2,781      52   1.7%         1.87      18
Slice pin clusters, 3 um                            588      15   0.5%         2.55       8
Over the four slices (top routes on M7 only)     25,221       0     0%         0.00       0
Slice channels (10 um)                            1,082       9   0.3%         0.83       1
Table channels (10 um)                            1,176      14   0.5%         1.19       0
Channel between the list macros (8 um)              420     110   3.7%        26.2       83
Over the eight spine macros                       5,082       2   0.1%         0.04       2
Spine standard-cell area                         18,563   2,794  93.2%         15.1    1,970
All                                                       2,999   100%                 2,083
=============================================  ========  ======  =====  ===========  ======

The markers sit in the spine's standard-cell area, and mostly in the list engine. The pin plan and the slice
crossings play no part: three markers lie in the pin rows and none over a slice. The macro pin edges hold 1.7%
of the markers at a density of an eighth of the spine's. Of the 2,999 markers, 1,902 are on M2 (1,233 EOL
keep-out, 246 recheck, 226 end-of-line spacing, 146 shorts) and 809 on M3.

Cell area does not predict the markers, but signal pins per area of rows do. Tiles of 10 um that are at least
half covered by rows and hold no pins were compared:

==========================  =====  =================  =================
Tiles                       Count  Markers per tile   M2 markers per tile
==========================  =====  =================  =================
cell area 50% to 55%           27               23.8               17.0
cell area 60% to 65%           46               20.3               12.7
10 to 12 signal pins/um2        8                8.8                5.1
12 to 14 signal pins/um2       30               10.7                6.0
14 to 16 signal pins/um2       78               20.9               13.4
16 to 18 signal pins/um2       18               36.7               26.3
==========================  =====  =================  =================

The list engine (u_list) holds 65% of the top's cells and appears in 71% of the markers. Its tiles average 56%
cell area and 14.3 signal pins/um2 with 20.8 markers each, while the key path's tiles average 54% and 11.8
pins/um2 with 8.8. Its cells are small (0.51 um wide on average) and carry 26.6 signal pins per um2 of cell
area against 22.7 in the key path. Fourteen of the fifteen worst tiles lie in the list engine between x = 130
and 200 um and one in the key path at x = 50 um, with 41 to 62 markers each, 51% to 63% cell area and 14.8 to
17.9 pins/um2. In the channel between the two list macros (x = 209 to 217 um) two tiles are filled to 82% and
85% and the others to 54% to 73%.

A second group comes from the supply. 437 markers of pass 1 (350 of the 392 M3 spacing markers and 62 of the 76
M3 shorts) have VDD or VSS as a source, and every one lies at x = 1.2 to 1.8 um modulo 5.4 um, which is where
the spine's M5 straps (offset 0.3 um from the core at 1.08 um, pitch 5.4 um) meet the M2 rails. They are
signal wires on M3 against the M2-to-M5 via stacks. Pass 2 still has 274 M3 spacing markers and 39 M3 shorts
against the supply.

The fix is proposed for placement and the power grid. No other floorplan change is needed.

- Pad the list engine's cells by one site on each side in global and detailed placement. This adds
  43,937 x 0.108 um x 0.27 um = 1,281 um2 to its 6,091 um2 (21%). That brings its tiles from 14.3 to about
  11.8 signal pins/um2, the range in which tiles had 9 to 11 markers rather than 21. Its cell area then rises
  above the 60% placement density, so the placer must spread it. The effect on the list engine's timing has not
  been measured.
- Cap the channel between the list macros with a partial placement blockage of about 50%, because it has the
  highest marker density of all regions (26.2 per 100 um2, 1.7 times the spine's) and clears more slowly
  (110 to 83 from pass 1 to pass 2, against 2,794 to 1,970 in the spine).
- Review the M2-to-M5 connection under the M5 straps (a single-column cut array, or fewer stacks). The M3
  markers at the stacks are 15% of pass 1. Any change must be checked against the top's IR drop, which already
  misses its limit.
- Leave the M2 and M3 layer settings unchanged. The global route used 32.9% of M2 and 36.1% of M3 without
  overflow, so the markers come from pin access rather than from a shortage of tracks.

What was not done: the markers of pass 0 were not mapped because no report was written for that pass, and only
its totals by type and layer are known. Pass 1 contains the markers that one repair pass could not clear, so
where pass 0's markers lie is inferred from pass 1, not measured. None of the proposed changes has been run.

The slice's whole run
---------------------

With the new bench cases the slice's whole ``signoff run signoff/lachute_slice.toml --record`` first failed
gatesim: the row-paths case found no free prefix from seed 3 (``ERROR [10507000] bench: no free prefix found``),
since the other-bank entry it needed was already taken. The RTL bench reproduced it at seed 3. The case now
draws its last prefix again while that entry is taken (commit 43d82c0), seeds 1 to 8 pass, and the whole run at
43d82c0 ended in ``SIGNOFF PASS lachute_slice: 28 passed`` (mutants 27 of 30 and 18 of 20, gatesim 24 of 24,
coverage 98.6% of lines and 97.9% of branches, IR 0.35% and 0.60%). Its recorded figures did not change.
