Reset distribution
==================

On the first routed layout (commit ``4cca8a0``) ``rst_n`` reached the middle
of the strip through a chain of repeaters that repair had strung along the
routes, and recovery in ``func`` failed by 0.812 ns at
``u_memory.packet_target[15]`` (58 of 1,110 endpoints). The repeaters stood
every 100 to 300 um, 0.2 to 0.27 ns each, and one chain from the reset bypass
in ``u_memory`` ran east, south and back west through 14 of them.

Structure
---------

The reset now follows the clock. In the repair stage the buffers that
synthesis put on each reset come out (``flow/repair.tcl``). ``rst_n`` then
runs from the west port through an H-tree of ``buf_16`` along the spine, the
same shape as the clock's (``flow/htree.tcl``), to 16 taps, and each reset pin
hangs on the tap of its stretch. ``axi_rst_n`` runs through a trunk of four
buffers from the east port to the middle of its 41 pins, by the AXI logic and
the core side's reset bridge. The trunks are kept from repair and routed
first, and repair buffers each tap's stretch. Release is timed as recovery
and removal at every register, and no register is added, so packets are
still taken from the first cycle after release.

The ``shift`` miss of the first layout (-0.816 ns at the core reset bridge on
``axi_clk``) came from the budget counting from ``clk``'s mean arrival, which
lay 1.8 ns after ``axi_clk``'s. With both clocks padded to one arrival (run
record *Clock tree*) the budget and the bridge's clock come from the same
time, and the constraints stay as they are.

Results
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Reset structure
     - Worst recovery at global route (ns)
     - Where
   * - L10
     - ``rst_n`` H-tree, ``axi_rst_n`` by repair
     - -2.424
     - ``axi_rst_n`` to the AXI reset bridge, through about 30 repeaters
   * - L11
     - both trees
     - -0.626
     - ``rst_n`` to ``u_memory.u_refill.op_line[21]``
   * - L14, sign-off
     - both trees
     - -0.486 (extracted), ``shift`` met
     - ``rst_n`` to ``u_memory.u_beat_fifo.u_write_pointer_sync.stage1[1]``, 119 of 1,130 endpoints

On L14 the reset H-tree's buffers drove up to 0.78 pF a stage on the routes
(the centre stage 1.3 ns, the next 1.1 ns), the same fault that the clock's
trunk had in ``clkbuf_16``.

Inverters, one a branch, on the clock layers
--------------------------------------------

Layout L15 built both reset trees of ``inv_16`` with the clock tree's new
shape, each branch starting with its own inverter, six inverters from the
port to every tap. Recovery at the global route went from -0.549 to +0.604
ns, but the extracted routes gave it back: two inner stages took 1.07 and
0.99 ns on 0.40 and 0.21 pF, against 0.36 ns placed. Their wires ran mostly
on met1 and met2 (for ``rst_tree_w_net`` 351 and 438 shapes there against
261 and 81 on met3 and met4), where the clock's branches ran on met3 and
met4. Layout L16 routes the reset trees' inner nets on the clock layers
(the global route hook), and the taps stay on the signal layers, since
repair buffers them out to their pins.

.. list-table::
   :header-rows: 1

   * - Layout
     - Reset trees
     - Recovery, global route (ns)
     - Recovery, sign-off ``func`` (ns)
     - Recovery, sign-off ``shift`` (ns)
   * - L14
     - ``buf_16``, one buffer for both halves of a level
     - -0.549
     - -0.486, 119 endpoints
     - met
   * - L15
     - ``inv_16``, one inverter a branch
     - +0.604
     - -0.293, 197 endpoints (``u_memory.packet_cidx[0]``)
     - -0.012, 2 endpoints (``axi_rst_n`` to the AXI reset bridge)
   * - L16
     - as L15, inner nets on met3 and met4
     - +0.641
     - met
     - met

Removal stays met at both corners. Below the taps repair still strings up
to six buffers out to pins in the channels (2.6 ns on L15's worst path),
which is where the remaining time goes.

