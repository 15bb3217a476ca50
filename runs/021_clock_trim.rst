Clock trim on the routed top
============================

Run 020 (the first build with spare cells) missed the base's flat skew limit: 97.2 ps at SS, 94.4 ps at TT and
96.4 ps at FF against 90 ps. This record gives the cause, the trim of the clock feeds that the timing ECO now
makes, and two trials of it on run 020's routed database. Both trials ran ``make -j3 signoff`` in the clone that
built run 020 (its build folder), so they start from run 020's routed top (``routed_base.odb``) and slice; only
the ECO stage, the final stage and what follows ran again. They are trials, not the release build.

Cause
-----

``flat_timing.tcl`` with ``FLAT_ARRIVALS`` wrote every clk sink's arrival (slow corner, late, rising) of run 020
and of release 1.0. The extremes of run 020 are stash status flops behind two clock gates of the list engine::

   u_list/u_engine/u_stash/g_level[2].g_entry[1].status[56]$_DFF_P_/CLK 309.8   (earliest)
   u_list/u_engine/u_stash/g_level[1].g_entry[1].status[27]$_DFF_P_/CLK 407.0   (latest)

Without the stash branches every other sink lay between 323.1 ps (u_slice16) and 400.9 ps (u_slice32). By gate
(late arrival at SS, ps):

.. list-table::
   :header-rows: 1

   * - Stash gate
     - Release 1.0
     - Run 020
   * - g_level[1].g_entry[1]
     - 357.2 to 391.1
     - 357.8 to 407.0
   * - g_level[2].g_entry[1]
     - 327.8 to 371.8
     - 309.8 to 352.2
   * - g_level[2].g_entry[3]
     - 320.5 to 368.2
     - 331.9 to 382.2

The full clock paths (``report_checks -format full_clock_expanded`` in the flat session) show where the time
goes. Each gate hangs on the register tree through a feed buffer of its own (clock_balance.tcl), chosen once
the tree is built, on the placement estimate. g_level[1].g_entry[1] is fed through a BUFx2 next to the root
buffer, whose long wire reaches the gate with 131 ps of slew at SS (18 to 21 ps of wire); g_level[2].g_entry[1]
through a BUFx4f. The slices' clock pins are fed in the same way, and arrived at 203.3, 228.5, 221.0 and
226.0 ps in the top's own timing: 25 ps apart, against the specification's 10 ps. At the tree step the same
feeds were estimated at 237.5 to 252.4 ps, so the estimate was 24 to 36 ps off, by a different amount for each
slice.

The routed arrivals move little when the ECO routes every net again: between run 020's routed database
(``routed_base``) and its final database the mean arrival of a stash branch moved by -2.5 to +3.8 ps and a single
sink by -10.6 to +7.5 ps (top-level timing of both databases with their own SPEF, 10,411 clock pins). So the
feeds can be sized again on the routed wires, before the ECO repairs setup and hold.

The clock trim
--------------

flow/lachute/clock_trim.tcl (called by route_eco.tcl after the routed database is annotated) sizes the feed
buffers of the 20 clock gates, the 8 memories and the 4 slices again. The flops on the register tree give the
middle of the window; a group's sinks are the flops behind its gate, a memory's clock pins, or a slice's clock
pin widened by the slice model's earliest and latest insertion. The rules are in the script's header and in the
specification's section *Clocks*.

First trial: sizes judged at SS with L and R buffers
----------------------------------------------------

The first version centred each slice as well as it could among all L and R buffers, and sized a gate or memory
only when its sinks lay more than 35 ps from the middle. In the ECO (12 threads, 19:12 to 20:12 UTC)::

   [INFO FLW-0951] clock trim: clk, 7977 flops on the register tree from 336.0 to 385.8 ps, middle 360.9 ps
   [INFO FLW-0952] clock trim: clock_macro_buffer_8 BUFx24_ASAP7_75t_L -> BUFx4_ASAP7_75t_R, 305.0 to 361.3 ps -> 330.6 to 386.8 ps
   [INFO FLW-0952] clock trim: clock_gate_buffer_12 BUFx4f_ASAP7_75t_L -> BUFx4f_ASAP7_75t_R, 312.3 to 351.9 ps -> 326.0 to 365.6 ps
   [INFO FLW-0952] clock trim: clock_gate_buffer_8 BUFx2_ASAP7_75t_L -> BUFx5_ASAP7_75t_R, 358.2 to 407.0 ps -> 339.9 to 388.8 ps
   [INFO FLW-0954] clock trim: clk, 6 buffers sized, every sink from 326.0 to 395.8 ps (69.8 ps)
   [INFO FLW-0952] clock trim: clock_gate_buffer_1 BUFx2_ASAP7_75t_L -> BUFx24_ASAP7_75t_L, 238.6 to 245.3 ps -> 199.5 to 206.1 ps
   [INFO FLW-0954] clock trim: ring_clk, 1 buffers sized, every sink from 162.9 to 206.1 ps (43.2 ps)
   [INFO FLW-0960] eco: clock trimmed, slow setup WNS 21.7 ps, TNS 0.0 ps, 0 endpoints
   [INFO FLW-0960] eco: clock trimmed, slow hold WNS 29.5 ps, TNS 0.0 ps, 0 endpoints
   [INFO FLW-0960] eco: clock trimmed, fast hold WNS 2.0 ps, TNS 0.0 ps, 0 endpoints
   [INFO FLW-0970] eco: hold round 1, 59 endpoints below 8 ps
   [INFO FLW-0962] eco: 80 cells added, 38 resized, 0 removed, 232 nets to reroute
   [INFO FLW-0968] eco: 0 routing violations
   [INFO FLW-0960] eco: after ECO, slow setup WNS 22.6 ps, TNS 0.0 ps, 0 endpoints
   [INFO FLW-0960] eco: after ECO, fast hold WNS 5.3 ps, TNS 0.0 ps, 0 endpoints

