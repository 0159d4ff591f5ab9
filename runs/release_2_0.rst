Release 2.0
===========

Release 2.0 is the function of release 1.1, with ECO 1 rolled into ``rtl/``
and ``tb/``, laid out anew from synthesis with spare cell groups so that the
next fixes can be made in metal alone.

Layout runs
-----------

The first layout of the rolled-in RTL with spare groups (run
``spares_first``) took 7 minutes from synthesis to GDS on six cores. The
spare hook put 46 groups (736 cells) on the 10 x 5 array: 39 points fell on
free rows, 11 on macros or their halos, of which 7 were moved and 4 dropped,
and the sampled row space lay within 27.7 um of a group centre. The stitch
gave seven ``clk`` chains of 2,222 flops and a ring chain of 188. ``make
spares`` passed, with a note that the ring group (``spare_group_39``, chosen
from the rough placement at the north edge) stood 45 um from the centre of
the ring node's flops, which global placement had drawn into the middle of
the core.

We therefore choose the ring group again right after global placement
(``flow/spare_ring.tcl``), from the median of the ring node's flops, and let
the two groups' flops trade clock nets and places on the chains. In run
``spares_ring`` that moved ``ring_clk`` to ``spare_group_27``, 6.1 um from
the median and 11.8 um from the centre, and every chain kept its length.

