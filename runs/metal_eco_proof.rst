Metal-only change
=================

A change in the metal layers alone was made on the release 1.4 layout to
prove the method, with its own sign-off configuration. The change stands only
in ``eco/proof/`` and never in ``rtl/``, the model, the bench or the released
layout. This record covers the run at the working build of the release 1.4
layout (final DEF md5 de0463d5), with the files of commit 81d3d43 and the
metal-only stage of the commit that follows it, and its repetition from a
new checkout of release 1.4.

The change
----------

``u_packet`` gets a sticky flag ``refused``: set in the cycle after a command
is refused, with the step of the REFUSED count (``refused_inc``), cleared with
that count (``count_clear[3]``, a write of address 0x07), and read back as
bit 3 of STATUS. Firmware can then poll STATUS, which it reads already, for
a refused configuration command. The bit joins the response at stage 4 of
the response pipeline, from the registered command head, so that its logic
starts at registers (``001_sticky_refused.patch``). A first version set the
flag from the command word's own decode and joined it at the read mux of
stage 3. Built from spares, it missed setup by 186.9 ps at the new flop and
by up to 122.6 ps at 44 other ends of the packet handler, whose decode nets
from ``u_bin_in.slot_word`` then carried the spares' loads, so the patch was
rewritten before this run. The second patch
(``002_status_read_after_reset.patch``) adds a STATUS read to the four-state
reset check, since that bench watched only the ports' control outputs and
passed with the new flag's reset taken out.

Build
-----

``make metal-eco`` synthesized the patched copy and compared it with the
release synthesis. The new synthesis adds one register,
``u_packet.refused$_DFFE_PP_``, on the ungated clock. Two endpoints changed::

    endpoint u_packet.g_response[4].stage_result[3]$_DFF_P_/D reads_added_register
    endpoint u_packet.refused$_DFFE_PP_/D added_register
    register u_packet.refused$_DFFE_PP_ spare_29_dff_0 4.12 target 35.34 133.72 clock_gate -

The read-back endpoint's values differ only when a read of address 0x03 meets
a set flag, which random patterns rarely reach, and it was found because its
new cone reads the added register. 25 nets were reused by structure. Nine
cells were copied (NAND2, NOR5, NOR4, NAND5, three OAI22, AOI21 and OR3) and
mapped onto 25 spare gates. Two gates of the layout were left
without loads, and their 13 inputs were tied low.

