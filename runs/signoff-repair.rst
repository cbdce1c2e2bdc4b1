Sign-off of the three revisions with the fabric-reset repair
============================================================

``make signoff`` ran in a fresh clone of commit 630e6bd with ``build/`` linked to an empty folder, at ``NUM_THREADS=4 ROUTE_THREADS=6 SIGNOFF_CORES=10 SIGNOFF_RECORD=1`` (run ``signoff-repair``), on a host with 15 cores and 47 GB.
The layout was first built to GDS and its views by ``make gds views`` in the same clone at the same thread counts, from 22:33 to 22:52 on 2026-12-28; ``make signoff`` started at 22:52, found those stages current and ran every other step itself.
The base layout is the one of run ``route-sram-lead``: setup +14.5 ps at SS and hold +6.3 ps at FF in the flow, 113,032 logic, clock and repair cells, and the routed picture and congestion picture come out byte for byte equal to ``doc/layout.png`` and ``doc/congestion.png`` (final DEF ``385a1c37cb02...``, synthesis netlist ``6ddc52e31a40...``).
Commit 630e6bd runs each revision's sign-off command in the background while the steps that read none of its results go on, so the base's own checks, both ECO builds with their proofs, scan shift checks and idle power measurements, and ``make handoff`` all ran beside the base's sign-off command, and the two ECO runs had the machine to themselves.

Base
----

The sign-off command ran from 22:53 to 00:13 (80 minutes on ten cores); the single-core timing audits ended last.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1289 s
   PASS  ir            2 of 2 items passed, 1708 s
   PASS  drc           3 of 3 items passed, 1878 s
   PASS  mutants       2 of 2 items passed, 1976 s
   PASS  exceptions    3 of 3 items passed, 4761 s
   PASS  clocks       16 of 16 items passed, 4762 s
   PASS  sdc          23 of 23 items passed, 4763 s
   PASS  goals         4 of 4 items passed, 0 s
   SIGNOFF PASS kahala_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +14.6 ps at SS and hold +6.3 ps at FF and +20.1 ps at SS; static IR drop is 2.81% on VDD with 204 mW; the core clock's port registers lie within 39.1 ps of the mean arrival at SS (limit 40 ps).
The mutants check caught 26 of 30, 18 of 20 in control logic, with the six survivors that the README lists.

The own checks and their bad cases passed:

.. code-block:: text

   the bench failed a latency bound of 4 cycles, as it must
   scan shift: 16 of 16 chains pass, 18847 flops, longest 1249
   four-state routed: control outputs unknown at 0 of 400 core edges and 0 of 160 fabric edges after reset
   power ratio: standard cells 53.000 mW full load, 3.047 mW idle, ratio 5.7% (limit 15%, typical, extracted parasitics)
   vt mix: SLVT 9.3% of standard cells (limit 28%)
   7696 hold cells among 113032 logic, clock and repair instances (6.8%)

Every bench run held each released chunk to the 6-cycle phase latency bound at both seeds.

ECOs
----

Both ECOs were built on this base by the patch stage with the fabric-reset repair in their patched RTL: the first adds 28 cells and moves 4 spares, 32 of the 1,130 allowed (1% of 113,032), at +14.4 ps of flow setup; the second adds 199 and moves none, at +14.3 ps; hold is +6.3 ps at FF in both.
Each routed netlist was proven equal to its patched RTL, and

.. code-block:: text

   eco1  scan shift: 16 of 16 chains pass, 18848 flops, longest 1249
   eco1  power ratio: standard cells 53.100 mW full load, 3.047 mW idle, ratio 5.7% (limit 15%, typical, extracted parasitics)
   eco2  scan shift: 16 of 16 chains pass, 18852 flops, longest 1252
   eco2  power ratio: standard cells 53.000 mW full load, 3.049 mW idle, ratio 5.8% (limit 15%, typical, extracted parasitics)

The first ECO's sign-off command ran alone from 00:13 to 01:31 (78 minutes on ten cores):

.. code-block:: text

   PASS  frozen        6 of 6 items passed, 459 s
   PASS  mutants       2 of 2 items passed, 1952 s
   PASS  sdc          23 of 23 items passed, 4666 s
   PASS  goals         5 of 5 items passed, 0 s
   SIGNOFF PASS kahala_sched-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +14.3 ps at SS and hold +6.3 ps at FF, IR drop 2.82% on VDD, the port registers within 39.1 ps, and the goal reads 32 cells (28 added, 4 moved) against 1,130.

The second ECO's sign-off command ran alone from 01:31 to 02:41 (69 minutes on ten cores):

.. code-block:: text

   PASS  frozen        6 of 6 items passed, 411 s
   PASS  mutants       2 of 2 items passed, 1782 s
   PASS  sdc          23 of 23 items passed, 4156 s
   PASS  goals         5 of 5 items passed, 0 s
   SIGNOFF PASS kahala_sched-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +13.5 ps at SS and hold +6.3 ps at FF, IR drop 2.81% on VDD, and the port registers within 39.3 ps of the mean arrival (limit 40 ps).
The goal reads 203 cells against 1,130: the frozen check counts 203 added and 4 removed, because the 4 spare flops that the patch stage took (``spare_u_sequencer_20`` to ``23``) carry new names in the revision, while the patch stage's report counts 199 added and 4 spares used.

The script ended at 02:41 with ``31 passed, 0 failed``.

Hand-off
--------

``make handoff``, which ran from 23:40 to 23:41 beside the base's sign-off, wrote ``build/handoff/base/``, ``eco1/`` and ``eco2/``, each with the GDS, the abstract LEF, Liberty and SPEF at the slow, typical and fast corners, the routed netlist, the SDC of each mode and the chain report.

What was not run
----------------

The SRAM clock lead, which the sign-off command does not judge, was not measured again; the layout is that of ``route-sram-lead``, so the figure in ``signoff/pending`` stands.
