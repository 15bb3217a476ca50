# lachute

lachute is the hierarchical heavy-hitter prefix aggregator of a traffic analytics chip. It takes one 64-bit
source key and frame length per cycle of a 1.06 GHz clock (943 ps) from one 400GbE port, counts bytes per
prefix in count-min sketches at /16, /32, /48 and /64, expands a prefix to the next level once it is hot,
and at the end of each epoch reports every prefix whose count, less its heavy descendants, reaches the report
threshold. Registers sit on a daisy-chained ring with a 100 MHz clock of its own. The block is built in ASAP7
as four copies of one hardened level slice (eight 128x64 register files each) around a spine that holds the key
path, six expansion-table macros and the two candidate-list macros: 40 macros in all.

![placed slice](doc/images/lachute_slice_placed.png)

The specification is doc/plan.rst, the port and register description doc/interface.rst, and the design review
table doc/design_review.rst. runs/ keeps the record of every run that decided something.

## Required tools

The repository uses the tools of the `chip` machine kind as installed: the `signoff` command (the project's
sign-off, required), OpenROAD and OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.11. `.ci/run` installs the Debian packages that
it needs beyond those.

## Test command

    make test

This runs the reference model's checks, `signoff run --only lock,design,bench` for both levels, the slice flow
through placement with its constraint, macro and supply checks, the floorplan and scan check (and its failure
on a damaged copy), and `signoff run --early` on the placed slice and on the top. `make place-slice place-top`
builds both placed levels; `make images` redraws the pictures. From a fresh clone with an empty HOME,
`.ci/run` took 11.4 minutes on this machine's 15 cores.

## Status

The design is not signed off. Both levels are synthesized at full size and placed on the designed
floorplan; neither is routed yet, so no whole `signoff run` has been made. The figures below come from the
tree at the commit that last changed this file (see `git log -1 README.md`), and each names its run.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps setup uncertainty | 943 ps | slice WNS +131.5 ps, top WNS +1.9 ps (TNS 0) at placement, ideal clocks (the top was at -20.2 ps before the scan_en change in that record) | runs/003_clean_rebuild.rst |
| Placed slack goal before routing | no worse than -47 ps | met at both levels | runs/003_clean_rebuild.rst |
| Cells at synthesis (ASAP7, mapped) | about 22,000 a slice, 16,000 top (estimates) | 6,765 a slice, 60,240 top, 87,300 in all | runs/003_clean_rebuild.rst |
| Macros | 40 | 40 (32 in the slices, 8 in the spine) | runs/003_clean_rebuild.rst |
| Keys per free cycle | 1.0 | 1.0000 | `signoff run --only bench`, workload run |
| Key rate | at least 595 Mpps | 0.8304 keys per cycle over all cycles at 943 ps, 881 Mpps | same |
| Epoch-end pause | at most 2,048 cycles | 1,283 in the testbench; 1,983 worst case with 132 candidates a level (list unit test, see doc/plan.rst) | `+test=pause` |
| SLVT share | at most 25% of cells | 30.5% in the slice and 23.2% at the top after synthesis, before repair | runs/003_clean_rebuild.rst |
| Insertion delay, skew | 595 ps, 100 ps | slice tree only: bank clock pins 115 ps apart from the flops | runs/003_clean_rebuild.rst |
| Routing, IR drop, DRC, LVS, utilisation 52-54% | | not run | |

## What is closed and what is open

Closed:
- Full-size RTL of both levels, the reference model with its checks, the specification, the interface
  description and the design review table.
- The testbench: 10 of its 11 runs pass in `signoff run --only bench` at both levels.
- Synthesis of both levels with the cell counts above, and placement of both on the designed floorplan with
  timing inside the placement goal.
- CI: `make test` as described above.

Open:
- `+test=capacity` fails on about one seed in five, including the one that `signoff` uses (tb/pending). A
  /64 of the 128-request burst of the design review's finding 4 meets a full insert queue on every one of its
  flagged updates, because listed prefixes keep requesting and the recent-request filter holds four prefixes
  a level. The same weakness is the second review's case 1. Mutants cannot run in CI until every run passes.
- The `+test=saturation` run needs 8.4 million cycles to reach the 31-bit ceiling, so the testbench takes
  about 90 s against the 40 s that the sign-off command allows for all runs.
- The top's mapped cell count is over 1.5 times the planned 32,000 of the sign-off limits, so the size check
  is expected to fail; doc/plan.rst corrects the planned size.
- The top's own scan chains are about 660 flops long against 154 in a slice, longer than the plan allows;
  that needs more scan ports than SCAN_CHAINS gives.
- The SLVT share of the slice is over 25% after synthesis.
- Clock trees, routing, GDS, hand-off views, the flat timing, IR drop, scan-shift and four-state reset
  scripts, the routed outline, and the ECO revision are not done.
