Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and read only the requirements and the plan. Each finding below is a case that
fails under the plan as first written, with the fix that the plan and the
specification took and the bench run or flow run that covers it. A second
round of cases (S1 to S5) was found later by reading the plan against the
requirements, and is handled the same way. Cases T1 to T6 concern the
stale-wait fault of release 1.0 and the work plan of release 1.1 that fixes
it. Cases P1 to P5 concern the work plan of release 1.2, which lowers the
power on the workload and the leakage at SS. Cases V1 to V6 concern the work
plan of release 1.3, which mends the timing models and adds tests for the
mutants that survived release 1.2. Cases W1 to W9 concern the work plan of
release 1.4, which places spare cells and proves a change in metal alone.
Cases C1 to C5 concern the work plan of release 1.5, which designs the
register clock tree and runs the back end again from placement. Cases K1 and
K2 concern the work plan of release 1.6, which restores the tree builder's
own tree in the flow of release 1.5.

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
       pairs at 10 um or less, at least two straps of each net crossing each
       SRAM by 0.5 um or more, a via stack at every crossing. The integration
       notes give the feed points, which are the sign-off's power sources.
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
       next cycle, and at most one sample is accepted in any three cycles,
       so each sample's phase includes the advance of the one before.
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
   * - T1
     - The error stream stops after word 0 of block n, which is admitted and
       waits, and resumes 16 to 19 blocks later. Staleness was checked only
       once word 0 was held (``stale = start_ready & wait_old``), so the block
       waited without limit. Once its 4-bit age wrapped to 0 to 3, it started
       against history storage ``wait_block[1:0]`` and the rotation kept
       there, which then held a newer block, and its update wrote that
       product into every tap.
     - high
     - Rule 2 of the Tap update rules: a waiting block of input block n is
       stale, dropped and counted in slot 0 of block n + 4, whether or not
       its word 0 is held, and its later words write nothing. The sequencer drops it with ``stale = slot_valid
       & wait_valid & wait_old & ~admit & ~freeze_now``.
     - bench run ``test=vectors`` with the model-vector cases
       ``stale_wait_1`` to ``stale_wait_3``, which fail on the RTL of
       release 1.0 in the twelve stalls that resume at ages 0 to 3 and pass
       on release 1.1 (Stale wait record)
   * - T2
     - Dropping the word-0 condition alone drops good blocks. ``wait_old``
       was registered from the previous ``wait_block`` in the cycle after an
       admission, and ``wait_block`` has no reset. Block n admitted at age 3
       right after block n-1 reads age 4 in that cycle, and the first
       admission after reset reads X.
     - medium
     - The age is the waiting block's own from its admission: in the cycle
       of an admission, ``wait_old`` is registered from the admitted block's
       tag.
     - cases ``stale_wait_1`` to ``stale_wait_3``: the first admission after
       reset in each, and three blocks back to back at age 3 in
       ``stale_wait_3``
   * - T3
     - A block admitted at age a starts wrongly only after 16 - a to 19 - a
       blocks (an age read as 0 also starts), so a case that resumes outside
       that window passes on release 1.0. The model of release 1.0 stopped at
       its assertion "history overwritten before its step" there, and the
       bench's reference had the same stale condition, so neither could
       check the case.
     - medium
     - The stall lengths are chosen by the age at the resume, 0 to 4, for
       admission ages 1 to 3. The model and the bench's reference take the
       new rule first, and the RTL of release 1.0 is then run against the new
       vectors.
     - the runs of the ``stale_wait`` cases on release 1.0 (failed) and on
       release 1.1 (passed), recorded in the Stale wait record
   * - T4
     - A build of release 1.1 from scratch would place and route anew, which
       is not an ECO, and once ``rtl/`` holds 1.1, release 1.0 could no
       longer be rebuilt as the ECO's start.
     - high
     - The main branch holds 1.1. The final database of release 1.0 is
       rebuilt from committed files with the ECO patch applied in reverse,
       and shown by its md5 (5614c6c87ddfaba34c30d653110d76d7). ``make
       signoff`` builds 1.1 from it by ECO.
     - ``make signoff`` from a clean checkout, with the md5 check and the
       frozen check judged
   * - T5
     - Admission wraps the same way. A word 0 that arrives 13 or more blocks
       after its window (age 17 to 19) reads an age of 1 to 3 and is admitted
       against the history of block n + 16, which is valid by then. The block
       cannot see this from a 4-bit tag.
     - medium
     - The interface document (section Error blocks) states the window as
       the transform block's duty: word 0 before slot 0 of block n + 4, and
       never after slot 127 of block n + 16. The case resumes within it, and
       every tag, age and count of the design was searched for the same
       class.
     - the table of tags, ages and counts below, each with its bound or test
   * - T6
     - The eco stage starts from the routed database, removes every fill
       cell, and repairs timing over the whole design, and the frozen check
       leaves placement out. A functional ECO would then keep neither the
       placement nor the fill of release 1.0.
     - medium
     - A stage of its own (eco_change) starts from the released final
       database with its fill, removes fill only where new cells go, and
       repairs only the changed nets. The frozen check keeps placement, with
       an ``except`` list built from the stage's own list of removed cells.
     - sign-off check ``frozen`` on release 1.1: placement, clock tree, pins,
       outline and M8 to M9 unchanged, 14 removed gates excepted (Stale wait
       record)
   * - P1
     - Sign-off's leakage figure is taken at the typical corner of its power
       check. A goal of 2.23 mW on it would hold the typical leakage (1.55 mW
       at release 1.1) to a target set for SS, and pass before any change.
       Moving the power check to SS would move the workload power and the
       static drop too.
     - high
     - The workload power is a sign-off goal (at most 130.9 mW). The leakage
       at SS is read from the final report of the flow and judged by an own
       check of ``make signoff`` (``checks/leakage.py``, at most 2.23 mW),
       which its selftest shows failing on a summary just over the limit.
     - ``make signoff``: own checks ``leakage`` and ``leakage-selftest``
       (Release 1.2 record)
   * - P2
     - The workload power also rests on the bench entry of ``design.json``
       and on the power settings of the sign-off configuration, which the
       lock does not cover. A change there moves the figure with the design
       unchanged.
     - medium
     - The bench, its vectors, the workload run, its plusargs and the power
       settings stay as at release 1.1. The workload's length, its energy
       and the digest of its vectors are recorded before and after.
     - power record, workload table
   * - P3
     - The frozen start was the rebuilt release 1.0, and the ECO stage served
       only that rebuild. Release 1.1's layout could not be rebuilt as a
       start, and a new edit in the ECO stage would have broken the 1.0
       md5.
     - high
     - Release 1.2 is placed and routed anew, with the ECO stage off. ``make
       release-start`` rebuilds release 1.1 from the tracked files with
       ``release/1_1.patch`` taken back: the copy rebuilds release 1.0
       (md5 ``5614c6c8``), makes the 1.1 change by ECO and must end on md5
       ``1ccbcd69``. That DEF is the start of the frozen check.
     - ``make signoff`` from a shallow checkout, both md5 checks and
       ``frozen`` judged (Release 1.2 record)
   * - P4
     - New clock gates and a new tree move the insertion delay that the top
       balances against (128.2 and 254.6 ps at SS) and the mean clock
       arrival at the port registers, from which the port budgets count. A
       new placement also restitches the scan chains.
     - medium
     - The insertion delays at SS and FF and the mean port-register arrival
       are compared with release 1.1 (at most 10 ps apart, or the move is
       stated for the top). The views and the chain table are rebuilt, and
       the integration notes state what changed.
     - ``make views views-check``, integration notes (Release 1.2): the
       insertion delays moved by less than 5 ps, the mean port-register
       arrival by 15.9 ps at SS, stated there as a change for the top
   * - P5
     - Zero hold slack and a 3% drop are the limits, but the specification
       keeps 5.5 ps of hold at FF and 0.6% of the drop for the top. A
       recovery at +0.5 ps of hold or 2.7% of drop would pass the plan as
       first written.
     - medium
     - Hold at FF stays at least 5.5 ps at every end in both modes and the
       drop at most 2.4% a rail. The new clock gates are open during reset
       and in shift, as the existing ones are.
     - sign-off ``slack`` and ``ir``, threshold recovery stage
       (``RECOVER_HOLD_MARGIN``), eco stage (``ECO_HOLD_MARGIN``, 7.0 ps up to
       release 1.4 and 8.0 ps from release 1.5, with 2.5 ps for the stage's
       extraction against sign-off's), power record
   * - V1
     - The testbench and its cases stood in the lock with a pending list of
       ``*``, so the first change to the bench would fail the lock check in
       CI and in ``make signoff``.
     - high
     - Both were taken out of the lock before the work, which then holds the
       limits alone.
     - sign-off ``lock`` in ``.ci/run`` and ``make signoff`` (Release 1.3
       record)
   * - V2
     - The bench already has twelve runs, the most that sign-off takes, and
       each run stops at its watchdog. The refused-command counter is 16 bits
       and saturating, and an extra bench does not count at a release, so
       control mutant 92 survives there.
     - medium
     - The counter's test goes into the ``config`` run and its watchdog
       grows by the 65,603 cycles that the test needs (16,384 refusals and a
       read, then past 65,535 and a read at the top). The workload run and
       its stimulus stay as they were. Mutant 92 stays listed as caught by
       the extra bench alone.
     - mutant bars of ``make signoff`` and ``--release``; bench run times
       before and after (Mutant tests and Release 1.3 records)
   * - V3
     - Mutant 6 changes only whether an unreset carrier-loop stage loads
       during reset, and ``read_pending`` stuck at 1 only a read-data
       register's load enable. The bench may not reach inside the design, so
       no bench run may be able to fail on them.
     - medium
     - Each was traced to the ports. No port can change, so each stays a
       survivor with its trace in the record and a line among the open
       points. Sign-off's ``patience`` was tried for the proof: the proof
       kept its CPU limit of 20 s, and both still ended undecided.
     - traces in the Mutant tests record; mutant report with ``patience =
       4`` (both survive)
   * - V4
     - The views check's bad copies moved LEF shapes, one output arc and the
       scan links. A change in how the check reads the block could make every
       input agree, and all selftests would still pass.
     - medium
     - A model whose rising setup of ``td_valid`` is 10 ps more at SS must be
       rejected, and the block's required time of ``td_valid`` at SS and FF,
       as the check reads it, must equal the timer's own worst path from the
       port.
     - ``make views-check-selftest``: ``FAIL lib ss: input setup of td_valid
       (rise)``, and the required times 604.841 and 628.288 ps (rise) on both
       sides (Timing models record)
   * - V5
     - The views' SDC is derived from the flow's func SDC, which every stage
       reads. A fix there would move the recover and eco stages, and the
       release 1.2 md5s could no longer hold.
     - medium
     - A constraint fix for the models stays in the SDC derived for them. A
       fix that needs the flow's SDC rebuilds the layout, and hold, drop,
       power, leakage and the frozen check are judged again. The cause lay
       in the layout instead and was mended by a stage after the eco stage,
       so the flow's SDC is unchanged.
     - the ``port_buffers`` stage's start checked against
       ``release/1_2.md5`` in ``make signoff``; the whole sign-off of the
       buffered layout (Release 1.3 record)
   * - V6
     - The func SDC counts input delays from a reference register at the mean
       clock arrival. A port path launched from a register inside the tree
       could take reconvergence credit over the branch that it shares with
       ``ready_q``, which a real top never gets.
     - medium
     - Read first: the reconvergence line of the block's path is 0.000, and
       without the reference register the block's required times do not
       move, so the block's side was not optimistic. The difference came
       from the load on ``td_ready``, whose net also drove the accept gate
       that every path from ``td_valid`` passes.
     - both paths side by side in the Timing models record; ``make
       views-check`` within 0.95 ps on every input
   * - W1
     - A spare flop on the nearest leaf may sit behind another unit's clock
       gate (113 gates, leaves of up to 40 sinks). A new control bit on a
       leaf under an update-lane gate loads only when that group loads, so
       ``equiv``, which proves gates as enables, fails, and the top would be
       told a wrong rule for spare flops.
     - high
     - The spare joins a leaf under the gate that the new register has in
       the patched synthesis, or the ungated tree. The views list every leaf
       with the gate above it (``fde_clock_leaves.tsv``), and the integration
       notes state the rule.
     - Metal-only change record: gate ``none``, leaf
       ``clknet_leaf_113_clk`` of the ungated tree; ``equiv`` on
       ``signoff/metal_eco.toml``
   * - W2
     - Hold at FF was 6.8 ps against the 5.5 ps kept. A new clock pin and up
       to 20 um of wire make a leaf later at every sink, and the stock delay
       cells are barred by the flow's dont-use list, so nothing could mend
       hold after a change.
     - medium
     - Each cluster holds a ``HB1xp67`` hold buffer, freed for the spares
       alone. The stage takes, among the legal leaves, the one with the most
       hold slack, and records hold over its sinks before and after.
     - Metal-only change record: leaf hold 19.7 ps before and 19.5 ps after
       at FF; sign-off hold at FF on the change's configuration
   * - W3
     - About 800 spares with constant, unread outputs meet the logic checks;
       the frozen check counts every cell with a clock pin as a sink of the
       tree, and the equivalence checker may refuse unread cells.
     - low
     - ``structure`` needs no entry for tied spares. ``clock_tree`` excepts
       ``spare_*_dff_*`` with its reason in ``signoff/frozen.toml``. The
       equivalence checker needed no setting (``tools/README.rst``).
     - ``structure``, ``frozen`` and ``equiv`` in ``make signoff``; CI's
       equivalence proof of the final netlist (equivalent)
   * - W4
     - The Makefile takes back every ``eco/*.patch`` from the tracked RTL with
       ``patch -R`` when a change by ECO is next made. The proof's change is
       never in ``rtl/``, so that reverse would fail or change the RTL.
     - medium
     - The proof's patches stand in ``eco/proof/``, out of that list, and
       ``eco/README.rst`` says so.
     - ``make eco-start`` unchanged (Release 1.4 record)
   * - W5
     - The spares stage had no run-time bound, and CI already took 45.7 min
       against its aim of 30. About 800 tie nets routed on the whole block
       could cost a plain detailed route at every CI run.
     - medium
     - A budget of 3 minutes for the stage, tie cells inside each cluster so
       that tie nets stay short, one incremental route of the tie nets only.
     - spares stage log (20 s, plan 7 s) and the CI time in the Release 1.4
       record
   * - W6
     - The cone builder of release 1.1 stops when the two syntheses hold
       different registers, and a cone that reads the new bit has no
       counterpart. A whole synthesis restricted to the spare kinds would
       match no old cone, so every cone would be copied back to registers.
     - high
     - Each added register is paired with a chosen spare flop as part of the
       boundary. Cones come from the ordinary synthesis, and only the copied
       gates are mapped onto the spare kinds.
     - Metal-only change record: pairing, 9 cells copied, 25 spare gates
   * - W7
     - A used spare flop would leave the block without full scan, and no
       check would see it: the floorplan check counts unchained flops on the
       placed DEF, ``check-scan`` shifts the committed chain table, and
       ``check-reset-x`` reads ``rtl/`` alone.
     - medium
     - The used spare is stitched into the nearest chain link in metal with a
       new chain table. The proof runs ``check-scan`` with it and
       ``check-reset-x`` on the patched copy, whose bench reads STATUS after
       reset, with a selftest that takes the new reset out. The integration
       notes state that idle spares are outside the chains.
     - Metal-only change record: ``scan`` (chain 6 of 926 flops),
       ``reset-x`` and ``reset-x-selftest``
   * - W8
     - For an ungated bit the candidate leaves span the whole core, so the
       stage could run a clock stub across the die whose slew and skew to
       the new register's neighbours nothing judges.
     - medium
     - Candidates lie within 20 um of the spare. Among them, leaves whose
       clock arrives within 10 ps at FF of the mean arrival at the registers
       that the new one reads and feeds are kept, and the new register's
       setup, hold and clock slew are reported and judged by sign-off.
     - Metal-only change record; sign-off timing and slew on the change's
       configuration
   * - W9
     - The builder reuses a layout net by name and stepped behind a buffer
       only for inputs. After the port_buffers stage the nets of
       ``td_ready``, ``eq_valid`` and three ``sym_x_i`` bits hold only the port
       and its buffer, so a gate of a change could land there and bring back
       the setup difference of release 1.3, and the proof ran no views check.
     - medium
     - A read of a buffered output is taken on the driver's side of its
       buffer. The proof runs ``make views`` and ``make views-check``.
     - Metal-only change record: ``views`` check of the changed layout
   * - C1
     - The SRAM branch arrives at 124 ps at SS and 74.6 ps at FF. With the
       registers about 60 ps earlier at SS (38 ps at FF) the macros lead the
       registers that drive them by 17 to 35 ps at FF against the 63 ps that
       their input hold needs, and about 800 SRAM inputs fail hold or take
       buffers on the 64-bit buses.
     - high
     - The macro gates hang on a macro trunk built after the register tree.
       The registers that drive an SRAM input and lead it by less than 67 ps
       at the tree stage are clocked later from leaves of their own (BUFx4f),
       in up to three rounds, before hold is repaired; their setup into the
       SRAMs has over 400 ps to spare. The register tree did not come out
       earlier, so the shortfall was smaller than feared: 482 registers behind
       38 lead leaves, least lead 62.1 ps against 63 (release 1.4: 50.1 ps).
     - the tree stage's macro report before and after the lead leaves; ``make
       clock-check`` (macro lead); sign-off hold at FF in both modes
   * - C2
     - A skew bound for each tap balances each region only against itself.
       Regions differ in register count and the update lanes' gates lie in
       one region while their registers span two, so one extra buffer level
       (15 to 20 ps at SS) breaks the 18.8 ps skew and the 11.2 ps
       port-register spread, and short paths and scan links across regions
       lose hold at FF.
     - high
     - The tree builder builds the whole tree below the taps in one run with
       the trunk held, so every branch is balanced against the others; the
       update lanes' gates are taps of their own; the taps are then padded to
       the latest one. The skew (32.0 ps) and the spread (31.1 ps) stay above
       the aims, set inside the taps and by the flops' sizing after the tree;
       the aims stand open.
     - ``make clock-check`` (skew, spread); the tree stage's ``trunk_arms.txt``;
       sign-off clocks and hold
   * - C3
     - The die centre lies in the 2.16 um gap between two history macros,
       inside their halos. The nearest legal site is 16.5 um west, so a
       centre branch point's arms become 14 and 47 um, and nothing lengthens
       the shorter arm.
     - medium
     - Branch buffers that fall on a keep-out are moved to the nearest point
       outside every keep-out (``free_point``), and arms are matched in delay
       by the pads and sizes of the tap balance, not in length. A centre
       buffer was tried and left out: it made every arm 20 ps longer.
     - the tree stage's report of each arm's delay and each tap's mean
   * - C4
     - The recover stage takes every LVT cell whose outputs have slack, and
       tied spares read unlimited slack, so about 800 spares would go to RVT
       and a change in metal alone would miss setup. The stitch takes every
       cell with a scan input, so spare flops with tied clocks would break
       shift.
     - high
     - The spares are placed after the stitch as fixed cells, and left out by
       name from the stitch, the recover stage and, by dont_touch on the
       gates and tie nets, every repair. The spare check also checks each
       spare's threshold.
     - ``make spare-check`` and its selftest on a copy of the final DEF with
       one spare moved to RVT; ``make check-scan``
   * - C5
     - The mean arrival at the port registers moves by about 60 ps. A top
       balanced to release 1.4 sees the block's outputs about 40 ps early at
       the transform block's hold, and its inputs lose about 65 ps.
     - medium
     - Release 1.5 is handed over as a clock change: the views and the
       integration notes give the new insertion delays and mean arrivals
       against release 1.4, and the top balances again and takes the port
       timing from the 1.5 views. The mean arrival moved by 13.0 ps at SS
       and 7.0 ps at FF, later, not earlier.
     - ``make views-check``; integration notes, Release 1.5
   * - K1
     - The builder's tree cannot come back to release 1.4's figures in the
       release 1.5 flow by the spares alone. With release 1.4's settings on
       the release 1.5 placement it read a macro lead of 56.5 ps, 2,000 hold
       buffers and 131.64 mW; the release 1.5 flow also gives lead leaves to
       SRAM-driving registers short of 67 ps, which set sign-off's skew
       between joined registers at 54.6 ps, and the eco stage mends every end
       under 10 ps in both modes.
     - high
     - Both SRAM methods are built on the same placement and tree, hold
       buffers on the macro inputs (release 1.4) and lead leaves (release
       1.5), and the one with fewer hold buffers in all is released; hold
       buffers are counted by stage and by where they stand
       (``flow/hold_buffers.py``); skew is also reported with the SRAM drivers
       apart; the hold-buffer bar is release 1.4's 1,570 with the eco stage's
       additions counted apart. No SRAM input needed a hold buffer: on the
       released tree the hold repair alone gave 2,062 hold buffers in all
       against 2,336 with 12 lead leaves, which also drew 0.73 mW more and
       missed the power goal; the three tree attempts left the bars of
       skew, spread and hold buffers missed (pending list).
     - release 1.6 comparison table (Release 1.6 record); clock tree record of
       release 1.6; ``make clock-check``; sign-off clocks and hold at FF
   * - K2
     - A shorter register tree takes away the SRAM lead. The SRAMs are
       clocked at 78 to 91 ps at FF through the pin buffer, the sram branch
       and their gates, and the registers that drive their inputs must follow
       by 63 ps; early FF is about 0.52 of late SS, so a tree whose latest
       register reaches about 250 ps at SS leaves the 768 driving registers
       up to about 37 ps short.
     - medium
     - The specification derives the earliest SRAM clock at FF and the floor
       that it sets on the driving registers' arrival, and closes the
       insertion aim of release 1.5 by that derivation; no shorter tree is
       tried.
     - specification, Clock tree; the pending list's ``clock`` row now names
       the release 1.6 bars

Tags, ages and counts
---------------------

The fault of T1 is a 4-bit age compared modulo 16 while its wait had no
bound. The RTL (with the stale-wait change of release 1.1) and the model were
read for every tag, age, index, pointer and count of that kind. Each one
either cannot wrap or wraps only where its wait is bounded.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - register (unit)
     - width
     - bound, or test
   * - age of word 0 at admission, ``word_young`` (``u_ebin_in``)
     - 4 bits, modulo 16
     - The transform block delivers word 0 before slot 0 of block n + 4 and
       never after slot 127 of block n + 16 (interface document, Error
       blocks). Ages 0 and 4 to 15 are dropped: bench run
       ``test=admission`` and case ``late_errors``.
   * - age of the waiting block, ``wait_block`` and ``wait_old``
       (``u_update_ctrl``)
     - 4 bits, modulo 16
     - The block is dropped in the first slot of age 4, so the difference
       never passes 4 while ``wait_valid`` is high: case ``stale_wait``.
   * - history storage and rotation store, block tag bits 1:0
       (``hist_valid`` and ``rot_slot`` in ``u_update_ctrl``, ``tag_hold``
       in ``u_phase_diff``)
     - 2 bits, modulo 4
     - A block is admitted at age 1 to 3, dropped while waiting at age 4,
       and stopped by the lag limit while running, so every read comes at
       least 12 slots ahead of block n + 4's write. The model asserts this
       on every run.
   * - slot index (``u_bin_in``) and error word index (``u_ebin_in``)
     - 7 bits, modulo 128
     - The wrap is the block boundary. Each index is compared only with
       constants and, in the overtaking check, an odd word with the running
       bin of the same block. ``bin_last`` and ``ebin_last`` are counted, not
       used: bench run ``test=framing``.
   * - ``lag`` (``u_update_ctrl``)
     - 7 bits
     - Loaded with the start slot index (at most 115) and counted only in
       slots without a step. The update stops once it exceeds 115, so it
       never passes 116: case ``late_errors``.
   * - ``run_bin`` and ``bin_up`` (``u_update_ctrl``)
     - 7 bits
     - The update ends after bin 127. ``bin_up`` wraps to 0 only in the cycle
       after the last step, when no update runs and its compares are not
       used: case ``workload``.
   * - ``since_step`` (``u_update_ctrl``)
     - 5 bits
     - Stops at 16, so the restart gap (8) and ``busy`` never see a wrap:
       cases ``late_errors`` and ``commands``.
   * - ``held_count`` (``u_update_ctrl``)
     - 8 bits
     - Loaded with a held word's index plus one (1 to 128) and never counted
       on, so it cannot wrap.
   * - ``init_addr`` (``u_update_ctrl``)
     - 7 bits
     - One pass from 0 to 127 after reset.
   * - credits of the ``eq_`` queue (``u_bin_in``), and of the ``err_`` and
       ``sym_`` queues (``u_td_ctrl``)
     - 5 and 4 bits
     - A credit is taken at acceptance and returned at the pop, and the
       ready falls when the next count would be 0. Each count stays between
       0 and the queue depth (16, 8 and 8): bench run ``test=random``.
   * - ``write_pointer``, ``read_select`` and ``count`` (``u_eq_fifo``,
       ``u_err_fifo``, ``u_sym_fifo``)
     - 4 or 3 bits, one-hot
     - The pointer wraps at the entry count (15 or 7) by compare. The
       credits keep at most the depth in flight and the output register
       holds one, so ``count`` never exceeds the entries: bench run
       ``test=random``.
   * - ``DROPPED_BLOCKS`` and the other counters (``u_packet``)
     - 16 bits
     - Saturating, and not compared. No test reaches the limit.
   * - ``theta``, ``freq`` and the sample hold registers (``u_cr_x``,
       ``u_cr_y``)
     - 24 bits
     - ``theta`` is a phase, so its wrap is the arithmetic. ``freq``
       saturates: case ``saturation``. A held sample must last three cycles,
       which the sample spacing of ``td_ready`` gives: bench run
       ``test=bursts``.

No second fault of this class was found. The step, response and output
pipelines, the gain delay and the reset tree are shift registers of fixed
length and hold no count.
