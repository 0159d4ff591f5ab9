Synthesis of the reselecting pipeline
=====================================

The replay from stage 1 gave way to reselection at stages 5 and 6 (see the
specification, section Reselection). We synthesized the new RTL at the slow
corner with four threads, as ``make synth`` does, and compared it with a
synthesis of the frozen RTL (commit c58e3e0, whose ``rtl/`` is that of
commit 1e8f808) from the same script. For the comparison both runs listed 400
paths instead of 20.

The first synthesis of the new RTL carried each header's opaque field down
stages 1 to 6. That put 256 more enables on the stall, and the path from
``s4_set_q`` through the go condition and the stall into the tracker's
allocation reached -297 ps (ideal clocks, before repair). The opaque fields
now wait in an 8-entry buffer that is written from the header skid and read at
stage 6, as the header buffer did, and the path left the list.

The second synthesis put the path from the clear port through the stage-5
select, the new winner's handle and a set compare into ``s4_hit_q`` at
-15.7 ps by the layout estimate. Stage 4 now masks its hits from the select's
vector and a compare of the two sets' flops, and that path left the list of
the estimate too.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL
     - Reselecting RTL (commit 854c374)
   * - Cells
     - 74,942
     - 67,903
   * - Registers
     - 15,830
     - 15,226
   * - Area with macros (um2)
     - 18,907.9
     - 18,321.5
   * - Worst slack, ideal clocks before repair (ps)
     - -158.8 (``s3_need_q``)
     - -158.6 (``output_data_q``)
   * - Clock missed by, layout estimate (ps)
     - 91 (``ring_rst_n`` to ``ring_out_valid``)
     - 87 (the same path)
   * - Worst register-to-register path, layout estimate (ps)
     - -40.2 (tracker, ``s2_borrow_q``)
     - -30.7 (the same path)

The endpoints of the changed stages compare as follows, each at its worst bit,
by ideal clocks before repair::

    endpoint                          frozen     new
    u_pipeline.output_data_q          -33.1   -158.6
    u_pipeline.u_results.head_q        -4.2   -141.5
    u_pipeline.u_reservation.pending_word_q
                                      -16.7    -86.4
    u_pipeline.u_reservation.room_q   -46.8    -49.1
    u_pipeline.u_reservation.floor_q  -55.9    -28.5
    u_pipeline.s4_hit_q               -28.0     -9.6
    u_pipeline.s6_redo_q                  -     -7.4
    u_pipeline.s5_reselect_q              -    +12.3

The stage-6 paths into the result and the write register are worse before
repair. The logic on them is unchanged. Their first 250 ps go to a bank
select flop driving 31 loads through an INVx1, a fan-out that synthesis
leaves to layout. The layout estimate, which counts those buffers as built,
has no pipeline path among its four worst register-to-register paths, all of
them in the tracker at -17.3 ps or worse. So the changed stages are better
than -17.3 ps by the estimate, where the frozen RTL had the stage-5 limit
difference at -27.2 ps.

To see the repaired nets we also ran ``make place`` on this netlist (run
place_reselect, placement with its setup repair, before the clock tree). It
ends at +35.9 ps setup WNS and 0 TNS, against +34.0 ps for the frozen RTL in
run place_port_buffers, and hold at -2.7 ps, which the clock tree stage
repairs. The 30 worst paths of the core clock run from +35.9 ps to +53.4 ps.
None of them ends in stage 5 or 6, apart from the limit difference at
+44.9 ps (``s5_limit_q`` through the header lane's new input to
``room_q``)::

    u_tracker.g_channel[0].u_bank.u_macro -> s2_remaining_q[31]   +35.9
    u_pipeline.g_way[2].u_way.u_macro -> s4_older_q[24]           +36.5
    u_pipeline.s5_limit_q[0] -> u_reservation.room_q[32]           +44.9
    u_pipeline.s2_first_q[0] -> s3_need_q[31]                      +45.5

The stage-6 paths and the reselection flags therefore have more than 53 ps
after placement. Clock tree, routing and sign-off were not run on this RTL.
