Clock tree of release 1.6
=========================

Release 1.6 restores the tree builder's own tree, with the settings of
release 1.4, in the flow of release 1.5 (release 1.4 floorplan, output
buffers at detailed placement, fixed spare clusters before the tree, the eco
stage in sign-off's frame). The designed trunk of release 1.5 has left the
flow; its attempts are in the clock tree record of release 1.5. All runs
below start from the same placement, the spares stage's database of the
release 1.5 flow (spares DEF md5 998c845b). Figures on the routed layout are
the project's clock report (``make clock-report``, SS late unless stated)
and sign-off's checks of that layout; power and paths through the SRAMs are
estimates (typical-only SRAM views).

The spares and the tree builder
-------------------------------

With release 1.4's settings (a BUFx16f root, BUFx12f, BUFx8 and BUFx4f,
``-max_skew`` 25 ps, leaf clusters of up to 40 sinks) the builder built
1,076 buffers on the spares stage's database and 689 on the same database
with the spares taken out. Trials of the builder alone on that database,
each changing only what the builder was told of the spares:

.. list-table::
   :header-rows: 1

   * - spares while the tree is built
     - buffers
     - leaf buffers
     - latency at CTS (builder's estimate)
     - largest slew at a register
   * - 882 fixed (FIRM), as the spares stage leaves them
     - 1,076
     - 908
     - 256.6 to 268.5 ps
     - 34.3 ps
   * - taken out of the database
     - 689
     - 583
     - 266.7 to 283.2 ps
     - 40.8 ps
   * - placed (PLACED), dont_touch kept
     - 689
     - 583
     - 266.7 to 283.2 ps
     - 40.8 ps
   * - fixed, dont_touch released
     - 1,076
     - 908
     - 256.6 to 268.5 ps
     - 34.3 ps
   * - only the 63 spare flops fixed
     - 717
     - 560
     - 305.0 to 319.5 ps
     - 40.7 ps
   * - every spare fixed but the flops
     - 1,077
     - 907
     - 280.4 to 300.5 ps
     - 34.3 ps
   * - only one kind fixed, each of the 11 kinds in turn
     - 688 or 689
     - 537 or 583
     - 262.4 to 283.2 ps
     - 40.6 to 40.8 ps
   * - only cluster 5 fixed (14 cells at 54.8, 22.3 um)
     - 1,009
     - 810
     - 263.4 to 277.6 ps
     - 34.3 ps
   * - only clusters 0 to 3, 4, 6 or 7 fixed
     - 688 or 689
     - 537 or 583
     - 262.4 to 283.2 ps
     - 40.6 to 40.8 ps
   * - only clusters 0 to 7, 0 to 31, 0 to 47 fixed
     - 1,068, 762, 1,057
     - 898, 631, 909
     - 253.4 to 302.0 ps
     - 34.3 to 41.0 ps

The cause is the builder's judgement of the room in the rows, which it takes
from the cells that it may not move. Its leaves aim at a slew of 32.6 ps at
the registers "where the rows have room" and are eased elsewhere. With the
fixed spares it kept the sharp aim almost everywhere: 890 leaf nets of 17
sinks at the median (10% of them under 8, 10% over 23) and 11.0 um across,
224 of them on BUFx4f, and it reported the tree as deep and joined far cells
in twos to fours. With the spares movable it eased the aim: 568 leaf nets of
28 sinks at the median, 15.6 um across, 22 on BUFx4f. Which fixed cells turn
the judgement is not a matter of their count or kind: cluster 5 alone (two
NAND2, two NOR2, two inverters, a BUFx4f, AOI21, OAI21, XOR2, a flop, a hold
buffer and the two tie cells, beside the write gate of ``u_tapu_y``) turns
it, clusters 0 to 3 do not, and clusters 0 to 31 give a third tree again.
Pinning the aim with ``-max_slew`` 38, 40 or 42 ps gave 920 to 1,005 buffers
with or without the spares, so the aim is not a plain slew limit and was not
pinned.

Mend: the tree stage gives the builder the spares as placed cells while it
builds and puts each back where the spares stage placed it, fixed, before
anything is legalized; detailed placement then moves the tree's cells off
them. The builder moved 10 of the 882 spares, which went back. The spares
stay placed by the flow, fixed, LVT, outside the chains and within 20 um of
every cell (``make spare-check``). Buffer count after the mend: 689 by the
builder, 691 with the sram branch (release 1.4: 690).

The same builder on release 1.4's own placement builds 688 buffers, with
registers at 247.7 to 265.6 ps (path depth 7 to 8); on the release 1.5
flow's placement without spares it builds 689, at 266.7 to 283.2 ps (depth
7 to 9). The two placements differ in 71,282 cell positions, since the
output buffers at detailed placement changed the repairs before it.

