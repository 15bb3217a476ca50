Slice clock trim in the slew passes
===================================

Run 028's base (runs/028_setup_sizing.rst) missed three items of the project's flat timing on the slice clock pins
alone (12.0, 11.0 and 10.5 ps apart at SS, TT and FF against the plan's 10 ps) and the top's sign-off on one setup
path (-9.9 ps, scan_in[5] into u_slice32/scan_in[1]) and one routing violation. The timing ECO's clock trim sets
the slice clock pins on the routed wires, and its own route, which routes every signal net again, then moves them.

Commits 9706d26 and ad808f9 let each slew pass trim the slice clock pins before its repairs:
- by the threshold voltage of the buffers in front of each pin (the kit's L, R and SL cells of one size share
  their layout but for the implant layers, so a swap keeps every wire and needs no route);
- where flavours cannot bring the pins within 6 ps, by a series buffer at the pin of a slice that stays early,
  sized and flavoured with the feeds, whose nets the pass routes.
A combination is kept only if the latest pin comes no later at SS and at FF, the worst setup at SS and hold at FF
stay at or above zero or within 0.5 ps of a negative figure, and the spread falls by 1 ps. The pass writes the
spread to route_slew_timing.txt, and make runs another pass while it exceeds 6 ps (mk/top.mk, SLICE_PIN_SPREAD).
Commits 08d7bac (an ECO route that ends with violations lists their nets and runs again) and 2be9f13 (a pass keeps
the wires of nets on paths under 20 ps of setup slack at SS out of its neighbour reroute) were routed here for the
first time.

How it was run
--------------

In run 027's build folder in the main checkout (run 028's stages after the timing ECO had run there), top on 12
threads:
1. ``make build/lachute/route_eco.done`` at 2be9f13 (eco_lib.tcl had changed), 03:46 to 04:52.
2. ``make final-top`` at 9706d26, stopped by hand in pass 1 once its trim had refused every flavour combination
   (below).
3. ``make final-top`` at ad808f9 from 05:27: the passes from the timing ECO's database, then the final stage
   (07:24).
4. The top's sign-off run and the project's checks on that database, flat-timing sessions with cells swapped, the
   clock ECO stage (0d0723d) and the final stage again, then the top's sign-off run with ``--record`` and the
   project's checks on the new final database (sections below).

Timing ECO
----------

The timing ECO repeated run 027's and run 028's to the figure: 140 cells added and 57 resized, 380 nets to reroute,
0 routing violations, and after its route -6.4 ps of setup at SS and -0.3 ps of hold at FF.

Passes
------

The first start of the passes (9706d26) found the slice clock pins 18.4 ps apart on the timing ECO's extraction::

   eco: slice clock pins 18.4 ps apart before the trim (SS 242.0 223.6 235.2 237.1, FF 164.7 148.2 160.2 161.9)

The best flavour combination came to 11.3 ps apart, and every combination was refused because the worst hold at FF
read -0.3 ps before and after (it moved by a few hundredths of a ps with the swaps' pin capacitance). The run was
stopped in pass 1's repairs. A session on the same database (4 threads, without a route) then tried commit
ad808f9's trim, which brought the pins to 3.8 ps apart on the estimate, and ``make final-top`` started again at
05:27.

Pass 1 (route_slew.log)::

   eco: u_slice32/clk gets series buffer slice_trim_buffer_014293, 93 options
   eco: u_slice16/clk: clock_macro_buffer_9 BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
   eco: u_slice32/clk: clock_macro_buffer_10 BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_SL
   eco: u_slice32/clk: slice_trim_buffer_014293 BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_SL
   eco: slice clock pins 3.8 ps apart after the trim, setup 6.6 ps at SS, hold -0.3 ps at FF, (SS 237.1 238.1 235.2 237.1, FF 162.8 159.0 160.2 161.9)
   eco: 0 endpoints under 5.0 ps of setup slack at SS

The trim's later clock at u_slice32 took the scan_in[5] path from -6.4 to +6.6 ps, so the setup sizing found no
endpoint under its margin. The slew repair found 32 nets over 288 ps, as in runs 027 and 028; 6 cells added and 26
resized, 65 nets and 2,294 nearby nets routed again (60 nets of paths under 20 ps kept their wires), 2,040 s to
the routed result.

==== ====================================== =============== ============= ================== ===================
Pass Router violations                      Setup at SS     Hold at FF    Slice pins SS, FF  Pins over 304 ps
==== ====================================== =============== ============= ================== ===================
1    0                                      +9.0 ps         +1.6 ps       5.0, 1.9 ps apart  7
2    0                                      +7.5 ps         +2.0 ps       6.0, 2.0 ps apart  2
3    0                                      +7.5 ps         +2.2 ps       6.7, 2.4 ps apart  0
==== ====================================== =============== ============= ================== ===================

Figures of each pass's own extraction (FLW 968, 976, 927, 908). Passes 2 and 3 kept the slice feeds (no flavour
combination gained 1 ps without a later latest pin). Pass 1's list held hold12774/A at 321.2 ps and slice
configuration pins up to 349.0 ps; pass 2 buffered scan_in[57] and sized the configuration net drivers it found,
and left u_slice16/cfg_split_threshold[20] at 332.9 ps; pass 3 sized that net's driver (place8846 BUFx3 -> BUFx5)
and left no pin over 304 ps. Make ended the passes after the third, the most, and the final stage wrote the GDS at
07:24.

