Cieza-IFU plan
==============

Cieza-IFU is the instruction fetch unit of our multithreaded real-time
controller. It fetches RV32IM code without compressed instructions for
``THREADS`` hardware threads (six in this design, two to six accepted), predicts
and removes taken branches and jumps, and hands decode up to two instructions
of one thread per cycle. It is one flat block, ``cieza_ifu``, laid out in
sky130hd as a 4:1 strip between decode and execute to the north and the
load-store and bus unit to the south.

This plan is the block's specification. What is seen at the ports is in the
*Cieza-IFU interface*, and the modules, macro field layouts and internal
signals are in the *Cieza-IFU microarchitecture*. Here we cover what the unit
must achieve, how it is clocked and laid out, and the budgets behind both.

Function
--------

Each thread has a fetch address, a 16-entry return stack, a 16-entry
instruction queue and a 4-entry queue of branch records. The threads share a
16 KB two-way instruction cache with 32-byte lines (256 sets), which refills
one line at a time over a 64-bit AXI4 read port, and a branch predictor. The
predictor is a 512-entry target-address cache (TAC) with one entry per fetch
group, holding the first branch's slot, type, target and a 4-bit history of
its last four outcomes, and 4,096 two-bit counters indexed by the branch
address and that history.

A fetch group is four aligned instructions. When the TAC predicts a taken
branch or jump in a group, the unit folds it: the branch leaves the
instruction stream, the rest of the group after it is dropped, and fetch
continues at the target. Decode receives the branch as a record on separate
fields beside the instructions, carrying the instruction word, the predicted
target and the restore state. Execute checks the record like any branch and
sends back resteers, branch updates that train the predictor, and
configuration packets that start and stop threads, invalidate the cache and
lock lines.

A line that the AXI port answers with an error response is not cached. The
threads that wait for it stop fetching, and each gets one fault group on
the decode port (``dec_fault``), which carries the failed fetch address and
the thread's return-stack pointer in slot 0 and follows the thread's older
instructions. A thread with a pending fault is served in the decode port's
second class until its fault group is offered, so a streaming thread cannot
hold it back. Execute raises an
instruction access fault from it and resteers the thread, which clears the
fault.

Pipeline and latencies
----------------------

Fetch takes five ``clk`` stages. In F0 one thread is selected and its fetch
address leaves the final address mux for port 1 of all data, tag and TAC
macros. In F1 the macros read, and their data is captured in flops beside each
read port. F2 compares tags, selects the way, predecodes the group, checks the
TAC entry and sends the counter index to the counter macro. In F3 the counter
bit chooses between two outcomes prepared in F2, and a fold sets the thread's
next fetch address. F4 writes the group into the thread's queue and a record
into its record queue. After each F0 a thread's address steps to the next
sequential group, which lets one thread start a group in each cycle.

A fetch address in F0 in cycle 0 is written at the end of cycle 4 and is a
queue entry within 5 cycles.

A resteer restarts its thread ahead of everything else. The table follows a
resteer that arrives in cycle 0 for a target that hits.

.. list-table:: Resteer timeline
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Event
   * - 0
     - The thread's queues, decode offer and groups in flight are discarded.
       Its fetch address and return-stack pointer take the packet's values
       and its restart flag is set.
   * - 1
     - The thread wins F0 ahead of urgent writes and round-robin.
   * - 2 to 4
     - F1 to F3. A fold of the target's first instruction is decided in
       cycle 4.
   * - 5
     - F4. With the thread's queue empty, the group also loads the decode
       output register directly.
   * - 6
     - The first instruction, or the record of a folded first branch, is
       offered on ``dec_``.

The bound of 7 cycles leaves one cycle for the case where decode held another
thread's offer through cycle 5 and takes it in cycle 6. The workload prints
the measured latency as ``FIGURE resteer_cycles``. Because resteers arrive at
most one per cycle, two restarting threads never compete for one F0 slot.

The late resteer sets queue pointers, fetch address, return-stack pointer and
kill bits in the cycle it arrives. The flush is therefore the last mux ahead
of each of these registers (see `Timing budgets`_).

Throughput
----------

On straight code that hits, one thread fills decode. Its groups bring four
instructions a cycle and decode takes two. Fetch is then limited by queue room.
A group's four entries are reserved at its F0 and freed when decode takes
them, six or seven cycles later. At two instructions per cycle that keeps
about 14 of the thread's 16 entries in use, which the queue covers.

