Top rebuild: the strip east of the list macros kept free, ECO rerouting every net
================================================================================

This run rebuilt the top from its floorplan with ``make route-top`` (12 threads; the slice of run 011 was kept)
after a reading of the sign-off reports of run 011, and reran the ECO stage, first on the routed database of run
011 and then on this run's. Each cause below was read from a report or a database before its fix went in.

Causes read on the layout of run 011
------------------------------------

Scan inputs. The worst setup miss (``scan_in[19]``, -147.3 ps in func mode) ran from its pin at (40.77, 0) um
through ``wire10926`` at (120.58, 1.62), ``wire10925`` at (28.19, 59.94), ``hold10641`` at (120.58, 27.54),
``hold8949`` at (50.60, 60.21) and the port buffer at (40.82, 106.65) to the chain head: the flow's wire buffers
and hold buffers on the port net were legalised into the channel between the south slices, and the wire ran
back and forth over the slice. The port buffer itself stood at y = 106 um because the walk that moves it
clear of the blocks went on straight over the expansion table standing above the pin (tables from y = 61.97 um,
their halos meeting the slice's). The same buffers gave the worst slew pins (``wire10892/A`` 0.687 ns,
``wire10926/A`` 0.574 ns), and the scan output buffers (BUFx2) drove their port wires at up to 0.40 ns.

Flat skew. Grouping the clk sinks of the final layout by the clock gate above them (SPEF at SS) showed the
ungated register tree alone spread over 323.5 to 439.8 ps (7,939 sinks), and stash gates' branches over up to
87 ps each. Tracing the latest sinks up the tree: ``read_word[24]`` hangs on a leaf buffer at (238.7, 92.9) um,
fed from (188.6, 104.2) um, 130 ps from the leaf's input to its output pin; a stash branch's leaf at
(238.7, 97.5) um takes 120 ps the same way. Those registers had been placed in the strip east of the list
macros (x from 233.8 um), which the floorplan keeps for the revision's report buffers, and the tree reached
them past the list macros.

IR drop. See run 011: the drop builds up on the few M7 straps over each slice's centre.

Changes in the build that stands
--------------------------------

- ``flow/lachute/floorplan.tcl``: a soft placement blockage over the strip east of the list macros (from x =
  233.81 um, spine height); the revision's stage removes it before it places its buffers. A hard blockage
  failed the detailed placer's check on the end caps and taps in the strip (``[WARNING DPL-0004] Placed in
  rows check failed (742)``, then DPL-0033). Every port is now checked to lie on the die.
- ``flow/lachute/route_eco.tcl``: slew and capacitance are repaired on the extracted wires first, every signal
  wire is removed and every net keeps its guides before the detailed route, and a hold delay cell stands at its
  pin.

Attempts that did not stand
---------------------------

Each was stopped at the stage that showed it would not work, and its inputs were taken back out.

1. M7 straps every 2.667 um for the IR drop, with the south pins four tracks (0.256 um) apart: the pins ran off
   the die (-33.0 to 273.2 um), which the floorplan's port count did not catch; it now checks every port's box.
2. The same straps with the pins three tracks apart (6.7 to 233.5 um), with the scan port buffers passing the
   table macros sideways and the scan port nets kept to their buffers (do-not-touch): placement and tree ran
   (tree +20.1 ps, hold +7.2 ps), and the global route ended with five edges one track over capacity at the
   south channel's mouth (``[ERROR GRT-0116]``), on the nets of ``scan_in[12..15]`` and the ring pins, whose
   flow port buffers had been legalised at the channel's foot, 100 um from their pins.
3. The flow's port buffers on the north and south edges moved to the spine edge as well (237 of them, nets kept):
   the global route's overflow did not clear (10,243, 4,031, 6,509 and 4,426 edges after 5, 10, 15 and 20
   extra iterations), almost all of capacity 0 (2,407 horizontal edges inside the south slices, 1,345 vertical
   M7 edges over them, after 20). The straps went back to 3.333 um and the pins to four tracks apart.
4. The same port handling with the straps at 3.333 um: the same picture (10,206, 4,992 and 6,991 edges after 5,
   10 and 15 iterations; 3,413 horizontal and 3,129 vertical edges of capacity 0). The router's M7 resources
   were 505,607 for the die; with the spine's rows at about 2,000 free tracks each, that leaves about 540
   tracks a row over the slices, where the straps leave about 2,000: the global router counts about a quarter
   of the free M7 over the slices, for a cause not yet found. The port nets over a slice therefore cannot
   climb on M7 in this flow, and the build went back to the scan port handling of run 011, which routes them
   along the strip under the slices to the channel.

