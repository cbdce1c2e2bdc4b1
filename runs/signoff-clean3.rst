Whole sign-off from a clean checkout, third run
===============================================

``make signoff`` ran once in a fresh clone of commit f69344c, with ``build/`` linked to an empty folder, at ``NUM_THREADS=4 ROUTE_THREADS=6 SIGNOFF_CORES=8 SIGNOFF_RECORD=1`` (run ``signoff-clean3``).
It is the first ``make signoff`` at a commit whose ``signoff/pending`` no longer lists the port-register skew, and the first whose script goes on to the two ECOs and the hand-off.
The layout came out equal to that of ``signoff-clean2``: the final DEF and the synthesis netlist have the same SHA-256 as the inputs that ``signoff-rerun`` recorded, 113,531 logic, clock and repair cells.
The GDS file's hash differs from that run's; it was not compared further, and DRC and LVS passed on it.

Base design
-----------

.. code-block:: text

   PASS  size          2 of 2       PASS  macros       15 of 15
   PASS  placement     4 of 4       PASS  rtl           6 of 6
   PASS  design       14 of 14      PASS  routing       5 of 5
   PASS  structure     7 of 7       PASS  power         4 of 4
   PASS  grid          7 of 7       PASS  gatesim      24 of 24
   PASS  bench        16 of 16      PASS  ir            2 of 2
   PASS  crossings     7 of 7       PASS  drc           3 of 3
   PASS  coverage      3 of 3       PASS  mutants       2 of 2
   PASS  equiv         6 of 6       PASS  exceptions    3 of 3
   PASS  lvs           7 of 7       PASS  clocks       16 of 16
   PASS  electrical   13 of 13      PASS  constrained  19 of 19
   PASS  parasitics    3 of 3       PASS  sdc          23 of 23
   PASS  slack        36 of 36      PASS  goals         4 of 4
   PASS  corners      11 of 11
   SIGNOFF PASS kahala_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed.
The layout to GDS, the hand-off views, the routed flow gate, the floorplan check with its bad case and the routed equivalence took 25 minutes, and the sign-off command 122 minutes on eight cores, of which about 100 went to its timing audit of each mode, which runs on one core.
``runs/signoff.csv`` was written again and its figures did not change.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-clean3`` (f69344c)
   * - setup WNS at SS, functional mode
     - +8.1 ps
   * - hold WNS at FF and SS
     - +7.4 ps, +20.7 ps
   * - port-register skew at SS, limit 40 ps
     - 26.3 ps
   * - clock arrival and skew at SS
     - 385.3 ps, 51.6 ps
   * - static IR drop, VDD
     - 2.65%
   * - power with the macros' figures
     - 200.7 mW
   * - line and branch coverage, mutants killed (control)
     - 99.1%, 97.4%, 90% (85%)

The project's own checks of the same run passed with their bad cases:

.. code-block:: text

   latency bound 6 cycles: every bench run at seeds 1 and 2, worst 6 cycles; the bound of 4 fails, as it must
   scan shift: 16 of 16 chains pass, 18847 flops, longest 1249
   four-state routed: control outputs unknown at 0 of 400 core edges and 0 of 160 fabric edges after reset
   power ratio: standard cells 49.000 mW full load, 2.204 mW idle, ratio 4.5% (limit 15%, typical, extracted parasitics)
   vt mix: SLVT 8.4% of standard cells (limit 28%)
   7096 hold cells among 113531 logic, clock and repair instances (6.3%)
   crossbar nets over 10 um: 1312, routed 39428 um against 38062 um of pin boxes (1.036), median 1.025

With the six layout and proof steps before it and the sign-off itself, the base part of the script passed 20 steps of 20.
