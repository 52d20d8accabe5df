Release 1.5
===========

Release 1.5 of ``fde`` is commit d771659. It designs the register clock tree from the floorplan
and runs the back end again from placement on the floorplan of release 1.4.
It changes neither the function, the RTL, the bench nor the test cases
(``git diff f8bdafb -- rtl tb tests/cases`` shows only ``tb/pending``). The
output buffers and the spare clusters, which releases 1.3 and 1.4 added on
routed databases, are placed by the flow: the buffers at detailed placement,
the spares as fixed cells between placement and the tree. The eco stage reads
the port budgets in sign-off's frame and repairs hold in both modes (Eco
stage port budgets record). The tree and its attempts are in the Clock tree
of release 1.5 record.

Sign-off of the release 1.5 layout
----------------------------------

The whole sign-off of the layout with ``--record``, which wrote
``runs/signoff.csv``, ended in 25 min::

    SIGNOFF PASS fde: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check passed against the release 1.4 floorplan (outline, ports,
pins, pin order, M8, V8 and M9), and the power goal with 130.35 mW against
130.9. The final DEF has md5 c2fe4468.

Release 1.4 beside 1.5
----------------------

Sign-off's figures unless stated; the clock figures marked "report" are the
project's clock report on the routed and extracted layout, SS late unless
stated. Power, drop and paths through the SRAMs are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - registers at SS, early (report)
     - 219.9 to 236.6 ps
     - 223.0 to 250.7 ps
   * - registers at SS, late (report; 1.5 without its 482 lead registers, which reach 322.5)
     - 261.9 to 283.4 ps
     - 263.2 to 295.3 ps
   * - registers at FF, early (report)
     - 136.8 to 149.7 ps
     - 136.7 to 158.8 ps
   * - registers at FF, late (report)
     - 159.7 to 175.6 ps
     - 160.3 to 184.3 ps
   * - insertion delay of the timing models, SS early and late
     - 124.0, 256.8 ps
     - 124.1, 280.5 ps
   * - insertion delay of the timing models, FF early and late
     - 74.6, 160.6 ps
     - 75.7, 173.3 ps
   * - mean arrival at the port registers, SS, TT, FF
     - 250.5, 190.3, 157.0 ps
     - 263.5, 199.9, 164.0 ps
   * - skew over the registers (report)
     - 21.5 ps
     - 32.1 ps
   * - skew between registers joined by a path (sign-off)
     - 18.8 ps
     - 54.6 ps
   * - spread over the 489 port registers (report)
     - 10.1 ps
     - 31.1 ps
   * - port registers from the mean (sign-off)
     -
     - within 19.1 ps
   * - macro lead at FF, least (report)
     - 50.1 ps
     - 62.1 ps
   * - worst setup path, launch and capture clock at SS
     - 285.0 and 228.3 ps (``u_cr_y.rows_i[32]`` to ``upper_i[17]``)
     - 295.9 and 234.9 ps (``u_cr_x.detect_rows[0]`` to ``biased_i[22]``, no common clock path)
   * - next four setup paths, launch minus capture
     - 36.0 to 43.9 ps
     - 38.3 to 50.5 ps
   * - clock tree buffers, their power on the workload
     - 690, 7.83 mW
     - 815 with the trunk, pads and 38 lead leaves, 7.72 mW
   * - clock power on the workload
     - 8.20 mW
     - 8.09 mW
   * - hold buffers
     - 1,570
     - 2,618
   * - setup slack, func, SS
     - +9.7 ps
     - +9.7 ps
   * - hold slack, func and shift, FF
     - +6.3 ps
     - +9.0 ps
   * - power on the workload
     - 130.45 mW
     - 130.35 mW
   * - leakage at SS, FF (final report)
     - 2.16, 1.36 mW
     - 2.12, 1.36 mW
   * - static drop, worst rail
     - 2.25%
     - 2.25%
   * - utilization after routing
     - 68.2% with the spares
     - 68.4% with the spares
   * - placed cells, cell area
     - 81,245, 12,187.9 um2
     - 82,514, 12,246.4 um2
   * - spares, worst distance
     - 62 clusters, 868, 19.8 um
     - 63 clusters, 882, 19.9 um

The tree draws about the same power as the builder's tree of release 1.4
with 125 more buffers, since its leaves are BUFx8. It reaches the registers
no earlier, and its skew and port-register spread are larger, so the worst
setup paths pay up to 61 ps between launch and capture against 57, and the
larger skew needed about 1,050 more hold buffers. The worst setup path
starts behind one clock gate of a carrier-recovery stage and ends behind
another, whose branches part at the clock pin, so no common clock path takes
back any of the derate.

New checkouts
-------------

Each run below started from a depth-1 clone with the locked folder beside it,
so that ``lock`` was judged.

- Commit 4e97aa6 (the one before the release): ``make signoff THREADS=8``
  rebuilt everything to GDS in 46 min 22 s and ended ``SIGNOFF PASS fde: 30
  passed; not applicable: antenna, rebuilt, levels, faults``, with ``lock``,
  ``frozen``, ``goals`` (130.35 mW) and ``record`` passed. Its final DEF and
  netlist were equal byte for byte to the recorded layout's (md5s c2fe4468
  and 1c61b534), and ``release-1.4`` matched the pdn stage's DEF to
  ``release/1_4.md5`` (070e4afd). Of the own checks 19 passed, ``clock`` was
  open as listed, and ``clock-selftest`` failed: its fault script tried to
  swap a leaf buffer that the tree stage holds (``ODB-0368``).
- Commit d771659 releases that hold in the fault script. In the same
  checkout, ``make own-checks`` then passed 20 steps with ``clock`` open as
  listed (5 min 36 s); the selftest's weak leaf clocked its 48 registers far
  enough late to break the skew limit. Nothing that sign-off or the flow
  reads changed.
- ``.ci/run`` at 4e97aa6, beside ``make signoff``: 22 passed, 0 failed, 1
  open and listed (``clock``), 43 min 15 s (release 1.4: 44 min 39 s and 50
  min 42 s).
- ``make release-start`` in the working checkout: releases 1.0 and 1.1
  rebuilt and matched their md5s (8 min 47 s).
- ``signoff run signoff/fde.toml --release`` at d771659 in that checkout:
  ``SIGNOFF PASS fde: 30 passed; not applicable: antenna, rebuilt, levels,
  faults``, in 19 min 49 s.
- ``make signoff THREADS=8`` at d771659 from a second new checkout: 44 min
  11 s, ``SIGNOFF PASS fde: 30 passed; not applicable: antenna, rebuilt,
  levels, faults``, final DEF and netlist md5s c2fe4468 and 1c61b534 again,
  and the own checks ``20 passed, 0 failed, 1 open and listed (clock)``, with
  ``release-1.4`` and every selftest passed.

The change in metal alone of ``eco/proof/`` was made again on this layout and
signed off on its own configuration (Metal-only change record).
