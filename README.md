# lachute

lachute is the hierarchical heavy-hitter prefix aggregator of a traffic analytics chip. It takes one 64-bit
source key and frame length per cycle of a 1.06 GHz clock (943 ps) from one 400GbE port, counts bytes per
prefix in count-min sketches at /16, /32, /48 and /64, expands a prefix to the next level once it is hot,
and at the end of each epoch reports every prefix whose count, less its heavy descendants, reaches the report
threshold. Registers sit on a daisy-chained ring with a 100 MHz clock of its own. The block is built in ASAP7
as four copies of one hardened level slice (eight 128x64 register files each) around a spine that holds the key
path, six expansion-table macros and the two candidate-list macros: 40 macros in all.

![routed top of run 009: slices and macros in orange, cells in blue, pins in red](doc/images/lachute_routed.png)

Two revisions are handed to chip integration. The base revision has the report bus on the north edge. The
revised floorplan moves it to the east edge and raises the key input delay to 490 ps and the report output
delay to 519 ps, and it is made by a scripted ECO on the base's routed database. doc/integration.rst is the
integrator's guide to both.

The specification is doc/plan.rst, the port and register description doc/interface.rst, and the design review
table doc/design_review.rst. runs/ keeps the record of every run that decided something.

## Status

Neither revision is signed off. The slice signs off: its whole `signoff run` gave SIGNOFF PASS at commit
43d82c0 (runs/009_top_rebuild.rst). The top was rebuilt from RTL to GDS with the flow scripts of commit c7e7cd9
(run 009) and read by the sign-off command's timing, electrical, clock, routing and IR checks; it still misses
setup at SS on list-engine paths, a few scan-shift hold endpoints, the slew limit on 186 pins, and the figures
marked below. The timing ECO on the routed database (run 008) runs through its edits but has not yet been run on
this layout, and the revised floorplan (run 010) was made on the earlier base of run 006. Each miss stands in
signoff/pending with its figure. The RTL is frozen; the changes since the freeze are simulation-only checks and
the bench, each named in its commit.

