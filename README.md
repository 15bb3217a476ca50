# lachute

lachute is the hierarchical heavy-hitter prefix aggregator of a traffic analytics chip. It takes one 64-bit
source key and frame length per cycle of a 1.06 GHz clock (943 ps) from one 400GbE port, counts bytes per
prefix in count-min sketches at /16, /32, /48 and /64, expands a prefix to the next level once it is hot,
and at the end of each epoch reports every prefix whose count, less its heavy descendants, reaches the report
threshold. Registers sit on a daisy-chained ring with a 100 MHz clock of its own. The block is built in ASAP7
as four copies of one hardened level slice (eight 128x64 register files each) around a spine that holds the key
path, six expansion-table macros and the two candidate-list macros: 40 macros in all.

![routed top of run 011: slices and macros in orange, cells in blue, pins in red](doc/images/lachute_routed.png)

Two revisions are handed to chip integration. The base revision has the report bus on the north edge. The
revised floorplan moves it to the east edge and raises the key input delay to 490 ps and the report output
delay to 519 ps, and it is made by a scripted ECO on the base's routed database. doc/integration.rst is the
integrator's guide to both.

The specification is doc/plan.rst, the port and register description doc/interface.rst, and the design review
table doc/design_review.rst. runs/ keeps the record of every run that decided something.

## Status

Neither revision is signed off. The slice signs off: its whole `signoff run` gave SIGNOFF PASS at commit
43d82c0 (runs/009_top_rebuild.rst) and again on its rebuild from an empty build folder (run 011). The top was
rebuilt to its routed layout with the flow scripts of commit 252d971 (run 011,
runs/011_top_clock_leaves.rst) and read by the sign-off command's timing, electrical, clock, routing, placement
and IR checks on its final layout before the timing ECO: every clock item now passes, and it still misses
setup on 34 endpoints (worst three scan inputs in func mode), hold on 26 endpoints at FF, the slew limit on
108 pins, the IR limit, one router marker, and the flat skew. The revised floorplan (run 010) was made on the
earlier base of run 006. Each miss stands in signoff/pending with its figure. The RTL is frozen; the changes
since the freeze are simulation-only checks and the bench, each named in its commit.

