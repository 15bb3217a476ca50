Revised floorplan on the base of run 013
========================================

This run made the revised floorplan again, with ``make eco-revision`` (12 threads), on the final layout of run
013 (``build/lachute/6_final.odb``) and that build's synthesised netlist. The stage is the one of run 010 with
three changes, each from a finding of that run or of run 012.

Changes
-------

- report_ready missed its 490 ps budget by 95.4 ps in run 010, on the base's enable tree in the report streamer.
  On the routed base of run 012 it missed by 35.5 ps with its pin still on the north edge::

     368.9  clock network delay (propagated)
     490.0  input external delay
      42.3  input759/Y (BUFx2_ASAP7_75t_L)
      67.8  u_list/u_out/_0975_/Y (NOR2x2_ASAP7_75t_SL), 28 loads
     107.2  u_list/u_out/_1318_/Y (NAND2x2_ASAP7_75t_SL), 22 loads
      86.7  u_list/u_out/place6463/Y (BUFx3_ASAP7_75t_L), 40 loads
     -35.5  slack (VIOLATED), skid_data[88]

  After the report nets are rebuffered, the stage now repairs setup on the paths from the input ports on the
  placement estimate, with a 25 ps margin. Paths from registers and from the scan inputs are set false for
  the repair and restored after it, and the stage stops if the constraints then differ from those it read
  (``write_sdc`` before and after). That check was seen to fail once: with ``scan_en`` among the ports set
  false, removing the repair's exceptions also removed the base's multicycle on ``scan_en``
  (``[ERROR FLW-0978] eco: the constraints differ after the repair``, the diff showing the missing
  ``set_multicycle_path -setup -from [get_ports {scan_en}] -to [get_clocks {clk}] 10``).
- The detailed route reroutes every signal net from its guides, as the timing ECO does (flow/lachute/eco_lib.tcl),
  where run 010 kept the untouched wires and took 1 h 54 min on three threads.
- The stage runs on the base's 12 threads, and the sign-off configuration's IR feed points and touched-cell
  goal follow the base of run 013 (4% of 67,741 top instances, 2,709).

Stage
-----

::

   [INFO FLW-0972] eco: 101 port buffers removed
   [INFO FLW-0974] eco: 303 repeaters added on 101 report nets
   [INFO FLW-0977] eco: setup repair added 7 cells, resized 9, removed 0
   [INFO DRT-0199]   Number of violations = 17023.
   [INFO FLW-0968] eco: 1 routing violations
   [INFO FLW-0976] eco: slow corner, setup 23.9 ps, hold 18.5 ps
   [INFO FLW-0976] eco: fast corner, setup 183.6 ps, hold 5.6 ps

The repair took report_ready from -94.0 ps to +25.2 ps on the placement estimate (resized the NOR2 and the
buffers below it, cloned four gates, three buffers). After the route and extraction, report_ready has +43.6 ps
at SS (``skid_data[71]``), the report outputs +53.5 ps (``report_valid``) and the key inputs +134.1 ps. The whole
stage took 49 minutes, beside the base's whole sign-off run.

The router left one marker for 59 passes, an M3 spacing between the port wire of ``ring_in[0]`` and
``u_slice48`` at (91.62, 1.86) um, where the wire climbs from the strip under the slice. The base's route of the
same net was clean. A stage that rerouted only that net, with every other wire loaded from the database, was
tried and stopped: its first pass found 169 spacing markers between clock nets and the supply rails on M1 and
M2 over the whole die, and the second pass 168, so it was not converging. A second try, with the passes
bounded at 12 and the result kept only if it left fewer markers, ran at 169 and 168 markers after its first two
passes and still at 168 near the end of the third, about 35 minutes in beside CI, and was stopped. Neither form
is part of the flow.

Results
-------

The whole ``signoff run signoff/lachute_eco.toml`` (8 threads, 42 minutes to its last check,
build/signoff/lachute_eco) passes 26 checks: frozen (clock tree, outline, logic and pin order unchanged, the report pins excepted), slack (36 items,
+23.7 ps setup and +6.9 ps hold in its figures), clocks (worst clock pin 42.7 ps at TT), drc, lvs, equiv,
gatesim (24), bench (16), coverage, mutants (26 of 30, 17 of 20), levels and goals (421 touched cells against
2,709). It fails on:

- routing: the one marker above (``inst:u_slice48 and ring_in[0] at 91.629 1.867 um``), which the DRC deck does
  not flag on the GDS;
- electrical: ``place6799/Y`` 0.3209 ns against 0.32 ns at SS, a base buffer on ``slice_split_threshold[14]``
  that the revision did not touch; its wire was rerouted with every other and came out longer;
- ir (2.20% VDD, 2.10% VSS) and rtl, as for the base, and record.

The run read the pending list before the rows for routing and electrical were added, so it printed FAIL; they
are now listed. The project's checks (``make eco-checks``):

===============================  ===========================================================================
Check                            Result
===============================  ===========================================================================
touched instances                418 of 67,741 (0.62%, at most 2,709); fill cells not counted (86,132 in the
                                 base, 86,112 after)
clock arrival, slow corner       10,358 sinks, largest change 5.57 ps at
                                 ``u_regfile/report_threshold[26]`` (179.9 to 174.3 ps late arrival); FAIL
clock arrival, fast corner       the same register, 5.75 ps; FAIL
slices                           views and slice GDS equal; the slice cell in both top GDS equal shape by
                                 shape; PASS
flat timing                      insertion 330.8 to 406.0 ps at SS, skew 75.2 ps SS, 69.3 ps TT, 71.3 ps FF;
                                 PASS
SLVT share                       16.63% of the top, 10.78% with the slices; PASS
===============================  ===========================================================================

The slice comparison first failed on a layer that only the base's whole top GDS holds (one shape on 31/0 in the
top cell); scripts/eco_slices.py now copies each slice tree into a layout of its own before comparing, and
``make eco-slices-damaged`` still fails on a moved shape. The register whose arrival moved is on the ring
clock (``clknet_leaf_1_ring_clk_regs``): its leaf net was rerouted with every other.

``make views`` wrote the views of both revisions (base 8 minutes, revision 9 minutes, 4 threads).

Open
----

- Keep the clock nets' wires in the revision's reroute, so that no arrival moves, and repair slew on the
  extracted base before the edits, as the timing ECO does; then rerun the stage and the whole sign-off.
- The marker on ``ring_in[0]``'s port wire needs the rerouted nets to avoid it in the stage's own route; a
  second route from the written database does not converge here.
