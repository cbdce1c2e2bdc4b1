Release 1.0
===========

Release 1.0 is commit 8398119.
``make signoff`` ran once in a fresh clone of that commit, with ``build/`` linked to an empty folder, at ``NUM_THREADS=4 ROUTE_THREADS=6 SIGNOFF_CORES=8 SIGNOFF_RELEASE=1`` and without ``SIGNOFF_RECORD`` (run ``release-1.0``).
It built the base layout to GDS, ran the whole sign-off of each revision with ``signoff run --release``, ran the project's own checks with their bad cases, built both ECO revisions on the routed base, and wrote the hand-off folders of all three revisions.
The release bars passed on every revision: each run gave SIGNOFF PASS, its ``lock`` check compared the locked limits, and its ``record`` check found every main figure within 2% of ``runs/signoff.csv``.

The run started at 22:02 on 2026-12-26 and ended at 03:10, 5 hours 9 minutes later, on the same host as the ECO runs (15 cores, 47 GB).
To finish in one sitting, the second ECO's build and the two simulations of its idle power check were built ahead in the same clone by a second ``make`` at the same thread counts, while the base's own checks ran.
The script's steps for that revision then found them built and ran only the proof, the scan shift and the power analysis.
Every other step ran in the script's order.

The layouts are those of the runs of record.
The final DEF and the synthesis netlist of each revision have the SHA-256 of the build under ``signoff-eco1`` and ``signoff-eco2``: base ``6baf8359b314...`` and ``9e012c656da3...``, ``eco1`` ``590770aa87be...`` and ``48d0f7ee73a6...``, ``eco2`` ``a69c0d60e509...`` and ``df1219c20c2d...``.
The GDS files were not compared with earlier ones; DRC and LVS passed on them.

Base
----

The layout to GDS, the hand-off views, the routed flow gate, the floorplan check with its bad case and the routed equivalence took 19 minutes, the sign-off 87 minutes on eight cores, and the own checks that follow it 19 minutes.

.. code-block:: text

   PASS  rtl           6 of 6 items passed, 2055 s
   PASS  mutants       2 of 2 items passed, 2765 s
   PASS  exceptions    3 of 3 items passed, 5241 s
   PASS  sdc          23 of 23 items passed, 5245 s
   PASS  goals         4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS kahala_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks of the base passed, and each bad case failed as it must; the latency bound checker passed on all 24 bench runs of seeds 1 and 2:

.. code-block:: text

   +test=rebalance +seed=1: latency bound 6 cycles: 4608 of 4608 released descriptors valid at their rail, 0 discarded by a core reset, worst 6 cycles, 0 held behind an earlier descriptor, 0 late, 0 unreleased
   the bench failed a latency bound of 4 cycles, as it must
   scan shift: 16 of 16 chains pass, 18847 flops, longest 1249
   four-state routed: control outputs unknown at 0 of 400 core edges and 0 of 160 fabric edges after reset
   power ratio: standard cells 49.000 mW full load, 2.204 mW idle, ratio 4.5% (limit 15%, typical, extracted parasitics)
   vt mix: SLVT 8.4% of standard cells (limit 28%)
   7096 hold cells among 113531 logic, clock and repair instances (6.3%)
   crossbar nets over 10 um: 1312, routed 39428 um against 38062 um of pin boxes (1.036), median 1.025

First ECO, header credit
------------------------

``make eco1``, its routed equivalence, scan shift and idle power ratio took 14 minutes, and its sign-off 81 minutes.

.. code-block:: text

   PASS  frozen        6 of 6 items passed, 365 s
   PASS  mutants       2 of 2 items passed, 2352 s
   PASS  sdc          23 of 23 items passed, 4885 s
   PASS  goals         5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS kahala_sched-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``frozen`` check counted 28 cells added, 5 resized, 4 moved and none removed, with 93 nets rerouted, and the goal ``eco_cells`` read 32 of the 1,135 allowed.
The mutants check caught 27 of 30 and 17 of 20 in control logic, with the survivors in the six places of the base.

