ECO 2: the end of a renumbering pass on the 2.0 layout
======================================================

ECO 2 makes the renumbering engine end its pass as soon as the live count of
its source quarter is zero (design review, E9), in the metal layers of the
2.0 database alone, with spare cells. ``make eco2`` applies
``eco/eco2/rtl.patch`` and ``eco/eco2/tb.patch`` to copies under
``build/eco2``, resynthesizes the patched RTL with 2.0's script, constraints
and thread count (``files.synth`` of level ``mle_eco2``), finds the nets the
ECO connects to in the 2.0 layout netlist (``eco/eco2/find_nets.py``),
rewires spares on the 2.0 final database (``eco/eco2/edit.tcl``), cuts the
2.0 wiring of each net at the pins it lost (``eco/eco2/trim.py``), routes
the new nets and a branch to each gained pin in a scratch database in which
every other net is held as special wiring (``eco/eco2/route.tcl``), splices
that wiring into the edited DEF (``eco/eco2/splice.py``), reads the result
into a database (``eco/eco2/final.tcl``) and runs the flow's final report
and GDS merge. The whole chain takes about 2 minutes after the 2.0 layout.

The plan asked for two gates: the pass state forced to waiting while the
count is zero (review G2), and the engine's request to stage 0 gated by the
same count (review G1). Four layouts were made. Only the state change could
be built from the spares within the clock period, so 2.1 carries G2 alone
and ``eco/eco2/request_gate.patch`` keeps G1 for the next layout from
synthesis.

Nets
----

``find_nets.py`` simulates the 2.0 layout netlist over 8,192 random vectors,
with each quarter count zero on about a third of them, and compares every
net in the engine's cones with the reference functions::

    phase_q[0]: ... D=_066419_ holds the state, driven by _121655_ (AO32x1_ASAP7_75t_R, terms [['A1', 'A2', 'A3'], ['B1', 'B2']])
    phase_q[1]: ... D=_066420_ holds the state, driven by _121656_ (AO32x1_ASAP7_75t_R, ...)
    phase_q[2]: ... D=_066421_ holds the state, driven by _121657_ (AO32x1_ASAP7_75t_R, ...)
    active: 2 nets
      _032967_ (complement) from _088443_/Y (AND5x1_ASAP7_75t_L), 1 loads
      _032968_ from _088444_/Y (INVx1_ASAP7_75t_L), 2 loads
    op_request: 1 nets
      _021175_ from _076514_/Y (AO32x1_ASAP7_75t_R), 5 loads

The phase registers hold the state in true polarity (reset loads 0), so an
AND with the count's test forces ``PHASE_WAIT``. The test itself is one net
in the layout, as G2 requires.

Trials
------

Timing is setup at SS in func mode. The edit scripts of trials 1 to 3 are
not kept; trial 4 is ``eco/eco2/edit.tcl``. The first trial was judged by
``signoff run --only frozen,equiv,slack,...``, the others by OpenSTA on the
flow's own extraction of each layout, which reads 2.0 at +34.2 ps (sign-off
reads +39.1 ps).

.. list-table::
   :header-rows: 1

   * - Trial
     - Gates
     - Setup WNS
     - Cause
   * - 1
     - G1 and G2 in group 04: an AND2 after the request, NAND2 and inverter
       pairs after each phase input gate, all fed by the count's test
     - -166.4 ps, 650 endpoints
     - The request fans out into the whole stage-0 decision and arrived at
       622 ps with 194.7 ps to spare. The count's test arrives at 865 ps,
       so the gated request came at 943 ps.
   * - 2
     - G1 from a copy of the count's test, a mux of the per-quarter zero
       flags (610 ps) by ``quarter_q`` in groups 05 and 04, and G2 as in 1
     - -216.5 ps
     - The OAI22xp33 of group 05 took 190 ps to drive 26 um to group 04, and
       the gated request came at 996 ps, where about 790 ps is needed.
       Even with no wire, three spare gate levels after the flags and the
       AND2 reach about 755 ps.
   * - 3
     - G2 alone, an AND after each phase input gate in groups 18 and 04,
       fed by the count's test
     - -85.1 ps
     - The count's INVx1 now drove 16.3 fF (34 ps to 70 ps, slew 155 ps),
       its AO32x2 load slowed from 80 ps to 117 ps, and that path feeds
       the phase inputs too.
   * - 4 (2.1)
     - G2 alone, the count's test through one BUFx2 (group 05), ANDed into
       one input of each product term of the phase input gates, the input
       with the most slack
     - +34.2 ps, as 2.0
     - The late enable terms keep their arcs. ``phase_q[0]/D`` has +98.3 ps
       (2.0: +119.9 ps).

