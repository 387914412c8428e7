Cieza-IFU microarchitecture
===========================

The unit is one flat level, ``cieza_ifu``. Its logic splits into a fetch
pipeline that reads every macro through port 1 (read only) and a memory side
that writes them through port 0 (read and write). The two sides meet at a
handful of signals, listed below, so that each can be built and tested on its
own. Port behaviour is in the interface document; this one says how it is
built.

Modules
-------

.. list-table::
   :header-rows: 1

   * - Module
     - Work
   * - ``cieza_ifu``
     - top: ports, the 13 macro wrappers, the two sides
   * - ``ifu_pkg``
     - widths, field layouts, codes
   * - ``ifu_fetch``
     - F0: per-thread fetch address, run, wait and fault state, credits,
       thread select, the final address mux, write-slot grant, refill order
   * - ``ifu_lookup``
     - F1 capture beside the macros, F2 tag compare, way select, miss and
       victim, LRU bits
   * - ``ifu_predecode``
     - F2: opcode decode per slot, TAC compare, counter index
   * - ``ifu_fold``
     - F3: counter select, fold decision, next address, branch record
   * - ``ifu_ras``
     - one thread's 16-entry return stack, a clock gate per entry
   * - ``ifu_queue``
     - one thread's 16-entry instruction queue and 4-entry record queue,
       with a clock gate per entry and binary head indexes
   * - ``ifu_decode_out``
     - decode output register and its thread arbiter, fault groups
   * - ``ifu_refill``
     - core side of refill: miss intake, beat and tag writes, tag and TAC
       clear, lock and unlock, write-slot requests
   * - ``ifu_tac_update``
     - TAC writes from branch updates
   * - ``ifu_counter_update``
     - counter read-modify-write, update queue and merge buffer
   * - ``ifu_axi_master``
     - AXI side: request FIFO read, AR channel, R channel into the beat FIFO,
       beat count of each burst
   * - ``ifu_async_fifo``
     - Gray-pointer FIFO between the clocks, with a synchronous clear on each
       side and pointers through three flops
   * - ``ifu_sync``
     - synchronizer of two or more flops, with a synchronous clear
   * - ``ifu_reset_bridge``
     - one domain's reset seen in the other: two flops that it clears at
       once, then two plain flops of the local clock
   * - ``ifu_clock_gate``
     - wrapper of the kit's ``sdlclkp`` cell
   * - ``ifu_sram_512x32``, ``ifu_sram_256x32``, ``ifu_sram_1024x8``
     - wrappers of the kit's memories

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - F0
     - select a thread (or give the slot to a write); its fetch address drives
       port 1 of every data, tag and TAC macro, which register it at the
       rising edge
   * - F1
     - macros read after the falling edge; data, tags and TAC entry are
       captured at the rising edge, with a TAC write of the same index forwarded
   * - F2
     - tag compare and way select, predecode, TAC compare, counter index to the
       counter macro's port 1; a miss stops the thread here
   * - F3
     - counter bit selects between the two precomputed outcomes; fold sets the
       next fetch address and kills the thread's younger groups
   * - F4
     - instructions into the thread's queue, record into its record queue;
       with an empty queue the decode output register loads from F4 directly

Macro fields
------------

Tag word (``u_tag_w0``, ``u_tag_w1``, index ``address[12:5]``): bit 31 valid,
bit 30 lock, bits [18:0] tag ``address[31:13]``, other bits 0.

TAC entry (index ``address[12:4]``, bits [31:0] in ``u_tac_lo`` and [63:32] in
``u_tac_hi``): bit 63 valid, [62:44] tag ``address[31:13]``, [43:42] slot,
[41:40] type, [39:10] target ``[31:2]``, [9:6] history, [5:0] 0.

Counter byte (``u_counter``, index ``cidx[11:2]``): counter ``cidx[1:0]`` is bits
``2*cidx[1:0]+1 : 2*cidx[1:0]``.

