Cieza-IFU interface
===================

Cieza-IFU fetches RV32IM code (no compressed instructions) for up to six
hardware threads and hands it to decode two instructions per cycle. This
document gives everything that can be seen at its ports: the signals, the
packet formats, the order of events and the outcome wherever two requests
meet on one address or resource. A testbench can be written from it alone.
``THREADS`` (6 in this design, range 2 to 6) sets the number of threads. Thread
numbers at the ports are three bits wide whatever ``THREADS`` is, and a
packet for a thread number of ``THREADS`` or more has no effect.

Terms
-----

Fetch group
   Four instructions at a 16-byte aligned address. Slot ``s`` of a group holds
   the instruction at byte offset ``4*s``.

Line
   A 32-byte aligned block, two fetch groups. The cache holds 512 lines in
   256 sets of two ways; the set index is ``address[12:5]``.

Branch
   ``jal``, ``jalr`` or a conditional branch (opcode ``1100011``). A *call* is a
   ``jal`` or ``jalr`` whose ``rd`` is ``x1`` or ``x5``. A *return* is a ``jalr``
   with ``rd`` = ``x0``, ``rs1`` = ``x1`` or ``x5`` and immediate 0.

Fold
   A branch that the unit predicts taken is removed from the instruction
   stream. Its *branch record* is sent to decode instead, and fetch goes on at
   the predicted target.

Restore state
   What the unit tags on every instruction and record: history (4 bits),
   return-stack pointer (4 bits) and counter index (12 bits). Execute sends it
   back with resteers and branch updates.

Ports
-----

Every port except ``axi_clk``, ``axi_rst_n`` and ``m_axi_*`` is in the
``clk`` domain. Inputs are sampled and outputs change at the rising edge.

.. list-table:: Clocks, resets and test
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 104 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, released synchronously to ``clk``
   * - ``axi_clk``
     - in
     - 1
     - AXI fabric clock, 78 MHz, asynchronous to ``clk``. ``clk`` and
       ``axi_clk`` must each run at more than a third of the other's
       frequency.
   * - ``axi_rst_n``
     - in
     - 1
     - AXI reset, active low, released synchronously to ``axi_clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - forces clock gates open; 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - chain inputs; chains 0 to 6 on ``clk``, chain 7 on ``axi_clk``
   * - ``scan_out``
     - out
     - 8
     - chain outputs, low until the chains are stitched in the layout

.. list-table:: Decode port (north edge), one transfer per cycle
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``dec_valid``
     - out
     - 2
     - slot valid bits: ``00`` none, ``01`` slot 0 only, ``11`` both slots
   * - ``dec_fault``
     - out
     - 1
     - the transfer is a fault group (see Fetch errors); 0 whenever
       ``dec_valid`` is ``00``
   * - ``dec_thread``
     - out
     - 3
     - thread of every slot and record in the transfer
   * - ``dec_instr0``, ``dec_instr1``
     - out
     - 32
     - instruction word of slot 0 and slot 1
   * - ``dec_pc0``, ``dec_pc1``
     - out
     - 30
     - instruction address bits [31:2]
   * - ``dec_alt0``, ``dec_alt1``
     - out
     - 30
     - alternate address bits [31:2]: PC plus immediate for a conditional
       branch or ``jal``, PC + 4 for every other instruction
   * - ``dec_hist0``, ``dec_hist1``
     - out
     - 4
     - history of the target-address cache entry when ``dec_hit`` is 1,
       else 0
   * - ``dec_ras0``, ``dec_ras1``
     - out
     - 4
     - the thread's return-stack pointer after this instruction
   * - ``dec_cidx0``, ``dec_cidx1``
     - out
     - 12
     - counter index ``{pc[9:2], hist}``
   * - ``dec_hit0``, ``dec_hit1``
     - out
     - 1
     - the target-address cache held an entry for this instruction's slot
       whose type matches the instruction there (see Branch records and
       folding). A return counts only while its thread's return-stack top
       has been written since ``rst_n``
   * - ``dec_br_valid``
     - out
     - 1
     - a branch record is in the transfer
   * - ``dec_br_pos``
     - out
     - 2
     - where the folded branch stands: 0 before slot 0 and for a record
       alone, 1 between two valid slots, 2 after the last valid slot
   * - ``dec_br_pc``
     - out
     - 30
     - folded branch's address bits [31:2]
   * - ``dec_br_instr``
     - out
     - 32
     - folded branch's instruction word
   * - ``dec_br_target``
     - out
     - 30
     - predicted target bits [31:2], where fetch went on
   * - ``dec_br_hist``, ``dec_br_ras``, ``dec_br_cidx``
     - out
     - 4, 4, 12
     - restore state of the folded branch (return-stack pointer after its
       push or pop)
   * - ``dec_ready``
     - in
     - 1
     - decode takes the transfer in this cycle

