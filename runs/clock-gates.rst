Unit clock gates at the root
============================

The plan puts every unit clock gate within one tree level of the core clock root, and each SRAM clock pin on a branch of its unit's tree 30 to 40 ps shorter than the unit's flops.
In run ``route-d16-tailfix`` (commit 265235b) neither holds: the tree builder balances the gated branches above the gates, which leaves 1 to 5 buffers between the root and each gate (the ledgers 5, the rails 4, the ingress 1), and no branch under a gate arrives early enough for the SRAM clocks, whose lead is -35.5 to +16.8 ps.

Run ``cts-gates-trial`` tried a clock tree stage that rebuilds the top of the tree after the builder.
Each gate's clock pin was cut from its balancing buffers and fed from one of four BUFx16f trunk buffers on the root net, eight gates to a buffer, since 28 gates straight on the root net saw 111 to 120 ps of slew.
The delay that the balancing buffers gave was put back below the gate, as a chain of buffers on the gated clock from the gate's new place towards its unit, sized so that the unit's flops arrive as in the built tree.
Each SRAM clock buffer was then fed from the best of ten measured branches of its unit within 120 um, chain links included.
The stage ran from the placed database of run ``route-d16-rebuild`` to detailed routing, at four threads; it was not signed off and did not land.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-d16-rebuild``
     - ``cts-gates-trial``
   * - buffers between the root and each gate
     - 1 to 5
     - 1
   * - SRAM clock lead at SS
     - -35.5 to +16.8 ps, 0 of 40 in 30 to 40 ps
     - -0.9 to +68.5 ps, 17 of 40 in 30 to 40 ps
   * - flop clock arrival at global route, SS
     - 368.5 to 414.0 ps
     - 341.8 to 400.3 ps
   * - hold cells at global route
     - 2,923
     - 2,798
   * - instances at global route
     - 119,956
     - 118,353
   * - detailed route, SS setup and FF hold
     - +19.2 and +3.6 ps
     - +23.4 and +8.3 ps
   * - router violations
     - 0
     - 3

The gates now meet the plan, and timing closes with fewer hold cells.
Three things stop the stage from landing.
The router left three violations where a repair net into the rail 1 outstanding table's write data runs beside its M4 supply pin.
The new trunk and chain buffer inputs reach 86 and 79 ps of slew at SS with placement parasitics, above the tree's 45 ps setting, and the typical-corner clock slew of sign-off (60 ps) was not measured.
Only 17 SRAM clock pins reach the lead: the ledgers and banks 1 to 3 come out 41 to 69 ps early, and ledger 7 at -1 ps, because a nearby branch is either too early or too late and a tap near the die's centre loses the lead on the wire to a far SRAM.

The next attempt keeps the gates at the root with the trunk buffers sized for the slew limit, and gives each SRAM a short delay branch of its own from its unit's chain, so that the lead is set per pin.
