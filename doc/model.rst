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
3. The error word is taken: framing check, admission of word 0, the error
   buffer and the overtaking check.
4. The slot is taken: framing check, phase difference in slot 0, history
   write, start and step of the update, then the filter output or the
   command response.
5. The sample is derotated, decided and turned into its error and loop
   terms.
6. Both carrier loops move to the next cycle, and register writes take
   effect.

``fde_model.run(bins, samples, error_words)`` runs whole lists of ``Bin``,
``Sample`` and ``ErrorWord`` records and returns the model, whose lists
``eq``, ``err`` and ``sym`` hold the outputs in port order. ``Fde.events``
logs admissions, drops with their reason, starts, every step with its bin and
lag, stops, ends, freezes, resumes, tap writes and refused commands. The
model asserts that a step never reads a history pair or an error word that a
newer block has overwritten, which checks the claim at the end of the Tap
update rules on every run.

Open points
-----------

The documents leave the following points open. The model reads them as
stated here.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - point
     - reading
   * - register read timing
     - A read in a slot accepted in cycle ``t`` returns the state after
       every event of cycles before ``t``. ``PHASE_X`` and ``FREQ_X`` are
       then ``theta(t)`` and ``f(t)``.
   * - end of the drain
     - The interface document refuses a tap write with a step "in the 16
       cycles before its slot", while rule 10 allows it "at least 16 cycles
       after the last update step". The model follows rule 10, so a tap
       write 16 cycles after the last step is done and ``update_busy`` is
       low in that cycle.
   * - history validity
     - The validity bit of a history memory falls when slot 0 of a newer
       block is written into it and rises with slot 127. Admission is not
       affected, since it needs an age of 1 to 3.
   * - loop gains
     - ``kp`` and ``ki`` are those in effect in the cycle in which the
       sample is accepted.
   * - unused register bits
     - Unused bits of ``CONTROL`` and ``CR_GAIN`` read as zero.
   * - refusals
     - Status 1 and status 2 both count in ``REFUSED``. Reserved command
       bits are not checked.
   * - stale and late start
     - A waiting block that is stale in a slot with an index above 115 is
       dropped in that slot, not at slot 0 of the next block.
   * - age wrap
     - Ages are taken modulo 16 as stated, so a block that waits for 16
       blocks would look young again. No rule prevents such a wait if the
       error stream stops after word 0.
   * - same-cycle order
     - A command acts before the error word of its cycle (a freeze drops a
       word 0 of the same cycle), and the error word acts before the slot's
       start and step.

The testbench vectors avoid the cycles in which another reading of these
points would give a different result.

Checks
------

``python3 model/test_fde_model.py`` runs the model's own tests: rounding
ties, saturation, the symmetry of the table and its values against an
independent computation, and small hand-computed examples of the rotation,
both lanes, the carrier loop recurrence, error formation and the phase
difference. It also runs short scenarios of the sequencer with hand-derived
cycles: a start and its lag, admission by age, a start delayed to slot 0 and
a stale block, the lag limit, the wait for the drain, overtaking and
replacement during a ``bin_`` pause, the visibility of a step at 11 and 12
cycles, every command with its response word, freeze and resume, and
framing. The script exits with 1 on a failure. It was seen to fail with the
rounding changed to round half up, with the word-held delay set to 3 and with
the visibility delay set to 13.

``python3 model/gen_cases.py`` writes the testbench vectors. Each case
asserts that the model produced the events that the case is meant to reach
(for example, one lag stop and one overtaking stop in ``late_errors``), that
no update is running or waiting at the end, and, in ``commands``, that no
register read falls within 16 cycles of a change of the register it reads.
That last check was seen to fail with a ``STATUS`` read moved to 7 cycles
after the end of a drain.

Closed-loop study
-----------------

The study runs the model's fixed-point units in a loop with a stand-in for
the transform block and checks that the taps converge and both carrier loops
lock.

Each polarization carries 1024-QAM at two samples per symbol with a
raised-cosine spectrum (roll-off 0.1). The stand-in transforms 128-sample
blocks that advance by 64 samples (overlap-save). The forward transform is
scaled by 2^-6 and the inverse by 2^6, so identity taps pass a block
unchanged and the largest bin of a full-scale signal stays about 3 dB below
full scale.
The middle half of each output block is kept, which lets the equalizer be
non-causal by up to 32 samples, and its even samples are the 32 symbols of
the block. They are sent at ``td_`` every 4 cycles during the next block. The
32 errors are placed back on the even samples of the middle half, padded
with zeros and transformed, and the error block is returned with age 2,
starting at slot 8.

.. list-table:: Channel
   :header-rows: 1
   :widths: 40 30 30

   * - quantity
     - ``steady``
     - ``rotating``
   * - SNR at the samples
     - 38 dB
     - 38 dB
   * - cross-polar mixing
     - 1.0 degree (0.7 rad skew)
     - 1.0 degree (0.7 rad skew)
   * - differential delay
     - 0.03 sample
     - 0.03 sample
   * - dispersion (phase at the band edge)
     - 0.03 rad
     - 0.03 rad
   * - frequency offset X, Y (cycles per sample)
     - 0, 0
     - 5e-5, -3e-5
   * - starting phase X, Y
     - 0.01 rad, -0.01 rad
     - 0.3 rad, -0.5 rad
   * - phase noise (random walk, per sample)
     - 5e-5 rad
     - 5e-4 rad

