First sign-off bench runs
=========================

The first ``signoff run --only lock,design,bench`` on the RTL with the new testbench (the design's own run, commit 5f868ab before its fixes) did not build.
The simulator's split build declared a function whose arguments were queues passed by reference outside its class, so the bench inserts due credits and completions through two functions that name their queues directly.

The next run passed 8 of the 12 runs.

.. code-block:: text

   fail run/test=rebalance: rail 0 sent descriptor 158 for destination 34 before any advance that could release it
   fail run/test=move_pool: rail 0 sent descriptor 671 for destination 1 before any advance that could release it
   fail run/test=one_destination: sched_ingress.sv:290: Assertion failed in kahala_sched_tb.dut.u_ingress.g_check[0]
   fail run/test=registers: HOLDUP[3] reads 0000004e, expected 0000004d

Two causes.
The specification had moved a credit return's earliest advance from t + 3 to t + 4 when the sequencer began to register the returns a second time, and the model still used 3; the hold-up count and the advance prediction were a cycle early.
The ingress summed a bank's need and its write-queue occupancy in three bits, so four lanes into a full queue wrapped to zero and read as room; the occupancy assertion caught the overflow in the one-destination run.
With the model at t + 4 and the sum widened (commit 3483570), all 12 runs pass in 67 s, build included.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - value
   * - ``bench_rail_issue_interval_cycles``
     - at most 4.0
     - 4.0
   * - ``bench_max_phase_latency_cycles``
     - at most 6
     - 6 (5 in the workload, 6 in the runs with a received bank)

The first mutant run on the same RTL caught 24 of 30 mutants drawn over all modules (80%, against the 85% bar) and 16 of 20 in control logic.
The survivors were test gaps: a tag of rail 2 above 108 never allocated twice, a wrong pick index in rail 1's drain, rail 4's stored error bit inverted, a LEDGER read in CLEAR sent to the ledger, and two mutants of a bank's two-write decision.
The bench then gained runs that fill every rail's whole tag pool before a 128-completion burst, error status on 40% of completions, out-of-range destinations and reset sweeps over a core access.
On that bench (commit 0ff419b and later) the mutant check caught 27 of 30 over all modules and 17 of 20 in control logic, and coverage reached 99.1% of lines and 97.4% of branches.
The six survivors left change only timing or power: the conditions of the two-writes-a-cycle decision, a ledger's clock-gate enable, the ledger's round-robin order, and a LEDGER read in CLEAR, which cannot arrive before the sixteen used entries are cleared.

In the four-state simulator the bench printed BENCH PASS in every run but exited with failed assertions at the first clock edge, because the RTL's assertions were disabled by a reset that was still unknown.
They are now disabled until reset reads a known 0, and the runs pass there too.
