==========================
Kahala-SCHED interface
==========================

This is what is seen at the ports and registers of ``kahala_sched``.
Behaviour inside the block is in the plan (Kahala-SCHED plan), whose terms are used here.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - core clock, 0.8 ns
   * - ``fabric_clk``
     - in
     - 1
     -
     - west
     - AHB clock, 2.0 ns, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low, at least 16 ``core_clk`` cycles
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - west
     - fabric reset, active low, at least 8 ``fabric_clk`` cycles
   * - ``host_tdata``
     - in
     - 512
     - core
     - north
     - four descriptors, lane ``i`` in bits ``[128i+127:128i]``
   * - ``host_tkeep``
     - in
     - 64
     - core
     - north
     - byte enables; lane ``i`` is present when bits ``[16i+15:16i]`` are all set
   * - ``host_tlast``
     - in
     - 1
     - core
     - north
     - last beat of the exchange
   * - ``host_tvalid``
     - in
     - 1
     - core
     - north
     - beat valid
   * - ``host_tready``
     - out
     - 1
     - core
     - north
     - beat accepted when high with ``host_tvalid``
   * - ``rail_desc_data``
     - out
     - 1024
     - core
     - south
     - rail ``r`` in bits ``[128r+127:128r]``
   * - ``rail_desc_valid``
     - out
     - 8
     - core
     - south
     - descriptor valid, one bit per rail
   * - ``rail_desc_ready``
     - in
     - 8
     - core
     - south
     - rail engine takes the descriptor
   * - ``rail_link_up``
     - out
     - 8
     - core
     - south
     - high while the rail's credit counter counts
   * - ``rail_credit_valid``
     - in
     - 8
     - core
     - south
     - credit return
   * - ``rail_credit_count``
     - in
     - 32
     - core
     - south
     - credits returned, rail ``r`` in bits ``[4r+3:4r]``
   * - ``rail_cpl_valid``
     - in
     - 8
     - core
     - south
     - completion
   * - ``rail_cpl_data``
     - in
     - 192
     - core
     - south
     - completion word, rail ``r`` in bits ``[24r+23:24r]``
   * - ``ahb_hsel`` ``ahb_haddr[11:0]`` ``ahb_htrans[1:0]`` ``ahb_hwrite`` ``ahb_hsize[2:0]`` ``ahb_hwdata[31:0]`` ``ahb_hready``
     - in
     -
     - fabric
     - west
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]`` ``ahb_hreadyout`` ``ahb_hresp``
     - out
     -
     - fabric
     - west
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     - both
     - west
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - both
     - west
     - test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 16
     - both
     - west
     - chain inputs; chains 0 to 14 on ``core_clk``, 15 on ``fabric_clk``
   * - ``scan_out``
     - out
     - 16
     - both
     - west
     - chain outputs; low in the RTL, driven by the chains after stitching

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
   * - ``host_t*``, in and out
     - 320 ps
   * - ``rail_desc_data``, ``rail_desc_valid``, ``rail_link_up``
     - 400 ps
   * - ``rail_desc_ready``, ``rail_credit_*``, ``rail_cpl_*``
     - 360 ps
   * - ``ahb_*``, in and out
     - 900 ps of the 2.0 ns ``fabric_clk``
   * - every port in shift mode
     - 1.0 ns of the 5.0 ns shift clock

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output loads 10 fF.

Descriptor
==========

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - on the host stream
     - at a rail port
   * - ``[8:0]``
     - DEST
     - destination rank; bits above ``log2 N - 1`` must be zero
     - unchanged
   * - ``[15:9]``
     - TAG
     - ignored
     - the tag allocated by the rail
   * - ``[127:16]``
     - PAYLOAD
     - opaque to the block
     - unchanged

The outstanding table holds bits ``[63:0]`` of the descriptor as issued.

Completion word
===============

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[6:0]``
     - TAG
     - the tag of the completed descriptor on this rail
   * - ``[7]``
     - ERROR
     - the chunk finished with an error
   * - ``[23:8]``
     - reserved
     - ignored

