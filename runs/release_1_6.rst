Release 1.6
===========

Release 1.6 of ``fde`` is commit b6da371. It restores the tree builder's own clock tree, with the
settings of release 1.4, in the flow of release 1.5, and runs the back end
again from placement on the floorplan of release 1.4. It changes neither the
function, the RTL, the bench nor the test cases (``git diff f8bdafb -- rtl tb
tests/cases`` shows only ``tb/pending``). The tree stage hands the builder
the fixed spares as placed cells, the SRAM inputs' hold is met by the hold
repair, and the eco stage sizes the tree's cells on the extracted wires. The
spares' effect on the builder, the three attempts and both SRAM hold methods
are in the Clock tree of release 1.6 record.

Sign-off of the release 1.6 layout
----------------------------------

The whole sign-off of the layout with ``--record``, which wrote
``runs/signoff.csv``, ended in 25 min::

    SIGNOFF PASS fde: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check passed against the release 1.4 floorplan (outline, ports,
pins, pin order, M8, V8 and M9), and the power goal with 130.47 mW against
130.9. The final DEF has md5 db1734cd and the netlist 2e74b595; the layout
built from synthesis in the working tree gave the same two files as the trial
build of attempt 3. The own checks of the working tree (``make own-checks``)
ended ``20 passed, 0 failed, 1 open and listed (clock)``.

The views were written again from that layout (``make views views-check``):
every port arc of the timing models lies within 1.56 ps of the block, and
the views check's selftest passed. The change in metal alone of
``eco/proof/`` was made again on the layout; the stage's own check stopped
it, while its sign-off on its own configuration passed 21 checks on the DEF
written before the stop (Metal-only change record).

Releases 1.4, 1.5 and 1.6
-------------------------

Sign-off's figures unless stated; the clock figures marked "report" are the
project's clock report on the routed and extracted layout, SS late unless
stated. Power, drop and paths through the SRAMs are estimates. The column
"1.6, lead leaves" is the same placement and tree with release 1.5's SRAM
hold method, judged by sign-off's slack, power and clocks checks only.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
     - release 1.6
     - 1.6, lead leaves
   * - registers at SS, early (report)
     - 219.9 to 236.6 ps
     - 223.0 to 250.7 ps
     - 241.9 to 262.6 ps
     - 240.9 to 271.1 ps
   * - registers at SS, late (report)
     - 261.9 to 283.4 ps
     - 263.2 to 295.3 ps (482 lead registers to 322.5)
     - 283.6 to 308.5 ps
     - 286.6 to 318.3 ps (193 lead registers)
   * - registers at FF, early (report)
     - 136.8 to 149.7 ps
     - 136.7 to 158.8 ps
     - 146.7 to 162.5 ps
     - 146.7 to 167.3 ps
   * - registers at FF, late (report)
     - 159.7 to 175.6 ps
     - 160.3 to 184.3 ps
     - 170.5 to 190.0 ps
     - 170.5 to 194.4 ps
   * - insertion delay of the timing models, SS early and late
     - 124.0, 256.8 ps
     - 124.1, 280.5 ps
     - 126.3, 279.1 ps
     - not written
   * - insertion delay of the timing models, FF early and late
     - 74.6, 160.6 ps
     - 75.7, 173.3 ps
     - 76.5, 173.7 ps
     - not written
   * - mean arrival at the port registers, SS, TT, FF
     - 250.5, 190.3, 157.0 ps
     - 263.5, 199.9, 164.0 ps
     - 270.6, 204.1, 167.3 ps
     - 271.2, 204.8, 167.8 ps
   * - skew over the registers (report; apart from the 768 SRAM drivers)
     - 21.5 ps
     - 32.1 ps (32.0)
     - 24.9 ps (22.1)
     - 31.7 ps (20.7)
   * - skew between registers joined by a path (sign-off)
     - 18.8 ps
     - 54.6 ps
     - 22.9 ps
     - 30.2 ps
   * - spread over the 489 port registers (report)
     - 10.1 ps
     - 31.1 ps
     - 11.5 ps
     - 12.3 ps
   * - port registers from the mean (sign-off)
     -
     - within 19.1 ps
     - within 7.0 ps
     - within 7.3 ps
   * - least SRAM lead at FF (report)
     - 50.1 ps
     - 62.1 ps
     - 62.1 ps
     - 65.9 ps
   * - worst setup path, launch and capture clock at SS
     - 285.0 and 228.3 ps (``u_cr_y.rows_i[32]`` to ``upper_i[17]``)
     - 295.9 and 234.9 ps (``u_cr_x.detect_rows[0]`` to ``biased_i[22]``)
     - 305.9 and 245.3 ps (``u_filter_x.negative_c2[15]`` to ``sum_i[27]``)
     - not read
   * - next setup paths, launch minus capture
     - 36.0 to 43.9 ps
     - 38.3 to 50.5 ps
     - 45.9 to 46.1 ps (three)
     - not read
   * - clock tree buffers, their power on the workload
     - 690, 7.83 mW
     - 815 with the trunk, pads and 38 lead leaves, 7.72 mW
     - 691, 7.60 mW
     - 703 with 12 lead leaves, 7.72 mW
   * - clock power on the workload
     - 8.20 mW
     - 8.09 mW
     - 7.97 mW
     - 8.08 mW
   * - hold buffers in all
     - 1,570
     - 2,618
     - 2,062
     - 2,336
   * - hold buffers by stage: detailed placement (taken out by the tree stage), tree stage, global route, eco stage
     - 32, 1,395, 170, 5
     - 32, 2,238, 168, 182
     - 32, 1,707, 164, 191
     - 32, 1,918, 223, 195
   * - hold buffers by place: SRAM inputs, lead registers' inputs, other ends
     - 0, 0, 1,570
     - 0, 311, 2,307
     - 0, 0, 2,062
     - 0, 149, 2,187
   * - hold buffers' power on the workload
     - not read
     - 0.80 mW
     - 0.56 mW
     - 0.64 mW
   * - setup slack, func, SS
     - +9.7 ps
     - +9.7 ps
     - +12.9 ps
     - +12.5 ps
   * - hold slack, func and shift, FF
     - +6.3 ps
     - +9.0 ps
     - +8.1 ps
     - +8.2 ps
   * - power on the workload
     - 130.45 mW
     - 130.35 mW
     - 130.47 mW
     - 131.20 mW, over the goal
   * - leakage at SS, FF (final report)
     - 2.16, 1.36 mW
     - 2.12, 1.36 mW
     - 2.19, 1.37 mW
     - not run
   * - static drop, worst rail
     - 2.25%
     - 2.25%
     - 2.25%
     - not run
   * - SLVT share, lane register fanout
     - 7.1%, 21
     - 7.1%, 21
     - 7.9%, 21
     - not run
   * - utilization after routing
     - 68.2% with the spares
     - 68.4% with the spares
     - 68.4% with the spares
     - not run
   * - placed cells, cell area
     - 81,245, 12,187.9 um2
     - 82,514, 12,246.4 um2
     - 82,139, 12,246.2 um2
     - not run
   * - spares, worst distance
     - 62 clusters, 868, 19.8 um
     - 63 clusters, 882, 19.9 um
     - 63 clusters, 882, 19.9 um
     - the same

