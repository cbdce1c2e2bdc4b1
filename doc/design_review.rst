=============
Design review
=============

The plan was reviewed before design work by reviewers who saw only the statement of work and the plan, and who worked concrete cases through it.
Each row below is a fault that they showed, with its failing case, the fix now in the plan, and the bench run or flow run that covers it.
Bench runs are named by their ``+test`` argument in ``design.json``.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A rail holds ``rail_desc_ready`` low. Advances 4 and 8 cycles apart see room in a two-entry buffer, because chunks land 4 to 5 cycles after their advance, and the third chunk arrives at a full buffer. Tags taken at arrival fail alike, and a two-bank rail issues its second chunk without credit.
     - high
     - The advance debits credit and reserves a tag and a buffer entry by count for every chunk of the phase.
     - ``ready_stall``: one rail's ready low for 40 cycles and for long in mid-traffic, no descriptor lost or repeated, tags unique
   * - R2
     - The sequencer's clock stops after the last phase. Credits returned 10 to 60 cycles later are lost, since the credit port has no ready, and later exchanges run short until no phase can advance. Completions into a stopped tracker are lost too. A wake from the pin to a gate near the root misses timing by about 85 ps.
     - high
     - Credit and completion inputs are registered beside their pins on never-gated leaves, and every consumer's gate opens from those registers a cycle later.
     - ``idle_credits``: credits and completions, spurious and repeated ones too, after the exchange has gone idle, then the next exchange at full rate; setup at sign-off on the input paths
   * - R3
     - Eight completions in eight cycles for one bank need 16 port cycles of the single-port 64x28 ledger, and completions have no ready. After a move two rails update one bank in the same cycle.
     - high
     - A 128-bit done vector per rail, and a drain that reads the outstanding entry, updates the ledger at one update every two cycles per bank and only then frees the tag. A two-port ledger was not taken, because the statement of work fixes the 64x28 ledger.
     - ``completion_burst``: 128 completions at once on one rail; ``rebalance``: two rails updating one bank after a move; the ledger compared against the model in both
   * - R4
     - Completion counts measure latency, not rate. A rail with longer completions trails, triggers a move, every phase becomes two slots, the rate halves and moves cascade.
     - high
     - The lag is the count of cycles in which the rail held up a due advance. Only one-bank rails move or receive, at most four moves in an exchange, and counts clear after a move. A two-bank rail reads its banks in cycles 0 and 1.
     - ``rebalance``: one slow rail, the others keep their rate, latency within 6
   * - R5
     - A host posting one destination at a time writes all its slots into one SRAM, at half the rails' rate.
     - medium
     - The bank's two SRAMs are split by slot, each with its own write bus, so one destination's beat is written two a cycle. Posting in schedule order is the rule for full rate.
     - ``workload`` prints the rate; ``one_destination`` posts one destination at a time, with full queues, and checks correctness
   * - R6
     - With every rail idle and holding its pool, a core reset alone clears the counters, credits returned in reset are ignored, and no phase advances again.
     - high
     - Output ``rail_link_up`` is low in a core reset, and the rail engine grants its whole pool again on each rising edge.
     - ``core_reset``: a core reset alone with every rail idle, then traffic at full rate
   * - R7
     - A rail's gate is closed with tags outstanding when the core reset asserts. The gated flops miss the synchronous reset, the tags stay allocated and a stalled valid stays high through the reset.
     - high
     - Every clock gate's enable is ORed with its domain's reset, and the minimum reset length covers the gate and the reset pipeline.
     - ``core_reset``: a core reset while one rail is stalled with tags outstanding, valid low in reset and every tag free after it
   * - R8
     - The last beat is accepted after every earlier chunk has completed, sits in the skid buffer with no queue full and no tag out, and done is reported early.
     - medium
     - Done needs ``host_tlast`` accepted and an outstanding count of zero.
     - ``drain``: a last beat after all earlier completions, done waits for its chunks
   * - R9
     - At 56% the core is about 327 um wide, and eight banks with 8 um channels need 331.5 um. The 33.6 um outstanding table does not fit a 20 um rail band.
     - high
     - Channels take the width that the core leaves, at least 5 um, and the floorplan script fails when the row does not fit. The rail band is about 36 um.
     - first floorplan and global route with no overflow in the channels, and the floorplan check in CI
   * - R10
     - Every macro input needs 50 ps of hold, against 29 to 31 ps from a flop at FF. Hold repair at up to five buffers for each of 3,136 inputs would add 15,700 cells.
     - medium
     - SRAM clock pins sit on a branch 30 to 40 ps shorter than their bank's flops, delay cells go on macro inputs only, and hold cells are counted before the outline freezes.
     - hold at FF after the clock tree and after routing, with the hold cell count in the run table
   * - R11
     - With the sequencer below the SRAM row, the one-cycle advance path reaches bank 0's address pins over about 276 um, about 650 ps.
     - low
     - The sequencer and every SRAM's address and control registers sit in the north band, about 175 um from the farthest bank.
     - placed timing of the advance path at the slow corner
   * - R12
     - The 45 um crossbar band holds 1,641 M4 and M6 tracks, and its 1,024 wires with the other traffic take about 82% before straps and clock.
     - low
     - Long crossbar runs use M6 over the read band and the SRAM row, and the band's M4 and M6 stay under 60% at global route.
     - global route congestion report and layout picture

