Clock tree and first detailed route
===================================

These runs took the placed design of 04cd0d9 through the clock tree,
global and detailed routing, fill and the GDS merge for the first time. Two
choices were decided by them: how the SRAM inputs get their hold, and where
the macros may stand so that the router reaches their pins. The SRAM
figures rest on the typical-only views and are estimates.

SRAM hold
---------

With the SRAM clock pins taken off during the build and hung back on their
wrappers' clock gates, the tree itself came out at 245 to 254 ps of insertion
with 9.4 ps of skew at SS. The macros were clocked late, however. An ICGx2
driving the 26 fF of a macro clock pin added about 100 ps at SS, with a slew
of 125 ps at the pin, so every SRAM input missed hold at FF::

    u_tapu_x.g_macro.u_macro/raddr_in[5] (fakeregfile_128x64)  256.7  187.8  -68.9 (VIOLATED)

Per macro, before any repair:

.. list-table::
   :header-rows: 1

   * - paths
     - worst slack over the ten macros (ps)
   * - hold into the SRAM inputs, FF
     - -54 to -81
   * - setup into the SRAM inputs, SS
     - +429 to +517
   * - setup out of the SRAM outputs, SS
     - +157 to +245

The inputs have over 400 ps of setup to spare, so the macros are clocked
earlier rather than padded with delay cells. Each macro gate is sized up and
then moved up the tree until its clock pin comes at least 60 ps earlier at
FF (three to four levels, recorded in ``build/fde/cts/macro_gates.txt``).
Slew at the macro pin at SS, by gate:

.. list-table::
   :header-rows: 1

   * - gate
     - LVT (ps)
     - SLVT (ps)
   * - ICGx2
     - 125
     - 108
   * - ICGx3
     - 86
     - 75
   * - ICGx4
     - 67
     - 58
   * - ICGx5
     - 56
     - 49

ICGx5 in LVT was taken. The hold misses that remain are the input ports,
whose minimum delay of 0 counts from the mean clock arrival, and the scan
inputs of the chains.

.. list-table::
   :header-rows: 1

   * - SRAM clocks
     - hold buffers after the tree
     - area
     - utilization
     - setup, hold after repair (ps)
   * - on the register tree, ICGx2
     - 6,742
     - +3.8%
     - 70.2%
     - -0.5, +4.4
   * - 60 ps early at FF, ICGx5
     - 1,825
     - +1.0%
     - 68.2%
     - +15.9, +4.4

Macro pins and spacing
----------------------

The first detailed route stopped before routing::

    [ERROR DRT-0073] No access point for u_ebuf_x.g_macro.u_macro/wmask_in[63] (fakeregfile_64x64).
    1178 pins have none ... 1178 pins of blocks lie on no track of their layer

The macros stood on the 0.27 um row grid, while their M4 pins lie on a
0.048 um grid from the macro origin. A macro's y is now a multiple of
2.16 um, which is both. The next route left 8 markers on M4, all between the
history macros. These are obstructed on M1 to M4 up to their edges, and the
2x2 block had them 0.02 um apart side by side and abutting top to bottom::

    Violations left: 6 Metal Spacing on M4, 2 Corner Spacing on M4.

Back-to-back macros now keep 0.108 um (two sites) apart, and the two rows of
the history block 2.16 um. The route after that closed with no marker.

.. list-table::
   :header-rows: 1

   * - macro placement
     - pins without access
     - router markers
   * - on the row grid, history block abutting
     - 1,178
     - route stopped
   * - on the 2.16 um grid, history block abutting
     - 0
     - 8
   * - on the 2.16 um grid, 0.108 and 2.16 um gaps
     - 0
     - 0

Routed result
-------------

``make route`` took the netlist to the GDS in 1 min 50 s, of which detailed
routing on 8 threads took 18 s. Global routing started with 196 to 670
tracks of overflow, depending on the run, and ended with none, at 16.4% of
the tracks. The sign-off checks slack, electrical, clocks, routing,
placement, macros and grid were then run on this database.

.. list-table::
   :header-rows: 1

   * - figure
     - flow, extracted
     - sign-off
   * - setup slack, func, SS
     - +19.4 ps
     - +24.9 ps
   * - hold slack, func, FF
     - +3.8 ps
     - +3.6 ps
   * - clock skew, port-register skew, clock slew
     -
     - 24.4 ps, 8.8 ps, 23.4 ps
   * - router violations
     - 0
     - 0
   * - wire length
     - 395,478 um
     - 394,400 um

Every item passed except ``port_buffers``, which named four inputs that fed
logic directly. The fix is recorded in the first sign-off. The final netlist
of the next run was proved equal to the RTL (``scan_en`` held at 0).

Open points
-----------

After global routing the hold repair found 10 failing endpoints but added
1,063 buffers and resized 504 cells, most of them padding ends that met hold
by less than the 2 ps margin. The tree spreads the register arrivals over
48 ps by the timer, which costs the worst filter paths up to 49 ps of skew.
Neither was tuned. The flow extracts without coupling capacitance, and the
kit has one set of RC rules for both corners.