A fold is decided in F3, three cycles after the group's F0. The thread's
groups started in those three cycles are on the wrong path and are killed,
so the target is fetched four cycles after the group that held the branch.
With round-robin among ``N`` running threads, each thread gets one slot in
``N`` cycles. When ``N`` is 4 or more, a thread's next slot comes after its
fold is known and no slot is wasted. With two or three threads, half the
slots of a one-group loop are killed. The table shows a loop of three
instructions and a folded branch in one group, all hits.

.. list-table:: One-group folded loop, three instructions per group
   :header-rows: 1

   * - Running threads
     - Useful groups per cycle
     - Instructions fetched per cycle
     - Decode rate
   * - 1
     - 0.25
     - 0.75
     - 0.75
   * - 2 or 3
     - 0.5
     - 1.5
     - 1.5
   * - 4 to 6
     - 1
     - 3
     - 2

Longer loops lose a smaller share. Two threads on a loop of seven
instructions and a branch, filling two groups, each use two slots and lose one
in six cycles, which brings 14 instructions in 6 cycles and keeps decode at
two per cycle. The workload run (``+test=workload``) first runs all six
threads on kernels whose loop exits mispredict and measures
``resteer_cycles`` over the resteers that hit. It then moves every thread to
a kernel of trained, correctly predicted control flow on cached lines and
measures ``decode_ipc`` over a window of 2,400 cycles with decode always
ready, which fails the run if it holds a resteer or a refill. The
one-thread straight-code figure comes from ``+test=single``. A misprediction
costs the slots of its wrong-path instructions, which the throughput figure
on hits does not cover. The specification's
limits are at least 2.0 instructions per cycle and at most 7 cycles from
resteer to decode.

Memories
--------

All 13 macros are the kit's dual-port memories. Port 1 reads for fetch, and
port 0 reads and writes for refill, clears, locks and predictor training.
Each macro stands behind a wrapper (``ifu_sram_512x32``, ``ifu_sram_256x32``,
``ifu_sram_1024x8``), which is the only place that names the kit cell.

.. list-table:: Macros
   :header-rows: 1
   :widths: 26 30 16 18 10

   * - Instances
     - Kit cell
     - Size (um)
     - Use
     - Index
   * - ``u_data_w{0,1}_s{0..3}`` (8)
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 683.10 x 416.54
     - instruction of slot ``s`` in way ``w``
     - ``address[12:4]``
   * - ``u_tag_w0``, ``u_tag_w1``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 479.78 x 397.50
     - valid, lock and tag of one way
     - ``address[12:5]``
   * - ``u_tac_lo``, ``u_tac_hi``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 683.10 x 416.54
     - lower and upper half of the 64-bit TAC entry
     - ``address[12:4]``
   * - ``u_counter``
     - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - 455.30 x 446.46
     - four 2-bit counters per byte
     - ``cidx[11:2]``

The field layouts are in the *Cieza-IFU microarchitecture* (Macro fields).
Eight data macros of 2 KB give the 16 KB cache, and the data index is the set
``address[12:5]`` with the group bit ``address[4]`` below it.

The macros register their address at the rising edge and deliver read data
after the falling edge, 0.34 to 0.53 ns after it in the typical view. Only
typical views (1.80 V, 25 C) exist. Macro timing arcs are therefore derated by
10% at all corners, and any figure that rests on a macro is an estimate.
A read-data pin may drive at most 27.6 fF, which is why each capture flop
sits beside its read port.

The design's transition limit is the cells' own 1.5 ns. The views set
0.04 ns on the address and mask pins, which no cell in the library meets. We
drive these pins from buffers placed next to each macro and hold them to the
design's limit in layout, and the run records carry whatever transition
figure remains. The data, select and write-enable inputs (``din0``,
``csb0``, ``web0``, ``csb1``) are held to 0.5 ns, the limit of their views.
The views give that limit only as a default, which the timer applies to
output pins alone, and the timer takes no slew limit on a pin from the
constraints. The run-time copies of the views (``scripts/kit_views.py``)
therefore state ``max_transition`` 0.5 on each of those pins. The layout's
copy, which repair reads, drops the 0.04 ns limit, and sign-off's copy keeps
it for its own macro pin rule. ``make check-memory-pins`` reads the limit of
every input pin back from the timer for both copies, and it fails on the
kit's own views.

