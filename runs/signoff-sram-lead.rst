Sign-off of the layout with the SRAM clock feeders
==================================================

``make signoff`` ran in a fresh clone of commit 706feff with ``build/`` linked to an empty folder, at ``NUM_THREADS=4 ROUTE_THREADS=6 SIGNOFF_CORES=10 SIGNOFF_RECORD=1`` (run ``signoff-sram-lead``), from 06:37 on 2026-12-28, on a host with 15 cores and 47 GB.
It built the base layout (run ``route-sram-lead``, ``runs/sram-clock-lead.rst``) to GDS and its views, passed the routed flow gate, the floorplan check and its bad case and the routed equivalence, ran the sign-off command on the base, then the base's own checks and their bad cases, and then the first ECO's steps.
While the base's sign-off command ran, the two ECO layouts and the three revisions' power simulations were built in the same build folder by the same make targets, at the same thread counts, so that the script found them current; the second ECO's equivalence proof, scan shift check and idle power measurement also ran beside the first ECO's sign-off.

Base
----

.. code-block:: text

   PASS  bench        16 of 16 items passed, 516 s
   PASS  coverage      3 of 3 items passed, 1136 s
   PASS  ir            2 of 2 items passed, 2358 s
   PASS  mutants       2 of 2 items passed, 2411 s
   PASS  clocks       16 of 16 items passed, 7004 s
   PASS  sdc          23 of 23 items passed, 7007 s
   PASS  goals         4 of 4 items passed, 0 s
   SIGNOFF PASS kahala_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The base's sign-off command took 117 minutes on ten cores; the timing audits (exceptions, clocks, constrained, sdc) ended last.
Setup is +14.6 ps at SS (``rail_credit_valid[3]`` into ``g_rail[3].u_rail.credit_count_q[1]``), and hold +6.3 ps at FF and +20.1 ps at SS.
Static IR drop is 2.81% on VDD and 1.86% on VSS with 204 mW.
The core clock's port registers lie within 39.1 ps of the mean arrival at SS (``u_ingress.valid_seen``, limit 40 ps), against 38.1 ps on the layout before (``signoff-frozen-outline``).
The mutants check caught 26 of 30 and 18 of 20 in control logic, with the same six survivors as the run before.

The own checks and their bad cases passed:

.. code-block:: text

   +test=workload +seed=1: latency bound 6 cycles: 4096 of 4096 released descriptors valid at their rail, 0 discarded by a core reset, worst 5 cycles, 0 held behind an earlier descriptor, 0 late, 0 unreleased
   the bench failed a latency bound of 4 cycles, as it must
   scan shift: 16 of 16 chains pass, 18847 flops, longest 1249
   four-state routed: control outputs unknown at 0 of 400 core edges and 0 of 160 fabric edges after reset
   power ratio: standard cells 53.000 mW full load, 3.047 mW idle, ratio 5.7% (limit 15%, typical, extracted parasitics)
   vt mix: SLVT 9.3% of standard cells (limit 28%)
   7696 hold cells among 113032 logic, clock and repair instances (6.8%)
   crossbar nets over 10 um: 1322, routed 41971 um against 40264 um of pin boxes (1.042), median 1.025

ECOs
----

Both ECOs were built on this base by the patch stage: the first adds and moves 32 cells, the second 199, of the 1,130 allowed (1% of 113,032), both with no router violation, and flow setup of +14.4 and +14.3 ps at SS with hold +6.3 ps at FF.
The ECO sign-off files of commit 706feff still set the allowance at 1,133 (1% of the layout before); commit a782ab5 sets it at 1,130, which both ECOs meet.

Beside the first ECO's sign-off, the second ECO's steps of the script ran by the same make targets: its routed netlist was proven equal to its patched RTL (the checker exited 0), and

.. code-block:: text

   scan shift: 16 of 16 chains pass, 18852 flops, longest 1252
   power ratio: standard cells 53.000 mW full load, 3.049 mW idle, ratio 5.8% (limit 15%, typical, extracted parasitics)

The first ECO's own steps in the script:

.. code-block:: text

   scan shift: 16 of 16 chains pass, 18848 flops, longest 1249
   power ratio: standard cells 53.100 mW full load, 3.047 mW idle, ratio 5.7% (limit 15%, typical, extracted parasitics)

The first ECO's sign-off command gave SIGNOFF PASS in 101 minutes:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 6086 s
   PASS  sdc          23 of 23 items passed, 6089 s
   PASS  goals         5 of 5 items passed, 0 s
   SIGNOFF PASS kahala_sched-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +14.3 ps at SS and hold +6.3 ps at FF, IR drop 2.82% on VDD, and the port registers within 39.1 ps; the goal read 32 cells against the 1,133 of commit 706feff's file.

What was not run
----------------

The second ECO's sign-off command was started at 11:37 and stopped at 12:23, before any verdict, because it could not end within the session; ``make handoff`` did not run.
In the same build a later ``make signoff`` on the same tree finds the base's and the first ECO's runs standing and goes on from the second ECO.
