Static IR drop
==============

Sign-off's IR check read 6.54% on VDD and 5.03% on VSS on the layout of run ``route-d16-tailfix`` (run ``signoff-third``), against 3% on each net.
Run ``grid-trial`` (``runs/grid-trial.rst``) took the drop apart on that grid: the 1.6 um M8 and M9 straps, one a net every 21.6 um, spent most of the mean drop spreading the current from each feed point, and each outstanding table drew about 10.7 mA through two 0.12 um M5 straps, while 19 places under the SRAM row had lost their M2 to M5 vias to the macro grid's 1.08 um halo.

The grid of commit 1184a6e answers each cause.
M8 and M9 are 2 um straps, the kit's widest there, in pairs every 7.2 um; every sixth VDD strap on M9 lies under a bump column.
The core M5 straps come every 5.4 um, so that a rail that ends at a macro is within about 5 um of its last via.
Each macro type has a grid of its own: the tables M5, M6 and M7 at 2.0, 2.4 and 5.4 um, the ledgers M5 and M6, the SRAMs M5, each ending 0.72 um from the macro so that the rails beside it keep their vias.
The analysis takes the same 32 feed points a net and the same power: the workload's full-load window gives 201 mW, the standard cells' power with the macros' Liberty power and the specification's 1.5 and 0.6 mW a macro added on top.

The grid-trial layout missed setup by 1.9 ps at an SRAM's chip enable, and it had not been through DRC.
Both were run on the layouts that followed, with sign-off limited to the checks named: sign-off's DRC passes on ``tree-trial-1`` (3 of 3 items), and ``tree-trial-2`` meets setup at sign-off by +21.5 ps at SS with the clock tree of ``runs/clock-tree.rst``, so the strap density needed no trade against timing.

::

    ir/VDD.log: Worstcase IR drop: 1.87e-02 V   Percentage drop  : 2.67 %
    ir/VSS.log: Worstcase IR drop: 1.27e-02 V   Percentage drop  : 1.81 %
    PASS  slack        36 of 36 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-d16-tailfix`` (``signoff-third``)
     - ``grid-trial``
     - ``tree-trial-2``
   * - VDD drop
     - 6.54%, at the rail 0 table
     - 2.30%
     - 2.67%, at the clock root in the SRAM row
   * - VSS drop
     - 5.03%
     - 1.71%
     - 1.81%
   * - IR power
     - 200 mW
     - 200.7 mW
     - 201 mW
   * - sign-off DRC
     - pass
     - not run
     - pass (``tree-trial-1``, same grid)
   * - sign-off setup at SS
     - +20.7 ps
     - not run (flow -1.9 ps)
     - +21.5 ps

The worst VDD node moved from the tables to the core clock root, a BUFx16f on a short row in the channel at the die centre, which switches every cycle with the trunk on its output.
It leaves 0.33% of the limit; a further strap over the channel at the root would widen that margin.