Routed attempts
---------------

Each attempt was placed, built, routed and run through the eco stage from the
spares stage's database; sign-off's checks of slack, power and clocks were
run on the first and third (the second was dropped at its clock report).

1. The builder's tree as above, with the spares given as placed cells, the
   sram gates on a BUFx12f a half after the root buffer, and the tree stage's
   repairs on the placement's estimate, as in release 1.4.
2. As 1, and the tree stage then sized each cell of the tree, from the root
   down, whose registers' mean arrival lay more than 2 ps from the mean of all
   registers, timed on the wires of a global route, and repaired on those
   wires. Cause addressed: on the routed layout of attempt 1 the leaves'
   mean arrivals spread from 279 to 303 ps while the registers of one leaf
   lay within 4.2 ps (90% within 2.1 ps); the three gated stages of
   ``u_ebin_in``'s pipeline sat at 290.5, 284.4 and 300.1 ps, and 309 of the
   hold buffers stood on the inputs of its second and third stages (117 at
   release 1.4). The global route's wires tracked the routed and extracted
   arrivals within 1.7 ps (one deviation), the placement's estimate within
   3.1 ps, with a mean offset of 14.4 and 18.3 ps. The stage sized 260
   cells.
3. As 1, and the eco stage sizes the tree's cells in the same way on the
   extracted wires before its repair (``ECO_CLOCK_BALANCE_BAND`` 2 ps), since
   attempt 2 showed that the repairs and the threshold recovery after the
   tree stage move the leaves again. It sized 290 cells (BUFx8 to BUFx10 53
   times, BUFx8 to BUFx6f 42, ICGx2 to ICGx3 40, BUFx12f to BUFx16f 40); the
   repair then resized 1,164 cells and added 191, and 4,241 nets were routed
   again.

.. list-table::
   :header-rows: 1

   * - attempt
     - clock buffers
     - registers at SS, late
     - skew over the registers (apart from the 768 sram drivers)
     - port-register spread
     - sign-off's skew between joined registers; port registers from the mean
     - hold buffers: before the eco stage, eco stage
     - setup at SS, hold at FF (sign-off)
     - power, clock (sign-off)
   * - release 1.4 (signed off)
     - 690
     - 261.9 to 283.4 ps
     - 21.5 ps
     - 10.1 ps
     - 18.8 ps; not recorded
     - 1,565, 5
     - +9.7, +6.3 ps
     - 130.45, 8.20 mW
   * - release 1.5 (signed off)
     - 815
     - 263.2 to 295.3 ps (to 322.5 with 482 lead registers)
     - 32.1 ps
     - 31.1 ps
     - 54.6 ps; 19.1 ps
     - 2,436, 182
     - +9.7, +9.0 ps
     - 130.35, 8.09 mW
   * - 1
     - 691
     - 278.8 to 303.7 ps
     - 24.9 ps (24.9)
     - 19.9 ps
     - 21.0 ps; 9.3 ps
     - 1,871, 169
     - +10.0, +5.9 ps
     - 130.19, 7.80 mW
   * - 2
     - 691
     - 280.1 to 305.2 ps
     - 25.0 ps (25.0)
     - 19.3 ps
     - not run
     - 1,920, 136
     - not run
     - not run
   * - 3 (released)
     - 691
     - 283.6 to 308.5 ps
     - 24.9 ps (22.1)
     - 11.5 ps
     - 22.9 ps; 7.0 ps
     - 1,871, 191
     - +12.9, +8.1 ps
     - 130.47, 7.97 mW