The hold buffers of release 1.4 were counted by ``flow/hold_buffers.py`` on
the stage DEFs of a build of its commit (f8bdafb) from a new checkout; its
tree stage also took out detailed placement's 32. The release 1.4 and 1.5
figures of the other rows are those of their records.

Against release 1.5 the tree has 124 fewer buffers and draws 0.12 mW less,
the hold buffers fell by 556 and their power by 0.24 mW, and the flops drew
0.32 mW more; the power stays 0.43 mW under the goal. Against release 1.4
the registers are clocked about 20 ps later, the builder's tree on this
placement having one level more on some paths, and the worst setup paths pay
about 60 ps between launch and capture, without a common clock path for the
worst one. The skew over the registers is 3.4 ps and sign-off's skew between
joined registers 4.1 ps above release 1.4's, and the hold buffers before the
eco stage 301 above its count; the port registers lie 1.4 ps wider than at
release 1.4 by the project's report and within 7.0 ps of their mean by
sign-off's.

New checkouts
-------------

Each run below started from a depth-1 clone of b6da371 with the locked
folder beside it, so that ``lock`` was judged.

- ``make signoff THREADS=8`` rebuilt everything to GDS in 55 min 6 s, beside
  the first ``.ci/run`` below, and ended ``SIGNOFF PASS fde: 30 passed; not
  applicable: antenna, rebuilt, levels, faults``, with ``lock``, ``frozen``,
  ``goals`` (130.47 mW) and ``record`` passed. Its final DEF and netlist were
  equal byte for byte to the recorded layout's (md5s db1734cd and 2e74b595),
  and ``release-1.4`` matched the pdn stage's DEF to ``release/1_4.md5``
  (070e4afd). The own checks ended ``20 passed, 0 failed, 1 open and listed
  (clock)``, every selftest among the passed.
- ``.ci/run`` beside that ``make signoff``: ``22 passed, 0 failed, 1 open and
  listed (clock)``, in 47 min 45 s.
- ``.ci/run`` alone, from another new checkout: ``22 passed, 0 failed, 1
  open and listed (clock)``, in 34 min 51 s (release 1.5: 43 min 15 s beside
  ``make signoff``).
- ``signoff run signoff/fde.toml --release`` in the first checkout, on its
  build: ``SIGNOFF PASS fde: 30 passed; not applicable: antenna, rebuilt,
  levels, faults``, in 17 min 17 s.
- ``make release-start`` in the working checkout, with ``release/1_1.patch``
  written again: releases 1.0 and 1.1 rebuilt and matched their md5s (6 min
  48 s).
