# lachute

lachute is the hierarchical heavy-hitter prefix aggregator of a traffic analytics chip. It takes one 64-bit
source key and frame length per cycle of a 1.06 GHz clock (943 ps) from one 400GbE port, counts bytes per
prefix in count-min sketches at /16, /32, /48 and /64, expands a prefix to the next level once it is hot,
and at the end of each epoch reports every prefix whose count, less its heavy descendants, reaches the report
threshold. Registers sit on a daisy-chained ring with a 100 MHz clock of its own. The block is built in ASAP7
as four copies of one hardened level slice (eight 128x64 register files each) around a spine that holds the key
path, six expansion-table macros and the two candidate-list macros: 40 macros in all.

![routed top of run 013: slices and macros in orange, cells in blue, pins in red](doc/images/lachute_routed.png)

The revised floorplan of run 014, with the report pins on the east edge, is doc/images/lachute_eco_routed.png.

Two revisions are handed to chip integration. The base revision has the report bus on the north edge. The
revised floorplan moves it to the east edge and raises the key input delay to 490 ps and the report output
delay to 519 ps, and it is made by a scripted ECO on the base's routed database. doc/integration.rst is the
integrator's guide to both.

The specification is doc/plan.rst, the port and register description doc/interface.rst, and the design review
table doc/design_review.rst. runs/ keeps the record of every run that decided something.

## Status

Neither revision is signed off. The slice signs off: its whole `signoff run` gave SIGNOFF PASS at commit
43d82c0 (runs/009_top_rebuild.rst) and again on its rebuild from an empty build folder (run 011). The top's
final layout is that of run 013 (runs/013_port_wires.rst): placement, tree and routes of run 012, with the
timing ECO of commit 419d5ff, which also repairs the port wires. Its whole `signoff run` passes 26 checks,
among them slack, electrical, clocks, DRC, LVS, routing, equiv, gatesim, mutants and levels. It misses the IR
limit (2.20% against 2.0%) and the rtl check, whose register pairing synthesis breaks; a synthesis change that
fixes rtl was found on a probe build and needs a rebuild of the top. The revised floorplan (run 014,
runs/014_revision.rst) was made again on that layout: report_ready now meets its 490 ps budget, and its whole
run passes slack, frozen, DRC, LVS and equiv, but it keeps one router marker, one pin 0.9 ps over the slew limit
and one clock arrival 0.75 ps past the ECO's 5 ps. Each miss stands in signoff/pending with its figure. The
RTL is frozen. Figures below come from the builds of commit 419d5ff (base flow and revision stage), recorded at
the commit that lands runs/013 and runs/014.

