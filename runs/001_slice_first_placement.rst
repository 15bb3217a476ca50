Slice: first outline and placement
==================================

The first slice runs fixed the outline, the pin layer and the scan chains, and showed that the slice meets
its clock at placement with room to spare. They ran with ``make place-slice`` and the ORFS steps behind it,
at the slow corner with ideal clocks, 5% OCV, 28 ps setup uncertainty and scan_en held low for the report.

Cell count
----------

The first synthesis mapped the slice to 7,155 cells and the RTL of the next hour to 6,831 cells, 616 of them
flops, against the estimate of 22,000. Nothing was added to reach the estimate. A third of the cells are SLVT,
which ABC picks freely from the three flavours, so the SLVT share has to come down in repair.

::

   standard cells 6831
   flops 616
   flavour L 1158 (17.0%)
   flavour R 3395 (49.7%)
   flavour SL 2278 (33.3%)
   macro fakeregfile_128x64 8

Outline
-------

The first outline counted 1,232 flops, because the hierarchy section of the Yosys statistics lists each cell
twice. scripts/cell_count.py now reads the cell table only, and the outline was derived again from 616 flops:
(871 um2 + 616 x 0.073 um2, grown by 16%, + 2,247 um2 of banks) / 0.53 = 6,245 um2, which gives a core of
115.1 x 54.5 um.

Mirrored pins
-------------

The top's first floorplan stopped in place_macro on the mirrored slice::

   [ERROR MPL-0005] Couldn't align pin u_slice32/scan_out[3] from the RightWayOnGridOnly layer M5 with the track-grid.

The slice pins were on M3 and M5 in turn. A mirrored slice keeps its pins on both track grids only if its width
is an odd number of sites (M3) and also 4 more than a multiple of 8 sites (M5), which no width satisfies. Every
pin is now on M5, two tracks apart, and the die is 2,172 sites (117.288 um) wide. The cluster is 17.7 um long.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Pins
     - WNS (ps)
     - Hold (ps)
     - Cell area (um2)
   * - first RTL, 7,155 cells
     - 117.072 x 57.51
     - M3 and M5
     - +129.7
     - -8.6
     - 936.0
   * - RTL with 6,831 cells
     - 117.072 x 56.70
     - M3 and M5
     - +196.4
     - -8.7
     - 902.3
   * - M5 pins only
     - 117.288 x 56.70
     - M5
     - +163.0
     - -8.3
     - 902.5

TNS was 0 in every run. The worst path runs from the command register through the H3 row hash (seven levels of
XOR) to the bank read address::

   Startpoint: command_prefix[14]$_DFF_P_
   Endpoint: rows[0].u_row/banks[0].u_bank/u_regfile
    ...  rows[0].u_row/_1840_/Y (AO21x2_ASAP7_75t_R)    614.79
    ...  rows[0].u_row/banks[0].u_bank/u_regfile/raddr_in[3]   700.51 + 2 ps
                                162.99   slack (MET)

Placed utilisation is 50.9% of the core, before the growth of routing. The floorplan check passes, and fails on
a damaged copy (a bank turned R180, clk moved to the west edge, one flop taken off its chain) with 15 failures.

A clock tree was tried on the last run. With the bank clock pins hung on the register tree, each through a
BUFx24 of its own, setup slack was +161.4 ps, hold +6.1 ps after 886 hold buffers, and the clock arrivals spread
from 83 ps (flops) to 199 ps (bank clock pins), a skew of 116 ps against the limit of 100 ps. With the bank pins
on a flop's leaf net directly, the banks arrived at 276 ps and repair needed 1,631 hold buffers.

Not checked
-----------

Nothing was routed, so overflow, DRC and the routed utilisation are open. Hold is repaired only in the tree step.
