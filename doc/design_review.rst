Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and read only the requirements and the plan. Each finding below is a case that
fails under the plan as first written, with the fix that the plan and the
specification took and the bench run or flow run that covers it. A second
round of cases (S1 to S5) was found later by reading the plan against the
requirements, and is handled the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Frozen, a configuration write of tap 5 reaches neither copy (the
       filter copy's write clock is gated with the update lanes) or only one,
       and the first update after the resume adds its gradient to the old tap.
     - high
     - Tap writes go to both copies of the lane. The tap macros' write clocks
       open for update writes, configuration writes and the initialization,
       and every gate is open during reset.
     - bench run ``test=freeze``: taps written while frozen, resume, taps and
       outputs compared with the reference over several updates. The extra
       bench runs ``test=workload``, ``test=random`` and ``test=freeze`` count
       each macro's clock pulses against the slots, steps and writes.
   * - R2
     - A freeze at a block boundary cuts off the last steps of a running
       update, which are lost or land after the resume over taps configured
       meanwhile.
     - high
     - A freeze acts in its own slot and ends the running update there. The
       steps already issued complete within 16 cycles, and configuration tap
       writes are refused until then.
     - bench run ``test=freeze``: freeze before the start, at the first step,
       mid-update and during the drain
   * - R3
     - With the update started only at a block boundary, one command word or
       a short ``eq_ready`` stall makes the next error block overwrite the
       one-block error buffer before it is read, and error block n+1 is then
       paired with history block n for good.
     - high
     - An update starts as soon as error word 0 is held, at the current slot
       index if that is at most 115. It stops and counts the bins not reached
       when a newer block overtakes it. ``ebin_ready`` never falls in
       operation.
     - bench runs ``test=phase`` (error-stream phase swept over a
       block, bin stalls and command words during an update) and
       ``test=admission`` (overtaking)
   * - R4
     - An update of block n started in block n+3 still reads the history in
       block n+4, whose bins are written into the same single-port macro every
       cycle.
     - high
     - The history is stored as even and odd pairs, so a pair is written at
       most every other cycle and read in the cycles between, through a
       prefetch. The lag limit of 115 keeps every read at least 12 slots
       ahead of the overwrite.
     - bench run ``test=admission``: error blocks aged 1, 2 and 3 at many start
       indices, against the reference
   * - R5
     - A tap read-back of bin 40 meets the update's write of bin 40 in one
       cycle, and the register file's view gives no outcome.
     - medium
     - The tap wrapper forwards the write data to the read. The interface
       states that a read-back in slot ``s`` returns every step issued in a
       slot up to ``s - 12``.
     - bench run ``test=config``: read-back at the ``t + 12`` boundary and
       one cycle before it
   * - R6
     - ``sym_ready`` low fills the sample path, the transform block holds
       ``eq_ready`` on ``td_`` and ``err_ready`` on its bins, and all four
       readies stay low.
     - high
     - The interface lists each side's allowed waits. This block lowers
       ``bin_ready`` only for ``eq_ready``, ``td_ready`` only for
       ``err_ready``, ``sym_ready`` and the sample spacing, and never lowers
       ``ebin_ready``. The transform block never makes ``err_ready`` wait on
       ``bin_``, ``eq_`` or ``td_``.
     - bench run ``test=random``: random valid and ready on every stream with
       a neighbour model that keeps the stated waits, under a watchdog
   * - R7
     - With 2-bit tags, an error block 5 to 7 blocks late, or one held across
       a reset, is taken as 1 to 3 blocks old and applied to the wrong
       history.
     - medium
     - Tags are 4 bits and the age is exact up to 15. History blocks are
       invalid after reset until written, and the transform block is reset
       with this block.
     - bench run ``test=admission``: blocks 0 and 4 to 15 late are dropped and
       counted
   * - R8
     - The west half holds 8 of the 16 complex multiplies, the tables, the
       port registers and the packet handler at about 90% local density,
       while the east is at 55%.
     - high
     - Regions are sized from the unit areas of the first synthesis, the
       packet handler, phase difference and queues go north and south of the
       history group, and the macro column is placed so that neither half
       exceeds about 70%.
     - placement run: density by region and the congestion map, in runs/
   * - R9
     - Registering the Booth partial products costs 576 bits for each complex
       multiply, and with queues, clones and loop state the block needs about
       17,400 flops, which raises the utilization to 72%.
     - medium
     - The first register of a multiply is placed after compression to two
       carry-save rows. The flops and area are recounted from the first
       synthesis, and the outline follows the first placed area.
     - first synthesis: flops and area by unit, in runs/
   * - R10
     - The error bin and the rotated bin in an update lane each feed 32 or
       more multiplier cells, beyond the fanout limit of 24, and were not on
       the clone list.
     - medium
     - Every register that feeds a multiplier operand in a lane is cloned by
       hand, and the clones are kept through synthesis.
     - the fanout check on the final netlist (``make check-fanout``)
   * - R11
     - At 2.5 to 5 uA per um of rail, a 20 um strap pitch costs 2 to 4% in
       rails and stacks alone, and a 4 mW register file fed from one M9 strap
       costs 2 to 3% by itself, against a limit of 3%.
     - medium
     - The grid is derived with a share of the 3% for each segment: M9 strap
       pairs at 10 um or less, at least two pairs over each SRAM, a via stack
       at every crossing. The integration notes give the feed points, which
       are the sign-off's power sources.
     - sign-off ``ir`` per rail with the feed points of the integration notes
       (Pad-layer lines every 22.95 um a net): 2.25% at the error-buffer
       SRAMs, which have one full strap of each net over their pins, and the
       same run with thinner feeds (power feed record)
   * - S1
     - Every command takes a slot from a bin stream that has none to spare,
       so a read-back of all taps during traffic puts the stream two blocks
       behind for good.
     - high
     - A command replaces a bin in its slot and advances the slot index. The
       filter, the history and the update take that bin as zero, and the
       transform block places commands in bins outside the occupied band.
     - bench runs ``test=config`` and ``test=workload`` (commands in
       traffic, 128 cycles a block)
   * - S2
     - An update of block n that starts late in block n+3 runs into block
       n+4 and forms its cross-polar gradients with the rotation of block
       n+4 if the rotation is kept four deep and read at each step.
     - high
     - The rotation of block n is latched when its update starts and used for
       all of its steps.
     - bench run ``test=admission``: a late update with a moving phase difference
   * - S3
     - A burst of samples under a frequency offset uses one phase for the
       first ten samples, because the NCO moves only at the end of the loop.
     - high
     - Every accepted sample advances the phase by the frequency word in the
       next cycle, and ``td_ready`` is high at most one cycle in three, so
       each sample's phase includes the advance of the one before.
     - bench run ``test=bursts``: samples at the one-in-three limit with a
       frequency offset, against the loop recurrence
   * - S4
     - With bins paused, a freeze waits for a block boundary and a running
       update for more bins, so every configuration tap write is refused for
       as long as the pause lasts.
     - high
     - A freeze acts in its own slot and the update pipeline drains by clock
       cycles, not by slots.
     - bench run ``test=freeze``: a freeze with no further bins, then tap
       writes
   * - S5
     - A configuration tap write through a longer write path meets the
       filter's read of the same word in one cycle.
     - medium
     - The configuration write is made in the command's own read cycle, when
       no bin reads the filter copy. Earlier slots use the old tap, later
       slots the new one.
     - bench run ``test=config``: a command in slot k writing word k+1