Data (``u_data_wW_sS``, index ``address[12:4]``): the instruction of slot S of
way W. Refill beat ``k`` writes slots ``2*k[0]`` and ``2*k[0]+1`` at index
``{set, k[1]}``.

Signals between the two sides
-----------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``miss_valid``, ``miss_line[26:0]``, ``miss_way``
     - fetch
     - request a refill of line ``address[31:5]`` into ``miss_way``; sent only in
       a cycle with ``refill_ready`` = 1, and only by the first thread of the
       refill order while any thread is in it
   * - ``refill_ready``
     - memory
     - a miss can be taken: no refill or clear in progress, the core side of
       the crossing out of its clear (``axi_up``), and no miss taken in the
       previous cycle
   * - ``refill_done``
     - memory
     - one-cycle pulse when a refill or a clear ends, or when ``axi_up``
       rises outside a clear; every waiting thread fetches again, unless it
       takes a fault
   * - ``refill_fault``, ``refill_line[26:0]``
     - memory
     - with ``refill_done``: the refill of ``refill_line`` ended and a beat
       of its burst carried an error response
   * - ``clearing``
     - memory
     - every lookup misses and TAC entries are ignored, for groups started in
       this cycle; rises in the cycle after an invalidate arrives
   * - ``wr_req``, ``wr_urgent``
     - memory
     - a refill or tag write wants this cycle's F0 slot; urgent after 4 cycles
       of waiting
   * - ``wr_grant``
     - fetch
     - no group starts in this cycle; the write goes to port 0 in this cycle
   * - ``tac_wr_en``, ``tac_wr_idx[8:0]``, ``tac_wr_data[63:0]``
     - memory
     - TAC write on port 0 in this cycle, for forwarding into a same-index
       read
   * - ``ctr_wr_en``, ``ctr_wr_idx[9:0]``, ``ctr_wr_data[7:0]``
     - memory
     - counter write on port 0 in this cycle, for forwarding into a same-byte
       read

Every waiting thread stays waiting until ``refill_done``, and the first
thread of the refill order also leaves waiting in any cycle with
``refill_ready`` = 1. A thread whose miss is not sent in a cycle with
``refill_done`` = 1 does not wait and fetches its group again at once, so no
thread waits for a pulse that has already passed.

Refill order
------------

``ifu_fetch`` keeps the order in which missing threads take the refill. A
thread joins (``miss_queued``) when its group in F2 waits for a refill that
it cannot take (``miss_wait`` without ``miss_valid``). It leaves when its
group takes the refill or hits, on a flush, and when its fault is set. One
flop for each pair of threads (15 at six threads) holds the pair's order. The
thread of the pair that joins later writes it, with whether the other one is
queued, and since only the F2 group's thread can join in a cycle, the flop is
exact while both are queued. ``miss_first`` is the queued thread that no
other queued thread precedes, and ``miss_turn`` is 1 when no thread is queued
or the group in F2 belongs to ``miss_first``. ``ifu_lookup`` gates
``miss_valid`` with it. The turn comes from flops and the F2 owner bits, so
it adds one gate to ``miss_valid``.

The first thread is released from waiting whenever the refill is ready, not
only by ``refill_done``. When the thread ahead of it leaves the order on a
hit, no refill ends, and without that term the first thread would wait on
with the refill idle. A join that a flush cancels in its own cycle may still
write the pair flops, which keeps the ``ex_`` decode off them, and the value
does not matter while the thread is not queued. ``miss_queued`` is cleared
by a resteer or stop in the cycle it arrives, so it stands in the placement
guide of the fetch control registers under the execute channel.

Refill bursts
-------------

Both sides of the crossing take each burst as the four beats of its
request and never end one on ``m_axi_rlast``. ``ifu_axi_master`` counts the
beats it accepts in a two-bit ``beat_index``, which only ``axi_rst_n``
resets, and the fourth beat of each burst (``burst_end``) ends it in the
outstanding and stale counts. Bursts return in order on one ID, so the count
stays in step with the bursts for as long as the fabric returns four beats
per request. ``m_axi_rlast`` travels with the beat as the last bit of the
beat word.