The channel starts at an MER of about 31.5 dB with identity taps. The loops
are decision-directed only, so the taps and phases are compared with the
sent symbols after the quadrant that fits each block best is chosen, and a
change of that quadrant counts as a slip. A run is taken as locked when both
polarizations stay below an SER of 1e-2 without a slip over the last 300 of
1000 blocks. The convergence figure is the block after which the mean square
error, averaged over 8 blocks, stays within 1 dB of its final value. The
rows marked ``half`` replace the decision grid by odd multiples of 512 (see
below). They do not follow the specification and are given for comparison
only.

The figures were made by ``python3 model/closed_loop.py --study`` (seeds 1, 2
and 3, 127 s). SER and EVM are averaged over the locked runs and both
polarizations, 28,800 symbols for each polarization.

.. list-table:: Results
   :header-rows: 1
   :widths: 12 8 14 10 14 12 10 20

   * - channel
     - grid
     - mu, kp, ki
     - locked
     - converged by block
     - SER
     - EVM
     - frequency words X, Y (seed 1)
   * - steady
     - spec
     - 12, 2, 10
     - 3 of 3
     - 31
     - 5.9e-3
     - 1.81 %
     - -41, 8
   * - steady
     - spec
     - 13, 2, 10
     - 3 of 3
     - 30
     - 2.4e-4
     - 1.42 %
     - -30, 4
   * - steady
     - spec
     - 14, 2, 10
     - 3 of 3
     - 49
     - 1.6e-4
     - 1.34 %
     - -30, 12
   * - rotating
     - spec
     - 12, 2, 10
     - 0 of 3
     - none
     - 0.99
     -
     - 487, -1849
   * - rotating
     - spec
     - 13, 2, 10
     - 0 of 3
     - none
     - 0.99
     -
     - 972, 1738
   * - rotating
     - spec
     - 31, 2, 10
     - 0 of 3
     - none
     - 0.30
     -
     - 1685, -945
   * - rotating
     - half
     - 12, 2, 10
     - 0 of 3
     - none
     - 0.92
     -
     - 1681, -836
   * - rotating
     - half
     - 13, 2, 10
     - 3 of 3
     - 360
     - 1.7e-4
     - 1.33 %
     - 1618, -990
   * - rotating
     - half
     - 13, 1, 9
     - 3 of 3
     - 177
     - 1.6e-4
     - 1.32 %
     - 1586, -980

The true offsets of the ``rotating`` channel are frequency words of 1678 and
-1007. About one error block in nine is dropped in every run (110 of 998),
because an update and its drain take at least 144 cycles against 128 for a
block.

Step size
~~~~~~~~~

With the stand-in's scaling, a tap error ``dH`` in a bin with input power
``|X|^2`` gives an error bin of about ``dH X / 4`` (half of the block is
kept, and every other sample carries an error), so one update corrects the
fraction ``|X|^2 / 2^(mu + 16)`` of it. The mean bin power of a full-scale
1024-QAM signal is 2.2e7 here, so one update corrects 8 % of the error at
``mu`` 12 and 4 % at ``mu`` 13. Bins well above the mean, the cross-polar tap
that shares the error, and the two to three blocks that pass before an error
block is applied make 8 % too coarse. At ``mu`` 12 the SER is 25 times that
at ``mu`` 13, with no faster convergence. The reset value of ``CONTROL.mu``
should be 13 (``CONTROL`` = 0x0000_0D00). Every further bit of scaling in
either transform of the transform block lowers the best ``mu`` by one.

The carrier loop gains ``kp`` 2 and ``ki`` 10 lock and track with the
specification's grid, and no change to them is proposed.

Decision grid headroom
~~~~~~~~~~~~~~~~~~~~~~

The decision levels reach 31744 on each axis, so a corner symbol has a
magnitude of 44,893. Before derotation (at ``eq_`` and ``td_``) every symbol
is still turned by the carrier phase, and a component above 32767 cannot be
carried. The share of grid points whose ``td_`` sample saturates grows with
the carrier phase, measured from the nearest multiple of 90 degrees:

.. list-table::
   :header-rows: 1

   * - carrier phase
     - 0.02 rad
     - 0.05 rad
     - 0.1 rad
     - 0.2 rad
     - 0.785 rad
   * - saturating points
     - 0 %
     - 2.3 %
     - 3.9 %
     - 8.2 %
     - 17.6 %

These figures come from ``python3 model/closed_loop.py --clipping``. A
frequency offset or phase noise sweeps the phase through every value, so the
``rotating`` channel fails with the specification's grid. With the update off
(``mu`` 31) the loops lock in frequency in five of the six polarizations, but
the saturated samples leave an SER of 0.30. With the update on, the errors of
those samples drive the taps away and the loops slip. In the ``steady``
channel the carrier phase stays within 0.036 rad in all three runs, close to
the 0.032 rad at which the corner points begin to saturate.

With the levels at the odd multiples of 512 (``k = z >> 10`` limited to
-16 to 15, and the error rounded by 5 bits) no grid point saturates at any
phase, and the same channel locks in every run. The phase detector then has
half the gain, so ``kp`` 1 and ``ki`` 9 give the loop the bandwidth that the
reset gains give it with the specification's grid, and converge in half the
time of ``kp`` 2 and ``ki`` 10. The specification's decision levels, error
formation and ``sym_`` scaling would have to change to adopt this grid.
