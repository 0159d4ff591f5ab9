Whole sign-off of the changed RTL
=================================

Run full4 took every sign-off group, in both modes, on the routed layout of
commit 4150304: the RTL with reselection, sequence renumbering and
synchronous reset assertion (specification sections Reselection, Sequence
renumbering, and Clocks, modes and resets), laid out by the flow of that
commit from an empty build folder. It ran for about 70 minutes on six cores,
with ``--record``, and ended::

    PASS  lock, placement, size, design, structure, grid, crossings, lvs,
          equiv, coverage, bench, macros, electrical, parasitics, slack,
          corners, rtl, routing, gatesim, power, ir, drc, exceptions,
          constrained, clocks, sdc, mutants, goals
    N/A   frozen, antenna, rebuilt, levels, faults, record
    figures: bench_header_rate_pct=100 bench_completion_rate_pct=100
      bench_header_latency_cycles=8 bench_exhaustion_header_rate_pct=130.3
      synth_cells=69864 die_area_um2=36455 core_area_um2=34729
      cell_area_um2=12130 power_mw=146.52 period_ns=1.067
      setup_slack_ns=0.050769 hold_slack_ns=0.007813
    SIGNOFF PASS mle: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

An earlier attempt on the same layout (run full3, commit 8391056) was
stopped after ``rtl`` and ``mutants`` failed to read the RTL, because the
design description did not yet list the renumbering unit (``unknown module
'mle_renumber'``). Commit 4150304 adds it and changes nothing else.

Timing
------

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func SS
     - +50.8
     - +31.3
   * - func TT
     - +148.3
     - +21.3
   * - func FF
     - +196.9
     - +7.8
   * - shift SS
     - +672.1
     - +31.3
   * - shift TT
     - +788.2
     - +21.3
   * - shift FF
     - +850.5
     - +7.8

The worst setup path now starts at a header port (``hdr_data[18]`` into the
header skid buffer), and the stage-6 read path that missed in runs s1 and s2
is off the list. Clock insertion is 280 ps with 42.5 ps of skew.

Drop and power
--------------

Power in the virus window (2,186.5 to 2,596.3 ns of the virus run) is
146.5 mW, of which 113.1 mW are the SRAMs (50 mW at the specification's fixed
estimate plus 63.1 mW from their Liberty views, which the sign-off adds; see
"Sakata-MLE power grid"). The static drop is 2.18% on VDD and 2.04% on VSS
against 2.4%, with the feed points that ``make check-bumps`` found equal to
the final die's. The project's own check on the same voltages::

    810 clock buffers on 812 clock nets, limit 1.6% = 11.20 mV per rail
    clkbuf_leaf_7_clk      199.48    36.18     5.50    10.23   1.46
    FIGURE clock_buffer_ir_drop_pct 1.461
    PASS: every clock buffer within 1.6%

``make power-report`` on the run gives 2.72% (VDD) and 2.55% (VSS) at 1.25
times the virus power, against 3%, and 1.83% at the worst clock buffer
against 2%.

Other figures
-------------

* Mutants 29 of 30 caught, and 18 of 20 in control logic. The survivors are
  a fresh-clear term in ``mle_slot_flags`` that the bench never makes
  matter, the renumbering engine's ``below_floor`` guard stuck at 1, and a
  reset term of the update request in ``mle_regs``.
* Line coverage 99.85% and branch coverage 99.41%.
* The ``rtl`` check proved 49,206 of 49,208 compare points and rests two
  (``u_pipeline.s2_set_q[1]`` and ``[3]``) on 20,000 random cycles.
* DRC: 0 violations in 258 rules, run on 76 of the die's 378 windows.
* SLVT: 4,427 of 82,169 cells of the final netlist (5.4%), by
  ``scripts/slvt_share.py`` on the netlist of ``make views``.
* Scan: 8 chains, 7 of 2,200 to 2,205 flops on ``clk`` and one of 186 on
  ``ring_clk``.
* ``make views-check`` read every view back in its own session with no
  error (336 warnings of kit masters without Liberty among the kit's own cells, 130
  unannotated SPEF drivers that have no load, and 2,720 endpoints that the
  shift SDC leaves unconstrained, all as warnings).

Commit bc5f5b5 makes the port-buffer step connect the supplies of the
buffers it adds at placement, which the placed checks of continuous
integration had found unconnected (later stages connected them). The flow of
that commit rebuilt the layout from the floorplan into a final DEF equal to
this run's line for line apart from its header.

``make scan-shift`` and ``make clock-report`` were run afterwards on the
same final DEF (rebuilt equal, as above)::

    traced 15616 scan flops in 11 s
    flops and latches without scan: 10 DFFHQNx1, 1 DFFHQNx3
    SCAN SHIFT PASS
    FIGURE clk_insertion_mean_ps 282.6
    FIGURE clk_skew_ps 43.7
    FIGURE clk_sram_insertion_mean_ps 235.0
    FIGURE port_register_skew_ps 28.9

The eleven flops without scan are the reset synchronizers' stages and copies.
The SRAM clock pins arrive 47.6 ps before the registers' mean, against the
plan's 50 ps (design review R16).

Release bars
------------

``signoff run signoff/mle.toml --release`` on the same final DEF at commit
2ca934a (run ``release``, eight cores, about 65 minutes) ended::

    SIGNOFF PASS mle: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the same figures, and its ``record`` check found them equal to those
that run full4 wrote to ``runs/signoff.csv``.
