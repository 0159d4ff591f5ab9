CI time
=======

``make ci`` ran its steps one after the other: the sign-off groups that read
only the sources (lock, design, bench, mutants and coverage), then synthesis,
floorplan and placement, then seven checks of the placed layout. A dry run on
a clean clone took 22 minutes and the landed run 1,008 s, against an aim of
20 minutes.

Where the time went
-------------------

We timed each part from an empty build folder, on six cores for the flow
(runs ci_signoff_time and ci_sidebyside, the second a clean clone run through
``.ci/run``). Other jobs shared the machine during both, so the figures are
upper bounds.

.. list-table::
   :header-rows: 1

   * - Step
     - Cores
     - Wall clock
   * - sign-off groups (mutants the longest, 469 s of it)
     - 8
     - 474 s
   * - synthesis
     - 6
     - 31 s
   * - floorplan
     - 6
     - 41 s
   * - placement
     - 6
     - 199 s
   * - placed reports, picture, DEF and netlist
     - 6
     - 33 s
   * - ci-checks, check-floorplan, check-floorplan-fails, slvt, slvt-fails
     - 1 to 2
     - about 25 s together
   * - equivalence
     - 6
     - 70 s
   * - early sign-off, six timing sessions of 3.5 to 4 min, then two audit
       sessions (func SS and shift SS) of over 7 min
     - 2 to 6
     - over 14 min

Sign-off's groups are the longest single step, and the flow with its checks
is about as long. Run one after the other, they add up to the 20 to 22
minutes seen. The early sign-off times each mode and corner in a session of
its own, so its time follows the cores it gets: at two cores it took three
rounds.

Change
------

``make ci`` now runs the sign-off groups on 7 cores beside the flow on 6. Once
the layout is placed, the early sign-off takes 6 cores beside the small checks
at 2 each, and equivalence runs alone after them. No check was dropped, and at
no time does the run ask for more than 15 cores (7 + 6 + 2).

.. list-table::
   :header-rows: 1

   * - Run
     - Layout of make ci
     - Wall clock
   * - landed CI, before
     - one step after the other
     - 1,008 s
   * - ci_sidebyside
     - sign-off beside the flow, early sign-off on 2 cores
     - stopped after 32 min, early sign-off not done
   * - ci_sidebyside2
     - sign-off beside the flow, early sign-off on 6 cores
     - 1,285 s, passed (load average 17 to 22)

The first side-by-side layout (ci_sidebyside) gave the early sign-off only
2 cores, and its six timing sessions ran in three rounds of about four
minutes each, so it was changed before it finished. The machine's load
average was 17 to 22 on its 15 cores during ci_sidebyside2, since other
layout and sign-off runs shared it: its sign-off groups took 752 s of
mutants against 469 s in the quieter run ci_signoff_time. The early
sign-off is now the longest path: after its timing sessions it runs two
audit sessions of its own, one core each, which took over 7 minutes under
that load. The path of the flow, the early sign-off and equivalence is
therefore about as long as both halves of the old run together, and the
20-minute aim was not shown on this loaded machine. Starting equivalence
as soon as the sign-off groups end, beside the early sign-off, would save
its minute and a half, and was not tried.

Dry run on a clean clone
------------------------

A clean clone of commit bc5f5b5 (the changed RTL, twelve bench runs) ran
``.ci/run`` with an empty ``HOME`` on a machine where only one other
sign-off run was busy. The first dry run, at commit 4150304, failed in the
placed checks on the supply pins of a port buffer that the new port-buffer
step had added without connecting them::

    FAULT: supply pin scan_mode_port_buffer/VDD is not on a POWER net
    FAULT: supply pin scan_mode_port_buffer/VSS is not on a GROUND net

Commit bc5f5b5 connects them, and the second dry run passed every step in
11 min 45 s (``real 11m45.017s``), with the placed netlist proved equivalent
to the RTL at the end.

With the 1 GHz bench
--------------------

CI now also runs the design and the twelve bench runs of level ``mle_1ghz``
at 1,000 ps on the copy of ECO 2 whole, the ring that keeps one phase, and
the four copies that must fail again at 1,000 ps. A clean clone of commit
6560bc3 ran ``.ci/run`` with an empty ``HOME`` on an otherwise idle machine
and passed every step in 8 min 18 s (``real 8m17.601s``), against 5 min 25 s
for the last 2.1 dry run.
