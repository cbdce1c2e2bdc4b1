========================
Kahala-SCHED plan
========================

Kahala-SCHED is the all-to-all exchange scheduler of an eight-rail NIC.
Host DMA posts 128-bit chunk descriptors into per-destination queues, a phase sequencer releases one chunk per bank per phase in a shifted-permutation order, an 8x8 crossbar carries the chunks to the eight rail ports, and a completion tracker retires them into a per-destination ledger.
The block is one flat level, ``kahala_sched``, in ASAP7 at 1.25 GHz.
This document is the specification.
Ports and registers are listed in the interface specification (Kahala-SCHED interface), and the review cases are kept in the Kahala-SCHED design review.

Parameters and terms
====================

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``DESTS_PER_BANK`` (D)
     - 16 (accepted range 16 to 64)
     - destinations held by each bank
   * - N
     - 8 D (128)
     - ranks in the job, and destinations of this node
   * - LW
     - log2 D (4)
     - width of a local index
   * - s
     - 0 to N-1
     - rank of this node, from the RANK register at start
   * - cost
     - 0 to 255, default 4
     - credits that one chunk costs, from the CHUNK_COST register at start

A destination ``d`` lives in bank ``d mod 8`` at local index ``d div 8``.
Each destination has a queue of eight slots.
Slot ``k`` of local index ``l`` is stored in the ``lo`` SRAM of the bank when ``k`` is even and in the ``hi`` SRAM when it is odd, at address ``{l, k[2:1]}``.
Each SRAM holds 256 words of 128 bits, so the two SRAMs of a bank would hold 64 queues of eight at D = 64.
At D = 16 the upper three quarters of each SRAM, and of each ledger, are unused.

D was set from the first full synthesis, which gave 108,308 cells at D = 64, 92,641 at D = 32 and 83,855 at D = 16, against a planned size of about 80,000.
Most of the logic (the write queues, the crossbar, the rails' buffers and the tracker's done vectors) does not scale with D.

A cycle is a ``core_clk`` cycle unless a fabric cycle is named.
"Cycle t" is the clock period that ends with rising edge t, and a signal "in cycle t" is sampled at that edge.

Normal operation
================

Exchange
--------

Firmware writes RANK, CHUNK_COST, THRESHOLD and CONTROL in the fabric domain, then writes START.
The start command carries all four settings to the core domain, which holds them until the next start.
Settings written while an exchange runs take effect at the next start.

The core domain moves through these states:

.. list-table::
   :header-rows: 1

   * - state
     - ``host_tready``
     - left when
   * - IDLE (after a core reset)
     - low
     - START is accepted
   * - CLEAR
     - low
     - every ledger entry has been written with zero (64 cycles), and ``host_tready`` can first be high 69 cycles after the core acts on START
   * - RUN
     - high whenever the write queues and the skid buffer have room, whatever ``host_tvalid`` did in the cycle before
     - a beat with ``host_tlast`` is accepted
   * - DRAIN
     - low
     - the outstanding count is zero
   * - DONE
     - low
     - START is accepted

START is accepted in IDLE and DONE only.
In any other state a write of START with ``[0]`` set ends with an ERROR response and changes nothing.
An accepted START loads the settings, sets the phase to zero, resets the owner map to the rotation (rail ``r`` owns bank ``(s + r) mod 8``), clears the hold-up counts, the move count and the outstanding count, and enters CLEAR.
Credit counters, tags and the rails' output buffers are not touched by START.

The outstanding count is the number of descriptors accepted in this exchange less those completed or dropped.
The exchange is done when ``host_tlast`` has been accepted and the outstanding count is zero.
Because the host stream is closed outside RUN, the descriptors of one exchange never mix with those of the next, and each exchange reports its own completion.

Ingress
-------

A beat is accepted in a cycle in which ``host_tvalid`` and ``host_tready`` are both high.
The beat carries four lanes of 128 bits, lane ``i`` in ``host_tdata[128i+127:128i]``.
A lane is present when its 16 keep bits ``host_tkeep[16i+15:16i]`` are all set.
A lane with some but not all keep bits set is not present, and is ignored.
A beat with no lane present is accepted and carries nothing, except that its ``host_tlast`` counts.

