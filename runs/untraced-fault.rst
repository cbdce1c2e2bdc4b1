Short GDS and SPEF of run route-d16-porthold
============================================

Run ``route-d16-porthold`` (commit 8e41923) left a GDS and a SPEF less than half the size of those of run ``route-d16-clean``, with the same component and net counts.
Its build folder was deleted before the files were examined.

The flow changes from commit b6ec2d8 to 8e41923, and from 8e41923 to 265235b, were read for anything that touches the routed database, fill, the final stage, the SPEF or the GDS merge.
Commit 8e41923 reads the constraints again once parasitics are in, adds a hold pass on port paths, and has the final stage read each corner's SPEF back for its own scenes.
The routed database is still saved ahead of extraction, the final DEF is still written before extraction, and both SPEF files still come from one extraction.
Fill and the GDS merge script are unchanged in both ranges.
In the later range the final stage only gains counts, which come after the files are written, and the hand-off views are a step of their own.

Rebuild
-------

Commit 8e41923 was rebuilt to GDS at four threads.
The synthesis netlist and the floorplan were taken from the layout of commit 265235b, because the RTL, the synthesis script, the constraints and the floorplan script are the same in both commits, and every later stage was run again.
The rebuild gave exactly the figures recorded for the run, so it is the same layout.

.. code-block:: text

   instances 272560, of which 114054 are logic, clock and repair cells
   slow       setup wns      7.9 ps  tns        0.0 ps  hold wns    13.3 ps  tns      0.0 ps
   fast       setup wns    204.6 ps  tns        0.0 ps  hold wns     7.9 ps  tns      0.0 ps
   router violations 0

Its GDS and SPEF are full size, so the fault did not reproduce.
The table compares them with the layout of commit 265235b (run ``route-d16-tailfix``).
The small differences come from the second setup round at placement and the chain order fix, which 8e41923 lacks.
GDS references are those of the top cell, and the SPEF counts are the same for both corners, whose files are identical.

.. list-table::
   :header-rows: 1

   * - figure
     - 8e41923, rebuilt
     - 265235b
   * - GDS size (bytes)
     - 173,598,772
     - 174,356,672
   * - GDS structures
     - 332
     - 335
   * - references to standard cells and macros
     - 114,054
     - 113,614
   * - references to fill and decap cells
     - 152,599
     - 152,242
   * - references to taps
     - 5,907
     - 5,907
   * - references to vias
     - 1,386,543
     - 1,391,135
   * - DEF components
     - 272,560
     - 271,763
   * - DEF nets, and nets with routed wire
     - 117,825 and 117,102
     - 117,386 and 116,663
   * - SPEF size, each corner (bytes)
     - 226,144,447
     - 226,623,522
   * - ``*D_NET``, ``*CAP`` and ``*RES`` sections, each
     - 117,247
     - 116,808
   * - capacitance and resistance entries
     - 4,873,544 and 1,502,017
     - 4,886,341 and 1,504,035

Signal wire segments and vias of the final DEF, by layer:

.. list-table::
   :header-rows: 1

   * - layer
     - wires, rebuilt
     - wires, 265235b
     - vias to the layer above, rebuilt
     - vias to the layer above, 265235b
   * - M1
     -
     -
     - 409,350
     - 408,611
   * - M2
     - 528,441
     - 528,064
     - 516,750
     - 516,145
   * - M3
     - 420,620
     - 420,462
     - 184,560
     - 185,029
   * - M4
     - 182,980
     - 184,387
     - 117,525
     - 119,542
   * - M5
     - 161,765
     - 165,022
     - 64,091
     - 65,585
   * - M6
     - 50,842
     - 52,761
     - 31,137
     - 33,093
   * - M7
     - 16,399
     - 17,555
     -
     -

The power grid is the same in both, with 17,336 wire segments and 63,130 vias.

Causes outside the flow
-----------------------

The final stage and the GDS merge were run again with their outputs on a file system too small to hold them.
The final stage stopped with a write error at the first SPEF and left no SPEF, because each SPEF is written under a temporary name and renamed once complete.
A final stage killed during the SPEF write likewise left only the temporary file.
A full disk or a run that stopped early therefore cannot leave a short SPEF under its own name.
The GDS merge behaves differently.
It stopped with an error but left a cut-off GDS of 163 MB that does not read back, and the next ``make gds`` took it as current and ended without an error.

.. code-block:: text

   ERROR: RuntimeError: Write error on file: .../final//kahala_sched.gds (errno=28), writing layer 30/0, writing cell 'kahala_sched' in Layout.write
   make: *** [Makefile:169: .../final/kahala_sched.gds] Error 1

The disk that held the build folders is now 31% full, and its state during the run can no longer be checked.
The kernel log since the machine started, before the run, shows no process killed for memory.
The cause therefore lies outside the flow's own steps, and nothing is left to show what it was.

Fix
---

No flow change explains the short files, but the flow kept a target whose recipe had failed.
The Makefile now sets ``.DELETE_ON_ERROR``.
A failed GDS merge then deletes its cut-off GDS, a final stage that fails after writing its DEF deletes that DEF, and the next make runs the step again.
With the same small file system, make now reports ``Deleting file '.../final/kahala_sched.gds'`` and the second ``make gds`` runs the merge again.

Not checked: the files of the original run, which are gone, and sign-off on the rebuilt layout, which was not run.
