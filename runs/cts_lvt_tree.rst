Clock tree with LVT buffers
===========================

The clock enters at the west end of the north edge and reaches 15,743 sinks
over a 265 x 133 um core. The SRAM clock pins are set aside before the tree
is built and hung afterwards on a buffer of their own, fed from a tap that
arrives 50 ps ahead of the registers' mean (``flow/cts_post.tcl``). Timing
repair then runs with the constraints read again, so that the port budgets
count from the built tree's mean arrival.

The first tree, on place run 4, was built from RVT BUFx10 in 11 levels::

    Latency 423.7 - 438.0 ps, skew 14.2 ps, largest slew at a register 44.8 ps

Setup and hold were met after repair (WNS +0.5 ps, hold +15.0 ps), but the
worst paths were header inputs, where the 5% derates on a 430 ps tree cost
about 43 ps between the port's reference register and the capturing skid
register, and each header input had taken three hold buffers. The second tree
is built from LVT BUFx8, BUFx12f and BUFx16f with clusters of up to 30 sinks
over 50 um, which halves the levels' count of small cells::

    Latency 297.1 - 319.4 ps, skew 22.3 ps, largest slew at a register 45.0 ps

.. list-table::
   :header-rows: 1

   * - Run
     - Tree buffers
     - Latency (ps)
     - Levels
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - cts_rvt_tree (place run 4)
     - 923 RVT BUFx10
     - 424 to 438
     - 11
     - +0.5
     - +15.0
   * - cts_lvt_tree (place run 10)
     - 660 LVT
     - 297 to 319
     - 9
     - +32.7
     - +15.0

The placements under the two trees differ (the RTL changed in between), so
the gain is not the tree's alone. Both figures are from estimated wires at
placement; routing was not run on either.
