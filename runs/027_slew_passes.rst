Repeated slew passes on the request filter base: clean-machine build of the top
===============================================================================

A sign-off run of a clean checkout of commit 7c72aed, made on other machines (its report is not kept in runs/),
read one pin over the slew limit, in func and shift at
SS::

   lachute:electrical:slew/func/SS: 1 pins over; worst hold12774/A 0.3208 ns (at most 0.32)
   lachute:electrical:slew/shift/SS: 1 pins over; worst hold12774/A 0.3208 ns (at most 0.32)

Commit f37943d lets the slew pass of the timing ECO stage run again on its own result: each pass lists the pins
of its closing extraction over 95% of the limit (304.0 ps) and the cells it resized or added, and make runs
another pass, reading the previous pass's SPEF, while pins are listed and the last pass changed something, three
passes at most (flow/lachute/route_slew.tcl, mk/top.mk). This run built the RTL of bcba5aa with that commit on a
new machine in the main checkout, from an empty build folder: ``make -j3 route-top signoff-slice-run``, then
``make final-top`` (top on 12 threads, slice on 4). Before the slew pass nothing differs from commit 7c72aed, so
the stages up to the timing ECO repeat run 026, and the first slew pass works on the same database as
7c72aed's only pass.

Probe on the slice
------------------

Before the top reached the slew pass, a copy of the script with the limit tightened to 200 ps (an added
``set_max_transition 200``) ran twice on a copy of the routed slice, on 2 threads, the first pass on an
extraction of the routed database::

   eco: 96 nets with a pin over 180.0 ps
   eco: 4 cells added, 91 resized, 0 removed, 200 nets to reroute
   eco: 0 routing violations
   eco: 61 pins over 190.0 ps after this pass, which resized or added 95 cells
   (second pass, on the first pass's SPEF)
   eco: 5 nets with a pin over 180.0 ps
   eco: 0 cells added, 2 resized, 0 removed, 4 nets to reroute
   eco: 0 pins over 190.0 ps after this pass, which resized or added 2 cells

The first pass's split buffer on a scan enable wire left its net at 247.4 ps, which the second pass sized to
BUFx24 (177.7 ps). The probe showed the listing, the second pass's input and the route on a real database; it is
not a check of the project and nothing of it is committed.

Slice
-----

``make signoff-slice-run`` gave SIGNOFF PASS for lachute_slice (exit status 0), as in run 026.

Top up to the timing ECO
------------------------

The stages repeated run 026 (runs.csv rows 94 to 97) to the figure: the global route's stage report read -34.1 ps
setup, -48.0 ps TNS, +6.0 ps hold, 96,952 instances and 13,544.3 um2; the timing ECO read +21.0 ps setup at SS and
+1.2 ps hold at FF on the routed extraction, the clock trim brought every sink within 334.3 to 420.8 ps (86.5 ps),
and after its route::

   eco: after ECO, slow setup WNS -6.4 ps, TNS -6.4 ps, 1 endpoints
   eco: after ECO, fast hold WNS -0.3 ps, TNS -0.3 ps, 1 endpoints

Stage ends: placement 15:00, tree 15:11, global route 16:06, detailed route 16:51, timing ECO 18:06 (4,197 s to its
routed result), from a start at 14:31.

Slew passes
-----------

Pass 1 (route_slew.log) found 32 nets with a pin over 288.0 ps on the ECO's extraction, sized 26 drivers, buffered
the port wires of scan_in[59], [63] and [65] and split two wires in u_list/u_engine/u_insert; its route
(2,193 nearby nets rerouted) ended with 0 violations, 2,513 s to the routed result. Its own extraction::

   eco: slow corner, setup -8.5 ps, hold 15.2 ps
   eco: fast corner, setup 207.0 ps, hold 0.6 ps
   eco: 7 pins over 304.0 ps after this pass, which resized or added 31 cells
   eco: over 304.0 ps: hold12774/A 320.8
   eco: over 304.0 ps: u_slice32/cfg_split_threshold[17] 348.5
   eco: over 304.0 ps: u_slice16/cfg_split_threshold[17] 342.8
   (and four more between 309.1 and 316.1 ps)

hold12774/A reads 320.8 ps here, the figure of sign-off on 7c72aed's database, which is this one. It is the load
of the scan_in[57] port wire, which pass 1's own list did not hold (under 288 ps on the ECO's extraction): the
pass's route of the wires near its three port buffers, a few um away on the same slice edge, made it slower.

