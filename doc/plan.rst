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
can lift a prefix's minimum past the threshold without any of its own updates crossing it. The estimate and both
flags leave the slice pins exactly 5 edges after the command is registered there, for updates and queries alike.

A sweep or a clear starts a sequencer in the slice that walks the 128 words of both banks of every row. A sweep
reads each word and rewrites every entry whose epoch bit differs from the command's, giving it that bit and a count
of zero. A clear writes every entry in the same way without reading. slice_busy is high for 131 cycles from the
edge after the command is registered. A command that reaches the slice while the sequencer runs is dropped, so the
top sends nothing to a busy slice. rst_n is registered at the slice pins like every other input, and it clears the
valid bits of the pipeline and the sequencer but not the banks.

SKETCH_ROWS trades accuracy for area only. Each row adds two banks (562 um2) and its own read-modify-write logic,
the minimum of the rows grows with the number of row pairs, and the throughput and pipeline do not change.
Section Size gives the figures.

Expansion tables and list
-------------------------

The /16 table is two 256x32 macros, and the /32 and /48 tables are two 256x64 macros each, one macro per way.
A table entry holds a valid bit, an epoch bit and the level's prefix bits, and each way has its own H3 hash. Each
table can hold 512 prefixes. The pause invalidates every entry that was not written or refreshed in the ending
epoch, and the table sweep reads and rewrites each of the 256 words in 512 cycles, in parallel with the merge.

The heavy-candidate list is two 256x128 macros, one per way, split into four regions of 64 sets, one per level, so
way w of set s in level L is word 64 L + s of macro w. The level is given by the region. Each level also has a
stash of four words in clock-gated flops, which keep only the prefix bits of their level. Every word of the ways
and the stash has this format.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Bits
     - Live word
     - Pending word
   * - [127:64]
     - prefix, zero below the level
     - prefix, zero below the level
   * - [63]
     - epoch bit of the last insert or merge
     - epoch bit of the merged epoch
   * - [62]
     - 0
     - 1
   * - [61:31]
     - estimate
     - conditioned count, at least 1
   * - [30:0]
     - descendant sum, saturating at 2^31 - 1
     - final estimate, all ones when saturated

A word whose estimate field is zero is empty. A live word is current when its epoch bit equals the epoch bit in
force and stale otherwise. A pending word waits for the report streamer, and inserts, lookups and the merge all
pass over it.

Report requests
~~~~~~~~~~~~~~~

Split control registers the report requests of a key at edge 11: a flag for each level whose estimate reached the
report threshold, the key, and for /32, /48 and /64 the table word that held the prefix's parent at the key's
lookup (way and address, 9 bits), with a bit that is set when a split has given that word to another prefix since
the lookup. A request filter keeps a name for every prefix that each level has taken in the epoch, and it
lets a level take at most 64 prefixes, which is the list's stated capacity. A /16 is named by its 16 bits. A longer prefix is named by its
parent's table word and its own last 16 bits, 25 bits in all, and the name is exact for as long as the word holds
that parent. In the cycle after a request is registered it is compared with every name of its level. A request
whose name is found is a repeat and is dropped without counting. Any other request is taken and its name is
recorded, or it is refused and counted in COUNTER[6] when 64 prefixes of its level already count. The names are forgotten when the merge begins.

A table word changes its prefix only when a split writes another prefix over a stale entry. A split of a prefix
whose own entry is stale writes over that entry, so a parent keeps its word for the rest of the epoch once it is
in the table. When a split gives a word to another prefix, the filter removes every name of the level below whose
parent is that word, in the cycle after the decision. Keys whose lookups read the word before the write carry
the old parent for up to 11 more cycles. Their requests are taken but not recorded, because their names could
already belong to a child of the new prefix. The first key that reads the new prefix reaches the filter 13 cycles
after the decision, when the old names are gone. A recorded name therefore always means the prefix that was taken
under it, and a request is dropped as a repeat only when its prefix has already been taken at its level in the
epoch.

A prefix can be taken more than once: by the requests in flight across such a write, and when a parent that lost
its word is split again into another word, which gives its children new names. The insert engine finds the second
copy already current in the list and passes its level back to the filter, which takes it off the level's count, so
that a prefix counts against the 64 once, whether it waits, is listed or was lost by the insert.

The levels taken from one key leave the filter as one row, the key with a flag for each level, and the row is
written into the request queue in the next cycle. The queue is a 256x64 macro for the keys, with the flags in
flops beside it. At most 64 prefixes of a level count at any time and every row in the queue holds at least
one waiting request, so the queue never holds more than 256 rows. A new row goes straight into a fetch register
when that is free and into the macro otherwise, and the macro is read in order, in cycles without a new row. The
fetch register passes its row to a front register, where the list sets of all four levels are hashed, and the row's
requests go to the insert engine one at a time from /16 down. A burst of new prefixes writes the macro in every
cycle, so without the path past the macro the engine would wait for the burst to end; with it the engine takes the
newest rows while the older ones wait, and the order of rows is free.

Every prefix that raises the report flag at a level in an epoch therefore reaches the insert engine unless 64
prefixes of its level already count, which is counted in COUNTER[6]. The insert itself can still lose a prefix
when both of its ways and the stash are taken, which is counted in COUNTER[3]. Both are losses beyond the list's
stated capacity.

Inserts
~~~~~~~

