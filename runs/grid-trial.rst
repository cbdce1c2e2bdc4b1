Power grid trial
================

Sign-off's IR check reads 6.54% on VDD and 5.03% on VSS on the layout of run ``route-d16-tailfix`` (run ``signoff-third``), against the 3% limit.
The worst nodes are the eight outstanding tables in the rail band (0.654 to 0.661 V), then the ledgers (0.662 V).
The run takes 200 mW: 48 mW of standard cells, 119 mW that the macros' Liberty gives (about 6.9 mW for each table, 3.1 mW for each SRAM and 1.8 mW for each ledger), and the 33.6 mW that the locked limits add to them.

The drop was taken apart with the grid alone rebuilt and the sign-off IR session's own resistances, powers and feed points, on the previous layout.

.. list-table::
   :header-rows: 1

   * - what-if on the grid of ``route-d16-tailfix``
     - worst VDD drop
     - mean
   * - as built
     - 6.54%
     - 20.9 mV
   * - M8, V8 and M9 without resistance
     - 3.02%
     - 3.3 mV
   * - M4 to M7 and V4 to V7 without resistance
     - 3.42%
     - 13.6 mV
   * - macros without power
     - 2.51%
     - 7.3 mV

The mesh and the local path are both too weak.
Most of the mean drop is spent spreading the current from each 1.6 um feed point through the 1.6 um M8 and M9 straps, one a net every 21.6 um.
Each table draws about 10.7 mA through two 0.12 um M5 straps and three core M6 crossings.
The M2 to M5 vias under the SRAM row's lower edge were dropped at 19 places, because the macro grid's 1.08 um halo left them no room.

Run ``grid-trial`` rebuilt the layout with a denser grid: M8 and M9 2.0 um wide (the kit's widest there) at a 7.2 um pitch, with every sixth VDD strap under a bump column and each VSS strap 3 um west of its VDD strap; core M5 at a 5.4 um pitch; a macro grid for each macro type, the tables with M5 at 2.0 um, M6 at 2.4 um and M7 at 5.4 um, ending 0.72 um from the macro.
The feed points stay one a bump on the same 43.2 by 50 um grid, with the VSS points 0.36 um west.
The clock tree stage also had to count the ``CKINVDC`` cells that repair puts on a scan output path as repeaters, or it stopped.
Sign-off's power, IR, grid and routing checks ran on that layout (``--only power,ir,grid,routing``); DRC, LVS and the timing checks did not.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-d16-tailfix``
     - ``grid-trial``
   * - power (sign-off, typical)
     - 200 mW
     - 200.7 mW
   * - VDD drop
     - 6.54%, at the rail 0 table
     - 2.30%, at the clock root below the SRAM row
   * - VSS drop
     - 5.03%, at the rail 1 table
     - 1.71%
   * - lowest table, ledger and SRAM supply
     - 0.654, 0.662 and 0.674 V
     - 0.687, 0.687 and 0.691 V
   * - SS setup and hold (flow)
     - +13.0 and +18.8 ps
     - -1.9 and +9.7 ps
   * - FF hold (flow)
     - +5.7 ps
     - +6.9 ps
   * - logic, clock and repair cells
     - 113,614
     - 114,748
   * - router violations
     - 0
     - 0

With a 14 um bump pad modelled as five points along its strap the trial reads 1.68%; this is not relied on.
The trial did not land: its layout misses setup by 1.9 ps at SS (``g_bank[5].u_bank.u_sram_hi.u_macro/ce_in``), because the grid is built before placement and moved it, and the wide M8 and M9 straps at 1.0 um spacing have not been through DRC.
The next layout takes this grid with a setup margin that covers the miss, and runs the whole sign-off on it.
