Cieza-IFU integration notes
===========================

Cieza-IFU is the controller's instruction fetch unit, delivered as one hard
block, ``cieza_ifu``. It sits between decode and execute to the north and the
load-store and bus unit to the south. Its outline was fixed at RTL freeze at
a die of 4,720.52 by 1,196.80 um (core 4,700.28 by 1,175.04 um), which is
the size that the abstract gives. The block routes its signals on met1 to
met4 and its power straps on met4 and met5, so chip wiring must not cross it.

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
     - 442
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
348 ``dec_`` pins share the other five north channels, each pin over the
channel nearest the queue storage behind it, so their order follows the
placement and is given by the abstract. The 125 ``m_axi_`` pins stand over
the south channel nearest the middle of the edge, and the west and east pins
are level with the spine. Decode and execute should place their own registers
for these ports close to the block's north edge, because the port budgets
below assume short chip-level wires.

The pin counts include ``dec_fault``, which the RTL gained after the layout
of the RTL freeze. That layout and its abstract lack the pin, so the outline
must be frozen again with it, and the abstract of the next routed layout
will place it.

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
     - asynchronous to ``clk``, at more than a third and less than three
       times its frequency

The bound comes from the clear after a reset. The side that was not reset,
or of two that were the one that has already seen the other's clear, ends
its clear at the fifth edge of its own clock after the other domain's reset
is released. The other side's synchronizer of that clear is held in reset
until the release, so it must take an edge of its own clock before the clear
ends. This fails once one period of the slower clock exceeds four of the
faster, and the limit of a third keeps one cycle of the faster clock in
hand.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The chip's clock tree must treat ``clk`` and ``axi_clk`` as sinks that are
already this late, and balance its other sinks to the block's registers. The
Liberty views carry the figures as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on each clock pin. The minimum is the earliest
register and the maximum the latest clock sink, memories included. The mean
is the one that the port budgets count from, midway between early and late
arrival over the registers, and it is printed beside each view
(``cieza_ifu_CORNER.clock.rpt``). The table gives the figures of layout L25, the base of this
release (RTL ``d3b79b9``), at an ideal edge on the clock pin, from ``make
views``.

.. list-table:: Clock insertion delay, layout L25 (ns)
   :header-rows: 1

   * - Corner
     - ``clk`` mean
     - ``clk`` registers, earliest to latest
     - ``axi_clk`` mean
   * - ss, 1.60 V, 100 C
     - 4.001
     - 3.730 to 4.234
     - 4.550
   * - tt, 1.80 V, 25 C
     - 2.222
     - 2.075 to 2.361
     - 2.605
   * - ff, 1.95 V, -40 C
     - 1.473
     - 1.374 to 1.578
     - 1.740

Both clocks come through trees of the block's own design (*Cieza-IFU plan*,
Clocks), and ``axi_clk`` is padded by delay cells ahead of its trunk to
reach its registers with ``clk``. The padding is balanced on placed and
globally routed wires, and in the views it overshoots, so ``axi_clk``
arrives 0.55 ns after ``clk`` at ss (0.38 ns at tt, 0.27 ns at ff). The
chip balances each tree to its own figure. The crossings between the two
clocks take any phase. On the layout of the
RTL freeze the sign-off run read the trees 10 to 20% longer than the views,
and the chip should keep that difference as margin on the port paths until
it is explained: on inputs for hold at ff, on outputs for setup at ss.

Skew at the port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers that launch or capture the port paths are spread around the
mean arrival as follows, on layout L25. They are the registers in the
fan-out of each group's inputs and the fan-in of its outputs.

.. list-table:: Largest offset from the mean arrival (ns)
   :header-rows: 1

   * - Ports
     - Clock
     - Registers
     - ss
     - tt
     - ff
   * - ``dec_*``
     - ``clk``
     - 530
     - 0.249
     - 0.139
     - 0.106
   * - ``ex_*``
     - ``clk``
     - 528
     - 0.252
     - 0.125
     - 0.079
   * - ``m_axi_*``
     - ``axi_clk``
     - 309
     - 0.033
     - 0.020
     - 0.010
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 14
     - 0.267
     - 0.137
     - 0.081

