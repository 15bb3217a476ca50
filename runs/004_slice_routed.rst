Slice: routed to GDS and signed off whole
=========================================

These runs took the slice from synthesis to GDS with the new ``route-slice``, ``final-slice`` and
``views-slice`` targets, on 4 threads, and ran the whole sign-off (``signoff run signoff/lachute_slice.toml``)
on each routed result. The first routed run showed two faults of the slice, and the second carries the fixes
for both and a larger hold margin.

Threshold voltage
-----------------

With ABC free to choose among the three flavours, 30.5% of the synthesised cells were SLVT against the limit
of 25%. Synthesis now maps to LVT alone, by a dont-use of RVT and SLVT in the synthesis step only, and the
later repair steps may still use all three. The LVT netlist has 6,788 cells and placed with +138.4 ps of
setup slack, against +131.5 ps for the mixed netlist. Repair added 10 SLVT cells, and the RVT cells are
nearly all hold buffers. scripts/vt_share.py on the routed database gives::

   vt_share:   LVT          7026    82.8%
   vt_share:   RVT           1446    17.0%
   vt_share:   SLVT           10     0.1%
   vt_share: lachute_slice: SLVT 0.12%, within the limit of 25%

Clock tree
----------

The spread of 115 ps that run 003 gave for the first tree compares the earliest flop arrival at the fast
corner (83 ps, early derate) with the latest bank arrival at the slow corner (198 ps). At the slow corner
alone, the flops were reached from 161 to 186 ps and the bank clock pins from 186 to 198 ps. Two changes
were tried on that tree. Feeding each bank buffer from the net one level higher, or placing it part of the
way towards its feed driver, made the banks later (worst 215 to 230 ps), because the input wire to the
buffer then grows longer and slower. The tree therefore stays as it is. Each bank hangs on a BUFx24 of its
own next to its clock pins, fed one level above the leaf buffer of its nearest flop.

Sign-off measures the routed slice with extracted wires. Its figures are in the table below. The slow view
(lachute_slice_slow.lib) gives a clock tree path of 105 to 116 ps early and 149 to 160 ps late, which the top
balances against.

Faults found by the first sign-off
----------------------------------

The first routed run failed two checks of its own::

   FAIL  electrical   12 of 13 items passed, 43 s
           fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[0], scan_out[2], scan_out[3]
   FAIL  ir           0 of 2 items passed, 806 s
           fail drop/VDD: 1.6676 % (at most 1), 11.7 mV at rows[1].u_row/banks[1].u_bank/u_regfile (54.464, 38.928)
           fail drop/VSS: 1.4934 % (at most 1), 10.5 mV at rows[1].u_row/banks[1].u_bank/u_regfile (54.464, 38.544)

Timing-driven global placement removes the buffers that synthesis put on scan_out while those ports are still
tied low. The scan stitch then hangs each port on the output net of its last flop, which also feeds logic.
Repair later gave scan_out[1] a wire buffer, and the other three kept none. The slice's scan step now gives
every unbuffered scan_out a BUFx2 of its own after stitching. The shared stitch procedure does the same at the
top, whose scan_out ports have not been checked for it.

The drop sits at the banks. Sign-off counts 7.0 mW for each bank (5.8 mW from the clock energy in its
Liberty view, plus the 1.2 mW of the specification), which is 56 of the slice's 60 mW. With M5 and M6
straps every 5.4 um, a bank of 8.36 um width is reached by one or two M5 straps, and their vias up to M6
carry 1.7 mA each. The grid was rebuilt on a copy of the routed database and the sign-off's own IR script
was run on it with feed points at every M7 crossing:

.. list-table::
   :header-rows: 1

   * - M5 strap pitch (um)
     - M6 strap pitch (um)
     - VDD drop
   * - 5.4
     - 5.4
     - 1.67%
   * - 2.7
     - 2.7
     - 0.87%
   * - 1.8
     - 2.7
     - 0.79%
   * - 1.8
     - 1.8
     - 0.59%

The grid now has both at 1.8 um, which leaves margin for the placement to move. The slice's M6 supply pins
are three times as many, and signoff/lachute_slice.toml feeds every one of them where an M7 strap of the top
crosses it (at the positions of u_slice16).

The first run also kept only 3.4 ps of hold at the fast corner, from a flop to the write data of a bank.
Flat timing of a hierarchy reads hold inside a block a few picoseconds worse than the block alone. To leave
room for that, HOLD_SLACK_MARGIN went from 10 to 20 ps, which took the hold buffers at the clock tree from 654
to 1,370.

Results
-------

The second whole run ends as follows::

   PASS  electrical   13 of 13 items passed, 47 s
   PASS  slack        36 of 36 items passed, 48 s
   PASS  ir           2 of 2 items passed, 934 s
   FAIL  mutants      ... fail all: 83.333 % (at least 85), 25 of 30 caught
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL lachute_slice (not signed off): 25 passed; failed: mutants, gatesim, record