Attempt 3 is released: it meets every goal of release 1.5, brings the port
registers within 11.5 ps (sign-off: within 7.0 ps of their mean), which the
top's budgets feel, and keeps 8.1 ps of hold at FF where attempt 1 kept 5.9
against the 5.5 promised to the top. Attempt 1 has 22 fewer hold buffers,
0.28 mW less and 1.9 ps less skew between joined registers.

None of the three meets release 1.4's skew (21.5 ps), sign-off's skew
between joined registers (18.8 ps) or its hold-buffer count (1,570 before
the eco stage); attempt 3 misses the port-register spread by 0.3 ps. They
stand open with these best figures in the pending list. The causes, as far
as the runs show them: the builder's tree on this placement has one buffer
level more on some paths than on release 1.4's (path depth 7 to 9 against 7
to 8) and reaches the registers about 19 ps later; the skew over all
registers is set by single registers at the ends of leaves that the sizing
cannot reach, and the eco stage's repair resizes flops and moves the leaves
again after the sizing; and the hold buffers are put in at the tree stage
(1,707 against 1,395 at release 1.4), on the placement's estimate of the
clock, which misses the routed arrivals by 13 to 23 ps from leaf to leaf.
Attempt 2, which balanced and repaired the tree stage on the global route's
wires, left the routed skew at 25.0 ps and added 49 more hold buffers before
the eco stage.

The SRAM inputs' hold, both ways
--------------------------------

Both methods were built on the placement and tree of attempt 1 and again on
those of attempt 3 (``CLOCK_SRAM_HOLD``). The lead leaves of release 1.5
clock the drivers of the SRAM inputs that lead their SRAM by less than 67 ps
at the tree stage later, from a BUFx4f of their own.

.. list-table::
   :header-rows: 1

   * - tree, SRAM hold
     - lead leaves, lead registers
     - hold buffers: tree stage, global route stage, eco stage, in all
     - on SRAM inputs, on lead registers' inputs, elsewhere
     - least SRAM lead at FF
     - skew (apart from the sram drivers), sign-off's joined skew
     - power, clock (sign-off)
   * - 1, hold buffers (release 1.4's way)
     - 0, 0
     - 1,707, 164, 169, 2,040
     - 0, 0, 2,040
     - 60.7 ps
     - 24.9 (24.9), 21.0 ps
     - 130.19, 7.80 mW
   * - 1, lead leaves (release 1.5's way)
     - 12, 193
     - 1,918, 223, 145, 2,286
     - 0, 149, 2,137
     - 65.9 ps
     - 50.0 (24.6), 47.6 ps
     - 130.87, 7.87 mW
   * - 3, hold buffers (released)
     - 0, 0
     - 1,707, 164, 191, 2,062
     - 0, 0, 2,062
     - 62.1 ps
     - 24.9 (22.1), 22.9 ps
     - 130.47, 7.97 mW
   * - 3, lead leaves
     - 12, 193
     - 1,918, 223, 195, 2,336
     - 0, 149, 2,187
     - 65.9 ps
     - 31.7 (20.7), 30.2 ps
     - 131.20, 8.08 mW (over the 130.9 mW goal)

On both trees no SRAM input needed a hold buffer: the SRAMs are clocked at
78.5 to 90.5 ps at FF and the least lead of their drivers is 60.7 to 62.1
ps, and the data paths add the rest of the 63 ps. The lead leaves clock 193
registers up to 30 ps late, which moved 149 hold buffers onto their own
inputs and took 246 to 274 more in all, and 0.69 mW more on attempt 1 and
0.73 mW more on attempt 3, which puts that one over the power goal.
Release 1.6 therefore meets the SRAM inputs' hold with the hold repair, as
release 1.4 did. The tree stage counts are those of the tree stage's
database against detailed placement's (whose 32 hold buffers the tree
stage's repair took out); ``flow/hold_buffers.py`` counts them from each
stage's DEF.
