Eco stage: port budgets and hold margin
=======================================

The eco stage times the routed layout on its own extraction. The port
budgets of the SDC count from the register nearest the mean clock arrival,
which ``at_mean_arrival`` of sign-off's SDC procedures reads off the timer. From
release 1.2 to 1.4 the stage mended hold up to 7.0 ps, 1.5 ps above the
5.5 ps promised to the top, because sign-off had read an input port's hold
1.4 ps lower than the stage. This record finds where the two part, sets the
margin from measured differences and adds mode shift to the stage. Every run
starts from the release 1.4 routed database (``recover.odb``, the eco stage's
input) or from its final layout (DEF md5 de0463d5), whose sign-off reports
were read as they stood.

Cause
-----

Sign-off reads the SDC in a session of its own for each mode and corner, so
at FF the reference is the register nearest the mean arrival at FF. The
stage holds both corners, and ``at_mean_arrival`` then takes the register
whose larger distance from the two means is least. Under the router the
procedure also counts the clock pins of the ten SRAMs, since their Liberty marks
them as memories and not as macros, while sign-off leaves them out by their
LEF class. The SRAM pins pull the stage's mean at FF from 155.55 to 155.50 ps.
Both read the SDC on extracted wires and take each register's arrival
midway between early and late, so these two points alone set the frames
apart.

The extraction matters more. On the release 1.4 layout the clock reaches
each register 1.49 ps later in sign-off than in the stage at FF, with a
standard deviation of 0.40 ps between registers. Some 500 registers lie
within 0.1 ps of the mean, so the nearest one is a different register in
the two timers whatever the frame. Hold at an input port counts from that
register's early arrival, which lies 11.8 to 12.8 ps ahead of its mean
arrival at FF depending on the register. The worst input end of release 1.4
is taken apart below.

.. list-table:: ``ebin_x_i[11]`` to ``u_ebin_in.p1_data[11]``, hold at FF (ps)
   :header-rows: 1

   * - item
     - stage
     - sign-off
     - share of the difference
   * - mean arrival
     - 155.50
     - 157.04
     -
   * - reference register
     - ``u_update_x.u_rotate.negative_c2[7]``
     - ``u_packet.g_response[7].stage_head[6]``
     -
   * - its early arrival, and how far ahead of its mean
     - 143.21, 12.30
     - 144.20, 12.84
     - 0.5
   * - capture clock at the register
     - 168.14
     - 170.00
     - 0.3 beyond the mean's 1.54
   * - data path
     - 44.14
     - 43.80
     - 0.3
   * - slack
     - 7.42
     - 6.28
     - 1.1

Fix
---

``read_constraints`` in ``flow/routed_checks.tcl`` reads an SDC while the
timer lists the FF scene alone, so that ``at_mean_arrival`` ranks the
registers at FF only, as sign-off's hold session does. It returns the
reference register and the stage's mean arrival at FF, which the summary
records. ``check_extracted`` now times mode shift and then mode func on the
extracted wires, and the summary gains the keys ``shift_*``. The stage
repairs hold in shift after func to the same margin (``ECO_SHIFT_SDC``), then
times func setup again and repairs it if an end fails. ``failures`` counts
failing shift setup ends and shift ends under the margin, so a round that
leaves them stops the stage. The SRAM pins stay in the stage's mean, because
the procedure decides that from the Liberty.

The frame alone brings the input ports no nearer to sign-off, since the
register that it picks is as much a draw as before. The table gives the
stage's hold minus sign-off's at the same ends, over the ends that sign-off
reads under 12 ps at FF in mode func. Mode shift gives the same figures.

.. list-table:: stage minus sign-off, hold at FF (ps)
   :header-rows: 1

   * - layout
     - stage frame
     - input port ends: count, mean, range
     - register ends: count, mean, range
   * - release 1.4 final
     - both corners
     - 36, +1.13, -3.01 to +2.38
     - 683, +0.20, -0.45 to +1.77
   * - release 1.4 final
     - FF
     - 36, +1.20, -2.94 to +2.45
     - 683, +0.20, -0.45 to +1.77
   * - eco trial below
     - both corners
     - 28, +0.57, -3.53 to +1.78
     - 669, +0.20, -0.46 to +1.77
   * - eco trial below
     - FF
     - 28, +0.85, -3.25 to +2.06
     - 669, +0.20, -0.46 to +1.77