Each present lane is one descriptor.
Its destination is the field DEST (see the interface specification).
A descriptor whose destination is N or more is dropped and counted in DROPPED, and counts as completed for the outstanding count.
At D = 16 destinations 128 to 511 are out of range.

The beat first enters a two-entry skid buffer, so that ``host_tready`` is driven from registers.
It then moves into per-bank write queues of four entries, and only when every bank that it writes has room for all its lanes to that bank.
Beats move in the order in which they were accepted, one per cycle, and a beat accepted in cycle t moves in cycle t + 1 at the earliest.
The room is counted before the writes of the same cycle.
Lanes to one bank enter its queue in lane order.
A write queue writes its head into the SRAM that holds the destination's next free slot, from the cycle after the entry moved in.
When the second entry is for the same destination, and the destination has a free slot for it too, it is written in the same cycle into the other SRAM, so one destination's beat is written at two descriptors a cycle.
An entry whose destination queue holds eight descriptors waits at the head of its write queue until the sequencer reads that destination, and later entries of that bank and later beats wait behind it.
The slot read by an advance in cycle A, in either slot of the phase, takes a write from cycle A + 2.
Each descriptor beyond the eighth of one destination therefore holds the host stream for up to one round.

An SRAM that the sequencer may read in a cycle takes no write in that cycle.
This is the SRAM of the next slot to leave the destination that the bank serves in the current phase, in each cycle in which an advance is due (the first two conditions of the advance hold) and that destination had a present descriptor in the cycle before, and, in the cycle after an advance, the SRAM that a bank read for the second slot.

A descriptor counts as present from the cycle after it is written into its SRAM.
An advance can use it two cycles later, because the bank's ready flag and the advance compares are both registered.
Descriptors of one destination leave in the order in which they were accepted, lane order within a beat.

Posting in schedule order (round by round, and within a round phase by phase, as the schedule below) is the interface rule for full rate, because each beat then writes four different banks.
Any other order is handled correctly at a lower rate.

Schedule
--------

In phase ``p``, rail ``r`` serves destination ``(s + 8p + r) mod N``.
Rail ``r`` therefore always reads bank ``(s + r) mod 8``, and the local index of every bank steps by one per phase, wrapping after D phases.
A round is D phases.
Bank ``b`` starts an exchange at local index ``(s + ((b - s) mod 8)) div 8``.

A phase releases at most one chunk per bank and lasts at least four cycles.
When the destination that a bank serves in a phase has an empty queue, it is skipped for that round, and its later descriptors wait for the next round.
The sequencer never waits on the host.
When every queue is empty, the sequencer holds its phase.

Phase advance
-------------

Each rail owns zero, one or two banks (see Rebalancing).
For rail ``r`` the sequencer keeps:

* a credit counter, raised by each credit return and debited at each advance by ``cost`` for each chunk that the rail will issue in the phase;
* a count of unreserved tags (128 after reset), reserved at the advance and returned when a tag is freed;
* a count of unreserved output-buffer entries (four after reset), reserved at the advance and returned when the rail's descriptor is accepted.

A bank is *ready* for a phase when the destination that it serves in the phase has a present descriptor.
The rail's *need* is the number of its banks that are ready, 0, 1 or 2.

The phase advances in a cycle when all of the following hold:

* the state is RUN or DRAIN, and at least one descriptor is present in some bank;
* at least four cycles have passed since the last advance (advances in cycles ``A`` and ``A + 4`` are allowed);
* every rail with a need of 1 or 2 has credit of at least ``cost``, at least one unreserved tag and at least one unreserved buffer entry.

These are eight registered compares, an AND reduction and the phase update, in one cycle.
The compares are registered, so each sees the counters of the cycle before.

At the advance, a rail with a need of 1 issues its ready bank's chunk.
A rail with a need of 2 issues both chunks when it also has credit of at least ``2 cost``, two unreserved tags and two unreserved entries.
Otherwise it issues one, taking its two banks in turn (the first bank at the first such phase after START, then the other), and the other ready destination is skipped for the round.
A rail with two banks therefore never waits for credit that its pool can't hold, and neither bank starves.