| Target | Goal | Base revision | Revised floorplan | Run, commit |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps setup uncertainty | 943 ps | slice: setup +86.3 ps, hold +14.3 ps (FF); top: every slack item of the sign-off command passes (setup and hold, three corners, func and shift), +24.2 ps setup and +5.9 ps hold in its figures | every slack item passes with the revised budgets; report_ready +43.6 ps against 490 ps, report outputs +53.5 ps against 519 ps, key inputs +134.1 ps (stage's own timing) | slice whole run (run 011); top whole run (run 013); revision whole run (run 014) |
| Cells | 110,000 top, 14,000 slice (twice the synthesised count) | 60,522 top and 6,788 a slice at synthesis | same netlist | `signoff --only size`, slice whole run |
| Outline | at most 57,195 um2 top, 6,651 um2 slice | 246.888 x 231.66 um (57,194 um2), slice 117.288 x 56.70 um (6,650 um2) | same | slice whole run; doc/plan.rst |
| Macros | 40 | 40 (32 in the slices, 8 in the spine) | same | runs/003_clean_rebuild.rst |
| Keys per free cycle, key rate | 1.0, at least 595 Mpps | 1.0000; 0.8304 keys per cycle at 943 ps, 881 Mpps | same RTL | slice whole run (run 011) |
| Key-to-sketch-write latency | at most 11 cycles | 7 cycles for all 137,723 keys of six runs | same RTL | `make bench-latency` |
| Epoch-end pause | at most 2,048 cycles | 1,411 in the testbench; about 1,991 worst case with 132 candidates a level | same RTL | doc/plan.rst |
| Slice utilisation | 52% to 54% | 52.82% routed | same slices | `make slice-utilisation` (run 013) |
| SLVT share | at most 25% of cells | slice 0.12%; top 16.67%, 10.79% with the slices | top 16.63%, 10.78% with the slices | `make vt-share` (runs 013 and 014) |
| Insertion delay, skew (flat) | 595 ps, 100 ps (90 ps in the base) | 331.0 to 406.3 ps at SS; skew 75.2 ps SS, 70.0 ps TT, 71.9 ps FF (PASS) | 330.8 to 406.0 ps at SS; skew 75.2 ps SS, 69.3 ps TT, 71.3 ps FF (PASS) | `make flat-timing`, `make eco-flat-timing` (runs 013 and 014) |
| Static IR drop | 1.0% slice, 2.0% top | slice 0.35% VDD, 0.60% VSS; top 2.20% VDD, 2.10% VSS, at the south slices (open) | 2.20% VDD, 2.10% VSS (open) | slice whole run; top and revision whole runs (runs 013 and 014) |
| Clock-pin slew at TT | 60 ps | every clock item passes; worst 41.8 ps | every clock item passes | whole runs (runs 013 and 014) |
| Slew and capacitance | 0.32 ns, Liberty capacitance | every item passes; worst scan_out_38_buffer/Y 0.311 ns at SS | one pin over at SS, place6799/Y 0.3209 ns (open) | whole runs (runs 013 and 014) |
| DRC, LVS, routing | clean | slice: pass; top: DRC, LVS and routing pass (0 router violations in the route and in the ECO) | DRC and LVS pass; routing fails on one M3 spacing marker at the port wire of ring_in[0] (open) | whole runs (runs 013 and 014) |
| Mutants | 85% of 30, 70% of 20 in control | top 26 of 30 (86.7%), 17 of 20 (85%); slice 27 of 30 (90%), 18 of 20 | 26 of 30, 17 of 20 (same RTL) | slice whole run (run 011); top and revision whole runs (runs 013 and 014) |
| Coverage | 90% lines and branches | slice 98.6% lines, 97.9% branches; top 99.4% lines, 98.6% branches | same RTL | slice whole run; top whole run (run 013) |
| Touched instances, clock arrivals (ECO) | at most 4%, within 5 ps | | 418 of 67,741 (0.62%); largest arrival change 5.57 ps SS, 5.75 ps FF at one ring-clock register (open) | `make eco-checks` (run 014) |

Figures on paths through a bank or a table or list macro rest on their typical-only views with a 10% derate,
so they are estimates.

## What is closed and what is open

Closed:
- Full-size RTL of both levels, frozen; the reference model with its checks; the specification, the interface
  description, the design review table with its implementation findings, and the integration guide.
- The testbench: all runs pass at both levels, with the held-pins and row-paths cases that bring mutants above
  the bar at both levels, the key-to-write latency bench (7 cycles) and the slice mutants' equivalence proofs.
- The slice: SIGNOFF PASS in a whole run at 43d82c0, and again on its rebuild from an empty build folder in
  run 011 (17 minutes to its views on 4 threads, 11 minutes for the whole sign-off run).
- Top clock-pin slew: leaves below the stash gates are cloned by 14 um cluster and every clock item of the
  sign-off command passes (runs 011 to 014).
- Top timing and electrical: on the final layout of run 013 every slack item (setup and hold at SS, TT and FF in
  func and shift mode) and every slew and capacitance item passes. The timing ECO reroutes every net from its
  guides and buffers the port wires that cross a slice (run 013).
- Top layout: DRC, LVS and routing pass on the final layout, with no router violation in the route or the ECO
  (run 013).
- The top's whole sign-off run: 26 checks pass, among them equiv, gatesim, mutants (26 of 30, 17 of 20),
  coverage and levels (run 013).
- Flat skew: 75.2 ps at SS (70.0 TT, 71.9 FF) against the base's 90 ps; the project's scripts (SLVT share,
  slice utilisation, flat timing, scan flush, four-state reset) pass on the final layout (run 013).
- The revised floorplan on the base of run 013: report_ready meets its 490 ps budget after the stage's setup
  repair, and frozen, slack, DRC, LVS, equiv and the touched-cell count (0.62%) pass (run 014).
- `make views` for both revisions on the layouts of runs 013 and 014 (8 minutes for the base on 4 threads).
- Top route time: the detailed route takes about 35 minutes on 12 threads (25 GB), the ECO's reroute 38 to 51.
- CI: `.ci/run` passed on fresh clones of 7e47624, 781d77e and ee48ea2 with an empty HOME in 16 to 21 minutes on
  this machine, and on the landing of 31330ef (1,184 s).

Open (signoff/pending lists each miss with its figure):
- rtl, at both revisions: synthesis breaks the register pairs that the check relies on (small arrays widened
  into one memory word, read-address registers folded into memories, state machines recoded, twin registers
  merged). A change to the synthesis hook that passes rtl and equiv on a placed probe build is given in
  runs/013; it changes the netlist, so the top must be rebuilt.
- Top IR drop 2.20% VDD and 2.10% VSS against 2.0%, at both revisions: the sign-off command gives each slice one
  terminal at its centre, and the current climbs to the few M7 straps over it. Closer straps (2.667 um) need
  the south pins closer, which the global router could not route (runs/012).
- The revision's reroute of every net moves untouched wires: one ring-clock register's arrival moved 5.57 ps at
  SS and 5.75 ps at FF (5 ps allowed), a config buffer's slew came to 0.3209 ns (0.32 ns), and one M3 spacing
  marker stayed at the port wire of `ring_in[0]` beside `u_slice48`. Keeping the clock wires and repairing slew
  on the extracted base before the edits are the next changes (runs/014).
- No `--record` row for either revision, since neither signs off; no release tag.
- `make signoff` has not been run from a clean checkout. From the builds on this machine: the top's tree 17
  minutes, global route with repair 79 minutes, detailed route 35.5 minutes (25.3 GB), the ECO stage 40 to 51
  minutes, final about 5 minutes (12 threads), the top's whole sign-off run 51 minutes on 8 threads, the
  revision stage 49 minutes.

## Required tools

The repository uses the tools of the `chip` machine kind as installed: the `signoff` command (the project's
sign-off, required), OpenROAD and OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.11. `.ci/run` installs the Debian packages that
it needs beyond those.

## Test command

    make test

This runs the reference model's checks, the list unit bench (`make list-test`), `signoff run --only
lock,design,bench,mutants,coverage` for both levels, the saturation bench (`make bench-saturation`), the slice
flow through placement with its constraint, macro and supply checks, the floorplan and scan check (and its
failure on a damaged copy), `signoff run --early` on the placed slice and on the top's netlist, the key-to-write
latency bench and the slice mutants' equivalence proofs, each with its damaged counterpart. From a fresh clone with an empty HOME, `.ci/run` took about 16 minutes at commit 781d77e (and 17 minutes at 7e47624)
on this machine.

## Other targets

| Target | What it does |
|---|---|
| `make views-slice` | the slice to GDS and its views, one corner a session |
| `make final-top` | the top to GDS: placement, clock tree, routing, the timing ECO on the routed database (`make eco-top`), final |
| `make eco-revision` | the revised floorplan by ECO on the base's final database, into build/lachute_eco; `make signoff-eco` signs it off and runs its checks |
| `make views` | GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of both revisions, into build/views |
| `make signoff` | both levels, then the sign-off command and the project's own checks on each |
| `make images` | the layout pictures |
| mk/scripts.mk | the project's own checks (`vt-share`, `slice-utilisation`, `flat-timing`, `scan-flush`, `reset-xcheck`), each with a `-damaged` counterpart that must fail |
