Release 1.0
===========

Release 1.0 of ``fde`` is commit a441dce. It was checked out anew into an
empty folder, with ``build/`` a link to an empty folder, and built and signed
off there with the commands below. Its final DEF is byte for byte the one of
commit a24d89e (md5 5614c6c87ddfaba34c30d653110d76d7), whose figures the README
and the closure record give. Later commits change documents and run
records, and 9e9e53b merges repeated lists in the flow scripts. Rebuilt with
``make route`` at that commit, the final DEF had the same md5, and the
check selftests, the floorplan check and its selftest, the fanout, SLVT and
scan checks passed on it. The whole sign-off was not run again there.

.. list-table::
   :header-rows: 1

   * - command
     - result
     - run time
   * - ``make signoff``
     - ``SIGNOFF PASS fde: 29 passed`` (not applicable: frozen, antenna,
       rebuilt, levels, faults), then 13 own checks and selftests passed
     - 18 min 21 s, synthesis to GDS included
   * - ``signoff run signoff/fde.toml --release``
     - ``SIGNOFF PASS fde: 29 passed``, with the release bars (not applicable: frozen, antenna, rebuilt, levels, faults)
     - 12 min 7 s
   * - ``.ci/run`` (``make ci``), from its own clean checkout
     - 20 passed, 0 failed
     - 17 min 42 s

The release contains the RTL and its testbench, the constraints of modes
func and shift, the flow from synthesis to GDS with the eco stage, the
sign-off configuration, and the hand-off views that ``make views`` writes
into ``build/fde/views``: routed GDS, LEF abstract, Liberty at SS and FF,
scan netlist with its chain table, SPEF at SS and FF, and the SDC of each
mode. The integration notes tell the modem top how to use them.

Sign-off
--------

From the report of ``make signoff``::

    slack setup/func/SS 0.025077 ns (at least 0), u_filter_y.tap_c1[2]$_DFF_P_/QN to u_filter_y.sum_q[16]$_DFF_P_/D
    slack hold/func/SS 0.013143 ns (at least 0), td_y_q[14] to u_td_ctrl.sample[62]$_DFF_P_/D
    ir drop/VDD 1.5201 % (at most 3), 10.6 mV at u_ebuf_y.g_macro.u_macro (118.336, 48.48)
    ir drop/VSS 2.2469 % (at most 3), 15.7 mV at u_ebuf_x.g_macro.u_macro (118.336, 139.2)
    goals die_area_um2 23817 (at most 23817)
    record cell_area_um2 12254, recorded as 12254 (within 245)
    SIGNOFF PASS fde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

From the report of ``signoff run signoff/fde.toml --release`` on the same
build::

    mutants all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    mutants control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    SIGNOFF PASS fde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars count the design's own bench alone. The macro clock count,
an extra bench, catches control mutant 92 in the run without them (19 of
20), and not at the release (18 of 20), as the macro clock record says.

Own checks
----------

The project's own checks and their selftests, as ``make signoff`` ran them
after the sign-off::

    pass  reset-x                        0 s
    pass  floorplan                      3 s
    pass  fanout                         2 s
    pass  slvt                           0 s
    pass  scan                           4 s
    pass  latency                        4 s
    pass  views                         35 s
    pass  selftest                       1 s
    pass  scan-selftest                 11 s
    pass  latency-selftest               5 s
    pass  floorplan-selftest             9 s
    pass  views-selftest                53 s
    pass  equiv-selftest                80 s
    13 passed, 0 failed

The latencies were counted by the workload run of the testbench on the
routed netlist (``make check-latency LATENCY_NETLIST=build/fde/final/fde.v``)::

    cycles_per_block        128  limit 128  ok
    cr_loop_cycles           10  limit 13  ok
    error_path_cycles         9  limit 10  ok

The views check compared each Liberty model, read back alone, with the
block's own timing at its corner. The worst differences were 4.41 ps (input
setup at SS, ``td_valid``) and 2.94 ps (early clock-to-output at SS,
``td_ready``), within the tolerance of 5 ps, and the chain table matched the
scan stitch in all 16 chains.

Not run for the release: a functional ECO (none has been asked for), and the
sign-off of the eco copy, which is the frozen layout while ``eco/`` holds no
patch.
