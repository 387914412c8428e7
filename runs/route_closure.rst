Route closure
=============

The first layouts never got past global routing (run record *Routability*).
This round found the causes by reading where the wires go, changed the RTL and
the floorplan, and took the block through detailed routing to GDS.

Every figure below is the router's total congestion over met1 to met4 after
the clock tree, summed over its layers, with the flow's layer adjustments
(0.45, 0.35, 0.1, 0.1) unless a row says "stock" (0.2, 0.2, 0.1, 0.1). Each
layout was placed from scratch, so rows differ in placement as well as in the
change named.

Where the wires went
--------------------

On the placement of run H, nets whose pins straddle a vertical cut through
the spine were counted (analysis scripts outside the project, on
``9_detail_place.odb``). About 1,160 nets crossed the cut at x = 1,800 um and
520 at x = 4,100 um, against roughly 900 horizontal tracks in 305 um of free
height. On layout f6q below, the horizontal half-perimeter wire of the block
was 4.58 m, about as much as the horizontal tracks of the whole spine hold,
so no placement could have routed it. The largest groups were:

* queue read data on its way to the decode output registers (about 170 nets
  at each cut near the middle), with the registers and the decode pins placed
  away from the storage bits that feed them;
* the entries' gated clocks and write enables (120 nets across every cut);
* the write data from F4 and the alternate addresses, 30 bits an entry, in
  every queue, record, F3 and F4 register;
* logic in the 40 um and 30 um bands, which had only the bands' own few
  horizontal tracks.

Thread count was not the lever. At four and five threads, on the same flow,
global routing still overflowed by 188,129 and 172,693 tracks.

Changes and their effect
------------------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Overflow (tracks)
     - met1 / met3 use (%)
   * - run H (before)
     - commit ``3e3f59f``
     - 222,122
     - 115.3 / 90.8
   * - x_slew
     - design slew limit 1.5 ns instead of 0.5 ns (placement repair +10% of
       area instead of +34%)
     - 230,540
     - 118.3 / 92.3
   * - x1
     - binary head indexes, counter index not stored
     - 282,125
     - 118.2 / 93.5
   * - f6q
     - x1 with the rows flush at the core's long edges, no bands
     - 142,781
     - 96.6 / 80.9
   * - f7
     - f6q with the storage kept out of the spine's middle by a region during
       global placement; the storage packed at the region's edges
     - 1,874,299
     - 467.8 / 160.7
   * - f8
     - f6q with the decode pins ordered by field, instructions west
     - 172,921
     - 105.2 / 81.7
   * - f9
     - f6q with the decode pins moved over their storage after a first
       placement
     - 148,700
     - 100.8 / 83.3
   * - f10
     - f6q with the alternate address not stored (commit ``7fe80dc``)
     - 89,789
     - 83.8 / 69.9
   * - f10b
     - f10 with the decode pins moved over their storage
     - 49,222
     - 74.1 / 66.5
   * - f10b, stock
     - the same database, stock adjustments
     - 10,491
     - 52.9 / 62.3
   * - f11
     - f10b with 20 um bands that hold no cells, for the port 0 pins
     - 62,734
     - 81.9 / 71.0
   * - f11, stock
     - the same database, stock adjustments
     - 11,904
     - 59.1 / 65.6

The flush rows of f6q left the macros' port 0 pins (met4, on the faces
toward the core's long edges) with 3 to 7 um to the edge, where the congestion
map showed overflow along every north macro. The bands of f11 give them 20 um
again and cost about 8% of the spine's height, which the overflow shows. The
flow (commit ``979d63d``) takes f11's floorplan with the stock adjustments.

Detailed routing
----------------

A trial on f6q at the stock adjustments (74,978 tracks over) started
detailed routing with 263,097 violations and still had 129,261 after four
passes, so it was stopped. The layout of commit ``979d63d`` overflowed by
10,822 tracks (met1 58.9%, met3 64.6%). Detailed routing began with 21,698
violations, had 476 after one pass, and ended its 16 passes with 736. Of
those, 732 were off-grid pin shapes on met2: the decode pins moved after the
first placement reached 3 nm past the die edge. The flow now places them
against the die boundary. The other four were three shorts and a cut short
near the decode pins.

