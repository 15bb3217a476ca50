Top: clock gates on the register tree, routing, GDS and the first whole sign-off run
====================================================================================

This build took the top from the committed RTL and the routed slice's views through floorplan, placement, clock
tree, global and detailed routing and GDS with ``make final-top NUM_CORES=8`` (flow scripts of commit eb589cd,
176 minutes in all). The whole ``signoff run signoff/lachute.toml`` then read a copy of that layout
(``-D top_final=build/lachute/pre_eco``), before the hold ECO described at the end.

Clock gates
-----------

A trial on the previous tree showed why hold repair stalled on scan inputs. The tree builder splits the clock
into a register tree (``clk_regs``) and a tree for the 20 clock gates that shares no buffer with it, and the
gated flops came about 40 ps ahead of the ungated ones at the slow corner. With 5% OCV on paths that share
nothing but the port, scan shift from a gated flop into an ungated neighbour missed hold by 68.6 ps::

   u_list/u_engine/u_stash/g_level[3].g_entry[1].prefix[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)   305.6 (launch)
   u_list/u_engine/read_word[194]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)                         415.4 (capture)
   -68.6   slack (VIOLATED)

After the tree, each gate now hangs on the register tree through a BUFx6f next to the driver of the net that
brings its flops to the middle of the ungated window (``clock_balance_gates`` in ``flow/lib/clock_balance.tcl``).
A BUFx24 at each gate, as for the macros, loaded the upper tree so much that the ungated flops spread from 370 to
470 ps; the small buffer at the driver kept them at 360 to 440 ps. On the trial tree this took the hold WNS
before repair from -73.2 to -58.2 ps.

The build::

   [INFO FLW-0945] clock: 20 clock gates moved onto the register tree, 9 idle buffers removed
   [INFO FLW-0940] clock: clk flops from 353.9 to 417.7 ps
   [INFO FLW-0941] clock: u_slice16 fed from clknet_1_1_0_clk_regs at 286.0 ps, target 258.4 ps

Setup repair started from -191.6 ps and -57,953 ps of TNS (the stash gate enables again, half the TNS of the
previous build) and ended at -0.14 ps after 14 minutes, against 36 before. Hold repair found 2,464 endpoints at
-58.8 ps (10 ps margin) and stopped at the bound of 5% buffers (3,303) at -25.4 ps and -894 ps of TNS. The
slices came about 25 ps later than their target, since their three buffers on one net were tried together.

Scan
----

The crossings check on the placed top found ring chain 95 ending on ``u_status/u_ready_sync/stage1``. The
flow's first-stage test followed buffers only, and an SDFH source reaches a first stage through an inverter.
It now looks through inverters, and chain 95 ends on the synchroniser's second stage.

Routing
-------

Global routing needed 23 extra iterations and ended without overflow (21.6% of the resources used, M7 2.4%).
Detailed routing took 1 hour 48 minutes on 8 threads and 24.6 GB, from 20,765 violations after the first pass
to 0.

=======================  =========  =========  =========  ============  ===========
Stage                    setup ps   TNS ps     hold ps    instances     area um2
=======================  =========  =========  =========  ============  ===========
placed                   -23.9      -122.7     -0.2       64,578        8,264.1
clock tree and repair    -2.2       -6.9       -23.1      69,353        8,959.3
routed, extracted        -198.9     -71,078    -60.4      69,353
=======================  =========  =========  =========  ============  ===========

The first two rows are the flow's estimates (SS setup, FF hold); the last is the hold ECO's own timing of the
routed database with OpenRCX parasitics and the flow's constraints, in which scan_en is free.

Sign-off
--------

The whole run on the routed top (build/signoff/lachute, 52 minutes) ends FAIL: 21 checks pass, gatesim, ir,
slack, clocks, electrical, levels and record fail, and mutants and size are open. The layout checks placement,
grid, routing, DRC (3 of 3, with 45,606 markers in 16 rules that stock blocks break too, on 120 of 600 windows),
LVS (7 of 7), power and parasitics pass, as do design, bench (16 of 16), coverage, equiv, rtl, structure,
crossings (7 of 7 with the new entries), corners, constrained, sdc, exceptions, macros and goals (880.59 Mpps).
Each miss is listed in signoff/pending with its figure.

- slack: setup at SS -208.7 ps from ``scan_in[59]`` to an SI pin, 1,797 of 21,732 endpoints; hold -45.5 (SS)
  to -60.5 ps (FF) on scan shift between stash flops, 587 endpoints at FF. The worst setup paths start at scan
  inputs whose wires run from the edge to the first flop of their chain (75.7 fF, 290 ps of slew) through hold
  buffers. Stash and list-macro data paths stand near -100 ps after extraction.
- electrical: 209 pins over the slew limit at SS, the worst the scan input buffers (1.128 ns against 0.32 ns).
- clocks: clock-pin slew at TT 123 ps against 60 ps on 89 pins of one stash gate's branch. The port-register
  and skew items pass.
- ir: 4.60% on VDD and 4.47% on VSS against 2.0%, worst inside u_slice48 and u_slice64.
- gatesim: every run from seeds 2 and 3 fails, on the bench's ring_out check in the first ring cycles (since
  changed) and, in the directed run, on a marker count (not analysed).
- size: 54,488 cells, buffers and ties aside, against 48,000.

The project's own checks on the same layout:

==================  ==================================================================================
Check               Result
==================  ==================================================================================
flat timing, SS     insertion 330.9 to 429.6 ps, skew 98.8 ps; setup -205.5 ps, hold -45.5 ps; FAIL
flat timing, FF     insertion 201.0 to 282.1 ps, skew 81.0 ps; setup -59.7 ps, hold -60.5 ps; FAIL
                    (both also miss 778 drivers without parasitics and 594 partly without)
SLVT share          top 16.58%, with four slices 10.83%; PASS
scan flush          96 chains of the top and 4 of the slice; PASS
reset check         no control output unknown after reset, key_ready 265 clk edges after release; PASS
==================  ==================================================================================

Hold ECO
--------

``flow/lachute/hold_eco.tcl`` (``make eco-top``) reads a copy of the routed database, extracts it, and puts a
delay cell (HB1 to HB4) in front of every endpoint under 5 ps of hold slack whose setup slack can pay for it, in
up to three rounds. Every other cell is locked while the new ones are legalised, and only the touched nets are
rerouted. On the routed top it added 1,116 delay cells (931, 180 and 5 endpoints in its rounds). The first run
stopped at ``detailed_route``, whose layer options this OpenROAD no longer takes (DRT-0509). The second assigned
tracks to 284,608 vertical wires, that is every net rather than the touched ones, and crashed with a
segmentation fault in its first pass. The stage is kept, and not yet usable.

Not done
--------

No setup repair after routing, the scan-input wires are not buffered at the ports, and the hold ECO does not
run through. The routed top's figures stand before any ECO.
