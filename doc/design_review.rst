Cieza-IFU design review
=======================

Each fault found by working concrete cases through the plan and the
specification is listed here with its failing case, its severity, the fix
and the bench test or layout run that covers it. Bench tests are named by
their plusarg. What each run gave is in the run records, and each serious
row needs its covering run before the first full pass is declared.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One thread on straight code that hits started a group only once in
       four cycles and gave decode 1.0 instruction per cycle.
     - serious
     - After each F0 the thread's address steps to the next sequential group,
       and a fold kills the thread's younger groups. Short folded loops still
       need four running threads for 2.0 (*Cieza-IFU plan*,
       Throughput). The workload therefore runs all threads.
     - ``+test=single``, ``+test=workload`` (``decode_ipc``),
       ``+test=review_fetch``
   * - R2
     - Thread A was resteered in cycle 0 while four beats of B's refill took
       the F0 slots of cycles 1, 2, 3 and 5. A started in cycle 4 and reached
       decode in cycle 9.
     - serious
     - A thread restarting after a resteer outranks refill, tag and
       invalidate writes. Waiting beats stay in the crossing FIFO, which
       lowers ``m_axi_rready`` when full.
     - ``+test=review_fetch`` (resteer during a refill burst and during an
       invalidate)
   * - R3
     - Between the first and last beat of a refill the victim's old tag was
       still valid. A fetch of the old line returned new instructions.
     - serious
     - The victim's tag is written invalid with the first beat and valid
       after the last.
     - ``+test=review_fetch``, ``+test=axi_reset``
   * - R4
     - A folded ``jal ra, 0x400`` left nothing that told execute to write
       ``ra``, and a later return went to a stale address.
     - serious
     - The record carries the whole instruction word, and execute writes
       ``rd`` of a folded call with its PC + 4.
     - ``+test=review_branch`` (calls and returns nested past 16 levels)
   * - R5
     - A folded ``beq`` led to a group whose first instruction, a ``ret``,
       folded too. Both records needed the same carrier entry and one
       branch went unchecked.
     - serious
     - Records have a queue per thread and are offered on the
       ``dec_br_*`` fields, at most one per transfer.
     - ``+test=review_branch``
   * - R6
     - Four threads on three-instruction loops sent one update per cycle
       against one counter read-modify-write in two cycles, and a read of
       the same word in each cycle could hold a write back forever.
     - moderate
     - Writes never wait for reads, and the written word is forwarded into a
       same-cycle read. Recent counter bytes are merged in flops, and when
       the queue is full only the counter step of the oldest waiting update
       is dropped, while its TAC write is still made.
     - ``+test=review_update``, ``+test=stress``
   * - R7
     - ``rst_n`` fell while ``m_axi_arvalid`` was high and ``m_axi_arready``
       low. The request was withdrawn, which AXI4 forbids, and its late beats
       were taken as the next refill.
     - serious
     - ``rst_n`` clears neither the AR register nor the count of outstanding
       bursts. A presented request stays until accepted, and its beats are
       taken and dropped.
     - ``+test=core_reset`` (AXI protocol assertions, access in the first
       cycle after release)
   * - R8
     - ``axi_rst_n`` pulsed while thread 2 waited for a line with two beats
       written. All threads stopped without a word to execute, and the half
       line kept its old valid tag.
     - serious
     - ``axi_rst_n`` alone stops no thread. The refill is abandoned, its line
       left invalid, and the waiting thread fetches again after release.
     - ``+test=axi_reset``
   * - R9
     - Lines 0x1000 and 0x3000 were locked in set 0x80, and a later miss at
       0x5000 waited forever for a victim.
     - serious
     - A lock that would lock the last unlocked way of a set is refused.
     - ``+test=review_update``, ``+test=locks``
   * - R10
     - A reset synchronizer inside the block released two or three cycles
       after ``rst_n``, and execute's first resteer was lost.
     - moderate
     - The chip's reset controller releases both resets synchronously, the
       block times the release as recovery and removal, and packets are
       taken from the first cycle after release.
     - ``+test=core_reset``
   * - R11
     - Queues and return stacks needed 68% of a 180 um spine before any F0
       to F4 logic, while the north and south bands stood nearly empty.
     - serious
     - Bands of 40, 240 and 30 um, with utilization measured per band.
     - floorplan check in CI (per-band utilization), placement run
   * - R12
     - At the edge of one thread's queue, 580 to 850 signals had to pass
       about 420 usable east-west tracks in the spine.
     - serious
     - Queues are laid out by bit range across threads, and their data
       crosses the spine's height. Decode pins spread over five north
       channels.
     - global-route congestion map of the spine tracks
   * - R13
     - With the end macros flush with the block edge, their side pins (port
       1 address and select on the right, port 0 control on the left) had
       one track of access.
     - serious
     - End macros stand 20 um inside the core edges, and the F0 budget
       counts the route to a macro's far face.
     - floorplan check in CI (macro positions, pins), routed run with no
       unrouted net
   * - R14
     - ECO 2's same-cycle path, from ``ex_`` at 5.2 ns to an address pin
       3.4 mm away, had a 3.8 ns window where the plan assumed 5 ns for F0.
     - moderate
     - The final F0 mux sits at the foot of the execute channel with
       buffered trunks, ECO 2 adds one mux ahead of it, and the plan budgets
       the 3.82 ns window.
     - placement run timing report for the ``ex_`` to F0 mux path and the
       F3 fold path

