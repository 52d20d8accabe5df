Eco stage
=========

The eco stage (``flow/eco.tcl``, commit f25e02f) was run on the routed
database of the current build, first in the flow and then once under
tightened constraints from ``tests/faults/eco_tight_clock.py`` (commit
2e6e2d1). Commit f499e89, which only dates the copied database, gave the same
DEF in both runs. Figures are from the stage's own extraction. Those that rest on the
typical-only SRAM views are estimates.

Frozen layout
-------------

``make route`` ran the eco stage alone, because the stamps of every earlier
stage were unchanged. It found no violation in 3 s and passed the database on
as a copy of its file. The final stage was not rerun, since its input has the
same content. ``make eco-copy`` then ran the eco, final and report stages
afresh in a copy of the project. The copy's DEF, GDS, netlist and timing
summary equal those of the project::

    eco: before setup_wns_ps 17.0 setup_tns_ps 0.0 setup_failing 0 hold_wns_ps 4.9 hold_tns_ps 0.0 hold_failing 0 slew_failing 0 capacitance_failing 0 fanout_failing 0
    eco: no setup, hold, slew, capacitance or fanout violation, database unchanged
    d209583a20695ce3c6f6a444b7997510  build/fde/final/fde.def
    d209583a20695ce3c6f6a444b7997510  build/fde/eco_copy/build/fde/final/fde.def

Sign-off's ``routing`` passed on the copy's layout (6 of 6 items, 421 s).
``frozen`` refused to run there, since its start is the final layout itself.

Trial with tightened constraints
--------------------------------

The trial script writes a copy of the func SDC with a period of 645 ps in
place of 667 and a hold uncertainty of 16 ps in place of 8, and runs
``make eco-trial`` with it on ``build/fde/droute/droute.odb``. The committed
flow and its stamps are untouched. Nine endpoints then failed setup and 106
failed hold::

    Endpoint: u_phase_diff.u_sincos.quarter_cos[0]$_DFF_P_     -5.0   slack (VIOLATED)
    Endpoint: u_filter_x.total_i[33]$_DFF_P_                    -3.1   slack (VIOLATED)
    [INFO RSZ-0094] Found 283 endpoints with setup violations.
    [INFO RSZ-0051] Resized 562 instances: 181 up, 0 up match, 10 down, 371 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 490 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1735 hold buffers.

The repair counts every endpoint under its margin (10 ps setup, 2 ps hold),
hence 283 and 490. RSZ-0062 refers to the margin, not to a violation. The
setup repair stopped at +9.7 ps, 0.3 ps short of it. The stage legalized
the 2,377 new and resized cells with all other cells locked, refilled the
rows and routed 5,881 nets again. The router started from 326 markers and
ended with none, and its check of the whole layout found none.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS, func, SS
     - -5.0 ps
     - +9.7 ps
   * - setup TNS, failing endpoints
     - -14.0 ps, 9
     - 0, 0
   * - hold WNS, func, FF
     - -3.1 ps
     - +2.4 ps
   * - hold TNS, failing endpoints
     - -77.7 ps, 106
     - 0, 0
   * - slew, capacitance, fanout violations
     - 0, 0, 0
     - 0, 0, 0
   * - cells added, resized, moved by the repair
     -
     - 1,744, 633, 5
   * - nets routed again
     -
     - 5,881
   * - router markers
     -
     - 0
   * - cells, cell area, SLVT share
     - 84,168, 12,358 um2, 16.7%
     - 85,912, 12,492 um2, 16.7%

The stage took 17 s (21 s for the make call). Of that, the two repairs took
4.9 s, detailed routing on 8 threads 3.6 s and each extraction 2 to 3 s. A
second run gave the same DEF. With the project's own period and hold
uncertainty (``--period 667 --hold-uncertainty 8``) the stage left the
database unchanged, and the trial script failed as it should (exit 1).

Sign-off on the trial layout
----------------------------

``routing`` and ``frozen`` were run with ``--only`` on the trial DEF, from a
scratch configuration that held the ``[frozen]`` table of
``signoff/fde_eco.toml`` and the trial's file paths. ``routing`` passed
(6 of 6 items, no rule violation, open or short, 408 s). ``frozen`` passed
9 of 9 items in 140 s: ports, logic, clock tree, pins, pin order, outline and
the layers M8, V8 and M9 were unchanged. Its figures were 1,744 cells added, 0 removed, 633 resized,
77 moved and 4,835 nets rerouted. With ``placement`` kept as well, the check
failed on the 77 moved cells. Of these, 72 were resized cells that
legalization shifted by up to 3.0 um, and 5 were moved by the hold repair
itself, for example::

    u_bin_in.index[3]$_DFFE_PP_ (was 35.586 117.18 R0, is 34.29 117.99 MX)

Placement is therefore left out of the frozen table.

Not checked
-----------

The trial layout was timed only by the stage. Sign-off's slack, electrical,
drc and lvs were not run on it, and its period is not the project's. The
stage times mode func only, not shift. The router-marker count reads the
``violation type`` lines of the check report, which was seen empty but never
with markers in it. No netlist edit (``ECO_EDITS``) has been tried. The hold
margin of 2 ps padded 490 endpoints to cure 106, which sets the size of such
a round and was not tuned.