On the routed layout of run ``route-d16-tailfix``, signed in run ``signoff-third``: hold passes at FF (+5.4 ps) with 2,470 hold cells at global route (R10); global route has no edge over its physical capacity, and ``doc/congestion.png`` shows the gcells over its adjusted capacity, at the sequencer and the centre of the crossbar band (R9, R12); the floorplan check passes in CI (R9).
Three fixes are not met by that layout: the SRAM clock pins lead their unit's registers by -35.5 to +16.8 ps instead of 30 to 40 ps (R10), the crossbar band's M4 reached 69.1% at global route with M6 at 52.8% (R12), and the unit clock gates sit 1 to 5 buffers below the root instead of within one level (the plan's Clock gating and idle section), though the idle ratio is met at 5.0%.
All three were listed in the sign-off pending list, and ``runs/clock-gates.rst`` records a trial on the first and the last.
The gates now stand one buffer below the root (``runs/clock-tree.rst``), and the plan now holds the band to routing without detour and its M4 to about 70% (``runs/crossbar-band.rst``).
The SRAM clock lead stays listed with the figure of run ``route-sram-lead``: 32 of 40 pins in the window and the others at 26.6 to 43.1 ps, none after its registers (``runs/sram-clock-lead.rst``).

Second review
=============

These cases were found by reading the plan, and were then run on the design.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - After a core reset alone, an old completion for tag 5 retires a new chunk that reuses tag 5, and late credit returns inflate the newly granted pool.
     - high
     - After ``rail_link_up`` falls the rail engine sends nothing for descriptors accepted before the fall. The link stays low for at least the core reset's minimum, so the engine sees the fall.
     - ``core_reset``: traffic after the reset with new tags, and the ledger checked against the model
   * - S2
     - Exchange B is posted while exchange A drains, mixes with A's settings and count, and done is lost or early.
     - high
     - ``host_tready`` is low outside RUN, START is accepted only in IDLE and DONE, and START clears the record of ``host_tlast``.
     - ``idle_credits``: the stream is closed before the first START and between exchanges; ``drain``: START refused in CLEAR, RUN and DRAIN, and the stream closed after the last beat until the next START
   * - S3
     - Nothing clears the ledger SRAMs, so counts start from power-up or earlier exchanges.
     - medium
     - Every accepted START clears all 64 entries of each ledger before any update or read, and counts are per exchange.
     - ``registers``: every ledger entry reads zero after START; ``completion_burst`` and ``rebalance``: ledgers compared against the model's per-exchange counts
   * - S4
     - After a move a rail with two banks needs credit for two chunks at once. A pool of 96 credits at a cost of 64 never covers it, and every rail stops.
     - high
     - A two-bank rail whose credit covers one chunk issues one, taking its banks in turn, and the other destination waits for its next round.
     - ``move_pool``: cost 64 with a pool of 96 after a move, traffic continues
   * - S5
     - An asynchronous reset assertion reaches synchronous flops across the die at different edges, and can make a short pulse at a clock gate's enable.
     - medium
     - Assertion and release both pass a two-flop synchronizer without asynchronous clear, whose output is timed as an ordinary path, and the minimum reset length includes it.
     - ``resets``: each reset at its minimum length, alone and together, and in each cycle of a core access; sign-off timing of the reset fan-out
   * - S6
     - With three output-buffer entries, a rail that owns two banks frees its first entry of a phase in cycle 6, so the next advance waits until then and every phase of every rail stretches to six cycles.
     - high
     - The output buffer has four entries.
     - ``move_pool``: issue interval of the one-bank rails after a move

Third review
============

The changes made after the RTL freeze were reviewed in the same way, by a reviewer who saw only the statement of work, the plan and the changes: the clock tree with its unit clock gates one buffer below the root (rows T), the header credit of the first ECO (rows E) and the moved flags of the second ECO (rows M).
Rows marked "holds" are cases that were worked through and found correct.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The four trunk buffers that feed the unit clock gates stand in the gate rows north and south of the SRAM row, so the root net crosses the row to reach them. A trial with this structure measured 86 ps of slew at the trunk buffers' inputs at SS, over the tree's 45 ps setting.
     - high
     - None in the structure: the case was run. With the trunk buffers in the gate rows the root's output reaches 57 ps at SS, and sign-off's slew limits hold at every clock pin in both modes at every corner (run ``tree-trial-2``).
     - sign-off ``electrical`` and ``clocks`` checks on the final layout
   * - T2
     - An SRAM clock pin that no branch brings into the lead window could be moved to its unit gate's own output, a stub of up to 150 um on an ICGx2 output at the die centre, which gives over 130 ps of slew at SS and retimes the whole unit.
     - high
     - A macro clock buffer takes an earlier branch only within 120 um of that branch's driver, and a pin that cannot reach the window keeps the nearest lead that the branches give.
     - sign-off ``electrical`` check; the lead table of the clock tree stage
   * - T3
     - Every gated unit moves to one common arrival while the never-gated leaves (credit, completion and link registers) keep theirs, so the paths between them, and the scan links at leaf changes, shift by up to 30 ps in setup or hold. The clock gates' enables also reach gates nearer the root.
     - medium
     - The shift is timed and repaired in the flow, and setup and hold pass at sign-off in both modes and corners. The never-gated port registers then arrived up to 59 ps before the mean at SS, over sign-off's 40 ps for port registers (run ``signoff-clean``); a chain at the top of the never-gated tree, tuned to the units' arrival, brings them within 26.3 ps (runs ``signoff-clean2`` and ``signoff-clean3``), and within 37.1 ps on the layout rebuilt after the ready-port repair (run ``signoff-reset-edges``).
     - sign-off ``slack`` and ``clocks`` in both modes and corners; the hold-cell count of the run record
   * - E1
     - The ID register reads version 1 on both the base and the first ECO. A rail engine built for the base returns 4 credits a chunk at cost 4 to a revision that debits 5, and with a pool of 64 the rail falls below 5 credits after 60 chunks and holds every phase.
     - medium
     - The ID register's version field tells the revisions apart, and the interface gives the credit rule for each version.
     - ``registers``: ID read on each revision
   * - E2
     - The debit of cost + 1 puts a 9-bit increment in series with the credit subtract on a routed layout whose credit update had 37 ps of setup.
     - low
     - None unless the ECO's timing misses; the increment can fold into the subtract as a carry-in.
     - sign-off ``slack`` of the first ECO, path to ``credit_q``
   * - E3
     - holds: ``credit > cost`` is ``credit >= cost + 1``, and ``credit > 2 cost + 1`` is ``credit >= 2 (cost + 1)``. At cost 64 a two-bank rail with 129 credits issues one chunk and keeps 64, and with 130 issues both; at cost 255 the thresholds are 256 and 512, within the 10-bit debit.
     - none
     - none needed
     - ``move_pool`` and ``errors`` of the first ECO
   * - M1
     - On the base, offset 0x030 is unmapped and reads 0 with OKAY, so firmware that reads MOVED as 0 cannot tell "no move" from "no register".
     - medium
     - The ID register's version field tells the revisions apart.
     - ``registers``: ID read on each revision
   * - M2
     - The interface says the fabric holds the request's data stable from before it raises the request, but a MOVED write loads its clear mask while its data phase waits, up to the edge that raises the request.
     - low
     - The rule states the exception: the core reads the mask only after its two synchronizer stages, and the path is bounded to one core period. The load needs ``ahb_hready`` low, so it never meets a launch.
     - sign-off ``crossings`` of the second ECO; ``moved_flags``
   * - M3
     - A fabric reset that meets a MOVED write may clear the flags or not, depending on whether the request was raised before the reset, and the response is lost either way. The interface states this only for START.
     - low
     - A MOVED write takes START's path through a fabric reset: once its request is raised it clears the flags and ends OKAY, and one whose request is not raised by an in-reset edge ends with ERROR and clears nothing.
     - ``resets`` of the second ECO
   * - M4
     - holds: a move and a clearing write of the same flag in one core cycle leave the flag set, and the bench checks the clear one cycle before, in and after the move. A clearing write opens the sequencer's clock gate for one cycle, in which no advance, move or count can change.
     - none
     - none needed
     - ``moved_flags`` of the second ECO

Fourth review
=============

Both ECOs were then rewritten as edits of the routed base (``eco/eco1.tcl`` and ``eco/eco2.tcl``), and the first ECO's rule changed to hand the sequencer ``cost + 1`` at START.
A reviewer who saw only the statement of work, the plan, the interface, the two patches and the two edit scripts worked the cases below through them.
Rows E2 and E3 above describe the first form of the first ECO and are replaced by F2 and F3.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - In the first ECO a cost of 255 was held at 255 when the header credit was added, so a rail with 255 credits advanced and was debited to zero, one credit short of the statement of work's cost plus one header credit, and a pool of 511 released two chunks where 512 are needed. Model and bench shared the rule, so no run could see it.
     - medium
     - A START with a cost of 255 ends with ERROR and starts nothing, since a chunk with its header credit must fit the 8-bit counts. The interface gives the case with the other START errors.
     - ``errors`` of the first ECO: START at cost 255 refused, then the exact boundaries and traffic at 254
   * - F2
     - The header credit adds an increment before every compare and debit of the credit counters.
     - low
     - The increment sits on the crossing from ``held_cost`` to ``set_cost``, bounded to one core cycle, so no core path changes.
     - the ECO stage's slack on the changed endpoints; sign-off ``slack`` of the first ECO
   * - F3
     - holds: with ``cost_q`` = ``cost + 1`` the compares ``credit >= cost_q`` and ``credit >= 2 cost_q`` and the debits of ``cost_q`` and ``2 cost_q`` are the rule of the plan for one and two chunks, up to 255 and 510.
     - none
     - none needed
     - ``move_pool`` and ``errors`` of the first ECO
   * - F4
     - The model sets a moved flag in the cycle of the advance that decides the move, while the RTL sets it at the end of the second cycle after, and MOVED reads are compared with the model's flags regardless of time. A read whose request edge falls in that gap would fail on a correct design, and no run times a read against a move.
     - low
     - The model's MOVED word for a timed read follows the flag's own cycle, and ``moved_flags`` times reads that sample one cycle after, in and one cycle before a move, as it times clears; with the model's word taken without timing, the run fails at the read in the cycle of the move.
     - ``moved_flags`` of the second ECO
   * - F5
     - In the second ECO ``held_cost`` leaves ``clockgate$_611``, which then drives nothing.
     - low
     - The gate stays in place with no load, so the clock tree of the base is unchanged, and the second ECO's ``[frozen]`` table lists it.
     - sign-off ``frozen`` of the second ECO
   * - F6
     - The second ECO lengthens two scan chains (the clear register after ``req_seen_q``, four flags after ``moved_q``), while the integration notes point to the base's chain report only.
     - low
     - ``make handoff`` copies each revision's chain report into its folder, and the integration notes name it.
     - the scan shift check of each revision, which reads that report
   * - F7
     - holds: the edit scripts as reviewed, before the fix of F1, give the patched RTL's next state at every register that the reviewer compared (all 256 ``held_cost`` values into ``set_cost``, the ID bits under fabric reset and scan mode, 953 registers of the register block and sequencer over biased random vectors, the split of the held kind's loads, the held cost's priority over a launch, the widened gate enable, the flags' set, clear and reset order).
     - none
     - none needed
     - the equivalence proof of each revision


