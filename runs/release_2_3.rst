Release 2.3
===========

Release 2.3 is release 2.2 with a second set of M5 straps in each channel
between two table ways, laid out anew from synthesis, and with ``make
signoff`` running each own check on the sign-off's results in a make call of
its own.

The miss of release 2.2
-----------------------

Run release_2_2 (``runs/release_2_2.rst``) ended the sign-off in SIGNOFF
PASS, and its own checks failed on one clock buffer, ``clkbuf_leaf_3_clk``
(BUFx16f) at (75.8, 86.4) um in the channel between ways 1 and 2: 5.74 mV of
VDD drop plus 5.89 mV of VSS rise, 2.08% at 1.25 times the virus power. The
IR maps, the views read back, the clock report and the scan shift, with
their must-fail copies, did not run in that invocation, because the own
checks ran as one make call without keep-going and stopped at the first
failure.

Run ir22: the 2.2 layout again
------------------------------

On a new machine, ``make gds`` in the working tree at commit 19b9c4e (the
layout of 2.2; later commits before it changed documents only) and
``signoff run signoff/mle.toml --only power,ir`` with its own output folder
gave the figures of release_2_2 again: 84.493 mW, and ``make clock-drop`` on
its voltage files::

    780 clock buffers on 782 clock nets, limit 1.6% = 11.20 mV of VDD drop plus VSS rise
    clkbuf_leaf_3_clk      75.82    86.40     5.74     5.89   1.66
    clkbuf_5_10__f_clk     70.79    55.35     4.51     4.98   1.36
    clkbuf_leaf_5_clk     184.36    35.91     4.56     4.57   1.30
    FAIL: 1 clock buffers above 1.6%

The new ``make own-checks`` (commit e0ad4fa), run on that output with
``SIGNOFF_OUT`` pointing at it and ``OWN_CHECKS`` cut to the four checks
that need only the sign-off's outputs, ran all four and failed at the end::

    FAIL clock-drop
    PASS ir-maps
    FAIL power-report
    PASS power-report-fails

Cause
-----

The region of 5 x 5 um around the buffer draws 0.072 mW, the buffer itself
0.039 mW. The channel between ways 1 and 2 draws 0.53 mW over its 8.8 x 84 um,
a third of the die's average density, so the load is not the cause. Its
rows, from x 70.686 to 77.382 um, are fed only by the core grid's M5 straps,
at 72.48 and 75.168 um for VDD, since each way's own grid stops at its halo.
The rails from 75.168 um to the row end, 2.2 um, are fed from that one strap,
and the buffer sits on them at 75.816 to 77.004 um. The next four buffers of
the way field were in the same channel.

Trials on the 2.2 database
--------------------------

OpenROAD's grid analysis on the sign-off's database of run ir22, with its
instance powers and feed points and the grid regenerated from a copy of
``flow/pdn.tcl``, gave the run's figures again (1.66% at
``clkbuf_leaf_3_clk``). Each trial took under a minute for both rails. The
trial scripts are not kept; the figures are estimates.

.. list-table:: VDD drop plus VSS rise at the virus power
   :header-rows: 1

   * - Grid
     - ``clkbuf_leaf_3_clk``
     - Worst of the die
   * - 2.2, regenerated
     - 1.66%
     - 1.66%
   * - second M5 set in each way channel, 2 um off the ways' pin edges
     - 1.10%
     - 1.30% (``clkbuf_leaf_5_clk``, register-file field)
   * - the same with a second M7 set in each way channel
     - 1.08%
     - 1.30%

The second M5 set went into ``flow/pdn.tcl`` (commit 9f98763); the M7 set
gained nothing and was left out.

Run release_2_3
---------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 9f98763
into an empty build folder, with the lock linked beside the clone, in
38 min 43 s. Global routing ended with 330 tracks of overflow on 329 gcell
edges (287 of the 330 on M6), the total of 2.2, and detailed routing with 0
violations. Every own
check of the layout passed: floorplan and scan check ``clean``, feed points
match the final DEF (and the copy without one fails), SLVT 4.6% of 71,054
synthesized cells and 5.9% of 80,185 placed, equivalence of the placed
netlist, views, spares (and the spoiled copy fails). The sign-off::

    SIGNOFF PASS mle: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=71054 power_mw=84.666 setup_slack_ns=0.033906 hold_slack_ns=0.011209
             wire_length_um=8.0341e+05 cell_area_um2=12363 bench_cycles=4197 bench_header_latency_cycles=8