First sign-off run and the project's checks
-------------------------------------------

``signoff run signoff/lachute.toml --record -j 10`` started on the final database at 07:25, with the project's
checks beside it (``make vt-share slice-utilisation flat-timing scan-flush reset-xcheck spares``). By 07:44 the
sign-off run had passed every check it had reached (lock, placement, size, grid, structure, design, crossings,
lvs, equiv, parasitics, electrical 13 of 13, corners, bench, coverage) but slack, which failed only because the
pending row lachute:slack covered nothing: every slack item passed. Its reports read, over func and shift:

==== ===================== ==================
     Worst setup           Worst hold
==== ===================== ==================
SS   +0.3 ps (func)        +15.3 ps
TT   +124.9 ps             +11.2 ps
FF   +198.9 ps             +2.2 ps
==== ===================== ==================

The setup path at SS is the scan_in[5] port into u_slice32/scan_in[1] (+7.5 ps on the flow's extraction); the
hold path at FF a scan input of u_list/u_queue/next_row[2]. The run was stopped at 08:00 for the clock ECO below.

Of the project's checks, vt-share, slice-utilisation, scan-flush (96 chains, and the slice's 4), reset-xcheck and
spares passed. flat-timing passed the slice clock pins at every corner (7.6, 4.0 and 3.3 ps apart at SS, TT and
FF; u_slice32 latest at SS, 246.5 ps) and missed the skew at FF by 0.1 ps:

==== ============ =================================================== ====================================
     Skew         Latest sink                                         Earliest sink
==== ============ =================================================== ====================================
SS   88.1 ps      414.2 ps, u_slice64 register file write clock       326.2 ps, u_list/u_engine/read_word[92]
TT   85.7 ps      332.3 ps, same                                      (filter level 1)
FF   90.1 ps      287.6 ps, same                                      197.5 ps, filter level 1 flop
==== ============ =================================================== ====================================

u_slice64's sinks are the latest although its pin is not (241.0 ps at SS against u_slice32's 246.5 ps): its feed,
a BUFx4, gives its pin about 44 ps of slew, and the slice's own tree is slower behind a slow edge than the model's
insertion figures, which are written at a sharp one, show.

Clock ECO
---------

Sessions of OpenSTA on the flat netlists of the final database (the project's flat timing script with the swaps
made after the constraints) tried:

