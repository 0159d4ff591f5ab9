Release 2.1
===========

Release 2.1 is release 2.0 with ECO 2 (``runs/eco2.rst``), made in the metal
layers alone: the renumbering engine ends its pass when the quarter it
empties has no live entry left.

The run
-------

Run ``release_2_1`` is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh
clone of main into an empty build folder. Its first invocations stopped at
the GDS layer comparison, whose 2.0 GDS was not a prerequisite, and at the
clock report comparison on a difference of 0.1 ps in the earliest ``clk``
sink (see Clocks); both were fixed, and the CI dry run then failed the
sign-off's design check on a thirteenth bench run, so the new case was
chained after ``test=latency``. Each later invocation in the same clone
reused the stages whose inputs had not changed, by their content stamps.
The commits of these invocations are not kept in this history.

Sign-off
--------

The sign-off of level ``mle_eco2`` on the ECO layout, with ``--record``,
took 61 min 41 s::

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
(survivor 100, as in 2.0), and the ``--seed 2`` draw on the same patched RTL
30 of 30 and 19 of 20 (survivor 108, as in 2.0).


Release run
-----------

``signoff run signoff/mle_eco2.toml --release --out
build/signoff/mle_eco2_release`` ran in the same clone on the same layout,
with the figures that the record run had just written, and took 53 min
17 s::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mle_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff/pending`` is empty, so nothing was open.

The ECO layout
--------------

The own checks of the ECO layout, in the same clone:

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
     - SPARES PASS with the 11 listed spares used; both spoiled copies fail
   * - ``make eco2-clock-routes``, ``eco2-clock-routes-fails``
     - 775 clock nets identical in pins and routing; the copy with one wire
       of ``clknet_0__016814_`` moved by a track fails
   * - ``make eco2-clock-report``
     - sinks, mean insertion and skew of every group equal 2.0's
       (``clk`` 292.4 ps and 60.4 ps); the copy with a changed skew fails
   * - ``make eco2-scan-shift``
     - every chain traced and flushed (FLUSH PASS, SCAN SHIFT PASS); the
       three spoiled netlists fail
   * - ``make eco2-gds-layers``
     - 10 of 43 layers differ (below)

Clocks
''''''

Every clock net keeps its pins and routing, but the earliest ``clk`` sink
arrives 0.1 ps sooner (272.4 to 272.3 ps) in the flow's extraction of the
ECO layout. An unchanged clock net's extraction also sees its neighbours,
and the wiring that the rerouted nets had in 2.0 is gone. The comparison
therefore holds sinks, mean insertion and skew to equality and lists the
earliest and latest arrivals.

Masks
'''''

``make eco2-gds-layers`` compares the two GDS files layer by layer (XOR of
the flattened top cell)::

    layer                 GDS      XOR um2  polygons
    M2                   20/0       2.8446       239
    V1                   21/0       0.0211        65
    V2                   25/0       0.1409       435
    M3                   30/0       6.0669       228
    V3                   35/0       0.0138        32
    M4                   40/0       0.8494        22
    V4                   45/0       0.0092        16
    M5                   50/0       1.1848        12
    V5                   55/0       0.0061         8
    M6                   60/0       0.3116         4

The new wiring lies on M2 and M3 with V1 and V2, since the changed nets were
routed with M3 as the top layer. M4 to M6 and V3 to V5 differ only where the
2.0 wiring of the ten 2.0 nets that lost or gained a pin was removed,
because each was routed again whole. Trimming only the stub to the moved pin would
have left those layers as they were, so the ECO costs ten masks where four
would do. That was not tried.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (run release_2_0)
     - 2.1 (run release_2_1)
   * - Setup, func, SS / TT / FF
     - +39.1 / +143.9 / +193.9 ps
     - +39.1 / +143.3 / +193.9 ps
   * - Hold, func, FF / TT / SS
     - +9.8 / +18.0 / +18.7 ps
     - +9.8 / +18.0 / +18.7 ps
   * - Shift, setup SS / hold FF
     - +697.0 / +9.8 ps
     - +697.0 / +9.8 ps
   * - Paths through the 11 used spares, setup SS / hold FF
     - none
     - +95.9 ps / +117.8 ps, both into ``phase_q``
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
     - 292.4 ps, 60.4 ps (earliest sink 272.3 ps against 272.4 ps)
   * - Cells, final; cell area
     - 83,725; 12,305 um2
     - 83,725; 12,305 um2
   * - Wire length, vias
     - 800,286 um, 1,008,730
     - 800,642 um, 1,009,052
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 99.81%

The worst setup path of 2.1 is 2.0's, a header port path into the header
skid buffer at +39.1 ps. The paths through the new gates end at the
``phase_q`` inputs, whose worst setup through the spares is +95.9 ps (through
``spare_group_05_buf_1`` and ``spare_group_18_nand2_2`` into ``phase_q[2]``)
and whose worst hold through them is +117.8 ps at FF (through
``spare_group_04_nand2_1`` into ``phase_q[0]``), read by OpenSTA on the
sign-off's layout and parasitics. TT setup lost 0.6 ps on a path near the
rerouted nets. The wire length grew by 356 um, the ECO's 487 um of new
wiring less the 2.0 wiring of the rerouted nets.

The own checks on the sign-off's outputs (``make eco2-own-checks``) passed:
the drop at every clock buffer (within 1.6% at the virus power), the IR maps
of both rails (VDD worst 14.84 mV, VSS 14.48 mV), the power report at 1.25
times with its three spoiled copies failing, and the views of 2.1 read back
(VIEWS CHECK PASS, 0 faults) with the spoiled views failing.

