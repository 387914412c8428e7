Clock tree
==========

The first routed layout (commit ``4cca8a0``) clocked ``clk`` through the tree
builder's stock tree, which reached through the clock gates and copied each
gate for every 200 um of its flops. At the slow corner the registers saw the
clock 5.47 ns after the west port with 0.57 ns of skew (clock report, placed
wires), through 7,175 clock buffers, the memories' clock pins came after the
register mean, and ``axi_clk`` reached its registers 1.8 ns before ``clk``
reached its own. The worst setup path lost up to 0.8 ns to the tree, and the
reset crossing in ``shift`` failed by 0.816 ns because its budget counts from
the core clock's mean arrival.

Structure
---------

We now build the top of the tree ourselves (``flow/htree.tcl``,
``flow/cts.tcl``). A trunk of inverters runs from the west port along the
middle of the spine to the centre of the strip, and an H-tree of inverters
carries the clock from there to 16 taps, one for every 294 um of the strip.
Every tap is the same number of stages and the same wire length from the
centre. Each register hangs on the tap of its stretch, each memory clock pin
on the tap below or above it, and each clock gate is copied for every
75 um square that holds its registers, at most 16 registers a copy, so that a
copy drives its registers without a tree of its own. The copies hang on the
taps beside the free registers, and the tree builder works only below the
taps, balancing each copy's delay against the free registers. A tap whose
tree comes out earlier than the latest waits behind delay cells. This is done
on placed wires after the tree is built and again on the global route.
``axi_clk`` gets a trunk of its own from the east port to the middle of its
registers, padded to the core clock's arrival, so that both clocks reach their
registers together and the reset crossings count from one arrival.

Attempts
--------

The structure was tried on the placement of the frozen layout (the clock tree
stage alone, slow corner, placed wires, clock report), so that only the tree
changed between rows.

.. list-table::
   :header-rows: 1

   * - Tree
     - ``clk`` mean (ns)
     - Skew (ns)
     - Worst setup after the tree (ns)
     - What we learned
   * - stock, gate copies per 200 um
     - 5.47
     - 0.57
     - -1.413
     - the starting point
   * - H-tree of ``clkbuf_16``, 16 taps, copies per tap
     - 6.36
     - 2.17
     - -1.41
     - a ``clkbuf_16`` takes 0.45 to 0.5 ns a stage at ss
   * - H-tree of ``clkinv_16``
     - 4.79
     - 1.07
     - -0.83
     - taps at 2.97 ns, but taps with more registers get deeper trees
   * - inverters, taps padded, memories on the taps, ``axi_clk`` padded
     - 5.02
     - 0.37
     - -0.563
     - gated and free registers within 0.1 ns in every tap
   * - copies per tap stretch, trees below the copies
     - 5.28
     - 1.99
     - -0.398
     - the builder does not balance trees below listed gate nets
   * - copies per tap stretch with a leaf buffer per square
     - 5.66
     - 0.54
     - -0.513
     - one more stage, and 4,649 tracks of overflow against 3,221

The trunks first had double width and double spacing. On the global route
the centre inverter then drove 0.95 pF against 0.54 pF placed, since width
adds load and these lengths hardly feel resistance, and they keep double
spacing alone.

What failed or stays open
-------------------------

The bounds that the plan now sets are not met. Each stage of the H-tree costs
0.25 to 0.55 ns at the slow corner, and 8 stages reach the taps at about
3 ns, before the tree builder's three or four levels and the gate. The
insertion delay therefore stays near 5.5 ns, against 3.5 ns. The global
route's estimate put the clock 1.2 ns later than extraction did (6.7 ns
against 5.45 ns on layout L10), so the taps balanced on the global route are
off by the extraction's differences between trunks. On L10 the extracted
skew was 0.57 ns (registers from 5.135 to 5.700 ns), the tap means spreading
over 0.37 ns. A third balance on the extracted routes within route repair
brought the taps within 0.2 ns but left setup 0.7 ns worse after the hold
repair that followed, and it was taken out again.

On layout L14, the base of the release, sign-off read 5.80 ns of insertion
and 0.66 ns of skew on the extracted routes, 0.38 ns at the port registers,
and 117 clock pins over 150 ps at tt (worst 164.3 ps), all behind gate copies
that drive 16 registers each; a sdlclkp_4 edge at tt reaches 150 ps near
48 fF, so 12 registers a copy is the next step. The placed clock report
(``make check-clocks``) gave ``clk`` 5.14 ns mean with 0.44 ns of skew and
``axi_clk`` 4.94 ns at ss, and 2.14 and 2.00 ns at ff.

