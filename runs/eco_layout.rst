ECO layout
==========

Both ECO revisions are laid out by one script, ``flow/eco/eco.tcl``, on the
routed database of the base (``make eco1-layout``, ``make eco2-layout``,
``BASE_LAYOUT`` defaulting to ``build/layout/final.odb``). This record covers
its development on the routed base of the day, a full flow run with WNS
-1.255 ns and TNS -223.114 ns at the slow corner, and three patched netlists
that we wrote for the purpose. The revisions' own netlists could only be
tried up to routing (see `The revisions' netlists`_).

How the script finds the change
-------------------------------

The script writes the base netlist from the database and hands it, with the
patched synthesis netlist, to ``flow/eco/netlist_diff.py``. Registers,
clock gates and memories are matched by name (the suffix that synthesis adds
for the flop type is dropped), ports by name. Every register, clock-gate and
memory input and every output port is then compared by its logic, simulated
on 10,240 random values of all register outputs and input ports. The values
come in blocks of different bias, so that decodes of all-zero fields and
compares of mostly equal buses are exercised too.

A structural comparison was tried first and does not work. Against the base
synthesis netlist, the patched synthesis of a 6-register change differed in
7,480 register inputs, because synthesis rebuilds logic far from the change,
and the routed database differed from its own synthesis netlist in 4,575
more through repair. By simulated values the same pair differed in exactly
the one register input that the patch changes.

For each input that differs, the logic behind it is copied from the patched
netlist, back to where a net of the base carries the same function. A net is
taken over by equal structure, by equal simulated values, or by inverted
values through a new inverter. Values that are almost always 0 or 1 do not
tell nets apart, so such nets are matched by structure alone. Where every
sink of a base buffer tree (or tree of inverter pairs) takes the same new
logic, the tree stays and only its top is reconnected. Logic left without
loads is swept, along with its antenna diodes. A random match can in
principle join the wrong net, which the equivalence check of the routed
netlist would find.

New registers become scan flops of the same drive, join the nearest clock
leaf of their clock (a leaf is a tree buffer that clocks registers and
reaches the port through buffers alone) and enter the scan chain right after
the nearest flop of that leaf. Removed registers are taken out of their
chain, whose order is otherwise kept.

Placement, repair and routing
-----------------------------

New cells go to the mean place of what they drive and read, and are
legalized with every other cell locked. Two steps keep new loads off the
base's timing:

* a new cell that reads a buffered net (reset, scan enable, repair trees)
  takes the buffer of that tree nearest to it;
* a far new load on a base net whose driver has less than 0.5 ns of setup
  slack gets the net through one buffer beside the driver, worst nets first,
  while the ECO stays within three quarters of its instance limit.

Timing is read on the global routes. Where a pin of the change misses,
repair runs with every other cell and net set untouchable: it may size new
cells and the drivers of base nets that gained or lost a pin, and buffer
those nets and new ones. Nets whose pins changed lose their wires, and the
router, antenna repair (up to three rounds, with base cells locked) and
filler placement finish the layout.

Trial revisions
---------------

The patches, each against the base's RTL:

* *no-fold bits*, a per-thread bit set by a configuration packet and ANDed
  into the F2 fold qualifier, with the packet decode registered (11 new
  registers);
* *no-fold bits, direct*, the same bits written straight from the ``ex_``
  inputs (6 new registers); laid out on top of the first, it removes 5
  registers;
* *early grant*, a resteered thread granted F0 in the resteer's own cycle
  and the address mux fed from the ``ex_`` target, which removes the
  ``u_fetch.restart`` registers.

The two no-fold layouts were run with the script at commit ``4b4e836``, from
a clean export of that commit, and a second run of each gave the same
counts and slacks. Lines printed by the script::

  eco difference: 11 registers added, 0 removed, 0 retyped, 1 register or memory inputs and 0 outputs changed, 22 cells to copy
  eco instances: 88
  routed: worst slack through changed pins, setup -0.964 ns (input20140/X), hold 0.233 ns (...)
  route violations: 0
  antenna nets: 0

  eco difference: 0 registers added, 5 removed, 0 retyped, 6 register or memory inputs and 0 outputs changed, 19 cells to copy
  eco instances: 94
  route violations: 0
  antenna nets: 0

