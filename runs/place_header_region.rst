Header port registers held at the west edge
===========================================

In place_reset_kept the worst paths were header inputs. ``hdr_data[112]``
arrives 694 ps into the cycle, and its skid register sat about 300 um of wire
from the west edge, pulled east by the opaque field's pipeline towards the
result port::

    hdr_data[112] (in)                                  716.1
    load_slew11523/Y (BUFx3_ASAP7_75t_R)                809.1
    rebuffer5834/Y (BUFx2_ASAP7_75t_SL)                 906.6
    u_header_skid.out_data_q[112]$_DFFE_PP_/D          1020.3
    slack                                               -30.2

The layout picture showed the west strip almost empty next to the pins. The
fix, ``flow/port_regions.tcl``, finds the registers within three gates of the
header inputs by connectivity (324 of them) and puts them in an inclusive
region 20 um wide along the west edge. The other port groups had room to
spare (posts +154 ps, completions +322 ps, results +177 ps at their worst
input or output) and got no region.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells (synthesis)
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Placed area (um2)
   * - place_reset_kept
     - 70,867
     - -30.2
     - -55.0
     - +0.8
     - 19,931
   * - place_header_region
     - 69,202
     - -3.4
     - -3.4
     - +4.7
     - 20,000

The RTL changed again between the runs. The one path left runs from offset
bank 5 to ``u_pipeline.u_results.head_q[95]``, the stage-6 add straight into
the result FIFO, and is reported to the RTL's authors. In this run the flow
checks (constraints, macros, supplies) and the floorplan and scan check were
clean, and the SLVT share was 4.5% after synthesis and 5.1% after placement.
Clock tree, routing and congestion were not run.
