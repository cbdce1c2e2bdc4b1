First whole sign-off run
========================

The first whole ``signoff run`` (run ``signoff-first``) judged the layout of run ``route-d16-clean`` in both modes, from commit c28f4a2's configuration, with six cores.
Its checks ran for 1 hour 50 minutes and the run was then stopped, so the timing audits (clocks, sdc, constrained, exceptions) and the goals, faults and record checks gave no verdict; the lines below are the whole report up to that point. These items are unchecked, not passed.

.. code-block:: text

   PASS  size         2 of 2       PASS  placement    4 of 4
   PASS  design      14 of 14      PASS  grid         7 of 7
   PASS  bench       16 of 16      PASS  lvs          7 of 7
   PASS  coverage     3 of 3       PASS  macros      15 of 15
   PASS  electrical  13 of 13      PASS  corners     11 of 11
   PASS  routing      5 of 5       PASS  drc          3 of 3
   PASS  mutants      2 of 2
   ERROR rtl, structure, crossings, equiv, power, ir
         yosys exited with 1: final.v: Cannot add cell `\macro_clock_0' because a
         signal with the same name was already created
   FAIL  parasitics   937 of 117577 loaded nets have no or partial parasitics: macro_clock_0 ...
   FAIL  slack        30 of 36: hold/func/FF -0.011062 ns, scan_in[7] to
         g_bank[0].u_bank.rd_data[55]$_DFFE_PP_/SI; 36 of 42738 endpoints miss
   FAIL  gatesim      11 of 13: synth/test=one_destination fails from ones:
         PHASE reads 0000000d, expected 00000000

Most of the errors have one cause.
The clock tree stage created 40 macro clock buffers, and the scan stitch stage 897 scan enable buffers, under the same names as the nets that they drive.
The netlist reader of the equivalence, structure, crossing, power and gate-level checks refuses such a netlist, and the parasitic check could not pair those nets.
The flow now names the buffers apart (commit b8d2e75).
The layout of this run was renamed by a database edit and its final stage and GDS written again; on it the crossings check passed 7 of 7, and the structure check failed only on 145 reserved inputs that nothing reads (``ahb_htrans[0]``, ``ahb_hwdata[31:16]`` and completion bits 23 to 8), now allowed with the interface's reason.

The hold misses are port-to-register paths, where the flow read +4 ps at FF and sign-off -11 ps.
The flow had read its constraints before the parasitics, so its port budgets counted from a reference register about 13 ps late; it now re-reads them and repairs port paths with 15 ps of margin (commit 8e41923, run ``route-d16-porthold``), which has not been signed off yet.

The synthesis netlist fails one bench run from an all-ones start, where the PHASE register reads 13 against the model's 0 at the end of the one-destination run.
The RTL passes that run, as do the other eleven runs from every start; the cause has not been found.
Run again with the bench's trace, the model's last advance in that run is its 256th (phase 15, so the model expects phase 0), while the netlist ends at phase 13, so the netlist advanced three phases fewer, or thirteen more, than the port events allow; the same run from three random starts passes.

Every failing item stands in ``signoff/pending`` with its figure.
The next whole run waits for a layout built from the current flow.