The offset is largest at the queue, packet and F2 registers such as
``gen_thread[2].u_queue.iq_head[4]``, ``u_memory.packet_pc[10]`` and
``u_lookup.f2_data[128]`` at ss, and at the decode output registers at tt
and ff.

Port budgets
~~~~~~~~~~~~

The block was built and timed for these external delays, taken from
``constraints/interface.sdc``. Each counts from the mean arrival of the
port's clock at the block's registers, so a chip that balances its tree to
the views gives the block's neighbours the same clock edge. The minimum
external delay of every input and output is 0 ns, every input is driven by a
``sky130_fd_sc_hd__buf_2`` and every output drives 20 fF.

.. list-table:: External delays
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
     - Left to the block (ns)
   * - ``dec_*`` outputs, ``dec_ready``
     - ``clk``
     - 3.8
     - 3.8
     - 5.526
   * - ``ex_*``
     - ``clk``
     - 5.2
     -
     - 4.126
   * - ``rst_n``
     - ``clk``
     - 2.9
     -
     - 6.426
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 4.0
     - 4.0
     - 5.326
   * - ``m_axi_*``
     - ``axi_clk``
     - 5.8
     - 5.8
     - 6.635
   * - ``axi_rst_n``
     - ``axi_clk``
     - 3.8
     -
     - 8.635
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``axi_clk``
     - 4.0
     - 4.0
     - 8.435

The last column is the functional period less the external delay and the
setup uncertainty (0.289 ns on ``clk``, 0.385 ns on ``axi_clk``). Each reset
also reaches the other domain's reset bridge, and that path is bounded at
one ``clk`` period from the pin: 9.615 ns in ``func`` and 40 ns in
``shift``, where both clocks run at 40 ns and both resets are held
inactive. ``scan_en`` and ``test_mode`` are constants
in each mode and have no budget at sign-off. The layout's own constraints
give them 2.0 ns and bound every path from them at 38.8 ns, the shift period
less its uncertainty.

Resets
------

Each domain has its own active-low reset, and the chip's reset controller
must:

* assert ``rst_n`` and ``axi_rst_n`` asynchronously and release each
  synchronously to its own clock, within the input delay above after the
  clock edge (2.9 ns for ``rst_n``, 3.8 ns for ``axi_rst_n``)
* reset the AXI fabric's side of the read port with ``axi_rst_n``, as AXI4
  requires of ARESETn, so that no beat of an earlier burst arrives after
  release
* hold both resets inactive while the scan chains shift

With the two clocks in the ratio that the clock table gives, either reset
may be asserted alone, at any time and for any length, and no order between
them is needed. While a reset is low, no port behind it takes or offers a
transfer. After ``rst_n`` is released each thread is stopped until execute
resteers it, and execute may send packets from the first cycle. The block then clears its tags, target-address cache and branch
counters, in 1,024 cycles, during which all fetches miss and refills wait.

.. list-table:: One domain in reset
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - While it is low
     - Until it is released
   * - ``rst_n`` alone
     - ``dec_valid``, ``dec_fault`` and ``dec_br_valid`` are 0 and ``ex_``
       packets are ignored. The AXI side keeps a request that it already
       presents until ``m_axi_arready``, because AXI4 forbids withdrawing
       it. From a few ``axi_clk`` edges after ``rst_n`` falls, it takes and
       drops every beat of its outstanding bursts with ``m_axi_rready``
       high.
     - No new AXI request is issued, apart from one made just before the
       fall, which can still appear at the first three edges of ``axi_clk``
       after it and whose beats are dropped. A resteer in the first cycle
       after the release is taken.
   * - ``axi_rst_n`` alone
     - ``m_axi_arvalid`` and ``m_axi_rready`` are 0. The refill in progress
       is abandoned and its line is left invalid, and the other threads keep
       fetching on hits.
     - The waiting thread requests the line again after the release. A
       fetch in the first cycle after it behaves as any other.

Each reset reaches the other domain through a bridge, which catches a pulse
of any length and passes it on in step with that domain's clock. That side
of both crossing FIFOs is then cleared synchronously, and neither side runs
again before it has seen the other side cleared since its own reset. A reset
of one domain therefore leaves no stale pointer, and apart from the bridge's
first two flops it clears no register of the other domain in the middle of
that register's cycle. The exact behavior, fault groups included, is in the
*Cieza-IFU interface* (Resets).

