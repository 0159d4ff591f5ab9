Sakata-MLE power grid
=====================

The block is fed from above. The chip places VDD and VSS bumps on a 50 um
array in a checkerboard, and each bump lands on the M9 straps under its pad.
M8 and M9 carry power only and spread each bump's current over the die. M7,
M6 and M5 straps take it down to the M1 and M2 rails of the standard cells and
to the M4 supply pins of the 14 SRAMs. The grid is written in ``flow/pdn.tcl``
and finds the macros by their masters, so it follows the floorplan without
edits.

The specification limits the static drop to 3% per rail at 1.25 times the
virus power, and to 2% at every clock buffer. The drop is judged at the
typical corner, where the supply is 0.7 V, so the limits are 21 mV per rail
and 14 mV at a clock buffer. The rail limit holds the VDD drop and the VSS
rise each. A clock buffer's delay follows the voltage between its own VDD and
VSS pins, so the buffer limit holds their sum at the cell, the VDD drop plus
the VSS rise.

The figures of the tables Virus window, Power in the virus window, Worst
static drop and the clock-buffer tables come from run release_2_3, the
sign-off of release 2.3, through ``make power-report``. The SRAMs draw the
requirements' estimates of 5 mW for each way and 3 mW for each register file
(see Power by part), and they have only a typical view, so every figure here
is an estimate. The derivations under Grid name the runs they rest on.

Virus window
------------

The virus run of the testbench (``+test=virus``) posts its entries first and
then sends a header every cycle to a distinct entry, with every header field
inverting each cycle, in four phases of 128 headers. Each phase's messages
complete during the next phase on both completion channels. The first phase
has no completions yet, so the bench takes its window from the first header
of phase 1 to the clock edge after the last header of phase 3 (384 cycles),
and prints the window as ``FIGURE virus_from_ns`` and ``FIGURE
virus_to_ns``. The ``[power]`` table of the locked limits names these
figures as ``from_ns`` and ``to_ns``, so the sign-off's power check averages
the run's activity over exactly this window on the final netlist with its
extracted parasitics.

"Evaluation of methodologies for the estimation of power consumption in
integrated digital systems" (section 3.1.3, Dynamic vector-based analysis
with critical cycle selection) picks the interval of a fixed length with the
highest average power out of a long simulation, and section 5.4 of the same
document shows that the peak-power interval need not be the one with the
worst drop. We place the window by construction instead. Inside phases 1 to
3 every cycle carries a header with every field toggling and two
completions, and no retirement meets a header on its bank, so the load does
not change from cycle to cycle and any window inside the span has about the
span's average power. Taking the whole span gives the highest-power window of
that length and smooths out the phase changes. The sign-off reports only the
window's average, not a power trace, so this rests on the bench's
construction and not on a ranking of intervals.

.. list-table:: Virus window (run release_2_3)
   :header-rows: 1

   * - Window
     - Length
     - Power
     - Current per rail
     - At 1.25 times
   * - 2,186.5 to 2,596.3 ns
     - 384 cycles
     - 84.7 mW
     - 121.0 mA
     - 151.2 mA

Power by part
-------------

``make power-report`` splits the window's power into three parts. The clock
tree is every cell between two clock nets of the final DEF, so clock gates
and the SRAM clock buffers count. Logic is the rest, flops included.

The SRAMs get the specification's estimate of 5 mW for each 256x128 way and
3 mW for each 1R1W register file, 50 mW in all, which the sign-off adds to
each macro instance (``[power]`` of the locked limits). The sign-off reads
copies of the SRAMs' Liberty views without their power groups (``make
macro-views``), so the estimate is not counted on top of the views' own
power; the 0.65 mW that the run still gives the SRAM instances beyond the
estimate is listed on its own line.

.. list-table:: Power in the virus window (run release_2_3)
   :header-rows: 1

   * - Part
     - Power (mW)
   * - SRAMs at the fixed estimate, 4 x 5 mW and 10 x 3 mW
     - 50.00
   * - SRAMs beyond the estimate
     - 0.65
   * - Clock tree (777 cells)
     - 6.73
   * - Logic
     - 27.28
   * - Total
     - 84.67

