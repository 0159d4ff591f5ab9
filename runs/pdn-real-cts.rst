Static drop of the clocked placement
====================================

The grid of ``flow/pdn.tcl`` was drawn on the flow's clocked placement (CTS
run 1, 72,900 cells and 991 clock cells, 269.5 x 136.9 um die) and analysed in
OpenROAD at the typical corner. The powers are estimates set by hand, 5 mW
per way and 3 mW per register file, clock cells sharing 12 mW by their area,
and the rest by cell area with flops counted twice, raised in the bank column
to twice the die's average density. ``flow/ir/bumps.py`` placed 6 x 3 bumps
(9 per net) with 16 um pads and 168 feed points per net. M8 and M9 were given
0.01 kohm per um by ``set_layer_rc``, the value that sign-off takes::

    VDD  Worstcase IR drop: 8.30e-03 V   Average IR drop: 2.96e-03 V
    VSS  Worstcase IR drop: 8.37e-03 V   Average IR drop: 3.03e-03 V
    991 clock buffers on 993 clock nets, limit 1.6% = 11.20 mV per rail
    u_tracker.g_channel\[0\].g_entry\[8\].u_gate.u_icg   231.82  40.50  6.46  8.37  1.20
    FIGURE clock_buffer_ir_drop_pct 1.196
    PASS: every clock buffer within 1.6%

.. list-table::
   :header-rows: 1

   * - Case
     - VDD worst
     - VSS worst
     - Worst clock cell
   * - 100 mW, clock cells 12 mW
     - 8.30 mV (1.19%)
     - 8.37 mV (1.20%)
     - 1.20%
   * - 100 mW, clock cells 8 mW
     - 8.32 mV (1.19%)
     - 7.95 mV (1.14%)
     - 1.07%
   * - 75 mW, clock cells 6 mW
     - 6.24 mV (0.89%)
     - 5.96 mV (0.85%)
     - 0.80%
   * - 100 mW, checkerboard swapped
     - 7.98 mV (1.14%)
     - 8.29 mV (1.18%)
     - 1.18%
   * - 100 mW, 12 um pads
     - 9.89 mV (1.41%)
     - 9.02 mV (1.29%)
     - 1.41%

Each part's share was found by lowering its resistance by 10%. At the worst
clock cell (VSS) the M8 and M9 mesh gives 4.0 mV, M5 to M7 with their vias
1.6 mV, the stacks from M2 to M5 1.4 mV and the rails 1.7 mV. The worst macro
is way 3 at 8.5 mV, of which M6 gives 1.9 mV, since M6 is thinned over the
ways. The grid takes 6%, 4% and 7% of the M5, M6 and M7 tracks over the ways
and 11 to 21% elsewhere.

Every case meets 2.4% per rail and 1.6% at the clock buffers with room to
spare. Maps: ``build/pdn/figures/pdn-real-cts_VDD.png`` and ``_VSS.png``, grid
pictures ``pdn-real-cts_grid_top.png`` (M5 to M9) and
``pdn-real-cts_grid_ways.png`` (M5 to M7 over ways 0 and 1).

The kit's KLayout deck, run on the grid layers only (rules of M4 to M9 and V4
to V8), found no width or spacing fault. It marked the cut arrays under the
wide M7 and M8 straps (V6.M7.AUX.2, V7.M8.AUX.2) and edges off the M4 to M7
grids, which the kit's own grid also breaks.

Not run: sign-off's drop check, which needs the routed database and the
virus workload, and any analysis with the workload's activity. The clock tree
was the flow's first, and the routed design will move its cells.
