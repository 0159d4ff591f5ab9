Trial layout at 1,000 ps
========================

Before the speed work starts we wanted to know where it lies. We took the
function of release 3.0 (ECO 2 whole: ``eco/eco2/rtl.patch``,
``eco/eco2/request_gate.patch`` and the bench patch, on the copy that ``make
eco2-whole`` writes), synthesized it with 2.0's script and thread count
against ``constraints/mle_1ghz_func.sdc``, and placed it with 2.0's
configuration and hooks, unchanged, in a build folder of its own (``make
trial-1ghz``, run ``trial_1ghz``). The layout constraints are made by that
target from the 1 GHz constraints and ``flow/layout.sdc``, so the flow times
``clk`` at 1,000 ps with the 1 GHz port budgets, the scan flops and clock
gates in the netlist, 5% OCV, 10% on the SRAMs and 35 ps of setup
uncertainty. Placement took under two minutes after a 35-second synthesis,
so we also took the trial on through the tree, routing and the final stage
(``make trial-1ghz-layout``) to see how much of the placement's miss
survives. No RTL was changed and no sign-off was run on the trial: every
figure here is the flow's own slow-corner report, placement and tree stages
on estimated wires, routing on the global route, and the final stage on the
flow's extraction. ``make trial-1ghz-reports`` makes the path tables.

The 2.0 figures beside them are the same reports, run here on the stage
databases of 2.0 at 1,067 ps with its own constraints.

Area and the outline step
-------------------------

The outline script fixes the core at 488 rows while the cells and macros of
the synthesized netlist stay under 19,058 um2, and steps up beyond that
(Specification, Floorplan). ``make outline`` on the trial netlist::

    cells 10547 um2, macros 8427 um2, core 263.574 x 131.760 um, utilization 54.6%
    export DIE_AREA = 0 0 267.894 136.080

.. list-table::
   :header-rows: 1

   * - Synthesis
     - 2.0 (1,067 ps)
     - Trial (1,000 ps)
   * - Cells, registers
     - 70,906, 15,661
     - 74,094, 15,661
   * - Cells and macros
     - 18,857 um2
     - 18,974 um2
   * - Left before the die steps up
     - 201 um2
     - 84 um2 (0.44%)
   * - Worst slack, ideal clocks and fan-out wires
     - -388.7 ps
     - -282.7 ps

The die stays 2.0's, with 84 um2 to spare. The ECO 2 state change alone
costs 8 um2 at 1,067 ps (``build/eco2/synth``, 10,438 um2 of cells), so
nearly all of the 117 um2 (3,188 cells) went on the tighter clock. Any RTL change of the speed work that adds
area must be paid for elsewhere, or the die steps up and the die-area goal
fails.

Timing by stage
---------------

.. list-table::
   :header-rows: 1

   * - Flow's slow-corner report
     - 2.0 (1,067 ps)
     - Trial (1,000 ps)
   * - Placement: setup WNS, TNS, failing endpoints
     - +34.2 ps, 0, 0
     - -10.3 ps, -34.4 ps, 9
   * - Placement: endpoints within 50 ps
     - 14
     - 171
   * - After the tree: setup WNS, hold WNS
     - +38.6 ps, +14.8 ps
     - +34.4 ps, +14.9 ps
   * - After routing: setup WNS, hold WNS
     - +28.5 ps, +14.3 ps
     - +34.4 ps, +15.0 ps
   * - Final stage, flow's extraction: setup WNS, hold WNS
     - +33.9 ps, +12.4 ps
     - +34.8 ps, +5.9 ps
   * - Final stage: endpoints within 50 ps
     - 47
     - 29
   * - Detailed route violations, wire length, vias
     - 0, 800,285 um, 1,008,730
     - 0, 801,355 um, 1,027,788
   * - Overflowing gcells after global route
     - 156
     - 516
   * - Clock ``clk``: mean insertion, skew
     - 292.4 ps, 60.4 ps
     - 290.2 ps, 54.3 ps
   * - Cells after repair (final netlist), SLVT share
     - 83,725, 3.7%
     - 87,074, 8.2%
   * - Cell area at detailed placement, utilization
     - 11,824 um2, 59.2%
     - 11,950 um2, 59.6%

At placement nine endpoints fail, none by more than 10.3 ps. The repair at
placement aims 15 ps past the limit (``SETUP_SLACK_MARGIN``), and from the
tree on the flow closes every path with about 34 ps to spare, as it did for
2.0 at 1,067 ps. The price is in the cells: 3,349 more cells than 2.0 after
repair and more than twice the SLVT cells (7,115 against 3,091), which will
show in leakage, in the virus power and in the drops. The final hold slack is
+5.9 ps against 2.0's +12.4 ps in the same report, and the router left 516
overflowing gcells after global route, most of them over the westmost SRAM
of the south bank row (``doc/figures/trial_1ghz_congestion_route.png``),
which 2.0 did not have. Detailed routing still ended clean.

These are the flow's figures. In 2.0 the sign-off read +39.1 ps where the
flow's final stage read +33.9 ps, but the sign-off also times TT and FF and
reads the SRAMs by their typical view, so the trial says nothing yet about
the sign-off of ``mle_1ghz``.

Failing paths at placement
--------------------------