Specification review
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Three threads spinning on one-group folded loops that hit filled
       all F0 slots, because round-robin outranked writes. The refill that a
       fourth thread waited for got no write slot.
     - serious
     - A write that has waited 4 cycles becomes urgent and outranks every
       thread except one restarting after a resteer.
     - ``+test=review_fetch`` (refill starvation)
   * - S2
     - A folded ``jalr x0, 0(a5)`` went to the TAC's old target after
       ``a5`` changed. The record held only restore state, and execute could
       not tell that the prediction was wrong.
     - serious
     - The record carries the instruction word and the predicted target
       (``dec_br_instr``, ``dec_br_target``), and execute resteers when the
       real target differs.
     - ``+test=review_branch`` (stale TAC)
   * - S3
     - After reset the tag macros held power-up contents, and right after an
       invalidate old tags were still valid. A fetch could hit a line that
       had not been written.
     - serious
     - Tags are cleared after ``rst_n`` and after each invalidate, the TAC
       as well after ``rst_n``, and lookups miss until the clear
       ends.
     - ``+test=core_reset``, ``+test=config``
   * - S4
     - A thread had room for one group only when a folded branch's record
       was still waiting. The record and the next four instructions needed
       five entries, and the queue overflowed.
     - serious
     - A separate 4-entry record queue per thread, whose room is counted in
       the fetch eligibility rule along with groups in flight.
     - ``+test=review_branch`` (waiting record)
   * - S5
     - A resteer to a folded ``jal x0``: the record waited for the next
       instruction, which came only after the fold, and decode saw the
       thread in cycle 10 instead of 6.
     - serious
     - The record is offered on the ``dec_br_*`` fields without waiting
       for the next instruction.
     - ``+test=review_branch`` (folded-jump resteer), ``resteer_cycles``
   * - S6
     - A folded ``ret`` returned to a ``beq``. The waiting record had to be
       written as a separate entry, and a correctly predicted taken branch
       cost a decode slot.
     - moderate
     - The record queue and the ``dec_br_*`` fields carry a record beside up
       to two instructions in one transfer.
     - ``+test=review_branch`` (folded return then branch),
       ``+test=workload``

Findings of our own reading
---------------------------