For each chunk issued, the sequencer debits ``cost`` from the rail's credit counter and reserves one tag and one buffer entry, so a chunk in flight always finds them.
A credit return in the same cycle as a debit is added in the same cycle.
Credit counters are 16 bits and saturate at 65,535.

The phase number is advanced modulo D, and every bank's local index with it.

Advance timing
--------------

The bench predicts the advance cycle from port events with the delays below.
Each is the earliest possible, met whenever nothing else competes for the same resource.

.. list-table::
   :header-rows: 1

   * - event at a port in cycle t
     - earliest advance that can use it
   * - a beat accepted on the host stream
     - t + 5, for the descriptors that it makes present
   * - a credit return
     - t + 4
   * - a descriptor accepted on a rail (``rail_desc_valid`` and ``rail_desc_ready``)
     - t + 3, for the freed buffer entry
   * - a completion whose tag is outstanding
     - t + 7, for the freed tag

Pipeline and latency
--------------------

With the advance in cycle 0, each bank that a rail issues from in the first slot has its SRAM address steered in cycle 0, the SRAM reads in cycle 1 into the bank's read register, the two crossbar stages take cycles 2 and 3, the rail's output register loads at the end of cycle 4, and ``rail_desc_valid`` is high in cycle 5 when the rail's output buffer is empty and ready has been high.
The bank that a rail received by a move always reads in the second slot, in cycle 1, and its descriptor is valid in cycle 6, whether or not the rail's first bank issues in the same phase.

The phase latency of a chunk is the cycle in which its descriptor is first valid at the rail port less the cycle of the advance that released it.
It is at most 6 when the rail's output buffer holds nothing older and ``rail_desc_ready`` has been high.
The bench's bound checker holds every chunk that the sequencer's read commands release to this bound.
Each must be valid at its rail port, accepted or not, by 6 cycles after its advance, or else the port must present earlier descriptors of that rail in every cycle from then until the chunk is valid.
The bench prints ``FIGURE phase_latency_cycles`` as the worst over the run, with the advance cycle predicted from port events as above.

Rails
-----

Each rail has an output buffer of four entries, the first of which is the output register that drives ``rail_desc_data`` and ``rail_desc_valid`` directly.
A descriptor is accepted in each cycle in which valid and ready are both high, and the next one is valid in the following cycle.
Valid, once high, stays high with the data unchanged until accepted.
Four entries keep every phase at four cycles when a rail owns two banks.
Such a rail, with ready always high, issues eight chunks in every five phases (2, 2, 1, 2, 1), because an entry accepted in cycle 5 or 6 of its phase is free for an advance only 3 cycles later, and a phase with one free entry issues one chunk by the turn rule above.
The rails with one bank keep their rate of one chunk every four cycles.

When the descriptor enters the output buffer the rail allocates it the lowest-numbered free tag, writes the tag into field TAG of the descriptor, and writes the descriptor's first 64 bits into the rail's outstanding table at that tag.
Tags are 7 bits, 128 per rail.

Credits and completions
-----------------------

Credit and completion inputs are registered beside their pins on clock leaves that are never gated.
A credit return adds ``rail_credit_count`` of that rail (0 to 15) to its credit counter.

A completion carries the tag and a status (see the interface specification).
A completion whose tag is outstanding on that rail, and not already done, sets the tag's bit in the rail's 128-bit done vector.
A completion for a tag that is not outstanding, or whose bit is already set, is dropped and counted in DROPPED.

Each rail's drain takes done tags, lowest first, reads the entry from the outstanding table, sends a ledger update to the destination's bank, and frees the tag once the ledger has written the update.
The tag then returns to the rail's free pool and to the sequencer's unreserved count, and the outstanding count falls by one.
When completions or ledger reads compete, the cycle in which a done tag returns is free.

Ledger
------

Each bank has a 64-entry ledger, one entry per local destination, holding the number of chunks finished in this exchange and the number of those with an error status.
An update is a read-modify-write that takes two cycles, so each ledger takes one update every two cycles, twice a rail's sustained rate.
A burst of completions waits in the done vectors, and back-pressure reaches the advance through the tag count.

