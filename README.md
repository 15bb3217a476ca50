# lachute

lachute is the hierarchical heavy-hitter prefix aggregator of a traffic analytics chip. It takes one 64-bit
source key and frame length per cycle of a 1.06 GHz clock (943 ps) from one 400GbE port, counts bytes per
prefix in count-min sketches at /16, /32, /48 and /64, expands a prefix to the next level once it is hot,
and at the end of each epoch reports every prefix whose count, less its heavy descendants, reaches the report
threshold. Registers sit on a daisy-chained ring with a 100 MHz clock of its own. The block is built in ASAP7
as four copies of one hardened level slice (eight 128x64 register files each) around a spine that holds the key
path, six expansion-table macros and the two candidate-list macros: 40 macros in all.

![routed top of run 018: slices and macros in orange, cells in blue, pins in red](doc/images/lachute_routed.png)

The revised floorplan of run 018, with the report pins on the east edge, is doc/images/lachute_eco_routed.png.

Two revisions are handed to chip integration. The base revision has the report bus on the north edge. The
revised floorplan moves it to the east edge and raises the key input delay to 490 ps and the report output
delay to 519 ps, and it is made by a scripted ECO on the base's routed database. doc/integration.rst is the
integrator's guide to both.

The specification is doc/plan.rst, the port and register description doc/interface.rst, and the design review
table doc/design_review.rst. runs/ keeps the record of every run that decided something.

## Status

Both revisions are signed off. One build from a fresh clone into an empty build folder (runs/018_release_build.rst)
gave SIGNOFF PASS for the slice (29 checks), the base top (30 checks) and the revised floorplan (31 checks), and
every project check passed on both revisions. The build ran as `make -j2 views-slice route-top` at commit 88afe68
and then `make -j3 signoff` at commit 2b21933 in the same clone (2b21933 changed only the ECO stages' scripts and
what follows them), 4 h 33 min in all, with a sampled peak of 43.2 GB. The release run with `signoff run
--release` on the same build gave SIGNOFF PASS at all three levels, and the commit that records it is tagged
v1.0 (see "Release" below). The RTL is frozen.

The figures below come from that build (run 018) unless another run is named.

| Target | Goal | Base revision | Revised floorplan | Run, commit |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps setup uncertainty | 943 ps | slice: setup +86.3 ps, hold +14.3 ps (FF); top: every slack item passes (setup and hold, three corners, func and shift), +5.9 ps setup at SS, +5.2 ps hold at FF | every slack item passes with the revised budgets (key inputs 490 ps, report outputs 519 ps): +5.8 ps setup at SS, +3.9 ps hold at FF (shift), report_valid +45.7 ps | slice whole run (run 011); run 018 at 2b21933 |
| Cells | 110,000 top, 14,000 slice (twice the synthesised count) | 60,977 top and 6,788 a slice at synthesis | same netlist | run 018 |
| Outline | at most 57,195 um2 top, 6,651 um2 slice | 246.888 x 231.66 um (57,194 um2), slice 117.288 x 56.70 um (6,650 um2) | same | run 018; doc/plan.rst |
| Macros | 40 | 40 (32 in the slices, 8 in the spine) | same | runs/003_clean_rebuild.rst |
| Keys per free cycle, key rate | 1.0, at least 595 Mpps | 1.0000; 0.8304 keys per cycle at 943 ps, 881 Mpps | same RTL | run 018 |
| Key-to-sketch-write latency | at most 11 cycles | 7 cycles for all 137,723 keys of six runs | same RTL | `make bench-latency` |
| Epoch-end pause | at most 2,048 cycles | 1,411 in the testbench; about 1,991 worst case with 132 candidates a level | same RTL | doc/plan.rst |
| Slice utilisation | 52% to 54% | 52.82% routed | same slices (compared equal) | `make slice-utilisation`, run 018 |
| SLVT share | at most 25% of cells | slice 0.12%; top 17.19%, 11.21% with the slices | top 17.16%, 11.20% with the slices | `make vt-share` (on the revision with TOP_ODB=build/lachute_eco/6_final.odb), run 018 |
| Insertion delay, skew (flat) | 595 ps, 100 ps (90 ps in the base) | 320.5 to 397.2 ps at SS; skew 76.7 ps SS, 73.5 ps TT, 71.5 ps FF | 320.8 to 397.8 ps at SS; skew 77.0 ps SS, 71.7 ps TT, 69.4 ps FF | `make flat-timing`, `make eco-flat-timing`, run 018 |
| Static IR drop | 1.0% slice, 2.0% top | slice 0.35% VDD, 0.60% VSS; top 1.92% VDD, 1.88% VSS | 1.92% VDD, 1.88% VSS | slice whole run (run 011); run 018 |
| Clock-pin slew at TT | 60 ps | worst 43.1 ps | worst 43.1 ps | run 018 |
| Slew and capacitance | 0.32 ns, Liberty capacitance | 0 pins over; worst 0.3108 ns at SS | 0 pins over; worst 0.3108 ns | run 018 |
| DRC, LVS, routing | clean | pass at both levels; 0 router violations in the route, the ECO and the slew pass | pass; 0 router violations | run 018 |
| Netlist against RTL (rtl), equivalence | every register and macro input matched | rtl and equiv pass | rtl and equiv pass; frozen check passes | run 018 |
| Mutants | 85% of 30, 70% of 20 in control | top 26 of 30 (86.7%), 17 of 20 (85%); slice 27 of 30 (90%), 18 of 20 | 26 of 30, 17 of 20 (same RTL) | slice whole run (run 011); run 018 |
| Coverage | 90% lines and branches | slice 98.6% lines, 97.9% branches; top 99.4% lines, 98.6% branches | same RTL | slice whole run; run 018 |
| Touched instances, clock arrivals (ECO) | at most 4%, within 5 ps | | 423 of 69,004 (0.61%); largest arrival change 2.79 ps SS, 2.84 ps FF | `make eco-checks`, run 018 |