The insert engine takes the request at the head of the queue into a front register as soon as that register is
free, and from there one request at a time moves on to the decision. An insert of prefix P takes 3 cycles (the read
of both ways, the wait for the macro, the decision and write). The engine reads both ways for the front request in
the wait cycle of the request ahead of it when the two are in different levels and the report streamer does not ask
for that cycle. The two requests then touch different list regions and different stash entries, so the early read
cannot miss a write of the first one. When the first request decides without a relocation, the second decides in the
next cycle, so two requests take 4 cycles. When the first one starts a relocation, the early read is discarded and
repeated after the relocation chain ends. Two requests of one level are paired in the same way when their sets
differ in both ways, and the early read is repeated when the first one writes the level's stash. At the epoch end
the engine takes that cycle even when the streamer asks for it.

1. A live copy of P in way 0, then in way 1, then in the stash, is kept. When that copy is stale it is refreshed
   in place with the current epoch bit, the report threshold as its estimate and a descendant sum of zero.
2. Otherwise P goes into a free way, way 0 first. A way is free when it is empty, or stale and not pending.
3. Otherwise P displaces the resident of way 0, or of way 1 when way 0 is pending. The displaced resident moves to
   its other way, where it can displace the next one, for at most four relocations of 2 cycles each. A chain also
   ends at a pending word. The resident displaced by the fourth move is left over, even when its other way is
   free.
4. The resident left over, or P itself when both ways are pending, goes into the first free stash entry of the
   level, or is lost and counted.

An insert that makes all four relocations takes 11 cycles. The list is not on the key path, so an insert never
stalls a key.

A new word also gets the report threshold in force as its estimate, which marks it live. The merge writes the final
estimate over it before anything reads the field, so the requests carry no estimate.

At the epoch end the engine inserts the requests that still wait before the merge begins, for at most 580 cycles
from merge_start. It then takes no more requests, finishes the insert in progress and the one in its front
register, and the merge begins. A request still in the queue then is dropped and counted in COUNTER[6], so that
the pause stays within its limit whatever waits (section Epoch-end pause).

In the burst of finding 4 of *lachute design review*, 32 equal-rate flows under different /16 prefixes reach the
report threshold at all four levels within 32 cycles, 128 requests in all. Each flow is taken once at each level,
in 32 rows, and its later requests are repeats. The engine inserts the 128 requests at two every four cycles, in
about 260 cycles, and none is lost.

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

The epoch timer ends an epoch. key_ready drops, and merge_start follows 13 cycles later, when the split write
of the last key taken has landed. The table sweep starts in the same cycle and reads and rewrites the 256 words of
every table in 512 cycles. The list first inserts what waits in its request queue and then merges level by level
from /64 up to /16, using the report threshold latched at merge_start.

A pass reads the 64 sets and the two stash pairs of its level. Every word that is current, live and not pending
is a candidate, and every stale live word is written empty. Each candidate is queried in its slice for its final
estimate E, and the result returns 9 cycles after the query. The conditioned count is C = max(E - D, 0), where D
is the descendant sum, and the candidate is reported when C reaches the threshold or E is saturated. Below /16 the
ancestors are then looked up with one read of both ways and a compare of the stash for every level above, and the
nearest current one found has its sum raised by E for a reported candidate or by D for one that is not, with one
write. When both words of
a set are resolved, the set is written back in one cycle. A reported candidate becomes a pending word, and one
that is not keeps E as its estimate. A slice is swept as soon as its level's pass has received its last query
result.

The list port does one access per cycle, and it sets the length of each pass. A pass scans at most one set or
stash pair every other cycle and writes back every set that holds a candidate or a stale word, about 130 port
cycles, and each candidate at level L (0 for /16) adds L ancestor reads and one write. The /16 pass needs no
ancestor search and is paced by the scan and the queries instead. The drain of the request queue takes at most
580 cycles, and then the insert in the front register and the one in progress finish, each in at most 11 cycles
against a full list. At most 64 prefixes of a level are listed in an epoch, and only the words that they wrote or
refreshed are candidates, so n is at most 64.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Step
     - Cycles for n per level
     - Longest measured at n = 64
   * - drain the key pipeline
     - 13
     - 14
   * - drain the request queue, and two inserts of 11 cycles
     - at most 580 + 22
     - 602
   * - /64 pass
     - about 130 + 4n
     - 414
   * - /48 pass
     - about 130 + 3n
     - 364
   * - /32 pass
     - about 130 + 2n
     - 324
   * - /16 pass
     - about 36 + n, at least 132
     - 185
   * - sweep of the /16 slice after its last query result
     - about 135
     - 140
   * - sum of the steps
     -
     - 2,043

The passes take longer than the count gives, because the queries and the ancestor reads do not fill every port
cycle. The measured column gives the longest of each step in ``make list-test``, whose cases hold 64 prefixes a
level with the largest backlog that the key stream can leave at merge_start, on crowded and on random sets, and
report_ready low through the pause. The drain limit is the room that those passes leave. Over ten simulator
seeds the longest pause was 1,949 cycles and the longest drain 591. With 225 requests waiting at merge_start the
random sets drained in 476 to 538 cycles and dropped nothing, while sets crowded on purpose dropped 55 to 78
requests at the limit, each counted. ``make list-test`` fails when any pause exceeds 2,048 cycles, a request is
lost without being counted, or a case on random sets drops a request.

