Tests for the surviving mutants
===============================

Three mutants survived release 1.2 in sign-off's mutant check, and a fourth
was caught only by the extra bench that counts each macro's clock pulses,
which the release bars leave out. The function and the RTL are those of
release 1.2. The bench already had twelve runs, the most that sign-off
takes, so the new test went into an existing run.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - result
   * - 107 (control)
     - bit 14 of the sum of the refused-command counter stuck at 0
       (``rtl/fde_packet.sv``, ``u_packet.g_counter[3]``)
     - caught by ``test=config``
   * - 6 (all)
     - the reset term of the enable of ``u_cr_x``'s stage-3 clock gate
       inverted (``rtl/fde_cr.sv``)
     - survives; no port can change
   * - 100 (control)
     - ``u_tapf_x.read_pending`` stuck at 1 (``rtl/fde_regfile_mem.sv``)
     - survives; no port can change
   * - 92 (control)
     - ``u_update_ctrl.tapu_rd_en`` stuck at 1 (``rtl/fde_update_ctrl.sv``)
     - caught by the extra bench alone, as before

Refused-command counter
-----------------------

At the end of ``test=config`` the bench stops bins and samples, clears
``REFUSED`` and sends 16,384 commands that the block must refuse, back to
back, in four kinds: unknown opcodes, register writes to read-only or
unknown addresses, reads above the register map, and tap writes while
adaptation runs. It reads ``REFUSED`` in the next slot and expects 16,384,
sends 49,155 more (4 past the top) and expects 65,535, the saturated value
that the interface gives, and then clears it and reads 0. The reference
model checks each read value, and the bench checks the model's count
against its own tally. The run's watchdog grows by 65,603 cycles, the
65,548 that the test needs and a margin of 55, and the run now takes 66,963
cycles against 1,415.

On a copy of the RTL with that bit held at 0 the run fails, and the other
eleven runs pass::

    MISMATCH 17788: eq_ slot from cycle 17777: got cfg 1 last 0 block 9 data 2007000000000000, expected cfg 1 last 0 block 9 data 2007000000000000 with count 16384..16384
    MISMATCH 66944: eq_ slot from cycle 66933: got cfg 1 last 0 block 9 data 2007000000000003, expected cfg 1 last 0 block 9 data 2007000000000000 with count 65535..65535
    2 mismatches, 0 protocol errors
    BENCH FAIL

The expected data shows the field that the model compares as zero and
gives the count that it accepts. The mutant reads 0 where 16,384 is due and
3 where 65,535 is due. Sign-off's own run of the mutant gave the same two
lines. On the design the run passes. The test also reaches the counter's
saturating branch, which no run had reached before.

Mutants that no port can show
-----------------------------

Each mutant was traced from the changed signal through its loads to the
ports. A bench that printed every output port in every cycle, valid or not,
was then run on the design and on each mutant, in all twelve runs and from
three random starts. It was a scratch copy and is not kept.

Mutant 6 opens the stage-3 clock gate of ``u_cr_x`` in every cycle out of
reset and closes it during reset. That gate clocks only ``rounded_i`` and
``rounded_q``, which round the ``upper`` and ``sticky`` words of stage 2.
Those load only with a sample or during reset, and samples are at least
three cycles apart, so an extra load takes the value that stage 4 takes
anyway. ``rounded`` differs only from a reset to the first sample, and the
stage-4 registers (``z``, ``k``, ``dec_k``) load it only during reset. From
there it reaches the phase detector and loop terms, which act only with
``stage_valid[8]`` after a sample has replaced them, and the entries of the
symbol and error queues, which a port register loads only once an entry is
pushed after reset. The difference dies in those entries. Every output port
was equal in every cycle to that of a build with the same parameter and no
change of function.

Mutant 100 makes ``u_tapf_x.rd_data`` load in every cycle. It then differs
only in a cycle with no read pending that follows a read which collided with
a write, where the SRAM model returns X and the forwarded word is lost. Both
loads of ``rd_data`` take it only in the cycle right after their own read:
the filter lane's tap registers at slot offset 6, and the packet handler's
stage 7 for a tap read. In other cycles the difference runs into pipeline
positions without a valid slot, which the ``eq_`` queue never stores. In
the twelve runs ``u_tapf_x.rd_data`` was equal in every cycle.

Mutant 92 reads the update copies in every cycle. A read changes no word,
and a new tap is written only with ``pipe_valid[15]`` from the read that the
same step issued at stage 10, so only the number of read clock pulses of the
macros changes (2,304 to 3,423 reads of ``u_tapu_x`` in ``test=workload``).
No port shows it, and the extra bench sees it only because it counts those
pulses inside the design.

Proof time
----------

The mutant check gives up a proof that a mutant changes no output after
about a minute, and mutants 6 and 100 survive that way. Sign-off's
``patience`` setting multiplies the time-outs of a run, so the mutant check
was run once more with ``patience = 4`` (``--only mutants``, 7 min 21 s).
Each proof still ran under a CPU limit of 20 s (26 s for four of them), as
its command line shows, and both proofs ended at that limit with an empty
log, so both mutants survived again with the same draw and bars. The
setting gives the proof no more time, and it was not kept.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - mutants caught, all modules (bench and extra bench)
     - 29 of 30
     - 29 of 30
   * - mutants caught, control logic (bench and extra bench)
     - 18 of 20
     - 19 of 20
   * - mutants caught, control logic, design's own bench (release bar)
     - 17 of 20
     - 18 of 20
   * - line coverage, design's own bench
     - 99.8%
     - 100.0%
   * - branch coverage, design's own bench
     - 99.6%
     - 99.8%
   * - ``test=config``, cycles and Verilator wall time
     - 1,415, 0.05 s
     - 66,963, 2.0 s
   * - all twelve runs, Verilator wall time
     - 2.6 s
     - 4.6 s
   * - ``test=workload``, ``workload_ns``
     - 2,286.898
     - 2,286.898

Every run other than ``test=config`` printed the same log as before, apart
from its time lines. The workload run, its plusargs and its vectors are
unchanged, and no check, assertion or vector was removed.

Sign-off's gate-level simulation runs the twelve runs from four starts on
the synthesized and on the final netlist. Summed over those runs, the
simulator's wall time grew from 29.5 to 84.8 s on the synthesized netlist
and from 137.1 to 335.6 s on the final one, of which ``test=config`` took
0.8 and 32.4 s and 2.5 and 153.8 s. The release 1.2 figures come from its
``make signoff`` run and the release 1.3 ones from the sign-off run that
recorded ``runs/signoff.csv``, on a machine loaded differently. The
figures of the mutant check, the coverage and the release 1.3 bench are
those of that run; the bench times per run are from runs of the bench
alone.
