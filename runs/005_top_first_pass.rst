Top: clock tree with balanced macros, and a hold repair that does not converge
==============================================================================

These runs took the top, from the RTL with the faster insert engine and 96 scan ports, through synthesis,
placement and five attempts at the clock tree stage, on 4 threads. None reached routing. They were placed and
balanced against the views of the slice after its clock tree, from the slice build before it moved to LVT
synthesis and the 1.8 um grid. The committed flow reads the routed slice's views, so the top is being built
again from synthesis with ``make final-top`` on 8 threads. That build placed with -25.6 ps of setup slack and
-124.9 ps of TNS against the routed views (doc/images/lachute_placed.png), and every scan port got its buffer in
the placement stage (80 inputs and 80 outputs). No other figure below comes from that build.

Scan ports
----------

With 32 scan ports the top's own flops formed 15 chains of about 663, four times a slice chain (154). The
package now has 96 ports: 16 for the slice chains, 78 core chains of 128 or 129 flops and two ring-clock chains of
150. The floorplan check fails a top chain longer than a slice chain.

The first tree stopped in the SDC::

   Error: lachute.func.sdc, 68 scan_in[94] already has an input delay with a reference pin, which OpenSTA
   can't replace or unset: leave the port out of the earlier set_input_delay

``lsearch -not`` with both ring ports as one pattern removed neither, which went unseen before the tree, where
the delays have no reference pin. The port lists are now built port by port.

Clock tree
----------

The tree is built for the flops alone, with levels balanced across the clock-gate branches
(``-balance_levels``). Each SRAM and slice clock pin then gets a buffer of its own, fed from the ungated net
whose arrival brings its sinks nearest the middle of the flops' window (``flow/lib/clock_balance.tcl``). A slice
is fed earlier by the latency of its own tree, read from its slow view::

   [INFO FLW-0943] clock: slice tree latency 88.8 ps
   [INFO FLW-0940] clock: clk flops from 357.7 to 407.1 ps
   [INFO FLW-0941] clock: u_list/g_way\[0\].u_ram/u_ram fed from clknet_5_30_0_clk_regs at 378.5 ps, target 382.4 ps
   [INFO FLW-0941] clock: u_slice16 fed from clknet_2_1_0_clk_regs at 306.7 ps, target 293.6 ps
   [INFO FLW-0941] clock: u_slice48 fed from clknet_2_0_0_clk_regs at 288.7 ps, target 293.6 ps

The SRAM pins came to 357.7 to 422.6 ps and the slice pins to 288.7 to 306.7 ps. The routed slice's own view
gives 105 to 160 ps inside the slice, about 40 ps more than the view used here, so the slices' flops stand about
40 ps later than intended (see the flat timing below).

Repair after the tree first met 7,659 setup endpoints at -252 ps, all of them scan_en into the SE pins and clock
gates. The flow times scan_en, which it leaves free for hold repair, at the 943 ps clock, a budget that sign-off
never applies. The flow branch of the SDC now gives scan_en ten core cycles of setup and keeps its hold on the
launch edge.

The next worst paths were the enables of the 16 stash clock gates::

   u_list/u_engine/u_stash/g_level[3].g_entry[3].u_gate/u_icg/ENA (ICGx1_ASAP7_75t_R) 1014.96 1177.68 -162.73 (VIOLATED)

Balancing the levels puts the gates high in the tree, about 250 ps ahead of the flops that launch their enables.
Repair closed them and 1,817 endpoints in all, to +0.15 ps, in 1,200 passes (about 25 minutes).

Hold repair then found 2,852 endpoints, the worst at the key input registers (-95.4 ps). After about 2,100
buffers it stood at -61.3 ps and about -12,000 ps of TNS, and for the next 900 passes it added a buffer a pass
without gaining, so the run was stopped::

   1920 |       0 |    2158 |            0 |    +0.4% | -61.305 | -11980.695 | u_keypath/u_intake/key[59]$_DFF_P_/D
   2850 |       0 |    3059 |            0 |    +0.5% | -61.305 | -11935.369 | u_keypath/u_intake/key[59]$_DFF_P_/D

The stitch had also left the top's 80 scan inputs joined straight to their first flops, without the port buffer
that sign-off's electrical check wants (68 of them needed one). With those buffers the next attempt found 2,829
hold endpoints and stalled at the same place, and ``-max_iterations`` did not bound the hold pass. Hold repair is
now bounded to 3% of the instances in buffers.

The worst stalled endpoints are the key input registers, whose hold counts from an input delay of 0 at the mean
clock arrival. They stand at the west edge, far from the root at the south centre. The likely cause, not yet
measured, is that they are clocked well after the mean at the fast corner. They must also lie within 30 ps of
the mean for sign-off's port-register check, so the fix to try next is in the tree rather than in hold buffers:
feed the port registers' leaf nets from higher in the tree, as the macro pins are fed, and measure their
arrivals against the mean.

The rebuild against the routed slice views (``make final-top``, 8 threads) read a slice tree latency of
127.4 ps from the routed slow view and fed the slice pins at 248.7 to 266.6 ps against a target of 251.4 ps, with
the flops at 348.2 to 409.6 ps. Setup repair took the top from -214.2 ps (the stash clock-gate enables again) and
-131,907 ps of TNS to +0.26 ps. Hold repair then found 2,951 endpoints, the worst now on the scan inputs (SI) of
chain neighbours in the candidate list::

   0 |       0 |       0 |            0 |    +0.0% | -73.158 | -23840.193 | u_list/u_engine/u_insert/target_way$_DFFE_PP_/SI
   final |   0 |    1987 |            0 |    +0.3% | -54.380 | -11655.445 | u_list/u_engine/read_word[137]$_DFFE_PP_/SI
   [ERROR RSZ-0060] Max buffer count reached.

The buffer bound ends the hold pass with an error, which stopped the stage before it saved its database, so
this build too has no tree on disk. The flow now reports that error as a warning and goes on. A chain that
passes between flops on branches of the tree far apart in arrival needs hold buffers in every such step, so
stitching the chains within clock-gate branches is the other change to try, beside feeding the port registers
from higher in the tree.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage (slow corner setup, fast corner hold, flow estimates)
     - WNS
     - TNS
     - Hold
   * - placed (ideal clocks)
     - -13.4 ps
     - -1,133.3 ps
     - -6.2 ps
   * - after the tree, before repair, scan_en at 943 ps
     - -252.4 ps
     - -288,673 ps
     -
   * - after the tree, before repair, scan_en at ten cycles
     - -162.7 ps
     - -91,483 ps
     -
   * - after setup repair
     - +0.15 ps
     - 0
     - -95.4 ps (2,852 endpoints)
   * - after about 3,000 hold buffers (stopped)
     - 
     - 
     - -61.3 ps, -11,935 ps TNS
   * - rebuild against the routed slice views: placed
     - -25.6 ps
     - -124.9 ps
     - -0.1 ps
   * - rebuild: after setup repair
     - +0.26 ps
     - 0
     - -73.2 ps (2,951 endpoints)
   * - rebuild: after 1,987 hold buffers (bound reached, stage stopped)
     -
     -
     - -54.4 ps, -11,655 ps TNS

Not run on this top: routing, GDS, the whole sign-off, flat timing with the top's parasitics, the scan flush and
the reset check on a routed netlist.
