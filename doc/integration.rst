Cieza-IFU integration notes
===========================

Cieza-IFU is the controller's instruction fetch unit, delivered as one hard
block, ``cieza_ifu``. It sits between decode and execute to the north and the
load-store and bus unit to the south, and its core is planned at 4,690 by
1,173 um. The outline is fixed at RTL freeze, and the LEF view carries the
final figure. The block routes its signals on met1 to met4 and its power
straps on met4 and met5, so chip wiring must not cross it.

The port list and the protocols are in the *Cieza-IFU interface*. These notes
cover what the chip must provide and what it receives.

Edges and pins
--------------

.. list-table::
   :header-rows: 1
   :widths: 10 60 10

   * - Edge
     - Ports
     - Pins
   * - north
     - ``dec_*`` (decode port, including ``dec_ready``) and ``ex_*``
       (execute return port)
     - 441
   * - south
     - ``m_axi_*`` (AXI4 read port)
     - 125
   * - west
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - 12
   * - east
     - ``axi_clk``, ``axi_rst_n``, ``scan_out[7:0]``
     - 10

The memory rows stand about 20 um inside the north and south edges, so pins
sit only over the channels between the memories. The 94 ``ex_`` pins are
grouped above the block's execute channel, near x = 2,041 to 2,141 um from
the west edge, because they feed the fetch address mux directly below. The
347 ``dec_`` pins share the other five north channels, each pin over the
channel nearest the queue storage behind it, so their order follows the
placement and is given by the abstract. The 125 ``m_axi_`` pins stand over
the south channel nearest the middle of the edge, and the west and east pins
are level with the spine. Decode and execute should place their own registers
for these ports close to the block's north edge, because the port budgets
below assume short chip-level wires.

Clocks and port timing
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Relation
   * - ``clk``
     - 104 MHz (9.615 ns)
     - 25 MHz (40 ns)
     - core clock of decode and execute
   * - ``axi_clk``
     - 78 MHz (12.82 ns)
     - 25 MHz (40 ns)
     - asynchronous to ``clk``

The block's clock insertion delay is in its Liberty views, so that the chip
clock tree can be balanced to the ``clk`` and ``axi_clk`` pins. The external
delays that the block was built for are as follows. Decode's outputs and
inputs take 3.8 ns outside the block. Execute's packet arrives 5.2 ns after
the ``clk`` edge, from execute's far side. AXI4 signals take 5.8 ns outside
the block on ``axi_clk``. All inputs have a minimum external delay of 0 ns.

Resets
------

Each domain has its own active-low reset, and the chip's reset controller
must:

* assert ``rst_n`` and ``axi_rst_n`` asynchronously and release each
  synchronously to its own clock, no later than half a period after the edge
  at the block's pin (4.8 ns for ``rst_n``, 6.4 ns for ``axi_rst_n``)
* reset the AXI fabric's side of the read port with ``axi_rst_n``, as AXI4
  requires of ARESETn, so that no beat of an earlier burst arrives after
  release
* hold both resets inactive while the scan chains shift

Either reset may be asserted alone, at any time and for any length, and no
order between them is needed. After ``rst_n`` is released each thread is
stopped until execute resteers it, and execute may send packets from the
first cycle. The block then clears its tags and target-address cache for 512
cycles, during which all fetches miss and refills wait. A core reset alone
lets an AXI request that is already presented complete and drops its beats,
and an AXI reset alone abandons the refill in progress while the threads keep
fetching on hits. The exact behavior is in the *Cieza-IFU interface*
(Resets).

Power
-----

The block has one supply and one ground, which feed the cells and the 13
memories alike. Its grid runs met4 straps north to south and met5 straps east
to west, and the straps end at the block edge: met5 on the west and east
edges, met4 on the north and south edges where the channels and the 20 um
bands beside the memory rows reach them. The chip's grid must connect to each strap end, because the block has no
ring of its own.

The static IR-drop limit is 3% of the supply per rail, at a cell, counting
each memory at 5 mW (full read rate). The drop inside the block and the drop
in the chip's grid up to the block edge add, so the limit is split between
the two levels. The *Cieza-IFU plan* gives the block 2% and leaves 1% to the
chip. The block's figure comes from its sign-off run's IR report and is
delivered with the views. The block's total power comes from the workload's
activity and is in the run records.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Shift mode
   * - ``scan_en``
     - 0
     - 1
   * - ``test_mode``
     - 0
     - 1, which also opens the clock gates
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - unused
     - chains 0 to 6, shifted by ``clk``
   * - ``scan_in[7]``, ``scan_out[7]``
     - unused
     - chain 7, shifted by ``axi_clk``

Both clocks shift at 25 MHz. Each chain stays in one clock domain and has no
lockup latch. The chains are stitched in the layout, and the netlist view
holds their order and lengths.

Hand-off views
--------------

These views come from the routed database, for the base revision and for
each ECO revision. The block is not routed yet: today the Makefile writes the
placed netlist and has the GDS merge (``make gds``) ready for the routed
database, and the SDC files stand in ``constraints/``. The targets for LEF,
Liberty and SPEF follow with the first routed layout.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - full layout, memories merged in
   * - LEF
     - outline, pins, obstructions on met1 to met4, strap ends on met4 and
       met5
   * - Liberty
     - timing model of the ports, one file per sign-off corner (ss, 1.60 V,
       100 C for setup, and the fast corner for hold)
   * - netlist
     - routed gate-level Verilog with scan chains stitched
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - the block's constraints for the ``func`` and ``shift`` modes

The memories have typical views only, and each arc through them carries a
10% derate. Timing figures in the Liberty views that pass through a memory
are therefore estimates.

Protocol obligations
--------------------

The full rules are in the *Cieza-IFU interface* (Decode port, Branch records
and folding, Execute return port). In short, decode must:

* take a transfer when it raises ``dec_ready``, and may hold it low for any
  time
* accept a transfer that holds only a branch record (``dec_valid`` = ``00``
  with ``dec_br_valid`` = 1)
* keep the order of slot 0, slot 1 and the record at ``dec_br_pos``
* pass each instruction's and each record's restore state (history,
  return-stack pointer, counter index, hit) on to execute

Execute must:

* send at most one packet per cycle, knowing that the port has no ready and
  ignores packets while ``rst_n`` is low
* treat each branch record as a branch instruction, which means checking
  its condition, writing ``rd`` of a folded ``jal`` or ``jalr`` with its
  PC + 4, and resteering whenever the real next address differs from
  ``dec_br_target``
* return with each resteer the restore state that the unit tagged on the
  branch, with ``ex_ras_push`` set after a call that was not folded
* after a return that was not folded, resteer with ``ex_ras`` one less than
  its ``dec_ras``, because only folded returns pop the stack in fetch
* send a branch update for each branch it resolves, folded or not, so that
  the predictor learns new branches and trains on correct predictions
* start each thread with a resteer, because all threads are stopped after
  ``rst_n``

The rule for unfolded returns and the spacing of lock and unlock packets are
not yet stated in the interface. Both are listed in the *Cieza-IFU design
review*.