These faults were found by working cases through the first versions of the
*Cieza-IFU interface* and *Cieza-IFU microarchitecture*. Each is fixed in
the documents and the RTL as the fix column says.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Thread 0 is resteered to 0x200, which holds ``jal x0, 0x300`` with a
       TAC entry, and 0x300 holds ordinary code. Following the Resteer rule,
       the record is offered alone in cycle 6. The Decode port section allows
       a record alone only after another folded branch. A bench built on
       that sentence fails a correct design.
     - moderate
     - The Decode port section now allows a record alone whenever no later
       instruction of the thread has been fetched yet.
     - ``+test=review_branch`` (folded-jump resteer)
   * - O2
     - Three threads spin on one-group folded loops and keep all F0 slots
       busy, and execute locks line 0x1000 in cycle 0. The lock must find the
       line before writing its tag, and the write waits 4 cycles for a slot
       before it is urgent. It lands in cycle 5 at the earliest. A fourth
       thread's miss in set 0x80, taken in cycle 3, picks 0x1000's way as its
       victim and the lock is lost, although the interface states 4 cycles.
     - moderate
     - The interface now gives the bound that the write-slot rule allows,
       states that the order of a lock and a miss in those cycles is free,
       and limits waiting lock packets to two.
     - ``+test=locks``
   * - O3
     - After ``rst_n`` a ``bne`` trained taken writes its TAC entry and steps
       a counter byte that nothing has ever written. Whether the next fetch
       folds the branch depends on power-up contents. The bench model
       cannot predict ``dec_br_valid``, and a four-state simulation turns the
       fold select, the fetch address and ``dec_valid`` unknown.
     - serious
     - The counter macro is cleared after ``rst_n`` to weakly not-taken
       (byte 0x55) in 1,024 port-0 writes, and the post-reset clear lasts
       1,024 cycles, as the interface states.
     - ``+test=core_reset``, four-state reset simulation
   * - O4
     - Thread 1 trains a return at 0x2000 into the TAC. Thread 0 has not
       pushed yet, reaches 0x2000 and folds the return to its stack top, a
       register with no reset. ``dec_br_target`` and the next fetch
       address are undefined (unknown in a four-state simulation).
     - serious
     - Each return-stack entry has a written bit, cleared by ``rst_n``. A
       return whose top entry has not been written is not folded.
     - ``+test=core_reset``, ``+test=review_branch``
   * - O5
     - A folded call moves the stack pointer from 0 to 1. The callee's
       ``ret`` is not in the TAC yet and reaches decode unfolded with
       ``dec_ras`` = 1. Execute resteers to the return address, and with no
       stated rule it sends ``ex_ras`` = 1. The caller's next folded return
       then pops the wrong entry.
     - moderate
     - The interface now states that the resteer after an unfolded return
       carries ``ex_ras`` one less than its ``dec_ras``, the counterpart of
       ``ex_ras_push`` for a call.
     - ``+test=review_branch``
   * - O6
     - A thread jumps to an address that the fabric answers with DECERR. The
       line stays invalid, the thread requests it again without end, and
       nothing reaches decode. Execute cannot raise an instruction
       access fault. Other threads' misses share the port with the retries.
     - serious
     - A burst with an error response on any beat leaves the line invalid,
       and every thread waiting for it takes a fault. Such a thread stops
       fetching, and once its older instructions are taken, decode is offered one
       fault group (``dec_fault`` = 1, ``dec_valid`` = ``01``, ``dec_pc0`` the
       failed address). A resteer clears the fault, and the retry requests
       the line in a new burst (*Cieza-IFU interface*, Fetch errors).
     - ``+test=fetch_fault`` with SLVERR and DECERR mid-traffic, and
       ``+test=refill`` and ``+test=stress``, which expect fault groups; all
       pass in the whole sign-off run of layout L14
   * - O7
     - In shift, with both resets high, the flops of the bridge that carries
       ``axi_rst_n`` into the ``clk`` domain are on a chain. Each 0 that
       shifts through them clears the core side of both crossing FIFOs
       asynchronously and corrupts each chain through those pointers.
     - serious
     - In ``test_mode`` each bridged reset is replaced by the reset pin of
       the domain it serves (``ifu_memory``). The fix of D4 has since
       replaced this switch.
     - scan shift simulation through all chains
   * - O8
     - The fabric keeps running through ``axi_rst_n``. Two beats of line
       0x1000 arrived before the reset and the last two arrive after release,
       when another line has been requested, and they are written as the
       first half of that line.
     - moderate
     - The interface now states that ``axi_rst_n`` also resets the fabric
       side of the port, as AXI4 requires of ARESETn.
     - ``+test=axi_reset`` (read model reset by ``axi_rst_n``)

Findings from the layout
------------------------

These came out of the placement and routing runs. L1 and L3 change the plan
and were reviewed against the requirements and the plan as its other rows
were.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - With the macros fixing the outline, the spine's horizontal wire (4.58 m
       of half-perimeter on one placement) matched all the horizontal tracks
       that its 240 to 305 um of height hold. Global routing overflowed by
       129,000 to 282,000 tracks, and logic in the 40 um and 30 um bands had
       only their own few tracks.
     - serious
     - Alternate addresses and counter indexes are rebuilt at the decode port
       instead of stored (71-bit entries instead of 113), the queue heads use
       binary indexes, the bands hold no cells and carry only the port 0
       routes, and the decode pins move over the storage that feeds them.
       Global routing then overflowed by about 10,800 tracks at the stock
       layer adjustments, and detailed routing finished. The reduced entry
       changes nothing at the ports.
     - run record *Route closure*; every bench run compares ``dec_alt`` and
       ``dec_cidx`` with the reference model
   * - L2
     - ECO 2's path leaves the ``ex_`` inputs at 5.2 ns, and the final F0
       mux (0.77 ns) and the trunk to the farthest address pin (3.09 ns) use
       all but about 0.2 ns of the 4.01 ns window.
     - moderate
     - The layout's constraints give every path to the memories' port 1
       address and select 4.0 ns, which builds the trunks to the revision's
       time, and ECO 2's select is the last gate before them. Every placed
       and routed report prints the room left for the revision's decode and
       select (1.42 ns after the input), over the memories that the F0
       address feeds: +0.574 ns on layout L16 and +0.389 ns on layout L21,
       on the extracted routes. That figure counted the trunk from the
       base's last gate and the revision's decode on ideal wires, and the
       revision's own routed path missed by 1.817 ns on L16 and 1.356 ns on
       L21. The room now adds the base's buffers on the decode's inputs as
       each layout has them (1.70 ns on the routed ECO 2 of L24), and reads
       -1.269 ns on layout L25. The row stays open for that miss.
     - ``ECO 2 room`` in ``reports/final.rpt``; run record *ECO layout*
   * - L3
     - The clock reached the registers 5 to 8 ns after the port at the slow
       corner. Clock gates and memories sat on leaves about 1 ns earlier than
       the flops, and the worst routed paths lost up to 0.8 ns to skew, which
       left setup at -2.06 ns after routing.
     - serious
     - The clock now runs through a trunk and H-tree of inverters to 16 taps
       along the spine, with gate copies per 75 um square on the taps,
       memories on the taps, taps padded to the latest and ``axi_clk``
       padded to the same arrival. The reset runs through trees of the same
       shape, each branch of both trees with its own inverter. On layout
       L16 the extracted insertion is 4.755 ns and the skew 0.727 ns at ss,
       against bounds of 3.5 and 0.25 ns, and setup is -1.259 ns at
       sign-off. On layout L25, with the trunk's root held at the port, they
       are 4.627 ns and 0.509 ns, and setup is -1.1447 ns at sign-off, so
       this stays open.
     - run records *Clock tree* and *Reset distribution*, ``make
       check-clocks`` and ``make check-clocks-routed``

