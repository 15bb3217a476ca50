Top: revised floorplan by ECO on the routed base
================================================

The revision moves the report bus to the east edge and raises the core input budgets to 490 ps and the report
output budgets to 519 ps. It is a scripted stage on the base's final routed database,
``flow/lachute/eco_revision.tcl``, run by ``make eco-revision`` into build/lachute_eco. This run read the routed
top of *Top: clock gates on the register tree, routing, GDS and the first whole sign-off run* (the same
``6_final.odb`` that its sign-off run read) and that top's synthesised netlist, with three threads::

   make eco-revision ECO_BASE_ODB=<routed base>/6_final.odb ECO_BASE_SYNTH=<routed base>/1_synth.v NUM_CORES=3

What the stage does
-------------------

The report pins go on the east edge, on M4 and M6 in turn at a 0.384 um step as the key pins on the west edge,
from the level of the list macros' north edge downwards (y 118.472 to 156.872 um). That is the strip east of
the list macros that the base floorplan keeps free, in the spine's north half. The M6 straps end at x 244.632
um, short of the pins at the die edge.

The base's port buffers at the north edge are removed (101 output buffers, and the input and hold buffer ahead
of report_ready), and each report net is rebuffered from its register's inverter, or for report_ready to the net
that fans out into the report streamer. A net runs down the north channel, east along the band between the list
macros and the north slice halo, and south through the east strip, each on a lane of its own. BUFx6f repeaters
stand at most 110 um apart, the first next to the logic and the last next to the pin: 303 new cells. Every other
cell is locked while the new cells are legalised, and only the report nets lose their wires before global and
detailed routing.

The repeater choice was made on placement estimates (SS, the flow's wire RC) before routing:

==========================  =========  =====================  ==================================
Repeater, spacing           cells      worst report output    report_ready (377 ps budget)
==========================  =========  =====================  ==================================
BUFx4f, 60 um               453        -5.4 ps                -20.3 ps
BUFx4f, 80 um               401        +9.1 ps                -5.6 ps
BUFx6f, 80 um               401        +28.5 ps               +16.3 ps
BUFx6f, 110 um              303        +32.5 ps               +20.0 ps
BUFx12f, 110 um             303        +30.4 ps               +24.4 ps
==========================  =========  =====================  ==================================

Routing
-------

Only the 202 report nets lost their wires, yet the detailed router took every net of the top into its first
pass, as the hold ECO's runs did: track assignment covered 282,525 vertical wires, the first pass left 1,738
violations and took 49 minutes, and the router reached 0 violations after four passes, in 1 hour 54 minutes on
three threads and 23.2 GB at its peak. Pin access took another 16 minutes. No pin lacked an access point
(DRT-1231), so the stage's retry was not exercised. The whole stage, with extraction and GDS, took 2 hours 15
minutes.

The new pins, cells and nets::

   [INFO FLW-0972] eco: 102 port buffers removed
   [INFO FLW-0973] eco: report pins on the east edge from y 118.472 to 156.872 um
   [INFO FLW-0974] eco: 303 repeaters added on 101 report nets
   [INFO DRT-0199]   Number of violations = 0.

Results
-------

Port timing of the revision at the revised budgets, from the sign-off run's timing (build/signoff, func mode;
the report_ready hold figure is from a top-level sta run on the same netlist and parasitics):

==========================================  ===============  ===========================================
Ports                                       budget           worst slack
==========================================  ===============  ===========================================
report_valid, report_data, setup at SS      519 ps output    +68.6 ps (report_data[80])
report outputs, hold at FF                  0 ps             +110.4 ps
key_valid, key_len, key_data, setup at SS   490 ps input     +146.2 ps (key_len[1])
key inputs, hold at FF                      0 ps             +3.3 ps (key_data[6])
report_ready, setup at SS                   490 ps input     -95.4 ps (skid_data[85])
report_ready, hold at FF                    0 ps             +45.1 ps
==========================================  ===============  ===========================================