``--record`` wrote its 20 figures to ``runs/signoff.csv``. Notes of the
sign-off that bound its figures: the SRAM paths and powers are estimates
(typical views, fixed powers); ``rtl`` rests one of 49,390 compare points,
``u_pipeline.s2_set_q[1]``, on 20,000 random cycles rather than a proof; the
DRC deck ran on 76 of the die's 378 windows.

Coverage 100% of 1,350 lines and 99.81% of branches (520 of 521; not
``rtl/mle_renumber.sv:289``). Mutants 30 of 30, and 19 of 20 in control
logic (survivor 100, ``below_floor`` stuck at 1).

The own checks on the sign-off's results, from ``build/mle/own/results.txt``
of the same invocation::

    PASS clock-drop
    PASS ir-maps
    PASS power-report
    PASS power-report-fails
    PASS views-check
    PASS views-check-fails
    PASS clock-report
    PASS clock-report-fails
    PASS scan-shift
    PASS scan-shift-fails

Their main figures:

* Power report: 84.67 mW in the window, 121.0 mA per rail, 151.2 mA at
  1.25 times. VDD 7.94 mV (1.13%), 9.93 mV (1.42%) at 1.25 times; VSS
  7.73 mV (1.10%), 9.67 mV (1.38%) at 1.25 times, both at (86.77, 67.82) um
  over way 2.
* Clock drop: 777 clock buffers, none over 2%. Worst ``sram_clock_7_buf``
  at (199.21, 99.90) um, 4.62 mV plus 5.03 mV, 1.38%, 1.72% at 1.25 times.
  The worst of the way channels is 1.08% at the virus power.
* Clock report: ``clk`` 15,569 pins, insertion 271.8 to 313.7 ps (mean
  291.6, skew 41.9); SRAM clock pins mean 242.6 ps; port registers skew
  29.5 ps; ``ring_clk`` 194 pins, skew 7.3 ps.
* Views read back: 0 faults; the spoiled copy fails on all three faults.
* Scan shift: every chain of the final netlist, 7 chains of 2,223 or 2,224
  flops on ``clk`` and 188 on ``ring_clk``, 0 mismatches; the broken
  netlists fail.

``make figures`` in the same clone drew ``doc/figures/layout.png``,
``spares.png``, ``ir_VDD.png``, ``ir_VSS.png`` and ``congestion.png`` (321
overflowing routing cells on the map).

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - 2.2 (release_2_2)
     - 2.3 (release_2_3)
   * - Virus power
     - 84.5 mW
     - 84.7 mW
   * - Worst rail at 1.25 times
     - 1.42%
     - 1.42%
   * - Worst clock buffer, summed, at 1.25 times
     - 2.08% (``clkbuf_leaf_3_clk``)
     - 1.72% (``sram_clock_7_buf``)
   * - Clock buffers over 2%
     - 1
     - 0
   * - Setup, hold
     - +36.0 ps, +11.1 ps
     - +33.9 ps, +11.2 ps
   * - Wire length
     - 802,943 um
     - 803,406 um

SRAMs at their views' power plus the estimates
----------------------------------------------

The same grid analysis on the 2.3 database, with each way at 7.8 mW and
each register file at 8.19 mW (the estimates plus what the platform's
Liberty views give, as 2.1 was judged) and the run's other instance powers,
gives 1.98% at the worst clock buffer (``sram_clock_7_buf``), 2.48% at 1.25
times, with 51 buffers over 2%. With the run's own powers the same script
gives the run's 1.38% again.

Release run
-----------

After the documents and records above were committed (commit 5aeb585),
``make signoff SIGNOFF_FLAGS=--release`` in the same clone, pulled to that
commit, took the layout as built (every stage's inputs unchanged) and ran
the sign-off with the release bars and the own checks again, in 50 min
0 s::

    SIGNOFF PASS mle: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` passed 22 of 22 items against the committed ``runs/signoff.csv``,
with the figures of run release_2_3, and ``build/mle/own/results.txt`` gave
PASS for each of the ten own checks.
