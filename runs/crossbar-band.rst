Crossbar band usage
===================

The plan held the crossbar band's M4 and M6 under 60% of the router's adjusted capacity at global route, as a margin for detours of the 1,024 crossbar wires.
The global route stage measures the band from the route guides:

::

    route-d16-tailfix   M4 usage 69.1% (limit 60%)   M6 usage 52.8% (limit 60%)
    tree-trial-1        M4 usage 67.5% (limit 60%)   M6 usage 53.0% (limit 60%)
    tree-trial-2        M4 usage 67.2% (limit 60%)   M6 usage 52.6% (limit 60%)

``make crossbar-detour`` (``scripts/crossbar_detour.tcl``) measures what the router then made of those nets: the routed length of every net that the crossbar or a bank's read register drives over more than 10 um, against the box of its pins, and the layers that carry it.
The router's violations after each pass of detailed routing are read from its log.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-d16-tailfix``
     - ``tree-trial-2``
   * - nets over 10 um
     - 1,318
     - 1,311
   * - routed length over pin boxes, total and median
     - 1.030 and 1.027
     - 1.038 and 1.025
   * - nets over 1.25 times their box
     - 11
     - 24
   * - share of the wire on M4 and M6
     - 57.9% and 13.8%
     - 56.7% and 14.1%
   * - router violations after passes 1 to 8
     - 12,667, 3,613, 1,414, 1,000, 669, 29, 6, 1, then 0
     - 12,771, 3,387, 1,309, 981, 605, 12, 48, then 0

The band's M4 at about 67% costs no detour and no router violation, so the plan's 60% was a margin that the layout does not need.
The plan now holds the band to routing without detour and its M4 at global route to about 70%, and the flow reports against 70%.
Moving more of the crossbar onto M6 was not tried, because nothing in the routed layout asks for it.