Updates from different rails to one ledger are taken in round-robin order from the lowest rail after the last one served.
Updates to one destination are applied one after another, so every completion is counted exactly once in whatever order they arrive.
A chunk that moved with its bank can complete on its old rail after later chunks completed on the new one, and the ledger counts both.

A ledger read over AHB takes the next free two-cycle slot ahead of the rails' updates, and sees every update written before it.

In CLEAR, each ledger writes zero into its 64 entries, one a cycle, before any update or read is served.
CLEAR follows every accepted START, so the counts always cover the current exchange only.
The ledger is not cleared by a core reset itself; the next START clears it, and reads before that return the contents that the SRAM holds.

Rebalancing
-----------

A rail's hold-up count is the number of cycles in which an advance was due (the first two conditions of the advance held) but did not happen, and that rail had a need of at least 1 and failed its credit, tag or buffer compare.
Hold-up counts are 16 bits and saturate.

When CONTROL.REBALANCE is set, at each advance, and while fewer than four moves have been made in the exchange, the sequencer compares the hold-up counts of the rails that own exactly one bank, as they stand in the cycle of the advance, which include a hold-up in the cycle before it.
When the highest exceeds the lowest by more than THRESHOLD, the bank of the rail with the highest count (the lowest-numbered rail on a tie) moves to the rail with the lowest count (again the lowest-numbered on a tie), and every hold-up count clears.
The move takes effect for the phase after that advance.

A rail owns at most two banks.
A rail that gave its bank away owns none until the next START.
Each move takes two one-bank rails out of the comparison, so with eight rails the limit of four moves is reached only when every rail has given or received a bank.
A rail with two banks issues from its original bank in the first slot and from the received bank in the second, so phases stay four cycles long.
Chunks already issued on the old rail complete there.

Clock gating and idle
---------------------

Each bank, the ingress, the crossbar, each rail, the tracker, the ledgers and the sequencer have a clock gate within one tree level of the core clock root.
A gate is open while its unit holds work, and a cycle after the never-gated input registers see new work.
The ingress gate is also open while the host stream is open in RUN, so that ``host_tready`` can rise without a beat.
Every gate's enable is ORed with its domain's reset, so that the synchronous reset reaches gated flops.
Every gate's test enable is ``scan_en``.
With every rail idle, only the trunk, the gates' clock pins, the input registers and the always-on control toggle.
Standard-cell power with every rail idle is at most 15% of the full-load figure.

Clocks and crossings
====================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - contents
   * - ``core_clk``
     - 0.8 ns
     - everything except the AHB slave
   * - ``fabric_clk``
     - 2.0 ns
     - AHB-Lite slave and fabric registers

The clocks are asynchronous to each other.
Each core-side access from the AHB slave (a START, or a read of a core register or the ledger) crosses by one four-phase request and acknowledge with two-flop synchronizers.
The fabric side holds the request's kind, address and settings stable from before it raises the request until it sees the acknowledge, and the core side takes them only from its synchronized request.
The core side holds its response stable from before it raises the acknowledge until it sees the request fall.
The fabric side raises the request at the end of the first fabric cycle of the access's data phase, when the acknowledge of the previous access has already fallen.
The core's synchronizer takes the request at the first and second core edges after that fabric edge, and the core acts on it in the cycle that ends with the third.
In silicon the first stage may resolve a cycle late, so this cycle is exact only in simulation.
A request that is already high when the core leaves reset is not taken, so an access from before a core reset never acts after it.

The core's ready state crosses into the fabric domain through a two-flop synchronizer, and an access to a core register while it is low ends with an ERROR response at once.

Resets
======

``core_rst_n`` and ``fabric_rst_n`` are active low.
Each passes through a two-flop synchronizer with no asynchronous clear in its own domain, so both assertion and release reach every flop at a defined edge, and every flop that has a reset takes it synchronously.
In ``scan_mode`` the synchronizers are bypassed from the reset pins.