Results of the build that stands
--------------------------------

The flow scripts are those of commit c6cf69a with the scan port and global-route scripts of run 011 put back
(the commit that lands this record). Figures are the flow's own (setup at SS, hold at FF) unless marked.

===========================================  ==============================  ==============================
Stage                                        run 011                         run 012
===========================================  ==============================  ==============================
placed (setup, TNS)                          -55.3 ps, -21,436 ps            -74.1 ps, -54,156 ps
tree: clk flops (tree estimate)              357.1 to 430.4 ps               353.7 to 415.7 ps
tree (setup, hold, hold buffers)             +15.9 / -3.5 ps, 2,086          +18.2 / +8.6 ps, 1,512
global route before repair (route est.)      -139.3 ps, TNS -100,611, -65.9  -68.5 ps, TNS -727.9, -14.8
global route after repair (route est.)       -123.5 ps, TNS -3,890, -37.9    -26.0 ps, TNS -26.0, +9.9
repair stage                                 52 min                          79 min (setup repair 66 min)
detailed route: first pass, end, time        18,154, 1, 32.8 min             17,233, 0, 35.5 min (25.3 GB)
ECO: own timing before (SS setup, FF hold)   -133.6 ps, -24.4 ps             +28.5 ps, +0.9 ps
ECO: edits and route                         stalled at 531                  43 cells added, 11 resized; 0 violations, 38 min
ECO: own timing after                        not written                     +32.8 ps, +6.0 ps
===========================================  ==============================  ==============================

The setup repair on the global routes spent most of its 66 minutes on ``u_slice32/scan_in[3]`` at -3.3 ps
without gaining; the placement-estimate report after it (``timing_5_1_grt``, scan_en held low) gives -107.8 ps
at ``u_slice32/scan_in[2]``, a scan path, with the worst functional endpoint at +57.1 ps.

Sign-off on the final layouts (``signoff run signoff/lachute.toml --only ...`` with its own --out):

=====================================  ==========================  ==========================  ==========================
Item                                   run 011, before the ECO     run 012, before the ECO     run 012, after the ECO
=====================================  ==========================  ==========================  ==========================
slack (setup and hold, 3 corners,      fail: -147.3 ps SS, hold    every item passes           every item passes
both modes)                            -24.4 ps FF
pins over the slew limit, SS           108, worst 0.687 ns         27, worst 0.417 ns          14, worst 0.417 ns
routing                                1 marker                    passes                      passes
clocks                                 passes                      passes (16 of 16)           not run
IR drop VDD / VSS                      2.20% / 2.10%               2.20% / 2.10%               not run
placement                              passes                      passes                      not run
=====================================  ==========================  ==========================  ==========================

Both runs' only failed slack and routing items were the pending rows, which nothing now fails: the rows are
removed. The remaining slew misses are scan input port wires (``scan_in_30_buffer/A`` 0.417 ns at SS).

The project's scripts on the final layout before the ECO: ``make flat-timing`` passes at every corner (skew
75.9 ps SS, 70.1 ps TT, 72.0 ps FF against the base limit of 90 ps; insertion 330.5 to 406.4 ps at SS; run 011:
121.2 ps), ``make vt-share`` passes (SLVT 16.67%, 10.79% with the slices), and ``make scan-flush`` traces all
96 chains (PASS). They were not rerun on the layout after the ECO, and the whole sign-off run (with DRC, LVS,
levels and the function checks) was not made on either.

ECO on the run-011 layout
-------------------------

With every net rerouted from its guides, the ECO stage ran through on the routed database of run 011 (8
threads beside the rebuild): 117 delay cells, 45 minutes of detailed route, one router marker (the scan port
marker of that layout), hold +4.1 ps at FF in its own timing. Setup at SS was -141.9 ps at a list macro's
``wd_in[53]``: the delay cell for that pin stood at the macro's origin, (189.5, 73.7) um, 55 um from the pin at
(192.4, 128.4) um, and drove 15.9 fF (194 ps, 379 ps slew). The cell now stands at its pin. A slew repair on
the extracted wires, tried on the same layout, fixed 70 misses but those on port-driven nets (14 resized, 25
buffers), and is part of the stage.