Trial 4's quick sign-off (``--only frozen,equiv,goals,slack,clocks,
electrical,routing``) passed ``frozen``, ``equiv``, ``electrical``,
``slack``, ``routing`` and ``clocks`` before the whole run on a clean clone.
``goals`` failed there only because the figures of the groups left out, such
as the die area, were not measured.

The edit
--------

The edit uses groups within the spare reach (28 um) of the pass-control
registers' centre (102.39, 33.98) um, which are groups 04, 05, 18 and 19.
Each phase input gate is an AO32, ``(A1 A2 A3) + (B1 B2)``, whose B term
holds the register (enable low) and whose A term loads the next state. The
input of each term with the most setup slack in 2.0, read with 2.0's
parasitics, takes the AND with the count's test::

    active copy: spare_group_05, 11.30 um from the driver of _032968_
    phase_q[0] _121655_/A3 (net6374, 430.5 ps of slack): spare_group_04, 19.83 um from the gate
    phase_q[0] _121655_/B1 (_021068_, 802.2 ps of slack): spare_group_04, 19.83 um from the gate
    phase_q[1] _121656_/A3 (_051213_, 277.6 ps of slack): spare_group_18, 19.96 um from the gate
    phase_q[1] _121656_/B1 (_021069_, 785.4 ps of slack): spare_group_18, 19.96 um from the gate
    phase_q[2] _121657_/A3 (_021080_, 765.2 ps of slack): spare_group_04, 20.08 um from the gate
    phase_q[2] _121657_/B2 (_021070_, 810.4 ps of slack): spare_group_18, 20.60 um from the gate

Each AND is the group's AND2x2 where it is free, otherwise a NAND2 with an
inverter, INVx1 first. Eleven spares are used (``eco/eco2/spares_used.txt``):

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Inputs
     - Output
   * - ``spare_group_05_buf_1``
     - BUFx2
     - ``_032968_``
     - ``eco2_active`` (6 loads)
   * - ``spare_group_04_and2_1``
     - AND2x2
     - ``net6374``, ``eco2_active``
     - ``_121655_/A3``
   * - ``spare_group_04_nand2_1``, ``spare_group_04_inv_2``
     - NAND2xp33, INVx1
     - ``_021068_``, ``eco2_active``
     - ``_121655_/B1``
   * - ``spare_group_18_and2_1``
     - AND2x2
     - ``_051213_``, ``eco2_active``
     - ``_121656_/A3``
   * - ``spare_group_18_nand2_1``, ``spare_group_18_inv_2``
     - NAND2xp33, INVx1
     - ``_021069_``, ``eco2_active``
     - ``_121656_/B1``
   * - ``spare_group_04_nand2_2``, ``spare_group_04_inv_1``
     - NAND2xp33, INVxp33
     - ``_021080_``, ``eco2_active``
     - ``_121657_/A3``
   * - ``spare_group_18_nand2_2``, ``spare_group_18_inv_1``
     - NAND2xp33, INVxp33
     - ``_021070_``, ``eco2_active``
     - ``_121657_/B2``

No cell is added, moved, resized or removed. 21 nets change: eleven new
nets, the count's test and the six nets whose pin moved to a gate (each
gained a spare's input), and the three tie nets whose spare inputs left
them.