Every check of the layout, the timing and the logic passes. The three that fail are listed at the end.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - Hold (ps)
     - Cell area (um2)
     - SLVT
     - Utilisation
     - IR drop VDD, VSS
   * - 003, mixed synthesis
     - clock tree
     - +131.8
     - +6.8
     - 999.3
     - 30.5% at synthesis
     -
     -
   * - first
     - placed
     - +138.4
     - -9.4
     - 904.0
     - 0%
     - 50.8%
     -
   * - first
     - clock tree
     - +102.1
     - -0.4
     - 978.0
     - 0.2%
     -
     -
   * - first
     - routed, sign-off
     - +90.5
     - +3.4
     - 992.1
     - 0.15%
     - 52.21%
     - 1.67%, 1.49%
   * - second
     - placed
     - +133.5
     - -9.3
     - 904.0
     -
     -
     -
   * - second
     - clock tree
     - +90.1
     - +11.3
     - 1,028.5
     -
     -
     -
   * - second
     - routed, sign-off
     - +86.3
     - +14.3
     - 1,030.3
     - 0.12%
     - 52.82%
     - 0.35%, 0.60%

Placed and clock-tree figures are the flow's, with wires estimated from placement and scan_en held low. Routed
figures are the sign-off's, with extracted wires, for setup at the slow corner and hold at the fast corner in
the functional mode. The worst setup path is still the read of a bank into the saturating add. The worst hold
path runs from a flop into the write data of a bank, whose clock arrives later than the flops'. At the slow
corner the sign-off gives a mean clock arrival of 146.5 ps and a skew of 22.6 ps (first run 146.3 ps and
47.7 ps), with 7.5 ps of skew between the registers at the ports.

TNS was 0 at every stage. Global routing had no overflow on any layer in either run. Detailed routing ended
with no violation (first run: 2,252, 345, 199, 2 and 0 in 18.6 minutes; second run: 2,790, 599, 382, 10 and 0 in
24.0 minutes). The DRC deck ran on 36 of the 72 windows and found no marker beyond the rules that stock
blocks break (8,015 such markers in the first run and 22,005 with the denser grid, not judged).

Utilisation and outline
-----------------------

The plan counts standard cells with taps, without fill and decap, plus the banks, over the core.
scripts/slice_utilisation.py on the second routed slice gives::

   slice_utilisation: standard cells            8482      1030.3
   slice_utilisation: tap cells                 1340        39.1
   slice_utilisation: macros                       8      2247.2
   slice_utilisation: core                                6279.1  (115.128 x 54.540 um)
   slice_utilisation: utilisation 52.82% against 52% to 54%

This is inside the window, and the first routed run gave 52.21%. For exactly 53%, the core would be
(1,030.3 + 39.1 + 2,247.2) / 0.53 = 6,257.6 um2, which at the present aspect ratio is a die of 117.09 x
56.61 um. The die width must stay 4 more than a multiple of 8 sites, so that a mirrored slice keeps its M5
pins on the tracks. The nearest such outline is 116.856 x 56.70 um (2,164 sites and the present 210 rows),
which gives 53.0% with the taps scaled to the new width. Its bank channels are 11.95 um instead of 12.06 um,
and the pin cluster keeps its place at the east end of the south edge. The outline has not been changed.

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - First run
     - Second run
   * - synthesis to clock tree
     - 14.7 min
     - about 10 min
   * - global route
     - 2.8 min
     - 2.6 min
   * - detailed route
     - 18.6 min
     - 24.0 min
   * - final and GDS
     - 2.4 min
     - 2.3 min
   * - views, three sessions
     - 1.2 min
     - 1.1 min
   * - sign-off, whole
     - 17.1 min
     - 23.6 min

The first run placed twice, because a new flow file restarted the floorplan. The second run is one
``make views-slice`` from synthesis, 41.0 minutes in all.

Not checked or still open
-------------------------

- The bench settings in designs/lachute_slice.json are inputs of the slice's synthesis stamp. They changed
  twice during these runs, and each change restarted the slice from synthesis. The first restart was stopped
  in the floorplan step. Its netlist matched the one the floorplan had been built from, instance for instance,
  and the later stages were kept.
- gatesim fails on both netlists in every run. The assertion in lachute_lookup.sv (line 150) fires at time 0
  in the top's RTL around the slice netlists. The mutants catch 25 of 30 (83.3% against 85%). Both belong to
  the bench and were not changed here.
- record fails because runs/signoff.csv has no row for the slice yet (see signoff/pending).
- Sign-off counts 7.0 mW for each bank, of which 5.8 mW is the clock energy of the bank's Liberty view. The
  drop is therefore judged at about six times the bank power of the specification.
- The bank views are typical only, and every figure on a path through a bank is an estimate.
- The top has not been built on the new views. Its grid now meets three times as many M6 pins, and its own
  scan_out ports were not checked for the missing buffers described above.
- Flat timing across the hierarchy was not run. The block keeps 14.3 ps of hold at the fast corner for it.
- The derived outline was not applied.
