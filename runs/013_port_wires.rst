Top: port wires repaired in the timing ECO, whole sign-off runs
================================================================

This run reran the timing ECO stage (``make final-top``, 12 threads) on the routed database of run 012 with a
repair of the port wires added, then made the top's whole ``signoff run signoff/lachute.toml`` on the layouts
before and after the change. The placement, tree and routes are those of run 012.

Cause
-----

The 14 pins over the slew limit on the final layout of run 012 were all on port nets that the design repair
leaves alone: the wire between a pin and its port buffer. The probe on that layout (extracted SPEF, SS) read
the same figures as the sign-off command::

   scan_in_30_buffer/A                   320.00  417.02  -97.02 (VIOLATED)
   scan_out_61_buffer/Y                  320.00  331.08  -11.08 (VIOLATED)

The pins of ``scan_in[23]`` and ``scan_in[29..33]`` lie on the south edge under ``u_slice48`` (x 41.8 to 47.9
um), and their input buffers stood 107 um up in the spine (``scan_in_30_buffer`` at (46.82, 106.65) um), so
the port drove 107 um of wire. The output buffers of ``scan_out[35..61]`` (BUFx2) stood at the spine edge,
60 um from their pins under ``u_slice64``, with the port's 10 fF load.

Fix
---

After its design repair the ECO stage (``flow/lachute/route_eco.tcl``) now takes every port net in turn. On an
input port, each load pin over 90% of the slew limit (the design repair's margin) gets a BUFx4f in front of it
where the wire leaves the slice below the pin (at the slice's edge plus its halo, or just inside the die where
no slice stands). An output port buffer over the margin is sized up to BUFx4f, BUFx6f or BUFx12f, the first
that meets it. The new and resized cells are legalised with every other cell locked and every net is rerouted
from its guides, as before::

   [INFO FLW-0980] eco: 10 input port wires buffered, 24 output port buffers sized up
   [INFO FLW-0962] eco: 58 cells added, 32 resized, 0 removed, 171 nets to reroute
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0969] eco: 3086 s to the routed result

The first pass left 16,894 violations (17,233 in run 012) and the router reached 0 after seven passes. The
route ran beside a whole sign-off run on 8 threads, which is why it took 51 minutes against 38.

Results
-------

Own timing of the ECO stage (setup at SS, hold at FF, on its own extraction):

==================================  ====================  ====================
                                    run 012               run 013
==================================  ====================  ====================
routed database, before the ECO     +28.5 ps, +0.9 ps     +28.5 ps, +0.9 ps
cells added, resized                43, 11                58, 32
first pass, passes to 0             17,233, 7             16,894, 7
after the ECO                       +32.8 ps, +6.0 ps     +30.3 ps, +5.9 ps
==================================  ====================  ====================

Whole sign-off runs (``signoff run signoff/lachute.toml``, build/signoff/lachute), on the final layout of run
012 (8 threads, 51 minutes) and of run 013 (3 threads beside the ECO runs, 95 minutes):

=====================================  ================================  ================================
Check                                  run 012                           run 013
=====================================  ================================  ================================
electrical                             14 pins over at SS (0.417 ns)     every item passes
slack (36 items)                       passes                            passes (+24.2 ps setup, +5.9 ps
                                                                         hold in the command's figures)
drc, lvs, routing                      pass                              pass
clocks, placement, crossings, sdc,     pass                              pass
constrained, exceptions, macros
equiv, gatesim (24), bench (16),       pass                              pass
coverage, mutants (2 of 2)
levels                                 passes (pending row left over)    passes
ir                                     2.20% VDD, 2.10% VSS              2.20% VDD, 2.10% VSS
rtl                                    fails (see below)                 fails, the same points
record                                 no row                            no row
=====================================  ================================  ================================

Run 013 ends ``SIGNOFF FAIL`` only because the run read the pending row of the slew misses, which nothing
failed any more; with that row removed, what fails is rtl, ir and record, each listed in signoff/pending.
Figures of the run: 60,522 cells at synthesis, cell area 8,845.7 um2, wire length 463,530 um, 300.04 mW.

The project's scripts on the final layout of run 013: ``make vt-share`` passes (SLVT 16.67% of the top, 10.79%
with the slices), ``make slice-utilisation`` passes (52.82%), ``make flat-timing`` passes at every corner
(insertion 331.0 to 406.3 ps at SS, skew 75.2 ps SS, 70.0 ps TT, 71.9 ps at FF against 90 ps), and ``make scan-flush``
(96 chains, 12,810 flops) and ``make reset-xcheck`` pass.

rtl
---

The whole runs found the rtl check failing on both layouts, although equiv (final against synthesised netlist)
and gatesim pass::

   fail registers: 3434 of 10323 registers' next states differ from the RTL: u_list.u_engine.u_merge.fill_entry[0], ...
   fail macros: 276 of 1256 macro inputs differ from the RTL: u_list.g_way[1].u_ram.u_ram/addr_in[0], ...

The check pairs registers by name and infers the rest. On probe builds of the same netlist in a scratch folder
(2 threads), a floorplan database passed the check and a placed database, with its scan chains, failed it
exactly as above, so the pairing by inference is lost once scan is stitched. The names are lost in synthesis:

- yosys-slang makes a memory of each unpacked array and Yosys widens small ones, so ``fill_entry[2]`` (3 bits)
  became one 6-bit word, ``fill_entry[0][0..5]``; ``fill_entry[1]`` stands only in the RTL
  (``Widening base width of memory fill_entry ... by factor 2``);
- read-address registers are folded into the memories and come back as data registers with private names
  (``_40209_`` to ``_40218_`` in the list merge);
- state machines are recoded to one-hot (``u_list.u_stream.state``, 3 bits in the RTL, 5 in the netlist);
- twin registers are merged (``scan_gap`` into ``fill_valid[0]``, ``ev_split`` into ``write_valid``).

A change to the synthesis hook that maps every array word by word before the memory passes, keeps each state
register's encoding and keeps every flop passed rtl (registers 10,315 of 10,335 proved, the rest on 64 random
runs with no difference) and equiv (6 of 6) on a placed probe build with scan::

   memory_collect
   memory_map
   setattr -set fsm_encoding "\"none\"" w:*
   setattr -set keep 1 t:$*dff*

It raises the synthesised count from 60,522 to 60,977 cells (the list merge grows by about 480) and makes the
state machines binary; its timing is not measured. It is not in the build, because it changes the synthesised
netlist and so needs a rebuild of the top.