The flat timing of the final database (scripts/flat_timing.tcl of commit b31e173, which also judges the slice
clock pins and ring_clk; slow and fast corners run by hand)::

   flat_timing: skew 77.7 ps, limit 90 ps (requirement 100 ps less 10 ps kept for the ECO)        (SS)
   flat_timing: slice clock pins from 229.8 to 234.9 ps (5.1 ps apart), limits 300 ps and 10 ps apart
   flat_timing: ring_clk skew 41.7 ps, limit 90 ps
   flat_timing: skew 78.5 ps, limit 90 ps (requirement 100 ps less 10 ps kept for the ECO)        (FF)
   flat_timing: slice clock pins from 142.9 to 153.0 ps (10.1 ps apart), limits 300 ps and 10 ps apart
   flat_timing: MISS slice clock pins 10.1 ps apart, over 10 ps

The skew fell from 97.2 to 77.7 ps at SS and from 96.4 to 78.5 ps at FF, and ring_clk's from 75.4 to 41.7 ps
at SS. But u_slice16, fed through an R buffer, came level with the others at SS and 8 to 10 ps ahead of them at
FF: R and L buffers scale differently between the corners. Among L buffers alone, sizing could not close the
gap: u_slice16's feed reached at most 217.4 ps at SS (BUFx2, 70 ps of slew at the pin) and u_slice32's came no
earlier than 227.8 ps.

The flat timing also shows that the slice models that the top's flow reads (build/lachute_slice/views, written
by flow/lachute_slice/views.tcl) are short of flat timing: inside u_slice16 the sinks lie 121.1 to 174.4 ps
behind the first clock buffer's input at SS, where the slow model gives 104.0 to 160.3 ps. The trim centres the
slices with the model, so they came out as the latest sinks (up to 407.7 ps against 397.3 ps for the spine).
This is the fault that the hand-off models had (views built from an undriven clock, with the derates divided
out); the flow's own views were not changed in this work.

The project's checks (``make signoff-checks`` with the trial's older flat timing script) passed. The top's
sign-off run was stopped after its first checks, because of the next finding; until then lock, placement, size,
grid, structure, design, crossings, lvs, equiv, parasitics, slack, corners and power passed and electrical
failed::

   fail slew/func/SS: 1 pins over; worst scan_in_32_buffer/A 0.3423 ns (at most 0.32)

The timing ECO's port repair had found that wire under its margin on the routed database; its route of every net
then made it longer. The slew pass after the ECO has no cell to size on a port's wire, and said so::

   [WARNING FLW-0991] eco: scan_in[30] has no cell driver, 312.4 ps left
   [WARNING FLW-0991] eco: scan_in[32] has no cell driver, 342.3 ps left
   [WARNING FLW-0993] eco: 1 nets stay over the slew limit: scan_in[32]

Second trial: slices on L buffers, a buffer in series where needed; port wires in the slew pass
-----------------------------------------------------------------------------------------------

The trim now brings each slice clock pin to the arrival that centres the slice's window on the middle, with L
buffers only, and puts a second L buffer in series at a pin that sizing leaves more than 3 ps early. The slew
pass now gives an input port's wire over its target a buffer where the wire leaves the slice in front of the pin,
as the timing ECO does. On run 020's routed database, in a session of its own::

   [INFO FLW-0956] clock trim: u_slice64/clk fed by clock_macro_buffer_11 BUFx24_ASAP7_75t_L -> BUFx5_ASAP7_75t_L, 224.1 ps -> 226.4 ps, target 228.8 ps
   [INFO FLW-0956] clock trim: u_slice48/clk fed by clock_macro_buffer_10 BUFx24_ASAP7_75t_L -> BUFx4_ASAP7_75t_L, 216.1 ps -> 226.9 ps, target 228.8 ps
   [INFO FLW-0956] clock trim: u_slice32/clk fed by clock_macro_buffer_9 BUFx12f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_L, 227.1 ps -> 229.4 ps, target 228.8 ps
   [INFO FLW-0956] clock trim: u_slice16/clk fed by clock_macro_buffer_8 BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_L and clock_trim_buffer_010833 BUFx8_ASAP7_75t_L, 200.4 ps -> 228.4 ps, target 228.8 ps

