Whole sign-off from a clean checkout
====================================

``make signoff`` ran once in a fresh clone of commit a9a6fec, with ``build/`` linked to an empty folder, at ``NUM_THREADS=4 ROUTE_THREADS=6 SIGNOFF_CORES=8 SIGNOFF_RECORD=1`` (run ``signoff-clean``, 168 minutes in all).
It synthesized the RTL, built the layout to GDS with the denser grid and the clock tree of ``runs/clock-tree.rst``, wrote the hand-off views, passed the routed flow gate and the floorplan check, proved the routed netlist equal to the RTL, and ran the whole sign-off, which wrote ``runs/signoff.csv``.
The layout is the same as that of run ``tree-trial-2``: synthesis netlist, placed timing, clock tree report and final timing report are identical.

.. code-block:: text

   PASS  size          2 of 2       PASS  power         4 of 4
   PASS  design       14 of 14      PASS  gatesim      24 of 24
   PASS  placement     4 of 4       PASS  ir            2 of 2
   PASS  structure     7 of 7       PASS  routing       5 of 5
   PASS  grid          7 of 7       PASS  rtl           6 of 6
   PASS  bench        16 of 16      PASS  drc           3 of 3
   PASS  crossings     7 of 7       PASS  mutants       2 of 2
   PASS  coverage      3 of 3       PASS  exceptions    3 of 3
   PASS  lvs           7 of 7       PASS  constrained  19 of 19
   PASS  parasitics    3 of 3       PASS  sdc          23 of 23
   PASS  electrical   13 of 13      PASS  goals         4 of 4
   PASS  slack        36 of 36
   PASS  corners      11 of 11
   PASS  equiv         6 of 6
   PASS  macros       15 of 15
   FAIL  clocks       14 of 16 items passed, 7840 s
           fail port_skew/func/SS/core_clk: 0.059006 ns (at most 0.04), g_rail[1].u_rail.link_up$_DFF_P_/CLK
                at 0.3397, mean 0.3987; 96 of 3842 port registers over
           fail port_skew/func/TT/core_clk: 0.04116 ns (at most 0.04), g_rail[1].u_rail.link_up$_DFF_P_/CLK
                at 0.2621, mean 0.3033; 5 of 3842 port registers over
   ir:  drop/VDD 2.6656 % (at most 3), 18.7 mV at clock_root47701;  drop/VSS 1.8114 %, 12.7 mV at macro_clock_buffer_32
   figures: ... synth_cells=85266 die_area_um2=73719 core_area_um2=71327 cell_area_um2=16588 power_mw=200.92
            setup_slack_ns=0.021499 hold_slack_ns=0.007139 timed_endpoints=87684 exceptions=14
   SIGNOFF FAIL kahala_sched (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen,
            antenna, rebuilt, levels, faults, record

The verdict is SIGNOFF FAIL, so the design is not signed off.
The one failing check is the clock arrival at the port registers.
The clock tree stage brings every gated unit to the arrival of the latest one, the ingress (399.1 ps at SS at the clock tree stage), while the registers that are never gated, among them each rail's ``link_up`` and the credit and completion input registers beside the south pins, keep the arrival that the tree builder gave them on the root's own tree.
At SS they arrive up to 59 ps before the mean of all registers, against the 40 ps that the check allows at the ports, and at TT up to 41 ps.
The review of the tree change had named this skew between gated and never-gated leaves (row T3 of the third review) for its effect on setup and hold, which pass; the port rule was not checked before this run.
The fix is at its cause: a chain at the top of the never-gated tree, tuned like the units' chains, to bring those registers to the units' arrival.
It has not been built or run.

Not applicable, as the command reports: antenna (the kit has no antenna rules), frozen, rebuilt and faults (the configuration names none), levels (no hardened block), and record (this run wrote ``runs/signoff.csv``).
The lock check had nothing to compare, because the clone's view of the locked files was a link that pointed at itself; ``signoff lock`` in the same clone at the same commit, with the link mended, passes (``LOCK PASS``).
The timing audits (exceptions, clocks, constrained, sdc) took most of the time again, 7,840 s, on a machine that also ran the test command and an ECO layout for part of it.

The own checks in the same run: the bound checker of the phase latency on every bench run at two seeds and its bad case, scan shift through 16 of 16 chains and its bad case, four-state reset and its bad case, the idle power ratio and its bad case, the Vt mix and its bad case, the hold-cell count, the crossbar detour and the routed pictures. Every one passed; the script's tally was ``19 passed, 1 failed``, the failure being the sign-off step, which passes only on SIGNOFF PASS.
The own figures equal those of run ``tree-trial-2``: idle power 4.5% of full load (2.214 mW against 49.2 mW), SLVT 10.3% of standard cells, 6,861 hold cells, and the crossbar's nets at 1.038 times their pin boxes.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-third`` (commit 265235b)
     - ``signoff-clean`` (commit a9a6fec)
   * - verdict
     - OPEN, IR drop
     - FAIL, port register clock arrival
   * - setup slack, worst mode and corner
     - +20.7 ps
     - +21.5 ps
   * - hold slack, worst mode and corner
     - +5.4 ps
     - +7.1 ps
   * - static drop, VDD and VSS
     - 6.54% and 5.03%
     - 2.67% and 1.81%
   * - port registers within 40 ps of the mean at SS
     - all
     - 3,746 of 3,842
   * - power on the workload, typical
     - 200.2 mW
     - 200.9 mW
   * - logic, clock and repair cells
     - 113,614
     - 113,023
   * - hold cells
     - 7,921
     - 6,861
   * - unit gates below the root
     - 1 to 5 buffers
     - 1 buffer
   * - coverage, lines and branches
     - 99.1% and 97.4%
     - 99.1% and 97.4%
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - sign-off time on eight cores
     - 108.7 minutes
     - 130.7 minutes
