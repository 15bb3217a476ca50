Flat timing: every driver annotated, three corners and the ECO's skew margin
===========================================================================

These runs timed the routed top of run 006 flat, with the routed slice's netlist and SPEF read for each of the
four copies, in ``sta`` on one thread (``make flat-timing`` and ``make flat-timing-damaged``). The layouts are
those of run 006. Only the check changed.

Parasitics
----------

Run 006 reported 778 drivers without parasitics and 594 partly without. The annotation report
(``report_parasitic_annotation -report_unannotated``) names them.

The 594 partly annotated drivers were every net that crosses a slice pin, such as ``slice_rst_n`` from
``_02_/Y`` to ``u_slice16/hold2949/A`` and the clock from ``clock_macro_buffer_8/Y`` to
``u_slice16/clkbuf_0_clk/A``. The script read the four slice copies first and the top's SPEF last, and the
slice half of each such net then had no parasitics, while the top's half, which ends at the slice pin, had. The
top's SPEF is now read first, and each copy's port nets then join the top's networks at the slice pins. The
reading of sta was not traced further than this. The wire capacitance of ``slice_rst_n`` rose from 30.6 fF to 36.7 fF,
about 1.2 fF for each copy's own port net, and ``u_slice16/clk`` carries 8.6 fF of wire.

The 778 unannotated drivers all drive nothing:

=============================================================  ======  ===============================
Drivers                                                        Count   Connection
=============================================================  ======  ===============================
``clkload*/Y`` of the top                                      546     output left open
``u_slice*/clkload*/Y``                                        116     output left open
``rd_out`` bits of the six expansion-table macros              116     net with no other pin
=============================================================  ======  ===============================

The clkload cells are the tree builder's dummy loads, and the table macros' unused read bits (16 to 29 of each
256x32 way, 32 to 61 of each /32 way and 48 to 61 of each /48 way) go nowhere. No extractor writes a net without
a wire. The script now sets aside an unannotated driver only when no wire arc leaves it in the flat timing
graph, and fails on every other unannotated driver and on any partly annotated one.

Self-tests
----------

``make flat-timing-damaged`` runs two damaged copies at the slow corner, and each must fail with its own miss.
With the SPEF of u_slice64 left out::

   flat_timing: damage: build/lachute_slice/results/asap7/lachute_slice/base/6_final.spef is not read for u_slice64
   flat_timing: 9705 drivers without parasitics, 779 of them without a load
   flat_timing: 184 drivers partly without parasitics
   flat_timing: MISS 8926 drivers with a load but without parasitics, 184 partly without

The one loadless driver more than in the whole run is a u_slice64 driver that drives nothing in the flat graph
and is annotated only through the slice's own SPEF. It was not identified further.

With the leaf clock buffer ahead of one u_slice64 flop slowed twentyfold::

   flat_timing: damage: u_slice64/clkbuf_leaf_25_clk ahead of u_slice64/command_epoch$_DFF_P_/CLK slowed twentyfold, arrival 1055.7 ps, before 365.3 ps
   flat_timing: MISS insertion delay 1056.5 ps over 595 ps
   flat_timing: MISS skew 724.1 ps over the base limit of 90 ps

Results
-------

Insertion delay and skew are now judged at all three corners. Skew is held to 90 ps in the base revision, as
the plan's Clocks section derives. Setup and hold are printed for information.

=========  =================  ========  ===========  ==========  ===============  ========
Corner     Insertion, ps      Skew, ps  Setup, ps    Hold, ps    Slice hold, ps   Run time
=========  =================  ========  ===========  ==========  ===============  ========
slow       332.4 to 429.6     97.2      -208.0       -45.5       44.6             125 s
typical    247.1 to 334.5     87.5      -114.1       -56.6       29.7             99 s
fast       201.0 to 285.0     83.9      -62.1        -60.5       14.3             103 s
=========  =================  ========  ===========  ==========  ===============  ========

The run times are those of the flat step, without the slice's own timing, taken beside a top build and a second
flat run, at about 1.5 GB each. Setup and hold are the worst paths over all clock groups in the functional
mode. The worst setup paths start at scan inputs, and the worst hold paths are scan shift between stash flops, as in run 006. Each corner's
slice timing alone (scripts/slice_hold.tcl, about 14 s) takes 2,384 register and macro data pins, and the flat
run compares 9,440 of the 9,536 copies of them. The other 96 have no hold check flat, because the top ties the
low prefix bits of u_slice16 (48), u_slice32 (32) and u_slice48 (16) to zero. No pin inside a slice is worse
flat than alone by 0.1 ps or more at any corner. The worst internal path alone and flat at the slow corner::

   alone   read_query$_SDFF_PN0_/SI              clock reconvergence pessimism   -8.68   slack 44.58
   flat    u_slice16/read_query$_SDFF_PN0_/SI    clock reconvergence pessimism  -40.49   slack 44.62

The skew at the slow corner lies between two stash entries of the top, from
``u_list/u_engine/u_stash/g_level[2].g_entry[2].status[37]`` at 332.4 ps to
``u_list/u_engine/u_stash/g_level[3].g_entry[1].prefix[42]`` at 429.6 ps. It meets the requirement of 100 ps
and misses the base limit of 90 ps. At the fast corner the latest sinks are now the banks of u_slice16
(285.0 ps), probably because the slice half of each slice clock net now carries its wire.

======================================  ===================  ===================
Figure                                  Run 006              This run
======================================  ===================  ===================
drivers without parasitics              778                  778, none with a load
drivers partly without parasitics       594                  0
insertion delay, slow                   330.9 to 429.6 ps    332.4 to 429.6 ps
skew, slow                              98.8 ps              97.2 ps
insertion delay, fast                   201.0 to 282.1 ps    201.0 to 285.0 ps
skew, fast                              81.0 ps              83.9 ps
verdict                                 FAIL at SS and FF    FAIL at SS (skew)
======================================  ===================  ===================

Not done
--------

The skew miss at the slow corner belongs to the top's clock tree and is not addressed here. The shift mode is
not timed flat. Every figure on a path through a macro rests on the typical-only views with their 10% derate,
so it is an estimate.
