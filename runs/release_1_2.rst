Release 1.2
===========

Release 1.2 of ``fde`` is commit 59ba6b9. It lowers the power on the workload
and the leakage at SS without a change of function (Power recovery record),
and its layout is placed and routed anew on the floorplan, pins and power
grid of release 1.1. The commit was cloned with ``git clone --depth 1`` into
an empty folder, so the history held only that commit, and built and signed
off there with the commands below. In that clone ``make release-start``
rebuilt release 1.0 and checked it by its md5, made the release 1.1 change on
it by ECO, and checked the result by the md5 of release 1.1::

    cd build/fde/eco_base/build/fde/final && md5sum -c .../eco/release_1_0.md5
    fde.def: OK
    cd build/fde/start_1_1/build/fde/final && md5sum -c .../release/1_1.md5
    fde.def: OK

.. list-table::
   :header-rows: 1

   * - command
     - result
     - run time
   * - ``make signoff``
     - ``SIGNOFF PASS fde: 30 passed`` (not applicable: antenna, rebuilt,
       levels, faults), with ``frozen`` and the power goal judged, then 14
       own checks and selftests passed and one stood open as listed
       (``views``)
     - 47 min 36 s, the rebuild of releases 1.0 and 1.1 (about 8 min), the
       release 1.2 flow and its recover stage (about 13 min) included
   * - ``signoff run signoff/fde.toml --release``
     - ``SIGNOFF PASS fde: 30 passed``, with the release bars, ``frozen`` and
       the power goal judged (mutants 29 of 30 over all modules, 17 of 20 in
       control logic, by the design's own bench alone)
     - 24 min 34 s, in the same clone after ``make signoff``
   * - ``.ci/run`` (``make ci``), from its own clone
     - 20 passed, 0 failed, 1 open and listed (``views``)
     - 37 min 48 s, beside ``make signoff``; the limit is 180 min

After the release, e19cc80 gave the SS libraries of each threshold one
Makefile function, made the eco stage's extract-and-check one proc, and
simplified the step runner's verdict. Rebuilt there from the recover stage on,
the final DEF and netlist were byte for byte the released ones (md5 fbc3c6dc
and 2a2f54a4), ``make release-start`` still matched both md5s, and
``check-selftest`` and ``leakage-selftest`` passed. The whole sign-off was not
run again there.

Sign-off
--------

From the report of ``make signoff``::

    slack setup/func/SS 0.009704 ns (at least 0), u_cr_y.rows_i[32]$_DFF_P_/QN to u_cr_y.upper_i[17]$_DFF_P_/D
    slack hold/func/FF 0.006798 ns (at least 0), ebin_x_i[11] to u_ebin_in.p1_data[11]$_DFF_P_/D
    ir drop/VDD 1.52 % (at most 3), 10.6 mV at u_ebuf_y.g_macro.u_macro (118.336, 48.48)
    ir drop/VSS 2.2473 % (at most 3), 15.7 mV at u_ebuf_x.g_macro.u_macro (118.336, 139.2)
    goals power_mw 130.45 (at most 130.9)
    goals die_area_um2 23817 (at most 23817)
    frozen layer/M9 0 changes
    mutants all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
    mutants control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    SIGNOFF PASS fde: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check found 0 changes in the ports, pins, pin order, outline and
the M8, V8 and M9 layers against the rebuilt release 1.1. ``runs/signoff.csv``
was recorded from an earlier build of the same flow before the last eco
margin (hold 4.6 ps then), and the record check found every main figure
within its 2%. Against release 1.1, setup at SS went from +25.1 to +9.7 ps
and hold at FF from +6.1 to +6.8 ps; the drop at VSS stayed at 2.25%.

Own checks
----------

From ``build/fde/own-checks`` of ``make signoff``::

    pass  reset-x, floorplan, leakage, fanout, slvt, scan, latency
    OPEN  views        (listed in tb/pending)
    pass  selftest, leakage-selftest, scan-selftest, latency-selftest,
          floorplan-selftest, views-selftest, equiv-selftest
    14 passed, 0 failed, 1 open and listed (views)

The leakage check read ``leakage_ss_mw 2.15  limit 2.23``. The views check
failed only on the input setup of ``td_valid`` (model 28.7 ps stricter at SS,
14.0 ps at FF), the listed miss; the rest of the views, the LEF pins and the
chain table agreed with the layout. Both latencies held on the final netlist
(``cr_loop_cycles`` 10, ``error_path_cycles`` 9).
