Release 1.1
===========

Release 1.1 of Sakata-MLE is release 1.0 with ECO 1, the ``RENUMBER_SLOTS``
counter (``runs/eco1.rst``). ``make signoff`` was run on a fresh clone of
commit 180e9b7 into an empty build folder (run ``release_1_1``). It
synthesized the 1.0 RTL, laid it out to GDS, applied the ECO patches,
resynthesized the patched copy, edited the 1.0 database, wrote the views of
1.1, ran the floorplan, feed-point and SLVT checks, the whole sign-off of
``signoff/mle_eco1.toml`` and then the project's own checks::

    PASS  lock, placement, size, structure, grid, bench, design, macros, crossings,
          equiv, coverage, frozen, parasitics, electrical, slack, corners,
          lvs, gatesim, rtl, drc, mutants, routing, power, ir, exceptions,
          constrained, clocks, sdc, goals, record
    N/A   rebuilt, antenna, levels, faults
    figures: bench_header_rate_pct=100 bench_completion_rate_pct=100
      bench_cycles=4197 bench_header_latency_cycles=8
      bench_exhaustion_header_rate_pct=130.3 synth_cells=70892
      die_area_um2=36455 core_area_um2=34729 cell_area_um2=12162 ...
    SIGNOFF PASS mle_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The 1.0 layout of the clean build equals run release_1_0's final DEF apart
from its header, and the ECO layout equals run eco1_record's the same way,
so every layout figure of the README stands. The ``record`` group compared
the run's figures with those that run eco1_record wrote to
``runs/signoff.csv`` and found all 22 within their bounds. The layout steps
took about 10 minutes, the sign-off 56 minutes, and ``make signoff`` ended
with status 0 after 1 h 35 min 52 s.

Every own check passed: the floorplan and scan check of the ECO database,
the feed points against 1.0's, the SLVT share (5.4% of 82,430 cells), the
drop at every clock buffer, the IR maps, the power report at 1.25 times the
virus power, the views read back, the clock report and the scan shift
through every chain, each with its spoiled or broken inputs failing as
they must::

    PASS: every clock buffer within 1.6%
    PASS: every rail and every clock buffer within its limit
    VIEWS CHECK PASS: 0 faults
    FIGURE clk_insertion_mean_ps 282.9
    FIGURE clk_skew_ps 43.7
    SCAN SHIFT PASS
    scan-shift-fails: the broken netlists fail as they must
    make signoff exit 0

Against the README
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - README (run eco1_record and its own checks)
     - Run release_1_1
   * - Setup slack, func, SS
     - +50.7 ps
     - +50.7 ps (``record`` within bounds)
   * - Hold slack, func, FF
     - +8.4 ps
     - +8.4 ps
   * - Power in the virus window
     - 146.6 mW
     - 146.6 mW
   * - Drop per rail at 1.25 times, VDD and VSS
     - 2.72%, 2.55%
     - 2.72%, 2.55%
   * - Worst clock-buffer drop at 1.25 times
     - 1.83% (``clkbuf_leaf_7_clk``)
     - 1.83% (``clkbuf_leaf_7_clk``)
   * - clk insertion and skew
     - 282.9 ps, 43.7 ps
     - 282.9 ps, 43.7 ps
   * - Cells added, moved; nets rerouted
     - 261, 0; 467
     - 261, 0; 467
   * - Mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

Release run
-----------

``signoff run signoff/mle_eco1.toml --release`` applies the release bars,
with no open item allowed. A first attempt beside the clean-clone run was
killed by the kernel for lack of memory after 26 minutes; the run below was
made with only the clean clone's own checks beside it.


It ran on commit 4823b79 in the checkout of run eco1_record, whose layout
is the one above, took 49 min 24 s, and ended::

    PASS  lock, placement, ..., sdc, goals, record (30 groups)
    N/A   rebuilt, antenna, levels, faults
    SIGNOFF PASS mle_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff/pending`` is empty, so nothing stands open against either
configuration.
