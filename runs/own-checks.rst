Own checks, first runs
======================

The project's own scripts ran on the placed design of the test command's flow and on the routed design of run ``route-d16-first``; none has run on a later layout yet.

.. list-table::
   :header-rows: 1

   * - check
     - design
     - result
   * - scan shift (``make scan-shift``)
     - placed
     - 16 of 16 chains pass, 18,847 flops, longest chain 1,249
   * - scan shift (``make scan-shift-routed``)
     - ``route-d16-first``
     - 16 of 16 chains pass, 18,843 flops, longest chain 1,248
   * - four-state reset (``make four-state``)
     - RTL and placed netlist
     - control outputs unknown at 0 of 400 core edges and 0 of 160 fabric edges after reset
   * - idle power ratio (``make power-ratio``)
     - ``route-d16-first``, typical corner, extracted parasitics
     - standard cells 43.2 mW at full load, 2.295 mW idle, ratio 5.3% (limit 15%)
   * - SLVT share (``make vt-mix``)
     - ``route-d16-first``
     - 9.8% of standard cells, 11,172 of 113,698 (limit 28%)

Each check failed on its bad case: a chain link tied to 0 (chain 7 after 1,249 shifts gives 0 for 1), the rail output buffer's occupancy without its reset (unknown at 400 of 400 core edges), an idle window at full load (ratio 100%), and a layout with half its cells SLVT.

The four-state run of the netlist starts its flops from X; the bench itself, started from X on the netlist, fails one check on the fabric reset's last edge, so the power run starts the netlist's flops from random values as sign-off's gate-level runs do.