The table sweep and the sweeps of the /64, /48 and /32 slices run in parallel with the passes and add nothing. The
longest pause of the testbench's pause run is given under Verification.

Report stream
~~~~~~~~~~~~~

The merge never waits for report_ready. A streamer walks the list level by level from /64 and sends the pending
words of the oldest waiting epoch through the pause and into the next epoch. It reads a newly merged level only
once that level's pass is over, and it uses only the list cycles that the merge and the inserts leave free. Each
record goes into a two-record buffer ahead of the output registers, and the word is written empty in the next free
list cycle. An insert does not take a pending word, and the next merge skips them. A collector that holds
report_ready low therefore delays reports and may cost candidates and whole epochs of records, which are counted,
but it does not lengthen the pause.

An epoch waits from its merge_start until its end-of-epoch marker has entered the buffer. When a merge starts
while two epochs are already waiting, the merge runs as usual but marks no word pending, counts each record it
would have sent in COUNTER[7], and the streamer sends only its marker in turn. The order of records and markers
is given in *lachute ports and registers*, section Report stream.

Clock-domain crossings
----------------------

Configuration moves from the ring domain to the core as one 94-bit image held in clock-gated flops, by a
four-phase request and acknowledge through two-stage synchronisers. A write to any of the three configuration
registers, even of the value already there, marks a transfer pending, and a transfer starts only when the
previous request and acknowledge are both low again. The core copies the image on the synchronised request and
loads it into its active copy at the next epoch start. The core's synchronised reset also crosses into the ring
domain, and while the ring side sees it asserted it keeps a transfer pending, so the image is sent again once the
core runs.

Counters move the other way as a snapshot, by the same handshake, into a clock-gated bank of nine words that has no
reset. The core writes the bank only on the request of a snapshot, before its acknowledge, and COUNTER reads
return 0 until the ring side has seen that acknowledge, so the ring side reads the bank without a synchroniser.
STATUS bit 2 crosses through a synchroniser. Nothing else crosses.

Memories
--------

All 41 macros come from the ASAP7 platform of the installed flow. Each sits behind a wrapper module and has a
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
   * - request queue
     - fakeram_256x64
     - 1RW
     - 1
     - 16.72 x 42.0
     - spine, west of the list
   * - candidate list
     - fakeram_256x128
     - 1RW
     - 2
     - 16.72 x 84.0
     - spine, east

Every macro has its signal pins on its west edge in M4 and blocks M1 to M4, so signal and power routes cross
macros on M5 and above.

Size
----

The requirements and the first plan put the block at about 104,000 cells, from estimates of 22,000 cells per slice
and 16,000 for the top. The first synthesis of the RTL gives about a third of that in each slice and almost three
times as much in the top, where the candidate list takes about 34,000 cells. The RTL implements the function
specified here and no more, so no logic was added to reach the planned size and none was left out to stay near
it. The planned size is therefore corrected to about 73,500 cells before mapping.

The request filter, which replaced a four-entry filter and a one-entry queue per level after release 1.1, holds
64 names a level in 5,824 flops behind one clock gate a level, with a compare of every name in every cycle. The
request queue adds a 256x64 macro and 1,024 flops of level flags.

.. list-table::
   :header-rows: 1
   :widths: 34 18 12 24 12

   * - Level
     - Generic cells
     - Flops
     - Mapped cells
     - Macros
   * - slice
     - 7,417
     - 616
     - 6,788
     - 8
   * - top without the slices
     - 74,934
     - 16,522
     - 87,603
     - 9
   * - block, four slices and the top
     - 104,602
     - 18,986
     - 4 x 6,788 + 87,603 = 114,755
     - 41

Generic cells are the internal gates of a Yosys ``synth`` run of the RTL with the macros and the slices as black
boxes, before mapping, scan insertion, the clock tree and repair, so they measure size and are not the count as
placed. The slice's mapped cells are those of the release 1.1 synthesis, and the top's those of the flow's synthesis
with the request filter and queue (run 025).

.. list-table::
   :header-rows: 1
   :widths: 46 18 12

   * - Largest units of the top
     - Generic cells
     - Flops
   * - request filter, 64 names a level
     - 32,366
     - 6,276
   * - request queue, without its macro
     - 4,481
     - 1,278
   * - merge engine
     - 14,720
     - 3,168
   * - list port and read multiplexers
     - 6,157
     - 313
   * - insert engine
     - 5,969
     - 263
   * - split control and its write history
     - 4,410
     - 1,214
   * - stash, 16 words
     - 1,664
     - 1,664

SKETCH_ROWS sets the number of rows in every slice, and with it the macro count, because each row has two banks in
each of the four slices. A row adds about 1,160 to 1,210 cells and 95 flops, and the minimum of the rows takes
1,587, 2,442 and 3,475 cells for 3, 4 and 5 rows. The top does not change.

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 16 16 20

   * - SKETCH_ROWS
     - Slice cells
     - Slice flops
     - Banks per slice
     - Macros
     - Block cells
   * - 3
     - 5,351
     - 521
     - 6
     - 33
     - 4 x 5,351 + 74,934 = 96,338
   * - 4
     - 7,417
     - 616
     - 8
     - 41
     - 4 x 7,417 + 74,934 = 104,602
   * - 5
     - 9,619
     - 711
     - 10
     - 49
     - 4 x 9,619 + 74,934 = 113,410

