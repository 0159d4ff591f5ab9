First whole sign-off run
========================

Run full2 took every sign-off group, in both modes, on the routed layout of
final_kit_bypass (the flow at commit 2b62596, RTL frozen at 1e8f808). It
started at 09:16 and ended after about an hour on six cores. It is the first
run in which the layout, the RTL and the constraints all match. An earlier
whole run (full1) read a layout that the flow rewrote while it ran, and is
not counted. It did show the failure that froze the RTL::

    FAIL  crossings    7 of 8 items passed
      fail reset/rst_n: ring_rst_n to u_regs.u_ring_node.answer_ready_q:
      stage 1 of 2 (...) must feed one flip-flop of its own clock and nothing else

Synthesis had built the ring node's reset bypass as a hazard-covered mux,
whose cover term read the raw reset in functional mode. The bypass is now an
inverter and an AO22 from the kit, and full2 passes ``crossings``.

What full2 reported
-------------------

::

    PASS  lock, design, placement, size, structure, grid, crossings, lvs,
          macros, equiv, parasitics, slack, corners, coverage, bench, rtl,
          power, ir, gatesim, routing, drc
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: res_ready
    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
            note: 144143 markers lie in 16 rules that stock blocks break too, and are not judged

The later groups passed too (mutants, exceptions, constrained, clocks, sdc,
goals), and the run ended::

    figures: ... synth_cells=74928 die_area_um2=36455 core_area_um2=34729
      cell_area_um2=12785 power_mw=146.71 period_ns=1.067
      setup_slack_ns=0.022072 hold_slack_ns=0.005252 ...
    SIGNOFF FAIL mle (not signed off): 27 passed; failed: electrical

Its figures are in ``runs/signoff.csv`` (``--record``), and both misses are in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func SS
     - +22.1
     - +20.7
   * - func TT
     - +162.4
     - +13.7
   * - func FF
     - +204.9
     - +5.3
   * - shift SS
     - +711.8
     - +20.7
   * - shift FF
     - +869.1
     - +5.3

The virus window of the bench (2,186 to 2,596 ns) gave 147 mW. The static
drop was 14.8 mV (2.12%) on VDD and 14.5 mV (2.07%) on VSS, against 2.4%.
The maps are ``doc/figures/ir_VDD.png`` and ``ir_VSS.png``
(``flow/ir/irmap.py``).

Clock buffers
-------------

``make clock-drop`` on full2's voltage files::

    sram_clock_5_buf      163.67  132.03   11.65 mV VDD   3.14 mV VSS   1.664%
    clkbuf_leaf_266_clk   161.14   10.53   11.56          1.85          1.651%
    clkbuf_leaf_265_clk   161.30    5.94   11.50          1.85          1.642%
    FIGURE clock_buffer_ir_drop_pct 1.664
    FAIL: 6 clock buffers above 1.6%

All six sit at x 146 to 200 um, at the north and south edges beside the
offset banks, where the reservation logic draws most current and the M5 to
M7 straps are thinned to leave tracks for the bank pins. The fix is more
strap width there, or moving the SRAM clock buffers of banks 4 and 5 a few
micrometres off the hot spot. Either needs a new layout, and was not tried
in this run.

Port buffer
-----------

Timing repair rebuilt the logic behind ``res_ready`` and removed its input
buffer. A step after global placement that kept every port buffer and added
a missing one was tried (final_port_buffers) and taken out: it gave
``scan_mode`` a buffer without renaming the port's old net, so the written
netlist had the buffer driving the port's own net. A partial sign-off on that
layout failed ``structure`` for it. The step needs the old net renamed before
the port net is made.
