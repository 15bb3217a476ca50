# lachute

lachute is the hierarchical heavy-hitter prefix aggregator of a traffic analytics chip. It takes one 64-bit
source key and frame length per cycle of a 1.06 GHz clock (943 ps) from one 400GbE port, counts bytes per
prefix in count-min sketches at /16, /32, /48 and /64, expands a prefix to the next level once it is hot,
and at the end of each epoch reports every prefix whose count, less its heavy descendants, reaches the report
threshold. Registers sit on a daisy-chained ring with a 100 MHz clock of its own. The block is built in ASAP7
as four copies of one hardened level slice (eight 128x64 register files each) around a spine that holds the key
path, six expansion-table macros and the two candidate-list macros: 40 macros in all.

![routed top of run 029, the request filter RTL's base (signed off at the top): slices and macros in orange, cells in blue, spare cells in green, pins in red](doc/images/lachute_routed.png)

The routed top picture is of run 029's base before its clock ECO (the request filter RTL, flow of commit ad808f9,
written by scripts/layout_image.sh from its 6_final.odb; the clock ECO changes only four cells' threshold voltage,
not the layout), and the placed top picture of the same build's placement (runs 027 to 029 share it); the request queue is the macro west of the two list macros. The revised floorplan's picture,
doc/images/lachute_eco_routed.png, and the slice pictures are still those of run 022 (release 1.1); the slice has
not changed since.

Two revisions are handed to chip integration. The base revision has the report bus on the north edge. The
revised floorplan moves it to the east edge and raises the key input delay to 490 ps and the report output
delay to 519 ps, and it is made by a scripted ECO on the base's routed database. doc/integration.rst is the
integrator's guide to both.

The specification is doc/plan.rst, the port and register description doc/interface.rst, and the design review
table doc/design_review.rst. runs/ keeps the record of every run that decided something.

## Status

The RTL at the head of main is not signed off in either revision, and it is not a release. Since release 1.1 the
top's RTL has changed twice, and the slices' is unchanged:
- The insert queue's level search was computed in signed arithmetic, so a simulator that follows the standard
  never served /48 and /64 requests. The search is now unsigned, and the request path that replaced the queue has
  no signed index.
- A heavy prefix whose flagged updates all met a full insert queue was never listed. The 16-entry request tables
  that first replaced the queue still lost such prefixes while the list had room. A request filter now keeps a
  name for every prefix that each level has taken in the epoch, and a queue of 256 rows in a 41st macro holds
  every request taken, so a prefix that raises the report flag is listed unless 64 prefixes of its level are
  taken before it, the insert finds no room, or it still waits 580 cycles after merge_start, each counted
  (doc/plan.rst, Report requests; findings 16 and 22 to 29 of doc/design_review.rst).

The last layout signed off in both revisions is release 1.1 (commit c24afac), and it still carries both faults
above; the hand-off views, doc/integration.rst and the figures in the table below are release 1.1's. On the RTL of
main (the request filter and queue of commit bcba5aa) the unit benches pass, and `make function-top` passes the
top's testbench (twelve runs), coverage (98.3% of lines, 98.0% of branches) and the mutant draws (27 of 30, 20 of
20).

The base revision of that RTL is signed off at the top: run 029 (runs/029_slice_clock_trim.rst), built with the
flow of commit 0d0723d in run 027's build folder (runs/027_slew_passes.rst; that build started from an empty
folder at commit f37943d, and run 029 ran the timing ECO, its slew passes, the new clock ECO and the final stage
again), gave SIGNOFF PASS for lachute with `--record` (29 checks; runs/signoff.csv holds its figures):
setup +2.6 ps in func at SS (the scan_in[5] port into u_slice32/scan_in[1]), hold +2.2 ps at FF (a scan input of
u_list/u_queue/next_row[2]), no pin over the slew limit, clocks 16 of 16, routing, drc and lvs clean. The slice
gave SIGNOFF PASS (29 checks) in run 027 and is unchanged since. Every project check passes on run 029's base:
vt-share (top 15.26% SLVT, 11.10% with the slices), slice-utilisation, flat-timing (skew 88.1, 82.4 and 86.9 ps at
SS, TT and FF against 90 ps; slice clock pins 7.6, 4.0 and 3.3 ps apart against 10 ps), scan-flush (96 chains),
reset-xcheck and spares (1,066 cells in 41 clusters, farthest register 43.7 um against 50 um).