The block keeps 4 rows, which give the requirements' 40 macros in the slices and the table and list macros, and
the request queue's macro is one more.

Floorplan
---------

The top is a rectangle with the four slices in a 2x2 arrangement around a horizontal spine that runs from the
west edge to the east edge. The spine holds the top logic and its nine macros. The north and south slice pairs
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
routed design on this platform, so the slice outline is set again from the first routed slice as (routed cell
area with taps + macro area) / 0.53, and the top outline is derived from it. Until then the flow uses the first
outline below, derived from the first synthesis.

The slice's width is set by its four bank pairs along the edge away from the pins. Each pair is 16.72 um of
macros with a channel of 12 um for the row's read-modify-write logic, which gives 114.9 um. The height follows
from the area. The spine's height is set by the area of the top's cells, which is now larger than the 84 um list
macros standing upright would need.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Item
     - First outline
   * - slice cells, first synthesis
     - 6,831 cells, 840 um2
   * - slice cells after the swap of 616 flops to SDFH
     - 840 + 616 x 0.073 = 885 um2
   * - slice macros
     - 8 x 8.36 x 33.6 um = 2,247 um2
   * - slice core
     - 115.1 x 54.5 um (202 rows) = 6,279 um2
   * - routed slice utilisation before taps, cells +16%
     - (1,027 + 2,247) / 6,279 = 52.1%, range 51.0% to 53.3% for +8% to +24%
   * - slice die
     - 117.3 x 56.7 um
   * - top cells after the scan swap, first synthesis in the flow
     - about 8,300 um2, 9,650 um2 grown by 16%
   * - top mapped cell count
     - 60,977 (release 1.1)
   * - spine macros
     - 2 x 351 + 5 x 702 + 2 x 1,404 = 7,022 um2, the request queue's included
   * - spine
     - 244.7 x 116.1 um (430 rows), of which 2 um on each side are the slice halo
   * - die
     - (2 x 117.3 + 10.1 + 2 x 1.08) x (2 x 56.7 + 116.1 + 2 x 1.08) = 246.9 x 231.7 um

The spine is no longer sparse. Its macros and their halos leave about 16,900 um2, and the top's placed cells
(12,727 um2 with the request filter and queue, run 025) fill about 75% of it, so the spine's height is set by its
logic.

The first routed slice (runs record *Slice: routed to GDS and signed off whole*) gives the outline its final
derivation. Its routed cells take 1,030.3 um2 and its taps 39.1 um2, so with the banks' 2,247.2 um2 it fills
52.82% of the 6,279.1 um2 core, inside the window of 52% to 54%.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Item
     - Routed slice
   * - core for 53%
     - (1,030.3 + 39.1 + 2,247.2) / 0.53 = 6,257.6 um2
   * - outline for 53% at the present aspect ratio
     - 116.856 x 56.70 um die (2,164 sites, 210 rows), 53.0%
   * - outline as built
     - 117.288 x 56.70 um die, 52.82%
   * - top die that follows from the derived slice
     - 246.0 x 231.7 um, 0.86 um narrower than built

The built outline lies inside the window, and the derived one differs by two sites on each side, so the built
outline stands. It is frozen with the RTL.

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
towards the merge engine, and the request queue macro stands west of them in R0, centred in the spine, between the
request filter and the insert engine. The lookup, split control and the fan-out and estimate registers of the four slices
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
     - within the spine's 116 um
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
   * - rst_n, scan_en, scan_in, scan_out (194)
     - south
     - beside the ring pins

The report registers stand about 59 um from the north pins, the height of a north slice and its halo. In the ECO
revision the route runs east along the spine and over the list macros on M5 to M7 to the east edge, about 123 um
in x and up to 40 um in y. No repeater can be placed over the last 38 um, where the list macros stand.

Clocks
------

The clock pin is at the middle of the south edge. The top tree climbs the south channel to the centre of the
spine, where the four slice clock pins lie within about 30 um, and branches east and west to the spine logic.
SRAM clock pins hang on the register tree. Clock gates are the ASAP7 ICG cell behind the clock_gate wrapper, with
the test enable on scan_en.

The targets are an insertion delay of at most 595 ps from the block clock pin to every flop and macro pin, and a
skew of at most 100 ps, both measured flat across the hierarchy. They are shared out as follows.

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

The ECO may move any sink's arrival by up to 5 ps in either direction, which can widen the skew by 10 ps. The
base revision is therefore held to 90 ps of skew, so that the ECO revision still meets 100 ps. The flat timing
check (``make flat-timing``) judges both targets at the slow, typical and fast corners, with the late arrival of
the rising edge at every flop and macro clock pin as the insertion delay.

The ring_clk tree serves only the ring node, the register file and the ring halves of the crossings at the south
centre. It is held to the same insertion and skew targets, measured from the ring_clk pin.

The flat timing check also judges the slice clock pins against their budget: the latest arrival at the leaf pins
behind each copy's clock pin is at most 300 ps, and the four lie within 10 ps of each other.

