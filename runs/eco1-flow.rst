First ECO through the patch stage
=================================

Run ``eco1-flow`` took the first ECO (header credit in the advance compare and the debit) from the routed base of run ``route-d16-tailfix`` through ``make eco1``: patched copy, synthesis, the patch stage of ``flow/eco.tcl``, the final stage and the GDS merge, at four threads.
The patch was the draft of the RTL change in ``sched_sequencer``; later drafts changed only documents and the bench, so the layout stands for them.

Cause
-----

A first version compared the base and patched synthesis netlists by structure, register by register.
Synthesis maps the whole flat design anew on each run, so about 8,000 registers had other cones although only the sequencer changed, and the 500 registers of the sequencer alone took their whole cones with them.
Names that follow the logic (synthesis's own option) did not help: seven of the eight ``rail_ok_q`` bits kept their net names although their compare changed.

The stage now simulates both netlists on 192 words of random patterns, with registers, ports and macro outputs paired by name and each register field given a bias of its own in each word, so that the wide compares of the credit counters come out equal often enough.
A register whose next state differs under the patterns is changed, and so is every bit of its field, because the first tries with 48 and 64 words found 157 and 176 registers and missed some bits of ``split_q`` and ``chunks_q``.
Logic is reused from the layout only where the base has the same gate on the same nets.
An earlier version that also reused nets whose patterns matched gave a netlist that the proof found different at 21 points (``credit_q[0][12]`` to ``[15]`` among them), where the saturating add differs only in states that the patterns never reached.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base (``route-d16-tailfix``)
     - ``eco1-flow``
   * - registers changed
     -
     - 160 (``credit_q`` 128, ``rail_ok_q``, ``split_q``, ``first_slot_q``, ``late_slot_q`` 8 each)
   * - cells added, removed, moved
     -
     - 1,712, 1,164, 16 (the moved cells are spares that repair resized)
   * - added and moved against 1% of the base's 119,521 cells without fill
     -
     - 1,728 against 1,195
   * - spares used
     -
     - 20 gates of ``u_sequencer`` (no spare flop)
   * - fill removed and added
     -
     - 2,034 and 3,911
   * - router violations
     - 0
     - 1,906 after two calls of ten minutes, 1,673 of them in the 20 um square at (160, 180) um
   * - setup WNS at SS, TNS
     - +13.0 ps, 0
     - -225.4 ps, -17,858.9 ps
   * - hold WNS at SS and FF
     - +18.8 and +5.7 ps
     - +17.7 and +5.7 ps
   * - instances, of which logic, clock and repair
     - 271,763 and 113,614
     - 274,188 and 114,162

The worst path runs from ``u_sequencer.cost_q[0]`` through the copied debit and adder to ``u_sequencer.credit_q[0][5]``.
The copied cones gather in the rows around the sequencer, where the base left little room, and their pins crowd the router there.
A site of room on each side of every new cell took the router from 4,537 to 1,906 violations and the placed estimate of setup from -298 to -208 ps.

What failed or was not checked
------------------------------

The patched RTL against its own synthesis proves (exit 0, 50 s).
The synthesis netlist against the patched layout before routing ran to the wall budget of 600 s (exit 2), with the synthesis netlist as reference and no hints, and so did the patched RTL against that layout with the base's hints.
The proof of the routed netlist (``make equiv-eco1``) was not run.
Sign-off's frozen check (``signoff run signoff/kahala_sched_eco1.toml --only frozen -j 4``, 252 s) kept the clock tree, pins, pin order and outline, and failed placement on the 1,164 removed cells of the replaced cones, which the configuration does not list.
It counted 1,712 cells added, 1,164 removed, 13 resized, 16 moved and 5,752 nets rerouted.
The scan shift check of the ECO, the second ECO's layout, and the rest of sign-off were not run.
