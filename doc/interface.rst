lachute ports and registers
===========================

lachute takes one key per cycle on its key port, counts the traffic of every expanded prefix, and sends its
heavy hitters on the report port at the end of each epoch. You configure it and read its counters over the
register ring. This document gives what you see at these ports, fully enough to check the block from outside.
The sizes, budgets and derivations behind the figures are in *lachute specification*.

Top ports
---------

Every core output is driven from a register. Every core input goes into a register with no logic ahead of it,
except report_ready, which drives the hold enable of the report output registers directly.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 59

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - clk
     - in
     - 1
     -
     - Core clock, 943 ps.
   * - rst_n
     - in
     - 1
     - async
     - Core reset, active low, synchronised inside.
   * - key_valid
     - in
     - 1
     - clk
     - A key is offered.
   * - key_ready
     - out
     - 1
     - clk
     - The block takes the offered key at this edge.
   * - key_data
     - in
     - 64
     - clk
     - IPv6 source /64, or an IPv4 source mapped in by the parser.
   * - key_len
     - in
     - 14
     - clk
     - Frame length in bytes.
   * - report_valid
     - out
     - 1
     - clk
     - A record is offered.
   * - report_ready
     - in
     - 1
     - clk
     - The collector takes the offered record at this edge.
   * - report_data
     - out
     - 99
     - clk
     - Report record, see `Report records`_.
   * - ring_clk
     - in
     - 1
     -
     - Ring clock, 10 ns, asynchronous to clk.
   * - ring_rst_n
     - in
     - 1
     - async
     - Ring reset, active low, synchronised inside.
   * - ring_in
     - in
     - 48
     - ring_clk
     - Frame from the previous node.
   * - ring_out
     - out
     - 48
     - ring_clk
     - Frame to the next node.
   * - ring_ready
     - out
     - 1
     - ring_clk
     - The node takes frames. Low while the node is in reset.
   * - ring_node_id
     - in
     - 4
     - ring_clk
     - Static strap, the node's address on the ring. Change it only while ring_rst_n is asserted.
   * - scan_en
     - in
     - 1
     - clk
     - Scan shift enable. Hold it low in functional mode.
   * - scan_in
     - in
     - 96
     - clk, ring_clk
     - Chain inputs, see `Scan ports`_.
   * - scan_out
     - out
     - 96
     - clk, ring_clk
     - Chain outputs. Tied low in the RTL and connected by the scan insertion.

Key stream
----------

The block takes a key at every rising edge of clk at which key_valid and key_ready are both high. It samples
key_data and key_len at that edge and nothing else. It does not require you to hold an offered key that was not
taken.

key_ready is high in every cycle except these:

- from a core reset until the clear after it is done and one whole configuration image has arrived (see
  `Resets at the ports`_),
- the epoch-end pause, at most 2,048 consecutive cycles,
- one cycle for each split that is taken.

Outside these cycles the block takes one key per cycle for as long as you offer one.

Each key is counted in 64-byte units, ``max(1, ceil(key_len / 64))``, from 1 to 256. A key_len of 0 counts as one
unit. Rounding up keeps every estimate at or above the true byte count divided by 64.

The prefix of a key at level L (0 for /16 up to 3 for /64) is key_data with every bit below bit
``64 - 16 * (L + 1)`` set to zero. Every key updates the /16 sketch. It updates the sketch of level L + 1 when it
also updates level L and its level-L prefix is held by a valid entry of the level-L expansion table, whatever the
entry's epoch bit.

Counting
--------

Sketch
~~~~~~

Each level has a count-min sketch of SKETCH_ROWS rows (4 in this build). Row r of a level keeps its entry for a
prefix at ``row_hash(r, prefix)``, the H3 hash of the package lachute_hash_pkg, whose bit 8 selects the bank, bits
7 to 1 the word and bit 0 the entry. An update adds the key's units to the entry of every row and saturates at
2^31 - 1. An entry written in an earlier epoch reads as zero. The estimate of an update is the minimum over the
rows after the update, so it is at least the units of the prefix's keys that have updated this level in the
epoch. Every sketch entry reads as zero at the start of each epoch.

The estimate of each update is compared with the split threshold and the report threshold in force. Both
comparisons are "at or above" and are made on every update, not only on the one that crosses. A split threshold
of 0 is used as it is, so every update asks for a split, while a report threshold of 0 is taken as 1.

Splits
~~~~~~

