Spare cells
===========

Release 1.4 places clusters of spare cells on the release 1.3 layout, so that
a later fix of a control unit can be made in the metal layers alone. This
record covers the first run of the spares stage (commit 81d3d43, on the
working build whose earlier stages were those of release 1.3) and the whole
sign-off of its layout.

Placement
---------

``flow/plan_spares.py`` read the release 1.3 final DEF and put lattice
points 16 um apart in Manhattan distance (rows 16 um apart, points 32 um
apart in a row, alternate rows offset). A point on a macro was dropped. Each
cluster's cells took the stretches of fill nearest its point, widest cell
first. The plan then measured the distance from every cell to each kind and
added a cluster at the worst cell until none was over 20 um::

    clusters 62 (lattice 42), spares 868, worst distance 19.82 um

The 20 added clusters lie at the macros' edges and along the core's edges,
where the lattice, centred on the core, leaves gaps. A cluster's cells lie at
most 4.1 um from their centre. The stage removed 1,334 fill cells, placed the
868 spares in their place, filled the slivers left beside them (1,114 fill
cells), tied every spare input to its cluster's tie cell and routed the 124
tie nets in one incremental pass, with no router marker. It took 20 s, and
the plan 7 s, against a budget of 3 minutes.

The router moved 64 nets of the block besides the tie nets (sign-off's frozen
figure ``nets_rerouted`` is 188).

.. list-table:: Stage figures (extracted, func)
   :header-rows: 1

   * - figure
     - release 1.3
     - with spares
   * - setup at SS
     - +6.9 ps (sign-off +9.7)
     - +5.7 ps (sign-off +9.7)
   * - hold at FF
     - +7.4 ps (sign-off +6.8)
     - +7.4 ps (sign-off +6.3)
   * - slew, capacitance, fanout violations
     - 0
     - 0
   * - placed cells (taps aside)
     - 80,377
     - 81,245
   * - leakage at SS, FF (final report, estimates)
     - 2.15, 1.36 mW
     - 2.16, 1.36 mW

The stage's worst setup path moved from ``u_cr_y.biased_i[22]`` (+6.9 ps) to
``u_filter_y.u_rotate.total_i[32]`` (+5.7 ps), which was not traced to one
of the moved nets; sign-off's worst setup stayed at +9.7 ps. Sign-off read hold
at FF 0.5 ps lower than at release 1.3, at the same input port
(``ebin_x_i[11]`` to ``u_ebin_in.p1_data[11]``), still above the 5.5 ps
kept for the top.

Distances
---------

``make spare-check`` on the final DEF::

    spare clusters 62, spares 868 (1.07% of 81,245 placed cells)
    kind    spares  worst_um  worst_cell
    nand2   124     18.7      u_update_y.carry[127]$_DFF_P_
    nor2    124     17.8      hold5913
    inv     124     19.5      input3763
    buf     62      19.8      u_tapu_x._0883_
    aoi21   62      18.8      u_tapu_x._0672_
    oai21   62      19.2      u_tapu_x._0600_
    xor2    62      19.0      u_tapu_x._0599_
    dff     62      19.0      u_phase_diff.store_c[3][6]$_DFFE_PP_
    hold    62      19.4      u_tapu_x._0672_
    tielo   62      18.6      input3763
    tiehi   62      19.4      _4239_
    spare distance: pass

``make spare-check-selftest`` takes cluster 12 out of a copy of the DEF
(``tests/faults/drop_cluster.py``), and the check then fails::

    fault: 657 cells have no nand2 within 20.0 um, worst 30.1 um at u_tapf_y.g_macro.u_macro_4281
    spare distance: FAIL

Sign-off
--------

The whole sign-off of the spared layout, with the frozen check started at the
release 1.3 final DEF, ended ``SIGNOFF PASS fde: 30 passed`` in 27 min 14 s.
Its first trial of the frozen check alone, without an exception, failed on
the spare flops, which the clock tree item counts as sinks::

    FAIL  frozen       8 of 9 items passed, 250 s
            fail clock_tree: 62 changes: spare_00_dff_0 (added), spare_01_dff_0 (added), ...

Their clock pins are tied low and join no clock net, so ``spare_*_dff_*``
stands under ``except`` in ``signoff/frozen.toml`` with that reason, and the
whole run read::

    PASS  frozen       10 of 10 items passed, 604 s
            note: clock_tree: frozen.except allows 62 changes
    PASS  structure    6 of 6 items passed, 159 s
    PASS  equiv        6 of 6 items passed, 460 s

``structure`` needed no entry for the tied inputs and open outputs. CI's own
equivalence proof of the final netlist (``make equiv EQUIV_NETLIST=...``)
ended equivalent in 59 s with no setting for the spares. Release 1.3's start
is shown by its md5s (own check ``release-1.3``); on a copy of its DEF with
one space added after ``COMPONENTS`` the same check read ``start.def:
FAILED`` and exited 1.
