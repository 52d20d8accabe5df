Stale wait: an error block whose stream stops after word 0
==========================================================

Failing run on release 1.0
--------------------------

The tap update rules of the specification (rule 2) now age a waiting error
block with the bin stream, and drop it as stale in slot 0 of block ``n + 4``
whether or not its word 0 is held. Release 1.0 checks the age only in a slot
in which word 0 is held, and only as the 4-bit tag difference. A block whose
error stream stops after word 0 therefore keeps waiting. When words 1 to 127
come back at a true age of 16 to 19, it reads an age of 0 to 3 and starts on
history storage that holds block ``n + 16`` to ``n + 19`` by then.

The testbench's reference model follows the new rule since ee17d24, and the
cases ``stale_wait_1`` to ``stale_wait_3`` (one for each admission age, see
Model vectors) were added to the ``vectors`` run in 7b9e234 and 1940722. In
each case five error streams stop after word 0. The first resumes at a
4-bit age of 4, at a true age of 4 after a short stall, and the other four
resume at a true age of 16 to 19, which reads 0 to 3. ``DROPPED_BLOCKS`` and
``BINS_NOT_REACHED`` are read and cleared 16 cycles after each resume, so
every stall is judged on its own. The bench and vectors of 1940722 were run
with the release 1.0 RTL, and again with the release 1.1 change of
``rtl/fde_update_ctrl.sv`` applied to the working tree and not committed::

    signoff run signoff/fde.toml --only bench -j 4 --out build/signoff-bench-10
    signoff run signoff/fde.toml --only bench -j 4 --out build/signoff-bench-11
    signoff run signoff/fde.toml --only coverage -j 4 --out build/signoff-coverage-11

On release 1.0 the ``vectors`` run fails and the other eleven runs pass.
Lines from its log::

    MISMATCH 13123: eq_ row 2576: design 422004000000000000, model vector 422004000000000001
    MISMATCH 13123: eq_ slot from cycle 13112: got cfg 1 last 0 block 4 data 2004000000000000, expected cfg 1 last 0 block 4 data 2004000000000000 with count 1..1
    MISMATCH 13235: eq_ row 2688: design 502158e55c0c732dbc, model vector 502161e55e0c612dc2
    MISMATCH 13257: eq_ row 2710: design 52404f0000fff73ff8, model vector 52404f000000004000
    vectors tests/cases/stale_wait_1: 9344 slots, 1168 samples, 640 error words replayed, 13944 mismatches
    vectors tests/cases/stale_wait_2: 9216 slots, 1152 samples, 768 error words replayed, 13182 mismatches
    vectors tests/cases/stale_wait_3: 8832 slots, 1104 samples, 1024 error words replayed, 12423 mismatches
    39549 mismatches, 0 protocol errors
    BENCH FAIL

Row 2576 of ``stale_wait_1`` is the read of ``DROPPED_BLOCKS`` after the
stall to a true age of 16, where the design has counted no drop. Row 2688 is
the first slot that the design filters with a tap written by the update it
started at that resume, and row 2710 is the read-back of that tap word (bin
79, ``Hxx``). The four earlier cases pass with no mismatch. The outcome of each stall, from its counter reads:

.. list-table::
   :header-rows: 1

   * - admission age
     - resume age 4 (true age 4)
     - resume age 0 to 3 (true age 16 to 19)
     - other blocks
   * - 1
     - pass
     - fail, all four
     -
   * - 2
     - pass
     - fail, all four
     - stall after word 40, stopped by the lag limit: pass
   * - 3
     - pass
     - fail, all four
     - three blocks back to back, each started in slot 115: pass

In every failing stall ``DROPPED_BLOCKS`` reads 0 instead of 1, and the tap
words read back differ from the model's. At a true age of 4, release 1.0
reads age 4 once word 0 is held, 4 cycles after the resume, and drops the
block then instead of in slot 0 of block ``n + 4``. The count and the taps
are the same, so these stalls pass.

With the release 1.1 change every run of the bench passes, and each of the
seven cases is replayed with 0 mismatches. The coverage check passes
(lines 1128 of 1130, branches 547 of 548) and ran the extra bench of the
macro clock count (``test=workload``, ``test=random +seed=1`` and
``test=freeze``), which passed. The macro clock bench was also built with
the same files and define and run on ``test=vectors``, which passed. That
run compares the counts of the last case only. On release 1.0, the words
that arrive between a short stall's resume and its late drop still write the
error buffer, as read in the RTL. The macro clock count would see these
writes, but it was not run on release 1.0.

Run times are the median of seven runs of each built bench on the shared
machine, in seconds. The runs other than ``vectors`` did not change, and
their differences are noise.

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - before (40552d2, release 1.0)
     - after (1940722, release 1.1 change)
   * - ``vectors``
     - 10,427 before, 39,931 after
     - 0.37
     - 1.11 (1.31 on release 1.0, failing)
   * - the other eleven
     - unchanged
     - 1.24
     - 1.23
   * - all twelve
     -
     - 1.61
     - 2.34

Change by ECO on the release 1.0 layout
---------------------------------------