The domain is in reset from the third rising edge of its clock after its reset pin falls up to the second rising edge after the pin rises, and these are its in-reset edges.
The third edge after the pin rises is the first edge out of reset.
``host_tready`` is low in the cycle that ends with the first in-reset edge of the core domain, so the host stream takes no beat at that edge, and every core output takes its reset value at that edge and holds it until the last.
The AHB slave's transfer state has no reset, because a transfer on the bus can span a fabric reset, and A fabric reset alone gives the outcome of each transfer.
The flops without a reset are that state (the response, the waiting core access and its request), the held request bundle, the read data and the synchronizers.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles, which is at least 6 ``fabric_clk`` cycles
     - every core register, credit counters, tags, queues, buffers and the exchange state
   * - ``fabric_rst_n``
     - 8 ``fabric_clk`` cycles, which is at least 20 ``core_clk`` cycles
     - the fabric registers except LINK, and their write strobes

The core minimum covers its synchronizer (3 cycles), the clock gates' enable latch (1), the reset pipeline (1), and the fabric side seeing the core go down through its own synchronizer (3 fabric cycles).
The fabric minimum covers its synchronizer (3 fabric cycles) and the clock gate's enable latch (1), with margin.
A request to the core is not cut by a fabric reset, so no handshake is left half done.
The fabric side drops its request when LINK falls, so a request that a core reset meets before the core acts never stays high, and the core does not take a request that is still high when it leaves reset.

A core reset alone
------------------

* ``host_tready``, ``rail_desc_valid`` and ``rail_link_up`` are low.
* Credit returns and completions are ignored from the first in-reset edge on, as Completion word in the interface specification states.
* AHB accesses to core registers end with an ERROR response.
* After it, the core is in IDLE, every credit counter is zero, every tag is free and every buffer is empty.
  ``rail_link_up`` rises at the first edge out of reset.
* The rail engine grants its whole credit pool again on each rising edge of ``rail_link_up``.
  After ``rail_link_up`` falls, the rail engine sends no credit return or completion for descriptors that it accepted before the fall.
  It sees the fall because ``rail_link_up`` stays low for at least the core reset's minimum.
* The fabric registers keep their values, and the next START carries them to the core again.
* The ledger is not cleared until that START.

A fabric reset alone
--------------------

* The core keeps its settings, and traffic continues.
* The fabric registers take their reset values at the first in-reset edge, except LINK, which is not reset and keeps following the core.
* The AHB slave goes on answering through the reset and follows the bus's ready, as Responses in the interface specification describes.
  It cannot hold off an address phase that another slave's ready lets through, so it samples address phases in reset too.
* A transfer whose address phase is sampled at an in-reset edge ends with ERROR and has no effect.
* A transfer taken before the first in-reset edge is carried out as without the reset, while the bus waits on it.
  An ERROR response completes its second cycle, and a read of a fabric register returns the value that it read.
  A write to a fabric register is accepted before the reset and ends OKAY at the first in-reset edge at the latest, and the reset then overrides it, as it overrides any earlier write.
  A core access whose request has been raised ends with the core's answer, during the reset or after it, as Responses in the interface specification gives it: a read returns its register's value, a START with ``[0]`` set starts the exchange and ends OKAY in IDLE and DONE and ends with ERROR in any other state, and any access ends with ERROR if LINK falls during it.
  The START carries the settings held from its address phase, which the reset does not touch.
* A core access whose request has not been raised by an in-reset edge at which it still waits ends with ERROR and never reaches the core, because no request is raised at an in-reset edge.
  The request rises at the end of the first cycle of the data phase, or later if the previous access's acknowledge is still high, so for an address phase sampled at edge A this is the case when A + 1 is an in-reset edge, or when the access still waits for that acknowledge to fall at an in-reset edge.
