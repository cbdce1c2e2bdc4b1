AHB transfers met by a fabric reset, and the rebuilt layout
===========================================================

Two faults of the AHB slave were seen at the ports of all three revisions of commit d1fa890, the layout signed off in run ``signoff-reset-edges``.
Both were repaired in the RTL of commit 5636fb3, so the layout was built again from synthesis and both ECOs were carried onto it.

Faults
------

An address phase sampled at an in-reset edge was dropped.
``take`` excluded every address phase sampled while ``fabric_rst`` was high, and after the reset the data phase that had waited ended with the default OKAY.
A low ``ahb_hreadyout`` holds off an address phase only while this slave owns the data phase, so a transfer presented while another slave's data phase ended was sampled in the reset, lost and answered OKAY: a read of ID returned 0, a write of RANK did nothing, and a START in DONE left the exchange in DONE while firmware that polls STATUS.done took it for finished.

A data phase in progress at the first in-reset edge ended OKAY.
The fabric reset cleared ``ahb_hresp``, ``arm_q`` and ``req_q``, so a pending ERROR or core request was forgotten, and ``ahb_hreadyout`` was forced low in reset, which cut an ERROR's second cycle at the first in-reset edge.
A read of a core register then returned 0 with OKAY, and a START in RUN ended OKAY instead of ERROR.

Repair
------

The slave samples every address phase, in reset too, and answers one sampled at an in-reset edge with a two-cycle ERROR.
The response registers and the crossing state have no reset, so a transfer taken before the reset is carried out: an ERROR completes its second cycle, and a raised core request completes and returns the core's answer.
A core access whose request is not yet raised at an in-reset edge ends with ERROR and never reaches the core.
``ahb_hreadyout`` is the register again, high whenever the slave owns no data phase.

A master reset with the block abandons its transfer.
The slave cannot see that reset, so it follows ``ahb_hready``: ready high while it holds ``ahb_hreadyout`` low means that the bus moved on, and the slave drops the response and returns to idle.
An abandoned request still completes in the core, and a core access sampled before it has done so ends with ERROR.
One design therefore serves a master that runs on and one that is reset with the block, provided that a bus that is reset drives ``ahb_hready`` high during the reset, as the integration notes say.

The second ECO's MOVED write takes START's path, and its clear-mask load also needs ``ahb_hready`` low, so that it can never meet a launch after a bus gives up on a waiting MOVED write.

Tests
-----

The testbench now models the bus: an owner register routes this slave's ``ahb_hreadyout`` to ``ahb_hready`` while the slave owns the data phase, and a second slave ends every transfer at once.
Its monitor checks at every edge that the slave shows no response after an edge with ready high and no address phase of its own, and that every ERROR takes exactly two cycles.
The tests were written from the specification apart from the RTL.
On the RTL of commit d1fa890 every bench run failed first at power-on, on the monitor's rule (``ahb_hreadyout 0 ahb_hresp 0 at fabric edge 4``), and the chained runs stopped there; the lines below are from the tests' own checks, seed 1 (seed 2 fails the same way).

.. list-table::
   :header-rows: 1

   * - test
     - failure before the repair
   * - ``fabric_reset_taken``, a transfer to this slave at each in-reset edge while the other slave's data phase ends
     - ``an ID read taken at in-reset edge E+2 ... ended OKAY at edge 67, not with a two-cycle ERROR``, and the same for a RANK write, a START in DONE and a START in RUN at every edge (``BENCH FAIL: 184 failed checks``)
   * - ``fabric_reset_data_phase``, the first in-reset edge 1 to 8 cycles after an address phase
     - ``the first cycle of an ERROR is not followed by its second``; ``a CREDIT[0] read with the reset from 1 cycles after its address phase ... ended OKAY``; ``... from 2 cycles ... returned 00000000, not 00000040``; ``a START in RUN with the reset from 1 cycles ... ended OKAY`` (60 failed checks)
   * - ``fabric_reset_abandon``, the master and bus reset with the block while a core access waits, and both resets together
     - ``a response after an edge with ahb_hready high and no address phase of this slave: ahb_hreadyout 0 ahb_hresp 0 at fabric edge 109`` (350 failed checks)
   * - ``fabric_reset_edge``, rewritten to the repaired rules
     - ``START taken at fabric edge 7 was answered OKAY at edge 17 (reset from edge 8 to 15)``; ``no address phase was taken at an in-reset edge``
   * - ``resets``
     - ``ahb access to 008, its address phase taken at an in-reset edge, ended OKAY``
   * - ``fabric_reset_moved``, second ECO
     - ``a MOVED write taken at in-reset edge 1 ... ended OKAY at edge 416, not with a two-cycle ERROR``; ``a MOVED write with the reset from 1 cycles after its address phase ... ended OKAY``; the bus-reset cases fail on the monitor's rule

