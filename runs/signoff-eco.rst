Whole sign-off of the two ECO revisions
=======================================

Each ECO revision ran the whole sign-off once on its own configuration, with ``--record``, on eight cores, and both gave SIGNOFF PASS.
The base layout under them was built on a newly set-up host at commit c04e504 with ``make gds views`` at ``NUM_THREADS=4 ROUTE_THREADS=6``, the thread counts of ``signoff-clean3``.
It reached 113,531 logic, clock and repair cells with +4.6 ps of setup at SS and +7.5 ps of hold at FF in the flow, the figures of that run, and its routed netlist was proved equal to the RTL again.
The final DEF has SHA-256 ``6baf8359b314...`` and the synthesis netlist ``9e012c656da3...``.
Then ``make eco1``, ``equiv-eco1``, ``scan-shift-eco1`` and ``power-ratio-eco1`` and the same four for the second revision ran on it, each revision in its own folder.
The edits, spare cells and flow figures of both revisions are those of ``runs/eco-written.rst``, and ``build/ECO/eco.rpt`` gave the same counts again.

First ECO, header credit
------------------------

Run ``signoff-eco1`` took 84 minutes on eight cores; the timing audit of each mode, which runs on one core, ended last, at 83 minutes.

.. code-block:: text

   PASS  frozen        6 of 6 items passed, 501 s
   PASS  slack        36 of 36 items passed, 784 s
   PASS  ir            2 of 2 items passed, 1870 s
   PASS  drc           3 of 3 items passed, 2413 s
   PASS  mutants       2 of 2 items passed, 2532 s
   PASS  exceptions    3 of 3 items passed, 4988 s
   PASS  clocks       16 of 16 items passed, 4989 s
   PASS  constrained  19 of 19 items passed, 4989 s
   PASS  sdc          23 of 23 items passed, 4990 s
   PASS  goals         5 of 5 items passed, 0 s
   SIGNOFF PASS kahala_sched-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``frozen`` check counts 28 cells added, 5 resized, 4 moved and none removed, with 93 nets rerouted, against the base layout; the clock tree, pins, pin order, outline and the placement of every other cell show no change beyond the listed exceptions.
The goal ``eco_cells`` reads 32 of the 1,135 allowed.
The mutants check caught 27 of 30 and 17 of 20 in control logic.
Its six survivors lie in the same places as the base's six (``runs/bench-first.rst``): three conditions of a bank's two-writes decision, a ledger's clock-gate enable, the ledger's grant order and the clearing term of a ledger update.
``record`` wrote the revision's 20 figures to ``runs/signoff.csv`` for the first time, so nothing was compared.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-clean3``, base
     - ``signoff-eco1``
   * - setup WNS at SS, functional mode
     - +8.1 ps
     - +8.7 ps
   * - hold WNS at FF and SS
     - +7.4 ps, +20.7 ps
     - +7.4 ps, +20.7 ps
   * - port-register skew at SS, limit 40 ps
     - 26.3 ps
     - 26.3 ps
   * - clock arrival and skew at SS
     - 385.3 ps, 51.6 ps
     - 385.3 ps, 51.6 ps
   * - static IR drop, VDD and VSS
     - 2.65%, 1.81%
     - 2.69%, 1.82%
   * - power with the macros' figures
     - 200.7 mW
     - 200.9 mW
   * - synthesized cells of the patched RTL
     - 85,266
     - 85,238
   * - line and branch coverage, mutants killed (control)
     - 99.1%, 97.4%, 90% (85%)
     - 99.1%, 97.4%, 90% (85%)
   * - bench rail issue interval, phase latency (worst)
     - 4.0, 5 (6)
     - 4.0, 5 (6)

The own checks of the revision passed before it:

.. code-block:: text

   equivalence: EQUIVALENT, the routed netlist against the patched RTL
   scan shift: 16 of 16 chains pass, 18848 flops, longest 1249
   power ratio: standard cells 49.200 mW full load, 2.204 mW idle, ratio 4.5% (limit 15%, typical, extracted parasitics)

Second ECO, moved flags
-----------------------

Run ``signoff-eco2`` followed on the same base and took 81 minutes on eight cores, the timing audit again ending last.