Replacement is least recently used among the unlocked ways, with one bit per
set in flops. A lock that would lock the last unlocked way of a set is
refused, which leaves a victim for each miss. Refill, tag and invalidate
writes use port 0 in a cycle in which no group starts, and a write that has
waited 4 cycles outranks every thread except one restarting after a resteer. A
refill writes the victim's tag invalid with its first beat and valid after its
last, so no fetch sees a half-written line. Threads that miss while the
refill is busy take it in the order of their first misses, which bounds how
many refills of other lines a thread waits behind. A burst with an error
response on any beat leaves the tag invalid, and the threads waiting for the
line take a fetch fault instead of requesting it again, so a bad address
never holds the AXI port. After ``rst_n`` and after each
invalidate the tags are cleared (after ``rst_n`` the TAC as well), and lookups
miss until the clear ends. A TAC or counter write that meets a read of the
same word goes ahead, and the written word is forwarded into the read's
capture, because the macro's read data is undefined then. The outcomes that
can be seen at the ports are in the *Cieza-IFU interface* (Fetch, cache and
refill; Requests that meet).

Queues, return stacks and clock gates
-------------------------------------

The per-thread storage is the bulk of the logic that scales with
``THREADS``. Entry widths follow from ``ifu_pkg``.

.. list-table:: Storage per thread
   :header-rows: 1

   * - Structure
     - Entries
     - Bits per entry
     - Bits
     - Clock gates
   * - instruction queue
     - 16
     - 71
     - 1,136
     - one per entry
   * - record queue
     - 4
     - 100 and a 5-bit position
     - 420
     - one per record
   * - return stack
     - 16
     - 30
     - 480
     - one per entry

That is 2,036 bits per thread, or 12,216 bits for six threads. An entry
keeps its instruction, pc, history, return-stack pointer and hit bit. Its
alternate address is a function of the instruction and the pc, and every
counter index is the pc's low byte with the history, so both are formed at
the decode port from the output registers and are not stored. The first
layout stored them too (113 and 112 bits), and the spine could not route the
wider buses (run record *Routability*). Every entry of
a thread's queues and return stack sits behind its own clock gate, which
opens only in a cycle that writes that entry, so each thread has 20 queue
gates and 16 stack gates, 216 in all. The storage flops then need no enable:
a scan flop without enable is 26.3 um2 against 36.3 um2 with one, which took
17.8% off the synthesized cell area. Pointers, counts and valid bits are
control registers with a reset and are not gated. Each gate is the kit's
``sdlclkp`` behind ``ifu_clock_gate``, with its test enable tied to
``test_mode``, which holds the gates open while the chains shift and in
capture.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Pin edge
     - Functional period
     - Shift period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - west
     - 9.615 ns (104 MHz)
     - 40 ns (25 MHz)
     - 0.289 ns, 1.2 ns in shift
     - 0.05 ns
   * - ``axi_clk``
     - east
     - 12.82 ns (78 MHz)
     - 40 ns (25 MHz)
     - 0.385 ns, 1.2 ns in shift
     - 0.05 ns

The setup uncertainty is 3% of the period. ``axi_clk`` is asynchronous to
``clk`` and clocks only the AXI side by the middle south channel.

The clock structure follows the strip. ``clk`` enters at the west edge,
level with the spine. Two ``clkinv_16`` inverters carry it along the middle
of the spine to the centre of the strip, and an H-tree of the same inverters
spreads it from there to 16 taps, one for every 294 um of the strip. Each
branch of the H-tree starts with its own inverter at the node it leaves, so
that no inverter drives both halves of a level. Every tap is six inverters
and the same length of wire from the port, so the taps see one delay. The
trunk's inverters take their legal sites as soon as the H-tree is built and
keep them, so that the root stays beside the port and no later repair moves
a trunk inverter (run record *Clock tree*, layout L25). A tap
drives the registers of its stretch, the clock pins of the memories above
and below it, and a copy of each clock gate for every 75 um square that
holds that gate's registers, at most 12 registers to a copy. The tree
builder works only below the taps and balances each copy, which drives its
registers directly, against the free registers. A tap whose tree comes out
earlier than the latest gets delay cells behind it, on placed wires and
again on the global route. ``axi_clk`` takes a trunk of inverters from the
east edge to the middle of its registers and is padded to the core clock's
arrival, so that both clocks reach their registers together. The trunks keep
double spacing on met3 and met4.