The router's log lines for these passes stand with the other log excerpts
under ``tools/`` (*Log excerpts*).

Timing
------

Final slow-corner setup slack of that layout is -2.057 ns (TNS -460 ns),
hold +0.095 ns. The clock reaches the registers 5 to 8 ns after the port at
the slow corner with wire delays, so skew between branches costs up to
0.8 ns on the worst paths, and the memories and clock gates sat on early
leaves about 1 ns ahead of the flops. The memories now join leaves that clock
flops. A tree built on the port nets alone, with each clock-gate copy driving
the flops of its 200 um stretch, took 718 clock buffers in place of 7,175 and
raised the clock-tree stage's setup slack from -1.229 to -1.147 ns on one
placement, but it left 9,245 clock pins over sign-off's 150 ps slew limit
(run record *First sign-off run*). The tree therefore reaches through the
gates again, with copies every 200 um, and each memory clock pin has its own
buffer (commit ``4cca8a0``).

Not checked here: the sign-off command's own figures, which its run record
gives, and timing of the layouts that were not routed.

Routed stages on their extraction (layout L24)
----------------------------------------------

The routed repair stage extracted its routes but the timer never read
them: its log showed worst setup -0.222 ns at the start of the repair on
L21, and -1.438 ns once the extraction was written as SPEF and read back.
Every routed stage and the ECO layout now read their extraction back this
way. On L24, which changed nothing else, the repair changed 1,540 nets,
the flow's final report read -1.438 ns (-384.3 ns in all, hold +0.137 ns),
and sign-off's quick run (``--only slack,electrical,clocks``,
``build/signoff/L24a``) read -1.3373 ns on 613 endpoints (-277.5 ns in
all), hold +0.092 ns, with the electrical and clock checks passing.

A net sent round after the repair rounds (layout L25)
-----------------------------------------------------

Sign-off's quick run of L25 (``build/signoff/L25a``) found one slew miss:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 1 pins over; worst load_slew53228/A 2.178 ns (at most 1.5)

The pin's net ``net43006`` runs from a ``clkbuf_16`` at (2503.3, 476.0) um
to the buffer at (2702.5, 489.6) um, 224 um of half perimeter, but the last
route of the setup repair's rounds gave it 2,699 um of wire. Destroyed and
routed again on its own, it took 273 um and met its limit, with the worst
setup unchanged (-1.228 ns, flow extraction). The routed repair stage now
ends by extracting once more and routing again every net that has a pin
past its slew or load limit and more than three times its half perimeter
(plus 100 um) of wire. On L25 it found this net alone and left no pin past
a limit.

Where the late paths lose their time (layout L25)
-------------------------------------------------

The layout tool's report of failing paths splits each register's worst
path into launch, logic, buffers and wire, and gives the delay that the
best buffered wire over the same distance would take. We ran it on the
release's L25 database (commit ``cecc4e4``) with sign-off's slow-corner
extraction and the flow's constraints, where the timer read -1.111 ns
against sign-off's -1.1447 ns. It lists 74 registers and ports that miss,
and every one of them would meet if its buffers and wire took the best
wire's delay. The logic alone fits the period in each case.

.. list-table:: Worst registers, delays in ps
   :header-rows: 1

   * - Register (start)
     - Slack
     - Logic
     - Buffers
     - Wire
     - Best wire
     - Distance and length (um)
   * - ``u_decode_out.source0`` (``u_counter`` read)
     - -1,111
     - 2,956
     - 795
     - 495
     - 47
     - 196 and 1,847
   * - ``u_lookup.f2_tac`` (``u_tac_lo`` read)
     - -1,083
     - 459
     - 3,038
     - 993
     - 586
     - 2,191 and 3,496
   * - ``u_decode_out.dec_valid`` (``ex_op[0]``)
     - -1,031
     - 2,605
     - 852
     - 902
     - 198
     - 862 and 1,180
   * - ``u_fetch.fetch_pc``, 180 bits (``u_counter`` read)
     - -995
     - 2,278
     - 1,048
     - 772
     - 128
     - 499 and 1,530
   * - ``gen_thread[2].u_queue.iq_tail`` (``ex_op[1]``)
     - -995
     - 1,819
     - 1,599
     - 462
     - 175
     - 832 and 1,625

