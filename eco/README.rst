Layout ECO
==========

The RTL and the layout of ``fde`` are frozen. Timing repairs on the routed
database are made by the eco stage of the flow (``flow/eco.tcl``), which runs on
every build between detailed routing and the final database. A change that is
asked for after the freeze is made in a copy of the project, so that the
frozen RTL and scripts stay as they are and ``make`` still rebuilds the frozen
layout.

No functional ECO has been made. This folder holds no patch, and the copy
gives the frozen layout back unchanged.

Eco stage
---------

The stage extracts the routed wires and times mode func at SS for setup and at
FF for hold, then checks the slew, capacitance and fanout limits. A database
without a violation, and with at least ``ECO_HOLD_MARGIN`` of hold at every
end, is passed on as a copy of its file, so the final DEF is the routed one
byte for byte. On the signed-off layout (commit a24d89e) the stage found two
input-port ends under the margin (worst +4.3 ps), added one buffer, resized
one cell and routed 4 nets again, with no router marker. Otherwise each kind of violation is repaired in
one round, in this order:

#. fill cells are removed and an incremental global route is opened,
#. the netlist edits named by ``ECO_EDITS`` are made, if there are any,
#. ``repair_design`` for slew, capacitance and fanout, ``repair_timing -setup``
   and ``repair_timing -hold``, by sizing and buffering only,
#. new, resized and moved cells are legalized while every other cell is
   locked,
#. the rows are filled again and the supplies connected,
#. the wires of every net whose pins or cells changed are destroyed, and the
   global and detailed routes are completed.

Logic is not rebuilt, and the clock tree is left as it is. The round ends with a
fresh extraction and the same checks. The stage fails if a violation or a
router marker is left.

.. list-table:: Settings (``flow/config.mk``)
   :header-rows: 1

   * - setting
     - value
     - use
   * - ``SETUP_MARGIN``
     - 10 ps
     - setup slack that the repair aims for, as after the clock tree
   * - ``ECO_HOLD_MARGIN``
     - 5.5 ps
     - hold slack below which an end is repaired, and up to which it is
       repaired (``-hold_missed_only``); sign-off's extraction has read hold
       within 0.5 ps of the stage's, so about 5 ps are kept for a top
   * - ``ECO_SLEW_MARGIN``
     - 10%
     - share of each slew limit kept in hand
   * - ``ECO_CAP_MARGIN``
     - 10%
     - share of each capacitance limit kept in hand
   * - ``ECO_EDITS``
     - empty
     - Tcl script of netlist edits, sourced inside the round

The ``ECO_`` settings stamp the eco stage only, so a change to them does not
rerun the earlier stages.

.. list-table:: Results (``build/fde/eco``)
   :header-rows: 1

   * - file
     - contents
   * - ``eco.odb``, ``eco.def``
     - the database that the final stage reads
   * - ``summary.txt``
     - ``state`` (``unchanged`` or ``repaired``), the figures ``before_`` and
       ``after_`` the round, cells added, resized and moved, nets routed
       again, router markers and run time
   * - ``setup_*_ss.rpt``, ``hold_*_ff.rpt``, ``limits_*.rpt``
     - the worst paths and the limit violators, before and after
   * - ``check_drc.rpt``
     - the router's check of the repaired layout

``make eco-trial ECO_TRIAL_SDC=FILE ECO_TRIAL_DIR=DIR`` runs the stage outside
the stamps, on the routed database with another SDC.
``tests/faults/eco_tight_clock.py`` uses it with a shorter period and more
hold uncertainty (``runs/eco_stage.rst``).

Changes after the freeze
------------------------

A change is written as a patch against the frozen commit and is applied with
``patch -p1``. Patches are named ``eco/NNN_what.patch`` and applied in name
order. To make one, edit a clean clone and run ``git diff > eco/NNN_what.patch``
there.

``make eco-copy`` builds the copy in ``build/fde/eco_copy``. It takes the
project's tracked files, applies every patch and copies the frozen routed
database (``build/fde/droute/droute.odb`` and its DEF) into the copy's build
folder. It then runs ``make final final-report`` there with that database
marked as up to date, so the copy runs only the eco stage, the final database,
the GDS and the timing report. ``make eco-copy-check`` runs the sign-off items
``frozen`` and ``routing`` in the copy, with ``signoff/fde_eco.toml``. The
frozen check refuses a final layout that equals its start, so while the copy's
final DEF is the frozen one the target only says so.

A timing-only change needs only a patch to ``flow/config.mk`` or to the
constraints. A functional change cannot be computed by any tool, so its patch
holds three parts:

* the RTL change,
* an edit script, named by ``ECO_EDITS`` in the copy's ``flow/config.mk``,
  which copies the fan-in cones of the changed registers from the
  resynthesized netlist into the database and removes the gates that are
  left without loads. Registers keep their names, while gates and nets do
  not,
* in ``signoff/fde_eco.toml``, ``logic`` taken out of ``keep``, since the
  equivalence checks then compare the final netlist with the resynthesized
  one (``make synth`` in the copy).

Sign-off configuration
----------------------

``signoff/fde_eco.toml`` includes ``signoff/fde.toml``, so it has the same
limits, modes and files. Its ``[frozen]`` table compares the final layout
with the frozen routed DEF.

.. list-table::
   :header-rows: 1

   * - key
     - value
   * - ``start``
     - ``build/fde/droute/droute.def``
   * - ``keep``
     - ports, logic, clock tree, pins, pin order, outline
   * - ``layers``
     - M8, V8 and M9, the top of the power grid

Placement is not kept, because a resized cell may need the nearest legal site.
The stage locks every cell that it does not change. The configuration passes
``signoff validate``.
