Jiangsu-FDE
===========

Jiangsu-FDE is the frequency-domain equalizer of one 500 MHz co-channel
dual-polarized E-band carrier: a 2x2 matrix of complex taps per bin, adapted by
block LMS, with cross-polar cancellation that follows the phase difference of
the two polarizations' carrier loops, and 1024-QAM decision-directed carrier
recovery of each polarization. It is one flat ASAP7 macro, `fde`, clocked at
1.5 GHz, with ten SRAMs. The design is **signed off** at release 1.1: from a
new checkout, `make signoff` built the release 1.1 layout by ECO on the
release 1.0 layout and the whole sign-off ended `SIGNOFF PASS` at commit
e7e6715, with the frozen check judged ([runs/release_1_1.rst](runs/release_1_1.rst)), inside the frozen outline and under
the die-area goal, and the project's own checks passed on the same netlist.
Figures that rest on the typical-only SRAM views (timing of paths through the
SRAMs, power and static drop) are estimates.

![routed layout](runs/fde_routed.png)

Targets and results
-------------------

All figures come from the whole sign-off run and the project's own checks of
release 1.1, commit e7e6715 ([runs/release_1_1.rst](runs/release_1_1.rst),
[runs/eco_stale_wait.rst](runs/eco_stale_wait.rst)). They equal those of release 1.0 (a24d89e,
[runs/closure_signoff.rst](runs/closure_signoff.rst)) to the digits given,
except the cell counts.

| target | limit | measured | checked by |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C | 667 ps | setup slack +25.1 ps (func, SS), hold +6.1 ps (FF) | sign-off slack |
| scan shift | 5 ns | setup +2,258 ps, hold +6.1 ps | sign-off slack |
| uncertainty, derates | 20 ps setup, 8 ps hold, 5% OCV, 10% on SRAMs | as stated in the SDC of each mode | sign-off sdc |
| I/O budgets | 40% transform streams, 50% `sym_` | as stated, from the mean clock arrival; port-register skew 8.1 ps | sign-off sdc, clocks |
| throughput | 128 cycles a block | 128 | bench, `cycles_per_block` |
| carrier loop | at most 13 cycles | 10 (RTL and final netlist) | bench, `make check-latency` |
| sample to error | at most 10 cycles | 9 (RTL and final netlist) | bench, `make check-latency` |
| outline | near 1.5:1, long edges west and east | core 122.418 x 183.600 um (1.50), die 126.738 x 187.920 um, 23,817 um2 (goal at most 23,817) | floorplan check, sign-off goals |
| utilization | 66% | 66.0% at the floorplan, 68.5% after routing (clock tree and repair) | floorplan check, sign-off placement |
| routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, straps on M9 | sign-off routing |
| static drop | 3% per rail, 4 mW an SRAM | 2.25% (VSS) and 1.52% (VDD) at the modem's feed lines, estimates; the top may spend 0.6% | sign-off ir |
| SLVT share | at most 32% of cells | 19.8% | `checks/vt_share.py` |
| lane register fanout | at most 24 | 21 | `checks/fanout.py` |
| cells | about 82,000 placed | 82,795 placed (82,770 at release 1.0, 39 added and 14 removed by the ECO), 78,267 synthesized | sign-off placement, size |
| scan | full scan, 16 chains | 16 chains of 925 or 926 flops, shifted through | `make check-scan` |
| power on the workload | none | 145.4 mW (estimate) | sign-off power |
| DRC, LVS, routing | clean | 0 markers beyond the stock rules, LVS and routing clean | sign-off drc, lvs, routing |

Closed: every target above, at sign-off. The control mutants are caught 19 of
20 and all mutants 30 of 30, with coverage at 99.8%. The ECO of release 1.1
kept the ports, clock tree, pins, pin order, outline, placement and the M8 to
M9 grid of release 1.0, as sign-off's frozen check judged.

Open and weak points, none of which fails a limit:

- One control mutant survives (`u_tapf_x.read_pending` stuck at 1). It changes
  only the load enable of a read-data register, and no port, macro pin or
  clock-gate pin in any bench run ([runs/macro_clocks.rst](runs/macro_clocks.rst)).
- The static drop leaves the modem top 0.6% of the 3%. The worst points are
  the two error-buffer SRAMs. The feed cannot be thinned: at twice the line
  pitch the drop passes 3% ([runs/power_feed.rst](runs/power_feed.rst)).
- Utilization after routing is 68.5%, above the 66% at which the outline was
  sized, because of the clock tree and hold buffers.
- The worst setup paths pay about 22 ps between launch and capture clocks,
  mostly OCV on the tree below their branch point
  ([runs/clock_spread_and_hold.rst](runs/clock_spread_and_hold.rst)).
- Flat timing across a hierarchy does not apply, since the block is one level.
- The ECO stage finds changed registers by simulating both syntheses on
  16,384 patterns. A change that shows only under rarer conditions would be
  missed there, and only the equivalence checks of sign-off and `make equiv`
  would catch it ([runs/eco_stale_wait.rst](runs/eco_stale_wait.rst)).