.. list-table:: Execute return port (north edge), one packet per cycle, no ready
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ex_valid``
     - in
     - 1
     - a packet is present
   * - ``ex_kind``
     - in
     - 2
     - 0 resteer, 1 branch update, 2 resteer with branch update,
       3 configuration
   * - ``ex_thread``
     - in
     - 3
     - thread of the packet
   * - ``ex_pc``
     - in
     - 30
     - branch address bits [31:2] (update), or the address of the call whose
       return address ``ex_ras_push`` pushes (resteer)
   * - ``ex_target``
     - in
     - 30
     - resteer address, the branch's taken target (update), or the
       configuration payload address
   * - ``ex_taken``
     - in
     - 1
     - branch outcome (update)
   * - ``ex_type``
     - in
     - 2
     - branch type (update): 0 conditional, 1 ``jal``, 2 other ``jalr``,
       3 return
   * - ``ex_hist``, ``ex_cidx``, ``ex_hit``
     - in
     - 4, 12, 1
     - the branch's tagged history, counter index and hit bit (update)
   * - ``ex_ras``
     - in
     - 4
     - return-stack pointer that the thread takes (resteer): the pointer tagged
       on the instruction after which fetch restarts, less one when that
       instruction is a return that the unit did not fold
   * - ``ex_ras_push``
     - in
     - 1
     - after restoring, push ``ex_pc`` + 4 (resteer after a call that was not
       folded)
   * - ``ex_op``
     - in
     - 3
     - configuration operation (configuration)

.. list-table:: AXI4 read port (south edge), ``axi_clk`` domain
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - 1, 1
     - read address handshake
   * - ``m_axi_araddr``
     - out
     - 32
     - line address, bits [4:0] zero
   * - ``m_axi_arid``
     - out
     - 1
     - always 0
   * - ``m_axi_arlen``
     - out
     - 8
     - always 3 (four beats)
   * - ``m_axi_arsize``
     - out
     - 3
     - always 3 (eight bytes)
   * - ``m_axi_arburst``
     - out
     - 2
     - always 1 (INCR)
   * - ``m_axi_arcache``, ``m_axi_arprot``
     - out
     - 4, 3
     - always ``0010`` (normal, non-cacheable, non-bufferable) and ``100``
       (instruction, secure, unprivileged)
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - 1, 1
     - read data handshake
   * - ``m_axi_rdata``
     - in
     - 64
     - beat data, little-endian: bits [31:0] are the lower instruction
   * - ``m_axi_rresp``
     - in
     - 2
     - 0 OKAY; any other value marks the line bad and ends in an
       instruction access fault (see Fetch errors)
   * - ``m_axi_rlast``
     - in
     - 1
     - expected with the fourth beat of each burst; it does not end the
       burst (see Fetch, cache and refill)
   * - ``m_axi_rid``
     - in
     - 1
     - ignored

Decode port
-----------

A transfer takes place in each cycle in which ``dec_ready`` is 1 and
``dec_valid`` is not ``00`` or ``dec_br_valid`` is 1. Every slot and the record
of one transfer belong to ``dec_thread``, in program order: slot 0 before
slot 1, and the record at the place that ``dec_br_pos`` gives. A transfer can
hold a record alone (``dec_valid`` = ``00``). This happens when two folded
branches follow each other with no instruction between them, and when no
instruction of the thread has been fetched after the record yet (for example
after a resteer to a folded jump).

A transfer with ``dec_fault`` = 1 is a fault group. It tells decode that
the thread's next instruction could not be fetched, and it is the last
transfer of that thread until execute resteers or stops it. Its fields are
given under Fetch errors.

An offer stays unchanged until it is taken, with two exceptions: a resteer
or stop of the offered thread withdraws it in the next cycle, and ``rst_n``
withdraws it at once. Decode may hold ``dec_ready`` low for any time.

The unit chooses the thread of each transfer in this order:

1. threads restarting after a resteer whose first instructions have not yet
   been offered, in the order of their resteers;
2. round-robin among threads with two or more instructions queued, threads
   whose record queue is full and threads whose fault is set (see Fetch
   errors), whatever they have queued;
3. round-robin among threads with one instruction or a record queued.

A class 1 transfer leaves the round-robin of classes 2 and 3 where it was, so
the next transfer of those classes goes to the thread that would have come
next without it.

For the transfer right after one of its own, a thread whose fault is set or
whose record queue is full may rank by its queue instead of in class 2. A
thread whose record queue is full cannot fetch until decode takes a record,
so in class 3 it would wait for as long as other threads stream.

