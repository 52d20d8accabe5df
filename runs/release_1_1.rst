Release 1.1
===========

Release 1.1 of ``fde`` is commit e7e6715. It fixes an error block that waited
without limit once the error stream stopped after its word 0 (Stale wait
record), and its layout is release 1.0 changed by ECO. The commit was cloned
with ``git clone --depth 1`` into an empty folder, so the history held only
that commit, and built and signed off there with the commands below. The
rebuilt release 1.0 final DEF matched its md5 in that clone::

    cd build/fde/eco_base/build/fde/final && md5sum -c .../eco/release_1_0.md5
    fde.def: OK

The final DEF of release 1.1 has md5 1ccbcd690f9537956b0f28aeaa6f0922, the
same as in the working build of the project.

.. list-table::
   :header-rows: 1

   * - command
     - result
     - run time
   * - ``make signoff``
     - ``SIGNOFF PASS fde: 30 passed`` (not applicable: antenna, rebuilt,
       levels, faults), with ``frozen`` judged, then 14 own checks and
       selftests passed
     - 33 min 28 s, synthesis of both releases, the rebuild of release 1.0
       and the ECO included
   * - ``signoff run signoff/fde.toml --release``
     - ``SIGNOFF PASS fde: 30 passed``, with the release bars and ``frozen``
       judged (not applicable: antenna, rebuilt, levels, faults)
     - 21 min 5 s
   * - ``.ci/run`` (``make ci``), from its own clone
     - 20 passed, 0 failed (equivalence of the ECO layout against the synthesized netlist included)
     - 30 min 46 s, while the release bars ran beside it

After the release, f56283f merged repeated code of the two eco stages and of the
patch script. Rebuilt there, the release 1.0 final DEF still matched its md5,
the release 1.1 final DEF and netlist were byte for byte the released ones
(md5 1ccbcd69 and 20a74e16), the patch script wrote the same edits, and the
own checks and their selftests passed (15 of 15, the equivalence of the final
netlist included). The whole sign-off was not run again there.

An earlier clone of 06f94a5, which differs from e7e6715 in documents, run
records and the closed-loop study's default setting only, gave the same final
DEF and the same verdicts with ``make signoff`` (34 min 54 s).

Sign-off
--------

From the report of ``make signoff``::

    slack setup/func/SS 0.025077 ns (at least 0), u_filter_y.tap_c1[2]$_DFF_P_/QN to u_filter_y.sum_q[16]$_DFF_P_/D
    slack hold/func/FF 0.006115 ns (at least 0), u_ebuf_y.wr_data_q[61]$_DFF_P_/QN to u_update_y.u_rotate.total_q[32]$_DFF_P_/SI
    ir drop/VDD 1.5201 % (at most 3), 10.6 mV at u_ebuf_y.g_macro.u_macro (118.336, 48.48)
    ir drop/VSS 2.2469 % (at most 3), 15.7 mV at u_ebuf_x.g_macro.u_macro (118.336, 139.2)
    goals die_area_um2 23817 (at most 23817)
    frozen placement 0 changes
    frozen clock_tree 0 changes
    record cell_area_um2 12256, recorded as 12254 (within 245)
    SIGNOFF PASS fde: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check's figures were 39 cells added, 14 removed, none resized or
moved, and 117 nets routed again. The figures of ``runs/signoff.csv`` were
recorded at release 1.0 and the record check found every main figure of
release 1.1 within its 2%.

From the report of ``signoff run signoff/fde.toml --release`` on the same
build::

    mutants all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
    mutants control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    SIGNOFF PASS fde: 30 passed; not applicable: antenna, rebuilt, levels, faults

As at release 1.0, the release bars count the design's own bench alone, so
the macro clock count of the extra bench, which catches control mutant 92,
does not count there (18 of 20, against 19 of 20 in ``make signoff``).

Own checks
----------

The project's own checks and their selftests, as ``make signoff`` ran them
after the sign-off::

    pass  reset-x                        1 s
    pass  floorplan                      9 s
    pass  frozen-list                    0 s
    pass  fanout                         3 s
    pass  slvt                           1 s
    pass  scan                           8 s
    pass  latency                       10 s
    pass  views                         60 s
    pass  selftest                       2 s
    pass  scan-selftest                 31 s
    pass  latency-selftest              14 s
    pass  floorplan-selftest            17 s
    pass  views-selftest                87 s
    pass  equiv-selftest                38 s
    14 passed, 0 failed

``frozen-list`` compares the committed frozen table with the one that the
build's eco_change stage gives. The latencies were counted by the workload
run on the routed netlist (128, 10 and 9 cycles), the scan shift passed
through all 16 chains, and the views were written from the ECO layout and
checked against it. The floorplan checks read the placed database of the
rebuilt release 1.0, which the ECO does not change.

Not run for this release: the static drop with thinner feeds
(``make feed-sensitivity``), since the grid and the feed are those of release
1.0; the build of release 1.0 at its own commit a441dce, which was not
repeated (its layout was rebuilt from the release 1.1 sources with the patch
taken back, and matched its md5).
