Jiangsu-FDE
===========

Jiangsu-FDE is the frequency-domain equalizer of one 500 MHz co-channel
dual-polarized E-band carrier: a 2x2 matrix of complex taps per bin, adapted by
block LMS, with cross-polar cancellation that follows the phase difference of
the two polarizations' carrier loops, and 1024-QAM decision-directed carrier
recovery of each polarization. It is one flat ASAP7 macro, `fde`, clocked at
1.5 GHz, with ten SRAMs. Release 1.7 is the layout of release 1.6 (the tree
builder's clock tree on the release 1.4 floorplan) with `scan_en` timed in scan
shift, which three hold buffers on its path to two scan flops meet. Release 1.7
is commit ded1f7c and is **signed off**: from a new checkout `make signoff`
rebuilt it, checked the floorplan against release 1.4 by its md5, and the whole
sign-off ended `SIGNOFF PASS` (30 passed, with the power goal, the frozen check
and the record judged), as did `--release`
([runs/release_1_7.rst](runs/release_1_7.rst)). Its clock tree misses three of
release 1.4's clock figures and the port-register spread by 0.2 ps after three
attempts, which stand open below. The change in metal alone is proved on it
([runs/metal_eco_proof.rst](runs/metal_eco_proof.rst)). Figures that rest on
the typical-only SRAM views (timing of paths through the SRAMs, power and
static drop) are estimates.

![routed layout](runs/fde_routed.png) ![clock tree: the nets above the leaves in yellow](runs/fde_clock_tree.png)

Targets and results
-------------------

All figures come from the whole sign-off of the release 1.7 layout and the
project's own checks of release 1.7, commit ded1f7c (the sign-off run that
recorded `runs/signoff.csv`, final DEF md5 7031bcce, which `make signoff` from
a new checkout rebuilt byte for byte,
[runs/release_1_7.rst](runs/release_1_7.rst)); earlier releases' are in their
own records. The pictures are drawn from that layout's final DEF: the routed
layout, and the clock tree with the nets above the leaves highlighted over the
dim rest of the tree.

