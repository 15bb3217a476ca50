Top: first floorplan and placement
==================================

These runs built the top around four copies of the placed slice, from the slice views written at placement
(LEF and one Liberty file a corner), and decided the spine's height, the table channels and the halo rows.
Timing is at the slow corner with ideal clocks, 5% OCV and 28 ps setup uncertainty, with scan_en held low.

Cell count
----------

The first synthesis of the top mapped 59,879 cells, 10,237 of them flops and 20 clock gates, against the
estimate of 16,000. The candidate-list merge engine alone is 21,994 cells. Nothing was removed. The spine was
first sized for 16,000 cells at 96 um. With 8,323 um2 of cells after the scan swap, that spine would have held
its logic at about 70% of the rows between the macros, so it was made 116.1 um high, about 55%.

Scan
----

The top's own flops form 15 chains of 662 or 663 flops on scan_in/scan_out[16..30], and the 300 ring-clock
flops form chain 31. No chain ends on a synchroniser's first stage. A slice chain has 154 flops, so the top's
chains are four times longer than the slice's, against the rule that no top chain is longer than the longest
slice chain. That rule needs about 66 top chains, which SCAN_CHAINS does not provide.

The first stitch ran for over ten minutes, because finding each flop's clock walked the 10,000 loads of the
clock net once for every flop. The clock root is now kept by net, and the stitch takes under a second.

Floorplan faults
----------------

The first grid stopped on row pieces that no M5 strap reached::

   [WARNING PDN-0178] Remaining channel (23.4900, 57.5010) - (25.4880, 104.2290) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

The channels between the table macros were 6 um, which the 2 um halos left 2 um of rows, narrower than the
5.4 um strap pitch. They are now 10 um. Two smaller pockets remained between the table halos and the slice
halos, and went once the tables stood 2 um clear of the slice halo and the macro grids took no halo of their
own.

The floorplan check then found end caps inside the halo of u_slice16 and u_slice48::

   check_floorplan: FAIL PHY_EDGE_ROW_632_3_Right_510 stands inside the halo of u_slice16

The 2 um slice halo ended 0.16 um inside row 632, and the tap step kept that row's piece in the table channel.
The slices now sit on row boundaries with a halo of 8 rows (2.16 um), and a step after the taps removes any row
piece inside a halo (2 pieces and 4 end caps in this floorplan).

Timing
------

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cell area (um2)
   * - spine 116.1 um, 2 um halos
     - -10.4
     - -11.6
     - -6.6
     - 8,143
   * - 2.16 um slice halos
     - -8.3
     - -335.9
     - -6.7
     - 8,160

Both are within the goal of -47 ps. The worst paths start in the merge engine and end in the list's stash and
the list macro write data::

   Startpoint: u_list/u_engine/u_merge/writeback_pointer[1]$_SDFFE_PP0P_
   Endpoint: u_list/u_engine/u_stash/g_level[1].g_entry[3].status[58]$_DFF_P_
     45  ... u_list/u_engine/u_merge/place7627/Y (BUFx10_ASAP7_75t_L)     133.83
      2  ... u_list/u_engine/_06820_/Y (NAND2x1_ASAP7_75t_SL)           643.22
     32  ... u_list/u_engine/place6218/Y (BUFx5_ASAP7_75t_L)            776.51
     16  ... u_list/u_engine/_06912_/Y (AO22x2_ASAP7_75t_SL)            855.39
                                 -8.30   slack (VIOLATED)

   Startpoint: u_list/u_engine/read_word[183]$_DFFE_PP_
   Endpoint: u_list/g_way[1].u_ram/u_ram (wd_in[74])
                                -10.42   slack (VIOLATED)

Both cross a wide select whose enable fans out to 32 and 45 loads after 14 levels of logic, so the RTL owner
can gain the most by registering the stash and write-data selects one stage earlier.

The first placement also showed two unconstrained endpoints, the first stages of the reset synchronisers
(u_reset/u_core_sync/stage1 and u_reset/u_ring_sync/stage1). OpenSTA starts no path at a port without an input
delay, so set_max_delay alone left them unbound. rst_n and ring_rst_n now carry a zero input delay in their own
clock, under the same bound.

Not checked
-----------

Nothing was routed. The slice views come from the placed slice with estimated wires, so every top figure that
involves a slice pin is an estimate. The top's clock tree has not been built.
