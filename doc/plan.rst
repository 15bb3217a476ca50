lachute specification
=====================

lachute counts the traffic of one 400GbE port by source prefix and reports the hierarchical heavy hitters at
/16, /32, /48 and /64 once per epoch. It takes one 64-bit key and its frame length in every cycle of a 1.06 GHz
clock (943 ps). Every key updates the /16 count-min sketch. A key also updates the sketch of the next level
where its prefix at the level above has been expanded, and a prefix is expanded when its estimate reaches the
split threshold. At the end of each epoch the block holds its input, reads the final estimates of its heavy
candidates from /64 up to /16, subtracts the heavy descendants and reports every prefix whose conditioned count
reaches the report threshold. Registers are read and written over a daisy-chained ring on a 100 MHz clock of its
own.

The chip carries 16 copies of the block, one per port, so area, pins and clock latency are planned as for a
block that is placed many times. The block is one top level with four copies of one hardened partition, the
level slice. At 1.06 G keys/s it has 78% more key slots than the 595 Mpps of minimum-size frames on a 400GbE
port.

What you see at the ports and registers, with every rule that you need to check the block, is given in
*lachute ports and registers*. This document gives the structure, the sizes and the budgets, and derives them.

Names
-----

Scripts, constraints and the sign-off configurations use these names.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - top module and sign-off level
     - ``lachute``
   * - partition module and sign-off level
     - ``lachute_slice``
   * - slice instances
     - ``u_slice16`` (NW, R0), ``u_slice32`` (NE, MY), ``u_slice48`` (SW, MX), ``u_slice64`` (SE, R180)
   * - ECO revision
     - sign-off level ``lachute_eco``, built under build/lachute_eco
   * - clocks
     - ``clk`` (core, 943 ps), ``ring_clk`` (ring, 10 ns, asynchronous to clk)
   * - resets
     - ``rst_n`` (core), ``ring_rst_n`` (ring), both active low and asynchronous at the pins
   * - modes
     - ``func`` (clk 943 ps, ring_clk 10 ns, scan_en 0), ``shift`` (both clocks 10 ns, scan_en 1)
   * - size parameter
     - ``SKETCH_ROWS`` in lachute_pkg, 4 by default, 3 to 5 allowed

Key pipeline
------------

Cycle n ends with clock edge n, and the key is taken at edge 0.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Edge
     - Unit
     - Work
   * - 0
     - intake
     - key_data, key_len and key_valid registered beside the west pins
   * - 1
     - lookup
     - 64-byte units from key_len, six H3 hashes (two ways for /16, /32 and /48) sampled by the table macros
   * - 2
     - lookup
     - table read data, tag compare, level enables and way states registered
   * - 3
     - fan-out
     - command registered in the spine under each slice's pin cluster
   * - 4
     - slice
     - command registered at the slice pins
   * - 5
     - slice row
     - row hash (9 bits: bank, word, entry) sampled by the bank as its read address
   * - 6
     - slice row
     - read data, epoch check, forwarding, saturating add, registered
   * - 7
     - slice row
     - written into the bank, so the sketch holds the update from edge 7
   * - 8
     - slice
     - minimum of the rows and both threshold compares registered
   * - 9
     - slice
     - estimate and flags registered at the slice pins
   * - 10
     - spine
     - estimate and flags registered under the pin cluster
   * - 11
     - split control
     - split decision and report requests registered, key_ready low for cycle 12 when a split is taken
   * - 13
     - split control
     - table write in the lookup slot freed by the stall

A key reaches the sketch 7 cycles after it is taken, against the limit of 11, so up to four stages can still be
added where placement needs them. Any stage added before edge 7 also moves the later edges and widens the split
window below by one cycle, and it must be stated here.

The loop at edge 6 is the slice's critical path, because a heavy hitter hits one entry in back-to-back cycles.
The read data arrives 218 ps after the edge (240 ps with the 10% derate of a typical-only model). Each source of
the old count, the read data and every write still in flight, has its own 31-bit saturating adder, and the
forwarding compare selects among the sums. The compare uses registered addresses only, so it settles while the
bank reads, and the read data passes the epoch check, one adder and the final select. The writes in flight are
those of edges 6 and 7, and the one at edge 7 covers the macro's read-during-write case, in which the bank returns
the old word.

