First route and sign-off
========================

The design at d8fdfe2 (the RTL of d522222 onward) was taken through the
clock tree, global and detailed routing, fill and the GDS merge with
``make route``, in about five minutes, and then through the whole sign-off
with ``signoff run signoff/fde.toml --record``, which took ten minutes and
ended ``SIGNOFF PASS fde: 28 passed``. The figures are in ``signoff.csv``.

An earlier partial run of the layout checks on the first routed database
(the RTL before the lane clones were split) passed every item but one::

    electrical port_buffers fail 4 ports meet logic with no buffer or pad
    between: ebin_valid, eq_ready, err_ready, td_valid

Those four inputs fed logic directly. Detailed placement now gives every
input port a buffer of its own (``buffer_ports -inputs``), and the item
passed in the whole run.

The floorplan check of a CI trial failed on the error buffers with
``u_ebuf_x ... has M9 straps {'VDD': 2, 'VSS': 1}, fewer than two pairs``.
The new netlist was larger, the core 0.5 um wider, and the macro placer
counted a strap at the east edge of the core that the grid generator leaves
out. The placer now skips such a strap, and the check passes.

.. list-table:: Whole sign-off
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +25.5 / +140.1 / +192.3 ps
   * - hold slack, func, SS / TT / FF
     - +13.2 / +8.4 / +4.9 ps
   * - setup and hold slack, shift
     - +2,268 ps and +4.9 ps
   * - clock latency, skew, port-register skew, clock slew
     - 257 ps, 26.9 ps, 10.8 ps, 28.6 ps
   * - placed cells, cell area, utilization
     - 84,168, 12,358 um2, 68.9%
   * - power on the workload (estimate)
     - 145.7 mW
   * - static drop (estimate)
     - 2.19% (15.3 mV)
   * - DRC markers beyond the stock rules, routing violations
     - 0, 0
   * - mutants caught, coverage
     - 30 of 30 and 18 of 20, 99.8% of lines and branches

The project's own checks were run on the same final netlist: the scan shift
through all 16 chains (925 and 926 flops), the four-state reset check, the
latency check (128, 10 and 9 cycles), the lane fanout (worst 21 loads), the
SLVT share (16.7%), the floorplan check and the views check all passed.
Equivalence of the final netlist with the RTL was proved with ``scan_en``
held at 0.

Not checked: the drop and the power with real SRAM views, the DRC outside
the 50 windows that the deck drew, and timing beyond the kit's single set of
RC rules.
