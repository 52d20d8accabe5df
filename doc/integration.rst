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
- return the error block of input block ``n`` with ``ebin_block = n``, words
  0 to 127 in order, with word 0 in the window below;
- accept that at most one sample is accepted in any three cycles.

Word 0 of the error block of input block ``n`` must be accepted after slot 127
of block ``n`` and before slot 0 of block ``n + 4``. A later word 0 is dropped
and counted up to the end of block ``n + 16``, but from then on its 4-bit tag
reads as 1 to 3 blocks old again, and the block would be admitted against
newer history and written into every tap. The transform block must never send
it once slot 127 of block ``n + 16`` has been accepted, and must discard an
error block that its own stalls have delayed that far. The interface
document's Error blocks section gives the cycles exactly.

The demapper takes the ``sym_`` stream and must never make ``sym_ready`` wait
on this block.

Release 1.1
-----------

Release 1.1 changes the update sequencer only: a waiting error block of
input block ``n`` is now dropped in slot 0 of block ``n + 4``, whether or not
its word 0 is held (interface document, Error blocks). The top's RTL
simulation sees the change through the RTL of this release. The layout is
that of release 1.0, changed by ECO, so the top keeps its placement of the
block, its pin connections, its power feed and its clock balance.

.. list-table::
   :header-rows: 1

   * - view
     - against release 1.0
   * - ``fde.lef``
     - the same file
   * - ``fde_chains.tsv``
     - the same file, no chain changed
   * - ``fde.gds``, ``fde.v``, SPEF
     - 39 cells added and 14 removed in ``u_update_ctrl``, with fill under
       the new cells and 118 nets routed again; outline, pins, clock tree,
       placement of every other cell and the M8 and M9 grid unchanged
   * - ``fde_ss.lib``, ``fde_ff.lib``
     - the same pins and arcs; area 15,191.4 against 15,189.1 um2, and no
       table value more than 0.4 ps (SS) or 0.2 ps (FF) apart
   * - ``fde.sdc``, ``fde_shift.sdc``
     - the same values; the register named as the reference of the mean
       clock arrival is another one with that arrival

Release 1.2
-----------

Release 1.2 changes no function and no port. It adds clock gates and moves
cells to slower thresholds to lower the power on the workload and the
leakage, and is placed and routed anew on the floorplan, pins and power grid
of release 1.1. The top keeps its placement of the block, its pin connections
and its power feed, and takes new views.

.. list-table::
   :header-rows: 1

   * - view
     - against release 1.1
   * - ``fde.lef``
     - the same pins and the same M9 straps; the obstructions add the RVT
       implant layers (``RVTN``, ``RVTP``) over the whole block, since the
       block now holds RVT cells
   * - ``fde.gds``, ``fde.v``, SPEF
     - a new placement and routing; outline, pins, pin order and the M8 and
       M9 grid unchanged, as sign-off's frozen check judged
   * - ``fde_ss.lib``, ``fde_ff.lib``
     - the same pins and arcs; area 15,030.8 against 15,191.4 um2; the
       insertion delays below; port timing from the new layout
   * - ``fde_chains.tsv``
     - new chains: 14,804 flops (two more than release 1.1, from the new
       synthesis) in 12 chains of 925 and 4 of 926, each ordered so that the
       flops behind one clock gate follow each other, with new first and
       last flops
   * - ``fde.sdc``, ``fde_shift.sdc``
     - the same budgets, from the new mean clock arrival

.. list-table:: Clock, against release 1.1 (ps, for a clock edge without slew at the pin)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - insertion delay at SS, early and late
     - 128.2, 254.6
     - 124.0, 256.8
   * - insertion delay at FF, early and late
     - 77.5, 158.8
     - 74.6, 160.6
   * - mean arrival at the port registers, SS and FF (sign-off)
     - 266.4, 162.9
     - 250.5, 157.0

The insertion delays moved by less than 5 ps, so a top balanced against
release 1.1 keeps its clock balance within that. The mean arrival at the port
registers came 15.9 ps earlier at SS and 5.9 ps earlier at FF. The tree was
built anew, with leaf clusters of at most 40 sinks and 113 clock gates
against 18, and the leaves of the port registers now lie higher in it. This
is a change for the top: the port budgets of ``fde.sdc`` count from that
arrival, so the timing of the transform-stream and symbol ports must be taken
from the release 1.2 views, whose budgets lie 15.9 ps earlier at SS than
release 1.1's in the time of the block's clock pin. The power on the workload fell from 145.4 to
130.4 mW and the leakage at SS from 2.97 to 2.15 mW (Power).