Split window
~~~~~~~~~~~~

The table macros are single ported, so a split stalls the key stream for one cycle and writes in the lookup slot
that the stall frees. For a key taken at edge 0 the decision is registered at edge 11 and key_ready is low in
cycle 12, so no key is taken at edge 12 and no lookup samples the tables at edge 13. The write is sampled at
edge 13 instead. Keys taken at edges 0 to 11 sampled the tables at edges 1 to 12 and miss the new entry, and the
first key that can see it is the one taken at edge 13. The window is 13 cycles, of which 12 carry keys.

A key's lookup is 10 cycles older than its decision, so split control checks each key against every split decided
while the key was in flight, and corrects the way states of its lookup with those writes. This prevents a second
split from taking a way that an earlier split has just filled, and from stalling twice for one prefix.

Level slice
-----------

A slice holds one level's count-min sketch. Each of its SKETCH_ROWS rows has two 1R1W 128x64 banks, and each
64-bit word holds two entries of one epoch bit and a 31-bit count in 64-byte units. A row's 9-bit hash selects the
bank, the word and the entry, so a row has 512 entries. An entry whose epoch bit differs from the current epoch
reads as zero, and the slice rewrites its stale words in the pause as soon as its level's pass is over, so
every entry reads as zero in the next epoch.

The minimum of the rows after the update is compared with the split and report thresholds. Both flags are level
triggered. A slice flags every update whose estimate is at or above a threshold, because collisions in other rows
can lift a prefix's minimum past the threshold without any of its own updates crossing it.

SKETCH_ROWS trades accuracy for area only. Each row adds two banks (562 um2) and its own read-modify-write logic,
and the throughput and pipeline do not change.

Expansion tables and list
-------------------------

The /16 table is two 256x32 macros, and the /32 and /48 tables are two 256x64 macros each, one macro per way.
A table entry holds a valid bit, an epoch bit and the level's prefix bits, and each way has its own H3 hash. Each
table can hold 512 prefixes. The pause invalidates every entry that was not written or refreshed in the ending
epoch, and the table sweep reads and rewrites each of the 256 words in 512 cycles, in parallel with the merge.

The heavy-candidate list is two 256x128 macros, one per way, split into four regions of 64 sets, one per level, so
way w of set s in level L is word 64 L + s of macro w. A list word holds the prefix (64 bits), the epoch bit, the
report-pending bit, the estimate or conditioned count (31 bits) and the descendant sum (31 bits). The level is
given by the region. Each level also has a stash of four words in clock-gated flops.

Report requests go through a filter that remembers the last four prefixes queued for each level and is cleared at
each pause, then into an insert queue of two entries per level. The insert engine serves the levels in turn. An
insert takes 3 cycles (the read of both ways, the wait for the macro, the decision and write), and each move adds 2
cycles, so an insert that makes all four moves takes 11 cycles. The list is not on the key path, so an insert does
not stall a key.

The queue and the filter hold three requests per level besides the one in progress. In the burst of finding 4 of
*lachute design review*, 32 equal-rate flows under different /16 prefixes reach the report threshold at all four
levels within 32 cycles, 128 requests in all. The engine places about 11 of them in those cycles and 12 wait, and
the other 105 are dropped and counted. Because the flags are level triggered, each flow asks again with its next
flagged update, so at one insert per 3 cycles all 128 prefixes are listed within about 400 cycles while the flows
keep sending. A prefix whose last flagged updates all find the queue full is missed, and this stays an open
weakness.

Candidate list capacity
~~~~~~~~~~~~~~~~~~~~~~~

With one set index for both ways, 64 sets of two ways lose at least one heavy prefix in 21% of epochs at 20
prefixes and in 84% at 40. Each way therefore has its own hash, an insert may move up to four residents to their
other ways, and each level has a four-entry stash.

The loss with random hashing was simulated over 100,000 epochs for each load with this command:

::

   python3 tools/list_capacity.py

::

   list_capacity: 64 sets x 2 ways, 4 moves, stash 4, 100000 epochs, seed 1
   prefixes   epochs with a loss  loss rate  prefixes lost
         20                    0    0.0000%      0.000000%
         40                    0    0.0000%      0.000000%
         64                   92    0.0920%      0.001578%
        128               100000  100.0000%     13.762719%