The insertion delay follows from the strip's length. At the slow corner a
``clkinv_16`` stage that drives one branch of about 1.2 mm of met3 or met4
takes about 0.35 ns, and one that drives two such branches took up to
0.7 ns, which is why every branch has its own inverter. The farthest
register is 4.7 mm from the port, so the port and the six stages reach the
taps in about 2.5 ns. The tree builder's three levels and the gate add 1.2
to 1.8 ns, and the taps are then padded to the latest. We therefore plan for
4 to 5 ns of insertion at ss, against the 3.5 ns that the design review set
as a bound, which this structure cannot reach with the kit's clock cells.
Skew is planned at 0.25 ns within each domain, memory clock pins included.
The clock report gives insertion and skew per corner for every layout, on
placed wires (``make check-clocks``) and on the extracted routes at ss, tt
and ff (``make check-clocks-routed``), where it holds the bounds of 3.5 ns
and 0.25 ns at ss. The run record *Clock tree* has the figures and the
attempts behind this structure. The block's insertion delay is part of its
timing model.

Resets and crossings
--------------------

``rst_n`` belongs to ``clk`` and ``axi_rst_n`` to ``axi_clk``. Both are
active low, asserted asynchronously and released synchronously to their own
clock by the chip's reset controller. We time their release as recovery and
removal, and packets are taken from the first cycle after release. The
constraints give ``rst_n`` an input delay of 2.9 ns and ``axi_rst_n`` one of
3.8 ns after their clocks' mean arrival, which is what the chip's reset
controller and the route to our edges take. The reset is distributed like the
clock. ``rst_n`` runs from the west edge through an H-tree of ``inv_16``
along the spine to 16 taps, each branch with its own inverter and every tap
six inverters from the port, and ``axi_rst_n`` through a trunk of inverters
from the east edge to the middle of its pins. Repair buffers each tap's
stretch and leaves the trunks alone (run record *Reset distribution*).
Registers that hold control state are reset asynchronously by their own
domain's reset. Queue, return-stack and capture data registers have no reset.

Either reset can be asserted alone, in the middle of traffic. A core reset
alone lets the AXI side keep a presented request until it is accepted and
then take and drop the beats of its outstanding bursts, because AXI4 forbids
withdrawing a request. An AXI reset alone abandons the refill in progress and
leaves its line invalid, while the other threads keep fetching on hits. The
cycle-level rules are in the *Cieza-IFU interface* (Resets).

.. list-table:: Clock-domain crossings
   :header-rows: 1

   * - Crossing
     - Direction
     - Structure
   * - line requests
     - ``clk`` to ``axi_clk``
     - Gray-pointer FIFO, 2 entries of 27 bits, pointers through three flops
   * - refill beats
     - ``axi_clk`` to ``clk``
     - Gray-pointer FIFO, 4 entries of 66 bits (data, last, error), pointers
       through three flops
   * - each reset in the other domain
     - both
     - ``ifu_reset_bridge``: two flops that the other domain's reset clears
       at once, so that a pulse shorter than a local cycle is still seen,
       then two plain flops of the local clock
   * - each side's clear state (``core_clear``, ``axi_clear``)
     - both
     - ``ifu_sync``, two flops

Each side of the crossing has a clear register, ``core_clear`` on ``clk`` and
``axi_clear`` on ``axi_clk``. The side's own reset sets it at once, and the
bridge of the other domain's reset sets it in step with the local clock.
While its next state is high, that side's half of both FIFOs and its pointer
synchronizers are cleared synchronously and held full or empty, and on the
core side so is the refill's beat stage. A side leaves its clear once its
bridge shows no reset and it has seen, through two flops, the other side's
clear register set since its own reset. After a reset of either domain, of
any length, neither side therefore runs against the other side's old
pointers. The Gray pointers cross through three flops rather than two, so
that a pointer zeroed by the other side's reset is held off until the bridge
has seen that reset. Apart from the bridges' first two flops, which are the
reset crossing itself, no register is cleared by the other domain's reset.

Paths between the two clocks get a data-path-only maximum delay of one
``clk`` period (9.615 ns) instead of a false path, so that the bits of a Gray
pointer arrive within one destination cycle of each other.

