Reset and crossing exceptions through the scan swap
===================================================

The first early sign-off run (on place_header_region) failed in ``sdc`` and
``constrained``::

    fail port_hold: 2 ports are timed against a clock for setup, with hold cut
      (give an asynchronous one a set_max_delay): ring_rst_n, rst_n
    fail input_delay/shift: ring_in_data[0] ... : [0, 2] ns as written at SS
      (min at most 0, max at least 4)

The resets had a delay bound only to the synchronizers' clear pins, so their
other paths were still timed against the clock with the hold check cut, and
the shift constraints gave the ring ports a fifth of the period instead of
their 4 ns. The resets now take a bound on every path. The ring ports keep
4 ns in shift.

Bounding every reset path brought back one that the case analysis on
``scan_mode`` should close: ``ring_rst_n`` to ``ring_out_valid`` missed its
bound by 3,089 ps, as the bound less the 4 ns output delay left nothing.
Synthesis builds each synchronizer's scan bypass as a multiplexer with a
hazard cover, an OA222 that reads the reset input a second time::

    OA222x2 (.A1(!scan_mode), .A2(rst_n), .B1(scan_mode), .B2(stage2),
             .C1(rst_n), .C2(stage2))

With ``scan_mode`` at 0 the output is ``stage2`` alone, but the timer cannot
close the path through C1. For the following runs those paths, to the logic
behind the synchronizers and to the ports, carried a setup false path with
that reason. The RTL has since built the bypass from kit cells (an AO22 and an
inverter in ``mle_reset_sync``), which the case analysis closes, and the false
paths are gone from the constraints.

Two faults of the flow itself turned up on the way. The scan swap rebuilds
each flop, and the timer then drops the rebuilt flops from every exception
that named them, so the crossing bounds lost all but the synchronizers' own
flops and the ring register crossings were timed as synchronous
(-197 ps at ``u_regs.access_data_q``). The swap now reads the constraints
again. The flow's own false path for ``scan_en`` into the ring domain now
names the clock instead of its registers, for the same reason.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Worst endpoint
   * - place_bypass_cover (resets bounded on every path)
     - -3,088.6
     - -136,685
     - ``ring_out_valid`` from ``ring_rst_n``
   * - place_lost_exceptions (false paths added)
     - -197.1
     - -14,917
     - ``u_regs.access_data_q[10]`` from the ring node
   * - place_exceptions_reread
     - -15.3
     - -15.3
     - ``u_pipeline.s4_hit_q[2]`` from way 2

The last run's worst path is the way read into the compare (the SRAM's
218 ps clock to output with its 10% derate, then about 780 ps of compare and
age logic), which is in the RTL.
