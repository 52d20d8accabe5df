Runs
====

Each row is a run that decided something. Timing is at SS (setup) and FF
(hold) in mode func. Figures that rest on the typical-only SRAM views are
estimates.

.. list-table::
   :header-rows: 1

   * - run
     - state
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - `first synthesis <first_synthesis.rst>`_
     - bf0481c and working tree
     - synthesis
     - 0 (estimate)
     - 0
     -
     -
     -
     - 13,333 with macros
   * - `first placement <first_placement.rst>`_
     - 8ac68c1 and working tree
     - detailed placement, ideal clocks
     - +11.2
     - 0
     - -11.1
     - 0
     -
     - 11,743 cells
   * - continuous integration trial
     - 5a034ce
     - detailed placement
     - +12.4
     - 0
     - -11.2
     - 0
     -
     - 11,932 cells
   * - `clock tree and first detailed route <clock_tree_and_routing.rst>`_
     - 04cd0d9 and working tree
     - GDS, sign-off layout checks
     - +24.9
     - 0
     - +3.6
     - 0
     - 0 router markers
     - 12,361 cells, 3,036 macros
   * - `first route and sign-off <first_signoff.rst>`_
     - d8fdfe2
     - GDS, whole sign-off
     - +25.5
     - 0
     - +4.9
     - 0
     - 0
     - 12,358 cells, 3,036 macros
   * - `eco stage trial <eco_stage.rst>`_
     - f25e02f, trial script 2e6e2d1
     - eco stage on the routed database, 645 ps and 16 ps hold uncertainty
     - -5.0 to +9.7
     - -14.0 to 0
     - -3.1 to +2.4
     - 0
     - 0
     - 12,492 cells, 3,036 macros
   * - `macro clock count <macro_clocks.rst>`_
     - 922c2b6
     - bench, coverage and mutants
     -
     -
     -
     -
     -
     -
   * - `clock spread and hold repair <clock_spread_and_hold.rst>`_, hold margin 5 ps
     - 5435b53 with HOLD_MARGIN 5
     - GDS, sign-off slack, clocks, electrical
     - +26.6
     - 0
     - +1.3
     - 0
     - 0 router markers
     - 12,218 cells
   * - the same, hold margin 10 ps, 12 cuts in the SRAM stacks
     - 5435b53
     - GDS, sign-off slack, power and drop
     - +23.1
     - 0
     - +4.3
     - 0
     - 0 router markers
     - 12,309 cells
   * - `closure sign-off <closure_signoff.rst>`_
     - a24d89e
     - GDS, whole sign-off
     - +25.1
     - 0
     - +6.1
     - 0
     - 0
     - 12,254 cells, 3,036 macros
   * - `power feed <power_feed.rst>`_
     - a24d89e
     - sign-off power and drop with three feeds
     -
     -
     -
     -
     -
     -
   * - `release 1.0 <release_1_0.rst>`_
     - a441dce, new checkout
     - GDS, whole sign-off, release bars, own checks, CI
     - +25.1
     - 0
     - +6.1
     - 0
     - 0
     - 12,254 cells, 3,036 macros
   * - `stale wait, release 1.0 against the new cases <eco_stale_wait.rst>`_
     - 1940722, with the release 1.1 change in the working tree for the second run
     - bench and coverage, RTL
     -
     -
     -
     -
     -
     -
   * - `stale wait, change by ECO <eco_stale_wait.rst>`_
     - ae439fb (final DEF of that commit; the endpoint reports of 06f94a5 changed the routed DEF, not its figures)
     - ECO on the release 1.0 final database, GDS, whole sign-off, own checks
     - +25.1
     - 0
     - +6.1
     - 0
     - 0
     - 12,256 cells, 3,036 macros
   * - `release 1.1 <release_1_1.rst>`_
     - e7e6715, new checkout
     - GDS by ECO, whole sign-off, release bars, own checks, CI
     - +25.1
     - 0
     - +6.1
     - 0
     - 0
     - 12,256 cells, 3,036 macros
   * - `power recovery, layout 1: clock gates <power_recovery.rst>`_
     - df8121a (RTL) with the flow of release 1.1
     - GDS, sign-off power and drop
     - +18.6 (flow)
     - 0
     - +6.0 (flow)
     - 0
     - 0
     - 12,529 cells
   * - `power recovery, layout 2: threshold recovery <power_recovery.rst>`_
     - df8121a and working tree
     - GDS, sign-off power, drop and slack
     - +13.4
     - 0
     - +6.0
     - 0
     - 0
     - 12,326 cells
   * - `power recovery, layouts 3 to 5 <power_recovery.rst>`_
     - 77fde5d and working tree
     - GDS, sign-off power; layout 5 whole sign-off
     - +6.2 to +10.4 (flow)
     - 0
     - +6.4 to +6.8 (flow)
     - 0
     - 0
     - 12,106 to 12,391 cells
   * - `power recovery, frozen grid, tree clusters, scan_en and port paths <power_recovery.rst>`_
     - 25c15ca to 82125ee and working tree
     - GDS, whole sign-off
     - +9.7
     - 0
     - +4.6
     - 0
     - 0
     - 12,095 cells, 3,036 macros
   * - `release 1.2 <release_1_2.rst>`_
     - 59ba6b9, new checkout
     - GDS, whole sign-off with the release 1.1 start, release bars, own checks, CI
     - +9.7
     - 0
     - +6.8
     - 0
     - 0
     - 12,096 cells, 3,036 macros
   * - `timing models <timing_models.rst>`_
     - 5468665, on the release 1.2 final database
     - port_buffers stage, views and their check, whole sign-off
     - +9.7
     - 0
     - +6.8
     - 0
     - 0
     - 12,097 cells, 3,036 macros
   * - `mutant tests <mutant_tests.rst>`_
     - c449a80 and scratch copies of the RTL with one mutant each
     - bench, coverage and mutants
     -
     -
     -
     -
     -
     -
   * - `release 1.3 <release_1_3.rst>`_
     - f59b755, new checkout
     - GDS, whole sign-off with the release 1.2 start, release bars, own checks, CI
     - +9.7
     - 0
     - +6.8
     - 0
     - 0
     - 12,097 cells, 3,036 macros
   * - `spare cells <spare_cells.rst>`_
     - 81d3d43, on the release 1.3 final database
     - spares stage, whole sign-off
     - +9.7
     - 0
     - +6.3
     - 0
     - 0
     - 12,188 cells, 3,036 macros
   * - `metal-only change <metal_eco_proof.rst>`_
     - 81d3d43 with the metal-only stage, patches of ``eco/proof``
     - metal-only stage, sign-off of the change, own checks
     - +9.7
     - 0
     - +6.9
     - 0
     - 0
     - 12,188 cells, 3,036 macros
   * - `release 1.4 <release_1_4.rst>`_
     - f8bdafb, new checkout
     - GDS, whole sign-off with the release 1.3 start, release bars, own checks, CI, metal-only change
     - +9.7
     - 0
     - +6.3
     - 0
     - 0
     - 12,188 cells, 3,036 macros
   * - `eco stage port budgets <eco_port_budgets.rst>`_
     - release 1.4 databases and the eco trial, working tree
     - eco stage and sign-off slack
     - +6.9
     - 0
     - +7.1 (sign-off, func and shift)
     - 0
     - 0
     - 12,188 cells, 3,036 macros
   * - `clock tree of release 1.5 <clock_tree_1_5.rst>`_, five attempts
     - working tree on the release 1.4 floorplan
     - GDS, sign-off power and slack
     - +9.4 to +10.0
     - 0
     - +7.0 to +8.2
     - 0
     - 0
     - 12,246 to 12,418 cells, 3,036 macros
   * - `release 1.5 <release_1_5.rst>`_
     - d771659, new checkout
     - GDS, whole sign-off with the release 1.4 floorplan, release bars, own checks, CI, metal-only change
     - +9.7
     - 0
     - +9.0
     - 0
     - 0
     - 12,246 cells, 3,036 macros
   * - `clock tree of release 1.6 <clock_tree_1_6.rst>`_, three attempts and both SRAM hold methods
     - working tree on the release 1.4 floorplan
     - GDS, sign-off power, slack and clocks
     - +10.0 to +12.9
     - 0
     - +5.9 to +8.1
     - 0
     - 0
     - 12,246 cells, 3,036 macros
   * - `release 1.6 <release_1_6.rst>`_
     - b6da371, new checkout
     - GDS, whole sign-off with the release 1.4 floorplan, release bars, own checks, CI, metal-only change
     - +12.9
     - 0
     - +8.1
     - 0
     - 0
     - 12,246 cells, 3,036 macros
   * - `release 1.7 <release_1_7.rst>`_, ``scan_en`` timed in shift
     - ded1f7c, new checkout
     - GDS, whole sign-off with the release 1.4 floorplan, release bars, own checks, CI, metal-only change
     - +13.0
     - 0
     - +8.3
     - 0
     - 0
     - 12,246 cells, 3,036 macros
   * - `documents after release 1.7 <release_1_7.rst>`_, bench comment and ECO guide
     - 46d7231, existing build
     - whole sign-off (no flow stage rerun), own checks, release start
     - +13.0
     - 0
     - +8.3
     - 0
     - 0
     - 12,246 cells, 3,036 macros
