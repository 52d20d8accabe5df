Clock spread and hold repair
============================

The first routed layout (d8fdfe2) left two points of the clock tree stage
untuned: the register clock arrivals spread over 31 ps at SS, and hold repair
after global routing added 1,063 buffers for 10 failing ends. These runs found
the cause of each and changed the tree and the repair. The layout of commit
a24d89e is the result, and its whole sign-off is recorded in
``closure_signoff.rst``.

Register spread
---------------

The arrival of every register clock pin was read from the final database on
extracted wires (late arrivals at SS, early at FF). Grouped by their
third-level tree buffer, the registers formed tight groups whose means lay
between 265.7 and 288.4 ps at SS. The late groups all hung on the two
second-level nets that also carried 14 of the 16 SRAM clock gates:

.. list-table::
   :header-rows: 1

   * - second-level net
     - SRAM gates on it
     - mean arrival of its register groups, SS (ps)
   * - ``clknet_leaf_1_clk``
     - 2
     - 265.7 to 267.9
   * - ``clknet_2_0_0_clk``
     - 7
     - 266.9 to 283.3
   * - ``clknet_leaf_0_clk``
     - 7
     - 273.8 to 288.4

The tree builder had balanced the tree to 8.1 ps with the gates at its
leaves. The flow then moved each gate up the tree until its SRAM was clocked
60 ps early, which hung seven ICGx5 gates and their wires to the SRAM column
on each of two second-level nets. Those nets slowed, and so did every register
below them. The gated branches of the update lanes were not the cause: each
sat in the middle of its net's spread.

The SRAM gates are now taken off the clock while the tree is built, and hang
after it on a branch of their own: one BUFx12f for each half of the die, on
the net after the root buffer, at the centre of its eight gates. The register
tree keeps the builder's balance, and the SRAMs come 55 to 73 ps ahead of the
median register at FF (``build/fde/cts/macro_clocks.txt``), as before.

.. list-table::
   :header-rows: 1

   * - register clock arrivals, extracted
     - before (d8fdfe2)
     - after (a24d89e)
   * - late, SS: least, median, most (ps)
     - 259.3, 272.1, 290.4
     - 273.7, 284.7, 290.6
   * - spread at SS
     - 31.1 ps
     - 16.9 ps
   * - early, FF: least, median, most (ps)
     - 155.2, 165.0, 184.5
     - 165.3, 173.1, 177.4
   * - spread at FF
     - 29.3 ps
     - 12.1 ps
   * - sign-off clock skew
     - 26.9 ps
     - 13.7 ps
   * - sign-off port-register skew, SS
     - 10.8 ps
     - 8.1 ps

The worst setup paths gained little from it. They run inside a filter lane
from a tap register to the sum register, and the launch still comes 22 ps
after the capture, net of the reconvergence credit::

    before  +17.0 ps  (flow)   u_filter_x.tap_c1[48] -> u_filter_x.sum_q[12]
            launch 275.3, capture 238.4 + 17.4 (CRPR)
    after   +25.1 ps  (sign-off)  u_filter_y.tap_c1[2] -> u_filter_y.sum_q[16]
            launch 287.4, capture 244.5 + 20.9 (CRPR)

Most of that difference is the 5% OCV derate on the part of the tree after the
two registers' branch point, about 170 ps, not imbalance. Lower skew on these
paths would take a tree that gathers each lane's tap and sum registers under
common buffers. That was not tried.

Hold repair
-----------

The repair kept slack in hand at every end near the margin, not only at ends
that missed it. After global routing it found 10 ends under the 2 ps margin
(the worst at +0.06 ps) and then inserted 1,063 buffers and resized 504 cells.
Most of the flow's hold buffers were added at the clock tree stage, where the
worst of 723 failing ends was a scan link
(``u_sym_fifo.entries[6][9]/SI``, -46 ps at FF).

Hold is now repaired only where it misses the margin, and only up to it
(``repair_timing -hold -hold_missed_only -hold_beyond 0``). The margin is
8 ps on the wire estimates of the clock tree and global route stages, and
5.5 ps on extracted wires in the eco stage, which mends what the routed wires
leave under it. The hold slack at FF must not fall below that of the first
layout, since hold in a top reads a few ps worse than in the block alone.
Margins of 5 and 10 ps before routing were tried on the way:

.. list-table::
   :header-rows: 1

   * - hold margin before routing, eco margin
     - hold buffers, tree and global route
     - cells
     - hold at FF, flow / sign-off
   * - 2 ps, none (d8fdfe2)
     - 2,132 and 1,096
     - 84,168
     - +4.9 / +4.9 ps
   * - 5 ps, none
     - 1,278 and 117
     - 82,294
     - 0.0 / +1.3 ps
   * - 8 ps, none
     - 1,764 and 106
     - 82,769
     - +4.3 / +3.9 ps
   * - 10 ps, none
     - not counted
     - 83,326
     - +6.4 / +4.3 ps
   * - 8 ps, 5.5 ps (a24d89e)
     - 1,764 and 106, and 1 in the eco stage
     - 82,770
     - +5.6 / +6.1 ps

The ends that set the worst hold on the routed layout are input ports, whose
minimum delay of 0 counts from a port register's clock and whose buffers were
sized on estimated wires. The eco stage buffered one of them and resized
another, and routed 4 nets again with no router marker.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - before (d8fdfe2)
     - after (a24d89e)
   * - placed cells
     - 84,168
     - 82,770
   * - cell area
     - 12,358 um2
     - 12,254 um2
   * - utilization after the tree, after routing
     - 68.6%, 68.9%
     - 68.5%, 68.5%
   * - setup slack, func, SS and FF
     - +25.5 and +192.3 ps
     - +25.1 and +188.6 ps
   * - hold slack, func, SS and FF
     - +13.2 and +4.9 ps
     - +13.1 ps and +6.1 ps
   * - setup and hold slack, shift
     - +2,268 and +4.9 ps
     - +2,258 and +6.1 ps

Not checked: a tree built from the lanes' register groups, and hold at a
margin between 8 and 10 ps.