================================================================ ========== ========== ==========
Swap                                                             SS skew    TT skew    FF skew
================================================================ ========== ========== ==========
none                                                             88.1 ps    85.7 ps    90.1 ps
clock_macro_buffer_12 (u_slice64's feed) BUFx4 L -> SL           not run    not run    89.8 ps
clock_gate_buffer_20 (the filter level 1 gate's feed) BUFx2 L -> R 88.1 ps  79.4 ps    84.5 ps
four leaf buffers of the filter level 1 gate, BUFx24 L -> R      88.1 ps    82.4 ps    86.9 ps
================================================================ ========== ========== ==========

Under 200.5 ps at FF lay 55 sinks behind four leaf buffers of that gate (leaves 49, 44, 31 and 48, from 197.5 ps).
A session of the flow on the passes' database with the gate's feed swapped read setup -14.0 ps at SS on the
scan_in[5] path: the gate's flops moved about 21.5 ps at SS, and the flow's constraints refer the port budgets to
one of them. With the four leaf swaps the flow read +7.5 ps of setup at SS and +2.2 ps of hold at FF, as before, and
flat hold stayed +2.2 ps at FF. Commit 0d0723d adds the clock ECO stage (flow/lachute/clock_eco.tcl) between the
passes and the final stage with those four swaps; ``make final-top`` ran it and the final stage again (07:54 to
08:00)::

   clock eco: clkbuf_leaf_49_u_list/u_filter/g_level[1].gated_clk BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_R
   ...
   clock eco: 4 cells swapped

Sign-off and the project's checks after the clock ECO
-----------------------------------------------------

The first sign-off run was stopped, the pending rows lachute:slack, lachute:routing and lachute:record were taken
out (commit e8e5395), and ``signoff run signoff/lachute.toml --record -j 10`` ran on the new final database from
08:01 to 08:56, with the project's checks beside it (``make -k vt-share slice-utilisation flat-timing scan-flush
reset-xcheck spares``, OOM score raised). It printed::

   SIGNOFF PASS lachute: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... synth_cells=87605 ... cell_area_um2=13586 wire_length_um=6.2356e+05 power_mw=305.77
   period_ns=0.943 setup_slack_ns=0.002586 hold_slack_ns=0.002161 timed_endpoints=68682 ... key_rate_mpps=880.59

and wrote the top's 16 figures to runs/signoff.csv. Its timing reports read, over its own reports per mode and
corner:

===== ====== =========== ==========
Mode  Corner Worst setup Worst hold
===== ====== =========== ==========
func  SS     +2.6 ps     +15.3 ps
func  TT     +123.5 ps   +11.2 ps
func  FF     +198.5 ps   +2.2 ps
shift SS     +374.8 ps   +15.3 ps
shift TT     +538.6 ps   +11.2 ps
shift FF     +622.9 ps   +2.2 ps
===== ====== =========== ==========

The worst setup path is again scan_in[5] into u_slice32/scan_in[1]; its port budget now refers to
u_list/u_engine/u_merge/search_prefix[48] (u_list/u_queue/g_row[71].levels[1] in the first run), the register
that sign-off finds nearest the mean clock arrival, and the path read 2.3 ps better than in the first run. Electrical 13 of 13, clocks
16 of 16, routing 6 of 6, drc 3 of 3 and lvs 7 of 7 passed.

The project's checks all passed (exit status 0):

- vt-share: slice 0.26% SLVT; top 15.26%, 11.10% with the four slices (limit 25%).
- slice-utilisation: 53.19% (52% to 54%).
- flat-timing: skew 88.1, 82.4 and 86.9 ps at SS, TT and FF (limit 90 ps; insertion 326.2 to 414.2 ps at SS);
  slice clock pins 7.6, 4.0 and 3.3 ps apart (10 ps); ring_clk skew 42.6, 25.6 and 16.0 ps. Flat hold +15.3,
  +11.2 and +2.2 ps. Flat setup, printed for information, reads -53.2 ps at SS on the scan_in[5] path into the
  flop inside u_slice32 (the slice model's setup at the pin does not grow with the slew of 154 ps that the top's
  wire gives it) and +10.3 ps on the next path.
- scan-flush: 96 chains, 18,975 flops at the top; the slice's 4 chains of 154.
- reset-xcheck: pass.
- spares: 1,066 cells in 41 clusters at the top, farthest register 43.7 um (50 um); the slice's 130 in 10, 21.9 um
  (28 um).

Revised floorplan, first route
------------------------------

``make eco-revision`` ran on this base from 09:00 to 09:39 (12 threads, alone on the machine). Its log::

   eco: 313 repeaters added on 101 report nets
   eco: u_list/u_out/_0876_ keeps report_valid's register, 4 loads moved behind eco_valid_buffer14304
   eco: setup repair added 24 cells, resized 88, removed 2
   eco: wires of 271 touched and 3928 nearby nets removed, 83 clock nets and 0 listed nets near the edits kept
   eco: 0 routing violations
   eco: slow corner, setup -8.0 ps, hold 15.1 ps
   eco: fast corner, setup 174.2 ps, hold 3.8 ps
   eco: no pin over the 320.0 ps slew limit after the revision's route

On the stage's own extraction the report outputs meet their revised budgets (report_valid +85.1 ps, the worst
report_data +76.8 ps; run 024's revision missed report_valid by 55.2 ps), and the paths from report_ready reach
+31.5 ps. The endpoint of the -8.0 ps at SS is not among the stage's reports and was not looked up. Neither the
revision's sign-off nor its checks were run.

What is left
------------

The revision's -8.0 ps at SS, its sign-off and its checks; a whole ``make signoff`` from a clean checkout
with ``--record``; the hand-off views of both revisions and the integration guide. The slice's sign-off is run
027's (no slice input has changed since). The picture doc/images/lachute_routed.png was written from the final
database before the clock ECO.