Each thread has a queue of 16 instructions and a queue of 4 branch records.
Every instruction and every record of a thread reaches decode exactly once and
in program order, unless a resteer or stop of that thread removes it first.
A fault group is offered only after every instruction and record of its
thread that was fetched before it has been taken.

Idle cycles
~~~~~~~~~~~

The port offers a transfer in every cycle in which some thread has an
instruction, a record or a fault group queued. There are two exceptions. The
cycle after a resteer or stop may be empty, because its offer was withdrawn.
After a stop, the second cycle after it may be empty as well, because the
choice for that cycle is made without the stop and can still fall on the
stopped thread.
A cycle may also be empty when a fault group is first offered within the
two cycles after it, because a fault group becomes a request only once its
thread's queues have been seen empty. A thread that is restarting but has nothing queued yet never holds
the port. Because a fetch group is written to its thread's queue whole, a
transfer that takes some instructions of a group and leaves the next one in
program order queued must be followed by a transfer in the next cycle (of any
thread) while ``dec_ready`` is 1, unless a resteer arrived in the cycle of
that transfer, or a stop in that cycle or the one before it.

Branch records and folding
--------------------------

Each fetch group has at most one prediction, that of the first branch that
the target-address cache (TAC) holds for the group's address at or after the
slot where fetch entered it. The unit folds that branch when the
instruction in its slot has the type that the TAC entry states (type 2 a
``jalr`` that is not a return, type 3 a return) and:

* a conditional branch: its counter predicts taken;
* ``jal`` and other ``jalr``: always, to the TAC's target;
* a return: to the thread's return-stack top, when that entry has been
  written since ``rst_n``; a return whose top entry was never written is not
  folded, so no prediction uses an unknown address.

A folded call pushes its PC + 4 on the thread's return stack; a folded return
pops it. Instructions after the folded branch in the same group are dropped,
and fetch goes on at the target (at the target's slot, so that slots before
it are dropped). Nothing but folded branches is predicted taken: a branch
that is not folded is an ordinary instruction whose prediction is the next
sequential address.

The record carries the branch's whole instruction word, so execute can check
the condition, write ``rd`` of a folded call with its PC + 4 and compute the
real target, and it carries the predicted target, so execute can compare the
two. Execute resteers when they differ.

Execute return port
-------------------

The port takes one packet in every cycle with ``ex_valid`` = 1. The first
rising edge of ``clk`` at which ``rst_n`` is high takes a packet, and packets
during ``rst_n`` are ignored.

Resteer (kind 0 or 2)
   In the cycle it arrives (cycle 0), the thread's queues, its decode offer
   and its fetch groups in flight are discarded, its fetch address becomes
   ``ex_target``, its return-stack pointer becomes ``ex_ras`` (plus one when
   ``ex_ras_push`` is 1, with ``ex_pc`` + 4 written at the new top), its
   fault is cleared (see Fetch errors) and the thread is running. A stopped
   thread starts this way. On a line that hits,
   the first instruction at ``ex_target`` is offered on ``dec_`` in cycle 6
   when decode is ready, and never later than cycle 7 under the premises of
   the latency bound in the ECO 2 section, whose rules hold here one cycle
   later. This bound holds for every hit, including one whose first
   instruction is a folded branch, whose record is then offered alone.

Branch update (kind 1 or 2)
   Trains the predictor with the outcome of one branch: the counter at
   ``ex_cidx`` counts up when ``ex_taken`` is 1 and down when it is 0,
   saturating at 0 and 3. When ``ex_taken`` is 1, or when ``ex_hit`` is 1, the
   TAC entry at ``ex_pc[12:4]`` is written with the branch's tag, slot, type,
   target and history ``{ex_hist[2:0], ex_taken}``. A kind 2 packet has one
   address, ``ex_target``, which is both the resteer address and the taken
   target, so it serves a branch that was taken against its prediction. A
   folded branch that fell through is sent as a resteer to its PC + 4 and a
   separate update. The counter table takes one update every two cycles and
   holds four waiting updates, so no counter step is lost while updates come
   at most one every two cycles. When more arrive, the counter step of the
   oldest waiting update is dropped, and its TAC write is still made.
   Updates change only predictions, never which instructions reach decode.

Configuration (kind 3)
   ``ex_op`` selects the operation:

   .. list-table::
      :header-rows: 1

      * - ``ex_op``
        - Operation
      * - 0
        - stop ``ex_thread``: as a resteer, but the thread is then stopped
      * - 1
        - invalidate the cache: every line becomes invalid and unlocked
      * - 2
        - lock the line at ``ex_target``
      * - 3
        - unlock the line at ``ex_target``
      * - 4 to 7
        - reserved, no effect