Power
-----

The block has one supply and one ground, ``VPWR`` and ``VGND``, which feed
the cells and the 13 memories alike. Its grid runs met4 straps north to
south and met5 straps east to west, and the block has no ring of its own. It
is fed where the straps meet the block edge, as the plan intends. The
abstract gives each strap end as a supply pin.

.. list-table:: Supply pins in the abstract of the layout of the RTL freeze
   :header-rows: 1

   * - Rail
     - met5, west edge
     - met5, east edge
     - met4, north edge
     - met4, south edge
   * - ``VPWR``
     - 43
     - 43
     - 86
     - 10
   * - ``VGND``
     - 43
     - 43
     - 86
     - 85

The met5 straps are 1.6 um wide on a 27.2 um pitch, and their ends are the
feeds that matter. The chip's grid must reach every met5 strap end on both
short edges, since the block's IR figure assumes these feeds and no others. The
met4 ends on the long edges, between the decode, execute and AXI pins, may
be joined as well, which can only lower the drop.

The static IR-drop limit is 3% of the supply per rail, at a cell, counting
each memory at 5 mW (full read rate). The drop inside the block and the drop
in the chip's grid up to the block edge add, so the limit is split between
the two levels. The *Cieza-IFU plan* gives the block 2% and leaves 1% to the
chip. On layout L25, fed over the 86 met5 pins of each rail and nothing
else, the release's sign-off run measured 1.36% on ``VPWR`` (24.5 mV) and
1.31% on ``VGND`` (23.6 mV), against 1.34% and 1.31% on layout L21. The
block stays within its share, and the chip keeps its 1%.
The same run puts the block at 230.1 mW on the workload at tt, 134.8 mW of it in the memories (their views'
clock-pin energy, 69.8 mW, and the 5 mW that the limits add for each), an
estimate because the memories have typical views only.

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

The design is full scan with the 8 chains that ``scan_chains`` in
``flow/settings.tcl`` lists by clock. Each chain stays in one clock domain
and has no lockup latch, and none ends on a synchronizer's first stage. The
chains are stitched by location after placement, so their order comes from
the routed netlist, and ``make views`` traces them in the routed database
into ``cieza_ifu.scan.rpt``. On the layout of the RTL freeze they hold every
one of the 15,426 registers:

.. list-table:: Scan chains of the layout of the RTL freeze
   :header-rows: 1

   * - Chain
     - Clock
     - Registers
     - Inverters on the chain
   * - 0
     - ``clk``
     - 2,158
     - 52
   * - 1
     - ``clk``
     - 2,157
     - 16
   * - 2
     - ``clk``
     - 2,157
     - 76
   * - 3
     - ``clk``
     - 2,157
     - 132
   * - 4
     - ``clk``
     - 2,156
     - 128
   * - 5
     - ``clk``
     - 2,157
     - 34
   * - 6
     - ``clk``
     - 2,161
     - 8
   * - 7
     - ``axi_clk``
     - 323
     - 4

The inverters are those that repair put between registers. Each chain has
an even number of them, so a chain passes its data through unchanged end to
end, but the pattern tool must take the value at each register from the
netlist.

The shift mode is ``constraints/cieza_ifu_shift.sdc``. A load or unload goes
as follows:

#. Hold ``rst_n`` and ``axi_rst_n`` high, and set ``test_mode`` and
   ``scan_en`` to 1.
#. Shift with both clocks at 25 MHz (40 ns) or slower. Chains 0 to 6 take
   2,161 ``clk`` edges, the longest chain, and chain 7 takes 323
   ``axi_clk`` edges, so the tester pads the shorter chains.
#. Set ``scan_en`` to 0 for capture, with ``test_mode`` still 1 so that the
   clock gates stay open.

Scan data is timed against 4.0 ns of external delay on each side, on the
chain's own clock. ``scan_en`` and ``test_mode`` change only between
shifting and capture, and every path from them has a shift period less its
uncertainty (38.8 ns). Capture has no sign-off mode of its own. The layout's
constraints leave ``scan_en`` and ``test_mode`` free, so repair timed the
capture paths at the functional periods, but sign-off judges only ``func``
and ``shift``.

