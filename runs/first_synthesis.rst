First synthesis
===============

The first synthesis of the full design, with both lanes (LANES = 2), gave
76,995 cells, 14,217 flops and 13,333 um2, of which 2,935 um2 are the ten
SRAMs and 10,398 um2 standard cells. The plan had estimated 82,000 placed
cells, 15,000 to 17,000 scan flops and about 12,000 um2 of standard cells, so
the count is below the plan before scan and repair are added. The netlist
meets 667 ps by the synthesis estimate of the layout with no time to spare.
The SRAM figures rest on the typical-only abstract views and are estimates.

The run was made with ``make synth`` from the working tree on top of the
commit that added the lane datapaths (bf0481c). The log lines quoted below
are kept in ``tools/logs/first_synthesis.log``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells (macros included)
     - 76,995
   * - flops (DFFHQNx1, x2, x3)
     - 14,149, 61, 7
   * - clock gates kept (ICGx2)
     - 18 of 18 instantiated
   * - area, all cells
     - 13,333 um2
   * - SLVT share of standard cells
     - 12.9% (limit 32%)
   * - worst setup slack, synthesis estimate with wires and port buffers
     - 0 ps
   * - worst setup slack, router timer, ideal clock, no parasitics
     - -13.4 ps (TNS -56 ps), on ``u_err_y.rows_i[6]``
   * - lane registers over 24 loads
     - 5, worst 26 (``u_update_y.scale[3].hold_c0[2]``)

The synthesis estimate and the router timer disagree by about 13 ps because
the estimate spreads wire load by a rough placement, while the timer saw pin
loads only. Both point at the last adder stage of the filter lanes and the
error formation, so these paths are the first to watch after placement.

Five lane registers break the fanout rule: the step registers
``scale[*].hold_c0[2]`` of both update lanes, with 25 or 26 loads, one or two
over the limit. They need more clones in the RTL, because synthesis keeps
registers as written. The update sequencer is not a lane, but its
``read_bank`` register drives 265 loads and ``odd[7]`` 194, which placement
will have to buffer.

Area by unit
------------

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
   * - ``u_update_x``, ``u_update_y``
     - 11,095, 11,152
     - 1,637 each
     - 1,488, 1,492
   * - ``u_filter_x``, ``u_filter_y``
     - 10,153, 10,395
     - 1,006 each
     - 1,279, 1,298
   * - ``u_cr_x``, ``u_cr_y``
     - 5,744, 5,787
     - 657 each
     - 706, 711
   * - ``u_eq_fifo``
     - 3,197
     - 1,144
     - 516
   * - ``u_hist0`` to ``u_hist3`` (each)
     - 344
     - 138
     - 396
   * - ``u_tapf_x``, ``u_tapf_y``, ``u_tapu_x``, ``u_tapu_y`` (each)
     - 563 to 565
     - 210
     - 363
   * - ``u_packet``
     - 2,067
     - 942
     - 352
   * - ``u_ebuf_x``, ``u_ebuf_y`` (each)
     - 621
     - 208
     - 319
   * - ``u_sym_fifo``
     - 1,889
     - 686
     - 308
   * - ``u_err_fifo``
     - 1,484
     - 526
     - 236
   * - ``u_update_ctrl``
     - 1,504
     - 521
     - 225
   * - ``u_ebin_in``
     - 1,197
     - 625
     - 212
   * - ``u_err_x``, ``u_err_y``
     - 1,318, 1,309
     - 199, 196
     - 177, 175
   * - ``u_bin_in``
     - 915
     - 439
     - 160
   * - ``u_phase_diff``
     - 1,240
     - 218
     - 145
   * - ``u_td_ctrl``
     - 365
     - 244
     - 79
   * - top-level glue
     - 1,173
     - 0
     - 74
   * - ``u_eq_out``, ``u_rst``, two lane clock gates
     - 140
     - 69
     - 24

The memory wrappers include their macro. The lanes and carrier recovery hold
6,975 um2, which is 52% of the total.

Settings
--------

Trial runs on a snapshot of the RTL with 13,580 flops fixed the synthesis
settings. Each row adds one change to the row above.

.. list-table::
   :header-rows: 1

   * - setting
     - cells
     - area (um2)
     - slack by estimate (ps)
     - SLVT
   * - SLVT priced as LVT plus 4% (default)
     - 81,066
     - 13,554
     - -19
     - 34.7%
   * - SLVT priced as LVT plus 15%
     - 81,597
     - 13,603
     - -19
     - 18.9%
   * - clock tree depth not charged to port paths
     - 81,063
     - 13,599
     - +2
     - 23.3%
   * - higher synthesis effort
     - 80,082
     - 13,464
     - 0
     - 19.7%

The default price gives more SLVT than the limit allows. The port paths were
first charged with the depth of an estimated clock tree, although their
budgets count from the mean clock arrival at the registers, so that charge
was removed. A trial that barred every ``xp`` and ``x1p`` cell, as the stock
platform does, missed the clock by 105 ps with 14,262 um2 (SLVT priced plus
40%), so only the ``xp33`` cells are barred. A later snapshot with 13,912
flops gave 15.5% SLVT at the chosen price and 20.9% at plus 8%, both meeting
the clock by the estimate.

Early sign-off
--------------

On this netlist the sign-off command passed lock and design (14 items), size
(76,636 logic cells, at most 246,000), and in its early form sdc (20 items),
constrained (19 items) and exceptions (3 items) in both modes. The early
form times with ideal clocks and no parasitics, so it judges constraints and
not slack.

Not checked
-----------

Equivalence of the netlist with the RTL was not run, nor gate-level
simulation. Hold was not timed at any corner, and the fast corner was not
read. Timing in shift mode was read only by the early sign-off. Nothing
after synthesis (scan, placement, clock tree, routing) existed for this run.