A lock of a line that is not in the cache has no effect. A lock is refused
(has no effect) when the other way of the set is already locked, so every set
keeps a way that a miss can replace. Unlocking a line that is not in the cache
or not locked has no effect. A lock or unlock takes effect when its tag write
is made, in a write slot like a refill write, normally within 8 cycles. The
order of a lock and a miss in the same set in those cycles is free: the line
can be replaced first, and the lock then has no effect, so software locks a
line only while no other thread can miss in its set. Once the lock's tag write
is made, no refill replaces the line until an unlock or an invalidate. Besides the one being acted on, at most
two lock or unlock packets wait, and one that arrives while two wait is
dropped.
Packets for a stopped thread act as for a running one; only a resteer starts
it.

Fetch, cache and refill
-----------------------

Every running thread that is not waiting for a line, and whose queues have
room for a full group counting its groups in flight, is eligible to fetch. The
unit starts at most one group a cycle. A thread alone on straight code that
hits fills decode at two instructions per cycle. A thread whose group misses
waits until the line is written, then fetches the group again. The unit
refills one line at a time: a thread that misses while another line is being
refilled waits for that refill to end and then fetches again, so two threads
that miss on one line are served by one refill.

Threads whose groups miss take the refill in the order in which they first
missed. A thread keeps its place through later misses of the same fetch, and
leaves the order when its group takes the refill or hits, or on a resteer,
stop or fetch fault of the thread. While any thread is in the order, only the
first one's group may start a refill. The line of a thread whose group misses
is therefore requested after at most THREADS refills of other lines have
started, counting the one in progress when it missed. A clear or an AXI reset
holds every refill until it ends, and a thread whose burst leaves its line
invalid, or whose refill an AXI reset abandons, misses again and joins the
order behind the threads then in it. For example, when thread 5 misses
during a refill for thread 1, with threads 2 and 3 in the order, thread 5's
line is requested once the refills for threads 1, 2 and 3 have started,
whatever the other threads fetch meanwhile.

A line is replaced in the way that is invalid, else in the unlocked way, else
in the least recently used way. Its tag is written invalid together with the
first data write, and valid after the last, so no fetch sees a half-written
line. A group that hits is a use of its line in the cycle in which its tags
are compared, two cycles after the group starts, even when a fold, resteer
or stop of its thread discards it in that cycle. A group that its thread
discards earlier (by a fold, a miss, a resteer or a stop) leaves the order
of its set unchanged, and so does a group that misses. A group that misses
in the cycle in which a resteer or stop of its thread arrives may still
request its line. Refill, tag and
invalidate writes take a cycle in which no group starts. A write that asks
for a slot takes the first cycle in which no thread restarts and no thread is
eligible to fetch, so in its first 4 cycles of waiting it delays no fetch.
After 4 cycles of waiting it is served ahead of every thread except one
restarting after a resteer, so it waits 4 cycles plus one for each resteer
that arrives meanwhile. For example, thread 2 alone is resteered in cycle 0
to the last instruction of a group that hits, and a lock's tag write asks
for a slot in cycle 1. The thread fetches in cycles 1 to 4 and the write
takes cycle 5, in which the thread has four groups in flight and is not
eligible. The thread's first instruction is offered in cycle 6 and its next
group from cycle 7.