The stated capacity is therefore 64 heavy prefixes per level, with a loss in 0.09% of epochs. Note that 92 events
leave a statistical uncertainty of about 0.01 points, so the figure is close to the 0.1% that the capacity was
chosen for. Every loss is counted in COUNTER[3]. The script places a new prefix in way 0 first and displaces the
way-0 resident, as the insert engine does, and it has no pending words, which take ways away from inserts when
the collector holds report_ready low.

Epoch-end pause
---------------

The epoch timer ends an epoch. key_ready drops, the key pipeline drains for 13 cycles, the table sweep starts, and
the list first empties its insert queue and then merges level by level from /64 up to /16. Each candidate is
queried in its slice for its final estimate, and the query result returns 9 cycles later. Its nearest held
ancestor is found with one read of both ways per level above it and updated with one write. When both
candidates of a set are resolved, the set is written back in one cycle with the conditioned counts and the
report-pending bits. Each slice is swept as soon as its level's pass no longer needs it.

The list port does one access per cycle, and it sets the length of each pass. For a level with n current
candidates (stash included), a pass scans 64 sets and two stash pairs and writes back 64 sets. Each candidate
below /16 also needs one read of both ways for every level above it and one write to its ancestor. At /16 the
pass is paced by the queries instead. The insert queue holds at most two requests per level, four more wait in
the filter and one may be in progress, and each can take 11 cycles against a full list.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Step
     - Cycles for n per level
     - n = 132
   * - drain the key pipeline
     - 13
     - 13
   * - empty the insert queue, 13 inserts of 11 cycles
     - 143
     - 143
   * - /64 pass: 128 set accesses, 3 reads and a write per candidate
     - 128 + 4n
     - 656
   * - /48 pass: 128 set accesses, 2 reads and a write per candidate
     - 128 + 3n
     - 524
   * - /32 pass: 128 set accesses, 1 read and a write per candidate
     - 128 + 2n
     - 392
   * - /16 pass: 64 set reads, one query per candidate
     - 64 + n
     - 196
   * - turn-around between passes, 4 x 15
     - 60
     - 60
   * - sweep of the /16 slice (128 words, all banks at once)
     - 140
     - 140
   * - total
     - 804 + 10n
     - 2,124

