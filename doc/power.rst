Sakata-MLE power grid
=====================

The block is fed from above. The chip places VDD and VSS bumps on a 50 um
array in a checkerboard, and each bump lands on the M9 straps under its pad.
M8 and M9 carry power only and spread each bump's current over the die. M7,
M6 and M5 straps take it down to the M1 and M2 rails of the standard cells and
to the M4 supply pins of the 14 SRAMs. The grid is written in ``flow/pdn.tcl``
and finds the macros by their masters, so it follows the floorplan without
edits.

All figures below are estimates. The virus power is not yet simulated, the SRAM
powers are the specification's fixed values, and the drops come from OpenROAD's
static analysis on the placed and clocked design, not from sign-off.

Supply and budget
-----------------

The drop is judged at the typical corner, where the supply is 0.7 V. The
specification's limit is 3% per rail at 1.25 times the virus power, which is
2.4% (16.8 mV) at the virus power. At every clock buffer the limit is 2% at
1.25 times, or 1.6% (11.2 mV) at the virus power. VDD drop and VSS rise are
each held to these figures.

We design at 100 mW, the top of the 75 to 100 mW estimate. The SRAMs take
50 mW of it (four ways at 5 mW and ten register files at 3 mW), the clock tree
cells about 12 mW, and the logic the rest. That is 143 mA on each rail. The
bank column, the offset banks and the reservation unit between them, draws
about twice the die's average density.

Bumps
-----

On the final 267.894 x 136.080 um die a full array of 6 columns and 3 rows
fits, centred on the die, with pads at x = 8.947 + 50 i and y = 18.040 + 50 j
um. A bump is VDD where i + j is even. Each net gets 9 bumps, about 16 mA each
at 100 mW. We assume a 16 um pad, so 2 or 3 straps of the bump's own net lie
under it, and the pad feeds them over their whole overlap.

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
(``--phase 1``) moved the worst figures by less than 0.1%.

Grid
----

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
     - offset-bank channels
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
check of the GDS against the database. Each macro grid keeps a
halo of 0.5 um, less than the 1 um by which the rows are cut back from a
macro, so that the core's M5 straps reach every rail end beside a macro.

Mesh
----

The plan asked for 40% of M8 and M9 per net. The deck does not allow it. It
wants 1 um between any two M8 (or M9) edges longer than 1 um and allows no
wider line than 2 um, so a net can have at most a third of the layer. We take
that third, 2 um straps at 1 um spacing.

With 0.4 ohm a square on M8 and M9, a net's straps at a third of each layer
act as a sheet of 1.2 ohm a square in both directions. Each same-net bump
feeds 5,000 um2, a disc of about 40 um radius, through a pad of about 8 um
half-width. For a uniform load the spreading drop is about
I R / 2 pi (ln(40 / 8) - 1/2), which for 16 mA is 3.4 mV (0.5%). The analysis
gives 2.3 mV on average and 3.4 to 5.2 mV at the worst points.

We also tried narrower straps (1.4 um at 4.8 um pitch, 29% per net), which put
3 straps under every pad. The drop rose by about 10%, so coverage counts for
more than the number of straps under a pad.

Straps, vias and rails
----------------------

The rails are the weakest link for a single strong cell. M1 and M2 rails of
0.018 um have 70 and 46 ohm per um, 28 ohm per um together. With M5 straps
every 2.688 um per net, no cell is more than 1.34 um from a strap on either
side. A 100 uW clock buffer (143 uA) midway then sees about 19 ohm, or 2.7 mV.
At a row end it is fed from one side only, up to 75 ohm and 10.7 mV, which is
why the core's straps must reach the row ends. With M5 at 5.4 um, as in the
kit's own grid, the first trial (on an early floorplan with 100 uW trunk
buffers) had clock buffers at 22 mV.

Each M5 strap meets each rail of its net through a stack of V2, V3 and V4
(3, 2 and 2 cuts), about 20 ohm. Even at twice the average density a stack
carries about 10 uA, so stacks cost well under 1 mV except under a strong cell.

A way SRAM draws 7.1 mA through its 110 VDD pins on M4, and the ways' grid
crosses each pin with 3 M5 straps of each net. A register file draws 4.3 mA
through 45 pins and 3 straps.

The share of each part in the drop was found by lowering that part's
resistance by 10%. The drop is linear and of first degree in the resistances,
so ten times the change is the part's share, and the shares add up to the
drop. At 100 mW:

