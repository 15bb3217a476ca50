Request filter base with the register tree trimmed: clean-machine build of the top
=================================================================================

Run 025 routed the request filter RTL (commit bcba5aa) once and missed setup at SS, hold at FF and the flat skew
(125.6 ps against the base's 90 ps). Two flow changes followed it (the hold round that keeps 10 ps of setup,
662a37d, and the leaf cloning that leaves mixed clock nets alone, b0621f9), and this run adds a third: the clock
trim of the timing ECO now sizes the register tree's own buffers on the extracted wires (93b0a4c). The build
ran on a new machine in the main checkout, whose build folder started empty: ``make -j3 place-top
views-slice``, then ``make grt-top`` and ``make final-top`` (top on 12 threads, slice on 4), at commit 93b0a4c
for the stages from the timing ECO on and at b0621f9's scripts before it (the commits between change only
clock_trim.tcl, which only the ECO reads). The RTL is that of bcba5aa.

Slice
-----

The slice was built again from its RTL and ``make signoff-slice-run`` gave::

   SIGNOFF PASS lachute_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... synth_cells=6788 ... cell_area_um2=1053.8 ... setup_slack_ns=0.089923 hold_slack_ns=0.001409

the same figures as release 1.1's slice.

Clock tree and global route
---------------------------

The clock tree stage repeated, to the figure, the trial of b0621f9 in run 025 (runs.csv row 93): +16.3 ps setup,
+2.2 ps hold, 96,021 instances, 13,464.5 um2; clk flops 337.2 to 429.0 ps on the placement estimate.

The global route ran without overflow. Before the project's repair its report read -86.06 ps and -58,294 ps of
setup and -19.69 ps of hold on the global routes' parasitics, as the main build's trial had; setup repair took
980 s and hold repair 2,473 s (RSZ-0064: it added and removed buffers at one stash scan input for most of that
time). The stage report (func, scan_en held low)::

   timing: stage 5_1_grt, setup_wns_ps -34.1, setup_tns_ps -48.0, hold_wns_ps 6.0, instances 96952, cell_area_um2 13544.3

The two misses are scan_in[14] and scan_in[15] into u_slice64's scan inputs, long port wires whose capture
clock, the slice's pin, read 196.7 ps on the global routes against 249.8 ps on the placement estimate. The clock
trim of the timing ECO brings the slice pins to the window's middle, which gives those paths the lost capture
time back, so the run went on to the detailed route.

A first attempt to trim the tree already at the global route was stopped: on an estimate, replace_cell drops the
estimate of the resized buffer's nets, so each trial after the first is timed on bare pins (a leaf's arrival read
286.6 ps after a buffer above it was sized and sized back, against 303.5 ps before, in a probe on the tree stage's
database). The trim therefore runs only in the timing ECO, on extracted parasitics, which sizing keeps. A probe of
the trim on the slice's routed database (its SPEF, SS) narrowed the slice's flops from 47.6 to 29.8 ps and read
the same window again after the trim.

Detailed route and timing ECO
-----------------------------

The detailed route ended with 0 violations. The timing ECO read its extraction as::

   eco: routed, slow setup WNS 21.0 ps, TNS 0.0 ps, 0 endpoints
   eco: routed, fast hold WNS 1.2 ps, TNS 0.0 ps, 0 endpoints

against +13.6 ps and -17.1 ps on run 025's routed base. The register tree on those wires spread 65.2 ps (332.3
to 397.5 ps at SS), against 112 ps in run 025. The trim::

   clock trim: clk tree, 8 buffers sized, 7335 flops from 332.3 to 397.5 ps (65.2 ps) -> 332.3 to 388.1 ps (55.8 ps)
   clock trim: u_slice64/clk fed by clock_macro_buffer_12 BUFx12f_ASAP7_75t_L -> BUFx4_ASAP7_75t_L, 209.3 ps -> 231.3 ps, target 228.0 ps
   clock trim: u_slice48/clk fed by clock_macro_buffer_11 BUFx16f_ASAP7_75t_L -> BUFx4_ASAP7_75t_L, 213.1 ps -> 229.9 ps, target 228.0 ps
   clock trim: u_slice32/clk fed by clock_macro_buffer_10 BUFx12f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_L, 225.8 ps -> 228.0 ps, target 228.0 ps
   clock trim: u_slice16/clk fed by clock_macro_buffer_9 BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_L, 227.5 ps -> 227.5 ps, target 228.0 ps
   clock trim: clk, 23 buffers sized, every sink from 334.3 to 420.8 ps (86.5 ps)
   eco: clock trimmed, slow setup WNS 21.0 ps, TNS 0.0 ps, 0 endpoints
   eco: clock trimmed, fast hold WNS -0.6 ps, TNS -1.8 ps, 3 endpoints

Every sink there counts a slice's clock pin with its own tree's 104.0 to 160.3 ps. The setup repair left setup as
it was and hold at FF at -26.3 ps (14 endpoints); the hold round kept 105 delay cells and took none out again,
and read +21.0 ps setup at SS and +8.0 ps hold at FF before its route.

The timing ECO's route read, on its own extraction::

   eco: after ECO, slow setup WNS -6.4 ps, TNS -6.4 ps, 1 endpoints
   eco: after ECO, fast hold WNS -0.3 ps, TNS -0.3 ps, 1 endpoints

The setup miss is u_slice32/scan_in[1], a scan port wire into the slice (the ECO times scan_en free), and the
hold miss is the scan input of u_list/u_queue/next_row[2]. The slew pass then sized 32 drivers and buffered
port wires, and its route ended with 0 violations; the final stage wrote 6_final.odb and 6_final.gds.

What was not run
----------------

The slew pass's own slack, the top's sign-off run, flat timing, the spare table of this base, scan-flush,
reset-xcheck, the revision and its checks were not run on this build: the session ended after the final stage.
The two misses above are open, and a timing ECO round for them is the next step before the top's sign-off.
