SRAM clocks hung on a gated branch
==================================

The placed netlist of final_port_buffers was equivalent to the RTL, but its
final netlist was not::

    Found difference for PO: u_pipeline.u_reservation.g_bank[4].u_bank.u_macro.rclk (index 0)
    diagnosis: points that differ ... (1004): cpl0_ready, cpl1_ready, hdr_ready, post_ready and 1000 more
    Verdict: NOT-EQUIVALENT (exit 1)

After the clock tree, ``flow/cts_post.tcl`` hangs each SRAM's clock pins on
a buffer of its own, fed from a tap of the register tree that arrives about
50 ps ahead of the registers. It took its taps from every clock buffer of the
design, and the one nearest offset bank 4 with the right arrival lay behind a
clock gate, so the bank's clock had become a gated one. The first final
layout (final_first) had been equivalent only because its chosen taps all
happened to be ungated.

Taps are now drawn only from the buffers that the tree grew from the net the
pin was on before the tree was built, followed through buffers alone, so a
tap behind a clock gate or an inverter cannot be chosen. The check of the
final netlist against the RTL is what found this; the continuous-integration
flow proves only the placed netlist, which comes before the clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed netlist
     - Final netlist
   * - final_first
     - equivalent
     - equivalent (46 s)
   * - final_port_buffers
     - equivalent (47 s)
     - not equivalent (gated SRAM clock)