.. list-table:: Routed timing, extracted as the base flow does
   :header-rows: 1

   * - Layout
     - Instances (added, resized, moved, removed)
     - WNS slow (ns)
     - TNS slow (ns)
     - Hold fast (ns)
     - Hold slow (ns)
     - Router DRC
     - Antenna nets
   * - base
     - n/a
     - -1.255
     - -223.114
     - 0.039
     - 0.428
     - 0
     - 0
   * - no-fold bits
     - 88 (78, 8, 2, 0)
     - -1.256
     - -264.463
     - 0.036
     - 0.419
     - 0
     - 0
   * - no-fold bits, direct, on the above
     - 94 (85, 9, 0, 39)
     - -1.254
     - -269.921
     - 0.036
     - 0.421
     - 0
     - 0

Each run took under two minutes at three threads, and ``make eco1-gds``
merged the first layout's GDS. The chain listing found every scan flop on
one of the eight chains (15,437 and 15,432 flops). The equivalence rule of
the build, run on each ``final.v`` against its patched RTL with registers
paired, passed for both layouts.

The worst paths through the change are the base's own ``ex_`` resteer
paths. ``ex_kind[0]`` to ``u_fetch.fetch_pc[123]`` went from -0.846 to
about -0.96 ns, because its input buffer gained one more load, even with
that buffer upsized. Most of the 41 ns of extra TNS lies on
``u_fetch.fetch_pc``, queue tails, counts and return-stack pointers, all
behind ``ex_kind``, ``ex_valid`` and ``ex_thread``. Before the buffer-tree
and isolation steps, new cells hung straight on the reset root gave a
removal miss of -0.821 ns at the new flops and a slew of 1.7 ns on
``~u_fetch.f2_own[4]``, and the whole-design TNS was -356 ns.

The early-grant patch changes the next address of all 180
``u_fetch.fetch_pc`` bits. The script found 452 changed inputs and 6
removed registers, copied 1,659 cells and stopped at the limit before
routing, as it should::

  the ECO changes 2432 instances, more than 400

The revisions' netlists
-----------------------

The revisions' netlists (``build/eco1/synth``, ``build/eco2/synth``) are
built from the RTL as frozen now, which has a port (``dec_fault``) that the
day's base lacks, and the script stops on that. To see their size, we
rebuilt a base from the frozen commit with the committed flow. Its global
route overflowed, detailed routing ended with 20,048 violations, and the
repair after routing stopped because extraction refused the shorts, so no
``final.odb`` exists. The script was run up to routing on that routed
database, with placement parasitics for the slack picks.

.. list-table:: Revisions up to routing, on the rebuilt base
   :header-rows: 1

   * - Revision
     - Registers added
     - Inputs changed
     - Cells copied
     - Instances after repair (added, resized, moved, removed)
   * - ECO 1
     - 6
     - 1
     - 36
     - 110 (97, 12, 1, 0)
   * - ECO 2
     - 37
     - 160
     - 255 (27 trees kept)
     - 801 (600, 139, 62, 82), stopped at the limit

On ECO 2 the worst slack through the change was -28.7 ns before repair, at
a small base inverter (``clkinv_1``) that the copy reused for three far new
cells, and isolation buffers could be spent on only 8 of the 88 critical
nets within the budget. Repair then added 300 cells.

What is open
------------

The revisions still need a clean routed base of the frozen RTL before they
can be routed, signed off and proved equal. The figures of ECO 2 rest on a
base whose timing is far from closed, so its repair count is only a sign
that the revision sits close to the limit: the copy and its registers alone
take 292 of the 400 instances.

The extra TNS on the ``ex_`` paths stays in the trial layouts. Repair had
little there that it may touch, and ECO 1, which decodes its packets from
the ``ex_`` inputs too, will meet the same cost.

The retyped-register path and the reconnection of output ports were never
exercised, and the early-grant case was not taken through routing.

Revisions on layout L14
-----------------------

