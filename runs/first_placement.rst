First placement
===============

The first placement took the synthesized netlist (77,834 cells, 14,386
flops) through the floorplan, pins, macros, taps, power grid, scan
replacement, global placement, scan stitching and detailed placement, and
timed it with estimated wires and ideal clocks. Setup at SS in mode func
meets with 11.2 ps to spare after the placement repair. The global route has
no overflow. The figures of the SRAMs rest on their typical-only abstract
views and are estimates.

The run was made with ``make place place-picture floorplan-check`` on the
working tree. The picture is ``runs/fde_placed.png``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core, die (um)
     - 121.878 x 183.060, 126.198 x 187.380
   * - utilization at the floorplan, after placement
     - 65.9%, 66.8%
   * - placed cells, cell area
     - 79,196, 11,743 um2
   * - SLVT share of cells
     - 17.3% (limit 32%)
   * - setup WNS, TNS at SS (ideal clock)
     - +11.2 ps, 0 ps
   * - hold WNS, TNS at FF (ideal clock)
     - -11.1 ps, -2,329 ps
   * - scan chains
     - 16, of 899 or 900 flops
   * - global route usage, overflow
     - 16.1%, 0
   * - local density, west, column and east regions
     - 67%, 72%, 65%
   * - static drop, VDD and VSS, evenly spread 150 mW at 0.7 V
     - 1.01%, 1.80%

The hold misses are the inputs of the SRAMs and the ports with a minimum
delay of 0, timed with ideal clocks. They are left to the clock tree stage.

Timing
------

Before the placement repair the worst path missed by 16.3 ps, with 57
failing endpoints and -254 ps in all. After it the placed report gives::

    setup_wns_ps 11.2
    setup_tns_ps 0.0
    slvt_pct 17.3

On the netlist before this one the worst path missed by 59 ps, in the last
stage of the filter lanes (``u_filter_y.sum_q[26]``). It is a carry-save tree
of LVT full adders (``FAx1_ASAP7_75t_L``, 24 to 58 ps each) and the upper
bits of the carry-propagate adder in one stage, with no net over 12 fF.
Wires are not the cause. The scan flop adds to it, with a clock-to-output of
86 ps and a setup of 33 ps in ``SDFHx1``. Setup repair
after global placement (``repair_timing -setup`` ahead of detailed
placement) swapped 4,111 cells to SLVT and sized 2,115 others, for 0.1% of
area, and met the clock.

On an earlier synthesis snapshot the worst path ran from ``rst_n`` through
logic to ``bin_ready`` and missed by 30 ps. The RTL has since registered the
readies, and that path no longer exists.

Power grid
----------

The grid has M1 and M2 rails, M9 straps of 1.6 um that alternate VDD and
VSS every 2.7 um, and a via stack from each rail to every M9 strap of its
net that crosses it. The stacks have two cuts a level, and the macro pins
four, at a cut pitch of 0.114 um. M8 carries no strap. An M8 strap runs
parallel to the rails and to the macros' M4 pins and hides them from the M9
stacks: pdngen could not connect the rails under such straps over the rows,
and with M8 straps over the macros alone the drop at the macro pins rose
from 1.0% to 3.5%.

With 110 mW spread over the cells by area and 4 mW at each SRAM, the drop
at the worst cell (4.7 mV, 0.68%, with feed points every 25 um) divides as
follows.

.. list-table::
   :header-rows: 1

   * - segment
     - drop
     - how it was taken apart
   * - rails (M1 and M2)
     - 1.7 mV (0.24%)
     - stacks of 16 cuts and a feed every 1 um
   * - via stacks
     - 1.6 mV (0.22%)
     - 2 cuts against 16 cuts
   * - M9 straps and feed
     - 1.5 mV (0.21%)
     - feed every 25 um against every 1 um
   * - SRAM pins (4 mW each)
     - 7.1 mV VDD, 12.6 mV VSS (1.0%, 1.8%)
     - at the macros' supply pins

The feed points follow the straps: every M9 strap is fed at 8 points, less
than 25 um apart. Default activity at SS gives single adder cells up to
180 uW, which no workload shows, so the drop by activity is left to
sign-off.

Repair cells
------------

With the ``xp`` and ``x1p`` sizes open to the placement repair, the repair
moved 27.7% of the cells to SLVT, against 18.6% with them barred, for no
better slack. They stay barred in the flow.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - WNS (ps)
     - TNS (ps)
     - SLVT
     - drop at SRAM pins
   * - no repair at placement, M8 straps over the macros
     - snapshot, 79,411 cells
     - -30.0
     - -640.8
     - 16.7%
     - 4.8%
   * - repair after global placement, no M8 straps
     - snapshot, 79,411 cells
     - +8.1
     - 0
     - 19.1%
     - 1.4%
   * - as above
     - 77,834 cells
     - +11.2
     - 0
     - 17.3%
     - 1.8%

Portability
-----------

The same stage scripts ran in OpenROAD on the earlier snapshot, from the
netlist to the placed report, in 33 minutes against about one. Its timing
repair left -73.8 ps and 91,497 cells at 71.2% utilization, which the
floorplan check failed.

Not checked
-----------

No clock tree was built, so hold, clock skew and the port budgets against
the mean clock arrival were not judged. The early sign-off on the placed
layout was not run. Nothing was routed in detail, and
the via stacks of the grid were not run through the design rule deck. Mode
shift was not timed, and the chains were traced in the layout but not
simulated. Equivalence of the scan netlist with the RTL was not run. The
drop was computed with an even spread of power, not with the workload.
