Jiangsu-FDE
===========

Jiangsu-FDE is the frequency-domain equalizer of one 500 MHz co-channel
dual-polarized E-band carrier: a 2x2 matrix of complex taps per bin, adapted by
block LMS, with cross-polar cancellation that follows the phase difference of
the two polarizations' carrier loops, and 1024-QAM decision-directed carrier
recovery of each polarization. It is one flat ASAP7 macro, `fde`, clocked at
1.5 GHz, with ten SRAMs. The design is **signed off** at release 1.4: `make
signoff` rebuilt release 1.3, checked it by its md5s and placed 62 clusters
of spare cells on it, and the whole sign-off ended `SIGNOFF PASS` at commit
f8bdafb, with the power goal and the frozen check judged
([runs/release_1_4.rst](runs/release_1_4.rst)). The project's own checks
passed on the same netlist. A change in metal alone was made on that layout
and signed off on its own configuration
([runs/metal_eco_proof.rst](runs/metal_eco_proof.rst)). Figures that rest on the typical-only SRAM views
(timing of paths through the SRAMs, power and static drop) are estimates.

![routed layout](runs/fde_routed.png)

Targets and results
-------------------

All figures come from `make signoff` (the whole sign-off and the project's
own checks) of release 1.4, commit f8bdafb, run from a new checkout,
whose figures equal those of the run that recorded `runs/signoff.csv`
([runs/release_1_4.rst](runs/release_1_4.rst)); earlier releases' are in
their own records. The layout picture is drawn from that layout's final
DEF.