The largest difference is 2.45 ps, at ``u_ebin_in.p1_data[34]`` from
``ebin_y_i[2]``. ``ECO_HOLD_MARGIN`` is therefore 5.5 + 2.5 = 8.0 ps. The
register draw gave 0.5 ps of the difference at release 1.4. It can give up
to 1.0 ps, if sign-off's register lies furthest ahead of its mean and the
stage's least.

Trial
-----

``make eco-trial`` ran the stage on ``recover.odb`` with 4 threads, and
sign-off's ``slack`` check ran alone on the trial's DEF (602 s). The first
column is the release 1.4 run of the committed stage on the same database.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4, margin 7.0 ps
     - this change, margin 8.0 ps
   * - setup WNS, func, SS, before and after
     - +6.9, +6.9
     - +6.9, +6.9
   * - hold WNS, func, FF, before and after
     - +4.5, +7.4
     - +4.9, +8.1
   * - ends under the margin, func
     - 5, 0
     - 17, 0
   * - hold WNS, shift, FF, before and after
     - not timed
     - +4.9, +8.1
   * - ends under the margin, shift
     - not timed
     - 17, 0
   * - setup WNS, shift, SS, before and after
     - not timed
     - +2,250, +2,259
   * - reference register at FF, before the round
     - ``u_update_x.u_rotate.negative_c2[7]``
     - ``u_packet.tap_stage[22]``
   * - stage's mean arrival at FF
     - 155.50
     - 155.50
   * - cells added, resized, moved
     - 8, 2, 0
     - 23, 2, 0
   * - nets routed again, router markers
     - 17, 0
     - 47, 0
   * - stage run time
     - 31 s
     - 50 to 59 s
   * - sign-off hold at FF, func and shift
     - +6.28, +6.28 (final layout)
     - +7.14, +7.14
   * - sign-off setup at SS, func
     - +9.71
     - +9.70
   * - sign-off's register and mean arrival at FF
     - ``u_packet.g_response[7].stage_head[6]``, 157.04
     - ``u_cr_x.u_sincos.quarter_cos[8]``, 157.04

Of the 23 cells, 20 are hold buffers and 3 mend slew. The repair in shift
found no end left under the margin after the func repair. A second run gave
the same DEF. With the trial's layout as input the stage found no violation
in either mode and passed the database on unchanged (12 s). With a shift SDC
of 300 ps period it stopped, as it should::

    eco: 11018 violations and 0 router markers left after the round

Not checked
-----------

The trial's layout lacks the stages after eco, and sign-off ran only its
``slack`` check on it. No stage was rebuilt through the stamps, and neither
``make route``, the whole sign-off, the metal-only change (whose stage uses
the same checks) nor ``tests/faults/eco_tight_clock.py`` was run. The recover
stage still times the port budgets as ``load.tcl`` reads them, on the wire
estimate with both corners. At output ports the stage reads hold 16.8 ps and
setup 31 ps below sign-off on the release 1.4 layout, which was not looked
into. TT is not timed by the stage.

Repair aim
----------

On the release 1.5 layout two more effects showed. After the round, the
repaired ends came back up to 0.9 ps lower once their nets were routed again
and extracted anew, and the stage stopped at 7.5 ps against 8.0 on two ends.
The change in metal alone then moved every port's hold by 1.0 ps, because the
register nearest the mean changed (``u_packet.g_response[8].stage_result[18]``
to ``u_update_x.tap_old_reg[63]``) while the mean moved by 0.02 ps, and
``scan_out[4]`` fell from 9.0 to 7.96 ps. The stage therefore mends every end
under 10.0 ps to 10.0 (``ECO_HOLD_REPAIR_AIM`` of 2.0 ps above the margin)
whenever one end is under that, and still judges at 8.0. On the release 1.5
layout this added 182 cells instead of 97 and left hold at +9.6 ps in both
modes; the change in metal alone then ended at +8.1 ps.