The clock gates, the memories and the slices hang on the register tree through feed buffers of their own, whose
taps and sizes are chosen on the placement estimate once the tree is built. The routed wires move those branches
by up to about 20 ps, so the timing ECO on the routed database sizes each feed buffer again on the extracted
wires (the clock trim), before it repairs setup and hold. The flops on the register tree give the middle of the
window. Each slice clock pin is brought to the arrival that centres the slice's sinks (its pin plus the earliest
and latest insertion of its own tree, from the slice's slow model) on that middle: its feed buffer is sized among
the L buffers, the tree's own flavour, and a slice that stays more than 3 ps early gets a second L buffer in series
at its pin. R buffers are left out there because they scale otherwise than the tree between the corners. A gate's
or a memory's branch whose sinks reach more than 35 ps from the middle
takes the buffer that brings them within 35 ps with the least change, or else the closest one. A change is kept
only if it gains 3 ps. The 35 ps leave 10 ps on each side of the base's 90 ps to the routes that follow.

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
and M5 and M6 straps in the spine, and M7 vertical straps over the whole die, one of each net every 3.333 um,
which join the slices' M6 straps at every crossing. The block's supply pins are its M7 straps. The chip grid is
assumed to feed them from M8 straps at a 40 um pitch, and the top's IR run lists those crossing points as its
sources.

The static IR limit of 3% per rail is shared out between the levels, because their drops add: 2.0% for the top,
up to the slice pins, and 1.0% inside a slice. At the 0.70 V of the typical corner, where the IR check runs, that
is 14 mV and 7 mV. The slice's own IR run is fed only on its M6 straps, at points 10 um apart along each strap,
as if the top's M7 straps crossed them at a 10 um pitch. The drop along M6 between feeds grows with the square of
their spacing, so the 0.5% seen at a 40 um spacing falls to about 0.03% at 10 um. The top's straps cross every
3.333 um, so the slice's run assumes fewer feeds than the block gives it.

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
     - 5
     - 7.0 mW
   * - fakeram_256x128
     - 2.5 mW
     - 2
     - 5.0 mW

A slice's macros draw 9.6 mW (13.7 mA at 0.70 V) and the spine's 13.8 mW. The power that sign-off counts with the
sustained workload's activity, macros and logic together, is given in *lachute integration guide*, section Macro
power.

Resets
------

Every flop has a synchronous reset or none, because ASAP7 scan flops have no asynchronous reset. rst_n and
ring_rst_n each pass through a two-stage synchroniser in their own domain. The core's synchronised reset goes to
the slices through one register in the spine and one more at the slice pins, so it is timed as data. The core's
synchronised reset also crosses into the ring domain through a third synchroniser. Each side of every crossing
resets its own half.

What each reset does
~~~~~~~~~~~~~~~~~~~~

A core reset alone clears the key path, the epoch control, the request filter and queue, the insert engine, the report
stream and the counters, and invalidates the core's copy of the configuration. After its release the block waits
3 cycles for the slices to leave reset, then clears every sketch word, table word and list word and the stashes,
and waits for one whole configuration image. key_ready rises when both are done, with the image in force from
epoch 0. The ring node, the register file, the ring half of each crossing and the held snapshot keep their state,
and the ring carries on.

A ring reset alone restores the register defaults, clears the ring node and the ring halves of the crossings and
marks the snapshot invalid. The ring side then sends the default image, which takes effect in the core at the next
epoch start. Keys and reports carry on.

Minimum lengths
~~~~~~~~~~~~~~~

The first flop of a synchroniser samples a clean level at every edge of its clock that falls at least a setup time
after the pin changes and a hold time before it changes back, and only the samples at the two ends can go either
way. A reset held for L at the pin is therefore asserted at the synchroniser's output for at least
floor((L - t_setup - t_hold) / T) whole periods of its clock T. Every flop has a synchronous reset or none and
every valid bit has one, so one sampled edge of a synchronised reset clears its domain and every pipeline in it.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - Reset
     - What sets the length
     - Minimum
   * - rst_n
     - Every core flop needs one edge of the synchronised reset, and the ring side must sample it low at one
       ring_clk edge, or it does not send the image again and key_ready stays low. At 30.2 ns the core's
       synchronised reset is asserted for at least 31 clk periods (29.2 ns), so the ring side's copy is asserted
       for at least 2 ring_clk periods, one more than needed. The handshakes add nothing, because the core holds
       its acknowledge low through the reset and the ring side starts a transfer only once it sees that
       acknowledge low.
     - 32 clk periods (30.2 ns)
   * - ring_rst_n
     - Every ring flop needs one edge of the synchronised reset, and at 30 ns it is asserted for at least 2
       ring_clk periods, one more than needed. The handshakes add nothing, for the same reason.
     - 3 ring_clk periods (30 ns)

The slices see the core reset two cycles later and for the same length. Both minimums assume that both clocks
run through the reset. After a core reset during which ring_clk is stopped, key_ready can stay low until a
configuration register is written once ring_clk runs again.

Release to key_ready
~~~~~~~~~~~~~~~~~~~~

