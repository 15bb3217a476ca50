# lachute

lachute is the hierarchical heavy-hitter prefix aggregator of a traffic analytics chip. It takes one 64-bit
source key and frame length per cycle of a 1.06 GHz clock (943 ps) from one 400GbE port, counts bytes per
prefix in count-min sketches at /16, /32, /48 and /64, expands a prefix to the next level once it is hot,
and at the end of each epoch reports every prefix whose count, less its heavy descendants, reaches the report
threshold. Registers sit on a daisy-chained ring with a 100 MHz clock of its own. The block is built in ASAP7
as four copies of one hardened level slice (eight 128x64 register files each) around a spine that holds the key
path, six expansion-table macros and the two candidate-list macros: 40 macros in all.

![routed slice](doc/images/lachute_slice_routed.png)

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

Other targets: `make views-slice` builds the slice to GDS and its views, `make final-top` the top, `make signoff`
both levels and then the sign-off command and the project's own checks on each (not yet run to the end, so its
wall time and peak memory are not known), `make images` redraws the pictures, and mk/scripts.mk holds the project's own
checks (`vt-share`, `slice-utilisation`, `flat-timing`, `scan-flush`, `reset-xcheck`, each with a `-damaged`
counterpart that must fail).

## Status

The design is not signed off. The slice is routed to GDS and has had a whole `signoff run`: every layout,
timing and logic check passes, and the verdict is FAIL on three listed items (mutants, gatesim, record). The
top is placed with 96 scan chains against the routed slice's views, and its clock tree was built and balanced
and its setup repaired, but hold repair after the tree did not converge in either attempt and no tree database
was saved, so the top is not routed yet and has had no whole sign-off run. The RTL is frozen. The figures
below come from the tree at the commit that last changed this file (see `git log -1 README.md`), and each names
its run.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps setup uncertainty | 943 ps | slice routed and extracted: setup +86.3 ps, hold +14.3 ps (FF); top after the tree and setup repair: +0.26 ps (flow estimate), hold -54.4 ps when repair stopped | `signoff run signoff/lachute_slice.toml` (runs/004_slice_routed.rst); runs/005_top_first_pass.rst |
| Placed slack goal before routing | no worse than -47 ps | slice +133.5 ps; top -13.4 ps against the slice's clock-tree views, -25.6 ps against its routed views | runs/004, runs/005 |
| Cells at synthesis (ASAP7, mapped) | about 22,000 a slice, 16,000 top (estimates) | 6,788 a slice, 60,304 top, 87,456 in all | runs/004, runs/005 |
| Macros | 40 | 40 (32 in the slices, 8 in the spine) | runs/003_clean_rebuild.rst |
| Keys per free cycle | 1.0 | 1.0000 | `signoff run --only bench`, workload run |
| Key rate | at least 595 Mpps | 0.8304 keys per cycle at 943 ps, 881 Mpps | same |
| Epoch-end pause | at most 2,048 cycles | 1,411 in the testbench; 1,980 measured and about 1,991 worst case with 132 candidates a level (`make list-test`) | doc/plan.rst |
| SLVT share | at most 25% of cells | slice 0.12% routed; top 16.4% after its first tree (98,777 cells with four slices: 11.3%) | scripts/vt_share.py |
| Slice utilisation | 52% to 54% | 52.82% routed; the 53% outline is derived in doc/plan.rst | slice sign-off, scripts/slice_utilisation.py |
| Insertion delay, skew | 595 ps, 100 ps | slice alone: 146.5 ps mean, 22.6 ps skew; top flops 348.2 to 409.6 ps and slice pins 248.7 to 266.6 ps after the tree (flow estimate); flat, on an earlier top tree with the slice's parasitics and none of the top's: 186.1 ps skew at SS | slice sign-off; runs/005; scripts/flat_timing.tcl |
| Static IR drop | 1.0% slice, 2.0% top | slice 0.35% VDD, 0.60% VSS | slice sign-off |
| DRC, LVS, routing | clean | slice: DRC 0 (beyond the stock markers), LVS pass, router 0 | slice sign-off |
| Mutants | 85% of 30, 70% of 20 in control | top 24 of 30 (80%) and 17 of 20; slice 25 of 30 (83.3%) | CI at ae6a63f |
| Coverage | 90% lines and branches | top 99.3% lines, slice 98.6% lines | CI at 22e400c |

Figures on paths through a bank or a table or list macro rest on their typical-only views with a 10% derate,
so they are estimates.

## What is closed and what is open

Closed:
- Full-size RTL of both levels, frozen; the reference model with its checks; the specification, the interface
  description and the design review table.
- The testbench: twelve runs in 10 s, all passing at both levels, and the saturation run in a second bench.
  The insert engine's early read closed the capacity miss (one /64 burst prefix missed on 1 of 400 seeds, each
  miss counted).
- The slice from synthesis to GDS and its views per corner, with a whole sign-off run.
- The project's own checks: SLVT share, slice utilisation, flat timing, scan flush and the four-state reset
  check, each seen to fail on a damaged input. The reset check passes on the top's synthesised netlist with the
  routed slice netlist (key_ready 265 clk edges after release, no control output unknown), run with
  `make reset-xcheck TOP_NETLIST=build/lachute/1_synth.v`.
- CI: `make test` as described above, with mutants and coverage at both levels.

Open (signoff/pending lists each with its figure):
- Mutants below the bar at both levels (top 80%, slice 83.3%, bar 85%).
- Gate-level simulation of the slice: an assertion in the top's lookup fires at time 0 from a random start,
  before the core reset has passed its synchroniser.
- The top's size: 60,304 mapped cells against 1.5 times the planned 32,000.
- The top: hold repair after the tree stalls (first at the key input registers, -61.3 ps; in the rebuild
  against the routed slice views at scan inputs of chain neighbours, -54.4 ps after 1,987 buffers), so it is
  not routed. The next steps are to clock the port registers nearer the mean arrival, which sign-off's port
  check needs too, and to stitch the chains within clock-gate branches. The tree stage now goes on when hold
  repair meets its bound.
- Flat timing with both levels' parasitics, the scan flush and the reset check on the routed top; the top's IR
  drop, DRC and LVS; the ECO revision.
- `make signoff` exists but has not been run to the end.
