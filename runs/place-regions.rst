Placement by data-flow regions
==============================

The first placement at ``DESTS_PER_BANK`` = 16 (commit 3ff1eb2) reached WNS -284.5 ps and TNS -38,358 ps at SS with ideal clocks.
Of the 400 worst endpoints, 86 ran inside the ingress from the skid buffer to the write-queue entries, and nearly all the others from an ingress write queue into a bank's SRAM write data.
The typical path had 23 levels, 12 of them buffers: the head's local index selected the destination's write pointer, whose slot bit drove the 256 write-data selects of both SRAMs over 208 um of wire through nine buffers.
The placer had put the write queues and the per-destination state in the middle of the north band, not above their banks.

Two changes followed.
The flow places registers by data flow in regions found by name (each bank's write queue and per-destination state above its SRAMs, the sequencer at the centre of the north band, read registers and crossbar stage 1 at each channel's foot, crossbar stage 2 and the tracker above each rail segment, the rails in their pin segments), then fixes them while the placer places the logic around them, and then releases everything for an incremental timing-driven pass.
The scan swap joins the test enables of the synthesized clock gates to ``scan_en``, which also removed most of the 2,472 buffers that repair had put behind their tie cells.

.. list-table::
   :header-rows: 1

   * - run
     - cells placed
     - WNS (ps)
     - TNS (ps)
     - buffers behind ties
   * - first placement
     - 105,487
     - -284.5
     - -38,358
     - 2,472
   * - regions, with the ingress and bank then being rewritten
     - 114,597
     - -708.7
     - -20,124
     - 542

TNS fell by half, but the worst path moved to the sequencer: the credit counter's subtract and add sat in the north band while the rails' credit registers sat in the south, and the released placement pulled the adder cells south, so the path ran 789 um of wire between two registers 3 um apart.
Three more paths needed RTL changes: the window flag fanning out to all eight banks (-197 ps), the register block's request edge fanning out to its 32 response flops (-168 ps), and the lane decode of the keep bits into the write-queue occupancy (-73 to -100 ps).
The RTL at commit 01b6201 registers the credit returns again beside the sequencer, gives each bank its own window flop, clears the response a cycle after the request edge, and takes the write queues' head from flops.
The second run was made with the ingress and bank RTL half rewritten, so its netlist (91,013 cells) is not the committed one; it is kept here for the diagnosis only.