* A master that runs on sees every transfer answered.
  A master that is reset with the block abandons its transfer, and its bus then drives ``ahb_hready`` high.
  When ``ahb_hready`` is high while the slave holds ``ahb_hreadyout`` low, no master waits for the response any longer, so the slave drops it, the first cycle of an ERROR included, and returns to idle at the next edge.
  The slave sees the bus's ready only at an edge, so its ``ahb_hreadyout`` can be low in the cycle after the first in-reset edge although the bus is in reset.
  A request that it has already raised still completes in the core, or is dropped when LINK falls, and its answer is discarded.
  A core access whose address phase is sampled while that request is still high, which lasts until the fabric side sees the acknowledge, ends with ERROR at once.
  After a reset of the minimum length this can be the case for an access in the first cycles out of reset, because a request raised just before the reset can take up to the 16-cycle access limit.
  A power-up from an unknown state leaves no response on the same terms, because ``ahb_hready`` is high during the reset and LINK is low until the core leaves its reset.

Test and scan
=============

Scan is full.
Every flop except the first stage of each synchronizer is a scan flop.
There are 16 chains: 15 in the core domain, balanced by length, and one in the fabric domain, stitched by location after global placement.
``scan_in[i]`` feeds chain ``i`` and ``scan_out[i]`` is its end; chain 15 is the fabric chain.
In shift mode both clocks run at 200 MHz with ``scan_en`` and ``scan_mode`` high.
In functional mode both are low.
The ASAP7 scan flop has only an inverted output, so every chain inverts at each stage.

Floorplan
=========

The die is a rectangle of 1.6:1, long side east-west, sized from the first full synthesis at 56% utilization of standard cells and macros over the core, with the hold-repair cells estimated and included.
The data flows from north to south.

.. list-table::
   :header-rows: 1

   * - band, north to south
     - contents
   * - ingress and control
     - host pins on the north edge, skid buffer, write queues and the per-destination state and SRAM address registers above each bank, sequencer and rebalancer at the centre
   * - SRAM row
     - eight banks west to east, each ``lo`` (mirrored, pins east), a channel, ``hi`` (pins west)
   * - read and ledger
     - each bank's read register at the foot of its channel, its ledger beside it
   * - crossbar
     - crossbar stages across the width, the tracker's drains, the register block and synchronizers at the west end
   * - rails
     - each rail's output buffer, tags, input registers and outstanding table within its pin segment of the south edge

Pins: the host stream on the north edge, every rail port on the south edge in rail order (rail 0 at the west end), each rail's descriptor, credit and completion pins together, and AHB-Lite, clocks, resets and scan on the west edge.
Signals route on M1 to M7.

Sizes
-----

The macros take 25,421 um2: sixteen 256x128 SRAMs of 16.72 by 84.0 um, eight 128x64 register files of 8.36 by 33.6 um and eight 64x28 ledgers of 14.63 by 6.0 um.
The core area is the sum of the cell area, the estimated hold-repair area and the macro area, divided by 0.56.
The width is the square root of 1.6 times the core area.
The SRAM row needs sixteen SRAM widths (267.5 um), eight channels of at least 5 um and the halos at the banks' backs, so it fits a core of at least about 320 um.
The floorplan script derives the band heights from the core height, and fails when the row does not fit.

The RTL is frozen at commit 31ec208, the last change to the RTL and the macro wrappers, and the outline is fixed with it.
From that RTL the floorplan stage counts 12,535.6 um2 of cells, 1,373.4 um2 of growth from the scan swap, 531.9 um2 of hold repair (two buffers on each of the 3,648 macro inputs) and 25,421.1 um2 of macros.
At 56% this gives a core of 339.12 by 210.33 um (71,327 um2) and a die of 343.44 by 214.65 um (73,720 um2), with a 2.16 um margin on each side.
The floorplan stage takes that outline from its settings, as 779 rows of 6,280 sites, and reports the budget of the current netlist as a share of it.
After the freeze an RTL change needs a reason from a report, a review or a failing test, given in its commit.

The statement of work sizes one sign-off run on this machine at about 110,000 synthesized cells, and synthesis gives 83,855.
The routed layout adds the port buffers, the clock tree and the hold cells on top, about 113,000 logic, clock and repair cells without taps and fill, and a whole sign-off run of that layout takes under two hours on eight cores (run ``signoff-third``).