.. code-block:: text

   PASS  frozen        6 of 6 items passed, 403 s
   PASS  ir            2 of 2 items passed, 2142 s
   PASS  drc           3 of 3 items passed, 2378 s
   PASS  mutants       2 of 2 items passed, 2442 s
   PASS  exceptions    3 of 3 items passed, 4817 s
   PASS  clocks       16 of 16 items passed, 4818 s
   PASS  constrained  19 of 19 items passed, 4818 s
   PASS  sdc          23 of 23 items passed, 4819 s
   PASS  goals         5 of 5 items passed, 0 s
   SIGNOFF PASS kahala_sched-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``frozen`` check counts 192 cells added and 4 removed, which are the four spare flops of the sequencer under their new names as flags, none resized or moved, and 360 nets rerouted; the goal ``eco_cells`` reads 192 of the 1,135 allowed.
The mutants check caught 26 of 30 and 18 of 20 in control logic.
One survivor is new: mutant 29 inverts the stored error bit of rail 4's completions (``sched_tracker.sv`` line 132).
The first ECO's bench caught it only because the core-reset run reads 16 ledger entries drawn at random, and drew one that rail 4 had completed; the second ECO's bench draws other entries and misses it.
The weakness lies in the shared bench, whose core-reset run reads 16 of the 128 ledger entries that must be kept through the reset.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-clean3``, base
     - ``signoff-eco2``
   * - setup WNS at SS, functional mode
     - +8.1 ps
     - +0.9 ps
   * - hold WNS at FF and SS
     - +7.4 ps, +20.7 ps
     - +7.4 ps, +20.7 ps
   * - port-register skew at SS, limit 40 ps
     - 26.3 ps
     - 27.2 ps
   * - clock arrival and skew at SS
     - 385.3 ps, 51.6 ps
     - 385.3 ps, 52.8 ps
   * - static IR drop, VDD and VSS
     - 2.65%, 1.81%
     - 2.66%, 1.81%
   * - power with the macros' figures
     - 200.7 mW
     - 200.7 mW
   * - synthesized cells of the patched RTL
     - 85,266
     - 85,159
   * - line and branch coverage, mutants killed (control)
     - 99.1%, 97.4%, 90% (85%)
     - 99.2%, 97.5%, 87% (90%)
   * - bench rail issue interval, phase latency (worst)
     - 4.0, 5 (6)
     - 4.0, 5 (6)

The own checks of the revision passed before it:

.. code-block:: text

   equivalence: EQUIVALENT, the routed netlist against the patched RTL
   scan shift: 16 of 16 chains pass, 18852 flops, longest 1252
   power ratio: standard cells 49.000 mW full load, 2.216 mW idle, ratio 4.5% (limit 15%, typical, extracted parasitics)

The error bit of rail 4
-----------------------

Mutant 29 of the draw inverts the error bit that rail 4's completion tracker stores for a tag (``sched_tracker.sv`` line 132), so the ledger records a finished chunk with the wrong state.
It survived ``signoff-eco2``, and the first ECO's bench caught it only by chance: the core-reset run compared 16 ledger entries drawn at random after the reset, and the first ECO's draw included an entry that rail 4 had finished with the mutated tag.
The first change compared all 128 entries after the reset of idle rails instead.
That caught the mutant in the second ECO's bench but not in the base's, where all 128 entries read right after that reset, so no chunk of that exchange had ended on the mutated tag, and the mutant then survived there.
The second change compares every ledger entry also after the two exchanges that follow the reset, in one of which rail 4 is stalled until it has used all 128 of its tags, so every stored error bit of that rail reaches the ledger and is compared.
Each row below is a run of ``signoff run --only bench,mutants`` with its own output folder; every bench run passed in each.

.. list-table::
   :header-rows: 1

   * - bench
     - base, caught of 30 (control of 20)
     - ``eco1``
     - ``eco2``
   * - 16 ledger entries drawn after the reset (``signoff-clean3``, ``signoff-eco1``, ``signoff-eco2``)
     - 27 (17)
     - 27 (17)
     - 26 (18), mutant 29 survives
   * - all entries after the reset of idle rails (commit 895cc5e)
     - 26 (17), mutant 29 survives
     - not run
     - 27 (18)
   * - all entries also after the two exchanges that follow (commit cf8a77f)
     - 27 (17)
     - 27 (17)
     - 27 (18)

The survivors left are the base's six places in the base and the first ECO, and five of them in the second, whose bench also catches one condition of the two-writes decision; they change only timing or power, as ``runs/bench-first.rst`` describes.
The whole sign-offs of both ECOs ran on the earlier bench; the bench change alters no design file, layout or figure of ``runs/signoff.csv``, and the release run signs every revision off again on the new bench.
