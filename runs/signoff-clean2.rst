Whole sign-off from a clean checkout, second run
================================================

``make signoff`` ran once in a fresh clone of commit bfa7e3e, with ``build/`` linked to an empty folder, at ``NUM_THREADS=4 ROUTE_THREADS=6 SIGNOFF_CORES=8 SIGNOFF_RECORD=1`` (run ``signoff-clean2``).
It is the first whole sign-off of the clock tree with the tuned chain at the top of the never-gated tree (commit afb3ca9), which ``tree-trial-3`` had measured only in the flow.
The layout is the same as that of ``tree-trial-3`` and of the test command's run ``check-tree3``: 113,531 logic, clock and repair cells, +4.6 ps of setup at SS and +7.5 ps of hold at FF in the flow.

.. code-block:: text

   PASS  lock          2 of 2       PASS  power         4 of 4
   PASS  size          2 of 2       PASS  gatesim      24 of 24
   PASS  design       14 of 14      PASS  routing       5 of 5
   PASS  placement     4 of 4       PASS  ir            2 of 2
   PASS  structure     7 of 7       PASS  rtl           6 of 6
   PASS  bench        16 of 16      PASS  drc           3 of 3
   PASS  grid          7 of 7       PASS  mutants       2 of 2
   PASS  coverage      3 of 3       PASS  exceptions    3 of 3
   PASS  crossings     7 of 7       PASS  constrained  19 of 19
   PASS  equiv         6 of 6       PASS  sdc          23 of 23
   PASS  lvs           7 of 7       PASS  goals         4 of 4
   PASS  electrical   13 of 13
   PASS  parasitics    3 of 3
   PASS  slack        36 of 36
   PASS  corners      11 of 11
   PASS  macros       15 of 15
   FAIL  clocks       16 of 17 items passed, 7051 s
           fail pending/port_skew/*: nothing fails under the pending row kahala_sched:clocks:port_skew/*: remove the row
   SIGNOFF FAIL kahala_sched (not signed off): 27 passed; failed: clocks; not applicable: frozen,
            antenna, rebuilt, levels, faults, record

Every check passed its items, and the one failing item is the sign-off's own test of ``signoff/pending``: the row that listed the port-register skew of run ``signoff-clean`` matched nothing, because that skew now passes.
The never-gated port registers lie within 26.3 ps of the mean arrival at SS, against 40 ps (59.0 ps in ``signoff-clean``).
The row was dropped at commit f51684a.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-clean`` (a9a6fec)
     - ``signoff-clean2`` (bfa7e3e)
   * - port skew at SS, limit 40 ps
     - 59.0 ps
     - 26.3 ps
   * - setup WNS at SS
     - +21.5 ps
     - +8.1 ps
   * - hold WNS at FF and SS
     - +7.1 ps, +18.5 ps
     - +7.4 ps, +20.7 ps
   * - static IR drop, VDD
     - 2.67%
     - 2.65%
   * - power with the macros' figures
     - 200.9 mW
     - 200.7 mW
   * - clock arrival and skew at SS
     - not recorded
     - 385.3 ps, 51.6 ps
   * - line and branch coverage, mutants killed (control)
     - 99.1%, 97.4%, 27 of 30 (17 of 20)
     - 99.1%, 97.4%, 90% (85%)
   * - time of the sign-off command, eight cores
     - 130.7 minutes
     - 117.6 minutes

Setup at SS fell from +21.5 to +8.1 ps with the chain at the top of the never-gated tree; the flow's final report of this layout gives its worst core endpoints at the completion data registers of rail 2 (+4.6 ps there), and the cause of the 13.4 ps was not traced further.

The project's own checks of the same run all passed with their bad cases (``scan-shift-routed``, ``four-state-routed``, ``power-ratio``, ``vt-mix``, ``latency-bound`` and the rest, 19 steps in all):

.. code-block:: text

   scan shift: 16 of 16 chains pass, 18847 flops, longest 1249
   four-state routed: control outputs unknown at 0 of 400 core edges and 0 of 160 fabric edges after reset
   power ratio: standard cells 49.000 mW full load, 2.204 mW idle, ratio 4.5% (limit 15%, typical, extracted parasitics)
   vt mix: SLVT 8.4% of standard cells (limit 28%)
   7096 hold cells among 113531 logic, clock and repair instances (6.3%)
   crossbar nets over 10 um: 1312, routed 39428 um against 38062 um of pin boxes (1.036), median 1.025
   19 passed, 1 failed

The whole run took 179 minutes.

Sign-off again without the stale row
------------------------------------

After the row was dropped (commit f51684a), the sign-off command ran once more, alone, from the working tree on the same layout (run ``signoff-rerun``, ``signoff run signoff/kahala_sched.toml -j 6 --record``): the DEF, the GDS and the synthesis netlist were byte for byte those of ``signoff-clean2``, and only ``signoff/pending`` had changed among its inputs.

.. code-block:: text

   PASS  lock          2 of 2       PASS  power         4 of 4
   PASS  size          2 of 2       PASS  rtl           6 of 6
   PASS  placement     4 of 4       PASS  routing       5 of 5
   PASS  design       14 of 14      PASS  ir            2 of 2
   PASS  structure     7 of 7       PASS  gatesim      24 of 24
   PASS  grid          7 of 7       PASS  drc           3 of 3
   PASS  crossings     7 of 7       PASS  mutants       2 of 2
   PASS  coverage      3 of 3       PASS  exceptions    3 of 3
   PASS  lvs           7 of 7       PASS  clocks       16 of 16
   PASS  equiv         6 of 6       PASS  constrained  19 of 19
   PASS  bench        16 of 16      PASS  sdc          23 of 23
   PASS  electrical   13 of 13      PASS  goals         4 of 4
   PASS  parasitics    3 of 3
   PASS  slack        36 of 36
   PASS  corners      11 of 11
   PASS  macros       15 of 15
   SIGNOFF PASS kahala_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 122 minutes on six cores and wrote ``runs/signoff.csv``, whose figures equal those of ``signoff-clean2``.
This is the command's verdict on the layout of record; a ``make signoff`` from a fresh clone at a commit without the row has not run yet.