Figures on paths through a bank or a table or list macro rest on their typical-only views with a 10% derate,
so they are estimates.

## Release

v1.0 rests on run 018 (runs/018_release_build.rst): the build from a fresh clone described above, and on it
`signoff run signoff/lachute_slice.toml --release`, `signoff/lachute.toml --release` and
`signoff/lachute_eco.toml --release`, each SIGNOFF PASS (29, 30 and 31 checks). The scripts that built it are
those of commit 2b21933; the tagged commit adds only records, documents and the layout pictures. Items still
open at the release are listed under "Open and known weaknesses" below; none of them is a miss of a target.

## What is closed and what is open

Closed:
- Full-size RTL of both levels, frozen; the reference model with its checks; the specification, the interface
  description, the design review table with its implementation findings, and the integration guide.
- The testbench: all runs pass at both levels, with the held-pins and row-paths cases that bring mutants above
  the bar at both levels, the key-to-write latency bench (7 cycles) and the slice mutants' equivalence proofs.
- The slice, the base top and the revised floorplan: SIGNOFF PASS in whole runs on one build from a clean
  checkout (run 018), with the project's checks (SLVT share, slice utilisation, flat timing, scan flush,
  four-state reset; touched instances, clock arrivals, slice equality and flat timing of the revision).
- The base's last slew pin (0.3308 ns in run 015): a slew pass on the extraction of the timing ECO's own route
  sizes up 12 drivers and reroutes their nets (runs 017 and 018).
- The revision's report_ready budget (-15.2 ps in run 016): the streamer's 99-load enable is split into four
  bands and the setup repair's margin covers the placement estimate's 30 ps error (+47.8 ps in the stage's own
  timing, every slack item passes in run 018).
- `make signoff`: builds both levels and the revision and signs off all three; its wall time and peak memory are
  in runs/018_release_build.rst.
- `make views`: the hand-off views of both revisions from the release build (13 minutes, run 018).
- CI: `.ci/run` passed on a fresh clone of 2b21933 with an empty HOME in 19 min 44 s on this machine.

Open and known weaknesses:
- Margins are thin: +5.9 ps setup at SS (a stash status path) and +3.9 ps to +5.4 ps hold at FF. A revised
  constraint or floorplan that costs a few ps would need the timing ECO again.
- The revision's copies of the streamer's enable load the report_valid register: its output's slack is +45.7 ps
  at SS against +69.6 ps before the split (run 016's own timing); a buffer in front of the copies' second
  inputs was not tried (doc/design_review.rst I23).
- The revision's record rows in runs/signoff.csv were written from a trial of the revision on run 015's final
  layout (run 017); run 018's figures lie within 2% of them.
- The retry of the revision's route on DRT-1231 has not run: no route met that error since it was written.
- `make -j3 signoff` peaks near 43 GB with the revision's route beside the top's sign-off run; on a machine with
  less than about 48 GB run it with -j2 or serially.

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
latency bench and the slice mutants' equivalence proofs, each with its damaged counterpart. From a fresh clone with an empty HOME, `.ci/run` took 19 minutes 44 seconds at commit 2b21933 on this machine.

## Other targets

| Target | What it does |
|---|---|
| `make views-slice` | the slice to GDS and its views, one corner a session |
| `make final-top` | the top to GDS: placement, clock tree, routing, the timing ECO on the routed database (`make eco-top`), final |
| `make eco-revision` | the revised floorplan by ECO on the base's final database, into build/lachute_eco; `make signoff-eco` signs it off and runs its checks |
| `make views` | GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of both revisions, into build/views |
| `make signoff` | both levels and the revised floorplan, then the sign-off command on each and the project's own checks; `make -j3 signoff` runs the slice's sign-off beside the top's build and the revision beside the top's sign-off (about 4.5 hours from an empty build folder, peak about 43 GB, run 018); each run's exit status is kept in build/signoff-status |
| `make images` | the layout pictures |
| mk/scripts.mk | the project's own checks (`vt-share`, `slice-utilisation`, `flat-timing`, `scan-flush`, `reset-xcheck`), each with a `-damaged` counterpart that must fail |