Over the 74, the paths span 0.18 to 2.8 mm of the strip (0.96 mm median),
their routes are 1.03 to 16.6 times as long as that distance (1.34 median),
and their buffers and wire cost 600 to 2,200 ps a millimetre (1,300 median)
against 205 to 270 for the best. So the miss is set by
buffering and detours on long routes through the crowded middle of the
spine (the congestion map), not by logic depth.

One cause was found on the ``u_lookup.f2_tac`` path. The routed repair
stage's slew and load repair turned the ``buf_16`` ``load_slew39211`` into a
``clkbuf_1`` with three new buffers behind it, and after the setup rounds
five buffers stood in a row there, each driving only the next (4 to 13 fF). A trial stage removed
buffers of late nets (under 0.3 ns of slack) that drive only another
buffer within 20 um, once before and once after the slew repair, and let
the setup rounds buffer those nets again. It found four each time and moved
the flow's final report from -1.229 to -1.219 ns (-361.8 to -359.9 ns in
all), which is within the noise of the stage, so it was not kept.

A second trial ran the placement repair, clock tree and global route
stages at the layout tool's higher repair effort from L25's placement. At
the clock tree stage setup read -1.049 ns (-110.9 ns in all) against
-0.929 ns (-132.2 ns); after the global route's repair it read -2.705 ns
(-396.6 ns in all) against -2.515 ns (-592.3 ns), with 10,606 tracks of
overflow against 12,852. The worst slack moved the wrong way at both
stages, so routing was not started and the setting stays off at those
stages.

A third trial let the placement repair spend half as much area again per
unit of period (30 against the flow's 20) and ran every stage from
placement to the end. At the clock tree stage setup read -2.251 ns against
-0.929 ns, and the flow's final report read -1.420 ns (-465.7 ns in all)
against -1.229 ns (-361.8 ns), so the setting stays at 20.

A fourth trial built the layout from a clean build of commit ``b674e95``
with the higher effort set only at the global route's repair and in the
routed repair rounds (placement and clock tree as L25's). After the global
route setup read -1.547 ns (-355.9 ns in all) against -2.515 ns
(-592.3 ns), with the same 12,852 tracks of overflow, and the flow's final
report read -1.032 ns (-347.0 ns) against -1.229 ns (-361.8 ns). Sign-off's
slack, electrical and clock checks on its final DEF:

.. list-table:: Fourth trial against L25, sign-off at ss
   :header-rows: 1

   * - Item
     - L25 (release)
     - Fourth trial
   * - setup, ``func``
     - -1.1447 ns, 609 endpoints, -289.6 ns
     - -1.05 ns, 605 endpoints, -280.7 ns
   * - recovery, ``shift``
     - met
     - -0.24765 ns, 2 of 1,130 endpoints
   * - electrical, clocks
     - pass
     - pass (19 of 19, 16 of 16)

The new miss runs from ``axi_rst_n`` through its tree's trunk and then
eleven buffers in a row (loads of 2 to 155 fF) to
``u_memory.u_axi_reset_bridge.stage1``, 4.06 ns from the port, arriving at
13.114 ns against 12.867 ns required with the shift mode's 1.2 ns of
uncertainty. The layout is timed in the functional mode alone, whose
uncertainty on ``clk`` is 0.289 ns, so with the same delays the repair
would have seen about 0.66 ns of slack on this path. The setting was taken out again, since it trades
a met check for 0.095 ns of setup. A fifth trial added to the constraints of synthesis and layout the two
reset-bridge bounds less the shift mode's extra uncertainty (8.704 ns from
``axi_rst_n`` to ``clk``, 8.800 ns from ``rst_n`` to ``axi_clk``) with the
same effort setting, and ran every stage from synthesis on commit
``94b4a6e``. The synthesized netlist came out the same as the fourth
trial's (the same SHA-256), and the placement moved with the constraints:
at the clock tree stage setup read -0.996 ns (-118.4 ns in all) and after the
global route -1.719 ns (-428.7 ns), with 11,772 tracks of overflow after
the first routes against 12,160 on the fourth trial. Detailed routing then
stopped after 5 of its 16 rounds with 1,572 violations, the router
judging its count (2,196 to 2,264 over 16 passes) too slow to reach zero,
and the route repair stage
stopped when extraction found 4,330 faults. No sign-off ran on it, and it
was not kept. A sixth run put the same two bounds into a file that the
layout alone reads, on the fourth trial's synthesis, and gave the same
placement (the same DEF) and the same figures at every stage up to the same
stall. The router's first call on that run left 3,353 violations, mostly
shorts on met1 to met4, and put the densest knot at x 2,584 to 2,611 um,
y 695 to 719 um (218 in three boxes of about 13 um), where more nets cross
than there are tracks; why the moved placement crowds that spot was not
read.

Not checked: sign-off on the first three trials, and whether the
best-wire delays that the report assumes can be reached through the spine's
congestion.

The shift mode's reset bound corrected (layout L26)
---------------------------------------------------

The fourth trial's recovery miss in ``shift`` came from the constraints,
not the layout: the interface gives each reset port one core period to the
other domain's bridge, and the shared port constraints wrote that period as
the functional 9.615 ns in both modes. In ``shift`` both clocks run at
40 ns and both resets are held inactive, so the same rule gives 40 ns there.
The shift mode's constraints now bound the two paths at 40 ns (commit
``842c57a``, *Cieza-IFU integration notes*, Port budgets), and the layout,
which is timed in the functional mode, is unchanged by it. The higher repair
effort at the global route and in the routed repair rounds comes back with
it (commit ``6b1244e``).