.. list-table:: Spares used (distance from each gate's target)
   :header-rows: 1

   * - kind
     - used
     - mean
     - farthest
   * - dff
     - 1
     - 4.1 um
     - 4.1 um
   * - nor2
     - 12
     - 16.5 um
     - 30.4 um
   * - nand2
     - 6
     - 11.4 um
     - 20.9 um
   * - oai21
     - 4
     - 20.2 um
     - 29.8 um
   * - inv
     - 3
     - 1.7 um
     - 2.3 um

The decode of the command head is NOR-heavy, and the two NOR2 and one OAI21
of each cluster near the head registers ran out, so 7 of the 25 gates took
spares more than 20 um from their targets. The change met timing with them,
so the clusters were not changed; a fix with more decode near one place would
reach further still.

The stage took ``spare_29_dff_0`` for the new register. 24 ungated leaves lie
within 20 um of it, and 20 of them have clocks within 10 ps at FF of the mean
arrival at the four registers that the new one reads and feeds (144.4 ps).
Of those it took ``clknet_leaf_113_clk``, 2.6 um away, arriving at 143.4 ps,
with the most hold slack over its sinks. The spare was stitched into chain 6
between ``u_packet.g_response[3].stage_result[22]`` and ``stage_result[17]``,
whose clocks arrive within 10 ps of its own, with no wire added beyond the
old link's span; chain 6 now has 926 flops.

.. list-table:: Stage figures
   :header-rows: 1

   * - figure
     - value
   * - new register: setup at SS, hold at FF, clock slew
     - +222.4 ps, +51.1 ps, 31.7 ps
   * - leaf hold at FF over its other sinks, before and after
     - +19.7 ps, +19.5 ps
   * - worst setup at SS (func), before and after
     - +5.7 ps, +3.6 ps (``u_packet.refused_inc`` to the REFUSED count, which
       now also drives a spare gate)
   * - worst hold at FF (func)
     - +7.4 ps, unchanged
   * - nets routed again, router markers, cells added, removed, moved or
       resized
     - 72, 0, 0
   * - run time
     - 26 s (make metal-eco with the copy's synthesis: 4 min 24 s)

Sign-off
--------

``make metal-eco-signoff`` ran ``signoff/metal_eco.toml`` in its own folder
with frozen, equiv, rtl, structure, placement, routing, drc, lvs, corners,
parasitics, slack, clocks, electrical and constrained (25 min 35 s). The
verdict line, as printed::

    SIGNOFF PARTIAL metal_eco (not signed off): 14 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, crossings, macros, grid, antenna, power, ir, sdc, exceptions, rebuilt, levels, goals, faults, record

Lines of the report::

    PASS  frozen       8 of 8 items passed, 524 s
    PASS  equiv        6 of 6 items passed, 408 s
    PASS  rtl          6 of 6 items passed, 964 s
    PASS  drc          3 of 3 items passed, 1036 s
    PASS  lvs          7 of 7 items passed, 738 s
    PASS  routing      6 of 6 items passed, 1094 s
    slack setup/func/SS 0.009707 ns (at least 0), u_cr_y.rows_i[32]$_DFF_P_/QN to u_cr_y.upper_i[17]$_DFF_P_/D
    slack hold/func/FF 0.006912 ns (at least 0), ebin_x_i[11] to u_ebin_in.p1_data[11]$_DFF_P_/D
    slack setup/shift/SS 2.6429 ns (at least 0), eq_ready to u_bin_in.ready_q$_SDFF_PP0_/D
    slack hold/shift/FF 0.006912 ns (at least 0), ebin_x_i[11] to u_ebin_in.p1_data[11]$_DFF_P_/D

The frozen items ``base_layers`` (every cell, fill too, with its master and
place), ``ports``, ``pins``, ``pin_order``, ``outline`` and the M8, V8 and M9
layers showed no change; sign-off counted 73 nets routed again. ``equiv``
proved the changed netlist equal to the synthesis of the patched RTL, with
the new register on a spare of another name, and ``rtl`` matched it to the
patched RTL. A separate run of lock, macros, grid, sdc and exceptions on the
same configuration passed (5 passed); the Makefile now runs them, with size
and crossings, in the one configuration run.

From a new checkout of release 1.4 (f8bdafb), ``make metal-eco`` gave the
same edits and a changed DEF equal to this run's byte for byte (md5
a7180eec), ``make metal-eco-checks`` passed its four steps, and ``make
metal-eco-signoff`` with the whole list printed, in 23 min 47 s::

    SIGNOFF PARTIAL metal_eco (not signed off): 21 passed; not run: design, bench, coverage, mutants, gatesim, antenna, power, ir, rebuilt, levels, goals, faults, record

Own checks
----------

``make metal-eco-checks``::

    pass  scan                           5 s  (16 chains, chain 6 of 926 flops, 1,294 shifts)
    pass  reset-x                        1 s  (the patched copy, with its STATUS read)
    pass  views                         88 s  (views of the changed layout, 14,805 flops in the stitch)

The reset check of the copy was seen to fail with the new register's reset
line taken out, first by hand and then as ``make metal-eco-reset-selftest``::

    ERROR: tb/fde_reset_x_tb.sv:135: cycle 313: status read, eq_x_i is 000000000000x000
    FATAL: tb/fde_reset_x_tb.sv:187: reset-x: fail, 1 errors, the first 20 shown

Left out
--------

The bench, coverage, mutants and gate-level runs describe the released
function, and the reference model does not know the new bit: the first
version of the change failed the bench's random runs at STATUS reads with
bit 3 set, and the final version was not run on the bench. No hold cell of
the clusters was needed. Power and drop were not judged, since the spares that the
change uses switch only with commands. The proof took 30 min 10 s from a new
checkout of release 1.4 (6 min 23 s to make and check the change, 23 min 47
s for its sign-off) and stays outside CI, beside the 57 min 32 s of ``make
signoff`` there.

Release 1.5
-----------

The same two patches were applied again to the release 1.5 layout, which is
placed, clock-built and routed anew, with the same flow settings of the
change. ``make metal-eco`` found the same two changed endpoints and one added
register, copied nine cells and mapped them onto 25 spare gates (12 NOR2, 6
NAND2, 4 OAI21 and 3 INV, the NOR2 and OAI21 up to 29.9 and 29.3 um from
their targets), tied two orphan gates (13 pins), and used ``spare_29_dff_0``
again, now 4.1 um from its target. The flop took the leaf
``clknet_leaf_65_clknet_tap_north_0`` of the new tree, 19.46 um away, whose
clock arrives at 149.8 ps at FF against 148.2 ps at the register's four
neighbours (46 of 52 leaves within 20 um lay near that arrival); the leaf's
hold went from 24.9 to 22.7 ps, and the new register has 224.5 ps of setup
and 56.0 ps of hold. It was stitched into chain 6, and 71 nets were routed
again. The stage's own check after the route read setup +4.1 ps and hold
+8.1 ps in both modes, against +5.4 and +9.6 before.

A first run on a layout whose eco stage had mended hold only to 9.0 ps
stopped: the change moved the register that the port budgets count from, so
``scan_out[4]`` fell from 9.0 to 7.96 ps, under the stage's margin of 8.0
(Eco stage port budgets record). The eco stage now mends every end under
10.0 ps, and the run above is on that layout.

Its sign-off on its own configuration (the release 1.5 final DEF as the
start of ``base_layers``), with the whole list, printed in 25 min 46 s::

    SIGNOFF PARTIAL metal_eco (not signed off): 21 passed; not run: design, bench, coverage, mutants, gatesim, antenna, power, ir, rebuilt, levels, goals, faults, record

with setup +7.87 ps, hold +8.99 ps, no cell added, removed, moved or resized
and 74 nets routed again as sign-off counts them. The run used a copy of
``signoff/metal_eco.toml`` with the build folder's path changed, so the name
it printed was that of the copy. The same change made
again from the committed flow in another build folder gave the same changed
DEF byte for byte (md5 64628b4e), and ``make metal-eco-checks`` there passed
its four steps: scan (16 chains, 1,294 shifts), reset-x (the patched copy,
with its STATUS read), its selftest, and the views of the changed layout
(14,805 flops in the stitch).

Release 1.6
-----------

The same two patches were applied again to the release 1.6 layout (final
DEF db1734cd), with the same flow settings of the change. ``make metal-eco``
found the same two changed endpoints and one added register, copied nine
cells and mapped them onto 25 spare gates (12 NOR2, 6 NAND2, 4 OAI21 and 3
INV, the NOR2 and OAI21 up to 29.9 and 29.3 um from their targets), tied two
orphan gates (13 pins), and used ``spare_29_dff_0`` again, 4.1 um from its
target. The flop took the leaf ``clknet_leaf_87_clk``, 10.27 um away, whose
clock arrives at 153.9 ps at FF, as at the register's four neighbours (24 of
29 leaves within reach lay near that arrival); it was stitched into chain 6,
and 71 nets were routed again, the reset net ``_2856_`` and a scan-enable
net among them, each whole.

