# lachute

lachute is the hierarchical heavy-hitter prefix aggregator of a traffic analytics chip. It takes one 64-bit
source key and frame length per cycle of a 1.06 GHz clock (943 ps) from one 400GbE port, counts bytes per
prefix in count-min sketches at /16, /32, /48 and /64, expands a prefix to the next level once it is hot,
and at the end of each epoch reports every prefix whose count, less its heavy descendants, reaches the report
threshold. Registers sit on a daisy-chained ring with a 100 MHz clock of its own. The block is built in ASAP7
as four copies of one hardened level slice (eight 128x64 register files each) around a spine that holds the key
path, six expansion-table macros and the two candidate-list macros: 40 macros in all.

![routed top of run 015: slices and macros in orange, cells in blue, pins in red](doc/images/lachute_routed.png)

The revised floorplan of run 016, with the report pins on the east edge, is doc/images/lachute_eco_routed.png.

Two revisions are handed to chip integration. The base revision has the report bus on the north edge. The
revised floorplan moves it to the east edge and raises the key input delay to 490 ps and the report output
delay to 519 ps, and it is made by a scripted ECO on the base's routed database. doc/integration.rst is the
integrator's guide to both.

The specification is doc/plan.rst, the port and register description doc/interface.rst, and the design review
table doc/design_review.rst. runs/ keeps the record of every run that decided something.

## Status

Neither revision is signed off. The slice signs off: its whole `signoff run` gave SIGNOFF PASS at commit
43d82c0 (runs/009_top_rebuild.rst) and again on its rebuild from an empty build folder (run 011). The top was
rebuilt in run 015 (runs/015_top_rebuild.rst) with a synthesis that keeps register names, denser power cuts
between M6 and M7, and a timing ECO that straightens the scan input chains into the slices. Its whole `signoff
run` passes 28 checks, among them rtl, ir (1.92%), slack, clocks, DRC, LVS, routing, equiv, gatesim and mutants,
and fails only electrical, on one pin 10.8 ps over the slew limit (`u_keypath/u_epoch/_0699_/Y`, 0.3308 ns). The
revised floorplan (run 016, runs/016_revision.rst) was made again on that layout with a reroute limited to the
nets near its edits: it routes clean, but report_ready misses its 490 ps budget by 15.2 ps at SS, and it keeps
the base's slew pin. Each miss stands in signoff/pending with its figure. The RTL is frozen. Figures below come
from the builds of commit d8a3aad (flow and revision stage), recorded at the commit that lands runs/015 and
runs/016; figures of earlier runs are named as such.

| Target | Goal | Base revision | Revised floorplan | Run, commit |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps setup uncertainty | 943 ps | slice: setup +86.3 ps, hold +14.3 ps (FF); top: every slack item of the sign-off command passes (setup and hold, three corners, func and shift), +6.3 ps setup at SS and +5.5 ps hold at FF | report_ready misses its 490 ps budget by 15.2 ps at SS (7 endpoints, open); every other slack item passes | slice whole run (run 011); top whole run (run 015); revision whole run (run 016) |
| Cells | 110,000 top, 14,000 slice (twice the synthesised count) | 60,977 top and 6,788 a slice at synthesis | same netlist | top whole run (run 015), slice whole run |
| Outline | at most 57,195 um2 top, 6,651 um2 slice | 246.888 x 231.66 um (57,194 um2), slice 117.288 x 56.70 um (6,650 um2) | same | whole runs; doc/plan.rst |
| Macros | 40 | 40 (32 in the slices, 8 in the spine) | same | runs/003_clean_rebuild.rst |
| Keys per free cycle, key rate | 1.0, at least 595 Mpps | 1.0000; 0.8304 keys per cycle at 943 ps, 881 Mpps | same RTL | top whole run (run 015) |
| Key-to-sketch-write latency | at most 11 cycles | 7 cycles for all 137,723 keys of six runs | same RTL | `make bench-latency` |
| Epoch-end pause | at most 2,048 cycles | 1,411 in the testbench; about 1,991 worst case with 132 candidates a level | same RTL | doc/plan.rst |
| Slice utilisation | 52% to 54% | 52.82% routed | same slices | `make slice-utilisation` (run 015) |
| SLVT share | at most 25% of cells | slice 0.12%; top 17.19%, 11.21% with the slices | not run on run 016 (16.63%, 10.78% with the slices on run 014) | `make vt-share` (runs 015 and 016) |
| Insertion delay, skew (flat) | 595 ps, 100 ps (90 ps in the base) | 320.1 to 396.5 ps at SS; skew 76.4 ps SS, 71.4 ps TT, 69.1 ps FF (PASS) | 320.4 to 397.3 ps at SS; skew 76.9 ps SS, 73.6 ps TT, 71.6 ps FF (PASS) | `make flat-timing`, `make eco-flat-timing` (runs 015 and 016) |
| Static IR drop | 1.0% slice, 2.0% top | slice 0.35% VDD, 0.60% VSS; top 1.92% VDD, 1.88% VSS (PASS) | 1.92% VDD, 1.88% VSS (PASS) | slice whole run; top and revision whole runs (runs 015 and 016) |
| Clock-pin slew at TT | 60 ps | every clock item passes; worst 43.1 ps | every clock item passes; worst 43.1 ps | whole runs (runs 015 and 016) |
| Slew and capacitance | 0.32 ns, Liberty capacitance | one pin over at SS: u_keypath/u_epoch/_0699_/Y 0.3308 ns (open) | the same pin, 0.3333 ns (open) | whole runs (runs 015 and 016) |
| DRC, LVS, routing | clean | slice: pass; top: DRC, LVS and routing pass (0 router violations in the route and in the ECO) | DRC, LVS and routing pass (0 router violations) | whole runs (runs 015 and 016) |
| Netlist against RTL (rtl) | every register and macro input matched | passes (run 015) | passes; the run failed the item only on a pending row that nothing failed any more, since removed | whole runs (runs 015 and 016) |
| Mutants | 85% of 30, 70% of 20 in control | top 26 of 30 (86.7%), 17 of 20 (85%); slice 27 of 30 (90%), 18 of 20 | 26 of 30, 17 of 20 (same RTL) | slice whole run (run 011); top and revision whole runs (runs 015 and 016) |
| Coverage | 90% lines and branches | slice 98.6% lines, 97.9% branches; top 99.4% lines, 98.6% branches | same RTL | slice whole run; top whole run (run 015) |
| Touched instances, clock arrivals (ECO) | at most 4%, within 5 ps | | 418 of 69,004 (0.61%); largest arrival change 3.04 ps SS, 2.49 ps FF (PASS) | `make eco-checks` (run 016) |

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
- Top netlist against the RTL: the synthesis keeps arrays word by word, state encodings and every flop, and the
  rtl check passes (run 015).
