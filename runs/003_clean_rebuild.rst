Both levels from a clean build
==============================

This run rebuilt both levels with ``make place-top`` from the RTL of the current tree (slice synthesis,
floorplan, placement and views, then the top), with the constraints as committed. It is the reference for the
figures that the placed databases give now.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at synthesis
     - Flops
     - SLVT at synthesis
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cell area placed (um2)
     - Time to placement
     - Peak memory
   * - lachute_slice
     - 6,765
     - 616
     - 30.5%
     - +131.5
     - 0
     - -8.7
     - 906.9
     - 326 s
     - 871 MB
   * - lachute
     - 60,240
     - 10,237
     - 23.2%
     - -20.2
     - -3,914.9
     - -6.2
     - 8,205.2
     - 1,028 s
     - 1,691 MB
   * - lachute, scan_en into ring flops untimed in the flow
     - 60,240
     - 10,237
     - 23.2%
     - +1.9
     - 0
     - -6.3
     - 8,192.7
     - 1,059 s
     - 1,691 MB

Times are the sum of the flow's steps on 4 threads. The whole ``make place-top`` took 26.8 minutes, because
the slice was rebuilt first. Global placement of the top is half of it (546 s).

The slice meets its clock with 131.5 ps to spare. Its worst path is the row hash ahead of the bank read address::

   Startpoint: command_prefix[19]$_DFF_P_
   Endpoint: rows[0].u_row/banks[0].u_bank/u_regfile
    ...  rows[0].u_row/_1730_/Y (AO21x2_ASAP7_75t_R)    643.96
    ...  place1062/Y (BUFx2_ASAP7_75t_L)                731.40
                                131.52   slack (MET)

The top missed by 20.2 ps in the first of these runs, within the goal of -47 ps, and met with 1.9 ps to spare
in the last, after the change to scan_en described below. That change only moves the timing-driven placement,
so the top is within a few picoseconds of its clock either way. Every one of its 40 worst endpoints is a status bit of
the list stash, reached from the list read word through the insert decision and a select that fans out to 33
loads::

   Startpoint: u_list/u_engine/read_word[211]$_DFFE_PP_
   Endpoint: u_list/u_engine/u_stash/g_level[0].g_entry[3].status[54]$_DFF_P_
     4 ... u_list/u_engine/_06827_/Y (OA211x2_ASAP7_75t_SL)    670.31
    33 ... u_list/u_engine/place5888/Y (BUFx6f_ASAP7_75t_L)   767.38
    16 ... u_list/u_engine/_06918_/Y (AO22x2_ASAP7_75t_SL)    890.77
                                -20.20   slack (VIOLATED)

No endpoint is unconstrained in either mode now that the resets have an input delay. The floorplan check passes
at both levels, and the CI target (``make ci-flow``) passes in 4.4 minutes on a slice that is already
synthesised. Hold is negative at placement at both levels because hold is repaired only with the tree.

The slice's clock tree (``make cts-slice``) then gave +131.8 ps of setup slack and +6.8 ps of hold slack after
916 hold buffers, with 999.3 um2 of cells. The clock reached the flops from 83 ps and the bank clock pins at
198 ps, a spread of 115 ps against the skew limit of 100 ps, so the bank clock buffers still need to move up the
tree.

A first clock tree of the top was stopped after 19 minutes of repair. Repair saw 12,374 failing endpoints,
all of them SE pins of ring-clock flops, reached from scan_en::

   [INFO RSZ-0094] Found 12374 endpoints with setup violations.
         0* | ... | -1941.480 | ... | u_ring_node/frame\[6\]$_SDFF_PN0_/SE

The flow leaves scan_en free in the functional SDC. Once the tree is built, its input delay takes a reference
pin on a clk register, and OpenSTA then starts the crossing into ring_clk about 11 ns late (arrival 11,507 ps
against a bound of 943 ps, where the same path without the reference pin has +102 ps). Sign-off holds scan_en
low in this mode, so only the flow saw it. The flow's reading of the SDC now leaves scan_en into the ring-clock
flops untimed, and the top was placed again with that (the last row of the table).

A second tree on that placement still left 12,055 failing endpoints, the worst at a slice pin::

   0* | ... | -1001.326 | ... | u_slice16/scan_en

The tree builder puts the four slices on a tree of their own, apart from the top's flops, and the slice views
come from a placed slice without a tree, so the slice clock pins and the reference register of the port delays
are far apart in time. That run was stopped as well.

The third tree took the slices' clock pins off the net too and hung each slice, like each memory, on a buffer
of its own fed one level above the leaf of its nearest flop. Repair then took 28 minutes and added 8,354 hold
buffers. With scan_en held low, setup slack is -1.2 ps (TNS -2.7 ps) and hold slack -26.8 ps, with 9,246 um2 of
cells. The clock reaches the top's flops from 188 ps and the slice clock pins at up to 659 ps, so insertion delay
(limit 595 ps) and skew (limit 100 ps) are both far off. The slice views come from the slice before its tree,
so their clock pin carries the load of the whole unbuffered slice clock net, which the buffer in front of each
slice drives slowly. Views from the slice's tree stage are the next step. Hold was met before the last legalisation moved the hold buffers. The slice clock pins need their own
place in the top's tree, balanced with the slices' internal latency, before these figures mean much.

Not checked
-----------

Neither level is routed, so overflow, DRC and the routed utilisation are open. The top's slack rests on slice
views from the placed slice with estimated wires, and on typical-only memory views with a 10% derate, so it is
an estimate. The top's tree is a first attempt, as described above.