``ifu_refill`` counts written beats in ``beat_count`` and leaves
``REFILL_BEATS`` after the fourth. The victim's tag is written with the
first beat, invalid, and with the fourth, valid only when that beat carries
the last bit and no earlier beat did and no beat carried an error
(``line_good``). An early or missing last bit sets ``beat_error_seen`` and so
only spoils the line, which the waiting thread then requests again. An
error response sets ``response_error`` as well.

Fetch faults
------------

``ifu_refill`` clears its ``response_error`` flag when it takes a miss, in
the ``REFILL_DONE`` cycle and while ``axi_up`` is low, and sets
it when a beat with the error bit is written. ``refill_fault`` is the flag
gated with ``REFILL_DONE``, so only a refill that ends normally can carry a
fault. The ``refill_done`` pulses at the end of a clear and of an AXI reset
never do, and a thread that waits through a clear just fetches again.

A waiting thread does not fetch, so its fetch address still holds the
address that missed. In the ``refill_done`` cycle ``ifu_fetch`` compares the
line of every waiting thread's fetch address with ``refill_line``, and with
``refill_fault`` high each match sets the thread's ``faulted`` bit. The bit
keeps the thread out of the eligible set, as ``waiting`` does, and only a
flush (resteer or stop) clears it. A faulted thread has no group in F1 to
F4, so its fetch address does not move until the flush.

The same match pulse sets ``fault_pending`` of the thread in
``ifu_decode_out``. Both registers take ``~flush`` as their last term, so a
resteer or stop in the ``refill_done`` cycle wins over the set, and a
resteer a cycle later finds ``waiting`` already clear.

While ``fault_pending`` is set, the thread ranks in the arbiter's second
class with whatever it still has queued. The request is the register bit
ORed into the class-2 term, next to the ``iq_next >= 2`` compare, so it adds
no level after the count adders. Without it a thread with one instruction
or a record left would sit in class 3 behind a streaming thread, and its
fault would never be requested. The bit is masked for the choice made in a
cycle in which the thread's own transfer loads, because that load may empty
its queues, and a pick with nothing queued would load a slot with no
``source_fault`` behind it.

Restarting threads are served in the order of their resteers. The arbiter
keeps one flop for each pair of threads (15 at six threads), set when the
higher-numbered thread of the pair is resteered and cleared when the lower
one is, which is exact because ``resteer`` is one-hot. Among the threads
that request the restart class for the next cycle, the one whose resteer
came before every other requester's is picked, and no round-robin follows
it. A restarting thread with nothing to offer yet does not hold back a
later one, so a miss of the first cannot stall the second.

Classes 2 and 3 share one round-robin mask, ``rr_mask``, which holds the
threads numbered after the thread of the last load. A load of a restarting
thread (``pick_restart``) leaves the mask where it was, and so does the
choice made a cycle ahead for the case of a load in this cycle
(``next_mask[1]``). A class 1 transfer therefore does not move the threads
after the restarting one to the front, so threads that restart often do not
skew the shares of the others or delay a faulted thread's drain.

When the thread's instruction and record queues are empty, the pending
fault becomes ``fault_ready``, which is a request of its own. It is formed
from this cycle's empty queues, not from the next counts, which keeps it off
the count adders of the arbiter's worst path. A fault behind the thread's
last instructions is therefore offered two cycles after them, not one. A
fault pick moves no entry out of the queues. It loads ``dec_valid`` =
``01``, ``dec_fault`` = 1 and a slot 0 whose pc is the thread's fetch
address and whose return-stack pointer is the thread's ``ras_pointer``,
both selected by the one-hot ``source_fault`` register, with all other
entry fields 0, because no queue head is selected. The thread has no group
in flight, so its pointer already includes every folded call and return
before the fault. Loading the fault clears ``fault_pending``, so it is
offered once. A flush clears it too. ``source_fault`` itself is not
flushed, which keeps the stop decode off it. After a flush the thread has
no ``fault_ready`` and nothing queued, so the load it steers carries no
valid slot.

