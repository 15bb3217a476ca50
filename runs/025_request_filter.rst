Request filter and queue: synthesis and placement trials of the top
===================================================================

The 16-entry request tables of run 023 still lost a prefix whose only flagged update met a full table while the
list had room: forty listed paths asking in turn shut out 9 of 12 late /64 prefixes, and forty first requests on
adjacent cycles lost 10. They were replaced by a request filter that names every prefix each level has taken in
the epoch and a queue of 256 rows in a 256x64 macro (doc/plan.rst, Report requests). Each trial below was built by
``make place-top`` in the main checkout's build folder (top on 8 threads), on the slice of run 024, which did not
change. None of them was routed, and none is a release build.

Review
------

The new request path was reviewed as the requirements ask for an architecture change, by a reader who had only
the requirements and the specification. The review found four faults, now findings 23 to 26 of *lachute design
review*: the drain limit was reached by rows of one level each, because two inserts of one level took 3 cycles
each; a stale parent's table word given to another prefix let one prefix be taken many times and use up its
level's 64; the interface still let a stale prefix be split into a second word; and the queue is a 41st macro.
The first three were mended in the RTL and the documents before the last trial.

Trials
------

The first trial wrote each name through a data enable. Its synthesis read::

   lachute_request_filter   32370 cells   4738.5 um2
   lachute_request_queue                   938.4 um2
   [INFO IFP-0104] Effective utilization:                0.820
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   Automatically adjusting to uniform density 0.8300.

The names now shift in behind one clock gate a level, enabled by a register that holds the new name for a cycle,
so no entry needs an enable multiplexer. The second trial placed with a worst path from the list port's read
register through the insert decision into the queue's read pointer (-76.8 ps) and 1,632 stash flops failing
(TNS -83.4 ns at placement). The queue's front now takes a row only when it is empty, so the engine's pop reaches
no enable of the queue, and the stash's write bus takes the insert's word by default, so the insert's late decision
drives only the stash's enables.

.. list-table::
   :header-rows: 1
   :widths: 36 12 12 12 12 16

   * - Top, at placement (SS, placement parasitics)
     - Filter (um2)
     - Top cells, mapped
     - Cell area (um2)
     - Setup WNS (ps)
     - Setup TNS (ns)
   * - 16-entry tables (run 023, for comparison)
     - 3,100 (tables)
     - 78,023
     - 10,719.8
     - -82.3
     - -13.5
   * - filter with write enables
     - 4,738.5
     - 93,687
     - 13,518.2
     - -37.7
     - -23.8
   * - names shifted in, queue read on the pop
     - 3,819.2
     - 86,494
     - 12,707.0
     - -76.8
     - -83.4
   * - queue front and stash bus decoupled from the insert decision
     - 3,819.2
     - 86,810
     - 12,727.2
     - -45.1
     - -1.7

In the last trial the worst path is the one that run 024's timing ECO left at +2.7 ps, from a stash status flop
through the merge engine's ancestor search into its search sum (-45.1 ps at placement), and the request path has
no endpoint among the worst. The global placer set its density target to 0.77 (0.60 with the 16-entry tables).

Global route
------------

A global route of the placed databases, with the flow's layers and its M2 adjustment in the spine but before the
clock tree (openroad, 3 threads), ended without overflow on the first trial and on the 16-entry tables' placement
of the clean checkout of run 024::

   first trial      Total          3358759        985941           29.35%             0 /  0 /  0
   16-entry tables  Total          3430245        991051           28.89%             0 /  0 /  0

What was not run
----------------

No trial went past placement in the flow, so the clock tree, the detailed route, the timing ECO and every sign-off
check of the new RTL are still to come.
