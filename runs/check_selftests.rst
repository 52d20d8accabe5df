Check selftests
===============

Every check of the project's own is run once more on a bad input, and passes
only if the check exits as a rejection and prints the line that names the
fault. ``checks/expect_failure.py`` runs each case. It removes the check's
log first, so a log of an earlier run cannot stand in for the catch, and a
crash or a missing file fails the case because the expected line is absent.
``make check-selftests`` runs the six groups below as steps, and ``make
signoff`` runs the same steps after the own checks.

The bad inputs are written into ``build/fde/faults`` and
``build/fde/selftest`` from the built files by the scripts in
``tests/faults``, except the small cases in ``tests/cases/checks``.

.. list-table::
   :header-rows: 1

   * - target
     - check
     - bad input
     - line required
   * - ``check-selftest``
     - fanout
     - ``fanout_bad.v``, one lane register driving 25 loads through a buffer
       and an inverter
     - ``FANOUT FAIL``
   * -
     - SLVT share
     - ``vt_bad.v``, two of three cells SLVT
     - ``SLVT share 66.7% (limit 32%)``
   * -
     - slack gate
     - setup -3.0 ps at the placed stage (``--checks setup``), and hold
       -2.5 ps at the routed stage, neither in the pending list
     - ``SLACK FAIL: placed_setup -3.0 ps is not listed``, and the same for
       ``routed_hold``
   * -
     - latency figures
     - ``bench_over.txt``, a passing bench with an error path of 11 cycles
     - ``latency: FAIL, error_path_cycles over``
   * -
     - four-state reset
     - RTL copy without the reset of the output queues' ``out_valid``
       (``unreset_valid.py``)
     - ``err_valid is x, expected 0`` and ``reset-x: fail``
   * - ``check-scan-selftest``
     - scan shift
     - placed netlist with the scan inputs of two flops swapped
     - ``scan: FAIL, 2 of 16 chains``
   * - ``check-latency-selftest``
     - latency
     - final netlist with two register stages on the ``err_`` stream
       (``delay_errors.py``)
     - ``error_path_cycles 11 exceeds 10`` from the bench, then
       ``latency: FAIL, bench verdict: BENCH FAIL, error_path_cycles over``
   * - ``floorplan-check-selftest``
     - floorplan
     - placed DEF with ``u_hist0`` flipped to S, with ``u_hist0`` one row
       north, and with ``bin_x_i[0]`` on the north edge
       (``floorplan_faults.py``)
     - the orientation fault, ``a row at y=118.8 enters the keep-out of
       u_hist0.u_macro`` and ``pin bin_x_i[0] on the north edge, expected
       west``
   * - ``views-check-selftest``
     - views
     - LEF abstract without the ``clk`` pin
     - ``FAIL lef: port clk is missing``
   * - ``equiv-selftest``
     - equivalence
     - final netlist with one AND2 of ``u_bin_in`` made an OR2
       (``swap_gate.py``)
     - a difference and the non-equivalence verdict with exit 1

Run on the built layout of e6e4386
----------------------------------

``make check-selftests`` passed all six steps in 2 minutes 6 seconds, with 4
threads. No layout stage was rebuilt. The views were written again from the
final database before ``views-check-selftest``, since the scripts and
constraints in a fresh checkout are newer than the views.

.. list-table::
   :header-rows: 1

   * - step
     - wall time (s)
   * - ``check-selftest``
     - 2
   * - ``check-scan-selftest``
     - 15
   * - ``check-latency-selftest``
     - 6
   * - ``floorplan-check-selftest``
     - 10
   * - ``views-check-selftest``
     - 7 (26 with the views written again)
   * - ``equiv-selftest``
     - 86 (proof 71)

The equivalence checker found the difference at
``u_hist1.u_macro.wd_in[26]``. One register stage on the error path is not
caught, and must not be: the final netlist measures 9 cycles, so one more
gives 10, which is the limit. No check had to be changed, since every bad
input was rejected. ``make signoff`` itself was not run, because it starts
the whole sign-off.
