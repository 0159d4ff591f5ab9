Rails beside the ways without a via up
======================================

The flow's first floorplan with this grid cut the rows 1 um back from each
macro, and the macro grids kept the core's straps out of the same 1 um. The
flow's grid step then reported one VDD rail above each of the four ways with
no via up over two strap pitches. Reading the rails and vias out of the DEF
showed the stretch::

    longest M2 rail stretch without a via up: 21.504 um, VDD at y 111.510, over way 0 to 3
    next longest: 2.784 um

The rail at the top edge of the row band lay just inside the macro grid's
halo, so no core M5 strap crossed it over the width of a way, and the ways'
own M5 straps stop at the macro. The same cut left row ends next to a macro
up to one M5 pitch beyond the last strap, and a trunk clock buffer that the
tree put there, beside tracker bank 0, read the worst clock drop of the
design.

The macro grids now keep a halo of 0.5 um, half the row cut, so the core's M5
straps reach every rail end. On the clocked placement at 100 mW (estimate):

.. list-table::
   :header-rows: 1

   * - Macro grid halo
     - Longest rail stretch without a via
     - VSS worst
     - Worst clock cell
   * - 1.0 um
     - 21.5 um
     - 9.25 mV
     - 1.32% (``clkbuf_7_19__f_clk``, row end beside tracker 0)
   * - 0.5 um
     - 2.7 um
     - 8.37 mV
     - 1.20% (a tracker clock gate)

The cells on the orphaned rails above the ways are small, and their worst
drop moved by less than 0.1 mV. A clock buffer placed there would not have
been. Map before the change: ``build/pdn/figures/pdn-macro-halo_before_VSS.png``.
The flow's next floorplan run with the 0.5 um halo gave no such warning.