One inverter a branch (layout L15)
----------------------------------

The extracted L14 tree showed where the H-tree lost its time. The inverter
at the centre drove both halves of the first level, 672 fF, in 0.64 ns, and
its slow edge (656 ps) made the next stage take 0.70 ns. Each branch of the
H-tree now starts with its own inverter at the node it leaves, so the node's
net carries only the two inputs, and the trunk starts at the port. The
taps are six inverters from the port instead of eight. The gate copies were
cut to 12 registers each at the same time, for the clock pins' slew.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner unless stated
     - L14
     - L15
   * - latest tap, placed wires (clock tree stage)
     - 4.912 ns
     - 4.251 ns
   * - latest tap, global route estimate
     - 6.347 ns
     - 5.406 ns
   * - sign-off ``clk`` insertion, extracted routes
     - 5.80 ns
     - 4.73 ns
   * - sign-off skew
     - 0.66 ns
     - 0.48 ns
   * - sign-off skew at the port registers
     - 0.38 ns
     - 0.24 ns
   * - clock pins over 150 ps at tt
     - 117, worst 164.3 ps
     - 64, worst 174.5 ps
   * - setup after the tree (placed)
     - -1.144 ns
     - -1.026 ns

The worst clock pin's slew did not follow the copies' size: the same
register (``gen_thread[1].u_queue.records[169]``) is the worst on both
layouts. Its copy drives 11 registers over 192 um of wire, about 54 fF, where
a ``sdlclkp_4`` edge at tt reaches 150 ps near 48 fF, so the copies' squares
rather than their register count set the limit. Smaller squares were not
tried.

Layout L16 kept this tree and changed only the reset's layers and the
routed repair (run record *Reset distribution*). The routed clock report
(``make check-clocks-routed``) reads at ss:

.. code-block:: text

   ss     clk      registers   15123    4.530    4.170    4.755    0.585
   ss     clk      memories       26    4.418    4.028    4.683    0.655
   ss     clk      earliest memory pin u_data_w0_s3.u_macro/clk0, 0.503 ns before the register mean (5.2% of 9.615 ns)
   FAIL insertion_clk 4.755 ns at ss against 3.5
   FAIL skew_clk 0.727 ns at ss against 0.25

Sign-off on L16 reads 74 clock pins over 150 ps at tt, the worst 170.6 ps at
the same register. The memory clock pins hang on the taps without a gate
and come out up to 0.5 ns before the registers on the extracted routes,
though within 0.1 ns on placed wires. Layout L17 gave each memory clock pin
delay cells up to the register mean, on placed wires and again on the global
route (9 cells on the global route), but the global route estimate had them
within 0.1 ns already. Its routed setup came out worse than L16's (flow
-1.613 against -1.542 ns), and the room for ECO 2 did not improve (-1.146
against -1.084 ns), so L17 was dropped and the cells are not in the flow.
Balancing on the extracted routes, which is where the pins drift, stays to
be tried.

Layout L18 split a gate copy further whenever its estimated load passed 40
fF (the registers' clock pins at tt and 0.18 fF for each micron of a spanning
tree of their places, the figure of the L16 worst), and its routed repair
held slews to 1.35 ns for the one slew miss of L16. It added 34 copies (3,721
against 3,687), and sign-off's quick run (``--only slack,electrical,clocks``,
``build/signoff/L18a``) found no clock pin over 150 ps at tt. The rest of the
layout moved the wrong way, though:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 3 pins over; worst antload83/A 2.363 ns (at most 1.5)
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst clk_tap_delay_axi_clk_tree_trunk_net_6/X 513.8 fF (at most 330.5)
   fail recovery/shift/ss_100C_1v60: -0.87208 ns (at least 0), axi_rst_n to u_memory.u_axi_reset_bridge.seen_rst_n
   fail setup/func/ss_100C_1v60: -1.3916 ns (at least 0), gen_thread[2].u_queue.iq_count[4] to u_decode_out.source1[6]; 658 of 36291 endpoints miss