The second trial ran ``make -j3 signoff`` at commit dbc2c60 from 20:33 UTC. The trim in the ECO gave the four
lines above and sized the same three gates as the first trial (clock_gate_buffer_12, _6 and _8) and the ring
gate::

   [INFO FLW-0954] clock trim: clk, 7 buffers sized, every sink from 326.0 to 395.8 ps (69.8 ps)
   [INFO FLW-0960] eco: clock trimmed, slow setup WNS 22.1 ps, TNS 0.0 ps, 0 endpoints
   [INFO FLW-0960] eco: clock trimmed, fast hold WNS 2.0 ps, TNS 0.0 ps, 0 endpoints
   [INFO FLW-0970] eco: hold round 1, 60 endpoints below 8 ps
   [INFO FLW-0962] eco: 82 cells added, 38 resized, 0 removed, 237 nets to reroute
   [INFO FLW-0968] eco: 0 routing violations
   [INFO FLW-0960] eco: after ECO, slow setup WNS 13.6 ps, TNS 0.0 ps, 0 endpoints
   [INFO FLW-0960] eco: after ECO, fast hold WNS 5.7 ps, TNS 0.0 ps, 0 endpoints

This time the ECO's route left no port wire over the target, but one wire that the slew pass could not mend by
sizing::

   [INFO FLW-0992] eco: u_list/u_filter/net6181 driver u_list/u_filter/place6182 BUFx10_ASAP7_75t_L -> BUFx24_ASAP7_75t_L, 336.6 ps -> 323.0 ps
   [WARNING FLW-0993] eco: 1 nets stay over the slew limit: u_list/u_filter/net6181

The make was stopped while the slew pass routed. The slew pass now also splits a wire that its largest driver
leaves within 5% of the limit: the loads over the target get a buffer halfway between the driver and their centre
(commit aa3a6ec). The slew pass was then run once by hand with make's own command line (``make -f
$FLOW_HOME/Makefile ... run RUN_SCRIPT=flow/lachute/route_slew.tcl``, 12 threads) on the ECO's result, which had
not changed, and the build went on with ``make -j3 -o build/lachute/eco.done signoff``, so that the ECO was not
run a third time::

   [INFO FLW-0996] eco: u_list/u_filter/net6181, 323.0 ps, split by a buffer at (89.9, 137.1) for 37 loads
   [INFO FLW-0962] eco: 1 cells added, 15 resized, 0 removed, 31 nets to reroute
   [INFO FLW-0968] eco: 0 routing violations
   [INFO FLW-0976] eco: slow corner, setup 13.8 ps, hold 27.9 ps
   [INFO FLW-0976] eco: fast corner, setup 224.1 ps, hold 5.7 ps

with no pin over the slew limit in the session's report. The project's checks (``make signoff-checks`` in the
build, with the flat timing script that judges the slice clock pins and ring_clk) passed::

   flat_timing: skew 78.4 ps, limit 90 ps (requirement 100 ps less 10 ps kept for the ECO)        (SS)
   flat_timing: slice clock pins from 228.7 to 236.0 ps (7.4 ps apart), limits 300 ps and 10 ps apart
   flat_timing: ring_clk skew 42.4 ps, limit 90 ps
   flat_timing: skew 82.6 ps, limit 90 ps (requirement 100 ps less 10 ps kept for the ECO)        (TT)
   flat_timing: slice clock pins from 176.9 to 181.1 ps (4.2 ps apart), limits 300 ps and 10 ps apart
   flat_timing: skew 84.1 ps, limit 90 ps (requirement 100 ps less 10 ps kept for the ECO)        (FF)
   flat_timing: slice clock pins from 149.4 to 152.5 ps (3.2 ps apart), limits 300 ps and 10 ps apart
   flat_timing: ring_clk skew 24.9 ps, limit 90 ps

At SS the latest sinks are register-file clock pins in the slices' row 3 (404.8 ps), and the earliest the stash
branch g_level[2].g_entry[1] (326.4 ps). At FF that branch, fed through an R buffer since the trim, is the
earliest by more (188.5 ps against 272.6 ps in u_slice32), so the FF skew (84.1 ps) is higher than in the first
trial (78.5 ps); the gates still take R buffers, and this was not changed again.