A split writes a prefix of level L (0 to 2) into that level's expansion table, so that from then on keys under
the prefix also update level L + 1. Each table has 256 sets of two ways, and way w of a level-L prefix lives at
``table_hash(2 * L + w, prefix)``. An entry holds a valid bit, an epoch bit and the prefix.

A key's updates ask for a split at every level L from 0 to 2 that it updates and whose estimate is at or above
the split threshold. Split control acts on at most one level per key. It takes the lowest level that is asked
for, whose prefix the key's own lookup did not find in the current epoch, and that no table write made since
that lookup already covers. The other levels are asked again by the prefixes' next updates.

The way is chosen from the key's lookup, corrected by every table write made since. A prefix found only with an
old epoch bit is written again over that entry. Any other split takes an invalid way (way 0 before way 1), then a
way whose entry has an old epoch bit (way 0 before way 1), whichever prefix that entry holds. A prefix therefore
never holds both ways of its set. When both ways hold other prefixes written in the current epoch, the split is dropped (COUNTER[2]),
no cycle is lost, and the prefix's next flagged update tries again.

A taken split (COUNTER[1]) holds key_ready low for one cycle. If the key that raised it was taken at edge 0,
key_ready is low in cycle 12, and the first key that sees the new entry is the first one taken at edge 13 or
later. Keys taken at edges 0 to 11 do not update level L + 1 for that prefix. A prefix costs at most one split
per epoch. A split decided after key_ready has fallen for the pause is written and counted like any other, and
adds no cycle to the pause.

At the end of each epoch every table entry whose epoch bit differs from the ending epoch's is invalidated.
An entry written or refreshed in an epoch therefore survives that epoch's pause and the whole next epoch.

Candidate list
~~~~~~~~~~~~~~

An update whose estimate is at or above the report threshold asks the candidate list to hold its prefix. Each
level takes at most 64 prefixes in an epoch, and a prefix counts from its first take, whether it waits, is listed
or is lost by the insert. A request for a prefix that its level has already taken in the epoch is a repeat and is
dropped without counting. Any other request is taken, or is dropped and counted (COUNTER[6]) when 64 prefixes of
its level already count.

A prefix can be taken a second time in three cases: a split has given its parent's expansion-table entry to
another prefix while its request was on the way, its parent lost its entry and was split again into another one,
or more than 64 prefixes of its level have been taken in the epoch. The insert then finds it listed, and it counts
once. Such a request is refused and counted like a new one when 64 prefixes of its level already count.

The taken requests wait in a queue of 256 rows, one row per key, and the insert engine takes the levels of one key
from /16 down. The order of the rows is free: a row that finds the engine's fetch register free goes straight to
it, ahead of older rows that wait. The levels forget their prefixes when the merge begins.

At the epoch end the engine inserts the requests that still wait, for at most 580 cycles after merge_start, and
finishes the inserts that it has taken. Requests still waiting then are dropped and counted (COUNTER[6]), and the
merge begins.

Each level has 64 sets of two ways and a stash of four entries. Way w of a level's prefix is at
``list_hash(w, prefix)`` within the level's region. An insert of prefix P looks for a copy of P in way 0, way 1
and the stash, in that order, and does this:

1. If the first copy found is of the current epoch, nothing changes.
2. If it is from an earlier epoch, it is refreshed in place with the current epoch, the report threshold as its
   estimate and a descendant sum of zero. A new word also gets the report threshold as its estimate. The merge
   replaces it with the final estimate.
3. Otherwise P is written to an empty way or to one that holds an earlier epoch's entry and is not pending, way 0
   first.
4. Otherwise P displaces the resident of way 0, or of way 1 when way 0 is pending, and each displaced resident
   moves to its other way, for at most four moves. A move that meets a pending word ends there. The resident
   displaced by the fourth move is left over, even when its other way is free.
5. Otherwise the resident left over, or P when both ways are pending, goes into the first free stash entry of
   the level. A stash entry is free when it is empty, or holds an earlier epoch's entry and is not pending.
6. Otherwise that prefix is lost and counted (COUNTER[3]).

Words whose record is still waiting to be sent (pending words) are not taken, moved or found by an insert. The
list holds 64 prefixes per level with a simulated loss below 0.1% of epochs (see *lachute specification*, section
Candidate list capacity). Every prefix that raises the report flag in an epoch is inserted unless 64 prefixes of
its level already count, or its request still waits 580 cycles after merge_start, and each such
request is counted in COUNTER[6]. If neither COUNTER[3] nor COUNTER[6] changed in an epoch, the list holds every
prefix that raised the report flag in that epoch.