Pass 2 (route_slew_2.log, on pass 1's SPEF) found 11 nets, buffered scan_in[57] and scan_in[30] where they leave
the slice in front of them, sized 6 drivers and split one wire in the stash; 964 nearby nets rerouted, 0
violations, 1,823 s. Its extraction::

   eco: slow corner, setup -8.9 ps, hold 15.2 ps
   eco: fast corner, setup 206.7 ps, hold 4.9 ps
   eco: 5 pins over 304.0 ps after this pass, which resized or added 9 cells
   eco: over 304.0 ps: hold12252/A 323.3
   eco: over 304.0 ps: u_slice32/cfg_split_threshold[24] 325.2
   eco: over 304.0 ps: u_slice16/cfg_split_threshold[24] 334.2
   eco: over 304.0 ps: u_slice32/cfg_split_threshold[20] 315.1
   eco: over 304.0 ps: u_slice16/cfg_split_threshold[20] 319.3

So the pass mended hold12774/A and its route made another hold buffer's input, hold12252/A, slow: 323.3 ps, over
the limit. Make started pass 3 at 19:24.

Pass 3 (route_slew_3.log, on pass 2's SPEF) found 8 nets, buffered the port wires of scan_in[32] (hold12252/A,
323.3 ps), scan_in[37] and scan_in[59] (again, in front of pass 1's buffer) and sized 3 drivers; 529 nearby nets
rerouted, 0 violations, 2,070 s. Its extraction::

   eco: slow corner, setup -16.9 ps, hold 16.1 ps
   eco: fast corner, setup 200.0 ps, hold 4.8 ps
   eco: 0 pins over 304.0 ps after this pass, which resized or added 6 cells

No pin, the slices' configuration pins included, reads over 304 ps there. Setup at SS fell from -8.9 to -16.9 ps
with the new port buffers; the path was not read in the session.

The slices' configuration pins (cfg_split_threshold) read over 304 ps in every pass, and over 320 ps in some;
sign-off on 7c72aed listed none of them (only hold12774/A), so it does not hold the slices' input pins to this
limit. They were noticed and left alone.

Final stage and sign-off
------------------------

The final stage (do-finish do-gds) ended at 20:08, before the session stopped; its database and GDS stayed in the
build folder. The next session ran the top's sign-off on them in the same build folder, with the slice's run of
this build in place (``signoff run signoff/lachute.toml -j 6``, started at 22:08 and ended at about 23:27, without
``--record``)::

   PASS  electrical   13 of 13 items passed, 2623 s
   OPEN  slack        35 of 36 items passed, 2628 s
           fail setup/func/SS: -0.023647 ns (at least 0), scan_in[5] to u_slice32/scan_in[1]; 1 of 34141 endpoints miss
   FAIL  clocks       16 of 17 items passed, 3388 s
           fail pending/*: nothing fails under the pending row lachute:clocks: remove the row
   OPEN  record       13 of 18 items passed
   figures: ... synth_cells=87605 cell_area_um2=13586 wire_length_um=6.2352e+05 power_mw=305.75
            setup_slack_ns=-0.023647 hold_slack_ns=0.005719 timed_endpoints=68682 ...
   SIGNOFF FAIL lachute (not signed off): 27 passed; failed: clocks; open: slack, record

So on sign-off's reading this layout meets the slew limit in every mode and corner, the clock checks (the port
skew included, which run 025 missed) and hold (+5.7 ps at FF), and misses setup on one endpoint: the path from
the scan_in[5] port into u_slice32/scan_in[1], -23.6 ps in func at SS (the flow's extraction read -16.9 ps; sign-off
takes the port's input delay from a register clock that arrives 6.7 ps later). On that path a BUFx2
(wire14171) drives 26.7 fF of wire to a BUFx16f in front of the slice, and its far end reads 276 ps of slew. The
next worst endpoint at SS reads +14.3 ps. The clocks check fails only on its pending row, which covered nothing;
the record check fails on the figures that the new RTL moves (runs/signoff.csv holds release 1.1's).

On the same database, a session that sized wire14171 to each larger buffer of its family on the extracted
wires (without a route) read the endpoint at +20.2 ps at SS with a BUFx12f, the worst setup slack of the design
at +14.3 ps and hold at FF unchanged at +4.8 ps, on the flow's timing.

The project's checks on the final database
------------------------------------------

In the same session, on copies of the final database, netlist and SPEF (the top's build folder was rebuilding
the passes), ``make vt-share slice-utilisation scan-flush reset-xcheck spares`` and ``make flat-timing`` with
TOP_NETLIST and TOP_SPEF set to the copies:

- vt-share, slice-utilisation, reset-xcheck: PASS. scan-flush: PASS, 96 chains of the top and 4 of the slice.
- spares: the slice PASS; the top FAIL with 1,170 findings against run 024's table, as the new RTL moved every
  cluster. ``make spare-tables`` then wrote the table from this database (1,066 cells in 41 clusters) and
  ``make spares`` passed at both levels, the farthest top register 43.7 um from its cluster (at most 50 um).
- flat-timing: FAIL at every corner on one check, the slice clock pins::

     flat_timing: skew 83.4 ps, limit 90 ps (requirement 100 ps less 10 ps kept for the ECO)
     flat_timing: slice clock pins from 231.5 to 243.4 ps (11.9 ps apart), limits 300 ps and 10 ps apart
     flat_timing: MISS slice clock pins 11.9 ps apart, over 10 ps
     flat_timing: FAIL slow corner, 1 checks missed
     (typical: skew 82.7 ps, pins 10.9 ps apart; fast: skew 88.6 ps, pins 10.5 ps apart; ring_clk 42.2,
     25.1 and 15.7 ps)

  The flow's own timing of the final database read the pins at 226.2 (u_slice32), 231.7 (u_slice48), 233.4
  (u_slice64) and 238.4 ps (u_slice16) at SS, where the timing ECO's clock trim had set them 227.5 to 231.3 ps
  before its route. u_slice16's clock comes through clkbuf_1_0_0_clk_regs (47.4 ps, against 37.1 ps for its
  sibling clkbuf_1_1_0_clk_regs) on clknet_0_clk_regs, the net of the two feed buffers that the trim resized for
  u_slice48 and u_slice64, which the ECO's route then routed again. Flat timing's setup paths, which it prints for
  information, put the scan_in[5] path at -75.0 ps into u_slice32's flop command_prefix[38] (sign-off, on the
  slice's model: -23.6 ps at its pin); the gap was not traced.

A trial of a slew pass that gives an early slice a buffer in series at its clock pin (on the final database, timing
only, no route) found that such a buffer adds 9.1 ps at the least (u_slice48; 16.8 ps at u_slice32), so that no
choice, one slice at a time, brought the four pins 1 ps closer; and later slice clocks would raise the flat skew,
88.6 ps of 90 ps at FF. The trial was not committed.

What was not run
----------------

The revision and the views were not run on this build. A
pass's route of the wires near its edits can slow an untouched wire past the limit, as passes 1 and 2 did on scan port wires; the passes mend what the one before left, but nothing yet keeps a pass from leaving
a new one. Of run 026's timing misses, hold at FF was mended by the passes (+4.8 ps on the
flow's extraction, +5.7 ps in sign-off); setup at SS on the scan_in[5] path stands, deeper after the passes.
