Interface
=========

Jiangsu-FDE (top module ``fde``) has one clock, ``clk``, and one synchronous
active-low reset, ``rst_n``. Every port is sampled or driven on the rising
edge of ``clk``. Every stream is a valid/ready stream: a transfer happens in a
cycle in which both ``valid`` and ``ready`` are high. A source never withdraws
``valid`` or changes its data before the transfer. This block never makes a
``valid`` wait for a ``ready``.

All data are 16-bit two's complement. The four data fields of a stream carry
one complex value of each polarization: ``x_i`` and ``x_q`` (in-phase and
quadrature of polarization X), ``y_i`` and ``y_q`` (polarization Y).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - bits
     - function
   * - ``clk``
     - in
     - 1
     - clock, 1.5 GHz in operation, 200 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in operation
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs (0 in the RTL; the chains are stitched after placement)
   * - ``bin_valid``, ``bin_ready``
     - in, out
     - 1, 1
     - frequency-domain input bins
   * - ``bin_last``
     - in
     - 1
     - marks the transfer in slot 127 of a block
   * - ``bin_cfg``
     - in
     - 1
     - the transfer is a command word, not a bin
   * - ``bin_x_i``, ``bin_x_q``, ``bin_y_i``, ``bin_y_q``
     - in
     - 4 x 16
     - bin of each polarization, or the command word
   * - ``eq_valid``, ``eq_ready``
     - out, in
     - 1, 1
     - equalized output bins
   * - ``eq_last``
     - out
     - 1
     - marks slot 127 of a block
   * - ``eq_cfg``
     - out
     - 1
     - the transfer is a command response
   * - ``eq_block``
     - out
     - 4
     - block tag of the slot
   * - ``eq_x_i``, ``eq_x_q``, ``eq_y_i``, ``eq_y_q``
     - out
     - 4 x 16
     - equalized bins, or the command response
   * - ``td_valid``, ``td_ready``
     - in, out
     - 1, 1
     - equalized time-domain samples from the transform block
   * - ``td_x_i``, ``td_x_q``, ``td_y_i``, ``td_y_q``
     - in
     - 4 x 16
     - one sample of each polarization
   * - ``err_valid``, ``err_ready``
     - out, in
     - 1, 1
     - time-domain errors, one for each accepted sample
   * - ``err_x_i``, ``err_x_q``, ``err_y_i``, ``err_y_q``
     - out
     - 4 x 16
     - error in the equalizer's frame
   * - ``ebin_valid``, ``ebin_ready``
     - in, out
     - 1, 1
     - frequency-domain error bins
   * - ``ebin_last``
     - in
     - 1
     - marks error word 127
   * - ``ebin_block``
     - in
     - 4
     - tag of the input block that the error block belongs to, read with word 0
   * - ``ebin_x_i``, ``ebin_x_q``, ``ebin_y_i``, ``ebin_y_q``
     - in
     - 4 x 16
     - error bin of each polarization
   * - ``sym_valid``, ``sym_ready``
     - out, in
     - 1, 1
     - carrier-recovered symbols to the demapper
   * - ``sym_x_i``, ``sym_x_q``, ``sym_y_i``, ``sym_y_q``
     - out
     - 4 x 16
     - derotated samples
   * - ``sym_x_dec``, ``sym_y_dec``
     - out
     - 10, 10
     - 1024-QAM decision of each polarization (``[4:0]`` in-phase index
       ``k_i``, ``[9:5]`` quadrature index ``k_q``, two's complement, level
       ``(2 k + 1) 512``)

Slots and blocks
----------------

Every transfer at ``bin_`` fills one slot. The block counts slots from 0 to
127 and then starts the next block, whose 4-bit tag is one more (modulo 16).
The first block after reset has tag 0. A slot holds a bin or, when
``bin_cfg`` is high, a command word. A command slot counts like a bin slot:
it advances the slot index, and the bin of that slot is taken as zero by the
filter, the history and the update. The transform block places command words
only in bins outside the occupied band, so that configuration costs no
throughput.

