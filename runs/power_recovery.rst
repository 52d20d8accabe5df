Power recovery of release 1.2
=============================

Release 1.1 draws 145.4 mW on the workload at TT and leaks 2.97 mW at SS.
Release 1.2 lowers both without changing the function, the ports or what the
modem top has integrated: clock gates on the register groups that load
rarely, and a stage after detailed routing that moves every cell off the
clock tree to the slowest threshold that its slack allows. All power figures
rest on the typical-only SRAM views and the 4 mW taken for each SRAM, so they
are estimates.

Workload
--------

The power of sign-off is that of the bench's ``test=workload`` run on the
final netlist, over the whole run (the configuration sets no window). The run
holds reset for 8 cycles, waits for the 128-cycle tap initialization, sends
20 blocks of bins with a register read in slot 120 of each, returns the error
blocks (18 updates start, 2,304 steps, all back to back once the stream is
full), and ends with the carrier-loop probe: single samples at spacings of 3
to 16 cycles with a gain change. On the RTL it takes 3,424 cycles with 3,241
slots, 689 samples and 2,304 error words. The window therefore includes the
reset and the tap initialization.

The bench, its vectors, the bench entry of ``design.json`` and the power
settings of the sign-off configuration are those of release 1.1. The bench
and ``tests/cases`` are locked, and sign-off's ``lock`` check compares them.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - ``workload_ns``
     - 2,286.898
     - 2,286.898
   * - ``workload_energy_nj``
     - 332.55
     - 298.32
   * - ``sha256sum tests/cases/workload/* | sha256sum``
     - ``c3a4df11...``
     - ``c3a4df11...``

Where the power went at release 1.1
-----------------------------------

The figures below come from the whole sign-off of the release 1.1 layout
(final DEF md5 ``1ccbcd69``, commit e7e6715), split by ``make power-breakdown``
from sign-off's ``power/instances.tsv``. The macro power of sign-off holds the
4 mW that the configuration adds to each SRAM (40 mW in all) and 38.1 mW
from the SRAMs' Liberty views, nearly all of it the energy of each macro clock
pulse.

.. list-table:: Sign-off figures of release 1.1 (mW, TT, estimates)
   :header-rows: 1

   * - ``power_mw``
     - internal
     - switching
     - leakage
     - clock
     - sequential
     - combinational
     - macro
   * - 145.4
     - 80.1
     - 23.7
     - 1.55
     - 10.3
     - 36.5
     - 20.4
     - 78.1

.. list-table:: Power by kind of cell, release 1.1 (mW)
   :header-rows: 1

   * - kind
     - internal
     - switching
     - leakage
     - total
   * - SRAM macros (Liberty)
     - 36.74
     - 0.11
     - 1.29
     - 38.14
   * - SRAM macros (4 mW each, configuration)
     -
     -
     -
     - 40.00
   * - flip-flops (14,802)
     - 33.14
     - 3.25
     - 0.13
     - 36.52
   * - clock tree buffers (517)
     - 3.06
     - 7.05
     - 0.00
     - 10.11
   * - clock gates (18)
     - 0.04
     - 0.17
     - 0.00
     - 0.22
   * - datapath logic
     - 6.38
     - 11.57
     - 0.11
     - 18.06
   * - repair buffers
     - 0.30
     - 1.44
     - 0.01
     - 1.76
   * - hold buffers (1,875)
     - 0.48
     - 0.12
     - 0.00
     - 0.61

By unit, with each unit's own SRAMs, the filter lanes draw 8.9 mW each, the
tap memories 7.6 (filter copy) and 6.4 mW (update copy) each, the update
lanes 6.4 mW each, the error buffers 3.5 mW each, the history memories 2.0 to
2.4 mW each, ``u_eq_fifo`` 2.6, ``u_packet`` 2.6, the carrier loops 1.8 each,
``u_bin_in`` 1.7, ``u_ebin_in`` 1.6, ``u_update_ctrl`` 1.5, ``u_sym_fifo``
1.4 and ``u_err_fifo`` 1.1 mW. The clock tree (10.1 mW), repair and hold
buffers (2.4 mW) have no unit.

A flip-flop clocked in every cycle drew 2.3 µW (SDFHx1, LVT) to 5.5 µW
(SDFHx4, SLVT) on the workload, mostly the internal power of its clock pin,
whether or not it took a new value. ``make power-loads`` runs the workload on
the RTL with a dump of every register and counts, for each register group of
the synthesized netlist, the cycles in which it takes a new value. The groups
of more than 100 flops:

.. list-table:: Register groups of more than 100 flops, release 1.1
   :header-rows: 1

   * - register
     - flops
     - gated
     - share of cycles with a new value
     - power (mW)
   * - ``u_eq_fifo.entries`` (15 entries)
     - 1,050
     - no
     - 6.3% an entry
     - 2.06
   * - ``u_sym_fifo.entries`` (7 entries)
     - 588
     - no
     - 2.9% an entry
     - 1.12
   * - ``u_err_fifo.entries`` (7 entries)
     - 448
     - no
     - 2.9% an entry
     - 0.85
   * - ``u_packet.result``, ``u_packet.head`` (8 stages)
     - 512
     - no
     - 95% (they shift the command word of every slot; 20 commands were read)
     - 1.54
   * - ``u_ebin_in.delay_x``, ``delay_y`` (3 stages)
     - 384
     - no
     - 67%
     - 0.93
   * - ``u_update_x``, ``u_update_y``: ``total``, ``sum``, ``carry``
     - 784
     - yes (update lanes)
     - 67%
     - 1.77
   * - ``u_update_ctrl.pair_hold``
     - 128
     - no
     - 34%
     - 0.29
   * - ``u_update_ctrl.pipe_setting``
     - 111
     - no
     - 0.4%
     - 0.20

Over whole units, the share of flop-cycles with a new value was 0.6% in
``u_phase_diff``, 5.0% in ``u_sym_fifo`` and ``u_err_fifo``, 11.6% in
``u_eq_fifo``, 19 to 25% in the carrier loops, error formation and
``u_td_ctrl``, 28% in ``u_update_ctrl``, 33 to 61% in the memory wrappers,
and 81 to 83% in ``u_bin_in`` and the filter lanes, against every cycle
clocked. Only the update lanes (3,514 flops) and the macro clocks were gated.

Leakage, from ``make power-leakage`` on the final database, one corner a
session:

.. list-table:: Leakage of release 1.1 (mW)
   :header-rows: 1

   * - kind
     - SS, LVT
     - SS, SLVT
     - SS, total
     - FF, total
   * - SRAM macros (typical view at both corners)
     -
     -
     - 1.289
     - 1.289
   * - flip-flops
     - 0.303
     - 0.611
     - 0.914
     - 0.082
   * - datapath logic
     - 0.225
     - 0.441
     - 0.666
     - 0.059
   * - repair buffers
     - 0.026
     - 0.049
     - 0.074
     - 0.007
   * - clock tree, gates and hold buffers
     - 0.029
     -
     - 0.029
     - 0.002
   * - total
     - 0.583
     - 1.100
     - 2.972
     - 1.438

The SRAMs' 1.289 mW comes from their typical views and moves with no cell
change, so the cells had to fall from 1.683 to 0.941 mW at SS for the 2.23 mW
target, 44% less. SLVT cells were 19.8% of the cells and two thirds of their
leakage: at SS an SLVT cell leaks about 6.4 times its LVT twin, and an LVT
cell about 6.8 times its RVT twin (INVx1: 30.7, 4.8 and 0.7 nW).

Changes and what each gained
----------------------------

Each change below names the line of the breakdown that is its reason. Its
gain is the difference between sign-off power runs (``signoff run
signoff/fde.toml --only power``) on layouts that differ by that change alone,
all from the same flow. The tree and the repair of each new layout vary by
about 0.7 mW on their own (the clock tree drew 7.3 to 8.8 mW on layouts
that differed only in the response gates and the register declarations), so
differences under that are not read as gains.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - reason (release 1.1 breakdown)
     - ``power_mw``
     - leakage SS (mW)
     - setup SS (ps)
   * - release 1.1
     -
     -
     - 145.4
     - 2.97
     - +25.1
   * - 1
     - 87 clock gates on the output queue entries, the carrier-recovery,
       error and symbol stages, the error-pair delay, the held pair and
       error words, the stored rotations, the packet counters and the
       memory wrappers' registers; flow unchanged
     - flip-flops 36.5 mW, of which the queues 4.0 mW at 3 to 6% of
       cycles, the carrier loops, error formation and symbol stages at 19
       to 25%
     - 138.8
     - 3.10 (flow)
     - +18.6 (flow)
   * - 2
     - recover stage: SLVT to LVT, then LVT to RVT, at a margin of 15 ps
     - SLVT cells 1.10 of the cells' 1.68 mW of SS leakage; an SLVT flop
       also drew 14% more on the workload than an LVT one
     - 132.3
     - 2.20
     - +13.4
   * - 3
     - clock gates on the eight response stages of ``u_packet``, which
       follow the command through the output pipeline
     - ``u_packet.result`` and ``head``, 512 flops, 1.54 mW, loading in
       95% of the cycles for 20 commands
     - 131.1
     - 2.20
     -
   * - 3, margin 10 ps
     - recover margin 15 to 10 ps
     - the SS leakage of layout 4 with 15 ps came to 2.220 mW, too close
       to the target
     - 131.0
     - 2.17
     -
   * - 4
     - each gated register declared on its own instead of as an array
       written under several clocks, so that the mutant proofs can model it
       (Function below); margin 10 ps
     -
     - 130.3
     - 2.19
     -
   * - 4, clock pin
     - recover stage: a register's clock pin no longer counts as an input
       whose driver's slack binds
     - 5,368 SLVT cells kept, many of them registers on a leaf with a
       critical path
     - 129.9
     - 2.09
     -
   * - 5
     - and chains ordered by clock gate
     - hold buffers 4,959 (4,025 of them on scan inputs), against 1,875 at
       release 1.1
     - 131.0
     - 2.11
     - +5.7
   * - 6 (release 1.2)
     - history column frozen, leaf clusters of 40 sinks, port paths and the
       ``scan_en`` buffers kept out of the recover stage, the eco stage's
       limits with ``scan_en`` released and its SDC read on the extracted
       wires (below)
     - the findings of sign-off on layout 5
     - 130.4
     - 2.15
     - +9.7, hold +6.8

Layout 5 drew 1.0 mW more than layout 4 with the clock pin alone: its hold
buffers fell from 0.74 to 0.42 mW, but the new placement's tree had 812
buffers at the tree stage instead of 670, and its buffers outside the gated
branches drew 5.6 mW instead of 4.3.

Layout 1 moved 8.1 mW off the flip-flops (36.5 to 28.4 mW), but its clock
tree grew from 517 to 995 buffers and 10.1 to 11.4 mW, and its hold buffers
from 1,875 to 5,094. The tree builder balances each gated branch against the
rest, so a queue entry of 70 flops hangs below its gate on 12 buffers. Those
buffers pulse only with their gate, and on layout 3 the buffers below gates
drew 3.6 of the tree's 8.8 mW, most of it below the two update-lane gates.
The hold buffers come from scan links between flops of different branches,
whose skew the hold margin of the shift paths has to cover. Ordering each
chain so that one gate's flops follow each other cut the hold buffers of the
clock tree stage from 4,561 to 1,143 on the same placement.

The recover stage took 2,865 SLVT flops and most SLVT logic to LVT or RVT.
With a margin of 15 ps it kept 6,760 SLVT cells; at 10 ps, 5,498. Checking
a register's clock pin as an input whose driver must keep its slack kept
every register on a leaf with a critical path; leaving the clock pin out
moved 130 more cells from SLVT and 600 more from LVT.

The whole sign-off and the own checks of layout 5 found three faults, and
those of the next layout two more. All but one were mended in the flow before
the release:

- ``frozen`` failed on two via stacks of the M8 and M9 grid over the history
  macros. The macro placer puts the history column where the unit areas
  balance both halves, and the clock gates moved those areas by one site, so
  the column moved 0.216 um west and the grid generator kept two stacks that
  it drops at release 1.1. The column is now frozen at x = 52.272 um
  (``MACRO_COLUMN_LEFT``), and the power grid's special nets are byte for byte
  those of the rebuilt release 1.1.
- ``electrical`` failed on the slew of 148 scan inputs in ``u_update_x``
  (445 ps against 320 ps at SS). The recover stage had moved buffers of the
  ``scan_en`` tree to RVT: the flow's SDC holds ``scan_en`` at 0, so the
  stage does not see that net's slew. The ``scan_en`` buffers now keep their
  threshold.
- The views check (``make views-check``) failed on the input setup of
  ``td_valid``, 29 ps apart in the model and in the block at SS, against 5 ps
  allowed. The recover stage had moved the credit logic behind ``td_valid`` to
  RVT. Every cell on a path from a data input or to an output, and the port
  registers, now keep their threshold.
  That did not mend it: on layout 6, with no RVT cell on those paths, the
  difference is 28.7 ps at SS and 14.0 ps at FF, against 4.4 ps at release
  1.1. The block's worst path from ``td_valid`` ends at ``ready_q`` with 66 ps
  of slack. The models are the stricter side. The cause was not found, and
  the miss stands in ``tb/pending``.
- ``electrical`` failed again on layout 6, on 15 scan inputs 8 ps over the
  slew limit, behind the routed ``scan_en`` tree. The eco stage now checks and
  repairs the limits with ``scan_en`` released from its case analysis, as the
  placement stage does, and mended them with 4 cells added and 2 resized.
- ``slack`` passed with hold at 4.6 ps at FF on an input port's register
  (``ebin_x_q[3]`` to ``u_ebin_in.p1_data[19]``), under the 5.5 ps kept for
  the top, while the eco stage had read 6.5 ps there. The port budgets count
  from the mean clock arrival, which the SDC reads off the timer, and the
  stage had read it on the wire estimate. It now reads the SDC again on the
  extracted wires, read 4.5 ps, and mended it to 5.9 ps. Sign-off still read
  4.5 ps: it takes the mean-arrival register at FF
  (``u_cr_x.u_sincos.quarter_cos[8]``) and the stage, with both corners
  loaded, another one, so the two frames of the input budgets lie 1.4 ps
  apart. The stage's hold margin is now 7.0 ps, and it mends 5 ends with 8
  cells.

With the history column back in place the placement changed, and the tree
builder's own clusters gave 900 buffers and a latency of 284 to 301 ps, 25 ps
later than release 1.1. Clusters of up to 40 sinks gave 688 buffers at 248 to
266 ps. Five settings were tried on that placement at the clock tree stage
only:

.. list-table::
   :header-rows: 1

   * - leaf clusters
     - clock buffers
     - latency at the tree stage (ps)
     - hold buffers at the tree stage
   * - the builder's own
     - 900
     - 284.3 to 301.0
     - 1,286
   * - at most 40 sinks and 80 um
     - 692
     - 288.3 to 306.4
     - 1,256
   * - at most 30 sinks and 60 um
     - 829
     - 245.5 to 269.0
     - 1,625
   * - at most 80 um
     - 991
     - 276.1 to 289.5
     - 1,463
   * - at most 40 sinks (kept)
     - 688
     - 247.7 to 265.6
     - 1,351

Release 1.1 built 515 buffers at 268.0 to 276.4 ps with the builder's own
clusters. The tree builder's result moves by tens of picoseconds and by a
hundred buffers with small changes of the placement, so this choice is
specific to this placement. The kept tree brings the clock to the port
registers 15.9 ps earlier at SS than release 1.1 (5.9 ps at FF), while the
insertion delays of the views moved by less than 5 ps. The integration notes
state the earlier arrival as a change for the top; a tree closer to release
1.1's arrival, such as the builder's own at 284 to 301 ps, cost 212 buffers
more here.

Where the power goes at release 1.2
-----------------------------------

The whole sign-off of the release commit gave, on the same workload:

.. list-table:: Sign-off figures of release 1.2 (mW, TT, estimates)
   :header-rows: 1

   * - ``power_mw``
     - internal
     - switching
     - leakage
     - clock
     - sequential
     - combinational
     - macro
   * - 130.4
     - 68.0
     - 21.0
     - 1.42
     - 8.2
     - 25.3
     - 18.8
     - 78.1

.. list-table:: Power by kind of cell (mW)
   :header-rows: 1

   * - kind
     - release 1.1
     - release 1.2
     - change
   * - SRAM macros
     - 38.14
     - 38.15
     - +0.01
   * - fixed SRAM share
     - 40.00
     - 40.00
     - +0.00
   * - flip-flops
     - 36.52
     - 25.27
     - -11.25
   * - clock tree buffers
     - 10.11
     - 7.83
     - -2.28
   * - clock gates
     - 0.22
     - 0.37
     - +0.15
   * - datapath logic
     - 18.06
     - 16.78
     - -1.28
   * - repair buffers
     - 1.76
     - 1.58
     - -0.18
   * - hold buffers
     - 0.61
     - 0.47
     - -0.14

.. list-table:: Register groups that the clock gates cover, share of flop-cycles with a new value
   :header-rows: 1

   * - unit
     - flops
     - on a gated clock, 1.1
     - on a gated clock, 1.2
     - share, 1.2
   * - ``u_eq_fifo``, ``u_sym_fifo``, ``u_err_fifo``
     - 2,356
     - 0
     - 2,086
     - 5 to 12%
   * - ``u_cr_x``, ``u_cr_y``
     - 1,314
     - 0
     - 1,032
     - 17%
   * - ``u_err_x``, ``u_err_y``, ``u_td_ctrl``
     - 641
     - 0
     - 560
     - 21%
   * - ``u_packet``
     - 942
     - 0
     - 576
     - 15%
   * - ``u_ebin_in``
     - 625
     - 0
     - 402
     - 41%
   * - ``u_update_ctrl``, ``u_phase_diff``
     - 892
     - 0
     - 384
     - 1 to 28%
   * - memory wrappers (ten)
     - 1,808
     - 0
     - 1,704
     - 21 to 52%
   * - ``u_update_x``, ``u_update_y``
     - 3,514
     - 3,514
     - 3,514
     - 55%

The share is that of the register's value over the workload run on the RTL
(``make power-loads``): a gated register takes a new value only when its gate
opens. Of the 14,804 flops, 10,258 are now on gated clocks, against 3,514.

Function
--------

Every run of the locked bench passes on the RTL, and sign-off's gate-level
simulation passes on the synthesized and the final netlist. Both latencies
stay by cycle count: ``cr_loop_cycles`` 10 and ``error_path_cycles`` 9 on the
RTL and on the final netlist (``make check-latency``), and
``cycles_per_block`` 128. Coverage is 99.8% of lines and 99.6% of branches.

The first RTL of the clock gates wrote the queue entries, the error-pair
delay and the response stages as arrays with one clock gate for each
element. Synthesis and the bench took them as registers, but the mutant
check's equivalence model read each as a memory written under several
clocks and could not be built ("Cannot find the model for subcircuit
$mem_v2"), so no survivor was tried for equivalence. Each element is now a
register of its own. The mutant bars pass: 29 of 30 over all modules (26
needed) and 17 of 20 in control logic (14 needed). The survivors:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no bench run fails
   * - 6 (all)
     - the reset term of the enable of ``u_cr_x``'s stage-3 gate inverted
     - the gate then opens in every cycle but those of reset, as the
       stage's clock ran at release 1.1, and the stage has no reset; the
       proof that no output changes did not end within the check's minute
   * - 100 (control)
     - ``u_tapf_x.read_pending`` stuck at 1
     - as at release 1.1: it changes only the load enable of a read-data
       register
   * - 107 (control)
     - bit 14 of the refused-command counter's sum stuck at 0
     - the counter would have to pass 16,383 refused commands; the bench is
       locked for this release, so no run was added

Mutant 107 was drawn because the counter's text changed; at release 1.1 the
draw took another control point. Both new survivors stand as weaknesses.

What was not run
----------------

The leakage figures at SS and FF come from the flow's final report, with the
SRAMs at their typical views. No other workload was run for power. The
insertion delays were compared at the views, not on a top.
