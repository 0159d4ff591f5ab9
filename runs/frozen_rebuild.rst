Frozen RTL rebuilt from synthesis on six cores
==============================================

Run frozen_base rebuilt the frozen RTL (commit 1e8f808) from an empty build
folder with ``make final``, at six threads for synthesis and six cores for
each layout stage, with the port-buffer step of ``flow/port_buffers.tcl`` in
place. It is the first layout of that step that reached the final stage in
the build folder of the flow, and the reference for the drop fix in
``clock_drop_channel_straps``.

Stage times
-----------

Wall-clock times of each stage, from the stage logs and the file times of the
build folder. The whole ``make final`` took 7 min 22 s, and the GDS merge
(``make gds``) is not in it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Steps
     - Wall clock (s)
   * - Synthesis
     - synthesis and the read into the database
     - 35
   * - Floorplan
     - outline, macros, taps, power grid
     - 28
   * - Placement
     - global placement, port buffers, scan stitch, repair, detailed placement
     - 106
   * - Clock tree
     - tree, SRAM clock buffers, timing repair
     - 125
   * - Global route
     - global route and repair
     - 44
   * - Detailed route
     - five rounds to 0 violations
     - 72
   * - Final
     - fill, final report, DEF
     - 30

The rebuild after the grid change of ``clock_drop_channel_straps`` starts at
the floorplan and took 6 min 20 s to the final DEF.

What the layout gave
--------------------

The router closed with no violation (520 after the first round, then 14, 4
and 0). Global routing reported a total congestion figure of 254. The
placement step kept the buffers of 753 ports::

    port buffers: 753 ports keep theirs, 3 have none: clk ring_clk scan_mode

Sign-off's power and ir groups on this layout (run base_ir, with the feed
points as committed before, from the wider outline) read 146.84 mW and the
same drops as full2, within 0.05 mV::

    VDD  Worstcase IR drop: 1.48e-02 V   Percentage drop  : 2.12 %
    VSS  Worstcase IR drop: 1.45e-02 V   Percentage drop  : 2.07 %
    sram_clock_5_buf      163.67  132.03   11.61 mV VDD   3.17 mV VSS   1.66%
    FIGURE clock_buffer_ir_drop_pct 1.658
    FAIL: 5 clock buffers above 1.6%

The power group alone took 1,187 s, most of it in building and running the
final netlist in the simulator, so one power and ir run costs about half an
hour.

Port buffers
------------

Each port net that switches ends on one buffer or inverter, which drives a
net of its own, in every layout of these runs. From the final DEF of
clock_keepout2:

.. list-table::
   :header-rows: 1

   * - Port
     - Cell on the port net
     - Net it drives
   * - res_ready
     - rebuffer5439 (INVx4, SLVT)
     - net5431
   * - hdr_valid
     - input345 (BUFx2, LVT)
     - net345
   * - post_valid
     - hold20404 (BUFx4, RVT)
     - net18134
   * - cpl0_valid
     - hold18360 (BUFx2, RVT)
     - net16110
   * - res_valid (output)
     - output732 (BUFx2, LVT)
     - res_valid alone

Sign-off's ``electrical`` group passed ``port_buffers`` and ``structure``
passed on clock_keepout (run clock_keepout_check). Neither was run on
clock_keepout2, whose port cells are the same kind.