The stage's own check after the route then read setup -1.3 ps at three ends
that the change does not touch (``u_phase_diff.delta[6]`` to
``u_sincos.quarter_sin[3]``, ``quarter_cos[10]`` and ``quarter_cos[7]``),
where the start read +8.1 ps, and the stage stopped (``3 violations where
the start had 0``). The nets of ``delta[6]`` kept their wires, but one of the
nets routed again now runs beside its output ``u_phase_diff._007_``: that
net's extracted wire capacitance rose from 4.14 to 5.36 fF, and the flop's
clock-to-output from 125.7 to 133.0 ps (the same figures from a fresh read
of both DEFs). On release 1.5 the same change had moved setup from +5.4 to
+4.1 ps.

The stage had written the changed DEF (md5 546d8c80) and netlist before its
final check. Its sign-off on its own configuration (``signoff run
signoff/metal_eco.toml`` with the list of ``make metal-eco-signoff``, on that
DEF and a GDS merged from it as the stage's rule merges it) printed, in 25
min::

    SIGNOFF PARTIAL metal_eco (not signed off): 21 passed; not run: design, bench, coverage, mutants, gatesim, antenna, power, ir, rebuilt, levels, goals, faults, record

with setup +12.8 ps and hold +8.2 ps. Sign-off's extraction thus sees the
three paths with more than 12.8 ps where the stage's own extraction, with
the kit's rules for both corners, reads -1.3 ps (it read the start 4.8 ps
below sign-off too, +8.1 against +12.9). The stage's check is left as it
stands, so ``make metal-eco`` fails on release 1.6 and the change in metal
alone stays open: the stage routes every net that a change touches again
from scratch, and its check is the one that stops it. The fixes open are to
route only the new branches of a touched net, or to judge the stage's final
check on sign-off's extraction. Of the project's checks of the change, scan
on the changed netlist passed (16 chains, 1,294 shifts) and reset-x on the
patched RTL passed; the views check needs the stage's database, which the
stopped stage does not keep, and was not run.

Release 1.7
-----------

The same two patches were applied to the release 1.7 layout (final DEF
7031bcce). ``make metal-eco`` made the same choices as on release 1.6 (one
added register on ``spare_29_dff_0``, 25 spare gates, 13 pins tied, the leaf
``clknet_leaf_87_clk``, 71 nets routed again) and passed its own check after
the route::

    routed: after setup_wns_ps 4.7 setup_tns_ps 0.0 setup_failing 0 hold_wns_ps 8.8 hold_tns_ps 0.0 hold_failing 0 hold_under_margin 0 slew_failing 0 capacitance_failing 0 fanout_failing 0

The start read +8.1 ps. The worst path after the route is
``u_phase_diff.delta[7]`` to ``u_sincos.quarter_cos[9]``, again beside a net
routed anew, but it keeps 4.7 ps. The changed DEF has md5 9faada6a. ``make metal-eco-signoff``
printed::

    SIGNOFF PARTIAL metal_eco (not signed off): 21 passed; not run: design, bench, coverage, mutants, gatesim, antenna, power, ir, rebuilt, levels, goals, faults, record

with setup +12.9 ps, hold +8.3 ps, no cell added, removed, moved or resized
against the start and no change to the base layers, ports, pins, outline or
M8 to M9. ``make metal-eco-checks`` ended ``4 passed, 0 failed``: scan on the
changed netlist, reset-x on the patched RTL and its selftest, and the views
of the changed layout (every port arc within 1.56 ps). The change in metal
alone is thus proved on release 1.7. The stage still routes every touched
net again whole, which is what stopped it on release 1.6, so another change
or layout can meet the same stop.