Sign-off of this build (``signoff run``, each level in its default folder under make):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 020
     - Run 021, second trial
   * - top result
     - 29 pass, record missed exceptions (16 against 15)
     - SIGNOFF PASS, 30 checks (record passes)
   * - setup at SS, hold at FF
     - +19.1 ps, +5.3 ps
     - +13.8 ps, +5.7 ps
   * - clock skew in sign-off's top timing (slices by model)
     - not noted
     - 65.8 ps
   * - flat skew SS, TT, FF (project check)
     - 97.2, 94.4, 96.4 ps
     - 78.4, 82.6, 84.1 ps
   * - slice clock pins apart (flat, SS)
     - 23.9 ps
     - 7.4 ps
   * - clock-pin slew
     - 36.8 ps
     - 37.0 ps
   * - IR drop
     - 1.920% VDD
     - 1.92% VDD
   * - cell area, router and DRC violations
     - 9,070.7 um2, 0, 0
     - 9,070.0 um2, 0, 0

The slice's sign-off run of this build gave SIGNOFF PASS (29 checks) as well. The setup slack fell by 5.3 ps
against run 020. The worst path (flat, SS) runs from the stash flop g_level[0].g_entry[3].prefix[4] to
u_list/u_engine/u_merge/search_estimate[1] (+13.8 ps); in the first trial the same path had +22.8 ps, and in run
020 the worst path into that flop came from g_level[2].g_entry[3] (+21.1 ps). The trims of the two trials
differ only in the slices, so the 9 ps between them come from the slices' feeds or from the ECO's two routes; this
was not traced.

The revision then ran on this base (``make`` under ``signoff``, 23:14 to 23:26 UTC)::

   [INFO FLW-0974] eco: 303 repeaters added on 101 report nets
   [INFO FLW-0968] eco: 0 routing violations
   [INFO FLW-0976] eco: slow corner, setup 13.3 ps, hold 25.0 ps
   [INFO FLW-0976] eco: fast corner, setup 147.1 ps, hold 2.0 ps

Its sign-off run passed 30 checks and failed the record check on one figure::

   FAIL  record       18 of 19 items passed, 0 s
           fail exceptions: 16, recorded as 15 (within 0.02)
   figures: ... cell_area_um2=9109.2 ... setup_slack_ns=0.013321 hold_slack_ns=0.005572 ... exceptions=16 ... eco_cells_touched=432

The sixteenth exception is the shift constraints' new one (run 020 renewed the top's figure for the same reason).
The revision's exceptions figure was renewed with ``signoff run signoff/lachute_eco.toml --only exceptions
--record`` in the trial's clone, and its row copied into runs/signoff.csv. The revision's checks
(``make eco-checks``) passed::

   eco_touched: 428 of 69376 top instances touched (0.62%, at most 4%, 2775 instances)
   eco_clock_arrival: slow corner, 10399 sinks, largest change 3.01 ps at u_list/u_engine/u_stash/g_level[2].g_entry[0].prefix[16]$_DFF_P_/CLK (at most 5 ps)
   eco_clock_arrival: fast corner, 10399 sinks, largest change 2.20 ps at u_list/u_engine/u_stash/g_level[2].g_entry[1].status[32]$_DFF_P_/CLK (at most 5 ps)
   eco_slices: PASS
   flat_timing: skew 80.7 ps, limit 100 ps (requirement 100 ps less 0 ps kept for the ECO)        (SS)
   flat_timing: slice clock pins from 228.9 to 234.7 ps (5.8 ps apart), limits 300 ps and 10 ps apart
   flat_timing: skew 84.7 ps, limit 100 ps (requirement 100 ps less 0 ps kept for the ECO)        (TT)
   flat_timing: skew 85.3 ps, limit 100 ps (requirement 100 ps less 0 ps kept for the ECO)        (FF)
   spares: PASS
   scan_flush: PASS 96 chains of lachute

The sampled peak memory of the make session was 31.5 GB in the first trial (the ECO's route) and 28.4 GB in the
second (the slew pass run by hand is not in that figure); the revision's route and the top's sign-off run did not
overlap.

What stays open
---------------

- Both trials started from run 020's routed top and ran the ECO, not the whole flow; release 1.1 is to be built
  by one ``make signoff`` from a clean checkout. The second trial's slew pass ran once by hand, with make's own
  command, after the split of wires was added.
- The FF flat skew (84.1 ps) leaves 5.9 ps to the base's limit; the trim keeps R buffers for gates and
  memories, which run ahead of the tree at FF.
- The slice models of the top's flow are short of flat timing (doc/design_review.rst I32).
- The revision's own timing shows +2.0 ps of hold at FF (+5.6 ps in sign-off).