The release 1.1 layout is not placed anew. ``make eco-start`` rebuilt the
release 1.0 layout in a copy of the tracked files with
``eco/001_stale_wait.patch`` taken back, and its final DEF matched the
release (``fde.def: OK`` against md5 5614c6c87ddfaba34c30d653110d76d7). The
eco_change stage then compared the synthesis of the 1.1 RTL with that of
1.0 and found five changed endpoints, all in ``u_update_ctrl``::

    changed_endpoints 5
    cells_copied 39
    nets_created 43
    endpoint u_update_ctrl.dropped_inc[0]$_DFF_P_/D
    endpoint u_update_ctrl.dropped_inc[1]$_SDFF_PP0_/D
    endpoint u_update_ctrl.receive_live$_DFFE_PP_/D
    endpoint u_update_ctrl.wait_old$_DFF_P_/D
    endpoint u_update_ctrl.wait_valid$_DFFE_PP_/D

The first attempts found the wrong set or a wrong netlist, and each was
caught before sign-off:

- Cones compared by structure alone flagged 7,095 endpoints, because the new
  synthesis rebuilt unrelated logic (an AND2 of an inverted input in place of
  a NOR2, swapped pins). Cones are now compared by simulation.
- With 4,096 uniform random patterns, ``wait_old`` was not flagged: its new
  cone differs only when word 0 of an error block is admitted, which needs
  seven index bits at zero and four more conditions, and no pattern reached
  it. Patterns in which the bits of a bus share a weight (16,384 of them)
  reach it.
- Sign-off's ``equiv`` then failed on ``u_update_ctrl.dropped_inc[0]``. The
  patch had used the layout net ``u_update_ctrl._0488_`` by its name, but
  the repair of release 1.0 had split that net's fanout with an inverter
  pair and given the name to the far side, whose function is the inverse.
  A layout net is now used only while it simulates to the values of the old
  net, and the patch copies one more gate.

The result on the release 1.0 layout, from the stage's summary and
sign-off's ``frozen`` check:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells copied from the new synthesis (``cells_added``)
     - 39
   * - gates left without loads and removed (``cells_removed``)
     - 14
   * - ``cells_resized``, ``cells_moved``
     - 0, 0
   * - fill cells removed under the new cells
     - 42 (111 cells added with the fill that closes their gaps)
   * - farthest new cell from the mean of its neighbours
     - 1.5 um
   * - nets routed again (stage, sign-off ``nets_rerouted``)
     - 103, 117 (the router also rerouted neighbours; 118 on the first
       build of the stage, before it timed the changed endpoints)
   * - repair buffers and resizes
     - none were needed
   * - router markers
     - 0
   * - run time of the stage
     - 19 to 28 s, and about 40 s for the netlist comparison before it
   * - placed cells
     - 82,770 before, 82,795 after

Sign-off's ``frozen`` check passed all ten items: ports, clock tree, pins,
pin order, outline, placement (with the 14 removed gates excepted) and the
M8, V8 and M9 layers are those of the release 1.0 final DEF.

Timing of the changed endpoints, on extracted wires in the stage
(``endpoints_*_before.rpt`` on the start, ``endpoints_*_after.rpt`` on the
result), in ps:

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup SS before
     - setup SS after
     - hold FF before
     - hold FF after
   * - ``wait_old``
     - +256.4
     - +99.0
     - +33.2
     - +55.9
   * - ``wait_valid``
     - +132.1
     - +91.4
     - +35.4
     - +40.0
   * - ``receive_live``
     - +231.4
     - +137.5
     - +29.5
     - +36.7
   * - ``dropped_inc[0]``
     - +162.2
     - +110.1
     - +52.4
     - +41.5
   * - ``dropped_inc[1]``
     - +131.0
     - +119.8
     - +22.1
     - +29.6

The new admission compare on ``wait_old`` costs it 157 ps of its margin and
it keeps 99 ps. The worst paths of the block did not move. In sign-off,
setup at SS is still +25.1 ps (``u_filter_y.tap_c1[2]`` to
``u_filter_y.sum_q[16]``) and hold at FF +6.1 ps, as on release 1.0. The
first build of the stage had the same hold end as release 1.0
(``td_y_q[14]`` to ``u_td_ctrl.sample[62]``, +6.06 ps). Once the stage also
timed the changed endpoints on the extracted start, the router's result
changed in detail, and the released layout's worst hold end is a scan
input (``u_ebuf_y.wr_data_q[61]`` to ``u_update_y.u_rotate.total_q[32]/SI``,
+6.12 ps). The sign-off of the release is in the Release 1.1 record.

Equivalence of the result was checked three ways. Sign-off's ``equiv``
(final netlist against the 1.1 synthesis) and ``rtl`` (against the RTL)
passed. The equivalence checker, run against the RTL with the synthesis
stages of either release as guides, or both, ended undecided after 600 to
900 s ("no relation between the registers was found"), while the same
check of the release 1.0 layout against its own RTL is proved in 1.5
minutes. Against the 1.1 synthesized netlist as the golden, it proved the
result equivalent in 3 minutes, and the synthesized netlist is proved
against the RTL, so ``make equiv`` takes that route for a layout made by
ECO.
