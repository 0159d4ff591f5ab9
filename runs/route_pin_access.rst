Macro pins off the M4 tracks
============================

The first global route, on place run 11, stopped before routing::

    [ERROR DRT-0073] No access point for
      u_pipeline.u_reservation.g_bank[3].u_bank.u_macro/rdata_out[0] (fakeregfile_128x64).
      1904 pins have none ... 1904 pins of blocks lie on no track of their layer

The SRAM pins are M4 rectangles on a 0.288 um pitch, and M4's tracks run
every 0.048 um from 0.012 um. The floorplan put the macros at exact
coordinates: the ways at the centre of the core in whole rows (26.445 um) and
the north row of offset banks flush with a core edge at 134.73 um, neither of
them a multiple of 0.048 um. Only the macros flush with the south edge
(2.16 um, 45 tracks) had their pins on tracks.

The outline is now 488 rows high, a multiple of eight rows (2.16 um, also 45
tracks), so both core edges lie on the M4 grid. The ways stand on a multiple
of 2.16 um from the core's lower edge, and ``place_macro`` is left to put the
pins on tracks across. The core became 263.574 x 131.760 um (54.4% of the
synthesized design, against 53.8% before). The flow checks now count the
macro pins that lie off the M4 tracks; on the failed layout they find every
one that the router could not reach::

    FAULT: macro u_pipeline.g_way\[0\].u_way.u_macro has 267 pins off the M4 tracks
    ...
    FAULT: macro u_pipeline.u_reservation.g_bank\[3\].u_bank.u_macro has 210 pins off the M4 tracks
    ci checks: 8 faults

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - Macro pins off track
     - Global route
   * - route_off_track (place run 11)
     - 265.194 x 132.570
     - 1,908
     - stopped (DRT-0073)
   * - route_on_track (place run 12)
     - 263.574 x 131.760
     - 0
     - see runs.csv