- Top IR drop: 1.92% VDD and 1.88% VSS against 2.0%, with 24 cuts in each M6-to-M7 power crossing (run 015).
- Top timing: every slack item passes on the final layout of run 015 (+6.3 ps setup at SS, +5.5 ps hold at FF),
  with the scan input chains into the slices straightened by the timing ECO.
- Top layout: DRC, LVS and routing pass, with no router violation in the route or the ECO (run 015).
- The top's whole sign-off run: 28 checks pass, among them rtl, ir, slack, clocks, equiv, gatesim, mutants (26 of
  30, 17 of 20), coverage and levels; its figures are recorded in runs/signoff.csv (run 015).
- Flat skew: 76.4 ps at SS (71.4 TT, 69.1 FF) against the base's 90 ps; the project's scripts (SLVT share, slice
  utilisation, flat timing, scan flush, four-state reset) pass on the final layout (run 015).
- The revised floorplan's reroute: only the touched nets and the nets near the edits are rerouted, the clock
  wires are kept, and the route is clean (run 016).
- Top route time: the detailed route takes about 41 minutes on 12 threads (25.5 GB), the ECO's reroute 36.
- CI: `.ci/run` passed on a fresh clone of 5d54a59 with an empty HOME in 17 minutes on this machine, as it did
  on 7e47624, 781d77e and ee48ea2 (16 to 21 minutes).

Open (signoff/pending lists each miss with its figure):
- Top slew: `u_keypath/u_epoch/_0699_/Y` at 0.3308 ns against 0.32 ns at SS. The timing ECO repairs slew before
  it reroutes every net, and nothing repairs after the reroute. The next change is a slew repair on the
  reroute's own extraction (runs/015).
- The revised floorplan misses report_ready's 490 ps budget by 15.2 ps at SS (run 016): its setup repair works
  on the placement estimate with a 25 ps margin, and that estimate was about 30 ps kinder than the extraction on
  the skid-register paths. It also keeps the base's slew pin (0.3333 ns).
- The retry of the revision's route on DRT-1231 was written after a trial met that error and has not yet run.
- No `--record` row for the revised floorplan, since its figures don't stand; no release tag.
- `make signoff` has not been run from a clean checkout. From the builds of run 015 on this machine: top
  synthesis to the tree about 35 minutes, global route with repair 44 minutes, detailed route 41 minutes
  (25.5 GB), the ECO stage about 40 minutes and final about 5 (12 threads); the top's whole sign-off run 48
  minutes on 6 threads; the revision stage 27 minutes.
- `make views` was not rerun on the layouts of runs 015 and 016 (it was on those of runs 013 and 014).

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
latency bench and the slice mutants' equivalence proofs, each with its damaged counterpart. From a fresh clone with an empty HOME, `.ci/run` took 17 minutes at commit 5d54a59 on this machine.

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
