Sizing synthesis
================

The first full synthesis of the RTL at commit b3c45d5 counted 108,308 cells, 22,733 of them registers, at ``DESTS_PER_BANK`` = 64, against a planned size of about 80,000.
The same RTL was synthesized at 32 and 16 with the same script and constraints.

.. list-table::
   :header-rows: 1

   * - ``DESTS_PER_BANK``
     - cells
     - registers
     - estimated slack at synthesis (ps)
   * - 64
     - 108,308
     - 22,733
     - -176
   * - 32
     - 92,641
     - 20,132
     - -83
   * - 16
     - 83,855
     - 18,799
     - -140

Only the per-destination state and its select muxes scale with the parameter.
About 65,000 cells do not: the ingress write queues (27,000, where any lane can write any of four 128-bit entries of a bank), the crossbar's two 1,024-bit stages, the rails' four-entry buffers and the tracker's done and error vectors.
``DESTS_PER_BANK`` = 16 comes nearest 80,000 and is the value from now on.

A placement trial at 64 reached 132,544 instances with taps, endcaps and the scan enable tree, past the roughly 110,000 that one sign-off run fits on this machine, which the choice of 16 also answers.
Its worst path, at -374 ps, ran from an ingress write queue's read pointer to bank 5's ``lo`` write data through nine buffers, because the write queues were not placed above their banks.
The next placement runs place each bank's write queue and per-destination state in the north band above its SRAMs.
