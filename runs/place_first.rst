First placement of the full design
==================================

The first synthesis of the complete RTL gave 71,575 cells (15,615 flops) and
18,760 um2 with the macros, which set the outline: a 265.194 x 132.570 um core
at 53.8%. Placement with scan flops, clock gates, 5% OCV and the setup
uncertainty in, at the slow corner with ideal clocks, ended at a WNS of
-124.0 ps and a TNS of -29,292 ps.

Worst paths
-----------

Two kinds of path failed. The first runs from an offset bank's read data
through 37 levels to the in-use flops of the match table::

    u_pipeline.u_reservation.g_bank[7].u_bank.u_macro/rdata_out[0]   239.8
    ...
    u_pipeline.in_use_q[9]$_SDFF_PP0_/D                               1113.7
    slack                                                             -124.0

The bank's 218 ps clock to output, with its 10% derate, leaves about 750 ps for
the forwarding select, the 32-bit add, the exhaustion test and the unlink that
clears the in-use bit, all in one cycle. This is in the RTL and is reported to
its authors. The way reads into ``s4_hit_q`` missed by up to 82 ps for the
same reason.

The second kind ran from ``rst_n`` to the ready outputs (-94.7 ps at
``cpl0_ready``). Synthesis had merged the reset synchronizer's scan bypass
into an OA222 that takes ``rst_n`` twice, so the case analysis on
``scan_mode`` no longer cut ``rst_n`` from the reset net that gates every
ready and valid output.

Fixes
-----

Synthesis now keeps the three reset synchronizers as written
(``set_dont_touch`` on ``*_reset``), so their bypass stays one gate that the
case analysis closes. The flow's constraints also give the SRAM clock pins
their planned 50 ps advance until the clock tree exists, so that placement sees
the read paths as the tree will build them. The reset's delay bound now ends
at the synchronizers' clear pins, and the outputs that the reset gates are
timed as ordinary paths of their clock.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells (synthesis)
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Placed area (um2)
   * - place_first
     - 71,575
     - -124.0
     - -29,292
     - -2.4
     - 20,348
   * - place_reset_kept
     - 70,867
     - -30.2
     - -55.0
     - +0.8
     - 19,931

The RTL changed between the two runs (the second synthesis has 575 fewer
flops), so not all of the gain comes from the fixes. The second run's worst
paths are header inputs: ``hdr_data[112]`` reaches its skid register 300 um
of wire away from the west edge, and misses by 30.2 ps.

Not checked in these runs: clock tree, routing, congestion, hold at the fast
corner.
