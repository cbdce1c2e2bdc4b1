Sign-off of the base after the fabric-reset repair
==================================================

``make signoff`` ran in a fresh clone of commit baef9d1 with ``build/`` linked to an empty folder, at ``NUM_THREADS=4 ROUTE_THREADS=6 SIGNOFF_CORES=10 SIGNOFF_RECORD=1`` (run ``signoff-frozen-outline``), from 02:17 on 2026-12-28, on a host with 15 cores and 47 GB.
It built the base layout to GDS, its views, the routed flow gate, the floorplan check and its bad case and the routed equivalence, ran the sign-off command on the base, and then the base's own checks and their bad cases.
It was stopped at its first ECO step, because the two ECO sign-off runs, about an hour each, did not fit the session, so neither ECO is signed off on this layout and no hand-off folder was written by this run.

The run before it on the repaired design (``signoff-fabric-reset-first``, commit e5fd466) ended the base's sign-off with ``SIGNOFF FAIL``, 26 checks passed and two failed, and was stopped before the ECOs:

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 73 s
           error run: make exited with 2: Vbench___024root__10.cpp:2565:14: error: '__Vfork_9__sync' was not declared in this scope
   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2/min: 73534 (at least 73700)

The floorplan stage had derived the outline from the repaired netlist's smaller area budget, and the simulator's coverage build split the function that held a fork and its join in the bench; ``runs/fabric-reset.rst`` gives both repairs.

Base
----

.. code-block:: text

   PASS  bench       16 of 16 items passed, 186 s
   PASS  coverage     3 of 3 items passed, 324 s
   PASS  slack       36 of 36 items passed, 566 s
   PASS  ir           2 of 2 items passed, 1719 s
   PASS  mutants      2 of 2 items passed, 2040 s
   PASS  clocks      16 of 16 items passed, 5624 s
   PASS  sdc         23 of 23 items passed, 5626 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS kahala_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The base's sign-off command took 94 minutes on ten cores.
Setup is +6.1 ps at SS (``rail_credit_valid[3]`` into a rail's credit count register), and hold +5.9 ps at FF and +15.3 ps at SS; the flow's own reports had given +12.0 ps of setup and +0.8 ps of hold on the same layout.
The die is 73,719 um2 and the core 71,327 um2, the frozen outline.
Static IR drop is 2.79% on VDD and 1.77% on VSS with 204 mW, and the core clock's port registers lie within 38.1 ps of the mean arrival at SS (limit 40 ps).
The mutants check caught 26 of 30 (at least 85% asked), and 18 of 20 in control logic.
Its survivors are a ledger read in CLEAR with the clearing term stuck (``sched_regs_core.sv`` line 87), two terms of a bank's two-slot accept (``sched_bank.sv`` line 134), a tag's take mask of the completion tracker, a ledger's gate enable under reset and a ledger's grant term; each needs a better test, which this run did not add.

The own checks and their bad cases passed:

.. code-block:: text

   +test=workload +seed=1: latency bound 6 cycles: 4096 of 4096 released descriptors valid at their rail, 0 discarded by a core reset, worst 5 cycles
   the bench failed a latency bound of 4 cycles, as it must
   scan shift: 16 of 16 chains pass, 18847 flops, longest 1249
   four-state routed: control outputs unknown at 0 of 400 core edges and 0 of 160 fabric edges after reset
   power ratio: standard cells 52.600 mW full load, 3.001 mW idle, ratio 5.7% (limit 15%, typical, extracted parasitics)
   vt mix: SLVT 7.8% of standard cells (limit 28%)
   7650 hold cells among 113320 logic, clock and repair instances (6.8%)
   crossbar nets over 10 um: 1332, routed 42337 um against 40478 um of pin boxes (1.046), median 1.026

Against the layout signed off before the repair (``signoff-reset-edges``), setup fell from +19.9 to +6.1 ps, the idle power rose from 2.51 to 3.00 mW (5.0% to 5.7%), and the hold cells from 7,160 to 7,650; none of these was looked into in this run.

What was not run
----------------

The ECO sign-offs, their equivalence proofs, scan shift checks and idle power measurements in this run, and the hand-off folders of ``make handoff``.
The ECOs were built on this layout and proven equal to their patched RTL outside the run (run ``eco-frozen-outline``).
