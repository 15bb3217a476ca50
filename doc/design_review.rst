lachute design review
=====================

Before design work the plan was worked through with concrete cases and its budgets were recomputed. Each finding
below comes with a failing case that was checked against the plan. A second pass over the revised plan gave the six
cases at the end of the table. The fixes are part of *lachute specification* and *lachute ports and registers*. The
last column names the testbench run (``+test=NAME``) or the implementation run that must show that a fix works.
The request filter and queue that replaced the recent-request filter and the insert queue were reviewed in the
same way, which gave findings 22 to 29.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 32 15

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Prefix P has 98 units against a threshold of 100. Four other prefixes each share one row entry with P
       and add 5, so P's estimate becomes 103 while none of P's own updates crosses 100. An edge-triggered
       flag does not fire, and P is not expanded or listed.
     - serious
     - Threshold flags are level triggered. Every update whose estimate after the update is at or above a
       threshold raises the flag, and repeats are removed by the key's own lookup, the table write history
       and the recent-request filter.
     - ``+test=collisions``
   * - 2
     - The merge waits on report_ready. A collector that holds report_ready low for 365 cycles during the
       /64 pass stretches the pause to 2,049 cycles.
     - serious
     - The merge never waits. It writes each set back with its conditioned counts and a report-pending bit,
       and a separate streamer sends the pending words during the pause and into the next epoch. With 64
       prefixes a level and the largest backlog of requests at merge_start, the longest pause of a unit-level
       simulation over ten seeds was 1,949 cycles.
     - ``+test=pause``, ``make list-test``
   * - 3
     - With one set index per level for both list ways, 64 sets lose at least one heavy prefix in 21% of
       epochs at 20 prefixes and in 84% at 40.
     - serious
     - Each way has its own hash, an insert may make up to four moves, and each level has a four-entry
       stash. The simulated loss at 64 prefixes per level sets the stated capacity, and every loss is
       counted.
     - ``+test=capacity``, ``+test=overflow`` (the same overflow at /32, /48 and /64), list capacity script
   * - 4
     - In a second epoch with persistent tables, 32 equal-rate flows under different /16 prefixes reach the
       report threshold at all four levels within 32 cycles. That is 128 insert requests against at most two
       list writes per cycle.
     - serious
     - The request filter takes each flow once at each level and keeps its later requests out as repeats, and
       the request queue holds every request taken. The insert engine reads the next request while the current
       one waits, so two inserts take 4 cycles instead of 6.
     - ``+test=capacity``, ``make list-test``
   * - 5
     - A core reset alone clears the core's copy of the configuration while the ring side, with req and ack
       both low, sees nothing and does not send again. The core then counts with reset thresholds while ring
       reads show the programmed ones.
     - serious
     - The core's synchronised reset crosses into the ring domain, and its release makes the ring side send
       the whole image again. key_ready stays low until the clear is done and one whole image has arrived.
     - ``+test=resets``
   * - 6
     - A /32 prefix at 6,000 units is below a threshold of 10,000 and is not listed. The threshold is lowered
       to 5,000 and the next update (6,000 to 6,001) crosses nothing, so the prefix ends the epoch at 20,000
       without a report.
     - serious
     - Flags are level triggered (finding 1), and configuration takes effect only at the next epoch start.
     - ``+test=config``
   * - 7
     - If report_ready is only seen through a register, the report output either sends a record twice or
       drops one.
     - serious
     - report_ready drives the hold enable of the report output register and its skid register directly.
       This is the only input with logic ahead of its register, and it has 538 ps before clock offsets.
     - every run (random report_ready with an exactly-once check), sign-off timing
   * - 8
     - A 30-bit descendant sum saturates at 1.07e9 units while a /64 estimate can reach 1.18e9. The /48
       ancestor is then reported with about 1e8 units it does not have, and the error climbs to /32 and /16.
     - serious
     - The level leaves the list word, because the list region gives it, and the descendant sum becomes 31
       bits, saturating at the largest estimate.
     - ``+test=saturation``, the one run of the second testbench (``make bench-saturation``), because it
       needs 8.4 million cycles
   * - 9
     - The plan's synthesis figures give 53.4% utilisation, taps add 0.7 points and routing grows cell area
       by 8% to 24% on this platform, so a routed slice lands at 56% to 66% against a window of 52% to 54%.
     - serious
     - The slice outline is fixed from the first routed slice, and the top outline is derived from it.
     - first routed slice, utilisation measurement, die area goal at RTL freeze
   * - 10
     - With centred pins, the west slices' pin clusters land over the expansion-table macros, which leaves
       about 4 um of spine height for 112 flops per slice and 77 command nets.
     - serious
     - Each slice's pins form one cluster at the end of its spine-facing edge beside the central channel,
       so all four clusters meet at the middle of the spine.
     - CI floorplan check, global-route congestion of the first top placement
   * - 11
     - The estimate return was one stage short. With the spine estimate register at edge 10, the split
       decision falls at edge 11 and the table write at edge 13.
     - minor
     - The pipeline is renumbered and the 13-cycle split window is stated. Key to sketch write stays at 7
       cycles.
     - ``+test=splits``
   * - 12
     - Computing 64-byte units from key_len ahead of the input register puts logic in the 490 ps input
       budget of the ECO revision.
     - minor
     - key_len is registered as it arrives and the units are computed at edge 1.
     - sign-off timing of the key inputs, both revisions
   * - 13
     - The report registers cannot stand within 20 um of the report pins. In the spine they are more than
       90 um from the north pins and more than 110 um from the ECO's east pins, and moving them in the ECO
       would shift their clock arrival by more than 5 ps.
     - minor
     - The claim is removed. The registers stay at the foot of the north channel, both routes are budgeted,
       and the ECO's buffers are counted against its 4% limit.
     - base and ECO sign-off timing of report_data, ECO touched-instance count
   * - 14
     - The slice's own IR run feeds its M6 straps along their whole length, but the top reaches them only
       where its M7 straps cross. About 0.5% of drop at a 40 um crossing pitch is seen by neither level.
     - minor
     - The top's M7 straps are placed at about a 10 um pitch, and the slice's IR run is fed only at those
       crossings.
     - slice sign-off IR run
   * - 15
     - A conditioned count in bytes needs 37 bits, and the record has 32.
     - minor
     - The count is given in 64-byte units, as the sketch keeps it.
     - ``+test=directed``
   * - 16
     - A prefix crosses the report threshold with the last frames it sends in the epoch, and each of its
       requests finds the insert queue full. No later frame raises the request again, so the prefix is not
       listed and its heavy traffic is missing from the reports.
     - serious
     - A request filter keeps a name for every prefix that each level has taken in the epoch, so that repeats
       never reach the queue, and a queue of 256 rows holds every request taken. A prefix that raises the report
       flag is listed unless 64 prefixes of its level were taken before it, or the insert finds no room,
       both counted, or it still waits 580 cycles after merge_start.
     - ``+test=review`` (forty listed paths asking in turn while twelve /64 prefixes ask once; forty
       first requests on adjacent cycles in two epochs), ``make requests-test``, ``make list-test``
   * - 17
     - Reports carry no epoch. With report_ready held low across a pause, records of two epochs wait together
       and can leave interleaved, so a collector cannot tell which epoch a record belongs to.
     - serious
     - Every epoch ends with a marker record that carries its epoch number. All records of the oldest waiting
       epoch leave before its marker and before any record of the next epoch. At most two epochs wait. A merge
       that starts while two epochs' markers have not yet left the streamer drops its records and counts them
       (COUNTER[7]), and its marker is still sent.
     - ``+test=review``
   * - 18
     - A record held across one pause is sent in the next epoch. Its word then returns as a live candidate
       with its old descendant sum, and the next merge reports it again with wrong figures.
     - serious
     - A word is written empty when its record enters the streamer's two-record buffer. Lookups and merges
       ignore pending words, and an estimate field of zero marks an empty word.
     - ``+test=review``
   * - 19
     - Two splits into one table set fall within 13 cycles. The second key's lookup was too early to see the
       first write, chooses the same way, and overwrites the new expansion.
     - serious
     - Split control keeps every table write since the deciding key's lookup and corrects that lookup with it
       before it stalls or writes.
     - ``+test=splits``
   * - 20
     - A prefix at the 31-bit ceiling whose descendant sum also saturates gets a conditioned count of zero,
       so it falls below the threshold and disappears from the reports.
     - serious
     - A candidate whose final estimate is saturated is always reported, with the saturated bit set. A
       conditioned count of 0 is then reported as 1, so that no data record looks like an end-of-epoch marker
       and the pending word does not read as empty.
     - ``+test=saturation`` in the second testbench, as for finding 8
   * - 21
     - While a ring node is in reset it cannot refuse a frame, so a write or read sent to it is lost without
       notice.
     - serious
     - The ring port has a ring_ready output, low from the node's reset until its synchronised reset has
       ended, and the controller keeps the ring idle until it is high.
     - ``+test=ring``, ``+test=resets``
   * - 22
     - A table of 64 full prefixes a level, as both the repeat filter and the queue, takes 49,923 mapped cells
       and 7,280 um2. The top's cells then need about 102% of the spine's free area after growth, and the
       floorplan's utilisation is 0.837 against the placement's target of 0.60.
     - serious
     - A /16 is named by its 16 bits and a longer prefix by its parent's expansion-table word and its last 16
       bits, so a level's 64 names take 1,024 or 1,600 flops. The names shift in behind one clock gate a level,
       enabled by a register that holds the new name for a cycle and takes part in the compare, so that no
       entry needs a write enable. The waiting keys go into a 256x64 macro.
     - run 025, synthesis and placement
   * - 23
     - The drain limit of 700 cycles is reached with 64 prefixes a level: 256 rows of one level each, in level
       order, take 3 cycles an insert (765 cycles), and the streamer can take the cycle that pairs two
       inserts when the collector has held report_ready low.
     - serious
     - Two inserts of one level are paired when their sets differ in both ways, and the early read is repeated
       when the first writes the level's stash. In the drain the engine keeps the paired read from the
       streamer. A new row goes past the queue's macro when the fetch register is free, so that a burst of new
       prefixes does not leave the engine idle, and the drain limit is 580 cycles, the room that the passes
       leave at 64 candidates a level.
     - ``make list-test`` (64 prefixes a level waiting at merge_start, report_ready low)
   * - 24
     - A split gives a stale parent's table word to another prefix while the parent's children ask. Requests in
       flight are taken without a name, and a parent split again into another word renames its children, so
       one prefix can be taken many times and use up its level's 64 while the list has room.
     - serious
     - The insert engine reports a prefix that it finds already current in the list, and the filter takes it
       off the level's count, so that each prefix counts once.
     - ``make requests-test`` (replacing writes with children in flight)
   * - 25
     - The specification let a prefix found with an old epoch bit be written into an invalid way of its set,
       leaving its old copy, so a parent could be named by two words.
     - serious
     - A prefix found only with an old epoch bit is written over that entry, so it never holds both ways and
       keeps its word. A simulation check in split control fails if a key ever finds its prefix in both ways.
     - ``+test=splits``, ``+test=tables``
   * - 26
     - The request queue is a 41st macro, one more than the requirements' count of 40.
     - serious
     - None within the outline. The queue must hold 256 rows of 68 bits, which in flops would take about as
       much area as the table of finding 22. The count is stated in *lachute specification*, section
       Memories.
     - run 025, floorplan
   * - 27
     - An insert that writes the report threshold as the estimate writes an empty word when the threshold
       is 0.
     - minor
     - None needed. The threshold in force is never 0, because the epoch control loads 1 when the register
       holds 0, as the specification takes 0 as 1. The interface states the rule for a threshold of 0.
     - ``+test=config``, ``make list-test`` (thresholds 1,000, 1 and 2,345)
   * - 28
     - A core reset in the middle of a drain or a merge could leave names in the filter or rows in the queue,
       which would then be taken as repeats or inserted in epoch 0.
     - minor
     - A core reset clears the filter's names and counts, the queue's pointers and the backlog of drops.
     - ``+test=resets`` (resets in mid-traffic); no run resets the core in the middle of a drain
   * - 29
     - Refused requests can come from four levels in one cycle and abandoned ones from a flush, and they leave
       the backlog one per cycle. A backlog of more than 65,535 drops is not counted in full.
     - minor
     - None. The limit is stated under COUNTER[6] in *lachute ports and registers*, and a drop that is not
       counted comes after 65,535 that are, so COUNTER[6] still shows that prefixes can be missing.
     - stated limit

