# lachute

lachute is the hierarchical heavy-hitter prefix aggregator of a traffic analytics chip. It takes one 64-bit
source key and frame length per cycle of a 1.06 GHz clock (943 ps) from one 400GbE port, counts bytes per
prefix in count-min sketches at /16, /32, /48 and /64, expands a prefix to the next level once it is hot,
and at the end of each epoch reports every prefix whose count, less its heavy descendants, reaches the report
threshold. Registers sit on a daisy-chained ring with a 100 MHz clock of its own. The block is built in ASAP7
as four copies of one hardened level slice (eight 128x64 register files each) around a spine that holds the key
path, six expansion-table macros and the two candidate-list macros: 40 macros in all.

![routed top of run 020, the first build with spare cells: slices and macros in orange, cells in blue, spare cells in green, pins in red](doc/images/lachute_routed.png)

The revised floorplan of run 018 (release 1.0), with the report pins on the east edge, is
doc/images/lachute_eco_routed.png. The slice pictures and the top's placed picture are of run 020.

Two revisions are handed to chip integration. The base revision has the report bus on the north edge. The
revised floorplan moves it to the east edge and raises the key input delay to 490 ps and the report output
delay to 519 ps, and it is made by a scripted ECO on the base's routed database. doc/integration.rst is the
integrator's guide to both.

The specification is doc/plan.rst, the port and register description doc/interface.rst, and the design review
table doc/design_review.rst. runs/ keeps the record of every run that decided something.

## Status

Release 1.0 is signed off at both levels and in both revisions (run 018, see "Releases"). Release 1.1 is being
built on main: it adds spare cells to both levels and corrects the hand-off views (shift constraints that a stock
timer clocks, clock insertion in the Liberty models, a scan description, a slice comparison of what each revision
holds), the revision's route stops and runs again when the router meets a pin without access (DRT-1231), and the
timing ECO now sizes the clock feeds again on the routed wires (the clock trim). Release 1.1 has not yet been built
from a clean checkout.

The first build with the spares (run 020, runs/020_spare_cells_trial.rst) missed the base's flat skew limit
(97.2 ps at SS against 90 ps). The clock trim (runs/021_clock_trim.rst) was tried twice on run 020's routed top,
in the clone and build folder of run 020, so only the ECO and what follows ran again. The second trial, at commit
aa3a6ec (its slew pass run once by hand with make's own command, see the record), gave:

- flat skew 78.4 ps at SS, 82.6 ps at TT and 84.1 ps at FF (limit 90 ps), the four slice clock pins 7.4, 4.2 and
  3.2 ps apart (specification: 10 ps) and ring_clk's skew 42.4 ps at SS; every project check of the top passed;
- after the ECO and slew pass, in the stage's own timing, setup +13.8 ps at SS and hold +5.7 ps at FF, no pin
  over the slew limit, 0 router violations;
- sign-off of that build: SIGNOFF PASS for lachute_slice (29 checks) and lachute (30 checks; setup +13.8 ps at
  SS, hold +5.7 ps at FF, IR drop 1.92% VDD, clock-pin slew 37.0 ps, 0 router and DRC violations, cell area
  9,070 um2); the record check passed, so run 020's renewed figures stand;
- revision on that base: its own timing setup +13.3 ps at SS and hold +2.0 ps at FF, 0 router violations; sign-off
  30 checks pass (setup +13.3 ps, hold +5.6 ps) and the record check failed only on the sixteenth exception that
  the shift constraints bring (renewed with `signoff run --only exceptions --record`, see the record); touched
  instances 428 (0.62%), largest clock-arrival change 3.01 ps, slice comparison, spares and scan flush pass, flat
  skew 80.7, 84.7 and 85.3 ps (limit 100 ps).

Run 020's figures (slice SIGNOFF PASS with 28 checks, utilisation 53.19%, setup +89.9 ps, hold +1.4 ps at FF;
top 29 checks; revision slack, electrical, clocks and frozen) are in its record.

The RTL is frozen.

