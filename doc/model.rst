Reference model
===============

The reference model reproduces Jiangsu-FDE at its ports, bit for bit. It is
given the transfers accepted at ``bin_``, ``td_`` and ``ebin_`` together with
their acceptance cycles, and it returns every transfer at ``eq_``, ``err_``
and ``sym_``, the register map and both copies of the taps. The model is
written in Python 3 with NumPy only (``model/fde_model.py``) and follows the
specification's Arithmetic section and Tap update rules directly. The RTL's
internal latencies do not appear in it, so an output is listed against the
cycle of the transfer that caused it.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - function
     - specification section
   * - ``rnd``, ``sat``, ``sat24``
     - Arithmetic
   * - ``table``
     - Table (values from ``model/gen_tables.py``, which also writes the RTL
       ROM)
   * - ``rot``
     - Rotation
   * - ``filter_lane``
     - Filter lanes
   * - ``update_lane``
     - Update lanes
   * - ``CarrierLoop``, ``decide``, ``phase_detector``, ``form_error``
     - Carrier recovery
   * - ``phase_rotation``
     - Phase difference
   * - ``Fde``
     - Tap update rules, and the interface document's Slots and blocks,
       Command words and Registers

Operation
---------

``Fde.step`` takes the transfers of one cycle, at most one per stream, and
handles them in this order:

