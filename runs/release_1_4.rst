Release 1.4
===========

Release 1.4 of ``fde`` is commit f8bdafb. It changes neither the function,
the RTL, the bench nor the test cases (``git diff f59b755 -- rtl tb
tests/cases`` is empty). The flow runs the stages of release 1.3 unchanged,
checks their result against the release 1.3 final DEF and netlist
(``release/1_3.md5``), and the ``spares`` stage then places 62 clusters of
spare cells on that database with its placement, clock tree, pins and upper
grid kept (Spare cells record). A change in metal alone was proved on that
layout (Metal-only change record).

Sign-off of the release 1.4 layout
----------------------------------

The whole sign-off of the spared layout with ``--record``, which wrote
``runs/signoff.csv``, ended ``SIGNOFF PASS fde: 29 passed`` (not applicable:
antenna, rebuilt, levels, faults, and record, which that run writes) in
25 min 13 s.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - setup at SS, hold at FF (func)
     - +9.7, +6.8 ps
     - +9.7, +6.3 ps
   * - scan shift setup at SS
     - +2,280 ps
     - +2,279 ps
   * - power on the workload (estimate)
     - 130.449 mW
     - 130.453 mW (goal at most 130.9)
   * - leakage at SS and FF (estimates)
     - 2.15, 1.36 mW
     - 2.16, 1.36 mW (at most 2.23 at SS)
   * - static drop, VSS and VDD (estimate)
     - 2.25%, 1.52%
     - 2.25%, 1.52%
   * - placed cells, cell area
     - 80,377, 12,096.6 um2
     - 81,245, 12,187.9 um2
   * - spares, worst distance to a kind
     - none
     - 868 in 62 clusters (1.07%), 19.8 um
   * - SLVT share
     - 7.0%
     - 7.0%
   * - mutants, all and control (with the extra bench)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - coverage, lines and branches
     - 100.0%, 99.8%
     - 100.0%, 99.8%
   * - final DEF and netlist md5
     - fb3bdfb4, 2ceab8a3
     - de0463d5, dda37e48

The frozen check started from the release 1.3 DEF written by the ``spares``
stage and found no change of ports, pins, pin order, outline, placement,
clock tree (the 62 spare flops excepted) or the M8 to M9 grid, with 868 cells
added and 188 nets routed again (124 of them tie nets).

Release checks
--------------

Commit f8bdafb was cloned with ``git clone --depth 1`` into an empty folder,
beside the locked limits, and built and signed off there. A second clone ran
``.ci/run``.

.. list-table::
   :header-rows: 1

   * - command
     - result
     - run time
   * - ``make signoff``
     - ``SIGNOFF PASS fde: 30 passed`` (not applicable: antenna, rebuilt,
       levels, faults), with ``lock``, ``frozen`` and the power goal judged,
       then ``19 passed, 0 failed`` of the own checks and selftests,
       ``release-1.2``, ``release-1.3``, ``spares`` and ``spares-selftest``
       among them; final DEF md5 de0463d5, netlist md5 dda37e48, the same as
       the recording run
     - 57 min 32 s with ``THREADS=4``, the flow from synthesis included,
       beside the first ``.ci/run``
   * - ``signoff run signoff/fde.toml --release``
     - ``SIGNOFF PASS fde: 30 passed``, with the release bars (mutants 29 of
       30 over all modules and 18 of 20 in control logic, by the design's own
       bench alone; survivors 6, 92 and 100)
     - 25 min 16 s, after ``make signoff``
   * - ``.ci/run`` (``make ci``), from its own clone
     - ``22 passed, 0 failed``, ``lock`` passed in its function step
     - 50 min 42 s beside ``make signoff``; run again beside the metal-only
       sign-off, 22 passed, 0 failed in 44 min 39 s
   * - ``make release-start``
     - releases 1.0 and 1.1 rebuilt from the current files with
       ``release/1_1.patch`` taken back, ``make eco-start`` within it
       unchanged (``fde.def: OK`` twice)
     - 9 min 51 s, beside the release bars
   * - ``make metal-eco metal-eco-checks``
     - the metal-only change made again; its DEF equals the recorded run's
       byte for byte (md5 a7180eec), and ``scan``, ``reset-x``,
       ``reset-x-selftest`` and ``views`` passed (4 passed, 0 failed)
     - 6 min 23 s
   * - ``make metal-eco-signoff``
     - ``SIGNOFF PARTIAL metal_eco (not signed off): 21 passed; not run:
       design, bench, coverage, mutants, gatesim, antenna, power, ir,
       rebuilt, levels, goals, faults, record``, with frozen, equiv, rtl,
       slack (+9.7 ps at SS, +6.9 ps at FF), drc, lvs and routing among the
       21, and size and crossings passed for the first time
     - 23 min 47 s, beside the second ``.ci/run``

The spares stage took 35 s in CI (20 s on an idle machine) and the spare
check 10 s, against the stage's budget of 3 minutes. Release 1.3's
``.ci/run`` took 44 min 4 s beside ``make signoff`` and 45 min 39 s beside
the release bars, so the second run, beside a sign-off of about the same
load as the release bars, did not grow. The first run's route step took
1,254 s against 909 s in the second, which is the load of ``make signoff``
beside it, not the flow. CI still exceeds its aim of 30 minutes.

Not run: a top with the new views; the models were read back alone, as the
views check reads them.

After the release, 0f3994e gave the cone builder, its spare placement and
the spare plan one LEF reader, and let the metal-only stage read the chain
table once. Rebuilt, the spare plan, the release 1.1 edits, and the
metal-only change's edits, DEF and chain table are those of the release run
byte for byte, and metal-eco-checks, check-selftest and spare-check pass.
The whole sign-off was not run again.
