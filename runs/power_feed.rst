Power feed
==========

The first sign-off took its power sources at 8 points on every M9 strap, 22.9
um apart, with VDD and VSS fed at the same heights. No modem top can draw
that: a line that feeds a strap at a given height belongs to one net. These
runs set the feed to lines that a top can draw, and measured how much the
block depends on their density. All three ran on the layout of commit
a24d89e with ``signoff run ... --only power,ir`` (``make feed-sensitivity``
for the two thinner feeds), with the workload's activity at TT and 4 mW at
each SRAM. The figures are estimates, since the SRAM views are typical-only.

The feed is a set of Pad-layer lines that cross the block from west to east,
4 um wide, one VDD and one VSS line every 22.95 um with the nets 11.475 um
apart, each joined by V9 cuts to every M9 strap of its net that it crosses.
``flow/feed_points.py`` writes the crossings from the grid as the sign-off's
sources (``signoff/feed.toml``), and the integration notes give their
positions.

.. list-table::
   :header-rows: 1

   * - feed
     - sources, VDD and VSS
     - drop VDD
     - drop VSS
     - worst point
   * - lines every 22.95 um a net (the stated feed)
     - 184, 176
     - 1.52% (10.6 mV)
     - 2.25% (15.7 mV)
     - ``u_ebuf_x`` supply pins
   * - lines every 45.9 um a net
     - 92, 88
     - 1.95% (13.6 mV)
     - 3.01% (21.1 mV)
     - ``u_ebuf_y`` supply pins
   * - strap ends only, north and south
     - 46, 44
     - 11.7% (82.0 mV)
     - 12.3% (86.4 mV)
     - ``u_hist1``, ``u_hist2`` supply pins

From the report of the stated feed::

    drop/VDD 1.5201 % (at most 3), 10.6 mV at u_ebuf_y.g_macro.u_macro (118.336, 48.48)
    drop/VSS 2.2469 % (at most 3), 15.7 mV at u_ebuf_x.g_macro.u_macro (118.336, 139.2)

Every standard cell stays within 0.94% (VDD) and 1.06% (VSS). The two
error-buffer SRAMs draw 4 mW each from a footprint of 8.36 by 28 um, and their
M4 supply pins meet one full M9 strap of each net and part of another. Their
via stacks carry the drop that sets the block's figure. Twelve cuts a level in
those stacks, instead of four, raised the drop to 2.31% (VDD) and 2.45% (VSS)
in a run of commit 5435b53, because the grid generator then removed stacks
that conflicted, so the stacks keep four.

With the straps fed only at their ends, the drop along a strap dominates:
each strap carries its share of the 208 mA over half the block's height.
Straps on M8 beside the M9 straps would lower that part, but not the drop in
the SRAM stacks, which sets the figure at the stated feed. They were not
tried.

The 3% limit is shared as 2.4% for the block and 0.6% for the top up to the
crossings. The top's part rests on the top's own sheet resistance. With the
kit's figure for the Pad layer (0.4 ohm a square, as M9), a 4 um line that
carries its 26 mA stays within 0.6% only if it is fed at least every 40 um
along its length. The integration notes state that requirement.

Not checked: the drop with real SRAM views and power, and the top's own
grid.