Credit and completion inputs are taken in each cycle in which their valid bit is high.
They have no ready, and are never refused while ``rail_link_up`` is high, except at the first in-reset edge of a core reset, where ``rail_link_up`` still reads 1 and they are ignored with the rest of the core's state.
Nothing is lost there, because the rail engine returns its whole pool after the next rise of ``rail_link_up`` and the reset abandons the exchange.
While ``rail_link_up`` is low they are ignored.

Rail engine rules
-----------------

* The rail engine returns its whole credit pool after each rising edge of ``rail_link_up``.
* Each pool must be at least ``cost`` credits, because a rail whose credit never covers one chunk holds every phase in which it has a chunk to issue.
* After ``rail_link_up`` falls it sends no credit return or completion for a descriptor that it accepted before the fall.
* ``rail_desc_valid`` stays high with the data unchanged until ``rail_desc_ready`` is high.
* A credit return and a completion may come in the same cycle, on any number of rails.

Registers
=========

The AHB-Lite slave decodes ``ahb_haddr[11:0]``.
Only word accesses (``ahb_hsize`` = 2) with ``ahb_haddr[1:0]`` = 0 are taken.
A fabric register answers with no wait state.
A core register or ledger access waits (``ahb_hreadyout`` low) while it crosses to the core, at most 16 ``fabric_clk`` cycles.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - domain
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - fabric
     - RO
     - 0x4B53_01xx
     - ``[31:16]`` 0x4B53, ``[15:8]`` version 1, ``[7:0]`` ``DESTS_PER_BANK``
   * - 0x004
     - CONTROL
     - fabric
     - RW
     - 0
     - ``[0]`` REBALANCE enables moves in the next exchange
   * - 0x008
     - RANK
     - fabric
     - RW
     - 0
     - ``[8:0]`` rank ``s``; taken modulo N at START
   * - 0x00C
     - CHUNK_COST
     - fabric
     - RW
     - 4
     - ``[7:0]`` credits per chunk
   * - 0x010
     - THRESHOLD
     - fabric
     - RW
     - 0x100
     - ``[15:0]`` hold-up difference in cycles that a move needs to exceed
   * - 0x014
     - START
     - core
     - WO
     -
     - a write with ``[0]`` set starts an exchange with the four settings above; a write with ``[0]`` clear does nothing and answers OKAY in every state; reads return 0
   * - 0x018
     - STATUS
     - core
     - RO
     - 0
     - ``[2:0]`` state (0 IDLE, 1 CLEAR, 2 RUN, 3 DRAIN, 4 DONE), ``[3]`` done, ``[4]`` last accepted, ``[7:5]`` moves made
   * - 0x01C
     - OUTSTANDING
     - core
     - RO
     - 0
     - ``[15:0]`` descriptors accepted less those completed or dropped
   * - 0x020
     - DROPPED
     - core
     - RO
     - 0
     - ``[15:0]`` completions dropped, ``[31:16]`` descriptors dropped for a destination out of range; both saturate and clear at START
   * - 0x024
     - OWNER
     - core
     - RO
     - 0
     - ``[4b+3:4b]`` for bank ``b``: ``[4b+2:4b]`` owning rail, ``[4b+3]`` owned
   * - 0x028
     - PHASE
     - core
     - RO
     - 0
     - ``[LW-1:0]`` phase number
   * - 0x02C
     - LINK
     - fabric
     - RO
     - 0 while the core is in reset
     - ``[0]`` the core is out of reset as seen by the fabric side
   * - 0x040 + 4r
     - CREDIT[r]
     - core
     - RO
     - 0
     - ``[15:0]`` rail ``r``'s credit counter
   * - 0x060 + 4r
     - HOLDUP[r]
     - core
     - RO
     - 0
     - ``[15:0]`` rail ``r``'s hold-up count
   * - 0x800 + 4d
     - LEDGER[d]
     - core
     - RO
     - SRAM
     - ``[19:0]`` chunks finished for destination ``d``, wrapping, ``[27:20]`` of them with ERROR set, saturating at 255