The lighter copies made the core taps' trees come out differently, and the
balancing step put its delay cells on the AXI clock's tap. The last of them
drives the whole AXI tree (514 fF), which breaks the slew and load limits and
delays the AXI registers behind the reset bridge's recovery. L16's slew miss
at ``_43966_/A1`` did not come back, and the three slew misses are all on the
AXI tree. Setup lost 0.13
ns against L16. L18 was dropped, and its flow change is not committed. A
load bound on the copies stays the right fix for the clock pins' slew, but it
needs the AXI tap to take its delay ahead of a buffer that drives the tree,
which was not tried.

Layouts L19 and L20 took L18's load bound and slew margin and moved the
AXI tap's delay cells. L19 placed each delay cell among its loads, so that
the trunk's last inverter drove the long wire. L20 kept the cells at the
driver and, where a tap needs more than 0.5 ns, put a ``clkbuf_16`` behind
them to drive the tap's loads. Quick sign-off runs (``--only
slack,electrical,clocks``, ``build/signoff/L19a`` and ``L20a``) against
L16's release figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - L16 (release)
     - L19
     - L20
   * - setup at ss, ``func``
     - -1.2591 ns, 624 endpoints
     - -1.3183 ns, 629
     - -1.4373 ns, 657
   * - recovery at ss, ``shift``
     - met
     - -0.163 ns, 2 endpoints
     - -0.092 ns, 2 endpoints
   * - slew and load misses at ss
     - 1
     - 0
     - 0
   * - clock pins over 150 ps at tt
     - 74, worst 170.6 ps
     - 0
     - 4, worst 206.0 ps
   * - ECO 2 room (flow report)
     - -1.084 ns
     - -0.478 ns
     - -0.030 ns

Both cleared the slew and load misses. In L19 the AXI tap's four cells took
3.61 ns at sign-off in ``shift`` (the first, at the far end of the trunk's
wire, 1.72 ns), where the clock tree stage had estimated 1.76 ns for them
on placed wires, so the AXI registers' mean arrival in
``shift`` came out at 6.28 ns against the core's 4.6 ns. The reset input
``axi_rst_n``, whose budget counts from that mean, then missed recovery at
the core clock's AXI reset bridge by 0.163 ns. L20 brought that to -0.092 ns
but left four clock pins at up to 206 ps, which were not examined. Setup
lost 0.06 and 0.18 ns. The room for ECO 2 grew in both, to within 0.03 ns of
zero on L20, for reasons not yet traced. Neither change went into the flow,
since each would trade the release's setup and recovery for the slew
items, and no release run was made of them. Balancing the AXI tap on the
extracted routes, and finding where L20's room for ECO 2 comes from, are the
next steps.

Delay cells ahead of the AXI trunk (layout L21)
-----------------------------------------------

The AXI clock's taps had taken their delay cells at the trunk's end, where
the last cell drove either the AXI tree (L18) or the trunk's long wire (L19).
Layout L21 keeps L18's load bound and slew margin and puts the AXI clock's
delay cells on its port net instead, ahead of the trunk's root inverter,
so each cell drives only the next one and the last drives the root's input.
The core taps keep theirs, which drive the tree builder's top buffer a few
microns away. The clock tree stage padded the AXI registers from 2.525 to
4.359 ns with 17 cells in all, and the global route's balance from 4.662 to
5.630 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - L16 (release)
     - L21
   * - setup at ss, ``func`` (sign-off)
     - -1.2591 ns, 624 endpoints, -294.1 ns in all
     - -1.3347 ns, 622 endpoints, -278.6 ns in all
   * - recovery and hold (sign-off)
     - met, hold +0.094 ns
     - met in both modes, hold +0.091 ns
   * - slew and load misses at ss (sign-off)
     - 1
     - 0
   * - clock pins over 150 ps at tt (sign-off)
     - 74, worst 170.6 ps
     - 0
   * - ``clk`` insertion and skew at ss (routed clock report)
     - 4.755 ns, 0.727 ns
     - 4.962 ns, 0.450 ns
   * - memory clock pins against the register mean
     - up to 0.503 ns early
     - up to 0.240 ns early
   * - ``axi_clk`` mean and skew at ss
     - skew 0.050 ns
     - 5.095 ns, 0.075 ns
   * - ECO 2 room (flow report)
     - -1.084 ns (counters included), +0.574 ns (F0-addressed memories)
     - +0.389 ns (F0-addressed memories)

