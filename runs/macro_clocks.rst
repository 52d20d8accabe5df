Macro clock count
=================

The control draw of the mutant check left two survivors, each of which makes
a tap memory work while nothing needs it:

- 92, ``u_update_ctrl.tapu_rd_en`` stuck at 1 (``rtl/fde_update_ctrl.sv:529``),
  so both update copies read in every cycle,
- 99, ``u_tapf_x.read_pending`` stuck at 1 (``rtl/fde_regfile_mem.sv:89``),
  so the read data register of the filter copy of lane X loads in every
  cycle.

Neither changes an output in any cycle, valid or not. This was seen by
dumping every output port of the flattened design that the mutant check
simulates, in all twelve runs, with each mutant on and off.

Check
-----

The specification now lists the events that pulse each macro clock after the
initialization (section Clocking and reset). The reference model counts these
events, and a counter bound to every macro instance counts the pulses of its
clocks from the falling edge on which ``bin_ready`` is first seen high after
reset. The two are compared when the run ends. The macros keep their instance
names and pins in the RTL, in the flattened copy of the mutant check and in
a netlist, so the counters attach in all of them.

The sign-off does not allow the design's own bench to reach inside the
design, and its design check failed on the ``bind`` lines::

    fail bench/inside: 3 places where the bench reaches inside the design: tb/fde_macro_clocks.sv:64 bind fakeregfile_128x64, ...

The count therefore runs as an extra bench (``signoff/fde.toml``), built
with ``FDE_MACRO_CLOCKS`` from the same files plus ``tb/fde_macro_clocks.sv``,
on ``test=workload``, ``test=random +seed=1`` and ``test=freeze``. An extra
bench counts for coverage and mutants but not at a release, and it is not
simulated on netlists. The design's own bench, the gate-level runs and
``make check-latency`` are built without it, as before.

Results
-------

``signoff run signoff/fde.toml --only design,bench,coverage,mutants``:

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
   * - all
     - 30 of 30
     - 30 of 30
   * - control
     - 18 of 20
     - 19 of 20 (18 of 20 with the design's own bench alone)

With mutant 92 the first extra run fails::

    MISMATCH 3375: tapu_x read clock ran 3236 times, expected 608
    BENCH FAIL

Mutant 99 survives. Its register feeds only the filter lane and the tap
read-back, which both take the word in the cycle after it is loaded, and it
drives no macro or clock gate pin. The flattened design of the mutant check
keeps no internal signal name, so no bench can see it. It stays a survivor
unless the RTL changes or the sign-off's proof of it finishes. With the mutant off, the
counts matched in all twelve runs of the bench in Verilator, and in
``test=workload`` in the simulator's four-state mode. On a copy of the final
netlist of the current layout, the simulator ran the three runs of the extra
bench four-state from X, and the counts matched there too. ``make
check-latency`` on that netlist still passes. The sign-off's gatesim check
was not run.