The revised floorplan has been routed once on run 029's base (0 routing violations, no pin over the slew limit;
on its own extraction setup -8.0 ps at SS, hold +3.8 ps at FF, report_valid +85.1 ps) and not signed off. Not done
on this RTL: the revision's setup at SS and its sign-off, a whole `make signoff` from a clean checkout, the
hand-off views and doc/integration.rst; signoff/pending lists each check of the revision as open.

The timing ECO's stage runs up to three slew passes. Each first trims the slice clock pins by the threshold voltage
of the buffers in front of them, with a series buffer at a pin that flavours cannot bring within 6 ps, and then
sizes up slow wires' drivers and the cells of paths under 5 ps of setup slack at SS; the stage fails if the last
pass leaves a pin over the slew limit, as the revision's stage does after its route. A clock ECO stage after the
passes swaps named cells between flavours of one layout (flow/lachute/clock_eco.tcl: four leaf buffers of the list
filter's level 1 gate, for the flat skew at FF).

Release 1.1 is signed off at both levels and in both revisions (run 022, runs/022_release_1_1.rst): one
`make -j3 signoff` from a fresh clone of commit c24afac into an empty build folder gave SIGNOFF PASS for
lachute_slice (29 checks), lachute (30) and lachute_eco (31), exit status 0 for the project's checks
and the revision's checks, in 4 h 59 min 35 s with a sampled peak of 28.3 GB.

The table below gives release 1.1's figures (run 022, commit c24afac, the RTL before the request tables) unless
another run is named.

| Target | Goal | Base revision | Revised floorplan | Run, commit |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps setup uncertainty | 943 ps | slice: setup +89.9 ps, hold +1.4 ps (FF); top: every slack item passes (setup and hold, three corners, func and shift), +13.8 ps setup at SS, +5.7 ps hold at FF | every slack item passes with the revised budgets (key inputs 490 ps, report outputs 519 ps): +13.3 ps setup at SS, +5.6 ps hold at FF (func and shift), report_valid +47.1 ps | run 022 at c24afac |
| Cells | 110,000 top, 14,000 slice (twice the synthesised count) | 60,977 top and 6,788 a slice at synthesis; the request filter RTL's top 87,603 | same netlist | run 022; run 025 |
| Outline | at most 57,195 um2 top, 6,651 um2 slice | 246.888 x 231.66 um (57,194 um2), slice 117.288 x 56.70 um (6,650 um2) | same | run 022; doc/plan.rst |
| Macros | 40 | 40 (32 in the slices, 8 in the spine); the request filter RTL adds the request queue, 41 | same | run 022; run 025 |
| Keys per free cycle, key rate | 1.0, at least 595 Mpps | 1.0000; 0.8304 keys per cycle at 943 ps, 881 Mpps | same RTL | run 022 |
| Key-to-sketch-write latency | at most 11 cycles | 7 cycles for all 676,473 keys of six runs on the new RTL (137,723 at c24afac) | same RTL | `make bench-latency` |
| Epoch-end pause | at most 2,048 cycles | release 1.1: 1,985 in `make list-test` with 132 candidates a level; request filter RTL: 1,949 at most in `make list-test` over ten seeds, with a drain limit of 580 cycles | same RTL | run 022; doc/plan.rst, Epoch-end pause |
| Slice utilisation | 52% to 54% | 53.19% routed | same slices (compared equal) | `make slice-utilisation`, run 022 |
| SLVT share | at most 25% of cells | slice 0.26%; top 17.43%, 11.33% with the slices | top 17.40%, 11.33% with the slices | `make vt-share` (on the revision with TOP_ODB=build/lachute_eco/6_final.odb), run 022 |
| Insertion delay, skew (flat) | 595 ps, 100 ps (90 ps in the base) | 326.4 to 404.8 ps at SS; skew 78.4 ps SS, 82.6 ps TT, 84.1 ps FF; slice clock pins 7.4, 4.2, 3.2 ps apart (10 ps); ring_clk skew 42.4, 31.4, 24.9 ps | 324.4 to 405.1 ps at SS; skew 80.7 ps SS, 84.7 ps TT, 85.3 ps FF; slice clock pins 5.8, 2.5, 1.5 ps apart; ring_clk skew 42.4, 31.4, 24.9 ps | `make flat-timing`, `make eco-flat-timing`, run 022 |
| Static IR drop | 1.0% slice, 2.0% top | slice 0.36% VDD, 0.52% VSS; top 1.92% VDD, 1.88% VSS | 1.92% VDD, 1.88% VSS | run 022 |
| Clock-pin slew at TT | 60 ps | slice 23.8 ps, top 37.0 ps | 36.9 ps | run 022 |
| Slew and capacitance | 0.32 ns, Liberty capacitance | 0 pins over; worst 0.2891 ns at SS (top), 0.2830 ns (slice, FF) | 0 pins over; worst 0.2891 ns | run 022 |
| DRC, LVS, routing | clean | pass at both levels; 0 router violations in the route, the timing ECO and the slew pass | pass; 0 router violations | run 022 |
| Netlist against RTL (rtl), equivalence | every register and macro input matched | rtl and equiv pass | rtl and equiv pass; frozen check passes | run 022 |
| Spare cells | a cluster within the stated distance of every register, ties on every input, no load while unused | top 754 cells in 29 clusters, farthest register 41.5 um (50 um); slice 130 cells in 10 clusters, 21.9 um (28 um) | the base's spares at the same places | `make spares`, `make eco-checks`, run 022 |
| Scan | every chain flushes | 96 chains, 12,793 flops; slice 4 chains of 154 | 96 chains, 12,793 flops, in the base's order | `make scan-flush`, `make scan-flush-eco`, run 022 |
| Mutants | 85% of 30, 70% of 20 in control | top 26 of 30 (86.7%), 17 of 20 (85%); slice 27 of 30 (90%), 18 of 20; the same counts on the new RTL's draw | same RTL | run 022 (`--release`); `make test` on the new RTL |
| Coverage | 90% lines and branches | slice 98.6% lines, 97.9% branches; top 99.3% lines, 98.2% branches (release run); new RTL top 98.8% lines, 98.5% branches | same RTL | run 022 (`--release`); `make test` on the new RTL |
| Touched instances, clock arrivals (ECO) | at most 4%, within 5 ps | | 428 of 69,376 (0.62%); largest arrival change 3.01 ps SS, 2.20 ps FF | `make eco-checks`, run 022 |

Figures on paths through a bank or a table or list macro rest on their typical-only views with a 10% derate,
so they are estimates.

## Releases

The repository holds branch main only. Each release is the build of the commit named below, and its figures come
from the run record named beside it.

| Version | Scripts of commit | Run record | What changed |
|---|---|---|---|
| 1.0 | 2b21933 (records and documents up to cb1b5a3) | runs/018_release_build.rst | first release: both levels and the revised floorplan, SIGNOFF PASS with `--release` (29, 30 and 31 checks) |
| 1.1 | c24afac (records and documents up to the commit that lands run 022) | runs/022_release_1_1.rst | spare cells in both levels (runs 020 and 021); shift constraints that a stock timer clocks; clock insertion in the models from flat timing; scan description; slice comparison of what each revision holds; DRT-1231 stop and rerun (run 019); `make signoff` runs the revision after the top's sign-off run; the clock trim in the timing ECO; slice clock pins and ring_clk judged by flat timing; the slew pass mends port wires and splits wires |

Release 1.0 was built in two make invocations in one clone (88afe68, then 2b21933, which changed only the ECO
stages' scripts), and stays buildable from commit 2b21933. Release 1.1 was built by one `make -j3 signoff` from a
fresh clone of c24afac into an empty build folder; the commits after c24afac change only the run records, the
README, the integration guide, the design review table and the layout pictures.

## What is closed and what is open

Closed:
- Full-size RTL of both levels (the top's request filter and queue after release 1.1); the reference model with its checks; the specification, the interface
  description, the design review table with its implementation findings, and the integration guide.
- The testbench: all runs pass at both levels, with the held-pins and row-paths cases that bring mutants above
  the bar at both levels, the key-to-write latency bench (7 cycles) and the slice mutants' equivalence proofs.
- Release 1.0 (run 018) and release 1.1 (run 022): the slice, the base top and the revised floorplan, SIGNOFF
  PASS in whole runs with `--release` on one build from a clean checkout, with the project's checks (SLVT share,
  slice utilisation, flat timing with the slice clock pins and ring_clk, scan flush with the scan description,
  four-state reset, spare cells; touched instances, clock arrivals, slice comparison and flat timing of the
  revision).
- Spare cells in both levels: 1,066 at the top in 41 clusters on the request filter RTL's base (table written from
  run 027's final database; 754 in 29 in release 1.1) and 130
  in each slice in 10, placed after global placement, inputs tied, gates dont_touch, flops on the clock tree and off the chains; `make spares` reads each
  routed level against its committed table (doc/spares) and fails on five kinds of damage.
- The hand-off views of release 1.1 (`make views` on run 022's build): shift constraints that a stock OpenSTA
  session clocks (`make views-stock-timing`: every register clocked and every endpoint constrained in both modes,
  both revisions, three corners; its damaged counterpart puts back release 1.0's port case analysis and fails),
  the models' clock insertion written from flat timing (`make views-models`, within 0.5 ps at every corner; the
  damaged counterpart swaps the figures and fails), and the scan description of both revisions, held to the
  routed database by the scan flush (`scan-flush-description-damaged` fails).
- The revision's slice comparison reads the slice master of each top database and the slice cell of each GDS
  (`make eco-slices`, passing in run 022), and `make eco-slices-damaged` fails on damaged copies of the revision (a
  slice master one M5 pitch wider, a slice GDS shape moved by 1 dbu), tried on release 1.0's build.
- The revision's DRT-1231 handling was run on a forced case (run 019): the old retry in the session left 1,130
  router violations at the top, so the stage lists the nets, stops and runs again. That second run
  routed the slice clean, and in run 020 the revision met the error unforced at the top and its second run
  routed clean too. In run 024 the timing ECO's slew pass met it on two pins in turn; the slew pass and the
  revision now run again while their list of nets grows, three times more at most, and the third run routed
  clean.
- The timing ECO sets a scan input chain into a spine flop along its route where its path misses the setup
  margin at SS, as it did for chains into slices: on run 024's base two such chains of about 400 um missed by
  up to 37.1 ps and routed at +31.5 ps and more after it.
- The base's flat skew with the spares: the timing ECO sizes the feed buffers of the clock gates, memories and
  slices again on the routed wires (flow/lachute/clock_trim.tcl), from 97.2 to 78.4 ps at SS and from 96.4 to
  84.1 ps at FF (runs 020 to 022).
- `make -j3 signoff` runs the revision only after the top's sign-off run, so the two steps of about 26 GB never
  run side by side; run 022's sampled peak is given under "Other targets".
- CI: `.ci/run` passed on a fresh clone of c24afac with an empty HOME in 17 min 52 s on this machine.

Open and known weaknesses:
- The slew passes at the top: a pass's route of the wires near its edits can slow an untouched wire. In runs 027
  to 029 the first passes each did so to scan port wires' hold buffers or slice configuration nets (up to 349.0 ps
  in run 029's pass 1 on the flow's extraction), which the next pass mended; the third pass left no pin over 304 ps
  in runs 027 to 029, and sign-off read none over the limit. Nothing keeps the third pass from leaving a new slew
  miss: the stage then fails rather than go on, and no fourth pass runs.
- The request filter and queue RTL is signed off at the top in the base revision only (run 029), with thin
  margins: setup +2.6 ps at SS on the scan_in[5] path into u_slice32, where the flow's own extraction read +7.5 ps,
  and hold +2.2 ps at FF. Still to do: the revision and its sign-off, a whole `make signoff` from a clean checkout
  with `--record` (runs/signoff.csv holds run 029's top figures and release 1.1's slice and revision figures), the
  hand-off views and doc/integration.rst.
- The clock ECO stage names its four cells (flow/lachute/clock_eco.tcl); it fails on another build whose cells
  differ, rather than trim a clock it was not measured on. The passes' slice clock trim sees the pins only, so a
  slice fed with a slow edge (u_slice64, about 44 ps from its BUFx4 feed) has its internal sinks later than its pin
  shows: in run 029 it held the latest sinks at every corner though u_slice32's pin was 5.5 ps later at SS.
- Run 024's base failed the clocks check on five clock pins behind the gate of stash entry g_level[2].g_entry[0]
  (61.2 ps of slew at TT, limit 60 ps; doc/design_review.rst I36). Nothing in the flow was changed for it; run
  027's to 029's bases passed the clocks check.
- Run 025's base missed the flat skew (125.6 ps at SS against 90 ps, I38) after the leaf cloning split mixed nets
  of the register tree; the cloning now skips mixed nets, and the timing ECO's trim sizes the register tree's
  buffers on the routed wires. In run 027 the trim brought every clock sink within 86.5 ps at SS on the flow's
  timing (slice trees counted), and sign-off's clocks check passed; flat timing read 83.4 ps at SS (83.6 ps in run
  028) and 88.6 ps at FF in both. Run 029's base read 88.1, 82.4 and 86.9 ps at SS, TT and FF after its clock ECO
  (90.1 ps at FF before it), so the SS skew keeps 1.9 ps of the base's 90 ps.
- The slice clock pins of runs 027 and 028 stood 11.9 and 12.0 ps apart at SS in flat timing (10 ps allowed): the
  timing ECO's clock trim sets them on the routed wires, and the ECO's own route then routes every net again (run
  029: 18.4 ps apart on the flow's extraction after it). The slew passes now trim them again (run 029: 7.6, 4.0 and
  3.3 ps apart in flat timing), but the timing ECO's own trim of the slices still works on wires that its route
  then replaces.
- Flat timing prints the scan_in[5] path into u_slice32 at -64.5 ps of setup at SS in run 028 and -53.2 ps in run
  029 (to the flop inside the slice), where sign-off, on the slice's model, reads -9.9 and +2.6 ps at the slice
  pin; flat setup is printed for
  information and not judged. A flat report of that path on run 028's final database shows where the gap lies:
  the top's wire reaches u_slice32/scan_in[1] at 160.8 ps of slew, and the five hold buffers behind that pin
  inside the slice take 211 ps to the flop's scan input, the first of them 71.8 ps at that slew. The slice's
  model gives the pin one setup figure (52.6 ps, rise), written without an input slew, so it does not grow with
  the slew that the top delivers. The path ends on a scan input, which func mode holds unselected.
- The revision of run 024 missed report_valid by 55.2 ps after the setup repair's clones loaded its register; with
  the buffer that now takes those loads (commit 7c94fa9) the revision of run 029's base reads report_valid at
  +85.1 ps on its own extraction, but -8.0 ps of setup at SS elsewhere (endpoint not yet looked up).
- The request queue is a 41st macro, one more than the requirements' 40 (doc/design_review.rst finding 26); no
  queue of 256 rows fits the spine in flops.
- At placement the top's cells take 12,758 um2 against 10,720 um2 with the 16-entry tables, and the global placer
  raised its density target to 0.77 (0.60 before). The global route of bcba5aa cleared its overflow only with M4
  and M6 keeping back 15% of their tracks in place of 25% (12 extra rounds; 16 gcells of overflow after 60 rounds
  before), on south port nets at the mouth of the channel between the south slices.
- A drain that reaches 580 cycles after merge_start drops what still waits, counted in COUNTER[6], so that the
  pause stays within 2,048 cycles. In `make list-test` over ten seeds, 225 requests waiting at merge_start (64 new
  prefixes a level in the epoch's last cycles) drained in 476 to 538 cycles on random sets with nothing dropped,
  and sets crowded on purpose dropped 55 to 78 requests at the limit, each counted. The longest pause was 1,949
  cycles.
- A prefix is taken again after a split gives its parent's table entry to another prefix, and when more than 64
  names are recorded at a level in an epoch the oldest names are forgotten. The insert finds such a prefix listed
  and gives it back, but while such takes wait they count against the level's 64.
- COUNTER[6] leaves its backlog one drop per cycle; a backlog of more than 65,535 drops is not counted in full
  (doc/design_review.rst finding 29).
- The slice models that the top's flow and sign-off read (build/lachute_slice/views) are 14 to 17 ps short of
  flat timing at SS inside the slice (the fault that the hand-off models had; doc/design_review.rst I32). The
  trim reads them, so the slices' sinks come out the latest (404.8 ps at SS in run 022, 420.7 ps in run 024). Flat timing, which
  judges skew and hold, reads the netlists and is not affected.
- With the spares the slice's hold at FF fell from +14.3 to +1.4 ps (a scan input path, scan_in[3]), and its own
  skew rose from 22.6 to 41.9 ps (budget 60 ps). The share of the spare flops in that change was not separated.
- A DRT-1231 on a port pin still ends the revision's stage; the stop-and-rerun covers cell pins only (it ran
  at the top once, unforced, in run 020, and routed clean).
- The revision's own timing shows +2.0 ps of hold at FF (+5.6 ps in sign-off).
- A revision route that ends with router violations still writes its layout; only the sign-off routing check
  catches it (run 019).
- The revision's copies of the streamer's enable loaded the report_valid register (doc/design_review.rst I23); on
  run 024's base the setup repair's clones did the same and broke report_valid's budget. The buffer that now
  takes those loads (commit 7c94fa9) has not been through a routed revision yet.
- The fast models read the platform's SIMPLE RVT FF library of 2025 (250407), while flat timing and sign-off
  read that of 2021 (211120). The clock cells are LVT, so insertion is not affected; the arcs were not compared.
- The model figures include the BUFx4 port driver that sign-off assumes, so a chip tree that drives clk counts
  part of a buffer twice.
- The top's model arcs are computed with the flow's slice models below it (I32); only its insertion figures come
  from flat timing. scripts/views_insertion.tcl and the check `make views-models` measure insertion the same
  way, so the check guards the writing, the reading and the order of the figures, not the method.
- The top's synthesis stamp names every constraints/lachute.*.sdc, the shift constraints included, which no build
  stage reads: a change to them builds the top again.

## Required tools

The repository uses the tools of the `chip` machine kind as installed: the `signoff` command (the project's
sign-off, required), OpenROAD and OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.11. `.ci/run` installs the Debian packages that
it needs beyond those.

## Test command

    make test

This runs the reference model's checks, the list unit bench (`make list-test`), the request path bench in Icarus (`make requests-test`), `signoff run --only
lock,design,bench,mutants,coverage` for both levels, the saturation bench (`make bench-saturation`), the slice
flow through placement with its constraint, macro and supply checks, the floorplan and scan check (and its
failure on a damaged copy), `signoff run --early` on the placed slice and on the top's netlist, the key-to-write
latency bench and the slice mutants' equivalence proofs, each with its damaged counterpart. From a fresh clone with an empty HOME, `.ci/run` took 17 minutes 52 seconds at commit c24afac on this
machine.

## Other targets

| Target | What it does |
|---|---|
| `make views-slice` | the slice to GDS and its views, one corner a session |
| `make final-top` | the top to GDS: placement, clock tree, routing, the timing ECO on the routed database (`make eco-top`), final |
| `make eco-revision` | the revised floorplan by ECO on the base's final database, into build/lachute_eco; `make signoff-eco` signs it off and runs its checks |
| `make views` | GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of both revisions, into build/views |
| `make signoff` | both levels and the revised floorplan, then the sign-off command on each and the project's own checks; `make -j3 signoff` runs the slice's sign-off beside the top's build and the project's checks beside the top's sign-off, and starts the revision only after the top's sign-off run, so that the revision's detailed route (28.2 GB) never runs beside it (17.2 GB with the checks). From a fresh clone into an empty build folder, `make -j3 signoff` took 4 h 59 min 35 s with a sampled peak of 28.3 GB (the sum over the invocation's processes; largest process 28.5 GB by GNU time) on this 15-core, 47 GB machine in run 022; each run's exit status is kept in build/signoff-status |
| `make spares`, `make spare-tables` | checks each routed level against its spare table in doc/spares, or writes the tables |
| `make views-stock-timing`, `make views-models`, `make scan-description` | reads the views in a stock OpenSTA session, compares the models' insertion with flat timing, writes the scan descriptions |
| `make images` | the layout pictures |
| mk/scripts.mk | the project's own checks (`vt-share`, `slice-utilisation`, `flat-timing`, `scan-flush`, `reset-xcheck`, `spares`), each with a `-damaged` counterpart that must fail |
