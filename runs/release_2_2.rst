Release 2.2
===========

Release 2.2 is the function of release 2.1 with stage 0 ordered by a post
count, laid out anew from synthesis with a stronger grid in the
register-file field, clock buffers off the register files' pin edges and
the SRAMs at the requirements' power estimates in the drop analysis.

Run release_2_1_summed
----------------------

``make signoff`` on a clean clone of commit aaf7d42 (release 2.1: the 2.0
layout and ECO 2) ended in SIGNOFF PASS mle_eco2, 29 groups, in 50 min 35 s.
The summed clock-buffer reading of commit e6f390e, run on its outputs, fails
as it must::

    773 clock buffers on 775 clock nets, limit 1.6% = 11.20 mV of VDD drop plus VSS rise
    sram_clock_10_buf     183.49    35.91     9.89    10.03   2.85
    sram_clock_11_buf     199.58    35.64     7.68    10.45   2.59
    FAIL: 156 clock buffers above 1.6%
    VDD drop plus VSS rise: worst 2.85%, 3.56% at 1.25 times, at sram_clock_10_buf

Trials on the 2.1 database
--------------------------

OpenROAD's grid analysis on the routed 2.1 database with 2.1's instance
powers reproduced the sign-off's rail figures (2.12% and 2.07%). The trials
of "Sakata-MLE power grid", section Register-file field, then changed the
grid, the buffer places and the SRAM load one at a time. Their scripts are
not kept, and their figures are estimates.

Run release_2_2
---------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit bc95dac
into an empty build folder, with the lock linked beside the clone. The
layout from synthesis took about 3 minutes, and every own check of the
layout passed. The sign-off::

    SIGNOFF PASS mle: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=71054 power_mw=84.493 setup_slack_ns=0.036049 hold_slack_ns=0.011118
             wire_length_um=8.0294e+05 bench_cycles=4197 bench_header_latency_cycles=8

The own checks on its results then failed on one clock buffer::

    780 clock buffers on 782 clock nets, limit 1.6% = 11.20 mV of VDD drop plus VSS rise
    clkbuf_leaf_3_clk      75.82    86.40     5.74     5.89   1.66
    clkbuf_5_10__f_clk     70.79    55.35     4.51     4.98   1.36
    clkbuf_leaf_5_clk     184.36    35.91     4.56     4.57   1.30
    sram_clock_10_buf     185.06    36.18     4.00     4.67   1.24
    FAIL: 1 clock buffers above 1.6%

    VDD: 7.96 mV (1.14%), 9.95 mV (1.42%) at 1.25 times
    VSS: 7.75 mV (1.11%), 9.69 mV (1.38%) at 1.25 times
    VDD drop plus VSS rise: worst 1.66%, 2.08% at 1.25 times, at clkbuf_leaf_3_clk

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - 2.1 (release_2_1_summed)
     - 2.2 (release_2_2)
   * - Virus power
     - 146.8 mW
     - 84.5 mW
   * - Worst rail at 1.25 times
     - 2.65%
     - 1.42%
   * - Worst clock buffer, summed, at 1.25 times
     - 3.56% (``sram_clock_10_buf``)
     - 2.08% (``clkbuf_leaf_3_clk``)
   * - Clock buffers over 2%
     - 156
     - 1
   * - Setup, hold
     - +39.4 ps, +9.8 ps
     - +36.0 ps, +11.1 ps
   * - Synthesized cells
     - 71,037
     - 71,054

The register-file field is now within the limit (its worst, ``clkbuf_leaf_5_clk``,
1.63% at 1.25 times). The one miss is a leaf buffer in the way field at
(75.8, 86.4) um, which none of the three changes touched. Not run in this
invocation, because ``make signoff`` stops at the first failing own check:
IR maps, views read back, clock report and scan shift on the final layout.
The layout picture and the maps of the documents are not renewed.