Layout L14 (flow of commit ``a9a75e5``, RTL ``d3b79b9``) is the routed base
of the release, with ``dec_fault`` among its pins. Both revisions were laid
out on it with ``make eco1-gds`` and ``make eco2-gds``
(``BASE_LAYOUT=build/L14/final.odb``). Two fixes to the script came from
these runs. Repair first sized the base's drivers of changed nets, and for
ECO 2 that alone took 960 cells (1,132 instances in all), so every base cell
now stays as it is and only new cells are sized or buffered. The first ECO 1
layout gave its six flops names with plain brackets, where the database
escapes them, so the DEF and the netlist named them apart and sign-off read
21 nets as open. New cells and nets now take the escaped form.

.. list-table:: Revisions on layout L14
   :header-rows: 1

   * - Revision
     - Registers added
     - Inputs changed
     - Cells copied
     - Instances changed
     - Routing
   * - ECO 1
     - 6
     - 1
     - 33
     - 109
     - 0 violations, 0 antenna nets
   * - ECO 2
     - 37
     - 160
     - 342
     - 856 after repair, over the limit of 400
     - not finished

ECO 2 stops at the limit. Its copy and registers alone come to 379 of the
400 instances, and before repair the worst path through the change missed
by 20.1 ns, so repair added 352 buffers and sized 534 new cells. Its detailed
route was stopped at 10,284 violations. The revision's logic must shrink
before it can be laid out within the limit (the difference estimate on the
synthesized netlists gave 390), and it is not signed off.

ECO 2 made smaller
------------------

The patch above changed every F1 address bit and all six round-robin grants
in the resteer's own cycle and kept a 30-bit copy of the displaced group's
address, so the script copied 342 cells and 37 flops. Its resteers also
waited for every granted write, and the workload's worst resteer met a
refill's last beat, which writes the tag of another set (0x50), so
``resteer_cycles`` stayed 6.

The revised patch leaves the base's order and bookkeeping alone. The target
reaches the trunks through one select after the final address mux, the
displaced group is read in the next cycle from a 9-bit held index, and only
a tag write of the target's own set delays a resteer (*Cieza-IFU interface*,
ECO 2 revision). The new flops take no reset, because the script placed
flops with a reset beside the reset root, about 600 um from their logic, and
the tag clear after every reset holds them at zero. The base's index, owner,
round-robin choice and tag write are kept as nets, so that the copy reads
them where they are.

.. list-table:: ECO 2 before and after
   :header-rows: 1

   * - Figure (slow corner)
     - Earlier patch, on L14
     - Revised patch, on L14
     - Revised patch, on L16
   * - registers added
     - 37
     - 17
     - 17
   * - register inputs changed
     - 160
     - not kept
     - 181
   * - cells copied
     - 342
     - 164
     - 165
   * - instances changed
     - 856 after repair, stopped
     - 237
     - 228
   * - router violations, antenna nets
     - route stopped at 10,284
     - 0, 0
     - 0, 0
   * - worst slack through the change, routed
     - -20.1 ns before repair
     - -3.273 ns
     - -2.777 ns
   * - ``FIGURE resteer_cycles``
     - 6
     - 5
     - 5

The bench passes 12 of 12 runs on the patched RTL with ``resteer_cycles`` 5,
and the equivalence of the routed netlist to the patched RTL passed on L14.
The worst path runs from the ``ex_`` inputs through the base's inverted
copies and hold buffers in the spine to the set compare and the F1 owners,
and the revision's own new cells are all that its repair may touch. On L16
sign-off's slack check reads -2.519 ns (``u_memory.u_axi_up_sync.q`` to
``u_fetch.f1_own[1]``, 761 endpoints), against the base's -1.259 ns.

A variant in which pushing resteers do not wait took 307 instances on L14
and -3.190 ns through the change. It is not part of this release.

ECO 1 on L16 changed 111 instances (6 registers, 32 cells copied), with 0
router violations and 0 antenna nets, and -1.388 ns through its changed
pins. Sign-off's slack check reads -1.339 ns, the base's paths from the
``ex_`` inputs with the revision's six flops on their buffers.

Resteer order in ECO 2
----------------------

Design review row E4 asks that restarting threads reach decode in the order
of their resteers, where the decode output's arbiter serves them
round-robin, and the ECO 2 bench's ``+test=review_fetch`` fails on that
rule. We tried to add the order to the ECO 2 patch alone, on the released
base (layout L16), with every version confined to
``rtl/ifu_decode_out.sv``.

