First routed layout and sign-off timing
=======================================

route_clean took the design through detailed routing with no violation, and
the flow's final stage wrote the database, DEF, netlist, SPEF and GDS
(137 MB; the SRAMs are empty cells in it, as the platform ships no layout for
them). The flow's own timing of the final layout, on its extracted
parasitics, met setup by 46.2 ps and hold by 9.6 ps.

Sign-off's ``slack`` and ``electrical`` checks, run on that layout with their
own extraction and the committed constraints of both modes, passed
``electrical`` (13 of 13) and all setup and hold items of the functional
mode at SS, TT and FF. Three items failed, all removal in the shift mode::

    fail removal/shift/SS: -0.008947 ns (at least 0), rst_n to
      u_completion_reset.stage1$_DFF_PN0_/RESETN; 2 of 10 endpoints miss
    fail removal/shift/TT: -0.010097 ns ... 4 of 10 endpoints miss
    fail removal/shift/FF: -0.008642 ns ... 6 of 10 endpoints miss

In shift the reset inputs are timed ports with a minimum delay of 0, so the
release of a synchronizer's clear must come after its clock edge. The flow
works in the functional constraints, where the reset inputs carry a hold
false path, so it never saw these checks and never padded the paths. The
flow's constraints now take that false path off again
(``unset_path_exceptions -hold`` in ``flow/layout.sdc``), and hold repair
after the clock tree pads the resets to the synchronizers. After the tree the
tightest of them, ``u_completion_reset.stage1``, had 26.8 ps of removal slack
at the fast corner in the flow's timing.

The RTL then built the synchronizers' scan bypass from kit cells, the reset
false paths left the constraints, and the layout was rebuilt
(final_kit_bypass). On it sign-off passed every slack item, in both modes and
at all three corners::

    PASS  slack        45 of 45 items passed, 627 s
    figures: period_ns=1.067 setup_slack_ns=0.022072 hold_slack_ns=0.005252

and failed one electrical item::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: res_ready

``res_ready`` enables the result output register and sits on a tight path, so
timing repair had removed its input buffer and rebuilt the logic behind it
(four gates now read the port). A step after global placement that marked
every port buffer dont_touch and gave a buffer to any port without one was
tried (final_port_buffers). It gave ``scan_mode`` a buffer but renamed no net,
so in the written netlist the buffer drove the port's own net, and sign-off's
structure check found an undriven pin and a net with two drivers. The step
was taken out again, and ``res_ready`` stays open in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Shift removal at sign-off (ps)
     - Router violations
   * - final_first (flow timing)
     - +46.2
     - +9.6
     - -10.1 (TT)
     - 0
   * - final_removal_timed (flow timing)
     - +35.9
     - +8.8
     - not run
     - 0
   * - final_kit_bypass (flow timing)
     - +16.8
     - +6.1
     -
     - 0
   * - final_kit_bypass (sign-off, worst mode and corner)
     - +22.1
     - +5.3
     - met
     - 0

Clocks, routing, DRC, LVS, power and drop were not run by this record. Paths
into and out of the SRAMs rest on their typical-only views with a 10% derate
and are estimates.
