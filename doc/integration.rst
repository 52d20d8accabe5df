Integration notes
=================

Jiangsu-FDE is instantiated twice in the modem top, once for each 500 MHz
co-channel dual-polarized carrier. Each instance sits directly east of its
transform block, which abuts the west edge. This document lists what the
modem top and the two neighbours must provide.

Neighbours
----------

The transform block owns the overlap-save framing and every transform. It
must:

- reset together with this block, so that no error block from before a reset
  returns after it;
- send one block of 128 slots for each 64 new samples per polarization, slot
  127 flagged by ``bin_last``;
- place command words only in slots of bins outside the occupied band, since
  a command slot is filtered, stored and adapted as a zero bin;
- keep the waits of the interface document: ``err_ready`` never waits on a
  ``bin_``, ``eq_`` or ``td_`` transfer, while ``eq_ready`` may wait on
  anything;
- return the error block of input block ``n`` with ``ebin_block = n`` between
  one and three blocks after block ``n``, words 0 to 127 in order; older
  blocks are dropped and counted;
- accept that ``td_ready`` is high at most one cycle in three.

The demapper takes the ``sym_`` stream and must never make ``sym_ready`` wait
on this block.

Configuration
-------------

After reset the taps are the identity, adaptation runs with ``mu = 16`` and the
carrier loops with ``kp = 0`` and ``ki = 7``, the values with which the
closed-loop study of the model documentation locked on every channel it
tried. They assume a forward transform scaled by 2^-5; each further halving
of the bins calls for a ``mu`` one lower. To load taps, the host freezes
adaptation (``CONTROL.freeze = 1``), waits at least 16 cycles, and then sends
for each word a ``TAP_STAGE`` write followed by a tap write. A tap write that
is refused (status 1) changes nothing and can be sent again.

Clock and reset
---------------

``clk`` enters at the north edge and must be 1.5 GHz in operation and 200
MHz or slower in scan shift. ``rst_n`` is synchronous to ``clk`` and must be
low for at least 4 cycles. The first transfer is accepted 132 cycles after
``rst_n`` is first sampled high.

Views
-----

The views are written from the signed-off layout by ``make views`` into
``build/fde/views`` and checked by ``make views-check``. Each timing view is
written in a session of its own, with the parasitics of its own corner and
with the operating constraints less ``set_driving_cell``, so that no driver of
the block's own choosing is counted into the arcs. The platform's extraction
rules hold one model, so the SS and FF parasitics come from the same
extraction.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made by
     - corner
   * - ``fde.gds``
     - layout, with pin shapes on datatype 251 and their labels on datatype 2
     - the merge of the final DEF with the cells' layout
     - none
   * - ``fde.lef``
     - abstract: pins, supply straps and obstructions
     - the router's abstract writer, with M9 opened over the straps
     - none
   * - ``fde_ss.lib``
     - timing model ``fde``, library ``fde_ss``
     - the router's timing-model writer
     - SS, 0.63 V, 100 C
   * - ``fde_ff.lib``
     - timing model ``fde``, library ``fde_ff``
     - the router's timing-model writer
     - FF, 0.77 V, 0 C
   * - ``fde.v``
     - routed netlist with the scan chains stitched, without taps, fill and
       decap
     - the router's netlist writer
     - none
   * - ``fde_chains.tsv``
     - chain table, one row for each chain
     - traced in ``fde.v`` from each ``scan_in`` to its ``scan_out``
     - none
   * - ``fde_ss.spef``, ``fde_ff.spef``
     - parasitics of every signal net
     - extraction of the routed layout
     - SS, FF
   * - ``fde.sdc``, ``fde_shift.sdc``
     - operating and shift constraints as read on the layout, with propagated
       clocks
     - the timer, from the SS parasitics
     - SS

Abstract
~~~~~~~~

The outline is 126.738 by 187.92 um. Signal pins lie on M4 at the west and
east edges and on M5 at the north edge, each with exactly the layer and shape
that the DEF and the GDS give it. The supply pins are the block's M9 straps,
1.6 um wide and running north to south, VDD and VSS alternating every 2.7 um
(23 of VDD, 22 of VSS), with ``USE POWER`` and ``USE GROUND``. The top feeds
the block through power lines on the pad layer that run east to west over
it and join the straps of their net by V9 vias.