The order is kept in 15 flops, one for each pair of threads. A pair's bit
is set when the higher-numbered thread is resteered and cleared when the
lower one is, which works because ``resteer`` is one-hot (it is decoded
from the single ``ex_thread``). The bits need no reset, since a bit is read
only while both threads restart, and the later of their two resteers has
written it by then. The oldest thread among the next cycle's restarting
candidates then overrides the round-robin pick whenever there is one. The
last version passed ``make eco2-bench`` with 12 of 12 runs, the E4 test
included (``resteer_cycles`` 5, ``decode_ipc`` 2.000), and ``make
eco2-equivalence``. The bench monitor that checked the order on
``review_fetch``, ``workload`` and ``stress`` seeds 1 to 6 was a scratch
copy and is not part of the bench.

None of the versions fits the limit of 400 instances. The order logic sits
on the decode choice's late paths, and the layout script's repair spent
hundreds of buffers and resizes on ``u_decode_out.source0[6]`` before it
stopped at the limit. No version reached routing.

.. list-table::
   :header-rows: 1

   * - Patch
     - Cells to copy
     - Layout on L16
   * - released ECO 2
     - 165, 17 registers
     - 228 instances, -2.458 ns after repair
   * - order overrides the first and second choices after round-robin
     - 441
     - 473 instances at the first count, stopped
   * - one order evaluation, this cycle's resteer masked first
     - 260
     - -5.950 ns before repair, -2.980 ns after; 669 instances, stopped
   * - one evaluation per load case, empty load after a resteer of the pick
     - 304
     - -6.572 ns before repair, -2.231 ns after (340 buffers, 540 resizes);
       816 instances, stopped
   * - the same, with the pick masked by this cycle's resteer (bench 12 of 12)
     - 433
     - not laid out

The cell counts come from the layout script's difference step run by hand
against the released routed netlist, since ``make eco2-cells`` counts only
the net change. Small changes of the decode logic also moved the fetch
side's copy by about 40 cells between syntheses.

A second design kept the order off the late path. Besides the 15 pair
flops, six arrival flops mark a restarting thread whose first group has
passed F4, so the candidates come from flops alone, and the override
replaces the base's choice in ``pick`` and the source selects at their last
gate. A held pick that is still a candidate stays. This version also passed
the bench with 12 of 12 runs and the equivalence check, at 247 cells and 38
registers to copy. Its layout on L16 still stopped at 749 instances. The
script's isolation budget (three quarters of 400, less the new cells) left
15 buffers, which went to the base's ``pick`` and source nets, so the
revision's ``f1_own`` paths came out near -2.8 ns after sizing and the setup
repair added 170 to 290 buffers. With the limit raised to 2,000 as a
measurement, every net got its isolation buffer and the layout took 450
instances, with 6 router violations and 6 antenna nets, and -2.619 ns
routed.

.. list-table::
   :header-rows: 1

   * - Order from flops
     - Cells and registers to copy
     - Layout on L16
   * - candidates from the base's next-cycle restart and bypass terms
     - 264, 32
     - -4.101 ns before repair, stopped at 561 instances (176 buffers)
   * - the same, both load cases worked out ahead
     - 264, 32
     - stopped at 618; 458 instances at a limit of 2,000, -2.526 ns routed
   * - candidates from flops alone (bench 12 of 12)
     - 247, 38
     - stopped at 749; 450 instances at a limit of 2,000, -2.619 ns routed

This design also left two departures from resteer order: a thread resteered
first whose first group arrives late after a miss does not displace a held
younger pick, and a group holding only a folded branch counts its thread as
a candidate in its F4 cycle. The difference step reuses any base net of the
same function, however deep, so keeping the order off the late path in the
RTL did not keep it off in the copy. Full resteer order needs about 110
instances where the release's revision already takes 228. The E4 test stays
a listed miss of ECO 2, and the base's round-robin stays as row E4 states
it.

The order has since gone into the base revision on row E4, where no
instance limit applies (run record *Bench quality*, Resteer order at decode
in the base). The ECO 2 patch of the RTL is unchanged and takes none of it,
and its E4 test passes on the new base.

Revisions on layout L21
-----------------------

