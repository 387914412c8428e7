Base mends and layout L28
=========================

Five defects of the routed base L27 were mended in the RTL, the memory
views and the constraints (design review D1 to D5): the refill order of
missing threads, the decode round-robin after a restart, four beats per
burst, the in-step clears across the crossing, and the memories' 0.5 ns
input slew. Each mend has its test: ``+test=miss_order``,
``+test=decode_order`` and ``+test=burst_last`` in the bench,
``make check-reset-clears`` for the crossing clears, whose watch reaches
inside the design and so stays out of sign-off's bench, and
``make check-memory-pins`` for the views' limits. This record covers the
layouts that the mends took, all built by the flow of this repository at 8
threads on this machine, and the quick sign-off runs on them
(``--only slack,electrical,clocks``).

The flow reproduces L27 exactly: commit ``0a07d11`` built again gives the
final DEF sha256 ``3ceb804f...`` of the release run, in 5 minutes.

Tests on the unmended RTL
-------------------------

The bench of twelve runs holds the three new bench tests beside the old
tests that they are nearest to (``+test=refill+burst_last+miss_order``,
``+test=fetch_fault+decode_order``, ``+test=core_reset+reset_phase``). Run
alone on the RTL of commit ``8c987d3``:

.. list-table::
   :header-rows: 1

   * - Test
     - Unmended RTL (``8c987d3``)
     - Mended RTL
   * - ``miss_order``
     - fails: 7 refills of other lines before thread 5's line, bound 6; in 8
       of 8 tries the line was not requested within 4,000 cycles
     - passes
   * - ``decode_order``
     - fails: 8 transfers of other threads before one of faulted thread 5,
       limit 5; streaming shares 1,110, 570 and 34
     - passes, at most 5 ahead, shares 570, 572, 572
   * - ``burst_last``
     - fails: with ``m_axi_rlast`` missing on all four beats thread 0 never
       gets its line
     - passes
   * - ``check-reset-clears``
     - fails on 3 of 3 seeds: ``axi_fifo_rst_n`` falls 3.742, 2.442 and
       12.286 ns after an ``axi_clk`` edge
     - passes on 3 of 3 seeds, also on both ECO trees
   * - ``check-memory-pins``
     - fails on the kit's own views: 144 pins without the 0.5 ns limit
     - passes, 81 pins in the layout's copies and 144 in sign-off's

``reset_phase`` alone passes on the unmended RTL: its port-level checks
(recovery, ``m_axi_arvalid`` held, every request a line that some thread
asked for) did not catch the mid-cycle clears, which a zero-delay simulation
cannot show. Only the clear watch catches D4.

The crossing's three-flop pointers cost each miss about four clk cycles (a
lone miss's first offer 112 cycles after it, against 108). Three old tests
failed on margins that this moved: ``locks`` (its first trial met the loop's
untrained jump back), ``review_fetch`` (its watchdog of 14,000 cycles; the
last section now starts at cycle 14,019) and ``review_branch`` (its lap
window could count a tail without its head). Each was mended in the test,
with its check kept. ECO 2 fails ``review_update``, which its earlier
layout passed by a margin of three mispredicts: see *ECO 2 training* below.

The memories' input slew
------------------------

With the 0.5 ns limit in the views alone, and no other change, the layout
of the decode mend's parent (trial T2) read at sign-off:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup at ss
     - Slew misses
   * - L27 (``0a07d11``)
     - -1.1573 ns, 469 endpoints, 131.4 ns
     - none
   * - T2, 0.5 ns views, no RTL change
     - -1.8275 ns, 566 endpoints, 375.4 ns
     - 10 pins, worst ``u_data_w1_s0.u_macro/din0[0]`` 0.5362 ns
   * - T1, the same with the decode mend
     - -1.9855 ns, 402 endpoints, 200.8 ns
     - 14 pins, worst 0.6017 ns

The data inputs that stay over are at the west end of the westmost data
memory's bottom edge, fed along that edge from the refill's drivers 0.7 mm
east. The routed repair found them over on its own extraction but did not
split their routed nets, and their drivers were already the largest
buffers. A tenth of margin on the routed repair (all limits) left 3 pins
over (L28a, worst 0.5949 ns); the same margin on the global route's repair
did not split them either and left 9 over (L28b, not kept). The routed
repair now puts a buffer 3 um outside the pin's edge for each memory input
still past 0.45 ns: seven on L28c, after which sign-off's electrical check
passes.