Layout L26 is the flow's build of commit ``d0e624e`` from a clean build
folder. Its synthesized netlist, placement and figures at every stage equal
the fourth trial's: the same netlist (SHA-256 ``14ff2b23...``), setup
-0.929 ns after the clock tree, -1.547 ns (-355.9 ns in all) after the
global route with 12,160 tracks of overflow after its first routes, and
-1.032 ns (-347.0 ns in all, hold +0.124 ns) in the flow's final report. The
whole flow took 27 minutes at 8 threads. Detailed routing left 23 violations
on 36 nets after its 11 rounds; the route repair stage routed those nets
again and left none, and the final antenna check found none. Sign-off's
slack, electrical and clock checks on its final DEF (``--only``, run
``q1``):

.. list-table:: Layout L26 against L25, sign-off at ss
   :header-rows: 1

   * - Item
     - L25 (release)
     - L26
   * - setup, ``func``
     - -1.1447 ns, 609 endpoints, -289.6 ns
     - -1.05 ns, 605 endpoints, -280.7 ns (``dec_ready`` to
       ``u_decode_out.source_record[1]``)
   * - recovery, ``shift``
     - met
     - met
   * - electrical
     - pass
     - pass (19 of 19)

The flow's own worst path on L26 is the layout-only bound of the ECO 2 room
(``u_fetch.restart[1]`` to ``u_data_w1_s3.u_macro/addr1[3]``, -1.032 ns),
which sign-off does not time. Its congestion reports sum 16,365 tracks over
after the global route's repair and 22,706 after the routed repair's
incremental routes (13,820 and 15,078 on L25); detailed routing still ends
clean.

Where L26's late paths start
----------------------------

Analysis scripts outside the project read L26's final database with its
extraction and the flow's constraints, where the timer read -1.032 ns on
589 endpoints. Leaving out the 118 memory address and select pins of the
ECO 2 room's layout-only bound, the worst path of each of the other 471
endpoints starts at:

.. list-table::
   :header-rows: 1

   * - Start
     - Endpoints
   * - ``ex_thread``
     - 172
   * - ``ex_kind``
     - 73
   * - ``u_counter`` read data
     - 62
   * - ``dec_ready``
     - 45
   * - queue head index registers
     - 32
   * - ``ex_op``
     - 32
   * - other queue, return-stack, fold and lookup registers, tag and TAC
       reads, ``ex_ras``
     - 55

Two thirds start at the execute and decode ports. The worst
``ex_thread[0]`` path to ``u_fetch.fetch_pc[57]`` (-0.976 ns) runs 1,402 um
along its pins and takes eight cells after the port's input buffer (0.45 ns
itself), six of them logic at 0.33 to 0.55 ns each at ss and two repair
inverters, so its depth from the thread number to the fetch address mux
sets the miss there, more than its wire.

