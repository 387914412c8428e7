Release sign-off
================

Layout L28 is the routed base of the current revision (commit
``a063f5e``, with the ECO layout fix of ``1023239``), layout L27 that of the
run before it, layout L25 the base of release 1.2, layout L21 that of release
1.1 (tag ``v1.1``), and layout L16 was the base of release 1.0 (tag
``v1.0``). L28 differs from L27 in five mends of the RTL, the memory views
and the constraints, and in the routed repair's buffers beside memory
inputs and tap balance on the routes (run record *Base mends and layout
L28*). L27 differs from L25 in the decode port's resteer order (design
review E4), the shift mode's reset bound, the higher repair effort at the
global route and in the routed repair rounds, and the removal of stacked
buffers on paths that miss recovery (run records *Bench quality* and
*Route closure*). Its ECO layout also trims setup repair's buffers to the
instance limit and joins a new register to the nearest clock leaf with room
(run record *ECO layout*). ``make signoff
SIGNOFF_ARGS=--record`` builds a release in a clean clone with an empty
``build/``. It synthesizes the base and both revisions, lays out the base to
GDS and writes its views, runs the project's own checks, lays out ECO 1 and
ECO 2 on the base's routed database, and runs the sign-off command on each,
writing ``runs/signoff.csv``.

Layout L28
----------

The run of commit ``a063f5e`` started at 09:00 on 2026-12-23 in a clean
clone and ended with the ECO 2 sign-off at 10:25. A CI run of the same
commit, beside it, passed 11 of 11 steps in 20 minutes and built the same
base (final DEF sha256 ``d3ff7cc2...``), as did the flow's own build. The
lock check needs the locked limits beside the clone, so it read N/A there;
``signoff lock`` in the working checkout passes.

ECO 1 failed the clock pins' slew in that run (20 pins over 150 ps at tt,
worst ``no_fold[4]`` 194.53 ps): four of its new registers had joined clock
leaves about 395 um away. The layout script now moves such a register
beside the flop that it is chained after (commit ``1023239``), and ECO 1 was
built again from a clean clone of that commit (the same base DEF) and given
a whole sign-off run of its own, which ended at 10:39.

