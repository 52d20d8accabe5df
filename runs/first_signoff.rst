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

Worst paths
-----------

These lines come from ``signoff run signoff/fde.toml --only slack --out
build/so-slack``. It judged the layout of d8fdfe2 as rebuilt by the flow at
commit 55efb37 (``make route THREADS=4``), whose final DEF is identical to the
signed-off one (md5 d209583a20695ce3c6f6a444b7997510). The shift lines give
the worst setup path at SS and then the worst hold path at FF.

Setup, func, SS::

  25.5 ps  u_cr_x.u_sincos.s[11]$_DFF_P_ -> u_cr_x.rows_i[21]$_DFF_P_
  26.0 ps  u_filter_x.tap_c0[41]$_DFF_P_ -> u_filter_x.sum_i[24]$_DFF_P_
  26.0 ps  u_filter_x.two_c1[28]$_DFF_P_ -> u_filter_x.sum_q[13]$_DFF_P_
  26.5 ps  u_filter_x.one_c0[22]$_DFF_P_ -> u_filter_x.sum_i[30]$_DFF_P_
  26.5 ps  u_filter_x.tap_c1[48]$_DFF_P_ -> u_filter_x.sum_q[12]$_DFF_P_

Hold, func, FF::

  4.9 ps  u_filter_x.one_c1[17]$_DFF_P_               -> u_filter_x.total_i[33]$_DFF_P_
  5.4 ps  u_update_y.e_one_c3[1]$_DFF_P_              -> u_update_y.e_negative_c7[3]$_DFF_P_
  5.5 ps  u_filter_y.tap_c1[30]$_DFF_P_               -> u_filter_y.tap_c1[41]$_DFF_P_
  5.6 ps  u_update_y.u_rotate.negative_c0[12]$_DFF_P_ -> u_update_y.u_rotate.negative_c2[6]$_DFF_P_
  5.7 ps  u_filter_y.one_c0[6]$_DFF_P_                -> u_filter_y.two_c1[30]$_DFF_P_

Shift, SS and FF::

  2267.6 ps  u_sym_fifo.out_data[20]$_DFFE_PP_ -> sym_x_q[4]
     4.9 ps  u_filter_x.one_c1[17]$_DFF_P_     -> u_filter_x.total_i[33]$_DFF_P_

Own checks
----------

The project's own checks were run on the same final netlist: the scan shift
through all 16 chains (925 and 926 flops), the four-state reset check, the
latency check (128, 10 and 9 cycles), the lane fanout (worst 21 loads), the
SLVT share (16.7%), the floorplan check and the views check all passed.
Equivalence of the final netlist with the RTL was proved with ``scan_en``
held at 0.

Not checked: the drop and the power with real SRAM views, the DRC outside
the 50 windows that the deck drew, and timing beyond the kit's single set of
RC rules.