Merge and reports
~~~~~~~~~~~~~~~~~

At the end of each epoch the merge works level by level from /64 up to /16, using the report threshold that was in
force during the epoch (0 is taken as 1). For each candidate of the level held in the ending epoch it queries the
sketch for the final estimate E and computes the conditioned count ``C = max(E - D, 0)``, where D is the
candidate's descendant sum. The candidate is reported when C is at or above the report threshold, or when E is
saturated at 2^31 - 1. A saturated candidate is reported with bit 32 set, and a conditioned count of 0 is then
sent as 1, so that no data record looks like a marker. Then its nearest held ancestor of the same epoch, searched
from level L - 1 down to /16, adds E to its descendant sum if the candidate was reported, or D if it was not.
Descendant sums saturate at 2^31 - 1.

A candidate that is not reported keeps E as its estimate and becomes an earlier epoch's entry in the next epoch
unless it is inserted again. Entries of earlier epochs that are not pending are emptied by the merge.

Epochs
~~~~~~

Epoch 0 starts in the first cycle in which key_ready is high after a core reset. The epoch timer counts core cycles
from the start of an epoch, split stalls included, and the pause starts when it reaches the epoch length. An epoch
therefore has exactly EPOCH_LENGTH cycles (4,096 when EPOCH_LENGTH is smaller) in which key_ready is high or low
for a split. key_ready is then low until the merge, the sweeps and the table ageing are done, and the next epoch
starts in the first cycle in which key_ready is high again. The pause is part of the epoch that it ends.

Report stream
-------------

The block offers a record by raising report_valid, and holds report_data unchanged until you take it with
report_ready high. It may offer the next record in the following cycle. You may hold report_ready low for as long
as you like. The pause does not get longer, but waiting records hold their list words, which can cost candidates
(COUNTER[3]) and whole epochs of records (COUNTER[7]).

Report records
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Data record
   * - [98:35]
     - Prefix, left aligned, zero below the level.
   * - [34:33]
     - Level: 0 /16, 1 /32, 2 /48, 3 /64.
   * - [32]
     - Saturated: the final estimate is 2^31 - 1, so the count is only a lower bound.
   * - [31:0]
     - Conditioned count C in 64-byte units, at least 1. Bit 31 is 0.

An end-of-epoch marker closes the records of each epoch. It has bit 32 set and bits [31:0] zero, level 0,
bits [98:67] zero, and the epoch number in bits [66:35]. The epoch number counts from 0 after a core reset and
wraps at 2^32. A data record never has bit 32 set with a count of zero.

Order
~~~~~

Every record is sent exactly once. All records of the oldest waiting epoch are sent, then its marker, before any
record of the next epoch. Within one epoch the order of the records is not specified. Markers leave in epoch
order, one per epoch, even when the epoch reported nothing.

At most two epochs wait to be sent. An epoch waits from the start of its merge, the 13th clk edge after the edge at
which key_ready falls for the pause, until its marker enters the two-record buffer that feeds the output registers.
The buffer, the output register and the skid register hold at most three records ahead of the marker at that point.
If a merge starts while two epochs are waiting, none of its records is sent, each of them is counted (COUNTER[7]),
and only its marker is sent, in its turn. The merge's arithmetic does not change, so the ancestors of a dropped
record still have its estimate subtracted. Seen from the port, the records of epoch n are always sent when you have
taken the marker of epoch n - 2 before epoch n's merge starts. Otherwise they may be dropped, and COUNTER[7] tells
which.

Register ring
-------------

The nodes of the chip's ring are chained ring_out to ring_in, all on ring_clk. A frame has four fields.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Bits
     - Field
     - Meaning
   * - [47:46]
     - op
     - 0 idle, 1 write, 2 read, 3 read response.
   * - [45:42]
     - node
     - The addressed node.
   * - [41:32]
     - address
     - Register word address.
   * - [31:0]
     - data
     - Write data, or the value in a read response.

The node registers ring_in at every ring_clk edge and drives ring_out from a register, so a frame sampled at edge k
is on ring_out from edge k + 1, and the next node samples it at edge k + 2. A write or read whose node field equals
ring_node_id is taken. A taken write updates the register at edge k + 1 and leaves as an all-zero idle frame. A
taken read leaves as the response ``{3, node, address, value}``. Every other frame, responses and idle frames
included, leaves unchanged. A read returns the effect of every write taken before it.