Hand-off views
--------------

``make views`` writes the views of the base revision from the routed
database ``$(LAYOUT)/final.odb`` into ``$(LAYOUT)/views/`` (``VIEWS_DIR``),
and those of each ECO revision whose routed database exists. Each step runs
in a layout-tool session of its own, from the scripts in ``scripts/views/``,
and runs again only when the digest of its inputs changes. ``make
views-eco1`` and ``make views-eco2`` write an ECO revision's views from
``build/ecoN/layout/final.odb`` into ``build/ecoN/layout/views/``, and ``make
views-all`` first builds both ECO layouts. To write the views of a routed
layout that must stay as it is, name its folder and tell make not to remake
its database and GDS:

.. code-block:: sh

   make views LAYOUT=build/layout5 VIEWS_DIR=build/views/layout5 \
       -o build/layout5/final.odb -o build/layout5/final.gds

.. list-table:: Views of one revision
   :header-rows: 1
   :widths: 22 32 46

   * - View
     - File
     - How it is made
   * - GDS
     - ``cieza_ifu.gds``
     - copy of the layout's GDS, memories merged in (``make gds``)
   * - abstract
     - ``cieza_ifu.lef``
     - every layer that the block uses (wells, li1, met1 to met5) blocked
       over the die, signal pins, and the supply pins at the strap ends
   * - timing models
     - ``cieza_ifu_ss_100C_1v60.lib``, ``cieza_ifu_tt_025C_1v80.lib``,
       ``cieza_ifu_ff_n40C_1v95.lib``
     - one session per corner, with that corner's cell library and the
       memories' typical views, the ``func`` constraints without their
       input drivers, and that corner's SPEF
   * - netlists
     - ``cieza_ifu.v``, ``cieza_ifu.pg.v``
     - routed Verilog without fill and tap cells, and with every cell and
       its supply pins for LVS
   * - parasitics
     - ``cieza_ifu_ss_100C_1v60.spef``, ``cieza_ifu_tt_025C_1v80.spef``,
       ``cieza_ifu_ff_n40C_1v95.spef``
     - extracted with the kit's maximum, nominal and minimum rules
       (``rules.openrcx.sky130A.*.calibre``, beside the file that
       ``rcx_file`` in ``flow/settings.tcl`` names)
   * - constraints
     - ``cieza_ifu_func.sdc``, ``cieza_ifu_shift.sdc``
     - each mode's constraints as read on the routed block, with the port
       delays tied to a register nearest the mean clock arrival at all three
       corners
   * - reports
     - ``cieza_ifu.scan.rpt``, ``cieza_ifu_CORNER.clock.rpt``
     - scan chains traced in the routed database, and the clock arrival
       that the tables above quote

The timing models are written without the constraints' ``set_driving_cell``.
A driving cell on the clock pin would be counted into every arc and into the
insertion delay, and the chip would then count its own driver twice. Each
corner has a session of its own, because a session with several corners
loaded gives the fast model the slow corner's clock-to-output delays, which
hides hold misses at the chip. The models hold setup and hold checks for
every input, clock-to-output arcs with early values in the groups marked by
an ``sdf_cond``, and the insertion delay. ``scan_en`` and ``test_mode`` are
held at 0 and have no arcs, and the constant AXI outputs have none either.
The bounds on the crossings and on each reset's path into the other domain
are not in the models, which the layout tool warns of. The models'
``minimum_period`` on ``clk`` (12.50 ns at ss) follows from the block's
setup miss at ss. The worst path starts at memory read data, which is
launched at the falling edge, so its miss counts about twice in the period
(9.615 + 2 x 1.34 = 12.3 ns).

The memories have typical views only, and each arc through them carries a
10% derate. Timing figures in the views that pass through a memory are
therefore estimates.

