Input setup of td_valid in the timing models
============================================

At release 1.2 the views check failed on one input. The Liberty models
asked 28.7 ps more setup of ``td_valid`` at SS (14.0 ps at FF) than the
block needs, where the check allows 5 ps. Only valid and ready inputs
differed (``td_valid``, ``eq_ready`` 3.0 ps, ``bin_valid`` 0.2 ps), and every
data input agreed within 0.01 ps. Both sides were read on the release 1.2
final database (DEF md5 fbc3c6dc) with the SDC derived for the views, in one
router session a corner, as ``make views-check`` reads them.

The two sides
-------------

The block's worst path from ``td_valid``, at SS with the clock expanded
(shortened)::

    Startpoint: td_valid (input port clocked by clk)
    Endpoint: u_td_ctrl.ready_q$_SDFF_PP0_
      256.096   ^ u_update_y.own_i_delay[26]$_DFF_P_/CLK   (reference register)
      522.896   v input external delay
      539.695   v input3776/Y (BUFx3_ASAP7_75t_SL)
      559.305   ^ u_td_ctrl._261_/Y (NAND2xp5_ASAP7_75t_SL)
      584.506   v u_td_ctrl._262_/Y (INVx3_ASAP7_75t_SL)
      ...       three full adders of the credit count, XNOR2xp5, OA331x1
      763.957   data arrival time
      880.342   ^ u_td_ctrl.ready_q$_SDFF_PP0_/CLK
      -20.000     clock uncertainty
        0.000     clock reconvergence pessimism
      -17.614     library setup time
      842.728   data required time, slack 78.771

The port's required time is 842.728 - (763.957 - 522.896) = 601.667 ps for a
falling ``td_valid`` and 602.351 ps for a rising one. The model's arc is a
table over the clock and data slews, and at the slews that the check applies
(0 ps on both) it gives 73.34 ps rising and 64.42 ps falling, so a required
time of 667 - 20 - 73.34 = 573.66 ps and 582.58 ps.

.. list-table:: Setup of td_valid, release 1.2 (ps, required time at the port)
   :header-rows: 1

   * - corner
     - edge
     - block
     - model
     - difference
   * - SS
     - rise
     - 602.35
     - 573.66
     - 28.69
   * - SS
     - fall
     - 601.67
     - 582.58
     - 19.09
   * - FF
     - rise
     - 627.44
     - 613.47
     - 13.97
   * - FF
     - fall
     - 628.75
     - 619.35
     - 9.40

Cause
-----

The first suspect was the reference register of the port budgets, which the
block's SDC takes at the mean clock arrival. The reconvergence line of the
block's path reads 0.000, and with the input delays given against the clock
alone (no reference register) the block's required times stay exactly as
they were. The model writer launches each input from no clock in either case,
so the reference register is not the cause.

Each other term was then removed in turn, with the block and the model
written again from the same session:

- Without the derates the difference is 27.3 ps rising, and with the cell
  derate alone it is 28.7 ps again (27.3 x 1.05). The extra time is a cell
  delay on the data side.
- The uncertainty is not part of the model's margin, and changes neither
  side.
- Swept over the data slew (0 to 319 ps) and the clock slew (0 to 319 ps),
  the block's setup follows both rows of the model's table within 0.1 ps,
  at a constant offset. The slews that index the table are not the cause.
- With the setup checks of all but one of the ten registers that
  ``td_valid`` reaches disabled, the difference stays between 20.6 and
  29.6 ps at each of them. It lies in the part of the path that all ten
  share.
- The slews of the other inputs change nothing.

That shared part starts at the accept gate ``u_td_ctrl._261_``, a NAND2 of
``td_valid`` and ``td_ready``. Its other input sits on the net of the output
port ``td_ready``, so the load on that port sets the slew of the accept gate
and of the inverter behind it, which drives every path from ``td_valid``.
The block is timed with the specification's 3 fF on the port. Timed with
84.18 fF there instead, which is the 92.16 fF at the top of the port's
load tables less the 7.98 fF of its own net, the block gives 573.662 ps and
582.583 ps at SS, the model's figures, and 613.459 ps rising at FF (model
613.47). The model writer thus takes each input's setup with every output at
the largest load of its tables, and the block's setup of ``td_valid``
depended on a load that the top chooses and that a Liberty arc cannot carry.
The block's own reading is right for a top that keeps to 3 fF, and the
model's for the heaviest load allowed, so neither side was wrong. The cause
lies in the layout, where an output port's net also drives a gate.

Five outputs had such a net in the release 1.2 layout: ``td_ready``
(``u_td_ctrl._261_``), ``eq_valid`` (``u_bin_in._0859_``, behind the 3.0 ps
of ``eq_ready``) and ``sym_x_i[3]``, ``sym_x_i[7]`` and ``sym_x_i[8]`` (the
symbol queue's hold mux).

Fix
---

The ``port_buffers`` stage starts from the release 1.2 final database, which
it writes out first (DEF md5 fbc3c6dc and netlist md5 2a2f54a4, as
released). It gives each such output a BUFx2 of its own between the driver
and the port, in place of the nearest fill cell that is wide enough, and the
gates stay on the driver's side. Placement and clock tree are kept::

    port_buffers: 5 outputs share their net with gates: eq_valid {sym_x_i[3]} {sym_x_i[7]} {sym_x_i[8]} td_ready
    port_buffers: port_buffer_td_ready at 15.93 126.9, 0.27 um from rebuffer1507
    frozen: ports, clock_tree, pins, pin_order, outline, placement, M8, V8, M9: 0 changes
    figures: cells_added=5 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=10

The router left no marker, and the stage's own timing read setup +6.9 ps and
hold +7.4 ps before and after the change.

Result
------

.. list-table:: Worst difference between model and block (ps)
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - input setup at SS
     - +28.69 (``td_valid``)
     - +0.21 (``eq_ready``)
   * - input setup at FF
     - +13.97 (``td_valid``)
     - +0.95 (``td_valid``)
   * - input hold, SS and FF
     - +0.01
     - +0.01
   * - clock to output at SS
     - within 1.5
     - -1.49 (``err_y_i[4]``)

The block's own setup of ``td_valid`` is now 604.84 ps rising at SS, 2.5 ps
later than before, because the accept gate no longer drives the port's wire.
The buffered outputs leave the block later, by 10 to 39 ps at SS
(``td_ready`` 430.6 to 469.7 ps, slack 135.7 ps against its 40% budget) and
5 to 19 ps at FF. The integration notes give the top these figures.

The views check's selftest now also takes a model whose rising setup of
``td_valid`` is 10 ps more at SS, and fails it::

    FAIL lib ss: input setup of td_valid (rise) is 594.84 ps in the model and 604.84 in the block, beyond 5 ps

and it reads the block's required time of ``td_valid`` from the router's own
worst path at each corner, which equals the time that the check compares::

    views: td_valid ss setup required (rise) 604.841 ps on the worst path, 604.841 ps as the check reads it
    views: td_valid ff setup required (rise) 628.288 ps on the worst path, 628.288 ps as the check reads it

Not examined: the model writer's own code, which belongs to the router. The
cause rests on the exact agreement of the block at 84.18 fF with the model
at SS, and on the rising arc at FF; the falling arc at FF agreed within
1.1 ps.