Both revisions were laid out again on layout L21 and judged with sign-off's
slack, electrical, clocks and frozen checks. The first try failed the frozen
clock tree on ECO 2: the setup repair had moved the base's trunk inverter
``clk_tree_wew`` by one site (0.46 um), because the base's cells were
locked only for the legalization that followed. They now stay locked
through the repair. ECO 2's 17 flops had also joined their nearest clock
leaves, four of them on one leaf, whose clock pins then reached 218.4 ps of
slew at tt on 18 pins. Each new register now joins the nearest leaf that no
other new register has joined within 100 um, and shares one only where
none is left.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1, leaves shared
     - ECO 1, one flop a leaf
     - ECO 2, leaves shared
     - ECO 2, one flop a leaf
   * - instances changed (layout script)
     - 113
     - 93
     - 386
     - 375
   * - setup at ss (sign-off)
     - -1.3555 ns, 649 endpoints
     - -1.3547 ns, 653 endpoints
     - -2.2575 ns, 781 endpoints
     - -2.3375 ns, 804 endpoints
   * - slew and load misses (sign-off)
     - 0
     - 0
     - 0
     - 0
   * - clock pins over 150 ps at tt (sign-off)
     - 0
     - 0
     - 18, worst 218.4 ps
     - 0
   * - frozen checks
     - pass
     - pass
     - pass
     - pass

Router violations and antenna nets were 0 in every run. The ECO 1 flops now
lie up to 98 um from the flop they follow in their scan chain, against
42.8 um before, and ECO 2's up to 68.1 um. ECO 2's instance count on L21 (375) is well above its 228 on
L16, because the setup repair buffered the revision's own nets there (188
buffers in the first try), so its margin to the limit of 400 is small.

The whole sign-off run of ECO 2 on L21 (clean clone of commit ``1876474``)
then failed its equivalence, structure and gate-level checks:

.. code-block:: text

   fail loop: 2 combinational loops not listed under [[allow]] what = "loop": (eco2_cell_52539, rebuffer45995), (eco2_cell_52540, rebuffer45997)
   fail registers: 2 of 15463 registers' next states differ from the synthesised netlist: u_fetch.rr_grant[1], u_fetch.rr_grant[2]

The difference step moves a base buffer tree as a whole when all its sinks
take the same new logic, by giving the tree's top the new net. In L21 two
such trees held an inverter whose output the step had also reused as an
input of a new cell, on the strength of its function in the base. The move
gave that net the new function and closed a loop through the new cell. The
step now resolves every changed input first and moves a tree only if no new
logic reads a net inside it. On L21 it then moved 20 trees instead of 22,
and ECO 2 changed 376 instances with 0 router violations and 0 antenna
nets (ECO 1 moved no tree and stayed at 93 instances).

Sign-off's quick run of that ECO 2 (``--only
equiv,rtl,structure,constrained,frozen,slack,electrical,clocks``,
``build/signoff/L21f_eco2``) passed equivalence, the RTL check, structure,
the constraints, the frozen checks and the electrical limits. Setup read
-2.416 ns on 774 endpoints, and 9 clock pins reached 161.57 ps at tt behind
the leaf that ``u_fetch.pending_own[4]`` joined. The leaf rule takes the
nearest leaf that no other new flop has joined, without regard to the
leaf's own load, so which leaf crosses the bound changes with the new
flops' places. A rule that weighs each leaf's estimated load, as the gate
copies do, was not tried.

Clock leaves after legalization
-------------------------------

The 161.57 ps pins of ECO 2 on L21 sat behind the leaf of
``u_fetch.pending_own[4]``. The flop had joined a leaf whose nearest sink
was 8.9 um from its first place, and legalization then put it 200 um from
the leaf's driver: 87 fF on a leaf that, by the load bound below, takes
about 40. The layout script now checks each new register once it is
legal. A register more than 30 um from every other pin of its leaf, or on a
leaf past its load bound, moves to the nearest leaf that is nearer and has
room, one that no other new register shares first. A leaf's bound is the
load at which its driver's edge reaches 130 ps at tt from a 122 ps input
(``clkbuf_1`` 10.2 fF, ``_2`` 22.4, ``_4`` 39.6, ``_8`` 68.9, ``_16``
112.6), and its load is its pins' capacitance and 0.18 fF for each micron
of a spanning tree of their places.