| Target | Goal | Base revision | Revised floorplan | Run, commit |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps setup uncertainty | 943 ps | slice: setup +86.3 ps, hold +14.3 ps (FF); top: setup -147.3 ps at SS on 34 endpoints (scan inputs in func mode; data paths -39.3 ps), -27.8 ps at TT on 1; hold -24.4 ps at FF on 26 endpoints | the base of run 006, not yet rebuilt: scan inputs -208.5 ps, report_ready -95.4 ps against its 490 ps budget | slice whole run (run 011); top run 011 at 252d971, before its ECO; revision runs/010 |
| Cells | 110,000 top, 14,000 slice (twice the synthesised count) | 60,522 top and 6,788 a slice at synthesis | same netlist | `signoff --only size`, slice whole run |
| Outline | at most 57,195 um2 top, 6,651 um2 slice | 246.888 x 231.66 um (57,194 um2), slice 117.288 x 56.70 um (6,650 um2) | same | slice whole run; doc/plan.rst |
| Macros | 40 | 40 (32 in the slices, 8 in the spine) | same | runs/003_clean_rebuild.rst |
| Keys per free cycle, key rate | 1.0, at least 595 Mpps | 1.0000; 0.8304 keys per cycle at 943 ps, 881 Mpps | same RTL | slice whole run (run 011) |
| Key-to-sketch-write latency | at most 11 cycles | 7 cycles for all 137,723 keys of six runs | same RTL | `make bench-latency` |
| Epoch-end pause | at most 2,048 cycles | 1,411 in the testbench; about 1,991 worst case with 132 candidates a level | same RTL | doc/plan.rst |
| Slice utilisation | 52% to 54% | 52.82% routed | same slices | scripts/slice_utilisation.py (runs/006) |
| SLVT share | at most 25% of cells | slice 0.12%; top 16.56%, 10.80% with the slices | not measured | scripts/vt_share.py (run 011, before its ECO) |
| Insertion delay, skew (flat) | 595 ps, 100 ps (90 ps in the base) | 318.6 to 439.8 ps at SS; skew 121.2 ps SS, 116.4 ps TT, 113.5 ps FF, between the list engine's read_word registers and a stash gate branch | 331.1 to 430.2 ps, skew 99.1 ps on the base of run 006 | scripts/flat_timing.tcl (run 011; runs/010) |
| Static IR drop | 1.0% slice, 2.0% top | slice 0.35% VDD, 0.60% VSS; top 2.20% VDD, 2.10% VSS, at the south slices | not comparable (no slice run under the revision's folder) | slice whole run; top run 011 |
| Clock-pin slew at TT | 60 ps | top: every clock item of the sign-off command passes; worst 44.1 ps on the routed SPEF (193.6 ps in run 009) | 123 ps (base of run 006) | run 011 (`scripts/clock_slew.tcl`), runs/010 |
| DRC, LVS, routing | clean | slice: pass; top: the router left 1 M3 spacing marker at a scan port over u_slice48, as in run 009; DRC and LVS not rerun since run 006 | routing, DRC and LVS failed: the stage's first run lost its patch wires | run 011, runs/010 |
| Mutants | 85% of 30, 70% of 20 in control | top 26 of 30 (86.7%), 17 of 20; slice 27 of 30 (90%), 18 of 20 | same RTL | slice whole run (run 011); CI |
| Coverage | 90% lines and branches | slice 98.6% lines, 97.9% branches; top 99.3% lines (CI) | same RTL | slice whole run; CI |
| Touched instances, clock arrivals (ECO) | at most 4%, within 5 ps | | 405 of 69,353 (0.58%); 4.28 ps SS, 3.06 ps FF | runs/010 |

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
  sign-off command passes (run 011; 193.6 ps on 175 pins in run 009).
- Top data paths after extraction: the repair on the global routes now runs through (the project's own script,
  congestion allowed through its incremental session); the 1,016 setup misses of run 009 fell to 34, of
  which the data paths miss by at most 39.3 ps (run 011).
- Top route time: half of M2 held back from the global router in the spine cut the first-pass violations from
  21,814 to 18,154; the detailed route took 33 minutes on 12 threads (25.7 GB).
- Flat timing, the DRC marker map, `make views` for both revisions, and the ECO stages (runs 007 to 010), each
  with its damaged counterpart.
- CI: `.ci/run` passed on fresh clones of 7e47624 and 781d77e with an empty HOME in about 16 to 17 minutes.

Open (signoff/pending lists each miss with its figure):
- Top setup at SS: three scan inputs in func mode (worst -147.3 ps), whose port wires carry the flow's wire
  and hold buffers, and stash-to-merge data paths (-39.3 ps); 34 endpoints in all (run 011, before its ECO).
- Top hold (-24.4 ps at FF on 26 endpoints) and 108 pins over the slew limit (worst 0.687 ns at wire buffers).
  The timing ECO on the routed database clears hold in its own timing (117 delay cells), but its detailed route
  met DRT-1231 on the run-011 layout; the retry now reads the pin from the log and reroutes its net, and the
  route then stalled at 531 violations (76 of them M1 spacing) for five passes and was stopped (runs/011).
- Top IR drop 2.20% VDD and 2.10% VSS against 2.0%: the sign-off command gives each slice one terminal at its
  centre, and the current climbs to the few M7 straps over it, so denser straps elsewhere do not move it.
- Flat skew 121.2 ps at SS against the base's 90 ps, between the list engine's read_word registers (late)
  and a stash gate branch (early).
- One router marker at a scan port over u_slice48, at the same height in two builds (a pin-access fault at the
  south edge).
- The revised floorplan on the new base (its stage must be rerun, and report_ready misses its 490 ps budget by
  95.4 ps on the base's enable tree); `make views` on the new layout.
- `make signoff` has not been run from a clean checkout. From run 011 on a quiet machine: the slice to its
  views 17 minutes and its whole sign-off 11 minutes; the top about 2 hours from synthesis to the routed
  layout on 12 threads, summed from its stage logs (tree 17 minutes, global route with repair 52 minutes,
  detailed route 33 minutes), and its final stage 4 minutes; the top's whole sign-off has not been timed
  since run 006 (about an hour).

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