.. list-table:: Views of the layout of the RTL freeze (``build/layout5``), 2 layout threads
   :header-rows: 1

   * - View
     - Size
     - Run time
   * - ``cieza_ifu.gds``
     - 164 MB
     - copy
   * - ``cieza_ifu.lef``
     - 0.25 MB
     - 1 s
   * - timing models, ss, tt, ff
     - 1.26, 1.42, 1.50 MB
     - 15 s, 16 s, 16 to 25 s
   * - ``cieza_ifu.v``, ``cieza_ifu.pg.v``
     - 11.1, 31.1 MB
     - 1 s
   * - SPEF, ss, tt, ff
     - 186, 179, 170 MB
     - 23 to 28 s, 22 to 24 s, 25 to 27 s
   * - ``cieza_ifu_func.sdc``, ``cieza_ifu_shift.sdc``
     - 0.25 MB each
     - 12 to 15 s, 10 to 13 s
   * - ``cieza_ifu.scan.rpt``
     - 1 KB
     - 1 s

A run of every step took about 3 minutes, and a run with nothing to redo takes 19 seconds to compare the digests. The abstract and the three timing
models are committed in ``views/``, copied there by ``make views-update``
from the base revision's views, and sign-off can compare them with the ones
that ``make views`` rebuilds. The committed copies come from the layout of
the RTL freeze and lack ``dec_fault``, so they must be updated with the next
routed layout. Netlists, SPEF and GDS are never committed.

ECO revisions
-------------

The two ECO revisions are scripts on the frozen routed database of the base
(*Cieza-IFU plan*, Later changes). ``make views-eco1`` and ``make
views-eco2`` write their views as above. Macros, pins, grid and clock tree
stay as they are, and each revision adds, resizes or moves at most 400
instances. The table gives what differs from the base, measured on layout
L25.

.. list-table:: Differences from the base revision
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - ECO 1, no-fold bit
     - ECO 2, restart in the resteer cycle
   * - ports and pins
     - unchanged
     - unchanged
   * - behavior at the ports
     - configuration operations 4 and 5 set and clear a thread's no-fold bit
       (*Cieza-IFU interface*, ECO 1 revision)
     - a resteer that hits reaches decode one cycle earlier unless a write
       of its set's tag or a push holds it a cycle (*Cieza-IFU interface*,
       ECO 2 revision)
   * - registers
     - six ``no_fold`` bits, on existing clock leaves and scan chains
     - 17 new registers without a reset, on existing clock leaves and scan
       chains
   * - instances added, resized or moved
     - 114 (113 by sign-off's count)
     - 381 (377 by sign-off's count)
   * - scan chain lengths
     - six flops more over the core chains (15,452 flops); the shift check runs on the base alone and was not run on the revision's chains in the L25 release
     - 17 flops more over the core chains (15,463 flops); the shift check was not run on the revision's chains in the L25 release
   * - timing models
     - ``make views-eco1`` on the revision's layout
     - ``make views-eco2`` on the revision's layout
   * - port 1 of the memories
     - as the base
     - reads in every cycle, so its power rises; not measured
   * - clock insertion delay
     - as the base (the tree is frozen)
     - as the base (the tree is frozen)
   * - IR drop, VPWR and VGND
     - 1.37% and 1.32% (24.7 and 23.8 mV), release sign-off run
     - 1.37% and 1.32% (24.6 and 23.7 mV), release sign-off run

Protocol obligations
--------------------

The full rules are in the *Cieza-IFU interface* (Decode port, Branch records
and folding, Execute return port). In short, decode must:

* take a transfer when it raises ``dec_ready``, and may hold it low for any
  time
* accept a transfer that holds only a branch record (``dec_valid`` = ``00``
  with ``dec_br_valid`` = 1)
* keep the order of slot 0, slot 1 and the record at ``dec_br_pos``
* accept a fault group (``dec_fault`` = 1), which ends the thread's
  instructions, and raise an instruction access fault at ``dec_pc0``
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
* resteer a thread after its fault group, with ``ex_ras`` set to the fault
  group's ``dec_ras0``, so that the return stack is restored with the fault
* send a branch update for each branch it resolves, folded or not, so that
  the predictor learns new branches and trains on correct predictions
* start each thread with a resteer, because all threads are stopped after
  ``rst_n``

The rule for unfolded returns and the spacing of lock and unlock packets are
not yet stated in the interface. Both are listed in the *Cieza-IFU design
review*.
