Clock tree and routing
======================

The first pass from placement to a GDS (commit ae35d71, run ``route-d16-first``) built a core tree of 337 to 364 ps insertion and 27 ps of skew at SS, repaired setup and hold at SS and FF, and routed on M2 to M7.
It ended with SS setup +4.7 ps and hold +20.5 ps, FF hold +6.9 ps, but 360 router violations and 9,829 hold cells.

Sign-off's checks on that layout failed in three places.

.. code-block:: text

   electrical: 136 ports (ahb_haddr[*] and others) reach logic with no buffer
   slack: hold/shift/SS -0.045 ns, fabric_rst_n to u_fabric_reset.meta_q
   routing: 334 markers on M4 and 8 on M5 at the rail 3 and rail 5 register files, 26 on M8/M9

The M4 markers sat at the pin edges of two outstanding tables whose west edges were off the M5 track grid.
An M5 track then ran inside their 24 nm M4 pins, and the via patch that the router added to meet M4's minimum area reached the table's own supply rail 48 nm in.
Each table's west edge now sits half a wire east of an M5 track.
The M8/M9 markers were the kit's 1 um spacing for wide wires side by side, which the 1.6 um straps at 0.32 um broke; they now stand 1.04 um apart.
Ports get buffers at placement, the shift constraints are loaded as a second mode in every repair, and after the tree each chain is reordered by clock leaf, which cut the leaf changes along the chains from 8,555 to 3,528.

.. list-table::
   :header-rows: 1

   * - run
     - SS setup (ps)
     - SS hold (ps)
     - FF hold (ps)
     - router violations
     - hold cells
     - instances without taps and fill
   * - ``route-d16-first``
     - +4.7
     - +20.5
     - +6.9
     - 360
     - 9,829
     - 113,730
   * - ``route-d16-clean``
     - +22.9
     - +10.8
     - +4.0
     - 0
     - 8,585
     - 114,528

Sign-off's placement, grid, macros, routing and electrical checks pass on ``route-d16-clean``.
Its slack check still fails hold on a few port-to-register paths (2 endpoints at SS, 36 at FF, worst -11 ps, in both modes), from ``scan_in[7]`` into the head of a reordered chain and from the credit and completion pins into their input registers, where the flow read +4 ps.

Three plan items are not met.
The SRAM clock pins lead their bank's registers by -26 to +15 ps, not the planned 30 to 40 ps: no branch under a bank's clock gate arrives early enough, and several banks' write-data paths have no setup room for the lead, so setup was kept.
The crossbar band's M4 reached 68% at global route, against the plan's 60%, with M6 at 52%.
The layout holds 114,528 instances without taps and fill, over the plan's 110,000, because the 1,843 port buffers outweigh the 1,244 hold cells saved.

The flow had read its constraints before any parasitics were in, so the port budgets took their reference register from wire-free clock latencies, about 13 ps later than sign-off's at FF.
Each late stage now reads the constraints again once its parasitics are in, the final stage reads each corner's SPEF by corner, and a hold pass limited to paths from input ports keeps 15 ps of margin, which took 125 cells.
In run ``route-d16-porthold`` (commit 8e41923) the flow's own figures are SS setup +7.9 ps, SS hold +13.3 ps and FF hold +7.9 ps, with the port paths at +16.5 ps or more at FF and 0 router violations; sign-off's slack check has not been run on that layout.
The GDS and SPEF of that run came out less than half the size of the previous run's, with the same component and net counts; the cause was not traced.
A rebuild of that commit gave the same figures with full-size files (``runs/untraced-fault.rst``).
