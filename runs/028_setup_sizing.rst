Slew passes with setup sizing on the request filter base
=======================================================

Sign-off of run 027's final database (runs/027_slew_passes.rst, section Final stage and sign-off) met the slew
limit and missed setup on one path, -23.6 ps in func at SS from the scan_in[5] port into u_slice32/scan_in[1],
behind a BUFx2 (wire14171) driving 26.7 fF of wire. Commit bed2a83 lets each slew pass of the timing ECO stage
also size up the cells of the worst path of every endpoint under 5 ps of setup slack at SS, on its extraction, and
makes the passes a stage of their own after the timing ECO (route_eco.done keeps route_eco.odb, eco.done runs the
passes from it). Another pass runs while pins stand over 95% of the limit or setup at SS or hold at FF is
negative, three at most, and the stage fails if the last pass leaves a pin over the limit.

This run continued run 027's build folder in the main checkout. Only the timing ECO's stamp and the passes'
stamp had changed, so ``make build/lachute/route_eco.done`` ran the timing ECO again (started 22:48, beside the top's
sign-off run of run 027 with its OOM score raised), then ``make final-top`` ran the passes and the final stage.
Top on 12 threads.

Timing ECO
----------

The timing ECO repeated run 027's to the figure: 140 cells added and 57 resized, 380 nets to reroute, 0 routing
violations, 3,869 s to its routed result, and after its route -6.4 ps of setup at SS and -0.3 ps of hold at FF.

First attempt at the passes
---------------------------

At bed2a83 the first pass stopped on a segmentation fault in its setup sizing: the path end of the endpoint was read
after the design's worst slacks had been asked for, whose timing update freed it, once the slew repair had edited
the netlist (a session on an unedited database had read it without fault). Commit 76094aa lists the path's drivers
as soon as the path is found. A session on run 027's final database (2 threads, without a route) then ran the slew
repair and the sizing (wire14171 BUFx3 -> BUFx4f after the repair, 1.1 to 8.4 ps at SS), and ``make final-top``
started the passes again at 00:24 with the flow of 76094aa.

Passes
------

Pass 1 (route_slew.log) found 32 nets with a pin over 288.0 ps, sized 26 drivers, buffered the port wires of
scan_in[59], [63] and [65] and split two wires in u_list/u_engine/u_insert, as in run 027, and sized
up wire14171::

   eco: 1 endpoints under 5.0 ps of setup slack at SS
   eco: setup at u_slice32/scan_in[1], wire14171 BUFx2_ASAP7_75t_L -> BUFx3_ASAP7_75t_L, -6.4 ps -> 10.8 ps
   eco: 5 cells added, 27 resized, 0 removed, 65 nets to reroute
   eco: wires of 65 touched and 2279 nearby nets removed, 54 clock nets near the edits kept
   eco: 0 routing violations
   eco: slow corner, setup 6.7 ps, hold 15.3 ps
   eco: fast corner, setup 212.3 ps, hold 0.6 ps
   eco: slice clock pins from 225.0 to 242.4 ps at SS after this pass
   eco: 9 pins over 304.0 ps after this pass, which resized or added 32 cells

