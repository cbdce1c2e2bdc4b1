Both ECOs as written edits of the routed base
=============================================

The first layouts of both ECOs (``runs/eco1-flow.rst``, ``runs/eco2-flow.rst``) copied the cones of the resynthesized patched RTL into the base and missed the 1% budget, timing or the proof.
The ECO stage now takes a written edit script for each revision (``eco/eco1.tcl``, ``eco/eco2.tcl``), which finds the base's cells and nets by name and by what drives them and changes only the logic that the patched RTL changes, and the patches were reshaped so that the change stays small at gate level.
Runs ``eco1-written`` and ``eco2-written`` applied them to the base of the clean sign-off run at commit bfa7e3e (113,531 logic, clock and repair cells, +4.6 ps of setup at SS in the flow) with ``make eco1`` and ``make eco2`` at four threads.
Trials on the base of commit a9a6fec, whose netlist is the same and whose clock tree is older, found the faults listed below first.

Changes to the patches
----------------------

The first ECO no longer changes the sequencer.
The register block hands the sequencer ``cost + 1`` at START, so every compare and debit behind ``set_cost`` moves by one credit a chunk without a change of its own, and the increment sits on the crossing from ``held_cost`` to ``set_cost``, which the constraints bound to one core cycle without clock latency.
A START with a cost of 255 ends with ERROR, because a chunk with its header credit has to fit the 8-bit counts; a review of the first form, which held the cost at 255, found it one credit short of the rule (``doc/design_review.rst``, row F1).
The check is a new held register, ``held_full``, loaded at the launch beside ``held_cost``, since an eight-input compare of the held cost on the way into the accept path missed that crossing by 23 ps.

The second ECO's clear acts one core cycle after the request edge, from a new register beside the request logic, because the enable of the sequencer's clock gate, which sits near the clock root, missed setup by 53 to 280 ps when the clear term came straight from the request logic.
``held_cost``'s load of the clear mask in a MOVED write's data phase has priority over a launch, which it never meets, so that the gate's enable can move into the register's data path in that order.

Edits
-----

.. list-table::
   :header-rows: 1

   * - revision
     - logic
     - registers
   * - ``eco1``
     - an incrementer from ``held_cost`` into the eight ``set_cost`` selects; an eight-input AND of the held cost's D into ``held_full``; the accept path's copy of the held kind gated by ``held_full``; one OR into the error register; ID bits 8 and 9 flipped on a read of word 0
     - ``held_full``, a new flop on the launch gate's leaf, spliced after ``held_cost[0]``
   * - ``eco2``
     - word 12 shown to the fabric decode as word 5 on a write and word 28 on a read, while the held address keeps it; the held kind read as START only with address bit 3 clear where it reaches start, the settings, the error register and the fabric's quick answer; ``held_cost`` off the launch gate with the gate's enable and the mask load in its data path; flag set, clear and reset; the sequencer gate's enable widened on the input of its last OR with the most slack; word 12 in the status read; ID bit 9 on a read of word 0
     - eight flags on the sequencer gate's leaves (four spare flops of the sequencer, four new flops spliced after ``moved_q``) and ``moved_clear_q`` spliced after ``req_seen_q``

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``eco1-written``
     - ``eco2-written``
   * - cells added (of them repair buffers)
     - 28 (0)
     - 188 (36)
   * - cells moved
     - 4 spares that repair made wider
     - 0
   * - added and moved against 1% of the base's 113,531
     - 32 of 1,135
     - 188 of 1,135
   * - spares used
     - 7 gates of ``u_regs``
     - 4 flops of ``u_sequencer``, renamed to ``moved_flags_q[0]`` to ``[3]``
   * - registers on other leaves, spliced into chains
     - ``held_full`` (new), after ``held_cost[0]``
     - 8 ``held_cost`` bits to the leaf above their gate; 4 new flags after ``moved_q``, ``moved_clear_q`` after ``req_seen_q``
   * - router violations
     - 0
     - 0
   * - worst setup and hold slack on the changed endpoints (SS)
     - +38.6 ps, +34.4 ps (12 endpoints)
     - +1.9 ps, +20.2 ps (27 endpoints)
   * - setup WNS at SS, hold WNS at FF, whole layout (base +4.6, +7.5)
     - +4.9 ps, +7.5 ps
     - +1.9 ps, +7.5 ps
   * - routed netlist against the patched RTL
     - EQUIVALENT, 46 s
     - EQUIVALENT, 49 s
   * - scan shift
     - 16 of 16 chains, 18,848 flops, longest 1,249
     - 16 of 16 chains, 18,852 flops, longest 1,252
   * - sign-off ``frozen`` check (``--only frozen``)
     - passes: 28 cells added, 5 resized, 4 moved, 93 nets rerouted
     - passes: 192 cells added and 4 removed (the spare flops under their new names), none moved, 360 nets rerouted