The table below gives release 1.0's figures (run 018) unless another run is named.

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
| Insertion delay, skew (flat) | 595 ps, 100 ps (90 ps in the base) | 320.5 to 397.2 ps at SS; skew 76.7 ps SS, 73.5 ps TT, 71.5 ps FF (with spares and the clock trim, run 021 second trial: 326.4 to 404.8 ps; 78.4, 82.6, 84.1 ps; slice clock pins 7.4, 4.2, 3.2 ps apart) | 320.8 to 397.8 ps at SS; skew 77.0 ps SS, 71.7 ps TT, 69.4 ps FF | `make flat-timing`, `make eco-flat-timing`, runs 018 and 021 |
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

## Releases

The repository holds branch main only. Each release is the build of the commit named below, and its figures come
from the run record named beside it.

| Version | Scripts of commit | Run record | What changed |
|---|---|---|---|
| 1.0 | 2b21933 (records and documents up to cb1b5a3) | runs/018_release_build.rst | first release: both levels and the revised floorplan, SIGNOFF PASS with `--release` (29, 30 and 31 checks) |
| 1.1 | not yet built from a clean checkout | runs/020_spare_cells_trial.rst, runs/021_clock_trim.rst (trials) | spare cells in both levels; shift constraints that a stock timer clocks; clock insertion in the models; scan description; slice comparison of what each revision holds; DRT-1231 stop and rerun; `make signoff` runs the revision after the top's sign-off run; the clock trim in the timing ECO; slice clock pins and ring_clk judged by flat timing; the slew pass mends port wires and splits wires |

Release 1.0 was built in two make invocations in one clone (88afe68, then 2b21933, which changed only the ECO
stages' scripts), and its release runs gave SIGNOFF PASS at all three levels. Items open at that release are
listed under "Open and known weaknesses" below. Release 1.0 stays buildable from commit 2b21933.

## What is closed and what is open

Closed:
- Full-size RTL of both levels, frozen; the reference model with its checks; the specification, the interface
  description, the design review table with its implementation findings, and the integration guide.
- The testbench: all runs pass at both levels, with the held-pins and row-paths cases that bring mutants above
  the bar at both levels, the key-to-write latency bench (7 cycles) and the slice mutants' equivalence proofs.
- Release 1.0: the slice, the base top and the revised floorplan, SIGNOFF PASS in whole runs on one build from a
  clean checkout (run 018), with the project's checks (SLVT share, slice utilisation, flat timing, scan flush,
  four-state reset; touched instances, clock arrivals, slice equality and flat timing of the revision).
- The base's last slew pin (0.3308 ns in run 015): a slew pass on the extraction of the timing ECO's own route
  sizes up 12 drivers and reroutes their nets (runs 017 and 018).
- The revision's report_ready budget (-15.2 ps in run 016): the streamer's 99-load enable is split into four
  bands and the setup repair's margin covers the placement estimate's 30 ps error (+47.8 ps in the stage's own
  timing, every slack item passes in run 018).
- `make signoff` and `make views` of release 1.0 (runs/018_release_build.rst).
- Release 1.1's changes on main, each with its check and that check's failure on a damaged input: spare cells
  and `make spares` (five damages), `make views-stock-timing` (fails on the shift file of 1.0),
  `make views-models` (fails on swapped figures), the scan description in `make scan-flush`
  (`scan-flush-description-damaged`), `make eco-slices` (fails on a widened slice master and a moved GDS shape).
  The view checks were run on views written from release 1.0's databases with the new scripts.
- The revision's DRT-1231 handling was run on a forced case (run 019): the old retry in the session left 1,130
  router violations at the top, so the stage now lists the nets, stops and runs once more. That second run
  routed the slice clean, and in run 020 the revision met the error unforced at the top and its second run
  routed clean too.
- The base's flat skew with the spares: the timing ECO sizes the feed buffers of the clock gates, memories and
  slices again on the routed wires (flow/lachute/clock_trim.tcl). On run 020's routed top the skew fell from
  97.2 to 78.4 ps at SS and from 96.4 to 84.1 ps at FF (run 021).
- Flat timing now judges the specification's slice clock pin budget (at most 300 ps, the four within 10 ps) and
  ring_clk's insertion and skew. Both failed on run 020's layout (slice pins 23.9 ps apart) and on damaged
  copies (`flat-timing-damaged`: `slice_clock`, `ring_clock`), and passed on run 021's second trial.
- The slew pass buffers an input port's wire and splits a wire that its largest driver cannot mend (scan_in[32]
  at 342.3 ps and u_list/u_filter/net6181 at 323.0 ps after the ECO's route in run 021's trials).
