Jiangsu-FDE
===========

Jiangsu-FDE is the frequency-domain equalizer of one 500 MHz co-channel
dual-polarized E-band carrier: a 2x2 matrix of complex taps per bin, adapted by
block LMS, with cross-polar cancellation that follows the phase difference of
the two polarizations' carrier loops, and 1024-QAM decision-directed carrier
recovery of each polarization. It is one flat ASAP7 macro, `fde`, clocked at
1.5 GHz, with ten SRAMs. The design is **signed off**: the whole sign-off
run (`signoff run signoff/fde.toml`) ended `SIGNOFF PASS` on the routed layout
of commit a24d89e, inside the frozen outline and under the die-area goal, and
the project's own checks passed on the same netlist. The RTL is frozen.
Figures that rest on the typical-only SRAM views (timing of paths through the
SRAMs, power and static drop) are estimates.

![routed layout](runs/fde_routed.png)

Targets and results
-------------------

All figures come from the whole sign-off run and the project's own checks on
commit a24d89e ([runs/closure_signoff.rst](runs/closure_signoff.rst),
[runs/signoff.csv](runs/signoff.csv)).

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
| cells | about 82,000 placed | 82,770 placed, 78,283 synthesized | sign-off placement, size |
| scan | full scan, 16 chains | 16 chains of 925 or 926 flops, shifted through | `make check-scan` |
| power on the workload | none | 145.4 mW (estimate) | sign-off power |
| DRC, LVS, routing | clean | 0 markers beyond the stock rules, LVS and routing clean | sign-off drc, lvs, routing |

Closed: every target above, at sign-off. The control mutants are caught 19 of
20 and all mutants 30 of 30, with coverage at 99.8%.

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

Release 1.0
-----------

Release 1.0 is commit a441dce. From a new checkout with an empty build
folder, `make signoff` ended `SIGNOFF PASS fde: 29 passed` and passed the 13
own checks and selftests, `signoff run signoff/fde.toml --release` ended
`SIGNOFF PASS`, and `.ci/run` passed 20 of 20 steps
([runs/release_1_0.rst](runs/release_1_0.rst)). Its layout is byte for byte
that of a24d89e, whose figures the table gives. The release holds the RTL and
testbench, the constraints of both modes, the flow from synthesis to GDS with
its eco stage, the sign-off configuration, and the hand-off views that
`make views` writes: routed GDS, LEF abstract, Liberty at SS and FF, scan
netlist with its chain table, SPEF and SDC. The modem top works from
[doc/integration.rst](doc/integration.rst). Later commits change documents and
run records, and 9e9e53b merges repeated lists in the flow scripts; rebuilt at
that commit, the final DEF is still byte for byte the released one. The
release commit stays buildable as it is.

Documents
---------

| document | contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, arithmetic, tap update rules, pipeline, sizes, memories, clocking, floorplan and power grid |
| [doc/interface.rst](doc/interface.rst) | ports, waits, latencies, reset, command words, registers, and the outcome where requests meet |
| [doc/integration.rst](doc/integration.rst) | what the modem top and the neighbours must provide: outline, pins, power feed, clock, port timing, scan and views |
| [doc/design_review.rst](doc/design_review.rst) | the review of the plan: failing cases, fixes and covering runs |
| [doc/model.rst](doc/model.rst) | the reference model and the closed-loop study |
| [eco/README.rst](eco/README.rst) | how a change after the freeze is made as an ECO |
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
| `make ci` | the test command, which `.ci/run` calls: model self-test, the project's checks on bad inputs, sign-off of the design, bench, coverage and mutants, synthesis, the reset and equivalence checks, placement with the early sign-off, routing with sign-off's layout checks, equivalence of the final netlist, the scan, latency, fanout, SLVT and slack checks, and the views; ends with `N passed, N failed` |
| `make synth` | synthesis into `build/fde/synth/fde.v` |
| `make place` | floorplan, pins, macros, taps, power grid, scan, placement and the placed timing report |
| `make route` | clock tree, routing, fill, the eco stage, the final database, netlist and GDS, and the final timing report |
| `make feed`, `make feed-sensitivity` | the feed points of the modem's power lines as sign-off sources (`signoff/feed.toml`), and the drop with thinner feeds |
| `make eco-copy` | an ECO in a copy of the project, from the frozen routed database ([eco/README.rst](eco/README.rst)) |
| `make views` | the hand-off views in `build/fde/views`: GDS, LEF, Liberty at SS and FF, scan netlist with its chain table, SPEF and SDC |
| `make views-check`, `make views-check-selftest` | the views against the layout, the block's own timing and the scan stitch (see the views in [doc/integration.rst](doc/integration.rst)), and the same check on bad copies of the views |
| `make signoff` | everything to GDS, the whole sign-off, then the project's own checks and their selftests |
| `make check-selftests` | every own check run on a bad input that it must reject with its fail line (about 2 minutes, [runs/check_selftests.rst](runs/check_selftests.rst)); `make check-selftest` holds the cheap cases that CI runs |
| `make check-scan`, `make check-latency` | scan shift through every chain, and both latencies, on a netlist |
| `make equiv` | equivalence of a netlist with the RTL |
| `make check-reset-x` | four-state reset simulation: no control output unknown after reset |
| `python3 model/closed_loop.py --study` | closed-loop study of the model (outside CI, about 4 minutes) |

A miss of a limit would stand in [signoff/pending](signoff/pending), one row
with its figure. The list is empty.