Implementation findings
-----------------------

The routed top of *Top: clock gates on the register tree, routing, GDS and the first whole sign-off run* was
read class by class against its sign-off report, its congestion and voltage maps and its layout picture. Each
finding names the run that covers its fix, or says that it is open.

.. list-table::
   :header-rows: 1
   :widths: 4 40 32 24

   * - No.
     - Finding
     - Fix, or reason for none
     - Covered by
   * - I1
     - Scan-input buffers were legalised into the south channel, so each port wire climbed over a slice, ran
       along the spine and came back down (75 fF, 1.128 ns of slew, setup -208.7 ps in func mode).
     - Each scan port buffer stands at the spine edge above its pin, and chain heads are chosen from there.
       Open in part: in run 011 the buffers of pins under an expansion table still climbed over the table,
       and the flow's wire and hold buffers on the port nets were legalised into the channel. Keeping the
       port nets to buffers at the spine edge (run 012) left the global router without a path, since it
       counts about a quarter of the free M7 over the slices; the port handling of run 011 stands, and 14
       scan-input pins still miss the slew limit (worst 0.417 ns), while setup now passes.
     - runs 009 and 012, electrical
   * - I2
     - Scan chains crossed between clock-gate branches whose arrivals differ, so shift missed hold by 60.5 ps
       after 3,303 hold buffers.
     - Chains stay behind one gate or on the free tree, shared out by branch size; no lockup latch is needed.
     - run 009, slack (shift hold)
   * - I3
     - The placement estimate was up to 120 ps kinder than extraction on the long list-engine and list-macro
       nets; the global-route estimate came within 18 ps.
     - Slew, setup and hold are repaired on the global routes by a script of the project's own, which allows
       congestion through the incremental session and clears what is left with a full route; the last misses
       go to the ECO stage on the routed database.
     - run 011 (global route: setup -139.3 to -39.5 ps on its estimate); the ECO's detailed route not yet run
       on the top
   * - I4
     - Clock leaves below the stash gates spanned up to 60 x 34 um, and up to 175 clock pins missed 60 ps of
       slew at TT. The tree builder splits a gate's sinks by count, and the 20 um clusters of run 009 did not
       bound the leaves below the gates.
     - Leaves over 20 um are cloned into one buffer for each 14 um cluster, and far leaf buffers move to their
       sinks (worst pin 105.8 to 31.8 ps on the tree's estimate).
     - run 011, clocks
   * - I5
     - The top's IR drop (4.6%) built up along 0.544 um M7 straps at a 10 um pitch from the chip's M8 rows to
       the south slices, whose banks lie below the first feed row.
     - M7 straps of 0.64 um every 3.333 um; the chip grid's M8 rows at 40 um stand as a requirement on the
       chip in *lachute integration guide*.
     - run 009, ir
   * - I6
     - The hold ECO's detailed route rerouted every net and crashed, because every routed net kept its guides
       and extraction in the same session spoiled the routed wires.
     - Extraction runs in a session of its own. With guides kept only for the touched nets, the route met
       DRT-1231 on an untouched pin and, once past it, stalled at 531 violations (run 011); every signal
       wire is now removed and every net keeps its guides, and the router works as in the routing stage.
     - runs 008, 011 and 012
   * - I7
     - Flat timing read the slices' SPEF before the top's, so every net across a slice pin was only partly
       annotated.
     - The top's SPEF is read first; the script fails on any unannotated driver with a load.
     - run 007
   * - I8
     - The slice's mutant outcome varied between runs of one configuration, since a survivor that crossed the
       command's CPU limit on a loaded machine counted as caught.
     - New bench cases (held pins, row paths) raise the count above the bar without time-outs; three slice
       survivors are proved equivalent.
     - *lachute specification*, Verification; slice whole run of run 009
   * - I9
     - Detailed routing of the top took 1 h 48 min from about 21,000 first-pass violations, mostly M2
       end-of-line and spacing.
     - Half of M2 is held back from the global router in the spine, where the markers lie; over the whole die
       the route could not clear the south pin strip.
     - runs 009 and 011
   * - I10
     - The revision's report_ready path misses its 490 ps budget by 95.4 ps, since the base's enable tree in
       the report streamer takes 327 of the 358 ps left.
     - Open: the tree must be rebuffered in the revision's ECO.
     - run 010
   * - I11
     - The stash gates came 7 to 36 ps after their targets on the register tree, since only two taps and one
       buffer were tried, and their branches set both ends of the flat skew (116.8 ps in run 009).
     - Each gate's feed tries the last three taps before its target through three buffer strengths.
     - run 011, flat timing
   * - I12
     - Hold repair on the key input registers and the list engine's read_word registers adds buffers without
       gaining (after the tree: key[33] at -47 ps; on the global routes: read_word[24] at -36.7 ps).
     - Open: repair is bounded (5% after the tree, 1% on the global routes) and caught at its bound.
     - run 011
   * - I13
     - The latest clk sinks of the top (323.5 to 439.8 ps on the register tree alone, run 011) were
       registers placed in the strip east of the list macros, which the floorplan keeps for the revision's
       report buffers; their leaves were fed from 50 um away past the macros, 120 to 130 ps across one stage.
     - A soft placement blockage keeps the global placer out of the strip; the revision removes it. Flat
       skew 75.9 ps at SS, 70.1 ps TT, 72.0 ps FF.
     - run 012, flat timing (before its ECO)
   * - I14
     - The ECO put each hold delay cell at its endpoint's instance origin, so a list macro's input pin got a
       weak delay cell at the macro's corner, 55 um from the pin, which then drove that wire (setup -141.9 ps
       after the route).
     - The cell stands at the pin.
     - run 012
   * - I15
     - Closer M7 straps (every 2.667 um) for the IR drop need the south pins three tracks apart, and the
       global router, which counts about a quarter of the free M7 over the slices, did not clear its
       overflow.
     - The pitch stays at 3.333 um. The M6-to-M7 crossings get 24 cuts instead of 6, since the slice's current
       enters through the crossings next to its centre column: 1.92% VDD and 1.88% VSS.
     - runs 012 and 015, ir
   * - I16
     - The design repair leaves the wire between a port and its port buffer alone. Scan pins under a south
       slice drove 107 um of wire to their input buffers (0.417 ns at SS), and BUFx2 output buffers drove
       60 um to theirs.
     - The timing ECO buffers an input port wire where it leaves the slice and sizes up an output port
       buffer, for every pin over 90% of the slew limit. No pin is over the limit.
     - run 013, electrical
   * - I17
     - The report streamer's enable (report_ready through a NOR2, a NAND2 and a buffer to about 100 skid
       registers) takes most of the 490 ps budget of the revised floorplan: -35.5 ps at SS on the base's
       north pin, -94.0 ps on the placement estimate with the east pin.
     - The revision repairs setup from the input ports after rebuffering (+43.6 ps at SS after routing).
       Temporary exceptions must leave the constraints unchanged, which the stage checks.
     - run 014, slack
   * - I18
     - The rtl check loses its register pairs on the placed and routed top: synthesis widens small unpacked
       arrays into one memory word, folds read-address registers into memories, recodes state machines and
       merges twin registers.
     - The synthesis hook maps arrays word by word, keeps the encoding and keeps every flop (60,977 cells
       against 60,522). The top was rebuilt with it.
     - runs 013 and 015, rtl
   * - I19
     - The revision reroutes every net, so untouched clock and signal wires move. One ring-clock register's
       arrival moved 5.6 ps (5 ps allowed), a config buffer's wire grew to 0.3209 ns slew, and one port wire
       kept a spacing marker at a slice edge.
     - The revision reroutes the touched nets and the signal nets within 1 um of an edit, and keeps the clock
       wires and all others (0 router violations).
     - runs 014 and 016, eco-clock-arrival, electrical, routing
   * - I20
     - The placement and route repairs buffered the scan input of a slice chain wherever there was room, so
       the chain from a south pin to a north slice ran 596 um for a 283 um route and missed setup in func
       mode by 43 ps.
     - The timing ECO sets the buffers of such a chain evenly along its route. Moving the chains into the
       spine's flops too crowded the row above the south slices (GRT-0232), so only chains into a slice move.
     - run 015, slack
   * - I21
     - The timing ECO repairs slew on the extraction made before it reroutes every net, so a wire that the
       reroute lengthens is not repaired (u_keypath/u_epoch/_0699_/Y 0.3308 ns at SS).
     - A last session of the ECO stage sizes up the driver of every net with a pin over 90% of the limit on
       the extraction of the ECO's own route, and reroutes those nets and the nets near them (12 drivers
       sized in the trial on run 015's ECO result; electrical passes there).
     - runs 015, 017 and 018, electrical
   * - I22
     - The revision's setup repair from report_ready works on the placement estimate with a 25 ps margin.
       On the base of run 015 the estimate of the skid-register paths (an OR2x6 driving 99 loads) was about
       30 ps kinder than the extraction, and the paths miss by 15.2 ps at SS.
     - The data arrival was the same in the estimate and the extraction; the required time at the skid
       registers was 30 ps earlier in the extraction. The revision splits the 99-load enable into four bands,
       each driven by a copy of the gate beside it, and the repair's margin is 55 ps: +46.3 ps on these paths
       in the trial's extraction.
     - runs 016, 017 and 018, slack
   * - I23
     - The copies of the streamer's enable read its second input, the report_valid register's QN, so that
       SDFHx1 now drives 14.8 fF and takes 140.5 ps from its clock. The report_valid output's slack in the
       revision fell from +69.6 to +18.3 ps in the stage's own timing on run 015's base (run 017); in the
       release build it is +38.1 ps in the stage's own timing and +45.7 ps in the sign-off run.
     - Open. On the request-table base (run 024) the setup repair's clones of the enable gates loaded the
       register to 18.6 fF, 236 ps of slew and 159 ps from its clock, and report_valid missed by 55.2 ps after
       the route. Every load but the port path's inverter now goes behind a BUFx4f beside the register, ahead of
       the repair: +55.3 ps on the placement estimate after the repair; not yet routed or signed off.
     - runs 017, 018 and 024, slack
   * - I24
     - Neither level carried a spare cell, so any fix after the base layers are frozen would need new base
       layers.
     - Clusters of gates, scan flops and a tie cell are placed after global placement in both levels, spread
       by the logic they would patch (specification, Spare cells). A table of every spare is committed, and
       ``make spares`` fails on a missing or moved spare, a floating input, a driven load or a register
       beyond the reach. The slice's cell area grew 2.3% and its hold at FF fell from +14.3 to +1.4 ps.
     - run 020, spares, slack
   * - I25
     - The shift constraints held scan_en at 1 at the port. The ASAP7 ICG's only arc that carries a rising
       edge has no condition, and OpenSTA disables it once the SE condition is held true, so a stock session
       on the views left 2,182 registers behind the 20 clock gates without a clock (2,544 endpoints).
     - scan_en is held at 1 on the scan flops' SE pins instead, and the gates' SE checks are disabled in
       shift mode. ``make views-stock-timing`` reads the views in a plain OpenSTA session and fails on any
       unclocked register or unconstrained endpoint; it fails on the earlier file.
     - run 020, views-stock-timing
   * - I26
     - write_timing_model divided the derate out of the clock insertion that it writes, and the views were
       written with the clock pin undriven, so every model of both levels gave less insertion than flat
       timing (fast top model 158.0 to 235.5 ps against 162.8 to 261.4 ps flat, SS 248.0 to 338.2 against
       272.4 to 397.2). The figures quoted for the fast model in the guide before (150.3 and 169.4 ps) were
       not those of the release build's model.
     - Each corner session measures the latency again with the port driver and the derates and writes it
       into the models. ``make views-models`` compares every model with flat timing at its corner and fails
       on a difference over 0.5 ps or a minimum above the maximum.
     - run 020, views-models
   * - I27
     - The views gave each chain's length but not its order, which the integrator's test tools need.
     - A scan description of each revision (lachute.scan, lachute_slice.scan) is written from the routed
       databases with the views, and the scan flush checks every listed flop after every shift.
     - run 020, scan-flush
   * - I28
     - The revision's slice check compared the slice's LEF and Liberty of one build folder with themselves, so
       only its GDS comparison could fail.
     - ``make eco-slices`` compares the slice master as read into each top database (size, pins with their
       shapes, obstructions), the four instances' places, the abstract against the base's master, and the
       slice cell in both top GDS files. It fails on a copy with the master one pitch wider and on a GDS with
       one shape moved.
     - run 019, eco-slices
   * - I29
     - The revision's retry on DRT-1231 had never run. Forced, it left 1,130 router violations at the top: the
       second route of a session does not read the design again, so a wire removed from the database stays
       in the router.
     - On DRT-1231 the stage lists the nets and stops, and make runs it once more, removing those nets' wires
       before the router reads the design. Tried on the slice (0 violations), and met unforced by the
       revision of run 020 at the top, whose second run routed clean.
     - runs 019 and 020
   * - I30
     - ``make -j3 signoff`` ran the revision's route beside the top's sign-off run (43.2 GB of 47 GB), and the
       release was built in two invocations at two commits.
     - Under ``make signoff`` the revision waits for the top's sign-off run. Release 1.1 was built by one
       invocation from a clean checkout: 4 h 59 min 35 s, sampled peak 28.3 GB, the revision's route (28.2 GB) after
       the top's sign-off run (17.2 GB at most with the project's checks).
     - run 022
   * - I31
     - In the first build with spares the flat skew of the base is 97.2 ps at SS, over its limit of 90 ps (the
       requirement is 100 ps, 10 ps of which is kept for the revision). Both extremes are stash status flops
       behind two clock gates of the list engine (407.0 and 309.8 ps). The gates and the slices hang on the
       register tree through feed buffers chosen on the placement estimate after the tree, which the routed
       wires missed by up to 36 ps (a slice clock pin) and 20 ps (a gate's branch). The four slices' clock
       pins arrived 24 ps apart in flat timing, against the specification's 10 ps, in this build and in
       release 1.0 (28 ps).
     - The timing ECO sizes the feed buffers again on the routed wires before its repairs (the clock trim):
       slices to one arrival with L buffers and a buffer in series where sizing falls short, gates and
       memories whose sinks lie over 35 ps from the middle. Flat timing now also judges the slice clock
       pins (300 ps, 10 ps apart) and ring_clk; both fail on run 020's layout or a damaged copy.
     - run 021, flat-timing; run 022 (the release build: 78.4 ps at SS, 84.1 ps at FF, slice clock pins
       7.4 ps apart at SS)
   * - I32
     - The slice models that the top's flow and sign-off read (build/lachute_slice/views) are short of flat
       timing at SS: inside a slice the sinks lie 121.1 to 174.4 ps behind the first clock buffer, where the
       slow model gives 104.0 to 160.3 ps. It is the fault that the hand-off models had (an undriven clock,
       derates divided out).
     - Open. The flow's views were not changed; flat timing, which judges skew and hold inside the slices,
       reads the netlists and parasitics and is not affected. The worst flat setup and hold paths of run
       021 were +20.9 ps (SS) and +5.3 ps (FF), neither across a slice boundary.
     - run 021
   * - I33
     - The timing ECO's route of every net can leave an input port's wire longer than its port repair saw it:
       scan_in[32] reached its port buffer with 342.3 ps of slew at SS (limit 320 ps) in the first trial of
       run 021, and the slew pass had no cell to size on that wire.
     - The slew pass gives such a port a buffer where its wire leaves the slice in front of the pin, as the
       timing ECO does, and its own extraction times the result.
     - run 021
   * - I34
     - The first views written from a build with spares (run 021's second trial) failed
       ``make views-stock-timing`` in shift mode at every corner of both revisions: the shift constraints held
       SE at 1 on every SDFH flop, the spare flops included, whose SE is tied low, and OpenSTA warned of the
       conflict (1521) in check_setup.
     - The shift constraints hold SE at 1 on the scan flops whose names do not begin with spare\_. The check
       then passed on the same build (base shift setup 380.90 ps at SS, hold 5.74 ps at FF).
     - run 022, views-stock-timing
   * - I35
     - On the same views ``make views-models`` failed at every corner: the top's late clk insertion was 8.4 to
       14.8 ps short of flat timing and the slice's about 1 ps. With the clock trim and the spares the latest
       sink of both levels is a memory's write clock in a slice; the corner session's latency report leaves
       the write clock pins out, and the top's session takes the slices' insertion from the flow's slice
       models (I32).
     - Each model's insertion is written from flat timing of its level at its corner
       (scripts/views_insertion.tcl), every flop and memory clock pin a sink. ``make views-models`` passed on
       the same build, and its damaged counterpart still fails.
     - run 022, views-models
   * - I36
     - The sign-off clocks check failed run 024's base on five clock pins of stash entry g_level[2].g_entry[0]
       at 61.2 ps of slew at TT (63.2 ps at SS) against 60 ps. The leaf buffer in front of them is a BUFx24
       driving 23 flops in a 13 x 19 um box with 20.1 ps of slew at its output, and the routed wire to the far
       flops adds up to 15.6 ps of delay, so no size of the leaf buffer mends it.
     - Open. On run 025's routed base (request filter RTL, before the timing ECO) the register clock pins saw at
       most 37.8 ps of slew at SS (stash entry g_level[2].g_entry[0]), in a timing session on the extracted
       route. The run 024 layout that missed is superseded, and nothing in the flow was changed for it.
     - runs 024 and 025, clocks
   * - I37
     - With the request filter's 5,824 name flops the top's 78 core chains hold 62 to 288 flops, and the
       floorplan check, which held them to a slice chain's 154, failed on the placed top of run 025.
     - The top keeps 96 scan ports, since more would add port wires on the south edge (I1), and a shift takes
       288 cycles. The check holds the top's chains to 300 flops.
     - run 025, check_floorplan
   * - I38
     - The flat skew of run 025's base is 125.6, 104.8 and 101.3 ps at SS, TT and FF against the base's 90 ps
       (the requirement's 100 ps less 10 ps for the revision). Of the register tree's 7,335 flops, the half
       below clkbuf_1_0_0_clk_regs arrives from 335.1 to 386.1 ps and the half below clkbuf_1_1_0_clk_regs from
       362.2 to 447.2 ps at SS; the latest sinks hang below level-5 buffers (clkbuf_5_31_0 421.0 to 447.2 ps)
       whose nets the leaf cloning after the tree had split: 13 mixed nets of the register tree (which drive the
       next level's buffers as well as flops) were each replaced by 2 to 6 clones on the level above. The
       sign-off clocks check failed the port skew at SS on the same layout (51.6 ps against 47.15 ps).
     - Open. The leaf cloning now leaves mixed nets as the tree builder balanced them (commit b0621f9);
       its effect is judged at the clock tree and has not been routed.
     - run 025, flat-timing
   * - I39
     - The timing ECO's hold round put an HB1xp67 on list macro pin wd_in[123] by a fixed rule (a cell by the
       hold need, kept where setup was three times the need plus 30 ps). Driving the macro pin it took 69.9 ps
       at SS, and after the ECO's route the pin missed setup by 34.4 ps (wd_in[118] by 22.9 ps) with 33.7 ps of
       hold to spare.
     - Each miss now tries BUFx2 and then HB1 to HB4 on one inserted cell and keeps the first that meets the
       hold margin with 10 ps of setup left, or takes the cell out (commit 662a37d). Run to the end of the hold
       round on run 025's routed database, not yet routed.
     - run 025, timing ECO
