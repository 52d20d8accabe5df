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