The sign-off figures come from a run with ``--only
slack,electrical,clocks`` (``build/signoff/L21a``), and the clock figures
from ``make check-clocks-routed``. The worst setup path moved to the
decode choice (``gen_thread[0].u_queue.iq_head[1]`` to
``u_decode_out.source1[6]``). The clock's insertion grew by 0.21 ns with
the lighter gate copies, and the skew fell because the memory pins now lie
closer to the registers. Both bounds still miss. L21 went into the flow.

The room for ECO 2 had counted the counters' port 1 address, which is read
in F2 from ``u_lookup.f2_pc`` and the branch history and never carries the
revision's select. Their trunk from a register set the figure on every
layout up to L20. The report now takes the tags, data and target-address
cache alone, on which L16 leaves +0.574 ns. The estimate allows the
revision's decode and select 1.42 ns after the input delay, from its netlist
with ideal wires. On the routed ECO 2 of the release, the same path
(``ex_thread[1]`` to ``u_tac_lo.u_macro/addr1[5]``, flow's extraction,
``func`` constraints) reaches the pin 5.22 ns after the input's 9.977 ns,
through 3.78 ns of input buffers, decode and select, and misses by 1.817 ns,
so the estimate is far too kind to the revision's own cells. ECO 2 on L21
misses on this path by 1.356 ns (``ex_ras_push`` to
``u_tac_hi.u_macro/addr1[6]``, same analysis).

On L21 the insertion is 1.46 ns over the bound and the skew 0.20 ns over.
The taps arrive about 2.5 ns after the port, and the tree builder's levels and the
gate take the rest. Both bounds stay open and listed.

Per-tap spread on L21
---------------------

The extracted clock of L21 was read tap by tap (slow corner, flow
extraction, register clock pins grouped by the tap that feeds them, late
arrivals with the 5% derate). The 16 taps' means lay between 4.80 and
5.13 ns, and the registers under a single tap spread by 0.13 to 0.27 ns.
Since the spread inside one tap alone reaches the 0.25 ns bound, balancing
the taps against each other cannot meet it; the levels that the tree
builder adds below each tap and the gate copies set the rest. The latest
register's path ran through the port net (0.444 ns), six ``clkinv_16``
of the trunk to its tap (about 2.36 ns), the tap's delay cells (0.51 ns),
three levels of the tree builder (about 1.2 ns) and the gate copy
(0.41 ns).

Balance on the extracted routes (layout L23, dropped)
-----------------------------------------------------

Layout L23 added a stage after detailed routing that took the delay cells
out of the core taps and put back, swapped or added cells on the extracted
routes so that the taps' mean arrivals met at one middle. It also brought
the extraction of every routed stage to the timer through a SPEF written
and read back: before that, the routed repair had timed without wires
(worst setup -0.222 ns at its start on L21, against -1.438 ns with its
extraction read back), and the final report of one database was identical
either way.

.. list-table::
   :header-rows: 1

   * - Figure
     - L21
     - L23
     - L24 (routed stages on extraction, no balance)
   * - ``clk`` insertion and skew at ss (routed clock report)
     - 4.962 ns, 0.450 ns
     - 4.930 ns, 0.388 ns
     - not run
   * - setup at ss, ``func`` (sign-off)
     - -1.3347 ns, 622 endpoints
     - -1.5107 ns, 645 endpoints, -329 ns in all
     - -1.3373 ns, 613 endpoints, -277.5 ns in all
   * - hold (sign-off)
     - +0.091 ns
     - +0.117 ns
     - +0.092 ns

Sign-off figures come from quick runs (``--only slack,electrical,clocks``;
``build/signoff/L23a``, ``build/signoff/L24a``). The balance narrowed the
skew by 0.06 ns but cost 0.18 ns of setup (``ex_op[1]`` to
``gen_thread[0].u_queue.iq_tail[4]``): the taps moved after the setup
repair had worked on the old arrivals, and moving earlier taps later takes
time from paths that leave them. The stage was taken out again; the
extraction read-back stayed (layout L24).

Root at the port (layout L25)
-----------------------------