Fetch-fault review
------------------

The change that ends a failed refill in a fault group (design review O6)
was reviewed by one reviewer who had no part in it and was given only the
requirements and the changed plan. The findings below are fixed in the
*Cieza-IFU interface* (Decode port, Fetch errors, Requests that meet), the
*Cieza-IFU microarchitecture* (Fetch faults), the reference model and the
RTL. The bench test ``+test=fetch_fault`` covers them with the refill and
stress tests, and all three pass in the whole sign-off run of layout L14.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O6-1
     - Thread 0 streams on hits, so it is in class 2 every cycle. Thread 1
       faults with one instruction (or a folded record alone) still queued,
       so it sits in class 3, and its fault is requested only once both its
       queues are empty. Neither the last instruction nor the fault group is
       ever offered while thread 0 streams.
     - serious
     - A thread whose fault is set ranks in class 2 with whatever it has
       queued, from its ``fault_pending`` bit, except for the choice made as
       its own transfer loads. The interface bounds the whole drain, with
       at most THREADS - 1 transfers of other threads before each of the
       thread's own.
     - ``+test=fetch_fault``, a fault with one instruction and
       with a record alone left behind a streaming thread
   * - O6-2
     - A resteer or stop in the cycle in which the refill ends, or a cycle
       later, had no stated priority over the setting of the fault. If the
       set won, the thread would restart barred from fetch and offer a
       fault group with ``dec_pc0`` at the new target.
     - moderate
     - The RTL already gave the flush the last term of ``faulted`` and
       ``fault_pending``, and a fault pick after a flush loads no valid
       slot. The interface now states that the resteer or stop wins and
       that no fault group after it carries an old-path fault.
       ``source_fault`` is not cleared by the flush, to keep the stop decode
       off it.
     - ``+test=fetch_fault``, resteer and stop in each cycle
       around the refill's end
   * - O6-3
     - Under full F0 load each beat write can wait 4 cycles for a slot, and
       a later beat's write starts only after the earlier ones, so the last
       write lands about 19 edges after the last beat, beyond the stated
       bound.
     - moderate
     - The bound now adds 16 cycles for the four writes, a resteer term,
       the decode drain and held offers (10 + 16 + (n + 1) x THREADS + 3r +
       s + h edges). Lock and unlock tag writes share a beat's slot and do
       not delay it, so they add no term.
     - ``+test=fetch_fault``, failing bursts while every other
       thread fetches; ``+test=stress`` once it checks this bound
   * - O6-4
     - "``dec_fault`` from the 8th or 9th edge" can be the 7th in a netlist,
       where the core and AXI clock trees differ in insertion delay.
     - moderate
     - Edges are counted at the ports. The quiet case gives the 7th to 10th
       edge for any phase and any insertion difference under one period,
       and the general case only an upper bound.
     - ``+test=fetch_fault``, on RTL and netlist
   * - O6-5
     - ``refill_done`` also pulses at the end of a clear and of an AXI
       reset, and ``response_error`` was cleared only when a miss was
       taken. A stale flag could fault a thread that waits through a clear
       after its line's failed refill, or after an AXI reset abandoned a
       refill with an error beat.
     - moderate
     - ``refill_fault`` was already gated with ``REFILL_DONE``, so the stale
       case could not arise in the RTL. The flag is now also cleared in
       ``REFILL_DONE`` and during the bridged AXI reset, the documents say
       that only a refill that ends normally carries a fault, and the clear
       case is a row of Requests that meet.
     - ``+test=fetch_fault``, invalidate after a failed refill;
       ``+test=axi_reset`` once it sends error beats
   * - O6-6
     - The new pin is not in the frozen layout, and the freeze commit, cell
       count and integration pin counts (347 ``dec_`` pins, 441 north) are
       stale.
     - moderate
     - The *Cieza-IFU integration notes* count 348 ``dec_`` pins and 442
       north pins and list the fault group among decode's duties. A new
       outline freeze and routed base follow, with new views.
     - layout L14 places ``dec_fault`` with the decode pins, and its views
       are committed
   * - O6-7
     - The fault group's ``dec_ras0`` was 0, so execute's trap resteer
       restored the return-stack pointer to 0, and the return after the
       handler mispredicted.
     - minor
     - ``dec_ras0`` carries the thread's return-stack pointer, taken from
       its stack with no group in flight, and execute returns it as
       ``ex_ras``. The reference model checks it on the correct path.
     - ``+test=stress`` (the model checks every fault group's pointer);
       ``+test=fetch_fault``, a fault inside a call
   * - O6-8
     - The row for a resteer during a refill still said the line stays in
       the cache, which is false when the refill fails, and the gap of two
       cycles between the last older transfer and the fault group was
       stated only in the microarchitecture.
     - minor
     - The row now covers a failing refill. The interface states the gap
       and allows the empty cycle before a fault group's first offer.
     - ``+test=fetch_fault``, fault behind queued instructions

The bench run of the fixed RTL passed all 16 runs. The testbench did not yet
hold ``+test=fetch_fault``, and the refill and two stress runs offered 22,
11 and 10 fault groups, each checked by the reference model, pointer
included. Synthesis of the fixed RTL gave 42,801 cells, 15,446 registers and
516,145 um2 of cell area, against 42,315 cells, 15,446 registers and
512,876 um2 before. Its layout estimate puts the decode choice (queue head
to ``source_record``) at -0.13 ns, against +0.04 ns before, so that path
stays open until the next placed run shows whether the second-class term or
synthesis noise costs the difference.

ECO revisions review
--------------------

Both ECO revisions were reviewed by a reviewer who had no part in them and
was given only the requirements and the plan. The findings are fixed in the
ECO sections of the *Cieza-IFU interface*, the ECO 2 F0 priority of the
*Cieza-IFU microarchitecture* and the revisions' patches. Bench tests are
named by their plusarg and run on the revision's patched tree (``make
eco1-bench``, ``make eco2-bench``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ECO 2's budget did not close on the plan's own figures. From
       ``ex_`` at 5.2 ns, the final F0 mux (0.77 ns) and the trunk to the
       farthest address pin (3.09 ns) left about 0.2 ns for the resteer
       decode and a 2:1 mux, and hold padding at the ``ex_`` pins would
       have landed on that path.
     - serious
     - The revision's select is the last gate before the address trunks,
       so the base's final mux leaves the path. The base builds its trunks
       to the revision's time: its layout constraints give every path to
       the memories' port 1 address and select 4.0 ns, and every placed
       and routed report prints the room left for the revision's select
       (``ECO 2 room``). None of the faster trunk counts against the 400
       instances, because the base builds it. Hold padding on ``ex_``
       inputs goes on the short branches after the fork, never at the
       pin.
     - ``ECO 2 room`` over the F0-addressed memories: +0.574 ns on
       layout L16, +0.389 ns on layout L21 (the counters, read in F2,
       had set -1.08 ns on L16). The routed ECO 2 misses by 1.817 ns on
       this path on L16 and by 1.356 ns on L21 (run record *Clock tree*).
       With the base's input buffers counted, the room reads -1.269 ns on
       layout L25 (run record *ECO layout*).
       ``make eco2-path`` on the revision's synthesized netlist, with ideal
       wires, puts the pin 1.87 ns after ``ex_thread[1]``, of which 1.26 ns
       is the select's last gate driving 12 pins without a buffer
   * - E2
     - The plan's select, a decode of ``ex_valid``, ``ex_kind`` and
       ``ex_thread``, contradicted the wait rules. A new resteer could take
       the slot that a waiting resteer's restart owns, and a pushing
       resteer that waits still drove ``ex_target`` and displaced a
       round-robin thread.
     - serious
     - The select is ``ex_valid`` and a resteer kind and ``ex_thread`` below
       ``THREADS``, without ``ex_ras_push`` and without the registered
       flag of a restart that waited. The write grant and the set compare
       stay out of it. The grant clears only the group's F1 owner bit and
       makes the resteer wait, because a write cycle leaves port 1 idle.
     - ``+test=review_fetch`` (pushing resteer followed by another
       thread's resteer, both offered 6 cycles after their resteers)
   * - E3
     - The displaced thread's group was fetched in the next free cycle
       whatever happened to the thread meanwhile, which could fetch a group
       twice or fetch for a thread that had been stopped, had missed or had
       folded.
     - serious
     - Displacement leaves only a mark, ranked after a waiting restart and
       ahead of urgent writes. The thread fetches at its address of the
       serving cycle, and a resteer, stop, miss, fault or fold of the thread
       clears the mark. The RTL reads the group from a copy of the address
       taken at displacement, which equals the thread's address whenever
       the mark survives, so no address bit of the base's fetch registers
       changes function.
     - ``+test=review_fetch`` (a resteer every 6 to 10 cycles while the
       displaced thread is resteered, stopped, misses or folds). The
       cycle of each displacement is not observed at the ports, so this
       coverage is by sweep. A copy of the RTL without the mark's clear
       fails the run.
   * - E4
     - The resteer bound held only while decode takes its offers, and with
       class 1 served round-robin a held offer could let a later resteer's
       thread go first, so the earlier thread missed its bound.
     - moderate
     - The ECO 2 section states the premise (no offer held in cycle 4) and
       one more cycle per held cycle, and requires class 1 in resteer order.
       The base RTL served class 1 round-robin among restarting threads,
       so it missed this rule in the base revision and both revisions.
       After the freeze, on this row, ``ifu_decode_out`` serves class 1 in
       resteer order from one flop for each pair of threads, and the base
       interface states the order.
     - fixed in the base. ``+test=review_fetch`` resteers threads 1 and 4
       in consecutive cycles beside a held offer of thread 2, in the base
       bench (each 7 cycles) and in the ECO 2 bench (each 6 cycles). Both
       failed on the round-robin RTL, with thread 4 first, and pass on the
       fixed RTL (run record *Bench quality*)
   * - E5
     - A lock or unlock tag write shares a beat write's slot, so one slot
       can write two sets, while the wait rule compared one set with
       ``ex_target``.
     - moderate
     - The resteer waits whenever any write is granted. The set compare
       and its two write-set inputs are gone, and port 1's select becomes
       ``!wr_grant``, off the late path.
     - ``+test=review_fetch`` (48 resteers during another thread's
       refills, each offered in 5 or 6 cycles)
   * - E6
     - The plan said that the no-fold bit joins at a gate ahead of the late
       F3 select, while the interface said the group takes it as it leaves
       F2.
     - minor
     - Both now say that the bit is registered with the group at the F2/F3
       boundary, which is what the patch does.
     - ``+test=config`` (packets 3, 2 and 1 cycles before the fold
       decision)
   * - E7
     - Neither revision said whether it contains the other.
     - moderate
     - Each revision section says that it does not contain the other, that
       ``ex_op`` 4 and 5 stay reserved in ECO 2, and that no combined
       revision is built.
     - ``+test=config`` (reserved operations) on ECO 2
   * - E8
     - A later resteer could be read as cancelling an earlier resteer's
       return-stack push.
     - minor
     - The ECO 2 section states that the push is written at the end of
       cycle 1 in every case.
     - ``+test=review_fetch`` (pushing resteers into a return that folds to
       the pushed address)
   * - E9
     - In ECO 2 a resteer can fetch in the first cycle after ``rst_n``,
       before anything has written the tags.
     - moderate
     - The base already resets its clear state to busy, so lookups miss from
       the first cycle after release. The ECO 2 section states it, and no
       patch change was needed.
     - ``+test=review_fetch`` (resteer in the first cycle after
       ``rst_n`` to a line whose code changed), ``+test=core_reset``

The bench of both revisions was run on the base at commit ``f85e944`` with
the patches above, and synthesis, equivalence and the difference on the same
RTL, which has not changed since commit ``7a51442``.

.. list-table::
   :header-rows: 1

   * - Check
     - ECO 1
     - ECO 2
   * - ``make ecoN-bench``
     - 12 of 12 runs pass
     - 12 of 12 runs pass
   * - figures
     - ``resteer_cycles`` 6, ``decode_ipc`` 2.000, ``decode_ipc_no_fold``
       1.985
     - ``resteer_cycles`` 6, ``decode_ipc`` 2.000
   * - ``make ecoN-equivalence``
     - equivalent
     - equivalent
   * - synthesis (cells, registers)
     - 42,268, 15,452
     - 42,469, 15,483
   * - difference against the base's synthesis netlist
     - 6 registers, 1 input changed, 33 cells to copy
     - 37 registers, 160 inputs changed, 353 cells to copy

The difference is the layout script's own estimate, run by hand against the
base's synthesis netlist (42,373 cells), because no routed base of this RTL
exists yet. The ECO 2 patch before this review gave 340 cells to copy against
the same netlist. The review's fixes removed the set compare, but synthesis
now maps the select, which has become the revision's worst path, into NAND
pairs and inverters where it used two-level AND-OR cells before. Driving the
F1 address from the select with the write grant, and the port 1 address from
the one without it, brought the copy from 395 to 353 cells. With its 37
registers the revision copies 390 instances in this estimate, just inside the
limit of 400 before any repair, so the ECO 2 layout still depends on keeping
the base's address buffer trees, as the earlier trial on a routed base did.
The ECO layouts were not run. Two mutants, on copies of the patched RTL on the base at commit
``0eed22f``, failed as intended: a no-fold bit that does not act on thread 0
failed ``+test=config`` and ``+test=workload``, and a mark that a kill does
not clear failed ``+test=review_fetch``.

The ECO 2 patch was revised after this review to fit its instance limit and
to show its gain (run record *ECO layout*, ECO 2 made smaller). The
displaced group is now read in the next cycle from a held index rather than
marked, and only a tag write of the target's own set delays a resteer. The
rows E2, E3 and E5 and the table of checks above describe the earlier patch.
The revised patch compares the target's set again and reads port 1 in every
cycle, and its bench measures ``resteer_cycles`` 5. Its bench, with tests for
resteers beside refills and tag writes of their own and other sets, passes.

Revised ECO 2 review
--------------------

The revised ECO 2 patch was reviewed by a reviewer who had no part in it and
was given the requirements, the plan and the interface, microarchitecture and
patches as they stand. The reviewer worked cases by hand and ran the bench on
a copy of the patched RTL, with three scratch tests of resteer order, bursts
of resteers and a resteer onto a folded jump (not added to the bench). The
fetch side held in every case worked. The rows below name the case, and the
fix is a change of the documents, because the RTL of the release is frozen.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E10
     - Row E4 shown on the interface's own example. Thread 1 resteered in
       cycle 0 and thread 4 in cycle 1, with thread 2's offer held in cycle
       4, gave thread 4 in cycle 6 and thread 1 in cycle 7. With five
       resteers in cycles 0 to 4 and one held cycle, thread 1 came in cycle
       10. The base behaves the same, one cycle later.
     - moderate
     - the base fix of E4
     - ``+test=review_fetch`` for the two-thread example, as for E4; the
       case of five resteers is not in the bench
   * - E11
     - The latency bound left out restarts that already wait when the
       resteer arrives, and loads withdrawn by another thread's resteer. In
       bursts of resteers with decode ready 80% of cycles, 10 of 20 seeds
       had a qualifying resteer offered in cycle 7; the base showed 7
       cycles in 7 seeds against its 6.
     - moderate
     - The ECO 2 section's latency bound now states both premises and adds
       one cycle for each such thread or withdrawn load.
     - reviewer's scratch test only; the bench's directed resteers are
       spaced and decode is ready
   * - E12
     - The rule that each held cycle in cycles 0 to 4 moves the first offer
       one cycle later read as exact, and holds in cycles 0 to 3 do not
       delay it (thread 1 still offered in cycle 5 with holds in cycles 0
       to 3).
     - minor
     - The section now states the exact rule: the offer comes in the cycle
       after the first cycle from cycle 4 on in which the output register
       can load.
     - reviewer's scratch test only
   * - E13
     - The base rule that writes and fetches of one line cannot meet no
       longer holds, and a resteer into a line under refill misses and
       waits, which the row for other granted writes did not say.
     - minor
     - The ECO 2 table of requests that meet has a row for that case,
       replacing the base rule, and the row for other writes says "on a
       hit".
     - reasoned from the RTL, no test
   * - E14
     - The displaced thread is masked out after round-robin has picked, so
       a pick that falls on it leaves an F0 slot unused. With one other
       thread running, the resteered thread's second group was read in
       cycle 4 rather than 2. Over bursts of resteers the rate equalled the
       base's (1.021 against 1.020 instructions per cycle).
     - minor
     - The Displaced round-robin group part of the ECO 2 section states the
       lost slot. Masking ahead of the pick would change the patch and its
       layout.
     - reviewer's scratch test only
   * - E15
     - Row E5 and the table of checks above still described the earlier
       patch, and the argument that one slot writes at most one tag set was
       not recorded. A lock write is granted only while no refill wants a
       tag write, so it shares a slot only with a data beat, whose victim
       tag already reads invalid.
     - minor
     - This section and the note above record both.
     - ``+test=review_fetch`` (resteers beside lock writes)
   * - E16
     - The reason why the revision's 17 flops need no reset holds only when
       ``clk`` has edges while ``rst_n`` is low.
     - minor
     - The *Cieza-IFU microarchitecture* states the condition and why a
       pulse without an edge is taken as harmless.
     - reasoned; no run covers a reset pulse without a clock edge

With both patches applied, the reviewer's run of the bench passed 12 of 12
with ``resteer_cycles`` 5 (the base 6). ``+test=stress`` passed 37 of seeds 1
to 40 on the revision; seeds 8, 25 and 39 failed only the test's own floor of
instructions run, as seeds 8 and 22 do on the base. Timing, synthesis,
equivalence, scan, gate-level runs, thread counts other than 6 and ECO 1 were
not part of this review.

Defects of the routed base
--------------------------

These defects were found on the routed base and its two ECO revisions, which
carry the same code. Each covering test fails on the unmended RTL and passes
on the mend, in the base and in both revisions' trees (run record *Base
mends and layout L28*).

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Thread 0 was resteered every 7 to 10 cycles on a cached line, threads
       1 to 3 missed on every line, and thread 5 was resteered to an uncached
       line eight times. In 6 to 8 of the 8 tries, thread 5's line was not
       requested within 4,000 cycles, and every refill went to thread 1 or 2.
       The first group to miss after each refill end took the next refill,
       and the F0 order after the end was the same every time.
     - serious
     - Threads that miss take the refill in the order of their first misses,
       kept in one queued bit per thread and one order flop per pair of
       threads. A thread's line is requested after at most THREADS refills
       of other lines start, counting the one in progress when it missed.
     - ``+test=miss_order``
   * - D2
     - With threads 0 to 2 restarting every two or three cycles and threads
       3 to 5 streaming, threads 3, 4 and 5 got 3,562, 2,123 and 960
       instructions in 6,000 cycles. Seven transfers that were no restart's
       first came before a faulted thread's, where at most five are allowed.
       Each load of a restarting thread had moved the round-robin to the
       threads after it.
     - moderate
     - A class 1 transfer leaves the round-robin of classes 2 and 3 where it
       was, in the registered mask and in the choice made a cycle ahead.
     - ``+test=decode_order``
   * - D3
     - Four beats with ``m_axi_rlast`` 0 on every one hung the refill and
       every later miss. ``m_axi_rlast`` on beat 0, 1 or 2 ended the refill
       early, and the rest of that burst was written as the next refill's
       beats, so a later line became valid with another line's words.
     - moderate
     - Both sides of the crossing count four beats per burst and end it on
       the fourth, whatever ``m_axi_rlast`` says. A missing or early last
       flag leaves the line invalid, and an error response on any beat is a
       fault reported after the fourth beat.
     - ``+test=burst_last``
   * - D4
     - ``axi_rst_n`` cleared the core side of the FIFOs and the beat stage at
       any point of a ``clk`` cycle, while 18 registers of the ``rst_n``
       domain and the memories' port 0 enables took data from the cleared
       beat stage. ``rst_n`` likewise cleared the AXI side in the middle of
       an ``axi_clk`` cycle, under ``ar_valid``, ``ar_line``,
       ``outstanding`` and ``stale_bursts``. A zero-delay simulation cannot
       show it, and the cross-clock bound timed these paths as met.
     - serious
     - Each reset reaches the other domain only at a bridge's first two
       flops. A clear register on each side clears that side's FIFO halves,
       pointer synchronizers and beat stage synchronously, until both sides
       have seen each other cleared, and ``test_mode`` switches no clear.
       The pointers cross through three flops, which moves the fault
       figures of O6-3 and O6-4 one edge later (the 8th to 11th edge, and a
       bound from 11).
     - ``make check-reset-clears``, the testbench's ``reset_phase`` with a
       watch bound into the design that each clear changes only after an
       edge of its own clock or with its own reset pin; the watch reaches
       inside the design, so sign-off's bench runs ``reset_phase`` without
       it, and its port-level checks alone pass on the unmended RTL
   * - D5
     - The constraints' comment claimed 0.5 ns at the memories' data, select
       and write-enable inputs, but nothing set it, so they were held to the
       design's 1.5 ns. The first sign-off run read 4.634 ns at
       ``u_tac_hi.u_macro/din0[27]``.
     - moderate
     - The run-time copies of the views state ``max_transition`` 0.5 on
       ``din0``, ``csb0``, ``web0`` and ``csb1``, in the layout's copy that
       repair reads and in a sign-off copy that keeps the address and mask
       pins' 0.04 ns. The routed repair keeps a tenth of margin and puts a
       buffer beside each memory input still over.
     - ``make check-memory-pins``, a check of the project and not a bench
       test, which reads the limits back from the timer and fails on the
       kit's own views, and sign-off's electrical check on the layout