.. list-table:: Fourth beat to fault group, no waiting (clk edges after the beat's axi_clk edge)
   :header-rows: 1

   * - Edge
     - Event
   * - 1 to 3
     - the beat FIFO's write pointer passes the three synchronizer flops
   * - 4
     - the beat moves into the refill stage; the write request is raised
   * - 5
     - the beat and the tag word (invalid) are written in the granted
       slot; ``REFILL_SETTLE``
   * - 6
     - ``REFILL_DONE``: ``refill_done``, ``refill_fault``, thread match
   * - 7
     - ``faulted`` and ``fault_pending`` set; the decode arbiter chooses
       the thread for the next cycle
   * - 8
     - the choice is registered; the output register loads the fault
   * - 9
     - ``dec_fault`` and ``dec_valid`` are high

When the pointer misses the first ``clk`` edge after the beat, every step
moves one edge later, which gives the 10th edge in simulation. At the ports a
difference in clock insertion delay can move the count by one more either
way, hence the 8th to 11th edge of the interface.

The general bound adds the write backlog and the decode drain. Each beat
write waits at most 4 cycles (``wait_cycles`` reaches 3, ``wr_urgent`` is
registered, and the urgent write wins the next F0 slot unless a thread
restarts in it), and the beat stage is refilled in the cycle of the write,
so each later beat starts its wait at once. Beats arrive at least one
``axi_clk`` cycle apart, longer than a ``clk`` cycle, so beat k becomes
visible at least 3 - k edges before the last one. The last write therefore
lands at most 16 edges plus one per resteer after the quiet case. A lock or
unlock tag write shares the slot of a beat write and yields the tag port to
the refill's own tag writes, so it never delays a beat.

From the edge that sets ``fault_pending`` to the fault group's first offer,
each cycle is one of these: the one cycle before the first choice, a load of
the thread's own (n of them, then the fault group), a load of another thread
(at most THREADS - 1 before each of the thread's loads under round-robin, or
a restart after a resteer), the one-cycle gap before the fault group, an
empty cycle after a resteer or stop, or a cycle with the offer held. That
gives at most 1 + (n + 1) x THREADS + 1 + 2r + s + h cycles, which with the
9 edges to the set, the 16 of the backlog and its r gives the interface's
11 + 16 + (n + 1) x THREADS + 3r + s + h.

F0 priority
-----------

1. the thread restarting after a resteer in the previous cycle;
2. an urgent write;
3. round-robin among eligible threads;
4. a write that is not urgent.

In the ECO 2 revision the base order still picks the slot from registers,
and a resteer of the cycle can then take the read. The resteer's target
drives the port 1 index through one select after the base's final address
mux, and the base's own order, owners and round-robin bookkeeping stay as
they are. The cycle after such a resteer is the one that the base order
gives the restarting thread, whose group has already been read, so the
group that the resteer displaced is read then from a 9-bit index held in a
register, and F1 takes the other address bits from that cycle's F0 address.
The displaced thread sits out one round-robin choice, since its group is in
no credit count until it is read.

The select is decoded from ``ex_valid``, ``ex_kind``, ``ex_thread`` (below
``THREADS``), ``ex_ras_push``, the registered "a resteer waited" flag and the
tag clear alone. A granted write keeps its slot on port 0, and only a tag
write of the target's own set drops the resteer's read, since that word
reads back undefined; the set compare feeds flops only. Port 1 reads in
every cycle, so its select is off the late path. The revision's 17 new
flops take no reset, because the tag clear that follows every reset holds
them at zero once ``clk`` has had two rising edges while ``rst_n`` is low.
After a pulse with no edge, a stale flop can give a stopped thread an F1
owner in the first cycle after release. We take that as harmless, because
every lookup misses during the clear and the thread's wait ends with it,
but no run covers a reset pulse without a clock edge. Hold padding on the ``ex_`` inputs goes on the short branches
after they fork to the select and to the flush logic, never at the pin, so
that the select path carries none of it.

Clocks and resets
-----------------

Registers that hold control state have an asynchronous reset from their own
domain's reset. Queue, return-stack and capture data registers have none.

``ifu_reset_bridge`` gives each side the other side's reset. Its first two
flops are cleared at once by the foreign reset, so a pulse shorter than a
local cycle is never lost. Its last two are plain flops of the local clock,
reset by the local reset, so its output ``seen_rst_n`` changes only at a
local edge. The output falls at the second local edge after the foreign
reset falls and rises at the fourth after it rises, and it stays low for two
edges at least.

Each side of ``ifu_memory`` keeps a clear register, ``core_clear`` on
``clk`` and ``axi_clear`` on ``axi_clk``, with a flag that the other side's
clear has been seen:

.. list-table::
   :header-rows: 1

   * - Register
     - Reset
     - Next state
   * - ``core_clear``
     - 1 (by ``rst_n``)
     - ``core_clear_next`` = ``!axi_seen_rst_n || (core_clear &&
       !core_peer_cleared)``
   * - ``core_peer_cleared``
     - 0 (by ``rst_n``)
     - set once ``axi_clear`` is seen high through two flops
   * - ``axi_clear``
     - 1 (by ``axi_rst_n``)
     - ``axi_clear_next`` = ``!core_seen_rst_n || (axi_clear &&
       !axi_peer_cleared)``
   * - ``axi_peer_cleared``
     - 0 (by ``axi_rst_n``)
     - set once ``core_clear`` is seen high through two flops

A side's own reset thus puts it in its clear until it has seen the other
side cleared, and a reset of the other side holds it there for as long as
the bridge shows that reset. The clears act on the next state:
``core_fifo_rst_n`` is ``!core_clear_next`` and ``axi_fifo_rst_n`` is
``!axi_clear_next``, so a clear state that the other side sees means
pointers already zeroed. While ``core_fifo_rst_n`` is low, the request
FIFO's write side, the beat FIFO's read side, their pointer synchronizers
and the refill's beat stage (``stage_valid``, ``beats_ready``) are cleared
at each ``clk`` edge, and the write side reads full and the read side empty.
``axi_fifo_rst_n`` does the same for the other two FIFO sides on
``axi_clk``. ``axi_up`` is ``!core_clear_next`` registered in a flop of its
own, because it starts the write request that the F0 select waits for.
``core_up`` is ``axi_fifo_rst_n`` itself, so the AXI side drops beats from
the cycle in which its FIFO side is held full, and ``m_axi_rready`` stays
high.

``ifu_async_fifo`` has a reset pin and a synchronous clear on each side. The
clear zeroes the side's pointers at once and its synchronizer within two
edges. The Gray pointers cross through three flops. The other side's reset
zeroes its pointer between edges, and the bridge needs two local edges to
show that reset, so the third flop keeps the zeroed pointer from being acted
on before the clear that follows it has reached this side.

``ifu_sync`` has ``STAGES`` flops (two, or three for the pointers) and a
synchronous clear. Its second stage takes the first with no gate between, as
the scan flow expects, so the clear skips it. A clear of two edges or more,
which every clear is, still zeroes every stage. The synchronizers of the two
clear registers have the clear tied off.

Apart from the bridges' first two flops, no register is cleared by the other
domain's reset. Sign-off's crossing tables name those flops as the only
reset crossings, the clear registers as synchronized signals, and the clear
registers, their flags and the bridge outputs as the gates of the pointer
synchronizers. ``test_mode`` switches no clear, because in shift both resets
are held high, and the bridges and clear registers act only through
synchronous clears, which the scan flops bypass.
