Equivalence of the placed netlist with the RTL
==============================================

The placed netlist carries the scan flops, the stitched chains, the scan
enable tree and every buffer and resize of placement. The checker compares it
with a reference written from the RTL, with the scan outputs taken off both
sides and ``scan_en`` held at 0.

The first job followed the template for a synthesized netlist: mode replace,
``golden_x: free``, no reset. It ran 24 minutes and ended with no answer::

    diagnosis: registers without partner (no port rests on them): golden _84176_[0] ... and 85 more
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was
    found; name the reset, which may be ring_rst_n=0, rst_n=0

The reference's findings named two sources of x: reads past the end of the
FIFO storage in ``mle_fifo.sv`` (depths of 3, 5 and 7 entries) and of the
counter array in ``mle_regs.sv``. With ``golden_x: free`` the netlist must
agree with every value such an x could take, which no netlist does. The job
now takes ``golden_x: dont_care`` and starts from both resets held for four
cycles.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Job
     - Verdict
     - Time
   * - placed (first RTL)
     - golden_x free, no reset
     - inconclusive
     - 23 min 43 s
   * - synthesized (latest RTL)
     - golden_x dont_care, resets named
     - equivalent
     - 30 s
   * - placed (latest RTL, place run 4)
     - golden_x dont_care, resets named
     - equivalent
     - 2 min 10 s

Glitches on clocks and resets are not checked, as the glitch rule is off with
two clocks, and the scan paths themselves are not compared.