Modes and scan
--------------

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 9.615 ns, ``axi_clk`` 12.82 ns
   * - ``shift``
     - 1
     - 1
     - both 40 ns

The pins are held by case analysis in each mode. The design is full scan with
8 chains. Chains 0 to 6 hold the ``clk`` flops and chain 7 the ``axi_clk``
flops. No chain crosses a clock domain, and no lockup latch is needed. All
``scan_in`` pins are on the west edge and all ``scan_out`` pins on the east
edge, and each chain runs the length of the strip once. The chains are stitched
by location after the first global placement, and until then ``scan_out`` is
driven low. ``scan_en`` drives all scan flops and is buffered as a tree.

Both resets are held inactive while the chains shift. No register may be
cleared by another register during shift. The bridges and the clear
registers are on the chains, but they act only through synchronous clears,
which the scan flops bypass in shift, so ``test_mode`` switches no clear.

Timing budgets
--------------

Budgets are set at the slow corner (ss, 1.60 V, 100 C) with 3% setup
uncertainty and 5% on-chip variation, and hold is checked there and at the
fast corner with 0.05 ns uncertainty. A window is what the period leaves after
the external delay, the uncertainty and any macro setup or read delay. We then
divide by 1.05 to get the path delay that still meets setup with a 5% late
derate on the data path. For example, an ``ex_`` input arrives 5.2 ns after
the edge and leaves 9.615 - 5.2 - 0.289 = 4.126 ns, or 4.126 / 1.05 = 3.93 ns
of path. The macro figures are the typical view's with the 10% derate: setup
0.103 x 1.1 = 0.113 ns, and read data 0.529 x 1.1 = 0.582 ns (data macros) or
0.508 x 1.1 = 0.559 ns (counter) after the falling edge at 4.808 ns.

.. list-table:: Budgets at ss, 1.60 V, 100 C
   :header-rows: 1
   :widths: 30 30 10 10 20

   * - Path
     - Window arithmetic
     - Window (ns)
     - Path after OCV (ns)
     - Planned path (estimate)
   * - ``ex_`` inputs to flush, pointer and fetch-address registers
     - 9.615 - 5.2 - 0.289
     - 4.126
     - 3.93
     - about 3.6 ns
   * - ECO 2: ``ex_`` inputs through the final F0 mux to macro address pins
     - 9.615 - 5.2 - 0.289 - 0.113
     - 4.013
     - 3.82
     - 3.0 to 3.6 ns
   * - F0: thread select to macro address pins
     - 9.615 - 0.289 - 0.113
     - 9.213
     - 8.77
     - about 5.5 ns, with up to 3.4 mm of wire
   * - F1: data macro read to capture flop
     - 9.615 - 0.289 - 4.808 - 0.582
     - 3.936
     - 3.75
     - a short wire and the flop's setup
   * - F3: counter read to next-address and tail-pointer registers
     - 9.615 - 0.289 - 4.808 - 0.559
     - 3.959
     - 3.77
     - under 3.5 ns, the tightest stage
   * - ``dec_`` outputs and ``dec_ready`` input
     - 9.615 - 3.8 - 0.289
     - 5.526
     - 5.26
     - registered near the pins
   * - ``m_axi_`` inputs and outputs
     - 12.82 - 5.8 - 0.385
     - 6.635
     - 6.32
     - registered in the south band
   * - shift, flop to flop
     - 40 - 1.2
     - 38.8
     - 36.95
     - one chain hop

The F3 path is tight because the counter bit arrives mid-cycle. Both fold
outcomes, the next address and the tail pointer for each, are therefore
prepared in F2, and the late bit only selects. The clock tree's non-common
part is derated as well, and that cost comes out of these margins once the tree
is built.

