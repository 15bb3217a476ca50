# lachute

lachute is the hierarchical heavy-hitter prefix aggregator of a traffic analytics chip. It takes one 64-bit
source key and frame length per cycle of a 1.06 GHz clock (943 ps) from one 400GbE port, counts bytes per
prefix in count-min sketches at /16, /32, /48 and /64, expands a prefix to the next level once it is hot,
and at the end of each epoch reports every prefix whose count, less its heavy descendants, reaches the report
threshold. Registers sit on a daisy-chained ring with a 100 MHz clock of its own. The block is built in ASAP7
as four copies of one hardened level slice (eight 128x64 register files each) around a spine that holds the key
path, six expansion-table macros and the two candidate-list macros: 40 macros in all.

![routed top of run 011 before its ECO: slices and macros in orange, cells in blue, pins in red](doc/images/lachute_routed.png)

Two revisions are handed to chip integration. The base revision has the report bus on the north edge. The
revised floorplan moves it to the east edge and raises the key input delay to 490 ps and the report output
delay to 519 ps, and it is made by a scripted ECO on the base's routed database. doc/integration.rst is the
integrator's guide to both.

The specification is doc/plan.rst, the port and register description doc/interface.rst, and the design review
table doc/design_review.rst. runs/ keeps the record of every run that decided something.

## Status

Neither revision is signed off. The slice signs off: its whole `signoff run` gave SIGNOFF PASS at commit
43d82c0 (runs/009_top_rebuild.rst) and again on its rebuild from an empty build folder (run 011). The top was
rebuilt with `make final-top` (run 012, runs/012_top_port_buffers.rst; flow scripts of the commit that lands
that record) through its routed layout, the timing ECO and the final stage. On the final layout the sign-off
command's slack and routing checks pass (setup and hold at every corner in both modes, no router marker), and
on the layout before the ECO its clock and placement checks pass too; the flat skew meets the base's 90 ps.
The top still misses the slew limit on 14 scan-input pins and the IR limit (2.20%), and its whole sign-off run
(DRC, LVS, levels and function checks on this layout) was not made. The revised floorplan (run 010) was made
on the earlier base of run 006. Each miss stands in signoff/pending with its figure. The RTL is frozen.

| Target | Goal | Base revision | Revised floorplan | Run, commit |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps setup uncertainty | 943 ps | slice: setup +86.3 ps, hold +14.3 ps (FF); top: every slack item of the sign-off command passes on the final layout (setup and hold, three corners, func and shift); the ECO's own timing gives +32.8 ps setup at SS and +6.0 ps hold at FF | the base of run 006, not yet rebuilt: scan inputs -208.5 ps, report_ready -95.4 ps against its 490 ps budget | slice whole run (run 011); top run 012 (`--only slack`); revision runs/010 |
| Cells | 110,000 top, 14,000 slice (twice the synthesised count) | 60,522 top and 6,788 a slice at synthesis | same netlist | `signoff --only size`, slice whole run |
| Outline | at most 57,195 um2 top, 6,651 um2 slice | 246.888 x 231.66 um (57,194 um2), slice 117.288 x 56.70 um (6,650 um2) | same | slice whole run; doc/plan.rst |
| Macros | 40 | 40 (32 in the slices, 8 in the spine) | same | runs/003_clean_rebuild.rst |
| Keys per free cycle, key rate | 1.0, at least 595 Mpps | 1.0000; 0.8304 keys per cycle at 943 ps, 881 Mpps | same RTL | slice whole run (run 011) |
| Key-to-sketch-write latency | at most 11 cycles | 7 cycles for all 137,723 keys of six runs | same RTL | `make bench-latency` |
| Epoch-end pause | at most 2,048 cycles | 1,411 in the testbench; about 1,991 worst case with 132 candidates a level | same RTL | doc/plan.rst |
| Slice utilisation | 52% to 54% | 52.82% routed | same slices | scripts/slice_utilisation.py (runs/006) |
| SLVT share | at most 25% of cells | slice 0.12%; top 16.67%, 10.79% with the slices | not measured | scripts/vt_share.py (run 012, before its ECO) |
| Insertion delay, skew (flat) | 595 ps, 100 ps (90 ps in the base) | 330.5 to 406.4 ps at SS; skew 75.9 ps SS, 70.1 ps TT, 72.0 ps FF (PASS) | 331.1 to 430.2 ps, skew 99.1 ps on the base of run 006 | scripts/flat_timing.tcl (run 012 before its ECO; runs/010) |
| Static IR drop | 1.0% slice, 2.0% top | slice 0.35% VDD, 0.60% VSS; top 2.20% VDD, 2.10% VSS, at the south slices | not comparable (no slice run under the revision's folder) | slice whole run; top run 012 before its ECO |
| Clock-pin slew at TT | 60 ps | top: every clock item of the sign-off command passes (run 012 before its ECO, and run 011); worst 44.1 ps on the routed SPEF of run 011 | 123 ps (base of run 006) | runs 011 and 012, runs/010 |
| DRC, LVS, routing | clean | slice: pass; top: routing passes on the final layout (0 router violations in the route and in the ECO); LVS passed on run 011's layout; DRC not rerun since run 006 | routing, DRC and LVS failed: the stage's first run lost its patch wires | run 012, runs/010 |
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
  sign-off command passes (runs 011 and 012).
- Top timing: every slack item of the sign-off command passes on the final layout of run 012 (setup and hold at
  SS, TT and FF in func and shift mode), after the repair on the global routes and the timing ECO, which now
  reroutes every net from its guides (0 router violations).
- Flat skew: 75.9 ps at SS (70.1 TT, 72.0 FF) against the base's 90 ps, since the strip east of the list
  macros is kept from the placer (run 012; 121.2 ps in run 011).
- Routing: no router violation in the route or in the ECO of run 012.
- Top route time: half of M2 held back from the global router in the spine cut the first-pass violations from
  21,814 to 18,154; the detailed route took 33 minutes on 12 threads (25.7 GB).
- Flat timing, the DRC marker map, `make views` for both revisions, and the ECO stages (runs 007 to 010), each
  with its damaged counterpart.
- CI: `.ci/run` passed on fresh clones of 7e47624 and 781d77e with an empty HOME in about 16 to 17 minutes.

Open (signoff/pending lists each miss with its figure):
- Top slew: 14 pins over the limit at SS (worst `scan_in_30_buffer/A` 0.417 ns), all scan-input port wires.
  Keeping those nets to buffers at the spine edge left the global router without a path, since it counts about
  a quarter of the free M7 over the slices (runs/012); the cause of that is not yet found.
- Top IR drop 2.20% VDD and 2.10% VSS against 2.0%: the sign-off command gives each slice one terminal at its
  centre, and the current climbs to the few M7 straps over it. Closer straps (2.667 um) need the south pins
  closer, which the global router could not route.
- The top's whole sign-off run on the layout of run 012 (DRC, LVS, levels, function checks, record) was not
  made, the clock, IR and placement checks and the project's scripts were run on its layout before the ECO
  only, and the layout picture is still that of run 011.
- The revised floorplan on the new base (its stage must be rerun, and report_ready misses its 490 ps budget by
  95.4 ps on the base's enable tree); `make views` on the new layout.
- `make signoff` has not been run from a clean checkout. Run 012 on this machine: the top's tree 17 minutes,
  global route with repair 79 minutes, detailed route 35.5 minutes (25.3 GB), the ECO stage about 40 minutes,
  final about 5 minutes (12 threads).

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