On L21 this moved 12 of ECO 2's flops (build ``L21n``), and sign-off's
quick run of that revision (``--only slack,electrical,clocks,frozen``,
``build/signoff/L21n_eco2``) passed the clock checks with no pin over
150 ps; its setup read -2.3899 ns on 806 endpoints. On layout L24 the
revision took 334 instances with 12 flops and 3 others moved, and its
quick run (``build/signoff/L24_eco2``) passed the frozen, electrical and
clock checks with setup at -2.4859 ns on 768 endpoints (``ex_kind[0]`` to
``u_fetch.f1_own[1]``).

On the routed ECO 2 of L24 the revision's path from ``ex_ras_push`` to
``u_tac_hi.u_macro/addr1[6]`` (flow extraction, ``func`` constraints)
left the input at 10.084 ns, spent 1.70 ns in the base's input buffers,
1.47 ns in the revision's decode and select (out at 13.254 ns) and 1.73 ns
on the base's trunk to the pin. The room that the flow reports allows 1.42
ns for the decode and select alone, so it leaves out the input buffers.

Revisions on layout L25
-----------------------

ECO 1 on L25 stopped at extraction. The router's first passes left 26
violations on base nets that run along the row at y 696 um near x 2,600 um
(``_17352_``, ``net3997``, ``u_lookup.f2_tag[37]`` and others, which the
revision only crowds: the area round them holds 33% cells), the antenna
rounds that followed could not clear them, and extraction found 6 shorts
and kept no parasitics. Its legalization had also moved 27 new cells over 12 rows,
one of them 267.5 um, since the locked base leaves only short gaps for a
flop. The layout script now takes the nets named in the router's
violations, destroys their wires, and routes them again globally and in
detail, up to two rounds after each detailed route. On the database that
the first try left, its 8 nets in violation routed clean in 74 s. In the
full run with the step (4 threads, ``build/eco1/L25``), 39 nets routed
again in one round left no violation and no antenna net, and the revision
took 114 instances. ECO 2 on L25 routed clean without the step, at 381
instances.

Sign-off's quick runs of both (``--only frozen,slack,electrical,clocks``,
``build/signoff/L25_eco1`` and ``L25_eco2``) passed the frozen, electrical
and clock checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1 on L25
     - ECO 2 on L25
   * - instances changed (layout script)
     - 114
     - 381
   * - setup at ss, ``func`` (sign-off)
     - -1.2478 ns, 632 endpoints, -319 ns in all (``ex_op[0]`` to ``u_decode_out.dec_valid[1]``)
     - -2.4389 ns, 759 endpoints, -503.7 ns in all (``u_memory.u_axi_up_sync.q`` to ``u_fetch.f1_own[3]``)
   * - hold (sign-off)
     - +0.106 ns
     - +0.106 ns
   * - router violations, antenna nets
     - 0, 0
     - 0, 0

ECO 1's worst path is the base's (-1.1447 ns there): the revision's cells
load the ``ex_op[0]`` input buffer, whose output comes 0.058 ns later. These
runs used 4 layout threads; the release runs use 8.

Trials on layout L25 (not kept)
-------------------------------

Four changes to the revisions' layout were tried on the release's L25
databases (commit ``cecc4e4``), each judged by sign-off's quick run
(``--only frozen,slack,electrical,clocks``). None went in.

The difference step picks, among base nets of one value, the one with the
fewest buffers behind its logic, and ties go by name. An inverter that
starts a new value reset that count to zero, so in an inverter tree every
net of a value tied and the name decided. ECO 2's loads on the ``ex_``
inputs could therefore sit deep in the base's trees of repair inverters.
Trial A counts inverters too, so the net nearest the tree's root wins. It
brought ECO 2's paths from those inputs to ``u_lookup.f1_pc`` and the port 1
addresses from -1.70 to -0.85 ns. But repair then split ECO 2's new load
on the ``ex_kind[0]`` input net behind two new inverters, and the base's
own paths from that input fell from -1.14 to -1.65 ns. For ECO 1, the new
no-fold flops took the core reset's trunk net, and removal missed by
0.167 ns at ss.

