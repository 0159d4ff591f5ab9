Synthesis with the renumbering engine
=====================================

We synthesized the RTL with the renumbering engine once, at the slow corner
with four threads, as ``make synth`` does. The RTL was the engine on top of
the reselection RTL of commit c88fcfe, before the wildcard slot fields got a
second clock gate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL (synth_reselect)
     - Reselecting RTL, commit 854c374 (synth_reselect)
     - With the engine
   * - Cells
     - 74,942
     - 67,903
     - 72,003
   * - Registers
     - 15,830
     - 15,226
     - 15,626
   * - Area with macros (um2)
     - 18,907.9
     - 18,321.5
     - 18,796.7
   * - Worst slack, ideal clocks before repair (ps)
     - -158.8
     - -158.6
     - -277.5
   * - Clock missed by, layout estimate (ps)
     - 91 (``ring_rst_n`` to ``ring_out_valid``)
     - 87 (the same path)
     - 89 (the same path)

The reselecting RTL that the engine was built on (commit c88fcfe) gave 68,179
cells by its own synthesis, so the engine and its pipeline changes cost
3,824 cells.

The worst path was new. It ran from ``s2_set_q`` through the flag array's
in-use lookup and the placement decision into the wildcard list::

    Endpoint u_pipeline.u_wildcard.in_use_q[3]$_DFFE_PP_/D, slack -277.4833
    774.7385 v  _127290_/B -> Y (OR3x2_ASAP7_75t_SL)
    999.2422 ^  _127292_/A -> Y (INVx1_ASAP7_75t_R)    fanout 42
   1186.5996 ^  _127295_/A -> Y (BUFx4_ASAP7_75t_R)    fanout 43

The slot's placement select had come to drive the data pins of every field
of the slot, 160 of them, because only the sequence was to load on a
renumbering and the other fields sat behind the same clock gate with an
enable of their own. The sequence now has a clock gate of its own, and its
value is selected by the operation type, a flop, so the placement decision
again reaches only gate enables and the flags. The 20 worst paths of the
report all ended in the wildcard list. The fix has not been synthesized.

A timing run of OpenSTA on the same netlist, without wires, put the engine's
own worst path (from the way SRAMs through the youngest-way select into the
candidate word) at +151 ps, and the wildcard path above at +33 ps against
+44.6 ps for the tracker's worst path. Placement, the clock tree, routing and
sign-off were not run.
