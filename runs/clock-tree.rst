Clock tree with the unit gates at the root
==========================================

The plan puts every unit clock gate within one tree level of the core clock root, and every SRAM clock pin on a branch of its unit's tree that leads the unit's registers by 30 to 40 ps at the slow corner.
The tree builder's own tree (run ``route-d16-tailfix``, commit 265235b) put the gates 1 to 5 buffers below the root, because it balances the gated branches above the gates, and led the SRAM clocks by -35.5 to +16.8 ps.
Run ``cts-gates-trial`` (``runs/clock-gates.rst``) showed that the gates can be fed from trunk buffers on the root with the balance moved below them, but left 3 router violations and trunk slews of 86 ps at SS, and only 17 SRAM leads in the window.

Two layouts were then built from the placed database of the denser power grid, each to detailed routing with the whole clock tree stage (``flow/cts.tcl``) rerun.
``tree-trial-1`` took the trial's stage as it was.
It routed clean with flow slack of +17.0 ps at SS and +6.8 ps at FF, but sign-off read -25.9 ps of setup and -26.7 ps of hold on rail 0, and its power check stopped:

::

    error run: yosys exited with 1: .../layout/final.v:572657: ERROR: Cannot add cell `\unit_clock_chain_0'
      because a signal with the same name was already created at .../layout/final.v:114793.7-114793.25!
    fail setup/func/SS: -0.025903 ns (at least 0), rail_desc_ready[0] to g_rail[0].u_rail.entry_q[2][32]$_DFFE_PP_/D
    fail hold/func/FF: -0.026694 ns (at least 0), g_rail[0].u_rail.entry_q[3][33]$_DFFE_PP_/QN to g_rail[0].u_rail.link_up$_DFF_P_/SI

Each chain buffer and the net above it had been given one name.
The written netlist then declares a wire and a cell of that name, and the parasitics of the chain nets were read differently by the flow and by sign-off: rail 0's chain buffer took 58 ps at SS in the flow and 16 ps in sign-off, which moved every register of rail 0 by 42 ps.
The stage now names each new net apart from its cell.

The same layout showed the ingress registers at 399 ps against 368 to 385 ps for the other units, since the ingress gate now stands at the die centre, far from its registers along the north band, and has no chain to shorten.
The host inputs count from the mean arrival, so their capture registers needed 4,178 hold cells (3,004 before).
``tree-trial-2`` balances every unit to the latest arrival (399.1 ps at SS) with the chains, and adds a pass for the SRAM leads that are still out of the window once the chains have settled: an early pin gets up to four BUFx2 delay links ahead of its buffer, and a late one moves to an earlier branch of its unit within 120 um.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-d16-tailfix``
     - ``cts-gates-trial``
     - ``tree-trial-1``
     - ``tree-trial-2``
   * - buffers between the root and each unit gate
     - 1 to 5
     - 1
     - 1
     - 1
   * - mean register arrival of each unit at SS, clock tree stage
     - not listed
     - not listed
     - 360 to 399 ps
     - 389 to 402 ps
   * - SRAM clock pins leading by 30 to 40 ps at SS
     - 0 of 40 (-35.5 to +16.8 ps)
     - 17 of 40 (-0.9 to +68.5 ps)
     - 17 of 40 (12.1 to 71.9 ps)
     - 20 of 40 (12.6 to 44.6 ps)
   * - hold cells
     - 7,921
     - not counted
     - 7,014
     - 6,861
   * - router violations
     - 0
     - 3
     - 0
     - 0
   * - sign-off setup at SS, hold at FF
     - +20.7, +5.4 ps
     - not run
     - -25.9, -26.7 ps (names)
     - +21.5, +7.1 ps

In ``tree-trial-2`` sign-off's slack and electrical checks pass in both modes at every corner, so the trunk's slew stays within the limits.
Of the 20 SRAM pins outside the window, 12 miss it by less than 1 ps at the clock tree stage (29.5 to 30.0 ps, or 40.2 to 40.3 ps), and legalization after the choice moves a branch's arrival by that much.
Bank 7's SRAMs lead by 12.6 and 16.4 ps, because no branch of bank 7 within 120 um of them arrives earlier; a branch further away would put a long stub on the unit's tree.
The lead window stays open in ``signoff/pending`` with these figures.

The whole run of record (``runs/signoff-clean.rst``) then failed sign-off's port rule: the never-gated registers beside the ports, which stay on the root's own tree as the builder balanced it, arrived up to 59 ps before the mean of all registers at SS, against 40 ps.
The clock tree stage now also puts a chain at the top of the never-gated tree, tuned like the units' chains to the units' arrival.
Run ``tree-trial-3`` rebuilt the layout from the placed database of ``tree-trial-2`` with that stage, at six threads for the tree and eight for routing.
One BUFx12f link was enough; the flow's own measure of the never-gated rail registers, with the extracted parasitics, reads:

::

    tree-trial-2  slow mean 396.6 ps, 128 never-gated rail registers, worst 61.2 ps from the mean at g_rail[1].u_rail.link_up
    tree-trial-3  slow mean 381.7 ps, 128 never-gated rail registers, worst 18.6 ps from the mean at g_rail[3].u_rail.link_up

It routed with no violation at +4.6 ps of setup at SS and +7.5 ps of hold at FF in the flow's timing.
The whole run ``signoff-clean2`` (``runs/signoff-clean2.rst``) then measured every port register within 26.3 ps of the mean at SS, and the port rule passed.
