Release 1.7
===========

Release 1.7 of ``fde`` is commit ded1f7c. It times ``scan_en`` in mode shift
and takes the planned size of 82,000 cells into the limits. The function, the
RTL, the bench and the test cases are those of release 1.6. The layout is
release 1.6 through the eco stage, which added three hold buffers on
``scan_en``.

scan_en in shift
----------------

Both modes held ``scan_en`` by case analysis, 0 in func and 1 in shift, so
no mode timed its tree to the SE pins of the 14,804 scan flops and to the
test enables of the clock gates, although the integration notes gave it 40%
of the shift period. The shift constraints now leave it free. Sign-off's
slack check on the release 1.6 layout with those constraints
(``--only slack,clocks,sdc,constrained,exceptions``)::

    FAIL  slack        33 of 36 items passed, 153 s
      fail hold/shift/SS: -0.049902 ns (at least 0), scan_en to u_cr_x.rows_q[32]$_DFF_P_/SE; 2 of 45336 endpoints miss, by 0.09972 ns in all
      fail hold/shift/TT: -0.037978 ns (at least 0), scan_en to u_cr_x.rows_q[32]$_DFF_P_/SE; 2 of 45336 endpoints miss, by 0.07586 ns in all
      fail hold/shift/FF: -0.028567 ns (at least 0), scan_en to u_cr_x.rows_q[32]$_DFF_P_/SE; 2 of 45336 endpoints miss, by 0.05704 ns in all

The two SE pins of ``u_cr_x.rows_q[32]`` and ``rows_q[33]`` hang on the
``scan_en`` pin's own net, beside the first cell of its tree. At FF their
data arrive at 160.7 ps, 6.3 ps after the budget's launch at the reference
register, while their clock comes at 176.8 ps and hold needs 12.5 ps more
(uncertainty and the flop's hold time). Setup in shift had 531 ps: the tree,
which the repair built for the slew and load limits, reaches the last scan
flop through 23 cells, 2.32 ns at SS.

The eco stage times both modes on the extracted wires and repairs hold in
shift, but its first run with the new constraints passed the layout on
unchanged and read the same shift hold as before (+4.1 ps). It reads each
mode's SDC over the one before, and the case analysis that func sets on
``scan_en`` stayed in force. The stage now lifts it before it reads a mode's
SDC (``flow/routed_checks.tcl``). Its next run read the two ends and mended
them::

    routed: before ... shift_setup_wns_ps 472.6 ... shift_hold_wns_ps -46.7 shift_hold_tns_ps -93.2 shift_hold_failing 2 shift_hold_under_margin 19
    eco: 194 cells added, 1164 resized, 107 moved by the repair
    eco: 4245 nets to route again
    routed: after ... shift_setup_wns_ps 485.9 ... shift_hold_wns_ps 8.8 shift_hold_tns_ps 0.0 shift_hold_failing 0 shift_hold_under_margin 0

The three added cells are a string of buffers (``hold8403``, ``hold8404``,
BUFx4; ``hold8405``, BUFx2) from ``scan_en`` to both SE pins. The rest of the
stage's work is that of release 1.6. The first whole sign-off of the new
layout failed drc and lvs on a GDS of the release 1.6 layout: the GDS rule
had not run, because the rule that names the final DEF and netlist as made
with the database had no recipe, so make kept their old dates. That rule now
has an empty recipe, and the GDS is merged again after every final stage.

Sign-off
--------

The whole sign-off of the release 1.7 layout with ``--record``, which wrote
``runs/signoff.csv``, ended in 11 min 27 s::

    SIGNOFF PASS fde: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``lock`` check passed with the limits file equal to the locked one; the
size check reads ``75971 cells (at most 1.23e+05), buffers and ties aside;
82000 planned``. The own checks (``make own-checks``) ended ``20 passed, 0
failed, 1 open and listed (clock)``, and ``make views-check`` passed with
every port arc within 1.55 ps of the block. The proof change in metal alone
passed ``make metal-eco``, its sign-off and its checks on this layout
(Metal-only change record), and its ``metal-eco`` row left the pending list.

.. list-table:: Release 1.6 and release 1.7 (sign-off unless stated)
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.7
   * - final DEF, netlist (md5)
     - db1734cd, 2e74b595
     - 7031bcce, c612ce46
   * - placed cells, cell area
     - 82,139, 12,246.2 um2
     - 82,142, 12,246.5 um2
   * - setup func SS, hold FF
     - +12.9 ps, +8.1 ps
     - +13.0 ps, +8.3 ps
   * - setup shift SS
     - +2,284 ps (``scan_en`` held at 1)
     - +541 ps (``scan_en`` to ``u_phase_diff.store_c[3][7]``)
   * - hold shift, worst end at SS, TT, FF
     - +8.1 ps at FF, ``scan_en`` not timed
     - +21.9, +13.2 (``scan_en`` to ``u_cr_x.rows_q[33]``), +8.3 ps
   * - timed endpoints, exceptions
     - 61,318, 2
     - 76,235, 1
   * - port registers from the mean, worst corner
     - 7.0 ps
     - func 7.0 ps (521 registers), shift 16.6 ps (all 14,804, which
       ``scan_en`` reaches)
   * - hold buffers (project's clock report)
     - 2,062, 191 from the eco stage
     - 2,065, 194 from the eco stage
   * - power on the workload (estimate)
     - 130.47 mW
     - 130.47 mW
   * - insertion delay of the timing models, SS and FF
     - 126.3 and 279.1 ps, 76.5 and 173.7 ps
     - the same

From new checkouts of ded1f7c, run side by side with eight threads each:

- ``make signoff`` rebuilt the final DEF and netlist byte for byte (7031bcce,
  c612ce46) and ended ``SIGNOFF PASS fde: 30 passed`` (``lock``, frozen
  against the release 1.4 floorplan, the power goal and the record judged),
  then the own checks ``20 passed, 0 failed, 1 open and listed (clock)``, in
  32 min 22 s;
- ``.ci/run`` with an empty home ended ``22 passed, 0 failed, 1 open and
  listed (clock)`` in 30 min 13 s;
- ``signoff run signoff/fde.toml --release`` on the first checkout's build
  ended ``SIGNOFF PASS fde: 30 passed`` in 12 min 56 s;
- ``make release-start`` there matched releases 1.0 and 1.1 by their md5s
  (4 min 37 s).

Documents after the release
---------------------------

Commit 46d7231 changed a comment of the testbench (the one above
``change_gain``, now equal to the locked bench) and the release 1.1 row of
the ECO guide, and regenerated ``release/1_1.patch``, which holds the guide.
On the existing build of the release 1.7 layout, with eight threads:

- ``make signoff`` reran no flow stage and ended ``SIGNOFF PASS fde: 30
  passed`` (``lock`` 3 of 3, ``gatesim`` 24 of 24), then the own checks ``20
  passed, 0 failed, 1 open and listed (clock)``, in 16 min 44 s;
- ``make release-start`` rebuilt releases 1.0 and 1.1 from the regenerated
  patch, and both final DEFs matched their md5s (4 min 10 s).

Not run on 46d7231: a new checkout, ``.ci/run`` and ``--release``; the
layout, constraints and flow are those of ded1f7c.