ring_ready falls at the first ring_clk edge at which the node's synchronised reset is asserted, the third edge
after ring_rst_n falls, and rises at the first edge after it ends, the third edge after ring_rst_n rises. Each of
these is one edge later when the first edge meets the change of ring_rst_n inside its setup window. While
ring_ready is low, ring_out is zero and nothing is taken or passed on. From the assertion of ring_rst_n until you
see ring_ready high, the controller must send only idle frames. Frames on the ring at the assertion may be lost.
A frame sampled at the edge at which ring_ready rises, or later, is handled as above.

Registers
~~~~~~~~~

Addresses are word addresses. Reads of unmapped addresses return 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ID
     - RO
     - 0x4C484801
     - Block identifier.
   * - 0x001
     - STATUS
     - RO
     - see text
     - Bit 0: a configuration transfer is waiting or in progress (see `Configuration`_). Bit 1: the snapshot is
       valid. Bit 2: key_ready has risen since the last core reset. Other bits read 0. After a ring reset bit 0
       is 1 until the transfer of the default image has closed, and bit 1 is 0. A change of bit 2 shows within
       3 ring_clk cycles, and a ring reset does not change it.
   * - 0x004
     - EPOCH_LENGTH
     - RW
     - 1,060,000
     - Epoch length in core cycles, 1 ms by default. The core uses 4,096 for any smaller value, and the
       register reads back as written. At 943 ps an epoch of fewer than 6,120 cycles can take fewer than
       595 Mpps.
   * - 0x005
     - SPLIT_THRESHOLD
     - RW
     - 9,765
     - Bits [30:0], in 64-byte units. Bit 31 is ignored and reads 0.
   * - 0x006
     - REPORT_THRESHOLD
     - RW
     - 39,062
     - Bits [30:0], in 64-byte units, 5% of the port's traffic in 1 ms by default. The core takes 0 as 1. Bit 31
       is ignored and reads 0.
   * - 0x008
     - SNAPSHOT
     - WO
     -
     - Any write asks for a snapshot of the counters. Reads return 0.
   * - 0x010 + i
     - COUNTER[i]
     - RO
     - 0
     - Counter i of the last snapshot, i from 0 to 8. Reads 0 while STATUS bit 1 is 0, which includes the time
       from a SNAPSHOT write until the snapshot has arrived. 0x019 to 0x01F read 0.

The counters are 32 bits wide, saturate at 2^32 - 1 and are cleared by a core reset. Each counts its event one
cycle after it happens, except COUNTER[6], described below.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - i
     - Counter
     - Counts
   * - 0
     - keys
     - Keys taken.
   * - 1
     - splits
     - Splits taken, one per stall cycle.
   * - 2
     - splits dropped
     - Splits that found both ways held by other prefixes of the current epoch.
   * - 3
     - list losses
     - Prefixes that found no way and no stash entry.
   * - 4
     - reports
     - Data records passed to the report output registers (the output record and the skid record), including
       the two that report_ready can hold there. Markers are not counted.
   * - 5
     - saturated reports
     - The same, for data records with bit 32 set.
   * - 6
     - insert requests dropped
     - Report requests of new prefixes at a level with 64 prefixes taken in the epoch, and requests still
       waiting when the merge begins. Several can be dropped in one cycle, and they are counted one per cycle from a backlog, so the
       counter can trail the drops. The backlog holds 65,535 drops, and drops beyond that are not counted.
   * - 7
     - reports dropped
     - Records not sent because two epochs were already waiting.
   * - 8
     - epochs
     - Epochs ended, counted when the pause ends and the next epoch opens.

Configuration
~~~~~~~~~~~~~

EPOCH_LENGTH, SPLIT_THRESHOLD and REPORT_THRESHOLD change in the ring domain at once, and a ring read shows the new
value in the next frame. The core uses a copy that reaches it as one whole image and takes effect at the next epoch
start, so the thresholds and the epoch length do not change within an epoch. Every write to one of these three
registers starts a transfer of the whole image, even when it writes the value already there. A write made while
a transfer is in progress causes one more transfer after it. STATUS bit 0 is high from the write until the last
transfer has closed, at most 12 ring_clk cycles after the last write, and while the core is in reset.