The crossbar carries 1,024 wires east-west across the middle of the die.
At the M4 and M6 pitches of 0.144 and 0.192 um a 30 um band offers about 365 tracks on the two layers, so the long runs also use M6 over the read band and the SRAM row.
At global route the band's M4 reaches about 67% of the router's adjusted capacity and its M6 about 53% (run ``tree-trial-2``), above the 60% that the first plan set as a margin for detours.
The routed layout shows no cost from it: the nets that the crossbar and the banks' read registers drive over more than 10 um are routed at 1.04 times the box of their pins (median 1.025, 24 of 1,311 over 1.25 times), 57% of that wire on M4 and 14% on M6, and the router's violations fall from 12,771 after its first pass to none after its eighth.
The band is therefore held to routing without detour, which ``make crossbar-detour`` measures, and its M4 at global route to about 70%.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - register to register
     - 800 ps less 25 ps setup uncertainty, with 5% derate on cells and nets
   * - SRAM read
     - 218 ps clock to output, 240 ps with the 10% derate of a typical-only view, then 535 ps to the bank's read register
   * - phase advance
     - registered compares, AND of eight, fan-out to eight banks over about 175 um, SRAM address setup of 50 ps
   * - host input
     - 480 ps from the pin to the skid buffer, which sits within 20 um of the pin
   * - rail output
     - the output register drives the pin, with 400 ps outside
   * - credit and completion input
     - 440 ps from the pin to the input register beside it

The block is one level with no hardened partition, so sign-off times the one flat layout and there is no timing join across levels.

Clock tree
----------

The core tree's root sits at the centre of the die, fed from the west pin, with its trunk on M6 and M7 over the SRAM row.
The unit clock gates stand in two rows beside the root, north and south of the SRAM row, each one buffer below the root: four trunk buffers on the root net drive eight gates each.
Below each gate a chain of buffers carries the gated clock to where its unit's tree begins, and the chains bring every unit's registers to one arrival, that of the latest unit.
The latest is the ingress, whose registers lie along the whole north band, far from its gate.
The registers that are never gated (the credit, completion and link registers) hang on the root's own tree.

SRAM clock pins hang on their unit's tree, each through a buffer of its own beside the macro, on a branch that leads the unit's registers by 30 to 40 ps at the slow corner.
That turns most of the macros' 50 ps input hold into setup margin on the address and data paths.
A pin that no branch within 120 um brings into the window takes up to four delay links ahead of its buffer when it is early, each of the size that comes nearest, or the earliest branch within reach when it is late.
A pin that is still late gets a feeder buffer of its own at an earlier branch or chain link of its unit, at any distance, which drives the long wire to the macro's buffer, so that the unit's tree carries one more input pin and no stub; of the feeder's taps it takes the least lead that reaches the window, since delay links then take back a lead above the window and nothing adds to one below it.
The macro's buffer is then sized to the nearest lead.
Delay cells are used on macro inputs only.

Power grid
----------

The cell rows take ``VDD`` and ``VSS`` rails on M1 and M2.
Above them the core grid has straps on M5 every 5.4 um and on M6 and M7 every 10.8 um, and a mesh of M8 and M9 straps 2.0 um wide, a pair every 7.2 um, which the next level feeds from its bumps.
Every sixth ``VDD`` strap on M9 lies under a bump column, 43.2 um apart, with its ``VSS`` strap beside it.
Each macro joins its M4 supply rails to the core grid through a grid of its own, which ends 0.72 um from the macro, inside the placement halo, so that the cell rails beside the macro keep their vias up to M5.
The SRAMs take M5 straps every 4.0 um, the ledgers M5 and M6 straps, and the outstanding tables, which draw the most current for their area, M5 every 2.0 um, M6 every 2.4 um and M7 every 5.4 um.

The static drop is limited to 3% of the supply on each supply net.
The analysis takes the full-load window of the workload run and adds three parts: the standard cells' power from the workload's activity with the extracted parasitics, the macros' own power from their Liberty views over the same window, and the specification's IR figure for each macro (1.5 mW for each 256x128 SRAM and 0.6 mW for each register file and ledger) on top.
The specification gives those figures as each macro's whole power for IR analysis, so adding them to the Liberty power makes the drop more conservative than the specification asks.
The current enters at 32 feed points a net on M9, one a bump on a grid of 43.2 by 50 um.
