Hold cells by cause
===================

``make hold-cells`` (``scripts/hold_cells.tcl``) classes every hold-repair cell of a final layout by the end of the worst hold path through it, by the repair pass that added it and by the scenes that bind it.
The passes are told apart by the stage database that first holds each cell and by the order of the cells' names within a stage.

On the layout of run ``route-d16-tailfix`` it counts 7,921 cells, 7.0% of the 113,614 logic, clock and repair instances:

::

    p3  cts_repair, elsewhere                 4845 added
    p6  global_route, all ends                2470 added
    class                               cells   ends
    input port                           3004    755
    SRAM write data                      1219    432
    register file write data             1291    433
    scan input                            856    523
    register data                        1206    756

Every class is bound at the fast corner, and the two modes cannot be told apart, because both time hold on the same tree with the same 8 ps uncertainty and the flow leaves ``scan_en`` free in the functional mode.
The macro inputs took 2,850 cells because the macro clocks arrived 35 to 45 ps after the registers that launch their write data, on top of the macros' 50 ps hold.
The input ports took 3,004, nearly all on ``host_tdata`` and ``host_tkeep``, because the host capture registers sit five buffer levels and a fine-grained gate below the ingress gate, about 30 ps after the mean arrival from which the input budget counts.
At global route the repair step pads 2,299 ends that already meet hold, as its own log says:

::

    [INFO RSZ-0033] No hold violations found.
    [INFO RSZ-9495] 2299 endpoints meet hold too narrowly for coupling and variation. They are padded ...

That padding was kept, since removing it trades the margin at FF, which must stay at least at the +5.4 ps of run ``signoff-third``.

The clock tree of ``runs/clock-tree.rst`` works on the two largest causes.
With the unit gates at the root and each SRAM clock on a branch that leads its unit, the macro write data needs 338 cells in place of 2,510.
Balancing every unit to the latest one, the ingress, moves the host capture registers back towards the mean and the input ports to 3,522 cells, while register data rises to 1,872 cells, with a median skew of 36 ps against 32 ps; the never-gated leaves keep the builder's arrival, about 35 ps before the units.

.. list-table::
   :header-rows: 1

   * - class
     - ``route-d16-tailfix``
     - ``tree-trial-1``
     - ``tree-trial-2``
   * - input port
     - 3,004
     - 4,178
     - 3,522
   * - SRAM, register file and ledger inputs
     - 2,851
     - 534
     - 413
   * - scan input
     - 856
     - 993
     - 1,007
   * - register data
     - 1,206
     - 1,293
     - 1,872
   * - output port
     - 4
     - 16
     - 47
   * - total
     - 7,921 (7.0%)
     - 7,014 (6.2%)
     - 6,861 (6.1%)
   * - hold at FF, sign-off
     - +5.4 ps
     - not valid (names)
     - +7.1 ps

Not done: the never-gated leaves are not yet brought to the units' arrival, which the register data class points to; the host capture registers were left on the ingress tree, because clocking them earlier moves the same skew onto the skid buffer's register-to-register paths, which have no logic between them; and the scan chains are still ordered by place, not by clock arrival.
