Release 2.1
===========

Release 2.1 is release 2.0 with ECO 2 (``runs/eco2.rst``), made in the metal
layers alone: the renumbering engine ends its pass when the quarter it
empties has no live entry left.

The run
-------

Run ``release_2_1`` is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh
clone of main at commit c270457 into an empty build folder, with the lock
folder linked beside the clone. It built 2.0 from synthesis, applied ECO 2,
ran the own checks of the ECO layout, wrote the views, ran the sign-off and
then the own checks on its outputs, in one invocation of 46 min 58 s. The
record it wrote changed two figures of ``runs/signoff.csv`` against the
record of the first layout of 2.1 (below): setup slack 0.03908 to 0.039355
ns and wire length 800,642 to 800,660 um.

An earlier layout of 2.1 routed each changed net again whole, on commits
that are not kept in this history. It passed the same sign-off (29 groups)
and release run (30 groups), with ten GDS layers changed; its figures are
the rows ``eco2_whole_reroute`` of ``runs/runs.csv`` and the right-hand
columns of the masks table below. ``runs/eco2.rst`` gives why it was
replaced.

Sign-off
--------

The sign-off of level ``mle_eco2`` on the ECO layout, with ``--record``
(its last group ended 1,508 s after the start)::

    PASS  lock, placement, size, design, structure, grid, bench, macros,
          crossings, frozen, equiv, coverage, corners, lvs, electrical,
          parasitics, slack, rtl, gatesim, drc, routing, mutants, power, ir,
          exceptions, constrained, clocks, sdc, goals
    N/A   antenna, rebuilt, levels, faults,
          record (20 figures were written to runs/signoff.csv, not compared)
    SIGNOFF PASS mle_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` found 0 changes in each of ``base_layers``, ``ports``, ``pins``,
``pin_order``, ``outline`` and ``clock_tree`` against the 2.0 final DEF, and
``goals`` gave cells added, removed, resized and moved as 0 and
``nets_rerouted = 21``. ``equiv`` proved 311 outputs and 15,712 register next
states of the ECO layout equal to the patched RTL's synthesis, which has
71,037 cells against 2.0's 70,892. The bench's twelve runs include
``test=latency +then=renumber_end +part=move``. Coverage is 100% of 1,345
lines and 99.81% of branches (517 of 518): the one branch not reached is the
end of a pass with nothing kept (``mle_renumber.sv:289``, the ``PHASE_WAIT``
arm), which 2.0 reached only through the empty pass after the last move that
ECO 2 removes. The mutants caught 30 of 30 and 19 of 20 in control logic
(survivor 100, ``below_floor`` stuck at 1, as in 2.0). The ``--seed 2`` draw on the same patched RTL
(``signoff run signoff/mle_eco2.toml --only mutants --seed 2 --out
build/signoff/mutants_seed2_eco2``, in the same clone) caught 30 of 30 (one
more proved equivalent) and 19 of 20 in control logic (survivor 108, the idle
term of the register access pick-up, as in 2.0).

Release run
-----------

``signoff run signoff/mle_eco2.toml --release --out
build/signoff/mle_eco2_release`` ran in the same clone on the same layout,
with the figures that the record run had just written, and took 24 min 3 s::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mle_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff/pending`` is empty, so nothing was open. Two earlier starts of
this release run were stopped by the machine running out of memory, each
time while a second sign-off ran beside it (the quick check of the cut
layout, then ``make release-1.1``); neither reached a verdict.

The ECO layout
--------------

The own checks of the ECO layout, in the same invocation:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make eco2-check-floorplan``
     - clean, seven ``clk`` chains of 2,222 flops and 188 on ``ring_clk``
   * - ``make eco2-check-bumps``
     - the feed points equal 2.0's
   * - ``make eco2-slvt``
     - 3.7% of 83,725 cells (4.5% of 71,037 in the patched synthesis)
   * - ``make eco2-spares``, ``eco2-spares-fails``
     - SPARES PASS with the 11 listed spares used; both spoiled copies fail.
       The unused spares now reach every logic cell within 39.53 um
       (buffer), 38.91 um (NAND2), 38.72 um (inverter) and 38.64 um (AND2),
       the cells near groups 04 and 05 being the farthest, and within 30 um
       for every other function
   * - ``make eco2-clock-routes``, ``eco2-clock-routes-fails``
     - 775 clock nets identical in pins and routing; the copy with one wire
       of ``clknet_0__016814_`` moved by a track fails
   * - ``make eco2-clock-report``
     - sinks, mean insertion and skew of every group equal 2.0's
       (``clk`` 292.4 ps and 60.4 ps, earliest sink 272.4 ps and latest
       332.8 ps as in 2.0); the copy with a changed skew fails
   * - ``make eco2-scan-shift``
     - every chain traced and flushed (FLUSH PASS, SCAN SHIFT PASS); the
       three spoiled netlists fail
   * - ``make eco2-gds-layers``
     - 4 of 43 layers differ: M2, V1, V2 and M3 (below)

Masks
'''''

``make eco2-gds-layers`` compares the two GDS files layer by layer (XOR of
the flattened top cell). The right-hand columns are the earlier layout of
2.1, which routed each changed net again whole::

    layer                 GDS      XOR um2  polygons    whole reroute: XOR um2  polygons
    M2                   20/0       2.0895       153                   2.8446       239
    V1                   21/0       0.0175        54                   0.0211        65
    V2                   25/0       0.0855       264                   0.1409       435
    M3                   30/0       4.8256       132                   6.0669       228
    V3                   35/0            -         -                   0.0138        32
    M4                   40/0            -         -                   0.8494        22
    V4                   45/0            -         -                   0.0092        16
    M5                   50/0            -         -                   1.1848        12
    V5                   55/0            -         -                   0.0061         8
    M6                   60/0            -         -                   0.3116         4

The new wiring lies on M2 and M3 with V1 and V2, and the stubs cut from
the kept nets lie on the same layers, so the fix changes four masks.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (run release_2_0)
     - 2.1 (run release_2_1)
   * - Setup, func, SS / TT / FF
     - +39.1 / +143.9 / +193.9 ps
     - +39.4 / +143.3 / +193.9 ps
   * - Hold, func, FF / TT / SS
     - +9.8 / +18.0 / +18.7 ps
     - +9.8 / +18.0 / +18.7 ps
   * - Shift, setup SS / hold FF
     - +697.0 / +9.8 ps
     - +697.0 / +9.8 ps
   * - Paths through the 11 used spares, setup SS / hold FF (``make eco2-spare-paths``)
     - none
     - +98.3 ps / +118.1 ps, all into ``phase_q``
   * - Power in the virus window
     - 146.76 mW
     - 146.76 mW
   * - Drop at the virus power and at 1.25 times, VDD / VSS
     - 2.12%, 2.65% / 2.07%, 2.59%
     - 2.12%, 2.65% / 2.07%, 2.59%
   * - Worst clock buffer at 1.25 times
     - 1.87% (``sram_clock_11_buf``, VSS)
     - 1.87% (``sram_clock_11_buf``, VSS); VDD 1.77% (``sram_clock_10_buf``)
   * - ``clk`` insertion, skew (``make clock-report``)
     - 292.4 ps, 60.4 ps
     - 292.4 ps, 60.4 ps
   * - Cells, final; cell area
     - 83,725; 12,305 um2
     - 83,725; 12,305 um2
   * - Wire length, vias
     - 800,286 um, 1,008,730
     - 800,660 um, 1,009,000
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 99.81%

The worst setup path of 2.1 is 2.0's, a header port path (``hdr_data[157]``)
into the header skid buffer, at +39.4 ps against 2.0's +39.1 ps; the 0.3 ps
was not traced. TT setup reads 0.6 ps less than 2.0's, on a path that was
not traced either. ``make eco2-spare-paths`` reads the worst path through
each used spare on the ECO layout, with the sign-off's extraction of each
corner (one corner a session, func mode), and every one ends at a
``phase_q`` input. The worst setup through the spares is +98.3 ps at SS
(through ``spare_group_05_buf_1`` and ``spare_group_18_inv_1`` and
``spare_group_18_nand2_2`` into ``phase_q[2]``), and the worst hold +118.1 ps
at FF (through ``spare_group_04_nand2_1`` and ``spare_group_04_inv_2`` into
``phase_q[0]``). The first layout of 2.1 read +95.9 ps and +117.8 ps there.
The wire length grew by 374 um, the 375 um of new wiring less the cut stubs.

The own checks on the sign-off's outputs (``make eco2-own-checks``) passed:
the drop at every clock buffer (within 1.6% at the virus power), the IR maps
of both rails (VDD worst 14.84 mV, VSS 14.48 mV), the power report at 1.25
times with its three spoiled copies failing, the views of 2.1 read back
(VIEWS CHECK PASS, 0 faults) with the spoiled views failing, and the spare
paths above.

Rebuild by make release-2.1
---------------------------

``make release-2.1`` builds 3edd32c (tag v2.1) in a clone under ``build/``,
as ``make release-1.1`` does, so that 2.1 stays buildable once main moves
to 3.0. Run ``release_2_1_rebuild`` (42 min 39 s)::

    RELEASE CHECK PASS: 3edd32c against v2.1 (3edd32c): no path changed
    FAIL  lock         1 of 2 items passed, 0 s
            fail files: 1 of 54 locked files are missing or changed: signoff/mle_1ghz.limits.toml
    PASS  frozen       6 of 6 items passed, 224 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL mle_eco2 (not signed off): 29 passed; failed: lock; not applicable: antenna, rebuilt, levels, faults

Only ``lock`` fails, because the limits of ``mle_1ghz`` joined the lock after
2.1. The figures equal run ``release_2_1``'s (setup +39.4 ps at SS, hold
+9.8 ps at FF, 146.76 mW, drop 2.12%, wire 800,660 um, 21 nets rerouted, no
cell added), and every own check of the ECO layout and of the sign-off's
outputs passed, the spare paths at +98.3 ps among them.
