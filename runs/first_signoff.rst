First sign-off run
==================

The sign-off command ran in full on the first routed layout (commit
``979d63d``), in part on a later one (``92f8ef6``), and in full on the
layout of the RTL freeze (``3ddce34``, flow of commit ``4cca8a0``). What
each run found decided the next change, and the RTL changes below are the
last ones that these runs called for.

First routed layout
-------------------

The whole run (``--out build/signoff/full1``) was stopped during DRC, after
its other checks, once a newer layout existed. Lines from its report::

  FAIL  electrical   11 of 19 items passed
        fail slew/func/ss_100C_1v60: 59 pins over; worst u_tac_hi.u_macro/din0[27] 4.634 ns (at most 1.5)
  FAIL  slack        44 of 48 items passed
        fail recovery/func/ss_100C_1v60: -1.8935 ns, rst_n to u_decode_out.dec_slot0[12]$_DFFE_PN0P_/RESET_B
        fail setup/func/ss_100C_1v60: -1.7447 ns, u_memory.u_counter_update.merge_index[1][3] to u_fold.f3_forward_taken
        fail output_setup/func/ss_100C_1v60: -0.79408 ns, u_decode_out.dec_slot0[16] to dec_alt0[29]
  FAIL  antenna      0 of 1 items passed
        note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of sky130_sram_...
  FAIL  lvs          1 of 3 items passed
        fail gds/cells: 14 cells differ between the GDS and the database
  FAIL  clocks       14 of 16 items passed
        fail slew/func/tt_025C_1v80: 287.61 ps (at most 150), u_lookup.lru[93]/CLK; 23 of 15366 pins over
  FAIL  routing      4 of 6 items passed
        error rules: [ERROR DRT-0416] Term dec_alt0[0] contains offgrid pin shape.
  PASS  lock, design, size, bench, coverage, structure, grid, macros, crossings,
        placement, equiv, parasitics, corners, mutants, rtl, gatesim,
        exceptions, constrained, sdc, power, ir

.. list-table:: What followed
   :header-rows: 1

   * - Miss
     - Cause
     - Change
   * - ``output_setup`` at ``dec_alt0``
     - the alternate-address adder stood between the output register and
       the pin
     - RTL ``6e4eb4c``: the adder feeds the output register
   * - ``lvs gds/cells``
     - the GDS merge read the memory LEFs by a path relative to the DEF's
       folder and placed all 13 memories without their size
     - ``5f73108``: full paths
   * - ``routing`` off-grid pins, one short
     - decode pins moved after the first placement reached past the die
       edge, and one landed on ``dec_ready``
     - ``83195ad`` and ``6243a35``: pins against the die edge, ``dec_ready``
       moved with them
   * - antenna check blind to the memory inputs
     - the configuration named the kit's LEFs, without gate areas
     - ``6243a35``: the layout's copies, with gate areas
   * - 13 antenna nets
     - routes after the antenna repair
     - ``92f8ef6``: antenna pass after the repair that follows routing

Layout of commit 92f8ef6
------------------------

``--only slack,electrical,clocks,antenna,routing`` on that layout: routing
(no router violation, no open, no short) and antenna passed. Lines::

  FAIL  slack        45 of 48 items passed
        fail recovery/func/ss_100C_1v60: -1.0271 ns, rst_n to u_decode_out.dec_slot0[3]$_DFFE_PN0P_/RESET_B; 233 of 1412 endpoints miss
        fail setup/func/ss_100C_1v60: -0.97543 ns, ex_thread[1] to u_fetch.fetch_pc[78]$_DFFE_PN0P_/D; 489 of 33518 endpoints miss
        fail recovery/shift/ss_100C_1v60: -0.55404 ns, rst_n to u_memory.u_core_reset_bridge.seen_rst_n$_DFF_PN0_/RESET_B
  FAIL  clocks       14 of 16 items passed
        fail slew/func/tt_025C_1v80: 1145.6 ps (at most 150), gen_thread[5].u_queue.records[98]$_DFF_P_/CLK; 9245 of 15426 pins over
  FAIL  electrical   13 of 19 items passed
        fail slew/func/ss_100C_1v60: 204 pins over; worst u_tag_w1.u_macro/addr0[2] 3.209 ns (at most 1.5)