The figures are the flow's, from ``build/ECO/eco.rpt`` after detailed routing and extraction.

Trials
------

The trials below ran the patch stage only; each row gives the worst setup slack at SS that it left, and the change that came next.

.. list-table::
   :header-rows: 1

   * - revision, base
     - edit
     - worst setup at SS
     - cause and next change
   * - ``eco1``, a9a6fec
     - incrementer after the sequencer's ``cost_q``
     - -124.9 ps
     - the increment lengthened the core path from ``set_cost``; moved to the crossing before ``set_cost``
   * - ``eco1``, a9a6fec
     - incrementer between ``held_cost`` and ``set_cost``
     - +70.3 ps on the changed endpoints
     - none
   * - ``eco1``, bfa7e3e
     - cost 255 refused by a compare on the way into the accept path
     - -23.2, -15.9 and -28.3 ps
     - three forms of the compare (spare gates, fast gates, a gate beside the accept) all added 110 to 160 ps to the held-data crossing, whose slack the base had spent to +131 ps; the compare became ``held_full``
   * - ``eco2``, a9a6fec
     - first script: the clear term ORed at the sequencer gate's enable, spare gates wherever they fit
     - -44.5 ps
     - the enable arrives late from the banks; the term moved to the input of the enable's last OR with the most slack
   * - ``eco2``, a9a6fec
     - the same, with the term on the widest input
     - -92.9 ps
     - the word-12 decode went through spare ``NOR2xp33`` and ``NAND2xp5`` cells parked far away (289 ps of slew); spare gates are no longer used in this revision
   * - ``eco2``, a9a6fec
     - clear from a register, new gates only
     - -279.8 ps
     - one inverter tree on the register's QN fed the flags and the gate enable, and the gates took places halfway; two inverters beside the register, the AND beside the gate
   * - ``eco2``, bfa7e3e
     - the same, through ``make eco2``
     - -15.7 ps
     - the edits hung loads on the base's inverters of QN (a ledger address path lost 14 ps) and repair left the status OR at its placed estimate; own inverters for every register, and repair to a 25 ps margin

Proof
-----

The first proof of the first revision took the base's synthesis hints, since the layout keeps the base's netlist around the edits.
It left ten points undecided after 600 s (``set_cost`` and read data bits 8 and 9), and no relation between the registers after 2,400 s, because the hints lead from the base's RTL and fail at every changed point.
With the hints of both syntheses it ended the same way after 1,800 s.
With the hints of the patched synthesis alone it proved the layout equal to the patched RTL in 51 s: synthesis of a slightly changed RTL keeps the order of the unchanged logic, so the last rung, from the patched synthesis to the routed netlist, is as short as the base's.
``make equiv-eco1`` and ``make equiv-eco2`` now run that job.

What failed or was not checked
------------------------------

The model set a moved flag in the cycle of the advance that decides the move, while the RTL sets it two cycles later, and no bench run timed a MOVED read against a move (review row F4); ``moved_flags`` now times such reads, after these layouts, which the change does not touch.
Neither revision has run the whole sign-off in this record.
Besides ``frozen``, the sign-off command ran the checks ``design``, ``bench``, ``structure``, ``crossings``, ``equiv``, ``rtl``, ``slack`` and ``electrical`` on each revision (``--only``, with an output folder of its own, while the base's sign-off ran).

.. code-block:: text

   kahala_sched-eco1: PASS design 14 of 14, bench 16 of 16, structure 7 of 7, crossings 7 of 7, equiv 6 of 6,
                      rtl 6 of 6, slack 36 of 36, electrical 13 of 13
                      setup_slack_func_SS_ns=0.008684 hold_slack_func_FF_ns=0.00739
   kahala_sched-eco2: PASS design 14 of 14, bench 16 of 16, structure 7 of 7, crossings 7 of 7, equiv 6 of 6,
                      rtl 6 of 6, slack 36 of 36, electrical 13 of 13
                      setup_slack_func_SS_ns=0.000872 hold_slack_func_FF_ns=0.00739

Coverage, mutants, gate-level simulation, placement, grid, routing, power, IR drop, DRC, LVS, clocks and the constraint audits were not run on either revision.
The second revision's bench in these checks is that of its patch before the timed MOVED reads were added; the later bench passed only in the simulator's own runs.
``make handoff`` built the views of all three revisions from these layouts.
