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

.. list-table::
   :header-rows: 1

   * - Run
     - Register-file channel (um)
     - Overflow (global route)
     - Violations (detailed route)
   * - route_narrow_channels
     - 11.7
     - 206
     - 2,056