.. list-table:: Sign-off of layout L28
   :header-rows: 1

   * - Figure
     - Base (L28)
     - ECO 1 (``1023239``)
     - ECO 2
   * - verdict
     - OPEN, 28 checks pass
     - OPEN, 28 checks pass
     - OPEN, 24 checks pass
   * - setup at ss, ``func``
     - -1.2403 ns, 322 of 36,471 endpoints, 119.6 ns in all
     - -1.2725 ns, 346 of 36,483, 131 ns
     - -2.1691 ns, 486 of 36,493, 338.3 ns
   * - hold, worst corner
     - +0.028 ns
     - +0.022 ns
     - +0.032 ns
   * - slew and load misses at ss
     - 0
     - 0
     - 0
   * - clock pins over 150 ps at tt
     - 0, worst 140.32 ps
     - 0, worst 140.32 ps
     - 0, worst 140.32 ps
   * - instances changed (layout script's count)
     - n/a
     - 81
     - 387
   * - bench
     - 16 of 16
     - 16 of 16
     - 15 of 16 (``review_update``)
   * - coverage, lines and branches
     - 100%, 99.45%
     - 100%, 99.46%
     - open (a run fails)
   * - mutants, all and control
     - 28 of 30, 19 of 20 (3, 32 and 91 survive)
     - 28 of 30, 19 of 20
     - open (a run fails)
   * - IR drop, ``VPWR`` and ``VGND``
     - 1.33%, 1.29%
     - 1.35%, 1.30%
     - 1.35%, 1.33%
   * - power at tt on the workload
     - 232.1 mW
     - 233.6 mW
     - 234.2 mW
   * - DRC, LVS, antenna, routing, equivalence
     - pass
     - pass
     - pass

The base's run ends::

   OPEN  slack        47 of 48 items passed, 208 s
           fail setup/func/ss_100C_1v60: -1.2403 ns (at least 0), u_counter.u_macro/dout1[3] to u_decode_out.source0[6]$_DFF_PN0_/D; 322 of 36471 endpoints miss, by 119.6 ns in all
   SIGNOFF OPEN cieza_ifu (not signed off): 28 passed; open: slack; not applicable: lock, frozen, levels, faults, record

The ECO 1 run of ``1023239`` ends::

   SIGNOFF OPEN cieza_ifu-eco1 (not signed off): 28 passed; open: slack; not applicable: lock, rebuilt, levels, faults, record

The ECO 2 run ends::

   SIGNOFF OPEN cieza_ifu-eco2 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, slack; not applicable: lock, rebuilt, levels, faults, record

ECO 2's bench, gate-level, coverage and mutant items are open on
``+test=review_update`` alone, whose cause is in run record *Base mends and
layout L28*. The base's mutants 3 and 32 are new survivors of this draw: 3
(``u_fetch.miss_first[2]`` stuck at 1 where it releases a waiting thread)
wastes fetch slots without changing an output of the bench's tests, and 32
was not analysed in this run. Run record *Bench quality* (Return stack
entries) gives both, and the test that now catches 32.

Layout L27
----------

The run of commit ``c9691fc`` started at 19:10 on 2026-12-22 in a clean
clone and ended with the ECO 2 sign-off at 20:47. A CI run of commit
``7c59cc0`` built the same base (final DEF sha256 ``3ceb804f...``), as did
the flow's own build of L27.

.. list-table:: Sign-off, release run of ``c9691fc``
   :header-rows: 1

   * - Figure
     - Base (L27)
     - ECO 1
     - ECO 2
   * - verdict
     - OPEN, 29 checks pass
     - OPEN, 29 checks pass
     - FAIL, 28 checks pass
   * - setup at ss, ``func``
     - -1.1573 ns, 469 of 36,796 endpoints, 131.4 ns in all
     - -1.1593 ns, 485 of 36,808, 142.3 ns
     - -2.1345 ns, 612 of 36,818, 293.8 ns
   * - hold, worst corner
     - +0.123 ns
     - +0.123 ns
     - +0.123 ns
   * - slew and load misses at ss
     - 0
     - 0
     - 39 slew pins (worst ``eco2_cell_45251/A1`` 1.562 ns against 1.5),
       1 load pin (``rebuffer65982/Y`` 218.2 fF against 209.7)
   * - clock pins over 150 ps at tt
     - 0, worst 127.11 ps
     - 0, worst 127.86 ps
     - 0, worst 133.86 ps
   * - instances changed (sign-off's count)
     - n/a
     - 124
     - 382
   * - bench, gate-level runs
     - 16 of 16, 24 of 24
     - 16 of 16, 24 of 24
     - 16 of 16, 24 of 24
   * - coverage, lines and branches
     - 100%, 98.84%
     - 100%, 98.85%
     - 100%, 98.89%
   * - mutants, all and control
     - 30 of 30, 19 of 20 (91 survives)
     - 30 of 30, 19 of 20 (91 survives)
     - 30 of 30, 19 of 20 (91 survives)
   * - IR drop, ``VPWR`` and ``VGND``
     - 1.32%, 1.27%
     - 1.33%, 1.28%
     - 1.32%, 1.28%
   * - power at tt on the workload
     - 233.3 mW
     - 234.5 mW
     - 234.0 mW
   * - DRC, LVS, antenna, routing, equivalence
     - pass
     - pass
     - pass

The base's run ends::

   OPEN  slack        47 of 48 items passed, 188 s
           fail setup/func/ss_100C_1v60: -1.1573 ns (at least 0), u_fold.f4_record_valid$_DFF_P_/Q to u_decode_out.source1[3]$_DFF_PN0_/D; 469 of 36796 endpoints miss, by 131.4 ns in all
   SIGNOFF OPEN cieza_ifu (not signed off): 29 passed; open: slack; not applicable: frozen, levels, faults, record

The ECO 1 run ends::

   SIGNOFF OPEN cieza_ifu-eco1 (not signed off): 29 passed; open: slack; not applicable: rebuilt, levels, faults, record

The ECO 2 run ends::

   FAIL  electrical   15 of 19 items passed, 202 s
           fail slew/func/ss_100C_1v60: 39 pins over; worst eco2_cell_45251/A1 1.562 ns (at most 1.5), eco2_cell_46650/A2 1.562 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst rebuffer65982/Y 218.2 fF (at most 209.7)
   SIGNOFF FAIL cieza_ifu-eco2 (not signed off): 28 passed; failed: electrical; open: slack; not applicable: rebuilt, levels, faults, record

With the base's resteer order, ECO 2's bench, gate-level runs, coverage and
mutants pass for the first time, and its setup went from -2.4389 to
-2.1345 ns. Its electrical miss is new. The layout script trimmed 30 of
setup repair's buffers to fit the limit, and at least one of them drove a
net of many pins whose driver then took the whole load. The script now
keeps buffers that drive more than four pins and repairs slew once more
after the trim (commit ``127d5a2``), which came after this run. The ECO 2
layout built with it on L27 (397 instances by the script's count, 0 router
violations, 0 antenna nets) passed sign-off's electrical, clocks and frozen
checks, and its setup read -2.1064 ns on 615 endpoints (``--only
electrical,slack,clocks,frozen``, run ``e2q``). The other checks were not
run on that layout. ECO 1's layout took 125 instances by the script's
count, ECO 2's 395, with 0 router violations and 0 antenna nets each.

Layout L25
----------

The run of commit ``cecc4e4`` started at 03:07 on 2026-12-22 and ended
at 04:53, 1 hour 46 minutes later; a CI run of commit ``dcffecc`` (the same
flow) ran beside it. Its base has the final DEF of layout L25 and of the CI
run (sha256 ``949f80a7...``).

.. list-table:: Sign-off, release run of ``cecc4e4``
   :header-rows: 1

   * - Figure
     - Base (L25)
     - ECO 1
     - ECO 2
   * - verdict
     - OPEN, 29 checks pass
     - OPEN, 29 checks pass
     - OPEN, 25 checks pass
   * - setup at ss, ``func``
     - -1.1447 ns, 609 of 36,291 endpoints
     - -1.2478 ns, 632 of 36,303
     - -2.4389 ns, 759 of 36,313
   * - hold, worst corner
     - +0.106 ns
     - +0.106 ns
     - +0.106 ns
   * - slew and load misses at ss
     - 0
     - 0
     - 0
   * - clock pins over 150 ps at tt
     - 0, worst 131.69 ps
     - 0, worst 146.22 ps (``no_fold[0]``)
     - 0, worst 131.69 ps
   * - instances changed (sign-off's count)
     - n/a
     - 113
     - 377
   * - bench
     - 16 of 16 items
     - 16 of 16 items
     - 15 of 16, ``review_fetch`` fails at the E4 test
   * - coverage, lines and branches
     - 100%, 98.81%
     - 100%, 98.82%
     - not measured
   * - mutants, all and control
     - 30 of 30, 19 of 20 (91 survives)
     - 30 of 30, 19 of 20 (91 survives)
     - not measured
   * - IR drop, ``VPWR`` and ``VGND``
     - 1.36%, 1.31%
     - 1.37%, 1.32%
     - 1.37%, 1.32%
   * - power at tt on the workload
     - 230.1 mW
     - 231.4 mW
     - 230.9 mW
   * - DRC, LVS, antenna, routing, equivalence
     - pass
     - pass
     - pass

The base's run ends::

   OPEN  slack        47 of 48 items passed, 193 s
           fail setup/func/ss_100C_1v60: -1.1447 ns (at least 0), ex_op[0] to u_decode_out.dec_valid[1]$_DFFE_PN0P_/D; 609 of 36291 endpoints miss, by 289.6 ns in all
   SIGNOFF OPEN cieza_ifu (not signed off): 29 passed; open: slack; not applicable: frozen, levels, faults, record

The ECO 1 run ends::

   SIGNOFF OPEN cieza_ifu-eco1 (not signed off): 29 passed; open: slack; not applicable: rebuilt, levels, faults, record

The ECO 2 run ends::

   SIGNOFF OPEN cieza_ifu-eco2 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, slack; not applicable: rebuilt, levels, faults, record

ECO 2's bench, coverage, mutants and gate-level misses are the E4 test, and
its slack miss is the revision's own setup. Every miss stands in
``signoff/pending``. The layout script counted 114 instances for ECO 1
against sign-off's 113. ECO 1's worst clock pin (146.22 ps) is the no-fold
flop that stayed on a leaf past its load bound (43.9 fF of 39.6) because no
nearer leaf had room; it is within the limit, with 3.8 ps to spare.

An earlier run of commit ``1e023e6`` built the same base and failed its
``rebuilt`` check, since the committed views were still L21's, and its ECO 1
layout stopped on router violations (run record *ECO layout*); it was
stopped, and commits ``4cae681`` and ``10b7e09`` fixed both.

Layout L21
----------

The run of commit ``741370a`` started at 22:33 on 2026-12-21, beside a CI
run of the same commit. Its base has the final DEF of layout L21 and of
both CI runs (sha256 ``280ec37a...``).

.. list-table:: Sign-off, release run of ``741370a``
   :header-rows: 1

   * - Figure
     - Base (L21)
     - ECO 1
     - ECO 2
   * - verdict
     - OPEN, 29 checks pass
     - OPEN, 29 checks pass
     - OPEN, 24 checks pass
   * - setup at ss, ``func``
     - -1.3347 ns, 622 of 36,291 endpoints
     - -1.3547 ns, 653 of 36,303
     - -2.416 ns, 774 of 36,313
   * - hold, worst corner
     - +0.091 ns
     - +0.091 ns
     - +0.091 ns
   * - slew and load misses at ss
     - 0
     - 0
     - 0
   * - clock pins over 150 ps at tt
     - 0, worst 125.75 ps
     - 0, worst 125.91 ps
     - 9, worst 161.57 ps
   * - instances changed (sign-off's count)
     - n/a
     - 93
     - 369
   * - bench
     - 16 of 16 items
     - 16 of 16 items
     - 15 of 16, ``review_fetch`` fails at the E4 test
   * - coverage, lines and branches
     - 100%, 98.81%
     - 100%, 98.82%
     - not measured
   * - mutants, all and control
     - 30 of 30, 19 of 20 (91 survives)
     - 30 of 30, 19 of 20 (91 survives)
     - not measured
   * - IR drop, ``VPWR`` and ``VGND``
     - 1.34%, 1.31%
     - 1.35%, 1.32%
     - 1.35%, 1.31%
   * - power at tt on the workload
     - 230.2 mW
     - 231.4 mW
     - 230.9 mW
   * - DRC, LVS, antenna, routing, equivalence
     - pass
     - pass
     - pass

The base's run ends::

   OPEN  slack        47 of 48 items passed, 186 s
           fail setup/func/ss_100C_1v60: -1.3347 ns (at least 0), gen_thread[0].u_queue.iq_head[1]$_DFF_PN0_/Q to u_decode_out.source1[6]$_DFF_PN0_/D; 622 of 36291 endpoints miss, by 278.6 ns in all
   SIGNOFF OPEN cieza_ifu (not signed off): 29 passed; open: slack; not applicable: frozen, levels, faults, record

The ECO 2 run ends::

   SIGNOFF OPEN cieza_ifu-eco2 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, slack, clocks; not applicable: rebuilt, levels, faults, record

Its bench, coverage, mutants and gate-level misses are the E4 test, its
slack miss is the revision's own setup, and its clock miss is the 9 pins of
one leaf. Every one stands in ``signoff/pending``. The run took 1 hour 47
minutes, DRC about half of each sign-off run.

An earlier run of the same flow at commit ``1876474`` gave the same base
and ECO 1 figures and showed the ECO difference step's loop in ECO 2 (run
record *ECO layout*), which commit ``5976ddb`` fixed. A run of commit
``70e110e`` was stopped for it.

Layout L16, release 1.0
-----------------------

L16's flow differed from L14's in the clock and reset trees (one inverter
for each branch, run records *Clock tree* and *Reset distribution*), the
gate copies of 12 registers, the reset trees' inner nets on the clock
layers and eight rounds of routed repair.

Runs of the target
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Commit
     - Outcome
   * - ``ece493b``
     - Both ECO layouts failed. The checks and the two revisions' layouts ran
       as parallel makes, and each make refreshes the base's stage digests,
       so they collided. Commit ``71837f1`` runs them one after the other.
   * - ``71837f1``
     - The machine stopped during the three sign-off runs, so no verdict was
       written.
   * - ``454b9a7``
     - The base's final DEF gave the same sign-off figures as layout L16
       (setup -1.2591 ns at ``ex_thread[2]`` to ``u_fetch.fetch_pc[17]``, the
       same slew pin and 74 slow clock pins). The three sign-off runs went
       side by side with a layout trial, and the machine's 47 GB ran out:
       the ECO 1 run was killed before its verdict. The other two runs were
       stopped, and commit ``43f2082`` runs the sign-off command one run at
       a time.
   * - ``ea4e65e``
     - Every step passed, and the three sign-off runs ended SIGNOFF OPEN with
       every failing item listed. The base's final DEF is byte for byte that
       of ``454b9a7`` and of the CI run of ``ea4e65e`` (sha256
       ``934b4ee4...``), and its figures equal layout L16's.

Results
~~~~~~~

The run started at 14:48 and ended at 16:18 on 2026-12-21. The base took 12
minutes from synthesis to GDS, and the revisions' GDS followed at 15:02 and
15:12, during the base's sign-off run. Sign-off took 25 minutes on the base,
28 on ECO 1 and 24 on ECO 2, DRC being about half of each run.

.. list-table:: Sign-off, release run of ``ea4e65e``
   :header-rows: 1

   * - Figure
     - Base (L16)
     - ECO 1
     - ECO 2
   * - verdict
     - OPEN, 27 checks pass
     - OPEN, 27 checks pass
     - OPEN, 23 checks pass
   * - setup at ss, ``func``
     - -1.2591 ns, 624 of 36,257 endpoints
     - -1.3385 ns, 655 of 36,269
     - -2.5185 ns, 761 of 36,279
   * - hold, worst corner
     - +0.094 ns
     - +0.094 ns
     - +0.093 ns
   * - slew misses at ss
     - 1 (``_43966_/A1``, 1.603 ns)
     - 1, the same
     - 2 (``rebuffer7152/A`` 1.782 ns, ``_43966_/A1`` 1.624 ns)
   * - clock pins over 150 ps at tt
     - 74, worst 170.63 ps
     - 74, the same
     - 86, worst 182.46 ps
   * - instances changed (sign-off's count)
     - n/a
     - 111
     - 221
   * - bench
     - 16 of 16 items
     - 16 of 16 items
     - 15 of 16, ``review_fetch`` fails at the E4 test
   * - ``resteer_cycles``, ``decode_ipc``
     - 6, 2.000
     - 6, 2.000 (1.985 with a no-fold bit set)
     - 5, 2.000
   * - coverage, lines and branches
     - 100%, 98.81%
     - 100%, 98.82%
     - not measured
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 19 of 20
     - not measured
   * - IR drop, ``VPWR`` and ``VGND``
     - 1.37%, 1.33%
     - 1.39%, 1.35%
     - 1.39%, 1.34%
   * - power at tt on the workload
     - 233.4 mW
     - 234.6 mW
     - 234.2 mW
   * - DRC, LVS, antenna, routing, equivalence
     - pass
     - pass
     - pass

Each revision keeps the base's ports, pins, pin order, outline, clock tree
and met5 grid (the ``frozen`` check passed on both). The lines of the base's
run that did not pass::

   OPEN  electrical   17 of 19 items passed, 167 s
   OPEN  slack        47 of 48 items passed, 170 s
           fail setup/func/ss_100C_1v60: -1.2591 ns (at least 0), ex_thread[2] to u_fetch.fetch_pc[17]$_DFFE_PN0P_/D; 624 of 36257 endpoints miss, by 294.1 ns in all
   OPEN  clocks       14 of 16 items passed, 411 s
   SIGNOFF OPEN cieza_ifu (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, levels, faults, record

The ECO 2 run ends::

   SIGNOFF OPEN cieza_ifu-eco2 (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, slack, clocks, electrical; not applicable: rebuilt, levels, faults, record

The layout script counts 228 instances for ECO 2 and sign-off's ``frozen``
comparison 221. Both stay under the limit of 400, and the difference was not
examined. The revisions' own bench and equivalence targets (``make
eco1-bench``, ``make eco1-equivalence`` and their twins) are not part of
``make signoff`` and were not run in the release run. The mutants of the
base and ECO 1 came out differently for 91 (set aside by the command's rule
on the base, a survivor on ECO 1), as run record *Bench quality* explains.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Setup, the one slew pin and the clock pins' slew miss on every revision,
  and ECO 2 adds its own setup miss and slew pin. Every miss stands in
  ``signoff/pending``.
* The clock's insertion and skew bounds of the plan are judged by the
  project's routed clock report, not by sign-off, and still miss (4.755 and
  0.727 ns against 3.5 and 0.25 ns on L16).
* DRC did not check density, and the memories are the kit's black boxes in
  DRC and LVS.