A transfer arrives in the core within 3 ring_clk cycles of the edge at which the write's frame is taken when STATUS
bit 0 is low at that edge, and within 8 when it is high and the core is out of reset. A write is in force from the
first epoch whose opening edge, the edge at which key_ready rises, comes after its transfer has arrived. A transfer
that arrives at the opening edge itself takes effect at the next epoch. A write taken 10 ring_clk cycles (100 ns) or
more before the opening edge is therefore always in force in that epoch.

Snapshot
~~~~~~~~

To read the counters, write SNAPSHOT, wait until STATUS bit 1 is high, then read COUNTER[0] to COUNTER[8]. The
snapshot holds all nine counters from one core cycle after the last SNAPSHOT write, and stays unchanged until the
next SNAPSHOT write or ring reset. A SNAPSHOT write clears STATUS bit 1 at once. STATUS bit 1 is high again at
most 11 ring_clk cycles after the last SNAPSHOT write while the core is out of reset. A SNAPSHOT write made while
the core is in reset is served after the core reset ends.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - Back-to-back updates of one sketch entry, by one prefix or by prefixes that share the entry
     - Every update adds its units in key order. Each update's estimate includes every earlier update, however
       close. No order is free.
   * - A split and a lookup of one table set
     - The split's write uses the lookup slot of the stall cycle. Keys taken before edge 13 of the deciding key
       read the old contents, and later keys read the new entry. A second split into the same set within that
       window sees the first through the write history, so it does not overwrite it. It takes the other way, or is
       dropped and counted when none is free.
   * - Report requests of one prefix at one level
     - The first is taken, or dropped and counted when 64 prefixes of the level already count. Every
       later one in the epoch is a repeat and is dropped without counting, because its insert is still to come
       or done, except after a split has given the parent's table entry to another prefix, as given under
       `Candidate list`_.
   * - Report requests of two keys waiting for the insert engine
     - The order is free. A key's requests are inserted from /16 down, and a key that finds the engine's fetch
       register free is served ahead of keys that wait in the queue.
   * - An insert and a pending list word
     - The insert does not take, move or find the pending word. A prefix whose record is still pending can be
       held again as a new candidate in another way or in the stash. When both of its ways are pending, the new
       candidate goes to the stash or is lost and counted.
   * - A ring write and a core read of one register
     - The core does not read the ring registers directly. It reads its pending copy, which a transfer replaces
       whole, and loads it only at the opening edge of an epoch. A transfer that arrives at that edge takes
       effect at the next epoch, as given under `Configuration`_.
   * - Counter events and a snapshot capture in one cycle
     - The nine counters are copied at one core edge. An event in the capture cycle may fall in this snapshot or
       the next, and the order is free.
   * - A query and a sweep of one bank
     - They do not meet. A slice is swept only after its level's pass has received its last query result, and
       the slice gets no command while it is busy. Keys and sweeps do not meet either, because sweeps run only
       in the pause.
   * - The report streamer and an insert or the merge on one list set
     - Inserts and the merge go first, and the streamer uses the list cycles that they leave free. It reads a
       level of the epoch being merged only after that level's pass. Either order gives the same result, because
       inserts and the merge pass over pending words and the streamer writes only those.
   * - A core reset and a snapshot transfer
     - The snapshot holds the nine counters from one core edge, either from before the reset or from just after
       it, and which one is free.

Resets at the ports
-------------------

A core reset (rst_n) clears the key path, the sketches, the tables, the list, the report stream, the counters and
the epoch number. key_ready and report_valid fall at the first clk edge at which the core's synchronised reset is
asserted, the third or fourth edge after rst_n falls. A key taken at that edge is discarded with the rest of the
core's state, and a record taken there has left the block. Records and keys still in the block are lost. The ring
registers, the ring node and the held snapshot keep their state. After the reset, key_ready rises once the clear is
done and the configuration has been sent again, and STATUS bit 2 stays low until then.

A ring reset (ring_rst_n) restores the register defaults, clears the snapshot (STATUS bit 1) and makes the ring
side send the defaults to the core, where they take effect at the next epoch start. The key path and the report
stream carry on unchanged.

The minimum length of each reset and the longest time from its release to key_ready are given in
*lachute specification*, section Resets.

Scan ports
----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Index
     - Chain
   * - 4 * s + c
     - Chain c (0 to 3) of slice s: 0 u_slice16, 1 u_slice32, 2 u_slice48, 3 u_slice64.
   * - 16 to 93
     - The top's own clk chains, 78 of them, so that none is longer than a slice chain.
   * - 94 and 95
     - The ring_clk chains.

In shift mode clk and ring_clk both run at 10 ns and scan_en is high.