Count the clk edges from the first one after rst_n rises. The core's synchronised reset is released after edge 2,
and the core's flops see the release at edge 3. When edge 1 meets the release inside its setup window, every edge
below moves by one. The epoch control counts 3 cycles while the slices' copy of the reset, two registers later, is
released, and it issues the clear at edge 6. The table clear writes its 256 words at edges 7 to 262. The list clear
starts one edge later, writes at edges 8 to 263 and signals done at edge 263, the epoch control takes that at edge
264, and key_ready rises at edge 265. The slices clear their 128 words per bank from edge 8 for 131 cycles. In
parallel, the ring side sees the release within 3 ring_clk edges, raises its request at the next edge, and the core
copies the image within 4 clk cycles, about 47 ns or 50 cycles after rst_n rises. The clear therefore sets the
time, 265 cycles or 266 with the late synchroniser edge, and the testbench measures 265. The limits below keep a
margin of 14 cycles.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - key_ready rises at the latest
   * - core reset alone, or both with rst_n released last
     - 280 clk cycles (264 ns) after rst_n rises
   * - both, with ring_rst_n released last
     - 280 clk cycles after rst_n rises, or 60 clk cycles after ring_rst_n rises, whichever is later
   * - ring_clk stopped after rst_n rises
     - 280 clk cycles after rst_n rises, or 60 clk cycles after ring_clk runs again, whichever is later

Ports in reset
~~~~~~~~~~~~~~

No port takes a transfer while the logic behind it is in reset. key_ready and report_valid are registers that are
cleared at the first edge at which the core's synchronised reset is asserted, together with the intake and report
registers. A key offered in the cycle before that edge meets the reset at the same edge and is discarded with the
rest of the core's state. ring_ready is a register that is cleared at the first ring_clk edge at which the node's
synchronised reset is asserted, and the controller keeps the ring idle from the assertion of ring_rst_n until
ring_ready is high again. The port rules in each case are given in *lachute ports and registers*, section Resets at
the ports.

Scan
----

Full scan. Flops are swapped to SDFH cells and stitched by location by the project's own scripts. Each slice has
four chains of 154 flops, and the top passes each slice chain to a port of its own (scan_in and scan_out 0 to
15). The top's own core flops, about 16,200 with the request filter's names, form 78 chains of 62 to 288 (ports
16 to 93), and its 300 ring-clock flops form two chains of 150 (ports 94 and 95), so no chain changes clock and no
lockup latch is needed. A shift therefore takes 288 cycles, against 154 before the filter. More chains would need
more scan ports on the south edge, whose wires already climb over the slices (finding I1 of *lachute design
review*), so the ports stay at 96 and the floorplan check holds the top's chains to 300 flops. No chain ends on a synchroniser's first stage. Every top scan port
has a buffer of its own after the stitch. A scan-shift simulation (``make scan-flush``) flushes every chain of
both levels.

Spare cells
-----------

Both levels carry spare cells, so that a logic or timing fix found after the base layers are frozen can be made
in metal only. The spares are placed in clusters, each a small set of gates and scan flops with a tie cell of its
own, and the clusters are spread by the logic that they would patch.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Kind
     - Each top cluster
     - Each slice cluster
   * - INVx2, BUFx2
     - 3, 2
     - 2, 1
   * - BUFx4f
     - 1
     - 0
   * - NAND2x1, NOR2x1, NAND3x1
     - 2, 2, 1
     - 2, 1, 0
   * - AND2x2, OR2x2
     - 2, 1
     - 1, 0
   * - XOR2x1, XNOR2x1
     - 2, 1
     - 2, 0
   * - AO22x1 (a multiplexer with an inverter), AOI22x1, OAI22x1
     - 2, 1, 1
     - 1, 1, 0
   * - AOI21x1, OAI21x1
     - 1, 1
     - 0, 0
   * - SDFHx1 (scan flop)
     - 2
     - 1
   * - TIELOx1 (ties the inputs)
     - 1
     - 1
   * - cells
     - 26
     - 13

The mix follows the fixes that this RTL is most likely to need: an enable or a select (AND, OR, AO22), a compare
bit of a hash or an address (XOR), a wrong polarity or a missing term (inverter, NAND, NOR, AOI, OAI), a register
stage, and a buffer for a long wire or a hold miss. All spares are LVT, as the flops are.

Clusters are found after global placement. The registers of each group below are covered by the fewest clusters
that bring every one of them within the cover radius of a cluster centre (Manhattan distance, clusters found by
k-medians), and the cells of a cluster are placed and fixed on the free sites nearest to its centre. Every
register of the level must then lie within the reach of the nearest cluster centre in the routed layout, which
allows for the legalisation and repair that follow global placement.

.. list-table::
   :header-rows: 1
   :widths: 16 44 13 13 14

   * - Level
     - Groups, in order
     - Cover radius
     - Reach
     - Spare share
   * - top
     - the expansion lookup and split control; the rest of the key path (intake, fan-out, epoch); the list
       with its engines, filter, queue, streamer and output; the control registers (register file, status,
       configuration, resets); the ring node
     - 45 um
     - 50 um
     - about 1.3% of the synthesised cells
   * - slice
     - each of the four rows (its hash, read-modify-write and forwarding logic); the command, minimum and
       sweep logic
     - 24 um
     - 28 um
     - about 2% of the synthesised cells

The spare share is about 1% of a level's cells, raised in the slice because its clusters are small and one fix to
a row would otherwise use them up. The top's reach is about a fifth of the spine's width, and the slice's about a
quarter of its own width.

Every input of an unused spare is tied low through its cluster's tie cell, every output is left open, and the
gates and tie cells are dont_touch, so that timing repair neither sizes nor removes them. The spare flops stay
free for the tree builder, which gives them a clock like any other sink. Each takes the clock that most registers
of its group have (clk, ring_clk for the ring node), so a spare flop can replace or add a register without a
new clock branch. The spare flops are in no scan chain: a fix that uses one stitches it in by metal. The spares
are created in the same step as the scan stitch, after it, and both revisions carry the same spares at the same
places. The table of every spare is doc/spares/lachute.csv and doc/spares/lachute_slice.csv, and ``make spares``
checks each routed layout against it.