The line is requested as one AXI4 burst of four 8-byte beats (INCR, from the
line's first byte), and beat ``k`` carries the instructions at byte offsets
``8k`` and ``8k+4`` of the line. ``m_axi_rready`` is low while the unit's four
beat buffer is full. The unit counts the beats it accepts and takes every
burst as exactly the four beats that ``m_axi_arlen`` = 3 asks for, whatever
``m_axi_rlast`` says. A burst whose ``m_axi_rlast`` is missing on its fourth
beat or present on an earlier one still ends on its fourth beat and leaves
the line invalid, and the waiting thread fetches the group again, which
requests the line again. An error response on any beat is a fetch error
instead, reported after the fourth beat as described below, even when
``m_axi_rlast`` is misplaced as well.

After ``rst_n`` is released the unit clears every tag and TAC entry and sets
every counter to 1 (weakly not taken), in 1,024 cycles. After each
invalidate it clears every tag, in 256 cycles. An invalidate that arrives
while a clear runs or waits for a refill is absorbed by that clear. Until a
clear ends every lookup misses, TAC entries are ignored and refills wait.
``ex_`` packets are still taken, but whether a branch update that arrives
during the clear after ``rst_n`` writes its TAC entry or steps its counter is
free. An invalidate that arrives during a refill waits for the refill to end.
Whether it waits or not, every group that starts from the cycle after the
invalidate arrives misses, and a group that starts in the invalidate's cycle
or before can still hit.

Fetch errors
~~~~~~~~~~~~

A burst in which any beat carries a response other than OKAY (SLVERR or
DECERR) leaves its line invalid, as the victim's tag was written invalid
with the first beat. Every thread that is waiting for that line when the
refill ends takes an instruction access fault. Such a thread requests
nothing more, and once decode has taken every instruction and record of
the thread that came before the failed fetch, decode is offered one fault
group for it:

.. list-table::
   :header-rows: 1

   * - Field
     - Value in a fault group
   * - ``dec_valid``, ``dec_fault``, ``dec_br_valid``
     - ``01``, 1, 0
   * - ``dec_thread``
     - the faulting thread
   * - ``dec_pc0``
     - the address of the failed fetch, bits [31:2]
   * - ``dec_instr0``, ``dec_hist0``, ``dec_hit0``
     - 0
   * - ``dec_ras0``
     - the thread's return-stack pointer after its last instruction or
       record offered before the fault group, which execute returns as
       ``ex_ras`` with the resteer that follows the fault
   * - ``dec_alt0``, ``dec_cidx0``
     - as for any slot 0 with these values: ``dec_pc0`` + 1 (the address
       plus 4) and ``{dec_pc0[7:0], 4'b0000}``
   * - slot 1 and the other ``dec_br_`` fields
     - undefined

The failed fetch address is the address that the thread's program order
reaches after its last instruction or record offered before the fault
group: the next sequential address after an instruction, and the predicted
target after a folded branch's record. It need not be the line's first
address. For example, thread 2 is resteered to 0x8000_0048, the line at
0x8000_0040 misses and its burst returns DECERR on one beat. Once decode
has taken thread 2's older transfers, it is offered ``dec_thread`` = 2,
``dec_pc0`` = 0x2000_0012 and ``dec_fault`` = 1.

The fault group is offered until decode takes it, like any other offer.
It is first offered two cycles or more after the thread's last older
transfer was first offered, so the cycle between carries another thread's
transfer or nothing. The thread then stays quiet: it sends nothing to decode and requests
nothing until a resteer or a stop. A resteer clears the fault, and the
thread fetches from ``ex_target`` as after any resteer. If that address lies
in the failed line, it misses and the line is requested in a new burst, so
a retry after the resteer can see an OKAY response. Threads that do not wait
for the failed line are not affected: a thread that waits for another line
when the refill ends fetches its group again, and the other threads keep
fetching and missing as usual.

A resteer or stop of a thread beats the setting of its fault, even in the
cycle in which the refill ends. After a resteer or stop, no fault group of
that thread carries a fault of the old path, and a fault group after a
resteer names only an address that the new path has fetched.

The fault reaches decode within a bounded time. Take the ``axi_clk`` edge
at which the burst's fourth beat is transferred (``m_axi_rvalid`` and
``m_axi_rready`` high) and count the rising edges of ``clk`` at the ports
after it. Edges are counted at the ports, so the figures
hold for any phase of the two clocks and any difference in their insertion
delays below one ``clk`` period. In the quiet case the thread has no older
instruction or record left to offer, ``dec_ready`` is high, no other thread
is running and no packet arrives on ``ex_``. ``dec_fault`` is then 1 from an
edge between the 8th and the 11th. In every case it is 1 by the edge

   11 + 16 + (n + 1) x THREADS + 3r + s + h

at the latest, where

* n is the number of the thread's instructions and records that decode has
  not yet taken at the fourth beat (at most 20),
* r and s are the resteers and the stops of other threads accepted from the
  burst's first beat on,
* h is the number of cycles in which an offer is held with ``dec_ready`` low
  from the fourth beat on.

The terms come from the three things that can delay the fault. The burst's
four beat writes each wait at most 4 cycles for a write slot, plus one for
each resteer meanwhile, and a later beat's write does not start before the
earlier ones are done. Lock and unlock writes share the beats' slots and
never delay them. On the decode side, at most THREADS - 1 transfers of other
threads come before each transfer of the faulted thread and before its fault
group, apart from the first transfer of each thread restarting after a
resteer. For example, with THREADS = 6, a thread that faults with one
instruction left while every other thread runs and no packet arrives has its
fault group offered by the 11 + 16 + 12 = 39th edge.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - resteer and fold of the same thread in one cycle
     - the resteer wins; the folded group is discarded
   * - resteer and branch update in one cycle
     - one packet (kind 2) carries both, and both act
   * - resteer of a thread whose line is being refilled
     - the refill completes; the line stays in the cache unless a beat
       carried an error response, and the resteered thread takes no fault
       from it unless it waits for that line again (see below). The thread
       fetches from the new address
   * - refill or tag write and a fetch of the same line
     - cannot meet: writes take a cycle with no fetch
   * - TAC or counter write and a read of the same word in one cycle
     - the write goes ahead and the read returns the written word
   * - two threads missing on one line
     - one refill; both fetch again when it ends
   * - lock of the last unlocked way of a set
     - refused
   * - branch update for a stopped thread
     - trains as for a running one
   * - more updates than the counter table can take
     - the counter step of the oldest waiting update is dropped, and its TAC
       write is still made
   * - resteer or stop of a thread whose fault is set or offered, or in
       the cycle in which its refill fails
     - the resteer or stop wins: the fault is cleared or never set, an
       offered fault group is withdrawn in the next cycle, and one that
       would have been offered is not. After a resteer the thread fetches
       from ``ex_target``, after a stop it stays stopped
   * - resteer of a thread into a line whose burst is in progress and fails
     - the thread misses, waits for that burst and takes its fault; when the
       resteer comes after the burst's fourth beat, the thread may instead
       request the line in a new burst (the order is free)
   * - two threads waiting for one line whose burst fails
     - both take the fault, and each gets its own fault group
   * - a burst fails while a thread waits for another line
     - that thread fetches its group again and takes no fault
   * - invalidate and a fault
     - the fault stays; an invalidate that arrives during the failing refill
       waits for it to end, and the waiting threads take the fault as usual
   * - a thread that waits through a clear that follows a failed refill of
       its line
     - no fault; the end of the clear only makes the thread fetch its group
       again, which requests the line in a new burst
   * - lock or unlock of the failed line
     - no effect, because the line is not in the cache
   * - branch update or other configuration packet for a faulted thread
     - acts as for any thread; only a resteer or stop clears the fault

Resets
------

What follows holds while ``clk`` and ``axi_clk`` keep the frequency ratio
given under Ports. While ``rst_n`` is low, ``dec_valid``, ``dec_fault`` and
``dec_br_valid`` are 0, ``ex_`` packets are ignored, and every thread is
stopped when it rises. A fault that was set or offered when ``rst_n`` fell
is lost, and no fault group is offered after the release. While
``axi_rst_n`` is low, ``m_axi_arvalid`` and ``m_axi_rready`` are 0, and
``m_axi_rready`` is still 0 at the first edge of ``axi_clk`` after it rises.

``axi_rst_n`` alone
   The refill in progress is abandoned and its line left invalid; the
   waiting thread fetches the group again once ``axi_rst_n`` has risen, and
   the other threads go on fetching on hits throughout. A fetch in the first
   cycle after the release behaves as any other. A fault that was set before
   the reset stays and is offered as usual. A refill that the reset abandons
   sets no fault, even when a beat with an error response had arrived, and
   its waiting thread fetches again after the release. When the reset comes
   between a failing burst's fourth beat and the end of its refill, either
   outcome can happen. As AXI4 defines, the reset
   also resets the fabric's side of the port, so no beat of a burst issued
   before it arrives afterwards.

``rst_n`` alone
   The AXI side keeps a presented request until ``m_axi_arready``, then
   takes and drops every beat of its outstanding bursts. A request that the
   unit made just before ``rst_n`` fell can still be raised at the first two
   edges of ``axi_clk`` after the fall, and at the third when ``rst_n``
   falls too close before the first to be taken at it, even when a shorter
   pulse has already ended. Its beats are dropped like those of the other
   outstanding bursts. No other request is issued until ``rst_n`` has risen.
   ``m_axi_rready`` is 1 at every edge of ``axi_clk`` while ``rst_n`` is
   low, from the fourth edge after it falls, whether or not a burst is
   outstanding. At the first two edges, and at the third when ``rst_n``
   falls too close before the first to be taken at it, it can be 0 while the
   unit's beat buffer is full. No beat of a burst that was outstanding when
   ``rst_n`` fell is written into a line, even after a pulse of ``rst_n`` so
   short that no edge of ``axi_clk`` falls within it, so the next miss of
   that line is served by one new burst. A resteer in the first cycle after
   ``rst_n`` rises is taken.

ECO 1 revision: no-fold bit
---------------------------

The ECO 1 revision gives each thread a no-fold bit. While a thread's bit is
set, its conditional branches are predicted not-taken and never folded. Such
a branch reaches decode as an ordinary instruction, with ``dec_hit`` and
``dec_hist`` as for any branch that the TAC holds and the counter predicts
not-taken, and fetch goes on at the next sequential address. The thread's
``jal``, other ``jalr`` and returns still fold as described above, and branch
updates train the counters and the TAC as before, so a conditional branch
folds again with its training once the bit is cleared. The other threads are
not affected. In the base revision the two operations below are reserved and
have no effect. This revision does not contain the ECO 2 revision, so a
resteer restarts its thread as in the base revision.

.. list-table:: Configuration operations added
   :header-rows: 1

   * - ``ex_op``
     - Operation
   * - 4
     - set the no-fold bit of ``ex_thread``
   * - 5
     - clear the no-fold bit of ``ex_thread``
   * - 6, 7
     - reserved, no effect

.. list-table:: State added
   :header-rows: 1

   * - Register
     - Width
     - Reset
     - Description
   * - ``no_fold``
     - one bit per thread
     - 0 (by ``rst_n``)
     - set by operation 4 and cleared by operation 5 for ``ex_thread``

A packet that arrives in cycle 0 changes the bit at the end of cycle 0. The
bit is registered with each fetch group as the group passes from F2 to F3,
so the new value rules every group whose fold decision (F3) is made in
cycle 2 or later, and the groups decided in cycles 0 and 1 keep the old
value. Instructions and records
already in a queue reach decode as they were fetched. After a resteer in
cycle R the thread's first group is decided in cycle R + 4, so a packet up to
cycle R + 2 rules that group and a packet from cycle R + 3 on does not. Every
group that the thread fetches after a resteer that follows the packet obeys
the new value.

.. list-table:: Requests that meet, ECO 1
   :header-rows: 1

   * - Case
     - Outcome
   * - no-fold packet in the cycle of a fold decision of the same thread
     - the decision uses the old value, and so does the thread's group in F2
       in that cycle
   * - no-fold packet during ``rst_n``
     - ignored, like every packet; the bits are 0 when ``rst_n`` rises
   * - no-fold packet in the first cycle after ``rst_n`` rises
     - taken; the bit is set or cleared at the end of that cycle
   * - ``rst_n`` while a bit is set
     - the bit is cleared, so conditional branches fold again after the
       release
   * - no-fold packet for a stopped thread
     - the bit is set or cleared, and a later resteer starts the thread with
       it
   * - resteer or stop of a thread whose bit is set
     - the bit stays set
   * - set while the bit is set, clear while it is clear
     - no change
   * - no-fold packet for a thread number of ``THREADS`` or more
     - no effect

ECO 2 revision: restart in the resteer cycle
--------------------------------------------

In the ECO 2 revision a resteer restarts its thread in its own cycle. The
resteer address goes straight from ``ex_target`` into the fetch of cycle 0,
ahead of round-robin, so that on a hit the first instruction at
``ex_target``, or the record of a folded first branch, is offered on
``dec_`` in cycle 5, one cycle earlier than in the base revision. The ports,
the packet formats and every other rule stay as in the base revision, except
where the table of requests that meet below says otherwise, and
the thread's queues, offer, groups in flight, return-stack pointer and fault
are handled in cycle 0 as the Resteer rule states.

This revision does not contain the ECO 1 revision: ``ex_op`` 4 and 5 stay
reserved and have no effect. No revision with both changes is built. One
would keep the rules of both sections as they stand, because the no-fold
bit acts on the fold decision in F3 and this change only on the F0 slot.

.. list-table:: Resteer timeline on a hit, ECO 2
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Event
   * - 0
     - The resteer arrives, the thread's old state is discarded and the
       group at ``ex_target`` starts fetch.
   * - 1 to 3
     - The group is read, looked up and predicted.
   * - 4
     - The group is written, and with the thread's queue empty it also loads
       the decode output register.
   * - 5
     - The first instruction, or the record of a folded first branch, is
       offered.

The thread's second group is fetched in cycle 2 at the earliest and is
offered from cycle 7, as in the base revision.

Latency bound
~~~~~~~~~~~~~

The cycle-5 figure assumes that decode holds no offer in cycle 4, and that
no other thread restarting after an earlier resteer still waits for its
first offer. The group loads the decode output register in cycle 4 at the
earliest, so a held offer (``dec_ready`` low with a transfer offered) in
cycles 0 to 3 does not delay it. From cycle 4 on, the first offer comes in
the cycle after the first cycle in which the register can load. Each thread
whose restart came earlier and is still unoffered moves it one cycle later,
and so does each load that a resteer or stop of another thread withdraws.
Threads restarting
after resteers are offered in the order of their resteers (class 1 of the
decode port), so that a held offer cannot let a later resteer's thread go
ahead of an earlier one. For example, thread 1 is resteered in cycle 0 and
thread 4 in cycle 1, and decode holds thread 2's offer in cycle 4. Thread 1
is then offered in cycle 6 and thread 4 in cycle 7, each one cycle late. The
same two rules set the base revision's bound, one cycle later.

Waiting resteers
~~~~~~~~~~~~~~~~

A resteer waits one cycle, and its thread fetches in cycle 1 ahead of every
thread and write, as in the base revision, when:

* a refill, lock or unlock write granted in cycle 0 writes the tag of the
  set that ``ex_target`` falls in. The grant is settled before the
  resteer's inputs, so the write keeps its cycle. The read of that cycle is
  dropped, because the memory returns an undefined word for a tag that it
  writes at the same time;
* the resteer pushes (``ex_ras_push`` = 1), because the return address is
  written at the end of cycle 1;
* the tags are being cleared, from the second cycle after an invalidate's
  packet (from ``rst_n`` for the clear after a reset) to the cycle after the
  clear's last write. Every lookup misses then anyway;
* a resteer arrived in the cycle before and waited.

A granted write that writes no tag (a refill beat between the first and the
last) or the tag of another set does not delay the resteer, and both go
ahead in cycle 0. No resteer waits more than one cycle. A waiting thread's
first instruction is offered in cycle 6 on a hit, under the premises above
counted from cycle 5.

The return address of a pushing resteer is written at the end of cycle 1 in
every case, and a later resteer never cancels that write. A later resteer of
the same thread sets the thread's pointer from its own ``ex_ras``.

Displaced round-robin group
~~~~~~~~~~~~~~~~~~~~~~~~~~~

When round-robin had chosen another thread for cycle 0 and the resteered
thread fetches in that cycle, the other thread's group is read in cycle 1
instead, at the address that it had in cycle 0. Cycle 1 is the cycle that
the base revision gives the restarting thread, whose group has already been
read. When resteers go on in consecutive cycles, the group is read in the
first cycle after them that no resteer takes. Round-robin does not choose
that thread again before the second cycle after its group is read. A
resteer, stop, miss, fault or fold of that thread in the meantime drops the
group, and the thread goes on as those rules state. A displaced group is
therefore never lost, never read twice and never read after a group that
follows it in program order.

For example, with all six threads running, round-robin has chosen thread 3
for cycle 0 and thread 0 is resteered in that cycle. Thread 0's target is
read in cycle 0 and offered in cycle 5, thread 3's group is read in cycle 1,
and round-robin chooses thread 3 for cycle 3 at the earliest. The displaced
thread sits out the choice after round-robin has picked, so a pick that
falls on it leaves that F0 slot unused. With thread 3 the only other thread
running, no group is fetched in cycle 2, and thread 0's second group is read
in cycle 4.

Port 1 of the memories reads in every cycle in this revision, since its
select stays off the resteer's path. Every read that no thread owns is
dropped.

After ``rst_n``
~~~~~~~~~~~~~~~

The tag clear after ``rst_n`` is under way from the first cycle after the
release, as in the base revision (see Fetch, cache and refill). A resteer in
that cycle waits one cycle, its lookup misses, and the thread fetches its
group again when the clear ends, so no fetch hits on the tag memories'
contents from before the reset.

.. list-table:: Requests that meet, ECO 2
   :header-rows: 1

   * - Case
     - Outcome
   * - resteer and a granted refill, lock or unlock write of the tag of its
       set
     - the write goes ahead; the thread fetches in cycle 1 and is offered in
       cycle 6 at the earliest
   * - resteer and any other write granted in that cycle
     - both go ahead; on a hit the thread is offered in cycle 5
   * - resteer into the line that a refill is writing
     - the write goes ahead; the victim way's tag reads invalid from the
       first beat, so the lookup misses and the thread waits for the
       refill. This row replaces the base revision's rule that writes and
       fetches of one line cannot meet
   * - resteer and a waiting write that is not granted in that cycle
     - the resteered thread fetches, and the write waits as before
   * - resteers of two threads in consecutive cycles
     - each fetches in its own cycle; when the first had to wait, the second
       waits too and fetches in the next cycle, ahead of every thread and
       write
   * - resteer and the round-robin choice of another thread in one cycle
     - the resteered thread fetches, and the other thread's group is read in
       the next cycle that no resteer takes
   * - resteer, stop, miss, fault or fold of a thread whose displaced group
       is still to be read
     - the group is dropped, and the thread goes on as that event states
   * - two resteers of one thread in consecutive cycles
     - the first group is discarded, and the second resteer restarts the
       thread as any resteer does
   * - resteer that pushes (``ex_ras_push`` = 1)
     - the thread fetches in cycle 1 and is offered in cycle 6 at the
       earliest; a return in its first group folds to ``ex_pc`` + 4, as in
       the base revision
   * - resteer during a tag clear, the first cycle after ``rst_n`` included
     - the thread waits one cycle, misses, and fetches again when the clear
       ends
   * - resteer for a thread number of ``THREADS`` or more
     - no effect; the slot stays with the thread or write that had it
   * - stop
     - as in the base revision; the stopped thread takes no slot

This revision waits for a change on execute's side. Execute must take the
restarted thread's first transfer in cycle 5 after the resteer, one cycle
earlier than the base revision offers it, so its handling of the thread's
old path has to be over by then. Until execute's protocol allows this, the
base revision ships.