The pause stays within 2,048 cycles while no level holds more than 124 current candidates. At the stated
capacity of 64 per level it takes about 1,444 cycles. A full list, 128 ways and four stash entries in every level,
with a full insert queue, needs 2,124 cycles and overruns by 76. That needs more than 124 prefixes per level at
or above the report threshold in one epoch. At the default threshold (5% of the port's traffic in a 1 ms epoch)
at most 20 prefixes per level can reach it, but a REPORT_THRESHOLD below about 0.8% of an epoch's traffic can
reach the overrun. This stays an open point until the pause run measures the merge. The table sweep (512 cycles)
and the sweeps of the /64, /48 and /32 slices run in parallel with the passes and add nothing.

Report stream
~~~~~~~~~~~~~

The merge never waits for report_ready. A streamer sends the pending words through the pause and into the next
epoch, using only the list cycles that the merge and the inserts leave free, and writes each word empty when its
record leaves. An insert does not take a pending word, and the next merge skips them. A collector that holds
report_ready low therefore delays reports and may cost candidates and whole epochs of records, which are counted,
but it does not lengthen the pause. The order of records and markers is given in *lachute ports and registers*,
section Report stream.

Clock-domain crossings
----------------------

Configuration moves from the ring domain to the core as one 94-bit image held in clock-gated flops, by a
four-phase request and acknowledge through two-stage synchronisers. The core copies the image on the synchronised
request and loads it into its active copy at the next epoch start. The core's synchronised reset also crosses
into the ring domain, and while the ring side sees it asserted it keeps a transfer pending, so the image is sent
again once the core runs. Counters move the other way as a snapshot, by the same handshake, into a bank that is
stable while the ring reads it. STATUS bit 2 crosses through a synchroniser. Nothing else crosses.

Memories
--------

All 40 macros come from the ASAP7 platform of the installed flow. Each sits behind a wrapper module and has a
behavioural model written for the project with the LEF's pin names, because the shipped models have other ports,
none, or OR new data into the word. The Liberty files are typical only, so their timing is derated by 10% and
every figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 20 12 8 14 16

   * - Use
     - Macro
     - Ports
     - Count
     - Size, um
     - Place
   * - sketch banks
     - fakeregfile_128x64
     - 1R1W
     - 32
     - 8.36 x 33.6
     - slices
   * - /16 table
     - fakeram7_256x32
     - 1RW
     - 2
     - 8.36 x 42.0
     - spine, west
   * - /32 and /48 tables
     - fakeram_256x64
     - 1RW
     - 4
     - 16.72 x 42.0
     - spine, west
   * - candidate list
     - fakeram_256x128
     - 1RW
     - 2
     - 16.72 x 84.0
     - spine, east

Every macro has its signal pins on its west edge in M4 and blocks M1 to M4, so signal and power routes cross
macros on M5 and above.

Floorplan
---------

The top is a rectangle with the four slices in a 2x2 arrangement around a horizontal spine that runs from the
west edge to the east edge. The spine holds the top logic and its eight macros. The north and south slice pairs
each stand with a vertical channel of 10 um between them, and the slices abut the spine with a 2 um halo. Top
signals cross the slices only on M7, which is vertical, so every east-west route stays in the spine.

::

   +-----------+--+-----------+   north edge: report pins over the north channel
   | u_slice16 |  | u_slice32 |
   |  NW, R0   |  |  NE, MY   |
   +-----------+--+-----------+
   | tables | lookup split merge | list |   spine: key pins west, ECO report pins east
   +-----------+--+-----------+
   | u_slice48 |  | u_slice64 |
   |  SW, MX   |  |  SE, R180 |
   +-----------+--+-----------+   south edge: clk and ring pins

Outlines
~~~~~~~~

Utilisation is standard cells (taps included, fill and decap excluded) plus macros, over the core area, measured
on the routed slice. It must lie between 52% and 54%. Cell area grows by 8% to 24% from the scan netlist to the
routed design on this platform, so the slice outline is set from the first routed slice as (routed cell area with
taps + macro area) / 0.53, and the top outline is derived from it. The figures below are first estimates and stay
estimates until then.

The slice's width is set by its four bank pairs along the edge away from the pins. Each pair is 16.72 um of
macros with about 13 um of the row's read-modify-write logic between the two banks, which gives about 121 um. The
height follows from the area. The spine's height is set by the 84 um list macros standing upright, plus 6 um on
each side for their halo and power straps.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Item
     - First estimate
   * - slice cells
     - 22,000, about 2,900 um2 (0.13 um2 per cell)
   * - slice cells, measured at the first synthesis
     - **to be filled in from the first synthesis**
   * - slice macros
     - 8 x 8.36 x 33.6 um = 2,247 um2
   * - slice core at 53%, from synthesis
     - (2,900 + 2,247) / 0.53 = 9,710 um2
   * - slice core at 53%, routed (cells +16%, taps 70 um2)
     - (3,364 + 70 + 2,247) / 0.53 = 10,720 um2, range 10,280 to 11,160
   * - slice outline
     - 121 x 89 um
   * - top cells
     - 16,000, about 2,100 um2
   * - top cells, measured at the first synthesis
     - **to be filled in from the first synthesis**
   * - spine macros
     - 2 x 351 + 4 x 702 + 2 x 1,404 = 6,320 um2
   * - spine
     - 252 x 96 um
   * - die
     - (2 x 121 + 10) x (2 x 89 + 2 x 2 + 96) = 252 x 278 um, 70,060 um2

The spine is sparsely filled. Its 24,190 um2 hold 6,320 um2 of macros and about 2,500 um2 of routed cells, so its
size is set by the slices and the list macros, not by its logic.

Placement
~~~~~~~~~

Inside a slice the eight banks stand along the edge away from the pins in four pairs, one pair per row. The two
banks of a pair are mirrored (the west one MY, the east one R0) so that their pins face each other across the
row's read-modify-write logic. The hash, minimum, compare and command registers fill the band between the banks
and the pin edge, with the command and estimate registers next to the pin cluster.

Every slice pin sits in one cluster at the end of the spine-facing edge next to the central channel, with clk in
the middle of the cluster. A slice has about 185 signal pins. The four orientations bring all four clusters
within about 25 um of the die's vertical centre line, beside the lookup and split logic and clear of the spine's
macros.

In the spine the six table macros stand in two rows of three (41.8 x 84 um together) at the west end, mirrored
(MY) so that their pins face the lookup logic. The two list macros stand at the east end in R0, with their pins
towards the merge engine. The lookup, split control and the fan-out and estimate registers of the four slices
sit in the middle of the spine under the four pin clusters. The ring node and register file sit at the south
centre, and the report registers in the north strip of the spine at the foot of the north channel.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Pins
     - Edge
     - Position
   * - key_valid, key_ready, key_data, key_len (80)
     - west
     - within the spine's 96 um
   * - report_valid, report_ready, report_data (101)
     - north
     - centred on the north channel, routed north on M7
   * - report pins in the ECO revision
     - east
     - within the spine's north half
   * - clk
     - south
     - centre, at the foot of the south channel
   * - ring_clk, ring_rst_n, ring_in, ring_out, ring_ready, ring_node_id (103)
     - south
     - beside clk
   * - rst_n, scan_en, scan_in, scan_out (66)
     - south
     - beside the ring pins

The report registers stand about 95 um from the north pins. In the ECO revision the route runs east along the
spine and over the list macros on M5 to M7 to the east edge, about 126 um in x and up to 40 um in y. No repeater
can be placed over the last 38 um, where the list macros stand.

Clocks
------

The clock pin is at the middle of the south edge. The top tree climbs the south channel to the centre of the
spine, where the four slice clock pins lie within about 30 um, and branches east and west to the spine logic.
SRAM clock pins hang on the register tree. Clock gates are the ASAP7 ICG cell behind the clock_gate wrapper, with
the test enable on scan_en.

The targets are an insertion delay of at most 595 ps from the block clock pin to every flop and macro pin, and a
skew of at most 100 ps, both measured flat across the hierarchy at the slow corner. They are shared out as
follows.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Part
     - Budget
   * - top clock pin to each slice clock pin
     - at most 300 ps, the four within 10 ps of each other
   * - slice clock pin to every sink in the slice
     - at most 250 ps, skew at most 60 ps
   * - top clock pin to every spine sink
     - inside the slices' sink window, widened to 100 ps
   * - margin on insertion delay
     - 45 ps

The ring_clk tree serves only the ring node, the register file and the ring halves of the crossings at the south
centre. It is held to the same insertion and skew targets, measured from the ring_clk pin.

Timing budgets
--------------

Core port budgets are given against the mean clock arrival at the port registers, with a 5% OCV derate and
uncertainties of 28 ps for setup and 8 ps for hold. Setup is checked at SS (0.63 V, 100 C) and hold at FF. The
time left inside the block is the period less the budget and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 34 16 18 16 16

   * - Ports
     - Budget
     - Left inside
     - ECO budget
     - ECO left
   * - key_* inputs
     - 377 ps
     - 538 ps
     - 490 ps
     - 425 ps
   * - report_ready to the hold enables
     - 377 ps
     - 538 ps
     - 490 ps
     - 425 ps
   * - report_valid, report_data
     - 424 ps
     - 491 ps
     - 519 ps
     - 396 ps
   * - ring_* (10 ns)
     - 5 ns
     - 4.97 ns
     - 5 ns
     - 4.97 ns
   * - scan, key and report ports in shift mode (10 ns)
     - 5 ns
     - 4.97 ns
     - 5 ns
     - 4.97 ns

report_ready drives the hold enables of about 200 flops (the output record, the skid record and their valid
bits), so its buffer tree must fit in 538 ps, or 425 ps in the ECO revision.

Crossings and the asynchronous resets carry set_max_delay of one core period with set_false_path -hold. The only
other exception is a false path to scan_out in func mode, where the chains do not shift.

Synthesis maps to LVT, and flops and the clock tree stay LVT. Timing repair may use SLVT on critical paths up to
25% of the cells, and RVT serves hold buffers and leakage recovery.

Slice boundary
~~~~~~~~~~~~~~

The slice boundary is registered on both sides. The slice's own constraints give the slice 45% of the period and
the top 55%, against the mean clock arrival. The slice's constraints carry the setup uncertainty, so it is taken
from the slice's share.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Path
     - Top
     - Slice
   * - spine register to slice input register
     - clock to slice pin, 519 ps
     - pin to register, 424 ps less 28 ps = 396 ps
   * - slice output register to spine register
     - slice pin to register, 519 ps
     - clock to pin, 424 ps less 28 ps = 396 ps
   * - slice SDC
     -
     - input and output delays of 519 ps

The real paths are a clock-to-output, 10 to 30 um of wire and a setup, so both sides keep several hundred
picoseconds for the skew between the slice tree and the spine tree. The same short paths need hold buffers
wherever that skew exceeds the clock-to-output.

Power and IR drop
-----------------

Slices have M1 and M2 rails, M5 vertical and M6 horizontal straps, and their supply pins on M6. The top has rails
and M5 and M6 straps in the spine, and M7 vertical straps over the whole die at about a 10 um pitch, which join
the slices' M6 straps at every crossing. The block's supply pins are its M7 straps. The chip grid is assumed to
feed them from M8 straps at a 40 um pitch, and the top's IR run lists those crossing points as its sources.

The static IR limit of 3% per rail is shared out between the levels, because their drops add: 2.0% for the top,
up to the slice pins, and 1.0% inside a slice. At the 0.70 V of the typical corner, where the IR check runs, that
is 14 mV and 7 mV. The slice's own IR run is fed only where the top's M7 straps cross its M6 straps. The drop along
M6 between feeds grows with the square of their spacing, so the 0.5% seen at a 40 um spacing falls to about 0.03%
at 10 um.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro power (estimates)
     - Each
     - Count
     - Total
   * - fakeregfile_128x64
     - 1.2 mW
     - 32
     - 38.4 mW
   * - fakeram7_256x32
     - 0.9 mW
     - 2
     - 1.8 mW
   * - fakeram_256x64
     - 1.4 mW
     - 4
     - 5.6 mW
   * - fakeram_256x128
     - 2.5 mW
     - 2
     - 5.0 mW

A slice's macros draw 9.6 mW (13.7 mA at 0.70 V) and the spine's 12.4 mW. The logic power comes from the sustained
workload's activity on the final netlist and is pending.

Resets
------

Every flop has a synchronous reset or none, because ASAP7 scan flops have no asynchronous reset. rst_n and
ring_rst_n each pass through a two-stage synchroniser in their own domain. The core's synchronised reset goes to
the slices through one register in the spine and one more at the slice pins, so it is timed as data. The core's
synchronised reset also crosses into the ring domain through a third synchroniser. Each side of every crossing
resets its own half.

What each reset does
~~~~~~~~~~~~~~~~~~~~

A core reset alone clears the key path, the epoch control, the report stream and the counters, and invalidates the
core's copy of the configuration. After its release the block waits 3 cycles for the slices to leave reset, then
clears every sketch word, table word and list word and the stashes, and waits for one whole configuration image.
key_ready rises when both are done, with the image in force from epoch 0. The ring node, the register file, the
ring half of each crossing and the held snapshot keep their state, and the ring carries on.

A ring reset alone restores the register defaults, clears the ring node and the ring halves of the crossings and
marks the snapshot invalid. The ring side then sends the default image, which takes effect in the core at the next
epoch start. Keys and reports carry on.

Minimum lengths
~~~~~~~~~~~~~~~

A synchroniser can miss the first edge after an assertion and resolve the first edge after a release early, so
the synchronised reset is asserted for at least the pin's length less two periods of its clock. It must then be
sampled low at one edge at least, which every synchronous reset needs, and that also clears every pipeline
because every valid bit has a reset.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - Reset
     - What sets the length
     - Minimum
   * - rst_n
     - The ring side must sample the core's synchronised reset low at one ring_clk edge with margin, or it does not
       send the image again and key_ready stays low. That needs 2 ring_clk periods of synchronised reset, and
       the pin must add 2 clk periods for its own synchroniser, 21.9 ns in all. Every core flop needs only one
       edge.
     - 32 clk periods (30.2 ns)
   * - ring_rst_n
     - Every ring flop needs one edge of synchronised reset, which takes just over 2 ring_clk periods at the pin.
       The handshakes add nothing, because a transfer starts only after the other side's acknowledge is seen
       low.
     - 3 ring_clk periods (30 ns)

The slices see the core reset two cycles later and for the same length. Both minimums assume that both clocks
run. A core reset while ring_clk is stopped leaves key_ready low until ring_clk runs.

Release to key_ready
~~~~~~~~~~~~~~~~~~~~

After rst_n rises, the core's flops see the release at the third or fourth edge. From there the block waits 3
cycles for the slices and issues the clear in one cycle. The table clear then writes 256 words, and the list clear
starts one cycle later, writes its 256 words and is registered once more, so key_ready rises 2 cycles after the
table clear ends. This gives 4 + 3 + 1 + 256 + 2 = 266 cycles. The slices clear their 128 words per bank in the
same time. In parallel, the ring side sees the release within 3 ring_clk edges, raises its request at the next
edge, and the core copies the image within 4 clk cycles, about 47 ns or 50 cycles after rst_n rises. The clear
therefore sets the time, and the limits below keep a margin of 14 cycles.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - key_ready rises at the latest
   * - core reset alone, or both with rst_n released last
     - 280 clk cycles (264 ns) after rst_n rises
   * - both, with ring_rst_n released last
     - 280 clk cycles after rst_n rises, or 60 clk cycles after ring_rst_n rises, whichever is later

Ports in reset
~~~~~~~~~~~~~~

No port takes a transfer while the logic behind it is in reset. key_ready and report_valid are registers that are
cleared at the first edge at which the core's synchronised reset is asserted, together with the intake and report
registers. A key offered in the cycle before that edge meets the reset at the same edge and is discarded with the
rest of the core's state. ring_ready falls at the first ring_clk edge of the node's synchronised reset, and the
controller keeps the ring idle from the assertion of ring_rst_n until ring_ready is high again. The port rules in
each case are given in *lachute ports and registers*, section Resets at the ports.

Scan
----

Full scan. Flops are swapped to SDFH cells and stitched by location by the project's own scripts. Each slice has
four chains, and the top passes each slice chain to a port of its own and adds its own chains so that no top chain
is longer than the longest slice chain. The ring-clock flops form one chain of their own, so no chain changes
clock and no lockup latch is needed. A scan-shift simulation flushes every chain.

ECO revision
------------

The ECO moves the report pins to the east edge and raises the key input delay to 490 ps and the report output
delay to 519 ps. It is a script on the routed base database. It moves the pins, reroutes the report nets along
the spine and resizes or adds buffers only where the new budgets need them. It keeps the clock tree, the slices,
the flops and their places, and the RTL, so the frozen RTL and scripts still rebuild the base.

About 140 um of report route needs a port buffer for each of the 101 pins and one or two repeaters per net, 200 to
300 instances in all. The limit is 4% of the top's instances, about 640 of 16,000 cells before the tree and
repair, and the measured count is pending. Every sink's clock arrival must stay within 5 ps of the base, and the
ECO database is proved equivalent to the frozen RTL.

Verification
------------

The reference model (Python) and this specification come before the RTL. The self-checking testbench runs under
Verilator, and it is written from *lachute ports and registers* by someone other than the RTL's author. It has
these runs.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Checks
   * - ``+test=directed``
     - the directed cases of the reference model, record by record
   * - ``+test=collisions``
     - a prefix lifted over both thresholds by collisions alone is expanded and reported
   * - ``+test=splits``
     - the 13-cycle split window, and splits into one table set within the window
   * - ``+test=pause``
     - report_ready low through the whole pause and random afterwards, a pause of at most 2,048 cycles and
       exactly-once delivery
   * - ``+test=capacity``
     - 64 heavy prefixes in one level, the insert burst, and the loss counters beyond the capacity
   * - ``+test=config``
     - thresholds and epoch length changed in mid-epoch take effect at the next epoch start
   * - ``+test=saturation``
     - counts near 2^31 through three levels, and saturated prefixes always reported
   * - ``+test=ring``
     - frames for this node and others, reads after writes, ring_ready
   * - ``+test=resets``
     - each reset alone and both together in mid-traffic, at the minimum lengths, from a random state, in each
       cycle of a configuration transfer, and an access in the first cycle after each reset
   * - ``+test=review``
     - the dropped insert request, the report order across two waiting epochs, and a record held across a pause
   * - ``+test=workload``
     - sustained traffic, printing ``FIGURE keys_per_cycle`` and ``FIGURE keys_per_free_cycle``

The top's goals are a bench_keys_per_free_cycle of 1.0 and at least 595 Mpps at the signed-off period. None of
these runs, and no synthesis, layout or sign-off run, has been made yet, so every measured figure is pending.
