ECO 1: RENUMBER_SLOTS on the 1.0 layout
=======================================

ECO 1 adds the ``RENUMBER_SLOTS`` counter (address 0x1C) to release 1.0
without a new layout. ``make eco1`` applies ``eco/eco1/rtl.patch`` and
``eco/eco1/tb.patch`` to copies under ``build/eco1``, resynthesizes the
patched RTL with 1.0's script, constraints and thread count, computes the
patch against 1.0's synthesized netlist with ``scripts/eco_cones.py``, and
edits the 1.0 final database in the flow variant ``eco1`` with
``eco/eco1/edit.tcl`` and ``eco/eco1/route.tcl``, followed by the flow's
final report and GDS merge. Run ``eco1`` is that target in the checkout of
run release_1_0_1, whose 1.0 database equals run release_1_0's. At commit
b52a3bf it took 2 min 33 s on six threads, of which synthesis took about 50 s
and the patch about 35 s. Commit f0a87b7 escapes the brackets of the new
names (see below), and ``make eco1`` there redid the edit and the steps
after it in 1 min 30 s.

The patch
---------

The patched RTL synthesizes to 70,906 cells and 15,723 registers, against
69,878 and 15,689 for 1.0. Compared register by register with 1.0's
synthesized netlist, 34 registers are new (the stage-0 flag
``count_renumber_slot``, the counter's increment flop and its 32 bits) and
33 have a new next state (``answer_data_q[31:0]`` and ``answer_status_q[1]``,
whose answer now covers 0x1C)::

    1.0 synthesized netlist: 69878 cells, 15689 registers
    1.0 layout netlist: 82183 cells
    new netlist: 70906 cells, 15723 registers
    registers added 34, changed 33; new gates 118 and 102 select cells; rewired pins 33
    select groups: [(['_034696_', '_035401_', '_025779_'], 33)]
      (a full copy of the changed cones needs 361 gates)

Synthesis rebuilt the whole read select around the new counter, so a copy of
the 33 changed cones would have needed 361 gates. Each answer register
instead keeps its 1.0 input behind a two-way select, which takes the new
value only while the access decodes address 0x1C. The select is the AND of
three nets of the new netlist (decode state, address decode, write), and the
data are the counter bits and the write flag. The copied gates are the
stage-0 flag's cone, the counter's increment and clear, and the select's and
data's cones, cut wherever the 1.0 layout already has the same net.

The edit
--------

``eco/eco1/edit.tcl`` reports::

    cells added: 254 (34 registers)
    register inputs rewired: 33
    cells removed: 0
    fill cells taken out: 103275
    scan: 34 registers inserted ahead of u_pipeline.spare_data_q\[144\]$_DFFE_PP_
    estimate before repair: setup -90.2 ps, hold 12.9 ps
    estimate after repair: setup 28.3 ps, hold 12.9 ps
    cells added after repair: 261
    nets to route: 369

No gate was removed, because the select keeps every 1.0 input cone in use.
The new flops are scan flops (SDFH) on ``scan_en``, inserted as one run into
the chain of the nearest 1.0 scan flop, and each sits on the clk leaf that
drives the nearest 1.0 flop clocked straight from clk (seven leaves,
``clknet_leaf_81`` to ``clknet_leaf_107``). Every 1.0 cell was locked during
legalization, which moved the new cells by 9.1 um at most. Repair could size
and buffer only the new cells and nets. Design repair inserted 3 buffers and
resized 1 cell, and timing repair removed 10 of the copied buffers, inserted
14 and resized 139 new cells, 7 cells more in all. The estimate on placement
parasitics went from -90.2 ps to +28.3 ps. Detailed routing of the 369 touched nets ended with no violation,
and no antenna violation was found, so no repair pass was needed.

Two faults were found and mended on the way, both in the patch script, and
both by sign-off's ``equiv`` check on the ECO layout of a development run:

* 1.0's timing repair kept instance and net names but moved loads behind
  inverter pairs, so ``_017330_``, the inverted core reset in the
  synthesized netlist, is the reset itself in the layout. Pairing by name
  with the synthesized netlist therefore gave wrong polarities. The patch
  now pairs against the layout's own netlist.
* A complement partner needs an inverter. The partners were cached as one
  shared record, and the step that adds the inverter cleared its flag, so a
  second use of the same partner took the net without it. The stage-0 flag
  read ``result_slot_ok_q`` through a hold buffer where its complement was
  needed. A miter of the two cones, run by hand, found the case.

The script also takes a pair only with equal shape (the same cell functions
on the same inputs) or agreement on every assignment of up to 15 inputs,
because random vectors had paired nets that differ only when a 10-bit wait
count is full and all else is 0.

A third fault showed only in the sign-off of the ECO layout. The new flops
had been created as ``renumber_slots_q[30]``, with bare brackets, where the
database keeps every name read from Verilog as ``renumber_slots_q\[30\]``,
so the ``power`` and ``ir`` groups could not fit the extracted parasitics to
the layout. ``edit.tcl`` now escapes the brackets of every name it creates.

Sign-off of the ECO layout
--------------------------

Run ``eco1_record`` is ``signoff run signoff/mle_eco1.toml --record`` on the
layout of commit f0a87b7, in the checkout of run release_1_0_1. It took
51 min 44 s and ended in SIGNOFF PASS with 29 groups passed, both modes, and
wrote the configuration's figures to ``runs/signoff.csv``::

    PASS  lock, placement, size, grid, structure, design, bench, macros,
          crossings, equiv, parasitics, electrical, slack, corners, frozen,
          coverage, mutants, gatesim, lvs, rtl, routing, drc, power, ir,
          exceptions, clocks, constrained, sdc, goals
    N/A   rebuilt, antenna, levels, faults, record (figures written)
    SIGNOFF PASS mle_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``frozen`` group found no change to ports, pins, pin order, outline or
placement of any 1.0 cell, and 34 changes to the clock tree, all of them the
new flops that its ``except`` list names. The goals read::

    pass cells_added: 261 (at most 400)
    pass cells_moved: 0 (at most 0)
    note: nets_rerouted = 467, with no bound
    figures: cells_added=261 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=467

``nets_rerouted`` (467) counts every net whose wires differ from 1.0's,
which is more than the 369 nets that the edit released, because the router
also moved wires of neighbouring nets to make room.

.. list-table:: Before and after the ECO (runs release_1_0_1 and eco1_record)
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Setup slack, func, SS
     - +50.8 ps
     - +50.7 ps
   * - Hold slack, func, FF / TT / SS
     - +7.8 / +21.3 / +31.3 ps
     - +8.4 / +20.5 / +30.4 ps
   * - Setup and hold slack, shift
     - +672.1 ps, +7.8 ps
     - +670.9 ps, +8.4 ps
   * - Power in the virus window
     - 146.52 mW
     - 146.57 mW
   * - Worst static drop (``ir``, at the virus power)
     - 2.177%
     - 2.177%
   * - Synthesized cells, final cells
     - 69,864, 82,169
     - 70,892, 82,430
   * - Cell area
     - 12,130 um2
     - 12,162 um2
   * - Line and branch coverage
     - 99.85%, 99.61%
     - 99.85%, 99.81%
   * - Mutants caught, all and control logic
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

Own checks on the ECO layout
----------------------------

``make views eco1-check-floorplan eco1-check-bumps eco1-slvt`` and
``make eco1-own-checks``, in the same checkout, on the outputs of run
eco1_record:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0 (run release_1_0_1)
     - 1.1
   * - Floorplan and scan targets (``scripts/check_floorplan.tcl``)
     - clean
     - clean; chain 1 has 2,239 flops, 34 more than 1.0's
   * - Feed points of the grid
     - equal to the committed ones
     - equal to 1.0's
   * - SLVT share of the final netlist
     - 5.4% of 82,169
     - 5.4% of 82,430
   * - Drop per rail, at the virus power and at 1.25 times
     - VDD 2.18%, 2.72%; VSS 2.04%, 2.55%
     - VDD 2.18%, 2.72%; VSS 2.04%, 2.55%
   * - Worst drop at a clock buffer, at the virus power and at 1.25 times
     - VSS 1.46%, 1.83% (``clkbuf_leaf_7_clk``); VDD 1.36%, 1.70%
       (``sram_clock_4_buf``)
     - the same, at the same buffers
   * - Clock tree of clk: sinks, insertion mean, skew
     - 15,435, 282.6 ps, 43.7 ps
     - 15,469, 282.9 ps, 43.7 ps
   * - Views read back
     - VIEWS CHECK PASS
     - VIEWS CHECK PASS
   * - Scan shift through every chain
     - SCAN SHIFT PASS
     - SCAN SHIFT PASS

The spoiled copies of ``power-report``, ``views-check``, ``clock-report`` and
``scan-shift`` failed as they must on the ECO's outputs too. The IR maps of
both rails are in ``build/eco1/ir``; they look as 1.0's do, since the worst
drops did not move.