Release 1.3
-----------

Release 1.3 changes no function and no port. Five outputs whose nets also
drove gates inside the block each get a buffer of their own, on the final
database of release 1.2, with its placement and clock tree kept (sign-off's
frozen check). Before, the load that the top hangs on ``td_ready`` set the
slew of the accept gate that every path from ``td_valid`` passes, so the
block's setup of ``td_valid`` depended on a load of the top's choosing. The
timing model can give an input's setup at one output load only and took the
largest, which asked 28.7 ps more of ``td_valid`` at SS than the block needs
at the 3 fF that these notes allow (Timing models record). The top keeps its
placement of the block, its pin connections and its power feed.

.. list-table::
   :header-rows: 1

   * - view
     - against release 1.2
   * - ``fde.lef``, ``fde_chains.tsv``, ``fde.sdc``, ``fde_shift.sdc``
     - unchanged
   * - ``fde.gds``, ``fde.v``, SPEF
     - five BUFx2 cells (``port_buffer_td_ready``, ``port_buffer_eq_valid``,
       ``port_buffer_sym_x_i_3_``, ``port_buffer_sym_x_i_7_``,
       ``port_buffer_sym_x_i_8_``) in place of fill, and the ten nets around
       them routed again
   * - ``fde_ss.lib``, ``fde_ff.lib``
     - the same pins and arcs, area 15,031.9 against 15,031.5 um2, and the
       same insertion delays; the arcs below moved, and no other arc moved
       by more than 5 ps

.. list-table:: Arcs of the models that moved (ps, SS and FF)
   :header-rows: 1

   * - arc
     - release 1.2
     - release 1.3
   * - setup of ``td_valid`` (required time, rise)
     - 573.7, 613.5
     - 604.8, 628.3
   * - setup of ``td_valid`` (required time, fall)
     - 582.6, 619.4
     - 603.5, 630.5
   * - clock to output of ``td_ready``, late (rise)
     - 430.6, 248.5
     - 469.7, 267.6
   * - clock to output of ``sym_x_i[8]``, late (rise)
     - 428.1, 251.5
     - 454.4, 264.1
   * - clock to output of ``sym_x_i[7]``, late (fall)
     - 413.4, 250.1
     - 434.3, 259.8
   * - clock to output of ``eq_valid``, late (fall)
     - 375.2, 224.1
     - 392.7, 233.3
   * - clock to output of ``sym_x_i[3]``, late (fall)
     - 408.2, 241.3
     - 423.4, 247.3
   * - minimum period of ``clk`` at SS
     - 667.0
     - 660.1

The five outputs are valid 10 to 39 ps later at SS and 5 to 19 ps later at
FF, and stay within their budgets (``td_ready`` by 135.7 ps at SS). Their
early arrivals moved by the same amounts, which adds to the top's hold
margin on them. A top timed with the release 1.2 models must take the
release 1.3 ones, since those five outputs are now later than the release
1.2 models give.

Release 1.4
-----------

