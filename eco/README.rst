Changes by ECO
==============

Release 1.0 of ``fde`` was integrated by the modem top as a routed layout.
Every later change of function is made on that layout by ECO, so that the top
keeps its placement, clock tree, pins and power grid. The RTL, model,
testbench and documents of the project always describe the latest release,
and each change is also kept here as a patch of the RTL, so that the layout
that a change starts from can be rebuilt.

Releases 1.2 to 1.4 change no function. Release 1.2 adds clock gates and is synthesized,
placed and routed anew on the same floorplan, pins and power grid, so the
Makefile sets ``ECO_PATCHES`` empty and the ECO stages below build nothing
in the current tree. They run in the copy of release 1.1 that ``make
release-start`` builds as the start of the frozen check (``release/``), and
serve the next change by ECO when ``ECO_PATCHES`` names ``eco/*.patch``
again.

.. list-table::
   :header-rows: 1

   * - release
     - patch
     - change
   * - 1.0
     - none
     - the layout from placement, final DEF md5 ``5614c6c87ddfaba34c30d653110d76d7``
       (``release_1_0.md5``)
   * - 1.1
     - ``001_stale_wait.patch``
     - a waiting error block of input block ``n`` is stale in slot 0 of
       block ``n + 4``, whether or not its word 0 is held (Tap update rules,
       rule 2)

Changes in metal alone
----------------------

From release 1.4 the layout holds spare cells, and a fix can be made in the
metal layers alone. ``eco/proof/`` holds the patches of one such change,
which was made to prove the method and is never applied to ``rtl/``: a sticky
flag that records a refused command, cleared with the refused count and read
back as bit 3 of STATUS (``001_sticky_refused.patch``), and a STATUS read in
the four-state reset check that requires its data to be known
(``002_status_read_after_reset.patch``). These patches stand apart from
``ECO_PATCHES`` (``eco/*.patch``), which ``make eco-start`` takes back from the
tracked RTL with ``patch -R``: taken back from files that never held them,
they would fail or change the RTL.

``make metal-eco`` copies the tracked files into
``build/fde/metal_eco/tree``, applies the patches of ``eco/proof`` there and
synthesizes the copy. ``eco_patch.py`` then runs in its metal-only mode
(``--spares``):

#. Registers that the new synthesis adds are paired with free spare flops,
   each the nearest to the cells that the register reads and feeds, and the
   pairs join the boundary. Every other register must match.
#. An endpoint has changed if its simulated values differ or if its new cone
   reads an added register, since random patterns rarely reach a decode of
   a new bit.
#. Cones are copied down to layout nets of equal structure or of equal values
   on 16,384 patterns (or of complement values, read through an inverter). A
   read of an input is taken behind its input buffer, and a read of an output
   with a port buffer on the driver's side of that buffer.
#. The copied gates are mapped onto the spare kinds by synthesis
   (``MAP_CONE``, ``tools/``), and each mapped gate takes the nearest free
   spare of its kind.
#. Gates of the layout that the change leaves without loads get their inputs
   tied to the nearest tie-low cell.

``flow/metal_eco.tcl`` applies these edits on the released final
database. It joins each paired spare flop to a leaf of the clock tree under
the clock gate that the register has in the new synthesis, or the ungated
tree: a leaf within ``SPARE_DISTANCE`` (20 um) of the spare whose clock
arrives within 10 ps at FF of the mean arrival at the registers that the new
one reads and feeds, and among those the one with the most hold slack over
its sinks. It stitches the spare flop into the nearest link of a chain
between two flops whose clocks arrive within 10 ps of its own, and writes the
new chain table. Only the changed nets are routed again. The stage fails on
a setup, hold, slew or capacitance violation that the start did not have, on
a router marker, and on any cell added, removed, moved or resized.

``make metal-eco-signoff`` signs the change off with ``signoff/metal_eco.toml``
against the patched RTL and its synthesis, with the base layers, ports, pins,
pin order, outline and M8 to M9 of the released layout frozen. ``make
metal-eco-checks`` shifts the chains of the changed netlist with the new
chain table, runs the reset check of the patched copy and makes its selftest
(the new register's reset taken out must fail it), and writes and checks the
views of the changed layout. The bench and the mutants describe the released
function and are not run on the change. Its record is the Metal-only change
record in ``runs/``: on release 1.6 the stage's own check stopped the proof
change after routing (setup -1.3 ps on three untouched paths, where sign-off
read +12.8 ps), and on release 1.7 every step passed.

Start layout
------------

``make eco-start`` copies the tracked files into ``build/fde/eco_base``,
takes every patch back with ``patch -R`` (the newest first) and runs the flow
there up to the final database, with placement from the synthesized netlist
as release 1.0 had it. The final DEF of the copy must match
``release_1_0.md5``, or the target fails. The copy's final database, DEF and
netlist, and its synthesized netlist, are then copied to ``build/fde/eco_start``.
A shallow checkout is enough, since the copy is made from the files and not
from the history. Because the flow's stages follow the content of their
inputs, a second run of the target redoes nothing.

The start layout is both the input of the change and the start of the frozen
check of the sign-off.

Change stage
------------

The eco_change stage (``flow/eco_patch.py``, then ``flow/eco_change.tcl``)
runs whenever ``eco/`` holds a patch, and the final database is written from
its result instead of from the placed flow.

#. ``eco_patch.py`` reads the synthesized netlists of the old and the new RTL
   and the netlist of the start layout. Registers, macros and ports keep their
   names through synthesis and layout, while gates and nets do not. Each net
   of both syntheses is simulated on 16,384 random patterns, drawn from the
   names of the registers, macros and ports that feed it, and every register,
   clock gate and macro input whose value differs is a changed endpoint. The
   bits of one bus share a weight in each block of 1,024 patterns, so that
   decoded values such as a count at zero are reached.
#. For each changed endpoint the new cone is copied from the new netlist,
   down to the first nets whose cone is also in the old synthesis (equal
   structure, with pins that the cell's function lets swap taken as a set)
   and whose net is still in the start layout. Those nets are used as they
   are. An input port is read behind its input buffer.
#. ``eco_change.tcl`` creates the copied cells and nets, connects each changed
   endpoint to its new cone and removes the gates that are then left without
   loads, walking back from the endpoint's old drivers.
#. Each new cell goes to the nearest stretch of fill that can take it, at the
   mean position of the cells that it connects to. Only the fill under the
   cell is removed, and the rest of its gap is filled again. No other cell
   moves.
#. Slew, capacitance, setup and hold are repaired with every net and cell of
   the start marked do-not-touch, except the changed nets and the new cells.
   A repair buffer is placed like a copied cell.
#. The wires of every net whose pins changed are destroyed, and global and
   detailed routing complete them.
#. Setup at SS, hold at FF and the limits are checked on extracted wires. The
   stage fails on a violation, a router marker, or a cell of the start that
   was resized or moved.

``build/fde/eco_change`` holds ``patch.txt`` (the changed endpoints and the
copied cells), ``edits.tcl``, ``summary.txt`` (figures), the timing reports,
and ``changed_cells.txt``, the cells of the start that the change removed.

Timing repair stage
-------------------

The placed flow, and so the build of the start layout, ends with the eco
stage (``flow/eco.tcl``) between detailed routing and the final database. It
mends timing on the routed layout. The stage extracts the routed wires and times mode func at SS for setup and at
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
   * - ``ECO_PREFIX``
     - ``u_update_ctrl.eco1``
     - name prefix of the cells and nets that the eco_change stage copies

The ``ECO_`` settings stamp the eco and eco_change stages only, so a change to them does not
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

Sign-off
--------

For a change by ECO, ``make frozen`` writes ``signoff/frozen.toml`` from
``changed_cells.txt``.
It is committed and included by ``signoff/fde.toml``, and ``make signoff``
fails its own check ``frozen-list`` when the committed table is not the one
that the build gives. The table keeps the ports, clock tree, pins, pin order,
outline and placement of the start layout, with the removed cells as the
exceptions of placement, and the M8, V8 and M9 layers of the power grid.
Logic is not kept, so the equivalence checks compare the final netlist with
the synthesized netlist of the current RTL.

The stage's figures for each release are recorded in the run record of the
change (Stale wait record in ``runs/``).
