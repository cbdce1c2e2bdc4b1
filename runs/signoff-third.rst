Whole sign-off of the routed design
===================================

The layout was rebuilt from the flow of commit d14c77e (run ``route-d16-rebuild``), with the buffer names of the clock and scan enable trees apart from their nets and the port paths repaired for hold with margin.
A whole ``signoff run`` on it (run ``signoff-second``, five cores) passed the netlist checks that had errored in run ``signoff-first``, and its slack check passed in both modes at every corner.
Its equivalence check found one register whose next state differs from the synthesis netlist:

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 1711 s
           fail registers: 1 of 18863 registers' next states differ from the synthesised
           netlist: g_rail[0].u_rail.entry_q[2][14]

The clock tree stage reorders each scan chain by clock leaf and had moved the input of the repeater that leads to the chain's scan output onto the new last flop.
Setup repair at placement had shared that inverter (``_098836_``) between the path to ``scan_out[13]`` and the data input of ``entry_q[2][14]``, so after the move that bit of rail 0's output buffer took ``entry_q[1][36]`` in place of ``entry_q[3][14]`` on a four-entry pop.
This is also why the routed equivalence check of the earlier layout had not finished: the placed netlist proves in about a minute, and a routed one that differs runs to its budget.
The chains now keep their last flop last, and the stage stops if a scan output path would move (commit 265235b).
The gate-level bench had passed on the faulty netlist, because no run filled rail 0's buffer with a tag above 31 outstanding; the ready-stall run now stalls every rail with slow completions and fails on that netlist (``rail 0 reused tag 14 while it is outstanding``, commit 9b81a14).
Run ``signoff-second`` was stopped after 75 minutes; its IR session had finished and read 6.54% on VDD.

The layout of commit 265235b (run ``route-d16-tailfix``) then went through a whole run (run ``signoff-third``), from the configuration of commit 85df90f, on eight cores, in 108.7 minutes.
Its routed netlist was also proved equal to the RTL by the project's equivalence job in 71 s.

.. code-block:: text

   PASS  lock          2 of 2       PASS  macros       15 of 15
   PASS  design       14 of 14      PASS  power         4 of 4
   PASS  size          2 of 2       PASS  routing       5 of 5
   PASS  placement     4 of 4       PASS  gatesim      24 of 24
   PASS  structure     7 of 7       PASS  rtl           6 of 6
   PASS  bench        16 of 16      PASS  drc           3 of 3
   PASS  grid          7 of 7       PASS  mutants       2 of 2
   PASS  coverage      3 of 3       PASS  exceptions    3 of 3
   PASS  crossings     7 of 7       PASS  clocks       16 of 16
   PASS  equiv         6 of 6       PASS  constrained  19 of 19
   PASS  electrical   13 of 13      PASS  sdc          23 of 23
   PASS  parasitics    3 of 3       PASS  goals         2 of 2
   PASS  slack        36 of 36
   PASS  corners      11 of 11
   PASS  lvs           7 of 7
   OPEN  ir            0 of 2 items passed, 3025 s
           fail drop/VDD: 6.5367 % (at most 3), 45.8 mV at u_tracker.g_rail[0].u_table.u_macro
           fail drop/VSS: 5.0269 % (at most 3), 35.2 mV at u_tracker.g_rail[1].u_table.u_macro
   figures: ... die_area_um2=73719 core_area_um2=71327 cell_area_um2=16570 power_mw=200.17
            setup_slack_ns=0.020691 hold_slack_ns=0.005419 timed_endpoints=87684 exceptions=14
   SIGNOFF OPEN kahala_sched (not signed off): 27 passed; open: ir; not applicable: frozen,
            antenna, rebuilt, levels, faults, record

Not applicable, as the command reports: antenna (the kit has no antenna rules), frozen, rebuilt and faults (the configuration names none), levels (no hardened block), and record (this run wrote ``runs/signoff.csv``, the first record).
DRC ran on 154 of the die's 770 windows, the command's own sample.
The timing audits took most of the time: the exceptions, clocks, constrained and sdc checks ended at 6,488 s, because each of the 1,842 ports is traced on its own.
The die-area goal of the RTL freeze was added to the configuration after this run, and passed in a run of the placement, bench and goals checks alone (3 of 3 goals).

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-first``
     - ``signoff-third``
   * - setup slack, worst mode and corner
     - passed, figure not kept
     - +20.7 ps (func, SS)
   * - hold slack, worst mode and corner
     - -11.1 ps (FF, port paths)
     - +5.4 ps (FF)
   * - netlist checks (rtl, structure, crossings, equiv)
     - errored on buffer names
     - pass
   * - gate-level bench
     - 11 of 13
     - 24 of 24
   * - power (typical, workload window)
     - no figure
     - 200.2 mW
   * - static IR drop, VDD and VSS
     - no figure
     - 6.54% and 5.03% (limit 3%)
   * - clocks, sdc, constrained, exceptions
     - no verdict
     - pass

The own checks ran on the same layout: scan shift through 16 of 16 chains (18,847 flops, longest 1,249), no control output unknown after reset (0 of 400 core edges and 0 of 160 fabric edges), the idle to full-load ratio 5.0% (2.44 mW against 48.5 mW), SLVT 9.9% of standard cells (11,244 of 113,582), and utilization 57.2% with the floorplan and scan check passed.
The idle ratio check first stopped on this layout, because the netlist's idle window began 2.4 ns after the RTL run's; it now cuts its windows at the netlist run's own times (commit 9c62364), and the figure above is from that version.
Each own check failed on its bad case.

The IR drop is the one open sign-off item; ``runs/grid-trial.rst`` traces it and measures a denser grid at 2.30%.
The plan's SRAM clock lead, unit gate depth and crossbar band figures, and the instance count, remain open in ``signoff/pending``; ``runs/clock-gates.rst`` records a trial on the first two.