At placement (run record *Placed timing*, run H) the ``ex_`` paths were the
tightest, at -0.40 ns into the decode choice, with the fold path at -0.008 ns.
The trunk from the final F0 mux to the farthest address pin took 3.09 ns and
the mux itself 0.77 ns, which leaves about 0.2 ns of the ECO 2 window for the
resteer decode and the added mux. The layout's constraints therefore ask
4.0 ns of every path to the port 1 address and select, and every report
prints the room left for the revision. The counters are left out of it,
because they are read in F2 from an address of their own. On the extracted
routes the room is +0.574 ns on layout L16 and +0.389 ns on layout L21,
against the 0.3 ns that the design review asked. It rested on the
revision's decode and select taking 1.42 ns, their time with ideal wires.
On the routed ECO 2 of release 1.0 they took 3.78 ns from the pin, and the
revision's own path to the port 1 address missed by 1.817 ns (1.356 ns on
L21). On the routed ECO 2 of layout L24, 1.70 ns of that path lay in the
base's buffers on the ``ex_`` inputs, ahead of the revision's decode, which
the room had left out. The room now adds those buffers as each layout has
them, from the port to the latest pin that is not a buffer's, and on layout
L25 it reads -1.269 ns at ``u_tag_w1.u_macro/csb1``, with 1.922 ns in the
input buffers and 1.563 ns on the trunk: the 0.3 ns that the review asked
is not met. The figures printed before L21 (+0.06 ns on L14, -1.08 ns on
L16) were set by the counters' trunk from a register.

All inputs have a minimum external delay of 0 ns. Hold at the port registers
then asks for input delay equal to the clock's insertion delay there. Setup
gains the same latency and the ``ex_`` window is not reduced, but the hold
repair adds buffers on each input.

Floorplan
---------

The floorplan follows from the macro sizes in the kit's LEF views and the
logic estimate. The macro area adds up as follows:

* data and TAC, 10 x 683.10 x 416.54 = 2,845,385 um2
* tags, 2 x 479.78 x 397.50 = 381,425 um2
* counters, 1 x 455.30 x 446.46 = 203,273 um2

That is 3.43 mm2 in all. Utilization is standard-cell area over the core
area outside the macros, their 10 um halos and the end strips described
below. The plan assumed about 75,000 cells of roughly 13 um2, 0.98 mm2 of
logic, which at 54% needs 1.81 mm2 of such area and a core of about
5.53 mm2, or 4,700 by 1,176 um at 4:1.

The first synthesis at six threads gave 53,956 cells and 0.824 mm2 (run
record *Thread count*). At 54% that asked for a 4:1 core of 4,583 x 1,146 um,
which cannot hold the macros, so the outline script (``make outline``) took
the smallest core that held the rows and the first bands, 4,700.28 x
1,175.04 um.

The RTL froze at commit ``3ddce34``. Later RTL changes need a reason from a
report, a review or a failing test. The frozen netlist has 41,817 cells and
507,601 um2 of cell area (synthesis of that commit). On it the outline script
gives:

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - Figure
     - Value
   * - core at 54% starting utilization
     - 4,320.09 x 1,080.02 um, too small for the memory rows
   * - smallest core that holds the rows, the 20 um bands and a 260 um spine
     - 4,657.04 x 1,164.16 um
   * - frozen core
     - 4,700.28 x 1,175.04 um (432 rows of 10,218 sites)
   * - frozen die
     - 4,720.52 x 1,196.80 um, die_area_um2 5,649,518
   * - starting utilization in the frozen core
     - 28.2% (507,601 um2 over 1,797,318 um2 of free area)

The frozen core is 43 um wider and 11 um taller than the smallest one,
because every routed layout of the run record *Route closure* was made in it,
and there the spine is 264 um at its narrowest after the memories' edges move
to their grid. The macros, not the logic, set the size, so the starting
utilization is far below 54%.

The macros are 8,246 um wide in all, nearly twice the core's width, and they
stand in two rows. The logic fills the spine between the rows and the
channels between the macros. Each row keeps a band of about 20 um to the
core's long edge, which carries the routes to the macros' port 0 pins that
face it. Placement keeps out of the bands under a soft blockage, and repair
may put repeaters on those routes there.

.. list-table:: Bands, north to south
   :header-rows: 1
   :widths: 18 16 66

   * - Band
     - Height (um)
     - Contents
   * - north band
     - 25.92
     - routes to port 0 of the north row (refill, TAC and counter updates)
   * - north macro row
     - 446.46
     - seven macros, channel logic, decode and execute pins over the channels
   * - spine
     - 264.24 to 313.20
     - all other logic: ``ex_`` receive, F0 select and address drivers, F1
       capture, way select, predecode, fold, F4 write, thread queues, records
       and return stacks, decode output stage, refill and AXI side
   * - south macro row
     - 416.54
     - six data macros, channel logic, AXI pins over the middle channel
   * - south band
     - 21.88
     - routes to port 0 of the south row (refill)