Each slot leaves at ``eq_`` in order, with the same index, ``eq_block`` set to
its block tag, ``eq_last`` high in slot 127 and ``eq_cfg`` high for a command
slot. ``bin_last`` is expected in slot 127. A ``bin_last`` in another slot, or
its absence in slot 127, changes no slot count; it increments the
``FRAMING_ERRORS`` counter and sets ``STATUS.framing``. The same holds for
``ebin_last`` on the error stream.

Error blocks
------------

The transform block returns one error block for each input block, as 128
words at ``ebin_`` in order, with ``ebin_last`` on word 127. Word 0 of the
error block of input block ``n`` carries ``ebin_block = n``, the tag with
which that block left at ``eq_block``. The age of the error block is read
with its word 0, as the tag of the block whose slot comes next at ``bin_``
minus ``n``, modulo 16, and the block is admitted only at an age of 1 to 3
(rule 1 of the Tap update rules in the specification). Any other error block
is dropped and counted in ``DROPPED_BLOCKS``, and none of its words is
written.

.. list-table:: Word 0 of the error block of input block ``n``
   :header-rows: 1

   * - next slot at ``bin_`` in block
     - age read
     - outcome
   * - ``n``
     - 0
     - dropped
   * - ``n + 1`` to ``n + 3``
     - 1 to 3
     - admitted, unless the history of block ``n`` is invalid or adaptation
       is frozen
   * - ``n + 4`` to ``n + 16``
     - 4 to 15, then 0
     - dropped
   * - ``n + 17`` to ``n + 19``
     - 1 to 3
     - admitted against the history of block ``n + 16``, never allowed

An admitted block waits until the running update has ended. If it has not
started when slot 0 of block ``n + 4`` is accepted, it is dropped and counted
in that slot, even if none of its later words has arrived, and its later
words write nothing. A stop of the error stream after word 0 therefore costs
that one update, however long it lasts.

The transform block must deliver word 0 of the error block of input block
``n`` after the cycle in which slot 127 of block ``n`` is accepted and before
the cycle in which slot 0 of block ``n + 4`` is accepted. A later word 0 is
dropped up to the end of block ``n + 16``. After that the 4-bit tag reads an
age of 1 to 3 again, and this block cannot tell the word from a timely one.
It would admit the error block against the history of block ``n + 16``,
which is valid by then, and add the products of unrelated errors and bins to
every tap. The transform block must therefore never send word 0 of the error
block of input block ``n`` in a cycle after the one in which slot 127 of
block ``n + 16`` is accepted, and must discard an error block that is that
late before ``ebin_``.

Waits
-----

The two neighbours and this block must never wait on each other in a loop.
The allowed waits are:

.. list-table::
   :header-rows: 1

   * - signal
     - may be low because of
   * - ``bin_ready``
     - reset and the tap initialization, and ``eq_ready`` (the equalized
       stream has no space for the slots in flight)
   * - ``td_ready``
     - reset and the tap initialization, ``err_ready`` and ``sym_ready``, and
       the sample spacing: after an accepted sample, ``td_ready`` is low for
       the next two cycles
   * - ``ebin_ready``
     - reset and the tap initialization only
   * - ``eq_ready`` (transform block)
     - anything, including ``td_`` transfers
   * - ``err_ready`` (transform block)
     - never on ``bin_``, ``eq_`` or ``td_`` transfers
   * - ``sym_ready`` (demapper)
     - never on this block

At most one sample is accepted in any three cycles. At 32 samples a block, on
average one in four cycles, this leaves room for bursts, and it keeps every
sample's phase exact under a frequency offset (see the carrier recovery in the
specification).

Latencies
---------

.. list-table::
   :header-rows: 1

   * - figure
     - definition
     - value
     - limit
   * - ``error_path_cycles``
     - from the cycle in which a sample is accepted at ``td_`` to the cycle in
       which its error is first valid at ``err_``, with ``err_ready`` high and
       no error waiting
     - 9
     - 10
   * - ``cr_loop_cycles``
     - from the cycle in which a sample is accepted at ``td_`` to the
       acceptance cycle of the first sample that is derotated with that
       sample's loop correction
     - 10
     - 13
   * - ``cycles_per_block``
     - cycles between the first slots of consecutive blocks in sustained
       operation, with every ready high
     - 128
     - 128