Release 1.4 changes no function and no port. It places 62 clusters of spare
cells (868 cells) on fill of the release 1.3 layout, with every other cell,
the clock tree, the pins and the power grid kept (sign-off's frozen check),
so that a later fix of a control unit can be made in the metal layers alone
and the top keeps its base layers. The netlist handed over holds the spares,
so the top's own equivalence check and test coverage see them: every spare
input is tied to a tie cell of its cluster and every spare output is open.

.. list-table::
   :header-rows: 1

   * - view
     - against release 1.3
   * - ``fde.lef``, ``fde_chains.tsv``
     - unchanged
   * - ``fde.sdc``, ``fde_shift.sdc``
     - the same budgets; the register at the mean clock arrival, from which
       they count, is now ``u_update_x.u_rotate.negative_c3[3]`` (release
       1.3: ``u_tapf_x.wr_addr_q[0]``)
   * - ``fde.gds``, ``fde.v``, SPEF
     - 868 spare cells in place of fill and their 124 tie nets; 64 nets of the
       block routed again around them
   * - ``fde_ss.lib``, ``fde_ff.lib``
     - the same pins and arcs; read back as the top reads them, no port's
       time moved by more than 1.8 ps at SS (the setup of ``scan_in[5]``) or
       0.8 ps at FF
   * - ``fde_spares.tsv``, ``fde_clock_leaves.tsv``
     - new

Each cluster holds two each of ``NAND2x1``, ``NOR2x1`` and ``INVx1``, and one
each of ``AOI21x1``, ``OAI21x1``, ``XOR2x1``, ``BUFx4f``, ``HB1xp67`` (a hold
buffer), ``SDFHx1`` (a scan flop), ``TIELOx1`` and ``TIEHIx1``, all LVT
(Specification, Spare cells). Every cell of the block has each kind within 20
um. The leakage at SS rose by 0.01 mW to 2.16 mW, and the power on the
workload is 130.45 mW against 130.449 mW (both estimates, typical-only SRAM
views).

A change in metal alone is made and judged as follows, and ``make metal-eco``
does it for a patch of the RTL in ``eco/proof/``:

#. The patched RTL is synthesized as usual, and the cones of the endpoints
   that changed are copied down to nets that the layout holds already.
#. Each register that the change adds takes a spare flop, and the copied
   gates are mapped onto the spare kinds, each gate onto the nearest free
   spare of its kind. A read of an output with a port buffer
   (``td_ready``, ``eq_valid``, ``sym_x_i[3]``, ``[7]``, ``[8]``) is taken on
   the driver's side of the buffer, so that no gate lands on a port net.
#. A spare flop joins a leaf net of the clock tree under the clock gate that
   the new register has in the synthesis, or a leaf of the ungated tree if
   it has none, since a bit behind another gate loads only when that gate's
   group does. ``fde_clock_leaves.tsv`` lists the leaves by gate. The leaf
   lies within 20 um of the spare, and its clock arrives within 10 ps of the
   registers that the new one reads and feeds.
#. The spare flop is stitched into the nearest link of a chain, and the chain
   table is written again.
#. Only spare pins and tie nets are connected; no cell is added, removed,
   moved or resized. Gates that the change leaves without loads get their
   inputs tied low. Only the changed nets are routed again.
#. The change is signed off on its own configuration against the patched
   RTL, with the base layers, ports, pins, pin order, outline and upper grid
   of the released layout frozen, and its scan chains, reset values and views
   are checked (Metal-only change record in ``runs/``).

A change that uses a spare flop adds a scan flop to one chain, so its length
and inversion count in ``fde_chains.tsv`` change, and the views of that
change must be taken.

Release 1.5
-----------

Release 1.5 changes no function and no port, and keeps the outline, pins,
pin order and the M8 to M9 grid of release 1.4 (sign-off's frozen check). The
block is placed and routed again on that floorplan with a clock tree of new
design, so it is handed over as a clock change: the top must balance its
clock tree again against the release 1.5 views and take the port timing from
them.

The clock pin now drives three BUFx16f beside it: one root a half for the
register tree, whose arms on M6 and M7 reach four taps and the two update
lanes' clock gates, and one for the SRAMs' clock gates (Specification, Clock
tree). The insertion delays and the mean arrival at the port registers, from
which every port budget counts, moved later:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - insertion delay of the timing models at SS, early and late
     - 124.0 and 256.8 ps
     - 124.1 and 280.5 ps
   * - the same at FF
     - 74.6 and 160.6 ps
     - 75.7 and 173.3 ps
   * - mean arrival at the port registers, as sign-off reads it, SS
     - 250.5 ps
     - 263.5 ps
   * - the same at TT
     - 190.3 ps
     - 199.9 ps
   * - the same at FF
     - 157.0 ps
     - 164.0 ps
   * - registers at SS, late, lead registers aside (project's clock report)
     - 261.9 to 283.4 ps
     - 263.2 to 295.3 ps
   * - spread over the port registers at SS (project's clock report)
     - 10.1 ps
     - 31.1 ps

A top balanced to release 1.4 therefore sees the block's outputs about 13 ps
later at SS than it expects (7 ps at FF), and the block's inputs captured
about 13 ps later, which eats into the top's setup on outputs and hold on inputs until
the top balances again. The port budgets themselves are unchanged, since they
count from the block's own mean arrival.

.. list-table::
   :header-rows: 1

   * - view
     - against release 1.4
   * - ``fde.lef``
     - unchanged outline, pins and obstructions
   * - ``fde.sdc``, ``fde_shift.sdc``
     - the same budgets, from a new reference register at the mean arrival
   * - ``fde.gds``, ``fde.v``, SPEF
     - placed and routed again; 82,514 cells with 882 spares in 63 clusters
   * - ``fde_ss.lib``, ``fde_ff.lib``
     - new insertion delays and port times, to be used as they stand
   * - ``fde_chains.tsv``
     - unchanged: the stitch runs before the spares and the tree, on the same
       placement as at release 1.4
   * - ``fde_spares.tsv``, ``fde_clock_leaves.tsv``
     - new: the spares stand in new places, and the leaf table for spare
       flip-flops lists the new tree's leaves with the gate above each

The spares keep the rules of release 1.4, every kind within 20 um of every
cell, now placed before the tree as fixed cells (63 clusters, 882 spares). A
change in metal alone is made and judged as described for release 1.4, on
the release 1.5 layout and its leaf table.

Release 1.6
-----------

Release 1.6 changes no function and no port, and keeps the outline, pins,
pin order and the M8 to M9 grid of release 1.4 (sign-off's frozen check).
The block is placed and routed again with the tree builder's own clock tree,
as at release 1.4, so it is handed over as a clock change once more: the top
must balance its clock tree again against the release 1.6 views and take the
port timing from them.

The clock pin drives one BUFx16f, the root of the register tree, and the
SRAMs' clock gates hang on a BUFx12f a half on the net after it, as at
release 1.4 (Specification, Clock tree). The insertion delays and the mean
arrival at the port registers, from which every port budget counts:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
     - release 1.6
   * - insertion delay of the timing models at SS, early and late (rising clock, least input slew)
     - 124.0 and 256.8 ps
     - 124.1 and 280.5 ps
     - 126.3 and 279.1 ps
   * - the same at FF
     - 74.6 and 160.6 ps
     - 75.7 and 173.3 ps
     - 76.5 and 173.7 ps
   * - mean arrival at the port registers, as sign-off reads it, SS
     - 250.5 ps
     - 263.5 ps
     - 270.6 ps
   * - the same at TT
     - 190.3 ps
     - 199.9 ps
     - 204.1 ps
   * - the same at FF
     - 157.0 ps
     - 164.0 ps
     - 167.3 ps
   * - port registers from their mean (sign-off, worst corner)
     -
     - within 19.1 ps
     - within 7.0 ps
   * - registers at SS, late (project's clock report)
     - 261.9 to 283.4 ps
     - 263.2 to 295.3 ps, lead registers to 322.5
     - 283.6 to 308.5 ps
   * - spread over the port registers at SS (project's clock report)
     - 10.1 ps
     - 31.1 ps
     - 11.5 ps

A top balanced to release 1.5 therefore sees the block's outputs about
7 ps later at SS than it expects (3 ps at FF), and one balanced to
release 1.4 about 20 ps (10 at FF); the block's inputs are
captured as much later. The port budgets themselves are unchanged, since
they count from the block's own mean arrival, and the port registers now lie
closer to that mean.

.. list-table::
   :header-rows: 1

   * - view
     - against release 1.5
   * - ``fde.lef``
     - unchanged, byte for byte
   * - ``fde.sdc``, ``fde_shift.sdc``
     - the same budgets, from a new reference register at the mean arrival
   * - ``fde.gds``, ``fde.v``, SPEF
     - placed and routed again; 82,139 cells with the same 882 spares
   * - ``fde_ss.lib``, ``fde_ff.lib``
     - new insertion delays and port times, to be used as they stand
   * - ``fde_chains.tsv``
     - the same chains, flops and order; the count of inversions along each
       chain changed with the hold cells
   * - ``fde_spares.tsv``
     - unchanged: the spares stage runs on the same placement
   * - ``fde_clock_leaves.tsv``
     - new: the leaf table for spare flip-flops lists the builder's leaves
       with the gate above each

A change in metal alone is made and judged as described for release 1.4, on
the release 1.6 layout and its leaf table. On this layout the proof change
of ``eco/proof/`` passed its own sign-off but was stopped by the stage's own
check, which read three untouched paths 1.3 ps short after the change's nets
were routed again (Metal-only change record), so a change in metal alone is
not yet proved on release 1.6.

Release 1.7
-----------

Release 1.7 changes no function, port, pin or clock. The block times
``scan_en`` in shift (Scan), and the eco stage added a string of three hold
buffers from ``scan_en`` to the scan enables of ``u_cr_x.rows_q[32]`` and
``rows_q[33]``, which hung on the pin's own net and missed hold by up to
50 ps at SS. The clock tree and the port budgets are those of release 1.6,
and its figures moved by 0.2 ps at most.
The proof change in metal alone of ``eco/proof/`` passed every step on this
layout (Metal-only change record).

.. list-table::
   :header-rows: 1

   * - view
     - against release 1.6
   * - ``fde.lef``, ``fde_chains.tsv``, ``fde_spares.tsv``,
       ``fde_clock_leaves.tsv``
     - unchanged, byte for byte
   * - ``fde.gds``, ``fde.v``, SPEF
     - three buffers added, with fill under them
   * - ``fde_ss.lib``, ``fde_ff.lib``
     - the hold arc of ``scan_en`` 66 ps lower at SS (206.1 ps for a sharp
       edge); every other arc within 2.8 ps
   * - ``fde.sdc``
     - the same budgets, from another reference register at the mean
       arrival
   * - ``fde_shift.sdc``
     - no case analysis on ``scan_en``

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

Reset
-----

``rst_n`` is synchronous to ``clk`` and must be low for at least 4 cycles. The
first transfer is accepted 132 cycles after ``rst_n`` is first sampled high.

Physical
--------

The block is a hard macro of 126.738 x 187.920 um (23,817 um2), with its long
edges west and east and the core 2.16 um inside the outline on every side. It
abuts its transform block on the west edge. The top places it in R0. MX
keeps every pin on its edge and swaps the X and Y halves of the west pin
column, so it is allowed if the transform block's pin order and the feed
lines follow. The abstract declares no symmetry, so a placer takes MX only
where the top asks for it. MY and the rotations would put the transform
streams on the wrong edge.

.. list-table:: Pins by edge
   :header-rows: 1

   * - edge
     - layer
     - pitch
     - order (north to south, or west to east on the north edge)
   * - west
     - M4
     - 0.528 um
     - ``eq_x_*`` (y 167.868 to 184.236), ``ebin_x_*``, ``td_x_*``,
       ``err_x_*``, ``bin_x_*`` (100.284 to 116.652), the 23 valid, ready,
       last, cfg and block bits of every stream (88.140 to 99.756), then
       ``bin_y_*``, ``err_y_*``, ``td_y_*``, ``ebin_y_*`` and ``eq_y_*``
       (3.660 to 20.028), 32 pins a group
   * - east
     - M4
     - 0.48 um
     - ``sym_x_*`` and ``x_dec`` (94.668 to 114.348), ``sym_valid`` and
       ``sym_ready`` (93.708, 94.188), ``sym_y_*`` and ``y_dec`` (73.548 to
       93.228)
   * - north
     - M5
     - 1.92 um within a chain's pair
     - ``scan_in[k]`` and ``scan_out[k]`` pairs from x 5.004 to 121.692,
       with ``scan_en``, ``clk`` and ``rst_n`` at x 63.180, 63.372 and 63.564

Each pin is a small rectangle on its track at the outline (0.084 by 0.024 um
on M4), as the abstract gives it. The transform block's matching pins must
face these across the abutment on the same M4 tracks, so that the streams
join without a channel. The block needs no halo beyond its outline.

The top may use no layer from M1 to M9 over the block. The Pad layer is free,
and carries the top's power lines (see Power).

Power
-----

The block has one supply, VDD at 0.7 V, and ground, VSS. Its grid ends in 45
M9 straps, 1.6 um wide and running north to south, VDD and VSS alternating
every 2.7 um (x 3.16 + 5.4 k for VDD, 5.86 + 5.4 k for VSS, from the outline's
lower left corner). These straps are the supply pins of the abstract.

The top feeds the straps from Pad-layer lines that cross the block from west
to east: 4 um wide, one VDD and one VSS line every 22.95 um, the two nets
11.475 um apart, at y = 5.897 + 22.95 k for VDD and 17.372 + 22.95 k for VSS
(k = 0 to 7, line centres, from the outline's lower left corner; in MX the
positions mirror about y = 93.96 um). Each line joins every strap of its net
that it crosses with an array of V9 cuts. The lines are straight, keep 7.5 um
between neighbours (the Pad rule asks for 2 um, or 3 um beside a line over 12
um wide) and continue across both instances, so a top that carries its own
grid on the Pad layer draws them as part of it. The 360 crossings are the
sign-off's power sources (``signoff/feed.toml``, written by ``make feed``).

The 3% static drop of each rail is shared between the two levels, since their
drops add:

.. list-table::
   :header-rows: 1

   * - level
     - share of 3%
     - measured
   * - block, from the crossings to the cells and SRAM supply pins
     - 2.4% (16.8 mV)
     - 2.25% (VSS), 1.52% (VDD)
   * - top, from its supply to the crossings
     - 0.6% (4.2 mV)
     - not measured here

The measured figures come from the whole sign-off of release 1.3 on the
workload, as at releases 1.1 and 1.2. The block's worst points are the supply pins of the two
error-buffer SRAMs (``u_ebuf_x``, ``u_ebuf_y``), each taken at 4 mW. No
standard cell drops more than 1.06% (7.4 mV, VSS). The feed cannot be
thinned: with the lines at twice the pitch the drop reached 3.01% (VSS), and
with the straps fed only at their north and south ends 12.3% (VSS), as the
power feed record gives. Each line carries
about 26 mA of the block's 208 mA. With the kit's sheet resistance of the Pad
layer (0.4 ohm a square, as M9), a 4 um line stays within the top's 0.6% only
if the top feeds it at least every 40 um along its length, for example from
bumps or wider Pad trunks over the block.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - power on the workload, TT
     - 130.4 mW (estimate; release 1.2: 130.4, release 1.1: 145.4)
   * - leakage, SS
     - 2.15 mW (estimate; release 1.1: 2.97)
   * - leakage, FF
     - 1.36 mW (estimate; release 1.1: 1.44)
   * - each SRAM, for the drop
     - 4 mW

Power and drop rest on the typical-only SRAM views and on the 4 mW taken for
each SRAM, so they are estimates.

Clock
-----

``clk`` enters at the north edge (x 63.372 um, M5) and drives one BUFx16f,
the root of the register tree. The SRAMs' clock gates hang on a BUFx12f a
half on the net after it (Specification, Clock tree). The top balances its
tree against the insertion delay that the timing models give, which the
table repeats.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - insertion delay, early (SRAM clock pins) and late (latest register),
       for a clock edge without slew
     - 126.3 and 279.1 ps (release 1.4: 124.0 and 256.8)
     - 76.5 and 173.7 ps (release 1.4: 74.6 and 160.6)
   * - mean arrival at the port registers, as sign-off reads it (derated,
       with a BUFx2 driving the pin)
     - 270.6 ps (release 1.4: 250.5)
     - 167.3 ps (release 1.4: 157.0)
   * - port registers from the mean, as sign-off reads them
     - within 5.6 ps
     - within 7.0 ps

At the pin the clock must meet:

- 1.5 GHz (667 ps) in operation and 200 MHz (5 ns) or slower in scan shift;
- a slew no worse than a BUFx2 driving the pin, as the constraints assume;
- an uncertainty of at most 20 ps for setup and 8 ps for hold, which the
  block's budgets already contain and the top must not add again inside the
  block.

Timing at the ports
-------------------

Every port has a register of its own behind it, and every budget counts from
the mean clock arrival at the port registers. An input must arrive within its
share of the period after that arrival, and an output is valid within its
share. The neighbours' registers must be clocked within the port-register
skew of that mean.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - budget, setup
     - hold
   * - transform streams in
     - ``bin_*``, ``td_*``, ``ebin_*``, ``eq_ready``, ``err_ready``
     - 40% (266.8 ps)
     - minimum input delay 0
   * - transform streams out
     - ``eq_*``, ``err_*``, ``bin_ready``, ``td_ready``, ``ebin_ready``
     - 40% (266.8 ps)
     - minimum output delay 0
   * - symbols out
     - ``sym_x_*``, ``sym_y_*``, ``sym_valid``
     - 50% (333.5 ps)
     - minimum output delay 0
   * - symbols in
     - ``sym_ready``
     - 40% (266.8 ps)
     - minimum input delay 0
   * - reset and scan
     - ``rst_n``, ``scan_en``, ``scan_in*``, ``scan_out*``
     - 40% of the period of the mode
     - minimum delay 0

For hold the block assumes that an input does not change before the mean
clock arrival at its port registers, so a neighbour must launch from a clock
no earlier than that arrival, through at least its own clock-to-output. The
block's outputs change no earlier than the port registers' clock-to-output
after the same arrival. Inputs are timed as driven by a BUFx2 and outputs as
loaded by 3 fF on the west edge and 8 fF on the east edge. A neighbour that
drives more weakly, or loads an output more heavily, uses some of its own
share of the period.

Scan
----

Full scan, with 16 chains of 925 flops (926 in chains 7 and 15), each from
``scan_in[k]`` to ``scan_out[k]`` on the north edge. ``scan_en`` selects the
scan input of every functional flop and is the test enable of every clock
gate, so all clocks run while it is high. It must be low in operation, where
the top holds it by case analysis, and may change only with the clock stopped
or in shift at 200 MHz or slower. In shift the block times it from the pin to
every scan flop and clock gate, with 40% of the period as its input budget, at
the three corners. Its buffer tree reaches the last of them 2.32 ns after the
pin at SS, which leaves 541 ps of setup slack at 200 MHz. Each chain inverts
once per flop. ``fde_chains.tsv`` beside the hand-off netlist gives each
chain's ports, length, first and last flop and inversion count (see Views).
The 63 spare flops, one in each spare cluster, are outside the chains: their
scan inputs, scan enables and clocks are tied low. The top's test coverage
counts them as untestable until a change in metal alone stitches one into a
chain.

Views
-----

The views are written from the final layout by ``make views`` into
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
   * - ``fde_spares.tsv``
     - every spare cell: name, kind, master, cluster and centre
     - the spares stage
     - none
   * - ``fde_clock_leaves.tsv``
     - every leaf net of the clock tree with the clock gate above it
       (``none`` for the ungated tree), its number of sinks and their centre
     - the final stage
     - none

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
derates on both sides. On the layout of release 1.3 the worst differences
(model less block) were:

.. list-table::
   :header-rows: 1

   * - arc
     - SS (ps)
     - FF (ps)
   * - input setup (required time)
     - +0.21 (``eq_ready``, fall)
     - +0.95 (``td_valid``, fall)
   * - input hold (required time)
     - +0.01
     - +0.01
   * - clock to output, late
     - -1.49 (``err_y_i[4]``, fall)
     - -0.58 (``sym_x_i[5]``, fall)
   * - clock to output, early
     - -1.35 (``err_y_i[4]``, fall)
     - -0.51 (``sym_x_i[5]``, fall)
   * - insertion delay of ``clk``
     - 0.00
     - 0.00

A negative setup difference means that the model asks the input to arrive
earlier than the block needs. The models take an input's setup with every
output at the largest load of its tables, so the check holds only while no
output net drives a gate inside the block, which the buffers that detailed
placement puts on such outputs ensure (the port_buffers stage up to release
1.4). At release 1.2 the setup of ``td_valid`` differed by
28.7 ps for that reason (Timing models record).

The insertion delays, for a clock edge without slew at the pin, are:

.. list-table::
   :header-rows: 1

   * - corner
     - rise, early and late (ps)
     - fall, early and late (ps)
   * - SS
     - 124.0, 256.8
     - 121.2, 265.7
   * - FF
     - 74.6, 160.6
     - 75.0, 168.2

The early delay ends at the SRAM clock pins, which are clocked ahead of the
registers, and the late one at the latest register.

The kit gives the three SRAM types a typical Liberty view only. Both corners
time them from that view, with a derate of 0.90 early and 1.10 late, so every
figure that passes through an SRAM is an estimate. Every port has a register
of its own, so no port arc passes through an SRAM; whether any port arc does
was not traced on this layout. The early insertion delay ends at an SRAM's
clock pin but counts only the tree's buffers and wires. The models'
minimum period of ``clk`` (660.1 ps at SS, 390.4 ps at FF) counts the paths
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
     - flops in the chain (925, or 926 for four chains)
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
``sym_valid`` is 10 ps late; an SS model whose rising setup of ``td_valid``
is 10 ps more; and a netlist with two chain links swapped. It also reads the
block's required time of ``td_valid`` at SS and FF from the timer's own worst
path, which must equal the time that the check compares.