Drop per rail
-------------

The sign-off's drop check solves each rail as a resistive network fed at the
bump feed points, with each instance drawing its window power as a current
at the nominal supply. The network is linear and the feed points are fixed,
so every node's drop is proportional to the load currents, and 1.25 times
the power gives exactly 1.25 times the drop. We therefore scale the
sign-off's voltages by 1.25 and do not run it again. A rerun at a higher
power is not possible in any case, because the sign-off's ``[power]`` keys
set the macro powers, the corner and the feed points but cannot scale the
power of the cells.

.. list-table:: Worst static drop (run release_2_3)
   :header-rows: 1

   * - Rail
     - At the virus power
     - At 1.25 times
     - Limit at 1.25 times
     - Place
   * - VDD
     - 7.94 mV (1.13%)
     - 9.93 mV (1.42%)
     - 21 mV (3%)
     - (86.77, 67.82) um M1 over u_pipeline.g_way[2].u_way.u_macro (fakeram_256x128)
   * - VSS
     - 7.73 mV (1.10%)
     - 9.67 mV (1.38%)
     - 21 mV (3%)
     - (86.77, 67.82) um M1 over u_pipeline.g_way[2].u_way.u_macro (fakeram_256x128)

.. image:: figures/ir_VDD.png
   :width: 600
   :alt: Static drop map of VDD under the virus load

.. image:: figures/ir_VSS.png
   :width: 600
   :alt: Static rise map of VSS under the virus load

The maps are drawn by ``make ir-maps`` from the same run's voltage files, at
the virus power. At 1.25 times every value in the legend scales by 1.25.

Clock buffers
-------------

A clock buffer is any cell between two clock nets of the final DEF, so clock
gates and the SRAM clock buffers count. Its drop is the worst deviation of
the rail nodes that belong to it, or of those within 1.5 um where the
voltage file names no instance.

.. list-table:: Worst drop at a clock buffer (run release_2_3)
   :header-rows: 1

   * - Reading
     - At the virus power
     - At 1.25 times
     - Limit at 1.25 times
     - Buffer
   * - VDD drop
     - 0.66%
     - 0.83%
     -
     - ``sram_clock_7_buf`` (199.21, 99.90) um
   * - VSS rise
     - 0.72%
     - 0.90%
     -
     - ``sram_clock_7_buf`` (199.21, 99.90) um
   * - VDD drop plus VSS rise
     - 1.38%
     - 1.72%
     - 2%
     - ``sram_clock_7_buf`` (199.21, 99.90) um

No clock buffer is over 2% at 1.25 times. The ten worst, by the sum:

.. list-table:: Ten worst clock buffers (run release_2_3)
   :header-rows: 1

   * - Buffer
     - Cell
     - x, y (um)
     - VDD drop (mV)
     - VSS rise (mV)
     - VDD drop plus VSS rise at 1.25 times
   * - ``sram_clock_7_buf``
     - BUFx16f_ASAP7_75t_L
     - 199.2, 99.9
     - 4.62
     - 5.03
     - 1.72%
   * - ``sram_clock_6_buf``
     - BUFx16f_ASAP7_75t_L
     - 185.5, 99.9
     - 4.27
     - 4.18
     - 1.51%
   * - ``clkbuf_leaf_188_clk``
     - BUFx12f_ASAP7_75t_L
     - 184.6, 99.9
     - 4.32
     - 4.00
     - 1.49%
   * - ``clkbuf_leaf_331_clk``
     - BUFx8_ASAP7_75t_L
     - 199.0, 100.2
     - 4.22
     - 3.86
     - 1.44%
   * - ``sram_clock_11_buf``
     - BUFx16f_ASAP7_75t_L
     - 198.9, 35.9
     - 3.37
     - 4.50
     - 1.41%
   * - ``clkbuf_leaf_5_clk``
     - BUFx12f_ASAP7_75t_L
     - 188.6, 35.9
     - 3.71
     - 4.15
     - 1.40%
   * - ``clkbuf_4_1_0_clk``
     - BUFx16f_ASAP7_75t_L
     - 128.9, 85.0
     - 4.20
     - 3.56
     - 1.39%
   * - ``sram_clock_10_buf``
     - BUFx16f_ASAP7_75t_L
     - 184.8, 35.9
     - 3.96
     - 3.79
     - 1.38%
   * - ``clkbuf_leaf_410_clk``
     - BUFx8_ASAP7_75t_L
     - 188.8, 36.2
     - 3.43
     - 4.15
     - 1.35%
   * - ``clkbuf_leaf_405_clk``
     - BUFx8_ASAP7_75t_L
     - 188.1, 36.2
     - 3.52
     - 4.02
     - 1.35%