The spine is 264.24 um high under the counter, 294.16 um under the data and
TAC macros and 313.20 um under the tags. Its free area is about 1.3 mm2 and
the channels add about 0.4 mm2. The first floorplan put 40 um and 30 um bands
with logic in them and a 240 um spine between rows that stood on those bands.
Global routing overflowed there, mostly along the spine and in the thin bands,
whose logic had only their own few horizontal tracks (run record
*Routability*). The thread queues, records and return stacks take about
0.45 mm2 of cells with their read muxes. The placer lays each thread's queue
out along the spine with the field bits side by side, and the threads one
above the other. The decode pins then decide where each bit lies, so after a
first placement each decode output pin moves to the decode channel nearest the
storage behind it and the cells are placed again (``align_decode_pins``). The
floorplan check in CI measures utilization per band as well as over the core.

The registers that a resteer or stop sets in its own cycle (fetch addresses,
queue pointers and counts, return-stack pointers, stage owner bits and the
decode choice) stand in a 600 x 160 um guide under the execute channel, next
to the final fetch-address mux and below the ``ex_`` pins. The ``ex_`` inputs
arrive 5.2 ns into the cycle, and from there these registers are within
reach (run record *Placed timing*).

.. list-table:: Macro placement (lower-left corner in the die, layout run at commit ``979d63d``)
   :header-rows: 1

   * - Instance
     - x (um)
     - y (um)
     - Orientation
   * - ``u_data_w0_s0``
     - 29.90
     - 743.46
     - MX
   * - ``u_data_w0_s1``
     - 795.80
     - 743.46
     - MX
   * - ``u_tag_w0``
     - 1,561.70
     - 762.50
     - MX
   * - ``u_counter``
     - 2,141.30
     - 713.54
     - MX
   * - ``u_tag_w1``
     - 2,679.04
     - 762.50
     - MX
   * - ``u_tac_lo``
     - 3,241.62
     - 743.46
     - MX
   * - ``u_tac_hi``
     - 4,007.52
     - 743.46
     - MX
   * - ``u_data_w1_s0``
     - 29.90
     - 32.76
     - R0
   * - ``u_data_w1_s1``
     - 825.70
     - 32.76
     - R0
   * - ``u_data_w0_s2``
     - 1,621.04
     - 32.76
     - R0
   * - ``u_data_w1_s2``
     - 2,416.38
     - 32.76
     - R0
   * - ``u_data_w0_s3``
     - 3,211.72
     - 32.76
     - R0
   * - ``u_data_w1_s3``
     - 4,007.52
     - 32.76
     - R0

Each macro has port 1 read data on its top edge and port 1 address spread over
the top, right and bottom edges. Port 0 data and part of its address are on
the bottom edge, and port 0 control is on the left. Signals route on met1 to
met4 and the macros block all four layers. Nothing crosses a macro, and each
face needs a channel or band beside it. The north row is mirrored (MX) and the
south row is not, which turns all port 1 faces toward the spine. Every
north macro's top edge stands just below the north band, so the shorter
macros give the spine 30 um (data, TAC) or 49 um (tags) more height than the
counter does. Slots 0 and 1 have
their two ways facing each other across the spine, and slots 2 and 3 have
theirs side by side in the south row, which keeps each way select local. Tags,
counters and TAC sit near the middle, where the hit and predict logic is. Port
0 of each row faces its band, and the TAC, counter and refill writes reach it
from the spine through the nearest channel and along the band. Refill data
is registered at each hop.

The end macros of each row stand 20 um inside the west and east core edges,
which leaves room to reach their side pins. After the 10 um halo only 10 um
remains there, too short a row piece for tap cells, and these end strips are
blocked for cells. The north row then leaves 4,690 - 40 - 4,147.26 =
502.74 um for six channels. The channel between ``u_tag_w0`` and
``u_counter`` is 100 um wide and carries the execute bus and the fetch
address root, and the other five are 80.55 um wide (60.55 um of cells between
halos) and carry the decode bus. The south row leaves 4,690 - 40 - 4,098.60 =
551.40 um for five channels of 110.28 um. Soft blockages keep the placer from
filling channel mouths.

The final F0 mux sits at the foot of the execute channel, near x = 2,091 um.
From there the address trunks run about 2.6 mm along the spine to the east
end and then around an end macro to its far face, up to 3.4 mm in all. The
spine offers 390 to 460 met3 tracks and about twice as many met1 tracks,
less what cell pins and rails take, from east to west. The global route's
congestion map shows how many are used.