Fifth review
============

The AHB slave's outcome at a fabric reset was then specified again, so that every transfer is answered and a response that no master waits for is dropped.
A reviewer who saw only the statement of work, the plan, the interface, the integration notes and the second ECO's patch worked the cases below through them, edge by edge, on a bus with several slaves.
Every fix is in the documents; the design already behaved as they now state.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - A core reset meets a raised request before the core acts. The documents held the request until its acknowledge, which never comes, and the core does not take a request that is high when it leaves reset, so every later core access would wait for ever.
     - high
     - The plan states that the fabric side drops its request when LINK falls, as the design does, and that the core never takes a request that is still high when it leaves reset.
     - ``fabric_reset_abandon``: both resets in a LEDGER read, after which core reads are served; no run resets the core alone under a raised request
   * - A2
     - The reset table said that ``fabric_rst_n`` clears the AHB slave, while the text said that its transfer state has no reset, so a START raised just before the reset could carry the settings' reset values or a mix.
     - medium
     - The table lists what the fabric reset clears, and the text names the flops without a reset, the held bundle among them; a START carries the settings held from its address phase.
     - ``fabric_reset_edge``: OWNER after a START carried across the reset shows the rank written before it
   * - A3
     - A write to a fabric register whose data phase ends at the first in-reset edge ends OKAY and the reset then clears the register.
     - medium
     - None: the write was taken before the reset and ends before the logic is in reset, and the reset overrides it as it overrides any earlier write. The plan states this once.
     - ``fabric_reset_data_phase``, RANK write ending at the first in-reset edge
   * - A4
     - An ERROR whose first cycle is shown while the bus is reset had two outcomes: its second cycle, or a dropped response. A second cycle after a new address phase would be a one-cycle ERROR.
     - medium
     - An ERROR is completed only while the bus waits on it, and dropped like any abandoned response otherwise.
     - the bench monitor at every edge; ``fabric_reset_abandon``
   * - A5
     - The window in which a core access is refused behind an abandoned request was not defined, and a request raised just before a reset of the minimum length can outlast it, so an access in the first cycles out of reset can be refused.
     - low
     - The window lasts until the fabric side sees the acknowledge, and the plan states that an access in the first cycles out of reset can be refused.
     - ``fabric_reset_abandon`` allows that ERROR only after an abandoned request; the case did not occur in its runs
   * - A6
     - "Not raised" read as if every access behind a previous acknowledge ended with ERROR.
     - low
     - The rule now reads: not raised by an in-reset edge at which the access still waits, and no request is raised at an in-reset edge.
     - ``fabric_reset_data_phase``, ``fabric_reset_edge``
   * - A7
     - The outcomes of a raised START and MOVED write were stated without the LINK fall of a core reset or the abandonment of a bus reset.
     - low
     - Each outcome now refers to the Responses table, which covers both.
     - ``fabric_reset_abandon``; ``fabric_reset_moved`` of the second ECO
   * - A8
     - The plan cited AHB-Lite's rule that a slave's ``HREADYOUT`` is high in reset, which this slave breaks for one cycle when a bus in reset abandons it.
     - low
     - The citation is gone, and the plan and the integration notes state the one cycle.
     - the bench monitor, from the edge after ready is high
   * - A9
     - The end of a reset was not fixed to an edge, so the outcome of an access at the third edge after the pin rises was open.
     - low
     - The in-reset edges run up to the second edge after the pin rises, the third is the first edge out of reset, and ``rail_link_up`` rises there.
     - ``fabric_reset_taken`` at each in-reset edge; the ID read at the first edge out of reset after power-on
