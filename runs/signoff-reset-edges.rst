Sign-off of the three revisions on the rebuilt layout
=====================================================

``make signoff`` ran in a fresh clone of commit 45f2d77 with ``build/`` linked to an empty folder, at ``NUM_THREADS=4 ROUTE_THREADS=6 SIGNOFF_CORES=10 SIGNOFF_RECORD=1`` (run ``signoff-reset-edges``), from 16:59 on 2026-12-27, on a host with 15 cores and 47 GB.
It built the base layout to GDS, its views, the routed flow gate, the floorplan check and the routed equivalence, and its layout is byte for byte that of ``route-reset-edges`` (final DEF ``0a6337267eda...``, synthesis netlist ``478c15a178e3...``).

Three things did not go in the script's order, and each is stated here:

* The base's sign-off command was killed by the kernel's out-of-memory killer after 5 minutes, with its first 11 checks passed, while two ECO builds outside the run shared the machine. The script went on with the base's own checks and both ECOs, and ended with 30 steps passed and the base's sign-off failed. ``make signoff`` was then started again in the same clone at the same settings: it found every build current, ran the base's sign-off command and own checks again, found the ECOs' sign-off runs standing on the same tree and built files, repeated their proofs and checks, and wrote the hand-off folders.
  That second pass ended at 21:37 with ``31 passed, 0 failed``, the first having ended at 19:58 with ``30 passed, 1 failed`` (the killed base sign-off).
* Before the ECO steps began, the clone was moved on to commit 1c218c0, which changes only the ECO stage's chain trace (``flow/eco.tcl``) and the matching repeater test in ``eco/eco2.tcl``, because the trace of commit 45f2d77 stopped at a clock inverter on chain 7 and would have failed both ECO scan shift checks. The base layout and the ECO layouts are the same under either commit (final DEFs compared).
* Both ECO builds, their proofs, scan shift checks and idle power simulations ran ahead in the same clone by a second ``make`` at the same thread counts while the base's own checks ran, and the script's steps then found them built.

Base
----

The own checks and their bad cases passed:

.. code-block:: text

   +test=rebalance +seed=1: latency bound 6 cycles: 4608 of 4608 released descriptors valid at their rail, 0 discarded by a core reset, worst 6 cycles, 0 held behind an earlier descriptor, 0 late, 0 unreleased
   +test=core_reset,core_reset_edge +seed=1: latency bound 6 cycles: 5805 of 5888 released descriptors valid at their rail, 83 discarded by a core reset, worst 5 cycles
   the bench failed a latency bound of 4 cycles, as it must
   scan shift: 16 of 16 chains pass, 18847 flops, longest 1249
   four-state routed: control outputs unknown at 0 of 400 core edges and 0 of 160 fabric edges after reset
   power ratio: standard cells 50.700 mW full load, 2.510 mW idle, ratio 5.0% (limit 15%, typical, extracted parasitics)
   vt mix: SLVT 6.2% of standard cells (limit 28%)
   7160 hold cells among 112151 logic, clock and repair instances (6.4%)
   crossbar nets over 10 um: 1376, routed 42743 um against 40811 um of pin boxes (1.047), median 1.025

.. code-block:: text

   PASS  structure    7 of 7 items passed, 86 s
   PASS  slack       36 of 36 items passed, 480 s
   PASS  mutants      2 of 2 items passed, 1969 s
   PASS  clocks      16 of 16 items passed, 3970 s
   PASS  sdc         23 of 23 items passed, 3972 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS kahala_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The base's sign-off command took 66 minutes on ten cores.
Setup is +19.9 ps at SS (``rail_cpl_valid[3]`` into a rail's completion register) and hold +6.0 ps at FF and +19.5 ps at SS, and ``host_tready``, now driven through the gate with the core reset, has +98.5 ps of output setup at SS.
The structure check lists no unread input beyond the 145 allowed by name (the 128 reserved completion bits, ``ahb_htrans[0]`` and ``ahb_hwdata[31:16]``), and no allowed name matches nothing, so every TAG and ERROR bit is read.
Static IR drop is 2.78% on VDD and 1.76% on VSS with 202 mW, and the core clock's port registers lie within 37.1 ps of the mean arrival at SS, against 26.3 ps on the layout of release 1.0.
The mutants check caught 27 of 30, and 17 of 20 in control logic.

First ECO, header credit
------------------------

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 280 s
   PASS  mutants      2 of 2 items passed, 1674 s
   PASS  clocks      16 of 16 items passed, 3472 s
   PASS  sdc         23 of 23 items passed, 3473 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS kahala_sched-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +20.6 ps at SS and hold +6.0 ps at FF.
The ``frozen`` check counted 29 cells added, 4 resized and 4 moved, none removed, with 89 nets rerouted, and ``eco_cells`` read 33 of the 1,121 allowed.
Static IR drop is 2.79% on VDD and 1.78% on VSS, and the core clock's port registers lie within 38.3 ps of the mean arrival at SS (limit 40 ps).
The mutants check caught 27 of 30, and 17 of 20 in control logic, with the survivors in the places of the base.

.. code-block:: text

   EQUIVALENT, the routed netlist against the patched RTL
   scan shift: 16 of 16 chains pass, 18848 flops, longest 1249
   power ratio: standard cells 50.900 mW full load, 2.510 mW idle, ratio 4.9% (limit 15%, typical, extracted parasitics)

Second ECO, moved flags
-----------------------

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 331 s
   PASS  mutants      2 of 2 items passed, 1544 s
   PASS  sdc         23 of 23 items passed, 3638 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS kahala_sched-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +21.5 ps at SS and hold +6.0 ps at FF.
The ``frozen`` check counted 189 cells added and 4 removed, the four spare flops of the sequencer under their new names, none resized or moved, with 393 nets rerouted, and ``eco_cells`` read 189 of the 1,121 allowed; the ECO stage's own count is 185 added, since it counts a renamed spare as used rather than added.
Static IR drop is 2.78% on VDD and 1.77% on VSS, and the port registers lie within 37.6 ps of the mean arrival at SS.
The mutants check caught 27 of 30, and 18 of 20 in control logic.

.. code-block:: text

   EQUIVALENT, the routed netlist against the patched RTL
   scan shift: 16 of 16 chains pass, 18852 flops, longest 1252
   power ratio: standard cells 50.700 mW full load, 2.512 mW idle, ratio 5.0% (limit 15%, typical, extracted parasitics)

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``release-1.0``)
     - this run, ``base`` / ``eco1`` / ``eco2``
   * - setup WNS at SS, functional
     - +8.1 / +8.7 / +0.9 ps
     - +19.9 / +20.6 / +21.5 ps
   * - hold WNS at FF
     - +7.4 ps
     - +6.0 ps
   * - port-register skew at SS, limit 40 ps
     - 26.3 / 26.3 / 27.2 ps
     - 37.1 / 38.3 / 37.6 ps
   * - static IR drop, VDD
     - 2.65 / 2.69 / 2.66%
     - 2.78 / 2.79 / 2.78%
   * - idle over full-load power
     - 4.5%
     - 5.0 / 4.9 / 5.0%
   * - logic, clock and repair cells
     - 113,531
     - 112,151
   * - hold cells
     - 7,096
     - 7,160
   * - ECO cells added and moved
     - 32 / 188 of 1,135
     - 33 / 185 of 1,121
   * - mutants caught
     - 27 of 30 each
     - 27 of 30 each

The port-register skew rose by about 11 ps and is now within 3 ps of its limit; the idle power rose from 2.20 to 2.51 mW, still a third of its limit.
Neither was looked into in this run.