Reset
-----

``rst_n`` must be held low for at least 4 consecutive cycles. The reset is
registered on entry and distributed through three register levels, so the
logic leaves reset in the fourth cycle after ``rst_n`` rises. A 128-cycle
tap initialization follows, which writes identity taps (``Hxx = Hyy = 16384``,
cross-polar taps zero) to all four tap memories. ``rst_n`` is sampled
at the end of each cycle. When it is low in cycle ``c``, ``bin_ready``,
``td_ready`` and ``ebin_ready`` are low from cycle ``c + 1`` until the
initialization has ended, and a transfer in cycle ``c`` itself is still
accepted. When ``rst_n`` is first high in cycle ``h``, the first transfer can
be accepted in cycle ``h + 132``.
``eq_valid``, ``err_valid`` and ``sym_valid`` are low from the second cycle
of reset until new data leave.

Reset clears the control state: slot and block counters, every valid bit,
the output queues, the update and its counters, the history validity, the
carrier loops (phase and frequency words), and every register of the map
below to its reset value. Data registers are not reset. Anything in flight
at a reset is lost. The transform block must be reset with this block, so no
error block from before a reset can return.

Command words
-------------

A command word is the 64-bit value ``{bin_y_q, bin_y_i, bin_x_q, bin_x_i}``
of a slot with ``bin_cfg`` high. Its response is the 64-bit value
``{eq_y_q, eq_y_i, eq_x_q, eq_x_i}`` of the same slot at ``eq_``, with
``eq_cfg`` high.

.. list-table:: Command word
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - opcode: 0 no operation, 1 register write, 2 register read, 3 tap
       write, 4 tap read; others are refused
   * - 59:58
     - zero (not checked)
   * - 57
     - tap half, for a tap read: 0 the direct tap (``Hxx`` or ``Hyy``),
       1 the cross-polar tap (``Hxy`` or ``Hyx``)
   * - 56
     - tap lane: 0 lane X, 1 lane Y
   * - 55:48
     - register address, or the tap's bin in bits 54:48
   * - 47:32
     - zero (not checked)
   * - 31:0
     - data: register value, or a tap ``{q, i}``

.. list-table:: Response word
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - opcode of the command
   * - 59:56
     - status: 0 done, 1 refused because adaptation is not frozen or the
       update is not empty, 2 unknown opcode or register address
   * - 55:32
     - bits 55:32 of the command
   * - 31:0
     - read data; for a no operation, a write or a refused command, the
       command's data

A tap write writes the 64-bit tap word ``{TAP_STAGE, data}`` (cross-polar
tap in the upper half, direct tap in the lower half) to the bin's word in
both copies of the lane. It is done only while ``CONTROL.freeze`` is 1 and
its slot is accepted at least 16 cycles after the slot that issued the last
update step. Otherwise it is refused and changes nothing. A tap read returns one half of the filter
copy's word.