| target | limit | measured | checked by |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C | 667 ps | setup slack +9.7 ps (func, SS), hold +6.3 ps (FF) | sign-off slack |
| hold kept for the top | 5.5 ps at FF at every end | +6.3 ps | sign-off slack |
| scan shift | 5 ns | setup +2,279 ps, hold +6.3 ps | sign-off slack |
| uncertainty, derates | 20 ps setup, 8 ps hold, 5% OCV, 10% on SRAMs | as stated in the SDC of each mode | sign-off sdc |
| I/O budgets | 40% transform streams, 50% `sym_` | as stated, from the mean clock arrival; port-register skew 11.2 ps | sign-off sdc, clocks |
| throughput | 128 cycles a block | 128 | bench, `cycles_per_block` |
| carrier loop | at most 13 cycles | 10 (RTL and final netlist) | bench, `make check-latency` |
| sample to error | at most 10 cycles | 9 (RTL and final netlist) | bench, `make check-latency` |
| outline | near 1.5:1, long edges west and east | core 122.418 x 183.600 um (1.50), die 126.738 x 187.920 um, 23,817 um2 (goal at most 23,817), frozen since release 1.0 | floorplan check, sign-off goals and frozen |
| utilization | 66% | 66.0% at the floorplan, 67.8% after routing (clock tree and repair), 68.2% with the spares | floorplan check, sign-off placement |
| routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, straps on M9 | sign-off routing |
| static drop | 3% per rail, 4 mW an SRAM, of which the block keeps 2.4% | 2.25% (VSS) at the modem's feed lines, estimate; the top may spend 0.6% | sign-off ir |
| power on the workload | at most 130.9 mW (release 1.2: 10% below release 1.1's 145.4) | 130.45 mW (estimate) | sign-off power and goals |
| leakage at SS | at most 2.23 mW (release 1.2: 25% below release 1.1's 2.97) | 2.16 mW, and 1.36 mW at FF (estimates) | `checks/leakage.py` on the final report |
| SLVT share | at most 32% of cells | 7.0% | `checks/vt_share.py` |
| lane register fanout | at most 24 | 21 | `checks/fanout.py` |
| cells | about 82,000 placed | 81,245 placed with 868 spares, 76,194 synthesized | sign-off placement, size |
| spare cells (release 1.4) | each kind within 20 um of every cell, about 1% of the cells, LVT, base layers of release 1.3 kept | 62 clusters, 868 spares (1.07%), worst 19.8 um; placement, clock tree, pins and M8 to M9 kept | `make spare-check`, sign-off frozen |
| change in metal alone | base layers kept, equal to the patched RTL, timing, DRC and LVS | one spare flop and 25 spare gates; 21 checks of its own configuration passed (frozen, equiv, rtl, slack +9.7 ps and hold +6.9 ps, drc, lvs, routing among them), and its scan, reset and views checks | `make metal-eco-signoff`, `make metal-eco-checks` |
| scan | full scan, 16 chains | 16 chains of 925 or 926 flops, shifted through | `make check-scan` |
| hand-off views | Liberty at SS and FF, LEF, netlist, SPEF, SDC, GDS, spare and clock-leaf tables | every port arc of the models within 1.5 ps of the block (0.95 ps at FF), 5 ps allowed | `make views-check` |
| DRC, LVS, routing | clean | 0 markers beyond the stock rules, LVS and routing clean | sign-off drc, lvs, routing |

Closed: every target above, at sign-off. Coverage by the design's own bench
is 100.0% of lines and 99.8% of branches, and the mutants are caught 29 of
30 over all modules and 19 of 20 in control logic (18 of 20 at the release
bars, which count the design's own bench alone). Release 1.4 kept the
placement, clock tree, ports, pins, pin order, outline and M8 to M9 grid of
release 1.3, as sign-off's frozen check judged, and added 868 spare cells in
place of fill ([runs/spare_cells.rst](runs/spare_cells.rst)). A sticky
refusal flag, read back in STATUS, was then built from one spare flop and 25
spare gates with every base layer kept, and its own sign-off proved the
changed netlist equal to the patched RTL and passed timing, DRC, LVS and
routing ([runs/metal_eco_proof.rst](runs/metal_eco_proof.rst)); that change
stands only as a patch in `eco/proof/`.

Open and weak points:

- The proof change's decode used more NOR2, OAI21 and NAND2 spares than the
  clusters near it hold, so 7 of its 25 gates sit 20 to 30 um from their
  targets. It met timing, but a larger fix in one place would reach further.
- A change in metal alone is proved by its own partial sign-off and the
  project's checks of scan, reset and views. The bench, mutants and power
  are not run on it, since they describe the released function.
- The spares raise the leakage at SS by 0.01 mW, leaving 0.07 mW to the
  limit of 2.23 mW.
- `.ci/run` took 44 min 39 s beside another sign-off run (50 min 42 s beside
  `make signoff`), against its aim of 30 minutes; the spares stage adds
  under a minute of it.
- Two mutants survive, and no port can show either: an inverted reset term
  in the enable of one carrier-loop stage gate, which only changes whether
  that stage loads during reset, and `u_tapf_x.read_pending` stuck at 1,
  which only changes a read-data register in cycles whose value nothing
  takes. Control mutant 92 (`tapu_rd_en` stuck at 1) is caught only by the
  extra bench that counts the macros' clock pulses, which the release bars
  leave out. The traces are in [runs/mutant_tests.rst](runs/mutant_tests.rst).
  Sign-off's `patience` setting does not lengthen the mutant check's proofs,
  which keep their CPU limit of 20 s, so it gave them no answer.
- The power goal is met by 0.5 mW. The clock tree drew 7.3 to 8.8 mW on
  layouts that differed only in small changes, so a later placement can
  cross the goal without any change of the design.
- Setup at SS has 9.7 ps of slack, since the threshold recovery of release
  1.2 moved every cell with more than 10 ps to spare to a slower threshold.
  A fix in metal alone must therefore find its time on each path it
  lengthens. Hold at FF is +6.3 ps, within the 5.5 ps kept for the top.
- The `config` run of the bench now refuses 65,539 commands and takes 66,963
  cycles. The gate-level runs of sign-off took 336 s of simulation on the
  final netlist, summed over runs, against 137 s at release 1.2.
- The timing models hold an input's setup at the largest load of every
  output. The views check stays exact only while no output net drives a
  gate inside the block, which the flow's `port_buffers` stage ensures.
- The static drop leaves the modem top 0.6% of the 3%. The worst points are
  the two error-buffer SRAMs. The feed cannot be thinned: at twice the line
  pitch the drop passes 3% ([runs/power_feed.rst](runs/power_feed.rst)).
- Utilization after routing is 67.8%, above the 66% at which the outline
  was sized, because of the clock tree and hold buffers, and 68.2% with the
  spares.
- The worst setup paths pay about 22 ps between launch and capture clocks,
  mostly OCV on the tree below their branch point
  ([runs/clock_spread_and_hold.rst](runs/clock_spread_and_hold.rst)).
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
| 1.1 | e7e6715 | a waiting error block is stale at age 4 from its admission, whether or not its word 0 is held | release 1.0 changed by ECO: 39 cells added, 14 gates removed, nothing moved, final DEF md5 1ccbcd69 | `make signoff`, `--release` and `.ci/run` passed from new checkouts ([runs/release_1_1.rst](runs/release_1_1.rst)) |
| 1.2 | 59ba6b9 | clock gates on rarely loaded registers and slower thresholds where the slack allows; no change of function | placed and routed anew on the floorplan, pins and power grid of release 1.1, which `make release-start` rebuilds and checks by its md5 | `make signoff`, `--release` and `.ci/run` from new checkouts ([runs/release_1_2.rst](runs/release_1_2.rst)) |
| 1.3 | f59b755 | a buffer of its own on each output whose net also drove a gate, so that the timing models agree with the block; a bench test of the refused-command counter; no change of function | release 1.2 with five buffers in place of fill, placement and clock tree kept, final DEF md5 fb3bdfb4 | `make signoff`, `--release` and `.ci/run` from new checkouts ([runs/release_1_3.rst](runs/release_1_3.rst)) |
| 1.4 | f8bdafb | spare cells for changes in metal alone, and a metal-only change proved on one fix; no change of function | release 1.3 with 62 spare clusters in place of fill, placement, clock tree and grid kept, final DEF md5 de0463d5 | `make signoff`, `--release` and `.ci/run` from new checkouts ([runs/release_1_4.rst](runs/release_1_4.rst)) |

Release 1.4 changes neither the function nor the RTL, the bench or the test
cases. The flow runs the stages of release 1.3 unchanged, checks their
result against the release 1.3 final DEF and netlist (`release/1_3.md5`),
and then places the spare clusters
([runs/spare_cells.rst](runs/spare_cells.rst)). The frozen check keeps the
placement, clock tree, pins and upper grid of release 1.3
([release/README.rst](release/README.rst)). The modem top takes the new
netlist and GDS, which hold the spares, and the tables of spares and clock
leaves; how a later change in metal alone is made and judged is in
[doc/integration.rst](doc/integration.rst) and
[eco/README.rst](eco/README.rst). Release 1.3 stays buildable at its own
commit, whose `make signoff` rebuilds release 1.2, and `make release-start`
still rebuilds releases 1.0 and 1.1 from the current files.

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
| [release/README.rst](release/README.rst) | the release 1.3 layout as the start of the frozen check, release 1.2 shown by its md5s, and release 1.1 rebuilt from a patch |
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
| `make place` | floorplan, pins, macros, taps, power grid, scan, placement and the placed timing report |
| `make route` | clock tree, routing, fill, the recover stage (slower thresholds where the slack allows), the eco stage, the port_buffers stage (a buffer of its own on each output whose net drives a gate), the spares stage, the final database, netlist and GDS, and the final timing report |
| `make spare-check`, `make spare-check-selftest` | every cell's distance to the nearest spare of each kind on the final DEF, and the same check on a copy with one cluster taken out |
| `make metal-eco`, `make metal-eco-signoff`, `make metal-eco-checks` | the change of `eco/proof/` made in metal alone on the final database (`build/fde/metal_eco`), its sign-off on `signoff/metal_eco.toml`, and its scan, reset and views checks with the reset check's selftest; outside CI and `make signoff`, 30 minutes in all from a new checkout |
| `make release-start` | the release 1.1 layout, rebuilt in `build/fde/start_1_1` from the tracked files with `release/1_1.patch` taken back and checked by its md5, and release 1.0 within it ([release/README.rst](release/README.rst)); `make release-patch` writes the patch again after a change, in a clone with history |
| `make power-breakdown`, `make power-leakage`, `make power-loads` | the power of a sign-off run by unit and kind, the leakage at SS and FF by kind and threshold, and the share of the workload's cycles in which each register group takes a new value, in `build/fde/power` |
| `make feed`, `make feed-sensitivity` | the feed points of the modem's power lines as sign-off sources (`signoff/feed.toml`), and the drop with thinner feeds |
| `make views` | the hand-off views in `build/fde/views`: GDS, LEF, Liberty at SS and FF, scan netlist with its chain table, SPEF, SDC, and the tables of spares and clock leaves |
| `make views-check`, `make views-check-selftest` | the views against the layout, the block's own timing and the scan stitch (see the views in [doc/integration.rst](doc/integration.rst)), and the same check on bad copies of the views |
| `make signoff` | everything to GDS, the whole sign-off, then the project's own checks (the release 1.2 and 1.3 starts by their md5s and the spare distances among them) and their selftests |
| `make check-selftests` | every own check run on a bad input that it must reject with its fail line (about 2 minutes, [runs/check_selftests.rst](runs/check_selftests.rst)); `make check-selftest` holds the cheap cases that CI runs |
| `make check-scan`, `make check-latency` | scan shift through every chain, and both latencies, on a netlist |
| `make equiv` | equivalence of a netlist with the RTL; a layout made by ECO is proved against the synthesized netlist, which is proved against the RTL |
| `make check-reset-x` | four-state reset simulation: no control output unknown after reset |
| `python3 model/closed_loop.py --study` | closed-loop study of the model (outside CI, about 4 minutes) |

A miss of a limit stands in [tb/pending](tb/pending), one row with its
figure, and the own checks report it as open. The list is empty: every own
check passes, and sign-off has nothing pending.
