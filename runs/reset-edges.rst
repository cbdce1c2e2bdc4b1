Ready ports at the reset edges, host_tready in RUN, and the rebuilt layout
==========================================================================

Three faults of release 1.0 were seen at the ports of all three revisions, and each was repaired in the RTL of commit 69139bb, so the layout was built again from synthesis and both ECOs were carried onto it.

Faults and repair
-----------------

``ahb_hreadyout`` and ``host_tready`` were registers that took their reset value only at the first edge at which their domain is in reset.
Each was therefore still high in the cycle that ends with that edge, so the AHB slave sampled an address phase there that its ``take`` term dropped and later completed with OKAY, and the host stream accepted a beat that the core reset then discarded.
Each port is now its register ANDed with the domain's synchronized reset.
That extends the data phase that ends at that edge over the reset, so ``ahb_hrdata`` has no reset and holds its value while the data phase waits, and a read whose data phase meets the reset returns its data rather than 0.

In RUN, ``host_tready`` rose only in a cycle after ``host_tvalid`` was high, so every idle cycle of the host cost one cycle of ready.
Its next value no longer takes ``host_tvalid``, and the ingress clock gate stays open while the stream is open, since the register cannot rise behind a closed gate.
Between exchanges the stream is closed and the gate closes as before.

Each fault has a bench test that failed on the RTL of release 1.0 (commit 8398119) and passes on the repair, on seeds 1 and 2:

.. list-table::
   :header-rows: 1

   * - test
     - failure on release 1.0
   * - ``fabric_reset_edge``
     - ``the address phase of START was taken at fabric edge 7 of a reset that acts from edge 7 to 15``; ``START taken at fabric edge 7 was answered OKAY at edge 16 and STATUS reads IDLE``; ``ID read 2, taken at fabric edge 3 and ended at edge 12, returned 00000000 with OKAY``
   * - ``core_reset_edge``
     - ``host_tready is not low at the first edge of a core reset``; ``a host beat was accepted at the first edge of a core reset``
   * - ``ready_in_run``
     - ``single beats: host_tready was low in 551 of 583 cycles of RUN with room``; ``host offering a beat in 55% of its cycles: a rail issues every 6.013 cycles, not every 4`` (the same at 60%)

Every bench run now also checks both ports at the first edge of each reset after power-on, which ``core_reset`` and ``resets`` failed on release 1.0.
The bench takes at most twelve runs, so the new tests follow ``core_reset``, ``drain`` and ``resets`` in the same run.
``ready_in_run`` checks ``host_tready`` only in cycles in which the model's skid buffer and write queues are empty, so cycles with a partly filled ingress go unchecked; its 55% and 60% hosts spread their offers evenly, because a random host at 55% falls behind the rails on its own in some seeds.

Two outcomes stay as the specification now states them, and are weaknesses that the bench accepts rather than faults: an ERROR response whose second cycle would end at the first in-reset edge of a fabric reset ends OKAY after the reset, because the slave keeps no state through it, and a START whose data phase meets a fabric reset ends OKAY whether or not the core took it.

Layout
------

The RTL change moved no port, macro or band, so the flow ran unchanged from synthesis with ``make gds`` at four threads (six for routing).

.. list-table::
   :header-rows: 1

   * - figure, flow reports
     - release 1.0 (``tree-trial-3``)
     - rebuilt (``route-reset-edges``)
   * - logic, clock and repair cells
     - 113,531
     - 112,151
   * - setup WNS at SS, functional
     - +4.6 ps
     - +15.3 ps
   * - hold WNS at FF
     - +7.5 ps
     - +7.1 ps
   * - router violations, unrouted nets
     - 0, 0
     - 0, 0
   * - unread inputs, functional mode
     - 145
     - 145

The hand-off functional SDC is now written after the final reports, with ``scan_en`` held at 0 again and the flow's setup exception on it removed.
A file written in a session of its own from ``constraints/func.sdc`` alone on the same layout differs from it only in the register that each port budget names as its reference at the mean clock arrival (the delays are equal) and in the SRAM derates, which that session did not load with the macros' Liberty.

ECOs on the rebuilt base
------------------------

The edit scripts of release 1.0 apply to the layout of commit 8398119 and are kept in ``eco/release-1.0/``; no build step runs them.
The current scripts name the renamed registers (read data flops with their enable, the AHB ready register), and the second needed three changes for the new layout:

* ``ahb_haddr[5]`` reached both the held address and the decode through one repair inverter, so the split of the address's loads now descends through repeaters and gives a load behind an odd number of inverters an inverter of its own.
* The status-word decode loaded ``access_address_q[1]``'s QN, which already drives the ledger gates' enables over a long net, and its slew rose to 459 ps (setup -160.7 ps at SS). It now takes each bit from an inverter beside its flop and sits beside the status step register.
* The clear register's reset loaded the core reset synchronizer's QN, the root of the reset tree, and slowed a rail's credit reset by 36 ps, and its path to the sequencer's gate near the clock root missed by 29.9 ps. The reset is taken through a buffer beside the synchronizer, and the register and its gate-enable inverter are now SDFHx3 and INVx4.

.. list-table::
   :header-rows: 1

   * - figure, flow reports
     - ``eco1``
     - ``eco2``, first
     - ``eco2``, final
   * - added and moved, of the 1,121 allowed
     - 33 (29 added, 4 spares made wider)
     - 206
     - 185
   * - setup WNS at SS
     - +15.4 ps
     - -160.7 ps
     - +17.8 ps
   * - worst changed endpoint
     - +143.5 ps
     - -126.3 ps
     - +34.3 ps
   * - proof against the patched RTL
     - EQUIVALENT
     - not run
     - EQUIVALENT