1. Update writes whose visibility cycle (the step's cycle plus 12) has come
   are applied to the filter copy.
2. A command in the slot is decoded. Its response is formed from the state
   before the cycle, a freeze acts at once, and a tap write is done.
3. The error word is taken: framing check and admission of word 0. An even
   word waits for its odd partner, and the odd word writes the pair to the
   error buffer and runs the overtaking check.
4. The slot is taken: framing check, phase difference in slot 0, history
   write, the drop of a waiting block that has turned stale, start and step
   of the update, then the filter output or the command response.
5. The sample is derotated, decided and turned into its error and loop
   terms.
6. Both carrier loops move to the next cycle, and register writes take
   effect.

``fde_model.run(bins, samples, error_words)`` runs whole lists of ``Bin``,
``Sample`` and ``ErrorWord`` records and returns the model, whose lists
``eq``, ``err`` and ``sym`` hold the outputs in port order. ``Fde.events``
logs admissions, drops with their reason, starts, every step with its bin and
lag, stops, ends, freezes, resumes, tap writes and refused commands.

Each update keeps its own rotation and ``mu`` from its start, so the steps of
one update and the next never mix them. The step for an even bin reads the
whole pair from the error buffer and keeps the odd word for the step after
it, as the Memories section of the specification describes. A newer block can
therefore rewrite the pair between the two steps. The model asserts that no
even step reads a pair, and no step a history pair, that a newer block has
overwritten, which checks the claims of the Tap update rules on every run.
The assertion cannot catch a word 0 that arrives later than the interface
document allows (section Error blocks). The model reads its age modulo 16, as
the block does, and takes the newer block in that history storage for its
own. No word 0 in the vectors comes more than 15 blocks after its input
block.

Open points
-----------

The documents leave one point open, and the model reads it as stated here.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - point
     - reading
   * - same-cycle order
     - A command acts before the error word of its cycle (a freeze drops a
       word 0 of the same cycle), and the error word acts before the slot's
       start and step.

The testbench vectors avoid the cycles in which another reading of this
point would give a different result.

Checks
------

``python3 model/test_fde_model.py`` runs the model's own tests: rounding
ties, saturation, the symmetry of the table and its values against an
independent computation, and small hand-computed examples of the rotation,
both lanes, the carrier loop recurrence, error formation and the phase
difference. The decision tests cover the clamp of the index at -16 and 15
far beyond the outer levels, the rounding of the error by 5 bits with ties
to even, and the corner levels at all 1024 table phases, which must stay
below full scale, decide back to their own index and leave an error of at
most 2. The sequencer tests have hand-derived cycles: a start and its lag,
admission by age, a start delayed to slot 0 and a stale block, the lag
limit, updates back to back (started on word 0, and started on the end of
an update that a bin pause has held back), the 8-cycle gap after an
overtaking stop with a pair rewritten between its two steps, overtaking and
replacement during a ``bin_`` pause, the visibility of a step at 11 and 12
cycles, every command with its response word, freeze and resume, and
framing. The script exits with 1 on a failure. It was seen to fail with each
of these changes to the model: round half up, the word-held delay at 3, the
visibility delay at 13, the restart gap at 7 or left out, a 16-cycle gap
after every update, the error rounded by 4 bits, the decision index wrapped
instead of clamped, the odd step reading the error buffer instead of the
kept word, and ``CONTROL`` reset to 0x0000_0C00.

``python3 model/gen_cases.py`` writes the testbench vectors. Each case
asserts that the model produced the events that the case is meant to reach
(for example, seven updates back to back with a step in every slot in
``workload``, and a start exactly 8 cycles after an overtaken update's last
step in ``late_errors``), that no update is running or waiting at the end,
and, in ``commands``, that no register read falls within 16 cycles of a
change of the register it reads. These checks were seen to stop the
generator with a ``STATUS`` read moved to 7 cycles after the end of a drain,
with a 16-cycle gap after every update, and with the restart gap at 7.

Closed-loop study
-----------------

The study runs the model's fixed-point units in a loop with a stand-in for
the transform block, and finds the step shift and loop gains with which the
taps converge and both carrier loops lock.

Each polarization carries 1024-QAM at the levels of the specification, at
two samples per symbol with a raised-cosine spectrum (roll-off 0.1). The
stand-in transforms 128-sample blocks that advance by 64 samples
(overlap-save). The forward transform is scaled by 2^-5 and the inverse by
2^5, so identity taps pass a block unchanged and the largest bin stays 3.4
dB below full scale. The middle half of each output block is kept, which
lets the equalizer be non-causal by up to 32 samples, and its even samples
are the 32 symbols of the block. They are sent at ``td_`` every 4 cycles
during the next block. The 32 errors are placed back on the even samples of
the middle half, padded with zeros and transformed, and the error block is
returned with age 2, starting at slot 8. Registers are set at reset. For a
held start, the stand-in freezes adaptation with a ``CONTROL`` write in slot
64 of block 0, a bin outside the occupied band, and resumes it with a second
write in slot 64 of a later block.

.. list-table:: Channels
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - quantity
     - ``steady``
     - ``rotating``
     - ``offset``
     - ``noisy``
     - ``phases``
   * - frequency offset X, Y (cycles per sample)
     - 0, 0
     - 5e-5, -3e-5
     - 2e-4, -1.5e-4
     - 5e-5, -3e-5
     - 5e-5, -3e-5
   * - frequency word of that offset
     - 0, 0
     - 1678, -1007
     - 6711, -5033
     - 1678, -1007
     - 1678, -1007
   * - starting phase X, Y (rad)
     - 0.01, -0.01
     - 0.3, -0.5
     - 0.3, -0.5
     - 0.3, -0.5
     - 0.785, 2.2
   * - phase noise (random walk, rad per sample)
     - 5e-5
     - 5e-4
     - 5e-4
     - 1e-3
     - 5e-4

Every channel has an SNR of 38 dB at the samples, 1.0 degree of cross-polar
mixing with a skew of 0.7 rad, a differential delay of 0.03 sample and
dispersion of 0.03 rad at the band edge. With identity taps and the carrier
aligned, the ``steady`` channel starts at an MER of about 31.5 dB.

The loops are decision-directed only, so the taps and phases are compared
with the sent symbols after the quadrant that fits each block best is
chosen, and a change of that quadrant counts as a slip. A run is taken as
locked when both polarizations stay below an SER of 1e-2 without a slip over
the last 300 of 1000 blocks. The convergence figure is the block after which
the mean square error, averaged over 8 blocks, stays within 1 dB of its final
value. SER and EVM are averaged over the locked runs and both polarizations,
28,800 symbols for each polarization at three seeds. Dropped blocks do not
include those dropped during a held start and until the history is valid
again.

The figures were made by ``python3 model/closed_loop.py --study`` (seeds 1, 2
and 3, 4 processes, 249 s). Each cell gives the locked runs, the median
convergence block and the SER.

.. list-table:: Results at seeds 1 to 3
   :header-rows: 1
   :widths: 16 17 17 17 17 16

   * - mu, kp, ki
     - ``steady``
     - ``rotating``
     - ``offset``
     - ``noisy``
     - ``phases``
   * - 12, 2, 10
     - 3, 27, 5.9e-3
     - 0
     - 0
     - 0
     - 0
   * - 13, 2, 10 (former reset)
     - 3, 29, 3.1e-4
     - 0
     - 0
     - 0
     - 0
   * - 14, 2, 10
     - 3, 46, 1.4e-4
     - 0
     - 0
     - 0
     - 0
   * - 15, 2, 10
     - 3, 83, 1.2e-4
     - 3, 440, 1.9e-4
     - 0
     - 0
     - 0
   * - 16, 2, 10
     - 3, 170, 6.9e-5
     - 3, 279, 1.7e-4
     - 0
     - 3, 662, 4.9e-4
     - 2, 534, 2.6e-4
   * - 16, 1, 8
     - 3, 170, 3.5e-5
     - 3, 226, 1.2e-4
     - 1, 386, 1.6e-4
     - 3, 212, 2.6e-4
     - 3, 266, 1.0e-4
   * - 16, 0, 6
     - 3, 168, 6.9e-5
     - 3, 221, 1.2e-4
     - 3, 222, 1.0e-4
     - 3, 204, 1.4e-4
     - 3, 229, 1.7e-4
   * - 16, 0, 7
     - 3, 169, 6.9e-5
     - 3, 221, 1.6e-4
     - 3, 222, 6.9e-5
     - 3, 205, 1.6e-4
     - 3, 226, 1.4e-4
   * - 16, 0, 8
     - 3, 170, 6.9e-5
     - 3, 187, 1.0e-4
     - 3, 222, 1.0e-4
     - 3, 187, 1.6e-4
     - 3, 226, 1.2e-4
   * - 14, 0, 7
     - 3, 47, 1.7e-4
     - 0
     - 0
     - 2, 140, 2.3e-4
     - 0
   * - 15, 0, 7
     - 3, 83, 1.4e-4
     - 3, 122, 1.6e-4
     - 3, 126, 1.2e-4
     - 3, 120, 2.1e-4
     - 3, 195, 1.2e-4
   * - 17, 0, 7
     - 3, 369, 1.0e-4
     - 3, 373, 1.4e-4
     - 3, 378, 6.9e-5
     - 3, 373, 1.6e-4
     - 3, 374, 1.2e-4
   * - 13, 2, 10, held 100 blocks
     - 3, 129, 2.6e-4
     - 3, 129, 3.6e-4
     - 0
     - 2, 390, 1.3e-3
     - 1, 128, 4.7e-4
   * - 13, 0, 7, held 100 blocks
     - 3, 130, 2.6e-4
     - 3, 131, 3.1e-4
     - 3, 130, 3.0e-4
     - 3, 130, 4.0e-4
     - 3, 130, 2.8e-4

No run dropped an error block or lost a step, and every run without a held
start completed all 997 of its updates. The rows in which no run locked end
with a mean SER of 0.27 to 0.99.

Two candidate settings and the former reset setting were run again at
eight further seeds with
``python3 model/closed_loop.py --study --settings 16,0,7 15,0,7 13,2,10
--seed 4 5 6 7 8 9 10 11`` (141 s). The frequency word is its mean over
the last 300 blocks, averaged over the locked runs, with its standard
deviation from block to block. The mean follows the offset together with
the drift of the phase-noise walk over those blocks, so it is nearly the
same for every setting that locks at one seed, and it differs from the
offset by up to 59 at seeds 1 to 3.

.. list-table:: Results at seeds 4 to 11
   :header-rows: 1
   :widths: 14 12 10 12 10 10 32

   * - channel
     - mu, kp, ki
     - locked
     - converged by block
     - SER
     - EVM
     - frequency word X, Y (deviation)
   * - ``steady``
     - 16, 0, 7
     - 8 of 8
     - 160
     - 6.5e-5
     - 1.30 %
     - 0, -1 (60, 63)
   * - ``steady``
     - 15, 0, 7
     - 8 of 8
     - 86
     - 1.0e-4
     - 1.32 %
     - 0, -1 (61, 63)
   * - ``steady``
     - 13, 2, 10
     - 8 of 8
     - 28
     - 3.2e-4
     - 1.42 %
     - 1, 0 (16, 17)
   * - ``rotating``
     - 16, 0, 7
     - 8 of 8
     - 198
     - 5.9e-5
     - 1.31 %
     - 1680, -1006 (128, 135)
   * - ``rotating``
     - 15, 0, 7
     - 8 of 8
     - 120
     - 1.3e-4
     - 1.33 %
     - 1680, -1006 (128, 135)
   * - ``offset``
     - 16, 0, 7
     - 8 of 8
     - 219
     - 1.0e-4
     - 1.31 %
     - 6713, -5033 (127, 134)
   * - ``offset``
     - 15, 0, 7
     - 6 of 8
     - 156
     - 8.7e-5
     - 1.33 %
     - 6715, -5033 (126, 137)
   * - ``noisy``
     - 16, 0, 7
     - 8 of 8
     - 203
     - 1.5e-4
     - 1.35 %
     - 1683, -1004 (233, 246)
   * - ``noisy``
     - 15, 0, 7
     - 8 of 8
     - 124
     - 2.5e-4
     - 1.36 %
     - 1682, -1004 (232, 246)
   * - ``phases``
     - 16, 0, 7
     - 8 of 8
     - 220
     - 8.5e-5
     - 1.31 %
     - 1680, -1006 (127, 135)
   * - ``phases``
     - 15, 0, 7
     - 6 of 8
     - 147
     - 1.1e-4
     - 1.33 %
     - 1674, -1006 (131, 136)

The former reset setting locked in none of the 32 runs of the four channels
with a moving carrier at these seeds.

Step size
~~~~~~~~~

With the stand-in's scaling, a tap error ``dH`` in a bin with input power
``|X|^2`` gives an error bin of about ``dH X / 4`` (half of the block is
kept, and every other sample carries an error), so one update corrects the
fraction ``|X|^2 / 2^(mu + 16)`` of it. The mean bin power is 2.2e7 here,
so one update corrects 4.1 % of the error at ``mu`` 13, 1.0 % at 15 and
0.51 % at 16. Each further bit of scaling in the transform of the bins, or
in that of the error bins, lowers the best ``mu`` by one.

At a steady carrier a coarse step converges fastest but leaves more noise in
the taps. ``mu`` 13 converges by block 29 with an EVM of 1.42 %, and ``mu``
16 by block 170 with 1.29 % to 1.31 % and a fifth of the SER. 170 blocks take
15 us at 1.5 GHz, which is of no consequence for the start of a link.

Carrier acquisition
~~~~~~~~~~~~~~~~~~~

Both the taps and the carrier loop can turn the constellation. While the
loop pulls in a frequency offset or a large starting phase, many decisions
are wrong, and the taps adapt to those errors two to three blocks after the
symbols that caused them. At ``mu`` 13 no run with a moving carrier locked.
With adaptation held frozen for the first 100 blocks, the same ``mu`` locks
in the ``rotating`` channel, so the fault lies in the joint acquisition
rather than in tracking. A held start is still no substitute for a finer
step, since it keeps the EVM of ``mu`` 13 and fails in ``offset`` with
``kp`` 2 and ``ki`` 10.

For a symbol at level ``d`` turned by a small angle ``a``, the phase detector
gives about ``|d|^2 a / 512``, which is 3.5e5 ``a`` on average over the
constellation. At ``kp`` 2 the proportional path removes 3.3 % of a phase
error with each sample, and at ``kp`` 0 it removes 13 %. The former reset
gains (``kp`` 2, ``ki`` 10) are too slow to pull in the ``offset`` channel at
any ``mu``. With ``kp`` 0 every setting from ``mu`` 15 up locks in all five
channels at seeds 1 to 3, and ``ki`` 6 to 8 makes little difference. A larger
``ki`` shift lowers the block-to-block deviation of the frequency word.

Recommended reset values
~~~~~~~~~~~~~~~~~~~~~~~~

The former reset setting (``mu`` 13, ``kp`` 2, ``ki`` 10) fails to lock with
any moving carrier, so it is not fit as a default. ``mu`` 16, ``kp`` 0 and
``ki`` 7 (``CONTROL`` = 0x0000_1000, ``CR_GAIN`` = 0x0000_0700) are
recommended, and are the reset values of the interface document. This setting
locked in all 55 runs of the five channels and converged by block 160 to 226
(14 us to 19 us). At steady carrier it shares the lowest SER of the settings
that lock everywhere with ``ki`` 6 and 8, and ``ki`` 7 lies in the middle of
that range. ``mu`` 15 converges sooner (by block 86 to 195) but missed lock in
2 of 8 runs of ``offset`` and of ``phases``.

Note that ``kp`` 0 is the end of the field's range, so the loop cannot be
made faster by a register write. At ``kp`` 0 one full-scale sample beyond
the corner levels can turn the phase by up to 12 degrees (a detector output
of up to 5.4e5), against 3 degrees at ``kp`` 2.