.. list-table:: Shares of the drop in mV (estimate, 100 mW)
   :header-rows: 1

   * - Part
     - Cells, mean (VDD)
     - Bank column, mean (VDD)
     - Worst cell (VSS)
     - Worst clock cell (VSS)
     - Worst macro (VDD)
   * - M8, M9 and V8
     - 2.3
     - 3.1
     - 5.2
     - 4.0
     - 3.0
   * - M5 to M7 and V5 to V7
     - 0.8
     - 1.2
     - 1.6
     - 1.6
     - 4.2
   * - V2 to V4 stacks
     - 0.1
     - 0.2
     - 0.5
     - 1.4
     - 1.2
   * - M1 and M2 rails
     - 0.1
     - 0.2
     - 0.6
     - 1.7
     - 0.0
   * - Total
     - 3.3
     - 4.6
     - 7.9
     - 8.6
     - 8.5

The mesh takes at most 0.75% and the straps, vias and rails below it at most
0.8%. The plan allowed about 1% for the mesh and the rest of the 2.4% for the
layers below. The worst macro is way 3, where the thin M6 over the ways shows.

Macro field
-----------

Over the ways the grid is thinned, because the compare fanout crosses the
macros east to west on M6 and needs M5 and M7 as well. The bank column keeps
the full core grid and was checked at twice the average density. The share of
signal tracks that the grid takes, measured on the placed design:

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

Register-file channels
----------------------

The logic between two facing offset banks (banks 0 and 1, 4 and 5) lies
about 50 um from the nearest VDD bump and beside three register files of
4.3 mA each, and it read the worst drop of the die in sign-off (about 10 to
11.5 mV on VDD over the whole bank row, against under 5 mV for logic as far
from a bump elsewhere). ``flow/pdn.tcl`` gives each channel between facing
offset banks a second set of M5 straps, half a pitch from the first and 2 um
clear of the banks' pin edges, so its rails are fed every 1.344 um. That
took about 0.2 mV off there, which shows that most of that drop is shared
with the banks above the rails. So ``flow/cts_post.tcl`` also moves every
clock buffer out of the channels between facing register files, to the edge
of the bank row nearer the middle of the core, where the drop is 7 to 9 mV.
The runs are in ``runs/clock_drop_channel_straps.rst``.

Estimated drop
--------------

On the clocked placement of the flow (72,900 cells, 991 clock cells), with the
bank column at twice the average density and the clock cells' power split by
their area:

.. list-table:: Worst static drop, estimate
   :header-rows: 1

   * - Case
     - VDD
     - VSS
     - Worst clock cell
   * - 100 mW, clock cells 12 mW
     - 8.3 mV (1.19%)
     - 8.4 mV (1.20%)
     - 1.20%
   * - 100 mW, clock cells 8 mW
     - 8.3 mV (1.19%)
     - 8.0 mV (1.14%)
     - 1.07%
   * - 75 mW, clock cells 6 mW
     - 6.2 mV (0.89%)
     - 6.0 mV (0.85%)
     - 0.80%
   * - 100 mW, checkerboard swapped
     - 8.0 mV (1.14%)
     - 8.3 mV (1.18%)
     - 1.18%
   * - 100 mW, 12 um pads
     - 9.9 mV (1.41%)
     - 9.0 mV (1.29%)
     - 1.41%

Every case is within the specification's limits of 2.4% per rail and 1.6% at
the clock buffers. The worst clock cells sit in the tracker corner, where the
clock gates of the tracker entries are.

Checks
------

After sign-off has written ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``,
the drop at every clock buffer is checked against 1.6%, and each rail is drawn
as a map:

.. code-block:: sh

   python3 flow/ir/clock_drop.py build/orfs/results/asap7/mle/base/6_final.def \
       --power-csv build/signoff/mle/ir/VDD.voltage.csv \
       --ground-csv build/signoff/mle/ir/VSS.voltage.csv
   python3 flow/ir/irmap.py build/signoff/mle/ir/VDD.voltage.csv vdd_drop.png --net VDD --nominal 0.7
   python3 flow/ir/irmap.py build/signoff/mle/ir/VSS.voltage.csv vss_drop.png --net VSS --nominal 0 --supply 0.7

A clock buffer is any cell between two clock nets of the DEF, so clock gates
count too. The script prints ``FIGURE clock_buffer_ir_drop_pct`` and fails on
any cell above the limit, on a DEF without clock nets and on a file it cannot
read.

Note that OpenROAD's drop analysis adds the power that its timing engine
finds for every instance with a Liberty view to the powers set by hand. Cells
with floating inputs read as much as 1 W that way, so our estimates load no
Liberty view of the design's own cells.

Sign-off's own drop check has not been run yet, because the routed database
and the virus workload do not exist. The grid layers of the placed design were
run through the kit's KLayout deck (rules for M4 to M9 and V4 to V8 only). It
found no width or spacing fault. It marks cut arrays that are not exactly as
wide as the metal above them (V6 under M7 and V7 under M8), as it does for
every wide strap, and edges of stack pads and strap ends off the M4 to M7
grids, which the kit's own grid has too.