.. list-table:: What followed
   :header-rows: 1

   * - Miss
     - Cause
     - Change
   * - recovery at the decode output registers
     - the reset reached their 302 flops through a chain of about 30
       buffers across the strip
     - RTL ``3ddce34``: the slot and record registers lose their reset,
       since the port defines them only while valid
   * - clock slew
     - with the tree on the port nets alone, each clock-gate copy drove
       its flops directly
     - ``4cca8a0``: the tree reaches through the gates again, and each
       memory clock pin has its own buffer
   * - 204 slew misses
     - the flow extracted with the platform's rules and found 2
     - ``3ddce34``: the kit's worst-case rules, as sign-off uses at the slow
       corner

Layout of the RTL freeze
------------------------

The whole run (``--out build/signoff/full5``, with
``-D layout_def=build/layout5/final.def``) took 62 minutes, 58 of them in DRC. The flow's
own report on this layout gave -1.255 ns of slow setup slack (TNS -223 ns)
and +0.039 ns of hold, no router violation and no antenna fault. Lines of the
sign-off report::

  PASS  lock, design, size, bench, coverage, structure, grid, crossings,
        macros, equiv, placement, mutants, antenna, parasitics, corners,
        rtl, gatesim, exceptions, constrained, sdc, power, routing, ir, lvs
  FAIL  electrical   9 of 19 items passed
        fail slew/func/ss_100C_1v60: 74 pins over; worst u_tac_hi.u_macro/din0[23] 3.668 ns (at most 1.5)
        fail capacitance/func/ss_100C_1v60: 17 pins over; worst input20138/X 406.3 fF (at most 198.7)
  FAIL  slack        45 of 48 items passed
        fail recovery/func/ss_100C_1v60: -0.81211 ns, rst_n to u_memory.packet_target[15]$_DFF_PN0_/RESET_B; 58 of 1110 endpoints miss
        fail setup/func/ss_100C_1v60: -1.3445 ns, u_tag_w1.u_macro/dout0[13] to u_memory.u_refill.lock_wants_slot$_DFF_PN0_/D; 711 of 33668 endpoints miss
        fail recovery/shift/ss_100C_1v60: -0.81622 ns, rst_n to u_memory.u_core_reset_bridge.seen_rst_n$_DFF_PN0_/RESET_B
  FAIL  clocks       14 of 16 items passed
        fail slew/func/tt_025C_1v80: 418.83 ps (at most 150), u_lookup.f2_data[228]$_DFF_P_/CLK; 16 of 15426 pins over
  PASS  ir           2 of 2 items passed
        VPWR 1.26% (22.7 mV), VGND 1.21% (21.8 mV), fed over the 86 met5 pins of each rail
  PASS  drc          3 of 3 items passed
        ran 236 KLayout rules; 0 markers (the memories' insides are the kit's black boxes)

A second whole run with ``--record`` on the same layout (``--out
build/signoff/rec5``) gave the same items and ended::

  SIGNOFF OPEN cieza_ifu (not signed off): 26 passed; open: slack, clocks, electrical

and wrote the 16 main figures to ``runs/signoff.csv``, which the record check
compares later runs with.

Hold passes at every corner in both modes, and so do setup in ``shift``,
the port budgets, the crossings, LVS and the router's own checker. The
misses stand in ``signoff/pending``. Compared with the first routed layout,
setup went from -1.745 to -1.345 ns, recovery from -1.894 to -0.812 ns, clock
slew from 23 to 16 pins over, and the antenna and LVS checks now pass.

Not reached in this session: the causes of the 16 slow clock pins, repeaters
for the routes along the bands, and a reset tree in place of the repeater
chain.
