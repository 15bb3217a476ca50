lachute integration guide
=========================

lachute is a hard macro of 246.888 x 231.66 um in ASAP7. It has one core clock of 943 ps, a register ring on a
100 MHz clock of its own, and its supply pins on M7. The chip places 16 copies, one per 400GbE port. Inside
the outline, four copies of the level slice (``lachute_slice``, 117.288 x 56.70 um) stand in the corners around a
horizontal spine that holds the key path, the six expansion-table macros and the two candidate-list macros.
This guide gives what you need to place, connect, power, time and test the block. The port behaviour is given in
*lachute ports and registers*, and the derivations of the figures below are in *lachute specification*.

Two revisions ship. The base revision has its report pins on the north edge. The ECO revision moves them to the
east edge and works to wider key and report budgets. It is built by an ECO on the routed base, so that everything
else stays as in the base.

Status
------

Release 1.1 of both revisions is signed off, and this guide describes it. The RTL has changed since: a request
filter and a request queue, with a 41st macro, replaced the recent-request filter and the one-entry insert queue
(*lachute specification*, section Report requests), and mend two faults that release 1.1 still carries: its insert
queue's level search reads a signed index, so a four-state simulator never serves /48 and /64 requests, and it
loses heavy prefixes while the list has room. The new RTL's base revision is signed off at the top (run record
*Slice clock trim in the slew passes*: SIGNOFF PASS with setup +2.6 ps at SS and hold +2.2 ps at FF, and the
project's checks pass), but the ECO revision has not been built on it and no views of it have been written, so no
build of it is handed over. For release 1.1, one build from a clean checkout (run record *Release 1.1
build from a clean checkout*) gave SIGNOFF PASS for the slice, the base and the ECO revision, the project's own checks
passed on both revisions, and the views of this guide were written from that build and passed their checks. The
figures in this guide come from that build unless a section says otherwise. Release 1.1 carries spare cells in
both levels (section `Spare cells`_). Setup margins are thin: +13.8 ps at SS on the base and +13.3 ps on the ECO
revision, on paths inside the spine; hold is +5.7 ps (base) and +5.6 ps (ECO revision) at FF. Paths through a
memory macro rest on its typical-only Liberty view with a 10% derate, so they are estimates.

Hand-off views
--------------

``make views`` writes the views of both revisions from their routed databases, into build/views/base and
build/views/eco. ``make views-base`` and ``make views-eco`` write one revision. The views are built and never
committed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - lachute.gds
     - Layout of the block, the slices' layout merged in
   * - lachute.lef
     - Abstract of the block: outline, pins, supply straps and the blocked layers
   * - lachute_slow.lib, lachute_typical.lib, lachute_fast.lib
     - Timing models of the block at SS (0.63 V, 100 C), TT and FF
   * - lachute.v
     - Routed netlist of the top, the slices as instances of lachute_slice, without physical-only cells
   * - lachute_slow.spef, lachute_typical.spef, lachute_fast.spef
     - Parasitics of the top's nets
   * - lachute.func.sdc, lachute.shift.sdc
     - Constraints of the functional and the scan shift mode, as signed off
   * - lachute_slice.lef, lachute_slice.v, lachute_slice_CORNER.lib, lachute_slice_CORNER.spef
     - The slice's abstract, netlist, timing models and parasitics, for timing the block flat or by level

