SRAM clock lead on the frozen outline
=====================================

The plan's Clock tree section hangs every SRAM clock pin on its unit's tree, through a buffer of its own, on a branch that leads the unit's registers by 30 to 40 ps at SS.
The layout of the frozen outline (run ``route-frozen-outline``, commit fababa1) gave a worse lead than the layout before the repair of the AHB slave at a fabric reset, so the lead listed in ``signoff/pending`` had fallen:

.. list-table::
   :header-rows: 1

   * - layout
     - pins in 30 to 40 ps at SS
     - the others
   * - ``route-reset-edges`` (commit d1fa890)
     - 21 of 40
     - 23.8 to 42.9 ps
   * - ``route-frozen-outline`` (commit fababa1)
     - 25 of 40
     - -10.7 to 43.1 ps; bank 7's two SRAMs 10.5 and 10.7 ps after their registers

All figures here are the clock tree stage's own report (``build/kahala_sched/cts.rpt``), which estimates wires from placement.

Cause
-----

A probe of the clock tree stage's database of ``route-frozen-outline`` read each late pin's unit tree.
Bank 0's and bank 7's registers lie in the north band, their SRAMs in the row below, and their unit gates in the south row beside the root, so their chains run along the south edge of the SRAM row, while the SRAM clock pins sit at the top of the SRAMs' west edges, about 86 um to the north.
The only branches of those units that arrive early enough are the chain links and the builder's top buffer, 129 to 131 um from the SRAM clock buffers (Manhattan), outside the 120 um reach of the stage's late-pin rule.
Bank 7's builder tree had its level-two buffers north of the SRAMs at 366 ps, and its registers at 394 ps, so the earliest branch within reach left its SRAMs 10.5 and 10.7 ps late; bank 0's left a lead of 14.8 and 14.5 ps.

Attempts
--------

Each attempt reran the clock tree stage alone, at four threads, on the placed database of ``route-frozen-outline``, whose netlist and placement the rebuilt layout shares (its own clock tree report was byte for byte equal to the third attempt's).
The first two ran from the working tree before commit 706feff; the third is that commit.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - pins in 30 to 40 ps at SS
     - range
   * - ``tree-feeder-1``
     - a late pin that no branch within 120 um brings into the window gets a BUFx12f feeder at a branch or chain link of its unit at any distance, taking the tap whose lead comes nearest the window's middle
     - 28 of 40
     - 16.3 to 43.1 ps
   * - ``tree-feeder-2``
     - the feeder takes the least lead that reaches the window (delay links take back a lead above it, and nothing adds to one below), and a delay link that overshoots tries BUFx2 to BUFx6f
     - 32 of 40
     - 26.6 to 43.1 ps
   * - ``route-sram-lead`` (commit 706feff)
     - and an overshooting link tries a larger macro buffer before it is dropped
     - 32 of 40
     - 26.6 to 43.1 ps

In ``tree-feeder-1`` bank 0's high SRAM took the builder's top buffer at 291 ps and stayed late (16.3 ps): its chain link at 263 ps gave a lead of about 56 ps, further from the middle, though delay links could take that back.
``tree-feeder-2`` chose that link and one delay link for it (29.7 ps when chosen, 26.6 ps in the stage's final report), and put bank 7's SRAMs at 33.9 and 35.4 ps.
Four feeders stand in the layout, for both SRAMs of banks 0 and 7.

Bank 4's high SRAM stays at 43.1 ps in all three, as in ``route-frozen-outline``: it leads by 60.3 ps before trimming and by 43.1 ps with one BUFx2 link, and the stage dropped every second link, at each size and with each macro buffer size, as further from the window (below 26.9 ps).
Each of the three tried only the newest link's size; sizing all of a pin's links together, which could give a smaller second step, was not tried.
That is 0.2 ps above the largest lead of the layout before the repair, so ``signoff/pending`` keeps the lead with this figure.

Layout
------

``make signoff`` in a fresh clone of commit 706feff built the layout (run ``route-sram-lead``); its flow figures, against ``route-frozen-outline``:

.. list-table::
   :header-rows: 1

   * - figure, flow reports
     - ``route-frozen-outline``
     - ``route-sram-lead``
   * - logic, clock and repair cells
     - 113,320
     - 113,032
   * - setup WNS at SS, functional
     - +12.0 ps
     - +14.5 ps
   * - hold WNS at FF
     - +0.8 ps
     - +6.3 ps
   * - hold cells at global route
     - 2,962
     - 3,089
   * - router violations
     - 0
     - 0
   * - SRAM clock pins with a lead of 30 to 40 ps at SS
     - 25 of 40 (-10.7 to 43.1 ps)
     - 32 of 40 (26.6 to 43.1 ps)

The base's 1% ECO allowance falls with its cell count, from 1,133 to 1,130 (commit a782ab5).