Clock taps on the routes
------------------------

L28c failed sign-off's port register skew at 0.521 ns against 0.5
(``u_lookup.f2_data[128]`` at 4.162 ns against a mean of 4.683 ns, 101 of
1,461 port registers over). The taps are balanced to 0.08 ns on the global
routes, and on the extracted routes the westmost tap's 198 registers came
out at 4.205 ns against the latest tap's 4.844 ns::

    tap clk_tree_wwww_net    198 registers, 4.205 ns, 4.960 ns after delay cells
    tap clk_tree_wwee_net   1020 registers, 4.536 ns, 4.743 ns after delay cells
    tap clk_tree_ewww_net    593 registers, 4.485 ns, 4.903 ns after delay cells
    3 tap delay cells added, latest reference tap at 4.844 ns

The routed repair now balances the taps again on the routes' parasitics
where one is early by more than 0.25 ns. On L28d that took the three taps
above, and sign-off's clocks check passes.

.. list-table:: Quick sign-off runs
   :header-rows: 1

   * - Layout
     - Setup at ss
     - Electrical
     - Clocks
   * - L28a (all mends, routed margin)
     - -1.212 ns, 330 endpoints, 123.1 ns
     - 3 slew pins over, worst 0.5949 ns
     - port skew 0.524 ns
   * - L28c (pin buffers)
     - -1.212 ns, 330 endpoints, 123.2 ns
     - pass
     - port skew 0.521 ns
   * - L28d (taps on the routes)
     - -1.2403 ns, 322 endpoints, 119.6 ns
     - pass
     - pass

The worst path of L28d runs from ``u_counter.u_macro/dout1[3]`` to
``u_decode_out.source0[6]``, the decode choice's source selects as on L27.
Global routing overflows by 8,087 tracks after its first pass (L27: 7,947)
and detailed routing ends with no violation.

ECO layouts on L28
------------------

Both revisions' RTL and bench patches were regenerated against the mended
base and apply with no offset. The patches of L27 stay in ``eco/l27/``,
outside the build. ECO 1 changes 81 instances by the layout script's count
(after its new registers moved beside their clock leaves, commit ``1023239``)
and ECO 2 387, after the script took 7 of setup repair's buffers off, both
with no router violation. ECO 2's incremental routes first sent two base
nets far round the crowded spine (``_19505_``: 1,114 um of wire for pins
312 um apart, 291 fF against 209.7), and sign-off failed 15 slew and 2 load
pins. The script now routes again every net past a limit on more than twice
its half perimeter, after which ECO 2's electrical, clocks and frozen checks
pass. Whole sign-off: ECO 1 setup -1.2725 ns on 346 endpoints, ECO 2 -2.1691
ns on 486 (``ex_target[5]`` to ``u_data_w1_s2.u_macro/addr1[3]``).

ECO 2 training
--------------

ECO 2 reads a resteered thread's target group in the resteer's own cycle,
while the TAC write of a resteer that is also an update is made one cycle
later, so a loop whose branch targets its own group refetches without its
own update and loses one lap of training at each step. Six looping threads
also send about 0.75 updates a cycle where the counter port takes 0.5, so
the oldest counter step is dropped, as the interface allows. The mends
moved the phase of those drops. ``review_update`` asks for at most 20% of
mispredicts in its window, which opens during the clear after reset:

.. list-table:: Loop branches mispredicted of executed, ``review_update``
   :header-rows: 1

   * - Thread
     - ECO 2, unmended base
     - ECO 2, mended base
     - mended base
   * - 3
     - 17 of 114
     - 24 of 114
     - 10 of 122
   * - 4
     - 22 of 113
     - 36 of 108
     - 15 of 114
   * - 5
     - 19 of 109
     - 25 of 103
     - 18 of 109

The test is kept as it stands and fails on ECO 2. A forward of the TAC write
into the next cycle's capture passed ``review_update`` in a scratch copy but
failed ``+test=stress +seed=1`` and the base's ``review_fetch`` watchdog, and
would add about 80 instances to a revision that L27's layout had already
taken to 397 of 400. It was not kept.
