Spare cells: first build of both levels
=======================================

Both levels were built again with the spare cells of the specification's section *Spare cells*, to see what the
spares do to placement, the clock trees, timing and sign-off before release 1.1 is built from a clean checkout.
The slice was built by ``make views-slice`` in the main checkout with the flow files that commit b7bcac5 holds,
and the top and the sign-off runs by ``make -j3 signoff`` in a clone of commit b2fff93 on the same build folder,
whose stamps found the slice unchanged. The clone was moved forward to later commits while the build ran (see *What the
build read*), so this is a trial and not the release build.

Spare insertion
---------------

The spares are created in the global placement step's hook, after the scan stitch. The first slice run stopped
the spares' supply pins from being joined, because global_connect skips dont_touch instances::

   [WARNING ODB-0383] spare_command_0_and2x2_0 is marked do not touch and will be skipped in global connections.

The step now joins the supplies first and sets dont_touch afterwards, and the slice was built again from the
start (13:15 to 13:35 UTC, 4 threads, 4.8 GB at most). The clusters came out as follows::

   [INFO FLW-0990] spares: 10 clusters, 120 cells within 24 um of every register      (slice)
   [INFO FLW-0990] spares: 29 clusters, 725 cells within 45 um of every register      (top)

With the tie cells the slice has 130 spares and the top 754: six clusters over the lookup and split control, six
over the rest of the key path, thirteen over the list, three over the control registers and one at the ring
node. ``make spares`` on the routed slice found every spare in its place with its inputs tied and its output
open, and its farthest register 21.9 um (Manhattan) from a cluster centre against the 28 um allowed. Each of the
five damaged variants failed as it must (a spare moved by four sites, an input disconnected, an output driving a
scan input, a spare removed, every cluster but one removed from layout and table)::

   spares: spare_row0_1_and2x2_0 stands at ('40.986', '33.480', 'R0'), the table says ('40.770', '33.480', 'R0')
   spares: spare_row0_1_and2x2_0/A floats
   spares: spare_row0_1_and2x2_0 drives 1 loads
   spares: spare_row0_1_and2x2_0 is missing
   spares: rows\[0\].u_row/written_word\[6\]$_DFF_P_ lies 109.6 um from the nearest cluster

The floorplan and scan check of CI counted the spare flops as scan flops on no chain (``FAIL 10 scan flops are
on no chain``), as did the scan flush and the scan description. All three now leave flops named spare\_ out of
the count.

Slice
-----

``signoff run signoff/lachute_slice.toml`` passed 28 checks and failed the record check on the cell area
(1,053.8 um2 against 1,030.3 um2 recorded, 2.3% over). The spares add 130 cells, and the slice's cell area grew
by 23.5 um2. A second whole run with ``--record`` gave SIGNOFF PASS and wrote the slice's rows of
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Slice, sign-off figures
     - Run 018
     - With spares
   * - setup, SS
     - +86.3 ps
     - +89.9 ps
   * - hold, FF
     - +14.3 ps
     - +1.4 ps
   * - cell area
     - 1,030.3 um2
     - 1,053.8 um2
   * - utilisation (``make slice-utilisation``)
     - 52.82%
     - 53.19%
   * - clock latency, skew, port skew (SS)
     - 146.5, 22.6, 7.5 ps
     - 148.4, 41.9, 26.4 ps
   * - wire
     - 48,599 um
     - 49,089 um
   * - IR drop
     - 0.60%
     - 0.52%

The slice's worst hold path runs from scan_in[3] through four hold buffers to the scan input of
rows[3].u_row/result_write[2], whose leaf (clkbuf_leaf_15_clk, 22 sinks, one of them a spare flop) carries a
balancing load and takes 69 ps at FF against about 30 ps for the other leaves. The tree builder balanced the
slice differently with the ten spare flops among its sinks, and the skew of the slice's own sign-off figure rose
from 22.6 to 41.9 ps (budget 60 ps). This trial does not separate the spare flops' share of that change from the
rest of the new placement.

Top
---

Synthesis was not run again (its inputs had not changed). The stage figures, in the flow's own timing:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 018
     - With spares
   * - placement: setup, instances, cell area
     - -144.3 ps, 65,132, 8,344.3 um2
     - -53.9 ps, 65,882, 8,440.3 um2
   * - clock tree: setup, hold, instances
     - +18.6, +4.8 ps, 68,018
     - +18.7, +9.6 ps, 68,697
   * - global route with repair: setup, hold
     - -77.9, +8.4 ps
     - -74.4, +9.6 ps
   * - detailed route: violations by pass
     - 17,174, 2,183, 1,483, 60, 6, 6, 0
     - 17,715, 2,147, 1,677, 38, 3, 3, 0

In the tree step the ring_clk flops came out from 170.3 to 235.6 ps (run 018: 169.4 to 216.5 ps), with the ring
cluster's two spare flops on ring_clk, and the slice's tree latency in its model from 127.4 to 132.2 ps.

The top's detailed route was held stopped (SIGSTOP) from 14:35 to 15:29 UTC, while the trial of run 019 used
25 GB, so that the two routes did not overlap.
