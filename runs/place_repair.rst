Setup repair after detailed placement
=====================================

Place run 12, on the new outline, ended at -72.3 ps. Its worst path was the
key compare into ``u_pipeline.s4_hit_q[1]``, and the path showed weak cells
left on long wires::

    u_pipeline.s3_key_q[51]$_DFFE_PP_/QN (SDFHx1)   13.0 fF  206.2 ps slew  163.8 ps
    rebuffer2697/Y (INVx1)                           12.1 fF  196.3 ps slew  131.8 ps
    _109971_/Y (AND3x1)                              13.2 fF  208.8 ps slew  149.5 ps
    slack                                                                    -72.3

The stock placement stage only repairs slew, capacitance and fan-out, and
leaves setup repair to the clock tree stage, so the placed figure swung by
tens of picoseconds from run to run with what timing-driven placement
happened to size. ``flow/place_repair.tcl`` now repairs setup after detailed
placement and legalizes again, so that placement is judged on the timing that
the tree starts from.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells (synthesis)
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Placed area (um2)
   * - place_on_track
     - 72,269
     - -72.3
     - -83.1
     - +2.0
     - 20,322
   * - place_repair
     - 72,136
     - +62.0
     - 0
     - +3.8
     - 20,302

The repair resized 35,137 cells, removed 1,197 buffers and inserted 642, for
1.8% less area; it took 35 s. The RTL changed slightly between the runs
(133 cells fewer). The worst path left runs from
``u_pipeline.u_reservation.target_slot_q[0]`` to
``u_pipeline.u_events.give_back_q[0]``.
