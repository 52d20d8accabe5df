Designed clock tree of release 1.5
==================================

Release 1.5 builds the register tree from a trunk of its own
(``flow/clock_trunk.tcl``): two BUFx16f at the clock pin, one a half, whose
arms on M6 and M7 (double width and spacing) reach a BUFx16f tap at the centre
of the sinks of each register region, and the two update-lane clock gates,
each with 1,757 registers, hung on the arms as taps of their own. The tree
builder then builds the whole tree below the taps in one run, with the trunk
held by dont_touch, and the taps are padded to the latest one. All runs below
start from the same placement (release 1.4 floorplan, output buffers at
placement, 63 fixed spare clusters). Figures are on the routed and extracted
layout: the project's clock report (``make clock-report``) and sign-off's
power on the workload (estimates, typical-only SRAM views).

Trials at the clock tree stage
------------------------------

Judged on the wire estimate at SS (late, derates included), against 280.7 to
299.5 ps for the builder's tree of release 1.4 on its own placement:

- Trees built net by net below the taps (``-clk_nets``), first behind the
  gates and then from the taps: 990 buffers and 15.3 mW of clock power at
  SS against 11.4 mW, since every gate's net got a root buffer of its own.
- One clock a tap while the builder ran: 929 to 971 buffers, and each tap
  balanced against itself only (234 to 295 ps).
- A centre buffer between the pin and the arms: 20 ps later than arms driven
  from the pin, because the trunk's wires are short against a buffer stage
  at SS (about 30 ps).
- The builder below a dont_touch trunk in one run: 646 to 830 buffers and
  the whole tree balanced as one, so this was kept. With the clock port's net
  left free the builder delayed one root to meet the other, and balanced the
  macro gates with the registers (macros at 118 to 126 ps at FF), so the port
  net is held too and the macro trunk is built after the tree.
- ``repair_clock_tree`` after the builder: its round was undone (skew 52.9
  ps). ``-max_skew`` of 10 ps gave the same tree as 25 ps.

Routed attempts
---------------

.. list-table::
   :header-rows: 1

   * - tree
     - clock buffers
     - registers at SS, late (ps)
     - skew (ps)
     - port spread (ps)
     - macro lead (ps)
     - hold buffers
     - power (mW), clock
   * - release 1.4, builder (signed off)
     - 690
     - 261.9 to 283.4
     - 21.5
     - 10.1
     - 50.1
     - 1,570
     - 130.45, 8.20
   * - builder, release 1.4 settings, this placement
     - 1,078
     - 267.3 to 289.3
     - 22.0
     - 15.9
     - 56.5
     - 2,000
     - 131.64, 8.98
   * - 1: leaves of 64 on BUFx12f, lead leaves on BUFx12f
     - 726
     - 251.4 to 282.5 (768 lead registers to 312.1)
     - 31.1
     - 17.3
     - 58.8
     - 2,564
     - 131.91, 8.95
   * - 2: leaves of 48 on BUFx12f, lead leaves on BUFx4f
     - 820
     - 244.6 to 283.3 (to 325.5)
     - 38.7
     - 25.3
     - 62.1
     - 3,188
     - 132.78, 9.40
   * - 3: leaves of 48 on BUFx8, lead leaves on BUFx4f (released)
     - 815
     - 263.2 to 295.3 (482 lead registers)
     - 32.0
     - 31.1
     - 62.1
     - 2,533
     - 130.33, 8.09
   * - 4: as 1 without lead leaves
     - 659
     - 252.4 to 285.8
     - 33.5
     - 18.4
     - 47.1
     - 2,063
     - 130.87, 8.42
   * - 5: leaves of 64 on BUFx8, lead leaves on BUFx4f
     - 796
     - 241.8 to 279.9 (to 325.5)
     - 38.1
     - 25.8
     - 60.2
     - 3,283
     - 131.04, 8.10

Attempt 3 is the only one that meets the power goal with margin, so it is
released. The builder's own tree on this placement misses the goal by 0.7
mW: with the spares fixed before the tree it built 1,078 buffers where it had
built 689 on the same placement without them. Against attempt 1, attempt 3
has more leaves (653 BUFx8 against 452 BUFx12f, 6.21 and 6.05 mW) but 113
buffers above them against 194 (1.00 and 1.58 mW), lead leaves of 0.21 mW
against 0.64, and 0.69 mW less in the flops (24.91 mW, release 1.4: 25.27).
The last was not traced to a cause; the sizes of the flops differ little.

No attempt reaches the aims. The trunk delivers each tap's input at 67 to
140 ps at SS, close to the estimate of its derivation (Specification, Clock
tree), and the builder then takes 140 to 170 ps below a tap of 1,500 to
5,200 sinks, against 120 ps below its third level at release 1.4. The
latest registers are those behind the gates of the north-west tap (the
output FIFO entries and the packet handler's stages), whose subtrees the
builder makes deepest. The skew is set inside the taps (16 to 28 ps on the
estimate) and by the taps' means after the repairs, which move by up to 10
ps at SS once the flops are sized. The macro lead is set by the macro
branch, which clocks the SRAMs at 82 to 94 ps at FF; lead leaves bring the
drivers of the SRAM inputs to 62.1 ps at least, against 63, and each BUFx4f
lead leaf clocks its registers 30 to 50 ps late at SS, which costs hold
buffers on their inputs.

Sign-off of attempt 3 read setup +9.66 ps, hold +8.15 ps, the clocks check
passed (slew 39.1 ps, port registers within 19.1 ps) and 130.33 mW.
Attempt 5 missed the power goal with 750 more hold buffers than attempt 3,
most of them on the inputs of its 768 lead registers.