.. list-table::
   :header-rows: 1

   * - layer
     - obstruction
   * - M1 to M8
     - the whole block, M8 included, since it holds the via stacks from the
       straps down to the cell rails at every crossing
   * - M9
     - the whole block except the supply pins
   * - V9, Pad
     - none

The top must neither route nor strap on M1 to M9 over the block.

Timing models
~~~~~~~~~~~~~

The models carry setup and hold arcs on every input, clock-to-output arcs on
every output, and the clock tree's delay as the insertion delay of ``clk``.
Setup and hold arcs already contain the block's derates, but no clock
uncertainty. Clock-to-output arcs and the insertion delay are written without
derates. The top must therefore apply its cell-delay derates (0.95 early,
1.05 late) to the model as to any cell, never derate its checks, and add its
own clock uncertainty.

``scan_en`` keeps its setup and hold arcs, which hold in scan shift only. At
1.5 GHz its setup arc leaves no time, so the top must hold ``scan_en`` low by
case analysis in operation, as ``fde.sdc`` does.

Each model is read back alone as the top reads it, with ``fde.lef``, a clock on
``clk`` and the port budgets of ``fde.sdc``, and its required times at the
inputs, arrivals at the outputs and insertion delay are compared with the
block's own timing at the same corner, from its own parasitics. Every
difference must stay within 5 ps. The insertion delay is compared without
derates on both sides. On the signed-off layout the worst differences
(model less block) were:

.. list-table::
   :header-rows: 1

   * - arc
     - SS (ps)
     - FF (ps)
   * - input setup (required time)
     - -4.22 (``td_valid``, fall)
     - -1.68 (``bin_valid``, fall)
   * - input hold (required time)
     - +0.01
     - -0.01
   * - clock to output, late
     - -1.64 (``err_y_q[1]``, fall)
     - -0.74 (``err_y_i[3]``, fall)
   * - clock to output, early
     - -1.54 (``td_ready``, rise)
     - -1.00 (``td_ready``, rise)
   * - insertion delay of ``clk``
     - 0.00
     - 0.00

A negative setup difference means that the model asks the input to arrive
earlier than the block needs. The insertion delays are:

.. list-table::
   :header-rows: 1

   * - corner
     - rise, early and late (ps)
     - fall, early and late (ps)
   * - SS
     - 166.2, 260.9
     - 165.6, 271.4
   * - FF
     - 103.5, 168.1
     - 105.5, 178.4

The kit gives the three SRAM types a typical Liberty view only. Both corners
time them from that view, with a derate of 0.90 early and 1.10 late, so every
figure that passes through an SRAM is an estimate. At either corner no port's
worst setup or hold path, and no worst clock-to-output path, starts or ends at
an SRAM, so the port arcs are not affected. The early insertion delay ends at
an SRAM's clock pin but counts only the tree's buffers and wires. The models'
minimum period of ``clk`` (665.9 ps at SS, 383.1 ps at FF) counts the paths
into and out of the SRAMs and is an estimate.

Scan chains
~~~~~~~~~~~

``fde_chains.tsv`` is traced in the hand-off netlist through buffers and
inverters, and ``make views-check`` compares every chain with the table of the
scan stitch. Every scan flop of the kit drives the chain from its inverting
output, so a chain inverts once per flop and once per inverter on its links.

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - ``chain``
     - index, 0 to 15
   * - ``scan_in``, ``scan_out``
     - ports of the chain
   * - ``length``
     - flops in the chain (925, or 926 for chains 7 and 15)
   * - ``first_flop``, ``last_flop``
     - instances next to ``scan_in`` and to ``scan_out``
   * - ``inversions``
     - inverting stages from ``scan_in`` to ``scan_out``. An odd count means
       that ``scan_out`` gives the complement of the bit shifted in

Checks
~~~~~~

``make views-check-selftest`` runs the check on a bad copy of each view, and
must see it fail: a LEF without the ``clk`` pin, with ``bin_valid`` moved by
48 nm, with ``clk`` on M4, with ``VSS`` as a power pin, and with M9 and the pad
layer closed over the whole block; an SS model whose early clock-to-output of
``sym_valid`` is 10 ps late; and a netlist with two chain links swapped.