Each timing model is written in a session that loads only its own corner, because a session with several corners
gave the fast model the slow clock-to-output. The models are written without port drivers, so no arc carries the
driver of the clock port. scan_en is left free, so the model has the shift arcs as well. In functional use you
hold scan_en low. The models give every arc against the clk or ring_clk pin, and they carry the clock insertion
at that pin as min_clock_tree_path and max_clock_tree_path. These two figures are written from flat timing of
the level at the model's corner: the routed netlists and parasitics (at the top with each slice's netlist and
parasitics below it), the signed-off constraints with the 5% derate, and the clock pin driven by a
BUFx4_ASAP7_75t_R like every other input. Your timer adds no derate to them. Every flop and every memory clock pin
counts as a sink. The early figure is the early arrival at the earliest sink and the late figure the late arrival
at the latest sink, which in both levels is the write clock of a memory in a slice. The top's range under `Clock
insertion and skew`_ starts from the late arrival at the earliest sink. The slice's figures are those of the slice
timed alone. Inside lachute the slice's clock pin gets a sharper edge from the top's tree than a BUFx4 gives, so
its own insertion there is about 30 ps lower at SS. ``make views-models`` times every level flat at each corner and
fails when a model's figure lies more than 0.5 ps from it, or when a model's early figure exceeds its late one.
Written from the databases of the release 1.1 build (run record *Release 1.1 build from a clean checkout*), the
models carry the figures below, early to late, in ps. The slice's models are the same in both revisions.

.. list-table::
   :header-rows: 1
   :widths: 24 8 17 17 17 17

   * - Model
     - Corner
     - clk, rising
     - clk, falling
     - ring_clk, rising
     - ring_clk, falling
   * - lachute, base
     - SS
     - 277.4 to 404.8
     - 278.8 to 430.4
     - 141.2 to 205.3
     - 159.6 to 216.3
   * - lachute, base
     - TT
     - 201.6 to 318.5
     - 209.3 to 339.0
     - 106.6 to 154.1
     - 114.0 to 160.5
   * - lachute, base
     - FF
     - 161.8 to 272.6
     - 170.3 to 291.7
     - 87.6 to 125.5
     - 90.2 to 129.7
   * - lachute, ECO revision
     - SS
     - 276.0 to 405.1
     - 277.4 to 430.7
     - 141.1 to 205.1
     - 159.5 to 216.2
   * - lachute, ECO revision
     - TT
     - 200.1 to 318.7
     - 207.7 to 339.4
     - 106.5 to 154.0
     - 113.9 to 160.4
   * - lachute, ECO revision
     - FF
     - 160.2 to 271.7
     - 168.6 to 291.9
     - 87.5 to 125.4
     - 90.2 to 129.5
   * - lachute_slice
     - SS
     - 125.6 to 199.9
     - 133.2 to 210.7
     -
     -
   * - lachute_slice
     - TT
     - 93.6 to 158.1
     - 97.6 to 167.4
     -
     -
   * - lachute_slice
     - FF
     - 75.7 to 135.6
     - 78.2 to 145.0
     -
     -

ASAP7 has one set of extraction rules, so the parasitics of the three corners are the same extraction under
three names. The slice's files are the same in both revisions.

The constraint files give each port delay a -reference_pin on the register nearest the mean clock arrival at
every corner, so you read them with the top's netlist. In shift mode scan_en is held at 1 on the SE pin of every
scan flop rather than at the port, and the SE checks of the 20 clock gates are disabled. This is because an ICG
whose SE is held at 1 passes no rising clock edge in OpenSTA. With the port held at 1, as in v1.0, a stock
session left the registers behind the clock gates without a clock and reported 2,544 endpoints unconstrained in
the base. The unused spare flops are left out of the case analysis, since their SE is tied low and a case value
there would conflict with the tie. Read in a plain OpenSTA session with the kit's Liberty of one corner, the slice's model of that corner,
the parasitics and the constraints of the views, every register is now clocked and every endpoint constrained,
in both modes and both revisions at every corner. ``make views-stock-timing`` runs these sessions and fails on
any unclocked register or unconstrained endpoint.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Revision, mode
     - Setup at SS, OpenSTA
     - Setup at SS, sign-off
     - Hold at FF, OpenSTA
     - Hold at FF, sign-off
   * - base, functional
     - 13.81 ps
     - 13.81 ps
     - 5.74 ps
     - 5.74 ps
   * - base, shift
     - 380.90 ps
     - 380.90 ps
     - 5.74 ps
     - 5.74 ps
   * - ECO revision, functional
     - 13.32 ps
     - 13.32 ps
     - 5.57 ps
     - 5.57 ps
   * - ECO revision, shift
     - 380.91 ps
     - 380.91 ps
     - 5.57 ps
     - 5.57 ps

The worst setup path at SS in functional mode runs from a stash prefix flop to the merge engine's search
estimate, and in shift mode from a status bank flop to the ring node. The worst hold path at FF is a scan input
between two registers in both modes: two split request registers of the key path in the base
(u_keypath/u_split/req_estimate[107] to [104]) and two narrow_prefix registers of the merge engine in the ECO
revision. Neither starts at a port, and the two timers give the same figures to the rounding. In release 1.0 the
worst hold path started at key_valid, and the stock figure was lower because the views give each port delay one
reference pin, chosen over all three corners, while sign-off chooses it at each corner; that still holds for the
port paths.

On the release 1.1 build, ``make views-base`` took 12 min 9 s on 4 threads with a largest process of 2.7 GB, and
``make views-eco`` 11 min 31 s with 3.2 GB, each beside other runs. ``make views-stock-timing`` took 3 min 26 s
for the base's six sessions and 3 min 16 s for the ECO revision's.

Outline and pins
----------------

The outline and the slice placement are the same in both revisions. The core is inset 1.08 um from the die edge
on every side.

.. list-table::
   :header-rows: 1
   :widths: 30 14 12 44

   * - Pins
     - Edge
     - Layer
     - Position in the base
   * - key_valid, key_ready, key_len, key_data (80)
     - west
     - M4, M6
     - y from 100.66 to 131.04 um, at a 0.384 um step, on the spine's centre line
   * - report_valid, report_ready, report_data (101)
     - north
     - M7
     - x from 107.33 to 138.34 um, centred on the die's vertical centre line
   * - clk
     - south
     - M7
     - x = 123.73 um, at the middle of the south edge
   * - ring_clk, ring_rst_n, ring_ready, ring_node_id, ring_in, ring_out (103)
     - south
     - M7
     - beside clk, from x = 106.56 to 138.34 um
   * - rst_n, scan_en, scan_in (96), scan_out (96)
     - south
     - M7
     - scan_in, scan_en and rst_n west of the ring pins, scan_out east of them, from x = 76.10 to 168.29 um

Pins on M7 sit between the supply straps, at a 0.256 um step. In the ECO revision the report pins are on the
east edge, in the spine's north half, on M4 and M6 in turn at a 0.384 um step from y = 118.472 to 156.872 um.

Routing layers and keep-outs
----------------------------

The top routes its signals on M2 to M7, and the slices route on M1 to M6 inside their own outlines. The abstract
blocks M1 to M7 over the whole outline, so you route over the block only on M8 and above. The top's own signals
cross the slices only on M7, which runs vertically, so every east-west route of the top stays in the spine. Every
memory macro blocks M1 to M4 and has its pins on its west edge in M4.

Port budgets
------------

Every core output is driven from a register, and every core input goes to a register with no logic ahead of it,
except report_ready, which drives the hold enables of the report output registers. Budgets count from the mean
clock arrival at the block's registers (SS for setup, FF for hold), with a 5% derate on cells and nets, 10% on the
memory macros that have only a typical view, and a clock uncertainty of 28 ps for setup and 8 ps for hold. Every
input is driven by a BUFx4_ASAP7_75t_R and every output drives 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 36 12 17 17 18

   * - Ports, functional mode
     - Clock
     - Base
     - ECO revision
     - Minimum
   * - key_valid, key_data, key_len (input)
     - clk
     - 377 ps
     - 490 ps
     - 0
   * - report_ready (input)
     - clk
     - 377 ps
     - 490 ps
     - 0
   * - report_valid, report_data (output)
     - clk
     - 424 ps
     - 519 ps
     - 0
   * - key_ready (output)
     - clk
     - 424 ps
     - 424 ps
     - 0
   * - ring_in, ring_node_id (input), ring_out, ring_ready (output)
     - ring_clk
     - 5 ns
     - 5 ns
     - 0
   * - scan_en, scan_in 0 to 93 (input)
     - clk
     - 377 ps
     - 377 ps
     - 0
   * - scan_in 94 and 95 (input)
     - ring_clk
     - 377 ps
     - 377 ps
     - 0

The ECO column gives the budgets of *lachute specification*, section Timing budgets. scan_out has no timed path
in this mode, because the chains do not shift. rst_n and ring_rst_n are asynchronous. Each goes to a two-stage
synchroniser in its own domain, and its route is bounded to 943 ps from the pin, with no hold check. In shift mode
every key, report and scan port has 5 ns against the 10 ns clocks.

Clock insertion and skew
------------------------

Insertion delay is counted from the clk pin to every flop and macro clock pin, slices included, and measured flat
across the hierarchy. The targets are at most 595 ps of insertion and 100 ps of skew at SS, so that the block
balances with its neighbours and the parser. The ring_clk tree is held to the same targets from its own pin.

.. list-table::
   :header-rows: 1
   :widths: 22 26 14 38

   * - Revision, corner
     - Insertion, clk pin to sinks
     - Skew
     - Run
   * - base, SS
     - 326.4 to 404.8 ps
     - 78.4 ps
     - *Release 1.1 build from a clean checkout*
   * - base, FF
     - 188.5 to 272.6 ps
     - 84.1 ps
     - same run
   * - ECO revision, SS
     - 324.4 to 405.1 ps
     - 80.7 ps
     - same run
   * - ECO revision, FF
     - 186.5 to 271.7 ps
     - 85.3 ps
     - same run

The four slice clock pins arrive within 7.4 ps of each other at SS, 4.2 ps at TT and 3.2 ps at FF in the base
(at most 300 ps and 10 ps apart, *lachute specification*). ring_clk reaches its 302 flops from 162.9 to 205.3 ps
at SS (42.4 ps of skew). The spare flops take the clock like any other register and are counted in these
figures.

The ECO revision keeps the clock tree and the clock wires, and every sink's arrival must stay within 5 ps of the
base. In the release 1.1 build the largest change was 3.01 ps at SS and 2.20 ps at FF.

Supply
------

VDD and VSS are pins on the top's M7 straps. The straps run the full height of the core, from y = 1.07 to
230.59 um, with the width, pitch and offset of TOP_STRAP_WIDTH, TOP_STRAP_PITCH and TOP_STRAP_OFFSET in the top's
flow settings: 0.64 um every 3.333 um from 2 um, 73 straps of each net. Each M7 strap joins the slices' M6 straps where it crosses them,
with 24 cuts in each crossing.

The IR figures assume that your chip grid feeds the block from M8 straps of each net at a 40 um pitch, the first
20 um above the south edge of the die, with a via stack at every crossing with an M7 strap of the same net. You
must provide this grid, or a denser one, over every copy of the block. The figures take the M8 feed points as
ideal, so the drop of your own grid down to M8 comes on top of them.

The static IR limit of 3% per rail is shared out between the levels, because their drops add: 2.0% in the top,
up to the slice pins, and 1.0% inside a slice. At the 0.70 V of the typical corner that is 14 mV and 7 mV.

.. list-table::
   :header-rows: 1
   :widths: 26 16 20 38

   * - Level
     - Limit
     - Measured
     - Run
   * - slice
     - 1.0%
     - 0.36% VDD, 0.52% VSS
     - *Release 1.1 build from a clean checkout*
   * - base top
     - 2.0%
     - 1.92% VDD, 1.88% VSS
     - *Release 1.1 build from a clean checkout*
   * - ECO revision top
     - 2.0%
     - 1.92% VDD, 1.88% VSS
     - same run

Macro power
-----------

The specification gives an estimate of power for each memory macro. Sign-off adds that figure to the power of the
macro's Liberty view, which on this platform is mostly the clock-pin internal power, so it counts about six times
the specified power for a sketch bank. The IR drop above is judged at the counted power.

.. list-table::
   :header-rows: 1
   :widths: 28 10 18 44

   * - Macro
     - Count
     - Specified, each
     - Counted by sign-off, each
   * - fakeregfile_128x64 (sketch bank)
     - 32
     - 1.2 mW
     - 7.0 mW: 5.7 mW on its two clock pins and 0.13 mW leakage from its Liberty view, plus 1.2 mW
   * - fakeram7_256x32 (/16 table)
     - 2
     - 0.9 mW
     - 3.9 mW: 3.0 mW from its Liberty view, plus 0.9 mW
   * - fakeram_256x64 (/32 and /48 tables)
     - 4
     - 1.4 mW
     - 4.4 mW: 3.0 mW from its Liberty view, plus 1.4 mW
   * - fakeram_256x128 (candidate list)
     - 2
     - 2.5 mW
     - 5.5 mW: 3.0 mW from its Liberty view, plus 2.5 mW
   * - all 40
     -
     - 50.8 mW
     - 261.5 mW

The counted figures come from the power reports of the runs named in the IR table, at the typical corner with
the sustained workload's activity. In the top's run the whole block drew 300.2 mW, of which each slice, counted
at its own run's figure, drew 60.2 mW.

Scan and test mode
------------------

The block has full scan. In shift mode you hold scan_en high and run clk and ring_clk at 10 ns. In functional mode
you hold scan_en low, and scan_out carries no timed path. Clock gates pass the clock while scan_en is high.

.. list-table::
   :header-rows: 1
   :widths: 20 22 18 40

   * - Ports
     - Chains
     - Clock
     - Flops in each chain
   * - 0 to 15
     - chain 4 s + c of slice s
     - clk
     - 154
   * - 16 to 93
     - the top's core chains
     - clk
     - 62 to 144
   * - 94 and 95
     - the top's ring chains
     - ring_clk
     - 150

Slice s is 0 for u_slice16, 1 for u_slice32, 2 for u_slice48 and 3 for u_slice64, and c is the slice's chain 0
to 3. No chain changes clock, so the chains have no lockup latches. The scan flops have only an inverting output,
so the data is inverted at every flop along a chain. Every chain of the routed base flushes in the project's scan
shift simulation (``make scan-flush``).

Scan description
~~~~~~~~~~~~~~~~

The order of every chain, as traced in the routed database, is written with the other views into each revision's
folder: lachute.scan for the block and lachute_slice.scan for the slice on its own. ``make scan-description``
writes them for both revisions, after the other views. They are plain text and not a DEF SCANCHAINS section,
because SCANDEF has no field for the clock, the active edge or the inversion at each flop, and it serves scan
reordering in place and route, which a hardened block no longer needs.

Your ATPG tool reads the block's netlist flattened, with lachute_slice.v below each slice instance, so
lachute.scan lists every chain flop by flop, the slice flops included under their slice instance, and marks the
bits of each chain that pass through a slice. lachute_slice.scan gives the slice's own four chains, for test of
the slice netlist alone. Blank lines and lines that begin with ``#`` carry no data.

.. list-table::
   :header-rows: 1
   :widths: 48 52

   * - Line
     - Meaning
   * - ``design NAME``
     - The module described, lachute or lachute_slice
   * - ``scan_enable scan_en 1``
     - The enable port and its value while the chains shift
   * - ``chains N``, ``flops N``
     - Number of chains and of flops on them
   * - ``chain I scan_in P scan_out P clock C edge E length L inverted V``
     - Start of chain I with its ports, the clock port (clk or ring_clk) and edge that shift it, its number of
       flops, and V = 1 where scan_out carries the inverse of the bit shifted in at scan_in
   * - ``segment U chain C bits A to B``
     - Bits A to B of the chain are chain C of slice instance U
   * - ``BIT BLOCK INSTANCE CELL SI QN IN OUT``
     - One flop in shift order, bit 1 next to scan_in. BLOCK is the slice instance that holds the flop, or ``-``
       for a flop of the level itself. IN and OUT are 1 where the SI or QN pin carries the inverse of the bit
       shifted in at scan_in
   * - ``end chain I``
     - End of chain I

Instance names are given as in the netlist, without the Verilog escape. The SDFH flops have only QN, so OUT is
always the inverse of IN. After shift t, the flop at bit k holds the bit that was applied at scan_in before shift
t - k + 1, inverted where IN is 1. For example, the first chain of the base starts as follows:

.. code-block:: text

   chain 0 scan_in scan_in[0] scan_out scan_out[0] clock clk edge rising length 154 inverted 0
   segment u_slice16 chain 0 bits 1 to 154
   1 u_slice16 split_threshold[1]$_DFF_P_ SDFHx1_ASAP7_75t_L SI QN 0 1
   2 u_slice16 report_threshold[0]$_DFF_P_ SDFHx1_ASAP7_75t_L SI QN 1 0

In the release 1.1 build both revisions have 96 chains and 12,793 flops, and the ECO revision lists the same flops in
the same order as the base. The slice has 4 chains of 154 flops.

The scan flush (``make scan-flush`` for the base, ``make scan-flush-eco`` for the ECO revision) writes the
descriptions from the same routed databases and holds them to the netlist. It compares each chain's ports, length,
clock, edge and inversion with the chains that it traces, then shifts a random pattern through every chain for the
longest chain's length plus 48 cycles and checks after every shift that every listed flop holds the bit that the
description predicts. A flop out of order, a missing or extra flop, a wrong length or a wrong inversion fails the
run. ``make scan-flush-description-damaged`` swaps two neighbouring flops of the first chain in the description and
must fail. On the release 1.1 build the base's run took 54 s and the slice's own 2 s, and the ECO revision's 50 s.

Spare cells
-----------

Both levels carry spare cells for fixes in metal only. They stand in clusters, each with a tie cell of its own,
spread over the logic that they would patch. The table below gives the kinds in one cluster.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Kind
     - Top cluster
     - Slice cluster
   * - INVx2, BUFx2, BUFx4f
     - 3, 2, 1
     - 2, 1, 0
   * - NAND2x1, NOR2x1, NAND3x1
     - 2, 2, 1
     - 2, 1, 0
   * - AND2x2, OR2x2, XOR2x1, XNOR2x1
     - 2, 1, 2, 1
     - 1, 0, 2, 0
   * - AO22x1, AOI22x1, OAI22x1, AOI21x1, OAI21x1
     - 2, 1, 1, 1, 1
     - 1, 1, 0, 0, 0
   * - SDFHx1 (scan flop)
     - 2
     - 1
   * - TIELOx1
     - 1
     - 1

In the release 1.1 build (run record *Release 1.1 build from a clean checkout*) the top has 29 clusters
(754 cells): six over the expansion lookup and split control, six over the rest of the
key path, thirteen over the list engines, filter, queue and report streamer, three over the control registers and
one at the ring node. Each slice has 10 clusters (130 cells): one or two over each row's hash, read-modify-write
and forwarding logic and four over the command and minimum logic, and the four slices are the same hardened cell.
Every register of the top lies within 50 um (Manhattan) of a cluster centre, and every register of a slice within
28 um; the farthest are 41.5 um (u_list/u_engine/read_word[27]) and 21.9 um (rows[0].u_row/read_entry) in
that build. doc/spares/lachute.csv and doc/spares/lachute_slice.csv list every spare with its cell, location,
orientation and cluster. Both revisions carry the same spares at the same places.

An unused spare has every input tied low by its cluster's tie cell and its output open. The gates and tie cells are
dont_touch and fixed. The spare flops take the clock of their group (ring_clk at the ring node, clk elsewhere) from
the clock tree like any other register, so they count in the insertion and skew figures under `Clock insertion and
skew`_. They are on no scan chain, and the scan description leaves them out.

A metal-only fix on the routed database goes as follows:

1. Choose spares from the table near the logic to patch, and clear dont_touch on them and on their tie net.
2. Disconnect their inputs from the tie net and connect the inputs and outputs to the nets of the fix. A spare
   flop that joins a chain is stitched in by metal, and the scan description is written again.
3. Reroute the changed nets only: global_route -start_incremental, odb::dbWire_destroy on each changed net,
   global_route -end_incremental, then detailed_route. No cell is added or moved, so the base layers stay as
   they are.
4. Rename each spare that the fix used ($inst rename), since a name that begins with spare\_ marks an unused
   spare. Then write the spare table again (``make spare-tables``) and check the layout against it
   (``make spares``).

Resets
------

rst_n resets the core and ring_rst_n the register ring. Both are active low and asynchronous at the pins, and
each is synchronised inside by two stages in its own domain.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Reset
     - Minimum length
     - After release
   * - rst_n
     - 32 clk periods (30.2 ns)
     - key_ready rises at most 280 clk cycles after rst_n rises, once the clear is done and the configuration
       has been sent again
   * - ring_rst_n
     - 3 ring_clk periods (30 ns)
     - keys and reports carry on, and the register defaults take effect in the core at the next epoch start

When both resets are asserted and ring_rst_n is released last, key_ready rises at most 280 clk cycles after rst_n
rises or 60 clk cycles after ring_rst_n rises, whichever is later. When ring_clk is stopped after rst_n rises,
key_ready rises at most 280 clk cycles after rst_n rises, or 60 clk cycles after ring_clk runs again, whichever is
later.

Both minimums assume that both clocks run through the reset. After a core reset during which ring_clk is stopped,
key_ready can stay low until a configuration register is written once ring_clk runs again. The ports in reset are
described in *lachute ports and registers*, section Resets at the ports.

Differences between the revisions
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Base
     - ECO revision
   * - report pins
     - north edge, M7
     - east edge, in the spine's north half
   * - key input delay
     - 377 ps
     - 490 ps
   * - report output delay
     - 424 ps
     - 519 ps
   * - outline, slices, clock tree, flops, other pins
     - as built
     - unchanged, each sink's clock arrival within 5 ps of the base
   * - report buffering
     - the placement's port buffers next to the north pins
     - 303 repeaters from the logic to the east pins; the report streamer's enable, which report_ready feeds,
       split into copies of its gate, one beside each band of about 25 loads (three copies for its 76 loads in
       the release 1.1 build)
   * - top instances added, removed, resized or moved
     -
     - at most 4% of the base's: 428 of 69,376 (0.62%) in the release 1.1 build
   * - views
     - build/views/base
     - build/views/eco

The ECO revision is proved equivalent to the base's synthesised netlist (the sign-off equivalence check passes
in the release 1.1 build), so both revisions behave alike at every port.
