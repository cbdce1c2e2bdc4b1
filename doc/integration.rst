========================
Kahala-SCHED integration
========================

``kahala_sched`` is delivered as one hard block with its own power grid up to M9.
The ports, their timing and the register map are specified in the interface document; this page covers what the next level needs to place, power, clock and time the block.

Views
=====

Every view is built from the repository, and ``make handoff`` gathers them for each revision into ``build/handoff/base/``, ``build/handoff/eco1/`` and ``build/handoff/eco2/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - layout
     - ``kahala_sched.gds``
     - the routed block, the kit's cells merged in; the three macro types are empty outlines with their pins
   * - abstract
     - ``kahala_sched.lef``
     - outline, pins and blockages, every used layer blocked over the die
   * - netlist
     - ``kahala_sched.v``
     - the routed netlist without taps and fillers
   * - parasitics
     - ``kahala_sched_slow.spef``, ``kahala_sched_typical.spef``, ``kahala_sched_fast.spef``
     - extracted from the final layout; the kit has one set of rules, so the three files hold the same values
   * - timing models
     - ``kahala_sched_slow.lib``, ``kahala_sched_typical.lib``, ``kahala_sched_fast.lib``
     - one cell each, written in a session of its own corner from the functional constraints with the input driver left out
   * - constraints
     - ``kahala_sched_func.sdc``, ``kahala_sched_shift.sdc``
     - each mode's constraints as signed off, with the port budgets resolved at the final layout's mean clock arrival; the functional file holds ``scan_en`` and ``scan_mode`` at 0 and carries no other exception than the signed-off ones

The timing models leave out every path exception with a ``-to`` or ``-through`` point, which here are the delay limits and hold exceptions between the two clocks; these paths lie inside the block and do not reach its ports.
The three macro views are typical only, so every path through a macro is an estimate at the slow and fast corners.

Placement and power
===================

The die is 343.44 by 214.65 um.
Pins sit on M3 and M5 on the north and south edges and on M4 on the west edge, with the host stream on the north edge, the rails on the south edge in rail order from the west, and AHB-Lite, clocks, resets and test on the west edge.
Signals use M1 to M7; M8 and M9 carry only the supply mesh.
``VDD`` and ``VSS`` run on M8 and M9 straps 2.0 um wide, a pair every 7.2 um with 1.0 um between the two nets, across the whole die.
Every sixth ``VDD`` strap on M9 lies on a bump column, 43.2 um apart, with its ``VSS`` strap beside it.
The next level feeds them at bump sites on those straps; the sign-off IR-drop figure takes 32 feed points a net, on a grid of 43.2 by 50 um, so a chip grid that feeds fewer points, or feeds them through a drop of its own, adds to the block's figure.

Clocks, resets and test
=======================

``core_clk`` (0.8 ns) and ``fabric_clk`` (2.0 ns) are asynchronous to each other.
The block's own trees start at the west pins, so the next level balances to the insertion delays that the timing models carry.
Both resets are asserted and released asynchronously at the pins and synchronized inside the block; their minimum lengths are given in the specification's reset section.
The AHB master and its bus may run on through a fabric reset or be reset with ``fabric_rst_n``.
A bus that is reset must drive ``ahb_hready`` high while the block is in reset, as an AHB-Lite multiplexor that resets to no data phase does, because the slave takes ready high while it waits as the sign that no master waits for its response.
The slave sees that ready at an edge, so its ``ahb_hreadyout`` can be low in the cycle after the first in-reset edge, which a multiplexor in reset ignores.
A bus that runs on must keep routing this slave's ``ahb_hreadyout`` to ``ahb_hready`` for as long as the slave owns the data phase, in reset too.
In shift mode both clocks run at 200 MHz with ``scan_en`` and ``scan_mode`` high; the sixteen chains invert at every stage.
Each revision's folder from ``make handoff`` holds ``scan_chains.rpt`` with the length and ends of each chain; the second ECO lengthens two chains by one and four flops.

Revisions
=========

The three revisions share the outline, pins, macros, power grid and clock tree of the base layout.
The functional ECOs change logic inside the sequencer and the register block only, and the ID register's version field tells them apart.

.. list-table::
   :header-rows: 1

   * - revision
     - ID version
     - change seen at the ports
     - state
   * - ``base``
     - 1
     - none
     - signed off at commit 630e6bd (run ``signoff-repair``)
   * - ``eco1``
     - 2
     - each chunk debits the chunk cost plus one header credit, and the rail engine returns both; a START with a cost of 255 ends with ERROR
     - signed off at commit 630e6bd (run ``signoff-repair``)
   * - ``eco2``
     - 3
     - the MOVED register at 0x030, eight sticky flags cleared by writing 1, one core cycle after the request edge
     - signed off at commit 630e6bd (run ``signoff-repair``)
