Top rebuild for the rtl check and the IR drop
============================================

This run rebuilt the top from synthesis (``make final-top``, 12 threads) with two changes found on the layout
of run 013, and a third that the rebuild itself called for. The slice, the floorplan, the pin plan and the
clock structure are unchanged.

Changes
-------

Synthesis. The rtl check lost its register pairs on the layout of run 013 (runs/013). The top's synthesis hook
(``flow/lachute/synth.tcl``) now maps every array word by word before the memory passes, keeps each state
register's encoding and keeps every flop. The top synthesises to 60,977 cells with 10,330 flops (60,522 before).

Power crossings. On the final layout of run 013 the sign-off command gives each slice's current to one node on
each of its 30 M6 supply pins, at the slice's centre column. The M6 stub from the nearest M7 strap to that node
and the six cuts of that crossing carry most of it (7.0 mA on the 0.74 um stub of ``u_slice48``'s pin at
y = 19.8 um, next to the feed row, and 3.7 mA on the other side), so the crossing's cuts are a large share of the drop. The M6-to-M7
crossings of the spine grid and over the slices now get cuts at an 80 nm pitch both ways (24 cuts in a 0.64 x
0.288 um crossing, 48 nm apart against the deck's 45 nm), where the pitch was 340 by 80 nm (6 cuts). The
command's own analysis script, rerun on the final layout of run 013 with the crossings' vias replaced by the
denser arrays in a scratch copy, gave:

===================  ==============  ==============  ===================================
Crossing cuts        VDD             VSS             worst instance
===================  ==============  ==============  ===================================
3 x 2 (as built)     2.20%           2.10%           u_slice48 (VDD), u_slice64 (VSS)
3 x 8 (80 nm)        1.90%           1.88%           u_slice48, u_slice64
4 x 8 (77 nm)        1.90%           1.73%           not used: 45 nm spacing, no margin
===================  ==============  ==============  ===================================

The rest of the drop lies in the slice's own M6 pins between the M7 straps and the centre column, which the top
cannot widen.

Scan input chains. After the rebuild's route the ECO stage's own timing read -43.3 ps at SS in func mode on
one endpoint, the path from ``scan_in[5]`` into ``u_slice32/scan_in[1]`` (-77.9 ps on the global route's
estimate, ``scan_in[4]`` next at -59.3 ps). The placement and route repairs had buffered the port net wherever
there was room: from the pin at (31.8, 0) um under ``u_slice48`` the chain went to (3.6, 60.2), (77.1, 59.9),
(120.6, 3.2) and (49.1, 112.1) um before it reached the slice pin at (140.5, 173.9) um::

   241.14   79.71 1046.14 v place8079/A (BUFx16f_ASAP7_75t_SL)
   172.88   56.54 1159.78 v u_slice32/scan_in[1] (lachute_slice)
                  -77.87   slack (VIOLATED)

The setup repair of the ECO leaves the scan inputs out, and the port-wire repair of run 013 acts only on slew.
The ECO stage now sets the buffers of a scan input chain into a slice evenly along its route (the pin's exit
above the slice, across the spine to the load's column, then to the load) when the chain is over 1.25 times
that route, and legalises them with the new cells. A first form that also moved the chains into the spine's
own flops (35 chains) crowded the row above the south slices, and the incremental global route stopped with
``GRT-0232`` (routing congestion too high); only chains into a slice are moved now::

   [INFO FLW-0987] eco: scan_in[4] chain of 4 buffers to u_slice32/scan_in[0] set along its route, 579 um to 283 um
   [INFO FLW-0987] eco: scan_in[5] chain of 4 buffers to u_slice32/scan_in[1] set along its route, 596 um to 283 um

Stages
------

=====================================  ====================================  ====================================
Stage                                  run 012 (base of runs 013 and 014)    run 015
=====================================  ====================================  ====================================
synthesis                              60,522 cells                          60,977 cells, 10,330 flops
placement (estimate)                   not recorded here                     -144.3 ps, TNS -45,904 ps
clock tree                             not recorded here                     +18.6 ps setup, +4.8 ps hold
global route before repair             -139.3 ps, TNS -100,611 ps            -132.5 ps, TNS -2,322 ps
global route after repair              -123.5 ps, TNS -3,890 ps              -52.5 ps on one endpoint
global-route overflow                  0                                     0
global route with repair               79 minutes                            44 minutes
detailed route                         17,233 first pass, 0 after 7 passes   17,174 first pass, 0 after 7 passes;
                                                                             41 minutes, 25.5 GB
ECO: routed database                   +28.5 ps SS, +0.9 ps FF               -43.3 ps SS, +4.6 ps FF
ECO: port wires, chains                10 buffered, 24 sized (run 013)       11 buffered, 26 sized, 2 chains set
ECO: cells added, resized              58, 32 (run 013)                      70, 31 (204 nets rerouted)
ECO: reroute                           16,894 first pass, 0 after 7          17,089 first pass, 0 after 5
ECO: own timing after the reroute      +30.3 ps SS, +5.9 ps FF (run 013)     +6.3 ps SS, +5.5 ps FF
=====================================  ====================================  ====================================

The worst setup path after the ECO is a stash status flop (``u_list/u_engine/u_stash/g_level[3].g_entry[3]
.status[17]``, +6.3 ps in the stage's own timing). The ECO stage took 36 minutes to its routed result.

Results
-------

The whole ``signoff run signoff/lachute.toml -j 6 --record`` on the final layout (48 minutes to its last check,
beside the revision stage and its sign-off run, build/signoff/lachute) passed 28 checks and failed one:

=====================================  ================================  ================================
Check                                  run 013                           run 015
=====================================  ================================  ================================
rtl                                    fails, 3,434 of 10,323 registers  passes (31 of 32,407 compare
                                       unmatched                         points on 20,000 random cycles)
ir                                     2.20% VDD, 2.10% VSS              1.92% VDD, 1.88% VSS
slack (36 items)                       passes, +24.2 ps setup, +5.9 ps   passes, +6.3 ps setup (func SS),
                                       hold                              +5.5 ps hold (FF)
electrical                             passes, worst 0.311 ns            fails: u_keypath/u_epoch/_0699_/Y
                                                                         0.3308 ns at SS (limit 0.32 ns)
clocks                                 passes, 41.8 ps at TT             passes, 43.1 ps at TT
drc, lvs, routing                      pass                              pass (0 router violations)
equiv, gatesim (24), bench, coverage   pass                              pass (99.4% lines, 98.6% branches)
mutants                                26 of 30, 17 of 20                26 of 30, 17 of 20
levels, goals, macros, crossings       pass                              pass
record                                 no row                            16 figures written
=====================================  ================================  ================================

The run ended ``SIGNOFF FAIL`` on electrical alone. The pin's driver is an INVx2 in the epoch logic. The timing
ECO repairs slew on the extraction of the routed database and then reroutes every net from its guides, so a
wire that the reroute lengthens is not seen by any repair; the pin is now listed in signoff/pending. Figures of
the run: 60,977 cells at synthesis, cell area 9,003.6 um2, wire length 474,686 um, 299.94 mW. The figures were
recorded in runs/signoff.csv, so later runs of the top compare against this layout.

The project's scripts on the final layout (``make vt-share slice-utilisation flat-timing scan-flush
reset-xcheck``, all PASS):

===============================  ==================================================================
Check                            Result
===============================  ==================================================================
SLVT share                       17.19% of the top, 11.21% with the slices (limit 25%)
slice utilisation                52.82% (slice unchanged)
flat timing, SS                  insertion 320.1 to 396.5 ps, skew 76.4 ps (base limit 90 ps)
flat timing, TT and FF           skew 71.4 ps and 69.1 ps; insertion 191.6 to 260.7 ps at FF
scan flush                       96 chains, 12,793 flops
reset four-state check           PASS
===============================  ==================================================================

Open
----

- Repair slew once more after the timing ECO's reroute, on that reroute's extraction, then rerun the ECO stage,
  final and the whole sign-off run.
- The setup margin of the top is thin (+6.3 ps at SS after the ECO, a stash status path).

Incidents
---------

The first detailed route of this rebuild was killed by the kernel's out-of-memory handler 22 minutes in (25.6 GB
resident), when a second top-level detailed route (a trial of the revision stage) was started beside it by
mistake; the stage was run again from the global route's database. A run that was stopped at global route when
the power change was added gave the same placement and tree figures to the digit (setup -144.3 ps after
placement, +18.6 ps after the tree), since neither change touches them.
