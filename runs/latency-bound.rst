Phase latency bound checker
===========================

The plan bounds the phase latency at 6 cycles, and until now only the bench's figure and the sign-off goal held it, both from the advance cycle that the reference model predicts.
The bound checker (``tb/kahala_sched_latency.sv``) takes the advance and the per-bank read commands (``adv``, ``rd_go``, ``rd_go_late``, ``rd_rail``) from the design itself and follows each released chunk to its rail port.
The rule is the one in the specification's Pipeline and latency section, and a chunk that it lets wait behind earlier descriptors of its rail is counted as held.
The bound is the parameter ``BOUND``, set by the define ``LATENCY_BOUND``, and ``+latency_bound=N`` can lower it for one run.

The checker is bound into ``kahala_sched`` from ``tb/kahala_sched_tb.f`` alone.
Listed among the bench files of ``design.json`` it fails the sign-off design check, which refuses any bench that reaches inside the design, because the same bench runs on the netlists::

   fail bench/inside: 1 places where the bench reaches inside the design: tb/kahala_sched_latency.sv:150 bind kahala_sched

Results
-------

``make latency-bound`` ran all twelve bench runs at seeds 1 and 2 in the simulator on the RTL of commit 381f1e8, and all 24 passed in 25 s.
The same file list built in Verilator 5.046 gave the same figures in all 24 runs.

.. list-table::
   :header-rows: 1

   * - run
     - chunks released
     - worst latency
     - held
   * - workload
     - 4,096
     - 5
     - 0
   * - ready_stall
     - 2,560
     - 5 (seed 1), 6 (seed 2)
     - 33, 37
   * - rebalance, move_pool, registers
     - 4,608, 2,560, 1,536
     - 6
     - 0
   * - core_reset, resets
     - 5,120, 2,284 (11 and 8 discarded by a core reset)
     - 5
     - 0
   * - idle_credits, completion_burst, one_destination, drain, errors
     - 192 to 3,072
     - 5
     - 0

With the bound lowered to 4, ``make latency-bound-bad`` fails the workload on the first advance, as it must, and Verilator stops at the same line::

   latency bound: rail 0 has no valid descriptor at core cycle 177 for bank 5's first slot of the advance at cycle 173 (bound 4 cycles)
   latency bound 4 cycles: 4096 of 4096 released descriptors valid at their rail, 0 discarded by a core reset, worst 5 cycles, 0 held behind an earlier descriptor, 4096 late, 0 unreleased

A bound of 5 fails the rebalance run on the second slot of a received bank (cycle 6), and a copy of the RTL with one extra register ahead of rail 3 fails it at 6 (``worst 7 cycles``, 89 late).
``signoff run --only design,bench`` passes on this commit without the checker, as before.

Not checked: the checker does not run on the synthesized or routed netlists, since their internal nets are not the RTL's, and sign-off's bench and mutant runs do not include it.
