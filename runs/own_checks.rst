Own checks
==========

The project's own checks ran on the run H placement (commit ``3e3f59f``)
after scan stitching and the clock trees (``make cts``, 227 s for the tree
stage), with ``make checks`` and ``make checks-bad-inputs``.

.. list-table::
   :header-rows: 1

   * - Check
     - Good design
     - Bad input
   * - scan shift
     - 8 chains, 20,202 flops, each chain's length and order as stitched
     - a cut link and two swapped flops, both caught
   * - four-state reset
     - no control output unknown after either reset, six threads
     - one control register without its reset, caught
   * - design targets
     - all items: 20 queue and 16 stack gates per thread, each with its
       test enable from ``test_mode``, chains 0 to 6 on ``clk`` and 7 on
       ``axi_clk``, layers
     - four planted faults, caught
   * - clock report
     - the table below (report only)
     - a database without a tree, caught

The first run of the bad inputs on this netlist missed the swapped flops: the
shift pattern was random, and the two flops happened to hold equal bits, so
their trade could not show. The pattern's last bits now alternate, which
makes any two neighbouring flops hold different bits at the end, and the same
bad input is caught.

Clock arrival after the tree, late rising edges with the constraints'
derates (ns):

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Pins
     - Count
     - Mean
     - Min
     - Max
     - Skew
   * - slow
     - ``axi_clk``
     - registers
     - 323
     - 2.047
     - 1.789
     - 2.095
     - 0.306
   * - slow
     - ``clk``
     - registers
     - 19,879
     - 3.425
     - 2.920
     - 3.781
     - 0.861
   * - slow
     - ``clk``
     - memories
     - 26
     - 3.062
     - 2.279
     - 3.569
     - 1.291
   * - fast
     - ``axi_clk``
     - registers
     - 323
     - 0.768
     - 0.673
     - 0.788
     - 0.115
   * - fast
     - ``clk``
     - registers
     - 19,879
     - 1.277
     - 1.088
     - 1.405
     - 0.316
   * - fast
     - ``clk``
     - memories
     - 26
     - 1.150
     - 0.866
     - 1.327
     - 0.461

The earliest memory clock pin (``u_data_w0_s3.u_macro/clk0``) arrives
1.146 ns before the register mean at the slow corner (11.9% of the period).
The specification states no bound for memory clock pins, so the check only
reports it. It costs the paths that end at the memories and helps those that
start there.

On the routed layout
--------------------

The checks ran again on the layout of commit ``4cca8a0`` (RTL ``3ddce34``,
``make checks`` with the stitched and clock-tree databases of that layout),
and the bad inputs on the stitched layout of commit ``6243a35``, where all
five were caught.
All good-design items passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - 8 chains, 15,426 flops (chain 7 of 323 on ``axi_clk``)
   * - four-state reset
     - no control output unknown after either reset
   * - design targets
     - all items, 216 gates, 15,426 scan flops
   * - floorplan check
     - all 45 items, core utilization 44.3% of the rows after placement

The clock report counts the placed clock wires since commit ``929ad50``; before
that it gave arrivals without wire delay. Slow corner, ns:

.. list-table::
   :header-rows: 1

   * - Clock
     - Pins
     - Count
     - Mean
     - Min
     - Max
     - Skew
   * - ``axi_clk``
     - registers
     - 323
     - 3.675
     - 3.659
     - 3.688
     - 0.029
   * - ``clk``
     - registers
     - 15,103
     - 5.473
     - 5.253
     - 5.822
     - 0.569
   * - ``clk``
     - memories
     - 26
     - 5.839
     - 5.572
     - 6.309
     - 0.737

Every memory clock pin now arrives after the register mean (by 0.099 ns for
the earliest, ``u_data_w0_s0.u_macro/clk1``), since each joins a flop leaf
through its own buffer.