RTL freeze
----------

The RTL is frozen at the commit that adds this section, the RTL that the top's first full pass was built from
(see runs record *Top: clock tree, routing and the first whole sign-off*). From here on an RTL change needs a
reason from a report, a review or a failing test, named in its commit, and CI measures coverage with the
mutants at both levels. The two faults known at the freeze, the assertion in the lookup that fired from a random
start in the slice's gate-level runs and the top's size, are closed.

Since release 1.1 the top's RTL has changed twice on findings 16 and 22 to 29 of *lachute design review*, and the
slices have not changed. The request filter and queue of section Report requests, with the changes to split
control, the lookup and the insert engine that they need, are in the tree but have not been laid out. The base and
the revised floorplan are therefore not signed off on this RTL, and each of their misses stands in the sign-off
pending list with its figure until a build from a clean checkout signs off.

ECO revision
------------

The ECO moves the report pins to the east edge and raises the key input delay to 490 ps and the report output
delay to 519 ps. It is a script on the routed base database. It moves the pins, reroutes the report nets along
the spine and resizes or adds buffers only where the new budgets need them. It keeps the clock tree, the slices,
the flops and their places, and the RTL, so the frozen RTL and scripts still rebuild the base.

About 140 um of report route needs repeaters on each of the 101 report nets. The limit is 4% of the top's
instances, 2,775 of the base's 69,376 in the release 1.1 build, where the ECO removed the 101 port buffers, added
303 repeaters and touched 428 instances (0.62%). Every sink's clock arrival must stay within 5 ps of the base, and
the ECO database is proved equivalent to the frozen RTL.

Verification
------------