Routing
-------

A metal-only fix is costed by the masks it changes, so the ten 2.0 nets
that changed keep their 2.0 wiring, and new wiring is kept to M2 and M3.

* ``trim.py`` cuts each of those nets at the pins it lost: the V1 via onto
  the pin goes, then every piece of the stub on M2 and M3 (wires, patches
  and V2 vias) that no longer joins anything at one of its ends. Nothing on
  M4 and up, and no V3 or higher via, is cut, nor the M3 piece on which such
  a via lands, so a stub that climbed to M4 in 2.0 stays from there up as a
  branch of the net that no longer reaches the pin.
* The router moves the wires of the nets next to those it routes, clock
  trunks among them, and a ``FIXED`` wire does not stop it. ``route.tcl``
  therefore reads the cut DEF into a scratch database and turns every net
  that is not routed here into a special net whose routed shapes become
  special wires. The eleven new nets are routed whole. Each of the seven
  kept nets that gained a pin keeps its cut wiring as special wiring of its
  own, and is routed in the scratch database between the gained pin and the
  nearest of its other pins only, so that the router draws just the branch
  to the new pin. The tie nets, which only lost pins, are held. The top
  signal layer is M3::

    ECO 2: _021068_: spare_group_04_nand2_1/A joined at _076408_/Y, 20.12 um
    ECO 2: _021069_: spare_group_18_nand2_1/A joined at _076409_/Y, 19.84 um
    ECO 2: _021070_: spare_group_18_nand2_2/A joined at _076459_/A, 20.35 um
    ECO 2: _021080_: spare_group_04_nand2_2/A joined at _076449_/B, 19.71 um
    ECO 2: _032968_: spare_group_05_buf_1/A joined at _088444_/Y, 10.44 um
    ECO 2: _051213_: spare_group_18_and2_1/A joined at _106556_/Y, 19.98 um
    ECO 2: net6374: spare_group_04_and2_1/A joined at rebuffer6382/Y, 6.67 um
    ECO 2: 85270 nets held, 18 to route
    Total wire length = 375 um.

* ``splice.py`` puts the new nets' entries of the scratch DEF in place of
  the edited DEF's, after checking their connections are the same, and
  appends each branch to its net's kept wiring, after checking that the
  branch's pins are the gained pin and pins of that net. Every other line of
  the DEF stays as 2.0 wrote it. ``check_antennas`` finds no violation on
  the spliced layout.

The router's last violation count in the scratch database lists M1 shorts
and minimum-area faults on the kept nets' V1 vias over the pins that were
taken off those nets there; every other count is zero. In the spliced
layout those pins are on their nets again, and ``drc`` and ``lvs`` of the
sign-off pass on it (runs/release_2_1.rst).

The first layout of 2.1 routed each of the ten nets again whole: 487 um of
new wiring, with the 2.0 wiring of those nets on M4 to M6 gone, so that ten
layers of the GDS differed from 2.0's (M2 to M6 and V1 to V5). A first cut
that removed only the V1 vias left the M2 stub over the pin, and the router
found no access point for two of the moved pins (``DRT-0073``). With the
stubs cut back on M2 and M3 the layers that differ are M2, M3, V1 and V2
(``make eco2-gds-layers``, runs/release_2_1.rst).

What was not done
-----------------

* G1, the request gate, is not in 2.1. One urgent scan can still take a
  header slot after ``STATUS`` bit 2 falls, when the last live entry of
  quarter q-1 unlinks at the edge at which the scan's wait reaches 1,023.
  ``make eco2-bench-nogate-fails`` shows it on 2.1, and ``make
  eco2-bench-full`` shows the whole case passing with the gate.
* The choice of the gated inputs reads 2.0's slack, not the wiring each
  choice would add.
* Where a cut stub climbed to M4 in 2.0, its M3 landing and the wiring
  above stay on the net as a branch that ends short of the lost pin. It
  adds no load that 2.0 did not have.