On L21 the trunk's root inverter ``clk_tree_root`` stood at (196.42,
582.08) um, 196 um from the ``clk`` port at (0.40, 665.38) um. The tree
stage had put it at the port; the legalization after the taps moved it to
(97, 617) um and the setup repair moved it further, since nothing held
it. The port net then carried 0.039 pF of wire from the input's driver,
0.444 ns with 0.59 ns of slew into the root, whose own stage took 0.467 ns.
Layout L25 legalizes the trunk's inverters as soon as the H-tree is built,
while the ground by the port is free, marks them firm, and keeps the
core trunk out of later repairs. The AXI trunk is marked firm only, because
its delay cells go on its port net ahead of the root afterwards.

.. list-table::
   :header-rows: 1

   * - Figure
     - L24
     - L25
   * - ``clk`` latest register or memory pin at ss (routed clock report)
     - 4.962 ns (L21; L24 not run)
     - 4.627 ns
   * - ``clk`` skew at ss, registers and memories
     - 0.450 ns (L21)
     - 0.509 ns (registers 4.123 to 4.627 ns, memories 4.118 to 4.515 ns)
   * - ``axi_clk`` skew at ss
     - 0.075 ns (L21)
     - 0.055 ns
   * - setup at ss, flow report
     - -1.438 ns, -384.3 ns in all
     - -1.229 ns, -361.8 ns in all
   * - ECO 2 room (flow report)
     - +0.391 ns
     - +0.654 ns
   * - setup at ss, ``func`` (sign-off)
     - -1.3373 ns, 613 endpoints, -277.5 ns in all
     - -1.1447 ns, 609 endpoints, -289.6 ns in all (``ex_op[0]`` to ``u_decode_out.dec_valid[1]``)
   * - hold, electrical and clock checks (sign-off)
     - +0.092 ns, pass, pass
     - +0.106 ns, pass after the routed stage's detour fix (run record *Route closure*), pass

Sign-off figures come from quick runs (``--only slack,electrical,clocks``,
``build/signoff/L24a`` and ``build/signoff/L25b``). The root now stands at
the port, and the whole clock arrives about 0.35 ns earlier: the latest pin
came 0.335 ns earlier and the earliest 0.39 ns, so the skew widened by
0.06 ns while the insertion fell. Setup gained 0.19 ns at the worst
endpoint and the room for ECO 2 (as then estimated) 0.26 ns; the gains were
not traced path by path, and the worst path moved from the decode choice
to ``ex_op[0]``. L25 went into the flow. Both clock
bounds still miss (4.627 against 3.5 ns, 0.509 against 0.25 ns).


The tree builder's settings (trials on L25's placement)
-------------------------------------------------------

On the extracted L25 tree, the latest register's clock passes the port,
six trunk inverters (2.45 ns to the tap), a tap delay cell, four levels of
the tree builder and the gate copy. The builder's levels take 0.29 to
0.55 ns each, and most of its buffers drive only one to five sinks, so we
tried to make its trees shallower. Each trial ran the clock tree stage
again on the placement of the release's L25 (commit ``cecc4e4``), with
nothing else changed, and was judged by the tap arrivals and the setup
slack that the stage reports (slow corner, placed wires). None went into
the flow.

.. list-table::
   :header-rows: 1

   * - Trial
     - Builder levels
     - Latest tap after delay cells
     - Setup after the stage
   * - L25 as released
     - 3 to 5
     - 4.072 ns
     - -0.929 ns
   * - clusters of 40 sinks within 120 um, ``clkbuf_8`` and ``clkbuf_16`` only
     - 3 to 5
     - 4.119 ns
     - -0.928 ns
   * - skew bound of 0.12 ns in place of 0.25 ns
     - 3 to 5, the same trees
     - 4.072 ns
     - -0.929 ns
   * - the layout tool's own command for evening out a standing tree, after the tap balance
     - no cell changed
     - 4.072 ns
     - -0.929 ns
   * - 32 taps in place of 16
     - stopped in the tap balance
     - n/a
     - n/a

The builder picks its levels itself, and its skew bound limits only the
skew that it spends on purpose, so neither setting reaches the levels or
the balance. The evening command left our tree as it was. With 32 taps the
end taps of the strip hold almost no registers, and the balance step
stopped on a tap without any. A shallower tree would need the levels below
the taps built by our own script, as the trunk is. The stage delays above
put even two levels and the gate near 1.2 ns below a tap at 2.45 ns, so the
3.5 ns bound stays out of reach with this trunk (*Cieza-IFU plan*,
Clocks).