The reference model (Python) and this specification come before the RTL. The self-checking testbench runs under
Verilator, and it is written from *lachute ports and registers* by someone other than the RTL's author. It has
thirteen runs, and every one has been run on the RTL. Twelve of them form the sign-off bench. The saturation run
is built from the same testbench but is listed as a second bench of the top, because it alone takes longer than
the 40 s that the sign-off command allows for all runs of a bench together.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Run
     - Checks
     - Result
   * - ``+test=directed``
     - the directed cases of the reference model, record by record
     - pass
   * - ``+test=collisions``
     - a prefix lifted over both thresholds by collisions alone is expanded and reported
     - pass
   * - ``+test=splits``
     - the 13-cycle split window, and splits into one table set within the window
     - pass
   * - ``+test=pause``
     - report_ready low through the whole pause and random afterwards, a pause of at most 2,048 cycles and
       exactly-once delivery, and 256 requests in the last 64 cycles of an epoch on prefixes whose ways all lie
       in 8 sets a level, so that the drain reaches its limit, with every missed prefix counted
     - pass on seeds 1 to 5, longest held pause 1,373 to 1,399 cycles; at the drain limit 146 to 149 requests
       dropped and counted, 30 to 32 lost
   * - ``+test=capacity``
     - 64 heavy prefixes in one level, the 128-request burst of finding 4, and 150 heavy /16s, of which the
       level takes 64 and refuses the rest, each counted
     - pass on seeds 1 to 5; 64 reported, 86 refused and counted, 0 lost
   * - ``+test=config``
     - thresholds and epoch length changed in mid-epoch take effect at the next epoch start
     - pass
   * - ``+test=saturation`` (second bench)
     - counts near 2^31 through three levels, and saturated prefixes always reported
     - pass, 8,394,911 cycles
   * - ``+test=ring``
     - frames for this node and others, reads after writes, ring_ready
     - pass
   * - ``+test=resets``
     - each reset alone and both together in mid-traffic, at the minimum lengths, from a random state, in each
       cycle of a configuration transfer, and an access in the first cycle after each reset
     - pass, key_ready 265 cycles after rst_n rises, ring_ready 3 ring_clk cycles after ring_rst_n rises
   * - ``+test=review``
     - 40 single-key /16s on adjacent cycles; 24 adjacent and 40 spaced ones, the level's 64; the report order
       across two waiting epochs; a record held across a pause; 52 listed /64 prefixes asking in turn while twelve
       more under the same /48 reach the report threshold with one flagged key each; forty listed paths asking in
       turn on every cycle while twelve /64 prefixes under their /48s ask once (the second review's case 1); and
       forty first requests on adjacent cycles in each of two epochs, the last 11 cycles before the pause; all
       reported with exact counts, COUNTER[3] and COUNTER[6] unchanged
     - pass on seeds 1 to 5, 0 missed
   * - ``+test=tables``
     - for every address bit of both ways of the three expansion tables, two prefixes whose addresses differ in
       that bit are expanded, and a child of each is counted in the next epoch
     - pass, 96 of 96 children counted
   * - ``+test=overflow``
     - 150 heavy prefixes at /32, /48 and /64 in turn, with spaced threshold crossings, so that every missing
       prefix must be counted
     - pass on seeds 1 to 5, 60 reported and 90 refused and counted at each level, 0 lost
   * - ``+test=workload``
     - sustained traffic, printing ``FIGURE keys_per_cycle`` and ``FIGURE keys_per_free_cycle``
     - pass, 1.0000 keys per free cycle

In the capacity run a random key whose prefix meets a burst prefix in every sketch row can itself reach the
threshold. It is listed and reported, and the merge subtracts its estimate from the burst prefix above it, which
can then fall under the threshold. The run allows that case only when the record below accounts for the gap.

The saturation run needs 8.4 million keys of 256 units to bring a /16, /32 and /48 prefix to the 31-bit ceiling
(2^31 / 256 keys at the largest frame), and no shorter sequence at the ports reaches it. The simulator runs the top
at about 120,000 cycles per second with a bare key stream and at about 90,000 with the checking testbench, so
the run takes about 93 s on its own. It is therefore declared as an extra bench in the sign-off
configurations of the top and of the slice, where mutants and coverage still include it, and CI runs it through
``make bench-saturation``, which fails unless its last line is ``BENCH PASS``. Findings 8 and 20 of *lachute
design review* rest on this run alone.

The twelve runs of the sign-off bench take about 16 s together, of which the collisions run takes 7 s and the
resets run 4 s. Epoch-end
checks run in a process of their own, because a function inlined into the clocked monitor would build and free
its local queues on every clock edge.

Mutants are drawn with the sign-off command's default seed. The draw on the present RTL gives 27 of 30 over all
modules (90%) and 20 of 20 in control logic at the top, and on the slice's RTL 27 of 30 (90%) and 18 of 20, the
slice's figure the same in two runs. The top's draw on the request filter RTL first caught 23 of 30; five cases
were added for its survivors: two pairs of /16 parents that share a table address in one way, whose /32 children
have the same last 16 bits (tables run); a split that gives a stale /32's table word to another /32, whose /48
child has the same last bits as the old one's (splits run); six /16s that share both list sets, so that inserts
relocate and fill the stash, with listed children and stale words that the next merge must empty, and a burst of
252 new prefixes of single levels that leaves about 144 rows in the queue macro (capacity run); and a new /16 in
the way beside a record held across a pause (review run). Two earlier cases in the collisions run caught the rest: a held-pins case, in
which the /64 key of the merge's last query of the epoch before stays on the pins through the epoch-end table
sweep, so that a /64 update without a key (top mutant 20) adds units to a prefix that is later reported at /64;
and a row-paths case, in which twelve /16s each keep one private sketch row and pass one update path each
(back-to-back, every other and every fourth cycle) to about 2^20 units (top mutant 5, slice mutants 0, 14 and
90). The same case at /64 runs twelve /64s past 2^23 units, so that the carries reach the upper groups of each
row's incrementer. It caught top mutant 31 of the draw on the request-table RTL, a term of that incrementer in row
1 of the /64 slice, which first shows at about 7.8 million units.

Earlier slice runs of the same configuration differed (25 of 30, once a pass) because the command limits each
mutated run's CPU time to about five times the unmutated run's, and a survivor whose saturation run crossed the
limit on a loaded machine was counted as caught. The count without any time-out is now above the bar at both
levels, so a time-out can only raise it.

Three slice survivors are equivalent at the ports, each proved by induction on the mutated row against the
original under a renaming (``make mutant-proofs``, Yosys ``sat -tempinduct``; the damaged proof fails): 5 and 94
invert hash bit 8 in rows 1 and 2, which exchanges the row's two banks, and 20 inverts ``request_word[6]`` in
row 2, which renames every word w to w ^ 64. Both banks are identical macros that the clear after a core reset
fills before any key. The other survivors are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Mutant
     - Change
     - Why no run fails
   * - top 12
     - the /48 slice's busy output rises one cycle late after a sweep command
     - the epoch controller waits to see busy high before it takes busy low as done; not proved
   * - top 13
     - bit 61 (the estimate's top bit) of a word moved by a cuckoo step set
     - the field is only tested for zero, and the merge writes the slice's final estimate back over it; not
       proved
   * - top 29
     - one /48 sketch bank written on the falling clock edge
     - the written word is forwarded to every read of the next cycle, so the early write is not seen; not proved
   * - slice 7
     - a term of the written path of row 0
     - seen only after about 642,600 updates of 256 units two cycles apart, beyond a short run
   * - slice 93 (control)
     - extra idle reads of a bank
     - believed to have no effect at the ports; not proved

The key-to-write latency (at most 11 cycles, planned 7) is measured by ``make bench-latency``, which wraps the
sign-off bench and pairs each accepted key with the next update strobe of the /16 slice's row 0, leaving sweep
and clear writes out. It was 7 cycles for every one of 676,473 keys over the directed, collisions, splits,
resets, review and workload runs. ``make bench-latency-damaged`` lowers the limit to 6 and fails on the first key.

Coverage of the request filter RTL reaches 98.3% of lines and 98.0% of branches at the top from the sign-off
bench alone, against 90% for each, and the slice 98.6% of lines and 97.9% of branches. ``make test`` measures both
through the sign-off command, and ``make coverage-top`` and ``make coverage-slice`` run the coverage check
alone. The points left were not listed for the present RTL.

The workload runs epochs of 4,096 cycles, so its pauses take a large share of the time and its keys_per_cycle is
0.8304. Its keys_per_free_cycle of 1.0000 meets the goal of 1.0. At the signed-off period of 943 ps its keys per
cycle give 881 Mpps, against the goal of at least 595 Mpps. The layout and sign-off figures of release 1.1 are
given in *lachute integration guide* and in runs record *Release 1.1 build from a clean checkout*.
