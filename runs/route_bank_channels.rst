Register-file channels too narrow for detailed routing
======================================================

With the macro pins on tracks (place run 13 and its clock tree), global
routing finished with a small overflow, and detailed routing stopped after
five rounds with 2,056 violations::

    Total          4225647       1314995           31.12%             5 /  2 / 206
    [INFO GRT-9011] Tightest area (125.4, 112.9) (127.7, 115.1) um: 107% of what
    detailed routing can fill; 0.2% of the die is above 100%.
    [WARNING DRT-9910] 2056 violations are left after 5 rounds; this layout does not close.

Almost all of them (1,765 on M4) sit on four pin edges of register files:
offset banks 1 and 5 (x 178.5 um, 737 violations), banks 3 and 7 (x 206.9 um,
663), and both tracker banks (x 232.2 um and 242.8 um, 589). Each of these
edges faces the pin edge of its partner across an 11.7 um channel. A register
file brings 210 pins on 33.6 um of edge, six to the um against three for a
way, and two such edges facing each other leave the router too few M4 tracks
to escape, so the partner whose pins it reaches second fails (metal spacing,
shorts and end-of-line rules on M4 and M5). The way channels, 17 um wide for
three pins to the um on each side, routed clean.

The column weights in ``flow/macros.tcl`` now give the two offset-bank
channels and the tracker channel about 19.4 um each, taken from the west
logic, the gap between the way pairs, the select and the east region.

The wider channels (route_wide_channels) cut the count to 884, but 876 of
them moved to another edge, offset banks 0 and 4, whose channel had also
widened. Over the two runs the pattern was the M5 track grid: of the eight
register-file edges whose 24 nm pins an M5 track crossed, five failed, and
none of the four edges that no track crossed did. Where it fails, the router
drops a via onto the pin, 24 nm from the end of the macro's own M4 supply
stripe on the same track, and cannot close the corner and end-of-line
spacing::

    Corner Spacing  net:_016033_ net:VSS  (148.3880, 3.6720) - (148.4050, 3.6960) on Layer M4

The register-file columns now move by whole sites until no M5 track crosses
their pin edge. That left six faults (route_track_clear), all between the
backs of offset banks 1 and 2 (and 5 and 6), which stood 10 nm apart after
snapping to the site grid, while their M1 to M3 obstructions reach their
edges. Back-to-back macros now keep four sites apart.

.. list-table::
   :header-rows: 1

   * - Run
     - Register-file channel (um)
     - Pin edges crossed by an M5 track
     - Overflow (global route)
     - Violations (detailed route)
   * - route_narrow_channels
     - 11.7
     - 5 of 6 (4 failed)
     - 206
     - 2,056
   * - route_wide_channels
     - 19.4
     - 3 of 6 (1 failed)
     - 217
     - 884
   * - route_track_clear
     - 19.4
     - 0 of 6
     - 301
     - 6
   * - route_clean
     - 19.4
     - 0 of 6
     - 701
     - 0

In route_clean the detailed router closed in three rounds (560, 23, 0
violations). Its global-route overflow (701 gcell edges) is higher than in
the earlier runs and is left to the detailed router, which resolved it; the
congestion report puts the tightest spot (109% of capacity, 0.6% of the die
over 100%) at the pin edge of offset bank 1, near the mouth of its channel. Setup at the slow corner on global-route parasitics was
+40.7 ps and hold +15.0 ps. Extracted timing and the sign-off checks were not
run on this layout here.