Its list held hold12774/A at 320.4 ps (the scan_in[57] port wire, 320.8 ps in run 027's pass 1), slice
configuration pins up to 347.6 ps and one stash flop's SI at 310.0 ps.

Pass 2 (route_slew_2.log) found 11 nets, buffered scan_in[30] and scan_in[57], split the stash net and sized 6
drivers; no endpoint stood under 5 ps of setup. 964 nearby nets rerouted, 1,823 s::

   eco: 1 routing violations
   eco: slow corner, setup 5.4 ps, hold 15.3 ps
   eco: fast corner, setup 211.1 ps, hold 4.8 ps
   eco: slice clock pins from 225.6 to 238.0 ps at SS after this pass
   eco: 3 pins over 304.0 ps after this pass, which resized or added 9 cells
   eco: over 304.0 ps: hold12252/A 323.3

The violation is an M3 spacing between the wire of scan_in[91] and the obstruction of u_slice48, near the die's
south edge, away from the pass's edits; the stage went on with it, as the passes did then. Commit 08d7bac (after
this run's passes had started) makes an ECO route that ends with violations list their nets and run again.

Pass 3 (route_slew_3.log) found 6 nets, buffered the port wires of scan_in[32] (hold12252/A, 323.3 ps),
scan_in[42] and scan_in[59] (again, in front of pass 1's buffer) and sized one driver; no endpoint stood under
5 ps of setup on its input (+5.4 ps), so nothing was sized for setup. 304 nearby nets rerouted, 2,187 s::

   eco: 1 routing violations
   eco: slow corner, setup -3.2 ps, hold 16.2 ps
   eco: fast corner, setup 203.8 ps, hold 4.8 ps
   eco: slice clock pins from 226.1 to 238.5 ps at SS after this pass
   eco: 0 pins over 304.0 ps after this pass, which resized or added 4 cells

The violation is pass 2's, away from pass 3's edits. The worst setup endpoint is u_slice32/scan_in[1] again
(-3.2 ps; the next +14.5 ps): the routes of the wires near each pass's port buffers took the scan_in[5] path from
+10.8 ps, as pass 1's sizing left it before its route, to +6.7, +5.4 and -3.2 ps on the passes' extractions. Three
passes is the most, so make ended the stage there (no pin over the slew limit) and ran the final stage, which
ended at about 02:15. Commit 2be9f13 (after this run) keeps the wires of nets on paths under 20 ps of setup
slack out of a pass's neighbour reroute.

Sign-off
--------

``signoff run signoff/lachute.toml -j 10`` on the final database (started 02:15, without ``--record``; the
slice's run of run 027's build in place)::

   PASS  electrical   13 of 13 items passed, 720 s
   OPEN  slack        35 of 36 items passed, 722 s
           fail setup/func/SS: -0.00994 ns (at least 0), scan_in[5] to u_slice32/scan_in[1]; 1 of 34141 endpoints miss
   PASS  clocks       16 of 16 items passed, 2376 s
   PASS  drc          3 of 3 items passed, 2726 s
   FAIL  routing      5 of 6 items passed, 2770 s
           fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: inst:u_slice48 and scan_in[91] at 84.357 1.866 um
   OPEN  record       13 of 18 items passed
   figures: ... synth_cells=87605 cell_area_um2=13586 wire_length_um=6.2352e+05 power_mw=305.75
            setup_slack_ns=-0.00994 hold_slack_ns=0.005825 timed_endpoints=68682 ...
   SIGNOFF FAIL lachute (not signed off): 27 passed; failed: routing; open: slack, record

Every other check passed its items (placement, size, grid, design, structure, equiv, crossings, lvs, parasitics,
corners, bench, power, coverage, macros, ir, gatesim, constrained, exceptions, sdc, rtl, mutants, levels, goals).
So the slew limit is met in every mode and corner on sign-off's reading, for the second build in a row; setup
misses by 9.9 ps on the same path as run 027 (-23.6 ps there), 6.7 ps worse than the flow's -3.2 ps as in run 027;
hold is +5.8 ps at FF; and the routing check fails on pass 2's violation. The next worst setup endpoint reads
+14.5 ps.

The project's checks
--------------------

Beside the sign-off run, on the final database: ``make spares`` PASS at both levels (the table of commit
f111094), vt-share PASS, scan-flush PASS (96 chains of the top, 4 of the slice), reset-xcheck PASS, and
``make flat-timing`` FAIL at each corner on the slice clock pins alone::

   flat_timing: skew 83.6 ps, limit 90 ps (requirement 100 ps less 10 ps kept for the ECO)
   flat_timing: slice clock pins from 231.4 to 243.5 ps (12.0 ps apart), limits 300 ps and 10 ps apart
   flat_timing: MISS slice clock pins 12.0 ps apart, over 10 ps
   (typical: skew 82.9 ps, pins 11.0 ps apart; fast: skew 88.6 ps, pins 10.5 ps apart; ring_clk 42.1, 25.0 and
   15.7 ps)

Flat timing prints the scan_in[5] path at -64.5 ps into u_slice32's flop command_prefix[38] (-75.0 ps in run 027),
for information. slice-utilisation was not run again (the slice is run 027's).

What was not run
----------------

The revision, the views and ``--record`` were not run. The flow of commits 08d7bac (an ECO route that ends with
violations lists their nets and runs again) and 2be9f13 (a pass keeps the wires of nets on paths under 20 ps of
setup slack out of its neighbour reroute) has not been through a stage: each was run in a session on run 027's
final database up to the point before its route, or on a copy of pass 2's violation report. Nothing moves the
slice clock pins after the timing ECO's route.
