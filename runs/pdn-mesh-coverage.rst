M8 and M9 strap width against straps under a pad
=================================================

The plan asked for 40% of M8 and M9 per net. The deck wants 1 um between M8
(or M9) edges longer than 1 um and no line wider than 2 um, so at most a third
of each layer can go to one net. Within that, wide straps cover more metal,
but with 2 um straps at 6 um pitch a 16 um pad sits on 2 or 3 straps of its
net, depending on where it falls. Straps of 1.4 um at 4.8 um pitch put 3
under every pad at 29% coverage. We compared both on the early floorplan of
``pdn-first-grid``, with each checkerboard phase (phase 1 gives VDD the
smaller count of bumps).

.. list-table::
   :header-rows: 1

   * - M8 and M9
     - Phase
     - Cells, VDD worst
     - Cells, VSS worst
     - Clock buffers, worst
   * - 2.0 um at 6.0 um (33%)
     - 0
     - 8.9 mV
     - 11.0 mV
     - 13.8 mV
   * - 1.4 um at 4.8 um (29%)
     - 0
     - 9.7 mV
     - 11.7 mV
     - 14.5 mV
   * - 2.0 um at 6.0 um (33%)
     - 1
     - 11.3 mV
     - 8.8 mV
     - 14.8 mV
   * - 1.4 um at 4.8 um (29%)
     - 1
     - 13.1 mV
     - 9.4 mV
     - 16.6 mV

Coverage wins in both phases, by 5 to 16%. The grid keeps 2 um straps at
1 um spacing. The kit's deck run on the grid layers found no M8 or M9 width or
spacing fault with them. All figures are estimates at 100 mW.
