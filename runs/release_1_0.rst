Release 1.0
===========

Release 1.0 of Sakata-MLE is commit 17c4e34. ``make signoff`` was run on a
fresh clone of that commit into an empty build folder (run ``release_1_0``).
It synthesized the RTL, laid it out to GDS, wrote the hand-off views, ran the
whole sign-off and then the project's own checks, and exited with status 0
after about 90 minutes on six cores::

    PASS  lock, placement, size, structure, design, grid, bench, macros,
          crossings, equiv, coverage, parasitics, electrical, slack, corners,
          lvs, rtl, gatesim, drc, routing, mutants, power, ir, exceptions,
          clocks, constrained, sdc, goals, record
    N/A   frozen, rebuilt, antenna, levels, faults
    figures: bench_header_rate_pct=100 bench_completion_rate_pct=100
      bench_header_latency_cycles=8 bench_exhaustion_header_rate_pct=130.3
      synth_cells=69864 die_area_um2=36455 core_area_um2=34729
      cell_area_um2=12130 power_mw=146.52 period_ns=1.067
      setup_slack_ns=0.050769 hold_slack_ns=0.007813
    SIGNOFF PASS mle: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ...
    PASS: every rail and every clock buffer within its limit
    VIEWS CHECK PASS: 0 faults
    SCAN SHIFT PASS
    real    90m32.208s
    make signoff exit 0

The layout is the one that run full4 signed off. The final DEF of the clean
build is equal to full4's line for line apart from its header, so every
layout figure in the README stands unchanged.

Runs
----

Two clean-clone runs were made. The first, on commit d3830e9 (run
``release_rc``), checked the changed abstract. Commit 17c4e34 then added the
bench's directed cases for findings V1, V2, V3, V11 and V12 and the tests for
the surviving mutants, and made the RTL's assertions wait for a known reset,
which synthesis does not read. The second run was made on that commit.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Wall time
     - Verdict of ``signoff``
     - Own checks
   * - ``release_rc``
     - d3830e9
     - 93 min 54 s
     - SIGNOFF PASS, 29 passed
     - all pass, status 0
   * - ``release_1_0``
     - 17c4e34
     - 90 min 32 s
     - SIGNOFF PASS, 29 passed
     - all pass, status 0

Figures against the README
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - README (run full4)
     - Run release_1_0
   * - Setup slack, func SS
     - +50.8 ps
     - +50.8 ps
   * - Hold slack, worst corner (FF)
     - +7.8 ps
     - +7.8 ps
   * - Power in the virus window
     - 146.5 mW
     - 146.5 mW
   * - Static drop VDD, at the virus power and at 1.25 times
     - 2.18%, 2.72%
     - 2.18%, 2.72%
   * - Static drop VSS, at the virus power and at 1.25 times
     - 2.04%, 2.55%
     - 2.04%, 2.55%
   * - Worst clock-buffer drop, at the virus power and at 1.25 times
     - 1.46%, 1.83% (``clkbuf_leaf_7_clk``, VSS)
     - 1.46%, 1.83% (``clkbuf_leaf_7_clk``, VSS)
   * - Header rate under exhaustion
     - 130.3%
     - 130.3%
   * - Cells synthesized
     - 69,864
     - 69,864
   * - Die area
     - 36,455 um2
     - 36,455 um2
   * - Clock insertion and skew (clk)
     - 282.6 ps, 43.7 ps
     - 282.6 ps, 43.7 ps
   * - Scan shift
     - 8 chains, SCAN SHIFT PASS
     - 8 chains, SCAN SHIFT PASS
   * - Mutants caught, all and control logic
     - 29 of 30, 18 of 20
     - 30 of 30, 19 of 20

Figures that moved
------------------

No layout, timing, power or drop figure moved. The ``record`` group compared
the run's figures with those that run full4 wrote to ``runs/signoff.csv`` and
found them equal. The worst drop at a VDD clock buffer is 1.36% (1.70% at
1.25 times, ``sram_clock_4_buf``).

Only the mutant count moved, because the bench changed. The check caught 30
of 30 mutants of the general draw and 19 of 20 in control logic, against 29
and 18 in run full4. The one survivor is mutant 100 (the renumbering
engine's ``below_floor`` guard held at 1), which cannot change an output
("Sakata-MLE design review", section Surviving mutants).

The abstract changed as intended. It now obstructs M1 to M7 over the outline
and M8 over its straps (63% of the outline), and ``make views-check`` read it
back with no fault. Its M9 straps remain the supply pins.

Not run
-------

``make ci`` was not run in the release clones. A separate clean clone of
commit 17c4e34 ran ``.ci/run`` with an empty ``HOME`` and passed in 12 min
27 s. The SRAM paths are timed on typical-only views, so every
figure through an SRAM stays an estimate.

Release 1.0.1
-------------

A clean-clone ``make signoff`` of commit 23d9333, on another machine with
the same tools (sign-off 1.6d, Verilator 5.046), gave every figure of the
README and 27 passing groups, but the ``coverage`` group failed::

    error run: run test=latency of mle_tb does not pass:
      %Error: tb/mle_ref_pkg.sv:982: Null pointer dereferenced

The same build of 17c4e34 failed the same way there, at line 983. The line is
``if (winner == null || !winner.exhaustion_open)`` in the reference model.
In the line-coverage build the simulator writes it as
``(VlNull{} == winner) | (~ VL_NULL_CHECK(winner, ...)->exhaustion_open)``,
so both sides are evaluated and a header that finds no winner stops the run.
The ordinary bench build keeps the short circuit, which is why ``bench``
passed. (The ``lock`` group failed in that run too, only on a locked file
that the project did not have yet.)

Here, the coverage group of 17c4e34 passed on a clean clone (``signoff run
signoff/mle.toml --only coverage,bench``, run ``coverage_17c4e34``), although
its generated code has the same form at line 983. We did not find why the
two machines differ. The pattern is unsafe either way, so the reference model
and the bench were searched for every handle that can be null and is read in
the same expression that tests it. There were four: the two winner searches,
the exhaustion loop and ``drop_message``. Each now tests the handle in an
``if`` of its own (commit 695c6e2). No other file of ``tb/`` tests a handle
against null.

Release 1.0.1 is commit 695c6e2, tagged ``v1.0.1``. It changes only the
reference model; the RTL, the constraints, the flow and the layout are those
of 1.0. ``make signoff`` on a clean clone of it (run ``release_1_0_1``, the
lock of that day copied in) rebuilt the layout, whose final DEF equals run
release_1_0's apart from its header, and ended in SIGNOFF PASS with the same
29 groups, ``coverage`` and ``bench`` among them, and the same figures::

    PASS  lock, placement, size, structure, design, grid, bench, macros,
          crossings, equiv, coverage, parasitics, electrical, slack, corners,
          lvs, gatesim, rtl, drc, mutants, routing, power, ir, exceptions,
          clocks, constrained, sdc, goals, record
    N/A   frozen, rebuilt, antenna, levels, faults
    figures: ... power_mw=146.52 period_ns=1.067 setup_slack_ns=0.050769
      hold_slack_ns=0.007813 ...
    SIGNOFF PASS mle: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ...
    PASS: every rail and every clock buffer within its limit
    VIEWS CHECK PASS: 0 faults
    SCAN SHIFT PASS
    Elapsed (wall clock) time: 1:33:06
    make signoff exit 0

Every own check passed as in run release_1_0 (clock-drop, ir-maps,
power-report and its spoiled copies, views-check and its spoiled copy,
clock-report with clk insertion 282.6 ps and skew 43.7 ps, and its
untreed layout, scan-shift through all 8 chains and its broken netlists).