.. list-table::
   :header-rows: 1

   * - Flow's own slow-corner report
     - Release 1.0 layout (1.1's base)
     - spares_first
     - spares_ring (release 2.0)
   * - Placement, setup WNS
     - +33.9 ps
     - +29.2 ps
     - +34.2 ps
   * - After the tree, setup WNS, hold WNS
     - +34.7 ps, +15.0 ps
     - +38.5 ps, +15.0 ps
     - +38.6 ps, +14.8 ps
   * - After routing, setup WNS, hold WNS
     - +32.7 ps, +15.0 ps
     - +30.1 ps, +14.9 ps
     - +28.5 ps, +14.3 ps

The 1.0 figures are the same reports, rerun on the 1.0 stages of run
release_1_1_rebuild. Placement came back within 5 ps of 1.0's, so the spares
cost placement nothing that we can see. The final DEF of ``make signoff`` on
the clean clone (run ``release_2_0``) equals that of ``spares_ring`` apart
from its header.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
97bd61b into an empty build folder (run ``release_2_0``). It built the
layout from synthesis, ran the floorplan and scan check of the final
database, the feed points and their spoiled copy, the SLVT share, the
equivalence of the placed netlist with the RTL, the views, and ``make
spares`` with ``make spares-fails``, all of which passed, then the whole
sign-off::

    PASS  lock, placement, size, design, structure, grid, bench, macros,
          crossings, equiv, coverage, electrical, parasitics, slack, corners,
          lvs, gatesim, rtl, routing, drc, power, mutants, ir, exceptions,
          constrained, clocks, sdc, goals
    N/A   frozen, rebuilt, antenna, levels, faults,
          record (20 figures were written to runs/signoff.csv, not compared)
    SIGNOFF PASS mle: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The structure check raised nothing on the spares' constant outputs, and
equivalence and the RTL comparison passed with the spare flops in the
netlist, as the review of the plan expected.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (run eco1_record and its own checks)
     - 2.0 (run release_2_0)
   * - Setup, func, SS / TT / FF
     - +50.7 / +148.1 / +197.3 ps
     - +39.1 / +143.9 / +193.9 ps
   * - Hold, func, FF / TT / SS
     - +8.4 / +20.5 / +30.4 ps
     - +9.8 / +18.0 / +18.7 ps
   * - Shift, setup SS / hold FF
     - +670.9 / +8.4 ps
     - +697.0 / +9.8 ps
   * - Power in the virus window
     - 146.57 mW
     - 146.76 mW
   * - Drop at the virus power and at 1.25 times, VDD
     - 2.18%, 2.72%
     - 2.12%, 2.65%
   * - Drop at the virus power and at 1.25 times, VSS
     - 2.04%, 2.55%
     - 2.07%, 2.59%
   * - Worst clock buffer at 1.25 times
     - 1.83% (``clkbuf_leaf_7_clk``, VSS)
     - 1.87% (``sram_clock_11_buf``, VSS); VDD 1.77% (``sram_clock_10_buf``)
   * - ``clk`` insertion, skew (``make clock-report``)
     - 282.9 ps, 43.7 ps
     - 292.4 ps, 60.4 ps
   * - SRAM clocks ahead of the registers
     - 47.6 ps
     - 44.6 ps
   * - Cells, synthesized and final
     - 70,892 and 82,430
     - 70,892 and 83,725 (736 spares)
   * - Cell area, wire length
     - 12,162 um2, 781,340 um
     - 12,305 um2, 800,286 um
   * - Coverage, lines and branches
     - 99.85%, 99.81%
     - 100%, 100%
   * - Mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20 (survivor 100)

The TT and FF setup figures of 1.1 come from the report of run
release_1_1_rebuild, whose ECO layout is the same.

Setup came back 11.6 ps below 1.1's, against the aim of about 10 ps. The
worst path of both releases is a header port path into the header skid
buffer, and the worst register path lost as much (+56.3 ps in 1.1,
``u_pipeline.g_way[2]`` to ``s4_older_q[27]``; +43.9 ps in 2.0,
``u_reservation.target_slot_q[5]`` to ``wildcard_word_q[223]``), so the loss
is not in one path::

    2.0  hdr_data[157] -> hold15804, hold15805 (BUFx4) -> input308 -> AO32x1
         -> hold18045 (BUFx4), hold18818 -> u_header_skid.spare_data_q[157]
         launch reference 315.2 ps, capture clock 290.6 ps, data 257.4 ps, slack +39.1 ps
    1.1  hdr_data[18] -> hold15557 (BUFx4) -> input250 -> AO32x1, AO32x1
         -> hold18243 -> u_header_skid.out_data_q[18]
         launch reference 302.1 ps, capture clock 253.2 ps, data 220.7 ps, slack +50.7 ps

The new tree is 9.5 ps longer and 16.7 ps more skewed than 1.1's, which
was the 1.0 tree with 34 flops added. Its header skid leaves are 37 ps later
than 1.1's, which gives the header path 24 ps more of the cycle but also
calls for more hold delay on it: four hold buffers (163 ps) where 1.1 had
two (78 ps). Of the 324 header endpoints 47 are within 60 ps in 2.0, against
5 in 1.1. The spares themselves are not on these paths. We did not iterate on
the tree or the hold margin for 2.0, so the 11.6 ps stay as measured, with
+39.1 ps of setup margin left at SS.

Own checks
----------

``make signoff`` then ran the own checks on the sign-off's outputs::

    PASS: every clock buffer within 1.6%
    PASS: every rail and every clock buffer within its limit
    VIEWS CHECK PASS: 0 faults
    FIGURE clk_insertion_mean_ps 292.4
    FIGURE clk_skew_ps 60.4
    FIGURE clk_sram_insertion_mean_ps 247.8
    SCAN SHIFT PASS

and every spoiled or broken copy failed as it must (feed points, spares,
power report, views, clock report, scan shift). ``make spares`` on the final
layout::

    46 groups, 736 cells; 552 spare gates and 92 spare flops checked, ring group spare_group_27
    function  worst um            function  worst um
    inv          27.65            oai22        28.48
    buf          27.43            xor2         28.57
    nand2        27.08            flop         26.38
    nor2         27.11
    and2         27.51
    or2          27.84
    aoi22        28.16
    clk chains hold 2222 to 2222 flops, a spread of 0 (limit 1)
    SPARES PASS

The ten worst clock buffers, as ``flow/ir/clock_drop.py`` wrote them in
run release_2_0 (``build/mle/ir/clock_buffers_worst.rst``):

.. list-table:: Ten worst clock buffers (run release_2_0)
   :header-rows: 1

   * - Buffer
     - Cell
     - x, y (um)
     - VDD drop (mV)
     - VSS rise (mV)
     - Worst at 1.25 times
   * - ``sram_clock_11_buf``
     - BUFx16f_ASAP7_75t_L
     - 199.6, 35.6
     - 7.68
     - 10.45
     - 1.87%
   * - ``sram_clock_10_buf``
     - BUFx16f_ASAP7_75t_L
     - 183.5, 35.9
     - 9.89
     - 10.03
     - 1.79%
   * - ``sram_clock_12_buf``
     - BUFx16f_ASAP7_75t_L
     - 222.8, 35.9
     - 6.06
     - 9.41
     - 1.68%
   * - ``clkbuf_5_22__f_clk``
     - BUFx12f_ASAP7_75t_L
     - 222.8, 36.2
     - 5.85
     - 9.30
     - 1.66%
   * - ``sram_clock_9_buf``
     - BUFx16f_ASAP7_75t_L
     - 162.9, 35.9
     - 9.19
     - 4.52
     - 1.64%
   * - ``sram_clock_7_buf``
     - BUFx16f_ASAP7_75t_L
     - 199.3, 99.6
     - 6.72
     - 9.05
     - 1.62%
   * - ``sram_clock_8_buf``
     - BUFx16f_ASAP7_75t_L
     - 146.8, 35.9
     - 9.00
     - 4.70
     - 1.61%
   * - ``clkbuf_leaf_422_clk``
     - BUFx8_ASAP7_75t_L
     - 197.5, 36.2
     - 5.79
     - 8.97
     - 1.60%
   * - ``clkbuf_leaf_2__016816_``
     - BUFx8_ASAP7_75t_L
     - 146.9, 35.6
     - 8.96
     - 3.93
     - 1.60%
   * - ``clkbuf_leaf_424_clk``
     - BUFx8_ASAP7_75t_L
     - 198.0, 35.9
     - 6.61
     - 8.94
     - 1.60%

``make signoff`` ended with status 0 after 1 h 53 min 48 s: the layout took
about 8 minutes, its checks, the equivalence and the views about 4, the
sign-off 74 minutes (the CI dry run started beside its last 6), and the own
checks about 28, with the CI dry run and the release run beside them. We
tagged commit 97bd61b as v2.0.

Release run
-----------

``signoff run signoff/mle.toml --release --out build/signoff/mle_release``
applies the release bars, with nothing allowed open. It ran in the clone of
run release_2_0, on that run's layout and with the figures that it had
written to ``runs/signoff.csv``, beside that run's own checks and the CI dry
run, took 1 h 14 min 8 s, and ended::

    PASS  lock, placement, size, design, structure, grid, bench, macros,
          crossings, coverage, equiv, electrical, parasitics, slack, corners,
          lvs, gatesim, rtl, routing, drc, mutants, power, ir, exceptions,
          constrained, clocks, sdc, goals, record (22 of 22 items)
    N/A   rebuilt, frozen, antenna, levels, faults
    SIGNOFF PASS mle: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` is empty, so nothing stands open.

Not run
-------

Tag v1.0's own ``make signoff`` was not run for this release; ``make
release-1.1`` rebuilds the 1.0 layout on its way and signs off 1.1 only. No
metal-only fix has been made, so the ``[frozen]`` table for one has been read
by ``signoff validate`` but not used in a run. We made no layout iteration on
the 11.6 ps of setup that 2.0 gives up against 1.1.

Continuous integration
----------------------

A dry run of ``.ci/run`` with an empty ``HOME`` on a fresh clone of commit
c69421d passed in 14 min 2 s, with the end of run release_2_0's sign-off, its own
checks and the start of the release run beside it::

    PASS  lock, design, bench, coverage, mutants   (SIGNOFF PARTIAL, 5 passed)
    bench-slots-fails, bench-clear-lost-fails: the broken counters fail as they must
    floorplan check: clean; check-floorplan-fails: the spoiled database fails as it must
    SPARES PASS; spares-fails: the spoiled DEF fails as it must
    equivalence of the placed netlist with the RTL: EQUIVALENT
    PASS  lock, placement, exceptions, constrained, sdc   (early sign-off)

Release 1.1 from its tag
------------------------

``make release-1.1`` clones the repository at tag v1.1 (commit 180e9b7)
into ``build/release-1.1`` and runs that release's own ``make signoff``
there: the 1.0 layout from synthesis, ECO 1 on it, the views and the whole
sign-off of ``signoff/mle_eco1.toml``, then its own checks. We ran it once
from a fresh clone of commit 65c80b9 into an empty build folder (run
``release_1_1_rebuild``). No other layout or sign-off run shared the
machine. Testbench runs of up to four cores did, and so did two runs of
the mutant check, one with ``--seed 2``, at four cores each. The sign-off
ended::

    PASS  lock, placement, size, grid, structure, design, macros, bench,
          crossings, equiv, electrical, parasitics, slack, corners, frozen,
          coverage, mutants, gatesim, lvs, rtl, power, routing, drc, ir,
          exceptions, constrained, clocks, sdc, goals, record
    SIGNOFF PASS mle_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

and every own check of release 1.1 passed::

    PASS: every rail and every clock buffer within its limit
    VIEWS CHECK PASS: 0 faults
    FIGURE clk_insertion_mean_ps 282.9
    FIGURE clk_skew_ps 43.7
    SCAN SHIFT PASS

``make release-1.1`` ended with status 0 after 1 h 44 min 33 s (the
sign-off alone took 72 minutes, against 56 in run release_1_1, with the
runs above beside it). The ``record`` group found all 22 figures within
their bounds of run eco1_record, and the clock figures equal those of the
README. The 1.0 final DEF of the build equals, apart from its header, the
1.0 final DEF that an earlier build of the same flow left on this machine.

Rebuild from the recording commit
---------------------------------

``make release-2.0`` now builds commit 9b16986, which holds the figures of
2.0 in ``runs/signoff.csv``, instead of the tagged layout commit 97bd61b.
``scripts/release_check.py`` first shows in the clone that tag v2.0 is an
ancestor of it and that the 13 paths that differ between them are all
documents, records or the tools notes, so the build inputs are 97bd61b's.
Run ``release_2_0_record`` (``make release-2.0`` in the working checkout,
whose tags the clone carries, 36 min 16 s)::

    RELEASE CHECK PASS: 9b16986 against v2.0 (97bd61b): 13 paths changed, all documents, records or tools notes
    release-2.0: the lock has moved on since release 2.0, so lock is expected to fail and the rebuild is judged on the other groups
    FAIL  lock         1 of 2 items passed, 0 s
            fail files: 2 of 54 locked files are missing or changed: signoff/mle_1ghz.limits.toml, signoff/mle_eco2.limits.toml
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL mle (not signed off): 28 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` now passes, where run ``release_2_0_rebuild`` of 97bd61b had
failed it on 1.0's figures. ``lock`` fails because the limits of levels
``mle_eco2`` and ``mle_1ghz`` joined the lock after 2.0, and cannot pass
without changing the released commit. The figures are those of run
``release_2_0``: setup +39.1 ps at SS, hold +9.8 ps at FF, 146.76 mW, drop
2.12%, wire 800,286 um, ``bench_cycles`` 4197. Every own check passed
(floorplan and scan check, feed points and their spoiled copy, SLVT share,
equivalence, views, spares and their spoiled copy, clock drop, IR maps,
power report and its spoiled copies, views read back, clock report, scan
shift and its broken netlists). ``make release-check-fails`` fails the
spoiled copies of the check.