Bumps
-----

On the final 267.894 x 136.080 um die a full array of 6 columns and 3 rows
fits, centred on the die, with pads at x = 8.947 + 50 i and y = 18.040 + 50 j
um. A bump is VDD where i + j is even. Each net gets 9 bumps, so at 1.25 times
the virus power each bump carries about a ninth of 151.2
mA. We assume a 16 um pad, so 2 or 3 straps of the bump's own net lie under
it, and the pad feeds them over their whole overlap.

``flow/ir/bumps.py`` reads the die and the M9 straps from a DEF, places the
array and writes the feed points (every 2 um along each strap under a pad) as
the ``[power]`` sources of ``signoff/mle.toml``. The result,
``flow/ir/mle_sources.toml``, is committed, and its header names the DEF it
was made from. ``make bumps`` writes it from the final DEF, and
``make check-bumps`` fails while the committed file differs from what the
final DEF gives, so a change of the die or of the M8 and M9 straps cannot go
unnoticed. ``make signoff`` runs the check first. ``make check-bumps-fails``
runs it on a copy without one feed point, which must fail.

The chip's array may fall on the die another way. Swapping the checkerboard
(``--phase 1``) moved the worst figures by less than 0.1% on an earlier
placement.

Grid
----

The strap widths and pitches below are those of ``flow/pdn.tcl``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Where
     - Width (um)
     - VDD to VSS (um)
     - Pitch per net (um)
     - Metal per net
   * - M1, M2
     - every row
     - 0.018
     - 0.27
     - 0.54
     - followpins
   * - M5
     - core, register files
     - 0.12
     - 0.072
     - 2.688
     - 4.5%
   * - M5
     - register-file field, between the register files
     - 0.12
     - 0.072
     - 1.344
     - 9%
   * - M5
     - channels between two ways
     - 0.12
     - 0.072
     - 1.344
     - 9%
   * - M5
     - over the ways
     - 0.12
     - 0.072
     - 5.376
     - 2.2%
   * - M6
     - core
     - 0.288
     - 0.096
     - 5.376
     - 5.4%
   * - M6
     - bank rows, with 10 um beyond them
     - 0.288
     - 0.096
     - 2.688
     - 11%
   * - M6
     - over the ways
     - 0.288
     - 0.096
     - 10.752
     - 2.7%
   * - M7
     - core
     - 0.544
     - 0.096
     - 5.376
     - 10%
   * - M7
     - register-file field
     - 0.544
     - 0.096
     - 2.688
     - 20%
   * - M7
     - over the ways
     - 0.544
     - 0.096
     - 21.504
     - 2.5%
   * - M8, M9
     - whole core
     - 2.0
     - 1.0
     - 6.0
     - 33%

The M9 straps are the block's supply pins. Vias between M6 and M7 use a cut
pitch of 0.078 um, because the default arrays break the deck's V6 spacing.
Vias between M8 and M9 use 0.114 um, because the default arrays fail the
check of the GDS against the database. Each macro grid keeps a halo of
0.5 um, less than the 1 um by which the rows are cut back from a macro, so
that the core's M5 straps reach every rail end beside a macro.

Mesh
~~~~

The plan asked for 40% of M8 and M9 per net. The deck does not allow it. It
wants 1 um between any two M8 (or M9) edges longer than 1 um and allows no
wider line than 2 um, so a net can have at most a third of the layer. We take
that third, 2 um straps at 1 um spacing.