| target | limit | measured | checked by |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C | 667 ps | setup slack +13.0 ps (func, SS), hold +8.3 ps (FF) | sign-off slack |
| hold kept for the top | 5.5 ps at FF at every end | +8.3 ps | sign-off slack |
| scan shift | 5 ns, `scan_en` with 40% of the period | setup +541 ps (`scan_en` to the last scan flop, SS), hold +8.3 ps (FF), +13.2 ps on `scan_en` (TT) | sign-off slack |
| uncertainty, derates | 20 ps setup, 8 ps hold, 5% OCV, 10% on SRAMs | as stated in the SDC of each mode | sign-off sdc |
| I/O budgets | 40% transform streams, 50% `sym_` | as stated, from the mean clock arrival (270.6 ps at SS; release 1.5: 263.5, 1.4: 250.5); the 521 port registers within 7.0 ps of it, and in shift, where `scan_en` reaches every register, all within 16.6 ps | sign-off sdc, clocks |
| throughput | 128 cycles a block | 128 | bench, `cycles_per_block` |
| carrier loop | at most 13 cycles | 10 (RTL and final netlist) | bench, `make check-latency` |
| sample to error | at most 10 cycles | 9 (RTL and final netlist) | bench, `make check-latency` |
| outline | near 1.5:1, long edges west and east | core 122.418 x 183.600 um (1.50), die 126.738 x 187.920 um, 23,817 um2 (goal at most 23,817), frozen since release 1.0 | floorplan check, sign-off goals and frozen |
| utilization | 66% | 66.0% at the floorplan, 68.4% after routing with the spares, clock tree and repair | floorplan check, sign-off placement |
| routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, straps on M9 | sign-off routing |
| static drop | 3% per rail, 4 mW an SRAM, of which the block keeps 2.4% | 2.25% at the modem's feed lines, estimate; the top may spend 0.6% | sign-off ir |
| power on the workload | at most 130.9 mW (release 1.2: 10% below release 1.1's 145.4) | 130.47 mW (estimate), of which the clock tree 7.97 mW | sign-off power and goals |
| leakage at SS | at most 2.23 mW (release 1.2: 25% below release 1.1's 2.97) | 2.19 mW, and 1.37 mW at FF (estimates) | `checks/leakage.py` on the final report |
| SLVT share | at most 32% of cells | 7.9% | `checks/vt_share.py` |
| lane register fanout | at most 24 | 21 | `checks/fanout.py` |
| cells | about 82,000 placed | 82,142 placed with 882 spares, 76,194 synthesized (at most 123,000 allowed) | sign-off placement, size |
| spare cells | each kind within 20 um of every cell, about 1% of the cells, LVT, outside the chains | 63 clusters, 882 spares (1.07%), worst 19.9 um, all LVT, placed before the tree as fixed cells | `make spare-check` |
| frozen floorplan | outline, pins, pin order and M8 to M9 grid of release 1.4 | kept; the pdn stage's DEF equals release 1.4's by md5 | sign-off frozen, own check `release-1.4` |
| clock tree (release 1.4's figures as bars) | skew over the registers at most 21.5 ps, sign-off's skew between joined registers at most 18.8 ps, port-register spread at most 11.2 ps, at most 1,570 hold buffers before the eco stage | 24.9 ps, 22.9 ps, 11.4 ps, 1,871 (and 194 from the eco stage); open after three attempts. Insertion stays where the SRAM clocks put it (release 1.5 aims closed by the specification's derivation) | `make clock-check`, sign-off clocks |
| change in metal alone | base layers kept, equal to the patched RTL, timing, DRC and LVS | the release 1.4 patch made again on release 1.7: one spare flop and 25 spare gates placed and routed, nothing else moved; the stage's own check passed (setup +4.7 ps), its sign-off on its own configuration passed 21 checks (setup +12.9 ps, hold +8.3 ps), and its scan, reset and views checks passed | `make metal-eco`, `make metal-eco-signoff`, `make metal-eco-checks` |
| scan | full scan, 16 chains | 16 chains of 925 or 926 flops, shifted through | `make check-scan` |
| hand-off views | Liberty at SS and FF, LEF, netlist, SPEF, SDC, GDS, spare and clock-leaf tables | every port arc of the models within 1.56 ps of the block, 5 ps allowed | `make views-check` |
| DRC, LVS, routing | clean | 0 markers beyond the stock rules, LVS and routing clean | sign-off drc, lvs, routing |

Closed: every target above at sign-off, except the clock tree's bars.
Coverage by the design's own bench is 100.0% of lines and 99.8% of branches,
and the mutants are caught 29 of 30 over all modules and 19 of 20 in control
logic (18 of 20 at the release bars, which count the design's own bench
alone). Release 1.7 keeps the outline, ports, pins, pin order and M8 to M9
grid of release 1.4, as sign-off's frozen check judged, and the placement and
clock tree of release 1.6 ([runs/clock_tree_1_6.rst](runs/clock_tree_1_6.rst)).
The sticky refusal flag of `eco/proof/` was built on it from one spare flop
and spare gates with every base layer kept, and its own sign-off judged it
([runs/metal_eco_proof.rst](runs/metal_eco_proof.rst)); that change stands
only as a patch in `eco/proof/`, which `make metal-eco` applies to the
current layout outside the build and CI.

Open and weak points:

- The clock tree misses release 1.4's figures after three attempts (row
  above, and `clock` in [tb/pending](tb/pending)): skew over the registers
  24.9 ps against 21.5, sign-off's skew between joined registers 22.9
  ps against 18.8, the port registers' spread 11.4 ps against 11.2, and
  1,871 hold buffers before the eco stage against 1,570. On this
  placement the builder's tree has one level more on some paths than on
  release 1.4's and reaches the registers about 19 ps later; the hold buffers
  go in at the tree stage on the placement's estimate of the clock, which
  misses the routed arrivals by 13 to 23 ps from leaf to leaf; and the
  skew is set by single registers at the ends of leaves. Sizing the tree on
  a global route's wires at the tree stage changed nothing on the routed
  layout; sizing it on the extracted wires in the eco stage brought the port
  registers from 19.9 to 11.5 ps on release 1.6 ([runs/clock_tree_1_6.rst](runs/clock_tree_1_6.rst)).
- The fixed spares turned the builder's judgement of room: it built 1,076
  buffers with them and 689 without. The tree stage now hands the builder
  the spares as placed cells and puts them back, fixed, before legalizing.
  The builder's choice turns on single clusters (one cluster of 14 cells was
  enough), so a later change of placement can turn it again; the buffer
  count in the tree stage's log shows it.
- The eco stage's sizing of the tree (290 cells) makes its repair resize
  1,164 cells and route 4,245 nets again, where it added 169 cells and routed
  350 nets without it; the stage's own check after the route read setup +8.0
  ps and hold +8.8 ps, under the 10 ps that it aims at for hold.
- `make metal-eco` routes every net that a change touches again, whole (the
  scan-enable and reset nets among them). On release 1.6 one such net came to
  run beside the output of `u_phase_diff.delta[6]`, and the stage's own check
  stopped it with setup -1.3 ps; on release 1.7 the worst path after the
  route keeps +4.7 ps. Another change or layout can meet the same stop
  ([runs/metal_eco_proof.rst](runs/metal_eco_proof.rst)).
- The mean clock arrival at the port registers lies 7.1 ps later at SS
  than at release 1.5 (270.6 ps), so a modem top balanced to release 1.5 must
  balance its tree again and take the port timing from the release 1.7 views
  ([doc/integration.rst](doc/integration.rst), Release 1.6).
- The eco stage's hold margin is 8.0 ps, not under 7.0: the 5.5 ps kept for
  the top and 2.5 ps for the stage's extraction, which read ends up to 2.45
  ps above sign-off on release 1.4 ([runs/eco_port_budgets.rst](runs/eco_port_budgets.rst)).
  The register that the port budgets count from is nearly a random draw
  among the 500 within 0.1 ps of the mean, and a change in metal alone moved
  the ports' hold by 1.0 ps that way.
- The power goal is met by 0.43 mW. Hold buffers stand at 2,065
  (release 1.4: 1,570, 1.5: 2,618).
- The `scan_en` tree is built by the repair for the slew and load limits, not
  for delay: its longest path is a string of 23 cells, 2.32 ns at SS, which
  leaves 541 ps of setup slack at the 200 MHz shift clock and would not serve
  a shift clock much above 240 MHz.
- Setup at SS has about 10 ps of slack, since threshold recovery moves every
  cell with more than 10 ps to spare to a slower threshold, so a fix in metal
  alone must find its time on each path it lengthens.
- A change in metal alone is proved by its own partial sign-off and the
  project's checks of scan, reset and views. The bench, mutants and power
  are not run on it, since they describe the released function.
- Two mutants survive, and no port can show either: an inverted reset term
  in the enable of one carrier-loop stage gate, which only changes whether
  that stage loads during reset, and `u_tapf_x.read_pending` stuck at 1,
  which only changes a read-data register in cycles whose value nothing
  takes. Control mutant 92 (`tapu_rd_en` stuck at 1) is caught only by the
  extra bench that counts the macros' clock pulses, which the release bars
  leave out. The traces are in [runs/mutant_tests.rst](runs/mutant_tests.rst).
- `.ci/run` took 30 min 13 s beside `make signoff`, 13 s over its aim of 30 minutes.
- The static drop leaves the modem top 0.6% of the 3%. The worst points are
  the two error-buffer SRAMs. The feed cannot be thinned: at twice the line
  pitch the drop passes 3% ([runs/power_feed.rst](runs/power_feed.rst)).
- Utilization after routing is above the 66% at which the outline was sized,
  because of the clock tree, the hold buffers and the spares.
- Flat timing across a hierarchy does not apply, since the block is one level.
- The ECO flow, which rebuilds release 1.1 here, finds changed registers by
  simulating both syntheses on 16,384 patterns, and the equivalence checker
  did not decide an ECO layout against the RTL directly; it proves it against
  the synthesized netlist ([runs/eco_stale_wait.rst](runs/eco_stale_wait.rst)).

Releases
--------

| release | commit | change | layout | sign-off |
|---|---|---|---|---|
| 1.0 | a441dce | first sign-off | placed and routed from synthesis, final DEF md5 5614c6c8 | `make signoff` and `--release` passed from a new checkout ([runs/release_1_0.rst](runs/release_1_0.rst)) |
| 1.1 | e7e6715 | a waiting error block of input block n is stale in slot 0 of block n + 4, whether or not its word 0 is held | release 1.0 changed by ECO: 39 cells added, 14 gates removed, nothing moved, final DEF md5 1ccbcd69 | `make signoff`, `--release` and `.ci/run` passed from new checkouts ([runs/release_1_1.rst](runs/release_1_1.rst)) |
| 1.2 | 59ba6b9 | clock gates on rarely loaded registers and slower thresholds where the slack allows; no change of function | placed and routed anew on the floorplan, pins and power grid of release 1.1, which `make release-start` rebuilds and checks by its md5 | `make signoff`, `--release` and `.ci/run` from new checkouts ([runs/release_1_2.rst](runs/release_1_2.rst)) |
| 1.3 | f59b755 | a buffer of its own on each output whose net also drove a gate, so that the timing models agree with the block; a bench test of the refused-command counter; no change of function | release 1.2 with five buffers in place of fill, placement and clock tree kept, final DEF md5 fb3bdfb4 | `make signoff`, `--release` and `.ci/run` from new checkouts ([runs/release_1_3.rst](runs/release_1_3.rst)) |
| 1.4 | f8bdafb | spare cells for changes in metal alone, and a metal-only change proved on one fix; no change of function | release 1.3 with 62 spare clusters in place of fill, placement, clock tree and grid kept, final DEF md5 de0463d5 | `make signoff`, `--release` and `.ci/run` from new checkouts ([runs/release_1_4.rst](runs/release_1_4.rst)) |
| 1.5 | d771659 | a register clock tree designed from the floorplan; output buffers and spares placed by the flow; the eco stage's port budgets in sign-off's frame; no change of function | placed and routed again on the release 1.4 floorplan (md5 070e4afd), final DEF md5 c2fe4468 | `make signoff`, `--release` and `.ci/run` from new checkouts ([runs/release_1_5.rst](runs/release_1_5.rst)) |
| 1.6 | b6da371 | the tree builder's own clock tree restored in the release 1.5 flow, the fixed spares' effect on it mended, the SRAM inputs' hold met by the hold repair, the tree's cells sized on the routed wires; no change of function | placed and routed again on the release 1.4 floorplan (md5 070e4afd), final DEF md5 db1734cd | `make signoff`, `--release` and `.ci/run` from new checkouts ([runs/release_1_6.rst](runs/release_1_6.rst)) |
| 1.7 | ded1f7c | `scan_en` timed in scan shift, the planned size of 82,000 cells in the limits; no change of function | release 1.6 through the eco stage, which added three hold buffers on `scan_en`, final DEF md5 7031bcce | `make signoff`, `--release` and `.ci/run` from new checkouts ([runs/release_1_7.rst](runs/release_1_7.rst)) |

Release 1.7 changes neither the function nor the RTL, the bench or the test
cases (`git diff b6da371 -- rtl tb tests/cases` shows only the pending
list). The flow runs every stage of release 1.6 unchanged up to the eco
stage, which now reads the shift constraints without the case analysis on
`scan_en` and adds three hold buffers; the frozen check keeps the outline,
pins and upper grid of release 1.4 ([release/README.rst](release/README.rst)).
The modem top takes the new netlist, GDS, SPEF and timing models, in which
the hold arc of `scan_en` changed; the clock tree, LEF and port budgets are
those of release 1.6. Releases 1.4 to 1.6 stay buildable at their
own commits, and `make release-start` still rebuilds releases 1.0 and 1.1
from the current files.

Documents
---------

| document | contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, arithmetic, tap update rules, pipeline, sizes, memories, clocking, floorplan and power grid |
| [doc/interface.rst](doc/interface.rst) | ports, waits, latencies, reset, command words, registers, and the outcome where requests meet |
| [doc/integration.rst](doc/integration.rst) | what the modem top and the neighbours must provide: outline, pins, power feed, clock, port timing, scan and views |
| [doc/design_review.rst](doc/design_review.rst) | the review of the plan: failing cases, fixes and covering runs |
| [doc/model.rst](doc/model.rst) | the reference model and the closed-loop study |
| [eco/README.rst](eco/README.rst) | the releases' changes by ECO, changes in metal alone on the spares, the rebuilt start layout and the change stage |
| [release/README.rst](release/README.rst) | the release 1.4 floorplan as the start of the frozen check, the starts of releases 1.2 to 1.4, and release 1.1 rebuilt from a patch |
| [runs/](runs/) | the table of runs and a record of each run that decided something |

Building and testing
--------------------

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), the
sign-off command `signoff`, Verilator, Python 3 with NumPy, rsync, and the team's
synthesis, place-and-route, simulation and equivalence tools, which
[tools/README.rst](tools/README.rst) names with their versions and the step
each one runs. `build/` holds every result and can be a link to a larger disk.

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: model self-test, the project's checks on bad inputs, sign-off of the design, bench, coverage and mutants, synthesis, the reset and equivalence checks, placement with its floorplan check and the early sign-off, routing with sign-off's layout checks, equivalence of the final netlist, the leakage, scan, latency, fanout, SLVT and slack checks, and the views; ends with `N passed, N failed` |
| `make synth` | synthesis into `build/fde/synth/fde.v` |
| `make place` | floorplan, pins, macros, taps, power grid, scan, placement with a buffer of its own on each output whose net drives a gate, and the placed timing report |
| `make route` | the spares stage, the clock tree, routing, fill, the recover stage (slower thresholds where the slack allows), the eco stage with its sizing of the clock tree, the final database, netlist and GDS, and the final timing report |
| `make spare-check`, `make spare-check-selftest`, `make spare-check-vt-selftest` | every cell's distance to the nearest spare of each kind and every spare's threshold on the final DEF, and the same check on a copy with one cluster taken out and on one with a spare moved to RVT |
| `make clock-report`, `make clock-check`, `make clock-check-selftest`, `make clock-picture` | the clock tree of the final database: insertion at SS and FF, skew over all registers and apart from the SRAM drivers, port-register spread, SRAM lead, and the hold buffers by stage and by where they stand (`flow/hold_buffers.py`), judged against release 1.4's figures; the same check on a copy with one leaf buffer made weak, on its table cut short and on a hold table over the bar; and the picture of the tree |
| `make metal-eco`, `make metal-eco-signoff`, `make metal-eco-checks` | the change of `eco/proof/` made in metal alone on the final database (`build/fde/metal_eco`), its sign-off on `signoff/metal_eco.toml`, and its scan, reset and views checks with the reset check's selftest; outside CI and `make signoff`, 30 minutes in all from a new checkout |
| `make release-start` | the release 1.1 layout, rebuilt in `build/fde/start_1_1` from the tracked files with `release/1_1.patch` taken back and checked by its md5, and release 1.0 within it ([release/README.rst](release/README.rst)); `make release-patch` writes the patch again after a change, in a clone with history |
| `make power-breakdown`, `make power-leakage`, `make power-loads` | the power of a sign-off run by unit and kind, the leakage at SS and FF by kind and threshold, and the share of the workload's cycles in which each register group takes a new value, in `build/fde/power` |
| `make feed`, `make feed-sensitivity` | the feed points of the modem's power lines as sign-off sources (`signoff/feed.toml`), and the drop with thinner feeds |
| `make views` | the hand-off views in `build/fde/views`: GDS, LEF, Liberty at SS and FF, scan netlist with its chain table, SPEF, SDC, and the tables of spares and clock leaves |
| `make views-check`, `make views-check-selftest` | the views against the layout, the block's own timing and the scan stitch (see the views in [doc/integration.rst](doc/integration.rst)), and the same check on bad copies of the views |
| `make signoff` | everything to GDS, the whole sign-off, then the project's own checks (`make own-checks`: the release 1.4 floorplan by its md5, the spare distances and the clock tree among them) and their selftests |
| `make check-selftests` | every own check run on a bad input that it must reject with its fail line (about 2 minutes, [runs/check_selftests.rst](runs/check_selftests.rst)); `make check-selftest` holds the cheap cases that CI runs |
| `make check-scan`, `make check-latency` | scan shift through every chain, and both latencies, on a netlist |
| `make equiv` | equivalence of a netlist with the RTL; a layout made by ECO is proved against the synthesized netlist, which is proved against the RTL |
| `make check-reset-x` | four-state reset simulation: no control output unknown after reset |
| `python3 model/closed_loop.py --study` | closed-loop study of the model (outside CI, about 4 minutes) |

A miss of a limit stands in [tb/pending](tb/pending), one row with its
figure, and the own checks report it as open. The list holds one row, the
clock tree's bars (`clock`); every other own check passes, and sign-off has
nothing pending.