Tap word layout in both copies of lane X: bits 15:0 ``Hxx`` in-phase, 31:16
``Hxx`` quadrature, 47:32 ``Hxy`` in-phase, 63:48 ``Hxy`` quadrature. Lane Y
has ``Hyy`` in the lower half and ``Hyx`` in the upper half.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 8 18 6 12 56

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CONTROL``
     - rw
     - 0x0000_1000
     - bit 0 ``freeze`` (1 stops adaptation), bits 12:8 ``mu`` (step
       shift, default 16)
   * - 0x01
     - ``CR_GAIN``
     - rw
     - 0x0000_0700
     - bits 4:0 ``kp`` (proportional shift, default 0), bits 12:8 ``ki``
       (integral shift, default 7); both polarizations
   * - 0x02
     - ``TAP_STAGE``
     - rw
     - 0
     - cross-polar half ``{q, i}`` for the next tap write
   * - 0x03
     - ``STATUS``
     - ro
     - 0
     - bit 0 ``frozen`` (``CONTROL.freeze``); bit 1 ``update_busy``, 1
       while an update runs and in any slot accepted less than 16 cycles
       after the slot of the last step, 0 otherwise (a block that only
       waits does not set it); bit 2 ``framing`` (sticky, cleared only by
       reset); bit ``4 + j``: history storage ``j``, which holds the blocks
       whose tag is ``j`` modulo 4, is valid. The bit falls when slot 0 of a
       newer block is written into it and at a freeze, and rises with the
       block's slot 127.
   * - 0x04
     - ``DROPPED_BLOCKS``
     - rc
     - 0
     - error blocks dropped (age 0 or 4 to 15 at word 0, history invalid,
       received while frozen, replaced by a newer block or stale while
       waiting), 16 bits, saturating
   * - 0x05
     - ``BINS_NOT_REACHED``
     - rc
     - 0
     - update steps lost when an update stopped early, 16 bits, saturating
   * - 0x06
     - ``FRAMING_ERRORS``
     - rc
     - 0
     - ``bin_last`` and ``ebin_last`` in the wrong place, 16 bits,
       saturating
   * - 0x07
     - ``REFUSED``
     - rc
     - 0
     - commands answered with status 1 or 2, 16 bits, saturating
   * - 0x08
     - ``PHASE_X``
     - ro
     - 0
     - NCO phase of polarization X, 24 bits
   * - 0x09
     - ``PHASE_Y``
     - ro
     - 0
     - NCO phase of polarization Y, 24 bits
   * - 0x0A
     - ``FREQ_X``
     - ro
     - 0
     - frequency word of polarization X, 24 bits, sign-extended
   * - 0x0B
     - ``FREQ_Y``
     - ro
     - 0
     - frequency word of polarization Y, 24 bits, sign-extended

Bits that a register does not name read as zero, and a write ignores them. A
register write to an ``rc`` counter clears it, whatever its data, and a read
does not clear it. A write to a read-only register is refused with status 2. A
read in a slot accepted in cycle ``t`` returns the state after every event of
the cycles before ``t``, so ``PHASE_X`` and ``FREQ_X`` give ``theta(t)`` and
``f(t)``. The command's effect starts with the next slot. A write of
``CONTROL.freeze`` from 0 to 1 acts in its own slot (see adaptation in the
specification); a write from 1 to 0 resumes adaptation from the next block.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - tap read-back and an update write of the same word
     - a read-back in a slot accepted in cycle ``s`` returns every update
       step issued in a slot accepted in cycle ``s - 12`` or earlier, and no
       later one. When the update writes the word in the cycle of the read,
       the write data are returned.
   * - configuration tap write and the filter's reads
     - the write is done in the command's own slot, in which no bin reads
       the filter copy. Slots accepted before the command use the old tap,
       slots after it the new tap.
   * - update write and the filter's reads
     - an update step issued in a slot accepted in cycle ``t`` is seen by
       the filter in every slot accepted in cycle ``t + 12`` or later. The
       step rules keep every such write away from a filter read of the same
       word: no slot of that bin's index is accepted from ``t + 1`` to
       ``t + 11``.
   * - history read of block ``n`` and the write of block ``n + 4``
     - an update step reads its history pair before block ``n + 4``
       overwrites it, because the step rules keep the update at least 12
       slots ahead of the writer.
   * - error buffer write and update read
     - a new error block's word ``2a + 1`` written before the update has
       issued step ``2a`` stops the update first, in the cycle of that word's
       acceptance, and the stopped update issues no step in that cycle. A
       waiting block may start in that cycle's slot, under the start rule of
       the specification.
   * - command slot and bin slot
     - a command replaces the bin of its slot. The order of slots is kept.
   * - register write that clears a counter, and an event that the counter
       counts
     - the counter reads 0 after the write; an event in the cycle of the
       write's slot is not counted
   * - freeze and a running update
     - the update ends in the slot of the freeze command. Steps issued
       before it complete, the rest are counted in ``BINS_NOT_REACHED``.