With 0.4 ohm a square on M8 and M9, a net's straps at a third of each layer
act as a sheet of 1.2 ohm a square in both directions. Each same-net bump
feeds 5,000 um2, a disc of about 40 um radius, through a pad of about 8 um
half-width. For a uniform load the spreading drop is about
I R / 2 pi (ln(40 / 8) - 1/2), which is 0.21 mV for each mA that a bump
carries. For example, at 20 mA a bump the mesh takes about 4.2 mV (0.6%).
Narrower straps (1.4 um at 4.8 um pitch, 29% per net), which put 3 straps
under every pad, raised the drop by about 10%, so coverage counts for more
than the number of straps under a pad.

Straps, vias and rails
~~~~~~~~~~~~~~~~~~~~~~

The rails are the weakest link for a single strong cell. M1 and M2 rails of
0.018 um have 70 and 46 ohm per um, 28 ohm per um together. With M5 straps
every 2.688 um per net, no cell is more than 1.34 um from a strap on either
side. A 100 uW clock buffer (143 uA) midway then sees about 19 ohm, or 2.7 mV.
At a row end it is fed from one side only, up to 75 ohm and 10.7 mV, which is
why the core's straps must reach the row ends. With M5 at 5.4 um, as in the
kit's own grid, the first trial had clock buffers at 22 mV.

Each M5 strap meets each rail of its net through a stack of V2, V3 and V4
(3, 2 and 2 cuts), about 20 ohm. Even at twice the average density a stack
carries about 10 uA, so stacks cost well under 1 mV except under a strong
cell. A way SRAM draws 7.1 mA through its 110 VDD pins on M4, and the ways'
grid crosses each pin with 3 M5 straps of each net. A register file draws
4.3 mA through 45 pins and 3 straps.

On the clocked placement, at 100 mW, the share of each part in the drop was
found by lowering that part's resistance by 10%. The drop is linear and of
first degree in the resistances, so ten times the change is the part's
share. The mesh took at most 0.75% and the straps, vias and rails below it
at most 0.8%, with the clock cells hit hardest by the rails and stacks.

Macro field
~~~~~~~~~~~

Over the ways the grid is thinned, because the compare fanout crosses the
macros east to west on M6 and needs M5 and M7 as well. The bank column keeps
the full core grid. The share of signal tracks that the grid takes, measured
on the placed design of release 2.0, before the way channels got their
second M5 set (see Way channels), which takes as many M5 tracks there
again:

.. list-table:: Tracks taken by the grid
   :header-rows: 1

   * - Region
     - M5
     - M6
     - M7
   * - Over the ways
     - 6%
     - 4%
     - 7%
   * - Way channels
     - 13%
     - 11%
     - 19%
   * - Bank column
     - 11%
     - 14%
     - 21%
   * - West logic
     - 12%
     - 13%
     - 21%

Register-file field
-------------------

The register files, and the reservation logic and tracker between them,
draw the densest current of the die, and every clock buffer of the field
sits in it: the SRAM clock buffers by the clock pins on the register files'
pin edges, and the leaf buffers that ``flow/cts_post.tcl`` moves out of the
channels between facing register files, to the edge of the bank row nearer
the middle of the core. On the summed reading 2.1 had 156 clock buffers over
the limit, all in the field, the worst (``sram_clock_10_buf``) at 9.89 mV
on VDD and 10.03 mV on VSS at the virus power, 3.56% at 1.25 times (run
release_2_1_summed).

Most of that drop is local. Within 0.3 um of ``sram_clock_11_buf`` the VDD
rail nodes of 2.1 read 5.2 to 7.7 mV, so about a third of the buffer's drop
lies in the rails and stacks between the cell and its nearest M5 strap. We
tried three changes on the routed 2.1 database with 2.1's instance powers,
solving the grid with OpenROAD's own analysis, as estimates. The scripts of
these trials are not kept, since the figures below come from the run of the
new layout:

.. list-table:: Worst clock buffer, VDD drop plus VSS rise at 1.25 times (estimates on the 2.1 database)
   :header-rows: 1

   * - Grid and buffer places
     - SRAMs at their views plus the estimates
     - SRAMs at the estimates alone
   * - 2.1
     - 3.56%, 156 buffers over
     - 2.32%, 2 over
   * - second M5, M6 and M7 straps in the field, M5 kept 2 um off the pin
       edges
     - 3.14%, 40 over
     - 2.09%, 1 over
   * - the same, with clock buffers 2.5 um off the pin edges
     - 2.61%, 44 over
     - 1.57%, none over

A second set of M6 and M7 straps alone (M5 as in 2.1) gave 3.14% with the
views' power, and the second M5, M6 and M7 sets with M5 over the pin edges
too, 2.49%. The M5 straps must keep off the pin edges, where the
register files' M4 pins need the tracks above them, so the buffers move
instead: ``flow/cts_post.tcl`` moves every clock buffer over the 2.5 um
beside a pin edge out of that column, and the legalizer places it from
there. The grid is built at the floorplan, so timing is closed on it.

The third column is what the requirements ask: 5 mW for each way and 3 mW
for each register file. The sign-off adds the limits' macro powers to what
the macros' Liberty views give, so with the platform's views each register
file drew 8.19 mW and each way 7.8 mW. ``make macro-views`` writes copies of
the views without their power groups, with the same timing, and the
sign-off configurations read them.

Way channels
------------

Between two table ways the rows are fed by the core grid's M5 straps alone,
at 2.688 um per net, since each way's own grid stops at its 0.5 um halo.
Where a channel's width is not a multiple of that pitch, the last stretch of
each rail, up to 2.2 um, is fed from its one strap. The channels hold buffers
of the clock tree's upper levels, and a BUFx16f there draws its current
along that stretch, at 28 ohm per um of M1 and M2 rail (see Straps, vias and
rails).

Each channel between two ways therefore gets the register-file field's
second M5 set, half a pitch from the core's, kept 2 um off the ways' pin
edges, so that away from those edges each rail meets a strap of its net
every 1.344 um. A
second set of M7 straps there, tried on the routed database of release 2.2
with OpenROAD's grid analysis, took 0.02% more off the worst buffer of the
channel and is not built. In run release_2_3 the worst clock buffer of the
way channels reads 1.08% at the virus power, and the die's worst is in the
register-file field (see Clock buffers). The trials and the buffer that
missed before the second set are in the run record of release 2.3.

Share of the chip's budget
--------------------------

The die holds two of these blocks, one per port, and the drop of the chip's
grid up to the bump pads adds to the block's own. The block's limit of 3%
per rail at 1.25 times its virus power is therefore its share of the chip's
budget, measured from ideal supplies at its pads, and it uses
1.42% of it. Each block draws
151.2 mA per rail at 1.25 times from its own bumps,
so the package carries twice that. The chip must hold the drop of the
package, the bumps and any redistribution layer to what its total budget
leaves after 3%. For example, a 5% chip budget leaves 2% (14 mV) above the
pads.

Checks
------

After the sign-off run has written its report and voltage files, these
targets read them from ``SIGNOFF_OUT`` (``build/signoff/mle`` by default):

.. list-table::
   :header-rows: 1

   * - Target
     - Writes
   * - ``make power-report``
     - ``build/mle/ir/power_report.txt`` with the window, the split, both
       rails and the ten worst clock buffers, with a ``FIGURE`` or
       ``PLACE`` line for every figure of this page,
       ``clock_buffers_worst.rst`` with the table of the ten worst, and
       ``clock_buffers.csv`` with every clock buffer
   * - ``make ir-maps``
     - ``build/mle/ir/VDD.png`` and ``VSS.png``
   * - ``make power-report-fails``
     - spoiled copies of the run's outputs (a garbled voltage line, a
       missing rail, VSS 30 mV up everywhere), each of which must fail

``make power-report`` fails on a rail over 3% or a clock buffer over 2% at
1.25 times, on a missing file, on a line that it cannot read, on instance
powers that do not add up to the run's total, and on a clock buffer without
a rail node nearby.
