Logic checks on the stitched layout
===================================

The sign-off command's size, structure, crossings and gate-level simulation
checks ran on the run H layout after scan stitching and the clock trees
(commit ``3e3f59f``, the database's DEF given as the layout by
``-D layout_def``), with ``--only gatesim,size,structure,crossings``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time (s)
   * - size
     - pass, 58,602 synthesized cells against 150,000
     - 15
   * - structure
     - pass, 7 of 7 items, with 26 constant AXI outputs and 2 unread inputs
       listed with their reasons
     - 46
   * - crossings
     - pass, 7 of 7 items: Gray pointers, the two reset bridges and the two
       FIFOs' words
     - 98
   * - gatesim
     - pass, 24 of 24 items: every bench run on the synthesized and the
       stitched netlist from three random starts and from all ones
     - 369

The equivalence checks ran the same way (``--only equiv,rtl``): equiv
passed 6 of 6 items in 82 s and rtl 6 of 6 in 111 s, with scan held off (``scan_en`` and ``test_mode`` at 0) and the scan
outputs not compared, as the configuration's inserted-scan entry states.

On the placed netlist before stitching, structure had failed on the scan
ports (8 constant ``scan_out`` bits and 8 unread ``scan_in`` bits), which the
stitching connects. The shift mode was not searched for crossings, because it
only shifts the chains.

Clock gate enables on layout L21
--------------------------------

CI's equivalence check of the routed netlist of layout L21 (commit
``1876474``) ended inconclusive, where the same check had proved L16 and
L19:

.. code-block:: text

   diagnosis: registers without partner (clock gates): candidate gen_thread[0].u_queue.gen_entry[0].u_clock_gate.u_gate_33_8_0, ... and 252 more
   diagnosis: 3745 registers have no partner
   Verdict: INCONCLUSIVE (exit 2): unmatched-registers

The check pairs the copies of a clock gate with their gate only while every
copy takes its enable from the gate's own source, through buffers and
inverters. In L21 the setup repair of the clock tree stage had rebuilt the
enable of ``gen_thread[1].u_queue.gen_entry[9]`` into a second cone
(``remap26768``), which fed the gate and 23 of its copies, while two copies
kept the old one (``_35315_``). The two functions are equal, but the
copies no longer pair. Moving those two copies' enable pins by hand to the
net of their nearest sibling made the check prove the netlist equal to the
RTL.

Two fixes were tried. A buffer that repair may not touch at each gate's
enable (layout L22) kept every enable whole and the check passed, but the
layout moved elsewhere, with one slew miss (1.579 ns), five clock pins at
150.48 ps and setup at -1.399 ns in sign-off's quick run, so it was
dropped. A stage after the routed repair (``flow/enables.tcl``) now finds
each copy whose enable source differs from its gate's, moves it to the
enable net of its nearest sibling that shares the gate's source, and routes
the touched nets again. On L21 it moved the two copies, the router and
antenna checks found nothing, and the check proved the netlist equal
(EQUIVALENT, exit 0). Sign-off's slack, electrical, clocks, routing and
antenna checks on the result (``build/signoff/L21m``) gave the same figures
as before the stage. The stage's first version took ``bufbuf`` cells for
logic and moved 13 more copies of another gate, and it now walks through
every buffer and inverter of the library.