The same scripts took the 2,274 nets on those paths and compared each
routed length with the half perimeter of its pins: 25 are longer than 1.5
times it plus 50 um, 6 longer than twice it plus 100 um, and one longer
than three times it plus 100 um. A route of their own, as the routed
repair stage gives nets past a slew or load limit, would therefore gain
little, and it was not tried.

Resteer order and a cleaner route (layout L27)
----------------------------------------------

Layout L27 is the flow's build of the resteer-order change of the decode
arbiter (design review E4, run record *Bench quality*) on L26's flow. The
new netlist moved the placement, and this placement routes far more easily.
The higher-effort repair and the corrected shift bound stay.

.. list-table:: L26 against L27, flow figures at ss
   :header-rows: 1

   * - Figure
     - L26
     - L27
   * - setup after the clock tree
     - -0.929 ns, -132.2 ns in all
     - -0.904 ns, -161.2 ns
   * - setup after the global route's repair
     - -1.547 ns, -355.9 ns
     - -1.634 ns, -288.5 ns
   * - overflow after the first global routes
     - 12,160 tracks
     - 7,947 tracks
   * - congestion reports, after the global route and after the routed repair
     - 16,365 and 22,706 tracks
     - 7,474 and 8,244 tracks
   * - detailed route, violations after the first pass and at its end
     - 124,526, then 23 after 11 rounds
     - 27,100, then 0 after 5 rounds
   * - flow's final report (with the ECO 2 room's layout-only bound)
     - -1.032 ns, -347.0 ns, hold +0.124 ns
     - -1.260 ns, -255.2 ns, hold +0.136 ns

The first build of L27 missed recovery in ``func``, which the flow times but
its setup rounds do not repair. Sign-off's quick run (``q1``) read::

   fail recovery/func/ss_100C_1v60: -0.2596 ns (at least 0), rst_n to u_memory.u_beat_fifo.read_gray[1]$_DFFE_PP0P_/RESET_B; 12 of 1145 endpoints miss, by 3.026 ns in all

The path leaves the reset tree at x 1,508 um for the gate that joins the
two resets of the FIFO's read side at x 1,620 um, whose twelve flops stand
at x 2,315 um. Between them were ten buffers from slew repair, in pairs and
a group of four within 10 um of each other, each adding about 0.2 ns. The
route repair stage now takes off a buffer that drives only another buffer
within 20 um on a path that misses recovery, and slew repair then buffers
the net again (commit ``879d4d5``). On L27 it removed four, and the flow's
report went from -0.203 to +0.536 ns of recovery. Sign-off's quick run on
the rebuilt layout (``q2``):

.. list-table:: Layout L27, sign-off's slack, electrical and clock checks
   :header-rows: 1

   * - Item
     - L26 (``q1``)
     - L27 (``q2``)
   * - setup, ``func``
     - -1.05 ns, 605 endpoints, -280.7 ns
     - -1.1573 ns, 469 endpoints, -131.4 ns (``u_fold.f4_record_valid``
       to ``u_decode_out.source1[3]``)
   * - recovery, both modes
     - met
     - met (+0.472 ns at the FIFO flops)
   * - electrical
     - pass
     - pass

The same analysis scripts as for L26, on the flow's extraction, sorted the
worst path of each failing endpoint by its register. Leaving out the ECO 2
room's bound, 446 endpoints miss by 128.0 ns in all on L27, against 471 by
256.1 ns on L26. The fetch addresses went from -0.976 to -0.550 ns and the
return-stack pointers from -0.942 to -0.286 ns, while the decode output's
source selects went from -1.013 to -1.180 ns. Those run through the
decode choice's 40 levels of logic from the F4 group's counts, where the
restart class now goes by resteer order, and they set the worst slack. The
reason for the 0.17 ns there, the order logic or the placement, was not
separated.

A trial of the decode choice without count adders was not kept. It compared
each thread's queued count with the few values that the choice needs in
place of adding F4's count and subtracting the slots taken, and it passed
the base bench's 12 runs. Synthesis gave 41,923 cells against 42,322, but
the layout built from it read -1.958 ns (-385.6 ns in all) in the flow's
final report, at ``u_decode_out.source1[6]``, against L27's -1.260 ns, and
-3.536 ns after the global route's repair, so sign-off was not run on it.
