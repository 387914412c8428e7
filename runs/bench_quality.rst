Bench quality
=============

The sign-off command's function check (bench, coverage and mutants) passed
on commit ``8602a93`` on 2026-12-21, with the RTL of ``d3b79b9`` (a full
record queue ranks in the decode arbiter's second class). It reached 100% of
lines (879 of 879) and 98.81% of branches (332 of 336), and caught 30 of 30
mutants over all modules (two set aside by the command's rule, one proved
equivalent) and 19 of 20 in control logic. The one survivor, 91, changes no
output under any stimulus (see Survivors of the default draw).

::

   PASS  bench        16 of 16 items passed, 51 s
   PASS  coverage     3 of 3 items passed, 68 s
   PASS  mutants      2 of 2 items passed, 202 s
           note: all: set aside by rule, without proof, and redrawn: 5, 17. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 91 (control): rtl/ifu_refill.sv:484: u_memory.u_refill.lock_urgent is never reset

The same check on ``454b9a7``, whose RTL and bench are those of ``f85e944``,
gave the figures of ``f85e944`` again, with four survivors::

   PASS  mutants      2 of 2 items passed, 204 s
           note: survivor 22 (all): rtl/ifu_sync.sv:13: u_memory.u_beat_fifo.u_read_pointer_sync.q is never reset
           note: survivor 91 (control): rtl/ifu_refill.sv:484: u_memory.u_refill.lock_urgent is never reset
           note: survivor 93 (control): rtl/ifu_refill.sv:492: '!wr_req' stuck at 0 in '!wr_req || wr_grant', in the logic of u_memory.u_refill.wait_cycles
           note: survivor 107 (control): rtl/ifu_reset_bridge.sv:10: u_memory.u_core_reset_bridge.stage1 is never reset

.. list-table:: Coverage and mutants, default draw
   :header-rows: 1

   * - Figure
     - First sign-off run, RTL ``3ddce34``
     - Function check, ``6de7d96``
     - Function check, ``f85e944`` and ``454b9a7``
     - Function check, ``8602a93``
   * - Lines
     - 100% (850 of 850)
     - 100% (878 of 878)
     - 100% (879 of 879)
     - 100% (879 of 879)
   * - Branches
     - 98.80% (328 of 332)
     - 98.81% (332 of 336)
     - 98.81% (332 of 336)
     - 98.81% (332 of 336)
   * - Mutants, all modules
     - 27 of 30
     - 29 of 30
     - 29 of 30
     - 30 of 30
   * - Mutants, control logic
     - 16 of 20
     - 17 of 20
     - 17 of 20
     - 19 of 20
   * - Survivors
     - not kept
     - 91, 107, 109
     - 22, 91, 93, 107
     - 91

The fault logic of ``6de7d96`` moved two mutant numbers by one (106 and 108
became 107 and 109), and the record-full term of ``d3b79b9`` added one line.
The draw is otherwise the same. The replacement check on discarded groups
catches 109. Mutant 93 survives again, because the run that caught it before
failed through the starvation that ``d3b79b9`` removed (see Findings), not
through a check of its own. The tests of ``212aa24`` and ``99712af`` catch
22, 93 and 107.

The release run of ``ea4e65e``, with the same RTL and bench as ``8602a93``,
caught 30 of 30 over all modules and 20 of 20 in control logic. There the
command set 91 aside by its rule, without proof, and drew another mutant in
its place, where the run of ``8602a93`` had left 91 a survivor. The two runs
differ only in how far the command's analysis of 91 got in its time::

   PASS  mutants      2 of 2 items passed, 283 s
           note: all: set aside by rule, without proof, and redrawn: 5, 17. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: control: set aside by rule, without proof, and redrawn: 91. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

The ECO 2 revision's bench now holds the test of design review E4, which
fails on the frozen decode arbiter, so the command measures neither
coverage nor mutants on that revision (``signoff/pending``).

Survivors of the default draw
-----------------------------

The mutant check reads the RTL with Yosys, writes one netlist with every
drawn mutant behind a select that the plusarg ``+signoff_mutant`` sets, and
builds the bench around it in the two-state simulator. Each run of the list
is first tried without a mutant from a start of all ones, and then from
zeros if that fails, and the start that passes is used for every mutant. All
twelve runs pass from all ones, so every mutant runs from all ones. A lost
reset ties the register's reset input to its inactive level, so the register
keeps its value when the reset is asserted and loads its input at every
clock edge, in reset or not. It can therefore differ from the design only
from the assertion of its reset to its first clock edge after it, and only
where its value then differs from the reset value. Each new test below sets
up that state itself, so it kills its mutant from zeros and from all ones
alike.

Mutant 22 removes the reset from the second stage of the beat FIFO's
read-pointer synchronizer, on the AXI side. After an odd number of bursts
since the FIFO was last cleared, both pointers stand at 4 (Gray ``110``).
When ``rst_n`` falls, the write pointer is cleared at once, and a
synchronizer that keeps ``110`` shows four beats in flight, so with the
mutant ``m_axi_rready`` is low at the first edge of ``axi_clk``. The bench
excused the first three edges of ``rst_n`` and judged only edges with a beat
presented. The *Cieza-IFU interface* (Resets, ``rst_n`` alone) now states
that ``m_axi_rready`` is 1 at every edge while ``rst_n`` is low, from the
first one after it falls. The AXI agent checks every edge at which ``rst_n``
was already low half a cycle before, so that a fall in the edge's own time
step is not judged. The new last part of ``+test=core_reset`` makes the
count of bursts after a reset odd and lets ``rst_n`` fall 1 ns after an edge
of ``axi_clk``.

Mutant 107 removes the reset from the first stage of the bridge that brings
``rst_n`` into the AXI domain, so after a reset the AXI side sees the core
come up one edge of ``axi_clk`` early. After a long reset nothing depends on
that edge. A pulse of ``rst_n`` that falls between two edges of ``axi_clk``
is different. In the design the bridge releases the beat FIFO's AXI side
only once the AXI side's core-up flag has dropped, so every beat of the
abandoned burst is dropped. The mutant releases it one edge earlier, while
the flag is still up and no burst is counted as stale, so the beat at the
second edge after the pulse enters the FIFO and is written as the first beat
of the next refill. The interface (same section) states that no beat of a
burst outstanding when ``rst_n`` falls is written into a line, even after
such a pulse, so the next miss of the line takes one new burst.
``+test=core_reset`` now sends that pulse just after the second beat of a
burst is taken, with the last two beats at the next two edges, and requires
one burst for the abandoned line after the pulse and one for the next line.

Mutant 93 drops ``!wr_req`` from the clear of the write-slot wait counter,
which then also counts while no write waits. A write that comes after an
idle spell is then urgent from its second cycle and takes the slot of an
eligible thread. The interface gave only the upper bound of 4 cycles. Its
Fetch, cache and refill section now states that a write takes only a cycle
in which no thread restarts and none is eligible during its first 4 cycles
of waiting, with the example that the test builds. The new last part of
``+test=locks`` resteers thread 0 alone to the last slot of a group, so its
first offer holds one instruction and its next group follows in the next
cycle, and sends a lock or an unlock of another line from 6 cycles before to
3 cycles after the resteer. Every trial must offer the two 6 and 7 cycles
after the resteer. With the mutant, a lock 2 cycles ahead asks for its slot
in the restart's cycle and takes the thread's slot of the cycle after.

Mutant 91 removes the reset from ``lock_urgent``, and it changes no output
under any stimulus, legal or not, from any start. The flag feeds only
``wr_urgent``, which only the F0 select reads, in these terms of
``ifu_fetch``::

   grant    = restart_any ? restart : (urgent ? '0 : rr_grant);
   f0_start = restart_any || (!urgent && any_eligible);
   wr_grant = wr_req && !restart_any && (wr_urgent || !any_eligible);

At every clock edge, in reset or not, the flag loads
``wait_full_next && lock_wants_next``, the same value in both, so the mutant
differs only from the fall of ``rst_n`` to the next rising edge of ``clk``. Over that interval
``restart``, ``rr_grant``, ``lock_wants_slot`` and ``beats_ready`` (through
``core_fifo_rst_n``) are held at 0 by the same reset, so ``wr_req`` is 0 and
all three terms are 0 whatever ``urgent`` is, and ``wait_cycles`` is 0, so
the flag loads 0 at that edge in both. The command's prover did not settle
it in its time, so it stays a survivor in the figures, and its row in Known
weaknesses now gives this proof.

Each mutant was also applied by hand to a copy of the RTL outside the
repository and run through the whole list, from zeros and from all ones:

.. list-table:: Mutants by hand, two-state simulator, bench of ``8602a93``
   :header-rows: 1

   * - Mutant
     - Runs that fail (both starts)
     - First error
   * - 22
     - ``core_reset``
     - cycle 16896, ``m_axi_rready low during rst_n``; the reset at the
       start of the new part happened to follow an odd count too, and with
       ``+max_errors=20`` the aimed reset fails at cycle 18501
   * - 107
     - ``core_reset``
     - cycle 20945, ``the line abandoned by a short rst_n pulse took 2
       bursts after it, not one``
   * - 93
     - ``locks``
     - cycle 46636, ``lock -2 cycles from a resteer: offers 6 and 8 cycles
       after it, not 6 and 7``
   * - 91
     - none
     - all twelve runs pass
   * - none
     - none
     - all twelve runs pass

The function check's own runs of 22, 93 and 107 stop at the same cycles with
the same errors. In the four-state simulator ``core_reset`` and ``locks``
pass at seed 1 with their new parts.

Return stack entries
--------------------

The release run of ``a063f5e`` left two new survivors on the base, 3 and 32.
Mutant 32 inverts one input bit of the OR that sets thread 0's written flags
in its return stack, so the flag of entry 6 flips at each write to another
entry and is set by a write to entry 6. A return on entry 6 then folds when
the entry was never written, or stays unfolded after it was. The deep-call
parts of ``+test=review_branch`` only asked that some deep return folded at
least once, which a single wrong return does not disturb.

``+test=return_depth``, written from the *Cieza-IFU interface* (Branch
records and folding), now runs after ``review_branch`` in the same run, so the list keeps
twelve runs. It has two parts:

* Every thread loops over one chain of nested calls, entered at level ``t``
  so that it nests 15 - ``t`` deep, from its own pointer base (``3t``), so
  the pointers wrap through entry 0. After three laps, no thread may
  mispredict over a window of 900 cycles, and the return of every level must
  fold in it.
* After a reset of its own and the clear, each thread is resteered onto a
  trained return with its pointer at each of the 16 entries, in three
  rounds: before any write, after one folded call and two link writes per
  thread, and after every other entry is written. A return on an unwritten
  entry must reach decode as an instruction, and one on a written entry must
  fold to the address written there.

The check on commit ``0514f58`` (``--only
design,bench,gatesim,coverage,mutants``, the layout of L28) passed on the
base and on ECO 1::

   PASS  bench        16 of 16 items passed, 27 s
   PASS  coverage     3 of 3 items passed, 30 s
   PASS  mutants      2 of 2 items passed, 509 s
           note: all: set aside by rule, without proof, and redrawn: 6, 18. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 3 (all): rtl/ifu_fetch.sv:173: u_fetch.miss_first[2] stuck at 1 in 'miss_first & {THREADS{refill_ready}}', in the logic of u_fetch.wait_release (Yosys's $and, pin A, bit 2 of 6)
           note: survivor 91 (control): rtl/ifu_refill.sv:489: u_memory.u_refill.lock_urgent is never reset
   PASS  gatesim      24 of 24 items passed, 529 s

.. list-table:: Function check of ``0514f58``
   :header-rows: 1

   * - Figure
     - Base
     - ECO 1
   * - Lines
     - 100% (949 of 949)
     - 100% (956 of 956)
   * - Branches
     - 99.45% (361 of 363)
     - 99.46% (365 of 367)
   * - Mutants, all modules
     - 29 of 30 (1 equivalent, 2 set aside)
     - 29 of 30 (1 equivalent, 2 set aside)
   * - Mutants, control logic
     - 19 of 20 (1 equivalent)
     - 19 of 20 (1 equivalent)
   * - Survivors
     - 3, 91
     - 3, 91

Mutant 32 is caught by the run ``review_branch+return_depth`` on both. The
test was also run outside the command on scratch copies of the RTL, in the
two-state simulator:

.. list-table:: Bad inputs, ``+test=return_depth``
   :header-rows: 1

   * - Copy
     - ``return_depth``
     - ``review_branch`` alone
   * - thread 0's flag of entry 6 flips at writes to other entries
     - fails
     - passes
   * - thread 3's flag of entry 8 never set
     - fails (``return on stack entry 8 ... did not fold there``)
     - fails
   * - written flags not reset by ``rst_n``
     - fails (entries written before the reset fold after it)
     - passes
   * - the RTL as committed
     - passes
     - passes

On the first copy the run stops first at the model's own hit check during
the warm-up. With ``+max_errors=200`` both new checks report too, at the
return of level 5 and at entry 6 in the first round of probes. The sum of
the twelve runs' simulation times in the command's bench was 9.6 s, of
which the shared run took 2.0 s. On ECO 2 the command's design, bench and
gatesim checks of the same commit fail only ``review_update``, in the bench
and on both netlists, as before, and pass ``review_branch+return_depth``.

Mutant 3 holds ``miss_first`` of thread 2 at 1 where it releases a waiting
thread, so thread 2, while in the refill order behind another thread and
with the refill idle, fetches again at once, misses and waits again until
the thread ahead of it takes the refill. The interface states the order in
which refills start and that the first thread's group alone may start one,
but not when the threads behind it fetch again, and its rule for write
slots is stated through eligibility. The extra fetches can move a waiting
write's slot by a few cycles, within those rules, so no test of what the
interface states can tell the mutant from the design. The command's prover
does not settle it in its time. It stays a survivor, with a row under Known
weaknesses.

Resteer order at decode in ECO 2
--------------------------------

Design review E4 asks that threads restarting after resteers are offered in
the order of their resteers, with one more cycle per held offer. The new
last part of ``+test=review_fetch`` in the ECO 2 bench patch builds the
interface's example four times: thread 2 streams, threads 1 and 4 are
resteered in consecutive cycles, and decode holds thread 2's offer in the
fourth cycle after the first resteer. Decode also holds the three cycles
before it, which do not count, so that thread 2 has an offer then. Both
threads must come 6 cycles after their resteers, thread 1 first.

``make eco2-bench`` on ``8602a93`` passes 11 of 12 runs, and
``review_fetch`` fails in the first trial, after every earlier check of the
run has passed::

   cycle 24768 ERROR: thread 4 was offered ahead of thread 1, whose resteer came first
   cycle 24768 ERROR: first of two resteers beside a held offer: thread 1 offered 7 cycles after its resteer, expected 6
   cycle 24768 ERROR: second of two resteers beside a held offer: thread 4 offered 5 cycles after its resteer, expected 6

The trace shows the stated cause. Thread 1 is resteered in cycle 24750 and
thread 4 in 24751, decode holds thread 2's offer in 24754 and takes it in
24755, and the round-robin among restarting threads, which starts above
thread 2, then offers thread 4 in 24756 and thread 1 in 24757. A copy of the
patched RTL outside the repository whose decode arbiter takes the oldest
restarting thread first passes all twelve runs, this one included. The test
stays in as the listed miss of E4. The ECO 2 sign-off configuration runs
this bench, so its bench check fails at ``review_fetch`` until the miss is
fixed or listed in ``signoff/pending``, which was not changed here.

The shared bench change also reached the ECO benches. The lock sweep in
``locks`` expects offers 5 and 7 cycles after the resteer in ECO 2, whose
thread fetches in the resteer's own cycle and again from cycle 2, and the
patch changes those two figures. ``make eco1-bench`` passes 12 of 12 runs
with the ECO 1 patch unchanged.

Resteer order at decode in the base
-----------------------------------

Row E4 holds for the base revision too, one cycle later, and the base RTL
missed it in the same way. The base's ``ifu_decode_out`` now serves class 1
in resteer order. One flop for each pair of threads records whose resteer
came first (15 in all), set and cleared by the one-hot ``resteer``, and a
restart request picks the earliest resteered thread among the requests in
place of the round-robin. The order picks exactly one thread, so the
round-robin of classes 2 and 3 no longer sits behind class 1. Synthesis
gives 42,322 cells and 15,461 registers against 42,373 and 15,446 before,
with its estimate of the miss at 1.21 ns against 1.19 ns.

The base bench's ``+test=review_fetch`` now ends with the same example as
the ECO 2 bench at the base's timing. Threads 1, 2 and 4 first run once
through straight code so that their resteers hit, then threads 1 and 4 are
resteered in consecutive cycles while decode holds thread 2's offer in the
fifth cycle after the first resteer, in which thread 1's first group would
load the output register. Both threads must come 7 cycles after their
resteers, thread 1 first. On the round-robin RTL the run fails::

   cycle 15369 ERROR: thread 4 was offered ahead of thread 1, whose resteer came first
   cycle 15369 ERROR: first of two resteers beside a held offer: thread 1 offered 8 cycles after its resteer, expected 7
   cycle 15369 ERROR: second of two resteers beside a held offer: thread 4 offered 6 cycles after its resteer, expected 7

On the fixed RTL the base bench passes all 12 runs (``workload``:
``resteer_cycles`` 6, ``decode_ipc`` 2.000; ``single`` 1.992), ``make
eco2-bench`` passes 12 of 12 with ECO 2's E4 test (``resteer_cycles`` 5,
``decode_ipc`` 2.000), and ``make eco1-bench`` passes 12 of 12 (1.985 with
a no-fold bit set), all in the two-state simulator. The ECO 2 bench patch
was regenerated against the new base testbench, and the tree it builds is
the same file for file as before. The test checks that an offer was held
in the fifth cycle, not whose it was, though only thread 2 has one then,
and the general latency check leaves these resteers out because decode was
not ready. The four-state simulator was not run on the change.

Two findings on the RTL
-----------------------

Both were settled in the interface and, for the second, in the RTL, and each
now has a test in the list of runs.

Idle cycle two cycles after a stop. ``+test=fetch_fault +seed=2`` stopped at
cycle 9699 with an empty decode cycle while thread 0 had the rest of group
0x6_1b00 queued, two cycles after the last of five stops. The decode choice
for that cycle is made without the stop and can still fall on the stopped
thread, and the *Cieza-IFU interface* (Decode port, Idle cycles) now allows
that cycle to be empty. The bench's check follows it: an empty cycle after a
transfer that leaves the rest of a group queued is excused by a resteer in
the transfer's cycle, or by a stop in that cycle or the one before it.
Resteers still excuse only the one cycle.

Starved thread with a full record queue. A thread whose chain of folded
branches filled its four record entries while it held at most one
instruction ranked in the third class and could not fetch, so threads
streaming in the second class held it back for good. ``+test=review_branch``
failed with it at seeds 8, 19 and 24 and at 8 of seeds 25 to 60, and at seed
1 in the four-state simulator. Commit ``d3b79b9`` ranks such a thread in the
second class, as the interface's class 2 now states. The new last phase of
``review_branch`` builds the case on purpose. Thread 3 runs eight jumps, one
per line and each in slot 0, then one instruction and a jump back, so a lap
is nine records and one instruction. The other five threads stream eight
groups of straight code each. After 2,000 cycles of training, the phase
measures 3,000 cycles with decode always ready. The interface gives no
latency for this case beyond class 2 itself (at most ``THREADS - 1``
transfers of other threads ahead of the thread), so we use a generous bound
of 64 cycles between two transfers of thread 3, and require that it
completes laps and that every other thread streams more than 500
instructions.

.. list-table:: The full-record-queue phase, ``+test=review_branch``, two-state simulator
   :header-rows: 1

   * - RTL
     - Result
   * - ``d3b79b9~1``, bench ``f85e944``
     - fails at every seed from 1 to 60. At seed 1 the chain is not folded
       after training (cycle 30290), thread 3 makes no progress for 3000
       cycles, 0 laps, longest gap 3000 cycles. The new phase stops 48 of the
       60 seeds, and the other 12 fail earlier in the run (thread 1 stalled
       in the first phase, or its back-to-back branches not folded)
   * - ``d3b79b9``, bench ``f85e944``
     - passes: 30 laps, longest gap 10 cycles; seeds 1 to 60 pass

With the bench of ``f85e944`` in the two-state simulator,
``+test=fetch_fault`` passes at seeds 1 to 10 (seed 2 failed with the bench
of ``0eed22f``), and ``+test=review_branch`` passes at seeds 1 to 60. In the
four-state simulator ``review_branch``, ``locks`` and ``fetch_fault`` pass at
seed 1.

Replacement order and locks
---------------------------

The *Cieza-IFU interface* (Fetch, cache and refill, and Execute return port)
now says when a group is a use of its line and that a locked line is never
replaced by a refill once the lock's tag write is made. ``+test=locks`` has
two new parts.

Discarded groups. A one-group loop at 0xe00 folds its jump in slot 3, so the
two groups behind it are fetched before the fold. The first is compared in
the fold's cycle, and the second (0xe20) is discarded before its compare, so
it is no use of its line. Line 0xe20 is made the least recently used of its
set (0xe20 then 0x2e20 fetched), the loop runs, and a miss on 0x4e20 must
then replace 0xe20 and leave 0x2e20 in place. The loop is trained before the
invalidate, so that no unfolded lap reaches 0xe20. Four trials vary the
loop's length by a cycle. This catches mutant 109 (the owner term of the hit
stuck at 1), which failed all four trials when applied by hand and was
caught by ``locks`` in the function check.

Lock against a miss. A lock of line L (0x1e40, least recently used in its
set) and another thread's miss on M in the same set meet at ten offsets,
from the lock 40 cycles ahead of the resteer to 25 cycles behind it. Either
order is allowed. The test then fetches L to see which order took place, and
checks the set against it after two misses in each way: a kept line was
locked and stays, a replaced line was never locked and is replaced again,
and M never inherits the lock. The reference model takes no side during the
meeting. On ``d3b79b9`` the lock held at 3 of 10 offsets (lock 40, 12 and 6
cycles ahead) and lost at the other seven.

Earlier changes
---------------

Return-stack link writes. The reference model forgets every stack entry at
each resteer, because a wrong-path fold may have overwritten one, so a link
write that also hit a second entry was never checked. The new part of
``+test=review_branch`` folds a chain of 15 calls on every thread, spins at
the deepest level and then sends the resteer that execute sends after an
unfolded call there. Nothing is folded on the wrong path in between, so each
of the 15 folded returns that follow must predict its own address. Two
pointer bases (0 and 8) put the link write and the live entries on every
index. It catches the link-select mutant (23).

Idle decode cycles. The interface had no rule against a decode cycle without
an offer, so the bench could not see an arbiter that counted an empty thread
as having something to offer (31). The *Cieza-IFU interface* (Decode port,
Idle cycles) now states the rule, and every run checks the part that the
ports show: when decode takes part of a fetch group and the next instruction
of the thread is in the same group, the next cycle carries a transfer unless
a resteer or stop came in between.

Fetch errors. Every run now checks each fault group: its fixed fields, that
it names the thread's next address after all older instructions and records,
that it comes two cycles or more after the thread's last older offer, that
its line had a failed burst since the thread's restart, that the thread
offers nothing after it until a resteer or stop, and its latency from the
last beat of the failed burst against the interface's bound of
10 + 16 + (n + 1) x THREADS + 3r + s + h edges, with n counted as the
thread's items that decode took after the last beat. The bench samples an
edge's result at the next edge, so its latencies are one more than the edge
numbers. Execute answers a fault with a resteer to the same address 12
cycles later (20 or 40 in ``fetch_fault``).

``+test=fetch_fault`` covers the cases of the *Cieza-IFU interface* (Fetch
errors, Requests that meet, Resets):

.. list-table::
   :header-rows: 1

   * - Case
     - What the run requires
   * - SLVERR and DECERR on beats 0 to 3, one thread at a time, all six running
     - one fault group for the address jumped to, one burst until the retry,
       the retry served and then a hit, the other threads at 1.8 or more
       instructions per cycle (1.93 to 1.97 seen) and each of them moving on
   * - two threads on one failing line, a third missing on another line
     - one burst and a fault group each; the third thread served, no fault
   * - straight code into a failing line while decode stalls, on every thread
     - the older instructions first, then the fault group
   * - resteer before the fault is offered, and after it is offered
     - no fault group; the thread runs from the new address
   * - stop of a thread with an offered fault group
     - no fault group; the thread stays stopped
   * - update, invalidate and lock of the failed line while the fault is offered
     - the fault group still comes, and the retry is served
   * - invalidate during the failing refill; a second thread resteered into
       the burst before its last beat
     - both threads take the fault
   * - no other thread running and no packet
     - fault group from the 7th to the 10th edge after the last beat (seen
       at 9)
   * - ``axi_rst_n`` with a fault set and not offered
     - the fault group comes after the release
   * - ``axi_rst_n`` after an error beat and before the last beat
     - no fault; the line is requested again and served
   * - ``rst_n`` with a fault group offered, and a resteer into the same
       line in the first cycle after the release
     - no fault group; the line is fetched after the tag clear

The run gave 17 fault groups, 19 first offers measured against the bound,
and latencies of 9 to 39 cycles, far inside the bound. ``+test=refill`` (10% error bursts) gave 22
fault groups and ``+test=stress +seed=1`` gave 11, all within the bound. The
bench has twelve runs at most, so ``fetch_fault`` took the place of
``+test=stress +seed=2``.

Other draws
-----------

The draws of ``--seed 2`` and ``--seed 3`` were run as probes of the bench
(not the sign-off bar). On commit ``c9aa418`` they caught 24 and 25 of 30
over all modules and 17 and 16 of 20 in control logic. The runs added since
then, each aimed at a survivor there, brought them to 26 and 27 of 30 and 18
and 16 of 20 on ``c3eca35``:

* a fault set behind queued instructions, on every thread (fault choice
  before the queue is empty),
* trained indirect jumps in every slot of both ways, and an indirect call
  and its return (type match of other ``jalr``),
* stops, unlocks and reserved operations that name a cached line, which
  must leave it replaceable (lock decode),
* one-group folded loops at the plan's 0.75, 1.5 and 2.0 instructions per
  cycle on one, two and four threads and on each thread alone,
* a branch taken once in 32 visits, which must learn not-taken.

The last two kill no mutant of these draws (the loop rates leave the fold
eligibility survivor of seed 3 standing), and are kept as checks of the
plan's rates and of counter training.

On ``f85e944`` (RTL ``d3b79b9``) the two draws caught 26 and 26 of 30 over
all modules and 18 and 16 of 20 in control logic. Seed 2 keeps its figures.
Seed 3 loses one over all modules, because its mutant 29 (bit 3 of the
record count in fetch eligibility) survives beside 5. Neither the
discarded-group check nor the lock-against-miss part catches a mutant of
these draws.

Known weaknesses
----------------

Each row is a mutant that survives or a branch that no run reaches.

.. list-table::
   :header-rows: 1

   * - Place
     - What the bench does not see
     - Why, and what was tried
   * - ``ifu_refill``, ``lock_urgent`` without a reset (91)
     - nothing: no output can differ
     - equivalent under every stimulus, as shown under Survivors of the
       default draw; the command's prover does not settle it in its time,
       so it stays a survivor in the figures
   * - ``ifu_fetch``, ``wait_release`` with ``miss_first`` of thread 2
       held at 1 (3)
     - a thread behind another in the refill order that fetches again
       while the refill is idle
     - the interface leaves free when such a thread fetches again, so no
       port shows the wasted fetches (Return stack entries); a check inside
       the design could, but sign-off's bench may not reach inside it
   * - ``return_depth``, nested calls
     - a written flag that flips at each write to another entry, on an
       entry followed by an even count of writes in a lap
     - each thread's depth and pointer base decide which entries see an
       odd count; the probes cover every entry unwritten and written, but
       not after the writes that the flips need. Thread 0, 15 deep, makes
       two or three laps in the 900-cycle window, where two are required
   * - ``ifu_memory``, FIFO resets in ``test_mode``
     - the test-mode arms of both reset selects
     - the bench runs in functional mode only; the scan shift check
       exercises them on the netlist
   * - ``ifu_refill``, refill check
     - a miss whose line is already present, and a request push held back
       by a full request FIFO
     - no run reaches them: the settle cycles after each refill leave no
       stale lookup to miss on a present line, and with one refill at a time
       the two-entry request FIFO never fills
   * - ``ifu_async_fifo``, beat FIFO full flag (seed 2: 16, 101)
     - a wrong full flag
     - one refill at a time brings at most four beats, which the FIFO holds,
       so the flag never decides anything
   * - ``ifu_tac_update``, clear value bit 0 (seed 2: 18)
     - a 1 in bit 0 of a cleared TAC entry
     - bits 5 to 0 of an entry are unused
   * - ``ifu_reset_bridge``, output of the AXI reset bridge without a reset
       (seed 2: 17), and ``ifu_counter_update``, read flag without a reset
       (seed 3: 4)
     - a release one cycle earlier, and a power-up read flag
     - not examined further, and the draws of seeds 2 and 3 were not run
       with the new parts of ``core_reset`` and ``locks``
   * - ``ifu_refill``, lock against refill: ``owning_next`` terms (seed 2:
       98, seed 3: 11, 109), the stale-decision and victim selects (seed 3:
       91, 92), the lock queue count (seed 3: 105) and the urgency of lock
       writes (seed 2: 3)
     - a lock and a refill of one set that meet in the cycles before the
       lock's tag write
     - the interface leaves that order free, and the new lock-against-miss
       part of ``+test=locks`` checks only that the set then behaves as one
       of the two orders, and none of these mutants fails it on
       ``f85e944`` (3 and 98 in the draw of seed 2, 11, 91, 92, 105 and
       109 in the draw of seed 3)
   * - ``ifu_fetch``, record room after a fold (seed 3: 5, 29)
     - fetch eligibility in the cycle of a fold
     - the one-group loop rates, on every thread alone and on two and four
       threads, stay at the plan's figures with it; not understood yet.
       ``config`` caught 29 on ``c3eca35`` with an idle decode cycle. Applied
       by hand to the RTL of ``d3b79b9``, 29 passes ``config`` with the bench
       of ``0eed22f`` and with that of ``f85e944`` alike, so the relaxed
       idle check did not let it through
   * - ``+test=stress`` at seeds other than 1
     - at ``+seed=8`` thread 1 runs 87 correct-path instructions, under the
       test's own floor of 100
     - the floor is the test's, not the specification's; the run is not in
       the list and was not examined further

Not run
-------

The gate-level runs of the bench, the draws of seeds 2 and 3 on the bench
of ``8602a93``, the ECO revisions' sign-off runs with it and the four-state
simulator on the runs other than ``review_branch``, ``locks``, ``fetch_fault``
and ``core_reset`` were not run.
