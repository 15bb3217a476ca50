# lachute

lachute is the hierarchical heavy-hitter prefix aggregator of a traffic analytics chip. It takes one 64-bit
source key and frame length per cycle of a 1.06 GHz clock (943 ps) from one 400GbE port, counts bytes per
prefix in count-min sketches at /16, /32, /48 and /64, expands a prefix to the next level once it is hot,
and at the end of each epoch reports every prefix whose count, less its heavy descendants, reaches the report
threshold. Registers sit on a daisy-chained ring with a 100 MHz clock of its own. The block is built in ASAP7
as four copies of one hardened level slice (eight 128x64 register files each) around a spine that holds the key
path, six expansion-table macros and the two candidate-list macros: 40 macros in all.

![routed top, cells and macros](doc/images/lachute_routed.png)

The specification is doc/plan.rst, the port and register description doc/interface.rst, and the design review
table doc/design_review.rst. runs/ keeps the record of every run that decided something.

## Required tools

The repository uses the tools of the `chip` machine kind as installed: the `signoff` command (the project's
sign-off, required), OpenROAD and OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.11. `.ci/run` installs the Debian packages that
it needs beyond those.

## Test command

    make test

This runs the reference model's checks, the list unit bench (`make list-test`), `signoff run --only
lock,design,bench,mutants` for both levels, the saturation bench (`make bench-saturation`), the slice flow
through placement with its constraint, macro and supply checks, the floorplan and scan check (and its failure
on a damaged copy), and `signoff run --early` on the placed slice and on the top's netlist. From a fresh clone
with an empty HOME, `.ci/run` took 27.8 minutes on this machine's 15 cores at commit d1afed6, with a top build
running beside it.

Other targets: `make views-slice` builds the slice to GDS and its views, `make final-top` the top (through `make eco-top`, the timing ECO on its routed database, whose result the final stage reads), `make signoff`
both levels and then the sign-off command and the project's own checks on each (not yet run to the end, so its
wall time and peak memory are not known), `make images` redraws the pictures, and mk/scripts.mk holds the project's own
checks (`vt-share`, `slice-utilisation`, `flat-timing`, `scan-flush`, `reset-xcheck`, each with a `-damaged`
counterpart that must fail).

## Status

The design is not signed off. Both levels are routed to GDS and have had a whole `signoff run`. The slice
passes every layout, timing and logic check. The top (runs/006_top_routed.rst, layout from the flow scripts of
commit eb589cd) fails slack, electrical, clocks, IR drop, gatesim (since passed alone), levels and record, with
mutants and size open;
each miss is listed in signoff/pending with its figure. The timing ECO on the routed top (runs/008_top_eco.rst)
has made its edits, but its detailed route has not yet run to its end on the top. The RTL is frozen; the two changes since the freeze are simulation-only checks, and the bench, each named in
its commit. The figures below come from the runs named beside them.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps setup uncertainty | 943 ps | slice routed and extracted: setup +86.3 ps, hold +14.3 ps (FF); top routed and extracted: setup -208.7 ps (scan inputs; data paths near -100 ps), hold -60.5 ps (FF, scan shift) | `signoff run signoff/lachute_slice.toml` (runs/004_slice_routed.rst); `signoff run signoff/lachute.toml` (runs/006_top_routed.rst) |
| Placed slack goal before routing | no worse than -47 ps | slice +133.5 ps; top -13.4 ps against the slice's clock-tree views, -25.6 ps against its routed views | runs/004, runs/005 |
| Cells at synthesis (ASAP7, mapped) | about 22,000 a slice, 16,000 top (estimates) | 6,788 a slice, 60,304 top, 87,456 in all | runs/004, runs/005 |
| Macros | 40 | 40 (32 in the slices, 8 in the spine) | runs/003_clean_rebuild.rst |
| Keys per free cycle | 1.0 | 1.0000 | `signoff run --only bench`, workload run |
| Key rate | at least 595 Mpps | 0.8304 keys per cycle at 943 ps, 881 Mpps | same |
| Epoch-end pause | at most 2,048 cycles | 1,411 in the testbench; 1,980 measured and about 1,991 worst case with 132 candidates a level (`make list-test`) | doc/plan.rst |
| SLVT share | at most 25% of cells | slice 0.12% routed; top 16.58% routed (10.83% with four slices) | scripts/vt_share.py on the routed layouts (runs/006) |
| Slice utilisation | 52% to 54% | 52.82% routed; the 53% outline is derived in doc/plan.rst | slice sign-off, scripts/slice_utilisation.py |
| Insertion delay, skew | 595 ps, 100 ps (90 ps in the base revision) | flat, both levels routed, every driver with a load annotated: 332.4 to 429.6 ps and 97.2 ps skew at SS, 247.1 to 334.5 ps and 87.5 ps at TT, 201.0 to 285.0 ps and 83.9 ps at FF, so the check fails at SS | scripts/flat_timing.tcl (runs/007) |
| Static IR drop | 1.0% slice, 2.0% top | slice 0.35% VDD, 0.60% VSS; top 4.60% VDD, 4.47% VSS | slice and top sign-off |
| DRC, LVS, routing | clean | both levels: DRC pass (beyond the stock markers), LVS pass, router 0 | slice and top sign-off |
| Mutants | 85% of 30, 70% of 20 in control | top 24 of 30 (80%) and 17 of 20 (top whole run); slice 25 of 30 (83.3%) at 7db2340, passed once at 8eb69cc | runs/006; runs/signoff.csv |
| Coverage | 90% lines and branches | top 99.3% lines, slice 98.6% lines | CI at 22e400c |

Figures on paths through a bank or a table or list macro rest on their typical-only views with a 10% derate,
so they are estimates.

## What is closed and what is open

Closed:
- Full-size RTL of both levels, frozen; the reference model with its checks; the specification, the interface
  description and the design review table.
- The testbench: twelve runs in 10 s, all passing at both levels, and the saturation run in a second bench.
- Both levels from synthesis to GDS, with a whole sign-off run each; the slice's views per corner.
- The top's clock gates and macros balanced on the register tree after the tree, and its crossings listed.
- The project's own checks on the routed layouts: SLVT share, scan flush (96 top chains and 4 slice chains) and
  the four-state reset check pass; flat timing annotates every driver and fails on skew at SS (see below). Each
  was seen to fail on a damaged input.
- CI: `make test` as described above, with mutants and coverage at both levels.

Open (signoff/pending lists each with its figure):
- Top timing after routing: scan-input wires run unbuffered from the ports, scan shift misses hold between
  stash flops, and data paths lost about 100 ps from the flow's estimate. The ECO stage's edits take the data
  paths to -27.5 ps and hold to +8.0 ps at FF before routing (runs/008); its detailed route on the top, and
  the timing after it, are not measured yet.
- Top IR drop (4.6% against 2.0%), clock slew on one stash gate branch, port slew on scan inputs.
- The slice's whole runs after the two changes since the freeze pass every check, gatesim 24 of 24 and record
  included, except mutants: 25 of 30 (83.3%, bar 85%) at 7db2340, while the run before passed that item, so the
  outcome varies between runs. The top's gatesim passed 24 of 24 on its routed layout with the bench fix.
- Mutants below the bar (top 80%, slice 83.3% in the last run, bar 85%); the top's size (54,488 cells against 48,000 in sign-off's count).
- Flat skew at SS is 97.2 ps against the base revision's 90 ps, between two stash flops of the top;
  `make signoff` has not been run from a clean checkout, so its
  wall time and peak memory are not measured (the top alone took 176 minutes to GDS on 8 threads, detailed
  routing 24.6 GB); the ECO revision.