| Target | Goal | Base revision | Revised floorplan | Run, commit |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps setup uncertainty | 943 ps | slice: setup +86.3 ps, hold +14.3 ps (FF); top: setup -191.0 ps at SS (1,016 endpoints, list engine), met at TT and FF; hold -28.7 ps at FF (72 endpoints, scan shift in one stash branch) | the base of run 006, not yet rebuilt: scan inputs -208.5 ps, report_ready -95.4 ps against its 490 ps budget | slice whole run at 43d82c0; top runs/009 at c7e7cd9; revision runs/010 |
| Cells | 110,000 top, 14,000 slice (twice the synthesised count) | 60,522 top and 6,788 a slice at synthesis | same netlist | `signoff --only size`, slice whole run |
| Outline | at most 57,195 um2 top, 6,651 um2 slice | 246.888 x 231.66 um (57,194 um2), slice 117.288 x 56.70 um (6,650 um2) | same | slice whole run; doc/plan.rst |
| Macros | 40 | 40 (32 in the slices, 8 in the spine) | same | runs/003_clean_rebuild.rst |
| Keys per free cycle, key rate | 1.0, at least 595 Mpps | 1.0000; 0.8304 keys per cycle at 943 ps, 881 Mpps | same RTL | slice whole run at 43d82c0 |
| Key-to-sketch-write latency | at most 11 cycles | 7 cycles for all 137,723 keys of six runs | same RTL | `make bench-latency` |
| Epoch-end pause | at most 2,048 cycles | 1,411 in the testbench; about 1,991 worst case with 132 candidates a level | same RTL | doc/plan.rst |
| Slice utilisation | 52% to 54% | 52.82% routed | same slices | scripts/slice_utilisation.py (runs/006) |
| SLVT share | at most 25% of cells | slice 0.12%; top 16.43%, 10.61% with the slices | not measured | scripts/vt_share.py (runs/009) |
| Insertion delay, skew (flat) | 595 ps, 100 ps (90 ps in the base) | 311.0 to 427.8 ps at SS; skew 116.8 ps SS, 110.6 ps TT, 107.5 ps FF, between two stash gate branches (97.2 ps at SS in run 006) | 331.1 to 430.2 ps, skew 99.1 ps on the base of run 006 | scripts/flat_timing.tcl (runs/009, runs/010) |
| Static IR drop | 1.0% slice, 2.0% top | slice 0.35% VDD, 0.60% VSS; top 2.20% VDD, 2.10% VSS, at the south slices (4.60% and 4.47% in run 006) | not comparable (no slice run under the revision's folder) | slice whole run; top runs/009 |
| Clock-pin slew at TT | 60 ps | 193.6 ps on 175 pins of the stash gate branches (123 ps on 89 pins in run 006) | 123 ps (base of run 006) | runs/009, runs/010 |
| DRC, LVS, routing | clean | slice: pass; top: router left 1 M3 spacing violation at a scan port; DRC and LVS not rerun on run 009 (passed on run 006) | routing, DRC and LVS failed: the stage's first run lost its patch wires | runs/009, runs/010 |
| Mutants | 85% of 30, 70% of 20 in control | top 26 of 30 (86.7%), 17 of 20; slice 27 of 30 (90%), 18 of 20, twice | same RTL | slice whole run; runs of the bench cases in doc/plan.rst |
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
- The slice: SIGNOFF PASS in a whole run at 43d82c0, with its views per corner.
- The top rebuilt to GDS (run 009) with the denser M7 grid, scan chains that stay inside one clock branch with
  their port buffers at the spine edge, and tighter clock clusters: hold buffers fell from 3,303 to 1,727, scan
  shift hold from -60.5 ps on 587 endpoints to -28.7 ps on 72, and the scan-input slew from 1.128 ns to
  0.450 ns.
- Flat timing annotates every driver with a load (run 007); the DRC marker map of the router's passes
  (`make drc-map`, run 009); `make views` for both revisions; the ECO stages on the routed database (runs 008
  and 010) with their touched-instance, clock-arrival and slice checks, each seen to fail on a damaged input.
- CI: `make test` as described below passed on a fresh clone of c8e380e in about 30 minutes beside a top build.

Open (signoff/pending lists each miss with its figure):
- Top setup at SS (-191.0 ps): a placement buffer with 33 loads in the merge engine drives a 296 ps wire to one
  of them. The repair on the global routes failed twice (GRT-0183 with resistance-aware routing, GRT-0232
  congestion without), and the timing ECO (run 008), whose setup repair only sizes, has not run on this
  layout.
- Top IR drop 2.20% VDD and 2.10% VSS against 2.0% at the south slices, after the denser M7 grid halved it.
- Top hold (-28.7 ps at FF, scan shift inside the stash branch g_level[2].g_entry[1]), 186 pins over the slew
  limit, one router violation at the scan_in[69] port, and the figures marked in the table.
- The revised floorplan on the new base: its stage must be rerun (it now writes the layout before extraction),
  and report_ready misses its 490 ps budget by 95.4 ps on the base's enable tree.
- Flat skew 116.8 ps at SS (run 006: 97.2 ps) and clock-pin slew 193.6 ps at TT, both at the stash gate
  branches, worse than in run 006 and not yet analysed.
- `make signoff` has not been run from a clean checkout. From this session's stage times, the top takes about
  4 hours to GDS on 8 threads beside other work (detailed routing 2 h 18 min and 23.7 GB), the slice's whole
  sign-off 42 minutes and the top's about an hour, so a clean run does not yet fit well inside one session.
- The router's first pass: about 93% of the markers that later passes still see lie in the list engine's
  cells, at high signal-pin density, and 15% of pass 1 sits at the spine's M2-to-M5 supply stacks (run 009);
  the proposed padding and via change are not tried.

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
latency bench and the slice mutants' equivalence proofs, each with its damaged counterpart. From a fresh clone with an empty HOME, `.ci/run` took about 30 minutes at commit c8e380e
on this machine, with a top build running beside it.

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