Pin sides follow the data flow: decode and execute on the north edge, AXI on
the south edge, and clocks, resets and scan on the short edges. The ``ex_``
pins stand at the mouth of the execute channel, and the ``dec_`` pins stand
above the spine columns that drive them. The pin list by edge is in the
*Cieza-IFU integration notes*.

Power grid
----------

Straps run on met4 (vertical) and met5 (horizontal), and met5 is used for
nothing else. The met4 straps stay in the bands and channels, because the
macros block met4, and each macro's met3 and met4 rings are tied to the met5
straps above it. The block is fed where its straps meet the block edge, as
the chip's grid would feed it. Static IR drop must stay within 3% of the
supply on each rail, with 5 mW for each macro at full read rate, 65 mW for
all 13. Logic power comes from the workload's switching activity. The drop
seen at a cell is the block's own plus the chip's up to our edge. We plan
the block's share at 2% and leave 1% to the chip. The sign-off run's IR
report gives the block's figure.

Size and the choice of THREADS
------------------------------

``THREADS`` sets the size. The common logic (cache control, predictor,
refill, AXI side) is fixed, and each thread adds its fetch state, its 2,036
bits of queue and stack storage, their read muxes and a wider arbiter. We
estimate that each thread is near a fifth of the logic at four threads, so
two threads take about 40% off.

The first synthesis counted cells at every value of the range (run record
*Thread count*):

.. list-table::
   :header-rows: 1

   * - ``THREADS``
     - Cells
     - Registers
     - Cell area (mm2)
   * - 2
     - 23,234
     - 8,179
     - 0.336
   * - 3
     - 31,315
     - 11,019
     - 0.456
   * - 4
     - 38,803
     - 13,859
     - 0.578
   * - 5
     - 46,707
     - 16,699
     - 0.698
   * - 6
     - 53,956
     - 19,539
     - 0.824

Each thread adds about 7,600 cells, and the common logic is about 8,000
cells, so a thread is a fifth of the logic at four threads, as estimated. The
whole design is smaller than the 75,000 cells planned, because a queue entry
came to 113 bits rather than 140 and the muxes around the storage are
cheaper than assumed. We set ``THREADS`` to 6, the value nearest 75,000, and
fit the outline to that count. Nothing was added to reach a size. Above four
threads the restart rule still gives the seven-cycle resteer bound, while the
decode and F0 arbiters widen.

Later changes
-------------

Two functional ECOs follow netlist freeze. The base revision ships without
them, and both ECO revisions are delivered. Each is a script on the frozen
routed database that adds, resizes or moves at most 400 instances. Macros,
pins, grid and clock tree stay as they are, and new flops join existing clock
leaves and scan chains. Each revision must pass sign-off in the base outline.

ECO 1 adds a per-thread no-fold bit, set by a configuration packet. While it
is set, that thread's conditional branches are predicted not-taken and never
folded, while its jumps still fold. The base design holds ready for it in
three ways. Configuration operations 4 to 7 are reserved and have no effect,
so the ECO can take one without changing the existing codes. The fold
decision uses a per-group "conditional branch" signal prepared in F2, and the
thread's bit is registered with the group at the F2/F3 boundary and joins it
there, one gate ahead of the late F3 select. The spine
keeps density margin around the fold logic for the few new cells.

ECO 2 lets a just-resteered thread take the F0 slot of the resteer's own
cycle, ahead of round-robin, which brings the first instruction to decode in
cycle 5 unless a write of the target set's tag is granted in that cycle.
Its select, a decode of ``ex_valid``, ``ex_kind``, ``ex_thread``,
``ex_ras_push``, the tag clear and a registered wait bit, drives one 2:1
select that is the last gate before the trunks to the memories' port 1
address pins, fed straight from ``ex_target``, and the group that it
displaces is read in the next cycle. The base builds those trunks to the revision's time: its
layout constraints give every path to these pins 4.0 ns, and every placed
and routed report prints the room that the revision's decode and select
(1.42 ns after the 5.2 ns input delay) would leave, ``ECO 2 room`` in
``reports/final.rpt``. Hold padding for the ``ex_`` inputs goes on the short
branches after their fork, never at the pin.
