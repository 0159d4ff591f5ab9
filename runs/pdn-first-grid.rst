First power grid on an early floorplan
======================================

Before the flow had a floorplan we built one in OpenROAD for the grid alone:
a 250 x 125 um die with the 14 macros where the plan draws them, rows cut 2 um
around the macros, about 19,600 small cells spread over the rows as loads and
270 clock buffers on a regular array (leaves at 25 uW, trunk buffers at
100 uW). Powers were set by hand to 100 mW in all, 50 mW in the macros and the
bank column at twice the average density. A 5 x 3 bump array (8 VDD, 7 VSS)
fed the M9 straps through 16 um pads. All figures are estimates.

The first grid was the kit's M5 and M6 straps (5.4 um pitch) with M7 at
10.8 um and M8 and M9 of 1.6 um at 5.2 um pitch. The first analysis read a
drop of 18% with the whole of M9 as the source, and 14% with no load at all.
The analysis had added the timing engine's power of the loads, whose inputs
float, to the powers set by hand (1 W in all). With no Liberty view of the
loads loaded, the same grid read::

    VSS  cells mean 4.8 mV, worst 16.1 mV   clock buffers worst 22.5 mV (3.22%)
    FAIL: 47 clock buffers above 1.6%

The clock buffers at fault sat on rails up to 5.4 um from the nearest M5
strap of their net, most at row ends beside a macro, so their current ran
along the 28 ohm per um rails. The bank channels, where the SRAM clock
buffers stand, also had one strap of each net at most. Halving the M5 pitch
took the worst clock buffer from 22 to 11 mV on VDD. M7 at 5.4 um outside the
ways and M8 and M9 at the widest drawable (2 um at 1 um spacing) took the
cells' mean drop down by another 1 mV. The ways got a grid of their own with
thinner M5, M6 and M7, and the register files their own M5 straps, placed from
each macro's edge so that none ends on the tip of a supply pin (88 warnings
of vias not inserted before).

.. list-table::
   :header-rows: 1

   * - Grid
     - Cells, VDD worst
     - Cells, VSS worst
     - Bank column, VSS mean
     - Clock buffers, worst
     - Clock buffers above 1.6%
   * - first
     - 16.3 mV
     - 16.1 mV
     - 8.2 mV
     - 22.5 mV (3.22%)
     - 47
   * - final
     - 8.9 mV
     - 11.0 mV
     - 6.3 mV
     - 13.8 mV (1.97%)
     - 4

The four clock buffers still above the limit are trunk buffers that the
legalizer put at row ends beside an offset bank, and one leaf buffer in the
south-east corner, the farthest from a VSS bump on this die. Maps:
``build/pdn/figures/pdn-first-grid_v1_VSS.png`` and
``pdn-first-grid_v7_VSS.png``. This floorplan is not the flow's, and its
die and bump count differ. The real placement is in ``pdn-real-cts``.