report_ready misses its revised budget. Its three new repeaters take 123 ps from the pin, and the base's own
enable tree in the report streamer (a hold buffer, NOR2x2 and NAND2x2 each driving 30 loads, a BUFx5 and the
AO21 of the skid register) takes 327 ps, against 358 ps left at 490 ps. The tree alone nearly fills the budget,
so it must be resized or rebuffered, which changes base cells. At the base budget of 377 ps the path has +17 ps.

The project's checks against the base:

===============================  ===========================================================================
Check                            Result
===============================  ===========================================================================
touched instances                405 of 69,353 (0.58%, at most 4%): 303 added, 102 removed, none resized or
                                 moved; fill cells are not counted (85,534 in the base, 85,553 after)
clock arrival, slow corner       10,358 sinks, largest change 4.28 ps (u_list/u_out/report_data[87]); PASS
clock arrival, fast corner       10,358 sinks, largest change 3.06 ps (the same register); PASS
slices                           LEF and the slow, typical and fast Liberty equal by content, the slice GDS
                                 and the slice cell in the top GDS equal shape by shape; PASS
flat timing, SS                  insertion 331.1 to 430.2 ps (base 330.9 to 429.6), skew 99.1 ps (98.8)
flat timing, FF                  insertion 201.6 to 282.5 ps (base 201.0 to 282.1), skew 80.8 ps (81.0)
===============================  ===========================================================================

The largest arrival changes are on the report registers at the foot of the north channel, where the new
report wires run beside their clock leaf nets, and 733 sinks moved by more than 1 ps at the slow corner.

Flat timing fails at both corners as on the base, on the base's setup and hold misses and its 778 drivers
without parasitics. Each of the checks was seen to fail on a damaged input: ``eco-touched-damaged`` moves 2,370
base cells by one site (2,775 touched, over 2,774), ``eco-slices-damaged`` moves one shape of the slice cell in
the revision's top GDS, and ``eco-clock-arrival-damaged`` slows the clock buffer ahead of one report register
sixfold.

Sign-off
--------

``signoff run signoff/lachute_eco.toml`` read the revision's layout with the base's synthesised netlist. The
revised budgets are named port entries in func mode, and the sdc check holds them. frozen passes its five
items (clock tree, outline, logic and pin order, with the 101 report pins excepted), as do equiv (6 of 6),
placement, structure, size, crossings, grid, parasitics, power, macros, corners, constrained, exceptions, sdc,
bench (16 of 16), coverage and gatesim (24 of 24). ir passes as well, but this run found no sign-off of the
slice in its own build folder, so the slices' power is only what their Liberty views state and the figure is not
comparable with the base's 4.60%.

It fails as follows:

- slack: the base's scan-input setup misses (-208.5 ps at SS, 1,936 endpoints against the base's 1,797) and
  scan shift hold (-45.6 ps at SS to -60.5 ps at FF), and report_ready at -95.4 ps against its 490 ps budget.
- electrical and clocks: the base's scan-input slew and stash gate clock slew, unchanged.
- routing (13 items: 15,080 Min_Area on M2, 4,450 Corner_Spacing on M3 and others, all over the die) and lvs
  (gds/wires: 8 M2 wires of the database missing from the GDS). The stage extracted parasitics before it wrote
  the database and the DEF, and extraction drops the router's patch wires: the DEF has no RECT patch, where the
  base's had 101,774. drc fails on the same cause (28,782 V1.M2.EN.2, 2,487 M3.S.6, 438 M2.S.6, 10 V1.S.3, and
  gds/wires). The stage now writes the layout ahead of extraction. That order was not rerun.

mutants fails as for the base (24 of 30, 80%). rtl, levels, goals and record had not finished when this record
was written.

Open
----

- Rerun the stage with the layout written ahead of extraction, then the whole sign-off.
- report_ready needs about 100 ps. Its pin can take the north end of the east row and its repeaters can end
  at the enable tree, but the tree of the base must also be resized or rebuffered, which changes base cells.
- The detailed router reroutes the whole top from an ECO database on this OpenROAD, which takes most of the
  stage's time and 23 GB.