``scripts/path_groups.py`` groups the endpoints of ``flow/trial_paths.tcl``
by the unit of the launching and capturing register (the instance under
``u_pipeline``, the stage of a pipeline register, or the way SRAM). The
depth counts the cells between the two, buffers included. Within 50 ps at
placement (171 endpoints, 9 failing)::

    start unit                end unit                  paths   worst  negative depth
    way SRAM                  u_pipeline s4                37   -10.3     -24.4    28
    u_pipeline s2             u_pipeline s3                 4    -4.5      -4.5    33
    u_pipeline.u_reservation  u_pipeline.u_reservation      9    -2.4      -2.4    28
    u_pipeline s3             u_pipeline s4                 8    -2.3      -2.3    22
    u_pipeline.u_wildcard     u_pipeline s4                 4    -0.8      -0.8    28
    u_tracker                 u_tracker                    13    +0.9       0.0    24
    u_pipeline s6             u_pipeline.u_reservation      4    +9.9       0.0    30
    u_pipeline.u_renumber     u_header_skid                 5   +20.1       0.0    16
    way SRAM                  u_pipeline.u_renumber        49   +33.4       0.0    24

The worst of each failing group::

    -10.3  u_pipeline.g_way[0].u_way.u_macro/rd_out[64] -> u_pipeline.s4_older_q[4]
     -4.5  u_pipeline.s2_first_q[0] -> u_pipeline.s3_need_q[31]
     -2.4  u_pipeline.u_reservation.wildcard_word_q[192] -> u_pipeline.u_reservation.wildcard_word_q[296]
     -2.3  u_pipeline.s3_snapshot_q[6] -> u_pipeline.s4_hit_q[8]
     -0.8  u_pipeline.u_wildcard.g_slot[1].slot_sequence_q[1] -> u_pipeline.s4_hit_q[5]

Of the 20 worst paths at placement, 14 are the SRAM read into the stage-4
age compare (``s4_older_q``, ``s4_hit_q``). The others are the four failing
paths above, a second ``s3_snapshot_q`` path (+1.9 ps) and a tracker path
(+0.9 ps). 2.0's placement at 1,067 ps is led by the same two endpoints,
the SRAM read into ``s4_older_q`` (+34.2 ps) and ``s3_need_q`` (+35.0 ps,
from ``u_regs.min_free_q``), and its worst register path at sign-off was
``u_reservation.target_slot_q[5]`` to ``wildcard_word_q[223]``.

Header inputs
-------------

The header port paths carry the hold buffers that the tree asks for,
because the skid flops are clocked later than the mean arrival that the
minimum input delay refers to, and that delay is paid again at SS.

.. list-table::
   :header-rows: 1

   * - Header inputs (324 endpoints), final stage
     - 2.0 (1,067 ps)
     - Trial (1,000 ps)
   * - Worst setup slack
     - +40.8 ps (``hdr_data[159]``)
     - +34.8 ps (``hdr_data[144]``)
   * - Paths with hold buffers
     - 298
     - 320
   * - Hold buffer delay on one setup path at SS, worst and mean
     - 162.2 ps, 82.9 ps
     - 90.2 ps, 50.1 ps
   * - Hold buffer delay on one hold path at FF, worst and mean
     - 65.5 ps, 33.5 ps
     - 36.4 ps, 20.5 ps

The trial's tree put the port registers' leaves earlier and closer together
(mean 283.5 ps, latest 299.9 ps, against 289.4 ps and 315.2 ps in 2.0), so
its header paths needed about half the hold delay. The header window shrank by 23 ps, and the
worst header path lost 6 ps.

The request gate of G1
----------------------

In the trial the count's zero test feeds the request through the gate of
``request_gate.patch``. The worst path from the count registers
(``u_pipeline.quarter_count_q``) runs through the test, the gated request and
the slot it takes into the header skid buffer's load enable::

    u_pipeline.quarter_count_q[27] (clock 319.0 ps) -> ... zero test at 701.2 ps
      -> request -> u_header_skid.spare_data_q[147]   arrival 1102.9 ps, slack +107.3 ps (final)

At placement the same path had +50.4 ps, and the count into the pass state
(``u_renumber.phase_q[0]``) +243.0 ps at placement and +216.0 ps at the final
stage. The test arrives at about 700 ps, where 2.0's sign-off read 865 ps at SS.
The two come from different extractions and we did not trace the
difference. The combinational gate fits here. The registered flag of the plan
takes the test off this path entirely and is still the safer form for the
sign-off at SS.

Picture and congestion
----------------------

.. image:: ../doc/figures/trial_1ghz_place.png

``doc/figures/trial_1ghz_place.png`` is the placed trial and
``doc/figures/trial_1ghz_congestion_place.png`` and
``doc/figures/trial_1ghz_congestion_route.png`` the congestion of the trial
global route on the placed layout (475 overflowing gcells) and of the routed
one (516), all made by ``make trial-1ghz-figures``. The macros and port
regions sit where 2.0 has them.

What the speed work must fix
----------------------------

No group misses by more than 50 ps at placement, and none misses at all
from the tree on, so the trial names no path that must be fixed in the RTL.
What it does show:

* The SRAM read into the stage-4 age compare (depth 25 to 28) and the stage-2
  to stage-3 ``need`` computation (depth 33) are the first to fail and the
  most numerous near-misses. If the sign-off of ``mle_1ghz`` finds them short,
  they are where a change in the RTL would pay, without adding a cycle to
  the header-to-result latency.
* The area margin is 84 um2. Every RTL change must be near area-neutral, and
  the registered flags of G1 (four 1-bit registers and their next-count
  tests) must be paid for.
* The repair doubled the SLVT share. The drops at the SRAM clock buffers
  were planned at 1.99% at 1.25 times the virus power before this, so the
  grid near those buffers must be strengthened before timing is closed.
* Hold at the final stage is +5.9 ps, and the overflow over the westmost
  south-row SRAM is new. Both need a look before routing the real base.

Not run: the sign-off of the trial, any corner other than the slow one for
setup, the IR drop and the power of the trial, and a second placement seed.