Every address not listed reads as zero and ignores writes, with an OKAY response.
While LINK is 1, a write to a read-only register is ignored with an OKAY response, and so is a read of START, with no wait.
LEDGER entries for destinations of N or more are unmapped.
A LEDGER read in CLEAR returns zero at once, because every entry is being cleared to zero and the clear takes longer than the access limit.
STATUS.done reads as state DONE, and STATUS.last as state DRAIN or DONE.
A read of a core register returns every field as it stood in one core cycle, the cycle after the core acts on the read.
A beat accepted in cycle t counts in OUTSTANDING and DROPPED ``[31:16]`` from cycle t + 3, and a completion that arrives in cycle t and is dropped counts in DROPPED ``[15:0]`` from t + 4.
OUTSTANDING falls two cycles after a tag is freed, which is from t + 7 after an uncontended completion in cycle t.
A core reset returns the core's copies of the settings to the fabric registers' reset values until the next START.

Responses
---------

.. list-table::
   :header-rows: 1

   * - case
     - response
   * - an address phase sampled at an in-reset edge of the fabric domain
     - ERROR, no effect
   * - ``ahb_hsize`` other than 2, or ``ahb_haddr[1:0]`` not zero
     - ERROR, nothing written
   * - a core register, START or LEDGER while LINK is 0
     - ERROR at once
   * - a core access during which LINK falls, or in whose last cycle it falls
     - ERROR, and the access has no effect after the core reset
   * - START with ``[0]`` set outside IDLE and DONE
     - ERROR, nothing changes
   * - a core access whose request is not raised by an in-reset edge at which it still waits
     - ERROR, and the access never reaches the core
   * - a core access sampled while the request of an abandoned access is still high, until the fabric side sees its acknowledge
     - ERROR at once, no effect
   * - anything else
     - OKAY

An ERROR response takes two cycles, as AHB-Lite requires: ``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high.
The slave owns a data phase from the edge at which it samples the address phase (``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` high) to the next edge at which ``ahb_hready`` is high.
After an edge at which ``ahb_hready`` is high and it samples no address phase, it drives ``ahb_hreadyout`` high and ``ahb_hresp`` low.
When ``ahb_hready`` is high while it holds ``ahb_hreadyout`` low, the bus no longer waits on it, so it drops that response, the first cycle of an ERROR included, and the access is abandoned.
Otherwise an ERROR whose first cycle is shown ends with its second, in a fabric reset too.
A transfer that a fabric reset meets is answered by the rows above, and the specification's section on a fabric reset alone gives the cases in full.
``ahb_hrdata`` is zero for every access that is not a read with an OKAY response.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - what meets
     - outcome
   * - an AHB write and a write of the same fabric register in the next transfer
     - applied in bus order
   * - START and a settings write in the same exchange
     - the settings in the fabric registers when START is written are the ones carried
   * - a host write of a destination and the sequencer's read of the same destination
     - the read takes the SRAM; a descriptor written in the cycle of the bank's ready sample, or later, is read in the next round
   * - a host write and a read of the same SRAM in one cycle
     - the write waits in every cycle in which the sequencer may read that SRAM, whether or not the advance then happens, as the specification's ingress section defines
   * - two completions for one destination, on one rail or two
     - both counted, in either order
   * - two completions for one tag
     - the second is dropped if it arrives no more than five cycles after the first; a later one can complete a new descriptor that has been given the tag, so a rail engine sends one completion for each descriptor
   * - a credit return and a debit on one rail in one cycle
     - both applied
   * - a tag freed and a tag reserved in one cycle
     - both applied
   * - a ledger update and an AHB ledger read of one entry
     - the read takes the next slot and sees every update written before that slot
   * - START and a completion of the previous exchange
     - impossible: START is refused until the outstanding count is zero
   * - START and a completion that is dropped
     - one that arrives in the cycle in which the core acts on START, or later, counts in the new DROPPED; an earlier one is cleared
   * - ``host_tlast`` in a beat with no lane present
     - the beat is accepted, and DRAIN begins
   * - a move and an advance in one cycle
     - the advance uses the old owner map, the next phase the new one
   * - a fabric reset and an AHB transfer
     - as Responses gives it, in full in the specification's section on a fabric reset alone