Trial B adds two rules to A. A base net that reaches new cells only through
an isolation buffer keeps its buffering in repair, and a new register's
reset pin moves to the nearest reset leaf that drives base registers with
the same value. The ``ex_kind[0]`` paths came back to the base's figure,
and the no-fold flops' reset pins moved to ``rst_tree_wewe_net``, 102 to
131 um from a register on it, with removal met.

Trial C adds an RTL change of ECO 2 and a rule for new loads. The conflict
with a port 0 tag write compared ``ex_target`` with port 0's address,
which settles late behind the write grant, and that compare sat on the
worst path from ``u_memory.u_axi_up_sync.q``. The change compares
``ex_target`` with the refill's set and the lock's set ahead of the grant,
which then only selects. A formal check found the two forms equal
whenever ``clear_held`` is low (k-induction, in a scratch folder), the
bench gave the same results (11 of 12
runs pass, and ``test=review_fetch`` fails with the same three errors), and
the equivalence check of the revision's netlist passed. The new loads
rule moves a new cell's input to the buffer of its base tree that brings the
value soonest, counting 0.5 ns a millimetre from that buffer, where it had
taken the nearest buffer. The nearest buffer of ``ex_target[10]`` had been
a hold buffer, which put ``ex_target`` 0.56 ns later at the new compare
(-3.26 ns at ``u_fetch.f1_own[2]`` with B's rules alone). Trial D is C
without A's net choice.

.. list-table:: Setup at ss, ``func``, sign-off's quick runs
   :header-rows: 1

   * - Trial
     - ECO 1 (instances)
     - ECO 2 (instances)
   * - release
     - -1.2478 ns (114)
     - -2.4389 ns (381)
   * - A
     - -1.2978 ns, removal -0.167 ns (82)
     - -2.3983 ns (391)
   * - B
     - -1.4205 ns (81)
     - -2.4095 ns (338)
   * - C
     - -1.4205 ns (81)
     - -2.2282 ns (386)
   * - D
     - -1.2636 ns, 8 slew misses (123)
     - -2.4907 ns (371)

Instances are the layout script's counts. In C, ECO 2's worst path runs
from ``ex_target[7]`` through a ``clkinv_1`` of the base, the isolation
buffer, the compare and the select to ``u_fetch.f1_own[2]``, and the next
classes are ``u_lookup.f2_pc`` to ``u_fetch.rr_grant`` (-1.47 ns) and
``ex_ras_push`` to ``u_lookup.f1_pc`` (-1.24 ns). ECO 1's worst path in B
and C is new: ``ex_kind[0]`` through a ``buf_2`` isolation buffer behind
the loaded input buffer to ``no_fold[0]``. The best trial for ECO 2 (C) costs
ECO 1 0.17 ns, so the changes move the two revisions in opposite
directions, and the release's layout script and RTL patches stand. How far
two runs of the same script can differ was not measured.

Instance limit on layout L27
----------------------------

On L27 the ECO 2 layout stopped at 410 instances after repair, before the
15 diodes of antenna repair. Setup repair had inserted 227 buffers and taken
out 64 on the revision's paths. The script now removes setup repair's own
buffers from the paths with the most slack until the count leaves 20
instances for diodes, keeps any that drives more than four pins, and then
repairs slew again. The release run of ``c9691fc`` trimmed 30 buffers with
the first rule alone and passed the limit (395 by the script, 382 by
sign-off) but missed slew at 39 pins, where a removed buffer had fed a net
of many pins; the kept-buffer rule and the slew repair (``127d5a2``) gave
397 instances and a clean electrical check.

.. list-table:: ECO 2 on L27
   :header-rows: 1

   * - Script
     - Instances (script)
     - Setup at sign-off
     - Electrical
   * - no trim
     - 410 after repair, stopped
     - n/a
     - n/a
   * - trim to 380 (release run)
     - 395
     - -2.1345 ns, 612 endpoints
     - 39 slew and 1 load misses
   * - trim, buffers of many pins kept, slew repaired
     - 397
     - -2.1064 ns, 615 endpoints
     - pass

ECO 1 on L27 first took the clock leaf with the most room at any distance
for its no-fold flops when none within 100 um had room, and sign-off read
158.28 ps of clock slew at ``no_fold[3]``. The nearest leaf with room now
serves (commit ``c9691fc``), and ECO 1's worst clock pin is 127.86 ps.