.. code-block:: text

   EQUIVALENT, the routed netlist against the patched RTL
   scan shift: 16 of 16 chains pass, 18848 flops, longest 1249
   power ratio: standard cells 49.200 mW full load, 2.204 mW idle, ratio 4.5% (limit 15%, typical, extracted parasitics)

Second ECO, moved flags
-----------------------

The revision's proof, scan shift and power analysis took 7 minutes, on the build made ahead, and its sign-off 78 minutes.

.. code-block:: text

   PASS  frozen        6 of 6 items passed, 496 s
   PASS  mutants       2 of 2 items passed, 2574 s
   PASS  sdc          23 of 23 items passed, 4685 s
   PASS  goals         5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS kahala_sched-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``frozen`` check counted 192 cells added and 4 removed, the four spare flops of the sequencer under their new names, none resized or moved, with 360 nets rerouted, and the goal ``eco_cells`` read 192 of the 1,135 allowed.
The mutants check caught 27 of 30 and 18 of 20 in control logic.
Mutant 29, the stored error bit of rail 4 that survived ``signoff-eco2``, was caught by the core-reset run's full ledger compare, as in ``runs/signoff-eco.rst``.

.. code-block:: text

   EQUIVALENT, the routed netlist against the patched RTL
   scan shift: 16 of 16 chains pass, 18852 flops, longest 1252
   power ratio: standard cells 49.000 mW full load, 2.216 mW idle, ratio 4.5% (limit 15%, typical, extracted parasitics)

``make handoff`` then wrote the GDS, abstract LEF, Liberty at the slow, typical and fast corners, netlist, SPEF at each corner, the SDC of both modes and the chain report of each revision into ``build/handoff/base/``, ``eco1/`` and ``eco2/``.
The script ended with ``31 passed, 0 failed``.

Against the README
------------------

Each figure below is the release run's, and equals the figure that the README gives from the run of record for that revision.

.. list-table::
   :header-rows: 1

   * - figure
     - ``base`` (README: ``signoff-clean3``)
     - ``eco1`` (README: ``signoff-eco1``)
     - ``eco2`` (README: ``signoff-eco2``)
   * - setup WNS at SS, functional mode
     - +8.1 ps
     - +8.7 ps
     - +0.9 ps
   * - hold WNS at FF and SS
     - +7.4 ps, +20.7 ps
     - +7.4 ps, +20.7 ps
     - +7.4 ps, +20.7 ps
   * - port-register skew at SS, limit 40 ps
     - 26.3 ps
     - 26.3 ps
     - 27.2 ps
   * - static IR drop, VDD and VSS
     - 2.65%, 1.81%
     - 2.69%, 1.82%
     - 2.66%, 1.81%
   * - power with the macros' figures
     - 200.7 mW
     - 200.9 mW
     - 200.7 mW
   * - idle over full-load power, standard cells
     - 4.5% (2.204 of 49.000 mW)
     - 4.5% (2.204 of 49.200 mW)
     - 4.5% (2.216 of 49.000 mW)
   * - cells added and moved, ``[frozen]``
     - none
     - 28 added, 5 resized, 4 moved
     - 192 added, 4 removed
   * - line and branch coverage
     - 99.1%, 97.4%
     - 99.1%, 97.4%
     - 99.2%, 97.5%
   * - mutants caught of 30 (control of 20)
     - 27 (17)
     - 27 (17)
     - 27 (18)
   * - bench rail issue interval, phase latency (worst)
     - 4.0, 5 (6)
     - 4.0, 5 (6)
     - 4.0, 5 (6)

Only the second ECO's mutant count differs from its run of record (26 of 30 there), because the bench change of ``runs/signoff-eco.rst`` now catches mutant 29.
The SRAM clock lead of the plan stays in ``signoff/pending``, which the sign-off does not judge, and the release bars passed with it listed there.
Not run in this release: the test command (``make check``), which ran at commit cf8a77f (run ``check-ledger``), and the model checks, which ``make signoff`` does not include.