- The equivalence checker did not decide the ECO layout against the RTL
  directly (600 to 900 s, undecided). It proves the layout against the
  synthesized netlist, and that netlist against the RTL.

Releases
--------

| release | commit | change | layout | sign-off |
|---|---|---|---|---|
| 1.0 | a441dce | first sign-off | placed and routed from synthesis, final DEF md5 5614c6c8 | `make signoff` and `--release` passed from a new checkout ([runs/release_1_0.rst](runs/release_1_0.rst)) |
| 1.1 | e7e6715 | a waiting error block is stale at age 4 from its admission, whether or not its word 0 is held | release 1.0 changed by ECO: 39 cells added, 14 gates removed, nothing moved, final DEF md5 1ccbcd69 | `make signoff`, `--release` and `.ci/run` passed from new checkouts ([runs/release_1_1.rst](runs/release_1_1.rst)) |

Release 1.1 fixes an error block that waited without limit when the error
stream stopped after its word 0. Once its 4-bit age wrapped, it was updated
against the history of a newer block and wrote that product into every tap
([runs/eco_stale_wait.rst](runs/eco_stale_wait.rst)). The main branch holds
release 1.1: its RTL, model, testbench and documents are the fixed design,
and `eco/` keeps the change as a patch. `make signoff` rebuilds the release
1.0 layout with the patch taken back, checks its final DEF against the
release's md5, and makes the change on it by ECO
([eco/README.rst](eco/README.rst)). The modem top keeps its outline, pins,
clock tree and power feed ([doc/integration.rst](doc/integration.rst)).
Release 1.0 stays buildable at its own commit.

Documents
---------

| document | contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, arithmetic, tap update rules, pipeline, sizes, memories, clocking, floorplan and power grid |
| [doc/interface.rst](doc/interface.rst) | ports, waits, latencies, reset, command words, registers, and the outcome where requests meet |
| [doc/integration.rst](doc/integration.rst) | what the modem top and the neighbours must provide: outline, pins, power feed, clock, port timing, scan and views |
| [doc/design_review.rst](doc/design_review.rst) | the review of the plan: failing cases, fixes and covering runs |
| [doc/model.rst](doc/model.rst) | the reference model and the closed-loop study |
| [eco/README.rst](eco/README.rst) | the releases' changes by ECO, the rebuilt start layout and the change stage |
| [runs/](runs/) | the table of runs and a record of each run that decided something |

Building and testing
--------------------

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), the
sign-off command `signoff`, Verilator, Python 3 with NumPy, and the team's
synthesis, place-and-route, simulation and equivalence tools, which
[tools/README.rst](tools/README.rst) names with their versions and the step
each one runs. `build/` holds every result and can be a link to a larger disk.

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: model self-test, the project's checks on bad inputs, sign-off of the design, bench, coverage and mutants, synthesis, the reset and equivalence checks, the rebuilt release 1.0 layout with its placement checks and the early sign-off, the change by ECO with sign-off's layout checks, equivalence of the final netlist, the scan, latency, fanout, SLVT and slack checks, and the views; ends with `N passed, N failed` |
| `make synth` | synthesis into `build/fde/synth/fde.v` |
| `make eco-start` | the release 1.0 layout, rebuilt in `build/fde/eco_base` with the patches of `eco/` taken back and checked by its md5: floorplan, pins, macros, taps, power grid, scan, placement, clock tree, routing, fill and the eco stage |
| `make place` | the placed database of that rebuild, with its placed timing report |
| `make route` | the change by ECO on the release 1.0 layout (eco_change stage), the final database, netlist and GDS, and the final timing report |
| `make frozen` | the frozen table of sign-off (`signoff/frozen.toml`) from the cells that the change removed |
| `make feed`, `make feed-sensitivity` | the feed points of the modem's power lines as sign-off sources (`signoff/feed.toml`), and the drop with thinner feeds |
| `make views` | the hand-off views in `build/fde/views`: GDS, LEF, Liberty at SS and FF, scan netlist with its chain table, SPEF and SDC |
| `make views-check`, `make views-check-selftest` | the views against the layout, the block's own timing and the scan stitch (see the views in [doc/integration.rst](doc/integration.rst)), and the same check on bad copies of the views |
| `make signoff` | everything to GDS, the ECO included, the whole sign-off, then the project's own checks and their selftests |
| `make check-selftests` | every own check run on a bad input that it must reject with its fail line (about 2 minutes, [runs/check_selftests.rst](runs/check_selftests.rst)); `make check-selftest` holds the cheap cases that CI runs |
| `make check-scan`, `make check-latency` | scan shift through every chain, and both latencies, on a netlist |
| `make equiv` | equivalence of a netlist with the RTL; a layout made by ECO is proved against the synthesized netlist, which is proved against the RTL |
| `make check-reset-x` | four-state reset simulation: no control output unknown after reset |
| `python3 model/closed_loop.py --study` | closed-loop study of the model (outside CI, about 4 minutes) |

A miss of a limit would stand in [signoff/pending](signoff/pending), one row
with its figure. The list is empty.
