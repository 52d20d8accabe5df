Closure sign-off
================

The layout of commit a24d89e was built with ``make route`` and judged with
``signoff run signoff/fde.toml --record``, which took 21 minutes and ended
``SIGNOFF PASS fde: 28 passed`` (not applicable: frozen, antenna, rebuilt,
levels, faults, record). It is the first layout with the SRAM clock gates on
a branch of their own, hold repaired only where it misses its margin, the eco
stage after detailed routing, and the power sources at the modem's Pad-layer
feed lines. The figures are in ``signoff.csv``. The same commit, checked out
anew with an empty build folder, is signed off again in the release record.

.. list-table::
   :header-rows: 1

   * - figure
     - first sign-off (d8fdfe2)
     - this run (a24d89e)
   * - setup slack, func, SS / TT / FF
     - +25.5 / +140.1 / +192.3 ps
     - +25.1 / +138.1 / +188.6 ps
   * - hold slack, func, SS / TT / FF
     - +13.2 / +8.4 / +4.9 ps
     - +13.1 / +10.4 / +6.1 ps
   * - setup and hold slack, shift
     - +2,268 and +4.9 ps
     - +2,258 and +6.1 ps
   * - clock latency, skew, port-register skew, clock slew
     - 257 ps, 26.9 ps, 10.8 ps, 28.6 ps
     - 266 ps, 13.7 ps, 8.1 ps, 29.1 ps
   * - placed cells, cell area, utilization
     - 84,168, 12,358 um2, 68.9%
     - 82,770, 12,254 um2, 68.5%
   * - power on the workload (estimate)
     - 145.7 mW
     - 145.4 mW
   * - static drop, VDD and VSS (estimate)
     - 1.52% and 2.19%, at 8 points on every strap
     - 1.52% and 2.25%, at the Pad-line crossings
   * - DRC markers beyond the stock rules, routing violations
     - 0, 0
     - 0, 0
   * - mutants caught, coverage
     - 30 of 30 and 18 of 20, 99.8%
     - 30 of 30 and 19 of 20, 99.8%
   * - die area (goal at most 23,817 um2)
     - 23,817 um2
     - 23,817 um2

The control mutant that survives (``u_tapf_x.read_pending`` stuck at 1)
changes only the load enable of a read-data register of the filter copy. It
changes no output port, macro pin or clock-gate pin in any of the 12 bench
runs (``macro_clocks.rst``).

Worst paths
-----------

From the timing reports of this run (``build/signoff/fde/timing``):

Setup, func, SS::

  25.1 ps  u_filter_y.tap_c1[2]$_DFF_P_       -> u_filter_y.sum_q[16]$_DFF_P_
  27.8 ps  u_filter_y.tap_c1[27]$_DFF_P_      -> u_filter_y.sum_q[19]$_DFF_P_
  27.8 ps  u_filter_y.tap_c1[8]$_DFF_P_       -> u_filter_y.sum_q[20]$_DFF_P_
  27.9 ps  u_filter_y.tap_c1[8]$_DFF_P_       -> u_filter_y.sum_q[21]$_DFF_P_
  29.6 ps  u_filter_x.negative_c1[15]$_DFF_P_ -> u_filter_x.sum_q[17]$_DFF_P_

Hold, func, FF::

  6.1 ps  u_ebuf_y.wr_data_q[61]$_DFF_P_     -> u_update_y.u_rotate.total_q[32]$_DFF_P_
  6.1 ps  u_update_x.tap_old_reg[32]$_DFF_P_ -> u_update_x.tap_old_reg[34]$_DFF_P_
  6.2 ps  u_packet.result[3][2]$_DFF_P_      -> u_packet.result[3][18]$_DFF_P_
  6.4 ps  u_ebin_in.delay_x[2][62]$_DFF_P_   -> u_ebin_in.delay_x[1][27]$_DFF_P_
  6.4 ps  u_packet.result[6][5]$_DFF_P_      -> u_packet.result[6][8]$_DFF_P_

Shift, setup at SS and hold at FF::

  2257.9 ps  u_sym_fifo.out_data[34]$_DFFE_PP_ -> sym_y_i[2]
     6.1 ps  u_ebuf_y.wr_data_q[61]$_DFF_P_    -> u_update_y.u_rotate.total_q[32]$_DFF_P_

The worst setup paths are the filter lanes' tap-to-sum paths, with 22 ps
between launch and capture clocks after the reconvergence credit
(``clock_spread_and_hold.rst``). The worst hold ends are scan links and
register-to-register paths at +6.1 to +6.4 ps, after the eco stage buffered
the input port that stood at +4.3 ps.

Not checked: the drop and the power with real SRAM views, the DRC outside
the windows that the deck drew, and timing beyond the kit's single set of RC
rules.
