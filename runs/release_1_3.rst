Release 1.3
===========

Release 1.3 of ``fde`` is commit f59b755. It changes neither the function nor the RTL (``git diff
59ba6b9 -- rtl`` is empty). It makes the timing models agree with the block,
by a buffer of its own on each output whose net also drove a gate inside the
block (Timing models record), and adds a bench test that catches the
refused-command counter's mutant (Mutant tests record). The flow runs the
stages of release 1.2 unchanged and checks their result against the release
1.2 final DEF and netlist, and the ``port_buffers`` stage then makes the
change on that database with its placement and clock tree kept.

Before the change, the flow's one proc for the release and restore of
``scan_en``'s case analysis (05a14e9) was judged on its own. Rebuilt from
synthesis, the final DEF and netlist were those of release 1.2, byte for
byte, and ``make release-start`` in a new clone with an empty build folder,
with ``release/1_1.patch`` written again, rebuilt release 1.0 and made the
1.1 change on it::

    fbc3c6dce6219fe3a0a66f851193cce8  build/fde/final/fde.def
    2a2f54a40be9efa2423a111844dfdabc  build/fde/final/fde.v
    cd build/fde/eco_base/build/fde/final && md5sum -c .../eco/release_1_0.md5
    fde.def: OK
    cd build/fde/start_1_1/build/fde/final && md5sum -c .../release/1_1.md5
    fde.def: OK

Sign-off of the release 1.3 layout
----------------------------------

The whole sign-off of the buffered layout and the new bench, which wrote
``runs/signoff.csv``, ended ``SIGNOFF PASS fde: 29 passed`` (not applicable:
antenna, rebuilt, levels, faults, and record, which that run writes) in
29 min 21 s with ``-j 10``. The own checks and their selftests passed on the
same netlist, the release 1.2 start by its md5s among them (in
``build/fde/port_buffers``)::

    start.def: OK
    start.v: OK

On a copy of that DEF with one space added after its ``COMPONENTS`` keyword
the same check failed (``start.def: FAILED``, exit status 1).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup at SS, hold at FF (func)
     - +9.7, +6.8 ps
     - +9.7, +6.8 ps
   * - scan shift setup at SS
     - +2,284 ps
     - +2,280 ps
   * - power on the workload (estimate)
     - 130.447 mW
     - 130.449 mW (goal at most 130.9)
   * - leakage at SS and FF (estimates)
     - 2.15, 1.36 mW
     - 2.15, 1.36 mW (at most 2.23 at SS)
   * - static drop, VSS and VDD (estimate)
     - 2.25%, 1.52%
     - 2.25%, 1.52%
   * - placed cells, cell area
     - 80,372, 12,095.5 um2
     - 80,377, 12,096.6 um2
   * - SLVT share
     - 7.0%
     - 7.0%
   * - worst input setup, model less block (SS, FF)
     - -28.69, -13.97 ps
     - +0.21, +0.95 ps
   * - mutants, all and control (with the extra bench)
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20
   * - mutants, control, design's own bench (release bar)
     - 17 of 20
     - 18 of 20
   * - coverage, lines and branches
     - 99.8%, 99.6%
     - 100.0%, 99.8%
   * - ``workload_ns``
     - 2,286.898
     - 2,286.898
   * - final DEF and netlist md5
     - fbc3c6dc, 2a2f54a4
     - fb3bdfb4, 2ceab8a3

The frozen check started from the release 1.2 DEF written by the
``port_buffers`` stage and found no change of ports, pins, pin order,
outline, placement, clock tree or the M8 to M9 grid, with 5 cells added and
10 nets routed again.

Release checks
--------------

Commit f59b755 was cloned with ``git clone --depth 1`` into an empty folder,
so that the history held only that commit, and built and signed off there.

.. list-table::
   :header-rows: 1

   * - command
     - result
     - run time
   * - ``make signoff``
     - ``SIGNOFF PASS fde: 29 passed`` (not applicable: lock, antenna,
       rebuilt, levels, faults), with ``frozen`` and the power goal judged
       (mutants 29 of 30 over all modules, 19 of 20 in control logic), then
       16 own checks and selftests passed, ``release-1.2`` among them; final
       DEF md5 fb3bdfb4, netlist md5 2ceab8a3, the same as the recording run
     - 49 min 22 s with ``THREADS=4``, the flow from synthesis included,
       beside the first ``.ci/run``
   * - ``signoff run signoff/fde.toml --only lock``
     - ``PASS lock``, once the folder beside the clone held the locked
       limits (below)
     - under 1 s
   * - ``signoff run signoff/fde.toml --release``
     - ``SIGNOFF PASS fde: 30 passed``, with the release bars, ``lock``,
       ``frozen`` and the power goal judged (mutants 29 of 30 over all
       modules and 18 of 20 in control logic, by the design's own bench
       alone; survivors 6, 92 and 100)
     - 27 min 13 s, in the same clone after ``make signoff``
   * - ``.ci/run`` (``make ci``), from its own clone
     - 21 passed, 0 failed, with ``lock`` passed in its function step
     - 45 min 39 s, beside the release bars; the aim is 30 min and the
       limit 180

The lock check compares the project with the locked limits in the folder
beside its root, which the first clones lacked, so ``lock`` read N/A in
``make signoff`` and in the first ``.ci/run`` (21 passed, 0 failed, 44 min
4 s). The lock check was then run alone in the release clone, the release
bars were run with it, and ``.ci/run`` was run again with it, in the results
above.

Summed over the gate-level runs of ``make signoff``, on a loaded machine,
the simulator took 466 s on the final netlist and 110 s on the synthesized
one (``test=config`` 200 s and 39 s).

``make release-start`` then ran in the release clone as well, and rebuilt
release 1.0 and made the 1.1 change on it from the current files with
``release/1_1.patch`` taken back (8 min 11 s)::

    fde.def: OK
    fde.def: OK

Not run: a top with the new views; the models were read back alone, as the
views check reads them.

After the release, 62bc8ce gave the views check's two bad models one set of
rules, let the port_buffers stage keep each buffer's driver from the
rewiring and drop a list that nothing read, and renamed the routed checks'
log lines. Rebuilt, the final DEF and netlist are those of release 1.3 byte
for byte, the release 1.2 start matches its md5s, and views-check, its
selftest and check-selftest pass. The whole sign-off was not run again.
