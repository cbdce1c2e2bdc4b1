Second ECO through the patch stage
==================================

Run ``eco2-flow`` took the second ECO (eight sticky moved flags in ``sched_rebalancer``, the MOVED register and its clear in ``sched_regs`` and ``sched_regs_core``) from the routed base through ``make eco2`` at four threads: patched copy, synthesis, the patch stage of ``flow/eco.tcl``, the final stage and the GDS merge.
The base was the routed layout of the current flow, with 113,023 logic, clock and repair cells, +14.3 ps of setup slack at SS and +7.3 ps of hold slack at FF.
Run ``eco2-spares`` repeated the patch stage on the same synthesis after the change below.

The stage found 101 changed registers, 8 new ones and 8 that synthesis put behind another gate:

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - why
   * - ``u_sequencer.u_rebalancer.moved_flags_q``
     - 8, new
     - the flags
   * - ``u_regs.u_core.set_cost``, ``set_rank``, ``set_threshold``, ``set_rebalance``, ``start``
     - 33
     - a START request is accepted only when it is not a MOVED write
   * - ``u_regs.u_core.response_data``, ``response_error``
     - 33
     - the MOVED read word, and no error for a MOVED write
   * - ``u_regs.ahb_hrdata``, ``ahb_hreadyout``, ``arm_q``, ``req_q``
     - 35
     - the ID version and the MOVED address
   * - ``u_regs.held_cost``
     - 8, on another gate
     - the clear mask is loaded in the data phase

The gate of ``u_sequencer`` was not among them, although its enable now also opens for a clear of the flags.
Under the random patterns the other terms of that enable (a bank present, the window, the hold-off, start) are nearly always true, so the new term never showed.
Both layouts keep the base's enable (net ``_071122_``, whose cone reads no ``u_regs`` request register), while the patched synthesis reads ``held_address``, ``held_cost``, ``held_start`` and the request synchronizer there.
A clear of MOVED while the sequencer is idle is therefore lost in the layout, because the flags sit on that gate.

Cause
-----

In run ``eco2-flow`` the stage used 1,174 added and 19 moved cells, 1,193 against its own allowance of 1,189 (1% of the base's 118,930 cells without fill), and against 1,136 in the sign-off goal.
Of the 19 moved cells, 15 were spares taken for logic and 4 were spare flops renamed to ``moved_flags_q[0]`` to ``[3]``.
The stage placed every spare that it used again with a free site on each side, as it does a new cell, so a spare moved whenever its neighbours abutted it, even where it kept its size (``spare_u_regs_24``, a NAND2xp5, moved one row).

Setup missed at SS by 6.8 ps:

::

    u_sequencer.u_rebalancer.moved_flags_q[1]$_DFFE_PP_/D   -6.85 (VIOLATED)
    u_regs.u_core.response_data[12]$_DFFE_PP_/D            -3.66 (VIOLATED)
    u_sequencer.u_rebalancer.less_q[2]$_DFF_P_/D           -0.17 (VIOLATED)

The copy of each flag's next state starts at ``u_sequencer.threshold_q`` and runs through 14 copied gates of the move decision, because synthesis mapped the rebalancer's compare anew and no base gate matched.
The path then ends in four inverters that repair put on the wire to the flop.
``less_q[2]`` is a base path that starts at ``holdup_q[3][0]``, whose output the copy also taps (three loads instead of two), and the added load took its slack from above +14.3 ps to -0.2 ps.
The stage repairs only before routing, with placement estimates and no margin, and its repair ended with 16 ends still missing.

Fix
---

A spare of the base now keeps its site while no other cell covers it, so a spare that keeps its size stays where it is.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ``eco2-flow``
     - ``eco2-spares``
   * - cells added, removed, moved
     -
     - 1,174, 823, 19
     - 1,091, 823, 17
   * - added and moved against 1% of 118,930
     -
     - 1,193 against 1,189
     - 1,108 against 1,189
   * - repair cells (setup and slew)
     -
     - 552
     - 460
   * - spares used
     -
     - 25 (4 flops and 5 gates of ``u_sequencer``, 16 gates of ``u_regs``)
     - 25
   * - router violations
     - 0
     - 0
     - 0
   * - setup WNS at SS, TNS
     - +14.3 ps, 0
     - -6.8 ps, -10.7 ps
     - -33.3 ps, -336.9 ps
   * - hold WNS at SS and FF
     - +19.3 and +7.3 ps
     - +18.9 and +6.6 ps
     - +19.1 and +6.9 ps
   * - instances, of which logic, clock and repair
     - 270,364 and 113,023
     - 272,688 and 113,374
     - 272,575 and 113,291

Of the 17 moves left in ``eco2-spares``, 8 are spares that repair made wider.
The other 9 kept their width (five gates and the four renamed flops, some with another threshold), but the new cells, which are placed ahead of the spares, had taken their sites.
Settling the spares before the new cells are placed would keep those 9 too, and that change was not run.
The count fell mostly because repair took another course: it added 92 fewer cells, and its setup result was worse.
Run-to-run changes in repair are larger than the gain from the spares, so the count stays close to the allowance.

The new flops are all on leaves of the sequencer's own gate (``u_sequencer.u_clock_gate``).
``moved_flags_q[0]`` to ``[3]`` are the spare flops of the base on ``clknet_leaf_26__021638_``, at places 662 to 665 of chain 5.
``moved_flags_q[4]`` to ``[7]`` are new cells on ``clknet_leaf_1__021638_``, spliced after ``holdup_q[1][5]`` at places 880 to 883 of chain 4, which now has 1,252 flops.

What failed or was not checked
------------------------------

The patched RTL against its own synthesis proves (exit 0).
The synthesis netlist against the routed netlist ran to the wall budget in both runs (exit 2): 1,200 s at four threads on ``eco2-flow`` and 1,800 s at two threads on ``eco2-spares``.
The 292 points that the first run left open start with ``holdup_q``, which is on the sequencer's gate, and it also reported that the designs differ where the clocks do not tick in step, which fits the missed enable above.
Both layouts are therefore not the patched RTL, and the stage must compare a gate's enable by more than its patterns (its support, for example) before the next run.
``make scan-shift-eco2`` passed on ``eco2-spares``:

::

    scan shift: 16 of 16 chains pass, 18851 flops, longest 1252

Sign-off's frozen check on ``eco2-spares`` kept the pins, pin order and outline, and failed two items:

::

    fail clock_tree: 17 changes: clockgate$_611 (...), u_regs.held_cost[0]$_DFFE_PP_ (was on
         clockgate$_611.GCLK, is on clkbuf_leaf_7__021637_.Y) ... and 12 more
    fail placement: 817 changes: _089010_ (removed), _091446_ (removed) ... and 812 more

It counted 1,095 cells added, 827 removed, 10 resized, 13 moved and 3,831 nets rerouted.
The configuration lists neither the flops that join the tree nor the cells of the replaced cones.
The base's gate ``clockgate$_611`` is left in place with no load after ``held_cost`` leaves it.
Setup at SS is open in both runs.
The rest of sign-off was not run.
