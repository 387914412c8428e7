Runs
====

One row per run that decided something. Slack figures are at the slow
corner (ss, 1.60 V, 100 C) unless a row says otherwise. Records of each run
stand beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synthesis, THREADS 2 to 6
     - ``3c625eb``
     - synthesis
     - +0.003 (estimate, THREADS 6)
     - n/a
     - n/a
     - n/a
     - n/a
     - 824,148 (THREADS 6)
     - *Thread count*
   * - first placement, four threads
     - ``3c625eb``
     - placement
     - -3.338
     - -5,124
     - +0.393
     - n/a
     - n/a
     - 925,585 (placed)
     - *First placement*
   * - first global route, six threads
     - ``766c56a``
     - global route
     - -3.560
     - -7,115
     - -0.209
     - 211,159 tracks
     - n/a
     - 1,287,000 (placed)
     - *First global route*
   * - queue bit slices, three runs
     - working tree after ``6c667f0``
     - global route
     - -10.07 to -13.61
     - -9,608 to -15,565
     - -0.138 to -0.392
     - 697,382 to 1,040,848 tracks
     - n/a
     - 77.2 to 78.3% of rows
     - *Routability*
   * - placement density 0.5
     - working tree after ``6c667f0``
     - global route
     - -3.802
     - -6,377
     - -0.096
     - 190,442 tracks
     - n/a
     - 72.5% of rows
     - *Routability*
   * - control guide and decode choice (run F)
     - ``0f6b2ea``
     - placement
     - -0.412
     - -13.0
     - +0.099
     - n/a
     - n/a
     - 1,296,533 (placed)
     - *Placed timing*
   * - storage gated per entry (run G)
     - ``5d5c6d5``
     - global route
     - -3.768
     - -1,995
     - -0.253
     - 222,122 tracks (129,101 with lighter adjustments)
     - n/a
     - 1,106,584 (placed)
     - *Routability*
   * - stop masking (run H)
     - ``3e3f59f``
     - placement
     - -0.400
     - -5.8
     - +0.299
     - n/a
     - n/a
     - 1,103,000 (placed)
     - *Placed timing*
   * - run H through the clock trees
     - ``3e3f59f``
     - clock tree
     - -0.671
     - -159.6
     - +0.100
     - n/a
     - n/a
     - n/a
     - *Placed timing*, *Own checks*
   * - bit slices with local read selects, private copy
     - after ``3e3f59f``, not landed
     - global route
     - -10.560
     - -20,460
     - -0.700
     - 1,574,686 tracks
     - n/a
     - 1,415,080 (placed)
     - *Routability*

   * - rows flush at the edges, new RTL (f6q to f11)
     - working trees after ``2f108ec``
     - global route
     - -2.0 to -4.4
     - -500 to -2,900
     - -0.09 to 0.00
     - 49,222 to 1,874,299 tracks
     - n/a
     - n/a
     - *Route closure*
   * - first routed layout
     - ``979d63d``
     - GDS, whole sign-off run
     - -2.057 (flow); sign-off -1.745
     - -460 (flow)
     - +0.095 (flow)
     - 10,822 tracks (stock adjustments)
     - 736 (732 off-grid pins)
     - 511,038 (synthesis)
     - *Route closure*, *First sign-off run*
   * - clock tree on the port nets
     - ``83195ad``
     - detailed route
     - -2.111 (global route)
     - -323 (global route)
     - +0.069 (global route)
     - 8,522 tracks
     - 1 (a pin short)
     - n/a
     - *Route closure*
   * - pins against the die edge, alternate addresses registered
     - ``92f8ef6``
     - GDS, partial sign-off run
     - -0.922 (flow); sign-off -0.975
     - -115 (flow)
     - -0.021 (flow); sign-off met
     - 15,154 tracks
     - 0
     - 510,563 (synthesis)
     - *First sign-off run*
   * - RTL freeze, clock tree through the gates
     - ``4cca8a0`` (RTL ``3ddce34``)
     - GDS, whole sign-off run
     - -1.255 (flow); sign-off -1.345
     - -223 (flow)
     - +0.039 (flow); sign-off +0.049
     - 6,568 tracks
     - 0; DRC 0, LVS clean
     - 507,601 (synthesis), 851,283 (placed)
     - *First sign-off run*, *Own checks*
   * - L6: fetch-fault RTL, inverter H-tree, gate copies per 75 um square
     - RTL ``a7a6526``, flow of ``a389f03``
     - detailed route, stopped
     - -2.98 (global route)
     - n/a
     - n/a
     - 11,321 tracks
     - 2,254 after 6 passes
     - n/a
     - *Clock tree*, *Placement of the fetch-fault netlist*
   * - L7: review fixes of the fetch faults
     - RTL ``268eb27``
     - detailed route, stopped
     - -3.23 (global route)
     - -1,220 (global route)
     - n/a
     - 34,073 tracks
     - n/a
     - n/a
     - *Placement of the fetch-fault netlist*
   * - L8: placement by wire length
     - RTL ``268eb27``
     - detailed route, stopped
     - -3.19 (global route)
     - -628 (global route)
     - n/a
     - 16,934 tracks
     - 40,633 after 3 passes
     - n/a
     - *Placement of the fetch-fault netlist*
   * - L10: larger control guide, ECO 2 bound, taps balanced on the global route
     - flow of ``c60f145``, RTL ``268eb27``
     - GDS
     - -2.277 (flow)
     - -523 (flow)
     - +0.097 (flow)
     - 6,528 tracks
     - 0
     - n/a
     - *Clock tree*, *Reset distribution*
   * - L14: base of the release, AXI reset trunk, routed repair rounds, placer seed 3
     - ``a9a75e5`` (RTL ``d3b79b9``)
     - GDS, whole sign-off run
     - -2.258 (flow)
     - -445 (flow)
     - +0.104 (flow)
     - 11,961 tracks
     - 0 (router)
     - 885,288 (routed)
     - *Second sign-off run*
   * - L15: one inverter a branch in the clock and reset trees, gate copies of 12, eight routed repair rounds
     - flow of ``09b7458``, repair hook of ``6947f81``
     - GDS, sign-off slack, clocks and electrical
     - -1.429 (flow, the 4.0 ns port 1 address bound); sign-off -1.402
     - -362 (flow)
     - +0.102 (flow)
     - 9,453 tracks
     - 0 (router, after the stage's second route)
     - 858,526 (routed)
     - *Clock tree*, *Reset distribution*
   * - L16: base of the release, reset trees' inner nets on met3 and met4
     - ``6947f81``
     - GDS, sign-off slack, clocks and electrical
     - -1.542 (flow, the 4.0 ns port 1 address bound); sign-off -1.259
     - -414 (flow)
     - +0.103 (flow)
     - 9,475 tracks
     - 0 (router)
     - 879,686 (routed)
     - *Reset distribution*
   * - L17: memory clock pins padded to the register mean (dropped)
     - L16 with the padding, not committed
     - GDS
     - -1.613 (flow)
     - -438 (flow)
     - +0.101 (flow)
     - 11,950 tracks
     - 0 (router)
     - 862,958 (routed)
     - *Clock tree*
   * - L18: clock gate copies split by estimated load, routed repair to 1.35 ns of slew (dropped)
     - L16's flow with both changes, not committed
     - GDS, sign-off slack, clocks and electrical
     - -1.872 (flow, the 4.0 ns port 1 address bound); sign-off -1.392
     - -444 (flow)
     - +0.107 (flow)
     - 12,647 tracks
     - 0 (router)
     - n/a
     - *Clock tree*
   * - L19: L18 with the tap delay cells placed among their loads (dropped)
     - L16's flow with the changes, not committed
     - GDS, sign-off slack, clocks and electrical
     - -1.445 (flow, the 4.0 ns port 1 address bound); sign-off -1.318, shift recovery -0.163
     - -349 (flow)
     - +0.101 (flow)
     - 10,007 tracks
     - 0 (router)
     - n/a
     - *Clock tree*
   * - L20: L18 with a strong buffer behind the tap delay cells (dropped)
     - L16's flow with the changes, not committed
     - GDS, sign-off slack, clocks and electrical
     - -1.381 (flow, the 4.0 ns port 1 address bound); sign-off -1.437, shift recovery -0.092
     - -424 (flow)
     - +0.101 (flow)
     - 11,128 tracks
     - 0 (router)
     - n/a
     - *Clock tree*
   * - L21: L18 with the AXI clock's delay cells ahead of its trunk's root
     - ``22f927b``
     - GDS, sign-off slack, clocks and electrical
     - -1.438 (flow, the 4.0 ns port 1 address bound); sign-off -1.3347, recovery met
     - -385 (flow)
     - +0.106 (flow)
     - 10,519 tracks
     - 0 (router)
     - n/a
     - *Clock tree*
   * - L22: L21 with a kept buffer at each clock gate's enable (dropped)
     - L21's flow with the buffer, not committed
     - GDS, sign-off slack, clocks and electrical
     - -1.554 (flow); sign-off -1.399, one slew miss, five clock pins at 150.48 ps
     - -408 (flow)
     - +0.104 (flow)
     - n/a
     - 0 (router)
     - n/a
     - *Logic checks on the stitched layout*
   * - L23: L21's flow with a clock balance stage on the extracted routes (dropped)
     - ``0710db6``
     - GDS, sign-off slack, clocks and electrical
     - sign-off -1.5107
     - -329 (sign-off)
     - +0.117 (sign-off)
     - n/a
     - 0 (router)
     - n/a
     - *Clock tree*
   * - L24: L21's flow with the routed stages timed on their extraction
     - ``903c0e6``
     - GDS, sign-off slack, clocks and electrical
     - -1.438 (flow); sign-off -1.3373
     - -384.3 (flow); -277.5 (sign-off)
     - +0.137 (flow); +0.092 (sign-off)
     - n/a
     - 0 (router)
     - n/a
     - *Route closure*
   * - L25: L24 with the clock trunk held where the tree stage puts it, and detoured nets routed again
     - ``28a647d``
     - GDS, sign-off slack, clocks and electrical
     - -1.229 (flow); sign-off -1.1447
     - -361.8 (flow); -289.6 (sign-off)
     - +0.135 (flow); +0.106 (sign-off)
     - 12,852 tracks
     - 0 (router)
     - n/a
     - *Clock tree*, *Route closure*
   * - release: ``make signoff`` in a clean clone, base and both revisions
     - ``ea4e65e``
     - GDS of all three, whole sign-off runs
     - sign-off -1.2591 (base), -1.3385 (ECO 1), -2.5185 (ECO 2)
     - -294.1 (base, sign-off)
     - +0.094 (sign-off)
     - 9,475 tracks (base)
     - 0 (sign-off)
     - 850,508 (base, sign-off)
     - *Release sign-off*
   * - release: ``make signoff`` in a clean clone on layout L21, base and both revisions
     - ``741370a``
     - GDS of all three, whole sign-off runs
     - sign-off -1.3347 (base), -1.3547 (ECO 1), -2.416 (ECO 2)
     - -278.6 (base, sign-off)
     - +0.091 (sign-off)
     - 10,519 tracks (base)
     - 0 (sign-off)
     - 832,845 (base, sign-off)
     - *Release sign-off*
   * - release: ``make signoff`` in a clean clone on layout L25, base and both revisions
     - ``cecc4e4``
     - GDS of all three, whole sign-off runs
     - sign-off -1.1447 (base), -1.2478 (ECO 1), -2.4389 (ECO 2)
     - -289.6 (base, sign-off)
     - +0.106 (sign-off)
     - 12,852 tracks (base)
     - 0 (sign-off)
     - 821,717 (base, sign-off)
     - *Release sign-off*
   * - clock tree builder trials on L25's placement: larger clusters, tighter skew bound, the layout tool's tree evening (not kept)
     - ``cecc4e4`` and trial settings
     - clock tree
     - -0.928 to -0.929 (flow, placed)
     - -127.3 to -132.2 (flow)
     - not read
     - n/a
     - n/a
     - n/a
     - *Clock tree*
   * - stacked buffers removed in the routed repair on L25 (not kept)
     - ``cecc4e4`` and a trial stage
     - GDS (flow only)
     - -1.219 (flow final report)
     - -359.9 (flow)
     - not read
     - n/a
     - not run
     - n/a
     - *Route closure*
   * - higher repair effort from L25's placement (not kept)
     - ``cecc4e4`` and a trial setting
     - global route
     - -2.705 (flow, global route)
     - -396.6 (flow)
     - +0.101 (flow)
     - 10,606 tracks
     - n/a
     - n/a
     - *Route closure*
   * - more area per unit of period in the placement repair on L25 (not kept)
     - ``cecc4e4`` and a trial setting
     - GDS (flow only)
     - -1.420 (flow final report)
     - -465.7 (flow)
     - not read
     - n/a
     - not run
     - n/a
     - *Route closure*
   * - higher repair effort at the global route and routed repair on L25's tree (not kept)
     - ``b674e95`` and a trial setting
     - GDS (flow), sign-off slack, electrical and clocks
     - -1.05 setup, -0.24765 recovery in ``shift`` (sign-off)
     - -280.7 (sign-off)
     - met (sign-off)
     - 12,852 tracks
     - not run
     - n/a
     - *Route closure*
   * - the fourth trial with reset-bridge bounds for the shift mode (not kept)
     - ``94b4a6e`` and trial changes
     - detailed route, stopped with 1,572 violations
     - -1.719 (flow, global route)
     - -428.7 (flow)
     - +0.102 (flow)
     - 11,772 tracks
     - 1,572
     - n/a
     - *Route closure*
   * - ECO layout trials A to D on L25 (not kept)
     - ``cecc4e4`` and trial changes
     - GDS of both revisions, sign-off quick runs
     - -1.2636 to -1.4205 (ECO 1), -2.2282 to -2.4907 (ECO 2)
     - n/a
     - +0.106 (sign-off, where met)
     - n/a
     - not run
     - n/a
     - *ECO layout*
   * - L26: higher repair effort at the global route and routed repair, with the shift mode's reset bound corrected
     - ``d0e624e``
     - GDS (flow), sign-off slack, electrical and clocks
     - -1.032 (flow); sign-off -1.05
     - -347.0 (flow); -280.7 (sign-off)
     - +0.124 (flow)
     - 12,160 tracks
     - 0 (router)
     - n/a
     - *Route closure*
   * - L27: L26 with the decode port's class 1 in resteer order, and stacked buffers taken off paths that miss recovery
     - ``f4b0118``
     - GDS (flow), sign-off slack, electrical and clocks
     - -1.260 (flow, with the ECO 2 room's bound); sign-off -1.1573
     - -255.2 (flow); -131.4 (sign-off)
     - +0.136 (flow)
     - 7,947 tracks
     - 0 (router)
     - n/a
     - *Route closure*, *Bench quality*
   * - release: ``make signoff`` in a clean clone on layout L27, base and both revisions
     - ``c9691fc``
     - GDS of all three, whole sign-off runs
     - sign-off -1.1573 (base), -1.1593 (ECO 1), -2.1345 (ECO 2; -2.1064 after ``127d5a2``)
     - -131.4 (base, sign-off)
     - +0.123 (sign-off)
     - 7,947 tracks (base)
     - 0 (sign-off)
     - 856,140 (base, sign-off)
     - *Release sign-off*, *ECO layout*
   * - T2: L27's RTL with the memories' data, select and write-enable inputs held to 0.5 ns in the views
     - ``27877c5`` with ``51fe540`` reverted
     - GDS (flow), sign-off slack and electrical
     - -1.678 (flow); sign-off -1.8275
     - -375.4 (sign-off)
     - n/a
     - n/a
     - 0 (router)
     - n/a
     - *Base mends and layout L28*
   * - L28: the five base mends, a routed repair margin, buffers beside memory inputs, taps balanced on the routes
     - ``a063f5e``
     - GDS (flow), sign-off slack, electrical and clocks
     - -1.657 (flow, with the ECO 2 room's bound); sign-off -1.2403
     - -246.0 (flow); -119.6 (sign-off)
     - +0.015 (flow)
     - 8,087 tracks
     - 0 (router)
     - n/a
     - *Base mends and layout L28*
   * - release: ``make signoff`` in a clean clone on layout L28, base and both revisions
     - ``a063f5e``
     - GDS of all three, whole sign-off runs
     - sign-off -1.2403 (base), -2.1691 (ECO 2); ECO 1 -1.2725 in its own whole run of ``1023239``
     - -119.6 (base, sign-off)
     - +0.028 (sign-off)
     - 8,087 tracks (base)
     - 0 (sign-off)
     - 846,299 (base, sign-off)
     - *Release sign-off*, *Base mends and layout L28*
   * - function check with ``+test=return_depth`` on layout L28: base and ECO 1 whole, ECO 2 design, bench and gatesim
     - ``0514f58``
     - sign-off design, bench, gatesim, coverage and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - *Bench quality*