Every test passes on the repaired RTL of all three revisions on seeds 1 and 2, and the twelve bench runs pass in the sign-off command's own build.
The three base tests follow ``errors`` in one run, because the bench takes at most twelve runs.

What the tests leave open:

* The case in which a core access is refused because an abandoned request is still crossing never occurred: at the minimum reset length the abandoned request always finished before the reset ended.
* The MOVED writes cut 2 to 6 cycles after their address phase pass on the old RTL too, whose late OKAY (10 to 15 cycles after the address phase) lies within the 16-cycle access limit; they guard only the repaired outcome.
* A bus reset in the same cycle as the address phase of a START or MOVED write abandons it before its request rises, and the tests accept that.
* Power-up from a random two-state start (``resets``, ``fabric_reset_edge``, the new run and ``registers``, random seeds 1 to 4): the bench passes every time, including the ID read in the first cycle after the resets, but in seeds 1 and 4 RTL assertions of the ingress, the sequencer and the register block fire in the first 2.1 ns, before the reset synchronizers' outputs are defined, because they rest only on those outputs.

Layout
------

The RTL change moved no port, macro or band, so the flow ran unchanged from synthesis with ``make gds`` at four threads (six for routing), run ``route-fabric-reset``.
The floorplan stage then still derived the outline from each netlist's area budget, and the repaired netlist, 1,432 cells smaller, gave a die of 343.01 x 214.38 um (73,534 um2) instead of the outline fixed at the RTL freeze.
The flow's own checks passed on it (the aspect and utilization rules hold), and the sign-off's die-area goal caught it (run ``signoff-fabric-reset-first``: ``fail die_area_um2/min: 73534 (at least 73700)``).
The floorplan stage now takes the frozen outline from its settings, 779 rows of 6,280 sites, and reports the netlist's budget against it (99.7% of the frozen core at 56%), and the layout was built again from the floorplan, run ``route-frozen-outline``.

.. list-table::
   :header-rows: 1

   * - figure, flow reports
     - before (``route-reset-edges``)
     - shrunk outline (``route-fabric-reset``)
     - frozen outline (``route-frozen-outline``)
   * - die
     - 343.44 x 214.65 um
     - 343.01 x 214.38 um
     - 343.44 x 214.65 um
   * - synthesized cells
     - 86,104
     - 84,673
     - 84,673
   * - logic, clock and repair cells
     - 112,151
     - 114,169
     - 113,320
   * - setup WNS at SS, functional
     - +15.3 ps
     - +21.8 ps
     - +12.0 ps
   * - hold WNS at FF
     - +7.1 ps
     - +6.6 ps
     - +0.8 ps
   * - router violations
     - 0
     - 0
     - 0
   * - SRAM clock pins with a lead of 30 to 40 ps at SS
     - 21 of 40
     - 17 of 40
     - 25 of 40 (the others -10.7 to 43.1 ps; bank 7's two SRAMs arrive after their registers)

The same stopped run also showed that the sign-off's line-coverage build of the testbench failed to compile (``'__Vfork_9__sync' was not declared in this scope``): the simulator split the function that held the fork and the join of ``reset_program``.
Both places that ran a program beside a timed reset now start the reset as a ``join_none`` process and wait for a flag, and the coverage check passes again (``signoff run --only coverage``, 3 of 3 items).

ECOs on the rebuilt base
------------------------

The edit scripts and patches of the layout of commit 1c218c0 are kept in ``eco/reset-edges/``; no build step runs them.
The current scripts name the read data flops as plain registers, since the register has no enable after the repair, and the second adds an inverter and widens the clear-mask load's AND to take ``ahb_hready``.
On the frozen outline (run ``eco-frozen-outline``) the first ECO adds and moves 33 cells and the second 193, of the 1,133 allowed (1% of the new base's 113,320), both route with no violation, setup is +11.3 and +11.7 ps at SS and hold +0.8 ps at FF, and both routed netlists are proven equal to their patched RTL.
On the shrunk outline (run ``eco-fabric-reset``) the figures were 29 and 175 cells, +21.7 and +22.0 ps.