- CI: `.ci/run` passed on a fresh clone of 001c5f9 with an empty HOME in 18 min 56 s on this machine.

Open and known weaknesses:
- Release 1.1 has not been built from a clean checkout, so its whole sign-off and `make views` on its build have
  not run. The clock trim and the slew pass's splitting of wires have run only in the two trials of run 021, on
  run 020's routed top, and the second trial's slew pass was run by hand (with make's command) once the split was
  added.
- The FF flat skew of run 021's second trial (84.1 ps) leaves 5.9 ps to the base's limit. Its earliest sinks are
  behind a stash gate that the trim feeds through an R buffer, which runs ahead of the tree's L buffers at FF;
  the trim keeps R buffers for gates and memories (only the slices take L buffers alone).
- The slice models that the top's flow and sign-off read (build/lachute_slice/views) are 14 to 17 ps short of
  flat timing at SS inside the slice (the fault that the hand-off models had; doc/design_review.rst I32). The
  trim reads them, so the slices' sinks come out the latest (404.8 ps against 397.3 ps for the spine in run
  021's first trial). Flat timing, which judges skew and hold, reads the netlists and is not affected.
- With the spares the slice's hold at FF fell from +14.3 to +1.4 ps (a scan input path), and its own skew rose
  from 22.6 to 41.9 ps (budget 60 ps). The share of the spare flops in that change was not separated.
- A DRT-1231 on a port pin still ends the revision's stage; the stop-and-rerun covers cell pins only (it ran
  at the top once, unforced, in run 020, and routed clean).
- The revision has +2.0 ps of hold at FF in its own timing in run 021 (+5.6 ps in sign-off); +1.8 ps and +6.6 ps
  in run 020.
- A revision route that ends with router violations still writes its layout; only the sign-off routing check
  catches it (run 019).
- Margins of release 1.0 are thin: +5.9 ps setup at SS (a stash status path) and +3.9 ps to +5.4 ps hold at FF.
- The revision's copies of the streamer's enable load the report_valid register: its output's slack is +45.7 ps
  at SS against +69.6 ps before the split (run 016's own timing); a buffer in front of the copies' second
  inputs was not tried (doc/design_review.rst I23).
- The fast models read the platform's SIMPLE RVT FF library of 2025 (250407), while flat timing and sign-off
  read that of 2021 (211120). The clock cells are LVT, so insertion is not affected; the arcs were not compared.
- The model figures include the BUFx4 port driver that sign-off assumes, so a chip tree that drives clk counts
  part of a buffer twice.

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
latency bench and the slice mutants' equivalence proofs, each with its damaged counterpart. From a fresh clone
with an empty HOME, `.ci/run` took 21 minutes 32 seconds at commit 00eb935 on this machine.

## Other targets

| Target | What it does |
|---|---|
| `make views-slice` | the slice to GDS and its views, one corner a session |
| `make final-top` | the top to GDS: placement, clock tree, routing, the timing ECO on the routed database (`make eco-top`), final |
| `make eco-revision` | the revised floorplan by ECO on the base's final database, into build/lachute_eco; `make signoff-eco` signs it off and runs its checks |
| `make views` | GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of both revisions, into build/views |
| `make signoff` | both levels and the revised floorplan, then the sign-off command on each and the project's own checks; `make -j3 signoff` runs the slice's sign-off beside the top's build and the project's checks beside the top's sign-off, and starts the revision only after the top's sign-off run, since each takes about 26 GB (run 018 ran them side by side: 4.5 hours, peak 43.2 GB; the new order ran from the ECO on in run 021's second trial, not yet from a clean checkout); each run's exit status is kept in build/signoff-status |
| `make spares`, `make spare-tables` | checks each routed level against its spare table in doc/spares, or writes the tables |
| `make views-stock-timing`, `make views-models`, `make scan-description` | reads the views in a stock OpenSTA session, compares the models' insertion with flat timing, writes the scan descriptions |
| `make images` | the layout pictures |
| mk/scripts.mk | the project's own checks (`vt-share`, `slice-utilisation`, `flat-timing`, `scan-flush`, `reset-xcheck`, `spares`), each with a `-damaged` counterpart that must fail |
